Crozon-FEC implementation plan
==============================

Crozon-FEC carries the RS-FEC sublayer of four 100GBASE-R ports. A 12.8 Tb/s
switch carries 32 of these macros. The macro ``crozon_fec`` is one ASAP7 hard
macro at 1.0625 GHz. It holds four copies of the hardened partition
``fec_port``, one per port, and a top level with what the ports share. The RS
encoder and decoder lie outside the macro and are reached over 100-bit symbol
streams. Pins and registers are specified in ``doc/interface.rst``. This
document derives the sizes, budgets, clocking and floorplan behind them.

Rates
-----

A port moves 100 bits a cycle on its four FEC lanes (25 bits a lane), and
106.25 Gb/s over 100 bits gives the 941 ps clock. One 544-symbol codeword is
5,440 bits, so it passes every 54.4 cycles, and exactly five pass every 272
cycles. A codeword holds 514 message symbols (5,140 bits, which is 20
transcoded 257b blocks or 80 PCS blocks) and 30 parity symbols.

The PCS side therefore averages 80 / 54.4 = 1.4706 blocks a cycle against a
peak of two. The testbench goal of 1,470 blocks per thousand cycles is this
rate less rounding.

The message stream to the encoder needs 51.4 beats of ten symbols. Each
message starts on a new beat, so it takes 52 beats, which fit in the 54.4
cycles of a codeword. The receive stream to the decoder runs at line rate,
ten symbols every cycle. Its codeword starts fall inside a beat at symbol
positions 0, 4, 8, 2 and 6, because 544 mod 10 = 4.

Codec latency bounds
--------------------

The encoder must return the parity within 160 cycles of the message's last
beat, and the decoder the first corrected beat within 400 cycles of the
codeword's last symbol. The decoder bound includes the whole error search,
because the uncorrectable flag and the per-lane correction counts come with
the first beat of the message. There is no buffer between the decoder and
the receive PCS port, so a later flag would let blocks leave unpoisoned.

A port reset holds its datapath for the larger bound plus 55 cycles (one
codeword and a margin), 455 cycles in all. By then every message sent before
the reset has had its parity returned and dropped.

Partition ``fec_port``
----------------------

===================== ==================================================================
Unit                  Job
===================== ==================================================================
``tx_transcoder``     Skid buffer for PCS blocks, framing to the marker groups, and four
                      66b blocks to one 257b block with control blocks moved forward.
``tx_am_compactor``   A marker group of 20 AMs to five 257b marker blocks.
``tx_gearbox``        257b blocks to ten-symbol beats toward the encoder.
``tx_lane_map``       Lane memories, parity merge, round-robin lane deal, PRBS and idle.
``prbs_gen`` (x4)     PRBS31 or PRBS9, 25 bits a cycle.
``prbs_check`` (x4)   Self-synchronizing checkers with per-cycle error counts.
``rx_am_lock`` (x4)   Marker search and lock. ``AM_SEARCH_OFFSETS`` sizes it.
``rx_deskew`` (x4)    Lane alignment in one memory a lane.
``rx_lane_order``     Lanes reordered by the FEC lane number in their markers.
``rx_deinterleave``   Lanes back to codeword order, ten symbols a cycle.
``rx_transcoder``     257b blocks back to 66b blocks, marker expansion and poisoning.
``port_regs``         Registers and the reset sequencer.
===================== ==================================================================

Lane memories
^^^^^^^^^^^^^

Each partition has eight ``fakeregfile_128x64`` register files (128 words of
64 bits, one read and one write port). Transmit lane *k* and receive lane *k*
own one each.

On transmit, a lane carries 136 symbols of each codeword. We pack six symbols
(60 bits) a word, so a codeword takes 23 words of a lane memory and five
codeword slots take 115 of its 128 words. The parity symbols of a codeword
are written into the same slot with the write mask when they return.

