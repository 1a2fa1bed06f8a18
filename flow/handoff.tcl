# Hand-off views of the final layout at one corner

set ::clock_tree_built 1
source flow/setup.tcl

set handoff $::env(FRC_HANDOFF)
set tag [string tolower $corner_tag]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/frc_$tag.spef
read_spef $handoff/frc_$tag.spef

write_timing_model -library_name frc_$tag $handoff/frc_$tag.lib

if {[info exists ::env(FRC_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $handoff/frc.lef
}

# egress clock to output for the log
report_checks -path_delay max -to [get_ports m_axis_tvalid] -format end
report_checks -path_delay min -to [get_ports m_axis_tvalid] -format end
