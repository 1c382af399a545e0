Clock tree balance (R61 and R62)
================================

R59, the layout of the PRBS checkers' reload, gave away three clock
figures of release 1.3 that R57 had met, with the RTL otherwise unchanged
but for the checkers' received-bit histories (136 flops a partition):

* the partition's tree stage spanned 300 to 341 ps at SS (41.1 ps against
  28.7), between the receive deskew word registers of lane 0, whose gate
  stayed 23 ps early at its smallest size (lanes 2 and 3 17 to 20 ps), and
  the receive transcoder's pending words, 14 to 16 ps late behind a buffer
  that the builder put after their gates; whole free subtrees sat 13 ps
  either side of the mean, and the port registers reached 19.5 ps against
  15.9;
* the top's port register skew at sign-off was 30.4 ps against 18.6, set
  by port 3's reset synchronizer output register: the tree step had left
  it 17 ps late on the placement's estimates (the late-branch step's
  tolerance), and the routed tree's mean came 10 ps earlier than the
  estimate while the register's chain of single buffers kept its delay.

The RTL is that of ``96a562d``; only the flow changed.

What the flow does now
----------------------

``flow/clock_tree.tcl``, tree balance: once the gates are sized, the
balance takes one step at a time, the one that most lowers the sum of the
squares by which registers lie more than 10 ps from the mean of all, at SS
(latest rise) and at FF (earliest rise). Its candidates are the clock
buffers and gates above the outermost registers of four leaves; a step is
another kind, alone or with a clock buffer of the cell's own ahead of it
(early) or fed from its parent's input (late). It stops when no step
helps. The cells above a partition's clock pin or a lockup latch are held.

``flow/branches.tcl``: a register that is the one load of its own chain of
clock buffers is brought within 3 ps of the mean at the tree stage and again
on the global routes (``flow/global_route.tcl``), late ones by taking
buffers out of their chain, early ones by a buffer ahead, then each chain
buffer's kind; arrivals are midway between early and late as sign-off
takes them. Each scan lockup latch moves up to its net's driver's input
while its opening (falling) edge, taken as sign-off takes it, comes nearer
the registers' mean, or behind a clock buffer of its own where it is early.

Runs
----

R61 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of ``0f70fc0``, whose balance stepped every buffer or gate of one depth at
once, at SS alone. Both levels said ``SIGNOFF PASS`` (partition setup
+94.8 ps, hold +13.6 ps; top +61.5 and +13.8 ps), the partition's tree
stage read 23.0 ps at SS and 11.4 ps at the port registers, and the top's
sign-off port register skew 10.9 ps. Two figures were lost: the own
floorplan check failed on the partition's routed utilization, 49.1%
against 47 to 49%, with 2,520 hold buffers (R59 1,891), and the top's
sign-off clock skew rose to 69.7 ps (R59 66.5), between scan lockup
``scan_lockup_0_2`` at 548.7 ps and ``scan_lockup_0_4`` at 479.4 ps, the
registers lying between 490 and 524 ps.

Working copies on R59's partition placement (the ``9_detail_place.odb``
of a rebuild of ``d054b94``, whose tree stage reads R59's figures), each
from the tree stage. Skews are the stage report's at SS; hold buffers and
utilization are the routed partition's, where it was routed:

=================================================== ========= ========= ======= ===========
Balance                                             Tree SS   Port regs Hold    Utilization
=================================================== ========= ========= ======= ===========
none (R59)                                          41.1      19.5      1,891   48.8%
a depth at once, SS, 8 ps (R61)                     23.0      11.4      2,520   49.1%
a depth at once, SS, 10 ps                          30.6      12.4      2,050   49.0%
a depth at once, SS and FF scaled by the means      29.0      17.4      2,071   49.0%
the same, FF at half weight                         33.9      23.1      2,467   49.1%
the same, FF at full weight, 3 passes               36.6      18.3      -       -
the same, 7 ps                                      39.9      20.9      -       -
a depth at once, undone if wider: SS and FF / SS    39.6/29.7 23.3/12.4 -       -
one cell a parent at a time: SS and FF / SS         30.2/41.7 15.9/15.8 -       -
the same, trials against the round's means          36.2/27.9 17.6/9.2  -       -
the same, against the means before the balance      78.4/68.5 27.7/24.1 -       -
one step at a time, SS and FF, 8 ps                 28.0      15.1      -       -
one step at a time, SS and FF, 10 ps (``4548791``)  23.2      8.3       1,932   48.9%
=================================================== ========= ========= ======= ===========

