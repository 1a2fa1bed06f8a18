# FRC block constraints for the func and shift modes, times in ps and loads in fF

# mode and corner
if {[info exists ::env(SIGNOFF_MODE)]} {
    set frc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FRC_MODE)]} {
    set frc_mode $::env(FRC_MODE)
} else {
    set frc_mode func
}
if {$frc_mode ni {func shift}} {
    error "frc.sdc: unknown mode $frc_mode"
}

if {[info exists ::env(SIGNOFF_CORNER)]} {
    set frc_corner_name $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(FRC_CORNER)]} {
    set frc_corner_name $::env(FRC_CORNER)
} else {
    set frc_corner_name slow
}
switch -regexp -- [string tolower $frc_corner_name] {
    {^(ss|wc|slow)} { set frc_corner slow }
    {^(tt|tc|typical)} { set frc_corner typical }
    {^(ff|bc|fast)} { set frc_corner fast }
    default { error "frc.sdc: unknown corner $frc_corner_name" }
}

if {[info exists ::env(FRC_KIT)]} {
    source $::env(FRC_KIT)/derates.tcl
} else {
    source build/kit/derates.tcl
}

# clocks
# The core clock's period in ps comes from the grade: FRC_CLK_PERIOD is set by the flow's
# Makefile and by each sign-off level's modes (1000 at 1.0 GHz, 909 at 1.1 GHz).
if {![info exists ::env(FRC_CLK_PERIOD)]} {
    error "frc.sdc: FRC_CLK_PERIOD (the core clock's period in ps) is not set"
}
set frc_clk_period $::env(FRC_CLK_PERIOD)
if {![string is integer -strict $frc_clk_period] || $frc_clk_period < 500 || $frc_clk_period > 2000} {
    error "frc.sdc: FRC_CLK_PERIOD $frc_clk_period is not a period in ps"
}
if {$frc_mode eq "func"} {
    set clk_period $frc_clk_period
} else {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {$frc_mode eq "func"} {
    # Functional mode holds scan_mode low, so the time base runs on ref_clk and the resets go
    # through their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode holds the scan enable low, so every flop captures its functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode runs the time base on clk through the clock mux and drives the resets straight
    # from their ports.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode holds the scan enable high, so every scan flop takes its SI input.
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load $frc_port_load [all_outputs]

# derates
if {$frc_corner eq "slow"} {
    # The aged late derate goes on clock and data cells alike, because the launch clock of a setup
    # check ages too and an output path shares no clock with its capture. One session per corner
    # cannot split setup from hold, so hold here also sees the aged capture clock, which is pessimistic.
    set_timing_derate -late -cell_delay $frc_cell_late_aged
} else {
    set_timing_derate -late -cell_delay $frc_cell_late
}
set_timing_derate -early -cell_delay $frc_cell_early
set_timing_derate -late -net_delay $frc_net_late
set_timing_derate -early -net_delay $frc_net_early
# The macros have only a typical view: their derate replaces the cell derate on their arcs, so
# at the slow corner it holds the view's margin and the aging together (1.14), elsewhere the
# view's margin alone (1.10).
if {$frc_corner eq "slow"} {
    set_timing_derate -late -cell_delay $frc_view_late_aged [get_lib_cells */fakeram*]
} else {
    set_timing_derate -late -cell_delay $frc_view_late [get_lib_cells */fakeram*]
}
set_timing_derate -early -cell_delay $frc_view_early [get_lib_cells */fakeram*]

# transition limits
set_max_transition $frc_max_transition [current_design]
set_max_transition $frc_clock_transition -clock_path [all_clocks]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$frc_mode eq "func"} {
    # ingress, west edge
    set ingress [get_ports s_axis_t*]
    set_input_delay {*}$outside -max 400 $ingress
    set_input_delay {*}$outside -min 0 $ingress
    set ingress_credit [get_ports s_axis_credit_*]
    set_output_delay {*}$outside -max 450 $ingress_credit
    set_output_delay {*}$outside -min 0 $ingress_credit

    # egress, east edge
    set egress [get_ports {m_axis_t* parity_error}]
    set_output_delay {*}$outside -max 500 $egress
    set_output_delay {*}$outside -min 0 $egress
    set egress_credit [get_ports m_axis_credit_*]
    set_input_delay {*}$outside -max 400 $egress_credit
    set_input_delay {*}$outside -min 0 $egress_credit

    # scan ports
    # The chip ties the scan inputs low outside test, and with scan_en low they reach no
    # register here; the chains carry data only in shift, whose budget follows below.
    set_case_analysis 0 [get_ports scan_in*]
    # Chain ends drive scan_out in every mode, but only shift mode reads them, so functional
    # mode bounds the wire to the pin like an asynchronous output and checks no hold.
    set_max_delay $frc_clk_period -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]

    # resets
    # rst_n reaches only the asynchronous set pins of the core's synchronizer and is timed against
    # clk from the ports' reference. A release at least 100 ps before an edge must be taken at that
    # edge (recovery at the first stage), and one at least 100 ps after an edge must wait for the
    # next (removal), so the ports accept from the fourth edge as the interface states.
    set_input_delay {*}$outside -max [expr {$frc_clk_period - 100}] [get_ports rst_n]
    set_input_delay {*}$outside -min 100 [get_ports rst_n]
    # At the first edge after a release the first stage still holds its 1, so the second stage takes
    # a 1 there whether or not it has seen its own release. Its release is bounded by two periods
    # (reset_sync_check proves the first stage's value). The cell exists only after synthesis.
    set second_stage [get_pins -quiet u_reset_sync.stage2*/SETN]
    if {[llength $second_stage]} {
        set_multicycle_path 2 -setup -from [get_ports rst_n] -to $second_stage
        set_multicycle_path 1 -hold -from [get_ports rst_n] -to $second_stage
    }
    # ref_rst_n is released into ref_clk's own synchronizer, which resolves a release near the
    # edge, so it gets a bound of one clk period in place of a port budget and no removal check.
    set_max_delay $frc_clk_period -ignore_clock_latency -from [get_ports ref_rst_n]
    set_false_path -hold -from [get_ports ref_rst_n]

    # time base crossing
    # The Gray count of ref_clk is sampled by the core's two-stage synchronizer. Its bits must
    # land within one clk period of each other, so the crossing is bounded to that.
    set_max_delay $frc_clk_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
    # The synchronizer's first stage may go metastable on any edge, so hold is not checked across
    # the crossing.
    set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

    # The only paths from clk into ref_clk's registers are scan links into the time base, dead
    # while scan_en is held low. At 909 ps the two clocks share no period, so the timer would
    # give them about 1 ps. They are bounded by one clk period instead, without a hold check.
    set_max_delay $frc_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ref_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ref_clk]
} else {
    # every port in scan shift
    set shift_inputs [get_ports {rst_n ref_rst_n s_axis_t* m_axis_credit_* scan_en scan_mode scan_in*}]
    set_input_delay {*}$outside -max 2000 $shift_inputs
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_output_delay {*}$outside -max 2000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]

    # The core reset follows rst_n past its synchronizer in this mode (reset_sync_test), so the
    # synchronizer's release is not checked for removal here. Hold cells on that path would spend
    # the functional mode's recovery margin.
    set synchronizer_set [get_pins -quiet {u_reset_sync.stage1*/SETN u_reset_sync.stage2*/SETN}]
    if {[llength $synchronizer_set]} {
        set_false_path -hold -from [get_ports rst_n] -to $synchronizer_set
    }
}
