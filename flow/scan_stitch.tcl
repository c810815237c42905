# Scan stitch: chains by location, with scan_out gated by scan_en

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $env(SCAN_OUT_GATE)]
if {$gate_master eq "NULL"} { error "$env(SCAN_OUT_GATE) is not in the library" }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_shift"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell whose outputs drive nothing, then any driver that this leaves
# without loads, such as the tie behind a port buffer.
proc prune {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
    }
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set left [$net getITerms]
        if {[llength $left] == 1 && [[lindex $left 0] isOutputSignal]} {
            prune [[lindex $left 0] getInst]
        }
    }
}

# Scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}

# Synchronizers
# A first stage goes straight ahead of the second stage that it feeds, so its
# shift path goes to the flop that it feeds anyway and it never ends a chain.
set followers [dict create]
set seconds {}
foreach inst [concat {*}[dict values $flops]] {
    set name [string map {\\ {}} [$inst getName]]
    set first 0
    foreach pattern $env(SCAN_SYNC_FIRST_STAGES) {
        if {[string match $pattern $name]} { set first 1 }
    }
    if {!$first} continue
    set next {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
        lappend next $iterm
    }
    if {[llength $next] != 1 || [[lindex $next 0] getMTerm] eq "NULL" || [[[lindex $next 0] getMTerm] getName] ne "D"
        || [[[lindex $next 0] getInst] findITerm SCD] eq "NULL"} {
        error "synchronizer stage $name drives [llength $next] pins, not one second stage"
    }
    set second [[lindex $next 0] getInst]
    dict set followers $inst $second
    lappend seconds $second
}

# Chains
# The flops of a domain are cut into bands by height, one band a chain and of
# equal length. A chain runs east along the lower half of its band and back
# west along the upper half, since both its ports are on the west edge.
set report [open $reports/scan_stitch.txt w]
set stitched 0
foreach entry $env(SCAN_CHAINS) {
    lassign [split $entry :] port range
    lassign [split $range -] low high
    if {$high eq ""} { set high $low }
    if {![dict exists $flops $port]} { error "no scan flops are clocked from $port" }

    set units {}
    foreach inst [dict get $flops $port] {
        if {$inst in $seconds} continue
        if {[dict exists $followers $inst]} {
            set second [dict get $followers $inst]
            lappend units [list [centre $second] [list $inst $second]]
        } else {
            lappend units [list [centre $inst] [list $inst]]
        }
    }
    set units [lsort -integer -index {0 1} $units]
    set total [llength [dict get $flops $port]]
    set count [expr {$high - $low + 1}]

    set bands {}
    set band {}
    set filled 0
    foreach unit $units {
        lappend band $unit
        incr filled [llength [lindex $unit 1]]
        if {$filled >= round(double($total) * ([llength $bands] + 1) / $count)} {
            lappend bands $band
            set band {}
        }
    }
    if {[llength $band]} { lappend bands $band }

    # Band order from south to north follows the ports' order on the edge.
    set indices {}
    for {set index $low} {$index <= $high} {incr index} {
        set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
        lappend indices [list $index [$pin yMin]]
    }
    set indices [lmap pair [lsort -integer -index 1 $indices] { lindex $pair 0 }]

    foreach band $bands index $indices {
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -index {0 0} [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index {0 0} [lrange $band $half end]]]
        set chain [concat {*}[lmap unit $order { lindex $unit 1 }]]

        set in_port [$block findBTerm "scan_in\[$index\]"]
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_port connect $previous
        }

        foreach inst $chain {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [output_net $inst]
        }

        # The last flop reaches scan_out through a gate with scan_en, so that
        # scan_out stays 0 in functional mode.
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set out_net [$out_port getNet]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set old [$iterm getInst]
            $iterm disconnect
            prune $old
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
        $gate setLocation [[$block getCoreArea] xMin] [[$out_port getBBox] yMin]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm X] connect $out_net

        set traced [trace_chain $index]
        if {$traced ne $chain} {
            error "chain $index traces [llength $traced] flops and was stitched with [llength $chain]"
        }
        puts $report [format "chain %d: %s, %d flops, first %s, last %s" \
            $index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr stitched [llength $chain]
    }
}

dict for {first second} $followers {
    puts $report "synchronizer [$first getName] ahead of [$second getName]"
}
close $report

set total [llength [concat {*}[dict values $flops]]]
if {$stitched != $total} {
    error "$stitched of $total scan flops are on a chain"
}

global_connect
save_stage stitch
