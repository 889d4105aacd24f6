Top with the repair ECO routed to the end
=========================================

The top of ``8305ca6`` laid out on the flow of ``ec277ea``
(``runs/top_port_unshare.rst``) missed setup by 4.2 ps on one drain port
path, hold at FF by 11.1 ps on 35 endpoints and the slew limit at 93 pins,
and the trim had no flavour swap left for any of them. The repair ECO
(``TOP_REPAIR=1``, ``flow/top/repair.tcl``) adds the cells that they need
on the trimmed top, but its detailed routing had never run to the end.
This run makes it run to the end on that top, in the same build folder
(tile of ``c5842f0``, top stages up to ``5_5_trim`` as recorded in
``runs/top_port_unshare.rst``), and finishes the top from it.

The tile's own sign-off run on the GDS rebuilt in this build folder
(``signoff run signoff/cae_tile.toml --record -j 3``, 36 minutes) gave
SIGNOFF PASS with every figure of ``runs/signoff.csv`` unchanged.

The repairs
-----------

``make top-repair TOP_REPAIR=1`` on ``5_5_trim``, hold margin 5 ps (10 ps
before; 59 endpoints at FF were under 5 ps on the trimmed top, 187 under
10 ps), setup margin 10 ps. In the stage's own view, on the second pass's
extracted parasitics with placement estimates for the new nets:

::

   repair: _48867_/B moved from net12810 to net119, setup 26.4 ps, hold 47.6 ps less 26.5 skipped
   repair: _53119_/A moved from net12812 to net118, setup 4.2 ps, hold 86.4 ps less 63.6 skipped
   repair: _53169_/A moved from net12820 to net114, setup -0.3 ps, hold 83.8 ps less 65.6 skipped
   worst slack max -3.6
   [INFO RSZ-0034] Found 148 slew violations.
   [INFO RSZ-0038] Inserted 144 buffers in 148 nets.
   worst slack max 6.5
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   worst slack max 13.8
   [INFO RSZ-0046] Found 61 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   worst slack min 5.1
   repair: 214 cells added, 8 resized

The stage moved three more port loads ahead of their hold buffers, one of
them onto the net of ``input118``, the input buffer of ``drain_tile[3]``,
which came out as a ``BUFx3`` (a ``BUFx2`` on the trimmed top).

Routing the changed nets
------------------------

Pin access is now analysed before detailed routing, and new and resized
cells beside a pin that has lost its access points are moved away. The
first version of that check ran with the incremental global router open:
the analysis sets every pin's access points, the router counted each of
those as a change to the pin's net, and took up all 84,593 signal wires,
so the run became a whole detailed route; it was stopped in its first
iteration. With the analysis after the router is closed, the global
routing left 452 nets without a wire and no pin lost its access points.

The router then laid those 452 nets: 3,327 violations after iteration 0
and 333 after iteration 1, about 20 minutes each at a peak of about
26 GB, and at the start of iteration 2 it stopped again with DRT-1231 on
``collect.bank_data[151]_reg/D``, the same pin as on the top of
``runs/top_bypass_gates.rst``. A copy of the stage stopped before detailed
routing showed no new or resized cell within 5 um of that register along
its row and three rows either side, and its D net (from ``hold32230``)
was not touched. The stage's second try, with that register's five wires taken up, stopped
with DRT-1231 at the start of its own iteration 2 on another untouched
pin, ``collect.bank_data[1364]_reg/SE``. Iteration 2 is the router's last
that rips up every net in a worker, on workers offset by five global
routing cells; the router drops a pin's access points that lie outside
its worker and stops where none is left, and the second routing pass of
the same top passed that iteration. Routing the changed nets alone is
therefore not used (``TOP_REPAIR_WIRES=changed`` keeps it).

Data wires laid again
---------------------

