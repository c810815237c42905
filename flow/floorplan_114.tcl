# Floorplan of the 114.29 MHz grade: the 91.43 MHz part's, in its pin-out

source [file dirname [info script]]/floorplan.tcl

# Pins of the slot
# place_pins spreads the pins by the grade's own netlist. The grade drops into
# release 1.2's slot, so every signal pin goes back to its place there.
source [file dirname [info script]]/slot_pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $slot_pins [$bterm getName]] < 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "ports not in the slot's pin-out: $unplaced"
}

save_stage floorplan
