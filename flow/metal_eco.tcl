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
puts $report "Routed: $markers router DRC markers, $antennas antenna violations"

read_extraction $name
puts $report "\nAfter\n[report_corners]"
puts $report "\nLoads of the changed nets: setup and hold slack (ns), worst corner[load_slacks $endpoints]"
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
