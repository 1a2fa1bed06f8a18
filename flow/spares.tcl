# Spare cells for metal-only fixes, beside the counter and bucket registers and on a grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every group has the same cells, named spare_<group>_<slot>. The kit's scan flops have only QN,
# so an all-ones term over 16 register bits takes four OR4 on the QN outputs and a fifth OR4 (or
# the NOR4, for the other polarity) to join them. The group's own tie cell drives every input.
# The second flop takes the low and the super-low threshold in turn, so that a fix finds every
# flavour of the design's flops within two groups. NOR4 and OAI211 come in xp sizes only, which
# the flow keeps from repair but allows here.
set group_cells {
    or4a OR4x1_ASAP7_75t_R
    or4b OR4x1_ASAP7_75t_R
    or4c OR4x1_ASAP7_75t_R
    or4d OR4x1_ASAP7_75t_R
    or4e OR4x1_ASAP7_75t_R
    nor4 NOR4xp75_ASAP7_75t_R
    and4 AND4x1_ASAP7_75t_R
    aoi211 AOI211x1_ASAP7_75t_R
    oai211 OAI211xp5_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R
}
set second_flop_cells {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}
set term_slots {or4a or4b or4c or4d or4e nor4 and4}

# registers that a group must reach
set counters {frames_passed frames_buffered frames_decimated frames_skipped beats_dropped beats_merged parity_errors}
set register_pattern [format {^(u_csr\.g_context\[\d+\]\.(%s)|u_csr\.bad_beats|u_admission\.g_context\[\d+\]\.bucket)\[\d+\]} \
    [join $counters |]]
# An ECO can tap register bits up to 10 um from a group. Each register gets a group within 8 um
# of its centroid, so that later legalization leaves it in reach. A group is aimed at registers
# within 6 um, since its cells spread over the free sites around that point.
set register_reach 8.0
set aim_reach 6.0
set search_reach 5.0

set group_pitch_x 23.0
set group_pitch_y 14.0
set clearance 2.0

proc in_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}
proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# rows on one site grid
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set grid_left [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set grid_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set grid_right [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
set site_count [expr {($grid_right - $grid_left) / $site_width}]
set row_orients [dict create]
foreach row $rows {
    set box [$row getBBox]
    if {([$box xMin] - $grid_left) % $site_width != 0} {
        error "spares: row [$row getName] is off the site grid"
    }
    dict set row_orients [$box yMin] [$row getOrient]
}

# Each row is a string with one character a site, 0 where a spare can go. Macros and blockages
# are kept at a clearance.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set free [dict create]
dict for {y orient} $row_orients {
    dict set free $y [string repeat 1 $site_count]
}
proc mark {y left right value} {
    global free grid_left site_width site_count
    if {![dict exists $free $y]} return
    set first [expr {max(0, ($left - $grid_left) / $site_width)}]
    set last [expr {min($site_count, ($right - $grid_left + $site_width - 1) / $site_width) - 1}]
    if {$last < $first} return
    dict set free $y [string replace [dict get $free $y] $first $last [string repeat $value [expr {$last - $first + 1}]]]
}
proc mark_box {box value} {
    global row_height
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        mark $y [$box xMin] [$box xMax] $value
    }
}
foreach row $rows {
    mark_box [$row getBBox] 0
}
set margin [in_dbu $clearance]
foreach box $obstacles {
    set top [expr {[$box yMax] + $margin}]
    dict for {y line} $free {
        if {$y + $row_height > [$box yMin] - $margin && $y < $top} {
            mark $y [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] 1
        }
    }
}
set placeable $free
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        mark_box [$inst getBBox] 1
    }
}

