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
mutant checks, the tile meets timing through global routing, and the top is
placed with large setup and hold failures. The figures below come from commit
`HEAD` of this README's own commit and name their runs in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: WNS +3 ps at global route; top: WNS -1,627 ps at placement | runs/tile_route.rst, runs/top_place.rst |
| Hold at SS and FF | 0 ps | tile: +10 ps at global route (SS); top: not met (clock tree incomplete) | same |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 9 for every tile | bench run `drain` |
| Drain latency spread over tiles | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,978 after scan | runs/first_synthesis.rst |
| Top cells (planned size) | 32,000 | 31,823 after synthesis, 43,847 after placement | runs/first_synthesis.rst |
| SLVT share at each level | 28% | tile: 1.6% at placement | runs/tile_route.rst |
| Tile outline, 2:1, 60% | 60% | 72.9 x 145.8 um, 51.6% after scan | runs/first_synthesis.rst |
| Channels between tiles | 10 um | 8.05 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | not run | |
| Sign-off (`signoff run`) | SIGNOFF PASS | function checks pass at the top (lock, design, bench, coverage, mutants); layout checks not run | runs/README.rst |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model and its cases, the RTL of both levels, the
self-checking testbench (nine runs, all passing), line and branch coverage
and the mutant bars at the top.

Open, each listed in `signoff/pending`:

- the tile's detailed routing, views and full sign-off run;
- the top's timing: long spine hops and the clock tree with the top's own
  clock gates (runs/top_place.rst);
- the top's clock tree, routing, power grid analysis and sign-off;
- the project's own scripts on final netlists (scan shift, flat timing,
  register file port slack, SLVT share).

## Using the repository

You need the installed tools: `signoff` (the project's sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Make `build` a link to a folder with
room for several gigabytes.

| Command | Does |
|---|---|
| `make cases` | writes the testbench cases from the reference model |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make tile` | the tile from RTL to GDS and its views |
| `make top-place` | the top through placement |
| `make ci` | what CI runs (the test command) |

`bash .ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/specification.rst`: data flow, numerics, tile micro-operations,
  memories, clocks and modes
- `doc/interface.rst`: ports, registers, commands and stream order
- `doc/integration.rst`: clocks, resets, power and views for the chip
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
