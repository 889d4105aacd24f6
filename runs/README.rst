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
