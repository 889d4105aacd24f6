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
latency recorded before the RTL of `a8ce244`, 9 cycles against 10). Its full
sign-off run at `eb01c11`, with the top RTL of `2aa9cc1` that its
configuration reads, gives **SIGNOFF PASS** again. The RTL passes its testbench, coverage and
mutant checks at both levels.

The top of the RTL at `2aa9cc1` (spine stages, feed fence of `58af8fa`,
M8/M9 mesh of `56ef79e`) was built by `make top` from synthesis to GDS in
2 hours 14 minutes on the flow of `aa9a101` (`runs/top_fence_route.rst`)
and has had the full sign-off run (`signoff run signoff/cae_top.toml
--record`, its figures in `runs/signoff.csv`). It is **not signed off**: it
fails setup by 52.4 ps at three endpoints (the broadcast root to the half
registers), hold by 48.2 ps at SS and 32.8 ps at FF (447 endpoints at FF),
slew at 498 pins, four register clock pins' slew at TT (84.0 ps against
60 ps), routing (109 router violations, 20 shorts at LVS) and DRC (8
markers beyond a stock block's), most of the layout misses in one cluster
of the ring read multiplexer at x = 1,057 um. Static drop passes (VDD
1.70%, VSS 1.34%), as do equivalence, the RTL match, gate simulation,
bench, coverage, mutants, structure, crossings, placement, macros, grid,
power, corners, parasitics, constraints, exceptions, capacitance and the
port skew. The project's scan shift simulation passes through all 36
chains, the SLVT share is 6.8%, the drain table gives 11 cycles for every
tile, and flat timing gives a core skew of 56.0 ps at SS and 70.2 ps at FF
across the tile boundary, within 100 ps. That run's `levels` check failed
on the tile's sign-off report, which predated the top RTL changes that the
tile's configuration reads; the tile's run repeated at `eb01c11` gives
SIGNOFF PASS.

The top before it, of the RTL at `2003859`, routed through a congestion
column with detours and reads -807.7 ps in the flow
(`runs/top_spine_route.rst`); its trim stage had left 1,538 nets without a
wire (fixed in `aa9a101`), so its final report and its sign-off figures
are no figures of a routed top.
Each figure below names its record in `runs/`, which gives the commit of the
RTL and flow that made it.

![Top of 2aa9cc1, routed and trimmed](runs/cae_top_routed.png)

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +23.9 ps at sign-off (flow 587f3c1, rebuilt at 1dad18f and 9a0e0a5); top of 2aa9cc1 (flow aa9a101) at sign-off: -52.4 ps (3 endpoints, TNS -82.3 ps), worst the broadcast root to the half registers; earlier tops: -485.0 ps (d3a377c after the ECO pass), -807.7 ps in the flow (2003859, detours) | runs/tile_place_route.rst, runs/top_fence_route.rst, runs/top_eco_pass.rst, runs/top_spine_route.rst |
| Hold at SS and FF | 0 ps | tile: +7.6 ps at sign-off; top of 2aa9cc1 at sign-off: -48.2 ps at SS (13 endpoints), -32.8 ps at FF (447 endpoints, TNS -6.7 ns); d3a377c after the ECO pass: -46.7 ps at SS, -39.7 ps at FF | runs/tile_place_route.rst, runs/top_fence_route.rst, runs/top_eco_pass.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 11 for every tile with the spine stages (b76fc45); 10 on a8ce244 to d3a377c, 9 at 000fcd2 | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,116 routed | runs/tile_place_route.rst |
| Top's own cells (planned size) | 32,000 at synthesis | RTL 2aa9cc1: 35,999 at synthesis in sign-off's count (its size check passes), 55,329 placed, 67,694 after the tree, 70,775 after the ECO and at sign-off; RTL d3a377c: 32,174 at synthesis | runs/top_fence_route.rst, runs/top_single_pass.rst |
| SLVT share | 28% | tile: 0.0%; top of 2aa9cc1: 6.8% (`scripts/vt_share.tcl` on the final database) | runs/tile_place_route.rst, runs/top_fence_route.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.9% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.32 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | tile: 0.14%; top of 2aa9cc1 at sign-off: VDD 1.70% (11.9 mV), VSS 1.34% (9.4 mV); d3a377c on the old grid: VDD 3.46%, VSS 13.2% | runs/tile_place_route.rst, runs/top_fence_route.rst, runs/top_eco_pass.rst |
| Sign-off, every level | SIGNOFF PASS | tile: SIGNOFF PASS (rebuilt at 9a0e0a5; full run again at eb01c11 on the top RTL of 2aa9cc1); top of 2aa9cc1: SIGNOFF FAIL on slack, electrical, clock slew (4 pins), routing, LVS (20 shorts), DRC (8 markers), levels (stale tile report) and the stale IR pending row | runs/tile_place_route.rst, runs/top_fence_route.rst |

Drain latency measured by the testbench (`scripts/drain_table.sh` at `22b4d5b`; CI's bench run `drain` of
`signoff run --only lock,design,bench` at `73ed031` gives the same), from the
accepting edge to the beat on `m_res_data`; on the RTL of `a8ce244` to
`d3a377c` every tile gave 10 cycles:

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
the self-checking testbench (ten runs, all passing), coverage (top 99.8% of
lines and 99.8% of branches on the RTL of `a8ce244`, tile 100% and 100%) and the mutant bars (top 27 of
30 and 18 of 20, tile 29 of 30 and 19 of 20; the survivors and why each is
taken to be invisible at the ports are in `runs/mutants.rst`). The tile as a whole: its full sign-off
run passes every check (gate simulation, equivalence, structure, crossings,
placement, grid, routing, power 16.1 mW on the workload, IR drop 0.14%, DRC,
LVS, setup and hold in every mode and corner), with its figures recorded in
`runs/signoff.csv`. CI (`bash .ci/run`, eight steps) passes in a fresh clone
with an empty HOME at `ce27d4d`, as before at `73ed031`, `f7e0b0e` and
`1dad18f`. On the top of `2aa9cc1` the project's scan shift simulation
passes through all 36 chains, the SLVT share is 6.8% (0.0% in the tile),
the drain table gives 11 cycles for every tile, and the core skew across
the tile boundary is within 100 ps. Its full sign-off run passes every
function, equivalence, crossing, placement, grid, power, IR drop,
capacitance and constraint check, and the port skew.

Open, each listed in `signoff/pending`:

- the top's setup: -52.4 ps at three endpoints from the broadcast root to
  the half registers, which the ECO's setup repair met on its own view
  (-28.5 ps) and the second routing pass lost again (-193.8 ps before the
  trim's 305 flavour swaps);
- the top's hold: -48.2 ps at SS and -32.8 ps at FF (447 endpoints), which
  moves when the second routing pass lays every wire again. The hold ECO
  stage (`flow/top/hold.tcl`, `TOP_HOLD=1`, off by default) repairs it on
  the final parasitics and routes only its buffers' nets; it has not yet
  finished a run (`runs/top_fence_route.rst`);
- the top's slew (498 pins at SS, worst 0.65 ns on long-wire buffers) and
  four register clock pins' slew at TT (84.0 ps against 60 ps);
- the top's layout: the router's 109 violations, 20 shorts at LVS and 8 DRC
  markers beyond a stock block's, 71 of the violations in one cluster of
  the ring read multiplexer's AND gates at x = 1,057 um;
- flat timing of both levels (`scripts/flat_timing.tcl`) shows the same
  setup and hold misses as the top; its core skew across the tile boundary
  (56.0 ps at SS, 70.2 ps at FF) is within the limit.

## RTL freeze

RTL freeze is declared with the RTL of commit `000fcd2`, which every routed
run of the tile and the first routed top used (the tile's RTL is unchanged
since `1399c7f`). From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Coverage runs in CI at both levels. Since freeze the top's RTL
has changed eleven times, each for paths of the routed or clocked top: the
result register at the east edge and the tile scan inputs gated in the RTL
(`5084b3f`), the command push registered beside the queue (`56d4010`) and
every result beat written into the FIFO (`a8ce244`), with their reasons in
`runs/top_retimed.rst`; then the write-back's collect request registered at
the east end (`81d6339`), a branch level in the core reset's distribution
(`451a2ca`), a one-hot write pointer in the result FIFO (`c9be83d`) and the
weight FIFO's and activation buffer's resets from the centre branch
(`788b5e9`), each for a path of the routed top named in
`runs/top_hops.rst`; and the spine stages on the five longest hops
(`b76fc45`, drain latency 11 cycles), for the hops that the top after the
ECO pass still misses by up to 485 ps (`runs/top_eco_pass.rst`,
`runs/top_spine_stages.rst`); and the write-back's idle notice registered
beside the sequencer (`4ee6d52`), a broadcast reset stage for each half of
the spine (`b66927b`) and the drain port's bookkeeping taken from its
request register (`2aa9cc1`), for the worst paths of that top after the
tree (`runs/top_spine_paths.rst`). Measured at freeze:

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
| `make top` | the top from RTL to GDS: a first routing pass bounded at iteration 0 (`TOP_ROUTE1_END_ITER`), the repair ECO, a second pass bounded at iteration 3 (`TOP_ROUTE2_END_ITER`), the trim by flavour swaps and the finish stage (`top-route`, `top-eco`, `top-reroute`, `top-trim`, `top-finish`); about 2 h 15 min |
| `make top TOP_ECO_PASS=0` | one routing pass, finished from `5_route`, with no repair after the tree |
| `make top TOP_HOLD=1` | adds the hold ECO (`top-hold`) between the trim and the finish stage; not yet run to the end |
| `make probe-congestion-top` | a short global routing of the clocked top, to judge placement changes |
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
