# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. Every level has a routed database, a GDS and a
whole sign-off run on record (runs R9 and R10, runs/run_r10.rst). The
slice, rebuilt in run R10 with fanout trees by location and a grid of
straps every 2.7 um, is SIGNOFF OPEN: setup -19.8 ps at SS on one endpoint
(-268.9 ps in run R8), hold -18.3 ps at FF on 19 endpoints, 63 pins over
the slew limit (up to 469.8 ps), IR 0.598% and 0.580% against its 0.5%
share (1.25% and 1.35%), and 11 M6 shorts left by its capped route over
one register file's pin edge, which LVS counts too. The lookup, rebuilt in
run R10 on the same grid, is SIGNOFF OPEN: IR drop now passes (0.197%
against 0.5%; 0.531% in run R9), hold passes (+5.6 ps at FF), and setup
misses by 52.8 ps at SS on 27 endpoints (+6.7 ps in run R9), through the
gain repair's chains of BUFx24 that the slice's fanout trees replaced;
5 pins at FF are up to 8.2 ps over the slew limit. The top's record is run R9's,
built on the partitions' earlier views: it misses setup by 99.6 ps at SS
(41 endpoints) and output setup on scan_out by 140.6 ps, has nine pins
over the slew limit and one port register 2.4 ps over its skew limit, and
keeps the V5 spacing inside the slice; hold (+0.5 ps at FF), equivalence,
RTL, crossings, abstracts, LVS and routing pass. Sign-off's IR check reads
4.71% and 5.84% at the partitions' middles, where it draws each
partition's whole current (the same again with signoff 1.6d in run R10);
the own check that draws it along the partitions' pins reads 0.945% and
1.377% against the top's 2.5% (a 'tool:' row). The top's RTL now holds
scan_out[3:0] low outside shift, and the top has not been built on it or
on the R10 partitions.

![Routed top, run R9](runs/mbalen_rc_routed.png)

![Routed lookup, run R10 (ECO)](runs/lookup_routed.png)

