source flow/spgemm_top/corners.tcl
source flow/lib/route.tcl

read_db $::env(FLOW_GROUTE)
read_modes
define_scenes
propagate_clocks
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_guides $::env(FLOW_GUIDES)
estimate_parasitics -global_routing

# DETAILED ROUTE
# Setup may miss by 5% of the period. On tops in this kit, setup came out 20
# to 45 ps better after detailed routing than at global route, and the last
# paths are for an ECO on the routed database.
route_in_detail 62.5

# CLOCK BALANCE ON EXTRACTED WIRES
source flow/spgemm_top/balance_routed.tcl

write_db $results/route.odb
write_def $results/route.def
