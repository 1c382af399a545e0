Release 1.3 work: clock gating
==============================

The clock-gated RTL (``doc/plan.rst``, Power) puts 55 integrated clock gates
in each partition over 3,020 flops and 25 at the top over 1,073. R52 built
both levels from commit ``5751052`` in a fresh clone with an empty build
folder (``make THREADS=8 signoff handoff power-split
SIGNOFF_FLAGS=--record``, 41 min 20 s) and the sign-off command said
``SIGNOFF PASS`` at both levels, with its figures written to
``runs/signoff.csv``. The project's own checks passed in the same run. The macro draws 179.7 mW
at the workload with the memories at the specification's figures, within
the 185 mW target, but flat setup, the top's hold-buffer count, the
partition's tree-stage skew and port-register skew, the top's tree-stage
port-register skew and its sign-off clock skew miss release 1.3's targets
(below). Release 1.3 is not released: the
release run has not been made (``tb/pending``).

.. image:: crozon_fec_routed_r52.png
   :width: 640

Results
-------

Sign-off figures are R52's; tree figures are the tree stage's report
(register arrivals midway between early and late, function mode); the own
checks ran in R52 as part of ``make signoff``. Release 1.2's figures are
R39 and R40's.

==================================== ================ ================ ================ =================
Figure                               Release 1.2      R45              R52              Target
==================================== ================ ================ ================ =================
Macro power, memories at the spec    198.3 mW         182.6 mW         179.7 mW         185 mW at most
Top ``power_mw`` (sign-off)          391.6 mW         376.0 mW         373.0 mW         378 at most
Partition ``power_mw`` (sign-off)    89.9 mW          86.4 mW          85.7 mW          -
Logic / clock tree (macro)           115.8 / 20.5 mW  102.2 / 18.5 mW  99.7 / 17.9 mW   -
Sign-off clock / sequential power    -                -                3.94 / 11.85 mW  -
(partition, top)                                                       2.51 / 7.08 mW
Shift power, own estimate (top)      45.9 mW          46.15 mW         45.25 mW         not above 1.2's
Setup at SS, partition / top         +70.8 / +64.6    +91.1 / +78.5    +89.5 / +53.6    +47 ps
Hold at FF, partition / top          +14.5 / +13.3    +12.2 / +13.3    +11.9 / +13.9    +10 ps
Flat setup / hold (func)             +41.5 / +9.1     +60.5 / +14.8    +35.1 / +14.2    +41.5 / +5 ps
Flat hold, shift at FF               -                +14.8 ps         +14.2 ps         +5 ps
Tree skew SS/FF, partition           28.7             26.7 / 17.6      29.9 / 20.3      28.7 ps
Tree skew SS/FF, top                 62.3             16.8 / 12.2      31.0 / 17.0      62.3 ps
Port registers SS/FF, partition      15.9             14.0 / 6.1       16.6 / 10.6      15.9 ps
Port registers SS/FF, top            17.1             8.9 / 7.4        22.4 / 11.0      17.1 ps
Sign-off clock skew, part. / top     28.7 / 62.3      -                34.2 / 86.0      -
Hold buffers, partition / top        2,710 / 1,508    3,267 / 1,644    2,023 / 1,869    not above 1.2's
Own IR, partition (1.25 x)           0.47%            0.682%           0.358%           0.50%
Synthesized cells, partition / top   37,044 / 20,888  33,732 / 20,326  33,732 / 20,326  -
Placed cells, partition / top        42,596 / 29,307  39,625 / 29,275  38,486 / 29,115  54,000 / 40,000
Routed utilization, partition        48.1%            -                48.0%            47% to 49%
Partition die                        97.2 x 194.4     96.12 x 192.24   95.04 x 190.08   1:2 at 48%
Macro die                            440.8 x 246.24   436.48 x 244.08  432.16 x 241.92  ceilings
==================================== ================ ================ ================ =================

Tree figures are each level's tree stage report; gated and free registers'
mean arrivals at SS were 371.1 and 374.9 ps in the partition and 516.7 and
516.4 ps at the top (FF: 201.6 / 204.0 and 273.3 / 273.0 ps). The
partition's early end is the lane read window of lane 0 (``u_next``), whose
registers stay about 13 ps before the free registers' mean at every gate
size (R51). Sign-off's clock skew counts the scan lockup latches at their
opening (falling) edge: at the top they stand at 570 to 586 ps at SS
against the registers' 500 ps and more. The worst setup, hold and gating
paths of each level and mode are in ``signoff_excerpts/R52_*.txt``
(R48 and R50 beside them); no gating check is among the worst.

