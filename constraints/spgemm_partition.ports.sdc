# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# LINK PORTS
# Both ends of a link are registered. Of the core period, the top's register,
# wire and the clock skew between the levels take 56 %, and the partition keeps
# the rest for its own path between pin and register.
set link_inputs [get_ports {dn_valid dn_data[*] dn_side[*] up_credit[*]}]
set link_outputs [get_ports {dn_credit[*] up_valid up_data[*] up_side[*]}]
set link_delay [expr {0.56 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $link_delay $link_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk] -max $link_delay $link_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $link_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# SCAN PORTS
# The chains run on the partition's own clock pin, which carries its shift
# phase in shift mode.
set scan_delay [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
