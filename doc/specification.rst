Siljan-CAE specification
========================

Siljan-CAE is a Conformer convolution-attention engine. It computes the
matrix work of one streaming Conformer layer on chunks of 16 frames: the
projections, the attention with relative positions and the causal depthwise
convolution. The layer has width 256, four heads of 64, 32 frames of left
context and a depthwise kernel of 15. Normalization, nonlinearities and
residual additions belong to the normalization unit east of the engine, which
takes every result from the result stream and returns what the next step needs
on the activation stream.

The engine is one hard macro on ASAP7 with a core clock of 941 ps
(1.0625 GHz). It is built at two levels:

* ``cae_tile``, hardened once and placed sixteen times. Tile *t* owns frame *t*
  of the chunk, or channel *t* of a 16-channel group in a channel-major
  projection.
* ``cae_top``, which holds the sixteen tiles, the stream interfaces, the
  sequencer, the AXI4-Lite registers, the broadcast and collection networks
  and eight ``fakeram_256x128`` SRAMs.

The ports, registers, commands and stream formats are given in the interface
document (*Siljan-CAE interface*). This document gives the data flow, the
numerics, the tile's micro-operations and the physical plan.

Data flow
---------

Every cycle the top broadcasts one 128-bit vector (``bc_data``) and one
micro-operation (``bc_op``) to all sixteen tiles, and scatters one byte
(``sc_data``) to each tile. Each tile holds sixteen lanes. Lane *l* of tile *t*
multiplies an 8-bit signed A operand by a 9-bit signed B operand and adds the
product into its 32-bit accumulator. At the end of a group of cycles the
accumulators are copied into snapshot registers, and the requantizer turns the
snapshot into a vector of sixteen INT8 values. That vector goes into the
tile's register file or into its output buffer. From the output buffer it is
collected, either to the result stream (a drain) or back into a ring SRAM (a
write-back).

.. list-table:: Work mapping
   :header-rows: 1

   * - Operation
     - A operand, lane *l*
     - B operand, tile *t*
     - Lane (*t*, *l*) accumulates
     - Cycles
   * - Projection, frame-major (Q, V, output, feed-forward)
     - ``bc_data`` byte *l*: W[i][16g+l], a weight beat
     - ``sc_data``: X[t][i], byte *t* of chunk word *i*
     - Y[t][16g+l]
     - max(*N*, 48) per group held for drains, max(*N*, 24) per group
       written back; 4,096 for 256 x 256
   * - Projection, channel-major (K)
     - ``bc_data`` byte *l*: X[l][i], chunk word *i*
     - ``sc_data``: W[i][16g+t], byte *t* of a weight beat
     - K[l][16g+t], a key-ring word
     - max(*N*, 24) per group
   * - Position scores
     - ``bc_data`` byte *l*: P[16b+l][d], a weight beat
     - Q[t][d] from the register file plus bias v[d] on ``sc_data``
     - R[t][16b+l]
     - 64 per block of 16 positions
   * - Content scores
     - ``bc_data`` byte *l*: K[16jb+l][64h+d], a key-ring word
     - Q[t][d] from the register file plus bias u[d] on ``sc_data``
     - S[t][16jb+l]
     - 64 per block of 16 keys
   * - Weighted sum
     - ``bc_data`` byte *l*: V[j][64h+16db+l], a value-ring word
     - p[t][j] from the register file, zero-extended
     - O[t][64h+16db+l]
     - 16 per valid key block
   * - Depthwise convolution
     - chain register byte *l*: x[t-k][16g+l]
     - ``bc_data`` byte *l*: w[k][16g+l], a weight beat
     - y[t][16g+l]
     - 48 per group (31 of them 16 fill and 15 taps)

A group that is held in the output buffers for drains comes at most every 48
cycles, even with a drain offered every cycle, because its ``snap`` waits for
the last drain of the previous group, and the group is complete 33 cycles
after that drain. Sixteen such groups therefore take 768 cycles. A group that
is written back (PROJK, and PROJ with ``dest`` 2) takes max(*N*, 24) cycles.
The run record *Interface timing of held and written-back groups* gives the
measured periods.

