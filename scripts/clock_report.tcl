# Clock insertion delay and skew by region, and each SRAM clock's lead over its interface registers
#
# Shown failing on a bad input: the placed database, which has no clock tree,
# gives leads below 0.9 ns at the slow corner and the check stops there.

source [file join [file dirname [info script]] read_layout.tcl]

set corner $env(CLOCK_CORNER)
set lead_limit 0.9

# Unused spare flops are left out. Release 1.x ties their clock pin low, and
# the grade hangs them on clk_active held in reset, where they start and end
# no path whose skew matters.

# Arrivals are taken without the SDC's derates, so that they give the tree
# as built. Without a tree the clocks still propagate, through the gates and
# the unbuffered nets.
unset_timing_derate
set_propagated_clock [all_clocks]

proc is_gate {inst} {
    expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

proc inputs_of {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The innermost clock gate above a clock pin and the clock port at the root,
# through buffers and inverters
proc clock_owner {iterm} {
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list $gate [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [inputs_of $inst]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    list $gate ""
}

# Regions by the name of the gate, or of the register where none is above it
set regions {
    "SRAM interface" {u_ring.* u_pass_sequencer.u_gate_dec_address* u_pass_sequencer.u_gate_dec_wdata* u_pass_sequencer.u_gate_dec_rdata*}
    "regenerator" {u_leakage_regen.*}
    "input stage" {u_input_writer.*}
    "output stage" {u_output_stage.*}
    "register file" {u_regfile.*}
    "bridge" {u_ahb_bridge.* u_reset_sync_hclk.*}
    "engine" {u_pass_sequencer.* u_cancel_equalize.* u_slicer.*}
}

proc region_of {name} {
    foreach {region patterns} $::regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $region }
        }
    }
    return "other"
}

set block [ord::get_db_block]
set macro_names {}
set by_region [dict create]
set by_gate [dict create]
set unowned {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend macro_names $name
    } else {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [is_gate $inst]} continue
        if {[unused_spare $inst]} {
            lappend spares $name
            continue
        }
    }
    lassign [clock_owner $iterm] gate port
    if {$port eq ""} {
        lappend unowned $name
        continue
    }
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    set arrival [expr {$corner eq "fast" ? [get_property $pin arrival_min_rise] : [get_property $pin arrival_max_rise]}]
    if {[$master isBlock]} {
        set region "SRAM clocks"
    } else {
        set region [region_of [expr {$gate ne "" ? $gate : $name}]]
    }
    dict lappend by_region "$region ($port)" $arrival
    dict lappend by_gate [expr {$gate ne "" ? $gate : "ungated on $port"}] $arrival
}

# Interface registers of a macro: those that reach its address, data and
# enable pins, and those that its read data reaches, through logic
proc cone {iterm direction} {
    set found {}
    set seen [dict create]
    set pending [list [list [$iterm getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 12} continue
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend found [$inst getName]
                continue
            }
            if {[[$inst getMaster] isBlock] || [is_gate $inst]} continue
            foreach next [$inst getITerms] {
                if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} {
                    lappend pending [list [$next getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    lsort -unique $found
}

proc clock_arrival {register} {
    set pin [get_pins "$register/CLK"]
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set leads {}
set failures {}
foreach name [lsort $macro_names] {
    set macro [$block findInst $name]
    set launching {}
    set capturing {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $pin]} {
            lappend launching {*}[cone $iterm in]
        } elseif {[string match A_DOUT* $pin]} {
            lappend capturing {*}[cone $iterm out]
        }
    }
    set launching [lsort -unique $launching]
    set capturing [lsort -unique $capturing]
    if {![llength $launching] || ![llength $capturing]} {
        lappend failures "$name: no interface registers found"
        continue
    }
    set clock [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
    set row [list $name $clock]
    foreach group [list $launching $capturing] {
        set earliest inf
        foreach register $group {
            set earliest [expr {min($earliest, [lindex [clock_arrival $register] 0])}]
        }
        lappend row [llength $group] [expr {$earliest - $clock}]
    }
    lappend leads $row
    set lead [expr {min([lindex $row 3], [lindex $row 5])}]
    if {$corner eq "slow" && $lead < $lead_limit} {
        lappend failures [format "%s: the SRAM clock leads its interface registers by %.3f ns, under %.1f ns" $name $lead $lead_limit]
    }
}

# Report
proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%6d %8.3f %8.3f %8.3f" [llength $values] $low $high [expr {$high - $low}]
}

set report [open $env(CLOCK_REPORT_PART) w]
puts $report "Corner $corner: [join [lmap lib $env(CHECK_LIBS) {file tail $lib}] {, }]"
puts $report "Layout $env(CHECK_DEF) ($stage), parasitics $parasitics"
puts $report ""
puts $report [format "%-28s %6s %8s %8s %8s" Region Sinks "Min ns" "Max ns" "Skew ns"]
foreach region [lsort [dict keys $by_region]] {
    puts $report [format "%-28s %s" $region [stats [dict get $by_region $region]]]
}
puts $report ""
puts $report [format "%-56s %6s %8s %8s %8s" "Clock gate" Sinks "Min ns" "Max ns" "Skew ns"]
foreach gate [lsort [dict keys $by_gate]] {
    puts $report [format "%-56s %s" [string map {\\ {}} $gate] [stats [dict get $by_gate $gate]]]
}
puts $report ""
puts $report "SRAM clock against its interface registers: the earliest register clock less the SRAM clock"
puts $report [format "%-34s %9s %8s %9s %8s %9s" SRAM "Clock ns" Drivers "Lead ns" Readers "Lead ns"]
foreach row $leads {
    puts $report [format "%-34s %9.3f %8d %9.3f %8d %9.3f" {*}$row]
}
puts $report ""
puts $report "[llength $spares] unused spare flops left out"
if {[llength $unowned]} {
    lappend failures "[llength $unowned] clock pins trace to no clock port, such as [lindex $unowned 0]"
}
if {[llength $failures]} {
    puts $report ""
    foreach text $failures { puts $report "FAIL: $text" }
}
close $report

if {[llength $failures]} {
    error "clock check failed at the $corner corner: [llength $failures] findings"
}
