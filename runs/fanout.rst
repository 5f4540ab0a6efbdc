Tie cells and fanout over eight
===============================

The IHP SG13G2 Liberty gives every output pin without limits of its own a
max_fanout of 8 and a max_capacitance of 0.3 pF. The tie cells
(``sg13g2_tielo``, ``sg13g2_tiehi``) declare neither, so their L_LO and L_HI
pins take both defaults. This record covers two checks against that fanout
limit: how many tie cells the placement repair leaves, and which loads make
up the fanout over 8 that the routing stages report.

Tie cells
---------

``repair_tie_fanout`` connects each load of a tie net to a copy of the tie
cell of its own, placed near the load. This is what the OpenROAD Gate
Resizer documentation describes under Repair Tie Fanout. The installed
command accepts ``-max_fanout`` but never passes it on, so no value of it
gives shared ties. The floorplan's two calls, which ask for
``-max_fanout 8``, therefore already leave one tie per load: 5,694 ties on
``3_1_global_place``, of which 4,029 drive the RESET_B pins of the
flip-flops without a reset, 1,664 drive the tied-off BIST, mask and delay
pins of the eight SRAMs, and one drives the D pin of ``reset_sync.first``.
The placement repair's own calls then replaced them with 1,144 new tielo
and 4,550 new tiehi cells.

``flow/ties.tcl`` now takes the place of those two calls. It gathers every
load of each tie kind, removes the old ties and their nets, and grows
clusters from the leftmost free load by adding its nearest free neighbours.
A cluster stops at 8 loads, at a half-perimeter of 50 um, or at 0.15 pF,
half the capacitance limit, counting the Liberty capacitance of each load
pin and twice the half-perimeter of wire. One tie is placed at the centroid
of each cluster, or just outside the SRAM keep-out when the centroid falls
inside it, and the stage's detailed placement legalises it. The script
takes about 1.5 s on this design.

The run copied ``3_1_global_place.odb`` of flow-b and ran the placement
repair twice on it, once as committed before the change and once with
``flow/ties.tcl``, both with the flow setup of commit 93ead14 (estimates
scaled by 1.12 at the slow corner). Figures after the stage come from
``flow/report_groups.tcl`` and a separate check on ``3_2_place.odb``.

The stage's log::

    ties: 1144 sg13g2_tielo for 1144 loads replaced by 144
    ties: 4550 sg13g2_tiehi for 4550 loads replaced by 831

================================== ================== ==================
Figure                             repair_tie_fanout  ties.tcl
================================== ================== ==================
Tie cells                          5,694              975
Tie cell area                      41,325 um2         7,076 um2
Loads per tie                      1                  1 to 8, mean 5.8
Worst tie net, half-perimeter      39.5 um            63.9 um
Worst tie net, capacitance         0.017 pF           0.066 pF
Setup, last repair_timing          +0.001 ns          +0.002 ns
Setup after the stage              -0.045 ns          -0.056 ns
TNS after the stage                -0.548 ns          -0.709 ns
Violators (slew, load, fanout)     2                  2
Tie nets among the violators       0                  0
check_placement                    passed             passed
================================== ================== ==================

The first two ``repair_timing`` passes ran the same in both (from -2.655 ns
to -0.283 ns, then +0.004 ns). The last pass, on the legal placement, began
from slightly different points, first as committed and then with the
shared ties::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       2 |       0 |       11 |      0 |     0 |    +0.0% |   -0.168 |       -1.4 |       -5.1 |     69 | record_port.clusters_sent\[15\]$_DFFE_PN0P_/D
           0* |       2 |       0 |       11 |      0 |     0 |    +0.0% |   -0.162 |       -1.3 |       -4.9 |     70 | record_port.clusters_sent\[15\]$_DFFE_PN0P_/D

After the stage the worst path is the same in both
(``clusters.s7_addend[0]`` to ``clusters.slot_entry[3].column[33]``), 11 ps
apart. The tie cells have no timing arcs, so the difference comes from the
legalised placement, which now holds 4,719 fewer cells.

Ties of 8 loads are the most common (250), followed by 6 (197) and 7 (142),
and 20 loads are far enough from any other to keep a tie alone. The worst tie
net by capacitance is an SRAM cluster (``tie_low_net110``, eight BIST
address and mask pins of bank 5) at 0.057 pF of pins and 0.010 pF of wire
estimated over 49 um. The worst by extent (63.9 um with the tie) is also an
SRAM cluster, whose tie sits outside the 5 um halo. No tie pin
appears in ``report_check_types -max_fanout -max_capacitance -max_slew
-violators`` after the stage. The two violators left are SRAM pins
(``A_ADDR[1]`` slew of bank 4 by 0.01 ns, ``A_DOUT[18]`` load of bank 1 by
less than 0.01 pF).

Fanout over eight on the routed design
--------------------------------------

The routed database ``6_final.odb`` of flow-b was read with the slow
Liberty files, the functional constraints and ``::clock_tree_built`` set.
The tool reports one net::

    max fanout

    Pin                                   Limit Fanout  Slack
    ---------------------------------------------------------
    fanout19709/X                             8     10     -2 (VIOLATED)

=========================== ======== ====== ===========================
Net (driver)                Fanout   Diodes Logic
=========================== ======== ====== ===========================
net19700 (fanout19709/X)    10       2      8 (6 buf_1, buf_4, nand2_1)
=========================== ======== ====== ===========================

The same check on ``5_3_named.odb``, the routed design as the ECO stage
reads it, reports seven nets, all of them with diodes among their loads:

========================================= ======== ====== =====
Net (driver)                              Fanout   Diodes Logic
========================================= ======== ====== =====
net11416 (fanout11424/X)                  11       4      7
net8276 (fanout8284/X)                    11       3      8
background.lanes[1].s4_deviation[0] (Q)   10       2      8
net10353 (fanout10361/X)                  9        1      8
net11316 (fanout11324/X)                  9        1      8
net11566 (fanout11574/X)                  9        1      8
net9214 (wire9222/X)                      9        6      3
========================================= ======== ====== =====

Every load over the limit is an ``sg13g2_antennanp`` diode, and no net has
more than 8 logic loads. OpenSTA counts a diode's pin as a load, so the
ECO stage's ``repair_design`` also reported these as seven fanout
violations.

Not checked
-----------

The tie change was run through the placement repair only. Clock tree,
routing, the ECO stage and sign-off were not run on it, so the effect on
routed timing, antennas and LVS is not known. Timing after the stage comes
from placement estimates with an ideal clock. The floorplan still calls
``repair_tie_fanout`` with ``-max_fanout 8``, which has no effect.