Five slots are enough with the encoder at its bound. The lanes start a
codeword every 54.4 cycles. The writer fills a slot in 52 cycles at most, and
can start on slot *c* + 5 only when the lanes have finished codeword *c*.
Its parity is then back within 52 + 160 = 212 cycles, and the lanes reach the
parity symbols of codeword *c* + 5 at 4 x 54.4 + 51.2 = 268.8 cycles after
that point. The margin is about 57 cycles.

On receive, the deskew memory packs two cycles of a lane (50 bits) into a
word, so 128 words absorb 256 cycles. The specification asks for 180 ns, which
is 191.25 cycles, so we accept 192 cycles of skew between the earliest and
latest lane and keep the rest as margin for the minimum read delay.

Skid buffers
^^^^^^^^^^^^

Ready and data are both registered at the pins of the transmit PCS port, so a
change of ready takes effect about four cycles later, and up to eight blocks
are then in flight. The transcoder's input buffer holds 16 blocks and drops
ready while fewer than eight would be free. The configuration input has the
same two-register loop at one word a cycle and a buffer of at least four
words.

Receive marker search
^^^^^^^^^^^^^^^^^^^^^

The marker of a lane recurs every 1,360 *P* lane bits. Because
1,360 *P* mod 25 = 10 *P* mod 25, its bit offset within the 25-bit lane word
moves by a multiple of five from one period to the next. The search keeps a
phase that follows this shift and tests ``AM_SEARCH_OFFSETS`` offsets a
cycle, dwelling one period on each group of offsets. A lane therefore locks
within ``ceil(25 / AM_SEARCH_OFFSETS) + 2`` marker periods: about 1.5 ms with
the standard period of 4,096 codewords and five offsets. Throughput does not
depend on the number. Five was planned, and one to ten is accepted.

The number was set from the first synthesis. At five offsets the partition
synthesized to 38,266 cells and at one to 37,151, against the planned 27,000,
so one offset comes nearest and is the setting. The search is a small part of
the partition (about 1,300 cells a lane at one offset); the transcoders, the
gearbox and the lane memories' write logic dominate. With one offset a lane
locks within 27 marker periods, about 5.7 ms at the standard period.

Top ``crozon_fec``
------------------

===================== ==================================================================
Unit                  Job
===================== ==================================================================
``cfg_decoder``       Configuration packets, the register bus, the top registers and the
                      responses.
``lane_xbar_tx``      16x16 crossbar of 25-bit lanes, partitions to PMA, three stages.
``lane_xbar_rx``      16x16 crossbar, PMA to partitions, three stages.
``sys_loopback``      Transmit PMA lanes back to the receive crossbar at the lane ports.
``err_counters``      Accumulators under each partition, the flush engine and two
                      ``fakeram_256x64`` memories.
``reset_sync``        Reset synchronizer and the partitions' reset registers.
Clock muxes           One a shift phase, five in all.
===================== ==================================================================

Counters
^^^^^^^^

There are 64 counters of 64 bits (16 a port), held in two single-port
memories of 256 words, 32 counters in each. The flush engine visits the
counters of a memory one at a time, with a read, a write and a free slot for
configuration, so a round takes 96 cycles and a configuration access waits
at most two. With the flush bus pipeline a counter is flushed at least every
110 cycles. At the highest increment rate (25 PRBS errors a lane a cycle)
that is 2,750, so 12-bit accumulators (4,095) hold a round with margin.

The value in flight between an accumulator and its memory write belongs to
the counter until the write. A read adds it and a clear cancels it, so a read
or clear is exact in every cycle of a flush.

Clocks and modes
----------------

========= ================== ========== ======= ============ ====================
Mode      Clock              Source     Period  Rising edge  Uncertainty (setup,
                                                             hold)
========= ================== ========== ======= ============ ====================
func      ``clk``            ``clk``    941 ps  0            28 ps, 8 ps
shift     ``scan_clk_top``   same name  5 ns    0            150 ps, 8 ps
shift     ``scan_clk_p0``    same name  5 ns    1 ns         150 ps, 8 ps
shift     ``scan_clk_p1``    same name  5 ns    2 ns         150 ps, 8 ps
shift     ``scan_clk_p2``    same name  5 ns    3 ns         150 ps, 8 ps
shift     ``scan_clk_p3``    same name  5 ns    4 ns         150 ps, 8 ps
========= ================== ========== ======= ============ ====================

