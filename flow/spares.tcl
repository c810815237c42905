# Spare cells for metal-only fixes, added to the routed release 1.0 database

set clock_tree_built 1
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "[$inst getName]: the database already holds spare cells"
    }
}
set report [open $reports/spares.txt w]

# Cluster make-up
# Each entry is a name within the cluster and its cell. Every input of a
# cluster is tied low, eight inputs to a tie cell, as the Liberty fanout
# limit asks. The 24 inputs below fill three ties.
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
# The grid is laid out for a shorter reach, which leaves room for the cells
# to land off the tile centre when they are legalized.
set grid_reach 140.0

proc location {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The units' logic: cells that synthesis made, registers and gates. The
# repair's repeaters, the clock tree, port buffers and ties are left out.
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
# buffers or logic
proc port_registers {pattern} {
    set block [ord::get_db_block]
    set found {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set pending [list [$bterm getNet] 0]
        while {[llength $pending]} {
            set pending [lassign $pending net depth]
            if {$net eq "NULL" || $depth > 4 || [dict exists $seen $net]} continue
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

# Anchors
# The interfaces get a cluster of their own at their registers, so that a
# fix at the AHB bridge, the register file or a stream port finds one next
# to it.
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

# Grid
# The units' logic is cut into tiles whose half diagonal is at most the
# grid reach, with as few tiles as its bounding box allows. A tile that holds
# logic gets a cluster at its centre, unless every cell in it is already
# within reach of an anchor.
set logic [unit_logic]
set points {}
foreach inst $logic { lappend points [location $inst] }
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

read_extraction spares_start
puts $report "Release 1.0 as read\n[report_corners]\n"

# The global router keeps track of the edits from here on.
global_route -start_incremental

# Placement
# Fill comes out only in a window at each target, which grows until its fill
# holds three times the cluster's area. Every cell of release 1.0 is LOCKED
# while the spares are legalized, and its place is checked afterwards.
set fill_masters $env(FILL_CELLS)
set cluster_area 0
foreach {label cell} $cluster_cells {
    set master [$db findMaster $cell]
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight]}]
}
set tie_master [$db findMaster $tie_cell]
set inputs 0
foreach {label cell} $cluster_cells {
    foreach mterm [[$db findMaster $cell] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
}
set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
set cluster_area [expr {$cluster_area + $ties * [$tie_master getWidth] * [$tie_master getHeight]}]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [$inst getLocation]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# Fill by 20 um bins of its origin, for the window searches
set bin [expr {20 * $dbu}]
set fill_bins [dict create]
set gone [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend fill_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
        $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set removed_fill 0
set index 0
set clusters {}
foreach {label centre} $targets {
    set cluster [format spare_c%02d $index]
    incr index
    lassign $centre cx cy
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]

    set half_x [expr {20 * $dbu}]
    set half_y [expr {15 * $dbu}]
    while 1 {
        set window [list [expr {max($x - $half_x, [$core xMin])}] [expr {max($y - $half_y, [$core yMin])}] \
            [expr {min($x + $half_x, [$core xMax])}] [expr {min($y + $half_y, [$core yMax])}]]
        lassign $window wx0 wy0 wx1 wy1
        set found {}
        set area 0
        for {set bx [expr {$wx0 / $bin}]} {$bx <= $wx1 / $bin} {incr bx} {
            for {set by [expr {$wy0 / $bin}]} {$by <= $wy1 / $bin} {incr by} {
                if {![dict exists $fill_bins $bx,$by]} continue
                foreach {inst fx0 fy0 fx1 fy1} [dict get $fill_bins $bx,$by] {
                    if {$fx0 >= $wx0 && $fx1 <= $wx1 && $fy0 >= $wy0 && $fy1 <= $wy1 && ![dict exists $gone $inst]} {
                        lappend found $inst
                        set area [expr {$area + ($fx1 - $fx0) * ($fy1 - $fy0)}]
                    }
                }
            }
        }
        if {$area >= 3 * $cluster_area} break
        if {$half_x > 200 * $dbu} { error "$cluster ($label): no room for a cluster near $cx $cy" }
        set half_x [expr {$half_x * 3 / 2}]
        set half_y [expr {$half_y * 3 / 2}]
    }
    foreach inst $found {
        dict set gone $inst 1
        odb::dbInst_destroy $inst
    }
    incr removed_fill [llength $found]

    set members {}
    foreach {name cell} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${cluster}_$name]
        lappend members $inst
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

    # Ties: eight inputs each, in the order of the make-up
    set loads {}
    foreach inst $members {
        if {[lsearch -exact $tie_insts $inst] >= 0} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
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
    foreach inst $members {
        if {![is_register $inst]} { $inst setDoNotTouch 1 }
    }
    lappend clusters $cluster $label $centre
}

foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {200 60}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [dict get $before $name]} {
        puts $report "moved: $name"
        incr moved
    }
}
if {$moved} { error "$moved cells of release 1.0 moved" }

filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

# Reach
# Every cell of the units' logic must have a cluster within the reach.
set placed {}
foreach {cluster label centre} $clusters {
    lappend placed [centre_of [lmap inst [$block getInsts] {
        if {![string match ${cluster}_* [$inst getName]]} continue
        set inst
    }]]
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

set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spare_cells }
}
puts $report [format "Clusters: %d of %d cells each, %d spare cells" \
    [expr {[llength $clusters] / 3}] [expr {[llength [dict keys $cluster_cells]] + $ties}] $spare_cells]
puts $report "Fill cells removed $removed_fill, cells of release 1.0 moved $moved"
puts $report [format "Reach: %d logic cells, the farthest %.1f um from a cluster, %d beyond %.0f um" \
    [llength $points] $worst $far $reach]
puts $report "\ncluster   placed at (um)      for"
foreach {cluster label centre} $clusters centre_placed $placed {
    puts $report [format "%-9s %8.1f %8.1f   %s" $cluster {*}$centre_placed $label]
}
if {$far} { error "$far logic cells lie beyond $reach um of a cluster" }

# Routing of the tie nets
# Only nets without wires are routed anew.
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -verbose 1

set drc [open $reports/spares_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
set antennas [check_antennas -report_file $reports/spares_antennas.txt]
if {$antennas} {
    set known [dict create]
    foreach inst [$block getInsts] { dict set known [$inst getName] [$inst getPlacementStatus] }
    repair_antennas $env(ANTENNA_DIODE) -ratio_margin $env(ANTENNA_MARGIN)
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement -max_displacement {200 60}
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} { $inst setPlacementStatus [dict get $known [$inst getName]] }
    }
    detailed_route -output_drc $reports/spares_drc.rpt -verbose 1
    set drc [open $reports/spares_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
    set antennas [check_antennas -report_file $reports/spares_antennas.txt]
}
puts $report "\nRouted: $markers router DRC markers, $antennas antenna violations"
if {$markers || $antennas} {
    close $report
    error "the spare routing ends with $markers DRC markers and $antennas antenna violations"
}

read_extraction spares

# Hold
# New wires change the coupling of their neighbours. Where that breaks hold,
# the repair adds delay cells, which alone may move, and the nets they touch
# are routed again.
proc hold_fails {} {
    foreach corner [sta::corners] {
        if {[worst_slack -min -corner [$corner name]] < 0} { return 1 }
    }
    return 0
}
proc signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }]
}
if {[hold_fails]} {
    puts $report "\nHold fails after routing\n[report_corners]"
    set nets [dict create]
    foreach net [$block getNets] { dict set nets [$net getName] [signature $net] }
    set known [dict create]
    foreach inst [$block getInsts] { dict set known [$inst getName] [$inst getPlacementStatus] }
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.02
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement -max_displacement {200 60}
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} { $inst setPlacementStatus [dict get $known [$inst getName]] }
    }
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] eq [signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/spares_drc.rpt -verbose 1
    set drc [open $reports/spares_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
    set antennas [check_antennas -report_file $reports/spares_antennas.txt]
    puts $report "Hold repaired: $touched nets routed again, $markers router DRC markers, $antennas antenna violations"
    if {$markers || $antennas} {
        close $report
        error "the hold repair ends with $markers DRC markers and $antennas antenna violations"
    }
    read_extraction spares
}

puts $report "\nAfter\n[report_corners]\n\n[report_sram_clocks]"
foreach corner [sta::corners] {
    if {[worst_slack -min -corner [$corner name]] < 0 || [worst_slack -max -corner [$corner name]] < 0} {
        close $report
        error "the spares leave timing failing at the [$corner name] corner"
    }
}
close $report

save_stage spares
set out $results/spares
file mkdir $out
write_def $out/$env(DESIGN_TOP).def
write_verilog -remove_cells $env(FILL_CELLS) $out/$env(DESIGN_TOP).v