Stepping many cells at once let each step move its siblings and the mean
that the others aimed at, and where late buffers left their parent for its
parent's input, the grandparent's net slowed every other branch on it: the
outcome swung by 10 ps and more with any change of rule. One step at a
time, each judged on every register, settled in 15 steps.

At the top, working copies of the last row's partition and the flow of
``4548791`` were signed off with ``signoff run --only clocks``. With the
lockups one buffer ahead, as before, the clock skew read 69.3 ps
(``scan_lockup_0_2`` at 546.9 ps, ``scan_lockup_0_4`` at 477.6 ps). With
the lockups balanced it read 35.0 ps with the top's tree balance off and
39.1 ps with it on, and the port register skew 16.7 and 16.2 ps, set by
the configuration decoder's ``in_data[27]``, 16 ps early. The balance is
on at both levels.

R62
---

R62 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` and then ``make
THREADS=8 handoff power-split`` in a fresh clone of ``4548791``.

Both levels said ``SIGNOFF PASS`` (28 checks for the partition, 29 for the
top), the partition's mutant check catching 26 of 30 and 15 of 20 and the
top's 27 of 30 and 17 of 20, and every own check passed: flat timing in
both modes at SS and FF (setup +61.9 ps, hold +14.4 ps), the scan shift
through all chains, the SLVT share, the four-state reset check, the
crossbar latency run, the static IR check at 1.25 times power and the
floorplan check (partition 48.9% routed). The whole command took 43 min
34 s. The excerpts are ``signoff_excerpts/R62_*.txt`` and the figures
``signoff.csv``; ``crozon_fec_routed_r62.png`` is the routed top, drawn by
``make pictures``.

The partition's balance took 15 steps and the top's 17; three lockups
moved one more buffer ahead and the fourth stayed (no step helped it), and
port 3's reset register lost two buffers of its chain at the tree and was
resized within it on the routes.

The three figures, each as the check that measures it reads it (the tree
stage's report, ``build/fec_port/10_clock_tree.rpt``, at SS; sign-off's
clocks check at the top):

====================================== ======== ======= ======= ========
Figure                                 Target   R57     R59     R62
====================================== ======== ======= ======= ========
Partition tree stage skew, SS          28.7     23.6    41.1    23.2
Partition tree stage port registers    15.9     7.2     19.5    8.3
Top sign-off port register skew        18.6     15.1    30.4    16.2
====================================== ======== ======= ======= ========

The top's port register skew is now set by the configuration decoder's
``in_data[27]``, on a leaf of the free tree 16 ps before the mean at
sign-off, where the flow's routed layout put every port register within
14.1 ps of the mean. The other figures of release 1.3,
against R59 and R60:

====================================== ============== ==============
Figure                                 R59 / R60      R62
====================================== ============== ==============
Partition setup SS / hold FF (ps)      +82.6 / +12.3  +86.1 / +13.4
Top setup SS / hold FF (ps)            +77.1 / +12.5  +63.8 / +12.6
Top shift setup SS (ps)                +98.9          +113.4
Flat setup SS / hold FF (ps)           +69.3 / +14.8  +61.9 / +14.4
Hold buffers, partition / top          1,891 / 1,741  1,932 / 1,133
Tree stage skew FF, partition / top    27.7 / 18.1    19.9 / 12.7
Tree stage skew SS, top                23.7           17.4
Sign-off clock skew, partition / top   44.7 / 66.5    30.2 / 39.1
Sign-off port skew, partition          20.8           13.8
Macro power, specification memories    182.6 mW       182.8 mW
Top ``power_mw`` (sign-off)            375.9          376.1
Shift power (own IR estimate)          45.79 mW       45.89 mW
Own IR, partition / top (workload)     0.345 / 1.279% 0.345 / 1.265%
Placed cells, partition / top          39,201/28,856  39,316/28,302
Partition routed utilization           48.8%          48.9%
====================================== ============== ==============

What failed or went unchecked
-----------------------------

* R61 lost the partition's floorplan check (49.1% routed) and the top's
  sign-off clock skew (69.7 ps against R59's 66.5); its layouts were not
  kept. The top's setup at SS fell from +77.1 to +63.8 ps with the top's
  tree balanced, against the +47 ps asked; a working copy with the top's
  balance off read +64.6 ps in the flow against +57.8 with it on.
* The balance's candidates and tolerance (four leaves, 10 ps) were chosen
  among the working copies above, on one placement; another placement may
  settle elsewhere. The tree stage's report at SS and sign-off's clocks
  check are what hold them.
* The fourth lockup, ``scan_lockup_0_4``, stays 19 ps before the mean in
  the flow: a buffer of its own would put it as far after.
* The top's tree balance holds every cell above a partition's clock pin or
  a lockup, which at the top are the upper levels of the tree.