The two modes are exclusive, and every clock is synchronous to the others in
its mode. Five phases in 5 ns leave 1 ns between active edges, above the
0.8 ns that the specification asks. ``scan_mode`` selects, for each domain,
the functional clock or that domain's shift clock in a clock mux, so each
partition has one clock port ``clk``. At partition level the shift clock is
defined on that port and is also named ``clk``. Capture (``scan_mode`` 1,
``scan_en`` 0) is not signed off.

The staggered phases create hold exposure at every partition port in shift.
The only shift paths that cross a partition edge are the chains' own ports,
because every chain stays inside its partition. Their budgets below give
each side half of the 1 ns spacing.

Resets
------

Flops are scan flops without asynchronous reset. ``rst_n`` is asynchronous at
the macro. The top synchronizes it in two stages and drives each partition's
``rst_n`` from a register clocked by that partition's clock.

========================= ===================================================================
Reset                     Effect
========================= ===================================================================
Macro ``rst_n``           Everything to its reset value, counters cleared by the zero sweep,
                          then both reset sequences in every port, so that codewords inside
                          the codec from before the reset are dropped.
Port transmit (TX_RESET)  Ready falls at the pin, four cycles later the transmit datapath is
                          reset for 455 cycles, ready rises one cycle after the release, and
                          the path waits for a marker group. ``rs_par`` beats are dropped.
Port receive (RX_RESET)   The receive datapath and checkers are reset for 455 cycles while
                          ``rs_cor`` beats are dropped, and the lanes are searched again.
========================= ===================================================================

A transmit framing error or underrun runs the transmit sequence, and a lock
loss or skew overflow runs the receive one. Blocks accepted before a
transmit reset and not yet on the lanes are discarded, so the sequence never
waits for a drain that might not finish.

Transmit framing
----------------

After any reset the transmit path drops PCS blocks until the first AM of PCS
lane 0, while the lanes send the idle word. That marker group starts
codeword 0, and every later group must start a codeword whose index is a
multiple of *P*. The marker period is 4,096 codewords in 100GBASE-R and is
programmable for test. A group anywhere else, or a missing group, is a
framing error.

PRBS lane seeds
---------------

Each lane sends PRBS31 (x^31 + x^28 + 1) or PRBS9 (x^9 + x^5 + 1), and lane
*k* sends lane 0's sequence advanced by 0, 2^(n-1), 2^(n-2) and
2^(n-2) + 2^(n-1) bits for *k* = 0 to 3. A PMA that bit-multiplexes lanes 0
and 1 (or 2 and 3), even lane first, must still see a valid PRBS.

To see why, let *u* be the multiplexed stream, with the even lane on the even
bits. Decimating a maximal-length sequence of period *N* = 2^n - 1 by two
gives the same sequence, shifted, so the even lane is a copy of the PRBS. The
odd bits satisfy u[2i+1] = u[2(i + (N+1)/2)], so the odd lane is the even lane
advanced by (N+1)/2 = 2^(n-1). For PRBS31 that is 2^30 bits, and for PRBS9
256. The pairs are set a quarter period apart from each other. A different
bit-mux order would need other seeds, so one order is supported.

Port budgets
------------

The top's port delays are the specification's: PCS 375 ps, codec 425 ps,
PMA 470 ps and configuration 500 ps of the 941 ps cycle. The macro's PCS and
codec pins pass through port buffers straight to the partition's registered
pins, which lie about 10 um below them, so the top adds no register and no
cycle there. The partition gets the top's budget plus 25 ps for that buffer
and wire.

=================================== ================ =======================================
Partition ports                     Delay (in, out)  Reason
=================================== ================ =======================================
``pcs_*``                           400 ps           375 ps plus the top's buffer and wire
``rs_*``                            450 ps           425 ps plus the top's buffer and wire
``lane_*``, ``reg_*``, ``stat_*``,  470 ps           registers in the top's strip, half a
``rst_n``                                            cycle each side
``scan_*`` (shift)                  2,000 ps         two fifths of the 5 ns shift period
=================================== ================ =======================================

