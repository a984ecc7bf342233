# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Functional mode: the tester holds test_mode and scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CORE AND RING CROSSINGS
# The top's ring station passes requests to the core by a request and
# acknowledge handshake behind two-flop synchronizers, and the held request
# fields and the read data stay still while the other side samples them. A
# core reset clears neither the acknowledge nor the read data, so this holds
# across it too. Every path between the two domains is therefore bounded to
# one core period, and has no hold check.
# The partitions count as registers of both clocks, but their ring and link
# pins never cross domains at the top, so they stay out of these bounds.
set ring_registers [get_cells [all_registers -clock ring_clk] -filter {ref_name != spgemm_partition}]
set core_registers [get_cells [all_registers -clock clk] -filter {ref_name != spgemm_partition}]
set_max_delay 1250 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers

# RESETS
# Both resets reach the top's and the partitions' two-flop synchronizers raw.
# The bound keeps their wires short, and the synchronizer stands in for hold.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# SHIFT CLOCK GATES
# The divider's gate enable is low from reset on, because it only loads
# test_mode & scan_en & shift_en, and test_mode is held low here. The gates,
# the column multiplexers' shift inputs and shift_clk_out then stay low.
set_case_analysis 0 [get_pins {u_shift_gate*/ENA}]

set port_clock clk
set axi_input_delay 560
set axi_output_delay 600
source constraints/spgemm_top.ports.sdc

# SCAN PORTS
# Outside shift mode the scan ports carry no tester data, so they keep only
# 100 ps outside and each path has nearly the whole core period.
set_input_delay {*}[at_mean_arrival clk] -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]

# SCAN INTO AND OUT OF THE PARTITIONS
# Once the chains are stitched, a lockup latch stands at each end of every
# partition chain, and every latch is on clk. With scan_en low every scan
# flop takes its functional input, so the paths from the entry latches into
# the partitions' scan inputs, and from their scan outputs into the exit
# latches, carry nothing that a register keeps: within clk they are false.
# The scan inertness check (make check-scan-inert) proves this on the
# routed netlists of both levels. Chain 3 of every partition ends on its
# ring_clk registers, so the path into its exit latch crosses from ring_clk
# to clk: it is bounded to one core period, like the ring station's
# crossings, and has no hold check. Shift mode times all of these paths.
# The paths are named by the latches rather than through the partitions'
# pins: in a long session the timer found no path through those pins once
# other exceptions had been searched, and so did sign-off's audit of them.
# The entry latches drive nothing but the partitions' scan inputs, and the
# exit latches' data pins are driven by nothing but the scan outputs. In
# the flat engine the partitions' pins are hierarchical and end no path.
if {[llength [get_cells -quiet {scan_entry_* scan_exit_*}]]} {
  set_false_path -from [get_cells scan_entry_*] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to [get_pins scan_exit_*/D]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins scan_exit_*/D]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_pins scan_exit_*/D]
}
