# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. Every level's layout is built on the RTL of
commit b50cd9d; the specification lists the RTL changes since the freeze
under RTL freeze. Both partitions are signed off (SIGNOFF PASS, run
R19): the lookup (run R16) with setup +5.0 ps at SS, hold +7.5 ps at FF
and IR drop 0.299%, and the slice (run R17) with setup +1.2 ps at SS,
hold +0.3 ps at FF and IR drop 0.441%. The top (run R18) is built on both
partitions' views as written again in run R18, with their input checks
derated and indexed by the slew that the top brings. It passes every
sign-off check but IR (SIGNOFF OPEN, run R19): setup +13.7 ps at SS, hold
+6.4 ps at FF, no pin over the slew limit, clocks, DRC, LVS, routing and
levels. Sign-off's IR check reads 2.072% (VDD) and 2.559% (VSS) against
2.5% with each partition's current drawn at its pins' middles (a 'tool:'
row); `make check-ir-spread`, which stands in for it, reads 0.582% and
0.705%. The project's own checks pass: flat timing of the whole design
reads +6.1 ps of setup at SS and +0.4 ps of hold at FF (run R18), and the
IR shares pass (run R19).

![Routed top, run R18](runs/mbalen_rc_routed.png)

![Routed lookup, run R16 (signed off)](runs/lookup_routed.png)

