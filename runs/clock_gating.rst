Release 1.3 work: clock gating
==============================

The clock-gated RTL (``doc/plan.rst``, Power) puts 55 integrated clock gates
in each partition over 3,020 flops and 25 at the top over 1,073. R45 built
both levels from commit ``643aecd`` in a fresh clone with an empty build
folder (``make THREADS=8 signoff handoff power-split
SIGNOFF_FLAGS=--record``, 35 min) and the sign-off command said ``SIGNOFF
PASS`` at both levels (partition 28 checks, top 29), with its figures
written to ``runs/signoff.csv``. Three of the project's own checks failed in
that run, and the release run has not been made, so release 1.3 is not
released (``tb/pending``).

.. image:: crozon_fec_routed_r45.png
   :width: 640

Results
-------

==================================== ================ ================ =================
Figure                               Release 1.2      R45              Target
==================================== ================ ================ =================
Macro power, memories at the spec    198.3 mW         182.6 mW         185 mW at most
Top ``power_mw`` (sign-off)          391.6 mW         376.0 mW         378 at most
Partition ``power_mw`` (sign-off)    89.9 mW          86.4 mW          -
Logic / clock tree (macro)           115.8 / 20.5 mW  102.2 / 18.5 mW  -
Shift power, own estimate (top)      45.9 mW          46.15 mW         not above 1.2's
Setup at SS, partition / top         +70.8 / +64.6    +91.1 / +78.5    +47 ps
Hold at FF, partition / top          +14.5 / +13.3    +12.2 / +13.3    +10 ps
Flat setup / hold (func)             +41.5 / +9.1     +60.5 / +14.8    +41.5 / +5 ps
Flat hold, shift at FF               -                +14.8 ps         +5 ps
Tree skew SS/FF, partition           28.7             26.7 / 17.6      28.7 ps
Tree skew SS/FF, top                 62.3             16.8 / 12.2      62.3 ps
Port registers SS/FF, partition      15.9             14.0 / 6.1       15.9 ps
Port registers SS/FF, top            17.1             8.9 / 7.4        17.1 ps
Hold buffers, partition / top        2,710 / 1,508    3,267 / 1,644    not above 1.2's
Synthesized cells, partition / top   37,044 / 20,888  33,732 / 20,326  -
Partition die                        97.2 x 194.4     96.12 x 192.24   47% to 49% routed
Macro die                            440.8 x 246.24   436.48 x 244.08  ceilings
==================================== ================ ================ =================

Tree figures are the tree stage's report (register arrivals midway between
early and late, function mode). Gated and free registers' mean arrivals
at SS were 329.9 and 328.5 ps in the partition and 502.6 and 502.3 ps at
the top; at FF 180.9 / 180.4 and 267.2 / 265.2 ps.

Runs
----

R41 was the first layout of the gated RTL with the flow's new tree step:
setup +35.1 ps after the ECO stage in the partition and +29.2 ps at the
top, and 47.0% routed utilization, under the floorplan check's band. The
partition's outline was derived again at 48% (96.12 x 192.24 um) and the
setup repair now aims at 55 ps (R42a: +78.9 ps). R42c added the last step
of the gate balance; it had 4,364 hold buffers in the partition and 2,208
at the top, most of them on scan hops that crossed from one gate's branch
to another's (1,305 hold chains ended at scan inputs against 437 in
release 1.2). Keeping each gate's flops together in the chains (R44) took
that to 479 and the totals to 3,267 and 1,644. R43, the sign-off run of
R42c's layout, passed every check but the record. R45 repeated R44 exactly.

What failed or went unchecked
-----------------------------

* Hold buffers stay above release 1.2's at both levels (two attempts).
* The partition's own IR check reads 0.656% (VDD) and 0.682% (VSS) at 1.25
  times workload power against its 0.50% share, at the gated branches'
  leaf buffers (BUFx12), which stand close together at each gate.
* The own scan shift check shifts every chain of both netlists correctly
  but fails, because it asks each gate's SE to sit on the ``scan_en`` net
  itself, and 23 of the partition's gates take it from a buffer of that
  net. The check or the flow must be changed; neither was.
* The top's shift power estimate is 0.25 mW above release 1.2's.
* CI passed on ``a2f1699`` in a fresh clone with an empty HOME in 18 min 8 s.
* ``make handoff`` did not run in R45 (make stopped at the failed own
  checks), and the release run was not made.
* Two new mutant survivors are holes of the locked bench (``tb/mutants.rst``).
