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
full sign-off run gives **SIGNOFF PASS** (flow of `587f3c1`, RTL `1399c7f`),
and the tile rebuilt from an empty build folder at `1dad18f` gives the same
figures (setup +23.9 ps, hold +7.6 ps) and **SIGNOFF PASS** with the record
of `aaac6c4` (the run before it failed only the record check, on the drain
latency recorded before the RTL of `a8ce244`, 9 cycles against 10). The RTL passes its testbench, coverage and
mutant checks at both levels.

The top of the current RTL (`d3a377c`) is routed in its first pass and
repaired by the ECO, but has no final GDS yet (`runs/top_final_pass.rst`):
global routing ends with no overflow at -485.4 ps (TNS -53.7 ns), the first
detailed routing pass (router stopped after iteration 0) leaves 23,910
violations and times at -377.0 ps (TNS -83.7 ns, hold -98.9 ps) with
extracted parasitics, and the ECO brings its own view to -298.3 ps (TNS
-57.2 ns) and hold +10.0 ps with 2,065 repair and 5,207 hold buffers. The
second routing pass, bounded at iteration 3 from `cd39e27`, the finish
stage and the sign-off run of this top have not run to an end. The only
sign-off figures of the top are of the first routed top (RTL `000fcd2`,
`runs/top_signoff.rst`).

The RTL of `13670c3` answers the five worst paths of that top with
register stages half-way along the spine and a multiplexer in place of the
result port's clock gate. It passes the testbench and has been
synthesized (35,949 cells), but it has not been placed or routed, and the
flow's fences do not yet hold its new stages half-way (see the open items).
Each figure below names its record in `runs/`, which gives the commit of the
RTL and flow that made it.

![Top of d3a377c after its first routing pass and ECO](runs/cae_top_routed.png)

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +23.9 ps at sign-off (flow 587f3c1, and again rebuilt at 1dad18f); top, RTL d3a377c (flow cd39e27): -279.5 ps placed and after the tree, -485.4 ps with global routing parasitics, -377.0 ps (TNS -83.7 ns) extracted after the first routing pass, -298.3 ps on the ECO's own view; earlier RTL in the records; first routed top at sign-off (RTL 000fcd2): -660 ps | runs/tile_place_route.rst, runs/top_final_pass.rst, runs/top_signoff.rst |
| Hold at SS and FF | 0 ps | tile: +7.6 ps at sign-off; top, RTL d3a377c: +6.4 ps after the tree, -61.1 ps with global routing parasitics, -98.9 ps extracted after the first routing pass, +10.0 ps on the ECO's own view after 5,207 hold buffers; first routed top at sign-off (RTL 000fcd2, no ECO): -169.3 ps at FF | runs/tile_place_route.rst, runs/top_final_pass.rst, runs/top_signoff.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 11 for every tile (RTL 3013827 on; 10 from a8ce244, 9 at 000fcd2) | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,116 routed | runs/tile_place_route.rst |
| Top's own cells (planned size) | 32,000 at synthesis | RTL 13670c3: 35,949 at synthesis, 12% over the plan and within the limit file's 1.5 times; RTL d3a377c: 32,172 at synthesis (32,198 with the current tools), 51,794 placed, 62,812 after the tree, 70,084 after the ECO | runs/top_final_pass.rst |
| SLVT share | 28% | tile: 0.0%; top: 5.7% in the first routed top (004de8d, `scripts/vt_share.tcl`) | runs/tile_place_route.rst, runs/top_place.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.9% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.32 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | tile: 0.14%; top: not run | runs/tile_place_route.rst |
| Sign-off, every level | SIGNOFF PASS | tile: SIGNOFF PASS; top of d3a377c: no final GDS, sign-off not run; first routed top (RTL 000fcd2, 35,968 router violations): timing fails (setup -660 ps, hold -169 ps), routing check stopped, power, IR drop, DRC and LVS not run | runs/tile_place_route.rst, runs/top_final_pass.rst, runs/top_signoff.rst |

Drain latency measured by the testbench on the RTL of `13670c3`, from the
accepting edge to the beat on `m_res_data` (`scripts/drain_table.sh`):

| Tile | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Cycles | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 |

Worst slack of the register file's ports in the final tile rebuilt at
`1dad18f` (`scripts/regfile_slack.tcl` on its final database and
parasitics, setup at SS, hold at FF; the same figures as the routed tile of
the flow of `d21394f`):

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
lines and 99.8% of branches on the RTL of `13670c3`, tile 100% and 100%) and the mutant bars (top 27 of
30 and 17 of 20 on the RTL of `13670c3`, tile 29 of 30 and 19 of 20; the survivors and why each is
taken to be invisible at the ports are in `runs/mutants.rst`). The tile as a whole: its full sign-off
run passes every check (gate simulation, equivalence, structure, crossings,
placement, grid, routing, power 16.1 mW on the workload, IR drop 0.14%, DRC,
LVS, setup and hold in every mode and corner), with its figures recorded in
`runs/signoff.csv`. CI (`bash .ci/run`, eight steps) passes in a fresh clone
with an empty HOME at `1dad18f` and again at `b8d8c7e`, each in about 22 minutes. The project's scan
shift, SLVT share (5.7% at the top, 0.0% in the tile) and drain table
scripts pass on the first routed top and the current RTL.