# The free run of sites nearest to a point, whose cell centre is within the search reach.
proc nearest_run {width x y} {
    global free grid_left site_width row_height search_reach
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set run [string repeat 0 $sites]
    set reach [in_dbu $search_reach]
    set aim [expr {int(floor(($x - $width / 2.0 - $grid_left) / $site_width))}]
    set best {}
    dict for {row line} $free {
        set dy [expr {$row + $row_height / 2 - $y}]
        if {abs($dy) > $reach} continue
        set found [list [string first $run $line [expr {max(0, $aim)}]] [string last $run $line [expr {$aim + $sites - 1}]]]
        foreach site $found {
            if {$site < 0} continue
            set left [expr {$grid_left + $site * $site_width}]
            set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $left $row]
            }
        }
    }
    return $best
}

# One group around a point: term gates first, so that they sit nearest, then the rest. Returns
# the centre of its term gates, or nothing where the free sites around the point are too few.
set clock_net [[$block findBTerm clk] getNet]
set tie_nets {}
set group_count 0
set group_centres {}
proc place_group {prefix x y} {
    global block group_cells second_flop_cells term_slots clock_net tie_nets group_count group_centres row_orients
    set cells [concat $group_cells [list flop1 [lindex $second_flop_cells [expr {$group_count % 2}]]]]
    set spots {}
    foreach {slot master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set spot [nearest_run [$master getWidth] $x $y]
        if {$spot eq ""} {
            foreach {placed_slot left row} $spots {
                mark $row $left [expr {$left + [[[ord::get_db] findMaster [dict get $cells $placed_slot]] getWidth]}] 0
            }
            return {}
        }
        lassign $spot distance left row
        mark $row $left [expr {$left + [$master getWidth]}] 1
        lappend spots $slot $left $row
    }

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets ${prefix}_low
    set term_x 0.0
    set term_y 0.0
    foreach {slot left row} $spots {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cells $slot]] ${prefix}_$slot]
        $inst setOrient [dict get $row_orients $row]
        $inst setLocation $left $row
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                $iterm connect $tie_net
            }
        }
        if {$slot eq "tie"} {
            [$inst findITerm L] connect $tie_net
        }
        # The flops hold a constant, and sit on clk, so that the tree reaches them.
        if {[string match flop* $slot]} {
            [$inst findITerm CLK] connect $clock_net
        }
        if {$slot in $term_slots} {
            set box [$inst getBBox]
            set term_x [expr {$term_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set term_y [expr {$term_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    incr group_count
    lappend group_centres [list [expr {$term_x / [llength $term_slots]}] [expr {$term_y / [llength $term_slots]}]]
    return [list [expr {$term_x / [llength $term_slots]}] [expr {$term_y / [llength $term_slots]}]]
}

# register centres, one for each counter or bucket
set bits [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $register_pattern $name -> register]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend bits $register [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
foreach kind [concat $counters bad_beats bucket] {
    if {![llength [dict filter $bits key *.$kind]]} {
        error "spares: no $kind registers in the design"
    }
}
set targets [dict create]
dict for {register points} $bits {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    dict set targets $register [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc within {targets x y reach} {
    set inside {}
    dict for {register point} $targets {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= [in_dbu $reach]} {
            lappend inside $register
        }
    }
    return $inside
}

# Groups beside the registers, each at the mean of the most registers that one point can reach
# from an uncovered register, until every register has a group within reach.
set uncovered $targets
set near_groups {}
set unreached {}
while {[dict size $uncovered] > 0} {
    set best {}
    dict for {register point} $uncovered {
        lassign $point x y
        set inside [within $uncovered $x $y $aim_reach]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap name $inside {lindex [dict get $uncovered $name] 0}]] / [llength $inside]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap name $inside {lindex [dict get $uncovered $name] 1}]] / [llength $inside]}]
        set around [within $uncovered $mean_x $mean_y $aim_reach]
        if {[llength $around] >= [llength $inside]} {
            lassign [list $mean_x $mean_y $around] x y inside
        }
        if {$best eq "" || [llength $inside] > [llength [lindex $best 2]]} {
            set best [list $x $y $inside $register]
        }
    }
    lassign $best x y inside seed
    set centre [place_group spare_near[llength $near_groups] $x $y]
    set reached {}
    if {$centre ne ""} {
        lappend near_groups $centre
        set reached [within $uncovered {*}$centre $register_reach]
    }
    if {$seed ni $reached} {
        lappend unreached $seed
        lappend reached $seed
    }
    foreach register $reached {
        dict unset uncovered $register
    }
}

