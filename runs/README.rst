Runs
====

Every run that decided something has a record beside this table. Figures are
from the run's own reports. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 28 ps setup uncertainty; before the clock tree, clocks
are ideal and wires are estimated from placement, so hold figures there are
not meaningful.

===== ============ =========== ====================== ======== ======== ========= ======== ===== ============= ======== ===============================
Run   Commit       Level       Stage reached          WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Area (um2)    Cells    Record
===== ============ =========== ====================== ======== ======== ========= ======== ===== ============= ======== ===============================
R1    ``e788856``  fec_port    synthesis, 5 offsets   -95.3    -3,156   -         -        -     7,709         38,266   ``first_synthesis.rst``
R2    ``e788856``  fec_port    synthesis, 1 offset    -78.0    -5,013   -         -        -     7,579         37,151   ``first_synthesis.rst``
R3    ``c204e08``  crozon_fec  synthesis              -82.5    -920     -         -        -     4,437         20,894   ``first_synthesis.rst``
R4    ``c204e08``  fec_port    detailed placement     +43.9    0        -5.5      -        -     6,196 cells   39,425   ``first_placement.rst``
R5    ``c204e08``  fec_port    detailed placement     +67.1    0        -5.5      -        -     6,220 cells   39,676   ``first_placement.rst``
R6    ``c204e08``  crozon_fec  detailed placement     +79.3    0        -9.8      -        -     3,732 cells   24,122   ``first_placement.rst``
R7    ``43ff1a8``  crozon_fec  mutant analysis        -        -        -         -        -     -             -        ``yosys_reading.rst``
R8    -            fec_port    routed, sign-off       +48.4    0        +8.0      0        0     6,435 cells   42,046   ``first_route.rst``
R9    -            fec_port    routed, flow only      +34.1    0        +10.8     0        0     -             42,036   ``first_route.rst``
R10   ``cd6d4f1``  fec_port    routed, sign-off       +66.0    0        +3.2      0        0     6,465 cells   42,431   ``first_route.rst``
R11   -            crozon_fec  routed, flow only      +36.1    0        -3.9      0        0     -             31,981   ``first_route.rst``
R12   ``cd6d4f1``  crozon_fec  routed, sign-off       +101.5   0        -9.8      0        0     -             31,879   ``first_route.rst``
R13   ``17638e0``  fec_port    routed, sign-off       +87.3    0        +14.8     0        0     -             42,459   ``second_route.rst``
R14   ``17638e0``  crozon_fec  routed, flow only      +75.7    0        +18.1     0        0     -             32,171   ``second_route.rst``
R15   -            both        routed, flow only      +74.8    0        +15.6     0        0     -             -        ``second_route.rst``
R16   ``721fe36``  fec_port    routed, sign-off       +59.3    0        +15.0     0        0     6,496 cells   42,679   ``second_route.rst``
R17   ``721fe36``  crozon_fec  routed, sign-off       +64.7    0        +15.3     0        40    -             32,304   ``second_route.rst``
R18   ``d16c24c``  fec_port    routed, sign-off       +42.2    0        +13.5     0        0     6,449 cells   42,277   ``second_route.rst``
R19   ``d16c24c``  crozon_fec  routed, sign-off       +62.5    0        +16.8     0        0     -             32,551   ``second_route.rst``
R20   ``77c3ecd``  fec_port    release, sign-off      +42.2    0        +13.5     0        0     6,449 cells   42,277   ``top_grid.rst``
R20   ``77c3ecd``  crozon_fec  release, sign-off      +62.5    0        +16.8     0        0     -             32,551   ``top_grid.rst``
R21   -            crozon_fec  routed, IR only        +42.6    0        +18.4     0        -     -             33,945   ``top_grid.rst``
R22   ``b30df79``  crozon_fec  routed, sign-off       +48.7    0        +16.6     0        0     4,540 cells   33,945   ``top_grid.rst``
R23   ``223a0f5``  fec_port    release, sign-off      +42.2    0        +13.5     0        0     6,449 cells   42,277   ``top_grid.rst``
R23   ``223a0f5``  crozon_fec  release, sign-off      +48.7    0        +16.6     0        0     4,540 cells   33,945   ``top_grid.rst``
R24   ``2899c73``  fec_port    routed, sign-off       +70.8    0        +14.5     0        0     6,479 cells   42,592   ``outline_closure.rst``
R25   ``7d6713c``  crozon_fec  routed, sign-off       +66.3    0        +16.6     0        0     4,325 cells   31,573   ``outline_closure.rst``
R26   ``7d6713c``  crozon_fec  routed, sign-off       +66.3    0        +16.6     0        0     4,325 cells   31,573   ``outline_closure.rst``
R27   ``d16c24c``  crozon_fec  routed, slack only     +62.5    -        -         0        -     -             32,551   ``outline_closure.rst``
R28   -            crozon_fec  routed, IR only        +32.9    0        +16.4     0        -     -             34,630   ``outline_closure.rst``
R29   ``3ca0441``  crozon_fec  routed, sign-off       +37.7    0        +11.8     0        0     4,611 cells   34,630   ``outline_closure.rst``
R30   ``f8dcb62``  fec_port    release, sign-off      +70.8    0        +14.5     0        0     6,479 cells   42,592   ``release_1_0.rst``
R30   ``f8dcb62``  crozon_fec  release, cut off       -        -        -         0        -     -             34,630   ``release_1_0.rst``
R31   ``f8dcb62``  fec_port    release, sign-off      +70.8    0        +14.5     0        0     6,479 cells   42,592   ``release_1_0.rst``
R31   ``f8dcb62``  crozon_fec  release, sign-off      +37.7    0        +11.8     0        0     4,611 cells   34,630   ``release_1_0.rst``
R32   ``402dcd5``  both        routed, flow only      +32.9    0        +16.4     0        0     -             34,630   ``release_1_1.rst``
R33a  -            crozon_fec  routed, flow only      +42.9    0        +18.5     0        0     -             30,333   ``release_1_1.rst``
R33b  -            crozon_fec  routed, slack only     +48.9    0        +6.7      0        0     -             29,630   ``release_1_1.rst``
R33d  -            crozon_fec  routed, slack only     +53.7    0        +12.3     0        0     -             30,108   ``release_1_1.rst``
R33e  -            crozon_fec  routed, slack only     +64.6    0        +13.3     0        0     -             29,307   ``release_1_1.rst``
R34a  -            fec_port    routed, flow only      +23.3    0        +12.1     0        0     -             42,143   ``release_1_1.rst``
R34b  -            fec_port    routed, flow only      +32.4    0        +10.0     0        0     -             42,216   ``release_1_1.rst``
R35   ``b6ad260``  fec_port    routed, sign-off       +70.8    0        +14.5     0        0     6,479 cells   42,592   ``release_1_1.rst``
R35   ``b6ad260``  crozon_fec  routed, sign-off       +64.6    0        +13.3     0        0     4,114 cells   29,307   ``release_1_1.rst``
R36   ``b28430f``  fec_port    release, sign-off      +70.8    0        +14.5     0        0     6,479 cells   42,592   ``release_1_1.rst``
R36   ``b28430f``  crozon_fec  release, sign-off      +64.6    0        +13.3     0        0     4,114 cells   29,307   ``release_1_1.rst``
R37   ``7a0e0df``  fec_port    release, sign-off      +70.8    0        +14.5     0        0     6,479 cells   42,592   ``release_1_1.rst``
R37   ``7a0e0df``  crozon_fec  release, sign-off      +64.6    0        +13.3     0        0     4,114 cells   29,307   ``release_1_1.rst``
R38a  -            fec_port    ECO 1, flow only       +65.3    0        +14.1     0        0     -             42,596   ``eco1.rst``
R38b  -            fec_port    ECO 1, flow only       +65.4    0        +14.1     0        0     -             42,596   ``eco1.rst``
R39   ``320de97``  fec_port    ECO 1, sign-off        +70.8    0        +14.5     0        0     6,479 cells   42,596   ``eco1.rst``
R39   ``320de97``  crozon_fec  ECO 1, sign-off        +64.6    0        +13.3     0        0     4,114 cells   29,307   ``eco1.rst``
R40a  ``c95c5ea``  fec_port    release, out of memory -        -        -         0        0     -             42,596   ``eco1.rst``
R40   ``c95c5ea``  fec_port    release, sign-off      +70.8    0        +14.5     0        0     6,479 cells   42,596   ``eco1.rst``
R40   ``c95c5ea``  crozon_fec  release, sign-off      +64.6    0        +13.3     0        0     4,114 cells   29,307   ``eco1.rst``
R41   -            fec_port    gated, flow only       +35.1    0        +14.6     0        0     -             40,686   ``clock_gating.rst``
R41   -            crozon_fec  gated, flow only       +29.2    0        +18.0     0        0     -             29,063   ``clock_gating.rst``
R42a  -            fec_port    new outline, flow only +78.9    0        +14.9     0        0     -             40,835   ``clock_gating.rst``
R42c  -            fec_port    flow only              +87.4    0        +14.1     0        0     -             40,656   ``clock_gating.rst``
R43   -            fec_port    R42c, sign-off         +92.3    0        +14.6     0        0     6,290 cells   -        ``clock_gating.rst``
R43   -            crozon_fec  R42c, sign-off         +78.5    0        +13.3     0        0     4,118 cells   -        ``clock_gating.rst``
R44   -            both        scan order, flow only  +60.6    0        +14.8     0        0     -             39,625   ``clock_gating.rst``
R45   ``643aecd``  fec_port    gated, sign-off        +91.1    0        +12.2     0        0     6,210 cells   39,625   ``clock_gating.rst``
R45   ``643aecd``  crozon_fec  gated, sign-off        +78.5    0        +13.3     0        0     4,118 cells   29,275   ``clock_gating.rst``
R46a  ``dbb9d9b``  fec_port    rebuild, flow only     +60.6    0        +14.8     0        -     -             39,625   ``clock_gating.rst``
R46b  -            fec_port    hold repair, flow only +83.3    0        +10.8     0        -     -             -        ``clock_gating.rst``
R46c  -            fec_port    leaf groups, IR only   -        -        -         -        -     -             -        ``clock_gating.rst``
R46d  -            fec_port    BUFx8 leaves, tree     -        -        -         -        -     -             -        ``clock_gating.rst``
R46e  -            fec_port    clock cells, IR only   -        -        -         -        -     -             -        ``clock_gating.rst``
R46f  -            fec_port    M5 pairs, flow only    +70.7    0        +12.8     0        -     -             38,087   ``clock_gating.rst``
R47a  ``dbb9d9b``  crozon_fec  rebuild, global route  +71.0    0        +20.0     0        -     -             29,275   ``clock_gating.rst``
R47b  -            crozon_fec  hold margin, tree      -        -        -         -        -     -             -        ``clock_gating.rst``
R47c  -            crozon_fec  hold margin, flow only +64.6    0        +15.1     0        -     -             28,960   ``clock_gating.rst``
R48   ``9d93263``  fec_port    gated, sign-off        +91.3    0        +10.4     0        0     6,044 cells   38,087   ``clock_gating.rst``
R48   ``9d93263``  crozon_fec  gated, sign-off        +46.0    0        +13.9     0        0     4,093 cells   28,972   ``clock_gating.rst``
R49a  -            fec_port    new outline, slack     +83.5    0        +10.2     0        -     -             -        ``clock_gating.rst``
R49a  -            crozon_fec  new outline, slack     +36.3    0        +13.1     0        -     -             -        ``clock_gating.rst``
R49b  -            fec_port    ECO margin, slack      +83.5    0        +12.0     0        -     -             38,333   ``clock_gating.rst``
R49b  -            crozon_fec  ECO setup, slack       +49.4    0        +10.9     0        -     -             28,959   ``clock_gating.rst``
R50   ``25dc5c8``  fec_port    gated, sign-off        +83.5    0        +12.0     0        0     6,065 cells   38,333   ``clock_gating.rst``
R50   ``25dc5c8``  crozon_fec  gated, sign-off        +34.9    0        +8.8      0        0     4,094 cells   -        ``clock_gating.rst``
R51   -            fec_port    chain ends, slack      +89.5    0        +11.9     0        -     -             -        ``clock_gating.rst``
R51   -            crozon_fec  chain ends, slack      +69.0    0        +12.5     0        -     -             -        ``clock_gating.rst``
R52   ``5751052``  fec_port    gated, sign-off        +89.5    0        +11.9     0        0     6,071 cells   38,486   ``clock_gating.rst``
R52   ``5751052``  crozon_fec  gated, sign-off        +53.6    0        +13.9     0        0     4,084 cells   29,115   ``clock_gating.rst``
R53   -            fec_port    early gates, tree      -        -        -         -        -     -             -        ``clock_gating.rst``
R54   ``e431ec9``  fec_port    repair, sign-off cut   +95.2    0        +14.4     0        -     -             38,237   ``prbs_reset_shift.rst``
R55   -            fec_port    repair, sign-off       +121.3   0        +9.6      0        0     6,063 cells   38,205   ``prbs_reset_shift.rst``
R55   -            crozon_fec  repair, sign-off       +61.7    0        +11.5     0        0     4,120 cells   28,719   ``prbs_reset_shift.rst``
R56   ``83b19ec``  both        out of memory          -        -        -         0        -     -             28,719   ``prbs_reset_shift.rst``
R57   ``97e8917``  fec_port    repair, sign-off       +108.2   0        +12.5     0        0     6,068 cells   38,165   ``prbs_reset_shift.rst``
R57   ``97e8917``  crozon_fec  repair, sign-off       +78.3    0        +12.9     0        0     4,066 cells   28,621   ``prbs_reset_shift.rst``
R58   ``0e16185``  fec_port    relock, sign-off       +82.6    0        +12.3     0        0     6,213 cells   39,201   ``prbs_relock.rst``
R58   ``0e16185``  crozon_fec  relock, sign-off       +70.7    0        +7.2      0        0     4,052 cells   28,538   ``prbs_relock.rst``
R59   ``908727c``  fec_port    relock, sign-off       +82.6    0        +12.3     0        0     6,213 cells   39,201   ``prbs_relock.rst``
R59   ``908727c``  crozon_fec  relock, sign-off       +77.1    0        +12.5     0        0     4,069 cells   28,856   ``prbs_relock.rst``
R60   ``9a358e8``  fec_port    R59, sign-off again    +82.6    0        +12.3     0        0     6,213 cells   39,201   ``prbs_relock.rst``
R60   ``9a358e8``  crozon_fec  R59, sign-off again    +77.1    0        +12.5     0        0     4,069 cells   28,856   ``prbs_relock.rst``
R61   ``0f70fc0``  fec_port    balance, sign-off      +94.8    0        +13.6     0        0     6,267 cells   39,923   ``tree_balance.rst``
R61   ``0f70fc0``  crozon_fec  balance, sign-off      +61.5    0        +13.8     0        0     4,056 cells   28,428   ``tree_balance.rst``
R62   ``4548791``  fec_port    balance, sign-off      +86.1    0        +13.4     0        0     6,222 cells   39,316   ``tree_balance.rst``
R62   ``4548791``  crozon_fec  balance, sign-off      +63.8    0        +12.6     0        0     4,093 cells   28,302   ``tree_balance.rst``
===== ============ =========== ====================== ======== ======== ========= ======== ===== ============= ======== ===============================

