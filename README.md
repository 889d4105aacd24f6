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

The top of the current RTL (`d3a377c`) has a final GDS from `make top` at
`9a0e0a5`, routed once with the router bounded at iteration 3 and no repair
after the tree (`runs/top_single_pass.rst`). Its sign-off run fails: setup
-440.1 ps at SS (TNS -93.2 ns), hold -194.3 ps at FF, 3,312 pins over the
slew limit, the router's 95 violations (13 shorts at LVS), and a static
drop of 3.46% on VDD and 14.5% on VSS. Equivalence, the RTL match, gate
simulation, structure, crossings, placement, macros, grid, power
(349.1 mW), corners, parasitics, constraints and exceptions pass. The DRC
deck had not ended when this was written.
Each figure below names its record in `runs/`, which gives the commit of the
RTL and flow that made it.

![Final top of d3a377c, routed once](runs/cae_top_routed.png)

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +23.9 ps at sign-off (flow 587f3c1, rebuilt at 1dad18f and 9a0e0a5); top, RTL d3a377c at sign-off (flow 9a0e0a5, one routing pass, no repair after the tree): -440.1 ps (783 endpoints, TNS -93.2 ns); -300.3 ps after the tree, -620.9 ps with global routing parasitics, 294 ps of it clock skew from the trunk | runs/tile_place_route.rst, runs/top_single_pass.rst |
| Hold at SS and FF | 0 ps | tile: +7.6 ps at sign-off; top, RTL d3a377c at sign-off (flow 9a0e0a5): -86.2 ps at SS, -194.3 ps at FF (2,282 endpoints), +6.4 ps after the tree | runs/tile_place_route.rst, runs/top_single_pass.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 10 for every tile (RTL a8ce244; 9 at 000fcd2) | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,116 routed | runs/tile_place_route.rst |
| Top's own cells (planned size) | 32,000 at synthesis | RTL d3a377c: 32,174 at synthesis, 51,792 placed, 62,829 after the tree and at sign-off | runs/top_single_pass.rst |
| SLVT share | 28% | tile: 0.0%; top: 5.7% in the first routed top (004de8d, `scripts/vt_share.tcl`) | runs/tile_place_route.rst, runs/top_place.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.9% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.32 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | tile: 0.14%; top of d3a377c: VDD 3.46%, VSS 14.5% | runs/tile_place_route.rst, runs/top_single_pass.rst |
| Sign-off, every level | SIGNOFF PASS | tile: SIGNOFF PASS (rebuilt at 9a0e0a5); top of d3a377c: fails on slack, electrical, clocks, IR drop, routing and LVS, DRC not ended | runs/tile_place_route.rst, runs/top_single_pass.rst |

Drain latency measured by the testbench on the RTL of `a8ce244`, from the
accepting edge to the beat on `m_res_data` (`scripts/drain_table.sh`):

| Tile | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Cycles | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 |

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
lines and 99.8% of branches on the RTL of `a8ce244`, tile 100% and 100%) and the mutant bars (top 27 of
30 and 18 of 20, tile 29 of 30 and 19 of 20; the survivors and why each is
taken to be invisible at the ports are in `runs/mutants.rst`). The tile as a whole: its full sign-off
run passes every check (gate simulation, equivalence, structure, crossings,
placement, grid, routing, power 16.1 mW on the workload, IR drop 0.14%, DRC,
LVS, setup and hold in every mode and corner), with its figures recorded in
`runs/signoff.csv`. CI (`bash .ci/run`, eight steps) passes in a fresh clone
with an empty HOME at `f7e0b0e`, as before at `1dad18f` and `b8d8c7e`. On the
final top of `d3a377c` the project's scan shift simulation passes through
all 36 chains, the SLVT share is 5.0% (0.0% in the tile), and the drain
table gives 10 cycles for every tile.

Open, each listed in `signoff/pending`:

- the top's timing and slew: the flow's single routing pass (from
  `9a0e0a5`) has no repair after the tree, so slew, hold and setup are
  left as routed. The ECO pass (`TOP_ECO_PASS=1`) repairs them but needs
  about 1.5 hours more than a session that starts from an empty build
  folder can give it;
- the top's clock: global routing takes parts of the trunk down to M2 and
  M3 although clock nets are given M4 to M7, so the trunk's branches
  arrive up to 294 ps apart on the worst path and the AXI4-Lite to core
  transfers miss hold by up to 194 ps (`runs/top_single_pass.rst`). The
  port registers stand up to 83 ps from the ports' mean clock arrival
  against 47 ps;
- the top's layout: the router's 95 violations at iteration 3 (13 shorts,
  some to VDD and VSS), the VSS drop of 14.5% in the west half, not yet
  explained, and the DRC deck, which had not ended;
- the spine stages for the worst hops (half banks, request and return
  stages, weight push stage, `ef6036a` to `bc2ab75`) pass the bench and
  the function checks but missed by -1,964 ps at global routing, because
  global placement put the entry clock gates of the result FIFO and the
  command queue 400 to 600 um from their registers. They stay in the
  history, not in the main line's RTL;
- the core skew across the tile boundary and flat timing of both levels
  (`scripts/flat_timing.tcl`): on the final top of `d3a377c` with the
  tile in all 16 places, 167.2 ps at SS and 149.6 ps at FF against 100 ps,
  setup -440.1 ps and hold -194.3 ps (`runs/top_single_pass.rst`).

## RTL freeze

RTL freeze is declared with the RTL of commit `000fcd2`, which every routed
run of the tile and the first routed top used (the tile's RTL is unchanged
since `1399c7f`). From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Coverage runs in CI at both levels. Since freeze the top's RTL
has changed seven times, each for paths of the routed top: the result
register at the east edge and the tile scan inputs gated in the RTL
(`5084b3f`), the command push registered beside the queue (`56d4010`) and
every result beat written into the FIFO (`a8ce244`), with their reasons in
`runs/top_retimed.rst`; then the write-back's collect request registered at
the east end (`81d6339`), a branch level in the core reset's distribution
(`451a2ca`), a one-hot write pointer in the result FIFO (`c9be83d`) and the
weight FIFO's and activation buffer's resets from the centre branch
(`788b5e9`), each for a path of the routed top named in
`runs/top_hops.rst`. Measured at freeze:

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
| `make tile-abstract` then `make top TOP_TILE_VIEWS_DIR=build/cae_tile/abstract` | the top against the globally routed tile's abstract, while the tile is routed in detail; its finish stage needs the tile's final GDS |
| `make top` | the top from RTL to GDS with one routing pass, the router bounded at iteration 3 (`top-route`, `top-finish`) |
| `make top TOP_ECO_PASS=1` | the same with the repair ECO between two routing passes (`top-route`, `top-eco`, `top-reroute`, `top-finish`), about 1.5 hours more |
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
