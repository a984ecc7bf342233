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

# Cells and macros only, over the die alone. Wires, the grid and the filler
# and tap cells would hide the floorplan.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/* false} \
    $::env(PICTURE_PNG)
exit
