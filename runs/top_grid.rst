Release run and the top's memory grid
=====================================

R20 rebuilt both levels from a fresh clone, R21 tried a denser supply grid
over the top's counter memories, R22 signed off the top with it, and R23
rebuilt both levels again from a fresh clone of that state. The RTL
is that of ``450a6ee`` throughout, and the partition is R18's.

Release run
-----------

R20 ran ``make THREADS=8 signoff`` in a fresh clone of ``77c3ecd`` with an
empty build folder. It took 1 h 43 min and gave ``SIGNOFF PASS`` at both
levels. The partition's final DEF was byte for byte that of R18, and every
figure of both levels equalled R18's and R19's (setup +42.2 and +62.5 ps,
hold +13.5 and +16.8 ps, 89.9 and 392.8 mW), so the record check passed
against ``signoff.csv``. The project's own checks passed with the same
numbers as before. The lock check had no copy of the specification's lock
beside the clone and did not apply. Excerpts are in
``signoff_excerpts/R20_*.txt``.

Counter memory grid
-------------------

R19's worst drop was 1.90% on VSS, at the western counter memory (13.3 mV),
while the cells beside it read about 7 mV. Sign-off draws 5.2 mW in each
counter memory (its Liberty power and the specification's 1.8 mW), through
M4 supply stripes across its 16.7 um width, and only three of the core's M5
pairs (one every 5.4 um) crossed it. The memory also stands in the
south-west corner, where the nearest VSS bump is about 30 um away.

The memories now get a macro grid like the partition's register files: M5
straps every 1.08 um over each memory, with vias to every M4 stripe and
every M6 strap that crosses them. The memories are mirrored, so their
signal pins are on the east edge, and an offset of 0.9 um keeps the last
V4 via 0.45 um from them (read from the grid database; R19 had one at
0.16 um).

R21 was a trial of that grid in a working copy at four threads, with sign-off
run for ``ir`` alone. Its first run lacked the partition's sign-off report,
so the partitions drew no power and the drop read 1.36%, which is not a
valid figure. With the report the trial read 1.78%, and the memory 11.7 mV.
R22 built the same layout at eight threads (the stage reports equalled the
trial's) and ran the full sign-off with ``--record``:

=================================== ============ ============
Top, sign-off                       R19          R22
=================================== ============ ============
Worst drop, VSS                     1.90%        1.78%
Worst drop, VDD                     1.73%        1.73%
Western counter memory, VSS         13.3 mV      11.7 mV
Setup at SS                         +62.5 ps     +48.7 ps
Hold at FF                          +16.8 ps     +16.6 ps
Port skew                           6.8 ps       15.7 ps
Placed cells                        32,551       33,945
Power at the workload               392.8 mW     393.3 mW
Verdict                             PASS (29)    PASS (29)
=================================== ============ ============

Both worst points are now the partitions' own (``u_port0`` on VSS at
12.5 mV, ``u_port2`` on VDD at 12.1 mV). The top sees each partition as one
instance, so its 90 mW enter the top's grid at a single point, and the drop
there is a feature of that model rather than of a spot in the layout. The
partition's inside is analysed on its own (0.34%, R18). Together they stay
within the macro's 2.4% share.

R22 has 14 ps less setup slack and 1,394 more cells than R19. We have not
traced whether the grid or the usual spread between rebuilds accounts for
them. The ECO stage added 2 hold buffers, against 315 in R19.

The project's own checks pass on R22's layout: flat timing of the whole
macro (function mode setup +30.9 ps at SS, hold +14.5 ps at FF; shift +94.6
and +14.9 ps), the static IR check at 1.25 times power (1.39% at the
workload, 0.38% in shift), the SLVT share (1.7%), the scan shift through
all 87 chains and the crossbar latency run. The partition was not run
again, because none of its inputs changed since R18 and R20 repeated it.

Second release run
------------------

R23 ran ``make THREADS=8 signoff handoff`` in a fresh clone of ``223a0f5``,
with R22's figures already in ``signoff.csv``. It took 1 h 28 min and gave
``SIGNOFF PASS`` at both levels, with the record check passing at both
(15 and 16 figures equal to the recorded ones). Both final DEFs were byte
for byte those of R18 and R22. Every own check passed with the figures
above, and ``make handoff`` built the macro's views, IR maps and hold
reports. Excerpts are in ``signoff_excerpts/R23_*.txt``.