![Routed slice, run R17](runs/slice_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup +5.0 ps (R16); slice +1.2 ps (R17); top +13.7 ps (R18); all sign-off; flat timing of the whole design (own check) +6.1 ps (R18) | R16, R17, R18 |
| hold WNS at SS and FF | 0 ps | lookup +7.5 ps (FF, R16); slice +0.3 ps (FF, R17); top +6.4 ps (FF, R18); all sign-off; flat timing of the whole design (own check) +0.4 ps at FF (R18) | R16, R17, R18 |
| global route overflow | 0 | lookup 0 (R16), slice 0 (R16), top 0 (R18) | R16, R18 |
| detailed route violations | 0 | lookup 0 after its route and its ECO's route (R16); slice 2 after its route's 32 passes and 1 after its ECO's whole route (R16), a short that the supply via stack's removal cleared (R17; sign-off's routing passes); top 0 after its route, its ECO's whole route and its second ECO's incremental route (R18) | R16, R17, R18 |
| DRC, LVS | clean | lookup clean (R16); slice DRC (36 of 160 windows), LVS and routing pass (R17); top DRC (237 of 1,184 windows), LVS and routing pass (R18); all sign-off | R16, R17, R18 |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.210% (VDD), 0.299% (VSS); slice 0.441% (VDD), 0.427% (VSS); top 2.072% (VDD) and 2.559% (VSS) in sign-off's check, which draws each partition's current at its pins' middles, and 0.582% and 0.705% in `make check-ir-spread`; on the layouts of R16, R17 and R18 | R19 |
| clock slew | at most 60 ps at typical | every level passes the sign-off clocks check (lookup 40.8 ps, R16; slice 50.1 ps, R17; top 27.6 ps, R18) | R16, R17, R18 |
| power, workload at TT | none set | lookup 11.1 mW, slice 75.7 mW, top 325.1 mW (with the partitions at their own runs' figures); on the layouts of R16, R17 and R18 | R19 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles, also with a marker to every second tile-row and on one word column | bench `workload`, `drain`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | slice 2.5% (R17), lookup 2.2% (R16), top 1.2% (R18) of the final cells (`make check-slvt`) | R16, R17, R18 |
| starting utilization | 46% slice, 48% lookup | 44.9% (slice, whose width is set by its macro rows; `make check-utilization`), 47.8% (lookup), within the floorplan check's 2 points | R17, R16 |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| coverage | 90% of lines and branches | 100% at every level, with two waits of the top left out with their reasons (the drain's wait for a tile-row's last beat to enter the output buffer, and the input FIFO's wait for the flush acknowledge) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs are described in runs/runs.rst and the run
records beside it (runs R16 to R19 in runs/run_r16.rst to
runs/run_r19.rst); the sign-off figures of every level are in
runs/signoff.csv, from the whole sign-off runs of run R19 on the lookup of
run R16, the slice of run R17 and the top of run R18.

## RTL freeze

The RTL is frozen at commit 4636ebd. Later RTL changes need a reason from a
report, a review finding or a failing test. The specification lists every
change since the freeze, with its reason and the first run built on it,
and the die outlines that the floorplan gives, under RTL freeze.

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
- The slice of run R17, on the mended RTL, is signed off (run R19) with
  thin setup and hold margins: setup +1.2 ps at SS (an output port's path)
  and hold +0.3 ps at FF (a scan input). Run R17 starts from run R16's ECO
  database: the swap stage now takes a clock gate whose enable misses
  setup to SLVT (the fill gate u_tile.u_fill_gate, whose enable path from
  fwr_row[0] had missed by 2.8 ps at sign-off), and the one short that the
  ECO's whole route left, on M3 between VDD and
  u_drain.g_bank[1].g_slot[3].u_gate.gated_clk at the edge of a VDD via
  stack's M3 pad, is cleared by taking out that stack (V2, M3 pad, V3 and
  V4 of the crossing of the M2 rail at y = 60.21 um and the M5 strap at x
  = 101.47 um); the rail and the strap keep their other stacks, and the
  drop reads as before. The router, with the wires of 24 nets around the
  short removed, had stood at that one violation from its 13th pass to its
  21st. Its register file columns are 12.96 um wide since run R12, which
  makes the slice 154.224 um wide and its starting utilization 44.9% (run
  R17) against the 46% target, within the floorplan check's 2 points.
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
- The DRC repair stage's routing mode (DRC_REPAIR 1, flow/drc_repair.tcl)
  did not clear the slice's one short in run R17 (stopped after 21 passes
  at one violation); the slice uses its supply mode (DRC_REPAIR supply,
  flow/supply_short.tcl). The routing mode now restarts its router after
  a stop on a pin without an access point (DRT-1231) with the wires of
  that pin's cell removed; no run has met that stop in it yet.
- The top of run R18 is built on the lookup of run R16 and the slice of
  run R17 with their views written again: each input's setup and hold is
  measured with the partition's derates at input slews from 5 to 320 ps,
  and the fast view's clock-to-output arcs are the shortest paths
  (flow/timing_view.tcl). The views written by write_timing_model alone
  had left out the derates of the partitions' own paths and the slew at
  the pin, and sign-off had read +23.4 ps where flat timing read -29.4 ps
  (run R17). A last stage (flow/patch.tcl) swaps cells to SLVT where
  setup comes within 12 ps, since the views still time a path launched in
  a partition from a clock pin without slew (flat timing read 7.4 ps less
  than sign-off on slice 3's drn_out_valid before it), and moves partition
  pins within 5% of the slew limit to repeaters. In run R18 it made 14
  swaps and found no such pin. Its repeater step was tried only on run
  R17's database, where it placed one repeater for slice 3's fwr_data[64];
  its router, in a session of its own, reads Metal Spacing violations on
  the supply and clock nets of that database even unchanged (493 after
  each of two passes), so the step, which fails on any violation left,
  cannot finish there as it stands. Sign-off reads setup +13.7 ps
  at SS, hold +6.4 ps at FF, no pin over the slew limit, clock slew 27.6
  ps at TT and port skew 42.6 ps; DRC (237 of 1,184 windows), LVS and
  routing pass. Sign-off's IR check (run R19, signoff 1.6d) reads 2.072%
  on VDD, passing, and 2.559% on VSS against 2.5% at slice 0's pins'
  middles, a pending row of the tool's model; `make check-ir-spread`
  stands in for it (0.582% on VDD, 0.705% on VSS).
- The project's own checks on the final data of every level (the top
  of run R18 with the lookup of run R16 and the slice of run R17) pass.
  Flat timing reads +6.1 ps of setup at SS (slice 0's rotation
  output into the top) and +0.4 ps of hold at FF (inside the slices, as
  in the slice's own run), +14.7 ps of hold through partition pins, and
  passes shift mode (run R18). Scan shift through every chain, four-state
  on RTL and netlist, SLVT share and utilization pass (run R18);
  check-ir-spread (0.582% on VDD, 0.705% on VSS) and the IR shares (the
  slice 0.441%, the lookup 0.299%, the top 0.705%, the top with the slice
  1.146% against 3%) pass (run R19).
- `make signoff` (every level from a clean checkout to GDS, the signoff
  command at every level and the own scripts) last ran to its end in one
  piece in run R18, on the build folder of runs R16 to R18, whose stages
  it found up to date. Run R19 ran its signoff steps and the two IR checks
  again on the same build folder; its other own checks read layouts and
  netlists that have not changed since. It has not run from a clean
  checkout; run R16 is the last build of every level from an empty build
  folder, by make's stages.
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
    make fix-LEVEL   # the second ECO on the last routed database (the top)
    make patch-LEVEL # swaps near a setup miss and repeaters on partition pins near the slew limit (the top)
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
