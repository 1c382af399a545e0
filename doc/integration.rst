Integration notes
=================

``crozon_fec`` is delivered as a hard macro for the switch's top level, which
places 32 of them. This note covers what chip integration needs beyond the
pin list in ``doc/interface.rst``.

Views
-----

``make signoff handoff`` builds the hand-off views from a clean checkout
into ``build/handoff/``, together with the IR maps and hold reports (``make
handoff`` alone once the layouts are built). The figures in this note come
from release 1.1's sign-off run R35 (the partition of R24, unchanged, and
the top of R35) and the own checks on the same layouts. Release 1.1 is
commit ``b28430f``; its release run R36 (``make THREADS=8 signoff handoff
power-split SIGNOFF_FLAGS=--release`` in a fresh clone, 1 h 21 min 55 s)
rebuilt these views and gave the same figures at both levels
(``runs/release_1_1.rst``). Release 1.0 is commit ``f8dcb62``
(release run R31, ``runs/release_1_0.rst``); its top had the same outline,
pins and views but 6,517 hold buffers where release 1.1's has 1,508.

Release 1.2 (ECO 1) changes only the partition: four gates mask STATUS bit
3 with the lane lock bits (``runs/eco1.rst``). The top's layout, its pins and
its abstract are release 1.1's, and release 1.2's sign-off runs (R39, and
the release run R40 at ``c95c5ea``) read release 1.1's figures within 0.1
ps, so the figures below stand for both. Against release 1.1's views, chip
integration must take again:

======================================= ==================================================
View                                    Release 1.2 against release 1.1
======================================= ==================================================
``crozon_fec.gds``                      changed: each partition holds the four new gates
                                        and their wires
``crozon_fec.v``                        changed: the partition's module has the four
                                        gates; the top's part is the same
``crozon_fec_*.lib`` (all six)          written again; the arcs agree within 0.06 ps
                                        where a table keeps its index, and a few tables
                                        took another slew or load index
``fec_port_CORNER.spef``                changed: the 13 nets the ECO routed and one
                                        neighbour
``crozon_fec.lef``                      equal
``crozon_fec_CORNER.spef``              equal
``crozon_fec.MODE.sdc``                 equal
``reports/``                            written again from the ECO'd macro: the same
                                        IR drops, and flat hold at FF of +9.1 ps in
                                        function mode (release 1.1: +8.9 ps)
======================================= ==================================================

Release 1.3 (clock gating) is in progress at the head and not released;
chip integration should keep release 1.2's views until it is. Against
release 1.2, every hand-off view of release 1.3 changes, and so does the
footprint (figures from R62, commit ``4548791``, the targets of ``make
signoff handoff power-split`` in a fresh clone, signed off with ``--record``):

======================================= ==================================================
View                                    Release 1.3 against release 1.2
======================================= ==================================================
``crozon_fec.gds``                      changed: new RTL (80 clock gates, PRBS restart,
                                        checker reload and readies in reset
                                        mended), new partition
                                        outline and a new layout of both levels
``crozon_fec.lef``                      changed: the macro is 432.16 x 241.92 um
                                        (104,548 um2) instead of 440.8 x 246.24 um
                                        (108,543 um2); signal pins keep their edges and
                                        order but move with the narrower partitions;
                                        the M9 supply straps keep their pitch
``crozon_fec_*.lib`` (all six)          changed: new arcs from the new layout; the shift
                                        models hold ``scan_mode`` and the scan flops' SE
                                        pins at 1 and keep ``scan_en`` free, with arcs to
                                        every phase
``crozon_fec.v``                        changed: the gated RTL's netlist
``crozon_fec_CORNER.spef``,             changed
``fec_port_CORNER.spef``
``crozon_fec.MODE.sdc``                 function: the same constraints, with the mean
                                        clock arrival and its reference pins of the new
                                        layout written out; shift: the case analysis on
                                        the scan flops' SE pins instead of ``scan_en``,
                                        which takes the shift budget of every phase, and
                                        its paths counted from another phase bound to
                                        10 ns with no hold check
``reports/``                            written again: IR maps and flat hold reports of
                                        the new layout
======================================= ==================================================

