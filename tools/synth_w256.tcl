# gatesyn script of the wide-macro derivative: FRC at the slow corner, func constraints

set kit $::env(FRC_KIT)
set results $::env(FRC_RESULTS)
set reports $::env(FRC_REPORTS)
set_thread_count 8

# libraries, macros last, since the first library read sets the time unit (ps)
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${flavour}_SS_nldm_*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/fakeram7_256x256.lib
read_liberty $kit/lib/fakeram7_256x32.lib

# DFFHQx4 and the negative-edge x4 flop have no scan twin. Scan flops come in after the
# floorplan, and the only clock gates are those that the RTL instantiates.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL*}

# Registers keep their RTL names and polarity, so the layout can be proved against the RTL
# register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top frc {*}$::env(FRC_RTL)

read_sdc -read_dir /opt/signoff -read_dir $kit constraints/frc.sdc

# Any change of the text draws the cells anew, by about 2% of area either way, and FRC-W's die
# has only about 35 um2 below its goal. Four draws, keeping the best by the estimate, take the
# spread out of the outline.
synthesize -tries 4 -stages $results/synth_stages

write_netlist -flat $results/1_synth.v
report_results
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
