set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# Weak cells, scan flops and latches are placed only by the scan script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

set design spgemm_partition
set signal_layers M2-M6
set results $::env(FLOW_RESULTS)
