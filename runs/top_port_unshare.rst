Top with the port loads moved in the ECO
========================================

On the top of ``8305ca6`` (``runs/top_bypass_gates.rst``) every test-mode
reset bypass path met setup, and the worst path left was ``drain_valid``
to ``drain.ready_q`` (-26.4 ps after the trim, -17.14 ps in flat timing).
The final repair ECO that moved such port loads ahead of their hold
buffers could not finish its detailed routing. This run moves them in the
ECO before the second routing pass instead (``ec277ea``), where every wire
is taken up and routed again with the rest, and lays the top out again
from synthesis on the same RTL and tile.

Both levels were built from synthesis in an empty build folder, since the
machine had been replaced. The tile came out as before. The top was built
by ``make top-route`` against the tile's abstract after global routing and
by ``make top-finish`` after the tile's views were written
(``TOP_TILE_VIEWS_DIR=build/cae_tile/abstract``). Every stage up to the
first routing pass gave the same figures as the run of
``runs/top_bypass_gates.rst``.

Port loads in the ECO
---------------------

The ECO's hold repair, with setup violations allowed, left the port
registers' hold buffers ahead of the logic behind the drain and stream
ports. Its log after the hold repair:

::

   eco: _53150_/A moved from net12815 to net116, setup -72.5 ps, hold 107.7 ps less 69.9 skipped
   eco: _53148_/B moved from net12813 to net117, setup -76.7 ps, hold 109.1 ps less 69.5 skipped
   eco: 15 port loads moved ahead of their hold buffers
   worst slack max -29.6
   worst slack min 4.3

The ECO's own view ended at -29.6 ps (-75.6 ps on the top of
``runs/top_bypass_gates.rst``), on ``s_act_valid`` to
``activation_input.ready_q``. That load was not moved: the port's chain
holds five hold buffers ahead of its input buffer ``input250`` and one
behind it, and loads stay behind the input buffer, so the only net left to
move to skips one hold buffer (67.5 ps at SS), which would break the
25 ps hold margin. In a timing run on the ECO's database with placement
estimates, ``activation_input.ready_q`` was clocked at 783.8 ps at SS,
92 ps ahead of the register that the port budget counts from (875.8 ps),
which takes as much from the port path. After the second routing pass
and the trim this path met setup (+20 ps or more).

Stages
------

The flow's own reports (setup at SS, hold at SS and FF, test pins free).
Up to the first routing pass the figures equal those of
``runs/top_bypass_gates.rst``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Top of ``runs/top_bypass_gates.rst``: setup, hold (ps)
   * - placed
     - 52,432
     - -10.4
     - -0.02
     - +7.7
     - -10.4, +7.7
   * - after the tree
     - 63,340
     - -125.3
     - -1.40
     - +5.1
     - -125.3, +5.1
   * - first global routing
     - 63,340
     - -191.2
     - -4.89
     - -46.5
     - -191.2, -46.5
   * - first pass (iteration 0), extracted
     - 63,340
     - -239.0
     - -12.60
     - -70.1
     - -239.0, -70.1
   * - after the ECO, its own view
     - 78,848
     - -29.6
     - -0.04
     - +4.3
     - -75.6, +4.3
   * - second global routing (no overflow)
     - 78,848
     - -229.9
     - -1.79
     - -13.0
     - -172.4, -13.0
   * - second pass, no bound, extracted
     - 78,848
     - -151.6
     - -2.38
     - -12.6
     - -147.7, -13.7
   * - after the trim
     - 78,848
     - -5.2
     - -0.01
     - -11.1
     - -26.4, -13.1
   * - finished, extracted again
     - 78,848
     - +1.3
     - 0
     - -11.8
     - not read

The ECO added 1,440 slew buffers and 14,077 hold buffers, as on the top of
``runs/top_bypass_gates.rst``. The second pass ended with 0 violations
after eight iterations (20,603, 2,320, 1,597, 72, 5, 3, 3, 0) in
74 minutes, at a peak of 23.4 GB. The trim made 17 clock-pin slew swaps,
110 slew swaps and 94 hold swaps (422 cells in all, every wire kept), and
left 93 slew pins with no driver to speed up and 76 hold paths under 5 ps
with no cell to slow.

After the trim a single endpoint missed setup in the flow's view:

::

   report:     -5.2    401.2  drain_tile[3] -> drain.ready_q_reg/D
   report:     11.0    381.1  drain_tile[3] -> drain.group_released_reg/D
   report:     18.5    374.1  drain_tile[3] -> drain.group_held_reg/D

The ECO moved four loads of ``drain_tile[3]`` from the end of the port's
chain, where a ``BUFx16f`` wire buffer drove them, to the output of the
port's input buffer ``input118``, a ``BUFx2`` placed beside the port at the
east edge. That buffer now drives 29.6 fF across about 140 um to the drain
logic, with a slew of 126 ps at SS, and the first gate behind it takes
141 ps. The ECO does not size the drivers of the nets that it moves loads
to, and the trim only swaps flavours, so the path has no cell left to
speed up.

Sign-off
--------

``signoff run signoff/cae_top.toml -j 6`` with every check but drc
(about 2.5 hours beside the own checks and CI):

