source flow/spgemm_partition/setup.tcl

read_db $::env(FLOW_PLACED)
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY POWER
# Every memory runs at its active power, as in the full-rate workload.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 }
  }
}

# SOURCES
# The top feeds the partition at its M6 supply pins alone, so each pin shape
# gets a source every 2.7 um along its length.
set supply 0.63
foreach {net volts} [list VDD $supply VSS 0.0] {
  set file $results/$net.sources.csv
  set channel [open $file w]
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + 1.35}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 2.7}]} {
          puts $channel [format "%.3f, %.3f, 0.2, %.3f" $x $y $volts]
        }
      }
    }
  }
  close $channel
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $results/$net.voltage.csv -error_file $results/$net.ir_errors.txt
}
report_power > $results/power.rpt
