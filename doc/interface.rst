Crozon-FEC interface specification
===================================

Crozon-FEC is one hard macro, ``crozon_fec``, holding four copies of the
hardened partition ``fec_port`` (one per 100GBASE-R port) and a top level
with what the ports share: the configuration decoder, the two 16x16 lane
crossbars, the system loopback and the error counters. This document gives
what is seen at the pins and in the registers of both levels, fully enough
to build a testbench from. Rates, sizes and budgets are derived in the plan
(``doc/plan.rst``).

All ports are synchronous to ``clk`` in function mode. Bit 0 of every bus is
the first in time wherever a bus carries a serial stream. Numbers in the
form ``8'h1E`` are SystemVerilog literals.

Conventions
-----------

A 66b block is 66 bits, ``block[1:0]`` being the sync header and
``block[65:2]`` the 64-bit payload, with payload byte *i* at
``payload[8i+7:8i]``. Bit 0 is transmitted first, so the sync header "01"
of a data block in IEEE 802.3 notation is ``block[1:0] = 2'b10`` here, and a
control block has ``block[1:0] = 2'b01``. The block type field of a control
block is payload byte 0 (``block[9:2]``).

Valid block types are those of 100GBASE-R (IEEE 802.3, Clause 82,
Figure 82-5): ``8'h1E``, ``8'h78``, ``8'h4B``, ``8'h87``, ``8'h99``,
``8'hAA``, ``8'hB4``, ``8'hCC``, ``8'hD2``, ``8'hE1`` and ``8'hFF``. Their
high nibbles are all different, which the transcoder relies on.

The error block is the control block with type ``8'h1E`` and eight control
characters of ``7'h1E``: ``payload = {{8{7'h1E}}, 8'h1E}``. A poisoned block
is a block whose sync header has been forced to ``2'b11``.

An alignment marker (AM) of PCS lane *n* is a control-headed block whose
payload bytes are ``M0, M1, M2, BIP3, M4, M5, M6, BIP7`` with
``M4..M6 = ~M0..~M2``. The macro needs the M0 to M2 values of PCS lanes 0 to
3 only (IEEE 802.3, Clause 82, Table 82-2):

===========  ======  ======  ======
PCS lane     M0      M1      M2
===========  ======  ======  ======
0            8'hC1   8'h68   8'h21
1            8'h9D   8'h71   8'h8E
2            8'h59   8'h4B   8'hE8
3            8'h4D   8'h95   8'h7B
===========  ======  ======  ======

A marker group is 20 consecutive PCS blocks, the AMs of PCS lanes 0 to 19 in
order. The PCS sends one group every *P* codewords, that is every 80 *P*
blocks, where *P* is the marker period (4,096 in 100GBASE-R, programmable
here for test).

Data path
---------

Transmit
^^^^^^^^

1. PCS blocks are accepted at ``pcs_tx`` (up to two a cycle).
2. After any reset of the transmit path, accepted blocks are dropped until
   the first AM of PCS lane 0 (the start of a marker group). That group
   starts codeword 0. From then on every 80 accepted blocks form one
   codeword. Codewords whose index is a multiple of *P* are marker
   codewords: their first 20 blocks are the marker group.
3. Each group of four blocks becomes one 257b block (see *Transcoding*),
   except the marker group, which becomes five 257b marker blocks (see
   *Marker compaction*). A codeword message is the 20 257b blocks
   concatenated, block *b* at message bits ``[257b+256:257b]``, 5,140 bits
   or 514 ten-bit symbols. Symbol *s* is message bits ``[10s+9:10s]``.
4. The message is sent to the encoder in 52 beats of ten symbols
   (``rs_enc``), and the 30 parity symbols (514 to 543) come back in three
   beats (``rs_par``).
5. Symbol *s* of a codeword (0 to 543) goes to FEC lane ``s mod 4``, as
   symbol ``s div 4`` of that lane's 136 symbols. Each lane sends its
   symbols in order, bit 0 of each symbol first, 25 bits a cycle. Codewords
   follow each other without a gap, 1,360 bits a lane each.
