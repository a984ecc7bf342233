# The ring clock left undefined, so the ring stations' registers have no clock
delete_clock [get_clocks ring_clk]
