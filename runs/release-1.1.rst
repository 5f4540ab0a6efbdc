Release 1.1
===========

Release 1.1 keeps the RTL, the outline, the pins and the SRAM places of
release 1.0 and changes the flow. Every stage that estimates wires reads
figures fitted from release-e's extraction (runs/wire_fit.rst), the tree
stage balances on the fitted clock figure, the trunk is routed on Metal4
and Metal5 with its double-width rule, spur branches sit at the centre of
their loads (runs/tree-1.1.rst), the repair margins come from the
correlation of estimates with extraction (runs/wire_correlation.rst), and
SRAM input pins of nets that reach Metal5 get a diode beside the pin.
Release 1.1 is run release-g at commit f1b8227. Its first clean run,
release-f, failed sign-off on one net, and release-g adds the ECO stage's
repair of open nets.

Release run, release-f
----------------------

Commit 7c03a35, started at 18:57 from a clean clone of main with build/ a
link to a new, empty folder under /var/cache, on 8 threads. The pending
list was empty, and the sign-off run's lock check found the locked limits,
testbench and vectors unchanged. ``make signoff`` ran every stage from
synthesis on and ended after 2 h 34 min 17 s (16.2 GB at most) in SIGNOFF
FAIL: 25 checks passed, and routing, drc, lvs and parasitics failed on one
net. The ``--release`` run was not made.

================================== =========================== ==========
Stage                              Result                      Wall time
================================== =========================== ==========
synthesis to power grid            38,665 cells and 8 SRAMs,   1 min
                                   utilization 51.97%
global placement, clones, chains   8 chains                    3 min
placement repair                   -0.031 ns, TNS -0.106 ns    8 min
clock tree                         +0.014 ns, hold +0.090 ns   2 min
                                   fast, 286 chain buffers
global route                       no overflow                 1 min
repair on the global routes        -0.024 ns, TNS -0.024 ns,   3 min
                                   hold +0.100 ns fast
detailed route                     0 violations, 417 SRAM      58 min
                                   diodes, trunk 98.5 to 99.8%
                                   on Metal4 and Metal5
ECO on extracted wires             setup +0.206 ns repaired,   35 min
                                   then two antenna rounds
fill, GDS, views, read-back        read-back failed on one     3 min
                                   net
sign-off, own checks beside it     SIGNOFF FAIL, 25 checks     41 min
                                   passed
================================== =========================== ==========

Sign-off failed on one net, the trunk's centre net::

    FAIL  parasitics   0 of 3 items passed, 171 s
            fail slow_1p08V_125C: 1 of 42321 loaded nets have no or partial parasitics (unrouted or open?): clock_centre_net12424
    FAIL  routing      4 of 7 items passed, 643 s
            fail opens: 1 of 42321 signal nets open: clock_centre_net12424 (clock_branch12427/A on Metal1 at 1838.110 814.385 um does not reach clock_delay12528/A)
            fail rules/Min_Area/Metal4: 2 in .../routing/violations.txt: clock_centre_net12424 at 1676.640 841.680 um, clock_centre_net12424 at 1676.640 859.740 um
            fail rules/Min_Area/Metal5: 1 in .../routing/violations.txt: clock_centre_net12424 at 1837.920 841.680 um
    FAIL  lvs          9 of 10 items passed, 981 s
            fail opens: 1 opens: clock_centre_net12424 is in 4 pieces, the smallest with clock_branch12427/A (1842.96, 814.59)
    FAIL  drc          3 of 5 items passed, 2279 s
    SIGNOFF FAIL tdu (not signed off): 25 passed; failed: routing, drc, lvs, parasitics; not applicable: frozen, rebuilt, levels, faults, record

The net was whole after detailed routing (1,246.2 um, 99.2% on Metal4 and
Metal5). The ECO stage's detailed routing, which started from 1,074
violations although only 85 nets had lost their wires, rerouted it: its
wire went to 88.5 um on Metal3, 372.7 um on Metal4 and 536.2 um on Metal5,
and the pin of ``clock_branch12427`` was left unconnected. The stage did
not see it, because ``design_is_routed`` asks only that every net has a
wire, and the trunk check runs in the route stage alone. The read-back of
the views then failed on the partly annotated driver
(``tdu_slow.spef leaves drivers unannotated``).

