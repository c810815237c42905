# A layout stage, then the count of every spare cluster's cells and ties

source $env(GUARDED_SCRIPT)

# The spare stage's listing: each cluster's cells, and each tie net with its
# loads. Antenna diodes may join a tie net; anything else that joins,
# leaves or stands between the tie and its loads is a finding.
set block [ord::get_db_block]
set listing [open $results/spare_clusters.txt]
set findings {}
set clusters [dict create]
set cells 0
set tie_loads 0
set flops {}
set listed [dict create]
while {[gets $listing line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line " "]
    lassign $fields kind cluster name
    dict set clusters $cluster 1
    if {$kind eq "cell"} {
        set cell [lindex $fields 3]
        dict set listed $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend findings "$name ($cell) is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $cell} {
            lappend findings "$name is [[$inst getMaster] getName], not $cell"
        }
        if {![$inst isPlaced]} { lappend findings "$name is not placed" }
        if {[$inst findITerm CLK] ne "NULL"} { lappend flops $inst }
        incr cells
    } elseif {$kind eq "tie"} {
        set expected [lrange $fields 3 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend findings "tie net $name is missing"
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [string cat [$inst getName] / [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } elseif {[[$inst getMaster] getName] ne $env(ANTENNA_DIODE)} {
                lappend loads $pin
            }
        }
        if {![string match ${cluster}_tie*/[lindex [split $env(TIE_LOW) /] 1] $driver]} {
            lappend findings "tie net $name is driven by '$driver', not a tie of $cluster"
        }
        if {[lsort $loads] ne $expected} {
            lappend findings "tie net $name has loads [lsort $loads], not $expected"
        }
        incr tie_loads [llength $loads]
    }
}
close $listing
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        lappend findings "[$inst getName] is not in the spare stage's listing"
    }
}

# Each spare flop stays on the compute gate's clock, through buffers only.
foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set gate ""
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set gate [$inst getName]
            break
        }
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    if {$gate ne $env(SPARE_CLOCK_GATE)} {
        lappend findings "[$flop getName] is clocked from '$gate', not $env(SPARE_CLOCK_GATE)"
    }
}

set summary [format "%s: %d clusters, %d cells, %d tie loads, %d spare flops on the clock of %s, %d findings" \
    $env(GUARDED_STAGE) [dict size $clusters] $cells $tie_loads [llength $flops] $env(SPARE_CLOCK_GATE) [llength $findings]]
set count [open $reports/spare_count_$env(GUARDED_STAGE).txt w]
puts $count $summary
foreach text $findings { puts $count "FAIL: $text" }
close $count
puts $summary
if {[llength $findings]} {
    error "spare clusters after $env(GUARDED_STAGE): [llength $findings] findings, such as [lindex $findings 0]"
}
