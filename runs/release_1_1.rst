Release 1.1: the top's hold buffers
===================================

Release 1.0 (``f8dcb62``, release run R31) signed off both levels, but the
top bought back hold with 6,517 hold buffers among its 34,630 placed cells.
This record follows the cause from the clock arrivals of every register to
the flow's estimates and hold repair, and the runs that fixed it. Flat
figures come from ``make clock-arrivals`` and ``make check-flat-timing``
(``scripts/clock_arrivals.tcl``, ``scripts/flat_timing.tcl``), which load
the macro flat with the partition's routed netlist and SPEF in each copy;
flow figures from the stage reports and logs; sign-off figures from the
sign-off command's ``report.json`` and timing reports.

R32 rebuilt release 1.0 at ``402dcd5`` (the flow of ``f8dcb62``) in an
empty build folder on this machine at 8 threads: the top's ECO-stage
layout had the same 34,630 cells, and the flat timing check read the same
figures as R29 and R31 (function setup +33.4 ps at SS, hold +2.3 ps at SS
and +6.2 ps at FF; shift +76.3, +37.5 and +15.3 ps). The tables of R32
below are therefore release 1.0's.

The clock arrivals of release 1.0
---------------------------------

Clock arrival at every register clock pin, function mode, latest rise
(R32, flat):

================ ====== ============================ ============================
Registers        Count  SS: earliest, latest, mean   FF: earliest, latest, mean
================ ====== ============================ ============================
Strip            4,798  515.7, 539.1, 529.0 ps       262.1, 284.8, 274.3 ps
Strip memories   2      485.5, 491.2, 488.4          256.0, 260.9, 258.4
u_port0          8,306  492.1, 522.7, 506.2          258.8, 287.4, 272.1
u_port1          8,306  487.9, 518.5, 502.0          251.6, 280.2, 264.9
u_port2          8,306  485.1, 515.6, 499.2          249.0, 277.6, 262.3
u_port3          8,306  490.1, 520.6, 504.2          259.4, 288.0, 272.7
Partition        8 each 443.5 to 473.3 (means        228.7 to 258.4 (means
memories                454.4 to 461.4)              238.8 to 249.2)
================ ====== ============================ ============================

The cause that the task named, a top tree that balances each partition's
clock pin as a plain sink, is not what the layout shows. The partitions'
registers are clocked 23 to 30 ps before the strip's on average at SS (2 to
12 ps at FF), not some 300 ps after them: the tree builder already balances
each partition's registers through the insertion delay of its view
(``min_clock_tree_path`` and ``max_clock_tree_path``, 216 to 387 ps at SS in
R32's slow view), and puts the partitions' clock pins at 207 ps (SS) and
106 ps (FF) on average against the strip registers' 529 and 274 ps. The
latency range that the builder reports (228 to 544 ps) counts the partitions'
pins with their insertion delay. The flow then moves each partition's pin
one buffer ahead of its balanced place, which is the 23 to 30 ps.

Where the top's 6,517 hold buffers end, by the start and end of the worst
hold path through each chain's last buffer (R32, flat, FF). Skew is the
capturing register's clock arrival less the launching one's; a port counts
at the strip registers' mean, from which the port budgets count:

=================================== ====== ======= ============ ==========
Chain (start -> end)                Chains Buffers Skew (mean)  Slack after
                                                                (least)
=================================== ====== ======= ============ ==========
partition register -> output port   844    2,201   -2.0 ps      +71.3 ps
partition register -> strip reg.    573    2,199   +8.3         +74.8
input port -> strip register        437    1,342   -0.2         +9.9
strip register -> scan input        558    561     +0.6         +22.1
strip register -> memory            115    115     -24.1        +24.2
strip register -> strip register    47     69      -0.1         +28.2
input port -> scan input            12     27      +0.8         +6.2
lockup latches, partition pin       3      3       -            -
=================================== ====== ======= ============ ==========

By stage: the tree's repair added 2,259 of them (1,340 at input ports to
strip registers, 504 at scan inputs, 272 from partitions to strip
registers, 115 at memories), the global route's repair 4,249 (2,201 at
output ports and 1,927 from partitions to strip registers) and the ECO 9.
The 4,400 buffers between the partitions and the strip or the output ports
leave those paths 71 ps and more over the 20 ps margin in flat timing and
in the top's own extracted timing: they were not needed.

