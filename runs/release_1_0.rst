Release 1.0
===========

Release 1.0 of the macro is commit ``f8dcb62``: the layouts of R24 (the
partition) and R29 (the top), rebuilt from the committed files. This record
holds its release run, R31, and the run before it, R30, which was cut off.

The release run
---------------

R31 ran on 2026-12-21 in a fresh clone of ``f8dcb62`` with an empty build
folder on a machine that had no earlier results at all:

::

   make THREADS=8 signoff handoff power-split SIGNOFF_FLAGS=--release

It started at 12:13:17 UTC and ended at 13:38:52 UTC: **1 h 25 min 34 s**
of wall time, 986% CPU on average, 29.8 GB peak memory (``/usr/bin/time
-v`` around make). make exited 0. The stages, from the times of the files
they wrote:

========================================================== =========== ======
Stage                                                      Ended (UTC) Took
========================================================== =========== ======
partition: synthesis, floorplan to GDS                     12:17:08    4 min
partition: sign-off with the release bars                  12:51:30    34 min
partition views, a corner a session; top: synthesis to GDS 12:57:21    6 min
top: sign-off with the release bars                        13:35:15    38 min
own checks: scan, SLVT, IR, reset, crossbar, flat timing   13:37:32    2 min
hand-off views, IR maps, hold reports, power split         13:38:52    1 min
========================================================== =========== ======

It built every result from the committed files: both levels' netlists,
layouts and GDS, the partition's views, both sign-off reports, the own
checks' reports under ``build/checks/``, and ``build/handoff/`` with the
macro's GDS, LEF, netlist, Liberty at SS, TT and FF in function and shift
mode, SPEF of the top and the partition at each corner, the SDC of both
modes, the four IR maps and the flat hold reports at FF in both modes.

Sign-off
--------

Both levels passed with the release bars, and the record check compared
every figure with ``runs/signoff.csv`` and found them equal (15 figures of
the partition, 16 of the top). The excerpts are
``signoff_excerpts/R31_fec_port.txt`` and
``signoff_excerpts/R31_crozon_fec.txt``.

=========================== ==================== ====================
Figure (sign-off, R31)      fec_port             crozon_fec
=========================== ==================== ====================
Verdict                     SIGNOFF PASS, 29     SIGNOFF PASS, 30
                            checks               checks
Setup, function, SS         +70.8 ps             +37.7 ps
Hold, function, FF          +14.5 ps             +11.8 ps
Setup, shift, SS            +2,516.5 ps          +70.3 ps
Hold, shift, FF             +14.5 ps             +15.2 ps
Clock skew                  28.7 ps              62.5 ps
Port-register skew          15.9 ps              18.6 ps
Static IR drop, workload    0.34% (limit 0.4%)   1.63% (limit 2.0%)
Power at the workload       89.9 mW              393.6 mW
Placed cells                42,592               34,630
Die                         97.2 x 194.4 um      440.8 x 246.24 um
                            (18,895.7 um2)       (108,542.6 um2)
Router and DRC violations   0 and 0              0 and 0
Lines and branches covered  99.9% and 99.8%      99.7% and 99.6%
Mutants caught              86.7%, control 85%   86.7%, control 90%
=========================== ==================== ====================

The figures equal those of R24 and R29 in every digit that the excerpts
give, as the record check requires.

Own checks
----------

From the same run's log (``make signoff`` and ``make handoff``):

- scan shift: the 19 chains of the partition (8,306 flops) and the 87
  chains of the macro (38,022 flops) shift correctly;
- SLVT share at most 25% on both routed layouts;
- static IR at 1.25 times power: partition 0.47% (VDD) and 0.44% (VSS) at
  the workload, 0.11% in shift, against 0.50%; top 1.11% (VDD) and 1.44%
  (VSS) at the workload, 0.33% and 0.32% in shift, against 2.50%;
- four-state reset check: 15 outputs known in all 600 cycles;
- crossbar latency: constant for every mapping;
- flat timing of the whole macro: function SS setup +33.4 ps and hold
  +2.3 ps, FF setup +238.6 ps and hold +6.2 ps; shift SS setup +76.3 ps
  and hold +37.5 ps, FF setup +436.2 ps and hold +15.3 ps;
- floorplan check on both routed levels: partition 48.1% routed.

The power split gives 392.8 mW for the macro with the memories as sign-off
counts them, and 200.3 mW with the memories at the requirements' figures;
46.5 mW in shift mode.

The partition's timing views
----------------------------

The top is timed on the partition's Liberty views, one a corner. Each is
written from the routed partition in a session that loads that corner
alone (``flow/views.tcl``, the ``views`` rule in the Makefile), since with
several corners loaded the fast view takes the slow corner's delays and
hides hold misses at the top. In R31's views the partition's
clock-to-output arcs (the first table entry of each rising-edge arc, 1,082
arcs) span 354.8 to 570.9 ps at SS, 247.4 to 399.4 ps at TT and 186.4 to
303.5 ps at FF, so each view carries its own corner.

CI
--

``.ci/run`` on ``f8dcb62`` in a fresh clone, with an empty HOME and
``THREADS=4``, passed in 26 min 28 s on the same machine, beside the release
run. An earlier CI run of the same commit on the previous machine passed in
23 min 54 s.
CI passed again, the same way, on ``ce8ab1b``, the commit that added this
record (after the release, only records, docs and the excerpt script had
changed), in 30 min 15 s.

R30, cut off
------------

R30 was the same command in a fresh clone of ``f8dcb62``, started at
11:08:17 UTC on 2026-12-21 on the previous machine. Its partition sign-off
passed with the release bars (``signoff_excerpts/R30_fec_port.txt``), and
its top's final layout was identical to R29's; the machine was shut down
during the top's sign-off, which did not finish, and its build folder was
lost with the machine. R30 therefore gives no release figure and no time.