# The counters that saturate (PARITY_ERRORS and BAD_BEATS) each claim a group of their own, so
# that one change can give all of them their all-ones terms at once. A counter whose groups in
# reach are all claimed gets a new group.
set claimed {}
set before [llength $near_groups]
dict for {register point} [dict filter $targets key *.parity_errors *.bad_beats] {
    set choice {}
    set index 0
    foreach centre $near_groups {
        set distance [expr {hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1])}]
        if {$index ni $claimed && $distance <= [in_dbu $register_reach] && ($choice eq "" || $distance < [lindex $choice 1])} {
            set choice [list $index $distance]
        }
        incr index
    }
    if {$choice eq ""} {
        set centre [place_group spare_near[llength $near_groups] {*}$point]
        if {$centre eq ""} {
            lappend unreached $register
            continue
        }
        lappend near_groups $centre
        set choice [list [expr {[llength $near_groups] - 1}]]
    }
    lappend claimed [lindex $choice 0]
}
puts "spares: [llength $claimed] saturating counters claim a group each, [expr {[llength $near_groups] - $before}] of them new"

# The grid covers the rest of the band, at each point that lies clear of the macros, channels and
# keep-out and has no register group in its own tile.
set core [$block getCoreArea]
set columns [expr {int(([microns [$core xMax]] - [microns [$core xMin]]) / $group_pitch_x)}]
set grid_rows [expr {int(([microns [$core yMax]] - [microns [$core yMin]]) / $group_pitch_y)}]
set grid_groups 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + [in_dbu [expr {($column + 0.5) * $group_pitch_x}]]}]
        set y [expr {[$core yMin] + [in_dbu [expr {($row + 0.5) * $group_pitch_y}]]}]
        set row_y [expr {$grid_bottom + ($y - $grid_bottom) / $row_height * $row_height}]
        if {![dict exists $placeable $row_y] || $x < $grid_left} continue
        if {[string index [dict get $placeable $row_y] [expr {($x - $grid_left) / $site_width}]] ne "0"} continue
        set taken 0
        foreach centre $near_groups {
            if {abs([lindex $centre 0] - $x) <= [in_dbu $group_pitch_x] / 2 && abs([lindex $centre 1] - $y) <= [in_dbu $group_pitch_y] / 2} {
                set taken 1
            }
        }
        if {$taken} continue
        if {[place_group spare_${column}_$row $x $y] ne ""} {
            incr grid_groups
        }
    }
}

# Repair would size, swap or remove them and split the ties, so everything is held. The clock
# tree stage lifts the mark from the flops while it builds, since the tree builder stops on a
# held sink.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets $tie_nets]

set counts [dict create]
set area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict incr counts [[$inst getMaster] getName]
        set area [expr {$area + [[$inst getMaster] getArea]}]
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "spares: %d cells, %.1f um2 (by master %s) in %d groups, %d beside registers and %d on the grid" $total \
    [expr {$area / double($dbu) / $dbu}] [join [lmap {master count} [lsort -stride 2 $counts] {set count "$master $count"}] {, }] \
    $group_count [llength $near_groups] $grid_groups]
set farthest 0.0
dict for {register point} $targets {
    set nearest [tcl::mathfunc::min 1e30 {*}[lmap centre $group_centres {
        expr {hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1])}
    }]]
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d registers, each within %.1f um of a group" [dict size $targets] [microns $farthest]]
if {[llength $unreached]} {
    puts "spares: no free sites for a group within reach of [join [lsort -unique $unreached] {, }]"
}
