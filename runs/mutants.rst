Surviving mutants
=================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level. With the testbench of ``df0c2e1`` the top
catches 27 of 30 and 18 of 20, and the tile 29 of 30 and 19 of 20 (runs
``signoff run ... --only lock,design,bench,mutants`` at both levels). The
requantization case and the core reset in capture mode were added for three
survivors of the earlier draw, which are now caught:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Caught by
   * - tile 3
     - bit 0 of scale entry 22 stuck at 1
     - ``rfload``, case ``requant``
   * - tile 4
     - quotient bit 30 stuck at 0 in the range test
     - ``rfload``, case ``requant``
   * - top 18
     - the core reset synchronizer's bypass stuck
     - ``resets``, status after leaving capture mode

The others that survive are listed below with the reason each is believed
to be invisible at the ports. These reasons come from reading the RTL
against the specification. None has been proved by an equivalence run.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port shows it
   * - tile 15
     - ``snap_e2`` reset value stuck at 1
     - It only keeps the lane clock running. Outside a MAC the A operand is
       forced to zero, and every group starts with a clear.
   * - top 2
     - ``operation_valid`` stuck at 1 in the softmax finish
     - The root sends a zero operation when ``bc_valid`` is low. The only
       extra finish touches the divider's state, which every SMAX
       recomputes before a probability.
   * - top 6
     - ``row_valid_delay[0]`` stuck at 1
     - The history SRAM is read only for valid rows, and its read register
       loads zero after a cycle with no read.
   * - top 12
     - ``direct_mode`` stuck at 0 in the credit take
     - Only a LOAD uses direct mode, always for 256 beats, which wraps the
       4-bit credit count exactly 16 times. Ready ignores credits then.
   * - top 92
     - ``maximum_next`` loaded every cycle
     - It is read only during accumulation counts 2 to 21, and its inputs
       change only outside that window.
   * - top 102
     - ``snap_e2`` stuck at 0 in the lane enable
     - Every snap falls on a MAC, whose ``mac_e2`` already enables the lane
       clock in that cycle.
   * - tile 100
     - ``operation_valid`` stuck at 1
     - Caught since by ``resets`` (section *Operations in flight at a core
       reset* below). With the mutant, an RFLOAD that a core reset catches
       in the broadcast stages still writes its entry, which a WSUM after
       the reset shows.

With the RTL and testbench of ``a67d1fa`` (the retimed result path and
command push) the draw moves by one mutant in the input memory: the top
again catches 27 of 30 and 18 of 20, and its survivors are the same five
mutants, the input memory's now numbered 7 instead of 6 (run
``signoff run signoff/cae_top.toml --only design,bench,coverage,mutants``).

Reset branch stages
-------------------

With the branch level of the core reset (``451a2ca``) the top's draw left
two new survivors in the reset stages, and the testbench gained two checks
(``e974f47``, ``ba98c76``): every ready output is timed against the release
of ``rst_n`` (no core ready before the fourth edge, ``s_wgt_ready`` first
sampled high at the fifth), and a LOAD and weight beats cross the exit
from capture mode. The second catches a branch stage's test-mode bypass
stuck at 1, which on a hand-made copy of the RTL lost 159 LOAD beats. The
first failed on the real RTL under the project's Verilator build, because
the kit's primitive-table model of the reset flop passed the release through
a chain of them in one edge. The testbench build now uses its own models of
the reset flop and the clock gate (``models/asap7_cells.v``, ``6c5841f``),
like the sign-off command's own models, and every run passes.

``signoff run signoff/cae_top.toml --only lock,design,bench,coverage,mutants``
on ``6c5841f``: bench, coverage and mutants pass, all 27 of 30 and control
16 of 20 (one more proved equivalent). The survivors are the five listed
above under this draw's numbers and one new one:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port shows it
   * - top 93
     - the east branch stage's D input stuck at 1, so the east units
       (write-back, rings, drain port, result FIFO) leave reset two edges
       early
     - After a reset those units only see cleared inputs during the two
       early edges, and their ports (``drain_ready``, ``m_res_valid``) need
       a result group and a drained beat first. Not proved equivalent.

Spine stages
------------

The same command on the RTL of ``13670c3`` (request, return, half-bank and
weight push stages, the result port without its clock gate) passes bench,
coverage (99.8% of lines, 1,041 of 1,043, and 99.8% of branches, 472 of
473) and mutants: all 27 of 30 and control 17 of 20, one more proved
equivalent. The six survivors are those listed above, under the numbers 2,
9, 14, 92, 93 and 104 of this draw. The two mutants drawn in the changed
logic (the sequencer's chunk address select and the result port's load) are
caught, by the ``drain`` and ``stalls`` runs.

Worst paths of the spine-stage top
----------------------------------

The same command on the RTL of ``runs/top_spine_paths.rst`` passes bench,
coverage (99.8% of lines, 1,059 of 1,061, and 99.8% of branches, 481 of
482) and mutants: all 27 of 30 and control 16 of 20, one more proved
equivalent. The survivors are those above, under the numbers 2, 9, 14, 92,
93 and 105 of this draw, and one new one:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port shows it
   * - top 101
     - the write-back's idle notice stuck high, so a write-back command
       ends up to seven cycles early, before its last ring writes
     - No run reads those ring rows or ``DONE`` within those cycles. A test
       that starts a ring read at once after a write-back command could
       catch it. Not proved equivalent.


