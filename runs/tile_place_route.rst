Tile from RTL to GDS
====================

``make tile`` on the tile RTL of commit ``1399c7f`` with the flow of commit
``1d9ad2f``, 6 threads, then ``signoff run signoff/cae_tile.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on the
routed database. Flow timing is at SS in ``func`` with 5% OCV, 28 ps setup and
8 ps hold uncertainty, scan flops and the lane clock gates in place.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - WNS (ps)
     - Hold WNS (ps)
   * - after scan
     - 37,978
     - 5,242
     - 51.6%
     -
     -
   * - placement
     - 36,460
     - 5,167
     - 50.9%
     - +58.3
     - -9.4
   * - clock tree
     - 38,778
     - 5,409
     - 53.2%
     - +19.2
     - +10.0
   * - global route
     - 38,806
     - 5,411
     - 53.2%
     - +3.0
     - +10.0
   * - final, extracted
     - 38,806
     - 5,411
     - 53.2%
     - -2.8
     - +5.1

Global routing had no overflow (26% of the M1 to M6 resources, 266 mm of
wire). Detailed routing reached zero violations in about 75 minutes, from 11,851
after its first pass. No cell is SLVT: synthesis maps to LVT and RVT and
leaves SLVT to repair, because mapping with all three put a third of the cells
on SLVT against the limit of 28%.

Sign-off timing on the routed tile
----------------------------------

::

    OPEN  slack        43 of 45 items passed
            fail setup/func/SS: -0.002823 ns (at least 0), regfile/read_select2[7]_reg/QN to
            lane[14].mac_lane/operand_b[3]_reg/D; 3 of 9597 endpoints miss, by 0.0072 ns in all
    OPEN  electrical   15 of 19 items passed
            fail slew/func/FF: 8 pins over; worst softmax/_3292_/A 0.3219 ns (at most 0.32)
            fail port_buffers: 12 ports meet logic with no buffer or pad between: bc_op[14], ...
    figures: period_ns=0.941 setup_slack_ns=-0.002823 hold_slack_ns=0.004439

Corners, parasitics, clocks, sdc, constrained and exceptions passed. The
setup miss is the register file's read port 2, which the plan names as the
main risk: the select register fans into sixteen lanes' B operand registers
through the byte select and the bias adder. Global routing estimated 3 ps of
slack there, and routing cost 6 ps. The fix that followed gives repair a 20 ps
setup margin after the tree and after global routing; that run had not
finished at this commit. The tile flow did not buffer its ports, which the
port check requires. Placement now runs ``buffer_ports`` first; on the same
global placement it added 332 input and 260 output buffers and left the
placed WNS at +58.3 ps. The FF slew limit is missed by 1.9 ps on eight
softmax pins, which goes into the next run.

Register file ports
-------------------

``scripts/regfile_slack.tcl`` on the routed tile with its SPEF, worst setup
at SS and hold at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup slack (ps)
     - Hold slack (ps)
   * - read 0
     - 206.2
     - 63.7
   * - read 1
     - 247.9
     - 83.4
   * - read 2
     - -2.8
     - 101.2
   * - write 0
     - 307.1
     - 69.1
   * - write 1
     - 401.7
     - 50.5

Own checks on the routed tile
-----------------------------

``scripts/scan_shift.sh cae_tile`` shifted a walking one and a random pattern
through both chains (2,399 flops each, inverting) and passed.
``scripts/vt_share.tcl`` counted 16,080 LVT, 22,726 RVT and no SLVT cells.

Not run on the routed tile: the function checks on its netlists (gate
simulation, equivalence), structure, crossings, the layout checks, power, IR
drop, DRC and LVS.

``runs/cae_tile_placed.png`` shows the placed tile coloured by module
(``make layout-png-cae_tile_placed DATABASE=build/cae_tile/3_place.odb``).

Run with the setup margin
-------------------------

``make tile`` again with the 20 ps setup margin at the tree and at global
routing (commit ``c5ca66c``), then the same sign-off timing group on the
routed tile::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 12 ports meet logic with no buffer or pad between: bc_op[14], ...
    PASS  corners, exceptions, clocks, constrained, sdc
    figures: period_ns=0.941 setup_slack_ns=0.02678 hold_slack_ns=0.005799