::

   FAIL  slack        58 of 63 items passed, 6096 s
         fail setup/func/SS: -0.004197 ns (at least 0), drain_tile[3] to drain.ready_q_reg/D; 1 of 31587 endpoints miss
         fail hold/func/FF: -0.011149 ns (at least 0), collect.bank_data[1098]_reg/QN to collect.bank_data[1093]_reg/SI; 35 of 31567 endpoints miss, by 0.1205 ns in all
         fail setup/capture/SS: -0.004197 ns (at least 0), drain_tile[3] to drain.ready_q_reg/D; 1 of 31567 endpoints miss
         fail hold/capture/FF: -0.011149 ns (at least 0), ...; 35 of 31549 endpoints miss, by 0.1205 ns in all
         fail hold/shift/FF: -0.011149 ns (at least 0), ...; 35 of 31585 endpoints miss, by 0.1205 ns in all
   FAIL  clocks       24 of 25 items passed, 7882 s
         fail pending/slew/*/TT: nothing fails under the pending row cae_top:clocks:slew/*/TT: remove the row
         pass slew/func/TT: 43.731 ps (at most 60), input_memory.history_memory.write_data_q[22]_reg/CLK; 0 of 12626 pins over
   PASS  ir           2 of 2 items passed, 8436 s
         pass drop/VDD: 1.257 % (at most 2), 8.8 mV at clkbuf_leaf_22_clk_trunk_10_out (20.682, 163.08)

Lock, size (34,347 cells, buffers and ties aside, bound 48,000), design,
structure, equivalence, bench, coverage (99.8% of lines), mutants (28 of
30 and 17 of 20), gate simulation, RTL, crossings, grid, placement, LVS,
macros, parasitics, corners, power (93.43 mW on the workload at TT),
exceptions, constraints, SDC and IR drop pass. Antenna does not apply to
the kit. The clocks item fails only on its pending row, which is now
removed: the register clock pin that the ECO buffered
(``input_memory.row_valid_delay[2]``) is no longer over the limit.
The electrical item, open under its pending row, gives 93 pins over the
slew limit at SS, 61 at TT and 57 at FF, worst ``wire23020/A`` (the input
of a wire buffer that the ECO added) at 0.5486 ns against 0.32 ns, and no
capacitance miss. Routing passes (0 violations, 0 opens, 0 shorts among
84,518 signal nets) and so do the goals (4,096 projection cycles, 11 drain
cycles, spread 0). The levels item fails::

   FAIL  levels       0 of 1 items passed, 0 s
         fail cae_tile: no run of its own has judged this GDS; see 'signoff help levels'

since the tile was rebuilt in this build folder and no tile sign-off run
was made on it in this session. The run ended with::

   SIGNOFF FAIL cae_top (not signed off): 24 passed; failed: slack, clocks, levels; open: electrical; not applicable: antenna; not run: frozen, drc, rebuilt, faults, record

Against the top of ``runs/top_reset_mend.rst``:

.. list-table::
   :header-rows: 1

   * - Item
     - Top of ``af4f74a``
     - This top
   * - setup/func/SS
     - -29.4 ps, 3 endpoints, TNS -46.4 ps
     - -4.2 ps, 1 endpoint
   * - setup/capture/SS
     - -131.3 ps, 9 endpoints (reset bypass)
     - -4.2 ps, 1 endpoint (the same drain path)
   * - hold at FF
     - -1.6 ps, 1 endpoint (func)
     - -11.1 ps, 35 endpoints in every mode, TNS -120.5 ps
   * - pins over the slew limit at SS, TT and FF
     - 94, 59 and 60, worst 0.558 ns
     - 93, 61 and 57, worst 0.549 ns
   * - register clock pins over 60 ps at TT
     - 2, worst 91.65 ps
     - 0, worst 43.7 ps
   * - flat timing, setup at SS
     - -17.3 ps func, -131.3 ps capture
     - +5.15 ps func and capture
   * - flat timing, hold at FF
     - -4.9 ps, TNS -70.9 ps
     - -11.15 ps, TNS -222.2 ps
   * - core skew across the tile boundary
     - 86.3 ps
     - 52.3 ps at SS, 79.2 ps at FF

Setup and clock pin slew are mended, and slew is one pin better at SS
and three at FF but two worse at TT. The capture-mode reset bypass
meets setup with 247 ps to spare at SS. Hold at FF is worse than on the top
of ``af4f74a``: the ECO's hold repair stopped short of its 25 ps margin
(``RSZ-0064``, +4.3 ps in its own view) and the second routing pass took
another 17 ps, while the repair ECO that would add the last delay cells on
the routed top has not been routed to the end. The 35 endpoints are scan
hops between clock branches and AXI4-Lite command registers into the
command queue.

Own checks
----------

- ``scripts/scan_shift.sh cae_top``: PASS, 36 chains, 72 checks. Its
  first run in this build folder failed in the Verilator build of the
  hierarchical tile block (``field 'TOP' has incomplete type`` in the
  precompiled header); the second run, with nothing changed, built and
  passed. The cause was not found.
- ``scripts/vt_share.tcl``: PASS, SLVT 5.6% (4,402 of 78,848 cells).
- ``scripts/drain_table.sh``: PASS, 11 cycles for every tile, spread 0.
- ``scripts/flat_timing.tcl``: setup met at SS in every mode, hold
  -11.15 ps at FF (fails), core skew within 100 ps.
- CI (``bash .ci/run`` in a fresh clone with an empty HOME, at
  ``ec277ea``): 9 passed, 0 failed.

Not run: DRC, and the repair ECO (``TOP_REPAIR=1``).

Next
----

- Setup: size up the input buffer of ``drain_tile[3]``, or take out the
  three hold buffers ahead of it (117 ps of hold slack at FF on
  ``drain.request_tile[3]``), and size the drivers of every net that the
  ECO moves loads onto before the second routing pass.
- Hold at FF: delay cells on the 35 endpoints by an ECO on the routed top,
  which needs the repair ECO's detailed routing to finish.
