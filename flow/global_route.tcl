# Global route and antenna repair

set clock_tree_built 1
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

# Layers
# Metal2 and Metal3 lose most capacity, so that the detailed router finds
# room for pin access there.
set_routing_layers -signal $env(SIGNAL_LAYERS)
foreach pair $env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $pair :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# The router writes the congestion report only when some gcell is over the
# capacity that the adjustments leave, so it is removed first and a missing
# one means none. Detailed routing starts only from global routes with none
# over, so the stage fails on any after its reports are written.
file delete -force $reports/congestion.rpt
global_route -congestion_iterations $env(ROUTE_ITERATIONS) -congestion_report_file $reports/congestion.rpt -verbose
set crowded 0
if {[file exists $reports/congestion.rpt]} {
    set congestion [open $reports/congestion.rpt]
    set crowded [regexp -all {violation type} [read $congestion]]
    close $congestion
}

set report [open $reports/global_route.txt w]
estimate_parasitics -global_routing
puts $report "Global routes, $crowded gcells over the adjusted capacity\n[report_corners]"

# Repair on global routes, rerouting what it touched
global_route -start_incremental
repair_timing -hold_margin $env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts $report "\nAfter repair\n[report_corners]"

# Antennas
repair_antennas $env(ANTENNA_DIODE) -ratio_margin $env(ANTENNA_MARGIN)
check_placement -verbose
estimate_parasitics -global_routing
puts $report "\nAfter antenna repair\n[report_corners]\nantenna violations [check_antennas]"
close $report

report_checks -path_delay max -group_path_count 5 -format end -scenes slow > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast >> $reports/global_route_paths.txt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {slew capacitance fanout} >> $reports/global_route_paths.txt

save_stage global_route

if {$crowded} {
    error "$crowded gcells over the adjusted capacity, listed in $reports/congestion.rpt"
}
