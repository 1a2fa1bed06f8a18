# Filler cells, final DEF and netlist

set ::clock_tree_built 1
source flow/setup.tcl

# Plain fillers of each threshold flavour, since a filler must match its neighbours' implant.
# Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 13_fill
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