Power
-----

``make power-split`` of R52 (function mode, TT, workload activity):

==================================== ======= ========== ======== ========
mW                                   logic   clock tree memories total
==================================== ======= ========== ======== ========
Memories at the spec's figures:
  one partition                      20.6    3.9        14.4     38.8
  the top's own cells                17.5    2.5        4.4      24.4
  the macro                          99.7    17.9       62.0     179.7
Release 1.2 (R24, R35), the macro    115.8   20.5       62.0     198.3
==================================== ======= ========== ======== ========

The clock tree column is the tree's buffers; the flops' clock pins are in
logic. Against release 1.2 the logic fell by 16.1 mW and the tree by
2.6 mW. The plan's table (``doc/plan.rst``, Power) gives each group's
measured duty and estimated saving, and ``make power-gates`` the built
gates' (16.0 mW estimated). Release 1.2's per-instance power reports are
not kept in the repository and were not rebuilt, so the saving is not
split by group from measured runs on both sides; sign-off's clock and
sequential power of release 1.3 are in the table above.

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
R42c's layout, passed every check but the record. R45 repeated R44 exactly
with ``--record``; three of the own checks failed there.

R46 and R47 worked on R45's open items, from ``dbb9d9b``, each a working
copy of the flow restarted at the clock tree on the detailed placement of
the same commit (R46f from the power grid on), 8 threads, flow figures
after the ECO stage:

* R46a rebuilt the partition as committed: 3,278 hold buffers (1,781
  BUFx2, 1,497 BUFx4; 512 of them added at the global route) and the own
  IR check's 0.682% on VSS at a gated branch's leaf buffer in the transmit
  FIFO's area, where the twelve entries' gates stand over one area and
  their BUFx12 leaves and the builder's buffers under each gate, some
  thirty in all, sat on a few rows. The routed netlist's 23 gates that the
  own scan check refused take ``scan_en`` through a pair of inverters, one
  of them a clock inverter (CKINVDC), which the check did not yet trace.
