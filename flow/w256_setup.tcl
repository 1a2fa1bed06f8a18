# Session set-up of the wide-macro derivative: one 256x256 data macro and one 256x32 parity
# macro a bank

set platform $::env(FRC_PLATFORM)
set kit $::env(FRC_KIT)
set results $::env(FRC_RESULTS)
set reports $::env(FRC_REPORTS)
file mkdir $results $reports

if {[info exists ::env(FRC_CORNER)]} {
    set corner $::env(FRC_CORNER)
} else {
    set corner slow
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# design
if {[string match *.v $::env(FRC_INPUT)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram7_256x32.lef
} else {
    read_db $::env(FRC_INPUT)
}

# timing views, macros last
# Stages after the tree load the slow and the fast corner together (FRC_CORNERS), so that
# repair sees setup and hold at once. The macros have one typical view, read into both.
if {[info exists ::env(FRC_CORNERS)]} {
    set corners $::env(FRC_CORNERS)
    define_corners {*}$corners
} else {
    set corners [list $corner]
}
foreach scene $corners {
    set tag [dict get {slow SS typical TT fast FF} $scene]
    set options {}
    if {[llength $corners] > 1} {
        set options [list -corner $scene]
    }
    foreach flavour {LVT RVT SLVT} {
        foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${flavour}_${tag}_nldm_*]] {
            read_liberty {*}$options $lib
        }
    }
    read_liberty {*}$options $kit/lib/fakeram7_256x256.lib
    read_liberty {*}$options $kit/lib/fakeram7_256x32.lib
}

if {[string match *.v $::env(FRC_INPUT)]} {
    read_verilog $::env(FRC_INPUT)
    link_design frc
}

# constraints
set ::env(FRC_CORNER) $corner
if {[info exists ::env(FRC_SDC)]} {
    read_sdc $::env(FRC_SDC)
} else {
    read_sdc constraints/frc.sdc
}

# parasitics
source $platform/setRC.tcl
# The technology LEF gives the cuts no resistance, so extraction would leave the vias out and
# read setup about 20 ps better than the layout has. The cuts take the platform's own figures,
# which it gives in kohm for its estimates. V9 has none and keeps V8's.
set rc_file [open $platform/setRC.tcl]
set cut_ohms 0.0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> cut kohms]} {
        set cut_ohms [expr {$kohms * 1000.0}]
        [[ord::get_db_tech] findLayer $cut] setResistance $cut_ohms
    }
}
close $rc_file
[[ord::get_db_tech] findLayer V9] setResistance $cut_ohms
# The platform leaves M8 and M9 without resistance, which stops power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The platform prices clock wire at 51 ohm/um, well above any layer the tree uses. Its
# estimates take M4 and M5 instead.
set_wire_rc -clock -layers {M4 M5}

# cell choice
# SDFHx4 is barred because its clock pin is 30% heavier than the smaller sizes and it drew
# twice the power of SDFHx2 on the workload, where setup repair had grown 5,360 flops to it.
# A load beyond SDFHx3 takes a buffer instead.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFHx4_* SDFL* DHL* DLL*}

# routing layers, once tracks exist
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
}

# The test controls are constants under case analysis in both modes, which hides their loads
# from repair and from the limit reports. Both lift it, so these nets get buffer trees of their
# own, and put back the mode's values afterwards.
proc test_case_analysis {} {
    if {$::env(FRC_MODE) eq "shift"} {
        set_case_analysis 1 [get_ports {scan_mode scan_en}]
    } else {
        set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
    }
}

proc repair_design_all {} {
    unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
    repair_design
    test_case_analysis
}

# Hold repair takes the kit's largest delay cell alone, so that one cell gives the delay of a
# chain of small buffers. The buffers are barred while it runs. A delay cell that lands on a
# long wire breaks the transition limit (200 ps in one trial), so the limits are repaired after.
proc repair_hold {margin} {
    global frc_max_transition
    set_dont_use [get_lib_cells {*/BUF* */HB1xp67_* */HB2xp67_* */HB3xp67_*}]
    unset_dont_use [get_lib_cells */HB4xp67_*]
    repair_timing -hold -hold_margin $margin
    unset_dont_use [get_lib_cells */BUF*]
    set_dont_use [get_lib_cells */HB*xp67_*]

    # A delay cell drives little, and repair can neither size it up nor help by buffering its
    # wire when its load pin alone is too much, as when repair had grown that load to a BUFx6f
    # 3 um away (64 ps). A small buffer takes such a load instead, until none is left.
    for {set round 0} {$round < 3} {incr round} {
        repair_design_all
        set isolated 0
        foreach cell [get_cells -quiet hold*] {
            if {![string match HB* [get_property $cell ref_name]]} continue
            set output [get_pins -of_objects $cell -filter "direction==output"]
            if {[get_property $output slew_max] <= 0.95 * $frc_max_transition} continue
            insert_buffer -net [get_full_name [get_nets -of_objects $output]] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name hold_buffer -net_name hold_buffer
            incr isolated
        }
        puts "repair_hold: $isolated delay cells given a buffer for their load"
        if {!$isolated} break
    }
}

proc electrical_violators {} {
    unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    test_case_analysis
    return $text
}

# A net left without loads loses its tie or buffer driver, and so on back up the chain.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

proc puts_to_file {text path} {
    set file [open $path w]
    puts $file $text
    close $file
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
