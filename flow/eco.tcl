# ECO on the routed design: repair on extracted wires, reroute what changed

set clock_tree_built 1
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set block [ord::get_db_block]
read_extraction eco_start
set report [open $reports/eco.txt w]
puts $report "Before\n[report_corners]"

proc failing {} {
    foreach corner [sta::corners] {
        set name [$corner name]
        if {[worst_slack -max -corner $name] < 0 || [worst_slack -min -corner $name] < 0} { return 1 }
    }
    return 0
}

# The pins, cells and places on each net, to find the nets that the repair
# touched
proc signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
}

if {![failing]} {
    puts $report "\nNothing fails, so the routed design passes unchanged."
} else {
    set before [dict create]
    foreach net [$block getNets] {
        dict set before [$net getName] [signature $net]
    }

    global_route -start_incremental
    repair_timing -hold_margin $env(HOLD_MARGIN)
    detailed_placement
    check_placement -verbose

    # Wires of the touched nets go, and the router lays them again.
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

    set drc [open $reports/eco_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
    puts $report "\nRepaired, $touched nets routed again, $markers router DRC markers, $antennas antenna violations"
    if {$markers || $antennas} {
        close $report
        error "the ECO route ends with $markers DRC markers and $antennas antenna violations"
    }
}

save_stage eco

read_extraction eco
puts $report "\nAfter\n[report_corners]\n\n[report_sram_clocks]"
close $report
