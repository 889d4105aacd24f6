Siljan-CAE interface
====================

This document gives what is seen at the ports and registers of ``cae_top``
and ``cae_tile``: every port, every register, every command and the order of
the stream data that each command takes. It is complete enough to verify the
engine from its ports. The numerics are given in *Siljan-CAE specification*,
section *Numerics*.

Ports of cae_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, ``clk`` divided by two, rising with every second
       rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``s_act_data``
     - in
     - 128
     - ``clk``
     - west
     - activation stream data
   * - ``s_act_valid``, ``s_act_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - activation stream handshake
   * - ``s_wgt_data``
     - in
     - 128
     - ``clk``
     - west
     - weight stream data
   * - ``s_wgt_valid``, ``s_wgt_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - weight stream handshake
   * - ``m_res_data``
     - out
     - 128
     - ``clk``
     - east
     - result stream data, byte *l* is lane *l*
   * - ``m_res_valid``, ``m_res_ready``
     - out, in
     - 1
     - ``clk``
     - east
     - result stream handshake
   * - ``drain_valid``, ``drain_ready``
     - in, out
     - 1
     - ``clk``
     - east
     - drain request handshake
   * - ``drain_tile``
     - in
     - 4
     - ``clk``
     - east
     - tile whose output buffer is returned
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - north
     - AXI4-Lite addresses (bits 1:0 ignored)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - mixed
     - 1
     - ``axi_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - north
     - ignored
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - ``axi_clk``
     - north
     - AXI4-Lite data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - north
     - byte strobes, honoured on every writable register
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - north
     - OKAY (0), or SLVERR (2) for a command pushed into a full queue
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - north
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``clk``, ``axi_clk``
     - north
     - scan chains; chains 0 to 31 run through the tiles (chain 2*t* + *k*
       is chain *k* of tile *t*), chains 32 to 34 are the top's ``clk``
       chains and chain 35 its ``axi_clk`` chain. Low in functional mode
       until scan is inserted.

Ports of cae_tile
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst``
     - in
     - 1
     - south
     - synchronous reset, active high
   * - ``tile_id``
     - in
     - 4
     - south
     - tile number, tied at the top
   * - ``bc_data``
     - in
     - 128
     - south
     - broadcast vector
   * - ``bc_op``
     - in
     - 60
     - south
     - micro-operation (specification, *Micro-operation*)
   * - ``bc_valid``
     - in
     - 1
     - south
     - ``bc_op`` is an operation
   * - ``sc_data``
     - in
     - 8
     - south
     - scattered byte
   * - ``chain_in_data``, ``chain_in_valid``
     - in
     - 128, 1
     - west
     - chain row from the western neighbour (T0: from the top)
   * - ``chain_out_data``, ``chain_out_valid``
     - out
     - 128, 1
     - east
     - chain register
   * - ``col_data``, ``col_valid``
     - out
     - 128, 1
     - south
     - collected output buffer; zero when the tile is not addressed
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - south
     - scan chains

Every input of the tile is registered at its edge, and every output comes
straight from a register.

Streams
-------

The activation, weight and result streams follow the usual valid/ready rule:
a beat moves at a rising edge of ``clk`` where both are high, the source
holds valid and data until then, and ready may change at any time. The
engine's ready outputs come from registers and are forced low during a core
reset.

The weight stream runs ahead of the commands: ``s_wgt_ready`` is high whenever
the seven-entry weight FIFO has room, so beats of later commands can be
accepted early. ``s_act_ready`` is high only while the running command is
still owed activation beats (the beats of a LOAD, the scale beats of PROJ,
PROJK and CONV, and the bias beats of POS and CONTENT) and the buffer behind
the port has room. Activation beats offered between commands wait.

Offer the two input streams independently. The engine holds at most two
activation beats and seven weight beats ahead of their use, so a source that
waits for one stream to move before it offers the other can stall the engine.
POS, for example, takes only two of its four bias beats before its first
weight beat.

