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
reason = "Gray write and read pointers of the input FIFO, the core ready level and the flush level into dec_clk, and the flush acknowledge into core_clk, each through rc_sync. Each pointer copy is held at 0 while the other side may clear its pointer (blocked on the read side, the synchronized flush on the write side)."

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

# feed points: each bump of 16 um at a pitch of 40 um per net (VDD at
# 20 + 40i, 20 + 40j um, VSS 20 um off both ways) feeds the M9 straps of its
# net under it every 4 um, as printed by flow/power_sources.tcl (make
# power-sources)
sources.VDD = [
  ["M9", 17.296, 14.000],
  ["M9", 17.296, 18.000],
  ["M9", 17.296, 22.000],
  ["M9", 17.296, 26.000],
  ["M9", 23.296, 14.000],
  ["M9", 23.296, 18.000],
  ["M9", 23.296, 22.000],
  ["M9", 23.296, 26.000],
  ["M9", 17.296, 54.000],
  ["M9", 17.296, 58.000],
  ["M9", 17.296, 62.000],
  ["M9", 17.296, 66.000],
  ["M9", 23.296, 54.000],
  ["M9", 23.296, 58.000],
  ["M9", 23.296, 62.000],
  ["M9", 23.296, 66.000],
  ["M9", 17.296, 94.000],
  ["M9", 17.296, 98.000],
  ["M9", 17.296, 102.000],
  ["M9", 17.296, 106.000],
  ["M9", 23.296, 94.000],
  ["M9", 23.296, 98.000],
  ["M9", 23.296, 102.000],
  ["M9", 23.296, 106.000],
  ["M9", 17.296, 134.000],
  ["M9", 17.296, 138.000],
  ["M9", 17.296, 142.000],
  ["M9", 17.296, 146.000],
  ["M9", 23.296, 134.000],
  ["M9", 23.296, 138.000],
  ["M9", 23.296, 142.000],
  ["M9", 23.296, 146.000],
  ["M9", 53.296, 14.000],
  ["M9", 53.296, 18.000],
  ["M9", 53.296, 22.000],
  ["M9", 53.296, 26.000],
  ["M9", 59.296, 14.000],
  ["M9", 59.296, 18.000],
  ["M9", 59.296, 22.000],
  ["M9", 59.296, 26.000],
  ["M9", 65.296, 14.000],
  ["M9", 65.296, 18.000],
  ["M9", 65.296, 22.000],
  ["M9", 65.296, 26.000],
  ["M9", 53.296, 54.000],
  ["M9", 53.296, 58.000],
  ["M9", 53.296, 62.000],
  ["M9", 53.296, 66.000],
  ["M9", 59.296, 54.000],
  ["M9", 59.296, 58.000],
  ["M9", 59.296, 62.000],
  ["M9", 59.296, 66.000],
  ["M9", 65.296, 54.000],
  ["M9", 65.296, 58.000],
  ["M9", 65.296, 62.000],
  ["M9", 65.296, 66.000],
  ["M9", 53.296, 94.000],
  ["M9", 53.296, 98.000],
  ["M9", 53.296, 102.000],
  ["M9", 53.296, 106.000],
  ["M9", 59.296, 94.000],
  ["M9", 59.296, 98.000],
  ["M9", 59.296, 102.000],
  ["M9", 59.296, 106.000],
  ["M9", 65.296, 94.000],
  ["M9", 65.296, 98.000],
  ["M9", 65.296, 102.000],
  ["M9", 65.296, 106.000],
  ["M9", 53.296, 134.000],
  ["M9", 53.296, 138.000],
  ["M9", 53.296, 142.000],
  ["M9", 53.296, 146.000],
  ["M9", 59.296, 134.000],
  ["M9", 59.296, 138.000],
  ["M9", 59.296, 142.000],
  ["M9", 59.296, 146.000],
  ["M9", 65.296, 134.000],
  ["M9", 65.296, 138.000],
  ["M9", 65.296, 142.000],
  ["M9", 65.296, 146.000],
  ["M9", 95.296, 14.000],
  ["M9", 95.296, 18.000],
  ["M9", 95.296, 22.000],
  ["M9", 95.296, 26.000],
  ["M9", 101.296, 14.000],
  ["M9", 101.296, 18.000],
  ["M9", 101.296, 22.000],
  ["M9", 101.296, 26.000],
  ["M9", 107.296, 14.000],
  ["M9", 107.296, 18.000],
  ["M9", 107.296, 22.000],
  ["M9", 107.296, 26.000],
  ["M9", 95.296, 54.000],
  ["M9", 95.296, 58.000],
  ["M9", 95.296, 62.000],
  ["M9", 95.296, 66.000],
  ["M9", 101.296, 54.000],
  ["M9", 101.296, 58.000],
  ["M9", 101.296, 62.000],
  ["M9", 101.296, 66.000],
  ["M9", 107.296, 54.000],
  ["M9", 107.296, 58.000],
  ["M9", 107.296, 62.000],
  ["M9", 107.296, 66.000],
  ["M9", 95.296, 94.000],
  ["M9", 95.296, 98.000],
  ["M9", 95.296, 102.000],
  ["M9", 95.296, 106.000],
  ["M9", 101.296, 94.000],
  ["M9", 101.296, 98.000],
  ["M9", 101.296, 102.000],
  ["M9", 101.296, 106.000],
  ["M9", 107.296, 94.000],
  ["M9", 107.296, 98.000],
  ["M9", 107.296, 102.000],
  ["M9", 107.296, 106.000],
  ["M9", 95.296, 134.000],
  ["M9", 95.296, 138.000],
  ["M9", 95.296, 142.000],
  ["M9", 95.296, 146.000],
  ["M9", 101.296, 134.000],
  ["M9", 101.296, 138.000],
  ["M9", 101.296, 142.000],
  ["M9", 101.296, 146.000],
  ["M9", 107.296, 134.000],
  ["M9", 107.296, 138.000],
  ["M9", 107.296, 142.000],
  ["M9", 107.296, 146.000],
  ["M9", 137.296, 14.000],
  ["M9", 137.296, 18.000],
  ["M9", 137.296, 22.000],
  ["M9", 137.296, 26.000],
  ["M9", 143.296, 14.000],
  ["M9", 143.296, 18.000],
  ["M9", 143.296, 22.000],
  ["M9", 143.296, 26.000],
  ["M9", 137.296, 54.000],
  ["M9", 137.296, 58.000],
  ["M9", 137.296, 62.000],
  ["M9", 137.296, 66.000],
  ["M9", 143.296, 54.000],
  ["M9", 143.296, 58.000],
  ["M9", 143.296, 62.000],
  ["M9", 143.296, 66.000],
  ["M9", 137.296, 94.000],
  ["M9", 137.296, 98.000],
  ["M9", 137.296, 102.000],
  ["M9", 137.296, 106.000],
  ["M9", 143.296, 94.000],
  ["M9", 143.296, 98.000],
  ["M9", 143.296, 102.000],
  ["M9", 143.296, 106.000],
  ["M9", 137.296, 134.000],
  ["M9", 137.296, 138.000],
  ["M9", 137.296, 142.000],
  ["M9", 137.296, 146.000],
  ["M9", 143.296, 134.000],
  ["M9", 143.296, 138.000],
  ["M9", 143.296, 142.000],
  ["M9", 143.296, 146.000],
  ["M9", 173.296, 14.000],
  ["M9", 173.296, 18.000],
  ["M9", 173.296, 22.000],
  ["M9", 173.296, 26.000],
  ["M9", 179.296, 14.000],
  ["M9", 179.296, 18.000],
  ["M9", 179.296, 22.000],
  ["M9", 179.296, 26.000],
  ["M9", 185.296, 14.000],
  ["M9", 185.296, 18.000],
  ["M9", 185.296, 22.000],
  ["M9", 185.296, 26.000],
  ["M9", 173.296, 54.000],
  ["M9", 173.296, 58.000],
  ["M9", 173.296, 62.000],
  ["M9", 173.296, 66.000],
  ["M9", 179.296, 54.000],
  ["M9", 179.296, 58.000],
  ["M9", 179.296, 62.000],
  ["M9", 179.296, 66.000],
  ["M9", 185.296, 54.000],
  ["M9", 185.296, 58.000],
  ["M9", 185.296, 62.000],
  ["M9", 185.296, 66.000],
  ["M9", 173.296, 94.000],
  ["M9", 173.296, 98.000],
  ["M9", 173.296, 102.000],
  ["M9", 173.296, 106.000],
  ["M9", 179.296, 94.000],
  ["M9", 179.296, 98.000],
  ["M9", 179.296, 102.000],
  ["M9", 179.296, 106.000],
  ["M9", 185.296, 94.000],
  ["M9", 185.296, 98.000],
  ["M9", 185.296, 102.000],
  ["M9", 185.296, 106.000],
  ["M9", 173.296, 134.000],
  ["M9", 173.296, 138.000],
  ["M9", 173.296, 142.000],
  ["M9", 173.296, 146.000],
  ["M9", 179.296, 134.000],
  ["M9", 179.296, 138.000],
  ["M9", 179.296, 142.000],
  ["M9", 179.296, 146.000],
  ["M9", 185.296, 134.000],
  ["M9", 185.296, 138.000],
  ["M9", 185.296, 142.000],
  ["M9", 185.296, 146.000],
  ["M9", 215.296, 14.000],
  ["M9", 215.296, 18.000],
  ["M9", 215.296, 22.000],
  ["M9", 215.296, 26.000],
  ["M9", 221.296, 14.000],
  ["M9", 221.296, 18.000],
  ["M9", 221.296, 22.000],
  ["M9", 221.296, 26.000],
  ["M9", 227.296, 14.000],
  ["M9", 227.296, 18.000],
  ["M9", 227.296, 22.000],
  ["M9", 227.296, 26.000],
  ["M9", 215.296, 54.000],
  ["M9", 215.296, 58.000],
  ["M9", 215.296, 62.000],
  ["M9", 215.296, 66.000],
  ["M9", 221.296, 54.000],
  ["M9", 221.296, 58.000],
  ["M9", 221.296, 62.000],
  ["M9", 221.296, 66.000],
  ["M9", 227.296, 54.000],
  ["M9", 227.296, 58.000],
  ["M9", 227.296, 62.000],
  ["M9", 227.296, 66.000],
  ["M9", 215.296, 94.000],
  ["M9", 215.296, 98.000],
  ["M9", 215.296, 102.000],
  ["M9", 215.296, 106.000],
  ["M9", 221.296, 94.000],
  ["M9", 221.296, 98.000],
  ["M9", 221.296, 102.000],
  ["M9", 221.296, 106.000],
  ["M9", 227.296, 94.000],
  ["M9", 227.296, 98.000],
  ["M9", 227.296, 102.000],
  ["M9", 227.296, 106.000],
  ["M9", 215.296, 134.000],
  ["M9", 215.296, 138.000],
  ["M9", 215.296, 142.000],
  ["M9", 215.296, 146.000],
  ["M9", 221.296, 134.000],
  ["M9", 221.296, 138.000],
  ["M9", 221.296, 142.000],
  ["M9", 221.296, 146.000],
  ["M9", 227.296, 134.000],
  ["M9", 227.296, 138.000],
  ["M9", 227.296, 142.000],
  ["M9", 227.296, 146.000],
  ["M9", 257.296, 14.000],
  ["M9", 257.296, 18.000],
  ["M9", 257.296, 22.000],
  ["M9", 257.296, 26.000],
  ["M9", 263.296, 14.000],
  ["M9", 263.296, 18.000],
  ["M9", 263.296, 22.000],
  ["M9", 263.296, 26.000],
  ["M9", 257.296, 54.000],
  ["M9", 257.296, 58.000],
  ["M9", 257.296, 62.000],
  ["M9", 257.296, 66.000],
  ["M9", 263.296, 54.000],
  ["M9", 263.296, 58.000],
  ["M9", 263.296, 62.000],
  ["M9", 263.296, 66.000],
  ["M9", 257.296, 94.000],
  ["M9", 257.296, 98.000],
  ["M9", 257.296, 102.000],
  ["M9", 257.296, 106.000],
  ["M9", 263.296, 94.000],
  ["M9", 263.296, 98.000],
  ["M9", 263.296, 102.000],
  ["M9", 263.296, 106.000],
  ["M9", 257.296, 134.000],
  ["M9", 257.296, 138.000],
  ["M9", 257.296, 142.000],
  ["M9", 257.296, 146.000],
  ["M9", 263.296, 134.000],
  ["M9", 263.296, 138.000],
  ["M9", 263.296, 142.000],
  ["M9", 263.296, 146.000],
  ["M9", 293.296, 14.000],
  ["M9", 293.296, 18.000],
  ["M9", 293.296, 22.000],
  ["M9", 293.296, 26.000],
  ["M9", 299.296, 14.000],
  ["M9", 299.296, 18.000],
  ["M9", 299.296, 22.000],
  ["M9", 299.296, 26.000],
  ["M9", 305.296, 14.000],
  ["M9", 305.296, 18.000],
  ["M9", 305.296, 22.000],
  ["M9", 305.296, 26.000],
  ["M9", 293.296, 54.000],
  ["M9", 293.296, 58.000],
  ["M9", 293.296, 62.000],
  ["M9", 293.296, 66.000],
  ["M9", 299.296, 54.000],
  ["M9", 299.296, 58.000],
  ["M9", 299.296, 62.000],
  ["M9", 299.296, 66.000],
  ["M9", 305.296, 54.000],
  ["M9", 305.296, 58.000],
  ["M9", 305.296, 62.000],
  ["M9", 305.296, 66.000],
  ["M9", 293.296, 94.000],
  ["M9", 293.296, 98.000],
  ["M9", 293.296, 102.000],
  ["M9", 293.296, 106.000],
  ["M9", 299.296, 94.000],
  ["M9", 299.296, 98.000],
  ["M9", 299.296, 102.000],
  ["M9", 299.296, 106.000],
  ["M9", 305.296, 94.000],
  ["M9", 305.296, 98.000],
  ["M9", 305.296, 102.000],
  ["M9", 305.296, 106.000],
  ["M9", 293.296, 134.000],
  ["M9", 293.296, 138.000],
  ["M9", 293.296, 142.000],
  ["M9", 293.296, 146.000],
  ["M9", 299.296, 134.000],
  ["M9", 299.296, 138.000],
  ["M9", 299.296, 142.000],
  ["M9", 299.296, 146.000],
  ["M9", 305.296, 134.000],
  ["M9", 305.296, 138.000],
  ["M9", 305.296, 142.000],
  ["M9", 305.296, 146.000],
  ["M9", 335.296, 14.000],
  ["M9", 335.296, 18.000],
  ["M9", 335.296, 22.000],
  ["M9", 335.296, 26.000],
  ["M9", 341.296, 14.000],
  ["M9", 341.296, 18.000],
  ["M9", 341.296, 22.000],
  ["M9", 341.296, 26.000],
  ["M9", 347.296, 14.000],
  ["M9", 347.296, 18.000],
  ["M9", 347.296, 22.000],
  ["M9", 347.296, 26.000],
  ["M9", 335.296, 54.000],
  ["M9", 335.296, 58.000],
  ["M9", 335.296, 62.000],
  ["M9", 335.296, 66.000],
  ["M9", 341.296, 54.000],
  ["M9", 341.296, 58.000],
  ["M9", 341.296, 62.000],
  ["M9", 341.296, 66.000],
  ["M9", 347.296, 54.000],
  ["M9", 347.296, 58.000],
  ["M9", 347.296, 62.000],
  ["M9", 347.296, 66.000],
  ["M9", 335.296, 94.000],
  ["M9", 335.296, 98.000],
  ["M9", 335.296, 102.000],
  ["M9", 335.296, 106.000],
  ["M9", 341.296, 94.000],
  ["M9", 341.296, 98.000],
  ["M9", 341.296, 102.000],
  ["M9", 341.296, 106.000],
  ["M9", 347.296, 94.000],
  ["M9", 347.296, 98.000],
  ["M9", 347.296, 102.000],
  ["M9", 347.296, 106.000],
  ["M9", 335.296, 134.000],
  ["M9", 335.296, 138.000],
  ["M9", 335.296, 142.000],
  ["M9", 335.296, 146.000],
  ["M9", 341.296, 134.000],
  ["M9", 341.296, 138.000],
  ["M9", 341.296, 142.000],
  ["M9", 341.296, 146.000],
  ["M9", 347.296, 134.000],
  ["M9", 347.296, 138.000],
  ["M9", 347.296, 142.000],
  ["M9", 347.296, 146.000],
  ["M9", 377.296, 14.000],
  ["M9", 377.296, 18.000],
  ["M9", 377.296, 22.000],
  ["M9", 377.296, 26.000],
  ["M9", 383.296, 14.000],
  ["M9", 383.296, 18.000],
  ["M9", 383.296, 22.000],
  ["M9", 383.296, 26.000],
  ["M9", 377.296, 54.000],
  ["M9", 377.296, 58.000],
  ["M9", 377.296, 62.000],
  ["M9", 377.296, 66.000],
  ["M9", 383.296, 54.000],
  ["M9", 383.296, 58.000],
  ["M9", 383.296, 62.000],
  ["M9", 383.296, 66.000],
  ["M9", 377.296, 94.000],
  ["M9", 377.296, 98.000],
  ["M9", 377.296, 102.000],
  ["M9", 377.296, 106.000],
  ["M9", 383.296, 94.000],
  ["M9", 383.296, 98.000],
  ["M9", 383.296, 102.000],
  ["M9", 383.296, 106.000],
  ["M9", 377.296, 134.000],
  ["M9", 377.296, 138.000],
  ["M9", 377.296, 142.000],
  ["M9", 377.296, 146.000],
  ["M9", 383.296, 134.000],
  ["M9", 383.296, 138.000],
  ["M9", 383.296, 142.000],
  ["M9", 383.296, 146.000],
  ["M9", 413.296, 14.000],
  ["M9", 413.296, 18.000],
  ["M9", 413.296, 22.000],
  ["M9", 413.296, 26.000],
  ["M9", 419.296, 14.000],
  ["M9", 419.296, 18.000],
  ["M9", 419.296, 22.000],
  ["M9", 419.296, 26.000],
  ["M9", 425.296, 14.000],
  ["M9", 425.296, 18.000],
  ["M9", 425.296, 22.000],
  ["M9", 425.296, 26.000],
  ["M9", 413.296, 54.000],
  ["M9", 413.296, 58.000],
  ["M9", 413.296, 62.000],
  ["M9", 413.296, 66.000],
  ["M9", 419.296, 54.000],
  ["M9", 419.296, 58.000],
  ["M9", 419.296, 62.000],
  ["M9", 419.296, 66.000],
  ["M9", 425.296, 54.000],
  ["M9", 425.296, 58.000],
  ["M9", 425.296, 62.000],
  ["M9", 425.296, 66.000],
  ["M9", 413.296, 94.000],
  ["M9", 413.296, 98.000],
  ["M9", 413.296, 102.000],
  ["M9", 413.296, 106.000],
  ["M9", 419.296, 94.000],
  ["M9", 419.296, 98.000],
  ["M9", 419.296, 102.000],
  ["M9", 419.296, 106.000],
  ["M9", 425.296, 94.000],
  ["M9", 425.296, 98.000],
  ["M9", 425.296, 102.000],
  ["M9", 425.296, 106.000],
  ["M9", 413.296, 134.000],
  ["M9", 413.296, 138.000],
  ["M9", 413.296, 142.000],
  ["M9", 413.296, 146.000],
  ["M9", 419.296, 134.000],
  ["M9", 419.296, 138.000],
  ["M9", 419.296, 142.000],
  ["M9", 419.296, 146.000],
  ["M9", 425.296, 134.000],
  ["M9", 425.296, 138.000],
  ["M9", 425.296, 142.000],
  ["M9", 425.296, 146.000],
  ["M9", 455.296, 14.000],
  ["M9", 455.296, 18.000],
  ["M9", 455.296, 22.000],
  ["M9", 455.296, 26.000],
  ["M9", 461.296, 14.000],
  ["M9", 461.296, 18.000],
  ["M9", 461.296, 22.000],
  ["M9", 461.296, 26.000],
  ["M9", 467.296, 14.000],
  ["M9", 467.296, 18.000],
  ["M9", 467.296, 22.000],
  ["M9", 467.296, 26.000],
  ["M9", 455.296, 54.000],
  ["M9", 455.296, 58.000],
  ["M9", 455.296, 62.000],
  ["M9", 455.296, 66.000],
  ["M9", 461.296, 54.000],
  ["M9", 461.296, 58.000],
  ["M9", 461.296, 62.000],
  ["M9", 461.296, 66.000],
  ["M9", 467.296, 54.000],
  ["M9", 467.296, 58.000],
  ["M9", 467.296, 62.000],
  ["M9", 467.296, 66.000],
  ["M9", 455.296, 94.000],
  ["M9", 455.296, 98.000],
  ["M9", 455.296, 102.000],
  ["M9", 455.296, 106.000],
  ["M9", 461.296, 94.000],
  ["M9", 461.296, 98.000],
  ["M9", 461.296, 102.000],
  ["M9", 461.296, 106.000],
  ["M9", 467.296, 94.000],
  ["M9", 467.296, 98.000],
  ["M9", 467.296, 102.000],
  ["M9", 467.296, 106.000],
  ["M9", 455.296, 134.000],
  ["M9", 455.296, 138.000],
  ["M9", 455.296, 142.000],
  ["M9", 455.296, 146.000],
  ["M9", 461.296, 134.000],
  ["M9", 461.296, 138.000],
  ["M9", 461.296, 142.000],
  ["M9", 461.296, 146.000],
  ["M9", 467.296, 134.000],
  ["M9", 467.296, 138.000],
  ["M9", 467.296, 142.000],
  ["M9", 467.296, 146.000],
  ["M9", 497.296, 14.000],
  ["M9", 497.296, 18.000],
  ["M9", 497.296, 22.000],
  ["M9", 497.296, 26.000],
  ["M9", 503.296, 14.000],
  ["M9", 503.296, 18.000],
  ["M9", 503.296, 22.000],
  ["M9", 503.296, 26.000],
  ["M9", 497.296, 54.000],
  ["M9", 497.296, 58.000],
  ["M9", 497.296, 62.000],
  ["M9", 497.296, 66.000],
  ["M9", 503.296, 54.000],
  ["M9", 503.296, 58.000],
  ["M9", 503.296, 62.000],
  ["M9", 503.296, 66.000],
  ["M9", 497.296, 94.000],
  ["M9", 497.296, 98.000],
  ["M9", 497.296, 102.000],
  ["M9", 497.296, 106.000],
  ["M9", 503.296, 94.000],
  ["M9", 503.296, 98.000],
  ["M9", 503.296, 102.000],
  ["M9", 503.296, 106.000],
  ["M9", 497.296, 134.000],
  ["M9", 497.296, 138.000],
  ["M9", 497.296, 142.000],
  ["M9", 497.296, 146.000],
  ["M9", 503.296, 134.000],
  ["M9", 503.296, 138.000],
  ["M9", 503.296, 142.000],
  ["M9", 503.296, 146.000],
  ["M9", 533.296, 14.000],
  ["M9", 533.296, 18.000],
  ["M9", 533.296, 22.000],
  ["M9", 533.296, 26.000],
  ["M9", 539.296, 14.000],
  ["M9", 539.296, 18.000],
  ["M9", 539.296, 22.000],
  ["M9", 539.296, 26.000],
  ["M9", 545.296, 14.000],
  ["M9", 545.296, 18.000],
  ["M9", 545.296, 22.000],
  ["M9", 545.296, 26.000],
  ["M9", 533.296, 54.000],
  ["M9", 533.296, 58.000],
  ["M9", 533.296, 62.000],
  ["M9", 533.296, 66.000],
  ["M9", 539.296, 54.000],
  ["M9", 539.296, 58.000],
  ["M9", 539.296, 62.000],
  ["M9", 539.296, 66.000],
  ["M9", 545.296, 54.000],
  ["M9", 545.296, 58.000],
  ["M9", 545.296, 62.000],
  ["M9", 545.296, 66.000],
  ["M9", 533.296, 94.000],
  ["M9", 533.296, 98.000],
  ["M9", 533.296, 102.000],
  ["M9", 533.296, 106.000],
  ["M9", 539.296, 94.000],
  ["M9", 539.296, 98.000],
  ["M9", 539.296, 102.000],
  ["M9", 539.296, 106.000],
  ["M9", 545.296, 94.000],
  ["M9", 545.296, 98.000],
  ["M9", 545.296, 102.000],
  ["M9", 545.296, 106.000],
  ["M9", 533.296, 134.000],
  ["M9", 533.296, 138.000],
  ["M9", 533.296, 142.000],
  ["M9", 533.296, 146.000],
  ["M9", 539.296, 134.000],
  ["M9", 539.296, 138.000],
  ["M9", 539.296, 142.000],
  ["M9", 539.296, 146.000],
  ["M9", 545.296, 134.000],
  ["M9", 545.296, 138.000],
  ["M9", 545.296, 142.000],
  ["M9", 545.296, 146.000],
  ["M9", 575.296, 14.000],
  ["M9", 575.296, 18.000],
  ["M9", 575.296, 22.000],
  ["M9", 575.296, 26.000],
  ["M9", 581.296, 14.000],
  ["M9", 581.296, 18.000],
  ["M9", 581.296, 22.000],
  ["M9", 581.296, 26.000],
  ["M9", 587.296, 14.000],
  ["M9", 587.296, 18.000],
  ["M9", 587.296, 22.000],
  ["M9", 587.296, 26.000],
  ["M9", 575.296, 54.000],
  ["M9", 575.296, 58.000],
  ["M9", 575.296, 62.000],
  ["M9", 575.296, 66.000],
  ["M9", 581.296, 54.000],
  ["M9", 581.296, 58.000],
  ["M9", 581.296, 62.000],
  ["M9", 581.296, 66.000],
  ["M9", 587.296, 54.000],
  ["M9", 587.296, 58.000],
  ["M9", 587.296, 62.000],
  ["M9", 587.296, 66.000],
  ["M9", 575.296, 94.000],
  ["M9", 575.296, 98.000],
  ["M9", 575.296, 102.000],
  ["M9", 575.296, 106.000],
  ["M9", 581.296, 94.000],
  ["M9", 581.296, 98.000],
  ["M9", 581.296, 102.000],
  ["M9", 581.296, 106.000],
  ["M9", 587.296, 94.000],
  ["M9", 587.296, 98.000],
  ["M9", 587.296, 102.000],
  ["M9", 587.296, 106.000],
  ["M9", 575.296, 134.000],
  ["M9", 575.296, 138.000],
  ["M9", 575.296, 142.000],
  ["M9", 575.296, 146.000],
  ["M9", 581.296, 134.000],
  ["M9", 581.296, 138.000],
  ["M9", 581.296, 142.000],
  ["M9", 581.296, 146.000],
  ["M9", 587.296, 134.000],
  ["M9", 587.296, 138.000],
  ["M9", 587.296, 142.000],
  ["M9", 587.296, 146.000],
  ["M9", 617.296, 14.000],
  ["M9", 617.296, 18.000],
  ["M9", 617.296, 22.000],
  ["M9", 617.296, 26.000],
  ["M9", 623.296, 14.000],
  ["M9", 623.296, 18.000],
  ["M9", 623.296, 22.000],
  ["M9", 623.296, 26.000],
  ["M9", 617.296, 54.000],
  ["M9", 617.296, 58.000],
  ["M9", 617.296, 62.000],
  ["M9", 617.296, 66.000],
  ["M9", 623.296, 54.000],
  ["M9", 623.296, 58.000],
  ["M9", 623.296, 62.000],
  ["M9", 623.296, 66.000],
  ["M9", 617.296, 94.000],
  ["M9", 617.296, 98.000],
  ["M9", 617.296, 102.000],
  ["M9", 617.296, 106.000],
  ["M9", 623.296, 94.000],
  ["M9", 623.296, 98.000],
  ["M9", 623.296, 102.000],
  ["M9", 623.296, 106.000],
  ["M9", 617.296, 134.000],
  ["M9", 617.296, 138.000],
  ["M9", 617.296, 142.000],
  ["M9", 617.296, 146.000],
  ["M9", 623.296, 134.000],
  ["M9", 623.296, 138.000],
  ["M9", 623.296, 142.000],
  ["M9", 623.296, 146.000],
  ["M9", 653.296, 14.000],
  ["M9", 653.296, 18.000],
  ["M9", 653.296, 22.000],
  ["M9", 653.296, 26.000],
  ["M9", 659.296, 14.000],
  ["M9", 659.296, 18.000],
  ["M9", 659.296, 22.000],
  ["M9", 659.296, 26.000],
  ["M9", 665.296, 14.000],
  ["M9", 665.296, 18.000],
  ["M9", 665.296, 22.000],
  ["M9", 665.296, 26.000],
  ["M9", 653.296, 54.000],
  ["M9", 653.296, 58.000],
  ["M9", 653.296, 62.000],
  ["M9", 653.296, 66.000],
  ["M9", 659.296, 54.000],
  ["M9", 659.296, 58.000],
  ["M9", 659.296, 62.000],
  ["M9", 659.296, 66.000],
  ["M9", 665.296, 54.000],
  ["M9", 665.296, 58.000],
  ["M9", 665.296, 62.000],
  ["M9", 665.296, 66.000],
  ["M9", 653.296, 94.000],
  ["M9", 653.296, 98.000],
  ["M9", 653.296, 102.000],
  ["M9", 653.296, 106.000],
  ["M9", 659.296, 94.000],
  ["M9", 659.296, 98.000],
  ["M9", 659.296, 102.000],
  ["M9", 659.296, 106.000],
  ["M9", 665.296, 94.000],
  ["M9", 665.296, 98.000],
  ["M9", 665.296, 102.000],
  ["M9", 665.296, 106.000],
  ["M9", 653.296, 134.000],
  ["M9", 653.296, 138.000],
  ["M9", 653.296, 142.000],
  ["M9", 653.296, 146.000],
  ["M9", 659.296, 134.000],
  ["M9", 659.296, 138.000],
  ["M9", 659.296, 142.000],
  ["M9", 659.296, 146.000],
  ["M9", 665.296, 134.000],
  ["M9", 665.296, 138.000],
  ["M9", 665.296, 142.000],
  ["M9", 665.296, 146.000],
  ["M9", 695.296, 14.000],
  ["M9", 695.296, 18.000],
  ["M9", 695.296, 22.000],
  ["M9", 695.296, 26.000],
  ["M9", 701.296, 14.000],
  ["M9", 701.296, 18.000],
  ["M9", 701.296, 22.000],
  ["M9", 701.296, 26.000],
  ["M9", 707.296, 14.000],
  ["M9", 707.296, 18.000],
  ["M9", 707.296, 22.000],
  ["M9", 707.296, 26.000],
  ["M9", 695.296, 54.000],
  ["M9", 695.296, 58.000],
  ["M9", 695.296, 62.000],
  ["M9", 695.296, 66.000],
  ["M9", 701.296, 54.000],
  ["M9", 701.296, 58.000],
  ["M9", 701.296, 62.000],
  ["M9", 701.296, 66.000],
  ["M9", 707.296, 54.000],
  ["M9", 707.296, 58.000],
  ["M9", 707.296, 62.000],
  ["M9", 707.296, 66.000],
  ["M9", 695.296, 94.000],
  ["M9", 695.296, 98.000],
  ["M9", 695.296, 102.000],
  ["M9", 695.296, 106.000],
  ["M9", 701.296, 94.000],
  ["M9", 701.296, 98.000],
  ["M9", 701.296, 102.000],
  ["M9", 701.296, 106.000],
  ["M9", 707.296, 94.000],
  ["M9", 707.296, 98.000],
  ["M9", 707.296, 102.000],
  ["M9", 707.296, 106.000],
  ["M9", 695.296, 134.000],
  ["M9", 695.296, 138.000],
  ["M9", 695.296, 142.000],
  ["M9", 695.296, 146.000],
  ["M9", 701.296, 134.000],
  ["M9", 701.296, 138.000],
  ["M9", 701.296, 142.000],
  ["M9", 701.296, 146.000],
  ["M9", 707.296, 134.000],
  ["M9", 707.296, 138.000],
  ["M9", 707.296, 142.000],
  ["M9", 707.296, 146.000],
]
sources.VSS = [
  ["M9", 32.296, 34.000],
  ["M9", 32.296, 38.000],
  ["M9", 32.296, 42.000],
  ["M9", 32.296, 46.000],
  ["M9", 38.296, 34.000],
  ["M9", 38.296, 38.000],
  ["M9", 38.296, 42.000],
  ["M9", 38.296, 46.000],
  ["M9", 44.296, 34.000],
  ["M9", 44.296, 38.000],
  ["M9", 44.296, 42.000],
  ["M9", 44.296, 46.000],
  ["M9", 32.296, 74.000],
  ["M9", 32.296, 78.000],
  ["M9", 32.296, 82.000],
  ["M9", 32.296, 86.000],
  ["M9", 38.296, 74.000],
  ["M9", 38.296, 78.000],
  ["M9", 38.296, 82.000],
  ["M9", 38.296, 86.000],
  ["M9", 44.296, 74.000],
  ["M9", 44.296, 78.000],
  ["M9", 44.296, 82.000],
  ["M9", 44.296, 86.000],
  ["M9", 32.296, 114.000],
  ["M9", 32.296, 118.000],
  ["M9", 32.296, 122.000],
  ["M9", 32.296, 126.000],
  ["M9", 38.296, 114.000],
  ["M9", 38.296, 118.000],
  ["M9", 38.296, 122.000],
  ["M9", 38.296, 126.000],
  ["M9", 44.296, 114.000],
  ["M9", 44.296, 118.000],
  ["M9", 44.296, 122.000],
  ["M9", 44.296, 126.000],
  ["M9", 74.296, 34.000],
  ["M9", 74.296, 38.000],
  ["M9", 74.296, 42.000],
  ["M9", 74.296, 46.000],
  ["M9", 80.296, 34.000],
  ["M9", 80.296, 38.000],
  ["M9", 80.296, 42.000],
  ["M9", 80.296, 46.000],
  ["M9", 86.296, 34.000],
  ["M9", 86.296, 38.000],
  ["M9", 86.296, 42.000],
  ["M9", 86.296, 46.000],
  ["M9", 74.296, 74.000],
  ["M9", 74.296, 78.000],
  ["M9", 74.296, 82.000],
  ["M9", 74.296, 86.000],
  ["M9", 80.296, 74.000],
  ["M9", 80.296, 78.000],
  ["M9", 80.296, 82.000],
  ["M9", 80.296, 86.000],
  ["M9", 86.296, 74.000],
  ["M9", 86.296, 78.000],
  ["M9", 86.296, 82.000],
  ["M9", 86.296, 86.000],
  ["M9", 74.296, 114.000],
  ["M9", 74.296, 118.000],
  ["M9", 74.296, 122.000],
  ["M9", 74.296, 126.000],
  ["M9", 80.296, 114.000],
  ["M9", 80.296, 118.000],
  ["M9", 80.296, 122.000],
  ["M9", 80.296, 126.000],
  ["M9", 86.296, 114.000],
  ["M9", 86.296, 118.000],
  ["M9", 86.296, 122.000],
  ["M9", 86.296, 126.000],
  ["M9", 116.296, 34.000],
  ["M9", 116.296, 38.000],
  ["M9", 116.296, 42.000],
  ["M9", 116.296, 46.000],
  ["M9", 122.296, 34.000],
  ["M9", 122.296, 38.000],
  ["M9", 122.296, 42.000],
  ["M9", 122.296, 46.000],
  ["M9", 116.296, 74.000],
  ["M9", 116.296, 78.000],
  ["M9", 116.296, 82.000],
  ["M9", 116.296, 86.000],
  ["M9", 122.296, 74.000],
  ["M9", 122.296, 78.000],
  ["M9", 122.296, 82.000],
  ["M9", 122.296, 86.000],
  ["M9", 116.296, 114.000],
  ["M9", 116.296, 118.000],
  ["M9", 116.296, 122.000],
  ["M9", 116.296, 126.000],
  ["M9", 122.296, 114.000],
  ["M9", 122.296, 118.000],
  ["M9", 122.296, 122.000],
  ["M9", 122.296, 126.000],
  ["M9", 152.296, 34.000],
  ["M9", 152.296, 38.000],
  ["M9", 152.296, 42.000],
  ["M9", 152.296, 46.000],
  ["M9", 158.296, 34.000],
  ["M9", 158.296, 38.000],
  ["M9", 158.296, 42.000],
  ["M9", 158.296, 46.000],
  ["M9", 164.296, 34.000],
  ["M9", 164.296, 38.000],
  ["M9", 164.296, 42.000],
  ["M9", 164.296, 46.000],
  ["M9", 152.296, 74.000],
  ["M9", 152.296, 78.000],
  ["M9", 152.296, 82.000],
  ["M9", 152.296, 86.000],
  ["M9", 158.296, 74.000],
  ["M9", 158.296, 78.000],
  ["M9", 158.296, 82.000],
  ["M9", 158.296, 86.000],
  ["M9", 164.296, 74.000],
  ["M9", 164.296, 78.000],
  ["M9", 164.296, 82.000],
  ["M9", 164.296, 86.000],
  ["M9", 152.296, 114.000],
  ["M9", 152.296, 118.000],
  ["M9", 152.296, 122.000],
  ["M9", 152.296, 126.000],
  ["M9", 158.296, 114.000],
  ["M9", 158.296, 118.000],
  ["M9", 158.296, 122.000],
  ["M9", 158.296, 126.000],
  ["M9", 164.296, 114.000],
  ["M9", 164.296, 118.000],
  ["M9", 164.296, 122.000],
  ["M9", 164.296, 126.000],
  ["M9", 194.296, 34.000],
  ["M9", 194.296, 38.000],
  ["M9", 194.296, 42.000],
  ["M9", 194.296, 46.000],
  ["M9", 200.296, 34.000],
  ["M9", 200.296, 38.000],
  ["M9", 200.296, 42.000],
  ["M9", 200.296, 46.000],
  ["M9", 206.296, 34.000],
  ["M9", 206.296, 38.000],
  ["M9", 206.296, 42.000],
  ["M9", 206.296, 46.000],
  ["M9", 194.296, 74.000],
  ["M9", 194.296, 78.000],
  ["M9", 194.296, 82.000],
  ["M9", 194.296, 86.000],
  ["M9", 200.296, 74.000],
  ["M9", 200.296, 78.000],
  ["M9", 200.296, 82.000],
  ["M9", 200.296, 86.000],
  ["M9", 206.296, 74.000],
  ["M9", 206.296, 78.000],
  ["M9", 206.296, 82.000],
  ["M9", 206.296, 86.000],
  ["M9", 194.296, 114.000],
  ["M9", 194.296, 118.000],
  ["M9", 194.296, 122.000],
  ["M9", 194.296, 126.000],
  ["M9", 200.296, 114.000],
  ["M9", 200.296, 118.000],
  ["M9", 200.296, 122.000],
  ["M9", 200.296, 126.000],
  ["M9", 206.296, 114.000],
  ["M9", 206.296, 118.000],
  ["M9", 206.296, 122.000],
  ["M9", 206.296, 126.000],
  ["M9", 236.296, 34.000],
  ["M9", 236.296, 38.000],
  ["M9", 236.296, 42.000],
  ["M9", 236.296, 46.000],
  ["M9", 242.296, 34.000],
  ["M9", 242.296, 38.000],
  ["M9", 242.296, 42.000],
  ["M9", 242.296, 46.000],
  ["M9", 236.296, 74.000],
  ["M9", 236.296, 78.000],
  ["M9", 236.296, 82.000],
  ["M9", 236.296, 86.000],
  ["M9", 242.296, 74.000],
  ["M9", 242.296, 78.000],
  ["M9", 242.296, 82.000],
  ["M9", 242.296, 86.000],
  ["M9", 236.296, 114.000],
  ["M9", 236.296, 118.000],
  ["M9", 236.296, 122.000],
  ["M9", 236.296, 126.000],
  ["M9", 242.296, 114.000],
  ["M9", 242.296, 118.000],
  ["M9", 242.296, 122.000],
  ["M9", 242.296, 126.000],
  ["M9", 272.296, 34.000],
  ["M9", 272.296, 38.000],
  ["M9", 272.296, 42.000],
  ["M9", 272.296, 46.000],
  ["M9", 278.296, 34.000],
  ["M9", 278.296, 38.000],
  ["M9", 278.296, 42.000],
  ["M9", 278.296, 46.000],
  ["M9", 284.296, 34.000],
  ["M9", 284.296, 38.000],
  ["M9", 284.296, 42.000],
  ["M9", 284.296, 46.000],
  ["M9", 272.296, 74.000],
  ["M9", 272.296, 78.000],
  ["M9", 272.296, 82.000],
  ["M9", 272.296, 86.000],
  ["M9", 278.296, 74.000],
  ["M9", 278.296, 78.000],
  ["M9", 278.296, 82.000],
  ["M9", 278.296, 86.000],
  ["M9", 284.296, 74.000],
  ["M9", 284.296, 78.000],
  ["M9", 284.296, 82.000],
  ["M9", 284.296, 86.000],
  ["M9", 272.296, 114.000],
  ["M9", 272.296, 118.000],
  ["M9", 272.296, 122.000],
  ["M9", 272.296, 126.000],
  ["M9", 278.296, 114.000],
  ["M9", 278.296, 118.000],
  ["M9", 278.296, 122.000],
  ["M9", 278.296, 126.000],
  ["M9", 284.296, 114.000],
  ["M9", 284.296, 118.000],
  ["M9", 284.296, 122.000],
  ["M9", 284.296, 126.000],
  ["M9", 314.296, 34.000],
  ["M9", 314.296, 38.000],
  ["M9", 314.296, 42.000],
  ["M9", 314.296, 46.000],
  ["M9", 320.296, 34.000],
  ["M9", 320.296, 38.000],
  ["M9", 320.296, 42.000],
  ["M9", 320.296, 46.000],
  ["M9", 326.296, 34.000],
  ["M9", 326.296, 38.000],
  ["M9", 326.296, 42.000],
  ["M9", 326.296, 46.000],
  ["M9", 314.296, 74.000],
  ["M9", 314.296, 78.000],
  ["M9", 314.296, 82.000],
  ["M9", 314.296, 86.000],
  ["M9", 320.296, 74.000],
  ["M9", 320.296, 78.000],
  ["M9", 320.296, 82.000],
  ["M9", 320.296, 86.000],
  ["M9", 326.296, 74.000],
  ["M9", 326.296, 78.000],
  ["M9", 326.296, 82.000],
  ["M9", 326.296, 86.000],
  ["M9", 314.296, 114.000],
  ["M9", 314.296, 118.000],
  ["M9", 314.296, 122.000],
  ["M9", 314.296, 126.000],
  ["M9", 320.296, 114.000],
  ["M9", 320.296, 118.000],
  ["M9", 320.296, 122.000],
  ["M9", 320.296, 126.000],
  ["M9", 326.296, 114.000],
  ["M9", 326.296, 118.000],
  ["M9", 326.296, 122.000],
  ["M9", 326.296, 126.000],
  ["M9", 356.296, 34.000],
  ["M9", 356.296, 38.000],
  ["M9", 356.296, 42.000],
  ["M9", 356.296, 46.000],
  ["M9", 362.296, 34.000],
  ["M9", 362.296, 38.000],
  ["M9", 362.296, 42.000],
  ["M9", 362.296, 46.000],
  ["M9", 356.296, 74.000],
  ["M9", 356.296, 78.000],
  ["M9", 356.296, 82.000],
  ["M9", 356.296, 86.000],
  ["M9", 362.296, 74.000],
  ["M9", 362.296, 78.000],
  ["M9", 362.296, 82.000],
  ["M9", 362.296, 86.000],
  ["M9", 356.296, 114.000],
  ["M9", 356.296, 118.000],
  ["M9", 356.296, 122.000],
  ["M9", 356.296, 126.000],
  ["M9", 362.296, 114.000],
  ["M9", 362.296, 118.000],
  ["M9", 362.296, 122.000],
  ["M9", 362.296, 126.000],
  ["M9", 392.296, 34.000],
  ["M9", 392.296, 38.000],
  ["M9", 392.296, 42.000],
  ["M9", 392.296, 46.000],
  ["M9", 398.296, 34.000],
  ["M9", 398.296, 38.000],
  ["M9", 398.296, 42.000],
  ["M9", 398.296, 46.000],
  ["M9", 404.296, 34.000],
  ["M9", 404.296, 38.000],
  ["M9", 404.296, 42.000],
  ["M9", 404.296, 46.000],
  ["M9", 392.296, 74.000],
  ["M9", 392.296, 78.000],
  ["M9", 392.296, 82.000],
  ["M9", 392.296, 86.000],
  ["M9", 398.296, 74.000],
  ["M9", 398.296, 78.000],
  ["M9", 398.296, 82.000],
  ["M9", 398.296, 86.000],
  ["M9", 404.296, 74.000],
  ["M9", 404.296, 78.000],
  ["M9", 404.296, 82.000],
  ["M9", 404.296, 86.000],
  ["M9", 392.296, 114.000],
  ["M9", 392.296, 118.000],
  ["M9", 392.296, 122.000],
  ["M9", 392.296, 126.000],
  ["M9", 398.296, 114.000],
  ["M9", 398.296, 118.000],
  ["M9", 398.296, 122.000],
  ["M9", 398.296, 126.000],
  ["M9", 404.296, 114.000],
  ["M9", 404.296, 118.000],
  ["M9", 404.296, 122.000],
  ["M9", 404.296, 126.000],
  ["M9", 434.296, 34.000],
  ["M9", 434.296, 38.000],
  ["M9", 434.296, 42.000],
  ["M9", 434.296, 46.000],
  ["M9", 440.296, 34.000],
  ["M9", 440.296, 38.000],
  ["M9", 440.296, 42.000],
  ["M9", 440.296, 46.000],
  ["M9", 446.296, 34.000],
  ["M9", 446.296, 38.000],
  ["M9", 446.296, 42.000],
  ["M9", 446.296, 46.000],
  ["M9", 434.296, 74.000],
  ["M9", 434.296, 78.000],
  ["M9", 434.296, 82.000],
  ["M9", 434.296, 86.000],
  ["M9", 440.296, 74.000],
  ["M9", 440.296, 78.000],
  ["M9", 440.296, 82.000],
  ["M9", 440.296, 86.000],
  ["M9", 446.296, 74.000],
  ["M9", 446.296, 78.000],
  ["M9", 446.296, 82.000],
  ["M9", 446.296, 86.000],
  ["M9", 434.296, 114.000],
  ["M9", 434.296, 118.000],
  ["M9", 434.296, 122.000],
  ["M9", 434.296, 126.000],
  ["M9", 440.296, 114.000],
  ["M9", 440.296, 118.000],
  ["M9", 440.296, 122.000],
  ["M9", 440.296, 126.000],
  ["M9", 446.296, 114.000],
  ["M9", 446.296, 118.000],
  ["M9", 446.296, 122.000],
  ["M9", 446.296, 126.000],
  ["M9", 476.296, 34.000],
  ["M9", 476.296, 38.000],
  ["M9", 476.296, 42.000],
  ["M9", 476.296, 46.000],
  ["M9", 482.296, 34.000],
  ["M9", 482.296, 38.000],
  ["M9", 482.296, 42.000],
  ["M9", 482.296, 46.000],
  ["M9", 476.296, 74.000],
  ["M9", 476.296, 78.000],
  ["M9", 476.296, 82.000],
  ["M9", 476.296, 86.000],
  ["M9", 482.296, 74.000],
  ["M9", 482.296, 78.000],
  ["M9", 482.296, 82.000],
  ["M9", 482.296, 86.000],
  ["M9", 476.296, 114.000],
  ["M9", 476.296, 118.000],
  ["M9", 476.296, 122.000],
  ["M9", 476.296, 126.000],
  ["M9", 482.296, 114.000],
  ["M9", 482.296, 118.000],
  ["M9", 482.296, 122.000],
  ["M9", 482.296, 126.000],
  ["M9", 512.296, 34.000],
  ["M9", 512.296, 38.000],
  ["M9", 512.296, 42.000],
  ["M9", 512.296, 46.000],
  ["M9", 518.296, 34.000],
  ["M9", 518.296, 38.000],
  ["M9", 518.296, 42.000],
  ["M9", 518.296, 46.000],
  ["M9", 524.296, 34.000],
  ["M9", 524.296, 38.000],
  ["M9", 524.296, 42.000],
  ["M9", 524.296, 46.000],
  ["M9", 512.296, 74.000],
  ["M9", 512.296, 78.000],
  ["M9", 512.296, 82.000],
  ["M9", 512.296, 86.000],
  ["M9", 518.296, 74.000],
  ["M9", 518.296, 78.000],
  ["M9", 518.296, 82.000],
  ["M9", 518.296, 86.000],
  ["M9", 524.296, 74.000],
  ["M9", 524.296, 78.000],
  ["M9", 524.296, 82.000],
  ["M9", 524.296, 86.000],
  ["M9", 512.296, 114.000],
  ["M9", 512.296, 118.000],
  ["M9", 512.296, 122.000],
  ["M9", 512.296, 126.000],
  ["M9", 518.296, 114.000],
  ["M9", 518.296, 118.000],
  ["M9", 518.296, 122.000],
  ["M9", 518.296, 126.000],
  ["M9", 524.296, 114.000],
  ["M9", 524.296, 118.000],
  ["M9", 524.296, 122.000],
  ["M9", 524.296, 126.000],
  ["M9", 554.296, 34.000],
  ["M9", 554.296, 38.000],
  ["M9", 554.296, 42.000],
  ["M9", 554.296, 46.000],
  ["M9", 560.296, 34.000],
  ["M9", 560.296, 38.000],
  ["M9", 560.296, 42.000],
  ["M9", 560.296, 46.000],
  ["M9", 566.296, 34.000],
  ["M9", 566.296, 38.000],
  ["M9", 566.296, 42.000],
  ["M9", 566.296, 46.000],
  ["M9", 554.296, 74.000],
  ["M9", 554.296, 78.000],
  ["M9", 554.296, 82.000],
  ["M9", 554.296, 86.000],
  ["M9", 560.296, 74.000],
  ["M9", 560.296, 78.000],
  ["M9", 560.296, 82.000],
  ["M9", 560.296, 86.000],
  ["M9", 566.296, 74.000],
  ["M9", 566.296, 78.000],
  ["M9", 566.296, 82.000],
  ["M9", 566.296, 86.000],
  ["M9", 554.296, 114.000],
  ["M9", 554.296, 118.000],
  ["M9", 554.296, 122.000],
  ["M9", 554.296, 126.000],
  ["M9", 560.296, 114.000],
  ["M9", 560.296, 118.000],
  ["M9", 560.296, 122.000],
  ["M9", 560.296, 126.000],
  ["M9", 566.296, 114.000],
  ["M9", 566.296, 118.000],
  ["M9", 566.296, 122.000],
  ["M9", 566.296, 126.000],
  ["M9", 596.296, 34.000],
  ["M9", 596.296, 38.000],
  ["M9", 596.296, 42.000],
  ["M9", 596.296, 46.000],
  ["M9", 602.296, 34.000],
  ["M9", 602.296, 38.000],
  ["M9", 602.296, 42.000],
  ["M9", 602.296, 46.000],
  ["M9", 596.296, 74.000],
  ["M9", 596.296, 78.000],
  ["M9", 596.296, 82.000],
  ["M9", 596.296, 86.000],
  ["M9", 602.296, 74.000],
  ["M9", 602.296, 78.000],
  ["M9", 602.296, 82.000],
  ["M9", 602.296, 86.000],
  ["M9", 596.296, 114.000],
  ["M9", 596.296, 118.000],
  ["M9", 596.296, 122.000],
  ["M9", 596.296, 126.000],
  ["M9", 602.296, 114.000],
  ["M9", 602.296, 118.000],
  ["M9", 602.296, 122.000],
  ["M9", 602.296, 126.000],
  ["M9", 632.296, 34.000],
  ["M9", 632.296, 38.000],
  ["M9", 632.296, 42.000],
  ["M9", 632.296, 46.000],
  ["M9", 638.296, 34.000],
  ["M9", 638.296, 38.000],
  ["M9", 638.296, 42.000],
  ["M9", 638.296, 46.000],
  ["M9", 644.296, 34.000],
  ["M9", 644.296, 38.000],
  ["M9", 644.296, 42.000],
  ["M9", 644.296, 46.000],
  ["M9", 632.296, 74.000],
  ["M9", 632.296, 78.000],
  ["M9", 632.296, 82.000],
  ["M9", 632.296, 86.000],
  ["M9", 638.296, 74.000],
  ["M9", 638.296, 78.000],
  ["M9", 638.296, 82.000],
  ["M9", 638.296, 86.000],
  ["M9", 644.296, 74.000],
  ["M9", 644.296, 78.000],
  ["M9", 644.296, 82.000],
  ["M9", 644.296, 86.000],
  ["M9", 632.296, 114.000],
  ["M9", 632.296, 118.000],
  ["M9", 632.296, 122.000],
  ["M9", 632.296, 126.000],
  ["M9", 638.296, 114.000],
  ["M9", 638.296, 118.000],
  ["M9", 638.296, 122.000],
  ["M9", 638.296, 126.000],
  ["M9", 644.296, 114.000],
  ["M9", 644.296, 118.000],
  ["M9", 644.296, 122.000],
  ["M9", 644.296, 126.000],
  ["M9", 674.296, 34.000],
  ["M9", 674.296, 38.000],
  ["M9", 674.296, 42.000],
  ["M9", 674.296, 46.000],
  ["M9", 680.296, 34.000],
  ["M9", 680.296, 38.000],
  ["M9", 680.296, 42.000],
  ["M9", 680.296, 46.000],
  ["M9", 686.296, 34.000],
  ["M9", 686.296, 38.000],
  ["M9", 686.296, 42.000],
  ["M9", 686.296, 46.000],
  ["M9", 674.296, 74.000],
  ["M9", 674.296, 78.000],
  ["M9", 674.296, 82.000],
  ["M9", 674.296, 86.000],
  ["M9", 680.296, 74.000],
  ["M9", 680.296, 78.000],
  ["M9", 680.296, 82.000],
  ["M9", 680.296, 86.000],
  ["M9", 686.296, 74.000],
  ["M9", 686.296, 78.000],
  ["M9", 686.296, 82.000],
  ["M9", 686.296, 86.000],
  ["M9", 674.296, 114.000],
  ["M9", 674.296, 118.000],
  ["M9", 674.296, 122.000],
  ["M9", 674.296, 126.000],
  ["M9", 680.296, 114.000],
  ["M9", 680.296, 118.000],
  ["M9", 680.296, 122.000],
  ["M9", 680.296, 126.000],
  ["M9", 686.296, 114.000],
  ["M9", 686.296, 118.000],
  ["M9", 686.296, 122.000],
  ["M9", 686.296, 126.000],
  ["M9", 716.296, 34.000],
  ["M9", 716.296, 38.000],
  ["M9", 716.296, 42.000],
  ["M9", 716.296, 46.000],
  ["M9", 722.296, 34.000],
  ["M9", 722.296, 38.000],
  ["M9", 722.296, 42.000],
  ["M9", 722.296, 46.000],
  ["M9", 716.296, 74.000],
  ["M9", 716.296, 78.000],
  ["M9", 716.296, 82.000],
  ["M9", 716.296, 86.000],
  ["M9", 722.296, 74.000],
  ["M9", 722.296, 78.000],
  ["M9", 722.296, 82.000],
  ["M9", 722.296, 86.000],
  ["M9", 716.296, 114.000],
  ["M9", 716.296, 118.000],
  ["M9", 716.296, 122.000],
  ["M9", 716.296, 126.000],
  ["M9", 722.296, 114.000],
  ["M9", 722.296, 118.000],
  ["M9", 722.296, 122.000],
  ["M9", 722.296, 126.000],
]

[[coverage.exclude]]
module = "rc_drain"
text = ["if (last_seen) begin"]
reason = "the drain chain has no backpressure and the output buffer always has room for a credited beat, so the last beat of a tile-row enters the buffer a fixed number of cycles after the slice sends it, and last_seen is already high in the first cycle of the last state. The wait exists so that a longer chain cannot skip the base step."

[[coverage.exclude]]
module = "rc_input_fifo"
text = ["if (acknowledge_sync)"]
reason = "only a core reset starts a flush, and with its pin's minimum of 4 ns the acknowledge is seen on the read side before the core reset ends, whatever the phase of the two clocks, so flush never waits for it in simulation. The wait is kept for synchronizers whose first stage resolves late, which can bring the acknowledge after the reset."

# The miss request's bits 71:69 are zero by the interface definition (Miss
# request), and the top ties them.
[[allow]]
what = "constant_output"
names = ["miss_data[69]", "miss_data[70]", "miss_data[71]"]
reason = "bits 71:69 of a miss request are zero by the interface definition"
