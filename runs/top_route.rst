Top routing
===========

The first routing passes of the top on the 64.8 um spine. Figures are at SS
in ``func`` with hold at FF, from each stage's report, unless a line says
otherwise.

Global routing with a lower margin
----------------------------------

On the tree of ``d16bd2b`` the global router with a margin of 0.25 on M2 to
M7 had left 58 overflow after 30 extra iterations (67 minutes). The
congestion report put every one of them in a single column of routing cells
at x = 735 um, y = 1 to 35 um, where the command queue's registers stand
beside the centre::

    violation type: Horizontal congestion
        srcs: net:_09338_ net:_09398_ ... net:command_queue.push_command\[16\] ...
        comment: capacity:16 usage:20 overflow:4
        bbox = (735.3000, 18.2400) - (735.8700, 18.8100) on Layer -

The layers were 27% used as a whole and M7 only 2%, and the router itself
suggested a lower margin (GRT-0704). With 0.15 (flow of ``b08c790``) on the
same tree, eight threads, the router removed every overflow in 7 extra
iterations and 11 minutes::

    M2             4780538       1944943           40.68%             0 /  0 /  0
    M4             4412456       1539971           34.90%             0 /  0 /  0
    M6             2996704        791682           26.42%             0 /  0 /  0
    Total         25027212       5668971           22.65%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:10:58

With global routing parasitics, before repair: setup WNS -478.3 ps, TNS
-250.8 ns, hold WNS -64.0 ps, 66,419 cells. The worst paths run from the
sequencer's read address at the centre to the ring SRAM wrappers at the east
end (-478 ps, 1,197 ps of data path), from ``m_res_ready`` to the result
FIFO's clock gates (-447 ps) and from the ring and chunk reads to the
broadcast root (-359 ps).

Repair at global routing
------------------------

Each buffer that the resizer adds is routed again at once, and FastRoute
counts the overflow of the whole grid each time (a stack sample showed
``RepairDesign::makeRepeater`` in ``FastRouteCore::getOverflow2D``). On the
top that cost about 2 s a buffer::

    final |     +0.1% |      59 |    1009 |           710 |         0
    [INFO RSZ-0038] Inserted 1009 buffers in 710 nets.

took 35 minutes, and hold repair on the same database had not finished its
first pass over 1,521 endpoints (WNS -62.8 ps, TNS -18.4 ns) after 13
minutes. From ``84c0f99`` the top's global routing ends with antenna repair,
and slew, capacitance and hold are repaired in an ECO stage (``5_2_eco``) on
the routed database with extracted parasitics at SS and FF.

A variant with resistance-aware layer assignment (``-resistance_aware
-critical_nets_percentage 10``), meant to move the long spine nets off M2,
was still in its seventh extra iteration, in FastRoute's 3D maze route,
after 50 minutes and was stopped.

Detailed routing stopped on the SRAM pins
-----------------------------------------

