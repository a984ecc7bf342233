# Rounds of setup, hold, slew and load repair on extracted wires, each
# routed again in detail and kept only where it gained, by the layout
# tool's own command. The slew margin covers the step to sign-off's
# extraction.
proc repair_routed {hold_margin} {
  repair_routed_timing -rounds 3 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args [list -slew_margin 10 -cap_margin 10 {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)] \
    -route_args [list -droute_end_iter 64]
}
