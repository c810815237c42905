# Figures of a routed layout for comparing parts: outline, utilization of the
# floorplan netlist, the logic band's cell density, routed wire, and the
# clock tree's buffers and wire

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
if {![file exists $env(CHECK_DEF)]} {
    error "no layout at $env(CHECK_DEF)"
}
read_def $env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {dbu} { expr {double($dbu) / $::units} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Floorplan netlist: the synthesized netlist as text, macros included
set netlist_area 0.0
set netlist [open $env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL"} {
            set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $netlist

# The band: the core's width between the halo lines of the macros below the
# core's middle and of those above it, or the core's edge where a side has none
set halo [expr {round($env(MACRO_HALO) * $units)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bottom [$core yMin]
set top [$core yMax]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
    if {[$box yMin] < $middle} {
        set bottom [expr {max($bottom, [$box yMax] + $halo)}]
    } else {
        set top [expr {min($top, [$box yMin] - $halo)}]
    }
}
set band_area [expr {[um [$core dx]] * [um [expr {$top - $bottom}]]}]

# Placed standard cells, fill left out, and those in the band
set cells 0
set cell_area 0.0
set band_cell_area 0.0
set clock_buffers 0
set clock_buffer_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *fill* [$master getName]]} continue
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $bottom && $y <= $top} { set band_cell_area [expr {$band_cell_area + $area}] }
    # A clock tree buffer or inverter drives a clock net.
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                incr clock_buffers
                set clock_buffer_area [expr {$clock_buffer_area + $area}]
            }
        }
    }
}

# Routed wire: the length of every wire segment of the signal and clock nets
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    um [$wire getLength]
}
set signal_wire 0.0
set clock_wire 0.0
set unrouted 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    set length [wire_length $net]
    if {$type eq "CLOCK"} {
        set clock_wire [expr {$clock_wire + $length}]
    } else {
        set signal_wire [expr {$signal_wire + $length}]
    }
}

set report [open $env(LAYOUT_FIGURES_REPORT) w]
puts $report "Layout figures of $env(CHECK_DEF)"
puts $report [format "die %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] $die_area]
puts $report [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts $report [format "utilization of the floorplan netlist %.2f%% (%.0f um2, macros included)" \
    [expr {100.0 * $netlist_area / $core_area}] $netlist_area]
puts $report [format "band %.2f x %.2f um from %.2f to %.2f um, %.0f um2" [um [$core dx]] [um [expr {$top - $bottom}]] \
    [um $bottom] [um $top] $band_area]
puts $report [format "placed cells %d, %.0f um2; in the band %.0f um2, density %.1f%%" $cells $cell_area \
    $band_cell_area [expr {100.0 * $band_cell_area / $band_area}]]
puts $report [format "routed signal wire %.1f mm, clock wire %.1f mm, nets without wires %d" \
    [expr {$signal_wire / 1000}] [expr {$clock_wire / 1000}] $unrouted]
puts $report [format "clock tree buffers and inverters %d, %.0f um2" $clock_buffers $clock_buffer_area]
close $report
