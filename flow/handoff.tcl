# Hand-off views of the final layout at one corner and mode

set ::clock_tree_built 1
source flow/setup.tcl

set handoff $::env(FRC_HANDOFF)
set view $::env(FRC_VIEW)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/work/frc_$view.spef
read_spef $handoff/work/frc_$view.spef

write_timing_model -library_name frc_$view $handoff/frc_$view.lib

# The abstract is opened over the keep-out afterwards, from the layout's blockages.
if {[info exists ::env(FRC_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $handoff/work/frc_abstract.lef
}

# egress clock to output for the log
report_checks -path_delay max -to [get_ports m_axis_tvalid] -format end
report_checks -path_delay min -to [get_ports m_axis_tvalid] -format end
