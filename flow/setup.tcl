# Libraries, threads and checkpoint handling shared by the stage scripts

set_thread_count $env(THREADS)

# Stages from the clock tree on set timing_corners to slow and fast before
# sourcing this file, and then time and repair both.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        set suffix [string toupper $corner]
        read_liberty -corner $corner $env(CELL_${suffix}_LIB)
        read_liberty -corner $corner $env(SRAM_${suffix}_LIB)
    }
} else {
    read_liberty $env(CELL_SLOW_LIB)
    read_liberty $env(SRAM_SLOW_LIB)
}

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

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input NULL
        foreach name {CLK A} {
            set input [$cell findITerm $name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The flops of a stitched chain from scan_in on, traced back from scan_out
# through buffers, inverters and the gate with scan_en
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set steps 0
    while {$net ne "NULL" && [incr steps] < [llength [$block getInsts]]} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$index\]"} { return [lreverse $flops] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { error "chain $index breaks at net [$net getName]" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } elseif {[[$inst getMaster] getName] eq $::env(SCAN_OUT_GATE)} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $index passes [$inst getName], which is no buffer, inverter or scan_out gate"
        }
    }
    error "chain $index does not reach scan_in\[$index\]"
}

# The registers that drive an SRAM pin, or take its output, straight or through
# buffers
proc interface_registers {iterm direction} {
    set found {}
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$direction eq "in" && ![$other isOutputSignal]} continue
            if {$direction eq "out" && [$other isOutputSignal]} continue
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend found $inst
                continue
            }
            set ends [lmap pin [$inst getITerms] {
                if {$direction eq "in" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
                set pin
            }]
            if {[llength $ends] == 1 && [[$inst getMaster] getType] eq "CORE"} {
                lappend pending [[lindex $ends 0] getNet]
            }
        }
    }
    lsort -unique $found
}

# Each SRAM's clock latency against the registers on its address, data and
# read data pins, and the worst hold slack at its inputs
proc report_sram_clocks {} {
    set text [format "%-34s %8s %8s %8s %8s %8s" SRAM clock "regs min" "regs max" lead "hold"]
    foreach macro [macros] {
        set registers {}
        set holds {}
        foreach iterm [$macro getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match A_ADDR* $name] || [string match A_DIN* $name]} {
                lappend registers {*}[interface_registers $iterm in]
            } elseif {[string match A_DOUT* $name]} {
                lappend registers {*}[interface_registers $iterm out]
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set slack [get_property [get_pins "[$macro getName]/$name"] slack_min]
                if {[string is double -strict $slack]} { lappend holds $slack }
            }
        }
        set latencies [lmap inst [lsort -unique $registers] {
            get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
        }]
        set clock [get_property [get_pins "[$macro getName]/$::env(SRAM_CLOCK_PIN)"] arrival_max_rise]
        set earliest [tcl::mathfunc::min {*}$latencies]
        append text [format "\n%-34s %8.3f %8.3f %8.3f %8.3f %8.3f" [$macro getName] $clock $earliest \
            [tcl::mathfunc::max {*}$latencies] [expr {$earliest - $clock}] [tcl::mathfunc::min {*}$holds]]
    }
    return $text
}

# Slack at each corner and the cell count, for the stage reports
proc report_corners {} {
    set text [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner [sta::corners] {
        set name [$corner name]
        append text [format "\n%-6s %10.3f %10.3f %10.3f %10.3f" $name \
            [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
            [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} { incr cells }
    }
    append text "\ncells $cells"
}

# Parasitics of the routed wires, extracted and handed to the timer
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::results/$name.spef
    read_spef $::results/$name.spef
}
