Integration notes
=================

Siljan-CAE is delivered as one hard macro, ``cae_top``, for the NPU's dataflow
row. The operand buffers connect on the west edge, the normalization unit on
the east edge, and the AXI4-Lite host port, clocks, resets and test pins on
the north edge. With the 67.5 x 135.0 um tile the floorplan makes the die
1,419.6 x 206.8 um. The last top that went through routing and a full
sign-off run used the previous tile (72.9 x 145.8 um) and measured
1,509.2 x 217.6 um, and the figures below that come from its runs say so.
Ports, registers and commands are in *Siljan-CAE interface*.

Views
-----

``make views`` builds the hand-off views of both macros into
``build/handoff/``. Each file is named after its macro:

.. list-table::
   :header-rows: 1

   * - View
     - ``cae_top``
     - ``cae_tile``
   * - Layout
     - ``cae_top.gds``
     - ``cae_tile.gds``
   * - Abstract
     - ``cae_top.lef``
     - ``cae_tile.lef``
   * - Netlist
     - ``cae_top.v``
     - ``cae_tile.v``
   * - Timing at SS (0.63 V, 100 C)
     - ``cae_top_SS.lib``
     - ``cae_tile_SS.lib``
   * - Timing at FF (0.77 V, 0 C)
     - ``cae_top_FF.lib``
     - ``cae_tile_FF.lib``
   * - Parasitics
     - ``cae_top.spef``
     - ``cae_tile.spef``
   * - Constraints
     - ``cae_top_func.sdc``, ``cae_top_capture.sdc``, ``cae_top_shift.sdc``
     - ``cae_tile_func.sdc``, ``cae_tile_capture.sdc``, ``cae_tile_shift.sdc``

The folder also holds a generated ``README.rst`` with the outlines, pin
counts and the timing found when the views were read back. The timing views
model the functional mode. There is one constraints file for each mode
(functional, scan capture and scan shift). The netlist of ``cae_top``
instantiates ``cae_tile`` and ``fakeram_256x128``, so you link it with the
tile's views and the SRAM's views from the PDK. The layout of ``cae_top``
contains the tile's layout, but its SRAM cells are empty, because the PDK has
no layout of the SRAM.

Every view is read back before it is copied. The abstract and timing views
are read in OpenROAD and held to the outline and pins of the final layout,
the netlist is linked with them and read with each mode's constraints and
with the parasitics, and the layout is read in KLayout and held to the
abstract. When any of these fails, ``build/handoff/`` is left as it was.
To make the views from final databases that were built elsewhere, run
``make views VIEWS_GIVEN=1``, which takes them as they are instead of asking
the flow stages whether they are current.

The SRAM timing in every view of ``cae_top`` rests on the kit's typical-only
model of ``fakeram_256x128`` with a 10% derate, so the figures that depend on
it are estimates.

Pins
----

Every signal pin is on the west, east or north edge, and the south edge has
none. The west and east pins use M4, and the north pins use M7, which
crosses the tiles.
The counts and layers below are those of the abstract that ``make views``
wrote for the previous die. The floorplan puts the same groups on the same
edges and layers for the new die, but the positions move with it, so take
them from the abstract of the release that you integrate.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Group
     - Ports
     - Pins
   * - West
     - M4
     - Activation stream
     - ``s_act_data``, ``s_act_valid``, ``s_act_ready``
     - 130
   * - West
     - M4
     - Weight stream, south of the activation stream
     - ``s_wgt_data``, ``s_wgt_valid``, ``s_wgt_ready``
     - 130
   * - East
     - M4
     - Result stream
     - ``m_res_data``, ``m_res_valid``, ``m_res_ready``
     - 130
   * - East
     - M4
     - Drain request, beside the result stream
     - ``drain_valid``, ``drain_tile``, ``drain_ready``
     - 6
   * - North
     - M7
     - Clocks and resets, over the channel between T7 and T8
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - 4
   * - North
     - M7
     - AXI4-Lite and interrupt, beside the clocks
     - ``s_axi_*``, ``irq``
     - 113
   * - North
     - M7
     - Test, over the west end
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0
       to 15, 32 and 33
     - 38
   * - North
     - M7
     - Test, over the east end
     - ``scan_in`` and ``scan_out`` of chains 16 to 31, 34 and 35
     - 36
   * - Over the macro
     - M9
     - Supplies (see *Power*)
     - ``VDD``, ``VSS``
     - 2

That is 260 signal pins on the west edge, 136 on the east edge and 191 on the
north edge, 587 in all.

