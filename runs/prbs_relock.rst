PRBS checker relock (R58 and R59)
=================================

The repair of R54 to R57 restarted the PRBS generators only on a CONTROL
write that changes TX_MODE, but the checkers could still be left on a
stream that no longer existed. Every CONTROL write makes them search from
that cycle, and the stream that the write starts reaches them only after
the loop's delay, or after a TX_RESET only once the 459-cycle transmit
reset has ended and the generators start again from their seeds. In
between the old stream is still in the loop, so the checkers found four
matching words in it, locked, ran free and never searched again. The same
happened after two writes that leave a PRBS mode and return to it within a
loop's delay. On a clean loop they then counted about 12 errors a lane a
cycle until CONTROL was written again.

We mended the cause rather than the two cases (``96a562d``). Each checker
now keeps a second 31-bit history of the received bits and predicts every
word from it, locked or not. When four words in a row follow the
polynomial there and the locked state mispredicts the fourth, the state is
loaded from the received bits in the next cycle. On a clean loop the
checker then counts errors on at most the first seven words of a restarted
PRBS31 stream, or six of PRBS9, whatever the loop's delay. Bit errors and
an inverted lane do not follow the polynomial, so they are still counted
without a reload, up to 25 a cycle.

Test that fails before the mend
-------------------------------

``prbs_relock`` (inside the sign-off run ``prbs``, and alone by name) loops
ports 0 and 1 inside the macro and ports 2 and 3 through 40 and 520 cycles
of channel delay. It writes two CONTROL values back to back that leave the
PRBS mode and return to it (through idle, FEC or the other polynomial),
then CONTROL with TX_RESET in the same mode, and after each step requires
the checkers locked and PRBS_ERR not growing once the new stream has come
round the loop. The lane checker now follows both, word by word. On
``36be976``'s RTL (Verilator, ``+max_errors=100``) it failed with 48
errors, all of this kind (one line of each case)::

    ERROR cycle 5368: port 0 lane 0 PRBS_ERR grew by 9917 in 803 cycles from its clear (CONTROL 00000220 then 00000110 back to back), checker locked
    ERROR cycle 5540: port 2 lane 0 PRBS_ERR grew by 10461 in 839 cycles from its clear (CONTROL 00000130 then 00000110 back to back), checker locked
    ERROR cycle 7478: port 2 lane 0 PRBS_ERR grew by 10537 in 839 cycles from its clear (CONTROL 00000100 then 00000110 back to back), checker locked
    ERROR cycle 7577: port 3 lane 0 PRBS_ERR grew by 10782 in 863 cycles from its clear (CONTROL 00000110 then 00000220 back to back), checker locked
    ERROR cycle 9691: port 0 lane 0 PRBS_ERR grew by 10029 in 803 cycles from its clear (TX_RESET in PRBS31), checker locked
    ERROR cycle 9962: port 3 lane 0 PRBS_ERR grew by 10776 in 863 cycles from its clear (TX_RESET in PRBS9), checker locked
    BENCH FAIL (48 errors)

The earlier parts of ``prbs`` and the other eleven runs passed there, and
all twelve pass on the mended RTL.

Runs
----

R58 laid out ``0e16185`` (the mended RTL) in a fresh clone, 8 threads.
Every own check passed. The partition's sign-off passed every check but
``mutants`` (25 of 30 against a bar of 26, with its bench of then, which
had no relock test) and ``record``. The top's read +7.2 ps of hold at FF
against the +10 ps asked, on ``pcs_tx_data[488]`` into ``u_port3``::

    0.1196 ^ u_port3/clk (fec_port)
    0.1187   library hold time
    0.2536   data arrival time
    0.0072   slack (MET)

The flow's ECO had held that path at +15.2 ps. Read into a flow session,
sign-off's SPEF gives the partition's clock pin at 119.7 ps and the flow's
own extraction at 109.1 ps, on the same layout and libraries. The
registers behind the input ports take 5 ps more hold uncertainty in the
flow, but a partition's clock pin times all of its input pins, so the
extra never reached these paths. Two reruns of R58's top from its tree
tried the cure: the extra on the partitions' clock pins (1,760 hold
buffers, sign-off's slack check +11.5 ps), and, kept in ``908727c``, a
minimum input delay 5 ps earlier on the 1,496 input ports that reach a
partition, in function mode only (1,741 hold buffers).

