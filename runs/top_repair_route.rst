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

The repaired top is not the product: it is worse than the trimmed top on
setup and hold, which the rule of this work forbids. The top was finished
again from the trim (``make top-finish TOP_REPAIR=0``): its DEF is the
same as the one that the sign-off run of ``runs/top_port_unshare.rst``
read, whose figures therefore still stand. ``TOP_REPAIR`` stays 0 by
default.

Sign-off
--------

No sign-off run was made on the repaired top. On the finished top (the
trim's), ``signoff run signoff/cae_top.toml --only levels`` now passes
``cae_tile`` against the tile run above, and fails only on its pending
row, which is removed. A run of the checks that do not read the layout
(``--only lock,design,bench,coverage,mutants,equiv,gatesim``, 22 minutes
at ``-j 3``) passed: bench 14 items, coverage 99.8% of lines and 99.8% of
branches, mutants 28 of 30 and 17 of 20, the same as before.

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

- Hold repair that survives the final routing: keep the ``axi_clk`` root
  and the other clock trunks as routed (for example as special nets while
  the data nets are laid again), or repair hold once more on the
  repaired top's own parasitics with swaps alone.
- The slew misses that the repair removes are long nets laid on M3 beside
  the tile row (for example ``net24008``, 137 um of M3 from ``hold24045``
  to ``wire23020``): the ECO before the second routing pass spaces its
  wire buffers about 140 um apart, which the second pass then routes on
  the thin layers.