The B operand is 9 bits wide because a UINT8 probability and the sum of a
query byte and a bias byte do not fit in INT8.

Numerics
--------

All values are integers, and the reference model (``model/cae_model.py``)
is the definition wherever this text is unclear.

Products and accumulation
    A is INT8, B is a signed 9-bit value. The product is exact and the
    accumulator is a 32-bit two's-complement register that wraps. No test
    case comes near the wrap: 256 products of at most 2^16 in magnitude, or
    48 of at most 255 x 128, fit with margin.

Requantization
    ``y = sat8(rne(acc * scale, shift))``. ``scale`` is an unsigned 16-bit
    value, ``shift`` is 0 to 47, and ``acc * scale`` is exact (48 bits).
    ``rne(v, s)`` divides by 2^s and rounds to the nearest integer, ties to
    the even one. ``sat8`` clamps to -128 .. 127.

Combined scores
    ``c = sat8(y + f)``, where ``y`` is the requantized content score and
    ``f`` the aligned position score byte from the funnel register.

Exponent
    ``E(d) = F[d mod 16] >> (d div 16)`` for ``d`` in 0 .. 255, with the
    table ``F[k] = round(2^15 * 2^(-k/16))``:

    32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196, 23170, 22188,
    21247, 20347, 19484, 18658, 17867, 17109.

    A score unit is therefore 1/16 of a factor of two.

