Top with the reset mend
=======================

The RTL of ``af4f74a`` mends two faults of the reset assertion in the top.
``irq``, ``s_axi_rvalid`` and ``s_axi_bvalid`` are now low from the
assertion of ``axi_rst_n``, and the broadcast network no longer clears its
half and quarter banks from two reset stages of their own: the quarter
banks clear their valid bits from the registered reset that travels with
the operations, so the root's flops decide for the whole row whether a
core reset drops an operation. The two stages ``broadcast_west_reset`` and
``broadcast_east_reset`` are gone. The tile is unchanged.

Both levels were built from synthesis in an empty build folder (the
machine had been replaced). The tile came out as before (routed setup
+16.0 ps, hold +5.2 ps) and its full sign-off run with ``--record``
(``signoff run signoff/cae_tile.toml --record -j 3``, 33 minutes beside
the top's flow) gave SIGNOFF PASS with every figure of
``runs/signoff.csv`` unchanged. The top was built by ``make top-route``,
``make top-trim`` and ``make top-finish`` against the tile's abstract
after global routing (``TOP_TILE_VIEWS_DIR=build/cae_tile/abstract``),
on the flow of ``108ffe6``, which this RTL does not change.

A first version of the mend also cleared the half banks from the root's
registered reset. Its global routing put that reset gate beside the root
and left ``broadcast.root_rst_reg`` to ``broadcast.half_valid[0]_reg/D`` at
-298.9 ps, behind a NOR gate and twelve ``BUFx4f`` wire buffers, while
the root's data hops stood at -132 ps. The run was stopped in its first
detailed routing pass, and the half banks now copy the root's valid bit
with no gate.

Stages
------

The flow's own reports (setup at SS, hold at SS and FF). The flow leaves
``test_mode`` and ``scan_en`` free, so its setup figures include the
test-mode reset bypass that sign-off times only in capture mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Top of ``runs/top_trim_margin.rst``: setup, hold (ps)
   * - placed
     - 52,376
     - -108.2
     - -0.37
     - +7.9
     - -5.4, +7.9
   * - after the tree
     - 63,273
     - -205.1
     - -1.79
     - +4.6
     - -61.9, +3.8
   * - first global routing
     - 63,273
     - -129.7
     - -4.36
     - -47.1
     - -164.3, -63.5
   * - first pass (iteration 0), extracted
     - 63,273
     - -175.6
     - -21.07
     - -70.0
     - -177.9, -62.1
   * - after the ECO, its own view
     - 78,215
     - -73.9
     - -0.44
     - +11.4
     - -26.4, +8.2
   * - second global routing
     - 78,215
     - -274.3
     - -2.61
     - -25.4
     - -102.2, -18.5
   * - second pass, no bound, extracted
     - 78,215
     - -199.9
     - -3.08
     - -5.5
     - -121.4, -14.5
   * - after the trim (322 swaps)
     - 78,215
     - -131.3
     - -0.70
     - -1.6
     - +20.0, -1.4

The ECO inserted 1,380 slew and capacitance buffers and 13,594 hold
buffers. The second detailed routing pass ended by itself with no
violation after seven iterations, in 58 minutes on 14 threads::

    [INFO DRT-0199]   Number of violations = 20635.
    [INFO DRT-0199]   Number of violations = 2600.
    [INFO DRT-0199]   Number of violations = 1640.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The trim's setup swaps stopped on the worst path of the flow's view::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -200.005 |   -19655.4 |    -3361.1 |     90 | input_memory.row_valid_delay\[2\]_reg/D
    final |       0 |     164 |        0 |      0 |     0 |    +0.0% | -131.341 |   -18040.2 |     -699.1 |     11 | input_memory.row_valid_delay\[2\]_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Timing after the trim as sign-off sets it up
--------------------------------------------

An ``openroad`` session on the trimmed database with the second pass's
parasitics, SS alone and the test pins held as in each mode:

- functional mode: setup misses at three port endpoints of
  ``s_act_valid``, ``activation_input.remaining[8]`` at -29.4 ps,
  ``remaining[5]`` at -12.0 ps and ``remaining[7]`` at -4.9 ps (TNS
  -46.4 ps). The worst internal path, the broadcast root to
  ``broadcast.half_data[74]``, has +20.6 ps;
- capture mode: the same three, and six endpoints of the test-mode reset
  bypass into the input memory, worst ``input_memory.row_valid_delay[2]``
  at -131.3 ps against the 1,882 ps bound from ``rst_n``.

The bypass path runs from ``rst_n`` through one ``~rst_n & test_mode``
term that synthesis shares among every reset stage's multiplexer, placed
near the port at the spine centre, and then through ten ``BUFx16f`` wire
buffers (1,255 ps) to the west end of the spine::

     77.1  228.4 v _44897_/Y (INVx6_ASAP7_75t_SL)
     36.7  265.1 v _44898_/Y (AND2x4_ASAP7_75t_SL)
    ...
    162.6  852.9 v wire1237/Y (BUFx16f_ASAP7_75t_SL)
    212.3 1065.2 v wire1236/Y (BUFx16f_ASAP7_75t_SL)
    ...
     96.3 1617.4 v _47816_/Y (AO21x2_ASAP7_75t_SL)

(second global routing). The stage's own ``RESETN`` on the port's net is
reached in 790 ps. On the top of ``runs/top_trim_margin.rst`` the same
bypass met its bound, so the path's length depends on where the placer
puts that one term (the RTL change removed two of its loads and moved the
placement). The flow's ECO timed it at -58.4 ps on its own view
and the second global routing at -274.3 ps, so the ECO did not repair it
for the routed wires. Giving every reset stage its own multiplexer cell
on the port's net would let the bypass follow the ``RESETN`` tree; that
needs a new layout and was not made here.

The ``s_act_valid`` endpoints are those of the earlier tops (the port
budget counts from the mean clock arrival, and the input path carries hold
buffers because its registers are clocked early). There the trim brought
them to +21.5 ps at sign-off; here it stopped at -29.3 ps with no cell
left to swap. Repairing the setup swaps in functional mode alone was tried
on this top (the test pins held by case analysis during
``repair_timing``): it gave -29.3 ps on the same endpoint and left the
bypass at -200 ps, so the trim was left as it was.

Sign-off
--------

``signoff run`` on this top, with every check but ``drc``, ``mutants``
and ``coverage`` (``--only``, 6 jobs, so the run is no sign-off and
``runs/signoff.csv`` was not written). The coverage and mutant items were
run on the same RTL and testbench by
``signoff run signoff/cae_top.toml --only lock,design,bench,coverage,mutants -j 2``
and passed (``PASS  mutants  2 of 2 items passed, 1548 s``). DRC is left
to the run in which the rest passes. Failing items, as sign-off names
them::

    fail setup/func/SS: -0.029406 ns (at least 0), s_act_valid to activation_input.remaining[8]_reg/D; 3 of 31568 endpoints miss, by 0.04638 ns in all
    fail hold/func/FF: -0.00163 ns (at least 0), command_queue_reset.stage/QN to command_queue.queue.count[1]_reg/D; 1 of 31565 endpoints miss, by 0.00163 ns in all
    fail setup/capture/SS: -0.13134 ns (at least 0), rst_n to input_memory.row_valid_delay[2]_reg/D; 9 of 31565 endpoints miss, by 0.7091 ns in all
    fail slew/func/SS: 94 pins over; worst _45012_/A 0.5581 ns (at most 0.32), wire23163/A 0.5483 ns (at most 0.32)
    fail slew/func/TT: 59 pins over; worst _45012_/A 0.5364 ns (at most 0.32), wire23163/A 0.5079 ns (at most 0.32)
    fail slew/func/FF: 60 pins over; worst _45012_/A 0.5245 ns (at most 0.32), wire23163/A 0.4859 ns (at most 0.32)

and the same slew items in capture and shift mode. Hold at SS and TT and
setup at TT and FF pass in every mode, shift mode passes but for slew, and
capacitance passes.
Two register clock pins are over the clock slew limit at TT in every mode,
worst ``input_memory.row_valid_delay[2]_reg/CLK`` at 91.65 ps against
60 ps (68.8 ps on the top of ``runs/top_trim_margin.rst``). The other
items pass: lock, size, design, structure, equiv, bench, gatesim, rtl,
crossings, placement, lvs, grid, parasitics, corners, macros, power
(351.6 mW), exceptions, constrained, sdc, ir (VDD 1.40%, VSS 1.26%),
routing, levels and goals. The verdict line, with the pending rows of the
earlier top still keyed to whole checks::

    SIGNOFF PARTIAL cae_top (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: antenna; not run: coverage, mutants, frozen, drc, rebuilt, faults, record

The run took 1 h 37 min on 6 jobs, beside the project's own checks below.

Against the top of ``runs/top_trim_margin.rst``:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``runs/top_trim_margin.rst``
     - This top
   * - Setup WNS at SS, functional (ps)
     - +20.0
     - -29.4 (3 endpoints)
   * - Setup WNS at SS, capture (ps)
     - met
     - -131.3 (9 endpoints)
   * - Hold WNS at SS, FF (ps)
     - -1.4, -0.7
     - met, -1.6
   * - Pins over the slew limit at SS, TT, FF
     - 90, 61, 58
     - 94, 59, 60
   * - SLVT share
     - 5.7%
     - 5.4%

The project's own checks on this top: the scan shift simulation passes
through all 36 chains (72 chain checks), the SLVT share is 5.4%, and the
drain table gives 11 cycles for every tile with a spread of 0. Flat timing
with the tile netlist and parasitics in all sixteen places
(``scripts/flat_timing.tcl``) fails::

    Mode     Corner  Setup WNS      Setup TNS   Hold WNS       Hold TNS     Skew
    func     SS          -17.3          -17.3       11.0            0.0     64.0
    capture  SS         -131.3         -680.0       11.0            0.0     64.0
    shift    SS         1820.4            0.0       11.0            0.0     64.0
    func     FF          217.6            0.0       -4.9          -70.9     86.3
    capture  FF          217.6            0.0       -4.9          -69.3     86.3
    shift    FF         2146.8            0.0       -4.9          -66.8     86.3

The worst hold path at FF there is ``tiles[11].row_tile/collect_data[70]``
to ``collect.bank_data[1478]``, across the tile boundary. Why flat timing
gives -17.3 ps on the ``s_act_valid`` path where the block gives -29.4 ps
was not looked into.

Pending rows by item
--------------------

The rows of ``signoff/pending`` for this top are keyed to the items that
fail (``cae_top:slack:setup/func/SS``, ``cae_top:slack:setup/capture/SS``,
``cae_top:slack:hold/func/FF``, ``cae_top:electrical:slew/*/*``,
``cae_top:clocks:slew/*/TT``), so a new
failure under another item of the same check fails the run. To show it, a
worktree of ``ab348e2`` was given the slack and electrical rows and a
tightened size bar
(``[limits] size_ratio = 0.5`` in its ``signoff/cae_top.toml``), and
``signoff run signoff/cae_top.toml --only size`` gave::

    FAIL  size         1 of 2 items passed, 64 s
            fail cells: 34258 cells (at most 16000), buffers and ties aside; 32000 planned
    SIGNOFF FAIL cae_top (not signed off): 0 passed; failed: size; ...

(exit status 1). With a row ``cae_top:size:cells`` added the same run gave
``SIGNOFF PARTIAL ... open: size`` with exit status 0. With that row keyed
to the check's other item instead (``cae_top:size:mapped``), the failing
item was not covered and the run failed again, also reporting the row that
covered nothing::

    fail cells: 34258 cells (at most 16000), buffers and ties aside; 32000 planned
    fail pending/mapped: nothing fails under the pending row cae_top:size:mapped: remove the row
    SIGNOFF FAIL cae_top (not signed off): 0 passed; failed: size; ...

What is left
------------

The two setup misses and the slew and hold misses need new cells or a new
layout: a multiplexer cell in each reset stage on the port's own net for
the capture bypass, faster or fewer hold buffers on the ``s_act_valid``
input path, and the repair ECO for slew and hold. None was tried here.
