# Floorplan: outline, macro row, keep-outs, tracks and pins

source [file dirname [info script]]/setup.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_TOP)
load_constraints

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Outline
# The die and core are frozen. The cell area of every instance of the
# synthesized netlist, macros included, is reported against the core, and
# the floorplan stops when the netlist no longer fits it.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign $env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
if {$utilization > $env(CORE_UTILIZATION_MAX)} {
    error [format "the netlist takes %.2f%% of the frozen core, above the %s%% at which it still fits" \
        $utilization $env(CORE_UTILIZATION_MAX)]
}

initialize_floorplan -site $env(SITE) -die_area $env(DIE_AREA) -core_area $env(CORE_AREA)

# Tracks
# The platform's tracks miss the cell grid, so every layer up to Metal5 gets
# tracks in step with the sites and rows.
foreach layer $env(TRACK_LAYERS) {
    make_tracks $layer -x_pitch $env(TRACK_PITCH_X) -y_pitch $env(TRACK_PITCH_Y) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $env(SIGNAL_LAYERS)

# Macro row
set row {}
foreach name $env(MACRO_ROW) {
    set found [lsearch -all -inline -glob [lmap inst [macros] {$inst getName}] "*$name*"]
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances: $found"
    }
    lappend row [$block findInst [lindex $found 0]]
}
if {[llength [macros]] != [llength $row]} {
    error "the netlist has [llength [macros]] macros and the row names [llength $row]"
}

set macro_width [microns [[[lindex $row 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $row 0] getMaster] getHeight]]
set centre [expr {[llength $row] / 2}]
set row_width [expr {[llength $row] * $macro_width + $env(CENTRE_CHANNEL) + ([llength $row] - 2) * $env(SIDE_CHANNEL)}]
if {$row_width > $core_width} {
    error "the macro row needs $row_width um and the core is $core_width um wide"
}

# The row is centred, so the signal channel lies in the middle of the core.
set x [snap [expr {$core_left + ($core_width - $row_width) / 2}] $site_width]
set index 0
foreach inst $row {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $env(MACRO_ORIENT) -exact
    $inst setPlacementStatus FIRM
    incr index
    set channel [expr {$index == $centre ? $env(CENTRE_CHANNEL) : $env(SIDE_CHANNEL)}]
    set x [snap [expr {$x + $macro_width + $channel}] $site_width]
}

# Keep-outs
set halo $env(MACRO_HALO)
foreach inst $row {
    set box [$inst getBBox]
    set left [expr {max($core_left, [microns [$box xMin]] - $halo)}]
    set right [expr {min($core_right, [microns [$box xMax]] + $halo)}]
    set top [expr {min($core_top, [microns [$box yMax]] + $halo)}]
    create_blockage -region [list $left $core_bottom $right $top]
}

# The macros' interface registers gather in the rows just above the halos,
# and the buses along the strip pass them there, so those rows took most of
# the horizontal routing at global route. A partial keep-out caps their cell
# density, which spreads the registers and their wires over more rows.
foreach inst $row {
    set box [$inst getBBox]
    set bottom [expr {[microns [$box yMax]] + $halo}]
    create_blockage -region [list [expr {max($core_left, [microns [$box xMin]] - $halo)}] $bottom \
        [expr {min($core_right, [microns [$box xMax]] + $halo)}] [expr {$bottom + $env(PIN_BAND_HEIGHT)}]] \
        -max_density $env(PIN_BAND_DENSITY)
}

# The narrow channels carry no signals and stay empty up to the halo line.
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {$east eq [lindex $row $centre]} continue
    set left [microns [[$west getBBox] xMax]]
    set right [microns [[$east getBBox] xMin]]
    create_blockage -region [list $left $core_bottom $right [expr {$core_bottom + $macro_height + $halo}]]
}

# Rows go under the macros and their halos, and so do the short pieces left
# in the narrow channels, where rails could reach no strap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $env(SIDE_CHANNEL)

# Pins
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

set north [ports_matching $env(PINS_NORTH)]
set south [ports_matching $env(PINS_SOUTH)]
set west [ports_matching $env(PINS_WEST)]
set unsided [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $north || $name in $south || $name in $west} continue
    set name
}]
if {[llength $unsided]} {
    error "ports without an edge: $unsided"
}

# The south pins leave through the centre channel, between its halos.
set channel_left [expr {[microns [[[lindex $row [expr {$centre - 1}]] getBBox] xMax]] + $halo}]
set channel_right [expr {[microns [[[lindex $row $centre] getBBox] xMin]] - $halo}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:$channel_left-$channel_right
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers $env(PIN_LAYER_HORIZONTAL) -ver_layers $env(PIN_LAYER_VERTICAL)

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "cell area %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $core_width $core_height $utilization]
foreach inst $row {
    set box [$inst getBBox]
    puts $report [format "%-28s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage floorplan