Two causes gave them:

1. The global route's estimates went by the platform's wire values alone.
   Timed on the same tree, the global routes read the strip's clock 32 ps
   late at FF against extraction (mean 311.7 against 274.3 ps) and 63 ps at
   SS (592.3 against 529.0 ps), the partitions' pins only 16 and 32 ps
   (125.2 against 106.1 ps; 239.7 against 207.3 ps), so every path from a
   partition into the strip or to an output port read 16 to 30 ps worse
   for hold than it was. With the platform's extraction rules read for the
   estimates, the global routes read 278.8 and 536.6 ps for the strip and
   109.5 and 213.8 ps for the pins.
2. The hold repair pads ends that already meet its margin on its own
   account (``tools/README.rst``). At the top's global route one end from
   partition 2 into the transmit crossbar went from +19.3 to +65.1 ps (four
   buffers for 0.7 ps), and 85 ends took 766 buffers; with the repair held
   to its margin they took 82 and that end +24.0 ps.

The partition's side
--------------------

The partition's tree runs 297.8 to 303.6 ps from its pin at SS (9,901 um of
wire, builder's report). Its deepest path is five buffers: the root
BUFx12 (34 ps from the pin), three BUFx12 levels of 54, 59 and 61 ps, and a
BUFx8 leaf (54 ps), fanning out 2, 4 and 16 to some 260 leaves of up to 64
registers. The register files' buffers hang two levels above the leaves and
lead the registers by about 45 ps at SS (means 454 to 461 ps against 499 to
506 ps). A shorter tree would need more than four loads a level at the
45 ps slew aim; a tree rebuilt on the rules' estimates (R34a) came out at
274 to 277 ps but put 44 ps of skew on the worst setup path, whose slack
fell from +65.5 to +23.3 ps at the ECO stage.

Where each partition's 2,710 hold buffers end (R32, flat):

=================================== ====== =======
Chain (start -> end)                Chains Buffers
=================================== ====== =======
input port -> partition register    330    1,395
strip register -> partition reg.    144    555
partition register -> scan input    416    434
partition register -> memory        186    243
input port -> scan input            19     69
partition register -> register      14     14
=================================== ====== =======

Seven in ten end behind the partition's input pins, whose hold counts from
its mean clock arrival with a minimum input delay of 0 and carries the
derates of its 300 ps tree. Held to its margin (R34b) the partition's
repair took 2,151 and 172 buffers instead of 2,191 and 469, but its setup
slack at the ECO stage read +32.4 ps against +65.5 ps. Neither trial paid,
so the partition's layout stays that of release 1.0 (R24).

Runs on the top
---------------

R33 rebuilt the top from R32's detailed placement and the partition's
views, in a working copy at 8 threads, one change at a time and judged at
the global route before any detailed route. Hold buffers are counted by
instance name in the ECO-stage DEF (the stages' logs give the tree's, the
global route's and the ECO's share). Sign-off slack is from
``signoff run --only slack`` on the routed layout: setup at SS, hold at FF.

========================== ========= ======== ======== ======== ======== ==========
Run                        Hold      Cells    Setup    Setup    Hold     Hold
                           buffers            function shift    function shift
========================== ========= ======== ======== ======== ======== ==========
R32, release 1.0's flow    6,517     34,630   +37.7    +70.3    +11.8    +15.2
R33a, rules' estimates at  2,537     30,333   -        -        -        -
the tree and global route
R33b, and the repair held  1,834     29,630   +48.9    +52.2    +6.7     +14.7
to its margin
R33d, rules' estimates     2,316     30,108   +53.7    +107.3   +12.3    +14.5
from the global route on
R33e, and delay cells for  1,508     29,307   +64.6    +76.7    +13.3    +17.6
the hold repair
========================== ========= ======== ======== ======== ======== ==========

