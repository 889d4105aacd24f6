Top with buffered clock stubs and the flavour-swap trim
=======================================================

Both levels were built from synthesis in an empty build folder: the tile
by ``make tile`` (``runs/tile_outline.rst``, same figures as before), then
the top of the RTL of ``2aa9cc1`` by ``make top`` on the flow of
``8fd8794``. Against the top of ``runs/top_ring_fence.rst`` the flow
changes two things:

- at the tree, a clock gate or a tile's clock buffer that the balancing
  hangs on a trunk node more than 40 um from the nearest trunk buffer gets
  a buffer at the middle of that stub. The result FIFO's eleven entry
  clock gates, whose clock pins had 0.53 ns of slew at sign-off, stood
  198 to 215 um from the trunk; 27 stubs were buffered in all (11 clock
  gates of the result FIFO, the transposer's gate and 15 tiles' buffers).
  A first version measured the stub to any pin of the node's net, found
  the result FIFO's gates near each other and buffered none of them; it
  was stopped after the tree and corrected (``8fd8794``);
- the trim on the routed top, which swaps flavours only and keeps every
  wire, also repairs register clock pin slew (drivers of clock pins over
  78 ps at SS, about 56 ps at TT, made one flavour faster), net slew
  (drivers of nets over the slew limit made faster where 15 ps of hold
  slack stays) and hold (cells on paths under 5 ps of hold slack made one
  flavour slower where 30 ps of setup slack stays), in
  ``flow/top/vt_trim.tcl``.

Stages
------

The flow's own reports (setup at SS, hold at SS and FF; the trim reads the
parasitics for each corner, the other stages once for both):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Top of ``runs/top_ring_fence.rst``: setup, hold (ps)
   * - placed
     - 52,385
     - -5.4
     - -0.01
     - +7.9
     - -5.4, +7.9
   * - after the tree
     - 63,354
     - -92.7
     - -2.0
     - +3.8
     - -87.8, +3.8
   * - first global routing
     - 63,354
     - -132.9
     - -10.2
     - -73.8
     - -150.3, -73.8
   * - first pass (iteration 0), extracted
     - 63,354
     - -202.8
     - -16.0
     - -85.6
     - -181.3, -74.7
   * - after the ECO, its own view
     - 76,361
     - -36.5
     - -0.27
     - +25.0
     - -16.5, +25.0
   * - second global routing
     - 76,361
     - -114.6
     - -0.70
     - -14.4
     - -89.4, -37.7
   * - second pass, no bound, extracted
     - 76,361
     - -97.4
     - -1.5
     - -10.9
     - -129.3, -27.6
   * - after the trim (210 swaps), parasitics by corner
     - 76,361
     - +0.1
     - 0
     - -6.0
     - 0.0, -27.6

The tree's 74 branches came out from 832.7 to 858.7 ps after balancing
(902.0 to 926.0 ps in the stopped first version without the result FIFO's
stub buffers). The ECO balanced them on the first pass's parasitics from
864.9 to 1,044.6 ps onto 905.1 ps (112 delay buffers taken off, 11 added),
inserted 1,391 slew and capacitance buffers and 11,717 hold buffers.

