# Slew of every changed net and slack of the clear strobe on the extracted ECO layout

set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(FRC_SPEF)

set period $::env(FRC_CLK_PERIOD)
set tag $::env(FRC_ECO_TAG)
set listing [open $::env(FRC_ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [read $listing]]]
close $listing

# slew at every pin of each changed net, tie nets left out
set table [open $reports/eco_slew_${tag}_$period.tsv w]
puts $table "net\tdriver\tpins\tworst_pin\tslew_ps\tlimit_ps\tcapacitance_fF\tslack_ps"
foreach name $changed {
    if {[string match spare_*_low $name]} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set worst_slew 0.0
    set worst_pin ""
    set pins [get_pins -of_objects $net]
    foreach pin $pins {
        set slew [expr {[get_property $pin slew_max]}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set driver [get_full_name [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
    set capacitance [get_property $net capacitance]
    set slack [get_property [lindex [get_pins -of_objects $net -filter "direction == output"] 0] slack_max]
    set slack_ps [expr {$slack eq "INFINITY" ? "none" : [format %.1f $slack]}]
    puts $table [format "%s\t%s\t%d\t%s\t%.1f\t60\t%.2f\t%s" $name $driver [llength $pins] $worst_pin $worst_slew $capacitance $slack_ps]
    puts [format "eco_report: %s %s slew %.1f ps at %s, %.2f fF, slack %s ps" $tag $name $worst_slew $worst_pin $capacitance $slack_ps]
}
close $table

# the strobe path from the configuration write into the alarm register, and the worst path
if {[get_nets -quiet eco_config_write_1] ne ""} {
    set alarm [get_pins -of_objects [get_cells -filter "name =~ *u_egress.parity_error*"] -filter "name == D"]
    report_checks -path_delay max -through [get_nets eco_config_write_1] -to $alarm -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/eco_strobe_${tag}_$period.rpt
    set path [find_timing_paths -path_delay max -through [get_nets eco_config_write_1] -to $alarm]
    puts [format "eco_report: clear strobe to the alarm register at %s ps, slack %.1f ps" $period [get_property $path slack]]
    set path [find_timing_paths -path_delay max -through [get_nets eco_alarm_hold] -to $alarm]
    puts [format "eco_report: alarm hold term at %s ps, slack %.1f ps" $period [get_property $path slack]]
}
report_worst_slack -max
report_worst_slack -min
