# Standard-cell power of the workload, partial and idle runs at the typical corner
#
# Shown failing on a bad input: with POWER_ACTIVITY_IDLE pointing at the
# workload's SAIF, the idle run has the workload's activity, and the check
# stops on idle/full = 100% against its limit of 15%. With
# POWER_SIM_ARGS=+sram_start=unknown, the SRAM models' read registers stay X,
# and the check stops on 128 unknown nets in the partial window and 768 in idle.

source [file join [file dirname [info script]] read_layout.tcl]

set idle_limit 0.15
set partial_limit 0.40
set energy_budget_pj 12.0
set clock_period [get_property [get_clocks clk] period]

set failures {}
proc failure {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# Flops without a clock
# A flop that no clock reaches has no clock power in the figures, so it would
# go unnoticed. Unused spare flops are left out of this count, since release
# 1.x ties their clock pin low. The grade's are clocked, and their power is
# in the figures like any other flop's.
set spare_flops 0
set flops 0
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
    set name [$inst getName]
    if {[unused_spare $inst]} {
        incr spare_flops
        continue
    }
    incr flops
    if {![llength [get_property [get_pins "$name/CLK"] clocks]]} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    failure "[llength $unclocked] of $flops flops have no clock at their clock pin, such as [lindex $unclocked 0]"
}

# Activity
# The simulator's SAIF lists the nets of the block, so each net's toggle rate
# and duty go to every pin on it and, for an input, to its port. The layout
# also holds nets that detailed placement emptied, with no pin and no wire.
# The simulator sees them undriven and counts them unknown, so they are left
# out of the unknown share and only counted.
proc read_activity {file} {
    set channel [open $file r]
    set duration 0
    set nets 0
    set missing {}
    set pinless 0
    set connected 0
    set unknown_time 0
    set unknown_nets {}
    set pins 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\(DURATION (\d+)\)} $line -> value]} {
            set duration $value
            continue
        }
        if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)} $line -> name low high unknown toggles]} {
            continue
        }
        if {$duration == 0} { error "$file gives no duration ahead of its nets" }
        incr nets
        set name [regsub -all {\\([^][])} $name {\1}]
        set density [expr {$toggles / ($duration * 1e-3)}]
        set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            lappend missing $name
            continue
        }
        set loads [get_pins -quiet -of_objects $net]
        set port [get_ports -quiet $name]
        if {![llength $loads] && $port eq ""} {
            incr pinless
            continue
        }
        incr connected
        if {$unknown > 0} {
            incr unknown_time $unknown
            lappend unknown_nets $name
        }
        if {[llength $loads]} {
            set_power_activity -pins $loads -density $density -duty $duty
            incr pins [llength $loads]
        }
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    close $channel
    if {$duration == 0 || $nets == 0 || $connected == 0} { error "$file holds no activity" }
    dict create duration_ns [expr {$duration * 1e-3}] nets $nets missing $missing pins $pins \
        pinless $pinless connected $connected unknown_nets $unknown_nets \
        unknown_share [expr {double($unknown_time) / ($duration * $connected)}]
}

# Driver of a net, to name where an unknown comes from
proc driver_text {name} {
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {![llength $drivers]} { return "no driver" }
    get_full_name [lindex $drivers 0]
}

proc window_text {log} {
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {![regexp {POWER WINDOW \S+ from (\d+) ps} $text -> from]
        || ![regexp {POWER WINDOW \S+ to (\d+) ps, (\d+) clk cycles} $text -> to cycles]} {
        error "$log shows no closed window"
    }
    format "%d clk cycles from %.1f ns" $cycles [expr {$from * 1e-3}]
}

# Power of the standard cells: every group but macros and pads
proc cell_power {file} {
    report_power -digits 6 -format json > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    foreach group {Sequential Combinational Clock} {
        if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $text -> fields]} {
            error "report_power gave no $group group"
        }
        foreach kind {internal switching leakage total} {
            if {![regexp "\"$kind\": (\[-+0-9.eE\]+)" $fields -> value]} {
                error "report_power gave no $kind power for $group"
            }
            dict set sums $kind [expr {[dict get $sums $kind] + $value}]
        }
    }
    if {![regexp {"Macro": \{[^\}]*"total": ([-+0-9.eE]+)} $text -> macro]} {
        error "report_power gave no total for the Macro group"
    }
    dict set sums macro $macro
    return $sums
}

