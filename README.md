# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. Run R5 rebuilt every level from an empty build
folder. The lookup is routed clean, streamed to GDS, has its views and a
whole sign-off run (SIGNOFF OPEN: setup -58.4 ps at SS, slew and IR open;
hold, DRC, LVS, clocks, equivalence and gate-level simulation pass). The top
is placed, clocked and routed clean on the partitions' early views (from
their global routes) and waits for the slice's routed views and GDS for its
own GDS and sign-off run. The slice's detailed route stood at 6 violations
after 46 passes (5 h at 8 threads), its passes then taking 30 minutes, and
was stopped at the end of the session, so the slice has no routed database.

![Routed lookup, run R5](runs/lookup_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup -58.4 ps (47 endpoints, sign-off); slice -62.8 ps at global route; top -31.8 ps at global route on early views | R5 |
| hold WNS at SS and FF | 0 ps | lookup +3.3 ps (FF, func), sign-off passes; slice -0.1 ps (FF) at global route; top -5.6 ps (FF) at global route | R5 |
| global route overflow | 0 | lookup 0, slice 0, top 0 | R5 |
| detailed route violations | 0 | lookup 0 after eight passes (1 h 27 at 7 threads); top 0 after seven passes (46 min at 7 threads); slice 6 after 46 passes, stopped | R5 |
| DRC, LVS | clean | lookup clean (sign-off run) | R5 |
| static IR drop | 0.5% per rail in a partition, 2.5% in the top | lookup 0.524% (VDD), 0.532% (VSS) | R5 |
| clock slew | at most 60 ps at typical | lookup passes the sign-off clocks check (port skew and slew); slice 67.1 ps and top 63.6 ps at SS at the tree stage (estimates) | R5 |
| power, workload at TT | none set | lookup 14.0 mW | R5 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | lookup 1.9% routed (`make check-slvt`); at most 1.7% placed | R5, P3 |
| starting utilization | 46% slice, 48% lookup | 46.2%, 47.8% (floorplan check) | R3 floorplans, R5 |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs are described in runs/runs.rst and the run
records beside it (run R5 in runs/run_r5.rst); the lookup's sign-off figures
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

- The lookup misses setup by 58.4 ps at SS on paths from the scoreboard's
  eligibility into the in-flight table's counts, has 11 to 22 pins over the
  320 ps slew limit, and 0.52 to 0.53% of IR drop against its 0.5% share
  (run R5).
- The slice is routed without repair after global route, since the
  router's incremental route after repair did not converge (runs R3, R4);
  with a resistance-aware route it reads -62.8 ps of setup at SS and
  -0.1 ps of hold at FF at global route (run R5). Its detailed route
  converges slowly: 23,577 violations after the first pass, 242 after
  the eleventh, 12 after the twenty-third and 6 from the thirty-sixth on,
  with passes growing from 3 to 30 minutes. The flow now caps the slice's
  passes at 40 and writes the database with the violations left, and
  reports the violations every fifth pass, so that their places can be
  read before the run ends.
- The top is built on the partitions' early views (abstracts and timing
  views from their global routes); its timing reports, GDS and sign-off
  take the routed views, so they wait for the slice's.
- The ECO stage (flow/eco.tcl) repairs on the extracted routed database and
  routes only the nets that it touched. On the R5 lookup its repair met
  setup at SS on its estimate, but its router stopped in its third pass on
  a pin left without an access point (DRT-1231, run R6), so it is switched
  off at every level.
- Flat timing, the scan shift simulation, the four-state simulation and the
  IR shares have not been run on final data of every level; each stands in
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
    make repair-LEVEL  # the DRC repair of a routed level (on for the slice)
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
