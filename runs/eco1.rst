ECO 1: STATUS aligned masked by the lane locks
==============================================

Releases 1.0 and 1.1 read STATUS bit 3 (RX aligned) from the aligned
register of ``rx_lane_order``, which follows the lane lock bits one cycle
late, so for one cycle after a lane loses lock a read showed the port
aligned with that lane's lock bit already 0. ECO 1 masks the bit with the
four lock bits (interface specification, *Port registers*). It is made on
release 1.1's routed partition (``b28430f``) by ``eco/eco1/eco.tcl``;
``eco/eco1/README.rst`` says how. The top's layout does not change. This
record gives the change, the bench, the layout change, the sign-off runs of
both ECO'd levels and what went unchecked.

The change
----------

``eco/eco1/port_regs.patch`` reads STATUS bit 3 as
``rx_aligned & (&rx_lane_locked)``. Nothing else in the RTL changes. The
interface document (Port registers) describes release 1.2's STATUS and
the lag of 1.0 and 1.1. The reference model (``model/``) does not cover
STATUS, so it is unchanged. The
patched RTL through the release's synthesis script gave 37,044 cells
(release 1.1: 37,131; the 87 cells are synthesis's own variation, and the
layout is proved equal to this netlist, not rebuilt from it).

The bench
---------

``eco/eco1/tb.patch`` adds a check on every STATUS response of every port:
bit 3 may be 1 only with bits 7:4 at 1111. The new run ``status_snapshot``
spoils three markers in a row on one lane of every port and places one
STATUS read per loss against the fall of ``rs_dec_valid``, stepping the
read's issue cycle by one cycle per loss until two reads one cycle apart
show the lane locked and unlocked. Losses go on until every lane of every
port has been read in the first cycle after its lock bit fell; a port that
has not got there within 24 losses fails the run (this path was forced once
and failed as it should). A second part routes FEC lane 0 to two lanes of
every port: all four lanes lock, and STATUS bit 3 and ``rs_dec_valid`` must
stay 0.

On release 1.1's RTL the patched bench fails as it should, in both
simulators. ``markers``, which reads port 0's STATUS back to back across
each loss, gave::

    ERROR cycle 6794: port 0 STATUS 0000e4bc shows rx aligned with lane lock bits 1011

and ``status_snapshot`` gave 16 errors over all four ports and lanes, the
first::

    ERROR cycle 10602: port 0 STATUS 0000e4ec shows rx aligned with lane lock bits 1110

The other ten runs pass there. On the patched RTL all twelve runs pass in
Verilator and in the simulator, including the resets in mid-traffic and the
first-cycle accesses. ``status_snapshot`` took 8 losses to read every lane
in its first unlocked cycle.

The partition's mutant check then caught 25 of 30 mutants over all modules
against a bar of 26 (R39 and the bench's own runs). Release 1.1 caught
mutant 13 (``rx_lane_order.sv:55``, the lock bits dropped from the aligned
register) in ``markers``, as STATUS bit 3 with bit 1 set; ECO 1 masks bit 3
with the lock bits, which hides it there. At the pins it leaves one more
``rs_dec`` beat after a lock loss, and the interface gave no cycle for that.
Measured on releases 1.1 and 1.2 alike, the receive hold shows as STATUS
bit 1 for exactly 455 cycles, and ``rs_dec_valid`` is 0 from the hold's
first cycle after a lock loss but only from its second after an RX_RESET
write. The interface document (Resets) now says so, and
``status_snapshot`` steps one read per port across the end of the hold
after a write and after a lock loss, and requires the last ``rs_dec`` beat
to come one cycle earlier against the hold after the loss. On every port
the distance was 459 to 462 cycles after a write and one more after a lock
loss; with mutant 13 made by hand in all four ports the run fails::

    port 0: the read of the last hold cycle is answered 459 cycles after the last rs_dec_valid cycle after a lock loss and 459 after an RX_RESET write, expected one more after a lock loss

The partition's check then caught 26 of 30 (``build/eco1_bench3``), the
bar exactly. Mutant 19 stays a survivor here: the check proved it
equivalent in R37, but on this machine its prover stops at its 18 s CPU
limit, which the configuration's ``patience`` does not lengthen (tried, no
change). The twelve runs take about 31 s in the sign-off's bench,
``status_snapshot`` about 4 s of it.

