Closing the stage-5 setup miss
==============================

The whole sign-off run signoff-s6b (RTL f065c25, flow d8129a1) missed setup
at the slow corner by 0.204 ns on six endpoints, from
``background.lanes[1].s4_mean`` to ``s5_deviation``. Its route record names
two causes: the path itself, about 40 gates, and a flow that entered detailed
routing at -0.052 ns on estimates that sign-off's extraction then made
12% heavier. Three attempts followed, each judged at placement or global
route before the release run took them to the GRT and sign-off.

The path as mapped
------------------

The routed path of route-s6b, read from the final database with the slow
corner's SPEF, runs through two carry chains of alternating ``nand2`` and
``nand3`` cells, each about 15 to 20 cells long::

    2.691 v fanout9352/X (sg13g2_buf_4)
    2.923 ^ _47912_/Y (sg13g2_nor3_2)
    ...                                  first chain, the difference's sign
    5.398 v _48061_/Y (sg13g2_nand2_2)
    5.640 v fanout6049/X (sg13g2_buf_4)  the sign to 17 selects
    5.962 ^ fanout6021/X (sg13g2_buf_2)
    ...                                  second chain, shift and add
   10.839 v _56588_/Y (sg13g2_nand3_1)   drives 44 fF
   11.015 ^ _56590_/Y (sg13g2_nand2_1)
                                         slack -0.204

The flow's synthesis script maps each add's carry unit as Kogge-Stone
ahead of ABC, so the ripple form most likely comes from ABC's area script,
which this design uses because the speed script gave slower logic on this
kit. That was not traced further. The first chain only gives the sign of
``scaled - mean``, and the sign then selected one of the two spreads ahead
of the shift and the add, so both chains stood in series with a fanout tree
of 0.6 ns between them.

Attempt 1, the update restructured
----------------------------------

The deviation is now updated for both signs of the difference, each spread
shifted and added on its own, and the sign selects the updated deviation at
the end (commit 1b11c0f, citing signoff-s6b). The compare runs beside the
update, and the chain is one three-operand subtract, the shift and one add.
Latency stays 10 cycles, and the model's results are unchanged: bench 15 of
15, coverage 3 of 3, mutants 30 of 30 and 20 of 20 at the default draw.

Worst path from ``s4_mean`` to ``s5_deviation`` after placement repair, both
timed on placement estimates with the slow corner's +12% capacitance:

========== ======================== ============================
Lane       place-s6b (old update)   place-n (new update)
========== ======================== ============================
lane 0     -0.337 ns                -0.002 ns
lane 1     -0.249 ns                +0.227 ns
========== ======================== ============================

Attempt 2, the corner's capacitance and a margin
------------------------------------------------

Every stage now scales the platform's wire and layer capacitance by 1.12 at
the slow corner and 0.88 at the fast one, as sign-off extracts them (commit
93ead14). On place-s6b's placed database this alone moved the worst slack
from -0.047 to -0.464 ns, which is the room that repair used to leave
unseen. Repair on the global routes keeps 0.25 ns of setup margin, the loss
measured between estimate and routed wire in route-s6b's ECO rounds, and the
ECO stage keeps 0.3 ns in place of 0.05 ns (commit 2f36685).

Attempt 3, registers cloned from placed timing
----------------------------------------------

A stage after global placement (``flow/clone.tcl``, commit b093774) times
the placed design, picks registers with 16 or more loads and under 1 ns of
slack on them, the band, threshold and advance settings, and the ``s4_mean``
bits with eight or more loads, and clones each toward two to four groups of
its loads. Stitching follows, so every clone is on a chain. On place-s6b's
netlist it made 121 clones of 94 registers and took the placed WNS from
-0.047 to -0.022 ns (TNS -0.608 to -0.255 ns); sign-off's equiv, rtl and
structure checks passed on that placement, and the scan shift check passed.
The clones of the release run are listed in "Register clones of run release-e";
release-b made the same clones.

Global routing with all three
-----------------------------

With the new update, the new clock tree and the shared tie cells, global
routing at the old layer adjustments (Metal3 0.35, Metal4 to TopMetal1
0.15) no longer converged. Probes of five rounds with congestion allowed put
every overflow at the mouth of the channel between the east SRAMs 6 and 7
(x 2045 to 2090 um, y 640 to 790 um), on Metal3 and Metal5, among the
capture registers of banks 6 and 7 and the buffers of the SRAM write data.

============ ========================================= ============ =======================================
Run          Placement                                 Adjustments  Global route
============ ========================================= ============ =======================================
exp-grt-cts  place-s6b with the new tree               0.35, 0.15   no overflow, 4 min 18 s
flow-n       new update, no clones                     0.35, 0.15   round 48 after 17 min, stopped;
                                                                    probe: overflow 54 (Metal3 15, Metal5 37)
flow-c2      new update, clones                        0.35, 0.15   round 41 after 9 min, stopped
flow-v2      as flow-c2, electrical repair on stock    0.35, 0.15   round 36 after 10 min, stopped;
             estimates, SRAM ties unshared                          probe: overflow 34 (Metal3 6, Metal5 28)
exp-grt-A    flow-v2                                   0.35, M5 0   round 26 after 3 min, stopped
exp-grt-B    flow-v2                                   0.30, M5 0   no overflow, 19 rounds, 1 min 49 s
============ ========================================= ============ =======================================

Electrical repair on stock estimates (flow-v2) did not move the overflow,
so that change was dropped and every stage repairs on the corner's
capacitance. Metal3 at 0.30 with Metal5 in full (commit d738929) is what
the release run uses, in global route and in the repair on the global
routes alike.

Repair on exp-grt-B's global routes, with the 0.25 ns margin and the
corner's capacitance, ended at -0.037 ns (TNS -0.129 ns), hold +0.098 ns at
the fast corner. It did not reach the margin. For comparison, route-s6b
entered detailed routing at -0.052 ns on nominal capacitance::

    global route: setup slow -1.264 ns (total -226.889), hold slow -0.309 ns, hold fast -0.185 ns
    repair round 1: setup slow -0.325 ns (total -4.778), hold slow -0.243 ns, hold fast -0.245 ns
    repair round 2: setup slow -0.037 ns (total -0.129), hold slow 0.257 ns, hold fast 0.100 ns
    antennas repaired: setup slow -0.037 ns (total -0.129), hold slow 0.257 ns, hold fast 0.098 ns

Outcome
-------

On release-b the stage-5 path is no longer the worst, and sign-off passed
setup at +0.215 ns. On release-d, after the ECO stage's SRAM input buffers
and leaf delays, sign-off passed setup at +0.171 ns at the slow corner and
hold at +0.058 ns at the fast corner, and the stage-balance check read
background +0.171 ns, ratio +0.928 ns and range +1.109 ns (see the release
record).

release-e, a ``make signoff`` from an empty build folder at commit 335463b,
gave the same figures and is release 1.0.