R59 laid out ``908727c`` in a fresh clone with an empty build folder (8
threads; both flows in 12 minutes), and every own check passed. Its
partition came out equal to R58's. Both levels' sign-off with ``--record``
then passed every check but the partition's ``mutants`` (25 of 30): bit 22
of the PRBS9 prediction from the received bits stuck at 1 survived, since
it only delays the reload by tens of words and the test waited 100 cycles.
``9a358e8`` bounds the errors of every round trip by the specification's
words and adds sixteen round trips on port 2; on a copy of the RTL with
that fault, ``prbs_relock`` failed on the bound (``port 3 lane 1 PRBS_ERR
723 through CONTROL 00000230 then 00000220 back to back, above 25 x (3
intermediate words + 6) = 225``) and on the RTL it passed, its largest
count 140. R60 is the sign-off with ``--record`` of R59's layouts at
``9a358e8``, one level at a time. It said ``SIGNOFF PASS`` at both levels (28 checks
for the partition, 29 for the top), the partition's mutant check catching
26 of 30 and 15 of 20 and the top's 27 of 30 and 17 of 20, and wrote
``runs/signoff.csv``. Its layout figures are R59's. The excerpts are
``signoff_excerpts/R60_*.txt``.

====================================== ============== ============== ==============
Figure                                 R57            R58            R59 / R60
====================================== ============== ============== ==============
Partition setup SS / hold FF (ps)      +108.2 / +12.5 +82.6 / +12.3  +82.6 / +12.3
Top setup SS / hold FF (ps)            +78.3 / +12.9  +70.7 / +7.2   +77.1 / +12.5
Top shift setup SS (ps)                +90.2          +107.1         +98.9
Flat setup SS / hold FF (ps)           +66.8 / +14.4  +69.1 / +14.8  +69.3 / +14.8
Hold buffers, partition / top          1,688 / 1,349  1,891 / 1,421  1,891 / 1,741
Tree stage skew SS, partition / top    23.6 / 36.9    41.1 / 23.7    41.1 / 23.7
Tree port registers SS, part. / top    7.2 / 12.2     19.5 / 13.5    19.5 / 13.5
Sign-off clock skew, partition / top   27.4 / 68.8    44.7 / 67.0    44.7 / 66.5
Sign-off port skew, top                15.1           31.1           30.4
Macro power, specification memories    180.3 mW       -              182.6 mW
Shift power (own IR estimate)          45.31 mW       -              45.79 mW
Placed cells, partition / top          38,165/28,621  39,201/28,538  39,201/28,856
Mutants, partition                     26/30, 15/20   25/30, 15/20   26/30, 15/20 (R60)
====================================== ============== ============== ==============

What failed or went unchecked
-----------------------------

* R59's layout misses four of release 1.3's targets, all in the clock
  trees and the hold repair: the partition's tree stage skew (41.1 ps
  against 28.7 at SS) and its port register offset (19.5 against 15.9 ps),
  the top's sign-off clock skew (66.5 against 62.5 ps) and port register
  skew (30.4 against 18.6 ps), and the top's hold buffers (1,741 against
  1,508). The partition's tree spans 300 to 341 ps between two gated
  groups (``g_rx_lane[0].u_rx_deskew.u_word`` early,
  ``u_rx_transcoder.u_pending`` slice 2 late); the top's port skew is the
  reset synchronizer's output register of port 3, 31 ps after the mean.
  None was worked on in this repair.
* The partition's sign-off clock skew rose from 27.4 to 44.7 ps; no target
  is set on it.
* One new mutant survives (partition 105 of R60, ``tb/mutants.rst``),
  allowed by the interface.
* ``prbs_relock`` gives a checker 100 cycles past the loop's delay before
  its quiet window, and its windows run 803 to 863 cycles. The bench does
  not follow a TX_MODE change during a transmit reset in a PRBS mode, and
  after a transmit reset outside the FEC mode it leaves that port's FEC
  words unchecked until its next transmit reset in the FEC mode.
* The unit bench that first tried the checker's reload (loops of 0 to 520
  cycles, random bit errors, an inverted lane) was a throwaway and is not
  in the tree.