The layout change
-----------------

``eco/eco1/eco.tcl`` read ``build/fec_port/14_finish.odb`` and found by
query:

=============================== ================================================
Object                          Found
=============================== ================================================
aligned register                ``u_rx_lane_order.aligned$_SDFF_PP0_``, QN
                                ``_08053_``
lock state of lanes 0 to 3      ``g_rx_lane[k].u_rx_am_lock.state[1:0]``, eight
                                flops (locked while the state is 2)
read-data register              ``u_port_regs.rsp_data[3]$_DFF_P_``
its D cone                      18 gates; the aligned QN enters it at
                                ``_38602_/B1`` (OAI22x1), whose paths end at
                                that register alone
=============================== ================================================

Four RVT gates compute ``~(aligned & state1 & ~state0)`` over the four lanes
in the QN's polarity, and ``_38602_/B1`` moves to their output. Four is the
fewest with the cells that the flow allows: the mask has nine inputs (the
aligned QN and both state QNs of each lane, a lane being locked in state 2,
so one of each pair enters inverted), and the kit's wider NAND and NOR
gates are the fractional-drive cells that the platform bars. Each went
into the RVT fill nearest its load; 19 fill cells (FILLER_ASAP7_75t_R) were
taken out where they went, and no other cell was moved, resized or removed.

======================================= ============== ===================== ==========
Cell                                    Master         Place (um)            Fill out
======================================= ============== ===================== ==========
``u_eco1_status_aligned_n``             NAND3x1        45.846, 27.000        6
``u_eco1_aligned_lanes01``              NOR3x1         47.088, 27.270        6
``u_eco1_lanes23``                      NOR2x1         46.008, 26.460        3
``u_eco1_state0_clear``                 AND4x1         45.306, 27.810        4
======================================= ============== ===================== ==========

.. image:: eco1_site.png
   :width: 480

The picture (``make build/fec_port_eco1/eco1_site.png``) shows the four new
cells in red at the bottom left, among the placed cells (grey) and fill
(dark), and the wires of the 13 nets that touch them (M2 blue, M3 green, M4
yellow, M5 magenta); the lock-state flops of the four lanes sit 20 um to the
north.

Nets routed again: the aligned QN and the eight lock-state QNs, which
gained a pin, and the four new nets. The router also moved one via of a
neighbouring net, ``net868``, by 36 nm, so the frozen check counts 14.

A first try routed the nets on every layer up to M6 and put five of them on
M6 in the partition's band, which the top routes over: the floorplan check
failed it (``FAIL M6 band signals: 5 signal nets on M6 in the band``), since
the release's routing blockages had been taken away at its finish. The
script now puts those 37 blockages back from ``build/fec_port/13_eco.def``
for the ECO's routing and takes them away after, and the check passes.

The new paths at the slow corner, from the ECO's own timing: setup +562.3
ps (lane 1 ``state[0]`` through ``u_eco1_state0_clear`` to
``rsp_data[3]``), hold +67.7 ps (from the aligned register).

The partition's views are written from the ECO'd database by the release's
own script, one corner a session (SS, TT, FF), each Liberty holding the
function and the shift arcs. The LEF came out equal to release 1.1's.

The frozen check
----------------

========================= ============ ============ ====================
Figure                    Partition    Goal         Top (goal 0)
========================= ============ ============ ====================
cells_added               4            at most 10   0
cells_removed             0            0            0
cells_resized             0            0            -
cells_moved               0            0            0
nets_rerouted             14           at most 60   0
========================= ============ ============ ====================

