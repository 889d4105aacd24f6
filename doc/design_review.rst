Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review of the plan
added cases R2-1 to R2-5. Each finding below is stated with its failing case,
the fix now in the specification, and the test or run that covers it. The
result column gives the outcome of the named run, as recorded in the runs
folder and the README, or says that the run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 14 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-01
     - A UINT8 probability of 128 or more is read as negative by a signed
       8 x 8 multiplier, and a query byte plus a bias byte (-256 to 254) does
       not fit in INT8.
     - serious
     - 9-bit signed B operand and 8 x 9 multiplier; probabilities
       zero-extended; the bias is added after the byte select.
     - bench run ``attention`` (dominant key, probabilities of 128 and more)
     - passed (``attention`` and ``softmax`` cases)
   * - DR-02
     - Key and value results had no path into the rings, so every chunk's
       keys and values would have left east and come back.
     - serious
     - Write-back from the collection network into the rings; the K
       projection runs channel-major so tile *t* returns a key-ring word.
       Drains and write-backs share the output buffers and never meet.
     - bench runs ``attention`` (keys and values only from the engine's own
       projections) and ``drain``
     - passed
   * - DR-03
     - Fewer than 16 lanes break the 16-byte layouts of ring words, the
       register file schedule and the projection count.
     - serious
     - ``LANES`` is 16; the tile's size is corrected from the first
       synthesis instead.
     - first synthesis of the tile, recorded in the runs
     - 16 lanes kept; tile 37,978 cells after scan
   * - DR-04
     - The 256 requantization scales of a projection had no bus slot, which
       would stretch a projection to 4,128 cycles.
     - serious
     - 16-bit scale field in ``bc_op`` from the activation stream, into a
       double-buffered scale register.
     - bench run ``workload``: distinct per-channel scales, bit-exact,
       ``projection_cycles`` 4096
     - passed, 4,096 cycles
   * - DR-05
     - Two registers per chain hop made a two-cycle hop, so tiles would need
       different taps in one cycle.
     - minor
     - The chain register is the only register on the hop.
     - bench run ``convolution`` (with history)
     - passed
   * - DR-06
     - A weight beat and its chunk word drift apart when ``s_wgt_valid``
       drops, because the broadcast cannot stall.
     - serious
     - Weight FIFO of five entries at the root; an operation is issued only
       against a held beat, and a missing beat stalls every stage.
     - bench run ``stalls`` (``s_wgt_valid`` low one cycle in seven)
     - passed
   * - DR-07
     - With scan-flop synchronizers the readies stay high for two edges
       after a reset is asserted, so a beat is accepted into a buffer being
       cleared.
     - serious
     - ``DFFASRHQNx1`` synchronizers, off the chains and bypassed in test
       mode; every ready and ``m_res_valid`` forced low by its domain's
       synchronizer output.
     - bench run ``resets`` (handshake at an edge while a reset is low is an
       error; access in the first cycle after release)
     - passed
   * - DR-08
     - The first chunks after reset read ring slots and history words that
       were never written.
     - serious
     - Valid-frame counts for rings and history; missing keys are skipped and
       take no probability, missing history reads as zero.
     - bench run ``first_chunks`` (SRAMs filled with stale data before a core
       reset)
     - passed
   * - DR-09
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word, so every rewrite reads wrong.
     - minor
     - The project's own overwrite model of the same ports.
     - every bench run with more than one chunk
     - passed
   * - DR-10
     - Two tile rows facing across a spine break the 10 um channel limit and
       leave too few tracks in the spine.
     - serious
     - One row of 16 tiles in R0 with 8 um channels and the spine along
       their south edges.
     - channel-width check on the placed top
     - 8.32 um in the placed top (8.05 um before the tiles were put on the
       track grid)
   * - DR-11
     - The spine section near the collection merge held 1,724 wires against
       1,760 tracks.
     - serious
     - Quarter merges and a centre merge, ring selection at the east end,
       single row.
     - global route of the top, overflow in the spine
     - confirmed at the plan's 45 um spine: about 2,000 nets crossed each
       cut between the quarter banks and the centre against about 2,000
       horizontal tracks after the router's reserve, and the first global
       routing pass left 483,958 overflow; the quarter nets' trunks also ran
       along the tiles' south edges. With a 64.8 um spine and a buffer below
       each tile input shared between tiles, the first pass after global
       placement left 47,644, and global routing of the treed top then
       removed all overflow in 25 extra iterations (54 minutes, flow of
       2b6a1f2, runs/top_place.rst). With the router's margin at 0.15
       instead of 0.25 it removed all overflow in 8 extra iterations
       (flow of 84c0f99, runs/top_route.rst); detailed routing then left
       35,968 violations after its first iteration. After the ECO, global
       routing of the repaired top again ended with no overflow, in 12
       extra iterations (flow of 2026f32), and detailed routing left 45,963
       after its first iteration. On the RTL of d3a377c with margins of 0.45 on M2 and
       0.3 on M3, global routing ended with no overflow and the first
       detailed pass left 23,910 violations (flow of cd39e27,
       runs/top_final_pass.rst). Routed once to iteration 3 (flow of
       9a0e0a5), global routing again ended with no overflow and the
       router left 95 violations (runs/top_single_pass.rst). With the
       spine stages (RTL of 2003859) both passes needed 46 and 50 extra
       iterations and resolved a congestion column at x = 580 um by
       detours of up to 641 um; the router left 282 violations
       (runs/top_spine_route.rst). With the feed fence raised (58af8fa) a
       congestion probe reads 2 overflow against 84; routed on the main line
       of aa9a101, both passes ended with no overflow after 4 and 9 extra
       iterations (6 and 9 minutes), no net was routed at over three times
       its box, and the router left 109 violations, 71 of them at one
       cluster of the ring read multiplexer at x = 1,057 um
       (runs/top_fence_route.rst)
   * - DR-12
     - The planned tile outline holds exactly the planned cells at 60%, with
       no margin.
     - serious
     - Outline derived from the first synthesis with the tree and repair
       allowance.
     - first synthesis count and the utilization check at placement
     - 72.9 x 145.8 um; 53.2% after routing
   * - DR-13
     - The top's estimate of 16,000 cells leaves out the named flops and
       the SRAM hold buffers (about 25,000 after the tree).
     - minor
     - Estimate corrected at the first synthesis; room for hold buffers in
       the channels between SRAM pairs.
     - top synthesis and post-tree cell counts
     - 31,830 at synthesis, within the ceiling of 32,000 that the size
       check reads from the synthesised netlist; 55,471 placed and 64,620
       after the tree with 7,223 hold buffers on the 64.8 um spine (flow of
       2b6a1f2); 55,047 placed and 66,901 after the tree with 9,943 hold
       buffers (flow of 84c0f99), and 73,648 after the ECO's 1,453 slew and
       5,294 hold buffers (flow of 2026f32); on the RTL of 56d4010, 55,177
       placed and 65,983 after the tree with 8,880 hold buffers
       (runs/top_retimed.rst); on the RTL of d3a377c, 32,172 at synthesis, 51,794
       placed, 62,812 after the tree and 70,084 after the ECO's 2,065
       repair and 5,207 hold buffers (runs/top_final_pass.rst); routed
       once (flow of 9a0e0a5), 51,792 placed and 62,829 after the tree and
       at sign-off (runs/top_single_pass.rst); on the RTL of 2003859, 54,982
       placed, 65,766 after the tree and 77,038 after the ECO's 2,396 slew
       and 8,574 hold buffers (runs/top_spine_route.rst); on the RTL of
       2aa9cc1 with the feed fence, 55,329 placed, 67,694 after the tree
       and 70,775 after the ECO's 1,476 slew and 1,655 hold buffers
       (runs/top_fence_route.rst)
   * - DR-14
     - The SRAM read budget used the un-derated 218 ps clock-to-output.
     - minor
     - 240 ps with the 10% derate, and a read register beside each SRAM.
     - top timing at SS with the SRAM derate
     - after the tree on the 64.8 um spine (flow of 2b6a1f2), setup
       -904.5 ps, TNS -46.2 ns, placement estimate; the worst paths are the
       write-back's ring write to the ring wrappers, the weight FIFO's read
       index and the stream buffer's count, not SRAM reads; the chunk and
       ring reads reach the root within -65 ps. Flow of 84c0f99: -357.4 ps
       placed, -359.9 ps after the tree and -537.4 ps with global routing
       parasitics before repair; the worst paths there are the sequencer's
       read address to the east ring wrappers and the centre merge to the
       result FIFO, not SRAM reads (runs/top_route.rst). Extracted after
       the first routing iteration (004de8d) -659.9 ps, worst the centre
       merge to the result FIFO; on the RTL of 56d4010 -417.1 ps after the
       tree, worst the m_res_ready port into the result FIFO's clock gates
       (runs/top_retimed.rst); on the RTL of d3a377c, -377.0 ps extracted after the
       first routing pass, worst the broadcast root to the quarter banks
       and the sequencer's read address to the west key SRAM wrapper, not
       SRAM reads (runs/top_final_pass.rst); at sign-off of the top routed
       once (flow of 9a0e0a5) -440.1 ps at SS, worst the same read address
       hop with 294 ps of trunk skew, not SRAM reads
       (runs/top_single_pass.rst); on the RTL of 2003859, -807.7 ps in the
       flow after the trim, worst the collection banks under T6 and T7 to
       the quarter merge through routing detours, not SRAM reads
       (runs/top_spine_route.rst; its final report's -667.1 ps read a
       layout with 1,538 unwired nets); on the RTL of 2aa9cc1 with the feed
       fence, -52.4 ps in the flow's final report (three endpoints, TNS
       -82.3 ps), worst the broadcast root to the half registers, not SRAM
       reads (runs/top_fence_route.rst)
   * - R2-1
     - A drain returned the output buffer as it was, with no tie to a
       finished result, so a late weight beat gave a stale vector and a slow
       drain lost results.
     - serious
     - ``drain_ready`` only when a complete result group is held; the
       sequencer waits before the next ``snap`` into the output buffers until
       every tile has been drained.
     - bench runs ``drain`` (drain before any result) and ``stalls``
       (``m_res_ready`` low for 40 cycles during the convolution)
     - passed
   * - R2-2
     - A chain row moved on its own valid bit while the weights waited for
       the sequencer, so a late weight misaligned the convolution taps.
     - serious
     - Chain shift bit ``chs`` in ``bc_op``; every chain register moves only
       on an issued operation with it set.
     - bench run ``stalls`` (weight gaps during the convolution)
     - passed
   * - R2-3
     - The top's IR-drop analysis drew no current for the sixteen tiles.
     - serious
     - The top's power analysis takes each tile's power from the tile's own
       sign-off run, drawn at the tile's M6 supply pins.
     - top power and IR-drop run
     - not run
   * - R2-4
     - AXI4-Lite accepted a start command while the sequencer was in reset,
       and the command was lost.
     - serious
     - The AXI4-Lite readies are also low while the core is in reset.
     - bench run ``resets``
     - passed
   * - R2-5
     - Skew between the ``clk`` and ``axi_clk`` ports was taken as zero, so
       30 ps of arrival difference would fail hold on the crossing paths.
     - serious
     - A maximum port skew is stated for the integrator and added to the
       inter-clock uncertainty for setup and hold in both directions.
     - top timing in every mode
     - constraint added; top timing not closed
