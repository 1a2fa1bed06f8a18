# Repair behind the built tree, at the slow and the fast corner together

# Port budgets count from the registers' mean clock arrival once the tree stands, so the
# constraints are read with the tree marked as built.
set ::clock_tree_built 1
source flow/setup.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design_all
# Sizing alone brings setup within a few ps of the margin here, and buffering for the rest
# added about 12,000 cells, so setup repair adds no buffers at this stage.
repair_timing -setup -skip_buffering -setup_margin $::env(FRC_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FRC_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# summary
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
puts_to_file [electrical_violators] $reports/9_post_cts_electrical.rpt

save_stage 9_post_cts
