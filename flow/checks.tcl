# CI checks after global placement, in one sign-off mode

source [file dirname [info script]]/setup.tcl
read_db $results/$env(STAGE_INPUT).odb

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FINDING: $text"
}

# Constraints
# Every object query of the SDC is watched, so that a name or pattern that
# matches nothing is a finding and not only a warning in the log.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
load_constraints
foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
}
foreach query $unmatched {
    finding "SDC matches nothing: $query"
}

# The resets are bounded by set_max_delay alone and have no input delay, and
# the scan inputs of a design that is not stitched yet drive nothing.
set asynchronous_inputs {rst_n hresetn}
proc drives_nothing {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    expr {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])}
}
with_output_to_variable setup_report {
    check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
}
with_output_to_variable input_report { check_setup -verbose -no_input_delay }
foreach line [split $setup_report \n] {
    if {[string match Warning* $line]} { finding "$env(SIGNOFF_MODE) mode: $line" }
}
set listing 0
foreach line [split $input_report \n] {
    if {[string match Warning* $line]} { set listing 1; continue }
    set port [string trim $line]
    if {$listing && $port ne "" && $port ni $asynchronous_inputs && ![drives_nothing $port]} {
        finding "$env(SIGNOFF_MODE) mode: input $port has no delay"
    }
}
puts [string trim "$setup_report\n$input_report"]
foreach port $asynchronous_inputs {
    with_output_to_variable paths { report_checks -from [get_ports $port] -format end }
    if {[string match "*No paths found*" $paths]} {
        finding "$env(SIGNOFF_MODE) mode: $port has no bounded path"
    }
}

# Macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed_macros [macros]
foreach inst $placed_macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        finding "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        finding "macro $name is off the manufacturing grid at $x $y"
    }
    # A part with a north row (MACRO_ROW_NORTH) stands those macros in
    # MACRO_ORIENT_NORTH.
    set orient $env(MACRO_ORIENT)
    if {[info exists env(MACRO_ROW_NORTH)]} {
        foreach north $env(MACRO_ROW_NORTH) {
            if {[string match *$north* $name]} { set orient $env(MACRO_ORIENT_NORTH) }
        }
    }
    if {[$inst getOrient] ne $orient} {
        finding "macro $name is [$inst getOrient], not $orient"
    }
}
foreach first $placed_macros {
    foreach second [lrange $placed_macros [expr {[lsearch $placed_macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            finding "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Legality
# Global placement leaves cells off the sites, so a trial legalization, not
# saved, comes before check_placement.
detailed_placement
if {[catch {check_placement -verbose} message]} {
    finding "check_placement: $message"
}

# Supplies
set expected [dict create POWER VDD GROUND VSS]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $expected $type]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $expected $type]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    finding "[llength $loose] supply pins are not on their supply net, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        finding "check_power_grid $net: $message"
    }
}

if {[llength $findings]} {
    puts "[llength $findings] findings in $env(SIGNOFF_MODE) mode"
    exit 1
}
puts "no findings in $env(SIGNOFF_MODE) mode"
