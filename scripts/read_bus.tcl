# Length of each ring's read bus on a layout: from each read data pin of the
# ring's SRAM through its read register and the merge to the merged read
# register u_ring.read_data at the engine. Each hop counts the Manhattan
# distance from the driving pin to the load pin, so a path's length is the
# wire it needs at the least; the report gives, for each SRAM, its longest
# bit and the mean over its 64 bits.

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
if {![file exists $env(CHECK_DEF)]} {
    error "no layout at $env(CHECK_DEF)"
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc hop {from to} {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::units}
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The longest way, in um, from a driving pin through combinational cells to
# a register that matches the pattern, and that register; registers that do
# not match end the search. Returns {length register} or {} where none is
# reached.
proc longest_to {driver pattern} {
    set best {}
    set pending [list [list $driver 0.0 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry pin length depth
        if {$depth > 24} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || ![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} continue
            set total [expr {$length + [hop $pin $load]}]
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[string match $pattern [$inst getName]] && [[$load getMTerm] getName] eq "D"} {
                    if {$best eq "" || $total > [lindex $best 0]} { set best [list $total [$inst getName]] }
                }
                continue
            }
            set output [output_of $inst]
            if {$output ne "NULL"} { lappend pending [list $output $total [expr {$depth + 1}]] }
        }
    }
    return $best
}

# The longest way back, in um, from a load pin through buffers and inverters
# to the register that drives it
proc back_to_register {load} {
    set length 0.0
    for {set step 0} {$step < 16} {incr step} {
        set net [$load getNet]
        if {$net eq "NULL"} { return "" }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set length [expr {$length + [hop $driver $load]}]
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $length }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return "" }
        set load [$inst findITerm A]
    }
    return ""
}

set report [open $env(READ_BUS_REPORT) w]
puts $report "Read buses of $env(CHECK_DEF)"
puts $report "Each path: SRAM read data pin, read register, merge, merged read register; Manhattan pin to pin, in um"
puts $report [format "\n%-32s %6s %10s %10s %10s   %s" SRAM bits "to reg" longest mean "longest bit"]
set overall 0.0
set missing 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap i [$block getInsts] {
    if {![[$i getMaster] isBlock] || ![string match u_ring.* [$i getName]]} continue; set i }]] {
    set lengths {}
    set worst {0 ""}
    set first_hop 0.0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        # Pin to the ring's read register, through repair buffers
        set reached [longest_to $iterm u_ring.ring*_rdata*]
        if {$reached eq ""} { incr missing; continue }
        lassign $reached to_register register
        set register [$block findInst $register]
        set onward [longest_to [$register findITerm Q] u_ring.read_data*]
        if {$onward eq ""} { incr missing; continue }
        set total [expr {$to_register + [lindex $onward 0]}]
        lappend lengths $total
        set first_hop [expr {max($first_hop, $to_register)}]
        if {$total > [lindex $worst 0]} { set worst [list $total [[$iterm getMTerm] getName]] }
    }
    if {![llength $lengths]} {
        puts $report [format "%-32s no read path found" [$inst getName]]
        incr missing
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    puts $report [format "%-32s %6d %10.1f %10.1f %10.1f   %s" [$inst getName] [llength $lengths] $first_hop [lindex $worst 0] $mean [lindex $worst 1]]
    set overall [expr {max($overall, [lindex $worst 0])}]
}
puts $report [format "\nLongest read bus %.1f um" $overall]

# Address and write data registers, by their wire to the SRAM's pins
puts $report [format "\n%-32s %6s %10s %10s" "SRAM address and write data" pins longest mean]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap i [$block getInsts] {
    if {![[$i getMaster] isBlock]} continue; set i }]] {
    set lengths {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match A_ADDR* $name] && ![string match A_DIN* $name]} continue
        set length [back_to_register $iterm]
        if {$length ne ""} { lappend lengths $length }
    }
    if {![llength $lengths]} { puts $report [format "%-32s none driven by a register" [$inst getName]]; continue }
    puts $report [format "%-32s %6d %10.1f %10.1f" [$inst getName] [llength $lengths] \
        [tcl::mathfunc::max {*}$lengths] [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
}
close $report
if {$missing} {
    error "$missing read data pins or SRAMs without a path to the merged read register"
}
