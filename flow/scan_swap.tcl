# Scan flops in place of the plain ones

source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The first stage of each synchronizer stays a plain flop, so that no scan path or mux sits in
# front of a metastable node. The reset synchronizers have asynchronous sets and no scan twin.
set first_stage {\.stage1(\\?\[\d+\\?\])?\$}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    set name [$inst getName]
    if {[regexp $first_stage $name]} {
        lappend kept $name
        continue
    }

    # SDFH has more pins than DFFHQN, so the instance is made anew under the same name.
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour for $name"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $reports/4_scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"

save_stage 4_scan_swap
