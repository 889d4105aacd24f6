Top through placement
=====================

``make top-place`` against an abstract of a placed tile (``make
tile-abstract``, then ``TOP_TILE_VIEWS_DIR=build/cae_tile/abstract``), 4
threads, on an earlier top RTL than the one committed here, which differs in
the WSUM loop and the reset of the activation ready. The tile's timing model
comes from its placed database without a clock tree, so every figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,823 cells, 10,977 flops, 4,840 um2
   * - floorplan
     - die 1,548.3 um by 203.3 um, tile channels 8.05 um, spine 45.1 um
   * - power grid
     - VDD and VSS connected, M7 to M9 mesh over the tiles' M6 pins
   * - placement
     - 43,847 cells (11,627 repair buffers, 572 port buffers), 8,517 um2,
       WNS -1,627 ps, TNS -345.8 ns, hold +12 ps
   * - clock tree
     - not completed: hold repair stopped at RSZ-0060 with 10,575 endpoints
       failing, after 11,381 buffers

The worst placed paths::

    report:   -605.0   2444.0  rst_n -> input_memory.chunk_memory.write_q_reg/D
    report:   ...              input_memory.chunk_memory.read_data[70]_reg/QN -> broadcast.root_data[70]_reg/D
    report:   -815.3   2561.8  axi_reset.second_stage/QN -> registers.command0[24]_reg/D

Three causes were found:

* The core reset leaves its synchronizer and reaches every top flop across
  the 1,548 um die in one cycle. The top needs a pipelined reset distribution,
  as the tiles already get theirs through the broadcast stages.
* The hop from the input chunk SRAM's read register to the broadcast root is
  about 750 um, beyond the 700 um the plan allows, because the larger tile
  widened the die. Global placement was driven by wire length only, since
  timing-driven placement took 30 minutes.
* The top's own 22 clock gates (FIFO entries, transposer, result register) are
  built on the macro tree with the tiles, so their gated branches arrived 300
  to 500 ps late and caused most of the hold failures.

A run of the committed RTL and flow, with exclusive fences that hold the
network registers where the plan puts them, stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 186 instances:
    [ERROR DPL-0036] Detailed placement failed.

Repair inserted 13,340 buffers in 3,810 nets before it, and the 186 cells that
could not be legalized are repair buffers around the fences, which the flow's
step that joins buffers to the fence around them did not take in. The top
flow of this commit therefore does not reach a placed database.

``scripts/scan_shift.sh cae_top`` on this placement found 32 nets that keep
the names ``scan_out[0..31]`` inside the top, so the written netlist gives
each of those ports two drivers. With the nets renamed in a scratch copy, all
36 chains shifted correctly. The top's scan step must rename them.

Runs with the reset stages and the own clock trunk
--------------------------------------------------

RTL ``000fcd2`` (a reset stage beside each unit) with the flow of
``fbd7204``: no fences, a buffer tree for ``scan_en``, 4 threads. The top was
placed against the views of the tile's run of ``d21394f`` before its last
re-run (same pins; the abstract's obstruction reached 0.036 um further
north), and its tree was built with the views of that re-run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - scan
     - 31,828 cells, 10,977 scan flops; 14 reset stages and 6 synchronizer
       flops stay off the chains
   * - floorplan
     - die 1,505.1 um by 197.9 um, tile channels 8.05 um, spine 45.1 um
   * - global placement
     - ``scan_en`` tree of 462 and 20 buffers; scan chains of 3,592, 3,593,
       3,593 and 199 flops
   * - placement
     - 44,126 cells, 8,401 um2, WNS -1,602 ps, TNS -315.0 ns, hold +12.2 ps
       (ideal clocks)
   * - clock tree
     - own trunk (runs/top_clock_tree.rst); 61,423 cells, WNS -1,680 ps, hold
       -399.5 ps after 15,257 hold buffers
   * - global routing
     - stopped in pin access::

           [ERROR DRT-0073] No access point for tiles\[11\].row_tile/bc_data[0] (cae_tile).
           [ERROR DRT-0073] No access point for tiles\[0\].row_tile/chain_in_data[0] (cae_tile).

