Integration notes
=================

``crozon_fec`` is delivered as a hard macro for the switch's top level, which
places 32 of them. This note covers what chip integration needs beyond the
pin list in ``doc/interface.rst``.

Views
-----

``make handoff`` builds the hand-off views from a clean checkout into
``build/handoff/``, together with the IR maps and hold reports:

===================================== ==================================================
View                                  Use
===================================== ==================================================
``crozon_fec.gds``                    layout, with the partitions and memories merged
``crozon_fec.lef``                    abstract for placement and routing
``crozon_fec_slow.lib``               timing at SS, function mode
``crozon_fec_typical.lib``            timing at TT, function mode
``crozon_fec_fast.lib``               timing at FF, function mode, for hold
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

The timing views are written one corner a session, from constraints without a
driving cell on the input ports, so that clock-to-output at the fast corner is
the fast corner's own. The partitions inside them are timed from their own
views of the same corner. The memory views are the kit's abstracts with a
typical-only timing model, so every figure that rests on them is an
estimate, and a real memory must be checked again when it is merged.

The abstract blocks every layer, M1 to M9, over the whole outline. Its signal
pins are on M5, and its supply pins are the M9 straps, which run the full
height of the macro. In an IR map each pixel shows the worst drop in a 2 um
square, and each partition is drawn as one point, since the top sees it as
one instance (its own drop is analysed with the partition).

Placement and pins
------------------

The macro is placed in R0 or MX only, because its memories may not be
turned. Its PCS and codec pins lie on the north edge, each port's group above
its own partition, in port order from west to east. PMA lanes, scan, clock
and reset are on the south edge with ``clk`` in the middle, and the
configuration stream on the south edge near the west end, just east of the
counter memories. Signal pins are on M5 on the north and south edges. The
macro routes signals up to M7 and keeps M8 and M9 for supply.

Clocks and timing
-----------------

``clk`` runs at 941 ps in function mode. In shift mode ``scan_mode`` is 1 and
the five shift clocks (``scan_clk_top`` and ``scan_clk_p0`` to
``scan_clk_p3``) run at 5 ns, each rising 1 ns after the previous, from one
tester clock. The two modes are exclusive. Capture is not signed off.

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

The macro has one supply pair, VDD and VSS, on an M8 and M9 mesh that the
chip feeds from bumps on a 50 um pitch for each rail. The macro's share of
the static drop is 2.4% at workload power (3% at 1.25 times workload power),
2.0% in the top level and 0.4% in each partition.

Scan
----

There are 87 chains: 11 in the top (``scan_in[10:0]``) and 19 in each
partition (``scan_in[19p+29:19p+11]`` for port *p*). Every chain has at most
450 flops and inverts at each flop (the kit's scan flop has only an inverted
output), so a chain of odd length returns the complement of what was
shifted in. Memories are neither read nor written while ``scan_en`` is 1.
