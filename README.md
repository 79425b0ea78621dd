# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. In run R4 the lookup partition is routed with no
detailed routing violations, streamed to GDS, has its views, and has a whole
sign-off run (SIGNOFF FAIL: setup, slew and IR open, two stale pending rows;
hold, DRC, LVS, clocks, equivalence and gate-level simulation pass). The
slice's detailed route in run R4, started without repair after global
route, stood at 894 violations after seven passes (3 h) and was stopped
unfinished, so the slice has no routed database. The top was taken through its tree and
global route, and into detailed routing, on scratch views of the partitions
(the slice's from its tree stage, the lookup's from run R3); it has no GDS
and no sign-off run yet.

![Routed lookup, run R4](runs/lookup_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup -111.1 ps (58 endpoints, sign-off); slice -279.8 ps at global route, unrepaired; top -29.2 ps at global route on scratch views | R4 |
| hold WNS at SS and FF | 0 ps | lookup +6.2 ps (FF, func), +11.6 ps (FF, shift), sign-off passes; slice -23.1 ps (FF) at global route | R4 |
| global route overflow | 0 | lookup 0, slice 0, top 0 | R4 |
| detailed route violations | 0 | lookup 0 after six passes (2 h 05 at 7 threads); slice 894 after seven passes, stopped; top (scratch views) 840 after two passes, stopped | R4 |
| DRC, LVS | clean | lookup clean (sign-off run) | R4 |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.521% (VDD), 0.532% (VSS) | R4 |
| clock slew | at most 60 ps at typical | lookup passes the sign-off clocks check (port skew and slew); slice 69.4 ps at SS at global route (estimate) | R4 |
| power, workload at TT | none set | lookup 14.0 mW | R4 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | at most 1.7% placed | P3 |
| starting utilization | 46% slice, 48% lookup | 46.2%, 47.8% (floorplan check) | R3 floorplans |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs are described in runs/runs.rst and the run
records beside it (run R4 in runs/run_r4.rst); the lookup's sign-off figures
are in runs/signoff.csv.

## RTL freeze

The RTL is frozen at commit 4636ebd. Later RTL changes need a reason from a
report, a review finding or a failing test. Die outlines from the floorplan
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

- The lookup misses setup by 111.1 ps at SS on paths from the scoreboard to
  the iss_* output registers, whose clock arrives 62 ps before the launching
  registers' in the builder's tree, and has 29 to 30 pins over the 320 ps
  slew limit and 0.52 to 0.53% of IR drop against its 0.5% share (run R4).
  The clock tuning that the slice and the top use is off in the lookup,
  whose tree passed the clock checks as built.
- The slice's repair after global route did not converge in the router,
  neither incremental (R3, R4) nor as a second whole route (R4), so run R4
  routes it unrepaired: -279.8 ps of setup at SS at global route, on the
  drain's beat select (a select net through six BUFx24 stages, 286 ps of
  wire before its last gate).
- The ECO stage (flow/eco.tcl) repairs on the extracted routed database and
  routes the level again; it met hold and left -2.0 ps of setup on the R3
  lookup before its reroute, but its detailed route takes as long as a
  whole one (about two hours), and it is switched off at every level.
- The top has been routed only on scratch views of the partitions, outside
  the Makefile's build, and has no GDS, views or sign-off run. The flow
  builds it on the routed partitions' views.
- Flat timing, the scan shift simulation, the four-state simulation, the
  SLVT share, utilization and the IR shares have not been run on final data
  of every level; each stands in signoff/pending.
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