Two versions were run. The first took up every signal wire and routed
the top again in detail along its global routes, which are the second
pass's except on the changed nets. It routed with 0 violations after
seven iterations (20,985, 2,446, 1,642, 34, 7, 7, 0) in 59 minutes at a
peak of 29.6 GB. The second, now the stage's default
(``TOP_REPAIR_WIRES=data``), keeps the clock nets' wires and takes up
every other one (81,976 wires, 2,165 clock wires kept). It routed with 0
violations after seven iterations (21,576, 1,787, 1,051, 48, 2, 2, 0) in
63 minutes at a peak of 27.7 GB. The stage took 72 minutes in all.

The flow's view of the second version, on its extracted parasitics:

::

   report: stage 5_6_repair
   report: cells 79062, area 12608.2 um2, utilization 4.4% of 289318.1 um2
   report: LVT 19465, RVT 55185, SLVT 4412 (5.6%)
   report: setup WNS -8.8 ps, TNS -16.2 ps
   report: hold WNS -18.9 ps
   report:     -8.8    719.2  broadcast.root_op[55]_reg/QN -> broadcast.half_op[55]_reg/D
   report:     -6.4    403.5  drain_valid -> drain.ready_q_reg/D
   report:     -1.0    732.7  broadcast.root_data[44]_reg/QN -> broadcast.half_data[44]_reg/D

The first version read setup -6.7 ps and hold -18.6 ps there, and -5.3
and -14.0 ps once finished. Against the trimmed top in the same view
(the trim's database on the second pass's parasitics):

.. list-table::
   :header-rows: 1

   * - Flow's view
     - Trimmed top
     - Repaired, every wire again
     - Repaired, data wires again
   * - setup WNS at SS
     - -3.6 ps
     - -6.7 ps
     - -8.8 ps
   * - hold WNS at FF
     - -11.1 ps, 35 endpoints
     - -18.6 ps, 104 endpoints
     - -18.9 ps, 115 endpoints
   * - pins over the slew limit at SS
     - 93
     - 52
     - 52

The repairs halve the slew misses, but hold and setup get worse. Every
hold miss runs from the AXI4-Lite registers (``axi_clk``) into the
command queue (``clk``), worst ``registers.command0[6]`` to
``command_queue.queue.storage[3].value[6]``. In both versions the
``axi_clk`` root net from ``clk_delay_355`` to ``clkbuf_0_axi_clk``
(about 165 um, one of the 93 slew pins on the trimmed top) took 83.4 ps
at FF against 105.5 ps on the trimmed top, so the registers launch about
17 ps earlier against a capture branch that did not move. The second
version had kept that net's wire, so the router laid it again in its
first iterations, which rip up the nets of a worker whether they are
wired or not. The new setup miss is a broadcast hop from the root to a
half bank, which the trim had met.

Second trim
-----------

The repaired top is worse than the trimmed top on setup and hold, so a
second trim (``5_7_trim``, ``b569e31``) follows on the repaired top's own
parasitics. It runs the first trim's swaps and two more, both on the
clock network and both checked against the paths that they move: the
delay chain between the ``axi_clk`` port and its tree (27 ``BUFx4``) is
slowed one buffer at a time while hold from ``axi_clk`` into ``clk``
misses by more than 5 ps, as long as hold back into ``axi_clk`` keeps
15 ps and every path that ``axi_clk`` launches keeps 30 ps of setup; and
the clock leaf of a register that still misses setup after the data-path
swaps is made one flavour slower where the endpoint gains, the worst
setup slack does not drop and hold stays above 5 ps or no worse. Its log:

