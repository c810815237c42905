# Spare cells of a routed block, and the clock leaves near each cluster that can take one more load

set_thread_count $env(THREADS)

# The layout is read without libraries or parasitics, because the extraction
# refuses a database whose spare tie nets are not yet routed.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
if {![file exists $env(CHECK_DEF)]} {
    error "no layout at $env(CHECK_DEF)"
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set spare_pattern spare_*
set cluster_form {^(spare_c[0-9][0-9])_.+}
set fanout_limit 8

proc microns {dbu} {
    expr {double($dbu) / [$::block getDbUnitsPerMicron]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

# Input pins of a net or of a cell
proc inputs_of {object} {
    lmap iterm [$object getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Spares in use
# A metal-only change lists each spare it uses and what it became. Every
# spare whose output drives a load must be on that list, and no other.
set uses [dict create]
if {[info exists env(SPARE_USE)] && $env(SPARE_USE) ne ""} {
    set channel [open $env(SPARE_USE) r]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] inst_name role
        dict set uses $inst_name $role
    }
    close $channel
}

proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [inputs_of [$iterm getNet]]]} { return 1 }
    }
    return 0
}

# Spares
set findings {}
set used 0
set rows {}
set clusters [dict create]
set flops 0
set ties 0
set cluster_flops [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name]} continue
    set cell [[$inst getMaster] getName]
    if {![regexp $cluster_form $name -> cluster]} {
        lappend findings "$name has no cluster in its name (spare_cNN_...)"
        continue
    }
    if {![$inst isPlaced]} {
        lappend findings "$name is not placed"
        continue
    }
    lassign [centre $inst] x y
    set role -
    if {[dict exists $uses $name]} {
        set role [dict get $uses $name]
        incr used
        if {![drives_load $inst]} { lappend findings "$name is listed as used ($role) but drives no load" }
    } elseif {[drives_load $inst] && [$inst findITerm L_LO] eq "NULL"} {
        lappend findings "$name drives a load but is not listed as used"
    }
    lappend rows [list $cluster $name $cell $x $y $role]
    dict lappend clusters $cluster [list $x $y]
    if {[is_flop $inst]} {
        incr flops
        dict lappend cluster_flops $cluster $inst
    }

    # A tie's loads
    set output [$inst findITerm L_LO]
    if {$output eq "NULL"} { set output [$inst findITerm L_HI] }
    if {$output ne "NULL"} {
        incr ties
        set net [$output getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [inputs_of $net]]}]
        if {$loads > $fanout_limit} {
            lappend findings "$name drives $loads loads, over the fanout limit of $fanout_limit"
        }
    }
}
if {![llength $rows] && ![llength $findings]} {
    lappend findings "the layout holds no spare cell ($spare_pattern)"
}

# Clock leaves
# A leaf is a net driven by a clock tree cell (clkbuf_*) whose every load is
# the clock pin of a flop or of a clock gate. One with fewer loads than the
# fanout limit can clock a spare flop, or a cluster's spare buffer, in metal.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port at the root of a net and the innermost clock gate above it
proc clock_root {net} {
    set gate ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gate] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            if {$gate eq ""} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [inputs_of $inst]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    list "" $gate
}

set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads [inputs_of $net]
    if {![llength $loads] || [llength $loads] >= $fanout_limit} continue
    set leaf 1
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            set leaf 0
            break
        }
    }
    if {!$leaf} continue
    set inst [$driver getInst]
    lappend leaves [list [$net getName] [$inst getName] [llength $loads] [centre $inst] {*}[clock_root $net]]
}

# Nearest free leaf of each clock, by Manhattan distance from the cluster's
# centre to the leaf driver's centre
set nearest {}
foreach cluster [lsort [dict keys $clusters]] {
    set points [dict get $clusters $cluster]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best [dict create]
    foreach leaf $leaves {
        lassign $leaf net driver loads position port gate
        lassign $position x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![dict exists $best $port] || $distance < [lindex [dict get $best $port] end]} {
            dict set best $port [list $net $driver [expr {$gate eq "" ? "none" : $gate}] $loads $distance]
        }
    }
    if {![dict size $best]} {
        lappend nearest [list $cluster - - - - - -]
    }
    foreach port [lsort [dict keys $best]] {
        lappend nearest [list $cluster [expr {$port eq "" ? "none" : $port}] {*}[dict get $best $port]]
    }
}

