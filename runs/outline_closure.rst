Closure on the specification's outline
======================================

The specification's limits now set the partition's outline as a goal on die
area (at most 18,900 um2, a 1:2 rectangle at 48% routed utilization) and
the top's (at most 109,000 um2). R24 closed the partition on it. R25 and
R26 were the top's first layout on it, R27 rebuilt R19's top to trace the
change from R19 to R22, R28 tried two supply meshes for the top's drop,
and R29 signed off the top.
The RTL is that of ``c5b6d7f`` (``450a6ee`` less the unused clock gate
wrapper; synthesis gives the same 37,131 and 20,888 cells).

Outline
-------

The partition's settings now derive the outline from R18's routed area:
8,770 um2 of cells, taps and register files at 48% need a 18,270 um2 core,
which on whole sites and rows is 95.04 x 192.24 um, in a 97.2 x 194.4 um
die (18,895.7 um2). The M6 band (75.5 um), the pin fractions, the register
file columns and the partition's grid follow by formula or by query; the
extra M5 pair at the rows' east ends is now placed from the receive
memories' position (84.12 um from the core's west edge, it was a fixed
87.9). The top follows from the partition: 440.8 x 246.24 um
(108,542.6 um2), with the bump array re-derived to 8 by 5 bumps a rail
(9 by 5 before) and 144 VDD and 160 VSS feed points written into the top's
sign-off configuration by ``scripts/power_sources.py``.

The floorplan check now holds a routed layout's utilization between 47.0%
and 49.0% and checks that no signal runs on M6 in the partition's band
once the band's blockages are gone (``make check-floorplan-routed``). It
was seen to fail at 46.5% and 49.5% and on an M6 wire in the band, and to
pass at 48.0% (``make check-floorplan-fails``). On the top's routed layout
its partition-order test first failed, because a partition's
``pcs_tx_ready`` pin now reaches its port through hold buffers; it now
follows buffers to the port.

Partition, R24
--------------

Global placement and global route were judged first: routing ended with no
overflow (R18 ended with 7 edges), the tightest gcell at 103%, and the
flow's setup slack at SS was +57.2 ps at global route (R18: +26.0 ps), so
the run went on to detailed routing and the ECO stage without a change.
The full sign-off run with ``--record`` says ``SIGNOFF PASS`` (28 checks,
``signoff_excerpts/R24_fec_port.txt``).

R18's shift figures are from R23, which rebuilt R18's layout byte for byte.

=================================== ============ ============
Partition, sign-off                 R18          R24
=================================== ============ ============
Die                                 100.98 x     97.2 x
                                    201.96 um    194.4 um
Die area                            20,393.9 um2 18,895.7 um2
Routed utilization                  44.4%        48.1%
Setup at SS, function               +42.2 ps     +70.8 ps
Hold at FF, function                +13.5 ps     +14.5 ps
Setup at SS, shift                  +2,511.0 ps  +2,516.5 ps
Hold at FF, shift                   +13.5 ps     +14.5 ps
Port-register skew                  10.3 ps      15.9 ps
Worst drop                          0.34%        0.34%
Power at the workload               89.9 mW      89.9 mW
Placed cells                        42,277       42,592
Cell area                           6,449.3 um2  6,478.6 um2
Mutants (all, control)              26/30, 17/20 26/30, 17/20
Lines, branches                     99.9, 99.8%  99.9, 99.8%
=================================== ============ ============

By kind, the partition's cells at the ECO stage were: logic 37,374 (R18
37,323), timing repair 2,171 (2,141), clock tree 344 (257) and hold buffers
2,710 (2,564). The tree grew by 87 buffers and its latency fell from 308 to
298 ps. The same seven mutants survive as in R18 (``tb/mutants.rst``).

From R19 to R22
---------------

R22 had 14 ps less setup slack than R19, 1,394 more cells and twice the
port-register skew, with only the counter memories' M5 straps changed
between them. R27 rebuilt R19's top from ``d16c24c`` on R18's partition
views in a working copy at four threads: its ECO-stage layout had the same
32,551 placed cells and its sign-off setup slack, run for ``slack`` alone,
was +62.5 ps, both as in R19. Cells by kind, counted by instance name in
the final DEF (sign-off's count is six lower in each):

=========================== ========= ========= ========= =========
Top cells                   R19 (R27) R22       R26       R29
=========================== ========= ========= ========= =========
Logic from synthesis        20,913    20,917    20,917    20,917
Port buffers, in and out    3,817     3,812     3,820     3,820
Timing repair               2,705     2,660     2,648     2,706
Slew and load repair        439       413       444       479
Clock tree                  269       272       191       193
Hold buffers                4,410     5,873     3,555     6,517
  of them after the tree    2,240     2,026     1,929     2,259
  added at global route     1,855     3,845     1,596     4,249
  added by the ECO stage    315       2         30        9
Total                       32,557    33,951    31,579    34,636
=========================== ========= ========= ========= =========

The cells went into hold buffers at the global-route stage's repair. Where
the hold chains end differs: in R19 about 450 of them ended at the
partitions' input pins and 67 at the top's output ports or their port
buffers; in R22 only 8 ended at partition pins and 543 at the output ports
and their buffers. The tree's latency range moved from 230 to 540 ps in
R19 to 245 to 562 ps in R22, so the registers that launch to the output
ports were clocked later against the mean arrival that sets the port
budgets, which is the port-register skew that doubled (6.8 to 15.7 ps).
The slack went with the hold buffers too. R19's and R26's worst setup
paths (partition 2's status pins to its error accumulators, +62.5 and
+66.3 ps) carry one hold buffer after the partition pin; R22's
(``u_port0/stat_cw[1]`` to ``accumulator[119]``, +48.7 ps) carries four,
126 ps of buffers. Partition 0's accumulators stand at the strip's west
end, beside the counter memories whose straps changed. So the grid change
did not cost the slack through the supply: by these counts it moved the
clock tree, and the hold repair that followed the tree took the slack and
the cells. That last step is our reading of the counts and paths; no run
held the tree fixed to isolate it.
R26 and R29 on the new outline repeat the pattern. R26's tree (217 to 530
ps) left 3,555 hold buffers and +66.3 ps; R29, whose only change is the
supply mesh above M7, has a tree of 228 to 544 ps, 6,517 hold buffers with
844 chains ending at the output ports and their buffers, 18.6 ps of
port-register skew, and a worst setup path (``u_port2/stat_prbs_err[0]``
to ``accumulator[11]``, +37.7 ps) that carries three hold buffers after
the partition pin. The top's hold repair thus follows its tree closely, and
a change that moves the tree by 10 to 20 ps moves thousands of hold buffers
and tens of ps of setup slack. This is listed as a weakness in the README.

