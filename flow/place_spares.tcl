# Spare cell clusters, legalized into the placed rows ahead of the clock tree

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "[$inst getName]: the placed database already holds spare cells"
    }
}
set report [open $reports/place_spares.txt w]

# Cluster make-up
# Release 1.1's mix. The flops' clock pins join the compute gate's clock, so
# that a metal-only fix finds a flop already clocked under the gate of most
# registers, and the tree balances them. Every other input is tied low,
# eight to a tie cell, which holds the flops in reset.
set cluster_cells {
    dff0 sg13g2_dfrbpq_1  dff1 sg13g2_dfrbpq_1
    nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1
    inv0 sg13g2_inv_1     inv1 sg13g2_inv_1
    aoi21 sg13g2_a21oi_1  oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_1    xor2 sg13g2_xor2_1
    buf8 sg13g2_buf_8
}
set tie_cell sg13g2_tielo
set tie_pin L_LO
set tie_loads 8
set reach 150.0
set grid_reach 140.0

set clock_gate [$block findInst $env(SPARE_CLOCK_GATE)]
if {$clock_gate eq "NULL" || [$clock_gate findITerm GCLK] eq "NULL"} {
    error "no clock gate $env(SPARE_CLOCK_GATE)"
}
set clock_net [[$clock_gate findITerm GCLK] getNet]

proc location {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Logic of the units: what synthesis made, without repair buffers, ties,
# port buffers or macros
proc unit_logic {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set name [$inst getName]
        if {[regexp {^_[0-9]+_$} $name] || [string match u_* $name]} {
            lappend found $inst
        }
    }
    return $found
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# The first registers behind a group of ports, through up to four levels of
# buffers or logic, or SPARE_PORT_DEPTH levels where the layout sets it
set port_depth [expr {[info exists env(SPARE_PORT_DEPTH)] ? $env(SPARE_PORT_DEPTH) : 4}]
proc port_registers {pattern} {
    set block [ord::get_db_block]
    set found {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set pending [list [$bterm getNet] 0]
        while {[llength $pending]} {
            set pending [lassign $pending net depth]
            if {$net eq "NULL" || $depth > $::port_depth || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                set direction [expr {[$iterm isInputSignal] ? "isOutputSignal" : "isInputSignal"}]
                foreach pin [$inst getITerms] {
                    if {[$pin $direction]} { lappend pending [$pin getNet] [expr {$depth + 1}] }
                }
            }
        }
    }
    lsort -unique $found
}

proc centre_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [median $xs] [median $ys]
}

# Anchors at the interfaces
set anchors {}
foreach {label pattern} {ahb_bridge ahb_* input_writer si_* output_stage so_*} {
    set registers [port_registers $pattern]
    if {![llength $registers]} { error "no registers found behind the ports $pattern" }
    lappend anchors $label [centre_of $registers]
}
set regfile {}
foreach inst [unit_logic] {
    if {[string match u_regfile.* [$inst getName]] && [is_register $inst]} { lappend regfile $inst }
}
lappend anchors regfile [centre_of $regfile]
# Where the place stage put a feed-through at its pins, a cluster stands by it.
if {[info exists env(FEED_THROUGH_FROM)] && $env(FEED_THROUGH_FROM) ne ""} {
    set listing [open $results/feed_through.txt]
    set feed_through {}
    foreach name [lrange [split [string trim [read $listing]] \n] 1 end] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend feed_through $inst }
    }
    close $listing
    if {![llength $feed_through]} { error "no feed-through cell of $results/feed_through.txt is in the design" }
    lappend anchors feed_through [centre_of $feed_through]
}

# Grid
# Tiles whose half diagonal is at most the grid reach, as few as the logic's
# bounding box allows. A tile with logic gets a cluster at its centre unless
# an anchor already reaches all of it.
# A clock gate counts at the middle of its loads, where the tree stage puts it.
proc final_location {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return [location $inst] }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { return [location $inst] }
    list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set logic [unit_logic]
set points {}
foreach inst $logic { lappend points [final_location $inst] }
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]

set best {}
for {set rows 1} {$rows <= 12} {incr rows} {
    set pitch_y [expr {($y1 - $y0) / $rows}]
    if {$pitch_y / 2 >= $grid_reach} continue
    set cols [expr {int(ceil(($x1 - $x0) / (2 * sqrt($grid_reach ** 2 - ($pitch_y / 2) ** 2))))}]
    set pitch_x [expr {($x1 - $x0) / $cols}]
    set tiles [dict create]
    foreach point $points {
        lassign $point x y
        set column [expr {min(int(($x - $x0) / $pitch_x), $cols - 1)}]
        set row [expr {min(int(($y - $y0) / $pitch_y), $rows - 1)}]
        dict lappend tiles [list $column $row] $point
    }
    if {$best eq "" || [dict size $tiles] < [lindex $best 0]} {
        set best [list [dict size $tiles] $rows $cols $pitch_x $pitch_y $tiles]
    }
}
lassign $best tile_count rows cols pitch_x pitch_y tiles
puts $report [format "Grid: %d x %d tiles of %.1f x %.1f um over the logic (%.1f..%.1f, %.1f..%.1f um), %d hold logic" \
    $cols $rows $pitch_x $pitch_y $x0 $x1 $y0 $y1 $tile_count]

