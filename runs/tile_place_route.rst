Tile through global routing
===========================

``make tile-route`` on the tile RTL of commit ``1399c7f``, 6 threads. Timing
at SS in ``func`` with 5% OCV, 28 ps setup and 8 ps hold uncertainty, scan
flops and the lane clock gates in place. Hold is at SS and FF together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - WNS (ps)
     - Hold WNS (ps)
   * - after scan
     - 37,978
     - 5,242
     - 51.6%
     -
     -
   * - placement
     - 36,460
     - 5,167
     - 50.9%
     - +58.3
     - -9.4
   * - clock tree, before repair
     - 37,005
     - 5,279
     - 52.0%
     - +19.2
     - -56.8
   * - clock tree
     - 38,778
     - 5,409
     - 53.2%
     - +19.2
     - +10.0
   * - global route
     - 38,806
     - 5,411
     - 53.2%
     - +3.0
     - +10.0

Global routing has no overflow (26% of the M1 to M6 resources used, 266 mm of
wire), and no cell is SLVT. Synthesis maps to LVT and RVT only and leaves
SLVT to timing repair, because mapping with all three flavours put a third of
the cells on SLVT against the limit of 28%.

An earlier run on a previous tile RTL took detailed routing 77 minutes to
reach zero violations from 11,444 after its first pass, with global routing
free of overflow. The cause was not found in this run and is open.

``runs/cae_tile_placed.png`` shows the placed tile coloured by module
(``make layout-png-cae_tile_placed DATABASE=build/cae_tile/3_place.odb``).

Not run: detailed routing of this RTL to the end, antenna repair, fill, GDS,
views and the sign-off run.