![Routed slice, run R10](runs/slice_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup -52.8 ps (27 endpoints, R10); slice -19.8 ps (1 endpoint; output setup -6.8 ps on one port, R10); top -99.6 ps (41 endpoints, TNS -1.641 ns; scan_out output setup -140.6 ps), R9; all sign-off | R10, R9 |
| hold WNS at SS and FF | 0 ps | lookup +5.6 ps (FF, R10); slice -18.3 ps (FF, 19 endpoints, R10); top +0.5 ps (FF, R9); all sign-off | R10, R9 |
| global route overflow | 0 | lookup 0, slice 0, top 0 | R5 |
| detailed route violations | 0 | lookup 0 after its ECO's route (R10); top 0 after its route, 1,006 after its ECO's 64 passes (gated clock nets' double spacing against the rails; sign-off's routing check, at the LEF's spacing, passes), R9; slice 11 (all M6 shorts) after its cap of 32 passes (2 h 52 at 8 threads, R10) | R10, R9 |
| DRC, LVS | clean | lookup clean (R10); slice DRC passes, LVS open on 10 shorts, routing check open on 11 M6 shorts (R10); top LVS and routing pass, DRC open on one V5 spacing inside the slice (R9); all sign-off | R10, R9 |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.197% (R10; 0.531% in R9 on straps every 5.4 um); slice 0.598% (VDD), 0.580% (VSS) (R10); top 0.945% (VDD), 1.377% (VSS) with the partitions' current along their pins (`make check-ir-spread`), 4.71% and 5.84% in sign-off's check, which draws it at their pins' middles (R9) | R10, R9 |
| clock slew | at most 60 ps at typical | every level passes the sign-off clocks check (top 27.9 ps) | R8 |
| power, workload at TT | none set | lookup 14.1 mW (R10), slice 102.9 mW (R10), top 437.5 mW (R9) with the partitions at their own runs' figures | R10, R9 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | lookup 1.9% routed (`make check-slvt`); at most 1.7% placed | R5, P3 |
| starting utilization | 46% slice, 48% lookup | 46.2%, 47.8% (floorplan check) | R3 floorplans, R5 |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs are described in runs/runs.rst and the run
records beside it (run R9 in runs/run_r9.rst); the sign-off figures of every
level are in runs/signoff.csv.

## RTL freeze

The RTL is frozen at commit 4636ebd. Later RTL changes need a reason from a
report, a review finding or a failing test. Changes since: fe9722b holds the
rotation's load enable and source select once instead of once per
destination, where synthesis had merged the equal registers and sign-off's
RTL-to-netlist check found 256 registers apart (run R6); the check passes
in run R7. A second change holds the top's scan_out[3:0] low while scan_en
is low, since sign-off of run R9 found them 140.6 ps short of output setup
at SS in func mode, where they cross the band from slice 3 to the west
edge; the top has not yet been built on it. Die outlines from the floorplan
of the frozen RTL: slice 152.064 x 97.200 um (14,780.6 um2), lookup 98.928 x
97.200 um (9,615.8 um2), top 727.056 x 154.440 um (112,286.5 um2). The
specification gives the same under RTL freeze.

## What is closed and what is open

Closed: specification, interface and design review documents (DR-1 to
DR-16); Murphi models of the miss/fill protocol and the lookup pipeline
(`make model`); the RTL of every level at full size, frozen; the reference
model and the self-checking testbench (12 runs, all passing on RTL at every
level); mutants and coverage in CI; constraints by level and mode; sign-off
configurations; the flow through detailed routing, fill, GDS and views,
with scan chains stitched by location; the project's own sign-off scripts
with a fault each.

Open:

- The lookup (run R10) misses setup by 52.8 ps at SS on 27 endpoints and
  has 5 pins at FF up to 328.2 ps against the 320 ps slew limit. Its ECO's
  repair read +5.2 ps (without a wire estimate on new nets) and +5.5 ps
  (with the placement's) on its estimates, and -44.3 and -52.8 ps once
  routed: the misses run through the gain repair's chains of BUFx24 and a
  clone of one, which the fanout trees by location replace on the slice;
  the lookup is not yet built with them. Its IR drop passes (0.197%) on
  straps every 2.7 um; its tag SRAM counts 7.85 mW in the drop (the
  Liberty's 2.85 mW and the specification's 5 mW, which the check adds),
  where the requirements take 5 mW.
- The slice (run R10) misses setup by 19.8 ps at SS on one clock-gate
  enable (from the fwr_row[0] input) and output setup by 6.8 ps on one
  drain output, hold by 18.3 ps at FF on 19 endpoints, has 63 pins over
  the slew limit (up to 469.8 ps; among them leaf buffers of the fanout
  trees, whose root nets span their leaves), 0.598% and 0.580% of IR drop
  against its 0.5% share (worst at the east band register file), and 11
  M6 shorts between signal nets that its detailed route left after its cap
  of 32 passes, all over the east pin edge of band register file group 1
  bank 0 (LVS counts 10). Its ECO makes threshold-voltage swaps alone
  (118), since its ECOs with every move did not route in runs R8 and R9;
  hold needs buffers and so an ECO route. The fanout trees (every net over
  24 loads, flow/fanout_tree.tcl) replaced run R7's scan-enable tree.
- At the slice, sign-off's mutant check of run R10 reports one survivor,
  u_issue.place_step_q[1] inverted (rtl/rc_slice_issue.v line 182), which
  no test can kill. Each place start loads the step count with 0, and the
  mutant then counts 0, 3, 2, 1 where the design counts 0, 1, 2, 3, so
  both reach the last step on the same cycle and place_more, the count's
  only reader, never differs. A model check of the issue unit against this
  mutant (sby with abc pdr, outside the repository, from zeros and from
  any step count after reset) found every output equal; the same set-up
  with bit 0 inverted found a difference at step 8. Sign-off's own proof
  leaves it undecided, so it stays a survivor.
- The DRC repair stage (flow/drc_repair.tcl) stopped on the slice each time
  on a drain register's pin without an access point (DRT-1231), and is off;
  it now shares the ECO's restart on that error, which has not been tried
  on it.
- The top (run R9) misses setup by 99.6 ps at SS (41 endpoints, from
  slice 2's drn_out_valid into the drain chain) and output setup on
  scan_out[0] to [3] by up to 140.6 ps at SS and 40.4 ps at TT, in func
  mode, where those ports carry the chain ends of slice 3 across the band.
  Nine pins are over the slew limit (up to 1.0 ns): the ECO moved single
  loads of wire repeaters to copies placed at the loads, which left the
  copies at the end of the long wires. One port register (port_open_reg)
  is 2.4 ps over its 50 ps of port skew. The ECO's router ended at 1,006
  violations, spacings of gated clock nets with a double-spacing rule that
  the ECO's global route did not see; sign-off's routing check, at the
  LEF's spacing, passes. The global route no longer weighs resistance
  (GRT-0183 in run R9). Sign-off's IR check reads 4.71% (VDD) and 5.84%
  (VSS) at the partitions' middles; `make check-ir-spread` stands in and
  reads 0.945% and 1.377%. Grid trials in run R9 brought the check's model
  to 1.9% and 3.0% at best.
- The V5 spacing (32 nm against 33 nm) lies between two cuts of the
  slice's own routing on adjacent M6 tracks, in every slice copy. Sign-off's
  drc reads sampled windows and has reported it only in slice 0 at the top,
  not in the slice's own run.
- The partitions' SRAMs count their Liberty's power with the
  specification's figure added by the sign-off configuration's locked
  limits (a 256x128 8.8 mW, a 64x64 register file 7.5 mW, the 64x256 tag
  SRAM 7.85 mW), where the requirements take 6, 2 and 5 mW for the drop.
  The locked figures are kept as they are; the difference is listed here.
- Of the project's own checks on the final data of every level (run R9;
  not run again in run R10, whose slice the top is not yet built on),
  flat timing fails (func setup -262.1 ps at SS, -138.4 ps through a
  partition pin on slice 3's scan_out[3]; func hold -5.5 ps at FF through
  a partition pin) and the IR shares fail on the partitions (slice 1.354%,
  lookup 0.531% against 0.5%; the top 1.377% and the top with the slice
  2.731% pass); scan shift, four-state, SLVT share, utilization and the
  top's IR drop (check-ir-spread) pass. The misses stand in
  signoff/pending.
- Mutant survivors that no test kills, with the reason in the run logs of
  the mutant check: at the lookup, bit 12 of the cycle-1 tile-row (no legal
  stream puts a waiting entry at tile-row 4095 while a probe is at tile-row
  0) and the drain's claim of issue slots (at 16 pixels compositing leaves
  the drain enough free banks, so the claim changes no output); at the top,
  bit 8 of the tag walk's zero key (an invalid way's key never reaches an
  output) and the in-flight lock of the first issue slot (a fill cannot
  reach the locked way before the instance's last read).

## Building

    make ci          # the test command (CI runs it through .ci/run)
    make place       # every level through detailed placement
    make gds         # both partitions, then the top, to GDS and views
    make eco-LEVEL   # the timing ECO on a routed level (on at every level; the slice by threshold-voltage swaps alone)
    make repair-LEVEL  # the DRC repair of a routed level (off in the flow)
    make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC per level
    make signoff     # every level to GDS, the signoff command and own scripts
    make own-checks  # the project's own scripts on existing results
    make model       # Murphi models (outside CI)

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` at
every level, the slice through global placement, the floorplan and scan
check (and its check on a damaged slice), synthesis of the lookup and the
top, and `signoff run --early` at every level.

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
