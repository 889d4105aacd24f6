Single routing pass of the top of d3a377c to GDS
================================================

The build folder was empty, so both levels were built again from committed
files at ``9a0e0a5``. The tile ran from synthesis to global routing, and
``make tile-abstract`` wrote its abstract from there (insertion delay
234.4 ps). The top of RTL ``d3a377c`` was then built against that abstract
by ``make top TOP_TILE_VIEWS_DIR=build/cae_tile/abstract`` while the tile
was routed in detail, its ECO, finish and views ran beside it. The finish
stage of the top merged the tile's final GDS.

The two-pass top (first routing pass to iteration 0, ECO, global and
detailed routing again) needs about five and a half hours from synthesis,
which a session that starts from an empty folder cannot give it beside
the tile and the sign-off run. From ``9a0e0a5`` the top is therefore routed
once, with the router bounded at iteration 3, and finished from
``5_route``. The ECO pass stays behind ``TOP_ECO_PASS=1``. The single pass
has no repair after the tree: slew, capacitance and hold are repaired with
placement parasitics only.

Stage times of the top: power grid 6 minutes, global placement 2,
detailed placement and repair 20, the tree 3, global routing 20, detailed
routing 68 (twelve threads), finish 4. The tile took 2 hours to its views,
as before, and gave the same figures (setup +23.9 ps, hold +7.0 ps in the
flow's report).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - placed
     - 51,792
     - 10,915.9
     - -279.4
     - -5.5
     - +12.2
   * - after the tree
     - 62,829
     - 11,961.3
     - -300.3
     - -27.8
     - +6.4
   * - global routing
     - 62,829
     - 11,961.3
     - -620.9
     - -75.6
     - -227.9
   * - routed, extracted
     - 62,829
     - 11,961.3
     - -440.1
     - -94.7
     - -188.1

Global routing ended with no overflow::

    Total         22382046       5030702           22.48%             0 /  0 /  0

Detailed routing
----------------

The router cleared most of its violations in the first iteration and left
95 after the third, where the bound stops it. On the top of the last
record the same router, bounded at iteration 0, left 23,910::

    [INFO DRT-0199]   Number of violations = 23861.
    [INFO DRT-0199]   Number of violations = 3689.
    [INFO DRT-0199]   Number of violations = 2557.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0267] cpu time = 10:20:13, elapsed time = 01:02:34, memory = 18543.20 (MB), peak = 23120.78 (MB)

The 95 are 33 end-of-line keep-outs, 23 shorts, 21 metal spacings, 7
end-of-line spacings, one cut spacing and 10 left for a recheck. They lie
in two places: beside the broadcast root at x = 743 to 747 um, and at
x = 567 um, the edge between the feed and sequencer fences. Signal wire:
M2 680 mm, M3 535 mm, M4 891 mm, M5 240 mm, M6 494 mm, M7 31 mm, 2,871 mm
in all.

Clock trunk at global routing
-----------------------------

Hold fell from +6.4 ps after the tree to -227.9 ps at global routing. The
worst hold path runs from an AXI4-Lite command register (``axi_clk``,
clock arrival 509 ps at FF) into the command queue (``clk``, 872 ps). The
setup path from ``sequencer.read_address`` to the first key SRAM wrapper
launches 1,204 ps into the cycle at SS and captures at 910 ps. The
clock's own skew is 294 ps of its -620.9 ps. Both come from the trunk.
Its segments took 110 to 200 ps each at SS::

    2   64.5   18.6  108.8  125.9 ^ clk_trunk_2/Y (BUFx12f_ASAP7_75t_L)
    2   57.7   20.5  161.9  287.8 ^ clk_trunk_3/Y (BUFx12f_ASAP7_75t_L)
    3   62.9   27.1  131.7  419.6 ^ clk_trunk_4/Y (BUFx12f_ASAP7_75t_L)

(FF corner, from the hold path). The router's guides put 381 um of the
trunk's nets on M2 and 172 um on M3 (186 um of ``clk_trunk_2_out`` alone
on M2), although the flow gives clock nets M4 to M7. The tree was balanced
at the tree stage with the M5 wire of ``set_wire_rc -clock``, so each
branch that global routing takes down to M2 arrives late. The trunk nets
are of type CLOCK in the database. Why the router ignores the clock
layer range on them was not found in this run; a route of the trunk
ahead of the signal nets, or a layer rule for its nets, is the next step.

Sign-off run
------------