6. Until codeword 0 starts, and while the transmit path is in reset, every
   lane sends the idle word ``25'h0AAAAAA`` each cycle. Codeword 0 starts at
   bit 0 of a lane word.

Receive
^^^^^^^

1. Each of the four receive lanes is searched for the start of an FEC lane
   AM region (the AM of PCS lane 0, 1, 2 or 3, which names the FEC lane).
   A lane locks when it sees the marker twice, exactly one marker period
   (1,360 *P* lane bits) apart.
2. Locked lanes are deskewed (up to 192 cycles between the earliest and the
   latest marker), reordered by FEC lane number and de-interleaved back to
   codeword order. The port is aligned when all four lanes are locked with
   four different FEC lane numbers and the latest lane's marker has
   arrived, up to the skew after the last lane locks.
3. The codeword stream goes to the decoder at ten symbols a cycle
   (``rs_dec``), starting with a marker codeword.
4. The corrected message comes back in 52 beats (``rs_cor``) and is turned
   back into 66b blocks: marker codewords give the 20 AMs and 60 blocks,
   other codewords 80 blocks. Every block of an uncorrectable codeword is
   poisoned. Blocks leave at ``pcs_rx`` in order, up to two a cycle.

Transcoding
^^^^^^^^^^^

Four blocks ``B0..B3`` (B0 first in time) become the 257-bit block ``x``.
Before transcoding, a block whose sync header is ``2'b00`` or ``2'b11``, or
a control block whose type is not valid, is replaced by the error block.

If all four blocks are data blocks, ``x[0] = 1`` and
``x[64i+64:64i+1] = Bi.payload``.

Otherwise ``x[0] = 0``, and the control blocks move to the front: slots 0 to
3 (``slot j = x[64j+64:64j+1]``) hold first the control blocks in their
order and then the data blocks in their order. A data block's slot is its
payload. A control block's slot keeps payload bits 63 to 8, and its type
byte is replaced by a position byte:

=============  ==================================================
Slot bits      Content
=============  ==================================================
``[3:0]``      high nibble of the block type
``[5:4]``      position of the block in B0..B3
``[6]``        0
``[7]``        1 for the last control block of the four
``[63:8]``     payload bits 63 to 8
=============  ==================================================

