# Outline, macro rows, keep-out, taps and pins

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(FRC_UTILIZATION) / 100.0}]
set aspect 1.6
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin 1.08

# The die has the aspect ratio and the core sits inside it by the margin, so the die height h
# solves (aspect h - 2 margin) (h - 2 margin) = core_target.
set edge [expr {2 * $margin}]
set linear [expr {($aspect + 1) * $edge}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * ($edge * $edge - $core_target))) / (2 * $aspect)}]
set core_height [expr {round(($die_height - $edge) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * ($core_height + $edge) - $edge) / $site_width) * $site_width}]

# Channel between the pin edges of a pair. The macros block M1 to M4 only, so a pin leaves on
# M4 into the channel and turns onto a vertical layer there. We size the channel so that the
# vertical tracks on M3, M5 and M7 that the straps leave free take the pair's signal pins at
# the routing share FRC_CHANNEL_USE.
set data_master [[ord::get_db] findMaster fakeram_256x64]
set pair_pins 0
foreach mterm [$data_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pair_pins 2
    }
}
set strap_share {M3 0.0 M5 [expr {2 * 0.12 / 5.4}] M7 [expr {2 * 0.544 / 21.6}]}
set tracks_per_um 0.0
foreach {layer_name share} [subst $strap_share] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [expr {double([$layer getPitch]) / $dbu}]
    set tracks_per_um [expr {$tracks_per_um + (1.0 - $share) / $pitch}]
}
set channel_use $::env(FRC_CHANNEL_USE)
set channel [expr {ceil($pair_pins / ($channel_use * $tracks_per_um) / $site_width) * $site_width}]
puts [format "floorplan: %d signal pins a pair, %.1f free vertical tracks a um, channel %.2f um" \
    $pair_pins $tracks_per_um $channel]

# A macro row is four big pairs and the parity pair, and it must end west of the keep-out.
set macro_height 42.0
set data_width 16.72
set parity_width 8.36
set pair_gap 1.08
set keepout 25.0
set row_length [expr {4 * (2 * $data_width + $channel) + 2 * $parity_width + $channel + 4 * $pair_gap}]
set least_width [expr {$row_length + $keepout - $margin + 1.0}]
if {$core_width < $least_width} {
    error [format "floorplan: the macro rows need a core %.2f um wide, more than the %.2f um of the utilization target" \
        $least_width $core_width]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.2f%%, die %.2f x %.2f um, %.1f um2" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by bank
set banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_256x32}} continue
    set name [$inst getName]
    if {![regexp {bank[^.]*?(\d+)} $name -> bank]} {
        error "floorplan: no bank index in macro $name"
    }
    if {$master eq "fakeram7_256x32"} {
        dict set banks $bank parity $name
    } else {
        if {![regexp {g_data\\?\[(\d+)\\?\]} $name -> slice]} {
            error "floorplan: no slice index in macro $name"
        }
        dict set banks $bank data $slice $name
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    error "floorplan: expected banks 0 to 3, found [dict keys $banks]"
}

# macro rows
set north_y [expr {$core_top - $macro_height}]
set south_y $core_bottom

# place_macro moves pins onto the M4 tracks, which can push a macro past the core edge by a
# fraction of a pitch. Step it back into the core one track at a time.
proc place_on_track {name location orient} {
    global block
    set core [$block getCoreArea]
    set inst [$block findInst $name]
    lassign $location x y
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - 0.048}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + 0.048}]
        } else {
            return
        }
    }
    error "floorplan: $name does not fit the core on track"
}

# Each pair faces a shared channel with its pin edges. The north row is flipped about the x axis,
# so address, enable and clock pins sit next to the centre band in both rows.
proc place_pair {left right width x y row} {
    global channel
    if {$row eq "north"} {
        set orient {R180 MX}
    } else {
        set orient {MY R0}
    }
    place_on_track $left [list $x $y] [lindex $orient 0]
    place_on_track $right [list [expr {$x + $width + $channel}] $y] [lindex $orient 1]
    return [expr {$x + 2 * $width + $channel}]
}

