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

![Top of 8305ca6 on the 60% tile, routed](runs/cae_top_routed.png)

The design is **not signed off**. The tile (`cae_tile`, 67.5 x 135.0 um at
`c5842f0`) gives **SIGNOFF PASS** in its full sign-off run with `--record`,
its die area goal met, on the GDS rebuilt in the current build folder as
well. The latest top (RTL `8305ca6`, with a test-mode bypass gate in each
reset stage and stream counters that count a beat one cycle after its
handshake, on that tile and the flow of `b569e31`: the repair ECO routed
to the end and a second trim, `runs/top_repair_route.rst`) routes with no
router violation. In a sign-off run of every check but DRC it meets setup
and hold at every corner in every mode (setup +1.2 ps at SS, hold +4.2 ps
at FF) and passes function (bench, coverage, mutants, gate simulation,
equivalence, crossings), LVS, placement, grid, parasitics and corners;
it misses the slew limit at 51 pins at SS, 35 at TT and 30 at FF (worst
0.491 ns against 0.32 ns), which stands in `signoff/pending`, keyed to
its item. Clocks (clock pin slew 43.8 ps at TT), power, IR drop (1.33%), SDC,
constraints, macros, routing (0 violations, opens or shorts), levels and
goals pass; the slack item failed in that run only on its five pending
rows for setup and hold, which are removed.
Flat timing misses hold at FF by 5.69 ps on tile
outputs into the collection registers (own check, listed in
`signoff/pending`).

## Targets and results

Figures from the latest runs: the tile of `c5842f0` (RTL `2aa9cc1`, tile
unchanged since `1399c7f`) and its full sign-off run with `--record`
(`runs/tile_outline.rst`; the run on the GDS rebuilt in the current build
folder gave the same figures), and the top of RTL `8305ca6` on the flow of
`b569e31`, built against that tile, with its sign-off run of every check
but DRC and its own checks (`runs/top_repair_route.rst`). Rows whose item
that run did not reach give the top of `runs/top_port_unshare.rst` (flow
`ec277ea`, the same layout before the repair ECO) or the earlier top of
`runs/top_ring_fence.rst` (flow `e3b01a4`), as named. Tile figures and the
earlier top's are also in `runs/signoff.csv`. Figures that rest on the
typical-only SRAM model (power, IR drop, SRAM paths) are estimates.

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941 ps | tile +16.0 ps; top +1.2 ps at sign-off in every mode (`drain_valid` to `drain.ready_q`), +10.38 ps in flat timing | runs/tile_outline.rst, runs/top_repair_route.rst |
| Hold at SS and FF | 0 ps | tile +7.6 ps; top +9.4 ps at SS, +4.4 ps at TT and +4.2 ps at FF at sign-off in every mode; flat timing -5.69 ps at FF (TNS -158.1 ps, tile outputs into `collect.bank_data`) | runs/tile_outline.rst, runs/top_repair_route.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 11 for every tile | bench run `drain`, table below |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,235 routed | runs/tile_outline.rst |
| Top's own cells (planned size) | 32,000 at synthesis | 34,347 at synthesis without buffers and ties in sign-off's count (its size check passes, bound 48,000), 79,062 routed | runs/top_repair_route.rst |
| SLVT share | 28% | tile 0.0%; top 5.7% | runs/tile_outline.rst, runs/top_repair_route.rst |
| Tile outline, twice as tall as wide, 60% | 60%, die at most 9,500 um2 | 67.5 x 135.0 um, 9,112.5 um2, cells 59.8% of the die after routing | runs/tile_outline.rst |
| Channels between tiles | 10 um | 8.10 um | runs/top_ring_fence.rst |
| Static IR drop | 1% tile, 2% top | tile 0.14%; top VDD 1.33%, VSS 1.22% (estimates) | runs/tile_outline.rst, runs/top_repair_route.rst |
| Sign-off, every level | SIGNOFF PASS | tile SIGNOFF PASS; top not passed: slew open (pending row), setup and hold met, LVS clean, DRC not run on this top | runs/tile_outline.rst, runs/top_repair_route.rst |

Drain latency for every tile, from the accepting edge to the beat on
`m_res_data` with the result FIFO empty (`scripts/drain_table.sh` on the
RTL and testbench of `8305ca6`). A beat that waits behind
beats in the FIFO takes one cycle more for each, up to 21 cycles with the
FIFO full (*Siljan-CAE integration notes*, Drain port):

| Tile | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Cycles | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 |

Worst slack of the register file's ports in the final tile of `c5842f0`
(`scripts/regfile_slack.tcl` on its final database and parasitics,
functional mode, setup at SS, hold at the worse of SS and FF):

