# Read-back check of one hand-off view

set view $env(VIEW_FILE)
set top $env(DESIGN_TOP)

proc fail {message} {
    error "$::view: $message"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The group of one pin in a Liberty file
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        fail "no pin $pin"
    }
    string range $text $start $end
}

# The routed block and its ports, with a corner's libraries where the view
# needs timing
dict for {corner libs} $env(VIEW_CORNER_LIBS) {
    foreach lib $libs {
        read_liberty $lib
    }
}
read_db $env(RESULTS_DIR)/$env(VIEW_STAGE).odb
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set signal_ports [dict filter $ports script {name kind} {
    expr {[lindex $kind 1] ni {POWER GROUND}}
}]

set file [open $view]
set text [read $file]
close $file
set report_file $env(REPORTS_DIR)/views.txt
set earlier ""
if {[file exists $report_file]} {
    set file [open $report_file]
    set earlier [read $file]
    close $file
}
set report [open $report_file a]

proc check_liberty {} {
    global view top text earlier report signal_ports env
    read_liberty $view
    set library [file rootname [file tail $view]]
    set corner [string range $library [string length $env(VIEW_NAME)]+1 end]
    set cell [get_lib_cells -quiet $library/$top]
    if {$cell eq ""} {
        fail "no cell $top in library $library"
    }

    # Pins against the signal ports
    set pins {}
    foreach pin [get_lib_pins $library/$top/*] {
        dict set pins [get_name $pin] [string toupper [get_property $pin direction]]
    }
    dict for {name kind} $signal_ports {
        if {![dict exists $pins $name]} {
            fail "port $name has no pin"
        }
        if {[dict get $pins $name] ne [lindex $kind 0]} {
            fail "pin $name is [dict get $pins $name] and the port [lindex $kind 0]"
        }
    }
    if {[dict size $pins] != [dict size $signal_ports]} {
        fail "[dict size $pins] pins for [dict size $signal_ports] signal ports"
    }

    # Arcs by kind, and each clock's checks and clock to output
    set kinds {}
    set clocked {}
    set arcs [get_timing_edges -of_objects $cell]
    foreach arc $arcs {
        dict incr kinds [$arc role]
        dict set clocked [list [$arc role] [[$arc from] name]] 1
    }
    foreach clock {clk hclk} {
        foreach role {setup hold {Reg Clk to Q}} {
            if {![dict exists $clocked [list $role $clock]]} {
                fail "no $role arc from $clock"
            }
        }
    }

    set area [get_property $cell area]
    set die [[ord::get_db_block] getDieArea]
    set outline [expr {[microns [$die dx]] * [microns [$die dy]]}]
    if {abs($area - $outline) > 1.0} {
        fail "area $area um2, not the outline's [format %.3f $outline] um2"
    }

    # The corner's conditions, as its name gives them (1p08V_125C, 1p32V_m40C)
    if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts hundredths minus degrees]} {
        fail "corner $corner names no voltage and temperature"
    }
    set expected_voltage $volts.$hundredths
    set expected_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
    if {![regexp {nom_voltage : ([-0-9.]+)} $text -> voltage]
        || ![regexp {nom_temperature : ([-0-9.]+)} $text -> temperature]} {
        fail "no nominal voltage or temperature"
    }
    if {abs($voltage - $expected_voltage) > 0.001 || abs($temperature - $expected_temperature) > 0.01} {
        fail "conditions $voltage V and $temperature C for corner $corner"
    }

    # Each clock's minimum period and the slowest clock to output of so_valid
    # must fall from one corner to the next faster one. A model written with
    # several corners loaded breaks this.
    set figures {}
    foreach clock {clk hclk} {
        set pattern {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)}
        if {![regexp $pattern [pin_group $text $clock] -> period]} {
            fail "no minimum period on $clock"
        }
        lappend figures "$clock minimum period" $period
    }
    set delay 0.0
    foreach {table values} [regexp -all -inline {cell_rise\([^)]*\) \{\s*values\(([^)]*)\)} [pin_group $text so_valid]] {
        foreach value [regexp -all -inline {[0-9.]+(?:e[-+]?[0-9]+)?} $values] {
            set delay [expr {max($delay, $value)}]
        }
    }
    lappend figures "clock to so_valid" $delay
    dict for {figure value} $figures {
        if {!($value > 0)} {
            fail "no $figure"
        }
        set slower [regexp -all -inline -line "^liberty .* $figure (\[0-9.\]+) ns" $earlier]
        if {[llength $slower] && $value >= [lindex $slower end]} {
            fail "$figure $value ns is not below the slower corner's [lindex $slower end] ns"
        }
    }

    set names {setup setup hold hold {Reg Clk to Q} {clock to output} combinational combinational}
    set counts [lmap {role name} $names {
        if {![dict exists $kinds $role]} continue
        string cat [dict get $kinds $role] " " $name
    }]
    set others [expr {[llength $arcs] - [tcl::mathop::+ {*}[lmap count $counts {lindex $count 0}]]}]
    puts $report [format "liberty %s: %d pins, %d arcs (%s, %d on the clock pins), area %.0f um2, %s V %s C, %s" \
        $corner [dict size $pins] [llength $arcs] [join $counts ", "] $others $area $voltage $temperature \
        [join [lmap {figure value} $figures {format "%s %.3f ns" $figure $value}] ", "]]
}

proc check_lef {} {
    global view top report ports block
    read_lef -library $view
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "no macro $top"
    }
    set die [$block getDieArea]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$width != [$die dx] || $height != [$die dy]} {
        fail "size [microns $width] x [microns $height] um, the die is [microns [$die dx]] x [microns [$die dy]] um"
    }

    # Pins against all ports, the supplies included
    set found 0
    set sides {}
    set supplies {}
    set antenna {gate 0 diffusion 0 open 0 layered 0}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {![dict exists $ports $name]} {
            fail "pin $name is no port of the block"
        }
        lassign [dict get $ports $name] direction type
        if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $type} {
            fail "pin $name is [$mterm getIoType] [$mterm getSigType] and the port $direction $type"
        }
        incr found
        set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
        if {![llength $boxes]} {
            fail "pin $name has no shape"
        }
        if {$type in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
            dict set supplies $name [llength $boxes]
            continue
        }
        foreach box $boxes {
            if {[$box xMin] == 0} {
                set side west
                set along [$box yMin]
            } elseif {[$box xMax] == $width} {
                set side east
                set along [$box yMin]
            } elseif {[$box yMin] == 0} {
                set side south
                set along [$box xMin]
            } elseif {[$box yMax] == $height} {
                set side north
                set along [$box xMin]
            } else {
                fail "pin $name lies off the edge"
            }
            dict lappend sides [list $side [[$box getTechLayer] getName]] [microns $along]
        }

        # Antenna figures, on the pin's layer or above
        set gates {}
        if {[$mterm hasDefaultAntennaModel]} {
            set gates [[$mterm getDefaultAntennaModel] getGateArea]
        }
        set level [[[lindex $boxes 0] getTechLayer] getRoutingLevel]
        foreach figure [concat $gates [$mterm getDiffArea]] {
            lassign $figure area layer
            if {!($area > 0) || $layer in {"" NULL} || [$layer getRoutingLevel] < $level} {
                fail "pin $name has an antenna area of $area on [expr {$layer in {"" NULL} ? "no layer" : [$layer getName]}], below its pin or none"
            }
        }
        set net [[$block findBTerm $name] getNet]
        set reached [expr {$net ne "NULL" && [llength [$net getITerms]]}]
        if {$direction eq "OUTPUT" && ![llength [$mterm getDiffArea]]} {
            fail "output $name has no ANTENNADIFFAREA"
        }
        if {$direction eq "INPUT" && $reached && ![llength $gates]} {
            fail "input $name reaches a cell and has no ANTENNAGATEAREA"
        }
        if {$direction eq "INPUT" && !$reached && [llength $gates]} {
            fail "input $name reaches no cell and has an ANTENNAGATEAREA"
        }

        # A pin may carry one figure per layer at which cells join it. The
        # figures must grow from layer to layer, and the highest one must hold
        # the area of every cell pin on the port's net, each taken with its
        # smallest figure.
        set summed {gate 0.0 diffusion 0.0}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set cell_pin [$iterm getMTerm]
                set areas {}
                if {[$cell_pin getIoType] eq "OUTPUT" || [[$cell_pin getMaster] getType] eq "CORE_ANTENNACELL"} {
                    set kind diffusion
                    set areas [lmap figure [$cell_pin getDiffArea] {lindex $figure 0}]
                } else {
                    set kind gate
                    if {[$cell_pin hasDefaultAntennaModel]} {
                        set areas [lmap figure [[$cell_pin getDefaultAntennaModel] getGateArea] {lindex $figure 0}]
                    }
                }
                if {[llength $areas]} {
                    dict set summed $kind [expr {[dict get $summed $kind] + min([join $areas ,])}]
                }
            }
        }
        foreach {kind figures} [list gate $gates diffusion [$mterm getDiffArea]] {
            set below 0.0
            set below_level 0
            foreach figure $figures {
                lassign $figure area layer
                if {$area <= $below || [$layer getRoutingLevel] <= $below_level} {
                    fail "pin $name has $kind figures that do not grow with the layer"
                }
                set below $area
                set below_level [$layer getRoutingLevel]
            }
            set total [dict get $summed $kind]
            if {[llength $figures] && abs($below - $total) > 1e-5 + 1e-6 * $total} {
                fail "pin $name has $below um2 of $kind on its highest layer, and its net reaches $total um2"
            }
        }
        if {[llength $gates] > 1 || [llength [$mterm getDiffArea]] > 1} {
            dict incr antenna layered
        }
        dict incr antenna [expr {$direction eq "OUTPUT" ? "diffusion" : ($reached ? "gate" : "open")}]
    }
    if {$found != [dict size $ports]} {
        fail "$found pins for [dict size $ports] ports"
    }
    foreach net {VDD VSS} {
        if {![dict exists $supplies $net]} {
            fail "no supply pin $net"
        }
    }

    set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    puts $report [format "lef: %.2f x %.2f um, %d pins, obstructions on %s" \
        [microns $width] [microns $height] $found [join $blocked ", "]]
    puts $report "lef supply pins on TopMetal1: [join [lmap {net count} $supplies {list $net $count shapes}] ", "]"
    dict for {key places} $sides {
        lassign $key side layer
        set places [lsort -real $places]
        puts $report [format "lef %s edge: %d pins on %s, from %.2f to %.2f um" $side [llength $places] $layer \
            [lindex $places 0] [lindex $places end]]
    }
    puts $report [format "lef antenna read back: gate area on %d inputs, diffusion area on %d outputs, %d inputs reach no cell and carry none, %d pins with figures on several layers, every highest figure equal to its net's cell pins" \
        [dict get $antenna gate] [dict get $antenna diffusion] [dict get $antenna open] [dict get $antenna layered]]
}

proc check_sdc {} {
    global view text report env top
    if {![regexp "^[string map {. \\.} $env(VIEW_NAME)]_(func|shift)\\.sdc\$" [file tail $view] -> mode]} {
        fail "the name gives no mode, func or shift"
    }
    if {[dict size $env(VIEW_CORNER_LIBS)] != 1} {
        fail "the constraints are read back at one corner"
    }
    set corner [lindex $env(VIEW_CORNER_LIBS) 0]
    read_spef $env(VIEWS_DIR)/$env(VIEW_NAME)_$corner.spef
    read_sdc $view
    set periods {}
    foreach clock {clk hclk} {
        set found [get_clocks -quiet $clock]
        if {$found eq ""} {
            fail "no clock $clock"
        }
        lappend periods [format "%s %.4f ns" $clock [get_property $found period]]
    }

    # Shift opens every clock gate and the reset bypass, func holds both off.
    set level [expr {$mode eq "shift" ? 1 : 0}]
    foreach port {scan_en test_mode} {
        if {[string first "set_case_analysis $level \[get_ports {$port}\]" $text] < 0} {
            fail "$port is not held at $level"
        }
    }

    # Every scan port keeps its budget
    set pattern {^set_(?:input|output)_delay ([0-9.]+) .*-max .*\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]$}
    set budgets {}
    foreach {line value name} [regexp -all -inline -line $pattern $text] {
        dict set budgets $name $value
    }
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
        if {![dict exists $budgets [get_name $port]]} {
            fail "[get_name $port] has no -max delay"
        }
    }
    set budgets [lsort -real [dict values $budgets]]
    puts $report [format "sdc %s: %s, scan ports %.3f to %.3f ns, read back at %s with setup slack %.3f ns and hold slack %.3f ns" \
        $mode [join $periods ", "] [lindex $budgets 0] [lindex $budgets end] $corner [worst_slack -max] [worst_slack -min]]
}

proc pin_direction {master name} {
    set mterm [$master findMTerm $name]
    expr {$mterm eq "NULL" ? "missing" : [$mterm getIoType]}
}

proc check_chains {} {
    global view top text report env

    # Scan flops of the final netlist, with the escape of their names removed
    set file [open $env(VIEWS_DIR)/$env(VIEW_NAME).v]
    set netlist [read $file]
    close $file
    set netlist_flops {}
    foreach statement [split $netlist ";"] {
        if {[string first ".SCD(" $statement] >= 0
            && [regexp {^\s*(?:\S+)\s+\\?(\S+)\s*\(} $statement -> name]} {
            dict set netlist_flops $name 0
        }
    }

    read_lef -library $env(VIEWS_DIR)/$env(VIEW_NAME).lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "the LEF view has no macro $top"
    }

    # Sections
    set header {}
    set chains {}
    set chain ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) (\S+(?: \S+)?)$} $line -> key value]} {
            fail "line $number cannot be read: $line"
        }
        if {$chain eq ""} {
            if {$key eq "chain"} {
                set chain $value
                if {[dict exists $chains $chain]} {
                    fail "line $number: chain $chain again"
                }
                dict set chains $chain flop {}
            } elseif {$key in {design chains scan_enable}} {
                dict set header $key $value
            } else {
                fail "line $number: $key outside a chain"
            }
        } elseif {$key eq "flop"} {
            dict with chains $chain { lappend flop $value }
        } elseif {$key in {scan_in scan_out clock length inverting}} {
            dict set chains $chain $key $value
        } elseif {$line eq "end chain"} {
            set chain ""
        } else {
            fail "line $number: $key in chain $chain"
        }
    }
    if {$chain ne ""} {
        fail "chain $chain has no end"
    }
    foreach key {design chains scan_enable} {
        if {![dict exists $header $key]} {
            fail "no $key line"
        }
    }
    if {[dict get $header design] ne $top} {
        fail "design [dict get $header design], not $top"
    }
    if {[pin_direction $master [dict get $header scan_enable]] ne "INPUT"} {
        fail "scan enable [dict get $header scan_enable] is no input of the LEF"
    }

    # Chains of the flow's settings, by clock
    set expected {}
    foreach entry $env(SCAN_CHAINS) {
        lassign [split $entry :] clock range
        lassign [split $range -] low high
        if {$high eq ""} { set high $low }
        for {set index $low} {$index <= $high} {incr index} {
            dict set expected $index $clock
        }
    }
    if {[dict size $chains] != [dict size $expected] || [dict get $header chains] != [dict size $expected]} {
        fail "[dict size $chains] chains and a count of [dict get $header chains], for [dict size $expected] in the flow"
    }

    set total 0
    set inverting_chains 0
    set lengths {}
    dict for {index chain} $chains {
        if {![dict exists $expected $index]} {
            fail "chain $index is not in the flow"
        }
        foreach key {scan_in scan_out clock length inverting} {
            if {![dict exists $chain $key]} {
                fail "chain $index has no $key"
            }
        }
        dict with chain {
            if {$clock ne [dict get $expected $index]} {
                fail "chain $index runs on $clock, and the flow puts it on [dict get $expected $index]"
            }
            foreach {name direction} [list $scan_in INPUT $scan_out OUTPUT $clock INPUT] {
                if {[pin_direction $master $name] ne $direction} {
                    fail "chain $index names $name, which is [pin_direction $master $name] in the LEF, not $direction"
                }
            }
            if {$inverting ni {yes no}} {
                fail "chain $index is inverting '$inverting'"
            }
            if {![string is integer -strict $length] || $length != [llength $flop] || $length == 0} {
                fail "chain $index has length $length and [llength $flop] flops"
            }
            foreach name $flop {
                if {![dict exists $netlist_flops $name]} {
                    fail "chain $index holds $name, which is no scan flop of the netlist"
                }
                if {[dict get $netlist_flops $name]} {
                    fail "$name is listed twice"
                }
                dict set netlist_flops $name 1
            }
            incr total $length
            incr inverting_chains [expr {$inverting eq "yes"}]
            dict lappend lengths $clock $length
        }
    }
    if {$total != [dict size $netlist_flops]} {
        fail "the chains hold $total flops, and the netlist [dict size $netlist_flops] scan flops"
    }
    set groups [lmap {clock counts} $lengths {
        set shortest [tcl::mathfunc::min {*}$counts]
        set longest [tcl::mathfunc::max {*}$counts]
        format "%s %d %s of %s flops" $clock [llength $counts] [expr {[llength $counts] == 1 ? "chain" : "chains"}] \
            [expr {$shortest == $longest ? $shortest : "$shortest to $longest"}]
    }]
    puts $report [format "chains: %d holding all %d scan flops of the netlist, %s, %d inverting, ports on the LEF" \
        [dict size $chains] $total [join $groups ", "] $inverting_chains]
}

switch -- [file extension $view] {
    .lib { check_liberty }
    .lef { check_lef }
    .sdc { check_sdc }
    .txt { check_chains }
    default { fail "no check for this kind of file" }
}
close $report
