# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. Three RTL defects were mended after the last
layouts of the slice and the top: rows past 65535 wrapped into the next
swath, a dec reset dropped packets that the input had accepted, and the
drain's claim of issue slots cost hit rate when a marker closed two
tile-rows. Run R16 builds every level again on the mended RTL by make's
stages from an empty build folder. In it the lookup, whose netlist the
mends leave as it was, is signed off: SIGNOFF PASS with setup +5.0 ps at
SS, hold +7.5 ps at FF and IR drop 0.299%, the figures of run R11. The
slice of run R16 is built to GDS and views, and its sign-off run fails on
one short that its ECO's route left (lvs and routing) and on 2.8 ps of
setup at SS, besides its IR drop. The top of run R16 is not built, so it
has no sign-off run on the mended RTL. The figures
given below for the slice (run R15) and the top (run R15b) are those of
the last layouts, built from the RTL before the mends. On that RTL the
slice passed every sign-off check but its IR drop, 0.600% on VDD and
0.581% on VSS against its 0.5% share, which the locked limits count with
each band register file at 7.5 mW where the requirements take 2 mW (setup
+0.4 ps at SS, hold +3.9 ps at FF). The top met setup (+9.9 ps at SS) and
hold (+6.8 ps at FF), passed clocks, DRC, LVS and routing, and was SIGNOFF
OPEN on one pin over the slew limit (324.9 ps against 320 ps at slice 3's
fwr_data[64]), on sign-off's IR check, which reads 2.815% (VDD) and
3.477% (VSS) against 2.5% with each partition's current drawn at its
pins' middles (a 'tool:' row; the own check-ir-spread reads 0.717% and
0.958%), and on the levels check while the slice was open. `make signoff`
has not yet run to its end in one piece.

![Routed top, run R15b (RTL before the mends)](runs/mbalen_rc_routed.png)

![Routed lookup, run R16 (signed off)](runs/lookup_routed.png)