R1 and R2 synthesized the RTL of ``e788856`` with the offset count set in a
scratch copy. R4 ran the flow of ``c204e08`` with the earlier outline of
88.02 x 176.04 um. Synthesis slack is the synthesis tool's own estimate, with ideal clocks and
wires by fan-out, before any repair. Area at synthesis counts cells and
memories; at placement it is the standard cells alone (the partition adds
2,247 um2 of register files, the top 82,980 um2 of partitions and counter
memories). From R8 on, slack is sign-off's where a run was signed off
(setup at the slow corner, hold at the fast one, extracted), and the flow's
extracted figure otherwise; overflow counts gcell edges short of tracks.
R8, R9 and R11 ran working copies on the way to ``cd6d4f1``, whose record
says what each lacked. R13's slack is the flow's, because only an excerpt
of its sign-off report was kept; R15 was a working copy of both
levels with only the north M6 pair, and its figures are the flat timing
check's. R20 and R23 were ``make signoff`` in a fresh clone, one row a
level. R21
was a working copy with its slack from the flow's reports. R25 failed only
``levels``, having started before the partition's run R24 had ended; R26
ran the same layout again and failed ``ir`` (2.53%), and was stopped after
it. R27 rebuilt R19's top from ``d16c24c`` in a working copy and ran
sign-off for ``slack`` alone. R28 was two working copies with different
supply meshes, run for ``ir`` alone; its slack is the flow's.
R30 and R31 were the release run of release 1.0 (``make THREADS=8 signoff
handoff power-split SIGNOFF_FLAGS=--release`` in a fresh clone of
``f8dcb62``, one row a level). R30 was cut off when its machine was shut
down during the top's sign-off; R31 ran it again on a new machine and
passed at both levels in 1 h 25 min 34 s.

