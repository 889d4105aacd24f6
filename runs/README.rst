Runs
====

Each row is one run of a level through the flow. Figures are at the SS corner
in ``func``, with hold at SS and FF, unless the record says otherwise. The
record of each run that decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_synthesis
     - both
     - 1399c7f, 3259a5a
     - synthesis and scan
     -
     -
     -
     -
     -
     - 5,242 (tile), 5,639 (top)
   * - tile_place_route
     - tile
     - 1399c7f
     - GDS and views
     - -2.8
     - -0.007
     - +4.4
     - 0
     - 0 router violations; DRC deck not run
     - 5,411
   * - tile_place_route (margin)
     - tile
     - 1399c7f
     - GDS and views
     - +26.8
     - 0
     - +5.8
     - 0
     - 0 router violations; DRC deck not run
     - 5,411
   * - top_place
     - top
     - before 3259a5a
     - placement
     - -1,627
     - -345.8
     - +12 (ideal clocks)
     - not run
     - not run
     - 8,517
   * - top_place (fenced)
     - top
     - e11b439
     - detailed placement failed (DPL-0036)
     -
     -
     -
     - not run
     - not run
     -
   * - tile_place_route (full sign-off)
     - tile
     - 1399c7f, flow d21394f
     - GDS, views, full sign-off run
     - +23.9
     - 0
     - +7.3
     - 0
     - 0 (DRC deck and router)
     - 5,433
   * - top_place (reset stages)
     - top
     - 000fcd2, flow fbd7204 and 679db65
     - clock tree; global routing stopped (DRT-0073)
     - -1,680 (after tree)
     - -411.2
     - -399.5
     - not run
     - not run
     - 9,899
   * - top_place (fenced trial)
     - top
     - 000fcd2, flow ea64fb3
     - placement
     - -1,227
     - -187.5
     - +12.7 (ideal clocks)
     - not run
     - not run
     - 8,672
   * - tile_place_route (ECO, SIGNOFF PASS)
     - tile
     - 1399c7f, flow 587f3c1
     - GDS, views, SIGNOFF PASS
     - +23.9
     - 0
     - +7.6
     - 0
     - 0 (DRC deck and router)
     - 5,433
   * - top_place (fenced), top_clock_tree
     - top
     - 000fcd2, flow 60e8657 and 679db65
     - clock tree; global routing stopped (DRT-0073)
     - -1,298 (after tree)
     - -244.9
     - +8.1
     - not run
     - not run
     - 9,771
   * - top_place (track grid)
     - top
     - 000fcd2, flow 0d3fbe2
     - placement
     - -1,257
     - -182.1
     - +12.4 (ideal clocks)
     - not run
     - not run
     - 8,639
   * - top_place (track grid, tree, global routing)
     - top
     - 000fcd2, flow 0d3fbe2 and 679db65
     - clock tree; global routing stopped unconverged
     - -1,319 (after tree)
     - -216.8
     - +9.8
     - 25,150 after 5 extra iterations (probe), around the T7 to T8 channel
     - not run
     - 9,742
   * - top_place (input logic fenced, AXI4-Lite in the spine)
     - top
     - 000fcd2, flow c09fbf4
     - clock tree; global routing stopped unconverged
     - -1,238 (after tree)
     - -158.4
     - +3.8
     - in extra iterations after 50 minutes, stopped
     - not run
     - 10,818
   * - top_place (end units fenced)
     - top
     - 000fcd2, flow e675c7c
     - clock tree; first global routing pass (probe)
     - -886 (after tree)
     - -42.8
     - +7.0
     - 483,958 first pass, spine full
     - not run
     - 12,132
   * - top_place (64.8 um spine, buffered tile inputs)
     - top
     - 000fcd2, flow 2b6a1f2
     - clock tree; global routing in its extra iterations
     - -905 (after tree)
     - -46.2
     - -2.8 (FF)
     - 47,504 first pass after global placement (probe)
     - not run
     - 13,028
   * - top_place (shared gates with the middle fence)
     - top
     - 000fcd2, flow d16bd2b
     - placement
     - -343
     - -11.8
     - +11.9 (ideal clocks)
     - 47,106 first pass after global placement (probe)
     - not run
     - 11,908
   * - top_place (shared gates with the middle fence), tree
     - top
     - 000fcd2, flow d16bd2b
     - clock tree
     - -358 (after tree)
     - -68.2
     - +4.9
     - not run
     - not run
     - 12,961
   * - top_place (64.8 um spine), global routing
     - top
     - 000fcd2, flow 2b6a1f2 (30 extra iterations, congestion allowed)
     - global routing
     - -788 (routing estimate, before repair)
     - -148.1
     - -197.3 (before repair)
     - 0 after 25 extra iterations
     - not run
     - 13,028
   * - top_place (shared gates with the middle fence), global routing
     - top
     - 000fcd2, flow d16bd2b (30 extra iterations, congestion allowed)
     - global routing
     - -738 (routing estimate, before repair)
     - -461.0
     - -134.7 (before repair)
     - 58 after 30 extra iterations
     - not run
     - 12,961
   * - top_route (margin 0.15)
     - top
     - 000fcd2, flow b08c790 on the tree of d16bd2b
     - global routing; detailed routing stopped (DRT-0255 on SRAM pins)
     - -478 (routing estimate, before repair)
     - -250.8
     - -64.0 (before repair)
     - 0 after 7 extra iterations
     - 8,732 at 20% of the first iteration
     - 12,961
   * - top_route (SRAMs on the M4 track grid)
     - top
     - 000fcd2, flow 84c0f99
     - global routing; first detailed routing iteration (run stopped in the second)
     - -537 (routing estimate, no repair)
     - -411.6
     - -105.2 (no repair)
     - 0 after 8 extra iterations
     - 35,968 after the first iteration
     - 13,009
   * - top_route (first detailed routing iteration)
     - top
     - 000fcd2, flow 004de8d
     - detailed routing, iteration 0
     - -660 (extracted, before the ECO)
     - -658.1
     - -165.7 (before the ECO)
     - 0
     - 35,968 router violations; DRC deck not run
     - 13,009
   * - top_route (ECO, second global routing)
     - top
     - 000fcd2, flow 2026f32
     - ECO repair on extracted parasitics, then global routing of the whole repaired top
     - -777 (routing estimate, after the ECO)
     - -359.1
     - -16.1 (routing estimate; +10.0 on the ECO's extracted view)
     - 0 after 12 extra iterations
     - 45,963 after the first iteration; stopped in the second
     - 13,506
   * - top_retimed (placement and tree)
     - top
     - 56d4010, flow e968919
     - placement, tree, hold repair
     - -354 placed, -417 after the tree
     - -7.4 placed, -37.9 after the tree
     - +5.9 after 8,880 hold buffers
     - not routed
     - not routed
     - 13,017
   * - top_retimed (fence rule, taken back)
     - top
     - a8ce244, flow a67d1fa
     - placement
     - -963
     - -251.3
     - +12.1
     - not routed
     - not routed
     - 11,812
   * - top_retimed (placement and tree)
     - top
     - a8ce244, flow 7e2b858
     - placement, tree, hold repair
     - -612 placed, -653 after the tree
     - -35.4 placed, -65.7 after the tree
     - -11.4 after 8,303 hold buffers
     - not routed
     - not routed
     - 12,998
   * - top_signoff (first routed top, finished to GDS)
     - top
     - 000fcd2, flow 004de8d, finish of 2026f32
     - fill, extraction, GDS; sign-off groups one at a time
     - -660 at SS, -401 at TT, -212 at FF (sign-off, extracted)
     - -660.1 at SS
     - -169.3 at FF
     - 0
     - 35,968 router violations; routing check stopped after three windows; DRC deck not run
     - 13,009
   * - top_retimed (global routing)
     - top
     - a8ce244, flow 7e2b858
     - global routing of the tree, no repair
     - -721 (routing estimate)
     - -117.3
     - -102.3
     - 0 after 8 extra iterations
     - not routed
     - 12,998
   * - top_retimed (first detailed routing iteration)
     - top
     - a8ce244, flow 7e2b858
     - detailed routing, iteration 0
     - -780 (extracted, before the ECO)
     - -145.8
     - -105.1 (before the ECO)
     - 0
     - 34,757 router violations
     - 12,998
   * - top_retimed (ECO, second global routing)
     - top
     - a8ce244, flow 7e2b858
     - ECO repair on extracted parasitics, then global routing of the whole repaired top
     - -696 (routing estimate, after the ECO)
     - -127.4
     - -13.0 (routing estimate; +10.0 on the ECO's extracted view)
     - 0
     - not routed yet
     - 13,449
   * - top_retimed (second detailed routing)
     - top
     - a8ce244, flow 7e2b858
     - detailed routing of the repaired top, no bound; not ended after five hours (iteration 9)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 3,620 router violations after iteration 8
     - 13,449
   * - top_hops (placement, tree, global routing)
     - top
     - d3a377c
     - placement with the FIFOs beside the sequencer and wider fences, tree, global routing with margins on M2 and M3
     - -280 placed, -280 after the tree, -485 (routing estimate)
     - -27.0 placed, -27.2 after the tree, -53.7 at global routing
     - +6.4 after the tree, -61.1 at global routing
     - 0 after 14 extra iterations
     - not routed
     - 11,961
   * - top_final_pass
     - top
     - d3a377c, flow cd39e27
     - first detailed routing pass (iteration 0) and ECO
     - -377.0 extracted; -298.3 after the ECO
     - -83.7; -57.2 after the ECO
     - -98.9; +10.0 after the ECO
     - 0 at global routing
     - 23,910 router violations
     - 11,960.7 routed; 12,499.5 after the ECO
   * - top_single_pass
     - top
     - d3a377c, flow 9a0e0a5
     - GDS from one routing pass (iteration 3), no repair after the tree; sign-off run
     - -440.1 at sign-off
     - -93.2
     - -194.3 at FF
     - 0 at global routing
     - 95 router violations, 13 shorts at LVS; DRC deck not ended
     - 11,961.3
   * - top_single_pass (spine stages)
     - top
     - ef6036a to bc2ab75 (not in the main line)
     - global routing
     - -1,116.1 placed, -1,963.9 at global routing
     - -264.6
     - -863.0 at global routing
     - 0
     - not routed
     - 13,250.4 after the tree
   * - top_eco_pass
     - top
     - d3a377c, flow 72dda6f
     - GDS after the ECO pass (branches rebalanced, second routing pass); full sign-off run with --record
     - -485.0 at sign-off
     - -95.1
     - -46.7 at SS, -39.7 at FF
     - 0 at both global routings
     - 153 router violations, 23 shorts at LVS, 8 DRC markers beyond a stock block's
     - 12,561.8
   * - top_eco_pass (trim)
     - top
     - d3a377c, flow 69b844c
     - trim stage stopped at detailed routing iteration 2 (DRT-1231)
     - -249.7 in a probe of flavour swaps on 5_4_route
     - -22.1
     - -62.5 in the probe, before hold repair
     - 0
     - 5,562 router violations after iteration 1
     -
   * - top_spine_stages
     - top
     - spine stages (b76fc45)
     - after the tree
     - -169.5 placed, -187.2 after the tree
     - -9.5
     - +6.1
     - not run
     - not routed
     -
   * - top_spine_paths
     - top
     - spine stages with the write-back notice, half-bank resets and drain port retimed
     - after the tree
     - -7.4 placed, -94.6 after the tree
     - -6.6
     - +6.2
     - not run
     - not routed
     - 12,404.3 after the tree
   * - top_spine_route
     - top
     - 2003859 (spine stages)
     - GDS, trim stage (flow 6fbe29d)
     - -807.7 after the trim (the final report's -667.1 read 1,538 unwired nets)
     - -32.2
     - -83.1
     - 0 (46 and 50 extra iterations)
     - 282 router violations; DRC deck not run
     - 13,349.2
   * - top_fence_route
     - top
     - 2aa9cc1 (feed fence, M8/M9 mesh)
     - GDS and full sign-off run (flow aa9a101)
     - -52.4 (sign-off, SS)
     - -0.08
     - -48.2 at SS, -32.8 at FF (sign-off)
     - 0 (4 and 9 extra iterations)
     - 109 router violations, 20 shorts at LVS, 8 DRC markers beyond a stock block's
     - 12,839.5
   * - tile_outline
     - tile
     - 2aa9cc1 (tile unchanged since 1399c7f)
     - GDS, views and full sign-off run, SIGNOFF PASS (flow c5842f0)
     - +16.0
     - 0
     - +7.6 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean at sign-off
     - 5,445.7
   * - top_ring_fence
     - top
     - 2aa9cc1 (tile of c5842f0)
     - GDS and full sign-off run (flow e3b01a4)
     - +0.05 (sign-off, SS)
     - 0
     - -25.2 at SS, -26.6 at FF (sign-off)
     - 0 (4 and 4 extra iterations)
     - 0 router violations (second pass unbounded), no LVS short, no DRC marker beyond a stock block's
     - 12,608.4
   * - top_stub_trim
     - top
     - 2aa9cc1 (tile of c5842f0)
     - GDS and sign-off run, read in part (flow 8fd8794 with the first trim)
     - -14.8 (sign-off, SS)
     - -0.05
     - +6.0 at SS, -0.8 at TT, -6.0 at FF (sign-off)
     - 0 (second pass unbounded, 0 violations)
     - 0 router violations, DRC and LVS clean at sign-off
     - not read
   * - top_trim_margin
     - top
     - 2aa9cc1 (tile of c5842f0)
     - GDS and sign-off run of every check but drc, mutants and coverage (flow 10ade04)
     - +20.0 (sign-off, SS)
     - 0
     - -1.4 at SS, +7.4 at TT, -0.7 at FF (sign-off)
     - 0 (second pass unbounded, 0 violations)
     - 0 router violations, LVS clean at sign-off, DRC not run
     - 12,474.4
   * - top_reset_mend
     - top
     - af4f74a (tile of c5842f0)
     - GDS and sign-off run of every check but drc, mutants and coverage (flow 108ffe6)
     - -29.4 func, -131.3 capture (sign-off, SS)
     - -0.046 func, -0.709 capture
     - met at SS and TT, -1.6 at FF (sign-off)
     - 0 (second pass unbounded, 0 violations)
     - 0 router violations, LVS clean at sign-off, DRC not run
     - 12,552.7
   * - top_bypass_gates
     - top
     - 8305ca6 (tile of c5842f0)
     - GDS from the trim (flow 5300434); repair ECO stopped in detailed routing; sign-off run ended by a machine change after its function items
     - -26.4 (flow, after the trim), -17.14 (flat timing, SS)
     - -0.03 (flow)
     - -13.1 (flow, test pins free), +6.51 at SS (flat timing)
     - 0 (second pass unbounded, 0 violations)
     - 0 router violations, DRC not run
     - not kept
   * - top_port_unshare
     - top
     - 8305ca6 (tile of c5842f0)
     - GDS and sign-off run of every check but drc (flow ec277ea)
     - -4.2 func and capture (sign-off, SS), +5.15 (flat timing, SS)
     - -0.004
     - +8.2 at SS, met at TT, -11.1 at FF (sign-off, 35 endpoints)
     - 0 (second pass unbounded, 0 violations)
     - 0 router violations, LVS clean at sign-off, DRC not run
     - 12,586.2
   * - top_repair_route
     - top
     - 8305ca6 (tile of c5842f0)
     - repair ECO on the trimmed top of top_port_unshare, routed to the end, second trim, GDS and sign-off run of every check but drc (flow b569e31)
     - +1.2 (sign-off, SS, every mode), +10.38 (flat timing, SS)
     - 0
     - +9.4 at SS, +4.2 at FF (sign-off); -5.69 at FF (flat timing)
     - not read
     - 0 router violations, LVS clean at sign-off, DRC not run
     - 12,608.2
