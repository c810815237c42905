# Clock tree, timing repair at both corners, detailed placement

set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set_dont_use $env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Clock gates
# A clock gate stands where its enable logic pulled it, which for the ring's
# gates is a millimetre or more off their loads. Each gate is moved to the
# middle of its loads, which puts the SRAM gates at their clock pins and the
# interface registers' gates among their registers.
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}
detailed_placement
estimate_parasitics -placement

# SRAM clocks
# Each SRAM clock pin gets the lead that its inputs' hold time needs as a
# negative latency, and the tree builder turns that into skew, so the SRAM
# clock runs ahead of its interface registers.
set sram_clocks [get_pins [lmap inst [macros] { string cat [$inst getName] / $env(SRAM_CLOCK_PIN) }]]
set_clock_latency [expr {-$env(SRAM_CLOCK_LEAD)}] $sram_clocks

clock_tree_synthesis -sink_clustering_size $env(CTS_CLUSTER_SIZE) {*}$env(CTS_EXTRA_ARGS)

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
set report [open $reports/cts_timing.txt w]
puts $report "After the tree\n[report_corners]\n\n[report_sram_clocks]"

# Repair at both corners
repair_timing -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $report "\nAfter repair\n[report_corners]\n\n[report_sram_clocks]"
close $report
report_checks -path_delay max -group_path_count 5 -format end -scenes slow > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast >> $reports/cts_paths.txt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {slew capacitance fanout} >> $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 1 -scenes fast >> $reports/cts_paths.txt
report_clock_latency >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

save_stage cts