R32's sign-off figures are R29's (same layout). R33a's ECO stage read
+42.9 ps of setup; it was not signed off, since R33b showed the effect of the
padding on the same tree. R33c, R33b with the cut layers' resistance set
before extraction as the sign-off command does, gave a byte-for-byte equal
SPEF (so did R34c on the partition) and was dropped.

R33b built the tree on the rules' estimates too. That tree clocked the
strip 20 ps earlier against the partitions (FF means 252.9 against 264.5
ps): fewer buffers, but shift-mode setup fell 18 ps on the paths from
partition 3 into the error accumulators, and function hold fell to +6.7 ps
at ``u_reset_sync.g_port[3].port_reset_n``, a strip register on partition
3's clock branch. R33d keeps release 1.0's tree and takes the rules'
estimates from the global route on: setup and hold at or above release
1.0, but 2,316 buffers. At R33d's global route, extraction read the
partitions' input pins at most 2.7 ps worse than the global routes (mean
0.6 ps better; scan inputs at worst 13.5 ps, at the 5th percentile 1.8 ps),
against up to 15 ps in release 1.0, so the margin of 20 ps no longer
covers the global route's error. It covers what sign-off reads worse than
the flow: up to 8 ps at input ports in function mode, whose hold counts from
a register's early clock with no credit for the tree that the two share
(``cfg_in_valid``: +20.4 ps in the flow, +12.3 ps at sign-off), and 1.4 ps
at the worst scan path in shift mode. A margin of 17 ps would have saved
some 500 buffers at the tree's repair (estimated from the ends' slack before
it) and given up about 3 ps of sign-off hold at those ports. The top keeps
20 ps at the tree and global route and 15 ps at the ECO.

Most of R33d's buffers were chains of three or four BUFx2 (13 ps each at
FF) at the input ports. The kit's delay cells HB1xp67 to HB4xp67 (an HB4xp67
delays about 35 ps at FF) are barred with every fractional drive by the
platform's settings, to ease congestion. R33e lets the hold repair alone
use them: 1,508 hold buffers (841 HB1, 138 HB2, 211 HB3, 249 HB4, 69 BUFx2),
no router violation, and setup and hold above release 1.0 in both modes.
R33e is the flow of ``b6ad260``.

Stage by stage
--------------

The top of release 1.0 (R32) and of release 1.1 (R35), from the flow's
stage reports (slack the flow's own, on estimates up to the global route
and extracted at the ECO) and logs. The tree is the same: the builder made
196 buffers in both, with a latency of 228.0 to 544.2 ps and 6,731 um of
wire at SS, since the tree still runs on release 1.0's estimates.

=================================== ============ ============
Top, flow                           R32          R35
=================================== ============ ============
Hold buffers after the tree         2,259        1,435
Cells after the tree                29,979       29,155
Setup, hold after the tree          +55.5, +20.0 +55.5, +20.0
Hold buffers added at global route  4,249        73
Cells after the global route        34,621       29,307
Setup, hold after the global route  +39.8, +20.0 +51.7, +20.0
Hold buffers added by the ECO       9            0
Setup, hold at the ECO, extracted   +32.9, +16.4 +60.6, +18.1
Port-register skew, sign-off        18.6 ps      17.1 ps
=================================== ============ ============

Hold buffers are counted by instance name in each stage's DEF. At R35's
global route the log also names 3 hold buffers inserted by the setup
repair, which the stage's DEF does not hold, so it adds 73 of its 76.

R35: both levels signed off
---------------------------

R35 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of ``b6ad260`` with an empty build folder, on 2026-12-21 from 17:25 UTC
(the layouts had been built from 17:15). The partition's final DEF was
byte for byte R32's (release 1.0's R24), and the top's R33e's. The sign-off
command said ``SIGNOFF PASS`` at both levels (partition 27 checks, top 28;
``lock`` had nothing to compare in that clone) and wrote the figures to
``runs/signoff.csv``: the partition's are unchanged, the top's are below
(``signoff_excerpts/R35_fec_port.txt``, ``R35_crozon_fec.txt``, with each
mode's worst setup and hold path from sign-off's own reports).

