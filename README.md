# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: trial netlist, placed at every level within 50 ps of the 1.0 GHz
period at SS. The design is not signed off: there is no clock tree, routing
or GDS yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS after placement | within 50 ps of 1.0 GHz | slice -19.7 ps, lookup -10.3 ps, top +5.2 ps | P3 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | at most 1.7% placed | P3 |
| starting utilization | 46% slice, 48% lookup | 45.8%, 47.9% | P3 |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| static IR drop | 3% per rail, shared | not run (no routing) | |
| hold at SS and FF | met | not run (no clock tree) | |
| gate-level simulation | bench on netlists | not run | |

The bench figures come from `signoff run signoff/mbalen_rc.toml --only
design,bench`. Run P3 is described in runs/runs.rst. The figures in this
table come from the commit that adds them.

## What is closed and what is open

Closed: specification, interface and design review documents; Murphi models
of the miss/fill protocol and the lookup pipeline (`make model`); the RTL of
every level at full size; the reference model and the self-checking
testbench (11 runs, all passing on RTL at every level); constraints by level
and mode; sign-off configurations; the flow through detailed placement with
scan chains stitched by location; CI.

Open:

- Placed setup at the slice still misses by 19.7 ps on its drain output
  ports, and at the lookup by 10.3 ps (run P3), with ideal clocks.
- Mutant survivors at the top level have no better test yet: the tag walk's
  zero key (bit 8), an overlap compare in scoreboard entry 19, the
  configuration write's head valid, stage 2 of the FIFO read reset
  synchronizer, the PLRU update forwarded to a probe right behind, the
  lookup's issue slot term for a new packet, and the in-flight lock of the
  first issue slot. The mutant check passes its bars at the top and the
  slice. At the lookup level it catches 24 of 30 (80% against 85%), which
  stands in tb/pending with the tests that its survivors need.
- Clock tree, routing, GDS, hand-off views, hold, IR drop, DRC, LVS,
  gate-level simulation, equivalence, crossings and the rest of sign-off
  have not been run.
- The sign-off scripts that the project owes (flat timing, scan shift
  simulation, four-state simulation, SLVT share, IR shares) are not written.

## Building

    make ci        # the test command (CI runs it through .ci/run)
    make place     # every level through detailed placement
    make model     # Murphi models (outside CI)

`make ci` runs `signoff run --only lock,design,bench,mutants` at every level,
the slice through global placement, the floorplan and scan check (and its
check on a damaged slice), synthesis of the lookup and the top, and
`signoff run --early` at every level.

Tools: Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 kit
and platform files of OpenROAD-flow-scripts, rumur (Debian package), and the
`signoff` command, which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `rc_params.vh` sets SLICE_PIXELS |
| model/ | reference model, case generator, SRAM models, Murphi models |
| tb/ | the top-level testbench |
| tests/cases/ | generated test cases (with their generator in model/) |
| constraints/ | SDC by level, with modes func, shift, flow and views |
| flow/ | Yosys and OpenROAD scripts, per-level settings |
| signoff/ | sign-off configurations and the specification's limits |
| scripts/ | the floorplan and scan target check |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |
