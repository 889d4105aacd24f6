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
The RTL passes its testbench, coverage and mutant checks at both levels.

The top's first full pass (RTL `000fcd2`, flow `004de8d`) is routed with
detailed routing stopped after its first iteration, which left 35,968 router
violations, and it was taken to GDS by the finish stage in a build folder of
its own. On that GDS the function checks, gate simulation, structure,
crossings, placement, grid, macros, antennas, corners and parasitics pass,
equivalence fails only on the 32 tile scan inputs, setup misses by 660 ps at
SS and hold by 169 ps at FF, 1,892 pins exceed the slew limit, the result
port's registers are 134 ps from the ports' mean clock arrival, the routing
check was stopped after three of its windows (about 5,350 violations each),
and power, IR drop, DRC and LVS were not run (`runs/top_signoff.rst`). The ECO (slew, capacitance and hold on extracted
parasitics) and a second routing pass run from `2026f32`: global routing
again ends with no overflow, and detailed routing without a bound had 45,963
violations after its first iteration (62 minutes) and was stopped in its
second, so the flow has not yet produced the top's final GDS. The current
RTL (`a8ce244`) adds a result register at the east edge, writes every result
beat and registers the command push (`runs/top_retimed.rst`). Its first
routing pass (router stopped after iteration 0, 34,757 violations) gives
-780 ps and a TNS of -145.8 ns with extracted parasitics, against -660 ps
and -658.1 ns for `000fcd2`. After its ECO, global routing again ends with
no overflow (-696 ps, TNS -127.4 ns, hold -13.0 ps). Its second detailed
routing, GDS and sign-off run have not run, so every sign-off figure of the
top is of RTL `000fcd2`.
Each figure below names its record in `runs/`, which gives the commit of the
RTL and flow that made it.

![Routed top](runs/cae_top_routed.png)

## Targets and results

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 941 ps | tile: +23.9 ps at sign-off (flow 587f3c1); top (RTL 000fcd2): -357 ps placed, -360 ps after the tree (84c0f99), -660 ps extracted after the first routing iteration (004de8d), -777 ps with global routing parasitics after the ECO (2026f32); RTL 56d4010: -354 ps placed, -417 ps after the tree (e968919); RTL a8ce244: -612 ps placed, -653 ps after the tree and -721 ps (TNS -117.3 ns against -411.6 ns on 000fcd2) with global routing parasitics (7e2b858); first routed top at sign-off: -660 ps (runs/top_signoff.rst) | runs/tile_place_route.rst, runs/top_route.rst, runs/top_retimed.rst |
| Hold at SS and FF | 0 ps | tile: +7.6 ps at sign-off; top: -16.4 ps after the tree and 9,943 hold buffers, placement estimate, -165.7 ps extracted before the ECO's repair (004de8d), +10.0 ps on the ECO's own view after 5,294 hold buffers and -16.1 ps with global routing parasitics after the ECO (2026f32); first routed top at sign-off, no ECO: -169.3 ps at FF | runs/tile_place_route.rst, runs/top_route.rst |
| 256 x 256 projection over a chunk | 4,096 cycles | 4,096 | bench run `workload` |
| First drain beat at the east port | 12 cycles | 10 for every tile (RTL a8ce244; 9 at 000fcd2) | bench run `drain` |
| Same drain latency for every tile | 0 | 0 | bench run `drain` |
| Tile cells (planned size) | 56,000 | 37,985 at synthesis, 39,116 routed | runs/tile_place_route.rst |
| Top's own cells (planned size) | 32,000 at synthesis | 31,830 at synthesis (size check passes); 55,047 placed, 66,901 after the tree (84c0f99), 73,648 after the ECO (2026f32) | runs/top_route.rst |
| SLVT share | 28% | tile: 0.0%; top: 5.7% in the first routed top (004de8d, `scripts/vt_share.tcl`) | runs/tile_place_route.rst, runs/top_place.rst |
| Tile outline, twice as tall as wide, 60% | 60% | 72.9 x 145.8 um, 53.9% routed | runs/tile_place_route.rst |
| Channels between tiles | 10 um | 8.32 um | runs/top_place.rst |
| Static IR drop | 1% tile, 2% top | tile: 0.14%; top: not run | runs/tile_place_route.rst |
| Sign-off, every level | SIGNOFF PASS | tile: SIGNOFF PASS; top: first routed GDS (35,968 router violations): timing fails (setup -660 ps, hold -169 ps), routing check stopped, power, IR drop, DRC and LVS not run | runs/tile_place_route.rst, runs/top_signoff.rst |

Drain latency measured by the testbench on the RTL of `a8ce244`, from the
accepting edge to the beat on `m_res_data` (`scripts/drain_table.sh`):

| Tile | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Cycles | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 |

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
lines and 99.8% of branches on the RTL of `a8ce244`, tile 100% and 100%) and the mutant bars (top 27 of
30 and 18 of 20, tile 29 of 30 and 19 of 20; the survivors and why each is
taken to be invisible at the ports are in `runs/mutants.rst`). The tile as a whole: its full sign-off
run passes every check (gate simulation, equivalence, structure, crossings,
placement, grid, routing, power 16.1 mW on the workload, IR drop 0.14%, DRC,
LVS, setup and hold in every mode and corner), with its figures recorded in
`runs/signoff.csv`. CI (`bash .ci/run`, eight steps) passes in a fresh clone
with an empty HOME at `7653168` in about 17 minutes. The project's scan
shift, SLVT share (5.7% at the top, 0.0% in the tile) and drain table
scripts pass on the first routed top and the current RTL.

Open, each listed in `signoff/pending`:

- the top's detailed routing: global routing ends with no overflow on the
  64.8 um spine (84c0f99, and again after the ECO in 2026f32), but the
  router's first iteration takes about an hour and leaves 36,000 to 46,000
  violations, three quarters of them in the spine logic, and its second
  iteration runs at about 90 minutes. The second pass (ECO, then the whole
  top routed again without a bound on the router) was stopped in that
  second iteration, so `make top` has not yet produced the final GDS;
- the top's sign-off: on the first routed top, finished to GDS from the
  first pass, the routing, timing, power, IR drop, DRC and LVS checks have
  not finished (`runs/top_signoff.rst`). Each group took 5 to 55 minutes,
  and the DRC check had reached 23 GB of memory when it was stopped;
- the top's setup: with extracted parasitics the first routed top misses by
  660 ps (TNS -658.1 ns, 004de8d), and after the ECO the routing estimate
  gives -777 ps (2026f32). The RTL of `a8ce244` answers the worst hops: a
  result register at the east edge (drain latency ten cycles of the twelve
  allowed), every result beat written so that the FIFO's clock gates do not
  wait for `m_res_ready`, and the command push registered beside the queue.
  On `56d4010` the TNS after the tree fell from -136.4 to -37.9 ns; on
  `a8ce244` it is -65.7 ns, because the placement moved the sequencer's
  decision of the activation buffer's pop, made at the centre for a buffer
  600 um away, to -653 ps. With global routing parasitics the TNS is
  -117.3 ns against -411.6 ns on `000fcd2`. Still open are the weight FIFO's and the activation buffer's read index loops
  (-357 and -235 ps after the tree), whose read multiplexers sit at the
  centre beside the root while the indexes sit at the west end, and, with
  global routing parasitics, the core reset's distribution from the centre
  to the east units (-485 ps) and the sequencer's read address to the ring
  and chunk wrappers (-410 ps). Fencing the multiplexers at
  the west end made the FIFO's head the worst path (-963 ps) and was taken
  back;
- the top's clock: about 900 ps of insertion on the own trunk, with some
  50 ps of derate between neighbouring branches that hold repair pays for in
  buffers (9,943 at the tree and 5,294 more in the ECO on `000fcd2`, 8,880
  at the tree on `56d4010`);
- the core skew across the tile boundary: flat timing of the first routed
  top with the tile's netlist and parasitics in all 16 places gives 117 ps
  at SS and 129 ps at FF between T8 and T9, against 100 ps, in every mode
  (`runs/top_signoff.rst`),
  and the result port's registers are 134 ps from the ports' mean clock
  arrival against 47 ps. The scan shift simulation passes on that netlist
  (36 chains, 72 checks).

## RTL freeze

RTL freeze is declared with the RTL of commit `000fcd2`, which every routed
run above used (the tile's RTL is unchanged since `1399c7f`). From here on an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Coverage runs in CI at both levels. Since freeze the top's RTL
has changed three times, each for paths of the routed top: the result
register at the east edge and the tile scan inputs gated in the RTL
(`5084b3f`), the command push registered beside the queue (`56d4010`) and
every result beat written into the FIFO (`a8ce244`), with their reasons in
`runs/top_retimed.rst`. Measured at freeze:

| Level | Die | Cell area | Utilization |
|---|---|---|---|
| Tile | 72.9 x 145.8 um (10,629 um2) | 5,433 um2 routed | 53.9% of its 10,161 um2 core |
| Top | 1,509.2 x 197.9 um (298,684 um2) at freeze; 1,509.2 x 217.6 um (328,431 um2) since the spine was raised to 64.8 um (2b6a1f2) | own cells 8,639 um2 placed at freeze, 12,133 um2 placed on the taller spine; 16 tiles 170,061 um2; 8 SRAMs 11,236 um2 | own cells 2.9% of the 294,188 um2 core at freeze, 3.7% of the 323,891 um2 core now |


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