The partition keeps ports, pins, pin order, outline, placement and clock
tree; the top keeps those, its netlist and every metal and via layer. The
check counts no fill, so the fill taken out needs no except entry. The
sign-off's frozen check refuses a start that is the final layout itself,
and the top's DEF is release 1.1's, so ``make`` writes it with one comment
line naming the ECO.

Sign-off
--------

R39 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of ``320de97`` with an empty build folder: release 1.1 rebuilt, the ECO,
both ECO'd levels signed off and the own checks, in 51 min (stopped then
during release 1.1's function checks, which the release run repeats). It
used the bench before the hold-end check, and wrote both levels' figures to
``runs/signoff.csv``.

- Partition (``signoff/fec_port_eco1.toml``): 28 checks passed, among them
  equiv (the ECO'd netlist proved equal to the patched RTL's synthesis), rtl,
  frozen, goals, drc, lvs, slack and ir; the mutant check stood open at 25
  of 30 under a row of ``tb/pending``, which the hold-end check then
  removed (``SIGNOFF OPEN``).
- Top (``signoff/crozon_fec_eco1.toml``): 29 checks passed, frozen and goals
  among them; levels stood open because the partition's run was open
  (``SIGNOFF OPEN``).

Excerpts: ``signoff_excerpts/R39_fec_port_eco1.txt`` and
``R39_crozon_fec_eco1.txt``.

Release 1.2
-----------

CI (``env HOME= .ci/run`` in a fresh clone) passed on ``c95c5ea`` in 16
min 3 s: both ECO'd levels' lock, design, bench, coverage and mutant checks
(partition 26 of 30 and 17 of 20, top 26 of 30 and 18 of 20) side by side
with the flow stages. The top's mutant check could not try its survivors
for equivalence there, because its prover was killed for memory (yosys
exit -9), as the first release run was going on beside it. CI passed again,
alone, on the record commit ``c278b4b`` in 19 min 6 s.

That first release run, R40a, at the same commit, ran out of memory beside
CI: the partition's rtl check failed with ``read_slang: yosys exited with
-9`` after 310 s, with its other 29 checks passed, so it was stopped and
started again alone.

R40, the release run, ran ``make THREADS=8 signoff handoff power-split
SIGNOFF_FLAGS=--release`` in a fresh clone of ``c95c5ea`` with an empty
build folder, alone on the machine, in 1 h 9 min 18 s (exit 0). It rebuilt release 1.1's
databases, applied ECO 1 and said ``SIGNOFF PASS`` with the release bars at
both levels:

- ``SIGNOFF PASS fec_port_eco1: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``: frozen 6 of 6, goals 7 of 7, mutants 26 of 30
  and 17 of 20, rtl and equiv against the patched RTL, and the record check
  15 of 15 equal to R39's rows.
