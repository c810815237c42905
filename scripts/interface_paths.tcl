# Worst setup paths into each SRAM's interface registers and clock gate
# enables, at the slow corner

source [file dirname [info script]]/read_layout.tcl

set report [open $env(INTERFACE_PATHS_REPORT) w]
puts $report "Layout: $env(CHECK_DEF), $stage; parasitics $parasitics"
puts $report "Slow corner, func mode, worst setup slack in ns\n"
puts $report [format "%-8s %-18s %8s  %s" macro endpoints slack "from"]

# Endpoints of each macro
set groups {}
for {set m 0} {$m < 5} {incr m} {
    dict set groups ring$m address [get_pins -quiet "u_ring.ring${m}_address*/D"]
    dict set groups ring$m write_data [get_pins -quiet "u_ring.ring${m}_wdata*/D"]
    dict set groups ring$m write_enable [get_pins -quiet "u_ring.ring${m}_write*/D"]
    dict set groups ring$m gate_enables [get_pins -quiet "u_ring.g_macro\\\[$m\\\].u_gate_*.u_cell/GATE"]
}
dict set groups dec address [get_pins -quiet "u_pass_sequencer.dec_address*/D"]
dict set groups dec write_data [get_pins -quiet "u_pass_sequencer.dec_wdata*/D"]
dict set groups dec write_enable [get_pins -quiet "u_pass_sequencer.dec_write*/D"]
dict set groups dec gate_enables [get_pins -quiet "u_pass_sequencer.u_gate_dec*.u_cell/GATE"]

set missing 0
set worst 1e9
dict for {macro kinds} $groups {
    dict for {kind pins} $kinds {
        if {![llength $pins]} {
            puts $report [format "%-8s %-18s %8s" $macro $kind "no pins"]
            incr missing
            continue
        }
        set paths [find_timing_paths -to $pins -path_delay max]
        if {![llength $paths]} {
            puts $report [format "%-8s %-18s %8s" $macro $kind "no path"]
            incr missing
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set from [get_full_name [get_property $path startpoint]]
        puts $report [format "%-8s %-18s %8.3f  %s (%d pins)" $macro $kind $slack $from [llength $pins]]
    }
}
puts $report [format "\nworst %.3f ns" $worst]
close $report
if {$missing} {
    error "$missing endpoint groups had no pins or no path"
}
