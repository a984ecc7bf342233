set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY, CELLS AND THE PARTITION
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $::env(FLOW_PARTITION_LEF)
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# Weak cells, scan flops and latches are placed only by the scan script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

set design spgemm_top
set signal_layers M2-M7
set results $::env(FLOW_RESULTS)
