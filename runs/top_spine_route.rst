Spine-stage top routed, with setup repair in the ECO and the trim stage
========================================================================

The top of the main line's RTL at ``2003859`` (spine stages of ``b76fc45``,
grid halo of ``73ed031``) was built from synthesis with the final tile views
of ``79ab5b2`` (``make top``), through both routing passes and the trim
stage, with the ECO and trim scripts of ``6fbe29d``. The ECO now repairs
setup after slew and before hold, and slew repair may not use BUFx2 or
BUFx3. The trim stage swaps cell flavours only and keeps every wire.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - placed
     - 54,982
     - -169.5
     - -0.75
     - +8.2
   * - after the tree
     - 65,766
     - -187.2
     - -9.5
     - +6.1
   * - first global routing
     - 65,766
     - -864.4
     - -47.6
     - -118.4
   * - first pass, routed, extracted
     - 65,766
     - -685.0
     - -77.9
     - -164.9
   * - after the ECO, its own view
     - 77,038
     - -457.2
     - -5.3
     - +10.0
   * - second global routing
     - 77,038
     - -694.4
     - -38.4
     - -73.0
   * - second pass, routed, extracted
     - 77,038
     - -839.0
     - -64.1
     - -83.1
   * - after the trim
     - 77,038
     - -807.7
     - -32.2
     - -83.1
   * - final, extracted again
     - 77,038
     - -667.1
     - -5.0
     - -74.5

The figures above are the flow's own reports at SS (hold at SS and FF). The last
row is the finish stage's extraction of the filled layout, which is not a
measure of the routed top: the trim stage had left 1,538 nets without a
wire (see the correction below). The trim stage
timed the swaps on the second pass's parasitics, which read 170 ps worse on
the worst path, and its SLVT share is 6.7%.

ECO::

    eco: 74 clock branches from 904.4 to 1242.7 ps at SS, extracted
    eco: target arrival 1175.8 ps
    eco: 16 delay buffers taken off and 316 added at the branch roots
    [INFO RSZ-0038] Inserted 2396 buffers in 2384 nets.
    final |  0 | 1474 | 0 | 2 | 60 | +0.0% | -457.235 | -22490.8 | -3964.5 | 20 | tiles\[7\].row_tile/bc_data[100]
    [INFO RSZ-0032] Inserted 8574 hold buffers.

Setup repair took the ECO's worst slack from -640.1 to -457.2 ps and left
20 of 473 endpoints failing, by 312 size changes, 1,162 flavour swaps, 60
pin swaps and two clones. Buffering failed on the worst nets
(RSZ-0075, makeBufferedNet failed).

Routing
-------

Both global routing passes ended with no overflow, but took 46 and 50 extra
iterations (57 and 43 minutes on eight threads), against 14 on the top of
``d3a377c``. Detailed routing left 152 violations after iteration 3 of the
first pass and 282 after the second (27,354 after iteration 0), 238 of them
at x = 500 to 600 um (63 shorts, 88 metal spacings, 62 end-of-line
keep-outs, 32 cut spacings).

The spine paths lost their timing to detours. ``scripts/wire_detours.py``
compares each routed signal net's length with its pins' bounding box. On
the first pass it gives:

.. list-table::
   :header-rows: 1

   * - Top
     - Excess wire (um)
     - Nets over 3 times their box and 100 um
     - Excess at x = 500 to 700 um
   * - ``d3a377c``, second pass
     - 220,944
     - 0
     - 52,000
   * - this top, first pass
     - 277,289
     - 96
     - 129,780

The longest detours climb the channels between the tiles on M3 and come
back. ``net3946`` (``broadcast.quarter_data[228]`` to T6 and T7) has its
pins on one line 108 um long and was routed 548 um, 333 um of it on M3, and
its wire took 993 ps at SS::

     2  109.4   23.8   85.1 1393.2 v wire3983/Y (BUFx16f_ASAP7_75t_R)
     1    4.2   92.2  993.3 2386.5 v tile_input_buffer_569/Y (BUFx2_ASAP7_75t_L)

