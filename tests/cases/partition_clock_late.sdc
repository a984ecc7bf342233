# Read after the top's functional constraints: the wire from the top's clock
# buffer into u_part3's first clock buffer is annotated with 100 ps, so that
# copy's registers reach their mean arrival about 100 ps after the top's,
# beyond the tree's skew bound.
set late_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_part3/clk]] -filter "direction == output"]
set late_load [get_pins -of_objects [get_nets u_part3/clk] -filter "direction == input"]
set_assigned_delay -net -from $late_driver -to $late_load 100
