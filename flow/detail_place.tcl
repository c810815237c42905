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
    # A macro in R0 has its pins on its bottom edge, so its ties stand in the
    # row below its halo.
    if {[$macro getOrient] eq "R0"} {
        set bottom [expr {[microns [[$macro getBBox] yMin]] - $env(MACRO_HALO)}]
        set tie_y [expr {(floor($bottom / $row_height + 1e-9) - 1) * $row_height}]
    }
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

# Feed-through
# Where FEED_THROUGH_FROM and FEED_THROUGH_TO name an input and an output
# port, the cells on their combinational path, port buffers included, are
# those reached forward from the input and backward from the output without
# passing a register or a macro. They go to the row nearest the core edge
# beside the two pins, midway between them, and the legalizer finds their
# sites there.
proc combinational_cone {net direction} {
    set found [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            dict set found $inst 1
            foreach pin [$inst getITerms] {
                if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} { lappend pending [$pin getNet] }
            }
        }
    }
    dict keys $found
}
if {[info exists env(FEED_THROUGH_FROM)] && $env(FEED_THROUGH_FROM) ne ""} {
    set from [$block findBTerm $env(FEED_THROUGH_FROM)]
    set to [$block findBTerm $env(FEED_THROUGH_TO)]
    if {$from eq "NULL" || $to eq "NULL"} { error "no ports $env(FEED_THROUGH_FROM) and $env(FEED_THROUGH_TO)" }
    set backward [combinational_cone [$to getNet] backward]
    set feed_through [lmap inst [combinational_cone [$from getNet] forward] {
        if {[lsearch -exact $backward $inst] < 0} continue
        set inst
    }]
    if {![llength $feed_through]} { error "no combinational path from $env(FEED_THROUGH_FROM) to $env(FEED_THROUGH_TO)" }
    set pin_xs {}
    set pin_ys {}
    foreach bterm [list $from $to] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set core [$block getCoreArea]
    set x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
    set pin_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    # A gate of the path whose output also feeds logic off the path would
    # carry that logic's signal up the channel and down again. It gets a copy
    # with the same inputs at the middle of those loads, which take the copy's
    # output. Buffers and inverters drive their other loads themselves, and
    # repair sizes them for the wire.
    set copies {}
    foreach inst $feed_through {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
        set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
        if {[llength $outputs] != 1} continue
        set net [[lindex $outputs 0] getNet]
        set off_path {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] in $feed_through} continue
            lappend off_path $iterm
        }
        if {![llength $off_path] || [llength [$net getBTerms]]} continue
        set copy [odb::dbInst_create $block $master "feed_copy_[$inst getName]"]
        set copy_net [odb::dbNet_create $block "feed_copy_[$net getName]"]
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            if {[$pin isOutputSignal]} {
                [$copy findITerm $name] connect $copy_net
            } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                [$copy findITerm $name] connect [$pin getNet]
            }
        }
        set xs 0
        set ys 0
        foreach iterm $off_path {
            $iterm disconnect
            $iterm connect $copy_net
            set box [[$iterm getInst] getBBox]
            set ix [expr {([$box xMin] + [$box xMax]) / 2}]
            set iy [expr {([$box yMin] + [$box yMax]) / 2}]
            set xs [expr {$xs + $ix}]
            set ys [expr {$ys + $iy}]
        }
        $copy setLocation [expr {$xs / [llength $off_path]}] [expr {$ys / [llength $off_path]}]
        $copy setPlacementStatus PLACED
        lappend copies "[$copy getName] ([llength $off_path] loads)"
    }
    set y [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - $row_dbu : [$core yMin]}]
    foreach inst $feed_through {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
    }
    set feed_through [lmap inst $feed_through { $inst getName }]
    set listing [open $results/feed_through.txt w]
    puts $listing "# cells from $env(FEED_THROUGH_FROM) to $env(FEED_THROUGH_TO), placed at the pins; written by flow/detail_place.tcl"
    puts $listing [join [lsort $feed_through] \n]
    close $listing
    puts "feed-through: copies off the path: $copies"
    puts "feed-through: [llength $feed_through] cells to [format {%.2f %.2f} [microns $x] [microns $y]]:\
        [lsort $feed_through]"
}
estimate_parasitics -placement
repair_design
# Where the layout sets PLACE_SETUP_REPAIR, setup is repaired here too, with
# ideal clocks, for the wires that the floorplan's channels add.
if {[info exists env(PLACE_SETUP_REPAIR)] && $env(PLACE_SETUP_REPAIR)} {
    estimate_parasitics -placement
    repair_timing -setup
}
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

# The feed-through and the root gate's port term, at the slow corner
if {[info exists feed_through]} {
    set feed_report [open $reports/place_feed_through.txt w]
    puts $feed_report "Feed-through cells, placed:"
    foreach name [lsort $feed_through] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { puts $feed_report "  $name: removed by repair"; continue }
        lassign [$inst getLocation] ix iy
        puts $feed_report [format "  %-40s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [microns $ix] [microns $iy]]
    }
    close $feed_report
    report_checks -path_delay max -from [get_ports $env(FEED_THROUGH_FROM)] -to [get_ports $env(FEED_THROUGH_TO)] \
        -fields {capacitance slew} >> $reports/place_feed_through.txt
    report_checks -path_delay max -from [get_ports si_valid] -to [get_pins $env(SPARE_CLOCK_GATE)/GATE] \
        -fields {capacitance slew} >> $reports/place_feed_through.txt
}

write_verilog $results/place.v
save_stage place
