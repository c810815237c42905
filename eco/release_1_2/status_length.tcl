# Release 1.2 in metal only: STATUS.LENGTH and ID version 2, made from
# release 1.1's spare cells on its routed database (flow/metal_eco.tcl).
# It is the layout form of eco/release_1_2/30_status_length.patch:
#
#   input writer   ev_length = framing_pulse & ~symbol_carriers[0]
#   register file  length <= ev_length ? 1 : (write & is_status & wdata[2]) ? 0 : length
#                  read data bit 2 |= is_status & length
#                  read data bit 4 &= ~is_id, bit 5 |= is_id   (ID 0x4943491Q -> 0x4943492Q)
#
# The register file's read data is the D input of the AHB bridge's read data
# register, which loads behind its own clock gate, so each changed bit is
# formed ahead of that register's D pin. Page is always 0 (reg_addr[11:8] and
# [1:0] are 0), so is_status is word == 2 and is_id is word == 0.
#
# Nets of the synthesized logic that the change reads, each checked below
# against the cell that drives it:
#   _02289_  nand2b: low four bits of the word are not 2     (~word[3:0]==2)
#   _02317_  nand2:  low four bits of the word are not 0     (~word[3:0]==0)
#   net10530 inv:    word bit 4 or 5 is set                  (word[5:4]!=0)
#   net2253  buf:    not (valid & hold_write & word[5:4]==0)
# so that is_status = nor(_02289_, net10530), is_id = nor(_02317_, net10530)
# and write & is_status = nor(_02289_, net2253).

# Endpoints whose slack the stage reports before and after the change
eco_watch [list {u_ahb_bridge.read_data[2]$_DFF_P_/D} {u_ahb_bridge.read_data[4]$_DFF_P_/D} \
    {u_ahb_bridge.read_data[5]$_DFF_P_/D} {u_regfile.framing$_DFFE_PP0P_/D}]

# The nets read, by the pins that drive them
proc driven_by {pin master} {
    set iterm [find_pin $pin]
    if {![$iterm isOutputSignal]} { error "$pin is not an output" }
    set found [[[$iterm getInst] getMaster] getName]
    if {$found ne $master} { error "$pin is a pin of $found, not of $master" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$pin drives no net" }
    return [$net getName]
}

set framing_pulse [driven_by {u_input_writer.framing_pulse$_DFF_PP0_/Q} sg13g2_sdfrbpq_1]
set carriers_0    [driven_by {u_input_writer.symbol_carriers[0]$_DFFE_PP0P_/Q} sg13g2_sdfrbpq_1]
set not_word_2    [driven_by {_33057_/Y} sg13g2_nand2b_1]
set not_word_0    [driven_by {_33085_/Y} sg13g2_nand2_1]
set word_high     [driven_by {rebuffer10530/Y} sg13g2_inv_1]
set not_write_low [driven_by {rebuffer2253/X} sg13g2_buf_1]
set wdata_2       [driven_by {u_ahb_bridge.hold_wdata[2]$_DFFE_PP_/Q} sg13g2_sdfrbpq_1]
set read_2        [driven_by {_33188_/Y} sg13g2_o21ai_1]
set read_4        [driven_by {_33247_/Y} sg13g2_o21ai_1]
set read_5        [driven_by {_33253_/Y} sg13g2_o21ai_1]

# The register's clock: a leaf of the compute clock, whose innermost gate is
# the root gate u_gate_compute, as for u_regfile.framing. Its reset: a net of
# the compute reset that already resets registers of the register file.
set leaf [net_of {u_regfile.framing$_DFFE_PP0P_/CLK}]
if {[innermost_gate $leaf] ne "u_gate_compute.u_cell"} {
    error "clock leaf $leaf is behind [innermost_gate $leaf], not behind u_gate_compute"
}
set reset net7333
set resets_regfile 0
foreach iterm [[find_net $reset] getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [string match u_regfile.* [[$iterm getInst] getName]]} {
        set resets_regfile 1
    }
}
if {!$resets_regfile} { error "$reset resets no register of the register file" }
if {[net_of {u_regfile.framing$_DFFE_PP0P_/RESET_B}] ne [net_of {u_regfile.symbols_in[0]$_DFFE_PP0P_/RESET_B}]} {
    error "the register file's reset nets are not as read"
}

