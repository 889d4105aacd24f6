Integration notes
=================

Siljan-CAE is delivered as one hard macro, ``cae_top``, for the NPU's dataflow
row. The operand buffers connect on the west edge, the normalization unit on
the east edge, and the AXI4-Lite host port, clocks and resets on the north
edge. This document gives what you need to place, connect, time and power the
macro. Ports, registers and commands are in *Siljan-CAE interface*.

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

Clocks
------

``clk`` runs at 941 ps. ``axi_clk`` must be ``clk`` divided by two and rise
with every second rising edge of ``clk``. The two clocks are timed together
inside the macro, so their arrival at the two ports must not differ by more
than 30 ps at either corner. The macro's constraints add these 30 ps to the
uncertainty of every path between the clocks, for setup and hold in both
directions. Note that a larger difference at the ports can fail hold on the
paths between the AXI4-Lite registers and the sequencer without any sign in
the macro's timing model.

Resets
------

``rst_n`` and ``axi_rst_n`` can be asserted asynchronously and are released
inside the macro through two-stage synchronizers, so they need no timing
relation to the clocks at release. While a reset is asserted the ready outputs
of the logic behind it are low, as the interface's *Resets* table gives.

Test
----

The macro has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
shifted at up to 200 MHz with ``test_mode`` and ``scan_en`` high. Chains 0 to
31 run through the tiles, chains 32 to 34 hold the top's ``clk`` flops and
chain 35 its ``axi_clk`` flops. ``test_mode`` bypasses the reset synchronizers,
so in capture the reset ports drive the flops' resets directly.

Power
-----

The macro's supplies are ``VDD`` and ``VSS`` on its M9 straps. The static IR
drop limit of 3% is shared out as 2% in the top's own grid and 1% inside
each tile. The top's analysis assumes 2 mW for each SRAM and takes each tile's
power from the tile's own sign-off run. Feed each rail at points no more than
50 um apart along its M9 straps, as the top's analysis does.

Streams and port budgets
------------------------

The west streams, the result stream and the drain port are budgeted at 380 ps
of input and output delay, the AXI4-Lite port at 850 ps against ``axi_clk``,
and every other port at 40% of its clock's period. Budgets count from the mean
clock arrival at the port registers. Every stream input is registered at the
edge and every output leaves from a register.

A drain returns its first beat eleven cycles after the request, for every tile,
when the result FIFO is empty.