The receive side restores the type's low nibble from the high nibble (the
valid types map one to one). A 257b block with ``x[0] = 0`` that breaks a
rule (slot 0 not a control slot, positions not rising, no last flag within
four slots, bit 6 set, or a high nibble that is no valid type's) is
received as four error blocks.

Example: B0 data, B1 a ``8'h87`` terminate block, B2 and B3 data. Then
``x[4:1]`` (slot 0, low nibble) is ``4'h8``, slot 0 bits 7 to 4 are
``4'b1001`` (last, position 1), and slots 1 to 3 hold the payloads of B0,
B2 and B3.

Marker compaction
^^^^^^^^^^^^^^^^^

The 20 AM payloads ``AM0..AM19`` of a marker group fill the first 1,285
message bits ``m`` of a marker codeword (five 257b blocks). They are placed
so that after the lane deal (transmit step 5) FEC lane *k* carries, as its
first 320 bits, ``AMk, AMk+4, AMk+8, AMk+12, AMk+16`` back to back, each
payload bit 0 first. For lane bit *j* of lane *k* (0 <= *j* < 320)::

    m[10*(4*(j/10) + k) + j%10] = AM[k + 4*(j/64)][j%64]

and ``m[1284:1280] = 5'b00000``. The receive side inverts this mapping and
sends the 20 AMs, with control sync headers, in PCS lane order.

Symbol streams to the codec
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RS encoder and decoder lie outside the macro.

``rs_enc`` carries symbols ``10b .. 10b+9`` of a message in beat *b*, symbol
``10b+j`` at ``rs_enc_data[10j+9:10j]``. Beat 51 holds symbols 510 to 513 in
bits 39 to 0 and zeros above. ``rs_enc_start`` marks beat 0. Beats of one
message may have gaps (valid low), and every message starts on a new beat.

``rs_par`` returns parity symbols ``514+10b .. 514+10b+9`` in beat *b* (0 to
2), with ``rs_par_start`` on beat 0, for messages in the order they were
sent. The encoder must drop a partial message when a new start arrives. Its
latency bound is 160 cycles from the last message beat at ``rs_enc`` to the
first parity beat at ``rs_par``, with the three beats within four cycles.

``rs_dec`` carries ten symbols of the receive stream in codeword order every
cycle while the port is aligned, symbol *j* of the beat at
``rs_dec_data[10j+9:10j]``. When symbol 0 of a codeword lies in the beat,
``rs_dec_start`` is 1 and ``rs_dec_start_pos`` gives its position *j*.
Codewords follow without a gap, so start positions run 0, 4, 8, 2, 6 and
repeat every 272 cycles.

``rs_cor`` returns each corrected message in the layout of ``rs_enc``
(52 beats, gaps allowed, one message a start). On beat 0 the decoder also
gives ``rs_cor_uncorr`` and ``rs_cor_count``, four 4-bit counts of the
symbols that it corrected on FEC lanes 0 to 3 (lane *k* at bits
``[4k+3:4k]``), parity symbols included. These are read on beat 0 only. The
decoder must drop a partial codeword when a new start arrives, and return
every complete codeword in order. Its latency bound is 400 cycles from the
last symbol of a codeword at ``rs_dec`` to beat 0 at ``rs_cor``.

The codec latency bound of the port reset is the larger one, 400 cycles.

Partition ``fec_port``
----------------------

All signal ports are registered inside the partition next to their pin.

===================== ====== ===== ==================================================
Port                  Dir    Bits  Meaning
===================== ====== ===== ==================================================
``clk``               in     1     core clock in function, the partition's shift clock in shift
``rst_n``             in     1     synchronous reset, active low, from the top's reset register
``scan_en``           in     1     scan shift enable
``scan_in``           in     19    chain inputs
``scan_out``          out    19    chain outputs
``pcs_tx_data``       in     132   block 0 at [65:0], block 1 (later) at [131:66]
``pcs_tx_valid``      in     2     block valids, 2'b00, 2'b01 or 2'b11
``pcs_tx_ready``      out    1     blocks presented while this is 1 are accepted
``pcs_rx_data``       out    132   as ``pcs_tx_data``
``pcs_rx_valid``      out    2     2'b00, 2'b01 or 2'b11
``rs_enc_data``       out    100   message beat
``rs_enc_valid``      out    1
``rs_enc_start``      out    1     beat 0 of a message
``rs_par_data``       in     100   parity beat
``rs_par_valid``      in     1
``rs_par_start``      in     1     beat 0 of a parity
``rs_dec_data``       out    100   receive codeword stream
``rs_dec_valid``      out    1
``rs_dec_start``      out    1     symbol 0 of a codeword is in this beat
``rs_dec_start_pos``  out    4     its position, 0 to 9
``rs_cor_data``       in     100   corrected message beat
``rs_cor_valid``      in     1
``rs_cor_start``      in     1     beat 0 of a message
``rs_cor_uncorr``     in     1     on beat 0: codeword uncorrectable
``rs_cor_count``      in     16    on beat 0: corrected symbols per FEC lane
``lane_tx_data``      out    100   lane *k* at [25k+24:25k]
``lane_rx_data``      in     100   lane *k* at [25k+24:25k]
``reg_req_valid``     in     1     register request, broadcast to all partitions
``reg_req_sel``       in     1     this partition is addressed
``reg_req_write``     in     1
``reg_req_addr``      in     8     word address
``reg_req_data``      in     32    write data
``reg_rsp_valid``     out    1     read data valid, a fixed 3 cycles after the request at the pins
``reg_rsp_data``      out    32
``stat_prbs_err``     out    20    PRBS bit errors this cycle, lane *k* at [5k+4:5k]
``stat_cor_sym``      out    16    corrected symbols of a codeword, FEC lane *k* at [4k+3:4k]
``stat_cw``           out    3     codeword received: [0] any, [1] corrected, [2] uncorrectable
``stat_tx_framing``   out    1     transmit framing error
``stat_tx_underrun``  out    1     transmit underrun
``stat_rx_lock_lost`` out    1     receive lock lost
``stat_tx_blocks``    out    2     PCS blocks accepted this cycle
``stat_rx_blocks``    out    2     PCS blocks delivered this cycle
===================== ====== ===== ==================================================

``rst_n`` is registered at its pin like the other ports, so the logic is in
reset from the cycle after ``rst_n`` is low at the pin, and ``pcs_tx_ready``
is 0 from that cycle.

``stat_*`` ports carry one cycle's increments. They are pulses or counts, not
levels, and are 0 while the logic behind them is in reset. They report the
cycle before, so after ``rst_n`` is low at the pin they are 0 from the
second cycle.

A transfer at ``pcs_tx`` happens in a cycle where ``pcs_tx_ready`` is 1 at
the pin: each valid block presented then is accepted. Because ready and data
are both registered, ready drops about four cycles before the input skid
buffer would be full.

Top ``crozon_fec``
------------------

The PCS and codec groups repeat for each port *p* (0 to 3) on wide buses,
port *p* taking the slice of its width at ``[w*p+w-1:w*p]``. They pass
through buffers straight to the partition's pins, so their timing and
latency are the partition's.

======================= ====== ===== =========================================
Port                    Dir    Bits  Meaning
======================= ====== ===== =========================================
``clk``                 in     1     core clock, 1.0625 GHz
``rst_n``               in     1     macro reset, asynchronous, active low
``scan_mode``           in     1     selects the shift clocks
``scan_en``             in     1     shift enable
``scan_clk_top``        in     1     top's shift clock
``scan_clk_p0..p3``     in     1     each partition's shift clock
``scan_in``             in     87    [10:0] top chains, [19p+29:19p+11] port *p*
``scan_out``            out    87    as ``scan_in``
``pcs_tx_data``         in     528   132 a port
``pcs_tx_valid``        in     8
``pcs_tx_ready``        out    4
``pcs_rx_data``         out    528
``pcs_rx_valid``        out    8
``rs_enc_data``         out    400
``rs_enc_valid``        out    4
``rs_enc_start``        out    4
``rs_par_data``         in     400
``rs_par_valid``        in     4
``rs_par_start``        in     4
``rs_dec_data``         out    400
``rs_dec_valid``        out    4
``rs_dec_start``        out    4
``rs_dec_start_pos``    out    16
``rs_cor_data``         in     400
``rs_cor_valid``        in     4
``rs_cor_start``        in     4
``rs_cor_uncorr``       in     4
``rs_cor_count``        in     64
``pma_tx_data``         out    400   PMA lane *j* at [25j+24:25j]
``pma_rx_data``         in     400
``cfg_in_data``         in     32
``cfg_in_valid``        in     1
``cfg_in_last``         in     1     last word of a packet
``cfg_in_ready``        out    1
``cfg_out_data``        out    32
``cfg_out_valid``       out    1
``cfg_out_last``        out    1
``cfg_out_ready``       in     1
======================= ====== ===== =========================================

Lanes are numbered globally: lane *k* of port *p* is lane ``4p+k``.

Lane crossbars and loopback
^^^^^^^^^^^^^^^^^^^^^^^^^^^

PMA transmit lane *j* carries the partition lane selected by
``XBAR_TX[j]``. The word at a partition's ``lane_tx_data`` appears at
``pma_tx_data`` exactly three cycles later, for every mapping.

Partition lane *i* receives PMA lane ``XBAR_RX[i]``. The word at
``pma_rx_data`` appears at the partition's ``lane_rx_data`` exactly three
cycles later. With ``LOOPBACK[j]`` set, the receive crossbar takes PMA lane
*j* from the word being driven on ``pma_tx_data`` lane *j* in the same cycle,
in place of the pin. A mapping or loopback write takes effect in one cycle
for all lanes it changes; each 25-bit word comes wholly from the old or the
new source. Two partition lanes may receive the same PMA lane, and a PMA
lane may be sent by no partition lane (it then carries the mapped source
all the same, since every entry names a source).

Configuration packets
^^^^^^^^^^^^^^^^^^^^^

A request is a packet on ``cfg_in``: a word is transferred in a cycle where
``cfg_in_valid`` and ``cfg_in_ready`` are both 1, and ``cfg_in_last`` marks
the last word. The header word is:

=========== ==================================================
Bits        Field
=========== ==================================================
[31]        1 write, 0 read
[30:28]     0
[27:24]     target: 0 to 3 port *p*, 8 top registers, 9 counters
[23:16]     tag, returned in the response
[15:8]      0
[7:0]       word address
=========== ==================================================

A write has one data word after the header, a read has none. Every request
gets one response on ``cfg_out``, in request order, with the request's
header echoed in its first word, except that bit 30 is the error flag. A read
response then carries the data: one word for a register, two for a counter
(bits 31 to 0, then 63 to 32). ``cfg_out_last`` marks the last word.
``cfg_out_valid`` holds a word until ``cfg_out_ready`` takes it.

The error flag is set, with no data words, for a target or address that
does not exist, a write without exactly one data word, or a read with data
words. Words up to ``cfg_in_last`` are then discarded. Header bits [30:28]
and [15:8] are ignored, and a write to a read-only register is answered
without error and changes nothing.

Requests are carried out one at a time in arrival order, so a read after a
write to the same register returns the written value. A register write takes
effect in the datapath within eight cycles of the data word's transfer, or
of the first response word of the request ahead of it if that comes later.
The decoder buffers at least four input words, so ``cfg_in_ready`` drops
early enough for the two pin registers. ``cfg_in_ready`` is 0 in every
cycle in which the decoder is in reset, the first included.

Port registers (target *p*)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

====== ============ ==== ======== ================================================
Addr   Name         Acc  Reset    Fields
====== ============ ==== ======== ================================================
0x00   CONTROL      RW   0        [0] TX_RESET, [1] RX_RESET, [5:4] TX_MODE,
                                  [9:8] RX_CHECK
0x01   AM_PERIOD    RW   4096     [15:0] marker period *P* in codewords
0x02   STATUS       RO   -        [0] tx in reset, [1] rx in reset, [2] tx framed,
                                  [3] rx aligned, [7:4] lane locked (physical lane),
                                  [15:8] FEC lane of physical lane *k* at [2k+9:2k+8],
                                  [19:16] PRBS checker locked
0x03   EVENTS       W1C  0        [0] tx framing error, [1] tx underrun,
                                  [2] rx lock lost, [3] rx skew over capacity
0x04   PRBS_INJECT  WO   0        [k] invert bit 0 of lane *k*'s next PRBS word
0x05   SCRATCH      RW   0        [31:0] no function
====== ============ ==== ======== ================================================

Writing 1 to TX_RESET or RX_RESET starts that direction's reset sequence
(see *Resets*), and writing 0 does nothing. Each bit reads 1 while that
direction's reset sequence runs, whatever started it. A write of 1 during
the sequence is ignored.

TX_MODE selects what the transmit lanes send: 0 the FEC codewords, 1
PRBS31, 2 PRBS9, 3 the idle word. A CONTROL write that changes TX_MODE
restarts the generators from their seeds, and the lanes change mode in the
cycle after the restart, beginning with the seed word, so every lane word
belongs to the old mode or to the new one. A write that keeps TX_MODE
leaves the generators running. During a transmit reset the lanes send the
idle word in every TX_MODE, and a PRBS mode starts again from its seeds
when the reset ends. The FEC path keeps running behind a PRBS mode, and its
codewords reappear, from wherever they are, when TX_MODE returns to 0.

RX_CHECK selects the checkers' polynomial (0 off, 1 PRBS31, 2 PRBS9), and 3
acts as 0. Every CONTROL write makes the checkers search for lock again.
On a clean loop of any delay, a checker ends locked on the stream that
follows the write, and counts no more errors once that stream has come
round the loop (see *PRBS*).

PRBS_INJECT reads 0. A transmit reset discards an injection not yet sent.

AM_PERIOD values below 2 act as 2. A new value is taken by each direction at
the end of its next reset.

All STATUS fields are sampled in the same cycle. RX aligned (bit 3) reads 1
only while the receive path is aligned and all four lane lock bits (bits 7:4)
are 1 in that cycle, so a read never shows the port aligned with a lane
unlocked. Releases 1.0 and 1.1 read bit 3 from the aligned register alone,
which falls one cycle after the first lane lock bit, so a read in that cycle
shows the port aligned with that lane's lock bit already 0.

Top registers (target 8)
^^^^^^^^^^^^^^^^^^^^^^^^

====== ============ ==== ============ ===========================================
Addr   Name         Acc  Reset        Fields
====== ============ ==== ============ ===========================================
0x00   ID           RO   32'h43524F5A identification
0x01   XBAR_TX_LO   RW   32'h76543210 [4j+3:4j] source lane of PMA tx lane *j*, j 0 to 7
0x02   XBAR_TX_HI   RW   32'hFEDCBA98 the same for PMA tx lanes 8 to 15
0x03   XBAR_RX_LO   RW   32'h76543210 [4i+3:4i] PMA lane received by lane *i*, i 0 to 7
0x04   XBAR_RX_HI   RW   32'hFEDCBA98 the same for lanes 8 to 15
0x05   LOOPBACK     RW   0            [15:0] loopback of PMA lane *j*
0x06   SCRATCH      RW   0            [31:0] no function
0x07   STATUS       RO   -            [0] counter memories cleared after reset
====== ============ ==== ============ ===========================================

Counters (target 9)
^^^^^^^^^^^^^^^^^^^

Counter ``16p + n`` counts for port *p*. Counts are 64 bits and wrap.

=== ================= ==================================================================
n   Counter           Increment
=== ================= ==================================================================
0-3 PRBS_ERR lane n   PRBS bit errors on receive lane *n* (0 to 25 a cycle)
4-7 COR_SYM lane n-4  corrected symbols on FEC lane *n-4* (``rs_cor_count``), also with ``rs_cor_uncorr``
8   CW_TOTAL          corrected messages received (``rs_cor_start``)
9   CW_CORRECTED      of those, correctable with at least one correction
10  CW_UNCORR         of those, uncorrectable
11  TX_FRAMING        transmit framing errors
12  TX_UNDERRUN       transmit underruns
13  RX_LOCK_LOST      receive lock losses
14  TX_BLOCKS         PCS blocks accepted at ``pcs_tx``
15  RX_BLOCKS         PCS blocks delivered at ``pcs_rx``
=== ================= ==================================================================

A read returns the number of increments since the last clear or reset, up
to the cycle in which the read samples the counter, which lies between the
transfer of the request's last word and the response's first word. A write
(any data) clears the counter at its sample cycle: increments before it are
gone and increments after it are counted. The value is exact whatever the
flush engine is doing: counts held in an accumulator, or read from it and
not yet written to memory, belong to the counter, so a read includes them
and a clear cancels them. An increment reaches the counter at most 8 cycles
after its ``stat_*`` pulse at the partition.

After a macro reset the counter memories are cleared (STATUS bit 0 rises
when done, within 300 cycles). A counter request that arrives before then
waits, and then returns the increments since the reset ended.

Resets
------

``rst_n`` (macro reset) is asynchronous at the pin and synchronized inside.
From the eighth cycle after it falls, and while it is low, every output is
0, except ``pma_tx_data``, which is undefined, and ``scan_out``, which shows
the last flop of each chain. After it rises, and once its synchronizer has passed it:

- every register takes its reset value and the counters are cleared;
- ``cfg_in_ready`` rises within 8 cycles;
- each port runs its transmit and receive reset sequences, as if both bits
  of CONTROL had been written, so that codewords still inside the codec
  from before the reset are dropped (about 470 cycles).

A port's transmit reset sequence (TX_RESET, a framing error or an
underrun):

