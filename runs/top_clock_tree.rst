Top clock tree
==============

The top's clock was built three ways on placed databases of the top, each
read at SS with the placement's parasitic estimate and clock wires estimated
on M5. The first two used the tree builder alone on the placement of an
earlier top RTL (before ``000fcd2``); the third is the flow of ``fbd7204``
onward.

Tree builder on the whole row
-----------------------------

``clock_tree_synthesis`` with the SRAM and tile clock pins held off, so that
only the top's registers and its 22 clock gates were on the tree. The builder
put the gates on its macro tree (``Clock net "clk" for macros has 38 sinks``
with the tiles on it) and balanced them as macros with no insertion delay::

    [INFO CTS-0013]     Maximum number of buffers in the clock path: 20.
    1097.98 source latency result.result_fifo.count[2]_reg/CLK ^
    -700.08 target latency result.result_fifo.storage[8].gate.icg/CLK ^

.. list-table::
   :header-rows: 1

   * - Variant
     - Register insertion (ps)
     - Skew at the registers (ps)
   * - stock distances, gates on the tree
     - 768 to 1,130
     - 362
   * - buffers every 100 um, gates on the tree
     - 726 to 1,051
     - 325
   * - buffers every 100 um, gates held off
     - 460 to 744
     - 284
   * - buffers every 200 um, gates held off
     - 427 to 703
     - 275

With the gates held off, the registers still spread over 200 ps within 100 um
of each other, and the path depth varied from 9 to 13 buffers: the tiles
cover the row's height, so the H-tree's branch points were pushed off their
places, and the builder's own latency balancing added delay buffers
unevenly. The builder was therefore kept for the local trees only.

Own trunk
---------

``flow/top/cts.tcl`` and ``flow/top/clock_trunk.tcl``: a buffer below the
``clk`` pin drives a binary trunk in the middle of the spine, five levels with
repeaters on the two longest branches, 72 buffers to 32 taps 47 um apart.
Every path from the root to a tap has the same buffers and wire. The
builder then makes a local tree under each tap, under each clock gate and
under ``axi_clk``; gates and tiles move up the trunk by their own delay, and
every branch is brought to the latest by delay buffers at its root.

On the earlier placement (test run, not a flow stage), the trunk reached the
root at 251 ps and the taps at 662 to 764 ps, about 65 ps a level. The first
balancing let the clock gates hang on the taps, where the taps' own delay
buffers dragged them along, and the arrivals rose each round (1,050 to
1,812 ps in five rounds). With the gates and tiles kept off the taps and
the number of delay buffers taken from what the earlier ones gave, 79
branches came to 978 to 1,003 ps in three rounds.

On the placement of ``fbd7204`` (``build/cae_top/logs/4_cts.log``)::

    cts: 6294 register clock pins, 22 clock gates, 16 tiles
    cts: trunk of 72 buffers to 32 taps 47.0 um apart at y 22.8 um
    cts: tile insertion delay 207.3 ps
    cts: 76 branches from 139.0 to 995.4 ps before balancing
    cts: round 1 inserted 435 delay buffers, branches from 848.5 to 1009.4 ps
    cts: round 2 inserted 111 delay buffers, branches from 968.2 to 1010.7 ps
    cts: round 3 inserted 24 delay buffers, branches from 985.7 to 1010.7 ps
    cts: 76 branches from 985.7 to 1010.7 ps after balancing

The taps themselves arrive at 650 to 670 ps; the latest branches are the
command queue's gated entries (995 ps), whose gates could reach no trunk node
early enough within 200 um, so every other branch was delayed to them.
``axi_clk`` needed 850 ps of delay buffers to meet ``clk``.

Hold after the tree
-------------------

Before repair, setup WNS was -1,680 ps (the placement's, see the top's run
record) and hold WNS -175.5 ps on 6,990 endpoints. With about 1 ns of
insertion, the 5% derate on the part of two registers' clock paths that is
not shared costs some 50 ps of hold between neighbouring branches, which the
scan chains cross at every tap. Hold repair inserted 11,506 buffers and
stopped at the default buffer share (RSZ-0060); with the share lifted it
inserted 14,355 and then legalization failed on 39 command queue registers
(DPL-0036) at the default reach of 500 sites and 100 rows, which the flow
now widens.

Open: the insertion of about 1 ns is set by the latest gated branch, and the
delay buffers at every tap make the branches diverge early. Hanging the
command queue's gates earlier and putting the common delay ahead of the first
split would shorten both.

A variant that moved the gates and tiles twice, up to 400 um, counting
1 ps/um of wire, was tried on the fenced trial placement and not kept: the
long wires loaded the trunk's upper nodes, the west taps slowed to 1,083 and
1,113 ps, and the branches ended at 1,111 to 1,136 ps, later than before.

Tree on the fenced placement
----------------------------

The same tree stage (flow of ``679db65``) on the placement of ``60e8657``,
whose stages were fenced for global placement, with the views of the
signed-off tile (``build/cae_top/logs/4_cts.log``)::

    cts: 71 branches from 211.4 to 870.9 ps before balancing
    cts:   clk_trunk_68_out                                   661.3 ps
    cts:   chunk_load.transposer.array_clk                    870.9 ps
    cts: round 1 inserted 210 delay buffers, branches from 739.4 to 885.4 ps
    cts: round 2 inserted 65 delay buffers, branches from 850.9 to 902.0 ps
    cts: round 3 inserted 9 delay buffers, branches from 861.3 to 902.0 ps
    report: setup WNS -1298.0 ps, TNS -241129.9 ps
    report: hold WNS -104.0 ps
    [INFO RSZ-0046] Found 4005 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10038 hold buffers.
    report: cells 55710, area 9770.8 um2, utilization 3.3% of 293397.1 um2
    report: hold WNS 8.1 ps

Here the latest branches were the transposer's gated array and the result
FIFO's entries (about 870 ps), so the target fell by some 100 ps, the delay
buffers from 570 to 284, the hold endpoints from 6,990 to 4,005, and hold
repair closed (+8.1 ps) with 10,038 buffers instead of failing at 15,257.
