Spine stages of the top to the tree
===================================

The spine stages add a register stage to each of the five longest hops of
the top (half banks ``broadcast.half_*``, the request stages
``west_request`` and ``east_request``, the return stages ``chunk_return``
and ``ring_return``, and ``weight_hop``), with a placement fence for each
stage. The bench, the four-state check, coverage (99.8% of lines and
branches) and the mutant bars pass on this RTL, and the drain latency
becomes 11 cycles for every tile (runs/mutants.rst).

First placement
---------------

Built from synthesis with the final tile views of ``9a0e0a5``, the top
missed by -1,116 ps placed, -2,362 ps after the tree and -1,964 ps at
global routing, against -279 ps placed on the main line. A probe of the
placed and clocked databases found three causes:

- Global placement left 20 of the 25 clock gates beside their enable logic,
  240 to 690 um from the registers that they clock (the result FIFO's entry
  gates 600 to 690 um, the command queue's 370 to 400 um). The tree stage
  then stood each gate beside its registers with the enable logic left
  behind, and the enable paths missed by up to 2,153 ps.
- The unit reset stages stood 140 to 490 um from the logic that they reset
  (``collect_reset.stage`` 493 um, -337 ps placed).
- The result FIFO's read multiplexer is seven gates deep behind the output
  register's hold multiplexer, and the fence walk took only six levels, so
  its first level stood up to 500 um west of the east end fence
  (``result.result_fifo.read_index`` to ``m_res_data``, -1,107 ps).

Fix
---

Each clock gate joins the fence that holds most of its registers, the fence
walk also starts from enable pins and goes eight levels deep, and after
global placement each gate is set at the centre of its registers. Each unit
reset stage and its test bypass move to the centre of the bypass's loads,
and each branch stage takes its bypass gate along. Rebuilt from global
placement (``make top-cts``, the same tile views):

.. list-table::
   :header-rows: 1

   * - Stage
     - Before: WNS (ps), TNS (ns), hold (ps)
     - After: WNS (ps), TNS (ns), hold (ps)
   * - placed
     - -1,116.1, -148.6, +7.7
     - -169.5, -0.75, +8.2
   * - after the tree
     - -2,362.2, -189.2, +6.0
     - -187.2, -9.5, +6.1

After the tree every gate stands within 13 um of its registers and 28 um of
its enable driver, and the worst enable slack is +57.8 ps. The top has
65,766 cells after the tree, against 70,586 before.

Worst paths after the tree: ``writeback.active[2]`` to
``sequencer.done_count``, a 700 um hop followed by an OR chain and an
increment in one cycle (-187.2 ps); ``broadcast_reset.stage`` to
``broadcast.half_valid[0]``, whose loads span both halves of the spine
(-90 ps); ``drain_tile[3]`` to ``drain.drained`` (-83 ps). Placed, the
worst is ``rst_n`` to ``s_act_ready`` through the test-mode reset bypass
(-169.5 ps), a path of the flow's constraints, which leave ``test_mode``
free.

Global and detailed routing of this top have not been run.