The lane crossbars have three register stages each way, so a partition lane
port reaches the macro pin in exactly three cycles for every mapping. On
transmit, stage one sits under the partition, stage two next to the output
lane after the 16:1 select, and stage three drives the pin. On receive the
pin feeds stage one, and stage three drives the partition's lane port.

Floorplan
---------

Partition
^^^^^^^^^

The partition is one wide by two high at 48% routed utilization. Its outline
comes from the routed cell area of its first signed-off layout (R18): 8,770
um2 of cells, taps and register files at 48% need a core of 18,270 um2, and
a 1:2 core of whole sites (0.054 um) and rows (0.27 um) is 95.04 x 192.24 um
(1,760 sites by 712 rows). With a 1.08 um core margin the die is 97.2 x
194.4 um. The floorplan check holds the routed utilization between 47% and
49%. Transmit runs down the west half and receive up the east half. The
four transmit memories stand in a column at the west core edge, mirrored so
that their pins face inward, and the four receive memories in a column at
the east edge in R0.

PCS transmit pins are on the north edge's west half, PCS receive pins on its
east half, and the codec pins between and beside them. Lane, register and
status pins are on the south edge, and clock, reset and scan pins in the
middle of it.

The partition routes on M1 to M6. M6 runs east-west at a 64 nm pitch, so the
194.4 um partition has 3,037 M6 tracks. Along its south side a band
carries no partition M6 signal routing, so that the top can run the
crossbar's lane buses over it. The partition's M6 supply straps (two 0.288 um
straps every 5.4 um) continue through the band and take about 12 of every 84
tracks. One third of all M6 tracks is 1,012, which the band provides at
1,012 x 0.064 / 0.858 = 75.5 um.

Its grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are
the M6 straps. A register file draws about 11 mA through 45 M4 supply
stripes a rail. With only the core's M5 straps (a pair every 5.4 um) over
it, the memories dropped 0.63% against the partition's 0.4% share, so the
memories get M5 straps of their own every 1.08 um, with vias to every M4
stripe and every M6 strap that crosses them. The rows above the last regular
M6 pair then read the worst drop, 0.47%, and one more M6 pair runs just under
the core's north edge.

Top
^^^

The top follows from the partition: four partitions of 97.2 x 194.4 um in
one row, all in R0, in port order from west to east, with 12 um channels
between them and 8 um to the west and east die edges, over a 46.44 um logic
strip and under a 5.4 um north margin, is 440.8 x 246.24 um. Each port's PCS
and codec pins lie on the north edge directly above its partition, with
their port buffers in the north margin.

The logic strip runs along the south edge. It holds the first
crossbar stage under each partition, the output stages next to their PMA
pins, the loopback, and each partition's counter accumulators under it. Both
counter memories, the flush engine and the configuration decoder sit at the
west end under partition 0, with the configuration pins at the south-west
corner, because the middle of the row is the busiest cut. The memories are
placed unrotated or mirrored, since a FinFET memory cannot be turned by 90
degrees, with their pins facing east toward the flush engine.

At the middle cut, with all lanes remapped across it, 400 crossbar bits cross
each way (800 in all). The register bus crosses as one broadcast request bus
and one daisy-chained read return (about 80 wires), and the flush bus as
about 80 more. Against this the partitions' M6 bands offer about 1,010 free
tracks and the strip's M4 and M6 about 1,100, so the cut is planned at no
more than 70% of them.

