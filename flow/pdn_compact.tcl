# Power grid of the compact part: the strip's grid, with its straps centred
# on the signal channels of both macro rows

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $env(RAIL_WIDTH) -followpins

# Metal5 stripes tie the straps together across the strip. Each lies in the
# middle of a row, clear of both rails, because a stripe over a rail of its
# own net takes that rail's connection, which then gets one small via array
# in the middle of the strip in place of a via stack at every strap. Such
# rails were fed from the middle alone and dropped up to 38 mV at the ends of
# the strip. The VSS stripe sits in row 10 and the VDD stripe in row 19, and
# the pitch is an even number of rows.
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $env(STRIPE_WIDTH) -pitch $env(STRIPE_PITCH) -starts_with GROUND \
    -offset [expr {10.5 * $row_height}] -spacing [expr {9 * $row_height - $env(STRIPE_WIDTH)}]

# Between the macros only the signal channels keep rows. Both rows stand on
# the same columns with their signal channel in the same gap, so the straps
# are shifted to put one VDD and one VSS strap into that gap, a quarter pitch
# either side of its middle, and they feed the rows of both channels.
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [macros] { if {[$inst getOrient] ne $env(MACRO_ORIENT_NORTH)} continue; set inst }]]
set west [lindex $row $env(SIGNAL_GAP)]
set east [lindex $row [expr {$env(SIGNAL_GAP) + 1}]]
set channel_middle [microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_start [expr {$channel_middle - $env(STRAP_PITCH) / 4 - $env(STRAP_WIDTH) / 2 - $core_left}]
set strap_offset [expr {fmod($strap_start, $env(STRAP_PITCH))}]
add_pdn_stripe -grid core -layer TopMetal1 -width $env(STRAP_WIDTH) -pitch $env(STRAP_PITCH) -starts_with POWER \
    -offset $strap_offset

# Every rail meets every strap that crosses it in one via stack. The rails
# in the signal channels reach one strap of each net there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run north to south on Metal4. VDD! covers only the
# 39 um next to the signal pins and VDDARRAY! the rest, so the Metal5 pitch
# must stay below that band for both nets to get a stripe.
define_pdn_grid -macro -name sram -cells $env(SRAM_CELL) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $env(SRAM_STRIPE_WIDTH) -pitch $env(SRAM_STRIPE_PITCH) -offset $env(SRAM_STRIPE_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
