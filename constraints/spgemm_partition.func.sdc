# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have only a typical view, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# MODE
# Functional mode: scan_en is held low by the tester.
set_case_analysis 0 [get_ports scan_en]

# CORE AND RING CROSSINGS
# The ring station passes requests to the core by a request and acknowledge
# handshake behind two-flop synchronizers, and the held request fields and the
# read data stay still while the other side samples them. A core reset clears
# neither the acknowledge nor the read data, so this holds across it too.
# Every path between the two domains is therefore bounded to one core period,
# and has no hold check.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
set_max_delay 1250 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers

# RESETS
# Both resets arrive raw from the top pins and enter two-flop synchronizers.
# The bound keeps their wires short, and the synchronizer stands in for hold.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

source constraints/spgemm_partition.ports.sdc
