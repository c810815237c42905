# Libraries, threads and checkpoint handling shared by the stage scripts

set_thread_count $env(THREADS)

read_liberty $env(CELL_SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)

set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
file mkdir $results $reports

proc load_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(WIRE_RC)
}

proc open_stage {name} {
    read_db $::results/$name.odb
    load_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
