Interface timing of held and written-back groups
=================================================

The specification gave the projection and convolution cycles as the work of
each group (*N*, or 31 for CONV). Groups that are held in the output buffers
for drains come no faster than the drains let them, and the interface gave no
figure for that, for the write-back groups or for the end of a long
projection. The run below measured them on the RTL of ``108ffe6``.

Run
---

Cases were built with ``project`` and ``convolve`` of ``model/cae_cases.py``
(CLEAR, LOAD, then one CONV or one 16-group PROJ or PROJK), written to a
scratch folder and run by the testbench's ``case`` test
(``+test=case +case=NAME +cases=DIR +period_ns=0.941``). The testbench
offers the tiles' drains in order as soon as ``drain_ready`` is high, keeps
``m_res_ready`` high and both streams valid. A scratch copy of the testbench
printed the cycle of every drain and weight handshake, every edge of
``drain_ready`` and every step of the done count:

.. code-block:: systemverilog

   always @(posedge clk) begin
     if (drain_valid && drain_ready) $display("PROBE %0d drain %0d", cycle, drain_tile);
     if (drain_ready && !probe_ready_last) $display("PROBE %0d ready_rise", cycle);
     probe_ready_last <= drain_ready;
     if (s_wgt_valid && s_wgt_ready) $display("PROBE %0d wgt", cycle);
     if (dut.done_count != probe_done_last) $display("PROBE %0d done %0d", cycle, dut.done_count);
     probe_done_last <= dut.done_count;
   end

Every case ended with BENCH PASS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Group period (cycles)
     - Last drain to next group complete
     - Last weight beat to done
   * - CONV, 16 groups
     - 48
     - 33
     - 70
   * - PROJ, *N* = 16, 32, 48
     - 48
     - 33
     - 85, 69, 53
   * - PROJ, *N* = 64, 128, 256
     - 64, 128, 256
     - 49, 113, 241
     - 53
   * - PROJK and PROJ ``dest`` 2, *N* = 16
     - 24
     - no drains
     - 68
   * - PROJK and PROJ ``dest`` 2, *N* = 32, 64
     - 32, 64
     - no drains
     - 60

A held group therefore takes max(cycles, 48) and a written-back group
max(*N*, 24). The 256 x 256 projection took its 4,096 weight beats one a
cycle and completed 53 cycles after the last one.

The activation figure of the interface's *Streams* section (two beats held
ahead of their use) is read from the RTL: the activation input stage has two
credits, one for each entry of the activation buffer behind it.

Not measured
------------

The periods were measured with drains offered back to back in tile order and
``m_res_ready`` always high. Drains offered later or a stalled result stream
lengthen them, and no case measured that.