The bump array that the IR figures assume stays 8 by 5 a rail on a 50 um
pitch, centred on the new outline, so each feed point moves with the
centre (208 points a rail, in the top's sign-off configuration). In
function mode the macro's registers see the mean clock arrival of
506 ps at SS, 354 ps at TT and 269 ps at FF (sign-off's
figures, R62; release 1.2: 500, 346 and 261 ps). At the workload the macro
draws 182.8 mW with the memories at the specification's figures (release
1.2: 198.3 mW), and the own IR check estimates 45.89 mW in shift mode
(release 1.2: 45.9 mW). With release 1.3 the shift timing reaches every
register behind the clock gates, and a change of ``scan_en`` must lead
the next shift pulse of every phase by two shift periods (10 ns), the
bound that the shift SDC puts on its paths counted from another phase's
budget. ``pcs_tx_ready`` and ``cfg_in_ready`` are 0 from the first cycle
of their logic's reset, a CONTROL write that keeps TX_MODE no longer
restarts the PRBS generators, and a locked PRBS checker follows a stream
that restarted while the old one was still in the loop
(``doc/interface.rst``). The rest of this note describes release 1.2.

===================================== ==================================================
View                                  Use
===================================== ==================================================
``crozon_fec.gds``                    layout, with the partitions and memories merged
``crozon_fec.lef``                    abstract for placement and routing
``crozon_fec_slow.lib``               timing at SS, function mode
``crozon_fec_typical.lib``            timing at TT, function mode
``crozon_fec_fast.lib``               timing at FF, function mode, for hold
``crozon_fec_shift_CORNER.lib``       timing in shift mode at SS, TT and FF: the scan
                                      ports against the five shift clocks
``crozon_fec.v``                      netlist: the partition's module, then the top
``crozon_fec_CORNER.spef``            the top's parasitics, one file a corner
``fec_port_CORNER.spef``              the partition's parasitics, for each of its four
                                      copies in a flat analysis
``crozon_fec.MODE.sdc``               the macro's own constraints in function and shift
                                      mode, with every derived value written out
``reports/crozon_fec_hold_MODE.txt``  flat timing of the whole macro at FF in each
                                      mode, with the worst hold paths in full
``reports/crozon_fec_ir_*.png``       static IR drop maps of each rail at 1.25 times
                                      the power of each mode, with ``ir_maps.txt``
                                      giving each map's scale and worst point
===================================== ==================================================

The timing views are written one corner and one mode a session, from
constraints without a driving cell on the input ports, so that
clock-to-output at the fast corner is the fast corner's own. The partitions
inside them are timed from their own views of the same corner, which keep
both their function and their shift arcs. The memory views are the kit's
abstracts with a typical-only timing model, so every figure that rests on
them is an estimate, and a real memory must be checked again when it is
merged.

Each model leaves out what its mode holds constant or bounds by other
means. The function models hold ``scan_mode`` and ``scan_en`` at 0, so they
have no arcs to the shift clocks, and the shift models hold both at 1, so
they have no arcs to ``clk``. ``rst_n`` is asynchronous at the pin: the
models carry only the 500 ps bound on its wire to the first synchronizer
stage, as a setup arc, and no hold arc. Capture mode, with ``scan_en`` at 0 and a shift
clock pulsing, is not signed off and has no model. The models are
interface models: paths inside the macro are closed and are not in them.

The abstract blocks every layer, M1 to M9, over the whole outline. Its signal
pins are on M5, and its supply pins are the M9 straps, which run the full
height of the macro. In an IR map each pixel shows the worst drop in a 2 um
square, and each partition is drawn as one point, since the top sees it as
one instance (its own drop is analysed with the partition).

Placement and pins
------------------

The macro is 440.8 x 246.24 um (108,543 um2; ``crozon_fec.lef``). It is
placed in R0 or MX only, because its memories may not be turned. Its PCS
and codec pins lie on the north edge, each port's group above its own
partition, in port order from west to east. PMA lanes and the partitions'
scan chains are on the south edge under their partitions; clock, reset,
the shift clocks and the top's chains are in the middle of the south edge
with ``clk`` at its centre, and the configuration stream on the south edge
near the west end, just east of the counter memories. Signal pins are on M5
(0.048 um pitch) on the north and south edges; none are on the west and east
edges. The macro routes signals up to M7 and keeps M8 and M9 for supply.

The supply pins are the M9 straps (VDD and VSS, 2.0 um wide, each rail every
10 um), which run the full height of the macro; under them M8 straps (2.0
um, each rail every 6 um) run its full width. The sign-off's and the own
IR check's figures assume the chip's bumps on a 50 um pitch for each rail,
VSS half a pitch off VDD in both directions, in an array centred on the
macro: 8 columns by 5 rows a rail. Each bump feeds the two M9 straps of its
rail that run under its 16 um pad, where M8 straps of the rail cross them
(208 points a rail, listed in the top's sign-off configuration under
``[power]``). A chip that feeds the macro more sparsely or off this grid
must analyse the drop again.