``signoff run signoff/cae_top.toml`` read this top in two parts side by
side: every group but ``drc``, ``routing`` and ``lvs`` with six workers,
and those three with three workers. The function groups (``lock``,
``design``, ``bench``, ``coverage``, ``mutants``) ran on the same RTL
before, all passing. Of the rest, ``gatesim``, ``size``, ``equiv``,
``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``,
``grid``, ``antenna``, ``power``, ``corners``, ``parasitics``, ``sdc``,
``constrained``, ``exceptions`` and ``levels`` failed only on their stale
pending rows, which are removed. ``equiv`` and ``rtl`` pass now that the
RTL gates the tile scan inputs. ``goals`` had no bench figures in a run
without the bench, and ``record`` has no top row yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -440.1 ps at SS (783 of 28,598 endpoints, TNS -93.2 ns),
       -302.3 ps at TT, -219.7 ps at FF; hold -86.2 ps at SS (1,184
       endpoints), -194.3 ps at FF (2,282 endpoints)
   * - electrical
     - 3,312 pins over the slew limit at SS, 772 at TT, 635 at FF (worst
       0.909 ns against 0.32 ns)
   * - clocks
     - port registers up to 83.3 ps from the mean arrival against 47.1 ps
       (168 of 447); two SRAM read registers with 62.6 ps of clock slew at
       TT against 60 ps
   * - ir
     - VDD 3.46% (24.2 mV), VSS 14.5% (102 mV at x = 418 um), against 2%
   * - routing
     - the router's 95 violations, on M2 to M4 at x = 567 and 743 to
       747 um, in 4,222 s
   * - lvs
     - 13 shorts, among them VDD and VSS to signal nets
   * - power
     - 349.1 mW at the workload, each tile at 16.04 mW of its own run

Timing and hold follow from the missing repair after the tree and from
the trunk. The slew misses are long-wire repeaters that the ECO pass
repaired before (``runs/top_final_pass.rst``). The VSS drop of 102 mV in
the middle of the west half was not explained in this run.

Spine stages, placed and globally routed
----------------------------------------

The RTL of the spine stages (half banks between the root and the quarter
banks, a request and a return stage in each half of the spine, a stage on
the weight push, and a multiplexer in place of the result port's clock
gate) passes the bench, ``make xcheck``, coverage (99.8% of lines and
branches) and mutants (27 of 30, 17 of 20 in control logic), with a drain
latency of 11 cycles for every tile. It was taken with its fences to
global routing in a build folder of its own, against the final tile
views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - placed
     - 59,273
     - -1,116.1
     - -148.6
     - +7.7
   * - after the tree
     - 70,586
     - -2,362.2
     - -189.2
     - +6.0
   * - global routing (no overflow)
     - 70,586
     - -1,963.9
     - -264.6
     - -863.0

The worst paths are no longer the hops. They end at the enables of the
result FIFO's and the command queue's entry clock gates
(``result.arrived_valid`` to ``result.result_fifo.storage[8].gate.icg``,
-1,964 ps) and at the collection banks' valid bits behind
``collect_reset``. Global placement had put those clock gates 400 to
600 um from their registers::

    result.result_fifo.storage[8].gate.icg      888.6   17.6   (main line: 1465.2  85.0)
    command_queue.queue.storage[3].gate.icg    1119.0   10.8   (main line:  773.6  49.7)

and ``collect_reset.stage`` at x = 1,152 um against 723 um. The gates are
not fenced, and both places lie at the edge of a new fence (the third
quarter bank, the second half bank). This change therefore stays out of
the main line until the clock gates and reset stages are held beside
their registers.

The kit's DRC deck ran in 665 windows of the GDS. After two hours it had
checked 338 of them, with 242,915 items, most on via enclosure rules
(``V5.M6.AUX.2`` 58,986, ``V4.M5.AUX.2`` 56,498, ``V7.M8.AUX.2``
50,930, ``V2.M3.AUX.2`` 28,208), then ``LIG.S.4-5`` and ``M4.S.5``. It
had not ended when this record was committed, so ``drc`` has no verdict
and its classes were not compared with a stock block's.

Own scripts
-----------

``make checks-top`` on the final top: the scan shift simulation passes
through all 36 chains (87,886 flops), and the SLVT share is 5.0% (LVT
27.7%, RVT 67.3%). Flat timing in OpenSTA with the tile's final netlist
and parasitics in all 16 places fails in every mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Skew across the tile boundary (ps)
   * - func, capture
     - SS
     - -440.1
     - -100.5
     - 167.2
   * - shift
     - SS
     - +1,109.7
     - -100.5
     - 167.2
   * - func, capture, shift
     - FF
     - -219.7 (+1,417.7 in shift)
     - -194.3
     - 149.6

The worst skew lies between T8's collection registers and the collection
bank under it, and the worst hold path there is T8's ``collect_valid``
into ``collect.bank_valid[8]``. Since flat timing stopped the make target,
``scripts/drain_table.sh`` ran on its own and passes: 10 cycles for every
tile.
