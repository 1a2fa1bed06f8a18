# Parasitics of the final layout for our own clock checks

source flow/setup.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FRC_SPEF)
