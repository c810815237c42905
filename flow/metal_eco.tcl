# Metal-only change on the routed release 1.1 database

set clock_tree_built 1
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set block [ord::get_db_block]
set name $env(METAL_ECO_NAME)
set report [open $reports/$name.txt w]

read_extraction ${name}_start
puts $report "Before\n[report_corners]"

# Base layers as read: every cell, its master, place and orientation. The
# change file may only rewire, so these must come out the same.
proc base_layers {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort $cells
}
set base [base_layers]

# Change commands
set touched [dict create]

proc find_pin {pin} {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin" }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

# Spare cells and their tie nets are dont_touch. The flag is lifted for the
# edit alone and set again, so that no later repair takes the cell away.
proc unguarded {objects script} {
    set guarded [lmap object $objects { if {![$object isDoNotTouch]} continue; set object }]
    foreach object $guarded { $object setDoNotTouch 0 }
    uplevel 1 $script
    foreach object $guarded { $object setDoNotTouch 1 }
}

# Takes a pin off its net.
proc eco_disconnect {pin} {
    set iterm [find_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$pin is not connected" }
    dict set ::touched [$net getName] 1
    unguarded [list [$iterm getInst] $net] { $iterm disconnect }
}

# Joins a pin to a net, after taking it off its old one. Only a spare cell's
# pins may be joined to a net of the logic, and a spare's output only to a
# net without a driver.
proc eco_connect {pin net_name} {
    set iterm [find_pin $pin]
    set net [find_net $net_name]
    if {[$iterm getNet] ne "NULL"} { eco_disconnect $pin }
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { error "$net_name already has a driver, [[$other getInst] getName]" }
        }
    }
    unguarded [list [$iterm getInst] $net] { $iterm connect $net }
    dict set ::touched $net_name 1
}

proc eco_net {net_name} {
    if {[[ord::get_db_block] findNet $net_name] ne "NULL"} { error "net $net_name exists" }
    odb::dbNet_create [ord::get_db_block] $net_name
}

proc net_of {pin} {
    set net [[find_pin $pin] getNet]
    if {$net eq "NULL"} { error "$pin is not connected" }
    return [$net getName]
}

# The innermost clock gate above a clock net, through the tree's buffers
proc innermost_gate {net_name} {
    set net [find_net $net_name]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return [$inst getName] }
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# What each spare cell that the change uses becomes. The stage writes the list
# beside its results, and it must name exactly the spares whose output drives
# a net once the change is made.
set spare_use [dict create]
proc eco_use {inst_name role} {
    if {![string match spare_* $inst_name]} { error "$inst_name is not a spare cell" }
    if {[[ord::get_db_block] findInst $inst_name] eq "NULL"} { error "no cell $inst_name" }
    if {[dict exists $::spare_use $inst_name]} { error "$inst_name is used twice" }
    dict set ::spare_use $inst_name $role
}

# Endpoints whose setup and hold slack the report gives before the change and after it
set watched [dict create]
proc eco_watch {pins} {
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        if {$sta_pin eq ""} { error "no pin $pin" }
        dict set ::watched $pin [list [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
    }
}

# Nets with no pin, no port and no wire. Taking them out changes no shape.
set empty_nets_removed 0
proc eco_remove_empty_nets {} {
    set empty {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getSWires]]} continue
        lappend empty $net
    }
    foreach net $empty { odb::dbNet_destroy $net }
    set ::empty_nets_removed [llength $empty]
}

# Worst setup and hold slack at the loads of the changed nets
proc load_slacks {net_names} {
    set text ""
    foreach net_name [lsort $net_names] {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {![string is double -strict $setup]} continue
            append text [format "\n%-20s %-50s %8.3f %8.3f" $net_name [get_full_name $pin] $setup $hold]
        }
    }
    return $text
}

global_route -start_incremental
source $env(METAL_ECO_CHANGES)
set endpoints [dict keys $touched]

# Each net that the change touched stays within the Liberty fanout limit
foreach net_name $endpoints {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$loads > 8} { error "$net_name drives $loads loads, over the fanout limit of 8" }
}

# The spares in use are those whose output drives a net, and the change file
# must name each of them with what it became.
set driving {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_c*_low* [[$iterm getNet] getName]]} {
            lappend driving [$inst getName]
        }
    }
}
if {[lsort $driving] ne [lsort [dict keys $spare_use]]} {
    error "spares that drive a net ([lsort $driving]) differ from those the change file names ([lsort [dict keys $spare_use]])"
}

foreach net_name [dict keys $touched] {
    set net [find_net $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1

if {[base_layers] ne $base} {
    close $report
    error "the change moved, added, removed or resized a cell"
}

set drc [open $reports/${name}_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
set antennas [check_antennas -report_file $reports/${name}_antennas.txt]
puts $report "\nNets changed: [join [lsort [dict keys $touched]] {, }]"
puts $report "Spare cells used: [dict size $spare_use]"
dict for {inst_name role} $spare_use {
    puts $report [format "  %-20s %-16s %s" $inst_name [[[[ord::get_db_block] findInst $inst_name] getMaster] getName] $role]
}
puts $report "Empty nets removed (no pin, no port, no wire): $empty_nets_removed"
puts $report "Routed: $markers router DRC markers, $antennas antenna violations"

read_extraction $name
puts $report "\nAfter\n[report_corners]"
puts $report "\nLoads of the changed nets: setup and hold slack (ns), worst corner[load_slacks $endpoints]"
if {[dict size $watched]} {
    puts $report "\nWatched endpoints: setup and hold slack (ns), worst corner, before and after"
    dict for {pin before} $watched {
        set sta_pin [get_pins $pin]
        puts $report [format "%-50s %8.3f %8.3f  ->  %8.3f %8.3f" $pin {*}$before \
            [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
    }
}
close $report
if {$markers || $antennas} {
    error "the change ends with $markers DRC markers and $antennas antenna violations"
}
foreach corner [sta::corners] {
    if {[worst_slack -min -corner [$corner name]] < 0 || [worst_slack -max -corner [$corner name]] < 0} {
        error "the change leaves timing failing at the [$corner name] corner"
    }
}

save_stage $name
set out $results/$name
file mkdir $out
write_def $out/$env(DESIGN_TOP).def
write_verilog -remove_cells $env(FILL_CELLS) $out/$env(DESIGN_TOP).v
set use [open $out/spare_use.txt w]
puts $use "# Spare cells that the change file $env(METAL_ECO_CHANGES) uses, and what each became"
dict for {inst_name role} $spare_use {
    puts $use "$inst_name\t$role"
}
close $use
