# Outline, macro row, keep-out, taps and pins of the wide-macro derivative

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set arrangement $::env(FRC_W_ARRANGEMENT)
if {$arrangement ni {over south channel flip}} {
    error "floorplan: unknown macro arrangement $arrangement"
}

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
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Channels from the pins. A pin leaves its M4 edge and turns onto a vertical layer, which in
# the channel is M3, M5 or M7 at the routing share FRC_CHANNEL_USE of the tracks that the
# straps leave free. Over a macro only M5 and M7 are open (it blocks M1 to M4). With the "over"
# arrangement the strip of each data macro next to its pin edge, FRC_W_OVER um wide, counts
# too, and the channel takes the rest.
proc free_tracks {layers} {
    global dbu
    set shares [dict create M3 0.0 M5 [expr {2 * 0.12 / 5.4}] M7 [expr {2 * 0.544 / 21.6}]]
    set tracks 0.0
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set pitch [expr {double([$layer getPitch]) / $dbu}]
        set tracks [expr {$tracks + (1.0 - [dict get $shares $layer_name]) / $pitch}]
    }
    return $tracks
}
proc signal_pins {master_name} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}
set channel_use $::env(FRC_CHANNEL_USE)
set channel_tracks [free_tracks {M3 M5 M7}]
set over_tracks [free_tracks {M5 M7}]
set parity_in_row [expr {$arrangement ne "south"}]
set over [expr {$parity_in_row ? $::env(FRC_W_OVER) : 0.0}]
proc channel_for {master_name over} {
    global channel_use channel_tracks over_tracks site_width
    set pins [expr {2 * [signal_pins $master_name]}]
    set width [expr {($pins / $channel_use - 2 * $over * $over_tracks) / $channel_tracks}]
    return [expr {ceil(max($width, 1.0) / $site_width) * $site_width}]
}
set data_master fakeram7_256x256
set parity_master fakeram7_256x32
set data_channel [channel_for $data_master $over]
set parity_channel [channel_for $parity_master 0.0]
if {[info exists ::env(FRC_W_DATA_CHANNEL)]} {
    set data_channel $::env(FRC_W_DATA_CHANNEL)
}
puts [format "floorplan: %s, %d and %d signal pins a pair, %.1f free vertical tracks a um (%.1f over a macro), channels %.2f and %.2f um" \
    $arrangement [expr {2 * [signal_pins $data_master]}] [expr {2 * [signal_pins $parity_master]}] \
    $channel_tracks $over_tracks $data_channel $parity_channel]

# The data macros stand in one north row as two facing pairs, with the parity pairs between
# them, except that "south" puts the parity pairs in a south row under their data channels.
# "channel" stands the read registers in the data channels, and "flip" turns the data macros
# so that their read pins face the band.
set data_width 33.25
set data_height 84.0
set parity_width 8.36
set parity_height 42.0
set pair_gap 1.08
set keepout 25.0
set data_pair [expr {2 * $data_width + $data_channel}]
set parity_pair [expr {2 * $parity_width + $parity_channel}]
if {$parity_in_row} {
    set row_length [expr {2 * $data_pair + 2 * $parity_pair + 3 * $pair_gap}]
} else {
    set row_length [expr {2 * $data_pair + $pair_gap}]
}
set keepout_west [expr {$die_width - $keepout}]
set row_end [expr {$margin + $row_length}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.2f%%, die %.2f x %.2f um, %.1f um2" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "floorplan: north row %.2f um long, ends at %.2f um, keep-out from %.2f um" $row_length $row_end $keepout_west]
if {$row_end > $keepout_west} {
    error [format "floorplan: the north macro row ends at %.2f um, inside the keep-out from %.2f um" $row_end $keepout_west]
}
if {$data_height > 0.7 * $core_height} {
    error [format "floorplan: a data macro takes %.0f%% of the core height" [expr {100 * $data_height / $core_height}]]
}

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
    if {$master ni [list $data_master $parity_master]} continue
    set name [$inst getName]
    if {![regexp {bank[^.]*?(\d+)} $name -> bank]} {
        error "floorplan: no bank index in macro $name"
    }
    if {[dict exists $banks $bank $master]} {
        error "floorplan: two $master macros in bank $bank"
    }
    dict set banks $bank $master $name
}
foreach bank {0 1 2 3} {
    foreach master [list $data_master $parity_master] {
        if {![dict exists $banks $bank $master]} {
            error "floorplan: bank $bank has no $master"
        }
    }
}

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

