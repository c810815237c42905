# Holds the compact part's placed layout and its settings to the floorplan
# and scan targets: two facing macro rows on the same columns, the outline at
# 75% utilization or more, channels, keep-outs, density caps, pins, straps,
# the feed-through at its pins and the scan chains.
#
# Shown failing on a bad input: a copy of the placed DEF with u_ring1's macro
# turned from N to MX fails its orientation and pin edge (run records in
# runs/compact_placement.rst).

set row_north_target {u_ring0 u_ring1 u_ring2}
set row_south_target {u_ring3 u_dec u_ring4}
set utilization_min 75.0
set die_area_max 4770000.0
set signal_channel_target 85.0
set narrow_channel_target 30.0
set halo_target 10.0
set chain_target 9
set tolerance 0.5
set reach 150.0
# Release 3.0's outline, which the memory BIST part keeps
set outline_core_width 2469.12
set outline_die_width 2489.28
set outline_die_height 1912.68

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} { incr ::failures }
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {dbu} { expr {double($dbu) / $::units} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Settings
verdict [expr {$env(MACRO_ROW_NORTH) eq $row_north_target}] "north row setting: $env(MACRO_ROW_NORTH)"
verdict [expr {$env(MACRO_ROW_SOUTH) eq $row_south_target}] "south row setting: $env(MACRO_ROW_SOUTH)"
verdict [expr {$env(MACRO_ORIENT_NORTH) eq "R0" && $env(MACRO_ORIENT_SOUTH) eq "MX"}] \
    "orientation settings: north $env(MACRO_ORIENT_NORTH), south $env(MACRO_ORIENT_SOUTH)"
verdict [expr {$env(SIGNAL_CHANNEL) == $signal_channel_target && $env(NARROW_CHANNEL) == $narrow_channel_target}] \
    "channel settings: signal $env(SIGNAL_CHANNEL) um, narrow $env(NARROW_CHANNEL) um"
verdict [expr {$env(CORE_UTILIZATION_MIN) == $utilization_min && $env(DIE_AREA_MAX) == $die_area_max}] \
    "outline settings: utilization at least $env(CORE_UTILIZATION_MIN)%, die at most $env(DIE_AREA_MAX) um2"
verdict [expr {$env(SIGNAL_LAYERS) eq "Metal1-TopMetal1"}] "signal layers setting $env(SIGNAL_LAYERS)"

# Utilization on the floorplan netlist
# The synthesized netlist is read as text, so that cells added later by the
# scan swap and repair do not count. The height is rounded down to whole
# rows, so one row more must take the utilization under the bound.
set area 0.0
set count 0
set netlist [open $env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL"} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr count
        }
    }
}
close $netlist
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
set one_row_more [expr {100.0 * $area / ($core_width * ($core_height + $row_height))}]
set rows [expr {$core_height / $row_height}]
verdict [expr {abs($rows - round($rows)) < 1e-6}] [format "core height %.0f rows of %.2f um" $rows $row_height]
if {[info exists env(CORE_ROWS)]} {
    # The memory BIST part takes release 3.0's outline as given, so its
    # utilization is measured and its core held to that outline instead.
    verdict [expr {$count > 0}] [format "utilization %.2f%% of %d cells (%.0f um2) in a core of %.2f x %.2f um, measured" \
        $utilization $count $area $core_width $core_height]
    verdict [expr {round($rows) == $env(CORE_ROWS) && abs($core_width - $outline_core_width) < 0.005 \
        && abs([um [$die dx]] - $outline_die_width) < 0.005 && abs([um [$die dy]] - $outline_die_height) < 0.005}] \
        [format "release 3.0's outline: core %.2f um wide in %.0f rows, die %.2f x %.2f um" \
        $core_width $rows [um [$die dx]] [um [$die dy]]]
} else {
    verdict [expr {$count > 0 && $utilization >= $utilization_min}] \
        [format "utilization %.2f%% of %d cells (%.0f um2) in a core of %.2f x %.2f um, at least %.0f%%" \
        $utilization $count $area $core_width $core_height $utilization_min]
    verdict [expr {$one_row_more < $utilization_min}] [format "height in whole rows, rounded down: one row more gives %.2f%%" $one_row_more]
}

# Outline
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict [expr {$die_area <= $die_area_max}] [format "die %.2f x %.2f um, %.0f um2, at most %.0f" \
    [um [$die dx]] [um [$die dy]] $die_area $die_area_max]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die from the origin"