R32 rebuilt release 1.0's flow on this machine; its figures are the flow's
ECO stage, and its layouts equal R24's and R29's, whose sign-off figures
hold for it. R33 and R34 were working copies on R32's detailed placements:
R33 the top from its tree on, with the partition's views of R32, R34 the
partition from its tree on; R33's sign-off figures are ``signoff run --only
slack`` (R33e's setup is function mode's; in shift mode it read +76.7 ps),
the others the flow's at the ECO stage. R33c and R34c (the cut layers'
resistance set for extraction) gave the same SPEF as R33b and R32 and have
no row. ``release_1_1.rst`` gives each.

R35 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of ``b6ad260``, one row a level; its partition is R24's layout, byte for
byte. R36 was the release run of release 1.1 (``make THREADS=8
signoff handoff power-split SIGNOFF_FLAGS=--release`` in a fresh clone of
``b28430f``), which passed at both levels in 1 h 21 min 55 s. R37 ran the
same command at ``7a0e0df`` (release 1.1's flow and design) in an empty
build folder on a replaced machine, in 36 min 49 s: the same figures,
but for the partition's mutant count (mutant 19 proved equivalent).

R38a and R38b are ECO 1 on release 1.1's routed partition (flow timing
from the ECO's own extraction): R38a put five nets on M6 in the band and
failed the floorplan check, and R38b, with the release's routing blockages
restored, passed it. R39 is the sign-off of both ECO'd levels with
``--record`` (``eco1.rst``). R40 is release 1.2's release run (``make
THREADS=8 signoff handoff power-split SIGNOFF_FLAGS=--release`` at
``c95c5ea``), which passed at both levels in 1 h 9 min 18 s; R40a, the
same command beside CI, ran out of memory in the partition's rtl check. ``eco1_site.png`` is the ECO site, drawn from
R39's DEF by ``eco/eco1/site_picture.py``.