The reset paths now meet the one-period bound at placement (the worst,
``rst_n`` to ``chunk_load.done_reg``, +58.1 ps). Repair of the first attempt
ran for over half an hour inside the Steiner estimate of the 11,000-pin
``scan_en`` net, hence its tree. The failing pins, ``bc_data[0]`` of seven
tiles and ``chain_in_data[0]`` of T0, lie near the tiles' south-west corners,
beside the rows' straps that the power grid ran up to the tile edges; the
grid now keeps them 2.16 um away (``pdn.tcl``, after this run).

The worst placed paths showed where the stages had settled::

    -1601.8   2335.1  broadcast.quarter_sc[121]_reg/QN -> tiles[15].row_tile/sc_data[1]
    -1499.0   2318.9  input_memory.chunk_memory.read_data[56]_reg/QN -> broadcast.root_data[56]_reg/D

The quarter bank register for T12 to T15 stood at x = 37 um, the broadcast
root at x = 419 um instead of about 700 um, and the centre merge at x =
1,385 um. The exclusive fences of the earlier run had failed legalization,
and so did inclusive ones (DPL-0036 on 482 cells after repair).

Trial with the fences held for global placement only (``ea64fb3``, separate
build, tile views of the re-run): placed WNS -1,227.3 ps, TNS -187.5 ns,
hold +12.7 ps, 43,837 cells. The worst path is now the chunk read register
to the root::

    -1227.3   2062.6  input_memory.chunk_memory.read_data[49]_reg/QN -> broadcast.root_data[49]_reg/D

Its report shows eight long-wire buffer stages of 91 to 312 ps each, about
1.6 ns together, around one AND4 of the root's selection: far more than the
plan's 0.8 ps/um for repeated wire on M4 to M6 over some 700 um. The estimate
uses the platform's signal wire values; whether global routing's layers
bring this down was not yet measured.

Run with the fenced global placement
------------------------------------

Flow of ``60e8657`` (stages fenced for global placement only, straps kept
2.16 um from the tiles), RTL ``000fcd2``: placed WNS -1,227.3 ps, TNS
-187.5 ns, the same as the trial. The tree (``679db65``, tile views of the
signed-off tile) closed hold with 10,038 buffers (runs/top_clock_tree.rst).
Global routing then stopped in pin access again, on the same eight pins:
the halo was not the cause. On a copy of that database, moving every tile
onto the M5 track grid of T0 (by 6 to 42 nm) removed every error on
``bc_data[0]``; ``chain_in_data[0]`` of T0, an M4 pin half a track off,
remained::

    [ERROR DRT-0073] No access point for tiles\[0\].row_tile/chain_in_data[0] (cae_tile).

The tile pitch was 80.946 um, so each tile stood 0.375 of an M5 track
further off than its western neighbour, and T0's M4 pins sat half a track
off the top's M4 grid.

Run on the track grid
---------------------

Flow of ``73a23e0`` and ``0d3fbe2``: tile origins on a 0.432 um grid (pitch
81.216 um, channels 8.316 um, the row raised 0.024 um), die 1,509.2 um by
197.9 um. Placement first failed legalization on ten AXI4-Lite registers in
the north strip, which the raised row leaves a row shorter (DPL-0036 at the
default reach), and passed with the wider reach::

    stage 3_place
    cells 43778, area 8639.1 um2, utilization 2.9% of 294187.7 um2
    setup WNS -1257.1 ps, TNS -182123.2 ps
    hold WNS 12.4 ps
    -1078.1   1910.2  input_memory.chunk_memory.read_data[61]_reg/QN -> broadcast.root_data[61]_reg/D

A pin access pass over this floorplan's power grid database reported its
first 3,315 pins complete (DRT-0078) with no error and was stopped after 15
minutes, before it had finished. ``runs/cae_top_placed.png`` shows this placement. The
script of the placement stage was edited while it ran, so the stage saved
its database and then stopped on a mangled line; the database was used as
saved.

Tree and scan shift on the track grid
-------------------------------------

