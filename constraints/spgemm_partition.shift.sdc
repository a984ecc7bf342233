# CLOCKS
# In shift mode the top drives clk and ring_clk with the same shift phase, so
# the two are one clock here and the crossings are timed in full.
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode: scan_en is held high by the tester.
set_case_analysis 1 [get_ports scan_en]

# RESETS
# Both resets arrive raw from the top pins and enter two-flop synchronizers.
# The bound keeps their wires short, and the synchronizer stands in for hold.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

source constraints/spgemm_partition.ports.sdc

# SKEW BETWEEN THE CLOCK PINS
# At the top, clk and ring_clk reach a partition from two multiplexers of
# their own, and in flat timing of run t16 ring_clk came to the partition
# pins up to 230 ps after clk at SS. Every chain passes from the core
# registers to the ring registers at most once, so the scan inputs of the
# ring registers that core registers drive get 300 ps more hold margin.
# They exist only once the chains are stitched.
set ring_scan_inputs [get_pins -quiet -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SI"]
if {[llength $ring_scan_inputs]} {
  set_min_delay 300 -from [get_clocks clk] -to $ring_scan_inputs
}