Open, each listed in `signoff/pending`:

- the top's final GDS: `make top` runs two routing passes with the ECO
  between them. On `d3a377c` the first pass and the ECO have run; the
  second pass (global routing of the repaired top, then the router bounded
  at iteration 3, about two and a half hours on the retimed top) and the
  finish stage have not. Without the bound the second pass never ended on
  the retimed top (3,620 violations at iteration 8 after five hours,
  `runs/top_retimed.rst`);
- the top's sign-off: no `signoff run` on a GDS of the current RTL. On the
  first routed top (`000fcd2`) the routing, power, IR drop, DRC and LVS
  checks did not finish (`runs/top_signoff.rst`);
- the top's setup: -377.0 ps extracted after the first routing pass of
  `d3a377c` and -298.3 ps on the ECO's view. The worst paths at global
  routing are hops from a register at the centre to one at an end: the
  sequencer's read address to the key SRAM wrappers (-485 ps), a value
  SRAM's read register to the broadcast root (-304 ps), the weight input's
  valid to the weight FIFO's clock gates (-257 ps) and `m_res_ready` to
  the result FIFO's clock gate (-243 ps), each over about 700 um of spine
  (`runs/top_hops.rst`). The RTL from `ef6036a` to `13670c3` answers them
  and the broadcast root's hop to the far quarter banks (-377.0 ps), and
  has not been through the flow. Its new stages stand half-way only if
  global placement fences them, which the flow does not do yet: the half
  banks (`broadcast.half_*`, bits of half 0 under the channel between T3
  and T4, bits of half 1 between T11 and T12), `west_request` and
  `chunk_return` half-way between the west end and the centre,
  `east_request` and `ring_return` half-way between the centre and the
  east end, and `weight_hop` half-way between the west end and the weight
  FIFO's fence;
- the top's clock and the core skew across the tile boundary: on the first
  routed top, flat timing with the tile's netlist and parasitics in all 16
  places gives 117 ps at SS and 129 ps at FF between T8 and T9, against
  100 ps, and the result port's registers are 134 ps from the ports' mean
  clock arrival against 47 ps (`runs/top_signoff.rst`).

## RTL freeze

RTL freeze is declared with the RTL of commit `000fcd2`, which every routed
run of the tile and the first routed top used (the tile's RTL is unchanged
since `1399c7f`). From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Coverage runs in CI at both levels. Since freeze the top's RTL
has changed thirteen times, each for paths of the routed top: the result
register at the east edge and the tile scan inputs gated in the RTL
(`5084b3f`), the command push registered beside the queue (`56d4010`) and
every result beat written into the FIFO (`a8ce244`), with their reasons in
`runs/top_retimed.rst`; then the write-back's collect request registered at
the east end (`81d6339`), a branch level in the core reset's distribution
(`451a2ca`), a one-hot write pointer in the result FIFO (`c9be83d`) and the
weight FIFO's and activation buffer's resets from the centre branch
(`788b5e9`), each for a path of the routed top named in
`runs/top_hops.rst`; then the result port's output register held by a
multiplexer instead of a clock gate (`ef6036a`), request stages and
return stages for the SRAMs in each half of the spine (`f24b339`,
`a4c2d6c`, kept apart from equal registers in synthesis by `13670c3`),
half banks in the broadcast network (`3013827`, drain latency 11 cycles)
and a push stage for the weight beats (`7b5c877`), each for a path named
in the record of the first routing pass and ECO of `d3a377c`. Measured at
freeze:

| Level | Die | Cell area | Utilization |
|---|---|---|---|
| Tile | 72.9 x 145.8 um (10,629 um2) | 5,433 um2 routed | 53.9% of its 10,161 um2 core |
| Top | 1,509.2 x 197.9 um (298,684 um2) at freeze; 1,509.2 x 217.6 um (328,431 um2) since the spine was raised to 64.8 um (2b6a1f2) | own cells 8,639 um2 placed at freeze; on d3a377c 11,960.7 um2 after the tree and 12,499.5 um2 after the ECO; 16 tiles 170,061 um2; 8 SRAMs 11,236 um2 | own cells 2.9% of the 294,188 um2 core at freeze, 3.9% of the 323,891 um2 core after the ECO of d3a377c |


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
| `make tile-abstract` then `make top-cts TOP_TILE_VIEWS_DIR=build/cae_tile/abstract` | the top up to its tree against the globally routed tile's abstract, while the tile is routed in detail |
| `make top` | the top from RTL to GDS: two routing passes with the ECO between them (`top-route`, `top-eco`, `top-reroute`, `top-finish`) |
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
