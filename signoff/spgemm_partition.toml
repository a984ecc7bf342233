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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets from the top pins, synchronized in a two-flop wrapper per domain"
