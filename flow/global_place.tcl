# Global placement

source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_INPUT)

set_dont_use $env(PLACE_DONT_USE)
global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

save_stage global_place
