# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two kinds of
hardened partition: the lookup and four copies of the slice.

![Placed top level](runs/mbalen_rc_placed.png)

Status: not signed off. The lookup partition is routed with no detailed
routing violations, streamed to GDS and has its views and a whole sign-off
run (run R3, SIGNOFF FAIL on setup, hold, slew, spare-cell supplies, IR and
two structure lists; DRC and LVS pass). The slice's global route after
setup repair did not converge in run R3, so the slice and the top have no
routed database yet.

![Routed lookup](runs/lookup_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup WNS at SS | 0 ps at 1.0 GHz, extracted | lookup -100.9 ps extracted; slice -23.1 ps after global route repair | R3 |
| hold WNS at SS and FF | 0 ps | lookup -34.1 ps (FF, func), -9.2 ps (FF, shift) | R3 |
| global route overflow | 0 | lookup 0; slice 0 before repair, not cleared after it | R3 |
| detailed route violations | 0 | lookup 0 after nine passes; slice not run | R3 |
| DRC, LVS | clean | lookup clean (sign-off run); slice and top not run | R3 |
| static IR drop | 3% per rail, shared | not measured (lookup's check stops on unconnected spare cells) | R3 |
| hit throughput (SLICE_PIXELS 16) | 1 instance / 4 cycles | 4.00 cycles | bench `workload`, RTL |
| hit latency, FIFO exit to last row written | at most 16 cycles | 14 cycles | bench `workload`, RTL |
| cells, all levels placed (no taps) | about 112,000 | 122,366 | P3 |
| SLVT share | at most 28% of cells | at most 1.7% placed | P3 |
| starting utilization | 46% slice, 48% lookup | 46.2%, 47.8% (floorplan check) | R3 floorplans |
| channels between partitions | at most 10 um | 4.32 um | P3 |
| clock slew | at most 60 ps at typical | lookup passes the sign-off clocks check; slice 164 ps at SS after its tree | R3 |
| coverage | 90% of lines and branches | 100% at every level (one drain wait left out with its reason) | CI |

The bench and coverage figures come from `signoff run signoff/<level>.toml
--only bench,coverage`. Runs P3, R1 and R3 are described in runs/runs.rst
and the run records beside it; the lookup's sign-off figures are in
runs/signoff.csv.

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

- The slice has no routed database. Its global route ends with no overflow
  on the R3 floorplan, but eight registers of the issue inputs and the drain
  found no site near their pins after setup repair, and once legalized up
  to 100 um away the incremental route did not converge (run R3). The slice
  also has 164 ps of clock slew at the drain's gated leaves and misses hold
  at FF after the tree.
- The lookup misses setup by 100.9 ps at SS on the tag SRAM's read path and
  hold by 34.1 ps at FF. The memory clock script's search for the registers
  that write each memory finds none (the memory's clock pin is disconnected
  while it runs), so every memory is timed to the mean of all registers.
  Its spare cells have no supply connection, which fails the grid check and
  stops the IR check. These stand in signoff/pending.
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
