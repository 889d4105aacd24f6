First synthesis of both levels
==============================

The first full-size synthesis decided the number of lanes, the tile outline
and the top's size, as review items DR-03, DR-12 and DR-13 require. Figures
come from ``make tile-place`` and ``make top-synth`` on the RTL of commit
``1399c7f`` (tile) and ``3259a5a`` (top), at the SS corner.

Tile
----

::

    report: stage 1_scan
    report: cells 37978, area 5242.4 um2, utilization 0.0% of 0.0 um2
    report: flops 0, scan flops 4798
    floorplan: 5242.4 um2 of cells after scan needs 9611.1 um2 of core
    floorplan: outline 72.90 um by 145.80 um, core 10161.1 um2, 51.6% used after scan

The tile has 37,978 cells after scan against the planned 28,000, and 5,242
um2 of cells against the planned 3,900. The sixteen lanes take about 930
cells each (39% of the tile), the register file about 7,400, the requantizer
about 5,300 and the softmax about 4,500. At 12 lanes the tile would save about
3,700 cells and still be 22% over the planned size, while needing the byte
realigner and the interleaved value ring. ``LANES`` therefore stays 16 and
the planned size is corrected to 38,000 cells, within the limit of 56,000.

The outline is derived from the cells after scan, with 10% for the clock tree
and repair, at 60% utilization, rounded up to the 2.7 um M5 strap pitch in
width and kept twice as tall as wide. That gives 72.9 um by 145.8 um instead
of the planned 57 um by 114 um.

Top
---

::

    stage 1_scan
    cells 31797, area 5638.6 um2, utilization 0.0% of 0.0 um2
    flops 6, scan flops 10977

The top's own logic has 31,797 cells and 10,977 scan flops after synthesis,
against the planned 16,000 cells and 7,000 named flops. The flops beyond the
plan are the 16 x 16-byte transposer (2,048), the result FIFO (9 x 128) and
the collection banks under every tile (16 x 129). The planned size is
corrected to 32,000 cells at synthesis. Placement added 11,627 repeaters and
the first clock-tree run more than 11,000 hold buffers (runs/top_place.rst),
so the top's count after the tree is well above the 25,000 that the review
expected.

The larger tile widens the die from about 1,250 um to 1,548 um, so the hop
from either end of the spine to its centre grows from 700 um to about 750 um.