The tree stage of ``679db65`` on this placement, with the signed-off tile's
views: 71 branches from 850.3 to 890.9 ps after balancing, setup WNS
-1,318.9 ps before and after hold repair, hold WNS -114.5 ps on 3,844
endpoints before repair and +9.8 ps after 10,069 hold buffers; 55,663 cells,
9,742 um2, SLVT 9.2%.

``scripts/scan_shift.sh cae_top build/cae_top/4_cts.odb`` traced 36 chains
with 87,745 scan flops (each tile's two chains of 2,399 flops, and the top's
four of 3,592, 3,593, 3,593 and 199) and shifted a walking one and a random
pattern through each::

    scan_shift: 72 chain checks passed, 0 failed, 72 expected
    scan_shift: PASS cae_top, 36 chains

No inner net keeps a ``scan_out`` port's name any longer.

Global routing on the track grid
--------------------------------

The global routing stage of ``679db65`` on the tree above, 4 threads. Pin
access now passed every pin (``Complete 35314 groups``, no DRT-0073). The
router's first pass left overflow, and it went on into its extra iterations
to remove it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 28/50

The iterations took one to three minutes each, slowing as they went; after
about an hour, at the 28th, the run was stopped, since the remaining 22
could not end within the session. Horizontal routing at the top exists only in the
spine and the north strip, since the tiles block M1 to M6 and M7 runs
north-south, so the spine's M2, M4 and M6 carry every east-west net of the
networks, the rings' write-back and the scan chains, beside some 21,000
repair and hold buffers. The overflow's size and place were not reported
before the stop.

A shorter global routing of the same database (a probe script outside the
flow: SS only, 8 threads, five extra iterations, congestion allowed, no
repair) finished in 9 minutes and reported where the overflow lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3351104       1287291           38.41%             9 /  1 / 15869
    M3             4099588        734768           17.92%             1 /  6 / 3969
    M4             3159370       1019359           32.26%             5 /  1 / 4773
    M5             3122496        263987            8.45%             1 /  3 / 162
    M6             2151817        529864           24.62%             3 /  0 / 330
    M7             2077543         12031            0.58%             0 /  1 / 47
    Total         17961918       3847300           21.42%            19 / 12 / 25150

All 10,820 congested cells of its report lie between x = 600 and 800 um and
y = 120 and 200 um: around the channel between T7 and T8 and the north strip
above it, where the AXI4-Lite pins enter and where legalization put the
AXI4-Lite registers. Much of it is horizontal demand over T7 and T8, where
the tiles leave no horizontal capacity below M7. The spine itself did not
overflow. The fix to try next is to hold the AXI4-Lite registers and the
logic they feed in the spine, leaving only the port buffers in the north
strip, so that the AXI4-Lite bus crosses the channel on vertical layers
alone.

Stages fenced with their input logic
------------------------------------

Flow of ``c09fbf4``, RTL ``000fcd2``, signed-off tile views. Two changes to
global placement: the AXI4-Lite registers are fenced in the spine between
the centre stages and the collection banks, and each fence also takes the
combinational gates ahead of its registers' data pins (six levels, a gate
that feeds two fences going with the register that drives it). The first
form of the second change, with shared gates in no fence, left an inverter
of the chunk read data at the centre, 650 um from both its driver and the
history write register beside it (-5,494 ps at global placement, -659 ps on
128 paths after repair); homing shared gates with their driver removed
that class. Placed at SS::

    place: fence centre            446 registers and 2703 gates in 673.9 12.2 733.9 28.4
    place: fence axi               199 registers and  859 gates in 673.9 28.9 733.9 33.0
    report: cells 45989, area 9743.1 um2, utilization 3.3% of 294187.7 um2
    report: setup WNS -933.3 ps, TNS -63170.6 ps
    report: hold WNS 13.0 ps

against -1,257 ps and -182 ns before. The chunk and ring reads now reach the
root within -280 ps. The worst paths became units spread along the spine:
``m_res_ready`` into the result FIFO (-930 ps), ``s_act_valid`` into the
stream input (-530 ps), and the sequencer between its own registers
(-400 ps), each with long-wire buffers between the port or register and
logic placed hundreds of micrometres away.