=================================== ============ ============ ============
Figure, sign-off                    Partition    Top, R29     Top, R35
                                    (R24 = R35)  (release     (release
                                                 1.0)         1.1)
=================================== ============ ============ ============
Setup at SS, function               +70.8 ps     +37.7 ps     +64.6 ps
Hold at FF, function                +14.5 ps     +11.8 ps     +13.3 ps
Setup at SS, shift                  +2,516.5 ps  +70.3 ps     +76.7 ps
Hold at FF, shift                   +14.5 ps     +15.2 ps     +17.6 ps
Clock skew                          28.7 ps      62.5 ps      62.3 ps
Port-register skew                  15.9 ps      18.6 ps      17.1 ps
Worst drop                          0.34%        1.63%        1.63%
Power at the workload               89.9 mW      393.6 mW     391.6 mW
Placed cells                        42,592       34,630       29,307
Hold buffers                        2,710        6,517        1,508
Cell area                           6,478.6 um2  4,611.2 um2  4,114.5 um2
Utilization (cells over core)       48.1%        76.3%        75.8%
Wire length                         295,920 um   409,708 um   402,156 um
Mutants (all, control)              26/30, 17/20 26/30, 18/20 26/30, 18/20
=================================== ============ ============ ============

The worst paths at sign-off: function setup from partition 1's
``stat_prbs_err[5]`` into ``accumulator[23]`` of its error accumulator
(an adder chain, no hold buffer on it; in R29 the worst setup path carried
three), function hold from ``scan_in[5]`` through its port buffer and one
HB4xp67 into ``u_sys_loopback.select[5]``, shift setup from partition 3's
status pins into its accumulators, and shift hold on a direct path from the
transmit crossbar into the receive crossbar's scan input. The die areas are
unchanged, and so are the partition's figures.

The own checks in the same run passed on both layouts: scan shift through
all 87 chains (38,022 flops), SLVT share 2.3% in the partition and 1.0% at
the top (1.3% in R29), the four-state reset check, the crossbar latency
run, and the static IR check at 1.25 times power (top 1.15% VDD and 1.40%
VSS at the workload, 0.35% and 0.29% in shift; partition 0.47% and 0.44%).
Flat timing of the whole macro:

=================================== ============ ============
Flat timing                         R29          R35
=================================== ============ ============
Function, setup at SS               +33.4 ps     +41.5 ps
Function, hold at SS                +2.3 ps      +22.8 ps
Function, hold at FF                +6.2 ps      +8.9 ps
Shift, setup at SS                  +76.3 ps     +81.1 ps
Shift, hold at SS                   +37.5 ps     +37.5 ps
Shift, hold at FF                   +15.3 ps     +15.3 ps
=================================== ============ ============

The worst flat hold paths are input ports again: ``scan_in[5]`` into
``u_sys_loopback.select[5]`` at FF (+8.9 ps; +13.3 ps at sign-off) and
``cfg_out_ready`` into ``u_cfg_decoder.cfg_out_valid`` at SS.

The floorplan check on the routed top first failed in R35: its scan chain
tracer passed buffers, inverters, AND2 gates and latches but not the
HB cells that the hold repair now puts on scan paths, so it traced every
chain of the top to length 0. It passes HB cells too since then, and passed
on R35's layouts (the partition's 48.1% routed utilization, the top's
13.8% outside the macros); its faulty cases still fail.

Clock arrivals and hold buffers after
-------------------------------------

Clock arrival at every register clock pin, function mode (R35, flat); the
tree is release 1.0's, built anew on the same placement:

