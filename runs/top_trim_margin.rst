Top with a setup margin in the trim, and the repair ECO on the routed top
========================================================================

Both levels were built again from synthesis in an empty build folder. The
tile came out as in ``runs/tile_outline.rst`` (setup +16.0 ps, hold
+7.6 ps at sign-off) and its full sign-off run with ``--record`` gave
SIGNOFF PASS with the same figures, so ``runs/signoff.csv`` did not
change. The top of RTL ``2aa9cc1`` was built by ``make top`` against the
tile's abstract after global routing (``TOP_TILE_VIEWS_DIR``), with the
trim of ``10ade04``. Against the top of ``runs/top_stub_trim.rst`` the
flow changes the trim only:

- cells are found by their escaped database names, and tiles whose
  outputs still miss hold get a later clock by slowing their own branch
  buffers (``dffc04d``);
- the constraints are read again after the routed parasitics, so that port
  budgets count from the register that sign-off picks (``8a3dc14``);
- the setup swaps keep 20 ps of margin (``10ade04``). On the top of
  ``runs/top_stub_trim.rst`` the flow met setup at +0.1 ps and sign-off
  missed by 14.8 ps on the port path from ``s_act_valid``, whose data
  path sign-off timed 18 ps slower. The cause of that difference is not
  known, so the margin covers it.

Stages
------

The flow's own reports (setup at SS, hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Top of ``runs/top_stub_trim.rst``: setup, hold (ps)
   * - placed
     - 52,383
     - -5.4
     - -0.01
     - +7.9
     - -5.4, +7.9
   * - after the tree
     - 63,499
     - -61.9
     - -1.7
     - +3.8
     - -92.7, +3.8
   * - first global routing
     - 63,499
     - -164.3
     - -7.9
     - -63.5
     - -132.9, -73.8
   * - first pass (iteration 0), extracted
     - 63,499
     - -177.9
     - -15.4
     - -62.1
     - -202.8, -85.6
   * - after the ECO, its own view
     - 77,125
     - -26.4
     - -0.12
     - +8.2
     - -36.5, +25.0
   * - second global routing
     - 77,125
     - -102.2
     - -0.87
     - -18.5
     - -114.6, -14.4
   * - second pass, no bound, extracted
     - 77,125
     - -121.4
     - -2.3
     - -14.5
     - -97.4, -10.9
   * - after the trim (377 swaps), parasitics by corner
     - 77,125
     - +20.0
     - 0
     - -1.4
     - +0.1, -6.0

The ECO inserted 1,421 slew and capacitance buffers and 12,310 hold
buffers and resized 978 cells. The second detailed routing pass ended by
itself with no violation after six iterations, in 57 minutes on 14
threads::

    [INFO DRT-0199]   Number of violations = 20695.
    [INFO DRT-0199]   Number of violations = 2634.
    [INFO DRT-0199]   Number of violations = 1745.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The trim's own lines::

    trim: 15 clock pins over 78.0 ps at SS, 14 of their 14 drivers swapped
    worst slack max 20.0
    trim: slew round 1, 131 pins over the limit, 93 drivers swapped, 1 pins with no driver to speed
    trim: slew round 3, 90 pins over the limit, 0 drivers swapped, 90 pins with no driver to speed
    trim: hold round 1, 133 paths under 5.0 ps, 75 swaps, 60 paths with no cell to slow, hold WNS -2.0 ps, setup WNS -1448.2 ps
    trim: tiles\[13\].row_tile clock branch, 2 buffers slowed, outputs' hold 6.5 ps, inputs' hold 79.6 ps, outputs' setup 368.3 ps
    trim: tiles\[14\].row_tile clock branch, 1 buffers slowed, outputs' hold 6.9 ps, inputs' hold 62.4 ps, outputs' setup 357.6 ps
    trim: tiles\[8\].row_tile clock branch, 2 buffers slowed, outputs' hold 6.7 ps, inputs' hold 109.9 ps, outputs' setup 361.7 ps
    trim: 377 cells changed flavour, no cell added, moved or resized

The SLVT share went from 5.3% to 5.7%. The finish stage, which reads the
parasitics once for both corners and the tile abstract's timing views,
gives setup +20.0 ps and hold -7.4 ps.

The port path from ``s_act_valid``, timed in an ``openroad`` session as
sign-off sets it up (functional mode, SS alone, the final parasitics),
now ends at ``activation_input.credits[1]_reg/D`` with +19.1 ps. Its
data path starts with three hold buffers in series before the input
buffer, because the register's clock arrives 106 ps before the clock
that the port budget counts from.

Sign-off
--------

``signoff run`` on this top, with every check but ``drc``, ``mutants``
and ``coverage`` (``--only``, 6 jobs, so the run is no sign-off and
``runs/signoff.csv`` was not written). The RTL and testbench are those of
the earlier full runs, whose mutant and coverage items passed, and DRC is
left to the run in which the rest passes. Items:

