# A bound on an input that the top does not have
set_max_delay 1250 -from [get_ports axi_rlast_missing]