The flow's own extraction shows the same: after the ECO stage
``report_parasitic_annotation`` finds one partially annotated driver,
``clock_centre12432/X``. The ECO stage now routes every such net again from
its guides, up to two rounds, checks the trunk layers, and stops if a net
is still open (``flow/eco_opens.tcl``, commit f1b8227). Applied to
release-f's ECO database, the first round routed the centre net again in
5 minutes, to 1,246.9 um with 99.1% on Metal4 and Metal5, and the second
round found no open net. Why the ECO stage's router rips up a trunk net
with its double-width rule in a new session, while the route stage's
second pass in the same session did not, is not known.

The figures of release-f's sign-off run, with the centre net open, against
release-e's (``scripts/compare_reports.py``):

================================== ============ ============ ========
Figure                             release-e    release-f    Change
================================== ============ ============ ========
setup, func, slow corner           +0.171 ns    +0.018 ns
hold, fast corner                  +0.058 ns    +0.027 ns
clock latency, sign-off            1.906 ns     1.586 ns     -16.8%
clock skew, sign-off               0.488 ns     0.370 ns     -24.2%
port skew                          0.347 ns     0.092 ns     -73.5%
power, workload, slow corner       20.66 mW     19.99 mW     -3.3%
clock network power                6.26 mW      5.93 mW      -5.3%
register power                     7.13 mW      7.17 mW      +0.6%
combinational power                5.31 mW      4.93 mW      -7.2%
SRAM power                         1.96 mW      1.96 mW      0
cell area                          736,750 um2  711,515 um2  -3.4%
placed cells                       43,727       42,316       -3.2%
wire length                        3.154 m      3.119 m      -1.1%
static drop, worse rail            0.133%       0.156%       +17.3%
================================== ============ ============ ========

Setup and hold end below release-e's. The worst setup path is an SRAM read
of bank 6 into its capture register, ``A_DOUT[58]`` through six wire
buffers of the electrical repair. The ECO stage repaired setup to
+0.206 ns in its own session, and at its final extraction, after its
changed nets had been routed and two antenna rounds had added diodes, the
path had +0.018 ns. It lost 0.19 ns, more than the 0.164 ns by which the
correlation record had found the fitted placement estimate optimistic;
the ECO stage's margin is now 0.2 ns where release-e's was 0.3 ns. Which
of the rerouted nets or diodes took the time was not traced. The worst hold, +0.027 ns at the
fast corner, is within the 0.04 ns that the ECO stage's hold repair
aims at, after fewer balancing chains left more hold to repair. Both were
read on a layout with one net open and are to be read again on
release-g. The project's own checks passed on release-f's final
database and sign-off's slow SPEF (clock tree: insertion delay 1.895 ns,
skew 0.388 ns; stage balance 0.708 ns; scan shift through all eight
chains; latency 10 cycles), and each failed on its bad input. The strict
antenna probe on release-f's GDS found no gate over 200 (0 gate shapes,
against six on three SRAM pins in release-e).

Stages of release-f
-------------------

The ECO stage started from the routed, extracted layout and repaired it::

    routed, extracted: setup slow -0.213 ns (total -1.385), hold slow 0.242 ns, hold fast 0.050 ns
    clock skew: pass 0, latest register 1.995 ns, 0 leaves delayed
    repaired: setup slow 0.206 ns (total 0.000), hold slow 0.242 ns, hold fast 0.050 ns
    eco, extracted: setup slow -0.014 ns (total -0.014), hold slow 0.246 ns, hold fast 0.052 ns

