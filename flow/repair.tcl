# Repair and legal placement

source flow/setup.tcl

estimate_parasitics -placement

# ties
foreach flavour {R L SL} {
    repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_$flavour/L
    repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_$flavour/H
}

# port buffer
# The time-base reset goes straight to its synchronizer's set pins, where no other step puts a
# buffer behind the port.
insert_buffer -net ref_rst_n -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ref_rst_n_buffer -net_name ref_rst_n_buffered
# Later repairs remove buffers that no limit needs, which took this one away once. The tool
# appends a number to the name given.
set_dont_touch [get_cells ref_rst_n_buffer*]

repair_design_all

detailed_placement
improve_placement

# Legalization stretches some nets past their slew limit, so repair once more on the final places.
estimate_parasitics -placement
repair_design_all
detailed_placement
check_placement -verbose

# summary
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
puts_to_file [electrical_violators] $reports/7_place_electrical.rpt

save_stage 7_place