Flow of ``e675c7c`` (the end units, the sequencer and the command queue
fenced as well): placed WNS -867.0 ps, TNS -16.9 ns, 50,023 cells; after the
tree -885.8 ps, TNS -42.8 ns, hold -120.5 ps on 3,195 endpoints and +7.0 ps
after 8,227 hold buffers, 60,054 cells. The worst placed paths are now the
write-back's ring write register to the ring wrappers (-867 ps) and the
weight FIFO's read index (-370 ps); the chunk and ring reads reach the
root within -74 ps.

Spine capacity
--------------

Global routing of the treed database of ``c09fbf4`` again went into its extra
iterations. A first pass alone (no pin access, no extra iteration, probe
script outside the flow) on the treed database of ``e675c7c`` reported::

    M2             3354545       1715021           51.13%            37 /  3 / 128338
    M4             3159370       1667955           52.79%            110 /  3 / 259353
    M6             2151817        955739           44.42%            20 /  2 / 65277
    Total         17965359       5383141           29.96%            181 / 21 / 483958

Most of it lies between y = 30 and 60 um, along the tiles' south edges and
inside them, where the router pushed broadcast quarter nets into cells of no
capacity. Counting the nets whose pins span each vertical cut of the same
database gave 1,270 to 2,192 nets, most cuts between the quarter banks and
the centre above 1,800, against about 2,000 horizontal tracks on M2, M4 and
M6 in the 43 um of the spine that lie between its core edge and the tiles'
halo, after the router's 25% reserve. The spine is full before any detour.

Probes of the first global routing pass (no pin access, no extra
iteration, SS, probe scripts outside the flow), each on a database straight
from global placement, before repair:

.. list-table::
   :header-rows: 1

   * - Floorplan and placement
     - M2
     - M4
     - M6
     - Total overflow
   * - spine 45 um (flow of ``e675c7c``)
     - 111,350
     - 270,942
     - 105,422
     - 520,136
   * - spine 64.8 um
     - 51,077
     - 177,310
     - 40,389
     - 312,688
   * - spine 64.8 um, a buffer below each shared tile input, all at the
       spine's top
     - 39,332
     - 14,582
     - 10,964
     - 96,406
   * - the same, the buffers of successive nets at 18 heights 2.7 um apart
     - 5,872
     - 4,550
     - 7,186
     - 47,644

With the taller spine nearly all of the remaining overflow lay in the
routing cells along the tiles' south edges and inside the tiles, in cells
that the tile abstract leaves without horizontal capacity, and the nets
there were the quarter banks' ``quarter_data`` and ``quarter_op``. Each of
those nets joins four tiles' pins on one line, so its Steiner tree ran its
trunk along the tiles' edge. The buffer below each shared tile input turns
every pin into a net of its own; spreading the buffers of successive nets
over the spine's height spreads their trunks over its tracks. What remains
of the last probe is mostly vertical, around the AXI4-Lite pins over T7 and
T8 (M3 12,637, M5 14,257, M7 3,142).

Run on the 64.8 um spine
------------------------

Flow of ``2b6a1f2`` (spine 64.8 um, die 1,509.2 um by 217.6 um, a buffer
below each shared tile input), RTL ``000fcd2``, stages run one after another
outside make on a copy of the scan database::

    place: 3024 tile input buffers on 756 nets, at 18 heights
    report: cells 55471, area 12133.4 um2, utilization 3.7% of 323891.3 um2
    report: setup WNS -848.8 ps, TNS -15642.8 ps
    report: hold WNS 12.1 ps

After the tree (the same tree stage): setup -904.5 ps, TNS -46.2 ns, hold
-106.2 ps on 2,916 endpoints before repair and -2.8 ps after 7,223 hold
buffers (the remaining miss at FF), 64,620 cells, SLVT 7.0%. The worst
setup paths end at the key and value ring wrappers' write and enable
registers (-905 ps), whose logic joins the write-back at the east end to
state at the spine centre; then ``m_res_ready`` into the result FIFO's clock
gate enables (-378 ps), the weight FIFO's read index (-351 ps) and the
sequencer's command into the stream buffer's count (-337 ps).