Clocks
------

``clk`` runs at 941 ps. ``axi_clk`` must be ``clk`` divided by two and rise
with every second rising edge of ``clk``. The two clocks are timed together
inside the macro, so their arrival at the two ports must not differ by more
than 30 ps at either corner. The macro's constraints add these 30 ps to the
uncertainty of every path between the clocks, which gives 58 ps for setup and
38 ps for hold in both directions. Note that a larger difference at the ports
can fail hold on the paths between the AXI4-Lite registers and the sequencer
without any sign in the macro's timing model.

Within each clock the uncertainty is 28 ps for setup and 8 ps for hold, with
5% on-chip variation. In the last full sign-off run of the top (RTL
``2aa9cc1``, previous die) the mean clock arrival at the port registers was
891 ps for ``clk`` and 874 ps for ``axi_clk`` at SS, and 624 ps and 519 ps
at FF.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and can be asserted
asynchronously. Each is released inside the macro through a two-stage
synchronizer of its own clock, so it needs no timing relation to the clocks
at release. The ready outputs rise at most four rising edges of their clock
after the release, and a transfer that you offer from the first cycle after
it is accepted as soon as ready is high. Each reset can be asserted alone:

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Resets
     - Keeps
     - Low while asserted
   * - ``rst_n`` alone
     - the core domain: the command queue (queued commands are lost), the
       sequencer, the stream buffers, the weight and result FIFOs, every
       beat in flight, the ring and history counts, the ring slot, the
       ``DONE`` count and every tile
     - the SRAM contents, register files and output buffers, and the
       AXI4-Lite registers (``CTRL``, ``IRQ``, ``CMD0`` to ``CMD2``)
     - ``s_act_ready``, ``s_wgt_ready``, ``drain_ready``, ``m_res_valid``,
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
   * - ``axi_rst_n`` alone
     - the AXI4-Lite slave and its registers, which clear, and any access in
       progress, which is abandoned
     - the core domain, which runs on, so queued commands complete and the
       streams keep moving, and the ``DONE`` count
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``, ``irq``

An access whose address was accepted before ``rst_n`` was asserted completes
normally, except that a ``CMD2`` write completed during the reset pushes no
command. What a core reset leaves behind in a running command is given in
*Siljan-CAE interface*, section *Resets*.

Test
----

The macro has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains 0 to 31 run through the tiles (chain 2\ *t* + *k* is chain *k* of tile
*t*), chains 32 to 34 hold the top's ``clk`` flops and chain 35 its
``axi_clk`` flops. Every flop except the reset synchronizers is on a chain.
You shift at up to 200 MHz with ``test_mode`` and ``scan_en`` high and
capture at the functional clocks with ``test_mode`` high and ``scan_en`` low.
In functional mode both must be held low.

``test_mode`` bypasses the reset synchronizers, so in capture and shift the
reset ports drive the flops' resets directly. Change ``rst_n`` and
``axi_rst_n`` in test mode only while the clocks are stopped, because the
constraints give them no clock edge to be timed against. The project's scan
shift simulation passes through all 36 chains of the top of RTL ``2aa9cc1``.

Power
-----

The macro's supplies are ``VDD`` and ``VSS`` on its M9 straps, 2.0 um wide,
which run from the south edge to the north edge. Each rail has a strap every
25 um, and each ``VDD`` strap has a ``VSS`` strap 1.0 um beside it. Below
them the top's mesh runs on M8 and M7 and reaches the tiles' M6 supply pins,
while the rows and the SRAMs take their supply from M5 and M6 straps.

Feed each rail at points no more than 50 um apart along every second one of
its M9 straps, as the top's analysis does. On the new die that is 116 points
for each rail.

The static IR drop limit of 3% per rail is shared out as 2% in the top's own
grid and 1% inside each tile, because the drops add. The top's analysis
assumes 2 mW for each SRAM and takes each tile's power from the tile's own
sign-off run. The top's figures come from the previous die and have not yet
been repeated on the new one:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - ``VDD``
     - ``VSS``
     - Limit
   * - Top
     - full sign-off of the top of RTL ``2aa9cc1`` (flow ``aa9a101``),
       1,509.2 x 217.6 um, fed at 120 and 124 points
     - 1.70% (11.9 mV)
     - 1.34% (9.4 mV)
     - 2%
   * - Tile
     - sign-off of the 67.5 x 135.0 um tile of ``c5842f0``
     - 0.14% (1.0 mV)
     - 0.14% (1.0 mV)
     - 1%

