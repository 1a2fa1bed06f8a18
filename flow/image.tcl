# Picture of a stage's DEF, drawn by OpenROAD from the LEF views

set platform $::env(FRC_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FRC_IMAGE_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FRC_IMAGE_DEF)

save_image -width $::env(FRC_IMAGE_WIDTH) $::env(FRC_IMAGE_PNG)
