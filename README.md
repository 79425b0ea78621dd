# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. The lookup is signed off: run R11 gives SIGNOFF
PASS (setup +5.0 ps at SS, hold +7.5 ps at FF, IR drop 0.299%), built with
fanout trees by location and threshold-voltage swaps after its ECO. Every
level has a routed database, a GDS and a whole sign-off run on record
(run R11, runs/run_r11.rst). The slice (run R10's route, run R11's ECO) is
SIGNOFF OPEN: hold now passes with 103 hold buffers routed in its ECO,
and it misses setup by 20.3 ps at SS on one clock-gate enable and output
setup by 9.3 ps on one port, has 62 pins over the slew limit (up to
469.6 ps), 0.598% and 0.580% of IR drop against its 0.5% share, and 11 M6
shorts and two M4 spacings over one register file's pin edge, which LVS
counts too (9 shorts). The top, rebuilt in run R11 on the current RTL and
the partitions' run R10 views, is SIGNOFF OPEN: setup -35.0 ps at SS on 27
endpoints (-99.6 ps in run R9), hold -6.5 ps at FF on 4 endpoints, 9 pins
over the slew limit (up to 0.728 ns), port skew 58.3 ps against 50 ps,
and sign-off's IR check reads 2.80% and 3.45% against 2.5% with each
partition's current drawn at its pins' middles (a 'tool:' row); DRC, LVS,
routing, equivalence, RTL, crossings, gate-level simulation and mutants
pass. Both partitions have changed since the top was built on their
views, so the top is built again in a later run.

![Routed top, run R11](runs/mbalen_rc_routed.png)

![Routed lookup, run R11 (signed off)](runs/lookup_routed.png)

![Routed slice, run R11 (ECO on run R10's route)](runs/slice_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup +5.0 ps (R11); slice -20.3 ps (1 endpoint; output setup -9.3 ps on one port, R11); top -35.0 ps (27 endpoints, TNS -0.339 ns, R11); all sign-off | R11 |
| hold WNS at SS and FF | 0 ps | lookup +7.5 ps (FF); slice +0.2 ps (FF, flow's final report; sign-off's slack check passes); top -6.5 ps (FF, 4 endpoints); all R11 | R11 |
| global route overflow | 0 | lookup 0, slice 0, top 0 | R5 |
| detailed route violations | 0 | lookup 0 after its route and its ECO's route; top 0 after its route and its ECO's route; slice 13 (11 M6 shorts, 2 M4 spacings) at its ECO router's cap of 16 passes, over one register file's pin edge, where its route had left 11 (R10) | R11 |
| DRC, LVS | clean | lookup clean; slice DRC passes, LVS open on 9 shorts, routing check open on 13 violations; top DRC (234 of 1,168 windows), LVS and routing pass; all sign-off | R11 |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.210% (VDD), 0.299% (VSS) (R11); slice 0.598% (VDD), 0.580% (VSS) (R10 grid, R11); top 2.799% (VDD), 3.451% (VSS) in sign-off's check, which draws each partition's current at its pins' middles (R11) | R11 |
| clock slew | at most 60 ps at typical | every level passes the sign-off clocks check (lookup 40.8 ps, R11) | R11 |
| power, workload at TT | none set | lookup 13.9 mW (R11), slice 102.9 mW (R10), top 436.9 mW (R11, with the partitions at their own runs' figures) | R11, R10 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | slice 2.2%, lookup 2.2%, top 1.8% of the final cells (`make check-slvt`) | R11 |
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
edge; the top is built on it from run R11, where scan_out no longer
appears among the misses. Die outlines from the floorplan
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

- The slice (run R10's route, run R11's ECO) misses setup by 20.3 ps at
  SS on one clock-gate enable (from the fwr_row[0] input) and output setup
  by 9.3 ps on one drain output, has 62 pins over the slew limit (up to
  469.6 ps; among them leaf buffers of the fanout trees, whose root nets
  span their leaves), 0.598% and 0.580% of IR drop against its 0.5% share
  (worst at the east band register file), and 11 M6 shorts and two M4
  spacings between signal nets over the east pin edge of band register
  file group 1 bank 0, where its route (run R10) and its ECO's router
  (run R11, cap of 16 passes) both stopped (LVS counts 9). Its ECO makes
  threshold-voltage swaps and hold buffers (ECO_MOVES swap_hold); hold
  passes. Slew is not repaired there, since its ECOs with every move did
  not route in runs R8 and R9. The lookup's tag SRAM counts 7.85 mW in the
  drop (the Liberty's 2.85 mW and the specification's 5 mW, which the
  check adds), where the requirements take 5 mW; it passes all the same.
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
- The top (run R11, on the partitions' run R10 views) misses setup by
  35.0 ps at SS on 27 endpoints, worst from u_rotation.select[2] through
  seven BUFx24 of the gain repair in a row (the top has no fanout trees by
  location yet), and hold by 6.5 ps at FF on 4 endpoints from the lookup's
  iss_y[5] into the drain. Nine pins are over the slew limit (up to 0.728
  ns): where a driver keeps other loads, the ECO's copy for its slow loads
  stands at those loads, at the end of the long wire. Four port registers
  are up to 8.3 ps over their 50 ps of port skew (u_out_buffer's
  output_last_reg worst), whose clock passes one of the split buffers by
  which the tree's tuning takes far sinks off a leaf, a stage more than
  the other port registers. The
  global route no longer weighs resistance (GRT-0183 in run R9). Sign-off's
  IR check reads 2.80% (VDD) and 3.45% (VSS) at the partitions' pins'
  middles, now that their pins stand every 2.7 um (4.71% and 5.84% in run
  R9); `make check-ir-spread` stands in for it. Sign-off's drc reads 234
  of the die's 1,168 windows and passes; the V5 pair that it met in run
  R9 lay in the slice's earlier layout.
- The partitions' SRAMs count their Liberty's power with the
  specification's figure added by the sign-off configuration's locked
  limits (a 256x128 8.8 mW, a 64x64 register file 7.5 mW, the 64x256 tag
  SRAM 7.85 mW), where the requirements take 6, 2 and 5 mW for the drop.
  The locked figures are kept as they are; the difference is listed here.
- Of the project's own checks on the final data of every level (run R11:
  the top built on the partitions' run R10 views, with the run R11
  partitions' netlists and parasitics), flat timing fails (func setup
  -35.0 ps at SS inside the top, -21.0 ps through a partition pin from
  slice 2's drn_out_valid; func hold -9.0 ps at FF through a partition pin
  from the lookup's iss_y_q[5]) and the IR shares fail on the slice
  (0.598% against 0.5%; the lookup 0.299%, the top 1.060% and the top with
  the slice 1.658% pass); scan shift through every chain, four-state,
  SLVT share, utilization and the top's IR drop (check-ir-spread, 0.639%
  and 1.060%) pass. The scan shift's trace now passes the top's scan_en
  gate after slice 3's chain ends, and fails when that gate's other input
  is not scan_en. The misses stand in signoff/pending.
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
    make eco-LEVEL   # the timing ECO on a routed level (on at every level; the slice by swaps and hold buffers)
    make swap-LEVEL  # threshold-voltage swaps after the ECO, on its extraction (lookup and slice)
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
