Top on the 60% tile, with the ring read multiplexer at the rings
=================================================================

The top of the RTL of ``2aa9cc1`` was built again by ``make top`` from
scan insertion, on the flow of ``e3b01a4`` and the tile of ``c5842f0``
(67.5 x 135.0 um, ``runs/tile_outline.rst``). Against the top of
``runs/top_fence_route.rst`` it changes four things:

- the tile pitch: 75.6 um with 8.10 um channels (81.216 um and 8.32 um
  before), which takes the die from 1,509.2 x 217.6 um to 1,419.6 x
  206.8 um and the hop from the broadcast root to a half bank from 324.9 um
  to 302.4 um;
- the ring read multiplexer: its 384 gates, which merge the six ring SRAMs'
  read registers, now join the east end fence below the rings instead of
  the ring return stage's fence 350 um to the west, where 128 AND4 and
  AND3 gates had stood abutted in a 1.2 x 2.6 um box with 71 of the 109
  router violations left;
- the ECO's margins, for the second routing pass that lays every wire
  anew: setup repaired to 20 ps (0 before), hold to 25 ps (10 before),
  slew and capacitance to 25% below their limits (10% before);
- the second detailed routing pass has no iteration bound (3 before).

The final repair ECO on the routed top (``flow/top/repair.tcl``,
``TOP_REPAIR=1``) was tried first on the trimmed top of ``2aa9cc1`` and is
off by default; see the last section.

Stages
------

The flow's own reports at SS (hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Top of ``runs/top_fence_route.rst``, setup WNS (ps)
   * - placed
     - 52,385
     - -5.4
     - -0.01
     - +7.9
     - -7.7
   * - after the tree
     - 67,142
     - -87.8
     - -1.9
     - +3.8
     - -88.6
   * - first global routing (no overflow, 4 extra iterations)
     - 67,142
     - -150.3
     - -4.3
     - -73.8
     - -244.8
   * - first pass (iteration 0), extracted
     - 67,142
     - -181.3
     - -14.5
     - -74.7
     - -265.4
   * - after the ECO, its own view
     - 78,917
     - -16.5
     - -0.05
     - +25.0
     - -28.5
   * - second global routing (no overflow, 4 extra iterations)
     - 78,917
     - -89.4
     - -1.3
     - -37.7
     - -198.8
   * - second pass, no bound, extracted
     - 78,917
     - -129.3
     - -2.7
     - -27.6
     - -193.8 (bounded at iteration 3)
   * - after the trim (130 swaps), final
     - 78,917
     - 0.0
     - 0
     - -27.6
     - -52.4

The ECO balanced the 74 clock branches from 911.6 to 1,069.6 ps onto
929.8 ps (171 delay buffers taken off, 4 added), inserted 1,421 slew and
capacitance buffers, met setup on its own view (+20.1 ps before hold) and
added 10,521 hold buffers for its 25 ps margin (1,655 at 10 ps before).

The second detailed routing pass, with no bound, ended by itself after
seven iterations (64 minutes on 14 threads), against 109 violations left
at the bound of iteration 3 before::

    [INFO DRT-0199]   Number of violations = 20733.
    [INFO DRT-0199]   Number of violations = 2831.
    [INFO DRT-0199]   Number of violations = 1771.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The ring read multiplexer now stands in one row along the top of the east
end fence below the rings (``runs/cae_top_ring_area.png``). Scan insertion
to GDS took 2 hours 20 minutes.

Sign-off
--------

``signoff run signoff/cae_top.toml --record -j 11`` (about 2 hours 10
minutes) on this top::

    SIGNOFF FAIL cae_top (not signed off): 23 passed; failed: routing, drc, lvs;
    open: slack, clocks, electrical; ...

Routing, DRC and LVS failed only because their pending rows no longer
match a miss, so the rows were removed: the layout has no router
violation, no DRC marker beyond a stock block's and no LVS short.

.. list-table::
   :header-rows: 1

   * - Check
     - Top of ``runs/top_fence_route.rst``
     - This top
   * - setup at SS
     - -52.4 ps (3 endpoints)
     - +0.05 ps, met
   * - hold at SS, TT, FF
     - -48.2, -39.1, -32.8 ps (447 endpoints at FF)
     - -25.2, -16.1, -26.6 ps (256 endpoints at FF, TNS -3.2 ns)
   * - slew pins over the limit at SS
     - 498 (worst 0.649 ns)
     - 153 (worst 0.585 ns)
   * - register clock pins over 60 ps at TT
     - 4 (84.0 ps)
     - 1 (74.4 ps)
   * - router violations, LVS shorts, DRC markers
     - 109, 20, 8
     - 0, 0, 0
   * - IR drop VDD, VSS
     - 1.70%, 1.34%
     - 1.56%, 1.42%
   * - power on the workload (TT)
     - 352.4 mW
     - 351.7 mW

The worst hold misses are a scan path between collection bank registers at
SS (``collect.bank_data[1706]`` to ``collect.bank_data[1721]/SI``) and the
AXI4-Lite command registers into the command queue at FF, where the 30 ps
port skew adds to the uncertainty. The ECO met hold with 25 ps of margin
on the first pass, and the second pass moved it by up to 53 ps. The slew
misses are long-wire buffers and the result FIFO's entry clock gates.

The project's own checks on this top: scan shift passes through all 36
chains, the SLVT share is 5.5%, the drain table gives 11 cycles for every
tile, and flat timing gives the block's figures (hold -25.2 ps at SS,
-26.6 ps at FF) with a core skew of 56.0 ps at SS and 66.6 ps at FF across
the tile boundary.

Final repair ECO on the routed top
----------------------------------

``flow/top/repair.tcl`` repairs slew, capacitance, setup and hold on the
routed top's final parasitics inside an incremental global routing session,
which it never ends, and routes only the nets that it touched, with guides
of its own (each pin's routing cell on M1 to M7, the net's box on M2 and
M3, and on M4 to M6 where the box is longer than 20 um). It was run alone
on a copy of the trimmed top of ``2aa9cc1`` with 8 threads, without the
clock balancing that the stage now starts with. Its repair was quick and
met its view: setup -52.4 to -29.9 ps (margin 10 ps), hold to +5.0 ps,
1,135 cells added and 140 resized, 2,524 nets to route. The detailed
router then read the 619,472 guides of every net and reported::

    Completing 10% with 880 violations.
    Completing 20% with 13204 violations.
    Completing 30% with 115983 violations.
    Completing 40% with 117054 violations.

at 24 GB, 14 minutes into its first iteration, and the run was stopped. The
new wires were laid against the routed ones as if those were absent or
wrong; why was not found. The stage stays in the flow, off by default
(``TOP_REPAIR=1`` adds it after the trim), and the misses it was meant to
repair stay open.
