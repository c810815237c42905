# Scan chain description of the routed block

source [file dirname [info script]]/setup.tcl
read_db $results/$env(VIEW_STAGE).odb
set block [ord::get_db_block]
set top $env(DESIGN_TOP)

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc reaches {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    return 0
}

proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    if {[llength $found] != 1} {
        error "net [$net getName] has [llength $found] drivers"
    }
    lindex $found 0
}

# Nets at the level of scan_en, through buffers and pairs of inverters
set enable_port scan_en
set enable_nets {}
set pending [list [[$block findBTerm $enable_port] getNet] 1]
while {[llength $pending]} {
    set pending [lassign $pending net level]
    if {$level} { dict set enable_nets $net 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [llength [signal_inputs $inst]] != 1} continue
        if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
            set next $level
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set next [expr {!$level}]
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet] $next
            }
        }
    }
}

# Chains, traced back from each scan_out through buffers, inverters and the
# gate with scan_en, and listed from scan_in on
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}

set text "# Scan chains of $top, traced in the final layout. Each chain lists its\n"
append text "# flops from scan_in to scan_out, by their instance names in the netlist.\n"
append text "design $top\nchains [llength $chains]\nscan_enable $enable_port\n"
set seen {}
foreach index $chains {
    set in_port "scan_in\[$index\]"
    if {[$block findBTerm $in_port] eq "NULL"} {
        error "scan_out\[$index\] has no $in_port"
    }
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set invert 0
    set steps 0
    while {![reaches $net $in_port]} {
        if {[incr steps] > [llength [$block getInsts]]} {
            error "chain $index loops without reaching $in_port"
        }
        set output [driver $net]
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        set inputs [signal_inputs $inst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set invert [expr {$invert ^ ([[$output getMTerm] getName] eq "Q_N")}]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
            set net [[lindex $inputs 0] getNet]
        } elseif {[llength $inputs] == 1 && [regexp {^sg13g2_inv_} $master]} {
            set invert [expr {!$invert}]
            set net [[lindex $inputs 0] getNet]
        } elseif {$master eq $env(SCAN_OUT_GATE) && [llength $inputs] == 2} {
            set chain_inputs [lmap iterm $inputs { if {[dict exists $enable_nets [$iterm getNet]]} continue; set iterm }]
            if {[llength $chain_inputs] != 1} {
                error "chain $index passes [$inst getName] with [expr {2 - [llength $chain_inputs]}] inputs on scan_en"
            }
            set net [[lindex $chain_inputs 0] getNet]
        } else {
            error "chain $index passes [$inst getName] ($master), which is no buffer, inverter, scan flop or scan_en gate"
        }
        if {$net eq "NULL"} {
            error "chain $index breaks at [$inst getName]"
        }
    }
    set flops [lreverse $flops]
    if {![llength $flops]} {
        error "chain $index holds no flop"
    }

    set clocks [lsort -unique [lmap inst $flops { clock_port [$inst findITerm CLK] }]]
    if {[llength $clocks] != 1 || $clocks eq ""} {
        error "chain $index is clocked from '[join $clocks "', '"]', not one clock port"
    }
    foreach inst $flops {
        if {[dict exists $seen $inst]} {
            error "[$inst getName] is in chains [dict get $seen $inst] and $index"
        }
        dict set seen $inst $index
    }

    append text "\nchain $index\nscan_in $in_port\nscan_out scan_out\[$index\]\nclock $clocks\n"
    append text "length [llength $flops]\ninverting [expr {$invert ? "yes" : "no"}]\n"
    foreach inst $flops {
        append text "flop [string map {\\ {}} [$inst getName]]\n"
    }
    append text "end chain\n"
}
if {[dict size $seen] != $scan_flops} {
    error "[dict size $seen] of $scan_flops scan flops are on a chain"
}

set file [open $env(VIEWS_DIR)/$env(VIEW_NAME)_chains.txt w]
puts -nonewline $file $text
close $file
