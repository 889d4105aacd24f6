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

Sign-off
--------

``signoff run signoff/cae_top.toml --record -j 10`` (own ``--out``, 2 hours
2 minutes) on this GDS::

    SIGNOFF FAIL cae_top (not signed off): 21 passed; failed: ir, levels; open: routing, drc, lvs, slack, clocks, electrical
    fail setup/func/SS: -0.052376 ns (at least 0), broadcast.root_data[47]_reg/QN to broadcast.half_data[47]_reg/D; 3 of 31570 endpoints miss, by 0.08228 ns in all
    fail hold/func/SS: -0.04818 ns (at least 0), collect.bank_data[1691]_reg/QN to collect.bank_data[1701]_reg/SI; 13 of 31567 endpoints miss, by 0.1409 ns in all
    fail hold/func/TT: -0.039066 ns (at least 0), ...; 18 of 31567 endpoints miss
    fail hold/func/FF: -0.032834 ns (at least 0), ...; 447 of 31567 endpoints miss, by 6.69 ns in all
    fail slew/func/SS: 498 pins over; worst wire27544/A 0.6488 ns (at most 0.32)
    fail slew/func/TT: 84.037 ps (at most 60), input_memory.row_valid_delay[2]_reg/CLK; 4 of 12627 pins over
    pass drop/VDD: 1.6954 % (at most 2), 11.9 mV at rings.kinds[1].slots[2].ring_memory.read_data[122]_reg (1488.21, 162)
    pass drop/VSS: 1.3384 % (at most 2), 9.37 mV at clkbuf_leaf_4_clk_trunk_69_out (1379.81, 156.87)
    fail pending/*: nothing fails under the pending row cae_top:ir: remove the row
    fail shorts: 20 shorts: VDD to _09740_ to _19436_ to _19515_, _19383_ to _19517_, ...
    fail rule/M4.S.1: 2 ...; fail rule/M4.S.2: 6 ...; stock blocks have none
    fail cae_tile: build/signoff/cae_tile/report.json says PASS, but changed since: rtl/top/cae_broadcast.v, ...

Against the last full run (top of ``d3a377c`` after the ECO pass, flow of
``69b844c``): setup -485.0 to -52.4 ps (832 to 3 endpoints), hold at SS
-46.7 to -48.2 ps and at FF -39.7 to -32.8 ps (169 to 447 endpoints), slew
1,358 to 498 pins, static drop VDD 3.46% to 1.70% and VSS 13.2% to 1.34%
(the mesh of ``56ef79e``; ``scripts/ir_probe.tcl`` had read 1.83% and
1.70% on the placed top), LVS shorts 23 to 20, DRC markers beyond a stock
block's 8 to 8. ``rst_n`` to ``s_act_ready`` in capture now passes. The
capacitance, crossing, power, grid, placement, equivalence, gate
simulation, bench, coverage and mutant checks pass.

The ``ir`` failure is the pending row of the old grid, which nothing under
it fails any more; the row is removed. ``levels`` fails because the tile's
sign-off report predates the top RTL of ``4ee6d52`` to ``2aa9cc1``, which
the tile's configuration reads; ``signoff run signoff/cae_tile.toml`` repeated
at ``eb01c11`` gives ``SIGNOFF PASS cae_tile: 27 passed``.

Own scripts on this top (``make checks-top``, then ``scripts/drain_table.sh``
on its own, since the flat timing script fails the make on the slack)::

    scan_shift: 72 chain checks passed, 0 failed, 72 expected
    scan_shift: PASS cae_top, 36 chains
    vt_share: PASS SLVT share 6.8%, limit 28%
    drain_table: PASS 16 tiles, largest 11 cycles, spread 0

``scripts/flat_timing.tcl`` (both final netlists, the tile's parasitics in
all 16 places)::

    Mode     Corner  Setup WNS      Setup TNS   Hold WNS       Hold TNS     Skew
    func     SS          -52.4          -82.3      -48.2         -150.9     56.0
    capture  SS          -52.4          -82.3      -48.2         -150.9     56.0
    shift    SS         1557.0            0.0      -48.2          -88.7     56.0
    func     FF          138.6            0.0      -32.8        -8868.8     70.2
    capture  FF          138.6            0.0      -32.8        -8868.8     70.2
    shift    FF         2032.9            0.0      -32.8        -3141.3     70.2

The core skew across the tile boundary is 56.0 ps at SS and 70.2 ps at FF
(worst T8's collect register to ``collect.bank_data[1081]``), within the
100 ps limit, against 167.2 ps on the single-pass top of ``d3a377c``.

Hold ECO (not completed)
------------------------

``flow/top/hold.tcl`` (stage ``5_6_hold``, ``TOP_HOLD=1``, off by default)
repairs hold on the trimmed top's final parasitics and routes only the nets
of its buffers, with guides of its own, since ending an incremental global
routing session on the routed top had not finished after 45 minutes for the
3,645 nets of the top of ``2003859``. On this top it added 496 hold buffers
(977 nets to route) in a few minutes; its detailed routing, on four threads
beside the sign-off run, was stopped by the kernel's out-of-memory killer at
40% of iteration 0 (22.9 GB, with sign-off at 19.4 GB and flat timing at
11.6 GB beside it). The stage has not yet produced a database, and its
figures are unknown.
