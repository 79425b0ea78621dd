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

# The miss request's bits 71:69 are zero by the interface definition (Miss
# request), and the lookup drives them from its miss queue's constant fill.
[[allow]]
what = "constant_output"
names = ["miss_data[69]", "miss_data[70]", "miss_data[71]"]
reason = "bits 71:69 of a miss request are zero by the interface definition"

# Of a packet the lookup reads the kind (127:126) and the widest field set,
# an instance's 82:0; bits 125:83 are reserved and zero in every kind.
[[allow]]
what = "unread_input"
names = ["pkt_data[83]", "pkt_data[84]", "pkt_data[85]", "pkt_data[86]", "pkt_data[87]", "pkt_data[88]", "pkt_data[89]", "pkt_data[90]", "pkt_data[91]", "pkt_data[92]", "pkt_data[93]", "pkt_data[94]", "pkt_data[95]", "pkt_data[96]", "pkt_data[97]", "pkt_data[98]", "pkt_data[99]", "pkt_data[100]", "pkt_data[101]", "pkt_data[102]", "pkt_data[103]", "pkt_data[104]", "pkt_data[105]", "pkt_data[106]", "pkt_data[107]", "pkt_data[108]", "pkt_data[109]", "pkt_data[110]", "pkt_data[111]", "pkt_data[112]", "pkt_data[113]", "pkt_data[114]", "pkt_data[115]", "pkt_data[116]", "pkt_data[117]", "pkt_data[118]", "pkt_data[119]", "pkt_data[120]", "pkt_data[121]", "pkt_data[122]", "pkt_data[123]", "pkt_data[124]", "pkt_data[125]"]
reason = "bits 125:83 of a packet are reserved and zero in every kind (interface definition, Packets)"