The last line times the flow's own session, in which ``scan_en`` is left
free so that shift paths get hold repair. Its one miss is the path from
``scan_en`` through a string of fanout buffers to the ``SCE`` pin of bank
6's capture clock gate, which the two antenna rounds that followed the
repair slowed. Sign-off's functional mode holds ``scan_en`` at 0, and its
shift mode runs at 25 MHz, so neither times that path at 103 MHz; on the
slow corner alone with the functional constraints the ECO stage's layout
has +0.018 ns.

Its two clock guards found nothing to do: no clock leaf arrived more than
0.5 ns ahead of the latest register and no SRAM clock pin more than
0.45 ns ahead, so it delayed no leaf (307 in release-e) and gave no SRAM
clock pin a buffer (14 in release-e). It changed 44 cells and routed 85
nets again.

Targets
-------

=========================================== ============ ============ ============
Target                                      Limit        release-e    release-f
=========================================== ============ ============ ============
Skew before the ECO stage, extracted        0.45 ns      0.893 ns     0.402 ns
Insertion delay before the ECO stage        2.5 ns       2.365 ns     1.995 ns
Skew after the ECO stage                    0.6 ns       0.512 ns     0.388 ns
Insertion delay after the ECO stage         2.7 ns       2.365 ns     1.895 ns
Leaves delayed by the ECO stage             none         307          0
Balancing chain buffers                     fewer        463          286
Clock buffers and inverters, final tree     under 1,710  1,710        1,225
Clock network power                         under 6.26   6.26 mW      5.93 mW
Total power                                 under 20.7   20.7 mW      19.99 mW
Repair on the global routes ends            within its   -0.453 ns    -0.024 ns
                                            margin
=========================================== ============ ============ ============

