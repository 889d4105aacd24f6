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

The design is **not signed off** as a whole. The tile (`cae_tile`) is: its
full sign-off run gives **SIGNOFF PASS** (flow of `587f3c1`, RTL `1399c7f`).
The RTL passes its testbench, coverage and mutant checks at both levels. The
top has been placed and its clock tree built; its setup misses by 1.2 to
1.7 ns on the network hops, and it has not been routed. Each figure below names its record in `runs/`, which
gives the commit of the RTL and flow that made it.

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +23.9 ps at sign-off (flow 587f3c1); top: -1,602 ps placed (fbd7204), -1,680 ps after the tree, -1,227 ps placed with fenced global placement (trial, ea64fb3) | runs/tile_place_route.rst, runs/top_place.rst |
| Hold at SS and FF | 0 ps | tile: +7.6 ps at sign-off; top: -399.5 ps after the tree's hold repair (679db65) | runs/tile_place_route.rst, runs/top_clock_tree.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 9 for every tile | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,116 routed | runs/tile_place_route.rst |
| Top's own cells (planned size) | 32,000 | 31,828 after scan, 44,126 placed, 61,423 after the tree | runs/top_place.rst |
| SLVT share | 28% | tile: 0.0%; top: 8.4% after the tree | runs/tile_place_route.rst, runs/top_clock_tree.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.9% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.05 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | tile: 0.14%; top: not run | runs/tile_place_route.rst |
| Sign-off, every level | SIGNOFF PASS | tile: SIGNOFF PASS; top: function checks pass, layout not routed | runs/tile_place_route.rst |

Drain latency measured by the testbench, from the accepting edge to the beat
on `m_res_data` (`scripts/drain_table.sh`):

| Tile | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Cycles | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 |

Worst slack of the register file's ports in the routed tile of the flow of
`d21394f`, before the electrical ECO, which rerouted one softmax net
(`scripts/regfile_slack.tcl`, setup at SS, hold at FF):

| Port | Setup (ps) | Hold (ps) |
|---|---|---|
| read 0 | 206.9 | 63.7 |
| read 1 | 244.4 | 83.9 |
| read 2 | 23.9 | 99.9 |
| write 0 | 310.1 | 69.1 |
| write 1 | 393.5 | 53.0 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the bit-exact reference model and its cases, the RTL of both levels,
the self-checking testbench (nine runs, all passing), coverage (top 99.8% of
lines and 99.6% of branches, tile 100% and 100%) and the mutant bars (top 27 of
30 and 18 of 20, tile 90% and 95%). The tile as a whole: its full sign-off
run passes every check (gate simulation, equivalence, structure, crossings,
placement, grid, routing, power 16.1 mW on the workload, IR drop 0.14%, DRC,
LVS, setup and hold in every mode and corner), with its figures recorded in
`runs/signoff.csv`.

Open, each listed in `signoff/pending`:

- the top's setup: the network stages were placed far from their hops (the
  quarter bank for T12 to T15 at the west end); fencing them for global
  placement only brought the placed WNS from -1,602 to -1,227 ps in a trial,
  and the chunk read register to the broadcast root, about 700 um, is now the
  worst path;
- the top's hold after the tree (-399.5 ps left after 15,257 hold buffers):
  the clock's insertion of about 1 ns, set by the latest gated branch, leaves
  neighbouring branches some 50 ps of derate apart;
- the top's global routing, which first stopped in pin access on pins near
  the tiles' corners (the grid now keeps its straps 2.16 um from the tiles);
  then its detailed routing, GDS and full sign-off run;
- the top's own cell count: 61,423 after the tree against the ceiling of
  32,000;
- flat timing across both levels, which needs the top's final views.

## RTL freeze

RTL freeze is declared with the RTL of commit `000fcd2`, which every run
above used (the tile's RTL is unchanged since `1399c7f`). From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Coverage runs in CI at both levels. Measured at freeze:

| Level | Die | Cell area | Utilization |
|---|---|---|---|
| Tile | 72.9 x 145.8 um (10,629 um2) | 5,433 um2 routed | 53.9% of its 10,161 um2 core |
| Top | 1,505.1 x 197.9 um (297,867 um2) | own cells 8,672 um2 placed, 9,899 um2 after the tree; 16 tiles 170,061 um2; 8 SRAMs 11,236 um2 | own cells after the tree 3.4% of the 293,397 um2 core; 65.2% with the tiles and SRAMs |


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
| `make power-sources` | regenerates the top's supply feed points for sign-off from its power grid |
| `make ci` | the test command that CI runs |

`bash .ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/specification.rst`: data flow, numerics, tile micro-operations,
  memories, clocks and modes
- `doc/interface.rst`: ports, registers, commands and stream order
- `doc/integration.rst`: clocks, resets, power and views for the chip
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
