# CLOCKS
# clk runs the divider alone. Each shift clock is clk divided by eight, taken
# from Q0, Q2 and their complements, rising 2.5 ns apart. It is defined on
# the input of its clock gate, so that the gate's enable is timed against it,
# and passes the gate to the columns and the top's own registers.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set shift_edges {{1 9 17} {5 13 21} {9 17 25} {13 21 29}}
foreach phase {0 1 2 3} {
  create_generated_clock -name shift_clk$phase -source [get_ports clk] -edges [lindex $shift_edges $phase] \
    [get_pins "u_shift_gate$phase.*/CLK"]
}
create_generated_clock -name shift_clk_out -source [get_pins u_shift_gate0.*/GCLK] -divide_by 1 [get_ports shift_clk_out]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Shift mode: test_mode and scan_en high, so the top's registers and every
# column take their shift clock through the clock multiplexers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# RESETS
# Both resets reach the top's and the partitions' two-flop synchronizers raw.
# The bound keeps their wires short, and the synchronizer stands in for hold.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# In shift mode every register of the top is on shift_clk0, which also times
# the data ports.
set port_clock shift_clk0
set axi_input_delay 4000
set axi_output_delay 4000
source constraints/spgemm_top.ports.sdc

# SCAN PORTS
# The tester launches scan_in and samples scan_out on shift_clk_out, with 40 %
# of the shift period outside.
set_input_delay -clock shift_clk_out -max 4000 [get_ports {scan_in[*]}]
set_input_delay -clock shift_clk_out -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock shift_clk_out -max 4000 [get_ports {scan_out[*]}]
set_output_delay -clock shift_clk_out -min 0 [get_ports {scan_out[*]}]