# Macro rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc by_x {insts} {
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts
}
proc names_of {insts targets} {
    lmap inst $insts {
        set found {}
        foreach target $targets { if {[string match *$target* [$inst getName]]} { lappend found $target } }
        join $found
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north [by_x [lmap inst $macros { if {[[$inst getBBox] yMin] < $middle} continue; set inst }]]
set south [by_x [lmap inst $macros { if {[[$inst getBBox] yMin] >= $middle} continue; set inst }]]
verdict [expr {[names_of $north $row_north_target] eq $row_north_target}] "north row west to east: [names_of $north $row_north_target]"
verdict [expr {[names_of $south $row_south_target] eq $row_south_target}] "south row west to east: [names_of $south $row_south_target]"
foreach inst $north {
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}] \
        [format "%s %s at %.2f %.2f, on the north edge, pins facing south" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
foreach inst $south {
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] \
        [format "%s %s at %.2f %.2f, on the south edge, pins facing north" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
set same_columns [expr {[llength $north] == [llength $south]}]
foreach a $north b $south {
    if {$a eq "" || $b eq "" || [[$a getBBox] xMin] != [[$b getBBox] xMin]} { set same_columns 0 }
}
verdict $same_columns "the rows stand on the same columns"
# Every pin edge faces the band: the signal pins of each macro lie on the
# edge nearer the core's middle.
foreach inst $macros {
    set box [$inst getBBox]
    set far 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        set to_middle [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - $middle)}]
        if {$to_middle > abs(([$box yMin] + [$box yMax]) / 2 - $middle)} { incr far }
    }
    verdict [expr {!$far}] "[$inst getName]: signal pins on the edge facing the band ($far on the far half)"
}
if {[llength $north]} {
    verdict [expr {[[[lindex $north 0] getBBox] xMin] == [$core xMin]}] "west column on the core's west edge"
    set east_gap [um [expr {[$core xMax] - [[[lindex $north end] getBBox] xMax]}]]
    verdict [expr {$east_gap >= 0 && $east_gap < $site_width}] [format "east column within a site of the core's east edge (%.2f um)" $east_gap]
}

# Channels and keep-outs
set hard {}
set soft {}
set partial {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    } elseif {[$blockage getMaxDensity] == 0} {
        lappend hard [$blockage getBBox]
    } else {
        lappend partial [list [$blockage getBBox] [$blockage getMaxDensity]]
    }
}
proc covers {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} { return 1 }
    }
    return 0
}
set halo [expr {round($halo_target * $units)}]
set band_bottom [expr {[[[lindex $south 0] getBBox] yMax] + $halo}]
set band_top [expr {[[[lindex $north 0] getBBox] yMin] - $halo}]
set channels {}
foreach row [list $north $south] side {north south} {
    set signal {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set left [[$west getBBox] xMax]
        set right [[$east getBBox] xMin]
        set width [um [expr {$right - $left}]]
        if {abs($width - $signal_channel_target) <= $tolerance} {
            lappend signal [list $left $right]
            continue
        }
        verdict [expr {abs($width - $narrow_channel_target) <= $tolerance}] [format "%s narrow channel %.2f um at %.2f" $side $width [um $left]]
        if {$side eq "north"} {
            set ok [covers $hard $left [expr {[[$west getBBox] yMin] - $halo}] $right [$core yMax]]
        } else {
            set ok [covers $hard $left [$core yMin] $right [expr {[[$west getBBox] yMax] + $halo}]]
        }
        verdict $ok [format "%s narrow channel at %.2f: hard keep-out from the core's edge to the halo line" $side [um $left]]
    }
    verdict [expr {[llength $signal] == 1}] "$side row: one signal channel of $signal_channel_target um ([llength $signal])"
    dict set channels $side [lindex $signal 0]
}
verdict [expr {[dict get $channels north] eq [dict get $channels south] && [dict get $channels north] ne ""}] \
    "the signal channels of both rows lie in the same gap"
foreach inst $north {
    set box [$inst getBBox]
    verdict [covers $hard [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {[$box yMin] - $halo}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [$core yMax]] "keep-out round [$inst getName], its halo on its pin edge"
}
foreach inst $south {
    set box [$inst getBBox]
    verdict [covers $hard [expr {max([$core xMin], [$box xMin] - $halo)}] [$core yMin] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {[$box yMax] + $halo}]] "keep-out round [$inst getName], its halo on its pin edge"
}
# Density caps on the band side of each macro's halo
foreach inst $macros {
    set box [$inst getBBox]
    set found 0
    foreach entry $partial {
        lassign $entry cap density
        if {[$cap xMin] > [$box xMin] || [$cap xMax] < [$box xMax]} continue
        if {[$inst getOrient] eq "R0" && [$cap yMax] == [$box yMin] - $halo} { set found 1 }
        if {[$inst getOrient] eq "MX" && [$cap yMin] == [$box yMax] + $halo} { set found 1 }
    }
    verdict $found "pin-band density cap along [$inst getName]'s pin edge"
}

