include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

# kit memories, with models of our own
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# one SDC serves both modes by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rc_slice.sdc"]

# Port budgets of the partition. Every port but the clock, scan_en and
# slice_id is registered inside, so a top path is one hop between two
# partitions' registers: 700 ps in leaves 300 inside, 800 out leaves 200.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched after global placement"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied to a constant in the top"

[power]
workload = "test=workload"
