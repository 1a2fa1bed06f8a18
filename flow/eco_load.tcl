# Metal-only ECO: final database, DEF and netlist from the spliced DEF

set platform $::env(FRC_PLATFORM)
set results $::env(FRC_RESULTS)
set reports $::env(FRC_REPORTS)
file mkdir $results $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(FRC_INPUT)
set block [ord::get_db_block]

# dont_touch of the edited database
set listing [open $::env(FRC_ECO_DONT_TOUCH)]
set marked 0
foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line kind name
    if {$kind eq "inst"} {
        set object [$block findInst $name]
    } else {
        set object [$block findNet $name]
    }
    if {$object eq "NULL"} {
        error "eco_load: no $kind $name for dont_touch"
    }
    $object setDoNotTouch 1
    incr marked
}
close $listing
puts "eco_load: $marked cells and nets dont_touch again"

set faults [check_wiring -verbose]
puts "eco_load: $faults wiring faults"
detailed_route -check_only -output_drc $reports/18_eco_check.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $results/final.v