- passed: lock, size, design, structure, equiv, bench, placement, rtl,
  gatesim, grid, crossings, power, lvs, macros, ir, parasitics,
  corners, constrained, exceptions, sdc, routing (no open or short, the
  technology LEF's rules hold), levels and goals;
- slack, open: setup is met in every mode and corner, worst +20.0 ps at
  SS (``broadcast.root_data[107]`` to ``broadcast.half_data[107]``). The
  port path from ``s_act_valid`` ends at ``activation_input.credits[1]``
  with +21.5 ps, against +19.1 ps in the flow's session above, so on this
  top the flow and sign-off agree on it within 2.4 ps, and the 18 ps of
  the earlier top did not come back (its trim still read the port budgets
  on placement estimates). Hold
  misses by 1.4 ps at SS (1 endpoint, ``sequencer.idle_toggle_reg`` to
  ``registers.idle_seen_reg/D``) and by 0.7 ps at FF (3 endpoints, TNS
  -0.8 ps, worst a scan path in the result FIFO,
  ``result.result_fifo.storage[3].value[65]`` to ``storage[2].value[65]/SI``);
  TT is met (+7.4 ps);
- electrical, open: 90 pins over the slew limit at SS, 61 at TT and 58 at
  FF, worst ``wire23244/A`` at 0.524 ns against 0.32 ns. At SS 26 are on
  hold buffers, 25 on long-wire buffers and 13 on output buffers; at TT
  the root buffer of ``axi_clk`` (``clkbuf_0_axi_clk/A``) is over by
  1.5 ps. Capacitance passes;
- clocks, open: one register clock pin over the 60 ps slew limit at TT,
  ``input_memory.row_valid_delay[2]_reg/CLK`` at 68.8 ps (74.4 ps on the
  top of ``runs/top_ring_fence.rst``), which the trim's rule (a faster
  driver for clock pins over 78 ps at SS) did not bring under. Whether
  its driver was among the 14 swapped was not read. Port skew passes;

The verdict line::

    SIGNOFF PARTIAL cae_top (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: antenna; not run: coverage, mutants, frozen, drc, rebuilt, faults, record

The run took 1 h 56 min on 6 jobs, power (44 minutes) and the routing
check (the rest after the timing items) being the longest items.

Against the top of ``runs/top_stub_trim.rst``:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``runs/top_stub_trim.rst``
     - This top
   * - Setup WNS at SS (ps)
     - -14.8 (5 endpoints)
     - +20.0
   * - Hold WNS at SS, TT, FF (ps)
     - +6.0, -0.8, -6.0
     - -1.4, +7.4, -0.7
   * - Hold endpoints missing at FF
     - 30
     - 3
   * - Pins over the slew limit at SS, TT, FF
     - 79, 61, 55
     - 90, 61, 58
   * - SLVT share
     - 5.6%
     - 5.7%

The project's own checks on this top: the scan shift simulation passes
through all 36 chains (walking and random patterns) and the SLVT share is
5.7%. Flat timing with the tile netlist and parasitics in all sixteen
places gives setup +18.9 ps at SS and +228.8 ps at FF, hold -1.4 ps at SS
(the same path as the block) and -14.3 ps at FF (TNS -355.8 ps, worst the
port path ``drain_tile[3]`` to ``drain.request_tile[3]_reg/D``, which the
block's own timing meets), and a core skew of 83.4 ps at FF across the
tile boundary, within 100 ps. Why the flat netlist times that port path
14 ps worse than the block was not looked into. The drain table was not
run, since the make target stops at the failing flat timing.

What is left needs new cells on the routed top: delay cells on the four
hold endpoints and buffers or stronger drivers on the slew pins, which
the trim cannot add. That is the repair ECO's job (below).

Repair ECO on the routed top
----------------------------

The repair stage (``flow/top/repair.tcl`` with the steps of
``flow/common/eco_route.tcl``) was run on a copy of this top's trimmed
database, outside the build folder, with the final tile views, a setup
margin of 10 ps and a hold margin of 5 ps. Its own lines::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 23 hold buffers.
    worst slack max 20.0
    worst slack min 5.0
    repair: 133 cells added, 6 resized
    repair: wires of 145 more nets on those cells taken up
    repair: 278 signal nets without a wire before global routing

So on the placement-based estimates of the new nets the repair meets hold
with 5 ps and keeps setup at +20.0 ps. The new cells were legalized with
one site of padding while every other cell stayed locked, and the first
version of that step failed because ``set_placement_padding`` takes the
timer's instances, not the database's (corrected in ``c0a12eb``).

Its detailed routing did not finish. The router keeps every existing wire
and routes only the 278 nets, but each of its iterations still works over
the whole top, and it needs about 25 GB. The first run, beside the
sign-off run and flat timing, was killed by the kernel for memory in its
first iteration (24.6 GB, 20% of the iteration after 5 minutes). A second
run was stopped by hand in the same place, because the sign-off process
itself then held 17 GB. A third run, alone on the machine with 14
threads after the sign-off run had ended, got through the first
iteration::

    [INFO DRT-0199]   Number of violations = 3135.
    [INFO DRT-0267] cpu time = 04:00:37, elapsed time = 00:19:33, memory = 23746.03 (MB), peak = 28148.03 (MB)

So the 278 nets leave 3,135 violations after the first iteration, where
the second routing pass of the whole top left 20,695, and the first
iteration takes about as long as that pass's (19.5 against 19 minutes).
The new cells stand among routed wires, and the router has to move the
wires around them. The run was still in its second iteration when the
session's results were written, so whether the stage ends with no
violation, and its timing on extracted parasitics, are still open. The
peak of 28 GB leaves no room for another large job beside it.
