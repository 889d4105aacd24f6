# Siljan-CAE

Siljan-CAE is a Conformer convolution-attention engine for a speech NPU,
implemented as one hard macro on ASAP7 at 1.0625 GHz (941 ps). It computes the
projections, the attention with relative positions and the causal depthwise
convolution of one streaming Conformer layer on 16-frame chunks: width 256,
four heads of 64, 32 frames of left context and a kernel of 15. Sixteen copies
of one hardened tile (`cae_tile`, sixteen INT8 lanes each) sit in a row above
the spine of the top (`cae_top`), which holds the sequencer, the AXI4-Lite
registers, the stream interfaces, the broadcast and collection networks and
eight 256 x 128 SRAMs.

![Placed tile](runs/cae_tile_placed.png)

The design is **not signed off**. The RTL passes its testbench, coverage and
mutant checks at the top. The tile has been taken to GDS and meets setup and
hold at sign-off timing (+26.8 ps and +5.8 ps). An earlier top RTL was placed against a placed-tile
abstract with large setup and hold failures, and the top flow of the current
commit stops in detailed placement. Each figure below names its record in
`runs/`, which gives the commit of the RTL and flow that made it.

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +26.8 ps at sign-off; top: -1,627 ps at placement (estimate) | runs/tile_place_route.rst, runs/top_place.rst |
| Hold at SS and FF | 0 ps | tile: +5.8 ps at sign-off; top: clock tree not completed | same |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 9 for every tile | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,978 after scan, 38,806 routed | runs/first_synthesis.rst |
| Top's own cells (planned size) | 32,000 | 31,797 after synthesis, 43,847 placed | runs/first_synthesis.rst |
| SLVT share | 28% | tile: 0%; top: 13.4% placed | runs/tile_place_route.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.2% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.05 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | not run | |
| Sign-off, every level | SIGNOFF PASS | top: function checks pass; tile: timing group OPEN (port buffers only) | runs/tile_place_route.rst |

Drain latency measured by the testbench, from the accepting edge to the beat
on `m_res_data` (`scripts/drain_table.sh`):

| Tile | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Cycles | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 |

Worst slack of the register file's ports in the routed tile, run with the
20 ps setup margin (`scripts/regfile_slack.tcl`, setup at SS, hold at FF):

| Port | Setup (ps) | Hold (ps) |
|---|---|---|
| read 0 | 206.2 | 64.5 |
| read 1 | 239.8 | 84.0 |
| read 2 | 26.8 | 97.4 |
| write 0 | 319.2 | 68.1 |
| write 1 | 393.8 | 49.8 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the bit-exact reference model and its cases, the RTL of both levels,
the self-checking testbench (nine runs, all passing), line and branch coverage
(99.8% and 99.6%) and the mutant bars (27 of 30 and 18 of 20) at the top.

Open, each listed in `signoff/pending`:

- the tile's port buffers, added to placement after its last routed run;
- every other check of the tile's full sign-off run, which was not made;
- the top's detailed placement, which fails on 186 repair buffers around the
  fences of the network registers (DPL-0036);
- the top's timing: the one-cycle core reset across the die, the 750 um hop
  from the west SRAMs to the root and the top's clock gates on the macro tree;
  then its clock tree, routing, power grid analysis and sign-off;
- the top's scan step, which leaves 32 inner nets named like `scan_out` ports;
- flat timing across both levels, which needs the top's final views.

RTL freeze has not been declared.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick for the
pictures, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
Make `build` a link to a folder with room for several gigabytes.

| Command | Does |
|---|---|
| `make cases` | writes the testbench cases from the reference model |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make tile` | the tile from RTL to GDS and its views |
| `make tile-abstract` then `make top-place TOP_TILE_VIEWS_DIR=build/cae_tile/abstract` | the top placed against the placed tile |
| `make signoff` | both levels to GDS, `signoff run` and the own checks |
| `make ci` | the test command that CI runs |

`bash .ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/specification.rst`: data flow, numerics, tile micro-operations,
  memories, clocks and modes
- `doc/interface.rst`: ports, registers, commands and stream order
- `doc/integration.rst`: clocks, resets, power and views for the chip
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
