PRBS restart, readies in reset and gated shift timing (R54 to R57)
==================================================================

Three RTL defects and one constraint gap were found in the release 1.3 work
at ``5dc4103``, and all four went into one new layout of both levels.

* A TX_MODE write that changed the polynomial sent, in the cycle before the
  new mode's seed word, one lane word of neither pattern on every lane.
  ``prbs_gen`` picked its output word's polynomial from ``tx_mode[1]``,
  which changes together with the restart, while its state still held the
  old sequence. The polynomial is now latched at each restart, so word and
  state change polynomial together.
* Every CONTROL write restarted the generators as well as the checkers'
  search. At the end of a loop longer than a few cycles the checkers found
  the stream from before the write, locked on it, and then counted every
  bit of the restarted stream as an error. The generators now restart only
  on a write that changes TX_MODE, so a write that keeps the mode (or only
  turns RX_CHECK on) leaves the stream unbroken.
* ``pcs_tx_ready`` and ``cfg_in_ready`` cleared one cycle after the logic
  behind them entered reset, so a transfer presented in the first cycle of
  reset was accepted and lost. ``pcs_tx_ready``'s register now also clears
  from the ``rst_n`` pin, and ``cfg_in_ready``'s from the next value of the
  top's reset register (``reset_next``). Both invariants
  (``a_ready_low_in_reset`` in ``fec_port`` and ``cfg_decoder``) hold through
  reset.
* Both shift SDCs held ``scan_en`` at 1 on its port, and OpenSTA passes no
  rising edge through a clock gate whose SE is held at 1. Sign-off's shift
  timing therefore clocked none of the 13,153 registers behind the gates
  and timed none of their scan hops, and the hand-off shift SDC had the same
  gap. The case analysis now sits on the scan flops' SE pins, and
  ``scan_en`` is a timed input with the shift budget of each phase. At the
  top the paths counted from another phase's budget are crossings, bound to
  two shift periods with no hold check. The flow, the flat check and the
  hand-off now read the shift SDCs as committed.

Tests that fail before the mend
-------------------------------

Each defect has a test in the bench, run once on ``5dc4103``'s RTL with the
new bench (Verilator). The three tests run inside the sign-off runs
``reset_macro`` and ``prbs``, since sign-off takes twelve runs at most, and
can be run alone by name.

================== ================================================================================
Test               First lines on the old RTL
================== ================================================================================
``prbs_switch``    ``port 0 lane 0 sent 0000046 while changing from PRBS9 to PRBS31, neither the
                   PRBS9 word 060332b nor the first PRBS31 word 0000000``; ``BENCH FAIL (706
                   errors)``
``prbs_rewrite``   ``counter 0 (port 0 PRBS_ERR after CONTROL was written again with the same
                   value) reads 15719, expected 0``; ``BENCH FAIL (66608 errors)``
``reset_ready``    ``cfg_in_ready is 1 3 cycles after the first edge of the macro reset, with the
                   top in reset``; ``pcs_tx_ready is 1111 4 cycles after the first edge of the
                   macro reset``; ``BENCH FAIL (8 errors)``
================== ================================================================================

On the old RTL the stricter checks also fail ``reset_macro`` (the readies)
and ``prbs`` (its own mode changes). All twelve sign-off runs pass on the
mended RTL.

Runs
----

R54 was the first layout (``e431ec9``, fresh clone, 8 threads). The
partition's sign-off failed its electrical check on two items, and the run
was stopped before the top:

* ``port_buffers``: ``scan_en`` now switches in shift mode, and its port met
  the scan-out AND gates and flop SE pins with no buffer between. The scan
  stitch now puts one buffer behind the port (the top's placement has one
  already, and the chain-end gates now hang behind it).
* ``slew/func/SS``: one hold delay cell from the global route on
  (``hold5259``, HB1xp67 on four write mask pins of a register file, 460 ps
  against 320). Each hold repair is now followed by ``repair_design`` and a
  second hold pass.