proc near {point centres reach} {
    lassign $point x y
    foreach centre $centres {
        lassign $centre cx cy
        if {hypot($x - $cx, $y - $cy) <= $reach} { return 1 }
    }
    return 0
}

set targets {}
foreach {label centre} $anchors { lappend targets $label $centre }
set anchor_centres [dict values $anchors]
foreach key [lsort -dictionary [dict keys $tiles]] {
    set covered 1
    foreach point [dict get $tiles $key] {
        if {![near $point $anchor_centres $grid_reach]} { set covered 0; break }
    }
    if {$covered} continue
    lassign $key column row
    lappend targets "tile $column,$row" [list [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
}

estimate_parasitics -placement
puts $report "\nPlaced, before the spares\n[report_corners]"

# Clusters
set tie_master [$db findMaster $tie_cell]
set inputs 0
foreach {label cell} $cluster_cells {
    foreach mterm [[$db findMaster $cell] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} { incr inputs }
    }
}
set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
set dbu [$block getDbUnitsPerMicron]

set status [dict create]
set before [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set before [$inst getName] [$inst getLocation]
}

set index 0
set clusters {}
set members_of [dict create]
foreach {label centre} $targets {
    set cluster [format spare_c%02d $index]
    incr index
    lassign $centre cx cy
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]

    set members {}
    foreach {name cell} $cluster_cells {
        lappend members [odb::dbInst_create $block [$db findMaster $cell] ${cluster}_$name]
    }
    set tie_insts {}
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${cluster}_tie$tie]
        lappend tie_insts $inst
        lappend members $inst
    }
    foreach inst $members {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }

    # Clock and ties
    set loads {}
    foreach inst $members {
        if {[lsearch -exact $tie_insts $inst] >= 0} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] > $ties * $tie_loads} { error "$cluster: [llength $loads] inputs for $ties ties" }
    for {set tie 0} {$tie < $ties} {incr tie} {
        set net [odb::dbNet_create $block ${cluster}_low$tie]
        [[lindex $tie_insts $tie] findITerm $tie_pin] connect $net
        foreach iterm [lrange $loads [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    foreach inst $members { $inst setDoNotTouch 1 }
    dict set members_of $cluster $members
    lappend clusters $cluster $label $centre
}

# Legalization
# Every cell of the placed design is LOCKED, so that only the spares move
# into free sites, and their places are checked afterwards.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement -max_displacement {200 60}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [dict get $before $name]} { incr moved }
}
if {$moved} { error "$moved placed cells moved while the spares were legalized" }
check_placement -verbose

# Reach
set placed {}
foreach {cluster label centre} $clusters {
    lappend placed [centre_of [dict get $members_of $cluster]]
}
set worst 0
set far 0
foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach centre $placed {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} { incr far }
}

# Scan
# The spares are plain flops and gates, so no chain can pass them.
foreach {cluster label centre} $clusters {
    foreach inst [dict get $members_of $cluster] {
        if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm SCE] ne "NULL"} { error "[$inst getName] has a scan input" }
    }
}

set spare_cells [llength [concat {*}[dict values $members_of]]]
puts $report [format "\nClusters: %d of %d cells each, %d spare cells, %d ties each" \
    [expr {[llength $clusters] / 3}] [expr {[llength [dict keys $cluster_cells]] + $ties}] $spare_cells $ties]
puts $report "Spare flop clocks on [$clock_net getName], the clock of $env(SPARE_CLOCK_GATE)"
puts $report "Placed cells moved $moved"
puts $report [format "Reach: %d logic cells, the farthest %.1f um from a cluster, %d beyond %.0f um" \
    [llength $points] $worst $far $reach]

estimate_parasitics -placement
puts $report "\nPlaced, with the spares\n[report_corners]"

puts $report "\ncluster   placed at (um)      for"
foreach {cluster label centre} $clusters centre_placed $placed {
    puts $report [format "%-9s %8.1f %8.1f   %s" $cluster {*}$centre_placed $label]
}
close $report
if {$far} { error "$far logic cells lie beyond $reach um of a cluster" }

# Make-up for the later stages' count
set listing [open $results/spare_clusters.txt w]
puts $listing "# cluster instance cell, then each tie net with its loads; written by flow/place_spares.tcl"
foreach {cluster label centre} $clusters {
    foreach inst [dict get $members_of $cluster] {
        puts $listing "cell $cluster [$inst getName] [[$inst getMaster] getName]"
    }
    for {set tie 0} {$tie < $ties} {incr tie} {
        set net [$block findNet ${cluster}_low$tie]
        set pins [lsort [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        puts $listing "tie $cluster [$net getName] $pins"
    }
}
close $listing

save_stage place_spares
write_verilog $results/place_spares.v
