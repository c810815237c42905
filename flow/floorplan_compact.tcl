# Floorplan of the compact part: two facing macro rows with the logic band
# between them, keep-outs, tracks and pins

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
set row_height [microns [$site getHeight]]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Macro rows
proc find_macro {name} {
    set found [lsearch -all -inline -glob [lmap inst [macros] {$inst getName}] "*$name*"]
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances: $found"
    }
    [ord::get_db_block] findInst [lindex $found 0]
}
set north [lmap name $env(MACRO_ROW_NORTH) { find_macro $name }]
set south [lmap name $env(MACRO_ROW_SOUTH) { find_macro $name }]
if {[llength $north] != [llength $south]} {
    error "the rows hold [llength $north] and [llength $south] macros, and must stand on the same columns"
}
if {[llength [macros]] != [llength $north] + [llength $south]} {
    error "the netlist has [llength [macros]] macros and the rows name [expr {[llength $north] + [llength $south]}]"
}
set columns [llength $north]
if {$env(SIGNAL_GAP) < 0 || $env(SIGNAL_GAP) > $columns - 2} {
    error "SIGNAL_GAP $env(SIGNAL_GAP) names no gap between $columns columns"
}
set macro_width [microns [[[lindex $north 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $north 0] getMaster] getHeight]]
set halo $env(MACRO_HALO)

