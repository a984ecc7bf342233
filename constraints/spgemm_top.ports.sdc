# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI PORTS
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival $port_clock] -max $axi_input_delay $axi_inputs
set_input_delay {*}[at_mean_arrival $port_clock] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival $port_clock] -max $axi_output_delay $axi_outputs
set_output_delay {*}[at_mean_arrival $port_clock] -min 0 $axi_outputs

# RING PORTS
set ring_clock [expr {$port_clock eq "clk" ? "ring_clk" : $port_clock}]
set_input_delay {*}[at_mean_arrival $ring_clock] -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}[at_mean_arrival $ring_clock] -min 0 [get_ports {ring_in_*}]
set_output_delay {*}[at_mean_arrival $ring_clock] -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}[at_mean_arrival $ring_clock] -min 0 [get_ports {ring_out_*}]

# TEST PORTS
# shift_en is sampled by the divider on clk, once per shift cycle.
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports shift_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports shift_en]