- ``SIGNOFF PASS crozon_fec_eco1: 31 passed; not applicable: antenna,
  rebuilt, faults``: frozen 26 of 26, goals 6 of 6, levels 1 of 1 (the
  partition's run passed on the same GDS and RTL), mutants 26 of 30 and 18
  of 20, record 16 of 16.

Its figures and worst paths are R39's (``signoff_excerpts/R40_*.txt``), and
the own checks on the ECO'd macro gave the figures in the table above.
Release 1.1's function checks (lock, design and bench of both levels, the
top's mutants 26 of 30 and 18 of 20) passed in the same run, and the
hand-off views and the power split were built from the ECO'd macro: the
split reads 390.8 mW with the memories as sign-off counts them and 198.3 mW
at the specification's memory figures, and 45.9 mW in shift, as in release
1.1. Its hand-off views equal those compared with release 1.1 above, the
GDS apart from its stream's time stamps.

Sign-off figures, release 1.1 (R37) against release 1.2 (R39):

=========================== ============ ============ ============ ============
Figure                      Partition    Partition    Top 1.1      Top 1.2
                            1.1          1.2
=========================== ============ ============ ============ ============
Setup, function, SS         +70.8 ps     +70.8 ps     +64.6 ps     +64.6 ps
Hold, function, FF          +14.5 ps     +14.5 ps     +13.3 ps     +13.3 ps
Setup, shift, SS            +2,516.5 ps  +2,516.5 ps  +76.7 ps     +76.7 ps
Hold, shift, FF             +14.5 ps     +14.5 ps     +17.6 ps     +17.6 ps
Clock skew                  28.7 ps      28.7 ps      62.3 ps      62.3 ps
Port-register skew          15.9 ps      15.9 ps      17.1 ps      17.1 ps
Static IR drop              0.34%        0.34%        1.63%        1.63%
Power                       89.904 mW    89.904 mW    391.627 mW   391.628 mW
Placed cells                42,592       42,596       29,307       29,307
Cell area                   6,478.55 um2 6,479.06 um2 4,114.46 um2 4,114.46 um2
Wire length                 295,917 um   296,067 um   402,156 um   402,156 um
Synthesized cells           37,131       37,044       20,888       20,888
Lines, branches covered     99.9, 99.8%  99.9, 99.8%  99.7, 99.6%  99.7, 99.6%
=========================== ============ ============ ============ ============

Every figure is within 0.1% of release 1.1's but the partition's
synthesized cells, 0.2% fewer, since the patched RTL was synthesized again.
The partition's setup slack moved from 70.796 to 70.757 ps; its worst path
lies in lane 2's marker lock logic, whose state flops' nets were routed
again. The top's moved from
64.594 to 64.552 ps, since its worst path starts in a partition whose timing
views were written again. The worst setup and hold paths of each level and
mode are the same as release 1.1's (excerpts). The top's function mutants
were 26 of 30 and 18 of 20, as in release 1.1.

The own checks on the ECO'd macro (R39, ``make eco1-checks``) all pass:

=================================== =============================================
Check                               Result
=================================== =============================================
flat timing, function               setup +41.5 ps SS, hold +22.8 ps SS and +9.1
                                    ps FF (release 1.1: +41.5, +22.8, +8.9)
flat timing, shift                  setup +81.1 ps SS, hold +37.5 SS and +15.3 FF
scan shift                          19 chains of the partition (8,306 flops) and
                                    all 87 of the macro (38,022 flops)
four-state reset check              15 outputs known in all 600 cycles
crossbar latency run                constant for every mapping
SLVT share                          2.3% partition, 1.0% top
static IR at 1.25 x power           0.47% and 0.11% partition, 1.40% and 0.35%
                                    top (workload, shift)
floorplan check, ECO'd partition    passed, 48.1% routed utilization
=================================== =============================================

The top's scripts (flat timing, IR, hand-off views) ran in
``build/eco1/macro``, whose ``build/fec_port`` is the ECO'd partition. The
reset and crossbar checks ran on the patched RTL with release 1.1's bench
files for their own test benches.

What failed or went unchecked
-----------------------------

- The first ECO routing put five nets on M6 in the band that the top routes
  over; the floorplan check failed it, and the script now restores the
  release's routing blockages for its routing.
- The frozen check of the top refused the copied DEF as the final layout
  itself; the top's DEF carries one comment line naming the ECO.
- The partition's mutant check missed its bar by one mutant until the
  bench's hold-end check; it now meets the bar exactly. Mutant 19 is left
  undecided by the check's prover at its time limit on this machine.
- Sign-off has no LVS deck for ASAP7: it traced the GDS's metal to the
  cells' pins (as for release 1.1).
- The memories' views are typical-only, so memory paths and power are
  estimates, as in release 1.1.
- The hand-off views were compared with release 1.1's from a rebuild of
  ``0cc700d`` in a separate clone: the LEF, the top's SPEF and the SDC are
  equal; the GDS, the netlist, the six timing models (arcs within 0.06 ps
  where a table keeps its index) and the partition's SPEF changed.
