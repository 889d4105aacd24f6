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
     - 8.10 um between the tiles of the top on the 67.5 x 135.0 um tile
       (runs/top_ring_fence.rst)
   * - DR-11
     - The spine section near the collection merge held 1,724 wires against
       1,760 tracks.
     - serious
     - Quarter merges and a centre merge, ring selection at the east end,
       single row.
     - global route of the top, overflow in the spine
     - global routing of the top ends with no overflow in both passes (4
       extra iterations each), and the second detailed routing pass ends by
       itself with no violation after seven iterations, with the ring read
       multiplexer placed below the rings (runs/top_ring_fence.rst); the
       history of the spine's height and margins is in the earlier records
       that runs/README.rst lists
   * - DR-12
     - The planned tile outline holds exactly the planned cells at 60%, with
       no margin.
     - serious
     - Outline derived from the first synthesis with the tree and repair
       allowance.
     - first synthesis count and the utilization check at placement
     - 67.5 x 135.0 um, the cells after routing at 59.8% of the die, within
       the die area goal of 9,500 um2; SIGNOFF PASS (runs/tile_outline.rst)
   * - DR-13
     - The top's estimate of 16,000 cells leaves out the named flops and
       the SRAM hold buffers (about 25,000 after the tree).
     - minor
     - Estimate corrected at the first synthesis; room for hold buffers in
       the channels between SRAM pairs.
     - top synthesis and post-tree cell counts
     - 34,347 at synthesis in the sign-off count, buffers and ties aside,
       52,432 placed, 63,340 after the tree, 78,848 after the ECO's
       1,440 slew and 14,077 hold buffers (runs/top_port_unshare.rst) and
       79,062 after the repair ECO's 214 cells (runs/top_repair_route.rst)
   * - DR-14
     - The SRAM read budget used the un-derated 218 ps clock-to-output.
     - minor
     - 240 ps with the 10% derate, and a read register beside each SRAM.
     - top timing at SS with the SRAM derate
     - setup met at sign-off of the top on the 60% tile (+0.05 ps at SS,
       worst the broadcast root to the half registers), no SRAM read among
       the worst paths (runs/top_ring_fence.rst)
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
     - the top's sign-off IR analysis draws each tile's 16.0 mW from the tile's
       own sign-off run and passes: VDD 1.56%, VSS 1.42% (runs/top_ring_fence.rst)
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
     - constraint in every mode of the top's constraints; the port skew check passes at sign-off; hold on the AXI4-Lite
       command registers into the command queue misses by 26.6 ps at FF
       (runs/top_ring_fence.rst)