The skew and insertion delay are over every register and SRAM clock pin
at the slow corner, from ``scripts/clock_tree.tcl`` on the routed database
and its extracted slow-corner SPEF (``5_route`` before the ECO stage, the
final database and sign-off's SPEF after it). After the ECO stage
release-f's centre net was open, so the figures after it rest on partial
parasitics for the sinks below one branch.

Repair on the global routes ends at -0.024 ns on the global-route
estimate, within its margin of 0.05 ns. Its second round ends at
+0.007 ns, and the electrical repair after the rounds takes 0.031 ns back
on one path. With the fitted figures that estimate is 0.32 ns pessimistic
at the median, and the routed, extracted layout is at -0.213 ns before the
ECO stage. Release-e's repair ended at -0.453 ns behind rebuffer chains on
the platform's figures.

Clock tree
----------

The four trunk nets after detailed routing, from the route stage's check::

    trunk layers: clock_root_net12516, 778.1 um, 99.3% on Metal4 to TopMetal1: Metal2 2.8 um at 0.20 um, Metal3 2.7 um at 0.20 um, Metal4 0.7 um at 0.40 um, Metal5 771.8 um at 0.40 um
    trunk layers: clock_trunk_1_net12433, 776.8 um, 98.5% on Metal4 to TopMetal1: Metal2 8.2 um at 0.20 um, Metal3 3.6 um at 0.20 um, Metal4 95.3 um at 0.40 um, Metal5 669.6 um at 0.40 um
    trunk layers: clock_trunk_2_net12425, 783.1 um, 99.8% on Metal4 to TopMetal1: Metal2 0.7 um at 0.20 um, Metal3 0.8 um at 0.20 um, Metal4 778.7 um at 0.40 um, Metal5 2.9 um at 0.40 um
    trunk layers: clock_centre_net12424, 1246.2 um, 99.2% on Metal4 to TopMetal1: Metal2 3.4 um at 0.20 um, Metal3 7.0 um at 0.20 um, Metal4 455.1 um at 0.40 um, Metal5 780.7 um at 0.40 um

The metal below Metal4 is the via landing at the buffers' pins, at the
default width. No trunk net reached TopMetal1.

The tree stage's estimate check, as it ran::

    clock estimate: clock_trunk_2_net12425, 784.9 um, 134.68 fF estimated, 134.68 fF at the fitted clock figure, +0.0%
    clock estimate: background.banks\[3\].memory.memory_clock, 14.1 um, 2.42 fF estimated, 2.42 fF at the fitted clock figure, +0.0%

The clock trace (runs/clock_trace.rst, ``scripts/clock_trace.tcl`` on
the tree stage's database with the fitted clock figure on every net, and
on ``5_route`` with its extracted SPEF) gives::

    figure                      estimated     routed
    latest sink                     1.999      1.995
    earliest sink                   1.729      1.593
    mean arrival                    1.829      1.704
    mean wire delay                 0.209      0.176
    mean cell delay                 1.620      1.528
    skew                            0.270      0.402
    change per sink            -0.239 to -0.004

Every sink arrives earlier once routed, by 0.004 to 0.239 ns, against 0.31
to 1.07 ns in release-e. The spur side loses 0.099 ns on average and the
centre side 0.142 ns, and the earliest sinks lie below two spur branches
(``clock_branch12508`` and ``clock_branch12501``) and two centre branches.

Hold at the fast corner was +0.100 ns at the end of repair on the global
routes, with the fitted figures times 0.88/1.12, and +0.050 ns once routed
and extracted (release-e: +0.093 and -0.054 ns).

Buffers by repair step
----------------------

From the stage logs (``scripts/repair_summary.py``):

============================ ================================ ========== ==========
Stage                        Step                             release-e  release-f
============================ ================================ ========== ==========
placement repair             port buffers                     183        183
placement repair             electrical (slew, load, fanout)  5,913      5,693
placement repair             setup                            38         24
placement repair             removed                          49         17
clock tree                   balancing chains                 463        286
clock tree                   setup                            38         26
clock tree                   hold                             90         226
clock tree                   removed                          48         6
repair on the global routes  electrical                       80         58
repair on the global routes  setup                            460        114
repair on the global routes  hold                             95         96
repair on the global routes  removed                          2          16
detailed route               SRAM pin diodes                  -          417
ECO on extracted wires       electrical                       7          18
ECO on extracted wires       setup                            7          4
ECO on extracted wires       hold                             2          0
ECO on extracted wires       clock leaves delayed             307        0
ECO on extracted wires       SRAM clock buffers               14         0
ECO on extracted wires       SRAM input buffers               2          0
============================ ================================ ========== ==========

The electrical repair of placement includes the split of tie cells, one
per load. Fewer balancing chains left more hold to repair after the tree
(226 buffers against 90), and the lighter estimates left less setup to repair on the global
routes (114 buffers against 460).

Release run, release-g
----------------------

Commit f1b8227, the flow of release-f with the ECO stage's repair of open
nets, started at 21:18 from a clean clone of main with build/ a link to a
new, empty folder under /var/cache, on 8 threads, beside other work on the
machine for its first hour. The pending list was empty, and the lock check
found the locked limits, testbench and vectors unchanged. Every stage up to
detailed routing wrote the same database as release-f (``5_route.odb`` is
the same file). ``make signoff`` ended after 2 h 21 min 37 s (16.1 GB at
most) in SIGNOFF PASS at ``tdu`` with 29 checks passed, and record wrote
runs/signoff.csv::

    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  routing      6 of 6 items passed, 573 s
    PASS  lvs          10 of 10 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2222 s
    SIGNOFF PASS tdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tdu.toml --release --out build/signoff/release``, in 15 min 22 s,
followed on the same build and passed with 30 checks, record comparing
the figures with the runs/signoff.csv just written (17 of 17)::

    PASS  drc          3 of 3 items passed, 898 s
    PASS  lvs          10 of 10 items passed, 915 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules were left out, as the ``--release`` run does
above 10,000 cells.

The ECO stage repaired as in release-f, then found and routed the open
net again::

    repaired: setup slow 0.206 ns (total 0.000), hold slow 0.242 ns, hold fast 0.050 ns
    open nets, round 1: 1 clock_centre_net12424
    open nets, round 2: 0
    trunk layers: clock_centre_net12424, 1246.9 um, 99.1% on Metal4 to TopMetal1: Metal2 3.8 um at 0.20 um, Metal3 6.9 um at 0.20 um, Metal4 454.7 um at 0.40 um, Metal5 781.5 um at 0.40 um
    eco, extracted: setup slow -0.023 ns (total -0.023), hold slow 0.246 ns, hold fast 0.052 ns

The last line's miss is the ``scan_en`` path of the flow's own session,
described under release-f. Every own check passed on the final database
and sign-off's slow SPEF, and each failed on its bad input:

============= ======================================================= ======
Check         Result                                                  Verdict
============= ======================================================= ======
utilization   51.97% of 5,251,354 um2                                 pass
four-state    no control output X or Z from the first cycle of reset  pass
latency       10 cycles on the final netlist, bench passed            pass
scan shift    8 chains (seven of 660, one of 659), each through       pass
              exactly its length, with ``rst_n`` at 0 and at 1
clock tree    insertion delay 1.987 ns, skew 0.392 ns, extracted      pass
stage balance ratio +0.611, range +0.727, background +0.018 ns,       pass
              spread 0.709 ns
TopMetal2     no shape in the GDS                                     pass
============= ======================================================= ======

The views, read back in fresh sessions by ``make views-check``:

====== ============ ============ ============ ============
Corner Setup, func  Hold, func   Setup, shift Hold, shift
====== ============ ============ ============ ============
slow   +0.018 ns    +0.246 ns    +9.388 ns    +0.246 ns
typ    +2.725 ns    +0.123 ns    +9.511 ns    +0.123 ns
fast   +3.267 ns    +0.043 ns    +9.578 ns    +0.043 ns
====== ============ ============ ============ ============

The strict antenna probe on release-g's GDS found no gate over 200.

Release-g against release-e, from the two sign-off reports
(``scripts/compare_reports.py``); every figure that moved by more than 2%
is listed:

================================== ============ ============ ========
Figure                             release-e    release-g    Change
================================== ============ ============ ========
setup, func, slow corner           +0.171 ns    +0.018 ns    -89%
hold, fast corner                  +0.058 ns    +0.044 ns    -24%
hold, typical corner               +0.145 ns    +0.123 ns    -16%
hold, slow corner                  +0.228 ns    +0.246 ns    +8%
clock latency, sign-off            1.906 ns     1.624 ns     -15%
clock skew, sign-off               0.488 ns     0.373 ns     -23%
port skew                          0.347 ns     0.054 ns     -85%
clock-pin slew, typical corner     59.6 ps      67.4 ps      +13%
power, workload, slow corner       20.66 mW     20.00 mW     -3.2%
internal power                     13.72 mW     13.21 mW     -3.7%
switching power                    6.85 mW      6.70 mW      -2.2%
clock network power                6.26 mW      5.94 mW      -5.1%
register power                     7.13 mW      7.17 mW      +0.6%
combinational power                5.31 mW      4.93 mW      -7.2%
SRAM power                         1.96 mW      1.96 mW      0
cell area                          736,750 um2  711,515 um2  -3.4%
placed cells                       43,727       42,316       -3.2%
vias                               311,924      303,540      -2.7%
wire on Metal4                     281,951 um   265,728 um   -5.8%
wire on TopMetal1                  70,695 um    79,549 um    +12.5%
static drop, worse rail            0.133%       0.156%       +17%
================================== ============ ============ ========

The clock figures fell with the tree balanced on fitted figures and the
trunk on Metal4 and Metal5, the port skew with them, and the clock-pin
slew rose within its limit of 150 ps as leaves lost their balancing
chains. Power and cell area fell with 177 fewer balancing buffers, no
delayed leaves and 346 fewer setup buffers on the global routes. The wire
moved from Metal4 to TopMetal1 with the branches that cross the strips,
and the static drop follows the power map. The setup and hold slacks are
explained under release-f; the worst setup path is the same SRAM read of
bank 6. Wire length, utilization, the cell counts of synthesis, the SRAM
power and the DRC and LVS results moved by less than 2% or not at all.
