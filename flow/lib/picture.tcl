# Layout picture of a placed or routed level, for the README.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only; wires and the grid would hide the floorplan.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    -display_option {Nets/* false} \
    $::env(PICTURE_PNG)
exit
