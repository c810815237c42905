# Fill cells and the final layout, netlist and chain check

set clock_tree_built 1
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

# Decap cells break rule M1.b in the kit's deck, so the rows get plain fill.
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# Scan chains, traced in the final netlist
set report [open $reports/final.txt w]
foreach entry $env(SCAN_CHAINS) {
    lassign [split [lindex [split $entry :] 1] -] low high
    if {$high eq ""} { set high $low }
    for {set index $low} {$index <= $high} {incr index} {
        set chain [trace_chain $index]
        puts $report [format "chain %d: %d flops, last %s" $index [llength $chain] [[lindex $chain end] getName]]
    }
}
read_spef $results/eco.spef
puts $report [report_corners]
close $report

set final $results/final
file mkdir $final
write_db $results/final.odb
write_def $final/$env(DESIGN_TOP).def
write_verilog -remove_cells $env(FILL_CELLS) $final/$env(DESIGN_TOP).v
