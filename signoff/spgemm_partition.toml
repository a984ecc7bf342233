include = "signoff/spgemm_partition.limits.toml"
design = "designs/spgemm_partition.json"

[[mode]]
name = "func"
sdc = ["constraints/spgemm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spgemm_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spgemm_partition.capture.sdc"]

[files]
synth = "build/spgemm_partition/synth/synth.v"
def = "build/spgemm_partition/final/final.def"
gds = "build/spgemm_partition/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in by the floorplan and placement scripts"

# Link budgets: of the 1.25 ns core period, 0.70 ns go to the top's register,
# wire and the clock skew between the levels, and the partition keeps the rest
# for its own path between pin and register at the pin edge.
[[timing.port]]
name = ["dn_*", "up_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

# The scan ports keep the share that the top gives its own in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["dn_side[3]", "dn_side[7]"]
reason = "the lane bit is always 0 with one lane, and bit 7 is reserved and sent as 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets from the top pins, synchronized in a two-flop wrapper per domain"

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

[[crossing]]
scheme = "other"
from = ["u_station.*"]
to = ["scan_out"]
reason = "a ring station flop that ends a scan chain; scan_out carries test data only in shift mode, where both clocks are one phase"
