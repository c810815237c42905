# Detailed route

set clock_tree_built 1
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set drc [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
set antennas [check_antennas -report_file $reports/route_antennas.txt]

# Extraction drops the router's patches, so the stage is saved first.
save_stage detail_route

read_extraction detail_route
set report [open $reports/detail_route.txt w]
puts $report "Routed, $markers router DRC markers, $antennas antenna violations\n[report_corners]\n\n[report_sram_clocks]"
close $report
report_checks -path_delay max -group_path_count 5 -format end -scenes slow > $reports/detail_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast >> $reports/detail_route_paths.txt
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {slew capacitance fanout} >> $reports/detail_route_paths.txt
report_checks -path_delay min -group_path_count 1 -scenes fast >> $reports/detail_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_route_limits.txt

if {$markers || $antennas} {
    error "routing ends with $markers DRC markers and $antennas antenna violations"
}
