# Repair and detailed placement, with the placed timing report

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set_dont_use $env(PLACE_DONT_USE)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format short >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 -format short >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 1 >> $reports/place_timing.txt

write_verilog $results/place.v
save_stage place
