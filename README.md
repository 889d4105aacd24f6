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
its die area goal met. The latest top (RTL `8305ca6`, with a test-mode
bypass gate in each reset stage and stream counters that count a beat one
cycle after its handshake, on that tile and the flow of `ec277ea`,
`runs/top_port_unshare.rst`) routes with no router violation. In a
sign-off run of every check but DRC it passes function (bench, coverage,
mutants, gate simulation, equivalence, crossings), routing, LVS, IR drop,
placement, grid, power, clock skew and clock pin slew, and constraints,
and misses setup by 4.2 ps at SS on one endpoint in functional and
capture mode (`drain_tile[3]` to `drain.ready_q`), hold by 11.1 ps at FF
on 35 endpoints in every mode,
and slew at 93 pins at SS, 61 at TT and 57 at FF (worst 0.549 ns
against 0.32 ns). Register clock pin slew now passes (43.7 ps at TT).
These stand in `signoff/pending`, each row keyed to the sign-off item
that fails. Routing (0 violations, opens or shorts) and goals pass, and
the levels item passes against the tile's own sign-off run on the tile
GDS rebuilt in this build folder (SIGNOFF PASS, `runs/top_repair_route.rst`).
The repair ECO (`TOP_REPAIR=1`) now routes to the end, and with the
second trim that follows it (`b569e31`) the finished top reads setup
+6.6 ps and hold -0.3 ps in the flow's view, with 51 slew pins at SS;
no sign-off run has judged that top yet, so the figures below are still
those of the trimmed top (`runs/top_repair_route.rst`).

## Targets and results

Figures from the latest runs: the tile of `c5842f0` (RTL `2aa9cc1`, tile
unchanged since `1399c7f`) and its full sign-off run with `--record`
(`runs/tile_outline.rst`), and the top of RTL `8305ca6` on the flow of
`ec277ea`, built against that tile, with its sign-off run of every check
but DRC and its own checks (`runs/top_port_unshare.rst`). Rows whose
item that run did not reach give the earlier top of
`runs/top_ring_fence.rst` (flow `e3b01a4`). Tile figures and the earlier
top's are also in `runs/signoff.csv`. Figures that rest on the
typical-only SRAM model (power, IR drop, SRAM paths) are estimates.

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941 ps | tile +16.0 ps; top -4.2 ps at sign-off in functional and capture mode (1 endpoint, `drain_tile[3]` to `drain.ready_q`), +5.15 ps in flat timing | runs/tile_outline.rst, runs/top_port_unshare.rst |
| Hold at SS and FF | 0 ps | tile +7.6 ps; top met at SS (+8.2 ps) and TT, -11.1 ps at FF in every mode (35 endpoints, TNS -120.5 ps, worst the scan hop `collect.bank_data[1098]` to `collect.bank_data[1093]`) | runs/tile_outline.rst, runs/top_port_unshare.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 11 for every tile | bench run `drain`, table below |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,235 routed | runs/tile_outline.rst |
| Top's own cells (planned size) | 32,000 at synthesis | 34,347 at synthesis without buffers and ties in sign-off's count (its size check passes, bound 48,000), 78,848 routed | runs/top_port_unshare.rst |
| SLVT share | 28% | tile 0.0%; top 5.6% | runs/tile_outline.rst, runs/top_port_unshare.rst |
| Tile outline, twice as tall as wide, 60% | 60%, die at most 9,500 um2 | 67.5 x 135.0 um, 9,112.5 um2, cells 59.8% of the die after routing | runs/tile_outline.rst |
| Channels between tiles | 10 um | 8.10 um | runs/top_ring_fence.rst |
| Static IR drop | 1% tile, 2% top | tile 0.14%; top VDD 1.26%, VSS 1.17% (estimates) | runs/tile_outline.rst, runs/top_port_unshare.rst |
| Sign-off, every level | SIGNOFF PASS | tile SIGNOFF PASS; top not passed: setup, hold at FF and slew open (pending rows), router violations 0 and LVS clean, DRC not run on this top | runs/tile_outline.rst, runs/top_port_unshare.rst |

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
empty HOME at `ec277ea`. On the top of `runs/top_port_unshare.rst` the
scan shift simulation passes through all 36 chains, the SLVT share is
5.6%, the drain table gives 11 cycles for every tile, every test-mode
reset bypass path meets setup, and flat timing meets setup at SS
(+5.15 ps) with a core skew of 52.3 ps at SS and 79.2 ps at FF across the
tile boundary.

Open, each listed in `signoff/pending`:

- the top's setup: -4.2 ps at SS in functional and capture mode on one
  endpoint, `drain_tile[3]` to `drain.ready_q`. The ECO moved that load
  ahead of the port's hold buffers onto the port's input buffer, a `BUFx2`
  at the east edge that now drives 29.6 fF across about 140 um, and every
  cell of the path is already SLVT. Sizing that buffer up, or taking out
  the three hold buffers ahead of it (117 ps of hold slack left at FF),
  needs an ECO on the routed top;
- the top's hold at FF: -11.1 ps on 35 endpoints in every mode (TNS
  -120.5 ps), worst the scan hop `collect.bank_data[1098]` to
  `collect.bank_data[1093]` between two clock branches; hold at SS and TT
  is met. The trim has no cell left to slow on these paths;
- the top's slew: 93 pins at SS, 61 at TT and 57 at FF (worst `wire23020/A`,
  the input of a wire buffer that the ECO added, at 0.549 ns against
  0.32 ns); capacitance and fanout pass. The trim has no faster driver
  for 93 of them;
- the repair ECO that adds delay cells and buffers on the routed top
  (`TOP_REPAIR=1`, `flow/top/repair.tcl`, off by default) routes to the
  end when it lays every data wire again (`TOP_REPAIR_WIRES=data`, 72
  minutes, 0 router violations): routing the changed nets alone stopped
  with DRT-1231 on untouched register pins at the start of the router's
  third iteration. On the top of `runs/top_repair_route.rst` it added 214
  cells and halved the slew misses (52 pins at SS in the flow's view), but
  the router laid the `axi_clk` root net again 22 ps faster at FF, so hold
  from the AXI4-Lite registers into the command queue missed by 18.9 ps,
  and a broadcast hop missed setup by 8.8 ps; no sign-off run was made on
  it, and the top stays the trimmed one;
- flat timing: hold -11.15 ps at FF (TNS -222.2 ps in functional mode,
  worst the same scan hop as at sign-off); setup and the core skew are met;
- no scan lockup latches: chains that cross clock branches are repaired
  for hold by buffers only.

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