Each command takes its beats in the fixed order given below. A stream may
stall at any point: the sequencer issues an operation only when its beats are
held, so a stall delays the results and never changes them.

Drain and results
-----------------

A drain request moves when ``drain_valid`` and ``drain_ready`` are both high
at a rising edge of ``clk``. It returns the output buffer of tile
``drain_tile`` as one beat on the result stream. Beats leave in the order of
their requests.

``drain_ready`` is high only when the output buffers hold a complete result
group (every tile's vector written), the result FIFO has room for every beat
already in flight plus this one, and the core is out of reset. It falls
once every tile of the group has been drained, and rises again when the next
group is complete. ``drain_valid`` may fall before it is accepted. Only
accepted requests return beats.

The drain request register loads at the edge that accepts the request, and
``m_res_data`` loads ten rising edges of ``clk`` later, when the result FIFO
is empty and ``m_res_ready`` is high. A request offered in cycle *n* therefore
gives its beat in cycle *n* + 11, which is the drain latency of eleven cycles.
It is the same for every tile.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Drain before any result exists
     - ``drain_ready`` is low, and the request waits
   * - Drains to one tile back to back
     - both are accepted and both return the same vector; the group counts
       as drained once every tile has been drained at least once
   * - Drains in any order of tiles
     - allowed; the order of beats is the order of requests
   * - ``m_res_ready`` low
     - drains are accepted while the result FIFO has credits, and no beat is
       lost; ``drain_ready`` falls when the credits run out
   * - A command reaches the ``snap`` of a new output group while the old
       group is not fully drained
     - the sequencer waits before the ``snap``; the lanes and the chain
       hold, and no result is lost or overwritten
   * - A drain and a write-back
     - they never meet: a write-back group is written into the output
       buffers only after the previous result group has been drained by
       every tile, and drains are not accepted while a write-back group is
       held
   * - Weight or activation beat late
     - the sequencer stalls; every tile holds, including the chain

AXI4-Lite registers
-------------------

The registers are 32 bits wide, on ``axi_clk``. Addresses not listed read
zero and ignore writes, with an OKAY response. The slave accepts one write and
one read at a time, and the write address and data may arrive in either
order. When a write and a read of one register are accepted in the same cycle
of ``axi_clk``, the read returns the value from before the write. A read
accepted in a later cycle than the write returns the new value, even before
the write's response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5CAE0001
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``irq_en``: ``irq`` follows ``IRQ``; bits 31:1 read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy (a command running or queued); bit 1 queue full; bits
       4:2 commands queued (0 to 4); bit 5 a result group waits to be
       drained; bits 13:8 valid ring frames; bits 15:14 ring slot; bits
       19:16 valid history frames
   * - 0x00C
     - ``IRQ``
     - RW1C
     - 0
     - bit 0 done: set when the sequencer becomes idle with an empty queue;
       bit 1 overflow: a command was pushed into a full queue and dropped.
       A core reset does not set done. When a completion and a write that
       clears done fall in one ``axi_clk`` cycle, done stays set.
   * - 0x010
     - ``CMD0``
     - RW
     - 0
     - command word 0
   * - 0x014
     - ``CMD1``
     - RW
     - 0
     - command word 1
   * - 0x018
     - ``CMD2``
     - RW
     - 0
     - command word 2; a write pushes ``{CMD2, CMD1, CMD0}`` into the
       command queue, which holds four commands besides the one running.
       A write refused with SLVERR still writes CMD2.
   * - 0x01C
     - ``DONE``
     - RO
     - 0
     - bits 15:0 commands completed, wrapping; cleared by ``rst_n``, kept
       by ``axi_rst_n``

``irq`` is ``irq_en`` AND (``IRQ`` bit 0 OR bit 1). It follows ``CTRL`` and
``IRQ`` one ``axi_clk`` cycle after they change.

Commands
--------

Fields are given as word[bits]. Fields that a command does not list are
ignored by it.

.. list-table:: Command fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``op``
     - CMD0[3:0]
     - command
   * - ``index``
     - CMD0[7:4]
     - first group *g0*, position block *b*, key block *jb* or dimension
       block *db*
   * - ``count``
     - CMD0[11:8]
     - number of groups minus one
   * - ``head``
     - CMD0[13:12]
     - attention head *h*
   * - ``dest``
     - CMD0[15:14]
     - PROJ destination: 0 output buffer, 1 register file, 2 value ring;
       3 acts as 0
   * - ``entry``
     - CMD0[18:16]
     - register file entry written
   * - ``transpose``
     - CMD0[19]
     - LOAD: 1 transposes into channel-major words
   * - ``shift``
     - CMD0[25:20]
     - requantizer shift
   * - ``kblock``
     - CMD0[27:26]
     - POS: the key block *jb* that the positions serve
   * - ``clear``
     - CMD0[28]
     - CONTENT: clear the softmax state first
   * - ``scale``
     - CMD1[15:0]
     - one scale for every lane (POS, CONTENT, WSUM)
   * - ``e0``, ``e1``, ``e2``
     - CMD1[18:16], [21:19], [24:22]
     - CONTENT: funnel low and high entries (``e0``, ``e1``); SMAX and
       WSUM: probability entries of key blocks 0, 1, 2
   * - ``qbase``
     - CMD1[27:25]
     - first of the four query entries
   * - ``depth``
     - CMD2[3:0]
     - input channels *N* = 16 (``depth`` + 1)
   * - ``base``
     - CMD2[7:4]
     - first chunk word = 16 ``base`` (addresses wrap at 256)
   * - ``foff``
     - CMD2[11:8]
     - funnel offset added to the tile number

.. list-table:: Commands
   :header-rows: 1

   * - ``op``
     - Name
     - Function
   * - 1
     - LOAD
     - 256 activation beats into the input chunk SRAM
   * - 2
     - PROJ
     - frame-major projection of ``count`` + 1 groups from *g0*
   * - 3
     - PROJK
     - channel-major projection of ``count`` + 1 groups from *g0*, written
       back into the current key ring slot
   * - 4
     - POS
     - position scores of block *b* into ``entry``
   * - 5
     - CONTENT
     - content scores of key block *jb*, combined with the funnel and
       accumulated into the softmax, into ``entry``
   * - 6
     - SMAX
     - probabilities of every valid key block, in place
   * - 7
     - WSUM
     - weighted sum of dimension block *db* of head *h* into the output
       buffer
   * - 8
     - CONV
     - depthwise convolution of ``count`` + 1 groups from *g0* into the
       output buffer
   * - 9
     - HCOPY
     - copy the convolution input's last 14 frames into the history
   * - 10
     - RFLOAD
     - one weight beat into ``entry`` of every tile
   * - 11
     - RING
     - advance the ring slot: slot = (slot + 1) mod 3, valid ring frames =
       min(valid + 16, 48)
   * - 12
     - CLEAR
     - valid ring frames and valid history frames to 0, slot to 0
   * - 0, 13 to 15
     - NOP
     - completes with no effect

Stream data by command
~~~~~~~~~~~~~~~~~~~~~~

In this table ``X`` is the chunk held in the input chunk SRAM, with chunk
word *a* the word at address *a*, and a scale beat carries eight 16-bit scales
in little-endian order (bytes 2*k* and 2*k* + 1 hold scale *k*). Beats of one
stream are taken in the order listed.

.. list-table::
   :header-rows: 1

   * - Command
     - Weight stream
     - Activation stream
   * - LOAD
     - none
     - 256 beats; beat 16*g* + *f* holds frame *f*, channels 16*g* to
       16*g* + 15. Transposed, chunk word 16*g* + *c* receives byte *c* of
       beats 16*g* .. 16*g* + 15 (byte *f* from beat 16*g* + *f*). Frame-major,
       chunk word *n* receives beat *n*
   * - PROJ, PROJK
     - per group *g*: *N* beats, beat *i* holds W[i][16g .. 16g+15]
     - per group: two scale beats, scales of channels 16*g* .. 16*g* + 7
       then 16*g* + 8 .. 16*g* + 15
   * - POS
     - 64 beats, beat *d* holds P[16b .. 16b+15][d]
     - four beats of v, beat *k* holds v[16k .. 16k+15]
   * - CONTENT
     - none
     - four beats of u, beat *k* holds u[16k .. 16k+15]
   * - CONV
     - per group *g*: 15 beats, beat *k* holds w[k][16g .. 16g+15]
     - per group: two scale beats as for PROJ
   * - RFLOAD
     - one beat
     - none
   * - others
     - none
     - none

A command that is skipped takes no beats.

Command details
~~~~~~~~~~~~~~~

PROJ
    For each group *g*, input *i* runs from 0 to *N* - 1 and tile *t* takes
    byte *t* of chunk word ``16 base + i`` on ``sc_data``. Lane *l* of tile
    *t* gives ``Y[t][16g+l] = sat8(rne(sum_i W[i][16g+l] * X[t][i] * s_l,
    shift))``, where ``s_l`` is the scale of channel 16*g* + *l*. With
    ``dest`` 0 the group is held in the output buffers for drains, and tile
    *t*'s vector is frame *t*. With ``dest`` 1 group number *k* of the
    command (0 for *g0*) goes into register file entry ``entry + k`` (mod 8)
    of every tile. With ``dest`` 2 tile *t*'s vector is written back into
    word 16*g* + *t* of the current value ring slot. A 256 x 256 projection
    (16 groups, *N* = 256) takes 4,096 cycles when both streams keep up. Its
    4,096 weight beats are taken one a cycle, and the command completes 53
    cycles after the last beat.

PROJK
    As PROJ with the operands exchanged: lane *l* of tile *t* accumulates
    chunk word byte *l* times weight byte *t*, and every lane of tile *t*
    uses the scale of channel 16*g* + *t*. Tile *t*'s vector is
    K[0 .. 15][16g+t], written back into word 16*g* + *t* of the current key
    ring slot.

POS
    Skipped when key block ``kblock`` is not valid. Lane *l* of tile *t*
    accumulates ``P[16b+l][d] * (Q[t][d] + v[d])`` over *d* = 0 .. 63, where
    Q[t][d] is byte ``d mod 16`` of register file entry
    ``qbase + d div 16``. The requantized vector (``scale``, ``shift``) goes
    into ``entry``.

CONTENT
    If ``clear`` is set the softmax state of every tile is cleared, even when
    the rest of the command is skipped. Skipped when key block *jb* is not
    valid. Otherwise the funnel register of tile *t* takes the window of
    entries ``e0`` (low) and ``e1`` (high) at offset ``(t + foff) mod 16``,
    lane *l* accumulates ``K[16jb+l][64h+d] * (Q[t][d] + u[d])`` over
    *d* = 0 .. 63, and the combined scores
    ``sat8(rq(S) + funnel[l])`` go into ``entry`` and into the softmax. At
    most three CONTENT commands may accumulate between clears, because the
    sum holds 21 bits.

SMAX
    Computes the reciprocal, then replaces each valid key block's scores
    (entry ``e0``, ``e1`` or ``e2`` for key block 0, 1 or 2) by its
    probabilities. The entries of the valid key blocks must differ, and each
    must hold the scores of its CONTENT since the last clear. Otherwise the
    probabilities are undefined.

WSUM
    For each valid key block *jb*, and frame *f* = 0 .. 15 of it, lane *l*
    accumulates ``V[16jb+f][64h+16db+l] * p[t][16jb+f]``, where the
    probability is byte *f* of the block's entry and *db* is ``index``
    mod 4. The requantized vector
    (``scale``, ``shift``) is held in the output buffers for drains. With no
    valid key block the command is skipped.

CONV
    For each group *g*, tile *t* gives
    ``y[t][16g+l] = sat8(rne(sum_k w[k][16g+l] * x[t-k][16g+l] * s_l,
    shift))`` over *k* = 0 .. 14, where x[f] for *f* >= 0 is frame *f* of the
    chunk loaded frame-major, and x[-m] is history row *m*, or zero when *m*
    exceeds the valid history frames. The group is held in the output
    buffers for drains.

HCOPY
    Copies frames 2 to 15 of each group of the frame-major chunk into history
    rows 14 to 1 (frame *f* becomes row 16 - *f*), then sets the valid
    history frames to 14. It copies one word a cycle for 224 cycles and ends
    without the wait that follows a command with a ``snap``.

RFLOAD
    Writes one weight beat into register file entry ``entry`` of every tile.

Key block *jb* is valid when ``48 - 16 jb`` is at most the valid ring frames,
and lives in ring slot ``(slot + jb + 1) mod 3``. The current slot is the one
that PROJK and PROJ with ``dest`` 2 write. A POS whose ``kblock`` is 3, or a
CONTENT whose ``index`` is above 2, is skipped.

Group numbers ``g0 + k`` wrap at 16, register file entries ``entry + k`` and
query entries ``qbase + k`` wrap at 8, and chunk word addresses wrap at 256.
A command reads its register file operands before it writes its entry, and
PROJ with ``dest`` 1 writes its groups in order, so a later group overwrites
an earlier one in the same entry.
CONV and HCOPY ignore ``base``. SMAX with no valid key block does nothing,
and SMAX or WSUM on a softmax that has accumulated nothing since it was
cleared gives undefined probabilities.

Resets
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` low, ``axi_rst_n`` high
     - The core domain resets: the command queue empties and queued
       commands are lost, the sequencer stops, the stream buffers, weight
       FIFO, result FIFO and beats in flight are emptied, the valid ring and
       history frames and the slot go to 0, every tile resets and its softmax
       is left cleared. SRAM contents, register files and output buffers are
       kept, and ``DONE`` clears. The output buffers keep their vectors, but
       no drain is accepted until a command completes a new result group.
       ``s_act_ready``, ``s_wgt_ready``, ``drain_ready`` and
       ``m_res_valid`` are low from the assertion. ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are low too, so no register
       access is accepted while the sequencer is in reset; an access whose
       address was accepted before completes normally, except that a CMD2
       write completed during the reset pushes nothing. ``CTRL``, ``IRQ`` and
       ``CMD0`` to ``CMD2`` keep their values.
   * - ``rst_n`` asserted while a command runs
     - The sequencer drops the operations that it holds, and the broadcast
       network drops the one entering its root register. Every operation
       already in the network reaches the tiles and is carried out, because
       a tile's ``rst`` travels with the operations and rises three rising
       edges of ``clk`` after the assertion. An RFLOAD therefore writes its
       whole entry or leaves it unchanged. If it waits for its weight beat,
       the entry is written when ``rst_n`` is asserted after the ninth rising
       edge of ``clk`` that follows the edge accepting the beat, and keeps
       its old value when ``rst_n`` is asserted earlier. Any other register
       file entry or SRAM word that the command would have written is
       unknown afterwards.
   * - ``axi_rst_n`` low, ``rst_n`` high
     - The AXI4-Lite slave and its registers reset: ``CTRL``, ``IRQ`` and
       ``CMD0`` to ``CMD2`` clear, and any access in progress is abandoned.
       ``irq``, ``s_axi_bvalid``, ``s_axi_rvalid`` and the three readies are
       low from the assertion. ``DONE`` keeps its count. The core domain runs
       on: queued commands complete and the streams keep moving. No command
       is pushed by the reset. A CMD2 write pushes its command if
       ``axi_rst_n`` is asserted after the edge of ``axi_clk`` that follows
       the acceptance of its address and data, and pushes nothing if the
       reset is asserted before that edge.
   * - Release
     - A reset is released through its two-stage synchronizer, and the
       core reset through two more levels of distribution stages (see the
       specification, *Clocks, resets and modes*). The ready
       outputs rise at most four rising edges of their clock after the
       release (``s_act_ready`` once a command is owed beats, as *Streams*
       states), and a transfer offered from the first cycle after the release
       is accepted as soon as ready is high, with its normal outcome.
