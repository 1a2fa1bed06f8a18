# Timing and size of a stage, in the mode and corner of the environment

# Stages behind the tree are timed with propagated clocks, on extracted parasitics where
# FRC_SPEF names them.
if {[info exists ::env(FRC_TREE)]} {
    set ::clock_tree_built 1
}
source flow/setup.tcl

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(FRC_INPUT)]]
set mode $::env(FRC_MODE)
if {[info exists ::env(FRC_SPEF)]} {
    read_spef $::env(FRC_SPEF)
} else {
    estimate_parasitics -placement
}

# size
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "report: %s %s %s, %d cells without taps, %d SLVT (%.1f%%)" $stage $mode $corner $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# timing
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $reports/${stage}_${mode}_${corner}_worst.rpt
report_checks -path_delay max -group_path_count 30 -format end > $reports/${stage}_${mode}_${corner}_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${stage}_${mode}_${corner}_hold.rpt
puts_to_file [electrical_violators] $reports/${stage}_${mode}_${corner}_electrical.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"] \
    -group_path_count 5 > $reports/${stage}_${mode}_${corner}_macro_hold.rpt
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
puts "report: [regexp -all {VIOLATED} $text] slew or capacitance violations"
