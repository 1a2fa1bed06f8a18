# Global placement

source flow/setup.tcl

global_placement -timing_driven -routability_driven -density $::env(FRC_PLACE_DENSITY)

save_stage 5_global_place