.. list-table::
   :header-rows: 1

   * - Figure
     - Without margin
     - With 20 ps margin
   * - Setup WNS at SS (sign-off)
     - -2.8 ps
     - +26.8 ps
   * - Hold WNS (sign-off)
     - +4.4 ps
     - +5.8 ps
   * - FF slew misses
     - 8 pins
     - none
   * - Cells, routed
     - 38,806
     - 38,807

Read port 2 into the lane B operand registers is still the worst path. The
port-buffer step came after this run, so only the port check stays open in
the timing group. The rest of the tile's sign-off run was not made.

``scripts/regfile_slack.tcl`` on this run gives read ports 0, 1 and 2 setup
slacks of 206.2, 239.8 and 26.8 ps, write ports 0 and 1 319.2 and 393.8 ps,
and hold slacks from 49.8 to 97.4 ps.

Run with buffered ports and the full sign-off run
-------------------------------------------------

``make tile`` with the flow of ``d21394f`` (ports buffered before repair,
20 ps setup margin), 6 threads, redone from detailed placement. Routed:
39,108 cells, 5,433 um2, 53.9% of the core, 0 router violations.
``build/cae_tile/reports/6_final.rpt``::

    setup WNS 23.9 ps, TNS 0.0 ps
    hold WNS 7.0 ps
    23.9    760.1  regfile/read_select2[1]_reg/QN -> lane[14].mac_lane/operand_b[6]_reg/D

Then ``signoff run signoff/cae_tile.toml``, every check, about 30 minutes.
Every check that ran passed except these three::

    OPEN  structure    6 of 7 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": bc_op[59]
    OPEN  electrical   16 of 19 items passed
            fail slew/func/FF: 21 pins over; worst softmax/_3360_/A 0.3247 ns (at most 0.32)
    OPEN  record       0 of 1 items passed

The other groups failed only on rows of ``signoff/pending`` that no longer
failed, which were then removed. The figures of that run::

    setup_slack_ns=0.023856 hold_slack_ns=0.007323 (FF) clock_skew_ns=0.0188
    clock_latency_ns=0.226 power_mw=16.07 clock_power_mw=4.80 ir_drop_pct=0.142
    drc_violations=0 router_violations=0 lines_percent=100 branches_percent=100
    mutants_percent=90 control_mutants_percent=95 utilisation_pct=53.9

``bc_op[59]`` is the reserved bit of the operation word and is now allowed as
unread, with its reason, in the tile's configuration. The slew miss lies on
one softmax net whose 21 loads exceed the fast corner's 320 ps limit, which
the flow's repair at SS did not check; the ECO stage (``flow/common/eco.tcl``,
``make build/cae_tile/5_2_eco.odb``) repairs it on the routed database. Its
first run found the 21 pins as one slew violation, inserted one buffer and
rerouted 20 nets.

Own checks on this routed tile (``make checks-tile``): both chains of 2,399
flops shift (``scan_shift: PASS cae_tile, 2 chains``); 16,666 LVT, 22,436 RVT
and 6 SLVT cells (0.0%); register file ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup slack (ps)
     - Hold slack (ps, FF)
   * - read 0
     - 206.9
     - 63.7
   * - read 1
     - 244.4
     - 83.9
   * - read 2
     - 23.9
     - 99.9
   * - write 0
     - 310.1
     - 69.1
   * - write 1
     - 393.5
     - 53.0

Electrical ECO and the passing sign-off run
-------------------------------------------

``make tile`` with the flow of ``587f3c1``: the ECO stage between routing
and finish (``build/cae_tile/logs/5_2_eco.log``)::

    eco: before repair, 21 slew or capacitance violations (reports/eco_before.rpt)
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco: 20 nets to route again
    eco: after repair, 0 slew or capacitance violations (reports/eco_after.rpt)

The detailed router redid its passes over the whole tile (about 35 minutes
at 6 threads) and ended with no violation. After finish: 39,109 cells,
setup WNS +23.9 ps and hold +7.0 ps in the flow's report.

Then ``signoff run signoff/cae_tile.toml --record``, every check::

    SIGNOFF PASS cae_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    setup_slack_ns=0.023884 hold_slack_ns=0.007597 clock_skew_ns=0.0188
    power_mw=16.07 ir_drop_pct=0.142 drc_violations=0 router_violations=0
    placed_cells=39116 cell_area_um2=5433.3 utilisation_pct=53.9
    lines_percent=100 branches_percent=100 mutants_percent=90 control_mutants_percent=95

Its figures are recorded in ``runs/signoff.csv``.
