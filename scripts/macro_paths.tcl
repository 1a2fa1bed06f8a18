# Worst setup path of the block, from the macros' read outputs and into the macros' pins

set ::clock_tree_built 1
source flow/setup.tcl
if {[info exists ::env(FRC_SPEF)]} {
    read_spef $::env(FRC_SPEF)
} else {
    error "macro_paths: FRC_SPEF (the layout's extracted parasitics) is not set"
}

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 20} {
    error "macro_paths: [llength $macros] macros found, 20 expected"
}
puts "macro_paths: [llength $macros] macros, clk [get_property [get_clocks clk] period] ps"

set inputs [get_pins -of_objects $macros -filter "direction == input"]
foreach {label options} [list block {} read [list -from $macros] write [list -to $inputs]] {
    set path ""
    foreach candidate [find_timing_paths -path_delay max {*}$options -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    if {$path eq ""} {
        error "macro_paths: no $label path"
    }
    puts [format "macro_paths: %-5s %7.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
