Second routed layouts
=====================

R13 to R19 rebuilt both levels from the floorplan with the changes that the
first sign-off runs called for (``first_route.rst``): a denser grid over the
partition's register files, buffers at every switching port of the top, a
shorter clock branch for the top's port 3 reset register, and a timing ECO
stage on the extracted route. The RTL is that of ``450a6ee`` throughout.
Flow figures are the stage reports (``build/LEVEL/1*_*.rpt``), with slack at
the slow corner for setup and the fast corner for hold.

Partition grid
--------------

R10 measured 0.63% of drop at the eight register files against the
partition's 0.4% share. Each memory draws about 11 mA through 45 M4 supply
stripes a rail, and only one or two of the core's M5 pairs (one every
5.4 um) crossed its 8.4 um width. A macro grid now puts M5 straps over each
memory every 1.08 um, with vias to every M4 stripe and every M6 strap that
crosses them: 8 straps a rail and 352 V4 vias a memory, against 2 and 88.
Its reach is 1 um round the memory, inside the rows' 2 um halo, because a
reach of 2 um cut the core's straps short of the first row (PDN-0257 in a
trial).

In R13 the memories dropped 1.5 mV (0.21%), and the worst point moved to the
rows above the last M6 pair, up to 4.6 um from it::

    fail drop/VDD: 0.46743 % (at most 0.4), 3.27 mV at _37876_ (90.585, 200.61)
    fail drop/VSS: 0.41071 % (at most 0.4), 2.88 mV at _37876_ (90.585, 200.88)

One more M6 pair now runs under the core's north edge. On that layout (R15,
a working copy of both levels), the project's own IR check (1.25 times the
workload estimate, the memories at 1.8 mW) found
the rows' east ends beside the receive memories worst, 1.5 um from the last
M5 pair on 18 nm rails, where the memories' BUFx12 clock buffers stand
(0.537% against its 0.50% share). One more M5 pair runs there. The own
check had also estimated power with no wires, because the extracted
parasitics reach the timer only once written and read back; it now does
that, which raised its workload estimate from 39.1 to 42.2 mW.

=============================== ============ ============ ============
Drop at workload power          R10          R13          R16
=============================== ============ ============ ============
Sign-off, VDD                   0.63%        0.47%        0.28%
Sign-off, VSS                   0.63%        0.41%        0.34%
Own check at 1.25x, VDD / VSS   -            -            0.43% / 0.41%
=============================== ============ ============ ============

Top ports and clock
-------------------

``buffer_ports`` gave the top 1,937 input and 1,883 output buffers. It leaves
out inputs under case analysis (``scan_en``, ``scan_mode``), which the global
placement stage now buffers itself, and the top's scan inputs, which are
unconnected until the chains are stitched; the stitch puts a buffer at each.

Behind each port's clock mux the tree builder pads the branch of that port's
reset register to the tree's depth without counting the mux (53 ps on port
3). After the tree, a register more than half a buffer (17 ps) after the mean
arrival loses buffers of its own unbranched chain, nearest first. In R17 it
took two buffers from port 3's branch (49.6 ps, then 18.3 ps late).

ECO stage
---------

