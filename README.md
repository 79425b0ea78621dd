# Mbalen-RC

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It looks 128-bit instance records up in a
256-tile cache, fetches missing 16x16 coverage tiles from the rasterizer, and
composites every instance into a 64-row band buffer with saturating addition
(dark) and subtraction (clear), then drains closed tile-rows to the
comparator. It is built in ASAP7 at 1.0 GHz as a top level with two hardened
partitions: the lookup and four copies of the slice.

Status: trial netlist. The design is not signed off.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 1.0 GHz | pending | |
| hit throughput | 1 instance / 2 cycles | pending | |
| hit latency | at most 16 cycles | pending | |

## Building

    make ci        # the test command: sign-off of design and bench, slice through global placement, early checks
    make place     # every level through placement
    make model     # Murphi models (outside CI)

Tools: Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 kit and
platform files of OpenROAD-flow-scripts, rumur, and the `signoff` command,
which is the project's sign-off.