1. ``pcs_tx_ready`` falls at the pin in the next cycle. Blocks accepted up
   to then and not yet sent on the lanes are discarded.
2. Four cycles later the transmit datapath is reset. The lanes send the
   idle word, ``rs_enc_valid`` stays 0, and ``rs_par`` beats are ignored.
3. The reset is held for 455 cycles (the codec latency bound plus 55).
4. It is released, and ``pcs_tx_ready`` rises one cycle later. The path then
   drops blocks until a marker group starts codeword 0.

After a TX_RESET write or a transmit error, STATUS bit 0 (tx in reset)
reads 1 for exactly 459 cycles, the four-cycle drain and the 455-cycle
hold.

A port's receive reset sequence (RX_RESET, or a lock loss after alignment)
resets the receive datapath and the PRBS checkers, holds them for 455
cycles and then searches the lanes again. The hold shows as STATUS bit 1
(rx in reset), which reads 1 for exactly 455 cycles. ``pcs_rx_valid`` is 0
from the cycle after the first in which bit 1 reads 1, whatever the cause.
After an RX_RESET write, ``rs_dec_valid`` is 0 from the cycle after the
first in which bit 1 reads 1. After a lock loss it is already 0 in that
first cycle, so the last ``rs_dec`` beat comes one cycle earlier against
the hold than after a write. ``rs_cor`` beats are ignored from the cycle
before the first in which bit 1 reads 1 to the cycle before the last, and a
message whose beat 0 comes in the cycle before that is lost with the reset.