Cause: the ``feed`` fence (weight FIFO and activation buffer, x = 484 to
583 um) covered the whole ``quarter_1`` fence, and the fence walk had put the
weight FIFO's read multiplexer into the ``centre`` fence, so some 2,200 nets
crossed x = 580 um and used every horizontal track in one column at the
sequencer's west edge. The worst final paths, from the collection banks
under T6 and T7 to ``collect.quarter_data`` (-667.1 ps), and most router
violations stand there.

Fix, not yet routed: the feed fence stands above the quarter banks, and the
gates fed only by the feed's registers join the feed fence (``58af8fa``). A
congestion probe (``scripts/congestion_probe.tcl``, five extra iterations on
the clocked top) then reads 2 overflow in the spine against 84, and 1,444
nets across x = 580 um against 2,203. The spine-path RTL changes of
``runs/top_spine_paths.rst`` and the power mesh of ``runs/top_ir_grid.rst``
come with it.

Correction: nets without wires after the trim
----------------------------------------------

The trim stage of ``6fbe29d`` made its swaps with the incremental global
router open, and the router took up the wires of every net on a swapped
cell. Its ``5_5_trim.odb`` and the final layout have 1,538 signal nets
without a wire (``5_4_route.odb`` has none), so the finish stage's
extraction and sign-off timed those nets as wires of no length and their
neighbours with less coupling. On the second pass's full parasitics the
trimmed top reads -807.7 ps (TNS -32.2 ns) and hold -83.1 ps, the row
"after the trim" above; the row "final, extracted again" and the sign-off
figures below are not figures of a routed top. From ``aa9a101`` the trim
stage repeats its swaps by odb alone on a copy of the routed database and
fails if a net loses its wire (811 swaps, 82,569 nets kept on this top),
and the finish stage fails on an unwired net (it stops with 1,538 on the
old ``5_5_trim.odb``).

Sign-off on this top
--------------------

The layout under these figures lacks the wires of 1,538 nets (see the
correction above); they stand as a record of the run, not of the top.

``signoff run signoff/cae_top.toml --only slack,electrical,clocks`` (own
``--out``, ten workers, 80 minutes) on this GDS::

    fail setup/func/SS: -0.6671 ns (at least 0), collect.bank_data[837]_reg/QN to collect.quarter_data[197]_reg/D; 45 of 31558 endpoints miss, by 4.349 ns in all
    fail hold/func/SS: -0.07944 ns (at least 0), drain_tile[0] to drain.request_tile[0]_reg/D; 79 of 31555 endpoints miss, by 1.689 ns in all
    fail hold/func/FF: -0.073435 ns (at least 0), collect.bank_data[1093]_reg/QN to collect.bank_data[1088]_reg/SI; 672 of 31555 endpoints miss, by 6.51 ns in all
    fail output_setup/capture/SS: -0.023654 ns (at least 0), rst_n to s_act_ready; 1 of 171 endpoints miss
    fail slew/func/SS: 821 pins over; worst _52088_/B 2.865 ns (at most 0.32)
    fail capacitance/func/SS: 19 pins over; worst collect.bank_data[837]_reg/QN 107.1 fF (at most 46.08)
    fail slew/func/TT: 65.727 ps (at most 60), sequencer.issue_row_address[7]_reg/CLK; 2 of 12620 pins over

Setup at TT is -407.3 ps and at FF -306.8 ps. Against the top of
``d3a377c`` the failing setup endpoints fall from 832 to 45 and the setup
TNS from -95.1 to -4.3 ns, the slew misses from 1,358 to 821 pins, and
``rst_n`` to ``s_act_ready`` in capture from -322.1 to -23.7 ps, while the
worst setup and hold slacks are worse, at the detours.

Routing, LVS, DRC, IR drop, flat timing, the scan shift simulation and the
SLVT script were not run on this top. Its router violations would fail the
routing and LVS checks, and its grid is the one that dropped 24.2 mV on VDD.