* R46b: the partition's hold repair held to its margin with the kit's
  delay cells (as the top's since release 1.1), and 16 sites kept free on
  either side of every clock cell: 1,766 hold buffers, setup +83.3 ps,
  hold +10.8 ps in the flow's extraction, IR 0.650% on VSS.
* R46c: the gated branches' loads grouped by halving across the longer
  side rather than west to east: IR 0.669%, no gain, not kept.
* R46d: BUFx8 leaves in the gated branches: the tree builder, which
  balances the free registers against those branches, built a tree 35 ps
  later (latency 362 to 383 ps against 329 to 349) with 385 buffers
  against 255; 40 loads a leaf did the same. Not kept.
* R46e: every clock cell moved along its row onto the nearest M5 strap
  pair: in the placed layout the check read 0.418% (from 0.520%), but in
  the routed one 1.039%, since the FIFO area's clock cells all crowded
  round the same strap. Not kept.
* R46f: R46b with the partition's core M5 pairs every 2.7 um instead of
  5.4 um (the rows' 18 nm M1 and M2 rails carry a row's current to the
  nearest pair): IR 0.337% on VSS and 0.345% on VDD, shift 0.071%, 1,734
  hold buffers, tree skew 26.0 / 17.0 ps (SS / FF), port registers 11.3 /
  6.9 ps, setup +70.7 ps, hold +12.8 ps, M5 31.7% used at the global route.
* R47a rebuilt the top as committed, on R46a's partition views: 1,565 hold
  buffers at the tree, of which 712 chains ended at scan inputs, 677 of
  them hops between two leaf buffers of the free tree. With the hold
  buffers taken out, 520 scan hops and 69 data ends met 15 ps and 138
  more met 10 ps: the top's 20 ps margin, kept for the input ports' paths,
  padded them all.
* R47b: the top's margin at 15 ps, with 8 ps more hold uncertainty at the
  clock pins behind the input ports, partitions included: 1,415 at the
  tree, 236 of them new chains from the input ports into the partitions,
  whose paths had met 20 ps unrepaired.
* R47c: the same with the partitions left out: 1,246 hold buffers before
  the ECO and 1,275 after it, setup +64.6 ps, hold +15.1 ps.

R48 was ``make THREADS=8 signoff handoff power-split
SIGNOFF_FLAGS=--record`` in a fresh clone of ``9d93263`` (R46f's partition
and R47c's top): ``SIGNOFF PASS`` at both levels, and the own scan, IR,
SLVT, flat timing and reset checks passed, but the floorplan check failed
the partition's routed utilization (46.8%, under 47%), so its outline was
derived again at 48% (95.04 x 190.08 um). The top's setup read +46.0 ps
(cfg_out_ready, two BUFx2 hold buffers on the input) and its clock skew
101 ps, set by the three scan lockup latches, whose falling edge sign-off
takes. R49a and R49b were working copies on the new outline, signed off
with ``signoff run --only slack,clocks``: R49a with 5 ps instead of 8 ps of
extra hold uncertainty at the input ports read +36.3 ps of top setup (an
HB1xp67 on cfg_out_ready); R49b added setup repair to the top's ECO, 14 ps
of hold in hand at the partition's ECO and the lockups one buffer ahead:
top +49.4 ps setup, +10.9 ps hold, 62.1 ps clock skew; partition +12.0 ps
hold.

R50 was the full run of that flow (``25dc5c8``, fresh clone, ``--record``,
38 min 48 s): ``SIGNOFF PASS`` at both levels and every own check passed,
with the macro at 180.3 mW and shift at 45.50 mW, but the top read +34.9 ps
of setup in function mode and +8.8 ps of hold, and flat setup +19.8 ps.
On the new outline the partition's tree came out 20 ps later (tree mean
358.7 ps at SS against 339.2), and two of the partition's interface arcs
paid for it: its chain outputs, whose last flops the stitcher had left far
up the strip (the view's clock-to-``scan_out`` arc 684 ps, of which 150 ps
drive the wire to the pin), timed at the top against the function budget
of ``scan_out``; and a partition output straight into the lane crossbar's
first stage, which sign-off read 6 ps under the ECO's 15 ps. R51, a
working copy, ordered each half-strip's gate groups by height so that every
chain ends near the south edge again, and gave the registers behind the
partitions' outputs 5 ps more hold uncertainty: top setup +69.0 ps, hold
+12.5 ps, partition +89.5 / +11.9 ps, flat setup +48.9 ps and hold +14.2
ps; but the partition's tree stage read 29.9 ps of skew and 16.6 ps at the
port registers at SS, over release 1.2's 28.7 and 15.9 ps. The early end
of that spread is one gated group (``lane_read[0]`` ``u_next``, 13 ps
before the free registers' mean at every gate size), for which the tree
step has no remedy: it moves late gates up a level but no early gate down.
R52 is R51's flow in full (``5751052``), with a new top placement.
R53 tried, on R51's partition placement and its tree stage only, a clock
buffer ahead of each gate whose registers stay early: the partition's skew
rose to 44.5 ps, and the change was not kept.

What failed or went unchecked
-----------------------------

* Flat setup in function mode at SS reads +35.1 ps against release 1.2's
  +41.5 ps (CG-4), on a partition interface path; R51, a working copy of
  the same flow on an older top placement, read +48.9 ps.
* The top's hold buffers number 1,869 against 1,508: the 5 ps of extra
  hold uncertainty behind the partitions' outputs (for R50's +8.8 ps of
  hold) added about 500. The partition's 2,023 are under its 2,710.
* The partition's tree stage reads 29.9 ps of skew and 16.6 ps at the port
  registers at SS (targets 28.7 and 15.9), and the top's 22.4 ps at its
  port registers (target 17.1). A trial that gave early gates a buffer
  ahead (R53, tree stage only) made the partition's skew 44.5 ps, and was
  not kept.
* Sign-off's clock skew of the top reads 86.0 ps against release 1.1's
  target of 62.5 ps, set by the scan lockup latches; moving them one
  buffer ahead (R49b: 62.1 ps) does not hold on R52's layout.
* Sign-off's clock skew of the partition reads 34.2 ps (release 1.2:
  28.7 ps); the clocks check passes it.
* The release run was not made, since targets are missed.
* CI (``.ci/run``) passed on ``5751052`` in a fresh clone with an empty
  HOME in 19 min 17 s; later commits change records and documents only.
* Two new mutant survivors are gaps of the locked bench
  (``tb/mutants.rst``).
* The own IR check counts gated clock nets at full activity.