# A pair faces its channel with its pin edges. R180 and MX put the control pins next to the
# band and the read data furthest from it; MY and R0 put the read data next to the band.
set channels {}
proc place_pair {left right width channel x y orient} {
    global channels
    place_on_track $left [list $x $y] [lindex $orient 0]
    place_on_track $right [list [expr {$x + $width + $channel}] $y] [lindex $orient 1]
    lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + ($width > 10 ? 84.0 : 42.0)}]]
    return [expr {$x + 2 * $width + $channel}]
}

set north_y [expr {$core_top - $data_height}]
set data_orient [expr {$arrangement eq "flip" ? {MY R0} : {R180 MX}}]
set x $core_left
set parity_x {}
foreach {west east} {0 1 2 3} {
    set x [place_pair [dict get $banks $west $data_master] [dict get $banks $east $data_master] \
        $data_width $data_channel $x $north_y $data_orient]
    lappend parity_x [expr {$x - $data_width - $data_channel / 2 - $parity_width - $parity_channel / 2}]
    set x [expr {$x + $pair_gap}]
    if {$parity_in_row && $west == 0} {
        foreach {first second} {0 1 2 3} {
            set x [place_pair [dict get $banks $first $parity_master] [dict get $banks $second $parity_master] \
                $parity_width $parity_channel $x [expr {$core_top - $parity_height}] {R180 MX}]
            set x [expr {$x + $pair_gap}]
        }
    }
}
if {!$parity_in_row} {
    foreach {west east} {0 1 2 3} left $parity_x {
        set left [expr {round(($left - $core_left) / $site_width) * $site_width + $core_left}]
        place_pair [dict get $banks $west $parity_master] [dict get $banks $east $parity_master] \
            $parity_width $parity_channel $left $core_bottom {MY R0}
    }
}
set band_bottom $core_bottom
set band_top $north_y
puts [format "floorplan: band %.2f um tall under the data row" [expr {$band_top - $band_bottom}]]

# keep-out for the process monitor
set keepout_box [list $keepout_west [expr {$die_height - $keepout}] $die_width $die_height]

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
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$arrangement eq "channel" && $y2 - $y1 > 50.0} {
        set y1 [expr {$y1 + 42.0}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# The read registers of each bank stand in the lower half of its data channel, so that the
# read nets from the far end of an R180 or MX macro are split between the macro and the band.
if {$arrangement eq "channel"} {
    foreach {west east} {0 1 2 3} channel [lrange $channels 0 1] {
        lassign $channel x1 y1 x2 y2
        set region [odb::dbRegion_create $block read_registers_$west$east]
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round(($y1 + 42.0) * $dbu)}]
        set group [odb::dbGroup_create $region read_registers_$west$east]
        set members 0
        foreach inst [$block getInsts] {
            if {[regexp "u_bank_\[$west$east\]\\.hold_word" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
        puts "floorplan: $members read registers of banks $west and $east in the channel"
        if {$members != 2 * 288} {
            error "floorplan: expected 576 read registers for banks $west and $east, found $members"
        }
    }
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
    -region left:[expr {$band_bottom + 4.5}]-[expr {$middle - 1.5}]
set_io_pin_constraint -pin_names [concat [bits s_axis_tdata 128 255] [bits s_axis_tuser 16 31] \
        [port_names {s_axis_tdest* s_axis_tvalid s_axis_tlast s_axis_credit_*}]] \
    -region left:[expr {$middle + 1.5}]-[expr {$band_top - $edge_gap}]
set_io_pin_constraint -pin_names [port_names {m_axis_* parity_error}] \
    -region right:[expr {$band_bottom + $edge_gap}]-[expr {$band_top - $edge_gap}]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en scan_mode}] \
    -region left:[expr {$core_bottom + $edge_gap}]-[expr {$core_bottom + 4.0}]
set_io_pin_constraint -pin_names [port_names {scan_out*}] \
    -region left:[expr {$core_top - 20}]-[expr {$core_top - $edge_gap}]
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