R41 to R53 are release 1.3's runs (``clock_gating.rst``). R46 and R47 were
working copies from ``dbb9d9b`` restarted at the clock tree on the same
detailed placement (R46f from the power grid), with the flow's figures
after the ECO stage; R46c to R46e, R47b and R53 were decided by the IR
check, the tree stage or the hold-buffer count alone and have no slack.
R48, R50 and R52 were ``make THREADS=8 signoff handoff power-split
SIGNOFF_FLAGS=--record`` in a fresh clone, one row a level (R52 in 41 min
20 s). R49a, R49b and R51 were working copies signed off with ``signoff run
--only slack,clocks``. ``crozon_fec_routed_r52.png`` is R52's routed top,
drawn by ``make pictures``.

``crozon_fec_routed.png`` is R35's routed top and ``fec_port_routed.png``
R24's routed partition, both drawn by ``make pictures``.
``crozon_fec_ir_VSS_workload.png`` is the top's VSS drop in the own IR
check of R29's layout at 1.25 times the workload estimate, drawn by
``scripts/ir_map.py`` in ``make handoff``: dark blue is no drop and red the
worst, 10.08 mV at a memory clock buffer. Each partition is one point
there, since the top sees it as one instance.

R54 to R57 carry the PRBS, reset-ready and shift-timing repair
(``prbs_reset_shift.rst``). R54's figures are the partition flow's, since
its sign-off was stopped after the electrical check failed. R55 was a
working copy of ``4bd0d75`` from R54's global placement, and R57 a fresh
clone of ``97e8917`` with ``--record``, whose sign-off ran one level at a
time after R56 and R57's first attempt ran out of memory.

R58 to R60 carry the PRBS checkers' reload (``prbs_relock.rst``). R58 and
R59 are fresh clones of ``0e16185`` and ``908727c``, and R60 signs off
R59's layouts again at ``9a358e8``, whose bench catches a mutant that R59's
let through; only the bench changed between them.

R61 and R62 balance the clock trees (``tree_balance.rst``): fresh clones of
``0f70fc0`` and ``4548791`` with ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` (R62 then ``make handoff power-split``). R61's
layouts failed the partition's floorplan check and raised the top's
sign-off clock skew, and were not kept. The working copies between them
were judged at the tree stage, the routed partition's hold buffers or
``signoff run --only clocks`` and have no row; the record gives each.
``crozon_fec_routed_r62.png`` is R62's routed top, drawn by ``make
pictures``.