Detailed routing of the database above (before repair, 10 threads) reached
20% of its first iteration with 8,732 violations after 9 minutes and then
stopped::

    Failed to find a path between pin rings.kinds\[1\].slots\[0\].ring_memory.macro/rd_out[12] and source aps:
    ( 309 722 3 ) (Idx) / ( 1388520 131484 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net rings.kinds\[1\].slots\[0\].ring_memory.macro_data\[12\] in worker of routeBox ( 1388520 127680 ) ( 1392510 131670 ).

All twelve failures were pins of one ring SRAM. The SRAM's signal pins are
24 nm squares on M4 (``rd_out[12]`` at 3.504 to 3.528 um above the origin),
and an M4 obstruction covers the whole macro, so a pin can only be reached
along an M4 track from outside the macro's edge. The SRAMs stood level with
the tiles' top at y = 127.95 um, which put ``rd_out[12]`` at 131.454 to
131.478 um, 6 nm below the track at 131.484 um; every other pin lay the same
way. From ``a1e6118`` the SRAMs' origins lie on the 0.048 um M4 pitch
(127.968 um), which puts a track through the middle of every pin. The tiles'
origins were already on the track grid.

Placement and tree with the SRAMs on the track grid
---------------------------------------------------

The whole top from the floorplan on (flow of ``84c0f99``; the detailed placement stage
with its repair took 60 minutes)::

    report: stage 3_place
    report: cells 55047, area 11915.9 um2, utilization 3.7% of 323891.3 um2
    report: setup WNS -357.4 ps, TNS -9204.3 ps
    report: hold WNS 12.1 ps

    cts: 71 branches from 225.4 to 919.5 ps before balancing
    cts: 71 branches from 909.5 to 933.6 ps after balancing
    report: setup WNS -362.2 ps, TNS -135182.5 ps
    report: hold WNS -122.3 ps
    [INFO RSZ-0046] Found 3622 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9943 hold buffers.
    report: stage 4_cts
    report: cells 66901, area 13009.2 um2, utilization 4.0% of 323891.3 um2
    report: setup WNS -359.9 ps, TNS -136369.7 ps
    report: hold WNS -16.4 ps

The worst paths after the tree end on clock gates: ``collect.valid`` into
the result FIFO's gates (-360 ps) and the AXI4-Lite push request into the
command queue's gates (-284 ps), beside the weight FIFO's read index
(-356 ps). Each gate moves up the trunk by the delay of the tree below it,
so its clock pin arrives that much before its registers' and the enable
path loses it: on the tree of ``d16bd2b`` the clock reached the gate of
result FIFO entry 8 at 149 ps, against the mean arrival of 389 ps from
which the port budgets count. The TNS after the tree is twice that of ``d16bd2b``
(-68.2 ns) on a nearly equal placement; where it adds has not been read.

Global routing on this tree (flow of ``84c0f99``, 19 minutes for the stage,
9 of them in pin access) removed every overflow in 8 extra iterations. With
global routing parasitics and no repair: setup WNS -537.4 ps, TNS -411.6 ns,
hold WNS -105.2 ps. The placement estimate of the same tree gave -359.9 ps
and -136.4 ns. Of the -136.0 ns of TNS after the tree, -95.1 ns lies on
1,061 endpoints of the result FIFO's entries, which take ``collect.data``
from the centre merge at the spine centre to the east end in one cycle
(about 700 um on this die, which is 1,509 um wide against the plan's
1,250 um). Next come the broadcast root's data (-14.9 ns, 128 endpoints),
the ring wrappers (-8.5 ns) and the root's scale select (-5.1 ns). Global
routing puts 40% of M2 to use and 1.7% of M7, so many long spine nets lie
on M2 at 46 ohm/um against the estimate's 32.

A variant with the margin on M2 raised to 0.5, to push the long nets up to
M4 and M6, still had overflow in its 15th extra iteration after 70 minutes
(two threads, beside detailed routing) and was stopped.

Detailed routing without a bound on the iterations (12 threads) passed the
ring SRAMs' pins and ended its first iteration after 57 minutes::

    Completing 100% with 29578 violations.
    [INFO DRT-0199]   Number of violations = 35968.
    [INFO DRT-0267] cpu time = 10:26:09, elapsed time = 00:56:56, memory = 18508.91 (MB), peak = 22861.73 (MB)

Its second iteration had reached 30% with 27,376 violations after 23
minutes. At that pace the router would not have finished within the
session, so it was stopped. The bound set in ``98e67ba``
(``-droute_end_iter 1``) still let the router start its second iteration,
since it runs every iteration up to and including the bound; from ``004de8d``
detailed routing and the ECO's routing end at iteration 0. The first full
pass carries the router's violations into GDS and sign-off.

First detailed routing iteration
--------------------------------

Flow of ``004de8d``: the router ended after iteration 0 in 57 minutes, as
in the unbounded run, and saved ``5_route.odb``. The same counts came out
at every tenth of the iteration in both runs, at 12 threads::

    Completing 100% with 29578 violations.
    [INFO DRT-0199]   Number of violations = 35968.
    [INFO ANT-0002] Found 0 net violations.

The router's report (``reports/route_drc.rpt``) gives these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Count
   * - End-of-line keep-out (LEF58)
     - 10,000
   * - Short
     - 9,523
   * - Recheck
     - 6,390
   * - Metal spacing
     - 4,620
   * - End-of-line spacing (LEF58)
     - 2,438
   * - Cut spacing table (LEF58)
     - 1,682
   * - Cut short
     - 439

By layer M2 has 13,784, M3 8,253 and M4 7,757. Three quarters (26,782) lie
in the spine below the tiles, and they gather where the fences pack the
spine logic: 6,843 at the west end (x below 100 um), 10,126 around the
centre (600 to 800 um) and 3,814 at the east end (1,300 to 1,400 um). The
tile row, with its channels and the SRAM pairs, has 8,270. The next pass
should spread the fenced logic before it tries more router iterations.

With parasitics extracted from this routing, before the ECO's repair::

    report: stage 5_route
    report: cells 66901, area 13009.2 um2, utilization 4.0% of 323891.3 um2
    report: setup WNS -659.9 ps, TNS -658123.5 ps
    report: hold WNS -165.7 ps

The worst path is the centre merge's ``collect.data`` to the result FIFO's
entries at the east end. The routed top is in ``runs/cae_top_routed.png``.
The ECO stage (``5_2_eco``) on this database read the extracted
parasitics at SS and FF and repaired without going through the global
router for each buffer, so its repair took minutes::

    eco: before repair, 1892 slew or capacitance violations (reports/eco_before.rpt)
    [INFO RSZ-0038] Inserted 1453 buffers in 1313 nets.
    [INFO RSZ-0046] Found 4300 endpoints with hold violations.
        final |       0 |    5294 |            0 |    +0.2% |  10.004 |   0.000 | ...
    [INFO RSZ-0032] Inserted 5294 hold buffers.
    eco: 19882 nets to route again

Hold reads +10.0 ps on the resizer's own estimate after repair. The
incremental global routing of the touched nets then ran for more than 20
minutes without finishing and was stopped.

ECO and the second routing pass
-------------------------------

From ``2026f32`` the ECO stage repairs as above, takes up every signal wire
and saves ``5_2_eco``, and the same global and detailed routing scripts
route the repaired top again as a whole (``5_3_global_route``,
``5_4_route``). The repair took 4 minutes of the 246-second stage::

    eco: took up the wires of 72429 nets
    report: stage 5_2_eco
    report: cells 73648, area 13505.9 um2, utilization 4.2% of 323891.3 um2
    report: hold WNS 10.0 ps

Global routing of the repaired top needed 12 extra iterations instead of 8
and ended with no overflow after 20 minutes::

    M2             4780990       1941323           40.61%             0 /  0 /  0
    Total         25026494       5749709           22.97%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:20:28
    report: setup WNS -777.4 ps, TNS -359050.4 ps
    report: hold WNS -16.1 ps

The worst path is now the AXI4-Lite push request into the command queue's
clock gates (-777 ps against -284 ps after the tree). The request leaves an
``axi_clk`` register on the latest branch of the tree and the gates are
reached early. What the ECO added to this path has not been read. The centre merge to the result
FIFO follows at -436 ps, the sequencer's read address to the east ring
wrappers at -422 ps and the sequencer's state to the activation buffer at
the west end at -413 ps.

From ``3df4e79`` the second pass's detailed routing runs every iteration,
since on the tile iterations 1 to 3 took the router from 12,167 violations
to 29 in 46 minutes; the first pass, which only gives the ECO its
parasitics, stays at iteration 0.

The second pass's detailed routing (12 threads) ended its first iteration
with more violations than the first pass, on 6,747 more cells::

    Completing 100% with 39080 violations.
    [INFO DRT-0199]   Number of violations = 45963.
    [INFO DRT-0267] cpu time = 10:49:22, elapsed time = 01:01:35, memory = 19348.47 (MB), peak = 23347.27 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 38451 violations.
        elapsed time = 00:18:01, memory = 22676.72 (MB).

At 90 minutes an iteration, three or four more iterations would have run
past the end of the working session, and the router's 23 GB left too
little memory for the sign-off groups of the first routed top. It was
stopped there, and no ``5_4_route.odb`` was saved. Before the router can
finish within a session its work has to fall: the 15,237 hold buffers of
the tree and the ECO stand in the spine, and the first iteration spends its
hour on the spine logic. The retimed RTL (``runs/top_retimed.rst``) needs
8,880 hold buffers at the tree instead of 9,943.
