# Layout, libraries, constraints and parasitics for the check scripts

set_thread_count $env(THREADS)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
if {![file exists $env(CHECK_DEF)]} {
    error "no layout at $env(CHECK_DEF)"
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]

# Stage of the database
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr wired_nets }
}
set routed [expr {$wired_nets > 0.9 * $signal_nets}]

# Behind a tree the clock port drives a root buffer or two, not every gate and flop.
set clock_port_loads [llength [[$block findNet clk] getITerms]]
set tree_built [expr {$clock_port_loads < 40}]
# A placed layout's clock port drives only the root gates, so a caller that
# reads one says so.
if {[info exists env(CLOCK_TREE_BUILT)] && $env(CLOCK_TREE_BUILT) ne ""} {
    set tree_built $env(CLOCK_TREE_BUILT)
}

# Constraints in the functional mode, with clocks propagated once a tree exists
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $tree_built
read_sdc $env(SDC_FILE)
source $env(WIRE_RC)

# Parasitics
# A routed database is extracted with the platform's rules unless a SPEF from
# sign-off is given. A placed one only has estimates from placement.
if {[info exists env(SPEF_FILE)] && $env(SPEF_FILE) ne ""} {
    read_spef $env(SPEF_FILE)
    set parasitics "read from $env(SPEF_FILE)"
} elseif {$routed} {
    set spef [file join $env(CHECK_WORK) extracted.spef]
    file mkdir $env(CHECK_WORK)
    extract_parasitics -ext_model_file $env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routing with [file tail $env(RCX_RULES)], whose one model serves every corner"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, because the database has no routing"
}

set stage [expr {$routed ? "routed" : "placed, not routed"}]
append stage [expr {$tree_built ? ", with a clock tree" : ", without a clock tree"}]

# Spare flops
# A spare flop is in use once its output drives a load, and is then judged as
# any other flop. An unused one has its inputs tied low and is left out.
proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}
