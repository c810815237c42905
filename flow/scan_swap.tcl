# Scan swap: every flop of the compute and fabric domains becomes its scan twin

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create]
foreach pair $env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    set master [$db findMaster $scan]
    if {$master eq "NULL"} { error "scan twin $scan is not in the library" }
    dict set twins $plain $master
}

set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create clk compute hclk fabric]
set swapped [dict create compute 0 fabric 0]
set strays {}

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        lappend strays "[$inst getName] ($port)"
        continue
    }

    # A new instance takes the old one's place, pins and name.
    set name [$inst getName]
    set twin [odb::dbInst_create $block [dict get $twins $plain] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }

    # Until the chains are stitched, each flop shifts its own output back in.
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} { set output [[$twin findITerm Q_N] getNet] }
    [$twin findITerm SCD] connect $output
    [$twin findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped [dict get $domains $port]
}

if {[llength $strays]} {
    error "flops outside the compute and fabric domains: [lrange $strays 0 9]"
}

global_connect

set report [open $reports/scan_swap.txt w]
dict for {domain count} $swapped {
    puts $report "$domain flops swapped: $count"
}
close $report

save_stage scan