No reset of one port disturbs the other ports, the top's registers or the
counters.

Transmit timing and errors
^^^^^^^^^^^^^^^^^^^^^^^^^^

Codeword 0 starts on the lanes at most 200 cycles after its last message
beat leaves at ``rs_enc``. Each lane holds five codewords in its memory.
The transmit path checks two things while framed:

- **framing**: the first block of each marker codeword is an AM of PCS lane
  0, and no AM of PCS lane 0 appears anywhere else;
- **underrun**: each codeword's message is complete in memory when its lane
  output starts, and its parity has arrived before the lanes reach it. At
  the pins, a message whose last ``rs_enc`` beat, or a parity whose last
  ``rs_par`` beat, comes 12 or more cycles before the lanes need it (the
  codeword's first word, or symbol 514, at ``lane_tx_data``) is never
  missing. One that comes in the cycle the lanes need it, or later, is
  missing. In between, either outcome is allowed.

Either error sets its EVENTS bit, pulses its ``stat_*`` port, and starts a
transmit reset sequence. The far end then loses lock, and the link comes
back at the next marker group.

Receive lock and deskew
^^^^^^^^^^^^^^^^^^^^^^^

The search tests ``AM_SEARCH_OFFSETS`` bit offsets of each lane a cycle. A
lane locks within ``ceil(25 / AM_SEARCH_OFFSETS) + 2`` marker periods of
lane data (the search waits while the lane carries the idle word). A locked
lane checks its marker every period, and three misses in a row lose the
lock. A marker with any bit of M0 to M2 or M4 to M6 wrong is a miss. A lane
that loses its lock before the port is aligned searches again, with no
event, no ``stat_rx_lock_lost`` pulse and no receive reset. The deskew memory absorbs up to 192 cycles (180 ns) between the
earliest and latest marker at the partition's lane pins, or half the marker
period if that is shorter (54 cycles at *P* = 2, so skew tests use *P* of 8
or more). A larger skew sets the EVENTS bit and the lanes are searched
again. The latest lane passes
through a minimum delay, so no word is read in the cycle it is written.

PRBS
^^^^

PRBS31 is ``b[n] = b[n-31] ^ b[n-28]`` and PRBS9 is
``b[n] = b[n-9] ^ b[n-5]``, not inverted. Lane 0 starts with the 31 (or 9)
preceding bits all 1. Lane *k* sends lane 0's sequence advanced by

========= ===================== ============
Lane      Advance               Pair
========= ===================== ============
0         0                     0 with 1
1         2^(n-1)               0 with 1
2         2^(n-2)               2 with 3
3         2^(n-2) + 2^(n-1)     2 with 3
========= ===================== ============

where *n* is 31 or 9. Bit-multiplexing lane 2m and lane 2m+1, the even lane
first, gives the same PRBS again: decimating a maximal-length sequence of
period ``N = 2^n - 1`` by two gives the sequence itself shifted, and the odd
bits are the even bits advanced by ``(N+1)/2 = 2^(n-1)``. Lanes 0 and 2 are
set a quarter period apart so that the two pairs differ. One bit-mux order
is supported: the even lane first.

A checker seeds itself from the received bits until four cycles in a row
match their prediction, then locks and runs free, counting each
mismatching bit once on ``stat_prbs_err``. It stays locked until CONTROL is
written or the receive path is reset, so that it can count 25 errors a
cycle. While locked, it also checks the received bits against their own
prediction. When four words in a row follow the polynomial there and its
state mispredicts the fourth, the generator has restarted (after a transmit
reset, or a TX_MODE change that reached the checker after its search), and
the checker loads its state from the received bits in the next cycle. On a
clean loop it therefore counts errors on at most the first seven words of
the restarted PRBS31 stream, or six of PRBS9. Bit errors follow the
polynomial only in a pattern that is itself the PRBS, and an inverted lane
never does, so these are counted without a reload.

Order of requests on shared resources
-------------------------------------

============================================ =====================================================
Requests that meet                           Outcome
============================================ =====================================================
Counter read and its own flush               Exact count at the sample cycle (see *Counters*).
Counter clear and its own flush              Increments before the sample cycle are gone, also
                                             those in flight to memory.
Counter read or clear and the zero sweep     Waits for the sweep, then as above.
Two requests on ``cfg_in``                   Carried out in arrival order, one at a time.
Register write during traffic                Takes effect within eight cycles of its data word, or
                                             of the first response word of the request ahead if
                                             later. AM_PERIOD at the next reset of each direction.
Crossbar or loopback write during traffic    One cycle switches every changed lane; whole words.
Port reset and codec beats in flight         ``rs_par`` or ``rs_cor`` beats during the sequence are
                                             dropped; the codec drops its partial codeword on the
                                             next start.
Port reset and blocks accepted at ``pcs_tx`` Discarded unless already sent on the lanes.
Macro reset and configuration in flight      Lost; no response is sent.
============================================ =====================================================

Scan
----

``scan_mode`` 1 gives each partition its own shift clock and the top
``scan_clk_top``. ``scan_en`` 1 shifts every chain one bit a clock. The
chains of port *p* run from ``scan_in[19p+11+c]`` to ``scan_out[19p+11+c]``,
those of the top from ``scan_in[c]`` to ``scan_out[c]``. Memories are
neither read nor written while ``scan_en`` is 1. Capture (``scan_mode`` 1,
``scan_en`` 0) is not specified.
