# Constraints of one mode as the final layout reads them

set ::clock_tree_built 1
source flow/setup.tcl

write_sdc $::env(FRC_HANDOFF)/frc_$::env(FRC_MODE).sdc