| Port | Setup (ps) | Setup endpoint | Hold (ps) | Hold endpoint |
|---|---|---|---|---|
| read 0 | 191.6 | funnel/funnel_data[57]_reg/D | 62.5 (FF) | softmax/result_byte[3].data[3]_reg/D |
| read 1 | 231.3 | funnel/funnel_data[4]_reg/D | 80.6 (FF) | funnel/funnel_data[104]_reg/D |
| read 2 | 16.0 | lane[11].mac_lane/operand_b[6]_reg/D | 115.9 (FF) | lane[7].mac_lane/operand_b[4]_reg/D |
| write 0 | 339.4 | regfile/entry[2].data[113]_reg/D | 51.5 (FF) | regfile/entry[4].data[3]_reg/D |
| write 1 | 354.6 | regfile/entry[2].data[40]_reg/D | 68.0 (FF) | regfile/entry[6].data[11]_reg/D |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the reference model and its cases, the RTL of both levels
(frozen at `000fcd2`, each later change named with its report in
`runs/`), the self-checking testbench (ten runs, all passing, the `resets`
run with an operation in flight at a core reset and the `axi` run with a
response waiting at an AXI4-Lite reset), the reset skew runs
(`make bench-skew`, eight patterns, all passing), the four-state check
(`make xcheck`), coverage and the mutant bars (tile 29 of 30 and 20 of 20;
top 28 of 30 and 17 of 20 on the RTL and testbench of `8305ca6`;
survivors in `runs/mutants.rst`), the tile as a whole (SIGNOFF PASS at 60%
utilization), the hand-off views with their read-back (`make views`), and
CI (`bash .ci/run`, nine steps), which passes in a fresh clone with an
empty HOME at `95c46ac`, whose flow is this one's. The top's setup and hold at sign-off are met in
every mode and corner since the repair ECO and the second trim
(`runs/top_repair_route.rst`). On that top the scan shift simulation
passes through all 36 chains, the SLVT share is 5.7%, and flat timing
meets setup at SS (+10.38 ps) and hold at SS (+9.40 ps) with a core skew
of 52.8 ps at SS and 80.9 ps at FF across the tile boundary. The drain
table (11 cycles for every tile) is from the same RTL and testbench
(`runs/top_port_unshare.rst`).

Open, each listed in `signoff/pending`:

- the top's slew: 51 pins at SS, 35 at TT and 30 at FF (worst
  `hold23701/A`, the input of a hold buffer, at 0.491 ns against
  0.32 ns); capacitance passes. The misses are long single-load nets of
  wire and hold buffers laid on M3 beside the tile row, whose drivers
  have no faster flavour left;
- flat timing: hold -5.69 ps at FF in every mode (TNS -158.1 ps), worst
  `tiles[8]` `collect_data[20]` into `collect.bank_data[1044]`, a tile
  output straight into a top register, which sign-off reads at +4.2 ps or
  more with the tile's FF view; setup, hold at SS and the core skew are
  met;
- no scan lockup latches: chains that cross clock branches are repaired
  for hold by buffers only.

The repair ECO (`TOP_REPAIR=1`, on by default since `b569e31`) lays
every data wire of the top again, since routing only the changed nets
stopped with DRT-1231 on untouched register pins at the start of the
router's third iteration; its router moves clock arrivals by up to
22 ps at FF, which the second trim (`5_7_trim`) mends by swaps. The
top finished from the first trim alone (`TOP_REPAIR=0`, the layout of
`runs/top_port_unshare.rst`) is kept as an option of the same make file.

## Release 1.0

No release has been made. Release 1.0 needs `make signoff` from an empty
build folder with `signoff run --release` at both levels, and the top is
not signed off (see above).

## Using the repository

You need the installed tools: `signoff` (the project's sign-off), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick for the
pictures, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
Make `build` a link to a folder with room for several gigabytes.

| Command | Does |
|---|---|
| `make cases` | writes the testbench cases from the reference model |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make bench-skew` | the RFLOAD across a core reset whose reset stages assert at different times (eight patterns of assertion delays on the bench's reset flop model) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make tile` | the tile from RTL to GDS and its views |
| `make tile-abstract` then `make top TOP_TILE_VIEWS_DIR=build/cae_tile/abstract` | the top against the globally routed tile's abstract, while the tile is routed in detail; its finish stage needs the tile's final GDS |
| `make top` | the top from RTL to GDS: a first routing pass bounded at iteration 0 (`TOP_ROUTE1_END_ITER`), the repair ECO, the ECO's move of setup-critical port loads ahead of their hold buffers, a second pass with no bound (`TOP_ROUTE2_END_ITER` empty), the trim (setup, clock pin slew, net slew and hold repaired by flavour swaps, which keep every wire) and the finish stage (`top-route`, `top-eco`, `top-reroute`, `top-trim`, `top-finish`); about 2 h 20 min from scan insertion |
| `make top TOP_ECO_PASS=0` | one routing pass, finished from `5_route`, with no repair after the tree |
| `make top TOP_REPAIR=1` | adds the final repair ECO on the routed top (`top-repair`) between the trim and the finish stage: new cells legalized alone, only the changed nets routed; its detailed routing peaks at 28 GB and has not yet run to the end on a top (`runs/top_bypass_gates.rst`) |
| `make probe-congestion-top` | a short global routing of the clocked top, to judge placement changes |
| `make views` | the hand-off views of both levels into `build/handoff/`, each read back first (`VIEWS_GIVEN=1` takes the final databases as they are) |
| `make signoff` | both levels to GDS, their views, `signoff run` and the own checks |
| `make checks-tile`, `make checks-top` | the project's own checks: scan shift, SLVT share, register file port slack, flat timing with the core skew across the tile boundary, drain table |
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
