Run R18: partition views that carry their derates and the top's slew, and the top on them
========================================================================================

Run R18 keeps the lookup of run R16 and the slice of run R17 and writes
their timing views again, then builds the top from its floorplan on them.

Views
-----

The own flat timing of run R17's top read 29.4 ps of setup short at SS from
the top's u_drain.row[2]_reg into slice 3, where sign-off, on the slice's
views, read +23.4 ps on the same path, and 3.3 ps of hold short at FF from
slice 2's drn_out_data[19], where sign-off read +4.4 ps. A session on
sign-off's set-up and the slice's database found three causes:

- write_timing_model gives each input's setup and hold as one value
  without the derates, and the top derates no check. The slice's data path
  from drn_row[2] (214 ps) and its clock to the capturing register (257 ps)
  carry 22 ps of derate that the view left out.
- The same values are taken at one input slew (the driving cell's, about
  15 ps), where the top brought 180 ps to slice 3's pin; the slice's first
  buffer behind the pin then takes 72 ps instead of about 25. Setting
  set_input_transition or set_timing_derate before write_timing_model
  changed nothing in the model.
- The clock-to-output arcs are the longest paths, and the fast view gave
  drn_out_data[19] 235 ps (underated, at 5 fF) where the shortest path is
  225 ps.

flow/timing_view.tcl now writes the model as before, then measures every
input's setup and hold again in the same session with the derates, from an
input delay of 0 without uncertainty, at input slews of 5, 20, 40, 80, 160
and 320 ps, and writes them as tables of the input slew. The constraints
are read without the inputs' driving cell, which overrides any input
slew. The fast view's clock-to-output arcs move to the shortest paths. For
drn_row[2] the setup now reads -62.4 ps at 5 ps of slew and 0.8 ps at 320
(fall), where the model had -75.4 ps; the hold reads 151.3 ps at 5 ps,
where the model had 122.0.

============================ ============ ============= =============
Path on run R17's top        Flat timing  Old views     New views
============================ ============ ============= =============
drn_row[2] into slice 3, SS  -29.4        +23.4         -34.0
drn_out_data[19], FF hold    -3.3         +4.4          -4.7
rot_in_data[124], FF hold    -2.1         not reported  +0.8
============================ ============ ============= =============

The slice's views took 1,228 checks and, at FF, 508 arcs; the lookup's
464 and 246; about 4.5 minutes a view at 4 threads. The slice's fast view
written again after the last change to the script came out byte for byte
the same.

Top
---

``make gds-mbalen_rc`` built the top from its floorplan on the new views,
at 12 threads, from 07:24 to 09:12. The floorplan and power grid came out
as before.

- Clock tree stage, at its end: +5.3 ps of setup at SS, +7.3 ps of hold
  at FF.
- Global route: -55.1 ps and -45.2 ps on the routed estimate before its
  repair, -15.2 ps and -13.7 ps after it (21,072 cells); no overflow.
- Detailed route: 6,841, 620, 311, 3, 0 violations (24 minutes).
- ECO (9_eco): -72.2 ps of setup at SS and -15.6 ps of hold at FF on the
  routed extraction; 218 buffers on 213 nets over the slew limit, setup
  repair on 15 endpoints, 148 hold buffers; its whole route went 7,374,
  716, 353, 6, 5, 5, 0; -44.2 ps and -3.9 ps after it. The swap stage
  took 10 threshold-voltage swaps: +5.9 ps and -3.9 ps.
- Second ECO (10_fix): 49 buffers on 61 nets over its 20% slew margin and
  50 hold buffers; its incremental route went 7,153, 742, 639, 2, 1, 1, 0
  without a stop; -2.4 ps of setup at SS (slice 3's drn_out_valid into
  u_drain.sent[3]_reg) and +6.2 ps of hold at FF.

A whole sign-off run on that database read the same -2.4 ps, no pin over
the slew limit, and IR 0.55% on VDD and 0.57% on VSS; DRC, LVS and routing
passed. Flat timing read -9.8 ps on the drain valid path and -5.8 ps from
slice 0's rot_out_q[119] into the rotation: the views time a path launched
in a partition from a clock pin without slew, where the top brings 22 ps
to slice 3's clock pin.

A last stage, flow/patch.tcl (11_patch), follows the second ECO: swaps
where setup comes within 12 ps, chosen with the partitions' views derated
as at sign-off and made on the routed database, then repeaters on
partition pins within 5% of the slew limit. It took 14 cells to SLVT (the
drain valid path's buffers and gates and five rotation AO21x2) and found
no pin over 304 ps. Final report: setup +13.7 ps at SS, hold +6.4 ps at
FF, 21,539 cells.

On run R17's second-ECO database the repeater step took slice 3's
fwr_data[64] (333.9 ps) to a copy of wire17739 at (520.8, 99.6) um.

Sign-off
--------

``make signoff`` (SIGNOFF_RUN_THREADS 12) ran in one piece on the build
folder of runs R16 to R18: its build step found every stage up to date and
wrote the top's views, then it ran the signoff command with --record at
every level and the own checks.

- Lookup (run R16): SIGNOFF PASS, 27 passed.
- Slice (run R17): SIGNOFF OPEN, 26 passed, open: ir (0.59986% on VDD,
  0.581% on VSS, pending as before).
- Top: SIGNOFF OPEN, open: ir and levels. Setup +13.7 ps at SS, hold +6.4
  ps at FF in both modes; no pin over the slew limit; clock slew 27.6 ps
  at TT, port skew 42.6 ps; DRC (237 of 1,184 windows, no violation),
  LVS and routing pass; power 436.7 mW at TT. IR in sign-off's model,
  tried again: 2.8163% on VDD and 3.4784% on VSS at slice 0's middle.

The whole run on the second-ECO layout before the patch stage had read
IR 0.55% and 0.57%, because both partitions' GDS had been streamed again
since their own sign-off runs and the top then took no power from them
(11.2 mW for the whole top); the check itself has not changed.

Own checks, in the same run:

- check-flat-timing: PASS. func at SS: setup +6.1 ps (slice 0's
  rot_out_q[13] into the top's rotation), hold +2.6 ps. func at FF: hold
  +0.4 ps (inside the slices, +0.3 ps in the slice's own run), +14.7 ps
  through partition pins. Shift mode passes (hold +3.5 ps at FF).
- check-scan-shift (slice, lookup, top), check-four-state (RTL and
  netlist), check-slvt (slice 2.5%, lookup 2.2%, top 1.2%) and
  check-utilization: PASS.
- check-ir-spread: PASS, 0.718% on VDD and 0.958% on VSS.
- check-ir-shares: FAIL on the slice's 0.600% against its 0.5% share;
  the lookup's 0.299%, the top's 0.958% and the sum of 1.558% pass.

make signoff ended with 13 of 14 steps passing.

Not run or left open
--------------------

``make signoff`` from a clean checkout. The patch stage's repeater step
has routed nothing in a run: on run R17's second-ECO database its router
read 398 violations after its first pass and 375 after its second, and
the trial was stopped. The router in a session of its own (flow/reroute.tcl
with two passes) on the same database unchanged read 493 violations after
each pass, every one Metal Spacing, on VDD and VSS (103 and 101) and on
clock nets such as clknet_0_u_out_buffer.g_entry[1].entry_clk (26); sign-off's
routing check passed that database. So the repeater step, which fails on
any violation that its router leaves, cannot finish on such a database as
it stands. The views still time every path from a partition's clock pin
without slew.