# Outline
# Columns west to east from the core's west edge, each on the site grid; the
# core ends on the site grid at or past the last column. The height is the
# largest whole number of rows that keeps the utilization of the synthesized
# netlist, macros included, at CORE_UTILIZATION_MIN or more.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_left $env(CORE_MARGIN_X)
set core_bottom $env(CORE_MARGIN_Y)
set column_x {}
set x $core_left
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x $x
    set channel [expr {$column == $env(SIGNAL_GAP) ? $env(SIGNAL_CHANNEL) : $env(NARROW_CHANNEL)}]
    set x [snap [expr {$x + $macro_width + $channel}] $site_width]
}
set core_width [snap [expr {[lindex $column_x end] + $macro_width - $core_left}] $site_width]
set rows [expr {int(floor(100.0 * $cell_area / $env(CORE_UTILIZATION_MIN) / $core_width / $row_height + 1e-9))}]
set core_height [expr {$rows * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $env(CORE_MARGIN_X)}]
set die_top [expr {$core_top + $env(CORE_MARGIN_Y)}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set die_area [expr {$die_right * $die_top}]
if {$utilization < $env(CORE_UTILIZATION_MIN)} {
    error [format "utilization %.2f%% is under %s%%" $utilization $env(CORE_UTILIZATION_MIN)]
}
if {$die_area > $env(DIE_AREA_MAX)} {
    error [format "the die of %.0f um2 is over %s um2" $die_area $env(DIE_AREA_MAX)]
}
set band_bottom [expr {$core_bottom + $macro_height + $halo}]
set band_top [expr {$core_top - $macro_height - $halo}]
if {$band_top - $band_bottom < 20 * $row_height} {
    error [format "the band between the halos is %.2f um" [expr {$band_top - $band_bottom}]]
}

initialize_floorplan -site $env(SITE) -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks
# The platform's tracks miss the cell grid, so every layer up to Metal5 gets
# tracks in step with the sites and rows.
foreach layer $env(TRACK_LAYERS) {
    make_tracks $layer -x_pitch $env(TRACK_PITCH_X) -y_pitch $env(TRACK_PITCH_Y) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $env(SIGNAL_LAYERS)

# Macros
# The south row's MX puts its pins on its top edge, and the north row's R0 on
# its bottom edge, so both face the band.
set north_y [expr {$core_top - $macro_height}]
foreach inst $north x $column_x {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $env(MACRO_ORIENT_NORTH) -exact
    $inst setPlacementStatus FIRM
}
foreach inst $south x $column_x {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $env(MACRO_ORIENT_SOUTH) -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Each macro's halo on its sides and its pin edge, from its outer core edge.
foreach inst $north {
    set box [$inst getBBox]
    create_blockage -region [list [expr {max($core_left, [microns [$box xMin]] - $halo)}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {min($core_right, [microns [$box xMax]] + $halo)}] $core_top]
}
foreach inst $south {
    set box [$inst getBBox]
    create_blockage -region [list [expr {max($core_left, [microns [$box xMin]] - $halo)}] $core_bottom \
        [expr {min($core_right, [microns [$box xMax]] + $halo)}] [expr {[microns [$box yMax]] + $halo}]]
}

# The interface registers gather in the rows along each pin edge, so a
# partial keep-out caps the cell density of the rows next to each halo, on
# the macro's own pin edge.
foreach inst $north {
    set box [$inst getBBox]
    set top [expr {[microns [$box yMin]] - $halo}]
    create_blockage -region [list [expr {max($core_left, [microns [$box xMin]] - $halo)}] [expr {$top - $env(PIN_BAND_HEIGHT)}] \
        [expr {min($core_right, [microns [$box xMax]] + $halo)}] $top] -max_density $env(PIN_BAND_DENSITY)
}
foreach inst $south {
    set box [$inst getBBox]
    set bottom [expr {[microns [$box yMax]] + $halo}]
    create_blockage -region [list [expr {max($core_left, [microns [$box xMin]] - $halo)}] $bottom \
        [expr {min($core_right, [microns [$box xMax]] + $halo)}] [expr {$bottom + $env(PIN_BAND_HEIGHT)}]] \
        -max_density $env(PIN_BAND_DENSITY)
}

# The narrow channels carry no signals and stay empty from the core's edge
# to the halo line.
set signal_channels {}
foreach row [list $north $south] side {north south} {
    for {set gap 0} {$gap < $columns - 1} {incr gap} {
        set west [lindex $row $gap]
        set east [lindex $row [expr {$gap + 1}]]
        set left [microns [[$west getBBox] xMax]]
        set right [microns [[$east getBBox] xMin]]
        if {$gap == $env(SIGNAL_GAP)} {
            dict set signal_channels $side [list [expr {$left + $halo}] [expr {$right - $halo}]]
            continue
        }
        if {$side eq "north"} {
            create_blockage -region [list $left [expr {[microns [[$west getBBox] yMin]] - $halo}] $right $core_top]
        } else {
            create_blockage -region [list $left $core_bottom $right [expr {[microns [[$west getBBox] yMax]] + $halo}]]
        }
    }
}

# The signal channels carry the stream wires. Logic that global placement
# pulls into them from the pins crowded their routing, and registers pulled up
# a channel took its length twice. So a hard keep-out holds each channel from
# its halo line to its mouth, the CHANNEL_MOUTH_ROWS rows at the core's edge,
# and a soft one keeps global placement out of the mouth, where the port
# buffers and the feed-through go.
set mouth [expr {$env(CHANNEL_MOUTH_ROWS) * $row_height}]
foreach side {north south} {
    lassign [dict get $signal_channels $side] left right
    if {$side eq "north"} {
        create_blockage -region [list $left $band_top $right [expr {$core_top - $mouth}]]
        create_blockage -region [list $left [expr {$core_top - $mouth}] $right $core_top] -soft
    } else {
        create_blockage -region [list $left [expr {$core_bottom + $mouth}] $right $band_bottom]
        create_blockage -region [list $left $core_bottom $right [expr {$core_bottom + $mouth}]] -soft
    }
}

# Where ROUTE_RELIEF gives a box and a density, the cells there are held
# to that density, to relieve a crowded spot of the band's buses.
if {[info exists env(ROUTE_RELIEF)] && $env(ROUTE_RELIEF) ne ""} {
    lassign $env(ROUTE_RELIEF) relief_x0 relief_y0 relief_x1 relief_y1 relief_density
    create_blockage -region [list $relief_x0 $relief_y0 $relief_x1 $relief_y1] -max_density $relief_density
}

# Rows go under the macros and their halos, and so do the short pieces left
# in the narrow channels, where rails could reach no strap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $env(NARROW_CHANNEL)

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

set pins_north [ports_matching $env(PINS_NORTH)]
set pins_south [ports_matching $env(PINS_SOUTH)]
set pins_west [ports_matching $env(PINS_WEST)]
set unsided [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $pins_north || $name in $pins_south || $name in $pins_west} continue
    set name
}]
if {[llength $unsided]} {
    error "ports without an edge: $unsided"
}

# Stream pins over their row's signal channel between its halos, and the
# west pins along the band between the halo lines
lassign [dict get $signal_channels north] north_left north_right
lassign [dict get $signal_channels south] south_left south_right
set_io_pin_constraint -pin_names $pins_north -region top:$north_left-$north_right
set_io_pin_constraint -pin_names $pins_south -region bottom:$south_left-$south_right
set_io_pin_constraint -pin_names $pins_west -region left:$band_bottom-$band_top

# A later release of the part keeps release 3.0's pin-out, so that it drops
# into the same space. place_pins would spread the pins by the netlist, so
# where COMPACT_PINS names the committed pin-out, every pin goes back to its
# place there instead.
if {[info exists env(COMPACT_PINS)] && $env(COMPACT_PINS) ne ""} {
    source $env(COMPACT_PINS)
    set unplaced [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $slot_pins [$bterm getName]] >= 0} continue
        $bterm getName
    }]
    if {[llength $unplaced]} {
        error "ports not in release 3.0's pin-out: $unplaced"
    }
} else {
    place_pins -hor_layers $env(PIN_LAYER_HORIZONTAL) -ver_layers $env(PIN_LAYER_VERTICAL)
}

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "cell area %.1f um2, core %.2f x %.2f um (%d rows), utilization %.2f%%" \
    $cell_area $core_width $core_height $rows $utilization]
puts $report [format "die %.2f x %.2f um, %.0f um2" $die_right $die_top $die_area]
puts $report [format "band %.2f um between the halos, from %.2f to %.2f um" [expr {$band_top - $band_bottom}] $band_bottom $band_top]
foreach side {north south} {
    lassign [dict get $signal_channels $side] left right
    puts $report [format "%s signal channel %.2f to %.2f um between the halos" $side $left $right]
}
foreach inst [concat $north $south] {
    set box [$inst getBBox]
    puts $report [format "%-32s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage floorplan
