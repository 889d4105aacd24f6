Top with bypass gates and the repair ECO
========================================

The top of ``af4f74a`` (``runs/top_reset_mend.rst``) missed setup at SS in
functional mode by 29.4 ps on ``s_act_valid`` and in capture mode by
131.3 ps on the test-mode reset bypass, and left hold at FF, slew and two
register clock pins' slew open. This run mends each cause and lays the top
out again from synthesis, on the same tile (``c5842f0``), with the final
repair ECO routed to the end for the first time.

Causes and fixes
----------------

- Capture-mode reset bypass (``8305ca6``). Synthesis shared one
  ``~rst_n & test_mode`` term among the multiplexers of every reset stage,
  and its single net reached the west end through 1.26 ns of wire
  buffers. Each reset stage and synchronizer now instantiates its own
  ``AOI21xp5`` on the port's net, with a ``NOR2xp33`` that passes the stage
  output while ``test_mode`` is low, so the bypass follows the same buffer
  tree as ``RESETN``. At the tree the worst ``rst_n`` path in the flow's
  view went from -205.1 ps to +227.7 ps (``rst_n`` to ``drain_ready``).
- Stream input counters (``8305ca6``). In ``cae_stream_in`` the port's
  valid was the carry-in of the 9-bit ``remaining`` decrement and of the
  4-bit credit count, and synthesis kept it deep in the adder. The counts
  now take a beat or credit one cycle after its handshake, from the beat
  register and one new flop (``beat_counted``) per stream, and the port
  only selects the ready's two outcomes. Ports, cycles and register
  behaviour are unchanged.
- Hold buffers shared by port registers and logic (``5300434``). The hold
  buffers that a port register needs against the port budget sat on the
  port's net ahead of every load, so the logic behind the port paid their
  delay on its setup path (five hold buffers, about 190 ps at SS, on
  ``drain_tile[3]`` to ``drain.ready_q`` after the ECO). The final repair
  ECO moves each port load under 30 ps of setup slack to the earliest net
  after the port's input buffer at which its hold slack keeps the hold
  margin.
- Register clock pin slew (``ed692ba``). The register that drives T0's
  ``chain_in_valid`` pin, at the top of the tile's west edge, is placed in
  the north strip 175 um from its spine leaf. The ECO now gives every
  register clock pin over 60 um from its leaf driver a clock buffer beside
  it (three pins on this top).
- Hold at FF and slew. The final repair ECO (``TOP_REPAIR=1``) repairs
  slew, capacitance, setup and hold on the trimmed top's parasitics, with
  hold to 10 ps, and routes only the changed nets.

Stages
------

The flow's own reports (setup at SS, hold at SS and FF, test pins free):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Top of ``runs/top_reset_mend.rst``: setup, hold (ps)
   * - placed
     - 52,432
     - -10.4
     - -0.02
     - +7.7
     - -108.2, +7.9
   * - after the tree
     - 63,340
     - -125.3
     - -1.40
     - +5.1
     - -205.1, +4.6
   * - first global routing
     - 63,340
     - -191.2
     - -4.89
     - -46.5
     - -129.7, -47.1
   * - first pass (iteration 0), extracted
     - 63,340
     - -239.0
     - -12.60
     - -70.1
     - -175.6, -70.0
   * - after the ECO, its own view
     - 78,848
     - -75.6
     - -0.16
     - +4.3
     - -73.9, +11.4
   * - second global routing
     - 78,848
     - -172.4
     - -1.37
     - -13.0
     - -274.3, -25.4
   * - second pass, no bound, extracted
     - 78,848
     - -147.7
     - -2.21
     - -13.7
     - -199.9, -5.5
   * - after the trim
     - 78,848
     - -26.4
     - -0.03
     - -13.1
     - -131.3, -1.6

After the trim the worst setup path in the flow's view was ``drain_valid``
to ``drain.ready_q`` (-26.4 ps), then two more at -2.8 and -1.0 ps; every
other endpoint had at least 20 ps. The trim made 17 clock-pin slew swaps,
111 slew swaps and 94 hold swaps, and left 92 slew pins with no driver to
speed up.

Repair ECO
----------

``make top-repair TOP_REPAIR=1`` on the trimmed top moved 10 loads of the
drain and ``m_res_ready`` ports ahead of their hold buffers (setup of those
paths +20.5 ps in the stage's view), added 148 slew buffers and 199 hold
buffers (347 cells in all; stage view setup +20.2 ps, hold +10.1 ps) and
routed the changed nets. Detailed routing of the changed nets left 3,544
violations after iteration 0 and 354 after iteration 1, each iteration
taking about 20 minutes at a peak of 28.2 GB; at the start of iteration 2
the router stopped with DRT-1231 on the untouched pin
``collect.bank_data[151]_reg/D``, and the stage's second try began again
from iteration 0 (3,946 violations). The stage was stopped there, so no
repaired top exists; the top was finished from the trim
(``make top-finish TOP_REPAIR=0``).

Checks on the finished top
--------------------------

Own checks on the top finished from the trim (78,848 cells):

- ``scripts/scan_shift.sh cae_top``: PASS, 36 chains, 72 checks.
- ``scripts/vt_share.tcl``: PASS, SLVT 5.6% (LVT 19,366, RVT 55,075,
  SLVT 4,407 cells).
- ``scripts/drain_table.sh``: PASS, 11 cycles on every tile, spread 0.
- ``scripts/flat_timing.tcl`` at SS: functional setup -17.14 ps
  (``drain_valid`` to ``drain.ready_q``), capture setup -17.14 ps on the
  same path (every test-mode reset bypass path met), shift setup met, hold
  +6.51 ps, clock skew 52.99 ps (86.3 ps on the top of
  ``runs/top_reset_mend.rst``). The FF half of the run was not read.

The sign-off run of every check but drc, mutants and coverage passed lock,
size (34,347 cells without buffers and ties, limit 48,000), design,
structure, equiv, bench, rtl, gatesim, grid and crossings before the
machine was replaced, which ended the run; its timing, electrical,
routing, power and IR items were not read. The next layout of the top
(``runs/top_port_unshare.rst``) moves the port loads in the ECO before the
second routing pass instead.