Clocks and timing
-----------------

``clk`` runs at 941 ps in function mode. In shift mode ``scan_mode`` is 1 and
the five shift clocks (``scan_clk_top`` and ``scan_clk_p0`` to
``scan_clk_p3``) run at 5 ns, each rising 1 ns after the previous, from one
tester clock. The two modes are exclusive. Capture is not signed off.

The macro's clock tree starts at ``clk`` in the middle of the south edge.
In function mode it reaches the strip's registers at 514 to 540 ps at SS
(261 to 286 ps at FF) and each partition's registers at 483 to 522 ps (248
to 289 ps), about 300 ps of it at SS (165 ps at FF) in the partition's own
tree behind its pin (R35, flat). Sign-off reads 62.3 ps of clock skew and 17.1 ps between the
port registers and the mean arrival (R35; the partition 28.7 and 15.9 ps).
The port budgets below count from that mean arrival, so a chip that
balances its own tree against the macro's should take the mean clock
arrival at the macro's registers: 500 ps at SS, 346 ps at TT and 261 ps at
FF in function mode (sign-off's figures, R35).

The macro's pins assume these delays outside it, measured from the mean
clock arrival at the macro's registers:

============================ ========== =========
Pins                         Input      Output
============================ ========== =========
``pcs_*``                    375 ps     375 ps
``rs_*``                     425 ps     425 ps
``pma_*``                    470 ps     470 ps
``cfg_*``                    500 ps     500 ps
============================ ========== =========

The PCS and codec pins reach registers inside the partitions through a port
buffer only, so the switch should register them close to the macro as well.
``rst_n`` is asynchronous and is synchronized inside.

Codec
-----

The RS(544,514) encoder and decoder are outside the macro. The encoder must
return parity within 160 cycles of a message's last beat, and the decoder
its first corrected beat within 400 cycles of a codeword's last symbol, with
the uncorrectable flag and the per-lane correction counts on that first
beat. Both must drop a partial codeword when a new start arrives. The
macro's reset sequences rely on these bounds to drop codewords from before
a reset.

Power
-----

The macro has one supply pair, VDD and VSS, on the M8 and M9 mesh that the
chip feeds from bumps on a 50 um pitch for each rail (Placement and pins).
The macro's share of the static drop is 2.4% at workload power (3% at 1.25
times workload power), 2.0% in the top level and 0.4% in each partition.

Power at the workload, in function mode at TT, from the sign-off runs R24
(partition) and R35 (top), split by ``make power-split``:

==================================== ======= ========== ======== ========
mW                                   logic   clock tree memories total
==================================== ======= ========== ======== ========
Sign-off's figure: each memory's
Liberty power plus the limit's 1.8
mW
  one partition                      24.2    4.5        61.2     89.9
  the top's own cells                18.9    2.7        9.6      31.2
  the macro                          115.8   20.5       254.5    390.8
Memories at the specification's 1.8
mW (128x64) and 2.2 mW (256x64)
  one partition                      24.2    4.5        14.4     43.1
  the top's own cells                18.9    2.7        4.4      26.0
  the macro                          115.8   20.5       62.0     198.3
==================================== ======= ========== ======== ========

The clock tree column is the tree's buffers; the flops' own clock pins are
in logic. Sign-off's own figure for the macro is 391.6 mW
(R35), which takes each partition's power from the partition's own run and
is 0.8 mW above the sum of the tables. The memory figures rest on the memories' abstract
Liberty, which is typical-only, so every memory figure is an estimate.

In shift mode (half the flops toggling at 200 MHz) the own IR check
estimates 9.7 mW a partition and 45.9 mW for the macro, which it analyses
at 1.25 times (57.4 mW).

Static drop, with the chip's bumps as above: sign-off reads 0.34% in the
partition (R24) and 1.63% on VSS at the western counter memory and 1.34% on
VDD where partition 0 is fed, in the top (R35, as in R29). The own check at
1.25 times power reads 0.47% and 0.11% in the partition and 1.40% and 0.35%
in the top (workload and shift), against shares of 0.5% and 2.5%.

Scan
----

There are 87 chains: 11 in the top (``scan_in[10:0]``) and 19 in each
partition (``scan_in[19p+29:19p+11]`` for port *p*). Every chain has at most
450 flops and inverts at each flop (the kit's scan flop has only an inverted
output), so a chain of odd length returns the complement of what was
shifted in. Memories are neither read nor written while ``scan_en`` is 1.
