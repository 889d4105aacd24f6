Sign-off of the first routed top
================================

The first routed top (RTL ``000fcd2``, flow ``004de8d``: detailed routing
stopped after iteration 0 with 35,968 router violations, no ECO) was taken
to GDS by the finish stage of ``2026f32`` in a build folder of its own,
with ``5_route.odb`` in place of the ``5_4_route.odb`` that the finish
reads. Fill, extraction and the GDS took 8 minutes::

    report: cells 66901, area 13009.2 um2, utilization 4.0% of 323891.3 um2
    report: setup WNS -659.9 ps, TNS -658123.5 ps
    report: hold WNS -165.7 ps
    [INFO] No orphan cells in the final layout

``signoff run`` read this database through a copy of
``signoff/cae_top.toml`` whose ``[files]`` named that folder. The second
routing pass ran beside it, and its router took 23 GB, so the sign-off
groups ran one or two at a time; two runs were stopped to keep the router's
memory (the first while DRC split the GDS at 23 GB, and the timing and
power run, killed at 3 GB of free memory).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s, from the start of its run)
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 0 to 1,014
   * - gatesim
     - pass (its pending row is to be removed)
     - 480
   * - structure
     - three constant AXI4-Lite response bits and ten unread address and
       protection inputs; passes with them listed (``9b03bc3``)
     - 228, 151
   * - equiv, rtl
     - fail only on the 32 tile scan inputs, which the flow gated with
       ``scan_en`` after synthesis; the RTL gates them from ``5084b3f``
     - 438, 1,788
   * - antenna
     - pass (the kit has no antenna rules)
     - 489
   * - crossings, placement, grid
     - pass
     - 682, 1,391, 2,340
   * - macros
     - pass
     - 3,307
   * - corners, parasitics
     - pass (one set of RC rules serves the slow and the fast corner)
     - 3,697
   * - electrical
     - 1,892 pins over the slew limit at SS, 636 at TT and 556 at FF (worst
       0.92 ns against 0.32 ns, on long-wire repeaters), which the ECO
       repairs before the second routing
     - 3,694
   * - slack
     - fails in every mode, see below
     - 3,697

Timing with the layout's own parasitics, ``func`` (``capture`` gives the
same figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Endpoints missing setup
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Endpoints missing hold
   * - SS
     - -659.9
     - 2,169 of 28,312
     - -660.1
     - -27.8
     - 50
   * - TT
     - -400.6
     - 1,514
     - -237.5
     - -96.3
     - 257
   * - FF
     - -212.4
     - 703
     - -35.3
     - -169.3
     - 845

The worst setup path at every corner is the centre merge's
``collect.data`` into the result FIFO's entries, which the RTL of
``5084b3f`` retimes. The worst hold path at TT and FF runs from the
AXI4-Lite push request to the command queue's edge register
(``registers.push_request_reg`` to ``command_queue.request_seen_reg``),
whose clock paths have not been read. This database had no ECO; the ECO's
hold repair on the same routing (5,294 buffers) gave +10.0 ps on its own
view. In ``capture`` the path from ``rst_n`` to ``s_axi_wready``
misses its output budget by 64 ps.

The routing check ran the router's rule checker window by window. After two
hours it had finished three windows and was stopped, to leave memory for
the flat timing run. Each window held about 5,350 violations::

    tile13.rpt 5359    tile17.rpt 5360    tile21.rpt 5337

    23708 violation type: Lef58EolKeepOut
    20093 violation type: Short
     8693 violation type: Metal Spacing
     5330 violation type: Lef58SpacingEndOfLine
     3583 violation type: Lef58CutSpacingTable

(counted over every report the check wrote, its sub-windows included).
Power, IR drop, DRC and LVS were not run on this database: the DRC check
had reached 23 GB of memory beside the router when it was stopped, and
there was no later slot with the memory free.

The rest of the timing group, after 88 minutes (one check at a time):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sdc, constrained, exceptions
     - pass (``rst_n`` and ``axi_rst_n`` are timed by their maximum delay
       alone)
   * - clocks
     - the result port's registers (``m_res_data``) reach 134 ps from the
       ports' mean arrival at SS, against 47 ps (161 of 451 port
       registers), and five clock pins in the input memory see 168 ps of
       slew at TT against 60 ps

Flat timing
-----------

``scripts/flat_timing.tcl`` on this top's final netlist and parasitics with
the signed-off tile's netlist and parasitics at each of the 16 instances,
``func`` at SS (18 minutes for the session)::

    flat_timing: figure setup -659.91 -660701.12
    flat_timing: figure hold -27.76 -1141.10
    flat_timing: 8797 register pairs cross a tile boundary, 0 paths from or to a port (1075 s)
    flat_timing: figure skew 116.63
    flat_timing: worst skew between tiles[8].row_tile/chain_data[86]_reg/CLK tiles[9].row_tile/chain_data[86]_reg/CLK (-116.6 ps)

Every mode and corner, each in a session of its own (13 to 19 minutes
each, run as three drivers side by side after the first):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
     - Skew (ps)
   * - func
     - SS
     - -659.9
     - -660.7
     - -27.8
     - -1.1
     - 116.6
   * - capture
     - SS
     - -659.9
     - -657.7
     - -27.8
     - -1.1
     - 116.6
   * - shift
     - SS
     - +1,446.5
     - 0
     - -20.9
     - -0.9
     - 116.6
   * - func
     - FF
     - -212.4
     - -35.3
     - -169.3
     - -32.4
     - 129.1
   * - capture
     - FF
     - -212.4
     - -35.3
     - -169.3
     - -32.2
     - 129.1
   * - shift
     - FF
     - +1,779.4
     - 0
     - -169.3
     - -12.9
     - 129.1

The script fails every session on these figures. Setup and hold agree with
sign-off's own timing of the tiles as Liberty views (-659.9 and -27.8 ps
at SS, -212.4 and -169.3 ps at FF). The core skew across the tile boundary is
117 ps at SS and 129 ps at FF, on the chain between T8 and T9, against
the limit of 100 ps. In these runs the script printed as its worst path the
worst of the first path group (``rst_n`` to ``rings_reset.stage/RESETN``)
rather than the worst of all groups; the figures were the worst of all.
From the commit of this record the script sorts the groups' worst paths
by slack before it prints one.
