# Holds the placed layout and the flow's settings to the floorplan and scan targets
#
# Shown failing on a bad input: a copy of the placed DEF with u_ring2's macro
# turned from FS to N (make check-floorplan PLACED_DEF=...) fails on its
# orientation, hand-stitched DEFs with eight chains fail the chain count, and
# a copy with the die 0.48 um wider fails the die and core outline.

set die_target {0.0 0.0 5162.88 1311.66}
set core_target {10.08 11.34 5152.80 1300.32}
set utilization_max 56.0
set aspect_target 4.0
set row_target {u_ring0 u_ring1 u_ring2 u_dec u_ring3 u_ring4}
set centre_channel_target 75.0
set side_channel_range {20.0 40.0}
set chain_target 9
set tolerance 0.5

set failures 0
proc same_box {a b} {
    if {[llength $a] != 4 || [llength $b] != 4} { return 0 }
    foreach x $a y $b {
        if {abs($x - $y) > 0.001} { return 0 }
    }
    return 1
}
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

# Settings
verdict [same_box $env(DIE_AREA) $die_target] "die setting $env(DIE_AREA)"
verdict [same_box $env(CORE_AREA) $core_target] "core setting $env(CORE_AREA)"
verdict [expr {$env(CORE_UTILIZATION_MAX) == $utilization_max}] "utilization bound setting $env(CORE_UTILIZATION_MAX)%"
verdict [expr {$env(MACRO_ROW) eq $row_target}] "macro row setting: $env(MACRO_ROW)"
verdict [expr {$env(SIGNAL_LAYERS) eq "Metal1-TopMetal1"}] "signal layers setting $env(SIGNAL_LAYERS)"

# Utilization on the floorplan netlist
# The synthesized netlist is read as text, so that cells added later by the
# scan swap and repair do not count.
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
verdict [expr {$count > 0 && $utilization <= $utilization_max}] \
    [format "utilization %.2f%% of %d cells (%.0f um2) in a core of %.2f x %.2f um, at most %.0f%%" \
    $utilization $count $area $core_width $core_height $utilization_max]

# Frozen outline
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
verdict [same_box $die_box $die_target] [format "die %s, %.0f um2" $die_box [expr {[um [$die dx]] * [um [$die dy]]}]]
verdict [same_box $core_box $core_target] "core $core_box"
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_target) < 0.02 * $aspect_target}] [format "core outline %.3f:1" $aspect]

# Macro row
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set names [lmap inst $macros {
    set found {}
    foreach target $row_target { if {[string match *$target* [$inst getName]]} { lappend found $target } }
    join $found
}]
verdict [expr {$names eq $row_target}] "macros west to east: $names"
foreach inst $macros {
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] \
        [format "%s %s at %.2f %.2f, on the south edge" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Channels and keep-outs
set centre [expr {[llength $macros] / 2}]
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend hard [$blockage getBBox] }
}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set width [um [expr {$right - $left}]]
    if {$east eq [lindex $macros $centre]} {
        verdict [expr {abs($width - $centre_channel_target) <= $tolerance}] [format "centre channel %.2f um" $width]
        continue
    }
    lassign $side_channel_range low high
    verdict [expr {$width >= $low && $width <= $high + $tolerance}] [format "side channel %.2f um" $width]
    set top [[$west getBBox] yMax]
    set covered 0
    foreach box $hard {
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= [$core yMin] && [$box yMax] >= $top} { set covered 1 }
    }
    verdict $covered [format "hard keep-out over the channel at %.2f um" [um $left]]
}
foreach inst $macros {
    set box [$inst getBBox]
    set halo 0
    foreach keepout $hard {
        if {[$keepout xMin] < [$box xMin] && [$keepout xMax] > [$box xMax] && [$keepout yMax] > [$box yMax]} { set halo 1 }
    }
    verdict $halo "placement keep-out round [$inst getName]"
}

# Pins
set channel_left [um [[[lindex $macros [expr {$centre - 1}]] getBBox] xMax]]
set channel_right [um [[[lindex $macros $centre] getBBox] xMin]]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match si_* $name]} {
        set ok [expr {[$box yMax] == [$die yMax]}]
    } elseif {[string match so_* $name]} {
        set ok [expr {[$box yMin] == [$die yMin] && $x > $channel_left && $x < $channel_right}]
    } else {
        set ok [expr {[$box xMin] == [$die xMin]}]
    }
    if {!$ok} { lappend misplaced $name }
}
verdict [expr {![llength $misplaced]}] "pin sides (si_* north, so_* south in the centre channel, others west); misplaced: [llength $misplaced] [lrange $misplaced 0 5]"

# Layers
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { lappend high [$net getName] }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} { lappend high [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend high [$bterm getName] }
        }
    }
}
verdict [expr {![llength $high]}] "nothing on TopMetal2: [lsort -unique $high]"
set supply_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers]"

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
            # The gate that holds scan_out at 0 outside shift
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
set stitched 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    lappend flops $inst
    lassign [source_of [$scd getNet]] kind from
    if {$kind eq "cell" && $from eq $inst} continue
    set stitched 1
    if {$kind eq "port"} {
        dict set starts $from $inst
    } elseif {$kind eq "cell"} {
        dict set successor $from $inst
    }
}
for {set index 0} {$index < $chain_target} {incr index} {
    lassign [source_of [[$block findBTerm "scan_out\[$index\]"] getNet]] kind from
    if {$kind eq "port" || ($kind eq "cell" && ![string match sg13g2_tie* [[$from getMaster] getName]])} {
        set stitched 1
    }
}
verdict [expr {[llength $flops] > 0}] "scan flops: [llength $flops]"
if {!$stitched} {
    puts "note  scan chains are not stitched yet: each of [llength $flops] scan flops shifts its own output"
} else {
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
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
