# Read after the top's functional constraints: a clock defined at u_part3's
# clock multiplexer reaches only that copy's registers, so a port delay
# counted from its mean arrival has no top register to take as reference.
create_generated_clock -name part3_clk -source [get_ports clk] -divide_by 1 [get_pins u_clk_mux_part3.u_mux/Y]
set_output_delay {*}[at_mean_arrival part3_clk] -max 100 -add_delay [get_ports {scan_out[0]}]