``scripts/scan_shift.sh cae_top`` on this tree database traced 36 chains
with 87,745 scan flops and shifted both patterns through each::

    scan_shift: 72 chain checks passed, 0 failed, 72 expected
    scan_shift: PASS cae_top, 36 chains

The global routing stage of the flow on this tree (4 threads, 50 extra
iterations allowed) passed pin access in 16 minutes and went into its extra
iterations at 11:02; it had reached the 25th at 12:16, at one to three
minutes each and slower towards the end, without reporting its overflow,
and was stopped there, since the remaining iterations could not end within
the session. A copy with 30 extra iterations and congestion allowed, which
reports what is left and saves its database, was started beside it.

The copy (the flow's global routing stage of ``2b6a1f2`` with 30 extra
iterations instead of 50, congestion allowed and 8 threads) passed pin
access in 19 minutes and removed every overflow in its 25th extra
iteration::

    M2             4169577       1919671           46.04%             0 /  0 /  0
    M4             3956803       1592725           40.25%             0 /  0 /  0
    M6             2633253        880731           33.45%             0 /  0 /  0
    Total         22309069       5951409           26.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3551585 um
    [INFO GRT-0303] Global routing runtime = 00:53:59

so the stopped run was one iteration short. With global routing parasitics,
before repair: setup WNS -787.9 ps, TNS -148.1 ns, hold WNS -197.3 ps, 64,620
cells. The stage's repair and antenna passes ran on from there.

A variant that took the input cones only three levels deep left the first
routing pass after global placement at 310,735 overflow instead of 47,504
(M6 203,239) and was not kept; one
with the AXI4-Lite pins spread over 120 um instead of 60 um left 53,378 and
was not kept either.

Shared gates homed with the middle fence
----------------------------------------

In the placement of ``2b6a1f2`` a gate that feeds registers in several fences
went with the fence of the register that drives it. That is right for the
chunk read inverter, whose driver's fence is among those it feeds, and wrong
for the ring wrappers' slot, value and address selection, which feeds the
three east SRAM pairs and is driven from the sequencer at the centre as well
as from the write-back at the east end: homed with the sequencer, it put the
worst path across the spine and back. Flow of ``d16bd2b``: a shared gate
goes with its driver's fence only where that fence is among those it feeds,
and otherwise with the middle one, west to east, of those it feeds. Placed
at SS on the 64.8 um spine::

    report: cells 55030, area 11907.9 um2, utilization 3.7% of 323891.3 um2
    report: setup WNS -342.6 ps, TNS -11752.9 ps
    report: hold WNS 11.9 ps

against -848.8 ps and -15.6 ns. The first routing pass after global
placement left 47,106 overflow (47,504 before). The worst placed paths are
now the weight FIFO's read index (-343 ps), whose decode drives the read
selection that stands towards the root, the stream buffer's count (-174 ps)
and the key and value ring reads into the broadcast root (-86 to -78 ps).

The tree stage on this placement: setup -357.8 ps and TNS -66.5 ns before
hold repair, hold -106.2 ps; after 9,532 hold buffers hold +4.9 ps, setup
-357.8 ps, TNS -68.2 ns, 66,419 cells. The tree costs little on the worst
path and much on the total, since it reaches the top's registers some 900 ps
after the port and every path between neighbouring branches pays the 5%
derate on the unshared part of that insertion.

The same global routing copy (30 extra iterations, congestion allowed, 8
threads) on this tree ran the whole 30 and left 58 overflow (M2 18, M4 35,
M6 5) after 67 minutes. With global routing parasitics, before repair:
setup WNS -738.1 ps, but TNS -461.0 ns and hold WNS -134.7 ps, far more
total setup loss than the placement estimate of the same tree gave
(-68.2 ns); where the routing estimate adds it has not been read yet. The
stage's repair passes, detailed routing, GDS and the full sign-off run of
the top have not run.
