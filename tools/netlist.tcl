# laypnr script: a stage's netlist for the equivalence check, without taps

read_db $::env(FRC_INPUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(FRC_NETLIST)
