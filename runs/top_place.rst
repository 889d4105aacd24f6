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