# Clock of one gate at each cluster
# With SPARE_CLOCK_GATE set, every cluster needs a clock under that gate
# within the reach: its spare flops on a leaf of that gate, or a leaf of that
# gate with a free load. The units' logic must lie within the reach of a
# cluster as well.
set gate_rows {}
set reach_line ""
if {[info exists env(SPARE_CLOCK_GATE)] && $env(SPARE_CLOCK_GATE) ne ""} {
    set wanted $env(SPARE_CLOCK_GATE)
    set reach 150.0
    set centres [dict create]
    foreach cluster [lsort [dict keys $clusters]] {
        set points [dict get $clusters $cluster]
        dict set centres $cluster [list \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
    foreach cluster [lsort [dict keys $clusters]] {
        lassign [dict get $centres $cluster] cx cy

        # The spare flops' own leaf
        set flop_leaf "- - - - -"
        set flop_ok 0
        if {[dict exists $cluster_flops $cluster]} {
            set flop_ok 1
            set farthest 0
            foreach flop [dict get $cluster_flops $cluster] {
                set net [[$flop findITerm CLK] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver eq "NULL"} {
                    set flop_ok 0
                    continue
                }
                lassign [clock_root $net] port gate
                lassign [centre [$driver getInst]] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                set farthest [expr {max($farthest, $distance)}]
                if {[string map {\\ {}} $gate] ne $wanted || $port eq ""} { set flop_ok 0 }
                set flop_leaf [list [$net getName] [[$driver getInst] getName] [string map {\\ {}} $gate] \
                    [llength [inputs_of $net]] [format %.1f $farthest]]
            }
        }

        # The nearest leaf of the gate with a free load
        set free_leaf "- - - -"
        set free_ok 0
        set best 1e9
        foreach leaf $leaves {
            lassign $leaf net driver loads position port gate
            if {[string map {\\ {}} $gate] ne $wanted} continue
            lassign $position x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best $distance
                set free_leaf [list $net $driver $loads [format %.1f $distance]]
                set free_ok [expr {$distance <= $reach}]
            }
        }
        set usable [expr {$flop_ok ? "flops" : ($free_ok ? "free leaf" : "NONE")}]
        if {$usable eq "NONE"} { lappend findings "$cluster has no clock of $wanted within $reach um" }
        lappend gate_rows [list $cluster {*}$flop_leaf {*}$free_leaf $usable]
    }

    # Reach of the units' logic
    set worst 0
    set far 0
    set far_names {}
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set name [$inst getName]
        if {![regexp {^_[0-9]+_$} $name] && ![string match u_* $name]} continue
        incr logic
        lassign [centre $inst] x y
        set closest 1e9
        dict for {cluster position} $centres {
            lassign $position cx cy
            set closest [expr {min($closest, hypot($x - $cx, $y - $cy))}]
        }
        set worst [expr {max($worst, $closest)}]
        if {$closest > $reach} {
            incr far
            lappend far_names [format "%s (%.1f um)" [string map {\\ {}} $name] $closest]
        }
    }
    set reach_line [format "Reach: %d logic cells, the farthest %.1f um from a cluster's centre, %d beyond %.0f um" $logic $worst $far $reach]
    if {$far} { lappend findings "$far logic cells lie beyond $reach um of a cluster: [join [lrange $far_names 0 4] {, }]" }
}

# Report
set report [open $env(SPARE_LIST) w]
puts $report "Spare cells of $env(CHECK_DEF)"
puts $report "X and Y are the centre of each cell, in um. Use names what a spare became in a"
puts $report "metal-only change, and is - for a spare that is still unused."
puts $report ""
puts $report [format "%-28s %-18s %-10s %10s %10s  %s" Instance Cell Cluster "X um" "Y um" Use]
foreach row [lsort -dictionary -index 0 [lsort -dictionary -index 1 $rows]] {
    lassign $row cluster name cell x y role
    puts $report [format "%-28s %-18s %-10s %10.3f %10.3f  %s" $name $cell $cluster $x $y $role]
}
puts $report ""
puts $report "Nearest clock leaf of each clock with fewer than $fanout_limit loads, by Manhattan distance"
puts $report "from the cluster's centre to the leaf driver's centre"
puts $report [format "%-10s %-6s %-30s %-30s %-40s %6s %12s" Cluster Clock "Leaf net" Driver "Clock gate" Loads "Distance um"]
foreach row $nearest {
    lassign $row cluster port net driver gate loads distance
    puts $report [format "%-10s %-6s %-30s %-30s %-40s %6s %12s" $cluster $port $net $driver [string map {\\ {}} $gate] $loads \
        [expr {$distance eq "-" ? "-" : [format %.1f $distance]}]]
}
if {[llength $gate_rows]} {
    puts $report ""
    puts $report "Clock of $env(SPARE_CLOCK_GATE) at each cluster: the spare flops' leaf, and the nearest leaf of that"
    puts $report "gate with a free load, by Manhattan distance from the cluster's centre to the leaf driver"
    puts $report [format "%-10s %-30s %-24s %-24s %5s %8s  %-30s %-24s %5s %8s  %s" Cluster "Flops' leaf net" Driver "Clock gate" \
        Loads "Dist um" "Free leaf net" Driver Loads "Dist um" Usable]
    foreach row $gate_rows {
        puts $report [format "%-10s %-30s %-24s %-24s %5s %8s  %-30s %-24s %5s %8s  %s" {*}$row]
    }
    puts $report ""
    puts $report $reach_line
}
set summary [format "%d spare cells in %d clusters, %d flops and %d ties, %d in use, %d clock leaves with a free load" \
    [llength $rows] [dict size $clusters] $flops $ties $used [llength $leaves]]
puts $report ""
puts $report $summary
if {[llength $findings]} {
    puts $report ""
    foreach text $findings { puts $report "FAIL: $text" }
}
close $report

if {[llength $findings]} {
    error "spare list failed: [llength $findings] findings, such as [lindex $findings 0]"
}
puts "spare list: $summary"
