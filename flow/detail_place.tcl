# Repair and detailed placement, with the placed timing report

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set_dont_use $env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Constant nets
# Timing-driven placement buffers the tie nets, inverters included, and
# repair_design splits no constant behind an inverter, so one tie drove resets
# across the die with slews of several ns at sign-off. The buffers and
# inverters behind the ties go, each load joins one tie of its value, and
# repair_design then splits the tie nets by place.
set tie_ports [dict create 1 [split $env(TIE_HIGH) /] 0 [split $env(TIE_LOW) /]]
set loads [dict create 0 {} 1 {}]
set ties {}
set repeaters {}
foreach inst [$block getInsts] {
    dict for {value port} $tie_ports {
        if {[[$inst getMaster] getName] ne [lindex $port 0]} continue
        set net [[$inst findITerm [lindex $port 1]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
        set pending [list $net $value]
        while {[llength $pending]} {
            set pending [lassign $pending net level]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set name [[$load getMaster] getName]
                set output [lindex [lmap pin [$load getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
                if {[regexp {^sg13g2_(buf|inv)_} $name] && ![llength [[$output getNet] getBTerms]]} {
                    lappend repeaters $load
                    lappend pending [$output getNet] [expr {[string match sg13g2_inv_* $name] ? !$level : $level}]
                } else {
                    dict lappend loads $level $iterm
                }
            }
        }
    }
}
foreach inst [lsort -unique $repeaters] {
    set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; $pin getNet }] 0]
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
}
dict for {value pins} $loads {
    if {![llength $pins]} continue
    lassign [dict get $tie_ports $value] master port
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_$value"]
    $tie setLocation {*}[[lindex $ties 0] getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "constant_$value"]
    [$tie findITerm $port] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
}
foreach inst $ties {
    set net [[lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "constant nets: [llength [lsort -unique $repeaters]] buffers and inverters removed, [llength [dict get $loads 0]] loads tied low, [llength [dict get $loads 1]] high"

# SRAM constant pins
# Three of the five pins in each SRAM bit are constant. A tie for each pin
# runs as many wires through the keep-out into the pin row as the signals
# there, and that row held the only gcells over capacity at global route.
# Runs of adjacent pins of one value share a tie above the keep-out, so that
# their wire runs along the pin row, and the runs stay within the fanout
# limit of 8.
set sram_ties 0
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach macro [macros] {
    set top [expr {[microns [[$macro getBBox] yMax]] + $env(MACRO_HALO)}]
    set tie_y [expr {ceil($top / $row_height - 1e-9) * $row_height}]
    foreach value {0 1} {
        set constant [$block findNet "constant_$value"]
        if {$constant eq "NULL"} continue
        set pins {}
        foreach iterm [$constant getITerms] {
            if {[$iterm getInst] eq $macro} { lappend pins [list [microns [[$iterm getBBox] xMin]] $iterm] }
        }
        set pins [lsort -real -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set run [lrange $pins $first [expr {$first + 7}]]
            lassign [dict get $tie_ports $value] master port
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_tie_${value}_$sram_ties"]
            set x [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
            $tie setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($tie_y * [$block getDbUnitsPerMicron])}]
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block "sram_constant_${value}_$sram_ties"]
            [$tie findITerm $port] connect $net
            foreach pin $run {
                set iterm [lindex $pin 1]
                $iterm disconnect
                $iterm connect $net
            }
            set_dont_touch [get_nets [$net getName]]
            incr sram_ties
        }
    }
}
puts "SRAM constant pins: $sram_ties shared ties"

# Every port that switches gets a buffer of its own.
buffer_ports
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