================ ====== ============================ ============================
Registers        Count  SS: earliest, latest, mean   FF: earliest, latest, mean
================ ====== ============================ ============================
Strip            4,798  514.4, 539.9, 526.8 ps       261.1, 285.7, 272.8 ps
Strip memories   2      484.1, 489.7, 486.9          255.1, 259.8, 257.5
u_port0          8,306  490.3, 520.9, 504.4          257.6, 286.2, 270.9
u_port1          8,306  485.3, 515.9, 499.4          250.3, 278.9, 263.6
u_port2          8,306  483.0, 513.6, 497.1          248.2, 276.8, 261.5
u_port3          8,306  490.9, 521.5, 505.0          260.6, 289.2, 273.9
Partition        8 each 441.4 to 472.1 (means        227.9 to 259.7 (means
memories                452.4 to 460.3)              238.0 to 250.4)
================ ====== ============================ ============================

Where the top's 1,508 hold buffers end (R35, flat, FF):

=================================== ====== ======= ============ ==========
Chain (start -> end)                Chains Buffers Skew (mean)  Slack after
                                                                (least)
=================================== ====== ======= ============ ==========
partition register -> output port   0      0       -            -
partition register -> strip reg.    227    243     +10.0 ps     +20.8 ps
input port -> strip register        435    570     -0.4         +11.5
strip register -> scan input        558    558     +0.6         +20.0
strip register -> memory            114    114     -24.1        +21.3
strip register -> strip register    4      4       -0.6         +29.0
input port -> scan input            12     18      +0.5         +8.9
input port -> partition register    1      1       -4.5         +30.1
=================================== ====== ======= ============ ==========

The buffers at the output ports are gone, those from the partitions into
the strip fell from 2,199 to 243, and the input ports' chains from 3.1
buffers a chain to 1.3. The partitions' tables are unchanged.

Power
-----

