ECO 1: STATUS aligned masked by the lane locks
==============================================

From release 1.3 the change is in ``rtl/`` and ``tb/``; the scripts here run at commit ``c95c5ea`` (release 1.2).

Releases 1.0 and 1.1 read STATUS bit 3 (RX aligned) from the aligned
register of the lane-order block, which follows the lane lock bits one
cycle late. For one cycle after a lane loses lock a read shows the port
aligned with that lane's lock bit already 0. Release 1.2 masks the bit with
the four lock bits, so that it reads 1 only while the port is aligned and
every lane is locked in the same cycle (interface specification, *Port
registers*). Nothing else changes.

The change is made as a functional ECO on release 1.1's routed partition,
whose RTL, testbench, constraints and flow stay as released.

Files
-----

=====================  ===============================================================
File                   Contents
=====================  ===============================================================
``port_regs.patch``    the RTL change on ``rtl/port/port_regs.sv``
``tb.patch``           the testbench change on ``tb/``: the STATUS check and the
                       ``status_snapshot`` run
``eco.tcl``            the ECO on the routed partition
``site_picture.py``    picture of the ECO site from the ECO'd DEF
``eco1.mk``            the make rules, included by the Makefile
=====================  ===============================================================

The sign-off configurations are ``signoff/fec_port_eco1.toml`` and
``signoff/crozon_fec_eco1.toml``, with ``designs/fec_port_eco1.json`` and
``designs/crozon_fec_eco1.json`` naming the patched copies.

How it is made
--------------

``make eco1-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco1/`` and
applies the two patches there; ``rtl/`` and ``tb/`` are never patched. The
patched RTL is synthesized with the release's synthesis script into
``build/fec_port_eco1/synth.v``, the netlist that the ECO'd layout is proved
equal to.

``eco.tcl`` starts from ``build/fec_port/14_finish.odb``, release 1.1's
routed and filled partition. It finds by query the aligned register, the
lock-state registers of the four lanes (a lane is locked while its 2-bit
state is 2) and the gates behind the D pin of the STATUS read-data register
``u_port_regs.rsp_data[3]``. The aligned register's QN enters that cone at
one pin, and the script checks that every path from that pin ends at this
register alone. It then adds four RVT gates that compute the masked bit in
the polarity of that QN::

    status_aligned_n = ~(aligned & state1[0..3] & ~state0[0..3])

(``NOR3`` of aligned and lanes 0 and 1, ``NOR2`` of lanes 2 and 3, ``AND4`` of
the four ``state0`` bits, and ``NAND3`` of the three), moves the cone pin to
the ``NAND3``, and places each gate in the RVT fill nearest its load: the
``NAND3`` next to the cone's gate, the other three next to the ``NAND3``. Only
the fill where a gate goes is taken out. No placed cell is moved, resized or
removed, and nothing is re-optimized.

The nine existing nets that gained or lost a pin lose their wires and are
routed again with the four new ones. The release's routing blockages (M5
over the memories' pin columns and M6 in the band that the top routes over)
were taken away at its finish, so the script puts them back from
``build/fec_port/13_eco.def`` for this routing and takes them away after.
The layout is then extracted and timed in both modes at the slow and fast
corners, and the final DEF, netlists and SPEF are written. The partition's
views and GDS are made from it by the release's own scripts.

The top's layout does not change. Its DEF, netlists and routed databases are
copied from release 1.1, and its stream is merged again with the ECO'd
partition's. The top's scripts (hand-off views, IR and flat timing) run in
``build/eco1/macro``, a folder laid out as the project's root whose
``build/fec_port`` is the ECO'd partition and whose ``build/crozon_fec`` is
the release 1.1 top.

Running
-------

==================================  =========================================================
Command                             Result
==================================  =========================================================
``make eco1-partition``             the ECO'd partition, its GDS and views
``make fec_port_eco1-signoff``      sign-off of the ECO'd partition
``make crozon_fec_eco1-signoff``    sign-off of the top on the ECO'd partition
``make eco1-checks``                the project's own checks on the ECO'd macro
``make signoff``                    all of the above from a clean checkout
``make handoff``                    the hand-off views of the ECO'd macro
==================================  =========================================================

``runs/eco1.rst`` records the run: the cells added, the nets routed again,
the sign-off figures before and after, and what went unchecked.
