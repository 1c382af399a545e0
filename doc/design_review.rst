Design review
=============

The plan was reviewed twice from the requirements and the plan alone: once
before design work and once after the interface was written. Each finding
below came with a failing case worked through the plan. The plan and ``doc/interface.rst`` carry the fix, and the last column
names the testbench run (``+test=NAME``, see ``tb/README.rst``) or the flow
run (``runs/``) that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ready at the transmit PCS port acts about four cycles late, so with the PCS always valid up to eight blocks arrive with nowhere to go. The configuration input has the same loop.
     - high
     - A skid buffer in the transcoder with ready driven from its free space and the blocks still in flight. The configuration input has a skid buffer of at least four words.
     - ``workload`` (PCS always valid, every block counted end to end, random configuration traffic)
   * - DR-2
     - A port reset written while ready is high: the pin shows ready for two more cycles, and blocks are accepted by logic in reset.
     - high
     - The reset sequencer drops ready first, waits four cycles, then resets the datapath. On release the reset ends first and ready rises a cycle later.
     - ``reset_port`` (pin assertion on ready, reset in mid-traffic, transfer in the first cycle after)
   * - DR-3
     - The codec lies outside the reset. After a transmit reset the next parity belongs to an old codeword, and after a receive reset the decoder's tail is framed as a new codeword.
     - high
     - Start flags on every codec stream, the codec drops a partial codeword on a new start, and a port reset lasts 455 cycles (the 400-cycle codec bound plus 55) while ``rs_par`` and ``rs_cor`` beats are dropped.
     - both ``reset_port`` runs (port resets at several message beats, codec latency at its least and largest)
   * - DR-4
     - After a reset the transmit path counts codewords from the first block it accepts, so markers land at random places in a codeword and the receiver never locks.
     - high
     - After any reset the transmit path drops blocks until the first AM of PCS lane 0, and that group starts codeword 0.
     - ``reset_macro`` and ``reset_port`` (releases at several offsets in the marker period, each followed by lock and clean data)
   * - DR-5
     - The decoder knows a codeword is uncorrectable only at its last beat, so 76 of 80 blocks leave unpoisoned.
     - medium
     - The decoder returns the flag and the per-lane correction counts on the first beat. Its latency bound of 400 cycles includes the whole search.
     - ``fec_errors`` (assertion that no block of an uncorrectable codeword leaves unpoisoned)
   * - DR-6
     - The counter memories are never written after reset, a read between a flush's read and write misses counts, and reads that always win starve the flush.
     - medium
     - Zero sweep after macro reset with counter requests held, flush priority with a free slot every third cycle, read = memory + accumulator + value in flight, clear acts on all three, 12-bit accumulators.
     - ``counters`` (read in the first cycle after reset, back-to-back reads at 25 errors a cycle, clear while counting) and the register read-back at the start of every run
   * - DR-7
     - Registering the PCS and codec groups at the top would add about 2,800 flops and a cycle each way.
     - low
     - The macro's PCS and codec pins pass through port buffers to the partition's registered pins. The top registers only PMA and configuration ports.
     - ``runs/first_synthesis.rst`` (top flop count, R3) and ``runs/first_placement.rst`` (placed top, R6)
   * - DR-8
     - At the middle cut 800 crossbar bits and about 270 bus wires meet about 700 free tracks, and counter memories in the middle of the strip block M1 to M4 there.
     - high
     - Counter memories, flush engine and configuration decoder at the west end, one broadcast register bus and one daisy-chained read return, no macro in the middle of the strip, and a partition M6 band leaving a third of the M6 tracks free.
     - ``check_floorplan`` (band free tracks, memories at the west end); the routed top (R19, ``runs/second_route.rst``), since the crossbar's wires are the same for every mapping and all of them cross the middle cut: global route left 42 tracks of overflow on 42 gcell edges, none short of tracks, and detailed routing ended with no violation; on the specification's outline the routed top R29 (``runs/outline_closure.rst``) left 31 tracks of overflow on 31 edges at global route, none short of tracks, and routed clean
   * - DR-9
     - Cells and area leave out hold buffers and tree growth. At five buffers a memory input, eight memories need 3,200 to 5,760 cells.
     - medium
     - Memory hold met by early clocks and flops beside the pins, growth to placed cells measured at the first placement, outline sized from it.
     - ``runs/first_placement.rst`` (outline sized from R4); routed cell counts in ``runs/README.rst`` (42,277 a partition in R18 at 44.4% utilization; on the outline derived from that routed area, 42,592 in R24 at 48.1%, held at 47% to 49% by the floorplan check; memory hold met at every corner in both runs' sign-off)
   * - DR-10
     - The top's 2.0% IR share fails with one feed point a bump.
     - medium
     - Feed points spread on the M9 straps under a 16 um pad; workload power estimate recorded at the first placement and held under about 185 mW.
     - ``runs/ir_first.rst`` (top 185.5 mW placed, estimate; worst drop 1.30% at 1.25 times power); the routed top's sign-off read 1.90% at 392.8 mW (R19, ``runs/second_route.rst``) and, with M5 straps over the counter memories, 1.78% at 393.3 mW (R22, ``runs/top_grid.rst``); on the specification's smaller outline, with 8 bumps a rail across, 2.53% (R26) and, with a 2.0 um M8 and M9 mesh, 1.63% at 393.6 mW (R29, ``runs/outline_closure.rst``) and, with release 1.1's top, 1.63% at 391.6 mW (R35, ``runs/release_1_1.rst``), within the share, while the 185 mW budget is exceeded, mostly by the register files' power as the locked limits count it

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A short macro reset leaves old codewords in the codec, and their parity is attached to new ones.
     - high
     - After the macro reset every port runs both reset sequences, so old parity and corrected messages are dropped.
     - ``reset_macro`` (macro reset in mid-traffic)
   * - R2-2
     - A port reset that waits for accepted blocks to drain can hang when the encoder has stopped returning parity.
     - high
     - The sequencer waits a fixed four cycles after ready falls and then resets unconditionally. Accepted blocks not yet on the lanes are discarded.
     - ``reset_port`` and ``framing``
   * - R2-3
     - A gap in the transmit PCS stream underruns the lanes, and a marker group that resumes mid-codeword leaves every later group misplaced.
     - high
     - An underrun, or a marker group off a codeword boundary, sets its event bit and runs the transmit reset sequence. The lanes send the idle word until the next group.
     - ``framing`` (a 300-cycle gap, groups 7 blocks late and 30 early)
   * - R2-4
     - The counter memories turned by 90 degrees to face north, which a FinFET memory does not allow.
     - medium
     - Both memories are placed mirrored with pins facing east, and the floorplan check rejects R90 and R270.
     - ``check_floorplan`` (macro orientation)
   * - R2-5
     - A counter read or clear misses the value in flight from its accumulator to memory.
     - medium
     - The value in flight belongs to the counter until its memory write: a read adds it and a clear cancels it.
     - ``counters`` (reads and a clear while four lanes count 25 errors a cycle; each read within the bounds its sample window allows, totals exact)
   * - R2-6
     - Corrected flags sent with the message cannot cover the 30 parity symbols, so lane error counts are 5.5% low.
     - medium
     - The decoder returns four 4-bit corrected-symbol counts, one per FEC lane, on the first beat, covering all 544 symbols.
     - ``fec_errors`` (per-lane counts checked exactly)

Points raised without a failing case
------------------------------------

The deskew has a small fixed minimum delay, so that the latest lane never
reads a word in the cycle it is written. One fixed set of PRBS lane seeds
suits one bit-mux order per lane pair, so the interface states that order
(even lane first). A configuration clear during a flush's read-modify-write
has a stated outcome (the clear wins, and the value in flight is cancelled).

Clock gating review (release 1.3)
---------------------------------

The clock gating plan of release 1.3 (``doc/plan.rst``, Power) was reviewed
against the built design's flow, constraints and sign-off notes. Each
finding came with a failing case, and the flow or the plan carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The stock tree builder balances gated against free branches only coarsely (84 to 330 ps of skew are known). A gate and its branch take about 90 ps at SS, so the port registers leave sign-off's 5%-or-30-ps rule and paths from late gated flops lose more than the setup margin.
     - high
     - The tree stage places each gate at the centre of its flops, builds its branch first as one level of leaf buffers, lets the builder hang the gate at the depth its branch needs, then sizes the gate (or moves it up a level) until its flops' mean arrival meets the free flops'. In the partition a balance then steps the buffers and gates above the flops furthest from the mean, one step at a time while each lowers the flops' excess over 10 ps at SS and FF: another kind, alone or with a buffer of its own ahead of the cell or beside its parent. At the top, the flops on clock branches of their own and the scan lockup latches are brought to the mean at the tree and again on the global routes. The stage report gives skew, port-register skew and gated against free mean arrival at SS and FF.
     - Tree-stage report of every routed run (``runs/clock_gating.rst``), held to 28.7 ps (partition) and 62.3 ps (top) of skew and 15.9 and 17.1 ps at the port registers; sign-off's clocks check at both levels
   * - CG-2
     - Both shift SDCs hold ``scan_en`` at 1, and OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so shift timing leaves every gated register unclocked and its chain hops untimed, in the flow, in sign-off and in the hand-off SDC.
     - high
     - The shift SDCs hold the scan flops' SE pins at 1 instead, and give ``scan_en`` the shift budget of each phase, so the flow, sign-off and the hand-off read the same constraints with every register clocked. The stage check and the stage report fail on, and count, every register that no clock edge reaches, in both modes.
     - ``make check-unclocked-fails`` (in CI: the check fails with ``scan_en`` held on its port), the stage report's count of unclocked registers (0 in every scene), sign-off shift setup and hold at both levels, and ``make check-flat-timing``
   * - CG-3
     - The scan stitcher traced a flop's clock back through pin A of each driver, and a gated flop's driver is a clock gate, so the stage stopped with an error.
     - medium
     - The stitcher passes a clock gate through its CLK pin. The scan shift check also fails a netlist whose gate takes SE from anything but ``scan_en`` through buffers and pairs of inverters; timing repair puts clock inverters (CKINVDC) on the buffered ``scan_en`` net too, which the check traces since R46a showed them.
     - Scan stitch of both gated netlists, ``make check-scan`` through every chain of both final netlists, and ``make check-fails`` (a gate with SE tied low, and one behind a single clock inverter; ``tests/cases/scan_gated.v`` takes SE through a CKINVDC and INV pair and must pass)
   * - CG-4
     - Release 1.2 reads +41.5 ps of setup flat before any gate, so a flat target of +47 ps could not be met by gating, which only adds checks.
     - medium
     - Flat setup is held at no less than +41.5 ps, and +47 ps is asked of sign-off at both levels, gating checks included. The flow's setup repair aims at 55 ps.
     - ``make check-flat-timing`` in both modes at SS and FF, and sign-off slack at both levels
   * - CG-5
     - Once ECO 1 is in the RTL its patch no longer applies, so ECO 1's make rules and CI runs would fail on the first landing.
     - low
     - ECO 1's rules, configurations and CI runs left the head with the change that took ECO 1 into the RTL (``3bdb026``). Release 1.2 is rebuilt from its own commit.
     - CI on the first landing of the release 1.3 work, and the README's table of release commits
