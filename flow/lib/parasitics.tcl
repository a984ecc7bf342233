# SIGN-OFF EXTRACTION
# Writes the layout as DEF, extracts it in the open tool as sign-off does
# (flow/lib/extract.tcl) and reads the result for timing.
proc extract_as_signoff {def spef} {
  write_def $def
  set ::env(FLOW_EXTRACT_LEFS) $::lefs
  set ::env(FLOW_EXTRACT_DEF) $def
  set ::env(FLOW_EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -threads 1 -exit flow/lib/extract.tcl > [file rootname $spef].extract.log 2>@1
  read_spef $spef
}