Sign-off's power at the workload (function mode, TT) and the split of
``make power-split`` (both levels' instance tables):

==================================== ============ ============
mW                                   R24, R29     R35
==================================== ============ ============
Sign-off's figure for the macro      393.6        391.6
Top's own cells: logic               20.8         18.9
Top's own cells: clock tree          2.7          2.7
Macro, memories as sign-off counts   392.8        390.8
Macro, memories at the requirements' 200.3        198.3
figures
Macro in shift mode (own IR check)   46.5         45.9
==================================== ============ ============

In release 1.0 the hold buffers drew 2.39 mW at the top (6,517 cells, 8.1%
of its cells' 29.56 mW) and 0.71 mW in each partition (2,710 cells, 0.9%
of 75.50 mW), 5.2 mW in the macro (``scripts/hold_power.py`` on the power
reports of a sign-off ``power`` run of R32's layouts). In R35 the top's
1,508 hold buffers draw 0.21 mW (0.7% of 27.61 mW), and the top's cells
1.95 mW less; the memories are unchanged.

The release run
---------------

Release 1.1 is commit ``b28430f``: the flow of ``b6ad260``, the floorplan
check of ``03d01a3`` and R35's record. Its release run R36 ran on
2026-12-21 in a fresh clone of ``b28430f`` with an empty build folder:

::

   make THREADS=8 signoff handoff power-split SIGNOFF_FLAGS=--release

It started at 18:53:01 UTC and ended at 20:14:57 UTC: **1 h 21 min 55 s**
of wall time, 988% CPU on average, 29.6 GB peak memory (``/usr/bin/time
-v`` around make). make exited 0. The stages, from the times of the files
they wrote:

========================================================== =========== ======
Stage                                                      Ended (UTC) Took
========================================================== =========== ======
partition: synthesis, floorplan to GDS                     18:57:14    4 min
partition: sign-off with the release bars                  19:27:27    30 min
partition views, a corner a session; top: synthesis to GDS 19:33:05    6 min
top: sign-off with the release bars                        20:11:06    38 min
own checks: scan, SLVT, IR, reset, crossbar, flat timing,  20:13:35    2 min
floorplan
hand-off views, IR maps, hold reports, power split         20:14:57    1 min
========================================================== =========== ======

Both levels passed with the release bars: the partition 29 checks, the top
30 (``lock`` and ``levels`` among them), and the record check found every
figure equal to ``runs/signoff.csv`` (15 of the partition, 16 of the top).
The excerpts ``signoff_excerpts/R36_fec_port.txt`` and
``R36_crozon_fec.txt`` give the same figures and worst paths as R35's. The
own checks gave R35's figures (flat timing above, scan shift through 87
chains, SLVT, IR, reset, crossbar, floorplan on both levels), the power
split R35's, and ``build/handoff/`` holds the macro's GDS, LEF, netlist,
Liberty at SS, TT and FF in function and shift mode, SPEF of the top and
the partition at each corner, the SDC of both modes, the IR maps and the
flat hold reports.

CI
--

``.ci/run`` on ``b28430f`` in a fresh clone, with an empty HOME and
``THREADS=4``, passed in 24 min 37 s on the same machine, beside the release
run.

The machine was then replaced (Debian 13, system Python 3.13; the design
tools and the sign-off command at the versions of ``tools/README.rst``).
There ``.ci/run`` on ``7a0e0df`` stopped after 6 s: pip refused to install
pytest into the system Python, which the distribution marks as externally
managed (PEP 668). ``fed25f1`` installs pytest from the distribution's
package (``python3-pytest``) instead, and ``.ci/run`` on ``fed25f1`` in a
fresh clone, with an empty HOME and ``THREADS=4``, passed in 10 min 42 s,
and on ``145d18e`` (this record) in 20 min 33 s.
CI of ``b28430f`` itself on such a machine needs that ``.ci/run``.
On the next machine the first ``python3`` on PATH was a pyenv build (3.11.7),
which the distribution's package does not reach, and ``.ci/run`` on
``9187c07`` stopped after 2 s (``No module named pytest``). ``9080d3a``
installs pytest with pip into that ``python3`` when the package leaves it
without one; ``.ci/run`` on ``9080d3a`` in a fresh clone with an empty HOME
passed in 21 min 9 s.

Rebuild on the replaced machine
-------------------------------

R37 ran the release command (``make THREADS=8 signoff handoff power-split
SIGNOFF_FLAGS=--release``) at ``7a0e0df`` in an empty build folder on the
replaced machine, on 2026-12-21 from 20:50:29 to 21:27:18 UTC: 36 min 49 s
(peak memory was not measured). Only records and docs changed between
``b28430f`` and ``7a0e0df``. make exited 0; the sign-off command said
``SIGNOFF PASS`` with the release bars at both levels (partition 29 checks,
top 30) and its record check found every figure equal to
``runs/signoff.csv`` (15 and 16). The own checks gave R35's figures
(flat timing: function +41.5/+22.8/+8.9 ps, shift +81.1/+37.5/+15.3 ps;
IR, scan, SLVT, reset, crossbar and floorplan passing), and the worst paths
in ``signoff_excerpts/R37_fec_port.txt`` and ``R37_crozon_fec.txt`` are
R36's.

One figure differs: the partition's mutant check proved partition mutant 19
equivalent this time (``tb/mutants.rst`` had argued it), so 27 of the 30
mutants over all modules count (90.0%; R36 86.7%). Mutants 5, 10 and 20
survive as before, and the control draw and the top's mutants are R36's.

The partition's timing views of R37, written a corner a session, carry
the corner's own clock-to-output: the first table entry of each
rising-edge arc (1,082 arcs) spans 354.8 to 570.9 ps at SS, 247.4 to
399.4 ps at TT and 186.4 to 303.5 ps at FF, as in R31.

What is left
------------

Every target of release 1.1 is met, and nothing stands in ``tb/pending``.
The weaknesses that the work found are in the README: the top's hold margin
is an allowance for what sign-off reads worse than the flow at input ports
(up to 8 ps), not a model of it; the top's hold repair uses delay cells that
the platform bars elsewhere; and the partition keeps its padded hold repair
and its 2,710 hold buffers, since the two trials on it cost setup.
