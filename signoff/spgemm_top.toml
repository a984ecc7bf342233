include = ["signoff/spgemm_top.limits.toml", "signoff/spgemm_top.bumps.toml"]
design = "designs/spgemm_top.json"
# The exceptions audit of shift mode, one timer session over the whole
# engine, had not ended after the 60 minutes that patience 3 gives (run r1),
# and the sdc, exceptions, clocks and constrained checks failed on it.
patience = 8

[vars]
partition = "build/spgemm_partition/views"
top = "build/spgemm_top"

[[mode]]
name = "func"
sdc = ["constraints/spgemm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spgemm_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spgemm_top.capture.sdc"]

[files]
synth = "$top/synth/synth.v"
def = "$top/final/final.def"
gds = "$top/final/final.gds"

[[macro]]
name = "spgemm_partition"
lef = "$partition/spgemm_partition.lef"
gds = "$partition/spgemm_partition.gds"
lib = { slow = "$partition/spgemm_partition_slow.lib", typical = "$partition/spgemm_partition_typical.lib", fast = "$partition/spgemm_partition_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Outside shift mode the scan ports carry no tester data and keep only
# 100 ps outside. shift_en is sampled by the divider on clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["shift_en"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

# Shift mode through the columns. The RTL has no scan path, so the run
# loads and unloads the configuration ring, which in shift mode passes every
# column on its own shift phase. On the final netlist the top's registers
# shift scan data instead, so the run stays out of the gate-level runs.
[[extra_bench]]
top = "spgemm_tb"
files = ["models/ICGx1_ASAP7_75t_R.v", "models/AO22x2_ASAP7_75t_R.v", "models/INVx2_ASAP7_75t_R.v",
  "tb/spgemm_ref_pkg.sv", "tb/spgemm_tb_pkg.sv", "tb/spgemm_axi_memory.sv", "tb/spgemm_ring_controller.sv",
  "tb/spgemm_tb.sv"]
plusargs = ["+test=shift"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are put in by the floorplan and placement scripts, and the partitions' scan inputs, tied low in the RTL, are joined to the chains; with scan_en low a partition reads none of them"

[[allow]]
what = "latch"
names = ["scan_entry_*", "scan_exit_*"]
reason = "lockup latches at every partition chain's entry and exit, on the launching shift phase"

[[allow]]
what = "constant_output"
names = ["axi_arid*", "axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_awid*", "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_wlast",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every transaction has ID 0 and one aligned 64-byte beat of an incrementing burst"

[[allow]]
what = "unread_input"
names = ["axi_rid*", "axi_rlast", "axi_bid*", "axi_rresp[0]", "axi_bresp[0]"]
reason = "with one ID and one-beat bursts the ID and last flag carry nothing, and both error responses set the same sticky bit, so only bit 1 of a response is read"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "each partition takes both raw resets into two-flop synchronizers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets from the pins, synchronized in a two-flop wrapper per domain at each level"

# Register access from the ring is a four-phase handshake: the request and
# its acknowledge each cross in a two-flop synchronizer, and the address,
# write data and read data are held stable while they are sampled. A core
# reset clears neither the acknowledge nor the read data.
[[crossing]]
scheme = "synchroniser"
from = ["u_station.ack", "u_station.request"]
reason = "handshake request and acknowledge between the ring and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_station.request_write", "u_station.request_wdata", "u_station.request_addr"]
to = ["u_station.core_write", "u_station.core_wdata", "u_station.core_addr"]
reason = "request fields held from the request until the acknowledge, sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_station.read_hold"]
to = ["u_station.response_data"]
reason = "read data held from the acknowledge until the next request, through a core reset too, sampled once the synchronized acknowledge is seen"

# Chain 3 of every partition ends on its ring_clk registers. The exit latch
# is read only by the next scan input, which matters in shift mode alone,
# where both partition clocks are the same shift clock.
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["u_part*.scan_out"]
to = ["scan_exit_*_u_part*"]
reason = "scan data from a partition's ring_clk registers into its exit lockup latch, read only by a scan input while scan_en is low"