Ring reads behind a write-back
------------------------------

The bench run ``writeback`` (``0b85c22``) was written for top 101. Its case
puts a command that reads the ring rows just written straight behind each
write-back command: a WSUM over the value group that a PROJ with ``dest`` 2
wrote, and a CONTENT whose first key words are the group that a PROJK wrote
last, followed by a second value group and a WSUM over the scores. The run
checks that each of these commands was queued before ``DONE`` counted the
write-back ahead of it, so that it starts as soon as the sequencer allows,
and checks both result groups against the model. The case generator checks
that inverting any of the 48 ring words written just ahead of a reader
changes a result.

On a copy of the RTL with the write-back's ``idle_next`` held at 1 the run
fails, with all 16 vectors of both groups wrong::

  ERROR cycle 817: case writeback group 0 tile 0: result fcf61415f2130908c9fa03e9fff705ef, expected 06f6140eee05340dddfe0aed0ffe0cec
  BENCH FAIL: 32 errors in test writeback, first: case writeback group 0 tile 0: ...

``signoff run signoff/cae_top.toml --only lock,design,bench,coverage,mutants``
on ``0b85c22`` passes bench (ten runs, 42 s), coverage (99.8% of lines,
1,059 of 1,061, and 99.8% of branches, 481 of 482, as before) and mutants.
The draw is the same as in the section above, and the sign-off command now
reports top 101 as caught by ``test=writeback``::

  PASS  mutants      2 of 2 items passed, 469 s
  101,control,caught,test=writeback,"rtl/top/cae_writeback.v:143: writeback.quiet stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 27 of 30
     - 27 of 30
   * - Control logic
     - 16 of 20, one proved equivalent
     - 17 of 20, one proved equivalent

The survivors are the six listed above under the numbers 2, 9, 14, 92, 93
and 105 of this draw. The lock check had nothing to compare in this
checkout. The tile's sign-off, whose bench list also gained the run, and
gate simulation of the new run were not run.


Operations in flight at a core reset
------------------------------------

Tile 100 survived because *Siljan-CAE interface*, section *Resets*, did not
say whether an operation in flight at a core reset completes. The RTL
settles it. ``rst_n`` clears the sequencer's delay line and the valid bits of
the root, half and quarter banks at the next edge, but the operation fields
are not reset and go on to the tiles with ``bc_valid`` low. A tile's ``rst``
comes through the root, half and quarter stages, so it rises three edges
after the assertion. The one operation at the tile inputs in the cycle of
the assertion is carried out, and the tile's register file write (write
select and data) is not reset, so an RFLOAD there writes its entry. The
RTL was left as it is, and the rule is now in the interface's reset table.
An RFLOAD that waits for its weight beat reaches the tile inputs at the
eleventh edge after the edge that accepts the beat, so its entry is written
if ``rst_n`` is asserted after that edge, and keeps its old value otherwise.

With ``operation_valid`` stuck at 1 the tiles also carry out the three
operations behind it (in the half and root banks and at the end of the
sequencer's delay line), so the entry is written for a reset asserted after
edges 8, 9 and 10 as well. The run ``resets`` now ends with case
``reset_rfload``: three value groups in the ring, entries 1, 3 and 5 loaded
and a WSUM over them, once with the old and once with the new entry 5. Then
13 trials each push the RFLOAD of the new beat, assert ``rst_n`` after edge
0 to 12 from the beat, push three RINGs and the WSUM, drain every tile and
restore the old entry. The case generator checks both sums against the
model after a reset and three RINGs. On a copy of the RTL outside the
repository with ``operation_valid`` tied to 1 the run fails::

  cycle 10670: resets: rst_n asserted after edge 8 from the RFLOAD beat: entry 5 written, expected kept
  ERROR cycle 10670: rst_n asserted after edge 8 from the RFLOAD beat: entry 5 written, expected kept
  BENCH FAIL: 51 errors in test resets, first: case reset_rfload group 0 tile 0: result 20f736fe1717e09c96f41d0dd117f8d5, expected 11081b03010ef7bfb4f72106e81bf1bf

On the RTL of ``2aa9cc1`` every run of ``make bench`` passes, and
``resets`` reports the entry kept for edges 0 to 10 and written for 11 and
12. ``signoff run signoff/cae_tile.toml --only lock,design,bench,mutants``
passes lock, design, bench (ten runs, 91 s) and mutants::

  PASS  mutants      2 of 2 items passed, 183 s
  100,control,caught,test=resets,rtl/tile/cae_tile.v:91: operation_valid stuck at 1

.. list-table::
   :header-rows: 1

   * - Tile draw
     - Before
     - After
   * - All modules
     - 29 of 30
     - 29 of 30, one proved equivalent, one set aside
   * - Control logic
     - 19 of 20
     - 20 of 20

The one survivor is tile 15 (``snap_e2`` reset value stuck at 1), for the
reason given above. The top's sign-off, coverage and gate simulation were
not run with the new trials. The rule's outcome for an RFLOAD whose beat
arrived before it started, and for the entries and SRAM words of other
commands cut short, which the interface leaves unknown, is not tested.
