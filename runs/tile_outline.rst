Tile at 60% utilization
=======================

The specification asks for a tile outline at 60% utilization, and the tile
of ``eb01c11`` stood at 72.9 x 145.8 um with 5,433 um2 of routed cells in a
10,161 um2 core (53.5%). Its outline had been sized from the cells after
scan plus 10% at 60% of the core, which gave 12% more area than asked, 16
times over. The locked tile limits now hold the die area as a goal
(``die_area_um2`` at most 9,500 um2).

Fix
---

The tile floorplan (``c5842f0``) sizes the die, not the core: the cells
after scan plus 4% (the growth seen from scan to the routed tile was 3.6%)
at 60% of the die, with the width the multiple of the 2.7 um M5 strap
pitch whose die comes nearest that area. For 5,242 um2 after scan this
asks for 9,087 um2 and gives 67.5 x 135.0 um (9,112.5 um2). The global
placement density went from 0.62 to 0.66, since 60.4% of the new core is
used after scan.

The tile was rebuilt by ``make tile`` from the floorplan on (RTL of
``2aa9cc1``, unchanged), six threads, in about 1 hour 10 minutes.

Results
-------

Flow reports at SS, hold at SS and FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - 72.9 x 145.8 um (``eb01c11``)
     - 67.5 x 135.0 um (``c5842f0``)
   * - core used after scan
     - 51.6%
     - 60.4%
   * - placed, setup WNS
     - +58.3 ps
     - +80.5 ps
   * - after the tree, cells and core used
     - 39,080, 53.4%
     - 39,181, 62.7%
   * - global routing, setup WNS
     - +21.8 ps
     - +23.4 ps
   * - routed, setup and hold WNS
     - +23.9 ps, +7.0 ps
     - +16.7 ps, +5.7 ps
   * - final, setup and hold WNS
     - +23.9 ps, +7.0 ps
     - +16.0 ps, +5.2 ps
   * - routed cell area
     - 5,433.0 um2
     - 5,445.7 um2
   * - die area, cells over die
     - 10,629 um2, 51.1%
     - 9,112.5 um2, 59.8%

Detailed routing ended by itself after eight iterations, with no bound,
in 35 minutes::

    [INFO DRT-0199]   Number of violations = 12478.
    [INFO DRT-0199]   Number of violations = 1939.
    [INFO DRT-0199]   Number of violations = 1403.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/cae_tile.toml -j 4`` on this tile passed every check
except ``record``, which compared the new die and core areas with the
recorded 10,629 and 10,161 um2::

    fail core_area_um2: 8679.8, recorded as 10161 (within 203)
    fail die_area_um2: 9112.5, recorded as 10629 (within 213)
    SIGNOFF FAIL cae_tile (not signed off): 27 passed; failed: record; ...

Its figures: setup +16.0 ps, hold +7.6 ps, power 16.1 mW on the workload.
The full run again with ``--record`` (``signoff run signoff/cae_tile.toml
-j 3 --record``, 36 minutes) wrote the new figures to ``runs/signoff.csv``
and gave::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every group passed, the die area goal among them (9,112.5 um2 against at
most 9,500 um2), with IR drop 0.14% and DRC and LVS clean.

The top takes the new tile pitch with the same rule (tile width plus 8 um,
rounded up to 0.432 um): 75.6 um with 8.10 um channels, against 81.216 um
and 8.32 um. The die goes from 1,509.2 x 217.6 um to 1,419.6 x 206.8 um,
and the hop from the broadcast root at the T7/T8 channel to a half bank at
the T3/T4 or T11/T12 channel from 324.9 um to 302.4 um.

Rebuild from an empty build folder
----------------------------------

The tile was built again from synthesis in an empty build folder at
``e81e348`` (``make tile``; tile inputs as at ``c5842f0``), and gave the
same stage figures (routed setup +16.0 ps, hold +5.2 ps; detailed routing
44 minutes beside the top's first stages, the ECO's reroute 72 violations
down to 0 in four iterations). Its full sign-off run with ``--record``
(``signoff run signoff/cae_tile.toml --record -j 3``, 49 minutes beside
the top's flow) gave::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with every figure in ``runs/signoff.csv`` unchanged (setup +16.0 ps, hold
+7.6 ps, 16.1 mW, die 9,112.5 um2). ``make checks-tile`` passed again: scan
shift through both chains, SLVT 0.0%, and the register file table as above.

The same tile then passed the release bars
(``signoff run signoff/cae_tile.toml --release -j 2``, 95 minutes beside
the top's routing)::

    SIGNOFF PASS cae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Floorplan check of the placed tile
----------------------------------

The floorplan and scan target script (``scripts/check_floorplan.tcl``, run
in CI on the globally placed tile) held the placed tile to 60% of its core
with 10 points either way. Its reason was a growth of about 15% after
placement, while the outline's own derivation allows 4%, so the 72.9 x
145.8 um outline above would have passed it. The script now holds the placed
cells to 60 / 1.04 = 57.7% of the die, within 2 points. On the tile's
globally placed database of this session (RTL ``2aa9cc1``, flow as at
``108ffe6``), and on a copy whose die alone was widened to 72.9 x 145.8 um
(``$block setDieArea``), it gave::

    check: pass utilization, cells 57.2% of the 9112.5 um2 die, 60.0% of 8679.8 um2 free core

    check: FAIL utilization
    check:   cells fill 49.0% of the 10628.8 um2 die, outside 55.7% to 59.7%

The widened copy also failed the pin-side check, since its pins no longer
lie on the die edges.
