# Worst paths of the port-fed enables and of the ring 0 read bus, at the slow corner

source [file dirname [info script]]/read_layout.tcl

set report [open $env(PATHS_REPORT) w]
puts $report "Layout: $env(CHECK_DEF), $stage; parasitics $parasitics"
puts $report "Slow corner, func mode\n"

proc path_report {title args} {
    with_output_to_variable text { report_checks -path_delay max -format full_clock_expanded {*}$args }
    puts $::report "== $title"
    puts $::report $text
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        puts $::report "no path found"
        incr ::missing
    }
}
set missing 0

# Root gate enable from si_valid
path_report "si_valid to the root clock gate" -from [get_ports si_valid] -to [get_pins u_gate_compute.u_cell/GATE]

# Start flag through to the handshake
path_report "si_start to si_ready" -from [get_ports si_start] -to [get_ports si_ready]

# Merged read bus from the far west macro
path_report "ring 0 read data to the merged read register" \
    -from [get_cells {u_ring.ring0_rdata*}] -to [get_cells {u_ring.read_data*}]

# Worst register paths of clk
path_report "worst path of clk" -from [get_clocks clk] -to [get_clocks clk]

close $report
if {$missing} {
    error "$missing of the paths asked for were not found"
}