``13_eco`` reads the detailed route, extracts it, repairs hold with 5 ps in
hand in both modes at both corners, places only the new and resized cells
(every other cell is locked meanwhile), removes the wires of every net whose
cells changed, and routes those again. Its first version timed the design
with no wires at all, because extraction reaches the timer only through a
written and re-read SPEF; that run (R14's first pass, not recorded) was
redone.

================================= ========== ========== ========== ========== ========== ==========
Figure                            R13        R14        R16        R17        R18        R19
                                  fec_port   top        fec_port   top        fec_port   top
================================= ========== ========== ========== ========== ========== ==========
Hold, extracted, before the ECO   +10.3 ps   +11.1 ps   +8.9 ps    +10.1 ps   +7.2 ps    +13.8 ps
Cells added by the ECO            70         66         29         66         86         315
Setup after the ECO               +87.3 ps   +75.7 ps   +48.0 ps   +59.2 ps   +30.9 ps   +60.3 ps
Hold after the ECO                +14.8 ps   +18.1 ps   +15.3 ps   +17.8 ps   +12.8 ps   +17.0 ps
Router violations                 0          0          0          0          0          0
Cells                             42,459     32,171     42,679     32,304     42,277     32,551
================================= ========== ========== ========== ========== ========== ==========

The first line is the flow's worst hold slack before the repair. The repair
added cells although that figure lay above its 5 ps margin, which we have
not traced to its endpoints.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the routed top with the partition's routed
netlist and SPEF in all four copies. On R12 and R10 it failed hold in func
at the fast corner by 1.4 ps (``rs_par_data[100]`` into ``u_port1``), the
same miss that sign-off found on the top alone. On R16 and R17, and on R18
and R19, every mode and corner passes:

========== ============ ============ ============ ============ ============
Runs       Mode         Setup, slow  Hold, slow   Setup, fast  Hold, fast
========== ============ ============ ============ ============ ============
R16, R17   func         +48.0 ps     +38.5 ps     +221.7 ps    +15.3 ps
R16, R17   shift        +100.3 ps    +38.5 ps     +444.0 ps    +15.3 ps
R18, R19   func         +30.9 ps     +41.4 ps     +220.0 ps    +14.9 ps
R18, R19   shift        +95.4 ps     +41.4 ps     +439.4 ps    +14.9 ps
========== ============ ============ ============ ============ ============

The worst hold is inside the partitions, as in their own runs. Flat, the
SDC's mean clock arrival counts the partitions' 33,256 registers as well as
the top's 4,800, which moves it by 6 to 9 ps against sign-off's, where the
partitions are views. The port budgets then read a few ps differently flat
than at sign-off; each is judged on its own terms.

Scan check
----------

Timing repair in detailed placement rebuilt the partition's ``scan_en`` net
as inverter pairs in R16. The scan check's tracer followed only buffers from
a chain's output gate back to ``scan_en`` and reported all 87 chains as
stopped at their last flop, although the shift simulation put every bit out
as shifted in. It now follows inverter pairs as well.

Sign-off
--------

R13 (partition) passed 25 checks. Its mutant check found 26 of 30 caught
with the testbench's new STATUS reads around a lock loss (committed in
``865c105``), which left the pending row with nothing under it. Its rtl
check's reader was killed by the machine's out-of-memory handler (8.7 GB
resident) while a mutant run shared the machine, as in R10. No other heavy
run has shared the machine with a full sign-off run since.

R16 (partition) was the first whole run to say ``SIGNOFF PASS`` (28 checks),
with setup +59.3 ps, hold +15.0 ps, 0.34% of drop and 26 of 30 mutants. The
top's run on its views, R17, passed every check but drc. Among the deck's
sampled windows it found 40 M4 spacing markers at the pins of partition 0's
transmit memories::

    fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (17.43, 180.63) in crozon_fec, ...

The mirrored memories' last M5 pair put a V4 via on each M4 supply stripe's
east end, and those stripes end 24 nm from the memory's signal pins. The
partition's own run had not sampled that window. Each memory column now has
a grid of its own, by orientation, and the west column's straps start
0.3 um further west, so that the last via stands 0.32 um from the pins. R17
also recorded the top's figures: setup +64.7 ps, hold +15.3 ps, port skew
9.4 ps (the port 3 reset register now within limits), 1.90% of drop against
2.0%, and 393 mW at the workload.

R18 and R19 rebuilt both levels with that grid. Their flat timing passes in
both modes and corners (setup +30.9 ps at the slow corner, hold +14.9 ps at
the fast one, both inside the partitions), as do the scan shift on the final
netlists, the SLVT share and the own IR check (0.46% partition and 1.31% top
at 1.25 times workload power, against 0.50% and 2.50%).

Both full runs say ``SIGNOFF PASS``: R18 (partition, 28 checks) and R19
(top, 29 checks, levels included). Their figures are in ``runs/signoff.csv``
and the excerpts in ``signoff_excerpts/``.

========================== ================ ================
Figure                     R18 fec_port     R19 crozon_fec
========================== ================ ================
Setup, SS                  +42.2 ps         +62.5 ps
Hold, FF                   +13.5 ps         +16.8 ps
Port skew                  10.3 ps          6.8 ps
Static IR drop             0.34%            1.90%
Power at the workload      89.9 mW          392.8 mW
Mutants caught             86.7%            86.7%
Lines, branches covered    99.9%, 99.8%     99.7%, 99.6%
Router and drc violations  0                0
Cells                      42,277           32,551
========================== ================ ================

The top's drop leaves little room: 1.90% on VSS at the western counter
memory and 1.73% on VDD at partition 2, against 2.0%. A change that raises
the macro's power must be checked against it.