set all_pins [llength [get_pins -hierarchical *]]
set results [dict create]
foreach run {workload partial idle} {
    set saif $env(POWER_ACTIVITY_[string toupper $run])
    set activity [read_activity $saif]
    set power [cell_power [file join $env(CHECK_WORK) $run.json]]
    dict set results $run [dict merge $activity $power \
        [dict create window [window_text [file rootname $saif].log] saif $saif]]
    set missing [dict get $activity missing]
    if {[llength $missing]} {
        failure "$run: [llength $missing] nets of the activity are not in the layout, such as [lindex $missing 0]"
    }
    set unknown_nets [dict get $activity unknown_nets]
    if {[llength $unknown_nets]} {
        set first [lindex $unknown_nets 0]
        failure "$run: [llength $unknown_nets] nets with pins are unknown (X) in the window, such as $first (from [driver_text $first])"
    }
    if {[dict get $activity pins] < 0.95 * $all_pins} {
        failure "$run: activity reaches [dict get $activity pins] of $all_pins pins"
    }
}

# Figures
proc mw {watts} { format %9.3f [expr {$watts * 1e3}] }

set full [dict get $results workload total]
set idle_ratio [expr {[dict get $results idle total] / $full}]
set partial_ratio [expr {[dict get $results partial total] / $full}]
set idle_energy_pj [expr {[dict get $results idle total] * $clock_period * 1e3}]

proc verdict {ok} { expr {$ok ? "pass" : "FAIL"} }
set idle_ok [expr {$idle_ratio <= $idle_limit}]
set partial_ok [expr {$partial_ratio <= $partial_limit}]
set energy_ok [expr {$idle_energy_pj <= $energy_budget_pj}]
if {!$idle_ok} { failure [format "idle/full is %.1f%%, over %.0f%%" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]] }
if {!$partial_ok} { failure [format "partial/full is %.1f%%, over %.0f%%" [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}]] }
if {!$energy_ok} { failure [format "always-on energy in idle is %.2f pJ a cycle, over %.0f pJ" $idle_energy_pj $energy_budget_pj] }

set report [open $env(POWER_REPORT) w]
puts $report "Standard-cell power at the typical corner, macros and pads excluded"
puts $report ""
puts $report "Layout:      $env(CHECK_DEF) ($stage)"
puts $report "Parasitics:  $parasitics"
puts $report "Libraries:   [join [lmap lib $env(CHECK_LIBS) {file tail $lib}] {, }]"
puts $report "Activity:    gate-level simulation of $env(CHECK_NETLIST), every net of the block"
puts $report "             reaching [dict get $results workload pins] of $all_pins pins"
puts $report ""
puts $report [format "%-9s %-36s %9s %9s %9s %9s" Run Window Internal Switching Leakage "Total mW"]
foreach run {workload partial idle} {
    set figures [dict get $results $run]
    puts $report [format "%-9s %-36s %s %s %s %s" $run [dict get $figures window] \
        [mw [dict get $figures internal]] [mw [dict get $figures switching]] \
        [mw [dict get $figures leakage]] [mw [dict get $figures total]]]
}
puts $report ""
puts $report "The six SRAMs add, from their typical Liberty and the same activity, and outside the"
puts $report "figures above and below: [join [lmap run {workload partial idle} {format {%s %.3f mW} $run [expr {[dict get $results $run macro] * 1e3}]}] {, }]"
puts $report ""
puts $report [format "%-30s %10s %10s  %s" Check Value Limit Verdict]
puts $report [format "%-30s %9.1f%% %9.0f%%  %s" "idle / full" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}] [verdict $idle_ok]]
puts $report [format "%-30s %9.1f%% %9.0f%%  %s" "partial / full" [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}] [verdict $partial_ok]]
puts $report [format "%-30s %7.2f pJ %7.0f pJ  %s" "idle energy per clk cycle" $idle_energy_pj $energy_budget_pj [verdict $energy_ok]]
puts $report [format "%-30s %10d %10d  %s" "flops without a clock" [llength $unclocked] 0 [verdict [expr {![llength $unclocked]}]]]
puts $report "$flops flops judged for a clock, $spare_flops unused spare flops left out"
puts $report ""
puts $report "The workload and partial windows open at the start carrier of symbol 1, and the idle"
puts $report "window once the register reads that open the idle test are over."
puts $report [format "The idle energy is the idle run's total standard-cell power times the clk period of %.4f ns." $clock_period]
puts $report ""
puts $report [format "%-9s %14s %14s %18s %14s" Run "Nets with pins" "Unknown nets" "Unknown time" "Pinless nets"]
foreach run {workload partial idle} {
    set figures [dict get $results $run]
    puts $report [format "%-9s %14d %14d %17.4f%% %14d" $run [dict get $figures connected] \
        [llength [dict get $figures unknown_nets]] [expr {100 * [dict get $figures unknown_share]}] [dict get $figures pinless]]
}
puts $report "Unknown time is the share of the window in which nets with pins were unknown (X). Pinless"
puts $report "nets are in the layout without a pin, and the simulator leaves them undriven."
if {[llength $failures]} {
    puts $report ""
    foreach text $failures { puts $report "FAIL: $text" }
}
close $report

if {[llength $failures]} {
    error "power check failed: [llength $failures] findings, see $env(POWER_REPORT)"
}
puts "power check passed, see $env(POWER_REPORT)"
