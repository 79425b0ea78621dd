include = "signoff/lookup.limits.toml"
design = "designs/lookup.json"

[files]
synth = "build/lookup/1_synth.v"
odb = "build/lookup/final.odb"
gds = "build/lookup/final.gds"

# kit memory, with a model of our own
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

# one SDC serves both modes by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rc_lookup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rc_lookup.sdc"]

# Port budgets of the partition. Every port but the clock and scan_en is
# registered inside, so a top path is one hop between two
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

[power]
workload = "test=workload"
