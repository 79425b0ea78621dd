include = "signoff/mbalen_rc.limits.toml"
design = "design.json"

[files]
synth = "build/mbalen_rc/1_synth.v"
odb = "build/mbalen_rc/final.odb"
gds = "build/mbalen_rc/final.gds"

# hardened partitions
[[macro]]
name = "rc_lookup"
lef = "build/lookup/rc_lookup.lef"
gds = "build/lookup/final.gds"
lib = { slow = "build/lookup/rc_lookup_SS.lib", typical = "build/lookup/rc_lookup_TT.lib", fast = "build/lookup/rc_lookup_FF.lib" }

[[macro]]
name = "rc_slice"
lef = "build/slice/rc_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/rc_slice_SS.lib", typical = "build/slice/rc_slice_TT.lib", fast = "build/slice/rc_slice_FF.lib" }

# kit memories inside the partitions, with models of our own
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

# one SDC serves both modes by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/mbalen_rc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbalen_rc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains 4 to 6 of the top and the chains inside the partitions are stitched after global placement"

# clock-domain crossings of the input FIFO
[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_word*"]
reason = "FIFO words, selected on the read side only after the synchronized write pointer has passed them"

# The core reset level's crossing comes ahead of the FIFO's entry, which
# would take it too, since it ends in the FIFO's synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_stage2"]
reason = "core reset level into dec_clk through rc_sync, which closes the input FIFO's write side without waiting for the flush handshake"

# Synthesis merges the top bit of each Gray pointer with its binary count and
# names registers after any net they drive, so the launching registers are
# named by the FIFO alone. The structure of every such crossing is still
# checked.
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.*"]
gated_by = ["u_input_fifo.blocked*", "u_input_fifo.u_flush_sync.sync_stage2*"]
reason = "Gray write and read pointers of the input FIFO, the core ready level and the flush level into dec_clk, and the flush request and acknowledge into core_clk, each through rc_sync. Each pointer copy is held at 0 while the other side may clear its pointer (blocked on the read side, the synchronized flush on the write side)."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by rc_reset_sync on its own clock only. The other clock sees a reset only through rc_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains and have no bypass, so shift keeps the functional structure"

[power]
workload = "test=workload"

# bump points on every other M9 strap of each net, 40 um apart both ways, as
# printed by flow/power_sources.tcl (make power-sources)
sources.VDD = [["M9", 8.496, 20.000], ["M9", 8.496, 60.000], ["M9", 8.496, 100.000], ["M9", 8.496, 140.000], ["M9", 48.496, 20.000], ["M9", 48.496, 60.000], ["M9", 48.496, 100.000], ["M9", 48.496, 140.000], ["M9", 88.496, 20.000], ["M9", 88.496, 60.000], ["M9", 88.496, 100.000], ["M9", 88.496, 140.000], ["M9", 128.496, 20.000], ["M9", 128.496, 60.000], ["M9", 128.496, 100.000], ["M9", 128.496, 140.000], ["M9", 168.496, 20.000], ["M9", 168.496, 60.000], ["M9", 168.496, 100.000], ["M9", 168.496, 140.000], ["M9", 208.496, 20.000], ["M9", 208.496, 60.000], ["M9", 208.496, 100.000], ["M9", 208.496, 140.000], ["M9", 248.496, 20.000], ["M9", 248.496, 60.000], ["M9", 248.496, 100.000], ["M9", 248.496, 140.000], ["M9", 288.496, 20.000], ["M9", 288.496, 60.000], ["M9", 288.496, 100.000], ["M9", 288.496, 140.000], ["M9", 328.496, 20.000], ["M9", 328.496, 60.000], ["M9", 328.496, 100.000], ["M9", 328.496, 140.000], ["M9", 368.496, 20.000], ["M9", 368.496, 60.000], ["M9", 368.496, 100.000], ["M9", 368.496, 140.000], ["M9", 408.496, 20.000], ["M9", 408.496, 60.000], ["M9", 408.496, 100.000], ["M9", 408.496, 140.000], ["M9", 448.496, 20.000], ["M9", 448.496, 60.000], ["M9", 448.496, 100.000], ["M9", 448.496, 140.000], ["M9", 488.496, 20.000], ["M9", 488.496, 60.000], ["M9", 488.496, 100.000], ["M9", 488.496, 140.000], ["M9", 528.496, 20.000], ["M9", 528.496, 60.000], ["M9", 528.496, 100.000], ["M9", 528.496, 140.000], ["M9", 568.496, 20.000], ["M9", 568.496, 60.000], ["M9", 568.496, 100.000], ["M9", 568.496, 140.000], ["M9", 608.496, 20.000], ["M9", 608.496, 60.000], ["M9", 608.496, 100.000], ["M9", 608.496, 140.000], ["M9", 648.496, 20.000], ["M9", 648.496, 60.000], ["M9", 648.496, 100.000], ["M9", 648.496, 140.000], ["M9", 688.496, 20.000], ["M9", 688.496, 60.000], ["M9", 688.496, 100.000], ["M9", 688.496, 140.000]]
sources.VSS = [["M9", 5.296, 20.000], ["M9", 5.296, 60.000], ["M9", 5.296, 100.000], ["M9", 5.296, 140.000], ["M9", 45.296, 20.000], ["M9", 45.296, 60.000], ["M9", 45.296, 100.000], ["M9", 45.296, 140.000], ["M9", 85.296, 20.000], ["M9", 85.296, 60.000], ["M9", 85.296, 100.000], ["M9", 85.296, 140.000], ["M9", 125.296, 20.000], ["M9", 125.296, 60.000], ["M9", 125.296, 100.000], ["M9", 125.296, 140.000], ["M9", 165.296, 20.000], ["M9", 165.296, 60.000], ["M9", 165.296, 100.000], ["M9", 165.296, 140.000], ["M9", 205.296, 20.000], ["M9", 205.296, 60.000], ["M9", 205.296, 100.000], ["M9", 205.296, 140.000], ["M9", 245.296, 20.000], ["M9", 245.296, 60.000], ["M9", 245.296, 100.000], ["M9", 245.296, 140.000], ["M9", 285.296, 20.000], ["M9", 285.296, 60.000], ["M9", 285.296, 100.000], ["M9", 285.296, 140.000], ["M9", 325.296, 20.000], ["M9", 325.296, 60.000], ["M9", 325.296, 100.000], ["M9", 325.296, 140.000], ["M9", 365.296, 20.000], ["M9", 365.296, 60.000], ["M9", 365.296, 100.000], ["M9", 365.296, 140.000], ["M9", 405.296, 20.000], ["M9", 405.296, 60.000], ["M9", 405.296, 100.000], ["M9", 405.296, 140.000], ["M9", 445.296, 20.000], ["M9", 445.296, 60.000], ["M9", 445.296, 100.000], ["M9", 445.296, 140.000], ["M9", 485.296, 20.000], ["M9", 485.296, 60.000], ["M9", 485.296, 100.000], ["M9", 485.296, 140.000], ["M9", 525.296, 20.000], ["M9", 525.296, 60.000], ["M9", 525.296, 100.000], ["M9", 525.296, 140.000], ["M9", 565.296, 20.000], ["M9", 565.296, 60.000], ["M9", 565.296, 100.000], ["M9", 565.296, 140.000], ["M9", 605.296, 20.000], ["M9", 605.296, 60.000], ["M9", 605.296, 100.000], ["M9", 605.296, 140.000], ["M9", 645.296, 20.000], ["M9", 645.296, 60.000], ["M9", 645.296, 100.000], ["M9", 645.296, 140.000], ["M9", 685.296, 20.000], ["M9", 685.296, 60.000], ["M9", 685.296, 100.000], ["M9", 685.296, 140.000], ["M9", 725.296, 20.000], ["M9", 725.296, 60.000], ["M9", 725.296, 100.000], ["M9", 725.296, 140.000]]

[[coverage.exclude]]
module = "rc_drain"
text = ["if (last_seen) begin"]
reason = "the drain chain has no backpressure and the output buffer always has room for a credited beat, so the last beat of a tile-row enters the buffer a fixed number of cycles after the slice sends it, and last_seen is already high in the first cycle of the last state. The wait exists so that a longer chain cannot skip the base step."

# The miss request's bits 71:69 are zero by the interface definition (Miss
# request), and the top ties them.
[[allow]]
what = "constant_output"
names = ["miss_data[69]", "miss_data[70]", "miss_data[71]"]
reason = "bits 71:69 of a miss request are zero by the interface definition"