# Pins
set pins_per_edge [dict create north 0 south 0 west 0 east 0]
set misplaced {}
lassign [dict get $channels north] channel_left channel_right
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} { dict incr pins_per_edge north }
    if {[$box yMin] == [$die yMin]} { dict incr pins_per_edge south }
    if {[$box xMin] == [$die xMin]} { dict incr pins_per_edge west }
    if {[$box xMax] == [$die xMax]} { dict incr pins_per_edge east }
    if {[string match si_* $name]} {
        set ok [expr {[$box yMax] == [$die yMax] && $x >= $channel_left + $halo && $x <= $channel_right - $halo}]
    } elseif {[string match so_* $name]} {
        set ok [expr {[$box yMin] == [$die yMin] && $x >= $channel_left + $halo && $x <= $channel_right - $halo}]
    } else {
        set ok [expr {[$box xMin] == [$die xMin] && $y >= $band_bottom && $y <= $band_top}]
    }
    if {!$ok} { lappend misplaced $name }
}
verdict [expr {![llength $misplaced]}] \
    "pin sides (si_* north and so_* south over their signal channel between the halos, others west along the band); misplaced: [llength $misplaced] [lrange $misplaced 0 5]"
puts "note  pins per edge: [dict get $pins_per_edge north] north, [dict get $pins_per_edge south] south, [dict get $pins_per_edge west] west, [dict get $pins_per_edge east] east"

# Layers and straps
set high {}
set straps [dict create VDD {} VSS {}]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] eq "TopMetal2"} { lappend high [$net getName] }
            if {[$layer getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX] && [dict exists $straps [$net getName]]} {
                dict lappend straps [$net getName] [list [$wire xMin] [$wire xMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} { lappend high [$net getName] }
        }
    }
}
verdict [expr {![llength $high]}] "nothing on TopMetal2: [lsort -unique $high]"
set supply_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
    set inside 0
    foreach strap [dict get $straps $name] {
        lassign $strap x0 x1
        if {$x0 >= $channel_left + $halo && $x1 <= $channel_right - $halo} { incr inside }
    }
    verdict [expr {$inside >= 1}] "$name: $inside TopMetal1 strap(s) in the signal channels between the halos, feeding both channels' rows"
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers]"

# Feed-through
# The cells on the combinational path from si_start to si_ready stand in the
# north channel's mouth, within 150 um of both pins.
proc cone {net direction} {
    set found [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            dict set found $inst 1
            foreach pin [$inst getITerms] {
                if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} { lappend pending [$pin getNet] }
            }
        }
    }
    dict keys $found
}
set from [$block findBTerm si_start]
set to [$block findBTerm si_ready]
set backward [cone [$to getNet] backward]
set path [lmap inst [cone [$from getNet] forward] { if {[lsearch -exact $backward $inst] < 0} continue; set inst }]
set far {}
foreach inst $path {
    set box [$inst getBBox]
    foreach bterm [list $from $to] {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
            + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
        if {$distance > $reach || [$box yMin] < $band_top} { lappend far [$inst getName]; break }
    }
}
verdict [expr {[llength $path] > 0 && ![llength $far]}] \
    "si_start to si_ready: [llength $path] cells in the north channel's mouth, within $reach um of both pins; elsewhere: [lsort -unique $far]"

# Scan chains
# A chain runs from scan_in[i] through scan flops, Q to SCD, to scan_out[i],
# with buffers allowed between. Until the chains are stitched, every flop
# shifts its own output.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_and2_} $master] && [source_of [[$inst findITerm B] getNet]] eq {port scan_en}} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return [list cell $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops {}
set successor [dict create]
set starts [dict create]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    lappend flops $inst
    lassign [source_of [$scd getNet]] kind from_cell
    if {$kind eq "port"} {
        dict set starts $from_cell $inst
    } elseif {$kind eq "cell"} {
        dict set successor $from_cell $inst
    }
}
verdict [expr {[llength $flops] > 0}] "scan flops: [llength $flops]"
set complete 0
set on_chains 0
for {set index 0} {$index < $chain_target} {incr index} {
    if {![dict exists $starts "scan_in\[$index\]"]} continue
    set inst [dict get $starts "scan_in\[$index\]"]
    set length 1
    while {[dict exists $successor $inst] && $length <= [llength $flops]} {
        set inst [dict get $successor $inst]
        incr length
    }
    if {[source_of [[$block findBTerm "scan_out\[$index\]"] getNet]] eq [list cell $inst]} {
        incr complete
        incr on_chains $length
    }
}
verdict [expr {$complete == $chain_target && $on_chains == [llength $flops]}] \
    "scan chains: $complete complete of $chain_target, holding $on_chains of [llength $flops] scan flops"

if {$failures} {
    puts "check_floorplan_compact: $failures failed"
    exit 1
}
puts "check_floorplan_compact: all passed"
