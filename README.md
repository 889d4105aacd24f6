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

The top of the RTL at `2003859` (spine stages of `b76fc45`) has a final
GDS from `make top` with the ECO and trim stages of `6fbe29d`
(`runs/top_spine_route.rst`). Its trim stage left 1,538 nets without a
wire (fixed in `aa9a101`), so the finish stage's extraction and the sign-off
run on it (slack, electrical and clocks: setup -667.1 ps) timed a layout
with those wires missing and are no figures of the routed top. On the
second routing pass's extraction, after the trim's swaps, the flow reads
setup -807.7 ps at SS (TNS -32.2 ns) and hold -83.1 ps, and the router
left 282 violations. Global routing resolved a congestion column
at the west edge of the sequencer's fence with long detours, which cost the
spine paths up to 900 ps of wire delay. The main line since `ce27d4d` holds
the fixes, none of them routed yet: the fence change for that column
(`58af8fa`), the power mesh on the feed rows (`56ef79e`,
`runs/top_ir_grid.rst`) and three RTL changes on the last long spine paths
(`runs/top_spine_paths.rst`).

The last full sign-off run of the top was on the top of `d3a377c` after the
ECO pass (`runs/top_eco_pass.rst`, `signoff run signoff/cae_top.toml
--record` on the flow of `69b844c`). It fails setup (-485.0 ps at SS), hold
(-46.7 ps at SS, -39.7 ps at FF), slew (1,358 pins), one clock pin's slew
(60.6 ps against 60 ps), routing (153 router violations, 23 shorts at LVS,
8 DRC markers beyond a stock block's) and the static drop (VDD 3.46%, VSS
13.2%). Equivalence, the RTL match, gate simulation, bench, coverage,
mutants, structure, crossings, placement, macros, grid, power, corners,
parasitics, constraints, exceptions and the port skew pass.
Each figure below names its record in `runs/`, which gives the commit of the
RTL and flow that made it.

![Top of 2003859, routed and trimmed](runs/cae_top_routed.png)

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +23.9 ps at sign-off (flow 587f3c1, rebuilt at 1dad18f and 9a0e0a5); top, RTL d3a377c at sign-off after the ECO pass (flow 72dda6f): -485.0 ps (832 endpoints, TNS -95.1 ns), worst a ring SRAM read register to the broadcast root; -440.1 ps routed once without the ECO (9a0e0a5); spine-stage top of 2003859 (flow 6fbe29d): -807.7 ps in the flow after the trim, on the second pass's extraction (its sign-off figure, -667.1 ps, read a layout with 1,538 nets unwired by the trim) | runs/tile_place_route.rst, runs/top_eco_pass.rst, runs/top_single_pass.rst, runs/top_spine_route.rst |
| Hold at SS and FF | 0 ps | tile: +7.6 ps at sign-off; top, RTL d3a377c at sign-off after the ECO pass (flow 72dda6f): -46.7 ps at SS (25 endpoints), -39.7 ps at FF (169 endpoints), against -194.3 ps at FF (2,282 endpoints) routed once; spine-stage top of 2003859: -83.1 ps in the flow after the trim (sign-off's -79.4 ps at SS and -73.4 ps at FF read a layout with 1,538 nets unwired) | runs/tile_place_route.rst, runs/top_eco_pass.rst, runs/top_spine_route.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 11 for every tile with the spine stages (b76fc45); 10 on a8ce244 to d3a377c, 9 at 000fcd2 | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,116 routed | runs/tile_place_route.rst |
| Top's own cells (planned size) | 32,000 at synthesis | RTL d3a377c: 32,174 at synthesis, 51,792 placed, 62,829 after the tree, 70,902 after the ECO and at sign-off | runs/top_single_pass.rst, runs/top_eco_pass.rst |
| SLVT share | 28% | tile: 0.0%; top: 5.7% in the first routed top (004de8d, `scripts/vt_share.tcl`), 4.8% in the flow's report after the ECO of d3a377c, 6.7% after the trim stage of the spine-stage top | runs/tile_place_route.rst, runs/top_place.rst, runs/top_spine_route.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.9% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.32 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | tile: 0.14%; top of d3a377c after the ECO pass: VDD 3.46%, VSS 13.2%; new mesh on the placed top, own PSM probe: VDD 1.83%, VSS 1.70% | runs/tile_place_route.rst, runs/top_eco_pass.rst, runs/top_ir_grid.rst |
| Sign-off, every level | SIGNOFF PASS | tile: SIGNOFF PASS (rebuilt at 9a0e0a5; full run again at 79ab5b2 on the spine-stage RTL, through which its bench runs); top of d3a377c after the ECO pass: fails on slack, electrical, clock slew (one pin), IR drop, routing, DRC and LVS | runs/tile_place_route.rst, runs/top_eco_pass.rst |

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
with an empty HOME at `73ed031` (the spine stages on the flow of
`69b844c`), as before at `f7e0b0e` and `1dad18f`. On the single-pass top of
`d3a377c` the project's scan shift simulation passes through all 36 chains,
the SLVT share is 5.0% (0.0% in the tile), and the drain table gives 10
cycles for every tile. The top's sign-off run after the ECO pass passes
every function, equivalence, crossing, placement, grid, power and
constraint check, and the port skew.

Open, each listed in `signoff/pending`:

- the top's setup and hold. The spine-stage top (`runs/top_spine_route.rst`)
  reads -807.7 ps and hold -83.1 ps in the flow after the trim, worst from the collection
  banks under T6 and T7 to the quarter merge, where the detours stand. The
  ECO now repairs setup (-640.1 to -457.2 ps on its own view) and the trim
  stage swaps flavours without touching a wire (811 swaps here, -485.0 to
  -303.7 ps on the top of `d3a377c`), but the second routing pass lost
  what the ECO gained;
- the top's slew (1,358 pins on the top of `d3a377c`; slew repair may no
  longer use BUFx2 or BUFx3) and one SRAM read register's clock slew;
- the top's layout: the router's violations (282 on the spine-stage top, 238
  of them in the congestion column at x = 500 to 600 um) and the static
  drop. `scripts/ir_probe.tcl` puts 97% of the VDD drop in the M9 and M8
  sheets; the new mesh reads 12.8 mV on VDD and 11.9 mV on VSS on the
  placed top with 5 mW SRAMs, against 14 mV, and has not been routed;
- the clock trunk: parts of it are routed on M2 and M3, with a clock latency
  of about 1.1 ns at SS. The ECO balances the branches on the extracted
  parasitics;
- the core skew across the tile boundary and flat timing of both levels
  (`scripts/flat_timing.tcl`), last run on the single-pass top of
  `d3a377c` (167.2 ps at SS against 100 ps). Flat timing, the scan shift
  simulation and the SLVT script were not run on the tops since then.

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