::

   trim: clock leaf clkbuf_leaf_4_clk_trunk_68_out to BUFx8_ASAP7_75t_R for drain.ready_q_reg/D, its setup -6.4 to 1.7 ps, setup WNS 1.7 ps, hold WNS -18.9 ps
   trim: slew round 1, 52 pins over the limit, 39 drivers swapped, 12 pins with no driver to speed
   trim: slew round 3, 51 pins over the limit, 0 drivers swapped, 51 pins with no driver to speed
   trim: axi_clk delay chain of 27 buffers, 11 slowed, hold into clk 4.6 ps, hold back 14.9 ps, setup of its paths 70.3 ps
   trim: hold round 2, 2 paths under 5.0 ps, 0 swaps, 2 paths with no cell to slow, hold WNS 4.2 ps, setup WNS 1.7 ps
   trim: 72 cells changed flavour, no cell added, moved or resized
   report: stage 5_7_trim
   report: setup WNS 1.7 ps, TNS 0.0 ps
   report: hold WNS 4.2 ps

A first run of this stage without the leaf swap left ``drain_valid`` to
``drain.ready_q`` at -6.4 ps: its data path runs from the port through
one hold buffer and the input buffer ``input119`` (a ``BUFx2``, SLVT,
driving 23.9 fF with a slew of 133 ps at SS, since the repair moved the
path's first gate onto its net) and six more SLVT gates. The finished top
(``make top-finish``, extracted again) read setup +6.6 ps and hold
-0.3 ps in the flow's view.

In this build folder ``5_7_trim`` and the finish were run by their
stage commands, with the environment that the make file gives them:
``5_6_repair`` had been made by the make file from the scripts of
``ae0c140`` less their later comments, and the make file would have run
it again since those comments changed. The first trim, run again by the
make file once its stage names came from ``TRIM_FROM`` and ``TRIM_TO``
and the chain swap had been added (not yet the leaf swap, which also
runs only where it is asked for), wrote a database byte for byte the
same as before.

Sign-off
--------

``signoff run signoff/cae_top.toml -j 11`` with every check but drc, on
the top finished from the second trim; the items that had ended when
this was written:

::

   FAIL  slack        63 of 68 items passed, 3708 s
         pass setup/func/SS: 0.001186 ns (at least 0), drain_valid to drain.ready_q_reg/D
         pass hold/func/FF: 0.004212 ns (at least 0), command_queue.queue.write_index[0]_reg/QN to command_queue.queue.write_index[1]_reg/D
         pass setup/capture/SS: 0.001186 ns (at least 0), drain_valid to drain.ready_q_reg/D
         pass hold/shift/FF: 0.004212 ns (at least 0), ...
         fail pending/setup/func/SS: nothing fails under the pending row cae_top:slack:setup/func/SS: remove the row
   OPEN  electrical   10 of 19 items passed, 3706 s
         fail slew/func/SS: 51 pins over; worst hold23701/A 0.4907 ns (at most 0.32), wire22985/A 0.4753 ns (at most 0.32)
         fail slew/func/TT: 35 pins over; ...
         fail slew/func/FF: 30 pins over; worst hold23701/A 0.4611 ns (at most 0.32), output618/A 0.4508 ns (at most 0.32)

Setup and hold are met at every corner in every mode: setup +1.2 ps at
SS (``drain_valid`` to ``drain.ready_q``), hold +9.4 ps at SS, +4.4 ps at
TT and +4.2 ps at FF. The slack item fails only on its five pending rows
(setup in func and capture, hold at FF in three modes), which are
removed. Lock, size, design, structure, equivalence, bench, coverage
(99.8% of lines), mutants (28 of 30 and 17 of 20), gate simulation, RTL,
placement, grid, crossings, parasitics, corners and LVS pass. Slew stays
open under its pending row, now at 51, 35 and 30 pins (93, 61 and 57
before); capacitance passes. Clocks pass (register clock pin slew
43.8 ps at TT, port skew 21.2 ps at SS), and so do SDC, constraints,
exceptions and macros. Power passes at 351.8 mW on the workload at TT:
each tile now counts with the 16.15 mW of the tile's own run, which the
earlier run, with no tile run on this GDS, did not have (93.43 mW then).
IR drop passes at 1.33% on VDD and 1.22% on VSS (1.26% and 1.17%
before, with the tiles' power now counted). Routing (0 violations, opens
or shorts), levels and goals pass. The run (2 hours 16 minutes) ended
with::

   SIGNOFF FAIL cae_top (not signed off): 26 passed; failed: slack; open: electrical; not applicable: antenna; not run: frozen, drc, rebuilt, faults, record

where slack fails only on the five pending rows that are now removed.

Against the top of ``runs/top_port_unshare.rst``:

.. list-table::
   :header-rows: 1

   * - Item
     - Trimmed top (``ec277ea``)
     - Repaired and trimmed again (``b569e31``)
   * - setup at SS, func and capture
     - -4.2 ps, 1 endpoint
     - +1.2 ps
   * - hold at FF, every mode
     - -11.1 ps, 35 endpoints, TNS -120.5 ps
     - +4.2 ps
   * - pins over the slew limit at SS, TT and FF
     - 93, 61 and 57, worst 0.549 ns
     - 51, 35 and 30, worst 0.491 ns
   * - flat timing, setup at SS
     - +5.15 ps
     - +10.38 ps
   * - flat timing, hold at FF
     - -11.15 ps, TNS -222.2 ps
     - -5.69 ps, TNS -158.1 ps
   * - core skew across the tile boundary, SS and FF
     - 52.3 and 79.2 ps
     - 52.8 and 80.9 ps
   * - cells
     - 78,848
     - 79,062

No figure is worse except the core skew at SS and FF, by 0.5 and 1.7 ps,
within its 100 ps limit.

Own checks
----------

- ``scripts/flat_timing.tcl``: setup met at SS in every mode (+10.38 ps
  in func and capture), hold +9.40 ps at SS, hold -5.69 ps at FF in
  func, capture and shift (TNS -158.1 ps, fails), worst
  ``tiles[8].row_tile/collect_data[20]_reg/QN`` to
  ``collect.bank_data[1044]_reg/D``, a tile output straight into a top
  register, which sign-off times with the tile's FF view at +4.2 ps or
  more; core skew 52.8 ps at SS and 80.9 ps at FF.
- ``scripts/scan_shift.sh cae_top``: PASS, 36 chains, 72 checks.
- CI (``bash .ci/run`` in a fresh clone with an empty HOME, at
  ``95c46ac``, whose flow is that of this top): 9 passed, 0 failed. An
  earlier CI run in this session failed in its top function step because
  stopping a sign-off run by name also stopped CI's own sign-off process.
- ``scripts/vt_share.tcl``: PASS, SLVT 5.7% (79,062 cells).
- ``scripts/drain_table.sh`` was not run again: the RTL and testbench are
  those of ``runs/top_port_unshare.rst``, where it passed.
- The tile's sign-off run and ``signoff run signoff/cae_top.toml --only
  levels`` on the trimmed top, before the repair, passed ``cae_tile``;
  the levels row was removed.

Checks of this stage
--------------------

- The pin access check found no pin that lost its access points in
  either version. It has not been seen to fail on a bad input.
- The guard that stops the stage when more than one net in twenty has no
  wire before detailed routing was written after the first attempt, in
  which the router took up all 84,593 wires; it has not been run on such
  an input.

Next
----

- Flat timing's hold at FF on tile outputs into the collection registers
  (-5.69 ps, at least 10 ps worse than sign-off reads there with the
  tile's FF view):
  a hold margin at those endpoints in the second trim, or a later clock
  for the tiles that miss, as the first trim's tile branch swaps do.
- Slew: the 51 pins are long single-load nets of wire and hold buffers,
  laid on M3 beside the tile row (for example ``net24008`` on the
  trimmed top, 137 um of M3 from ``hold24045`` to ``wire23020``): the ECO
  before the second routing pass spaces its wire buffers about 140 um
  apart, which the second pass then routes on the thin layers. Closer
  spacing there, or buffers in an ECO whose router keeps the clock wires.
- The repair ECO's router lays clock nets again in its first iterations;
  the second trim mends the arrivals that move, but a run whose clock
  wires stay as routed would need no second balance.