R55 was a working copy of ``4bd0d75`` from R54's global placement, with the
partition's sign-off run beside the top's flow. The partition passed every
check but ``record`` (its figures differ from R52's rows). The top failed
``constrained`` on its crossings: the cross-phase ``scan_en`` paths were
false paths then, and a crossing must keep a bound, so ``83b19ec`` bounds
them instead. The partition's hold at FF read +9.6 ps, on ``scan_in[14]``
into the first flop of its chain, where the flow's ECO stage read +14.9 ps.

R56 ran ``83b19ec`` in a fresh clone, with R55's partition and the
bounded crossings. Its top came out equal to R55's (28,719 cells, 1,415
hold buffers, flat setup +57.6 ps), but a second full run beside it ran
the machine out of memory: the partition's ``rtl`` check lost its Yosys to
the kernel and said ERROR, and the run was stopped. A trial of
``97e8917`` on R55's partition from its tree on (5 ps more hold
uncertainty behind the input ports, ``signoff run --only slack``) read
+12.5 ps of hold and +108.2 ps of setup with 1,688 hold buffers.

R57 is ``97e8917`` in a fresh clone with an empty build folder: the targets
of ``make THREADS=8 signoff handoff power-split SIGNOFF_FLAGS=--record``,
with the partition's sign-off beside the top's flow and the own checks. It
met the same memory limit at first, so both levels' sign-off ran again
alone on the same layouts. It said ``SIGNOFF PASS`` at both levels (28
checks for the partition, 29 for the top) and wrote ``runs/signoff.csv``.
Every own check passed, and CI (``.ci/run``, empty HOME) passed on
``97e8917`` in a fresh clone in 22 min 52 s.

====================================== ============== ============== ==============
Figure                                 R52            R55            R57
====================================== ============== ============== ==============
Partition setup SS / hold FF (ps)      +89.5 / +11.9  +121.3 / +9.6  +108.2 / +12.5
Top setup SS / hold FF (ps)            +53.6 / +13.9  +61.7 / +11.5  +78.3 / +12.9
Top shift setup SS (ps)                +73.5          +97.6          +90.2
Flat setup SS / hold FF (ps)           +35.1 / +14.2  +57.6 / +14.4  +66.8 / +14.4
Hold buffers, partition / top          2,023 / 1,869  1,711 / 1,415  1,688 / 1,349
Tree stage skew SS, partition / top    29.9 / 31.0    23.6 / 21.8    23.6 / 36.9
Tree port registers SS, part. / top    16.6 / 22.4    7.2 / 10.1     7.2 / 12.2
Sign-off clock skew, partition / top   34.2 / 86.0    26.6 / 51.0    27.4 / 68.8
Sign-off port skew, top                13.2           13.9           15.1
Macro power, specification memories    179.7 mW       180.2 mW       180.3 mW
Shift power (own IR estimate)          45.25 mW       45.31 mW       45.31 mW
Placed cells, partition / top          38,486/29,115  38,205/28,719  38,165/28,621
====================================== ============== ============== ==============

The stage clock check on the partition reads every one of its 8,319
register clock pins clocked in shift mode with the committed SDC, and 3,020
unclocked with ``scan_en`` held at 1 on its port (``make
check-unclocked-fails``). Over the four partitions and the top that is
13,153 registers whose scan hops sign-off now times. Their worst shift
hold at sign-off is the level's worst: +12.5 ps in the partition and
+12.9 ps at the top, at FF.

What failed or went unchecked
-----------------------------

* The top's sign-off clock skew reads 68.8 ps against release 1.1's 62.5
  ps (R55's top read 51.0 ps, but its partition missed the hold asked). It
  is the last of release 1.3's open targets.
* Two full runs side by side exceed the machine's 47 GB: R56 and R57 each
  lost a Yosys to the kernel. Sign-off must run one level at a time.
* The bench reports two TX_MODE changes less than 12 cycles apart as an
  error rather than following them, and still leaves 12 cycles unchecked
  after a CONTROL write that keeps the FEC mode.
* The tester's 10 ns lead of ``scan_en`` ahead of any other phase's shift
  pulse is a constraint given to chip integration, not measured here.
* The mutant survivors are those of ``tb/mutants.rst`` again at both levels;
  their pin comparison was not repeated on this RTL.
* The release run was not made.