![Routed slice, run R15 (RTL before the mends)](runs/slice_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup +5.0 ps (R16); slice -2.8 ps (R16), +0.4 ps (R15); top +9.9 ps (R15b); all sign-off | R16, R15, R15b |
| hold WNS at SS and FF | 0 ps | lookup +7.5 ps (FF, R16); slice +0.4 ps (FF, R16), +3.9 ps (FF, R15); top +6.8 ps (FF, R15b); all sign-off | R16, R15, R15b |
| global route overflow | 0 | lookup 0 (R16), slice 0 (R16; R12, whose route R15 keeps), top 0 (R15) | R16, R12, R15 |
| detailed route violations | 0 | lookup 0 after its route and its ECO's route (R16); slice 2 after its route's 32 passes (R16), 0 after its route (R12) and its ECO's route (R15); top 0 after its route, its ECO's whole route (R15) and its second ECO's incremental route (R15b) | R16, R12, R15, R15b |
| DRC, LVS | clean | lookup clean (R16); slice DRC (36 of 160 windows), LVS and routing pass (R15); top DRC (237 of 1,184 windows), LVS and routing pass (R15b); all sign-off | R16, R15, R15b |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.210% (VDD), 0.299% (VSS) (R16); slice 0.600% (VDD), 0.581% (VSS) (R15); top 2.815% (VDD) and 3.477% (VSS) in sign-off's check, which draws each partition's current at its pins' middles (R15b), and 0.717% and 0.958% in `make check-ir-spread` (R15b) | R16, R15, R15b |
| clock slew | at most 60 ps at typical | every level passes the sign-off clocks check (lookup 40.8 ps, R16; slice 36.6 ps, R15; top 36.6 ps, R15b) | R16, R15, R15b |
| power, workload at TT | none set | lookup 13.9 mW (R16), slice 102.9 mW (R15), top 436.4 mW (R15b, with the partitions at their own runs' figures) | R16, R15, R15b |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles, also with a marker to every second tile-row and on one word column | bench `workload`, `drain`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | slice 2.6% (R15), lookup 2.2% (R11), top 1.0% (R15b) of the final cells (`make check-slvt`) | R11, R15, R15b |
| starting utilization | 46% slice, 48% lookup | 44.8% (slice, whose width is set by its macro rows, R12; `make check-utilization`), 47.8% (lookup), within the floorplan check's 2 points | R12, R5 |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs are described in runs/runs.rst and the run
records beside it (run R16 in runs/run_r16.rst); the sign-off figures
of every level are in runs/signoff.csv, the lookup's and the slice's
from run R16 and the top's from run R15b.

## RTL freeze

The RTL is frozen at commit 4636ebd. Later RTL changes need a reason from a
report, a review finding or a failing test. Changes since: fe9722b holds the
rotation's load enable and source select once instead of once per
destination, where synthesis had merged the equal registers and sign-off's
RTL-to-netlist check found 256 registers apart (run R6); the check passes
in run R7. A second change holds the top's scan_out[3:0] low while scan_en
is low, since sign-off of run R9 found them 140.6 ps short of output setup
at SS in func mode, where they cross the band from slice 3 to the west
edge; the top is built on it from run R11, where scan_out no longer
appears among the misses. Three changes mend defects that tests of the
testbench found, and run R16 builds every level on them: the
slices drop rows past 65535 (23a610a, the slice input iss_last_band), a
dec reset keeps the input FIFO's contents (c0b7045), and the drain claims
issue slots only while a slice waits for a beat (b50cd9d). Die outlines from the floorplan
of the frozen RTL: slice 154.224 x 97.200 um (14,990.6 um2; 152.064 um
before run R12 widened its register file columns), lookup 98.928 x
97.200 um (9,615.8 um2), top 735.696 x 154.440 um (113,620.9 um2, run
R13 on that slice; 727.056 um on the 152.064 um slice). The
specification gives the same under RTL freeze.

## What is closed and what is open

Closed: specification, interface and design review documents (DR-1 to
DR-16); Murphi models of the miss/fill protocol and the lookup pipeline
(`make model`); model checks of the slice's mutant survivors (`make
mutant-proofs`); the RTL of every level at full size, frozen; the
reference model and the self-checking testbench (12 runs, all passing on
RTL at every level, and the long run last_band in CI); mutants and
coverage in CI; constraints by level and mode; sign-off configurations;
the flow through detailed routing, fill, GDS and views, with scan chains
stitched by location; the project's own sign-off scripts with a fault
each.

Open:

- The two functional ECOs that the requirements ask for after netlist
  freeze are not started, so neither revision exists: ECO a in the lookup
  (a dark hit may pass overlapping pending instances when all of them are
  dark, which rewrites the scoreboard's stall term) and ECO b in the top (a
  configuration bit that holds the drain at the next tile-row boundary,
  defined so that the hold never stops the stream that carries its
  release). Each needs a script on the routed base database that adds or
  moves at most 400 cells, with new flops on existing clock leaves and scan
  chains; its RTL and test change as a patch in eco/ that make applies to a
  copy; a sign-off configuration of its own with the same limits, a
  [frozen] table and its own targets; and GDS, LEF, Liberty and netlist
  views handed over for the revision. The repository has no eco/ folder,
  and the interface has no drain hold bit.
- The slice of run R16, on the mended RTL, is not signed off. Its
  detailed route ended at its cap of 32 passes with 2 violations (3 h 54
  at 7 threads, beside the lookup's build and the RTL checks). Its ECO
  (20 hold buffers trimmed off paths short of setup, 108 added) met a
  drain register's pin without an access point (DRT-1231) in its router,
  routed the whole slice again and ended at its cap of 16 passes with 1
  violation, a short on M3 between VDD and
  u_drain.g_bank[1].g_slot[3].u_gate.gated_clk. Its sign-off run
  (SIGNOFF FAIL, 23 passed) fails lvs and routing on that short and slack on
  2.8 ps of setup at SS from fwr_row[0] to the fill clock gate's enable,
  and is open on ir as in run R15 (0.600% and 0.581%). The top of run R16
  was started on it at the end of the session and has no routed
  database.
- The slice of run R15, on the RTL before the mends, passed every
  sign-off check but ir: its static drop is 0.600% on VDD and 0.581% on
  VSS against its 0.5% share, worst at a
  band register file, which the locked limits count at 7.5 mW (their
  Liberty's 5.5 mW with the specification's 2 mW added) where the
  requirements take 2 mW. Its setup margin is thin (+0.4 ps at SS, an
  output port's path). Run R15 took its ECO again on run R12's routed
  database: hold buffers that the tree's repair had put on paths short of
  setup came out where hold kept its margin (47, among them three of the
  four on each of rot_in_data[79] and [80], which had missed setup by 20.9
  ps), slew was repaired there (34 buffers), and a swap that cost hold went
  back. Its register file columns are 12.96 um wide since run R12 (9.72
  um before, where both the route and its ECO left 11 M6 shorts at one
  register file's pin edge), which makes the slice 154.224 um wide and its
  starting utilization 44.8% against the 46% target, within the floorplan
  check's 2 points. The lookup's tag SRAM counts 7.85 mW in the drop (the
  Liberty's 2.85 mW and the specification's 5 mW, which the check adds),
  where the requirements take 5 mW; it passes all the same.
- At the slice, sign-off's mutant check reports six survivors, which no
  test can kill, and passes its bars with them. Sign-off's own proof,
  which leaves every input of the slice free, does not decide them.
  `make mutant-proofs` (model/proofs, outside CI, about 8 minutes) checks
  five of them with sby from zeros, with each clock gate taken as the
  enable of its registers. Each set-up is also run once with another
  mutant or without the condition that its reason rests on, and must then
  find a difference.
  - u_issue.place_step_q[1] inverted (survivor 1, rtl/rc_slice_issue.v
    line 201). Each place start loads the step count with 0, and the
    mutant then counts 0, 3, 2, 1 where the design counts 0, 1, 2, 3, so
    both reach the last step on the same cycle and place_more, the count's
    only reader, never differs. A model check of the issue unit against
    this mutant (sby with abc pdr, outside the repository, from zeros and
    from any step count after reset) found every output equal, and the
    same set-up with bit 0 inverted found a difference at step 8.
  - The test enable of lane g0b1's coverage clock gate stuck at 1
    (survivor 23, rtl/rc_clock_gate.v line 8). The coverage register then
    loads in every cycle, but only the write of the next cycle reads it,
    and that write follows a compositing read at whose edge both designs
    load it. The lane's proof, with the register file's requests compared
    and its read data shared, finds the outputs and requests equal under
    any inputs, scan_en included.
  - The reset of write_q in lane g0b2 lost (survivor 91,
    rtl/rc_slice_lane.v line 39). A reset that arrives while the lane
    composites then leaves write_q high for one more cycle, and the
    register file takes one more write in the reset's second cycle. The
    reset clears that word's valid bit at the same edge, and a word whose
    valid bit is clear reads as zero until a compositing write sets the
    bit and rewrites the word. The slice's reset lasts two cycles or more
    whatever core_rst_n does, because the reset synchronizer holds its
    output until two edges after the pin rises. The proof (k-induction on
    the lane and its register file) holds under such resets and finds a
    difference when a reset may last one cycle.
  - Slot 7 of bank 3's drain queue loading every word of its bank
    (survivor 94, rtl/rc_slice_drain.v line 89). Only beat 15 reads the
    slot, and it waits for all eight words of the bank, after which the
    bank asks for no more until the row's last beat. The drain's proof,
    with the band granting any request and returning the word a cycle
    later, finds every output equal with scan_en low, and finds a
    difference for slot 6.
  - place_polarity_q and place_offset_q loaded in every cycle instead of
    at a place start (survivors 99 and 106, rtl/rc_slice_issue.v line
    209). The lookup's issue register changes only at an issue, at most
    once an issue interval, so the delayed command still carries the
    instance's offset and polarity in the four cycles in which the band
    reads for it, and no lane takes them in other cycles. The issue
    unit's proof, fed by such an issue register, finds the outputs equal
    and the offset and polarity equal whenever a lane reads, and finds a
    difference for each when the issue bus may change in any cycle.
- The DRC repair stage (flow/drc_repair.tcl) stopped on the slice each time
  on a drain register's pin without an access point (DRT-1231), and is off;
  it now shares the ECO's restart on that error, which has not been tried
  on it.
- The top of run R15b, on the RTL before the mends and on the lookup's
  run R11 and the slice's run R15 views, meets setup (+9.9 ps at SS) and hold (+6.8 ps at FF) in both
  modes, and has one pin over the slew limit at SS: slice 3's
  fwr_data[64] at 324.9 ps, behind a repeater of the second ECO that also
  drives slice 2's pin and reaches slice 3's over a long wire. Clocks
  (36.6 ps of clock slew at TT), DRC, LVS and routing pass. Run R15b is
  run R15's routed top taken through a second ECO stage (10_fix), which
  reads the constraints on the extraction and derates the partitions'
  views as sign-off does, and routes incrementally. Run R15 before it
  missed setup by 7.2 ps (the flow had set the partitions' views to a
  derate of 1.0) and hold by 8.7 ps at the fill inputs (its ECO had read
  the port budgets before any parasitics), with 9 pins over the slew
  limit after the first ECO's whole route of the top. Run R14, on the
  slice of run R12 with the flow's SDC mended, took run R13's input FIFO
  setup miss away and was not signed off. Sign-off's IR check reads
  2.815% (VDD) and 3.477% (VSS) at the partitions' pins' middles (2.80%
  and 3.45% in runs R11 and R12), a pending row of the tool's model;
  `make check-ir-spread` stands in for it (0.717% and 0.958%). The
  levels check stays open while the slice is open on its ir.
- The partitions' SRAMs count their Liberty's power with the
  specification's figure added by the sign-off configuration's locked
  limits (a 256x128 8.8 mW, a 64x64 register file 7.5 mW, the 64x256 tag
  SRAM 7.85 mW), where the requirements take 6, 2 and 5 mW for the drop.
  The locked figures are kept as they are; the difference is listed here.
- Of the project's own checks on the final data of every level (run
  R15b: the top of run R15b with the lookup of run R11 and the slice of
  run R15 on which it is built, all on the RTL before the mends), only the
  IR shares fail, on the slice
  (0.600% against 0.5%; the lookup 0.299%, the top 0.958% in
  check-ir-spread, and the top with the slice 1.558% pass). Flat timing
  passes (func setup +1.8 ps at SS and hold +3.3 ps at FF, both through a
  partition pin), as do scan shift through every chain, four-state, SLVT
  share and utilization. The miss stands in signoff/pending.
- `make signoff` (every level from a clean checkout to GDS, the signoff
  command at every level and the own scripts) has not run to its end in
  one piece. Run R16 is the first build of every level from an empty
  build folder, by make's stages (`make final-LEVEL gds-LEVEL
  views-LEVEL` for the partitions side by side, then `make gds views`);
  it has reached the lookup's sign-off (SIGNOFF PASS) and the slice's
  ECO. Since run R16 the flow's constraints derate the partitions' views
  by 5% at every stage of the top, as sign-off does (they had set them to
  1.0, so the top's stages before its second ECO timed the partitions'
  arcs about 5% short); no top has been built with it yet.
- Mutant survivors that no test kills, with the reason in the run logs of
  the mutant check: at the lookup, bit 12 of the cycle-1 tile-row (no legal
  stream puts a waiting entry at tile-row 4095 while a probe is at tile-row
  0) and the drain's claim of issue slots (at 16 pixels no slice waits
  more than 5 cycles for a beat, so the drain never raises the claim); at the top,
  bit 8 of the tag walk's zero key (an invalid way's key never reaches an
  output) and the in-flight lock of the first issue slot (a fill cannot
  reach the locked way before the instance's last read).

## Building

    make ci          # the test command (CI runs it through .ci/run)
    make place       # every level through detailed placement
    make gds         # both partitions, then the top, to GDS and views
    make eco-LEVEL   # the timing ECO on a routed level (on at every level; the slice by swaps and hold buffers)
    make swap-LEVEL  # threshold-voltage swaps after the ECO, on its extraction (lookup and slice)
    make repair-LEVEL  # the DRC repair of a routed level (off in the flow)
    make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC per level
    make signoff     # every level to GDS, the signoff command and own scripts
    make own-checks  # the project's own scripts on existing results
    make model       # Murphi models (outside CI)
    make mutant-proofs  # model checks of the slice's mutant survivors (outside CI)
    make bench-last-band  # the testbench's last_band run on the RTL of RTL_DIR (rtl by default)
    make bench-last-band-unmended  # the same on the RTL of 5db00c1, where it must fail

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` at
every level, the testbench's last_band run, the slice through global
placement, the floorplan and scan check (and its check on a damaged
slice), synthesis of the lookup and the top, and `signoff run --early` at
every level.

The last_band run drains a whole swath of 4,096 tile-rows (about 1.34
million core cycles), so it is not among the sign-off runs of design.json.
It checks that rows past 65535 are dropped. Instances in the swath's last
band keep their rows up to 65535, and the next swath's first tile-row
leaves empty. Its case marks tile-rows 0 to 4092 as empty (word 15 of its
first phase) and sets its own run limit (word 6 of the header), so its
beats file holds only the last four tile-rows. The Verilator build reads
the kit's cell models from the platform and is placed in build/bench_long.
Build and run take about 2 minutes on two threads.

Tools: Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 kit
and platform files of OpenROAD-flow-scripts, rumur (Debian package), and the
`signoff` command, which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `rc_params.vh` sets SLICE_PIXELS |
| model/ | reference model, case generator, SRAM models, Murphi models |
| tb/ | the top-level testbench |
| tests/faults/ | damaged inputs on which each own check must fail |
| tests/cases/ | generated test cases (with their generator in model/) |
| constraints/ | SDC by level, with modes func, shift, flow and views |
| flow/ | Yosys and OpenROAD scripts, per-level settings |
| signoff/ | sign-off configurations and the specification's limits |
| scripts/ | the floorplan and scan target check, and the own sign-off scripts |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |
