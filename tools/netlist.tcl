# laypnr script: a stage's netlist for the equivalence check, without taps, fillers and decaps

read_db $::env(FRC_INPUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FRC_NETLIST)
