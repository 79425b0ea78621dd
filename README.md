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
whole sign-off run on record (run R7, runs/run_r7.rst): the lookup SIGNOFF
OPEN (setup -58.4 ps at SS, slew and IR open; hold, DRC, LVS, clocks,
equivalence and gate-level simulation pass), the slice SIGNOFF OPEN (setup
-268.9 ps at SS, slew up to 1.25 ns on the drain's scan enable, IR 1.35%,
seven routing violations left by the capped route, one of them a short,
each on its pending row) and the top SIGNOFF FAIL only on three pending
rows that no longer fail and are now removed (equivalence, RTL and
abstracts pass); its open items are setup -139.0 ps, hold -24.1 ps at FF,
slew, clock slew, IR (14.1% over slice 0, cause not found), one V5
spacing and the partitions' verdicts (see signoff/pending).

![Routed top, run R7](runs/mbalen_rc_routed.png)

![Routed lookup, run R5](runs/lookup_routed.png)

![Routed slice, run R6](runs/slice_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup -58.4 ps (47 endpoints); slice -268.9 ps (138 endpoints); top -139.0 ps (93 endpoints); all sign-off | R7 |
| hold WNS at SS and FF | 0 ps | lookup +3.3 ps (FF); slice -3.3 ps (FF, 11 endpoints); top -24.1 ps (FF, 69 endpoints); all sign-off | R7 |
| global route overflow | 0 | lookup 0, slice 0, top 0 | R5 |
| detailed route violations | 0 | lookup 0 after eight passes (1 h 27 at 7 threads, R5); top 0 after seven passes (46 min at 7 threads, R5); slice 7 after its cap of 32 passes (3 h 03 at 14 threads) | R5, R6 |
| DRC, LVS | clean | lookup clean; slice DRC passes, LVS open on one short, routing check open on 7 violations; top LVS passes, DRC open on one V5 spacing; all sign-off | R7 |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.524% (VDD), 0.532% (VSS); slice 1.25% (VDD), 1.35% (VSS); top 14.063% (VDD), 12.71% (VSS) inside slice 0's area, cause not found | R7 |
| clock slew | at most 60 ps at typical | lookup and slice pass the sign-off clocks check; top 71.3 ps at TT on 2 of 4,153 pins | R7 |
| power, workload at TT | none set | lookup 14.0 mW, slice 103.2 mW, top 437.1 mW with the partitions at their own runs' figures | R7 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | lookup 1.9% routed (`make check-slvt`); at most 1.7% placed | R5, P3 |
| starting utilization | 46% slice, 48% lookup | 46.2%, 47.8% (floorplan check) | R3 floorplans, R5 |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs are described in runs/runs.rst and the run
records beside it (run R6 in runs/run_r6.rst); the sign-off figures of every
level are in runs/signoff.csv.

## RTL freeze

The RTL is frozen at commit 4636ebd. Later RTL changes need a reason from a
report, a review finding or a failing test. Changes since: fe9722b holds the
rotation's load enable and source select once instead of once per
destination, where synthesis had merged the equal registers and sign-off's
RTL-to-netlist check found 256 registers apart (run R6); the check passes
in run R7. Die outlines from the floorplan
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

- The lookup misses setup by 58.4 ps at SS on paths from the scoreboard's
  eligibility into the in-flight table's counts, has 11 to 22 pins over the
  320 ps slew limit, and 0.52 to 0.53% of IR drop against its 0.5% share
  (runs R5, R6).
- The slice misses setup by 268.9 ps at SS on the drain's beat select, has
  371 pins over the slew limit (the drain's scan enable, up to 1.25 ns),
  1.25 to 1.35% of IR drop against its 0.5% share, and seven routing
  violations that its capped detailed route left, one a short (run R6). It
  is routed without repair after global route and without the ECO stage.
- A scan-enable tree built by location (flow/scan_enable_tree.tcl, off)
  cut the slice's placed wire length by 10% but its global route read
  setup -89.8 ps at SS against -62.8 ps (run R7, on a scratch copy); its
  slews were not read, and the slice's route (three hours) was not run
  with it.
- The DRC repair stage (flow/drc_repair.tcl) stopped on the slice each time
  on a drain register's pin without an access point (DRT-1231), and is off.
- The top (built on the partitions' routed views, run R7) misses setup by
  139.0 ps at SS and hold by 24.1 ps at FF, has 119 pins over the slew
  limit at SS, 2 clock pins over 60 ps at TT, one V5 spacing, and 14.1% of
  static drop inside slice 0's area, whose cause is not found (the band
  row whose ground rail stood alone in run R6 is removed). Equivalence,
  RTL, crossings and abstracts pass.
- A call of make can run a partition's final stage again although its key
  is unchanged (seen in run R7 after synthesis ran again on an RTL change
  that left the partitions' netlists the same); the cause is not found.
  The final database came out byte for byte the same, but the GDS streamed
  again is not, so a partition's own sign-off run must follow it for the
  top's levels check.
- The ECO stage (flow/eco.tcl) repairs on the extracted routed database and
  routes only the nets that it touched. On the R5 lookup its repair met
  setup at SS on its estimate, but its router stopped in its third pass on
  a pin left without an access point (DRT-1231, run R6), so it is switched
  off at every level.
- Of the project's own checks on the final data of every level (run R7),
  flat timing fails (func setup -444.2 ps at SS into slice 3's fill
  registers, func hold -24.1 ps and shift hold -9.4 ps at FF) and the IR
  shares fail (15.418% through the top and a slice against 3%); scan shift,
  four-state, SLVT share and utilization pass. Both misses stand in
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
    make eco-LEVEL   # the timing ECO on a routed level (off in the flow)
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