PMA, scan, clock and reset pins are on the south edge, with ``clk`` in the
middle. The top routes signals to M7. M7 also carries straps down to the
partitions' M6, and M8 and M9 form the supply mesh fed from bumps on a 50 um
pitch for each rail, centred on the die (8 by 5 bumps a rail on the
440.8 um outline). On this outline the nearest VSS bump stands about 48 um
east of the western counter memory, and with 1.6 um mesh straps every 10 um
the top's sign-off drop read 2.53% there (R26). M8, which runs east-west,
therefore has 2.0 um straps (the layer's widest) every 6 um a rail, and M9
2.0 um straps every 10 um a rail. For IR analysis each bump feeds the M9 straps at points
spread under a 16 um pad, not at one point. The counter memories get M5
straps every 1.08 um, as the partition's register files do. With only the
core's straps over it, the western memory, which stands in the south-west
corner, read 13.3 mV on the earlier 455.92 um outline, the top's worst drop
at 1.90% of its 2.0% share (R19).

Scan
----

Chains hold at most 450 flops and are balanced within 5% across the macro.
Each partition's chains stay inside it, on its own phase, with its own ports,
and the top's chains stay in the top. The first synthesis gave about 8,300
flops a partition and 4,800 at the top, so a partition has 19 chains of about
437 and the top 11 of about 436, 87 in all.
A chain that crosses from one phase to another gets a DLLx1 lockup latch at
the crossing, and no chain ends on a synchronizer's first stage. Memory
enables are held off while ``scan_en`` is 1.

Budgets
-------

========================= =====================================================================
Item                      Budget
========================= =====================================================================
Static IR drop            3% at 1.25 times workload power is 2.4% at workload power. The top
                          takes 2.0% and the partition 0.4%, since their drops add.
Memory power for IR       1.8 mW per 128x64 and 2.2 mW per 256x64 in function, 0.1 mW in shift.
Vt                        RVT first for flops and clock buffers, LVT and SLVT for repair, SLVT
                          at most 25% of cells.
Cells                     About 27,000 placed cells a partition and 20,000 at the top, 128,000
                          in all.
Memory hold               The memories ask 50 ps of hold at every corner. It is met by clocking
                          them a little early and placing their driving flops beside their
                          pins, not by long chains of delay cells.
Hold                      Closed at the fast corner in both modes without costing setup at the
                          slow corner.
========================= =====================================================================

The memory views are abstracts with a typical-only timing model. Every figure
that rests on them (memory paths, memory power) is an estimate.

Power
-----

At the workload, release 1.2 draws 198.3 mW in the macro: 115.8 mW of logic,
20.5 mW in the clock tree and 62.0 mW in the memories at the specification's
figures. Release 1.3 must draw 185 mW or less with the same function, so
13.3 mW must go. The flops alone take about 65 mW (8,306 a partition at
14.13 mW and 4,798 at the top at 8.29 mW), and every flop is clocked in every
cycle, because a register holds its value through a recirculating mux. Most
of that is clock pin power, which is the same whether the flop loads or not.
A register that loads in few cycles is therefore worth gating.

We measured how often each candidate group loads with
``scripts/enable_duty.py``. It builds the testbench in Verilator with a probe
that traces each signal named in ``scripts/clock_gate_groups.txt``, runs
``+test=workload`` (the run whose activity the sign-off power is taken on),
and evaluates each group's enable on the values just before every rising
edge of its clock, over the whole run. The enable is the condition under
which the group loads, and for a group with a synchronous reset it includes
the reset. A signal missing from the trace stops the script with an error.

The saving of a group follows from release 1.2's sign-off power per
instance (typical corner, workload activity). While the gate is off, a flop
saves its clock pin power (1.276 uW, the median of the flops whose data never
switched) and its share of the leaf clock buffers (0.453 uW a flop in the
partition, 0.464 uW at the top). The cell driving the D pin of a flop with an
enable goes with the recirculating mux. Against this we count one ICGx1 for
every 64 flops of an enable, at 3.70 uW enabled and 1.48 uW disabled from the
kit's typical Liberty, plus 1.14 uW for its clock pin. Partition groups count
four times, and their duty is the mean over the four ports.

==================== ================================== ====== ================================================ ====== =======
Group                Unit (instances)                   Flops  Enable                                           Duty   Saving
                                                                                                                       (mW)
==================== ================================== ====== ================================================ ====== =======
``tx_fifo``          ``tx_transcoder`` (4)              816    entry written (one enable an entry)              0.114  4.84
``tx_t1``            ``tx_transcoder`` (4)              269    ``t1_load``                                      0.342  1.26
``tx_x``             ``tx_transcoder`` (4)              257    ``block_advance``                                0.342  1.21
``tx_row_prev``      ``tx_transcoder`` (4)              11     ``block_advance`` and ``t1_marker``              0.022  0.06
``gearbox_g1``       ``tx_gearbox`` (4)                 358    not ``g1_valid``                                 0.411  1.50
``gearbox_buffer``   ``tx_gearbox`` (4)                 356    ``land`` or ``emit``                             0.889  0.47
``lane_write``       ``tx_lane_map`` (4)                240    ``beat_valid``                                   0.889  0.22
``parity_hold0``     ``tx_lane_map`` (4)                100    parity beat 0 or 2 accepted                      0.034  0.65
``parity_hold1``     ``tx_lane_map`` (4)                100    parity beat 1 accepted                           0.017  0.66
``lane_read``        ``tx_lane_map`` (4)                480    ``out_consume[1]``                               0.383  2.14
``deskew_word``      ``rx_deskew`` (16)                 200    ``read_pending``                                 0.440  0.82
``deskew_write``     ``rx_deskew`` (16)                 228    ``write_now``                                    0.474  0.88
``deskew_low``       ``rx_deskew`` (16)                 100    not ``write_now``                                0.526  0.32
``deskew_read``      ``rx_deskew`` (16)                 28     ``read_next``                                    0.440  0.06
``rx_history``       ``rx_transcoder`` (4)              300    ``beat_accept``                                  0.826  0.55
``rx_pending``       ``rx_transcoder`` (4)              132    ``stage_b_valid``                                0.317  0.63
``port_scratch``     ``port_regs`` (4)                  32     reset or SCRATCH write                           0.003  0.21
``port_period``      ``port_regs`` (4)                  16     reset or AM_PERIOD write                         0.002  0.10
``port_tx_period``   ``port_regs`` (4)                  16     reset or end of the transmit hold                0.002  0.10
``port_rx_period``   ``port_regs`` (4)                  16     reset or end of the receive hold                 0.002  0.10
``acc_prbs``         ``err_accumulators`` (4)           192    reset, flush, clear or an increment              0.042  0.31
``acc_cor_sym``      ``err_accumulators`` (4)           192    reset, flush, clear or an increment              0.042  0.31
``acc_events``       ``err_accumulators`` (4)           288    reset, flush, clear or an increment              0.077  0.44
``acc_blocks``       ``err_accumulators`` (4)           96     reset, flush, clear or an increment              0.873  0.00
``flush_read``       ``err_flush`` (1)                  128    ``stage_valid[m][2]`` (one enable a memory)      0.323  0.14
``flush_request``    ``err_flush`` (1)                  141    ``capture``, ``finish`` or ``arrival_request``   0.026  0.23
``cfg_buffer``       ``cfg_decoder`` (1)                132    entry pushed (one enable an entry)               0.003  0.22
``cfg_header``       ``cfg_decoder`` (1)                31     request taken in ``Idle``                        0.035  0.05
``cfg_response``     ``cfg_decoder`` (1)                64     response data arrives                            0.019  0.11
``cfg_spare``        ``cfg_decoder`` (1)                64     response starts or a word leaves                 0.097  0.10
``top_xbar_maps``    ``top_regs`` (1)                   128    reset or a crossbar map write                    0.001  0.22
``top_loopback``     ``top_regs`` (1)                   48     reset or a LOOPBACK or SCRATCH write             0.004  0.08
==================== ================================== ====== ================================================ ====== =======

Flops are counted in one partition, and the accumulators under all four
partitions together. Savings are for the whole macro.

All groups together would save 20.3 mW before the gates' own power and
19.0 mW after it. Without the groups that load in more than three quarters
of the cycles (``gearbox_buffer``, ``lane_write``, ``rx_history`` and
``acc_blocks``) and the three smallest (``tx_row_prev``, ``deskew_low`` and
``deskew_read``), the rest save 18.2 mW before the gates and 17.3 mW after
them, against the 13.3 mW needed. The partition's groups alone give
15.1 mW. The target is therefore reachable with gating alone, with about
4 mW to spare for what the estimate leaves out: the clock tree built behind
the gates, the enable logic, and the switching of the data that the gated
flops still load.

Gates as built
^^^^^^^^^^^^^^

Release 1.3 gates the groups in the table above but for those that load in
most cycles and the smallest ones. The transmit FIFO gets one gate an entry
(68 flops). The top's registers and the decoder's request registers
(``cfg_header``, ``cfg_response``, ``cfg_spare``) stay as they were, because
their enables come through the request decode and are too deep for a gate. A gated register (``rtl/common/gated_register.sv``) places one
``clock_gate`` for every slice of at most 64 flops, all on the same enable,
and holds by its gated clock with no feedback mux. A group with a synchronous
reset keeps it inside the enable and the data, so every register takes the
macro reset and the 455-cycle port resets in the same cycles as before. The
accumulators of counters that are idle together share a gate, and a counter
whose gate opens for a neighbour adds zero. Every gate's test pin is the
level's ``scan_en``, so every gate is open in shift.

We measured the built gates with ``scripts/enable_duty.py --gates``, which
takes each gate and the flops on its gated clock from the synthesized
netlist and traces the gated register's enable in the workload run. The
saving here counts clock pins and leaf buffers only, less the gates.

=============================================== ====== ====== ====== ========
Unit                                            Gates  Flops  Duty   Saving
                                                                     (mW)
=============================================== ====== ====== ====== ========
``tx_transcoder`` (FIFO, T1, T2)                22     1,342  0.204  7.12
``tx_lane_map`` (parity holds, read window)     12     680    0.278  3.24
``tx_gearbox`` (G1)                             6      358    0.411  1.37
``rx_deskew`` x4 (write word, read word)        8      428    0.459  1.49
``rx_transcoder`` (pending pair)                3      132    0.317  0.58
``port_regs`` (SCRATCH, AM_PERIOD and copies)   4      80     0.002  0.51
``err_accumulators`` x4                         16     672    0.057  1.06
``err_flush``                                   5      269    0.158  0.38
``cfg_decoder`` (input buffer)                  4      132    0.003  0.22
=============================================== ====== ====== ====== ========

Gates and flops of the partition's units are per partition, and the duty is
weighted by flops. Each partition has 55 gates with 3,020 of its 8,306 flops
behind them, and the top 25 gates with 1,073 of its 4,798 flops, so 13,153
flops of the macro are gated. The estimate comes to 16.0 mW without the
muxes, against the 13.3 mW needed. Synthesis keeps all 80 gates and every
flop, and the cells fall from 37,044 to 33,732 in the partition and from
20,888 to 20,326 at the top, mostly the removed muxes.

RTL freeze
----------

The RTL is frozen at commit ``450a6ee``. Every routed layout and full
sign-off run from R10 on was built from it, and the layout changes since
then (power grid, port buffers, clock branches, the ECO stage, the outline)
touch no RTL. The one change since is the removal of the unused clock gate
wrapper (``rtl/common/clock_gate.sv``, instantiated nowhere) in ``c5b6d7f``,
on a review finding; synthesis gives the same cell count, and the layouts
from R24 on are built from that RTL. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit.

Release 1.3's RTL is frozen at commit ``96a562d``: the clock gates of
``01407af``, with the PRBS restart and the readies in reset mended in
``c76399c`` on three failing tests, and the PRBS checkers' reload on a
restarted stream in ``96a562d`` on a fourth. The routed runs of the gated RTL, R41
to R53, called for layout and flow changes only: the partition's outline,
setup and hold repair, the tree's gate balance and the clock cells' spacing,
the scan order, the partition's M5 straps and the own scan check. A later
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.