# Input writer (cluster spare_c36, beside the writer's framing registers):
# the length event, driven over the 1.3 mm to the register file by the
# cluster's buffer and a repeater at cluster spare_c25.
eco_use spare_c36_mux2 "ev_length: framing_pulse & ~symbol_carriers[0] (A1 stays tied low)"
eco_connect spare_c36_mux2/A0 $framing_pulse
eco_connect spare_c36_mux2/S $carriers_0
eco_net eco_ev_length_mux
eco_connect spare_c36_mux2/X eco_ev_length_mux
eco_use spare_c36_buf8 "ev_length driver"
eco_connect spare_c36_buf8/A eco_ev_length_mux
eco_net eco_ev_length_wire
eco_connect spare_c36_buf8/X eco_ev_length_wire
eco_use spare_c25_buf8 "ev_length repeater"
eco_connect spare_c25_buf8/A eco_ev_length_wire
eco_net eco_ev_length
eco_connect spare_c25_buf8/X eco_ev_length

# Register file (cluster spare_c16): the LENGTH register and its next state
eco_use spare_c16_nor2 "write & is_status"
eco_connect spare_c16_nor2/A $not_word_2
eco_connect spare_c16_nor2/B $not_write_low
eco_net eco_status_write
eco_connect spare_c16_nor2/Y eco_status_write
eco_use spare_c16_nand2 "~(write & is_status & wdata[2]), the clear"
eco_connect spare_c16_nand2/A eco_status_write
eco_connect spare_c16_nand2/B $wdata_2
eco_net eco_length_keep
eco_connect spare_c16_nand2/Y eco_length_keep
eco_use spare_c16_aoi21 "~(length & ~clear | ev_length)"
eco_connect spare_c16_aoi21/B1 eco_ev_length
eco_connect spare_c16_aoi21/A2 eco_length_keep
eco_net eco_length_next_n
eco_connect spare_c16_aoi21/Y eco_length_next_n
eco_use spare_c16_inv0 "next state of u_regfile.length"
eco_connect spare_c16_inv0/A eco_length_next_n
eco_net eco_length_next
eco_connect spare_c16_inv0/Y eco_length_next
eco_use spare_c16_dff0 "u_regfile.length, STATUS[2] (not scanned)"
eco_connect spare_c16_dff0/CLK $leaf
eco_connect spare_c16_dff0/RESET_B $reset
eco_connect spare_c16_dff0/D eco_length_next
eco_net eco_length
eco_connect spare_c16_dff0/Q eco_length
eco_connect spare_c16_aoi21/A1 eco_length

# Read data bit 2 (cluster spare_c00): old | is_status & length
eco_use spare_c00_nor2 "is_status"
eco_connect spare_c00_nor2/A $not_word_2
eco_connect spare_c00_nor2/B $word_high
eco_net eco_is_status
eco_connect spare_c00_nor2/Y eco_is_status
eco_use spare_c00_aoi21 "~(is_status & length | read data bit 2)"
eco_connect spare_c00_aoi21/A1 eco_is_status
eco_connect spare_c00_aoi21/A2 eco_length
eco_connect spare_c00_aoi21/B1 $read_2
eco_net eco_read_2_n
eco_connect spare_c00_aoi21/Y eco_read_2_n
eco_use spare_c00_inv0 "read data bit 2"
eco_connect spare_c00_inv0/A eco_read_2_n
eco_net eco_read_2
eco_connect spare_c00_inv0/Y eco_read_2
eco_connect {u_ahb_bridge.read_data[2]$_DFF_P_/D} eco_read_2

# Read data bits 4 and 5 (cluster spare_c13): the version, 1 -> 2
eco_use spare_c13_nor2 "is_id"
eco_connect spare_c13_nor2/A $not_word_0
eco_connect spare_c13_nor2/B $word_high
eco_net eco_is_id
eco_connect spare_c13_nor2/Y eco_is_id
eco_use spare_c13_mux2 "read data bit 4: is_id ? 0 : bit 4 (A1 stays tied low)"
eco_connect spare_c13_mux2/S eco_is_id
eco_connect spare_c13_mux2/A0 $read_4
eco_net eco_read_4
eco_connect spare_c13_mux2/X eco_read_4
eco_connect {u_ahb_bridge.read_data[4]$_DFF_P_/D} eco_read_4
eco_use spare_c13_aoi21 "~(is_id | read data bit 5)"
eco_connect spare_c13_aoi21/A1 eco_is_id
eco_connect spare_c13_aoi21/A2 eco_is_id
eco_connect spare_c13_aoi21/B1 $read_5
eco_net eco_read_5_n
eco_connect spare_c13_aoi21/Y eco_read_5_n
eco_use spare_c13_inv0 "read data bit 5"
eco_connect spare_c13_inv0/A eco_read_5_n
eco_net eco_read_5
eco_connect spare_c13_inv0/Y eco_read_5
eco_connect {u_ahb_bridge.read_data[5]$_DFF_P_/D} eco_read_5

# Nets that detailed placement emptied in release 1.0, with no pin and no
# wire. Taking them out changes no shape.
eco_remove_empty_nets
