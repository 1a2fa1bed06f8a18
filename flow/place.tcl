# Global placement

source flow/setup.tcl

# Timing-driven placement keeps its own buffering passes unless told otherwise, and they grew
# the netlist by 40% before the clock tree existed. The netlist is left alone here, and the
# repairs after placement and behind the tree add what the layout needs.
global_placement -timing_driven -routability_driven -density $::env(FRC_PLACE_DENSITY) \
    -keep_resize_below_overflow 0

save_stage 5_global_place
