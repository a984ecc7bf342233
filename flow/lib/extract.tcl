# The routed layout is extracted as sign-off extracts it: the kit's
# pattern rules, first model, and the cut resistances of the platform's RC
# settings in ohms. The layout tool's own extraction read 8.7% more wire
# capacitance on the routed partition of run p8 (33.0 pF against 30.4 pF),
# and takes no cut resistance.
foreach lef $::env(FLOW_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

# CUT RESISTANCE
# The RC settings give V1 to V8 in kilo-ohms. V9 has no entry there and
# takes V8's value, as the two cuts between the top layers are alike.
set tech [ord::get_db_tech]
set cuts [dict create V0 0.0]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> cut kilo_ohms]} {
    dict set cuts $cut [expr {$kilo_ohms * 1000.0}]
  }
}
close $settings
if {[dict size $cuts] != 9} {
  error "expected cut resistances of V1 to V8 in setRC.tcl, found [dict keys $cuts]"
}
dict set cuts V9 [dict get $cuts V8]
dict for {cut ohms} $cuts {
  [$tech findLayer $cut] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