Online softmax
    Each tile keeps a running maximum ``m`` (INT8), a running sum ``s``
    (unsigned, 21 bits) and an empty flag. Clearing sets the flag. Sixteen
    equal scores add 2^19 to the sum, so at most three CONTENT commands may
    accumulate between clears.
    Accumulating a vector ``x[0..15]`` with block maximum ``bm`` gives, when
    empty, ``m' = bm`` and ``s' = sum E(m' - x[l])``; otherwise
    ``m' = max(m, bm)`` and
    ``s' = ((s * E(m' - m)) >> 15) + sum E(m' - x[l])``.

Probabilities
    Finishing computes ``R = floor(255 * 2^23 / s)``, at most 16 bits since
    ``s`` is at least 32768. Each score ``x`` then becomes
    ``p = min(255, (E(m - x) * R + 2^22) >> 23)``, an unsigned byte.

Relative positions
    Keys are numbered ``j = 0 .. 47`` in the order oldest chunk slot first,
    so the current chunk's frames are keys 32 to 47 and query frame *t* is
    key ``32 + t``. The position index of query *t* and key *j* is
    ``r = 47 + t - j`` (0 .. 62), that is the distance ``(32 + t) - j`` plus 15.
    Position embeddings ``P[r][d]`` come in four blocks of 16 positions
    (``r = 63`` is computed and never used).

For key block *jb* (keys ``16jb .. 16jb+15``) the positions needed by query
*t* lie in position blocks ``lo = 2 - jb`` and ``hi = 3 - jb``. With the two
position vectors of tile *t* placed side by side as a 32-byte window
(``lo`` in bytes 0 to 15, ``hi`` in bytes 16 to 31), key ``16jb + l`` needs
window byte ``t + 15 - l``. The funnel makes exactly this selection, with the
offset taken from ``tile_id``.

Tile
----

Micro-operation
~~~~~~~~~~~~~~~

``bc_op`` is 60 bits wide. A cycle with ``bc_valid`` low is a no-operation
whatever ``bc_op`` holds. The fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``mac``
     - every lane multiplies A by B and accumulates
   * - 1
     - ``clr``
     - with ``mac``, the accumulator takes the product alone
   * - 2
     - ``asel``
     - A operand: 0 ``bc_data`` byte *l*, 1 chain register byte *l*
   * - 4:3
     - ``bsel``
     - B operand: 0 ``sc_data`` signed; 1 register file byte (read port 2)
       plus ``sc_data``, both signed; 2 register file byte (read port 2)
       zero-extended; 3 ``bc_data`` byte *l* signed
   * - 7:5
     - ``ra0``
     - read port 0 entry (funnel low half, probability source)
   * - 10:8
     - ``ra1``
     - read port 1 entry (funnel high half)
   * - 13:11
     - ``ra2``
     - read port 2 entry (B operand)
   * - 17:14
     - ``rb2``
     - read port 2 byte (B operand)
   * - 18
     - ``snap``
     - after this operation's product is accumulated, copy the accumulators
       to the snapshot, swap the scale banks and start the requantizer;
       ``imm[5:0]`` is the shift
   * - 19
     - ``rqrf``
     - requantizer destination: 0 output buffer, 1 register file entry
       ``wa0``
   * - 20
     - ``rqscore``
     - add the funnel register to the requantized vector (saturating) and
       accumulate the result into the softmax
   * - 21
     - ``rqtile``
     - every lane uses scale entry ``tile_id`` instead of entry *l*
   * - 24:22
     - ``wa0``
     - write port 0 entry (requantizer and probability results)
   * - 25
     - ``we1``
     - write ``bc_data`` into entry ``wa1`` through write port 1
   * - 28:26
     - ``wa1``
     - write port 1 entry
   * - 29
     - ``sw``
     - write ``imm`` into the filling scale bank at its pointer, and advance
       the pointer (ignored when ``snap`` is set)
   * - 45:30
     - ``imm``
     - scale value, or the shift with ``snap``
   * - 46
     - ``chs``
     - the chain register loads ``chain_in_data`` and ``chain_in_valid``
   * - 47
     - ``fun``
     - the funnel register loads the window of entries ``ra0`` (low) and
       ``ra1`` (high) at offset ``(tile_id + foff) mod 16``
   * - 51:48
     - ``foff``
     - funnel offset added to ``tile_id``
   * - 53:52
     - ``sm``
     - softmax: 0 none, 1 clear, 2 finish (reciprocal), 3 probabilities of
       entry ``ra0`` into entry ``wa0``
   * - 54
     - ``col``
     - the tile addressed by ``ctile`` copies its output buffer to
       ``col_data``
   * - 58:55
     - ``ctile``
     - collected tile
   * - 59
     - reserved
     - zero

Timing
~~~~~~

Cycle E0 is the cycle in which an operation is held in the tile's input
registers, together with the ``bc_data`` and ``sc_data`` of the same beat.
Register file read selects are decoded from the ``bc_op`` pins and registered
one-hot at the input stage, so a read in E0 is an AND-OR of eight entries.

.. list-table::
   :header-rows: 1

   * - Event
     - Takes effect at the end of
   * - Lane operand registers load A and B
     - E0
   * - Product register loads
     - E1
   * - Accumulator, and with ``snap`` the snapshot, loads
     - E2
   * - Write port 1, chain register, funnel register, scale write
     - E0
   * - ``col_data`` and ``col_valid`` of the addressed tile load
     - E0
   * - Requantizer result written to the register file or the output buffer
     - E0 + 24 of the ``snap`` operation
   * - Softmax accumulation of a combined score vector complete
     - E0 + 48 of the ``snap`` operation
   * - Reciprocal ready after ``sm`` = 2
     - E0 + 24
   * - Probability vector written after ``sm`` = 3
     - E0 + 20

A read in E0 sees every write that took effect at the end of an earlier
cycle. ``col_data`` of a tile that is not addressed is zero, so that the
collection network can merge by OR. ``col_valid`` is high for exactly the
cycle after a ``col`` addressed to the tile.

The sequencer keeps these rules, and the tile does not check them: the
snapshot is not taken again within 24 cycles, no probability operation is
issued within 24 cycles of a finish or 20 of another probability operation,
and write port 0 is never due to take two results at the end of one cycle.

Register file
~~~~~~~~~~~~~

The register file holds eight entries of 128 bits. Read ports 0 and 1 feed
the low and high halves of the funnel register, and read port 0 also gives
the scores for a probability operation. Read port 2 selects one byte of its
entry for the B operand of every lane. Write port 0 takes the requantizer and
probability results, with its entry select registered a cycle ahead of the
write, and write port 1 takes ``bc_data``. When both write ports address one
entry in the same cycle, write port 1 wins.

The operand must reach the lane input one cycle after its read address,
because the multiplier takes it in that cycle, so every read port completes
its AND-OR within E0 and fans out to its registers in the same cycle. The
worst slack of each port in the final tile of ``c5842f0``
(67.5 x 135.0 um) is given below. It comes from
``openroad -no_init -exit scripts/regfile_slack.tcl`` on that tile's final
database and extracted parasitics in functional mode, with setup at SS and
hold at the worse of SS and FF, which was FF for every port.

.. list-table::
   :header-rows: 1

   * - Port
     - Paths to
     - Setup slack (ps)
     - Setup endpoint
     - Hold slack (ps)
     - Hold endpoint
   * - read 0
     - funnel and softmax registers
     - 191.6
     - ``funnel/funnel_data[57]_reg/D``
     - 62.5
     - ``softmax/result_byte[3].data[3]_reg/D``
   * - read 1
     - funnel registers
     - 231.3
     - ``funnel/funnel_data[4]_reg/D``
     - 80.6
     - ``funnel/funnel_data[104]_reg/D``
   * - read 2
     - lane B operand registers
     - 16.0
     - ``lane[11].mac_lane/operand_b[6]_reg/D``
     - 115.9
     - ``lane[7].mac_lane/operand_b[4]_reg/D``
   * - write 0
     - entries, from the requantizer and probability results
     - 339.4
     - ``regfile/entry[2].data[113]_reg/D``
     - 51.5
     - ``regfile/entry[4].data[3]_reg/D``
   * - write 1
     - entries, from the broadcast data register
     - 354.6
     - ``regfile/entry[2].data[40]_reg/D``
     - 68.0
     - ``regfile/entry[6].data[11]_reg/D``

Read port 2, whose byte reaches all sixteen lanes, has the least margin.
Its 16.0 ps is also the tile's worst setup slack in the sign-off run of the
same tile.

Chain
~~~~~

The chain register is the only register between ``chain_in`` and
``chain_out``, so a row moves one tile per cycle, and it moves only on
operations with ``chs`` set. All tiles receive the same ``bc_op``, so they
shift or hold together. A row that arrives with ``chain_in_valid`` low is read
as zero by the lanes. For a group of the depthwise convolution, the top feeds
T0 the rows x[15], x[14], ..., x[0] (16 fill operations), after which tile *t*
holds x[t]. Tap *k* is a ``mac`` with ``asel`` = 1, ``bsel`` = 3 and
``bc_data`` = w[k]; taps 0 to 13 also shift in the history row x[-1-k], so
that tap *k* + 1 sees x[t-k-1].

Scale register
~~~~~~~~~~~~~~

The scale register holds two banks of sixteen 16-bit entries. Operations with
``sw`` fill one bank, entry by entry from 0. A ``snap`` makes the filled bank
the requantizer's bank, points the other bank's pointer at entry 0 and starts
filling that one. The requantizer reads its bank for the 24 cycles after the
snapshot, while the next group's scales fill the other bank.

Reset
~~~~~

``rst`` is synchronous and active high, and reaches every tile with the
operations through the broadcast network. It clears the operation registers,
``col_valid``, ``col_data``, ``chain_out_valid``, the scale pointers and bank
select, the
requantizer and probability sequencers, and sets the softmax empty flag. The
register file, accumulators, snapshot, scale entries and chain data are not
reset, because no result depends on their contents before they are written.

Top
---

Sequencer
~~~~~~~~~

The host writes commands through the AXI4-Lite registers into a four-entry
command queue. The sequencer takes one command at a time and runs it as a
loop of micro-operations, with the SRAM reads, stream beats and collections
that go with them. The commands, their encoding and the stream data they take
are listed in the interface document.

An operation is issued only when every beat it needs is held: its weight beat
in the weight FIFO, and its scale or bias beat in the activation buffer. An
SRAM read is issued together with its operation and is delayed to meet it at
the broadcast root. When a beat is missing the sequencer issues nothing that
cycle (``bc_valid`` low), so the lanes, the chain and every counter hold.

The sequencer keeps:

* the ring slot (0 to 2) and the number of valid ring frames (0, 16, 32
  or 48). Key block *jb* of a head lives in slot ``(slot + jb + 1) mod 3``
  and is valid when ``48 - 16*jb`` is at most the valid count;
* the number of valid history frames (0 or 14). History row x[-m] is valid
  when *m* is at most that count. An invalid row is sent on the chain with
  ``chain_in_valid`` low and reads as zero;
* the output-buffer state: whether a result group is held in the output
  buffers, and which tiles have been drained since.

A command that would write the output buffers waits before its ``snap`` until
every tile of the previous result group has been drained, or has been written
back. Between two commands the sequencer waits 48 cycles after the last
operation of a command that has a ``snap`` or ``sm`` operation, so that every
result and the softmax state are complete before the next command reads
them.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Count
     - Contents
     - Word at address *a*
   * - Key ring
     - 3
     - one chunk slot each
     - 16 keys of channel *a*
   * - Value ring
     - 3
     - one chunk slot each
     - 16 channels (group ``a div 16``) of frame ``a mod 16``
   * - Convolution history
     - 1
     - the last 14 frames of the convolution input
     - 16 channels (group ``a div 16``) of frame x[-1 - (a mod 16)];
       addresses with ``a mod 16`` of 14 or 15 are unused
   * - Input chunk
     - 1
     - 16 frames x 256 channels
     - transposed load: 16 frames of channel *a*; frame-major load:
       16 channels (group ``a div 16``) of frame ``a mod 16``

Each SRAM is 256 words of 128 bits with one port and sits behind a wrapper
module with registered address, data and enables and a read register beside
the macro. The kit's simulation model of ``fakeram_256x128`` ORs each write
into the old word, so simulation uses the project's own model of the same
ports, which overwrites (``models/fakeram_256x128.v``).

The sequencer's SRAM requests reach the wrappers through a request stage in
each half of the spine, about half-way between the centre and the end that
holds the SRAM: the west request stage carries the chunk reads, the chain rows
and the history copies, and the east request stage carries the ring reads.
The write-back's ring writes start at the east end and do not pass it. The
read data returns to the broadcast root through a return stage in the same
place, one for the chunk SRAM and one for the rings.

Networks
~~~~~~~~

The broadcast network has a root register at the spine centre, two half
banks (each under the channel between the two quarters that it feeds), four
quarter banks (each under the middle of four tiles) and the tile input
registers. ``bc_data``, ``bc_op``, ``bc_valid``, ``sc_data`` and the tile reset
take the same four stages to every tile.

The collection network has a register bank under each tile's pins, an OR
merge per quarter, an OR merge at the spine centre and the east end. Only the
addressed tile drives a non-zero ``col_data``. The network ends either in the
result FIFO (a drain) or in the write port of a ring SRAM (a write-back).

Drain latency is counted from the edge that samples ``drain_valid`` high with
``drain_ready`` high to the edge after which the first beat is valid on
``m_res_data``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - drain request register at the east edge
   * - 2
     - broadcast root at the spine centre
   * - 3
     - half bank
   * - 4
     - quarter bank
   * - 5
     - tile input register
   * - 6
     - tile ``col_data`` register, from the output buffer
   * - 7
     - collection register under the tile
   * - 8
     - quarter merge
   * - 9
     - centre merge
   * - 10
     - result register at the east edge, ahead of the result FIFO
   * - 11
     - ``m_res_data`` register at the east edge

Eleven cycles are used against the limit of 12, and every tile takes the same
number of stages. Two of the three spare cycles went to hops that the routed
top could not cover in one cycle: the result register takes the hop from the
centre merge to the east edge, and the half bank splits the hop from the root
to the far quarter banks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps
     - everything except the AXI4-Lite slave and registers
   * - ``axi_clk``
     - 1,882 ps
     - AXI4-Lite slave and registers

``axi_clk`` is ``clk`` divided by two outside the engine. It rises with every
second rising edge of ``clk``, so paths between the domains are ordinary
synchronous paths and are timed.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite domain. Each
is asserted asynchronously and released through a two-stage synchronizer of
``DFFASRHQNx1`` flops in its own domain. These flops are off the scan chains
and are bypassed from the port when ``test_mode`` is high. The bypass is a
gate of the synchronizer's own (``AOI21xp5``) on the port's net, passing the
second stage through a ``NOR2xp33`` while ``test_mode`` is low.

The core reset then passes two levels of distribution stages. Each stage is a
``DFFASRHQNx1`` cleared by ``rst_n`` and loaded from the level before it, with
a test-mode bypass gate of its own, so it asserts with the port like the
synchronizer and releases one ``clk`` edge after the level before it. The first level has
three branch stages, loaded from the synchronizer: one at the spine centre and
one in each half of the spine, about halfway between the centre and that end.
The second level has one stage beside each unit of the core domain, loaded
from the branch stage of its part of the spine. The broadcast network has one,
at its root. Every unit therefore leaves reset on the same edge, the
fourth ``clk`` edge after the release of ``rst_n`` and two edges after the
synchronizer. No release path crosses more than about a quarter of the die in
one cycle, and only a unit's own stage fans out to its flops.

The root registers its reset with each operation, the half and quarter banks
pass it on with the operation, and the quarter banks clear their valid bits
from it, not from a stage of their own. Whether an assertion drops an operation is then
decided by the root's flops for the whole row, and the tiles' ``rst`` rises
and falls three ``clk`` edges after the root's stage, in step with the
operations. Two stages in different halves of the spine may see an assertion
on different sides of an edge, so banks cleared by two stages could drop an
operation in one half of the row and pass it in the other.

The AXI4-Lite readies follow ``rst_n`` through their own two-stage
synchronizer on ``axi_clk``. As ``axi_clk`` rises with every second ``clk``
edge, that synchronizer releases at the third or the fourth ``clk`` edge after
the release, at most one edge before the core units, and its first access is
accepted at the next ``axi_clk`` edge, after the core units have left reset.
When the two first stages resolve a release that meets an edge differently,
the AXI4-Lite side may release two ``clk`` edges before the core units, and an
access may then be accepted at the last edge of the core reset. In every case
a command written in its first cycle reaches the command queue one
``axi_clk`` cycle and one ``clk`` cycle later, after the core units have left
reset.

All other flops use synchronous reset. Every ready output and ``m_res_valid``
is forced low while the reset of the logic behind it is asserted, as the
interface document states port by port.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``axi_clk`` 1,882 ps
   * - ``capture``
     - 1
     - 0
     - as in ``func``
   * - ``shift``
     - 1
     - 1
     - both at 5.0 ns

Every flop except the reset synchronizers is on a scan chain, and each chain
stays in one clock domain. Each tile has two chains and the top has four of its
own, so the top has 36 chains. Each lane has one integrated clock gate, whose
test enable is driven by ``scan_en``. Clock gates, synchronizers and SRAMs are
instantiated only inside their wrapper modules.

Physical plan
-------------

Sizes
~~~~~

The first synthesis corrected the planned sizes. The tile holds 37,978 cells
and 5,242 um2 of cells after scan, against 28,000 cells planned. Its sixteen
lanes take about 930 cells each, so twelve lanes would save about 3,700 cells
and still leave the tile 22% over the first estimate, while needing a byte
realigner on the broadcast path and a value ring interleaved by channel word.
``LANES`` is therefore 16, and the tile's planned size is 38,000 cells. The
top's own logic holds 34,347 cells after synthesis in sign-off's count,
buffers and ties aside, 12,626 of them flops, against the 32,000 planned and
within the size check's bound of 48,000.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Outline
   * - Tile
     - 38,000
     - 5,400 um2 after the tree and repair
     - 67.5 um x 135.0 um
   * - Top, own logic
     - 32,000 at synthesis
     - 5,600 um2 at synthesis, 8 x 1,404 um2 of SRAM
     - 1,420 um x 207 um
   * - Engine
     - about 665,000
     -
     - 0.29 mm2

Tile outline
~~~~~~~~~~~~

The die holds the routed cells at 60% utilization. The cells after scan
take 5,242 um2, and the clock tree and repair add about 4% (5,433 um2 in
the routed tile), so the die needs 5,242 um2 x 1.04 / 0.60 = 9,087 um2.
The width is the multiple of the 2.7 um M5 strap pitch whose die comes
nearest that area, so that the height, twice the width, is a multiple of
the 5.4 um M6 strap pitch and of the row height. The tile is 67.5 um by
135.0 um (9,112.5 um2, within the limit of 9,500 um2). With a 1.08 um
margin between the die edge and the rows, its core is 8,680 um2, 60.4%
used after scan. The chain ports sit on the west and east
edges on M4, level with each other, and every other port on the south edge on
M5. The tile routes on M1 to M6, with M1 and M2 rails and M5 and M6 straps,
and its supply pins are the M6 straps.

Top floorplan
~~~~~~~~~~~~~

The sixteen tiles stand in one row from T0 in the west to T15 in the east, all
in R0, 75.6 um apart with 8.1 um channels that carry wires only. Every
tile origin lies on a 0.432 um grid, a multiple of the site width and of the
0.048 um pitch of the M4 and M5 tracks, so that the tiles' pins fall on the
top's tracks. The spine, 64.8 um tall,
runs under the row. The plan's 45 um left about 2,000 horizontal tracks on
M2, M4 and M6 after the router's reserve, against 1,800 to 2,200 nets across
each cut between the quarter banks and the centre of the placed top, and
global routing could not clear its overflow; 64.8 um gives 44% more. The input chunk and history SRAMs face each other at the
west end, the three key and three value SRAM pairs at the east end, each pair
as MY and R0 with its pins toward a shared channel. The die is 1,420 um by
207 um, so the hop from either end of the spine to its centre is up to about
710 um. The stream input registers stand at the west end, while the weight
FIFO and the activation buffer stand in the spine beside the sequencer, which
reads and pops them in the same cycle, so only their push crosses the spine.
The weight push passes a register stage half-way along that hop. The SRAM
request and return stages of each half stand about half-way between the
centre and that end, and the two half banks of the broadcast network under
the channels between T3 and T4 and between T11 and T12.
The top routes signals on M1 to M7 and carries its power mesh on M7 to M9
over the tiles' M6 pins, with M5 straps over the SRAMs.

Top clock tree
~~~~~~~~~~~~~~

``clk`` enters on the north edge over the channel between T7 and T8. A buffer
below the pin drives the root of a binary trunk in the middle of the spine:
five levels of buffers, with repeaters on the two longest branches, end in 32
taps about 48 um apart, and every path from the root to a tap has the same
buffers and the same length of wire. The top's registers hang on the nearest
tap, each behind a local tree. A clock gate hangs on a trunk node earlier than
the taps, by the gate's own delay and the tree below it, and each tile's clock
pin has a buffer of its own on the trunk node that reaches it earlier than the
top's registers by the tile's insertion delay. Each SRAM shares the leaf net of
its wrapper's nearest register. The branches (taps, gated trees, tile buffers
and the ``axi_clk`` tree) are then brought to one arrival by delay buffers at
their roots, ``axi_clk`` included, because the paths between the two clocks
are timed.