set row_end 0
foreach {row y west east} [list north $north_y 0 1 south $south_y 2 3] {
    set x $core_left
    foreach {first second} {0 1 2 3} {
        set x [place_pair [dict get $banks $west data $first] [dict get $banks $west data $second] $data_width $x $y $row]
        set x [expr {$x + $pair_gap}]
    }
    set x [place_pair [dict get $banks $west parity] [dict get $banks $east parity] $parity_width $x $y $row]
    set x [expr {$x + $pair_gap}]
    foreach {first second} {0 1 2 3} {
        set x [place_pair [dict get $banks $east data $first] [dict get $banks $east data $second] $data_width $x $y $row]
        set x [expr {$x + $pair_gap}]
    }
    set row_end [expr {max($row_end, $x - $pair_gap)}]
}

# keep-out for the process monitor
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
if {$row_end > [lindex $keepout_box 0]} {
    error [format "floorplan: the north macro row ends at %.2f um, inside the keep-out from %.2f um" $row_end [lindex $keepout_box 0]]
}
set band_bottom [expr {$south_y + $macro_height}]
set band_top $north_y
if {$band_top - $band_bottom < 30.0} {
    error [format "floorplan: centre band of %.2f um is too short" [expr {$band_top - $band_bottom}]]
}
puts [format "floorplan: macro rows %.2f um long, centre band %.2f um" [expr {$row_end - $core_left}] [expr {$band_top - $band_bottom}]]

# Rows under the keep-out are cut back to its west edge before taps go in.
set keepout_left [expr {int(floor(([lindex $keepout_box 0] - $core_left) / $site_width)) * $site_width + $core_left}]
set keepout_bottom_dbu [expr {round([lindex $keepout_box 1] * $dbu)}]
set sites [expr {round(($keepout_left - $core_left) / $site_width)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom_dbu} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4} {
    create_obstruction -region $keepout_box -layer $layer
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 2.0

# Soft blockages keep the global placer out of the macro channels, while repair can still put
# hold buffers there next to the pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} continue
    set box [$inst getBBox]
    set x2 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {$x2 - $channel}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# pins
set middle [expr {($band_bottom + $band_top) / 2}]
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
proc bits {bus from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "${bus}\[$bit\]"
    }
    return $names
}
set edge_gap 0.5
set_io_pin_constraint -pin_names [port_names {clk rst_n ref_clk ref_rst_n}] \
    -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names [concat [bits s_axis_tdata 0 127] [bits s_axis_tuser 0 15]] \
    -region left:[expr {$band_bottom + $edge_gap}]-[expr {$middle - 1.5}]
set_io_pin_constraint -pin_names [concat [bits s_axis_tdata 128 255] [bits s_axis_tuser 16 31] \
        [port_names {s_axis_tdest* s_axis_tvalid s_axis_tlast s_axis_credit_*}]] \
    -region left:[expr {$middle + 1.5}]-[expr {$band_top - $edge_gap}]
set_io_pin_constraint -pin_names [port_names {m_axis_* parity_error}] \
    -region right:[expr {$band_bottom + $edge_gap}]-[expr {$band_top - $edge_gap}]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en scan_mode}] \
    -region left:[expr {$core_bottom + $edge_gap}]-[expr {$core_bottom + 20}]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
    -region left:[expr {$core_top - 20}]-[expr {$core_top - $edge_gap}]
# Stream pins sit on every third M4 track. The upper half of the west band takes 155 of them
# in about 22 um, inside the 28 um that the band leaves it.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# The time base's ref_clk registers stand together beside the clock mux at the west pins. In
# shift mode clk reaches them through the mux, and the block's placement of run 41 spread them over
# 200 um, so their tree arrived 60 ps after every other sink of clk. A short tree lets the clock tree
# step feed the mux from a branch that lands them at the registers' mean.
set region [odb::dbRegion_create $block time_base_ref]
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($middle - 6.0) * $dbu)}] \
    [expr {round(($core_left + 12.0) * $dbu)}] [expr {round(($middle + 6.0) * $dbu)}]
set group [odb::dbGroup_create $region time_base_ref]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_timebase\.(count|gray)\\?\[} $name]
            || [string match u_timebase.u_ref_reset_sync.* $name]
            || [string match u_timebase.u_ref_clock_mux.* $name]} {
        $group addInst $inst
        incr members
    }
}
set registers [llength [lmap inst [$group getInsts] {
    expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
}]]
puts "floorplan: $members time base cells beside the clock mux, $registers of them registers"
if {$registers != 18} {
    error "floorplan: expected the 18 ref_clk registers of the time base, found $registers"
}

save_stage 2_floorplan
