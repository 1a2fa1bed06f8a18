# Repair and legal placement

source flow/setup.tcl

estimate_parasitics -placement

# ties
foreach flavour {R L SL} {
    repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_$flavour/L
    repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_$flavour/H
}

# The scan enable is a constant in both modes, which hides its load from repair. Its case
# analysis is lifted for repair_design, so the SE pins get a buffer tree of their own.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis [expr {$::env(FRC_MODE) eq "shift"}] [get_ports scan_en]

detailed_placement
improve_placement

# Legalization stretches some nets past their slew limit, so repair once more on the final places.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# summary
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/7_place_electrical.rpt

save_stage 7_place