The same run of the top gives 352.4 mW for the macro on the testbench's
workload at TT.

Streams and port budgets
------------------------

Budgets count from the mean clock arrival at the port registers, and every
minimum delay is 0. Every stream input is registered at the edge and every
output leaves from a register. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - In scan shift
   * - ``s_act_*``, ``s_wgt_*``, ``m_res_*``, ``drain_*``
     - ``clk``
     - 380 ps
     - 2,000 ps
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 850 ps
     - 2,000 ps
   * - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0
       to 34
     - ``clk``
     - 376.4 ps (40%)
     - 2,000 ps
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``axi_clk``
     - 752.8 ps (40%)
     - 2,000 ps

``rst_n`` and ``axi_rst_n`` are timed from the edge of their clock at its
port, not from the arrival at the registers, because an asynchronous assertion
has no relation to the clock tree. Each must reach every endpoint inside the
macro within one ``axi_clk`` period (1,882 ps, or 5,000 ps in shift), and
neither has a hold requirement.

Drain port
----------

A drain request on the east edge returns the output buffer of tile
``drain_tile`` as one beat on the result stream (*Siljan-CAE interface*,
section *Drain and results*). The latency is counted from the edge that
accepts the request to the edge after which the beat is valid on
``m_res_data``. It is 11 cycles for every tile, against the 12 that the
normalization unit allows, when the beat finds the result FIFO empty. That
is always the case while ``m_res_ready`` stays high.

The testbench's ``drain`` run measures it for every tile at 941 ps, with each
drain spaced so that the FIFO is empty and ``m_res_ready`` high since the
request. The table below is the output of ``scripts/drain_table.sh`` on the
RTL of ``2aa9cc1`` and the testbench of ``5c7d27c``, built by the Makefile
with Verilator. T15 is the tile nearest the east edge and T0 the farthest.

======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Tile    0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Cycles  11  11  11  11  11  11  11  11  11  11  11  11  11  11  11  11
Drains  2   2   4   2   2   2   2   2   2   2   2   2   2   2   2   2
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Every drain gave the same count (the smallest equals the largest for each
tile), and tile 2 includes a back-to-back pair.

The result FIFO fills only while ``m_res_ready`` is low. A beat that reaches
the east edge behind *k* beats waiting in the FIFO appears on ``m_res_data``
*k* cycles later than 11, and every cycle in which ``m_res_ready`` is low
while it waits adds one more. The drain port holds twelve credits, one for
each of the FIFO's eleven entries and one for the output register, so a beat
finds at most ten others in the FIFO and one in the output register. A beat
that fills the FIFO therefore appears 21 cycles after its request when
``m_res_ready`` is high from the cycle it arrives. The credits cover the
12-cycle loop from a request to the return of its credit, so a drain
accepted after the FIFO has been full takes 11 cycles again once
``m_res_ready`` stays high. These figures follow from the RTL, and the
testbench checks only that no beat is lost and that ``drain_ready`` falls
when the credits run out.

Open items
----------

The macro is **not signed off**. The tile of 72.9 x 145.8 um is signed off
(``eb01c11``). The 67.5 x 135.0 um tile of ``c5842f0`` passed every check of
its sign-off run except the comparison with the die and core areas recorded
for the old outline. The top's last full sign-off run, of RTL ``2aa9cc1`` on
the flow of ``aa9a101`` and the previous die, gives SIGNOFF FAIL with these
misses open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in that run
   * - Setup at SS
     - -52.4 ps at 3 of 31,570 endpoints (TNS -82.3 ps), from the broadcast
       root to the half registers
   * - Hold
     - -48.2 ps at SS (13 endpoints), -39.1 ps at TT (18) and -32.8 ps at FF
       (447, TNS -6.7 ns)
   * - Slew
     - 498 pins over at SS, worst 0.649 ns against 0.32 ns
   * - Clock slew at TT
     - four register clock pins, worst 84.0 ps against 60 ps
   * - Routing
     - 109 router violations after iteration 3, 71 of them in one cluster of
       the ring read multiplexer
   * - LVS
     - 20 shorts
   * - DRC
     - 8 markers beyond a stock block's

Static IR drop, port skew, capacitance, crossings, equivalence, gate
simulation, the testbench, coverage and mutants pass in the same run. Flat
timing across the tile boundary shows the same setup and hold misses, with a
core skew of 56.0 ps at SS and 70.2 ps at FF against the 100 ps limit. The
hold repair stage for the routed top has not yet completed a run, and none of
these figures has yet been repeated on the new die.
