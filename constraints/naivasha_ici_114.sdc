# Naivasha-ICI constraints for the func and shift modes, 114.29 MHz grade

# The mode comes from SIGNOFF_MODE: func, shift, or flow. The layout flow uses
# flow, which has the func clocks and leaves scan_en and test_mode free, so
# that shift paths are timed and get hold repair as well.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "SIGNOFF_MODE must be func, shift or flow, not $mode"
}

# Periods
if {$mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
    set clk_setup_margin 1.2
    set hclk_setup_margin 1.2
} else {
    set clk_period 8.75
    set hclk_period 20.8333
    set clk_setup_margin 0.2625
    set hclk_setup_margin 0.62
}

# Compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_margin [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
if {$mode eq "func"} {
    # Functional mode holds scan shift and the reset bypass off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift: every clock gate passes the clock and the reset
    # synchronizers are transparent.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Interfaces
# Every port keeps its budget in every mode. In func the scan inputs still
# reach the scan flops' data pins, which the held scan_en only deselects.

set stream_inputs [get_ports {si_valid si_data[*] si_start si_last so_ready}]
set stream_outputs [get_ports {si_ready so_valid so_i[*] so_q[*] so_csi[*] so_start so_last}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_in [get_ports {scan_in[8]}]
set fabric_scan_out [get_ports {scan_out[8]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 $stream_outputs
set_load 0.020 $ahb_outputs
set_load 0.010 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Stream ports on clk
set_input_delay {*}$clk_outside -max 3.5 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 3.5 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# AHB ports on hclk
set_input_delay {*}$hclk_outside -max 10.4 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.4 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan ports at 40% of the period. Chains 0 to 7 hold the compute flops and
# chain 8 the fabric flops.
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $compute_scan_in
set_input_delay {*}$clk_outside -min 0.0 $compute_scan_in
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $compute_scan_out
set_output_delay {*}$clk_outside -min 0.0 $compute_scan_out
set_input_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] $fabric_scan_in
set_input_delay {*}$hclk_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] $fabric_scan_out
set_output_delay {*}$hclk_outside -min 0.0 $fabric_scan_out

# SRAM reads
# Every macro is clocked at most on every other edge, so its read data stay
# still for two cycles and the read data register captures them at the
# second edge. The assertion in ici_ring and ici_pass_sequencer and the proof
# in make proofs stand behind this. The hold check stays at the launch edge.
# In shift the macros are clocked on every edge, so this holds in func only.
if {$mode ne "shift"} {
    set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
    set_multicycle_path -setup 2 -from $srams
    set_multicycle_path -hold 1 -from $srams
}

# Asynchronous inputs
# The resets are asserted without a clock and released through ici_reset_sync,
# so only their wire is bounded, to one period of their own clock, and the
# hold check is dropped.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

if {$mode eq "flow"} {
    # scan_en and test_mode are static while either clock runs, and are held
    # by case analysis in the sign-off modes. Here they are free, so we bound
    # their wires to one compute period and drop the hold check.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
    # scan_en also reaches scan_out through the output gates, where that
    # bound less the fabric chain's 8.33 ns output delay leaves 0.42 ns. The
    # sign-off modes hold scan_en, so no such path exists there.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_ports {scan_out[*]}]
}

# Clock crossings
# clk and hclk are asynchronous. The AHB bridge holds its address, data and
# read data stable while the four-phase request is up, and the request and
# acknowledge pass two-flop synchronizers. So we bound each crossing to one
# period of the receiving clock, less than the two receiving edges that the
# synchronized request takes, and drop the hold check, which has no meaning
# between unrelated clocks.
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