The second detailed routing pass, with no bound, ended by itself with no
violation after seven iterations (104 minutes on 14 threads, beside the
tile's release run on two cores)::

    [INFO DRT-0199]   Number of violations = 20706.
    [INFO DRT-0199]   Number of violations = 2750.
    [INFO DRT-0199]   Number of violations = 1836.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The trim's own lines::

    trim: 16 clock pins over 78.0 ps at SS, 2 of their 2 drivers swapped
    worst slack max 0.1
    trim: slew round 1, 127 pins over the limit, 88 drivers swapped, 33 pins with no driver to speed
    trim: slew round 2, 83 pins over the limit, 25 drivers swapped, 58 pins with no driver to speed
    trim: slew round 3, 79 pins over the limit, 0 drivers swapped, 79 pins with no driver to speed
    trim: hold round 1, 131 paths under 5.0 ps, 37 swaps, 95 paths with no cell to slow, hold WNS -6.0 ps, setup WNS 0.1 ps
    trim: hold round 2, 115 paths under 5.0 ps, 1 swaps, 114 paths with no cell to slow, hold WNS -6.0 ps, setup WNS 0.1 ps
    trim: hold round 3, 114 paths under 5.0 ps, 0 swaps, 114 paths with no cell to slow, hold WNS -6.0 ps, setup WNS 0.1 ps
    trim: 210 cells changed flavour, no cell added, moved or resized

The finish stage, which reads the parasitics once for both corners, gives
hold -10.9 ps; the trim's figure, with the parasitics read for each
corner, is the one that sign-off's method matches.

What the trim could not reach
-----------------------------

A read of the 40 worst hold paths after the trim (an ``openroad`` session
on ``5_5_trim.odb`` with the second pass's parasitics for each corner):

- ``result.arrived_data[52]`` to the first ring SRAM's ``wd_in[52]``,
  -6.0 ps, through an INVx4 and a BUFx16f that are already RVT;
- 25 paths from tile 1's ``col_data`` outputs straight into the
  collection bank registers ``collect.bank_data[150..197]``, -5.2 to
  0 ps, with no cell between the tile pin and the register;
- scan paths inside the collection banks (``collect.bank_data[1706]`` to
  ``[1721]/SI``, -1.8 ps), with at most one hold buffer, already RVT.

Each needs a delay cell, that is a new cell and routing, which the trim
does not do. The final repair ECO that would add them on the routed top
failed in detailed routing (``runs/top_ring_fence.rst``).

Trim corrected after the run
----------------------------

Two faults in the trim showed on this top, and ``flow/top/vt_trim.tcl``
was corrected after the run:

- it looked up cells by the timer's pin names, and the database keeps the
  brackets of instance names escaped, so no register of a bus
  (``collect.bank_data[1706]_reg``, ``result.arrived_data[52]_reg``) and
  no driver named after one was ever found: launch registers were never
  slowed, and 33 of the 127 slew pins had "no driver to speed";
- hold misses from a tile's output straight into a top register have no
  cell to slow. The buffers that feed only that tile's clock pin (its own
  buffer, the delay chain below it and a stub buffer above it) are now made
  slower one at a time while its outputs miss by more than 5 ps, its inputs
  keep 15 ps of hold and its outputs 30 ps of setup. Tile 1's col_data
  outputs missed into ``collect.bank_data[150..197]`` with four LVT
  BUFx4 of about 14 ps each between the trunk and the tile pin.

The corrected trim was run on a copy of this top's second-pass database
(the stage script alone, 4 threads, outside the build folder, since the
sign-off run read the build's final files), and its own lines were::

    trim: 16 clock pins over 78.0 ps at SS, 16 of their 16 drivers swapped
    trim: slew round 1, 127 pins over the limit, 89 drivers swapped, 8 pins with no driver to speed
    trim: slew round 3, 78 pins over the limit, 0 drivers swapped, 78 pins with no driver to speed
    trim: hold round 1, 130 paths under 5.0 ps, 55 swaps, 78 paths with no cell to slow, hold WNS -5.2 ps, setup WNS -1556.9 ps
    trim: tiles\[0\].row_tile clock branch, 1 buffers slowed, outputs' hold 6.5 ps, inputs' hold 70.3 ps, outputs' setup 371.5 ps
    trim: tiles\[14\].row_tile clock branch, 2 buffers slowed, outputs' hold 9.1 ps, inputs' hold 70.1 ps, outputs' setup 363.9 ps
    trim: tiles\[1\].row_tile clock branch, 4 buffers slowed, outputs' hold 12.1 ps, inputs' hold 43.6 ps, outputs' setup 316.5 ps
    trim: 250 cells changed flavour, no cell added, moved or resized

and its stage report, with the parasitics read again for each corner:
setup +0.1 ps (TNS 0), hold -1.8 ps, against -6.0 ps from the first trim.
The setup figure of -1,556.9 ps printed inside the hold rounds is the
timer's incremental figure after the swaps; the stage report and the
resizer's ``report_worst_slack`` just after read +0.1 ps. The cause of the
difference was not found. This database did not go to sign-off: the
sign-off run below is on the first trim.

The trim also read the constraints before the parasitics, so that the
port budgets counted from a register picked on placement estimates; it now
reads them again after the routed parasitics (then the parasitics once
more, for the loads that the constraints set). On the same copy the
corrected trim then gave setup +0.1 ps (TNS 0), hold -1.8 ps, 218 swaps.
On that database the flow times ``s_act_valid`` to
``activation_input.remaining[3]_reg/D``, sign-off's worst setup path
below, at +3.2 ps: its budget counts from 894.9 ps (sign-off 896.9 ps),
and the data path arrives 18 ps earlier than in sign-off's report. Why the
two differ on this path by 18 ps was not found.

Sign-off
--------

The full sign-off run with ``--record`` (12 jobs) on this top, with the
first trim (hold -6.0 ps in the flow), was read while it ran. Its items,
as far as they were read:

- passed: lock, size, design, structure, equiv, bench, coverage, gatesim,
  placement, rtl, mutants, crossings, drc, lvs, parasitics, corners, grid
  and power. The LVS shorts and DRC markers beyond a stock block's of the
  earlier tops are gone: the second pass that made this database ended by
  itself with no router violation;
- slack, open: setup -14.8 ps at SS (5 endpoints, TNS -50 ps), worst
  ``s_act_valid`` to ``activation_input.remaining[3]_reg/D``, a port
  path that the flow times at +3.2 ps (above); hold +6.0 ps at SS (met),
  -0.8 ps at TT (1 endpoint, ``collect.bank_data[1706]`` to
  ``collect.bank_data[1721]/SI``) and -6.0 ps at FF (30 endpoints, TNS
  -79 ps, worst ``result.arrived_data[52]`` to the first ring SRAM's
  ``wd_in[52]``, as the flow gave);
- electrical, open: 79 pins over the slew limit at SS, 61 at TT and 55 at
  FF, worst ``wire23079/A`` at 0.521 ns; of the SS pins, 31 are on hold
  buffers, 21 on long-wire buffers and 5 on output ports. No clock gate's
  clock pin is among them any more (the result FIFO's entry gates had
  0.529 ns at FF on the top of ``runs/top_ring_fence.rst``).

The session that ran it ended before the run did, so the items after
power (ir, clocks, levels, goals, record and the rest) were not read, its
verdict was not seen and ``runs/signoff.csv`` was not updated from it.
The build folder was lost with the machine; the figures above are the
ones read from its reports while it ran.

The project's own checks on this top: the scan shift simulation passes
through all 36 chains, the SLVT share is 5.6%, and flat timing fails as
the block does (setup -7.9 ps at SS, TNS -18.2 ps; hold -15.8 ps at FF,
TNS -939 ps, worst ``tiles[1]/collect_data[37]`` to
``collect.bank_data[165]/D``, one of the tile 1 outputs that the
corrected trim now serves by a later tile clock), with a core skew of
42.1 ps across the tile boundary, within 100 ps. The drain table was not
reached.
