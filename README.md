# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. Every level is placed, and both partitions have a
clock tree and a global route with no overflow (run R1), but detailed
routing of the partitions did not converge, so there is no routed database,
GDS or whole sign-off run at any level yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | global route: slice -13.7 ps, lookup -13.8 ps (no extraction) | R1 |
| hold WNS at SS and FF | 0 ps | global route: slice -42.5 ps (FF), lookup +2.4 ps | R1 |
| global route overflow | 0 | 0 at both partitions | R1 |
| detailed route violations | 0 | slice 20,832, lookup 38,684 after the first pass | R1 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | at most 1.7% placed | P3 |
| starting utilization | 46% slice, 48% lookup | 46.2%, 47.8% | R1 floorplans |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| clock slew | at most 60 ps at typical | not measured at typical (84 ps slice, 51 ps lookup at SS) | R1 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |
| static IR drop | 3% per rail, shared | not run (no routing) | |
| DRC, LVS | clean | not run (no GDS) | |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs P3 and R1 are described in runs/runs.rst and
the run records beside it.

## What is closed and what is open

Closed: specification, interface and design review documents (DR-1 to
DR-16); Murphi models of the miss/fill protocol and the lookup pipeline
(`make model`); the RTL of every level at full size; the reference model and
the self-checking testbench (12 runs, all passing on RTL at every level);
mutants and coverage in CI; constraints by level and mode; sign-off
configurations; the flow through detailed placement with scan chains
stitched by location, and the scripts of every later stage; the project's own
sign-off scripts with a fault each.

Open:

- Detailed routing of the partitions does not converge (run R1). A global
  route that keeps capacity free on the lower layers does not clear its
  overflow either, even at 38% starting utilization (run R2-trial), because
  the overflow sits in front of the memories' pin edges (the tag SRAM's 512
  data pins in the lookup). The next floorplan round opens channels there,
  and the die outline may change with it.
- The slice misses hold at FF by 42.5 ps on its issue inputs after global
  route (R1).
- The top has not been placed on the partitions' routed views, and the
  balance of its tree against the partitions' clock latency is untried.
- GDS, hand-off views, extracted timing in both modes, IR drop, DRC, LVS,
  gate-level simulation, equivalence, crossings on final netlists and the
  project's own scripts on final data have not been run. Each own script
  stands in signoff/pending for that reason.
- Mutant survivors that no test kills, with the reason in the run logs of
  the mutant check: at the lookup, bit 12 of the cycle-1 tile-row (no legal
  stream puts a waiting entry at tile-row 4095 while a probe is at tile-row
  0) and the drain's claim of issue slots (at 16 pixels compositing leaves
  the drain enough free banks, so the claim changes no output); at the top,
  bit 8 of the tag walk's zero key (an invalid way's key never reaches an
  output) and the in-flight lock of the first issue slot (a fill cannot
  reach the locked way before the instance's last read).
- RTL freeze is not declared, because routing may still call for RTL
  changes.

## Building

    make ci          # the test command (CI runs it through .ci/run)
    make place       # every level through detailed placement
    make gds         # both partitions, then the top, to GDS and views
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