Top, R25 and R26
----------------

The top's first layout on the new outline ended global route with 33 gcell
edges over (R22 had 48 and routed clean), the tightest gcell at 106% in the
middle of the strip, and +33.2 ps of setup at SS, so it was routed as it
stood; detailed routing left no violation. R25, its full sign-off run,
passed every check but ``levels`` (28 of 29): it had been started while the
partition's run R24 was still going, and ``levels`` found no passing run of
the partition on that GDS. Run for ``levels`` alone after R24 had ended, the
check passed. R26 ran the whole sign-off again and failed ``ir``: 2.53% on
VSS (17.7 mV) at the western counter memory, against 2.0%. The run was
stopped there. R25's ``ir``, with the partitions drawing nothing since
their run had not ended, had read 1.94% at the same memory.

The re-derived bump array is the cause. On 440.8 um, 8 columns of bumps a
rail fit (9 on 455.92 um), and the nearest VSS bump now stands about 48 um
east of the western memory instead of 31 um. Cells next to the memory read
8 to 11 mV and cells near the bump 4 to 6 mV in R26's map, so the drop
builds up on the way east, where M8 is the east-west layer of the mesh.

Supply mesh, R28
----------------

Two working copies at four threads rebuilt the top from its grid stage and
ran sign-off's ``ir`` check alone, with the partition's R24 report present:

=================================== ============ ============ ============
Top mesh                            R26          R28, M8      R28, M8, M9
=================================== ============ ============ ============
M8 straps                           1.6 um,      2.0 um,      2.0 um,
                                    10 um a rail 6 um a rail  6 um a rail
M9 straps                           1.6 um       1.6 um       2.0 um
Feed points a rail                  144, 160     208, 208     208, 208
Sign-off drop, VSS                  2.53%        1.74%        1.63%
Sign-off drop, VDD                  1.79%        1.40%        1.34%
Own check at 1.25 x workload, VSS   1.89%        1.48%        1.44%
=================================== ============ ============ ============

2.0 um is M8's widest strap, and wide M8 needs 1.0 um between straps, so
6 um a rail is the closest pitch. More M8 straps also cross the M9 straps
under each pad, which gives each bump more feed points in the model (every
crossing under the pad, as before). The second mesh was taken; at eight
threads its layout is byte for byte the trial's.

Top, R29
--------

The full sign-off run with ``--record`` says ``SIGNOFF PASS`` (29 checks,
``signoff_excerpts/R29_crozon_fec.txt``):

=================================== ============ ============
Top, sign-off                       R22          R29
=================================== ============ ============
Die                                 455.92 x     440.8 x
                                    253.8 um     246.24 um
Die area                            115,712 um2  108,543 um2
Setup at SS, function               +48.7 ps     +37.7 ps
Hold at FF, function                +16.6 ps     +11.8 ps
Setup at SS, shift                  +95.7 ps     +70.3 ps
Hold at FF, shift                   +16.6 ps     +15.2 ps
Port-register skew                  15.7 ps      18.6 ps
Worst drop                          1.78%        1.63% (VSS)
Power at the workload               393.3 mW     393.6 mW
Placed cells                        33,945       34,630
Mutants (all, control)              26/30, 18/20 26/30, 18/20
Lines, branches                     99.7, 99.6%  99.7, 99.6%
=================================== ============ ============

The same six mutants survive as in R22. The own checks on R24 and R29 all
pass: flat timing setup +33.4 ps (SS) and hold +2.3 ps (SS) and +6.2 ps
(FF) in function mode, +76.3 ps and +15.3 ps in shift mode, both worst
hold paths from input ports (``cfg_out_ready``, ``scan_in[3]``), whose
budgets the flat run measures from a mean arrival that includes the
partitions' registers; the scan shift through all 87 chains (38,022
flops); SLVT 2.3% and 1.3%; the IR check at 1.25 times power (partition
0.47% and 0.11%, top 1.44% and 0.33%, workload and shift); the reset and
crossbar checks; and the floorplan check on both routed levels.
