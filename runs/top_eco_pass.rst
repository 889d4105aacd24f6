ECO pass and trim stage on the top of d3a377c
=============================================

The build folder of the single-pass top (``runs/top_single_pass.rst``) was
kept, so the top of RTL ``d3a377c`` went on from its routed database
(``5_route``, router bounded at iteration 3) with the flow of ``72dda6f``:
``make top TOP_TILE_VIEWS_DIR=build/cae_tile/abstract``. The ECO and trim
stages time the tiles with their final views.

Clock branches on extracted parasitics
--------------------------------------

The tree is balanced at the tree stage on placement estimates, with clock
wire timed as M5. On the routed top the 72 branches arrived from 1,004.6 to
1,276.6 ps at SS, and the worst setup path had 275 ps of skew against it.
The ECO now shortens or lengthens the delay chain at each branch root so
that every branch meets one arrival, the earliest that each chain can
reach, with a buffer worth its chain's own delay per buffer::

    eco: 72 clock branches from 1004.6 to 1276.6 ps at SS, extracted
    eco: target arrival 1158.3 ps
    eco: 49 delay buffers taken off and 146 added at the branch roots

The ECO then repaired slew, capacitance and hold as before (2,083 buffers
in 1,911 nets, 614 cells resized, 5,893 hold buffers), and the top was
routed again. After that second pass the branches spread from 1,069.4 to
1,148.8 ps, 79 ps against 272 ps before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - single pass, routed, extracted
     - 62,829
     - -440.1
     - -94.7
     - -194.3
   * - after the ECO, its own view
     - 70,902
     - -331.0
     - -50.3
     - +10.0
   * - second global routing
     - 70,902
     - -522.4
     - -96.5
     - -68.2
   * - second pass, routed, extracted
     - 70,902
     - -485.0
     - -100.9
     - -46.7

Global routing of the repaired top ended with no overflow, and the router
left 153 violations after iteration 3 (24,757 after iteration 0), in 68
minutes on twelve threads.

The ECO's view was optimistic, because the nets that it changed had no
parasitics. Setup got worse after the second pass for two reasons. The worst
path, from a ring SRAM's read register to the broadcast root, crosses 700 um
of spine (1,120 ps of data delay), and slew repair put a BUFx2 on its long
wire, which took 249 ps in the next stage::

     1   39.1  260.9   52.7 1331.9 ^ wire26355/Y (BUFx2_ASAP7_75t_L)
     1   30.8   38.9  249.3 1581.2 ^ wire8260/Y (BUFx16f_ASAP7_75t_R)

The clock latency of about 1.1 ns at SS also costs a cross-branch path some
100 ps of the 5% derates. The launch register on this path was clocked at
1,132.6 ps (late) and the capture register at 943.1 ps (early).

Trim stage
----------

A probe on ``5_4_route`` with its extracted parasitics ran ``repair_timing
-setup`` with two move sequences:

.. list-table::
   :header-rows: 1

   * - Moves
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Cells changed
   * - none
     -
     - -485.0
     - -100.9
     -
   * - sizeup, vt_swap
     - 69
     - -244.3
     - -32.5
     - 8,409 (2,294 larger)
   * - vt_swap
     - 55
     - -249.7
     - -22.1
     - 6,938 (6,901 flavour swaps)

A flavour swap keeps the cell's layout apart from its threshold implant, so
its wires stay valid. The trim stage (``5_5_trim``) therefore balances the
branches again, repairs setup by flavour swaps, then slew, capacitance and
hold, legalizes only new and resized cells, takes up the wires of the nets
that changed and routes again::

    trim: 72 clock branches from 1069.4 to 1148.8 ps at SS, extracted
    trim: target arrival 1135.8 ps
    trim: 0 delay buffers taken off and 63 added at the branch roots
    [INFO RSZ-0051] Resized 6630 instances: 22 up, 21 up match, 0 down, 6587 VT
    [INFO RSZ-0038] Inserted 1094 buffers in 963 nets.
    [INFO RSZ-0032] Inserted 892 hold buffers.
    trim: 2198 new, resized or moved cells, wires of 2035 of 4084 changed nets taken up

Incremental global routing of these nets took under a minute. The detailed
router, however, did not keep to them: its iteration 0 reported 55,116
violations, more than a route from scratch, and the stage took about as long
as a full pass.

The trim stage's first run stopped at iteration 2 of detailed routing::

    [ERROR DRT-1231] Pin collect.bank_data\[357\]_reg/SE does not have access point

on a register that the stage had not changed, after 5,562 violations at
iteration 1. Legalized hold and slew buffers probably stood on the
register's access points. ``make top`` therefore finishes from
``5_4_route`` again, and ``TOP_TRIM=1`` runs the trim stage. Taking up the
wires of the cells beside every new cell, or routing the new cells only
after placing them on free sites, is the next step.

Sign-off run
------------

``signoff run signoff/cae_top.toml --record -j 14`` read the GDS finished
from ``5_4_route``, in one run of all groups with fourteen workers (the DRC deck ran on its
665 windows in 55 minutes). It passes ``lock``,
``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``,
``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``power``, ``corners``, ``parasitics``, ``sdc``,
``constrained`` and ``exceptions``.

.. list-table::
   :header-rows: 1

   * - Check
     - Single pass (9a0e0a5)
     - After the ECO pass
   * - setup at SS
     - -440.1 ps, 783 endpoints, TNS -93.2 ns
     - -485.0 ps, 832 endpoints, TNS -95.1 ns
   * - setup at TT, FF
     - -302.3 ps, -219.7 ps
     - -228.8 ps, -58.0 ps
   * - hold at SS
     - -86.2 ps, 1,184 endpoints
     - -46.7 ps, 25 endpoints
   * - hold at FF
     - -194.3 ps, 2,282 endpoints
     - -39.7 ps, 169 endpoints
   * - slew at SS
     - 3,312 pins
     - 1,358 pins
   * - port registers from the mean arrival
     - up to 83.3 ps (168 of 447 over 47.1 ps)
     - all within 47.1 ps
   * - clock slew at TT
     - 2 pins, up to 62.6 ps
     - 1 pin, 60.6 ps
   * - router violations, LVS shorts
     - 95, 13
     - 153, 23
   * - DRC markers beyond a stock block's
     - not ended
     - 8 (M4.S.2, M6.S.2, V4.S.1-2-3, V5.S.1-2-3)
   * - static drop
     - VDD 3.46%, VSS 14.5%
     - VDD 3.46% (24.2 mV beside the east SRAMs), VSS 13.2% (92.6 mV at
       y = 64 um)

The whole run took 2 hours 9 minutes, most of it in the routing check
(7,712 s) and the static drop (6,651 s). It wrote the top's row of
``runs/signoff.csv``. Its ``levels`` check failed only because the spine
stages were merged into the working tree while it ran: the tile's bench
runs through the top's RTL, so the tile's last report no longer matched.
A full run of the tile at ``79ab5b2`` then gave SIGNOFF PASS (27 passed).

The VSS drop of the single pass lies along y = 64 um over the whole
spine: the top rail of the spine's last row under the tiles. The rows are
cut 2.16 um from the tiles, and the power grid's macro halo was 2.16 um as
well, so the M5 and M6 straps stopped exactly on that rail and no via
reached it. From ``73ed031`` the tile and SRAM grids keep a halo one row
smaller; this has not been run.
