Top with the feed fence, the new mesh and the spine-path RTL, routed
====================================================================

The top of the main line at ``aa9a101`` (RTL of ``2aa9cc1``: the spine
stages of ``b76fc45`` with the write-back notice, reset stages and drain
bookkeeping of ``runs/top_spine_paths.rst``; the feed fence of ``58af8fa``;
the M8/M9 mesh of ``56ef79e``) was built from synthesis with the final tile
views of ``79ab5b2`` by ``make top``: one routing pass bounded at
iteration 0 (``7411cbb``), the repair ECO, the second pass bounded at
iteration 3 on fourteen threads, the trim stage with the swaps applied by
odb alone (``aa9a101``) and the finish stage. Synthesis to GDS took
2 hours 14 minutes, against about 5 hours for the top of ``2003859``
(``runs/top_spine_route.rst``).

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
     - Top of 2003859, setup WNS (ps)
   * - placed
     - 55,329
     - -7.7
     - -0.11
     - +7.7
     - -169.5
   * - after the tree
     - 67,694
     - -88.6
     - -4.5
     - +5.8
     - -187.2
   * - first global routing
     - 67,694
     - -244.8
     - -22.7
     - -74.2
     - -864.4
   * - first pass (iteration 0), extracted
     - 67,694
     - -265.4
     - -30.7
     - -81.4
     - -685.0
   * - after the ECO, its own view
     - 70,775
     - -28.5
     - -0.17
     - +10.0
     - -457.2
   * - second global routing
     - 70,775
     - -198.8
     - -3.9
     - -44.2
     - -694.4
   * - second pass, routed, extracted
     - 70,775
     - -193.8
     - -6.8
     - -48.2
     - -839.0
   * - after the trim (305 swaps)
     - 70,775
     - -52.4
     - -0.08
     - -48.2
     - -807.7
   * - final, extracted again
     - 70,775
     - -52.4
     - -0.08
     - -48.2
     - (unwired nets)

The finish stage's extraction now equals the trim's figures, since every
net keeps its wire (``trim: 305 swaps made on the routed database, 76308
nets keep their wires``). SLVT share after the trim: 6.8% (4,779 cells).

ECO::

    eco: before repair, 2040 slew or capacitance violations (reports/eco_before.rpt)
    eco: 74 clock branches from 879.1 to 1004.7 ps at SS, extracted
    eco: target arrival 922.4 ps
    eco: 64 delay buffers taken off and 14 added at the branch roots
    [INFO RSZ-0038] Inserted 1476 buffers in 1345 nets.
    [INFO RSZ-0051] Resized 941 instances: 132 up, 0 up match, 0 down, 809 VT
    [INFO RSZ-0032] Inserted 1655 hold buffers.

The branch arrivals spread over 126 ps against 338 ps on the top of
``2003859``, and the ECO added 1,655 hold buffers against 8,574.

Final worst setup paths (``reports/6_final.rpt``)::

     -52.4    776.0  broadcast.root_data[47]_reg/QN -> broadcast.half_data[47]_reg/D
     -24.2    701.3  broadcast.root_op[12]_reg/QN -> broadcast.half_op[12]_reg/D
      -5.7    723.3  broadcast.root_data[124]_reg/QN -> broadcast.half_data[124]_reg/D

Three endpoints fail, all from the broadcast root to a half register.

Routing
-------

Both global routing passes ended with no overflow after 4 and 9 extra
iterations (6 and 9 minutes on eight threads, against 57 and 43). The
first detailed pass took 19 minutes to iteration 0 (21,421 violations);
the second pass went 22,052, 2,648, 1,610 and 109 violations in
iterations 0 to 3.

``scripts/wire_detours.py`` on the final database::

    wire_detours: 76308 nets, routed 2558143 um, boxes 2383081 um, excess 175061 um
    wire_detours: nets over 3 times their box and 100 um: 0
    wire_detours: x   500 to   600 um, excess     17779 um
    wire_detours: x   600 to   700 um, excess     16030 um

Against the first pass of ``2003859`` (277,289 um of excess, 96 nets over
three times their box, 129,780 um at x = 500 to 700 um), the congestion
column is gone.

The router's 109 violations after iteration 3 (33 shorts, 42 end-of-line
keep-outs, 14 metal spacings, 8 end-of-line spacings, 4 cut spacings, one
cut short, 7 rechecks): 71 of them lie in one box of 1.2 x 2.6 um at
x = 1,057 um, y = 40 to 42.6 um, where some forty AND4x1 and AND3x1 cells
outside every fence stand abutted, each fed by a long-wire buffer. The rest
are spread (16 at x = 550 to 600 um, 6 at x = 800 to 850 um).
