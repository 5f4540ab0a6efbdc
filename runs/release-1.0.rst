Release 1.0
===========

The release is built by one ``make signoff`` from a clean clone of main,
with build/ a link to a new, empty folder under /var/cache, on 8 threads.
That runs every stage from synthesis to the GDS, writes and reads back the
hand-off views, runs the whole sign-off with ``--record`` and the project's
own checks beside it.

Release 1.0 is run release-e at commit 335463b, the last section of this
record. The runs before it (release-a to release-d) are kept below in order,
since each decided a change to the flow.

First attempt, release-a
------------------------

Commit 88bc9ed (the restructured update, the corner capacitance and
margins, the register clones, shared ties, the clock tree with named nets
and span-limited leaves, and the new global-route adjustments), started at
06:12. The pending list was empty.

================================== =========================== ==========
Stage                              Result                      Wall time
================================== =========================== ==========
synthesis                          38,665 cells, 8 SRAMs       1 min
floorplan, scan, power grid        utilization 51.97%          11 s
global placement, clones, chains   110 registers, 135 clones,  2 min
                                   chains of 661 and 656
placement repair                   -0.043 ns, TNS -0.545 ns    7 min
clock tree                         +0.020 ns, hold +0.092 ns   3 min
                                   fast
global route                       no overflow, 24 rounds      3 min
repair on the global routes        -0.170 ns, TNS -1.725 ns,   7 min
                                   hold +0.056 ns fast
detailed route                     rounds 0 to 10: 28,328 to   52 min
                                   91 violations; round 11
                                   stalled
================================== =========================== ==========

Round 11 of detailed routing reached 30% of its tiles in 4 s and then ran
on one thread for 82 minutes with no further progress line. The run was
stopped there, 2 h 37 min after it started. The report of
round 10 places the 91 violations (80 shorts, 11 spacing) at the lower-left
corner of SRAM 6, x 2043 to 2050 um and y 750 to 768 um, where the channel
between SRAMs 6 and 7 opens towards the centre::

    bbox = (2045.6600, 750.0200) - (2045.8600, 750.2200) on Layer Metal2
    bbox = (2049.0200, 767.2400) - (2049.2200, 767.4400) on Layer Metal2
    bbox = (2049.9800, 750.8600) - (2050.1800, 751.0600) on Layer Metal3
    srcs: net:clock_branch_net12670 net:net8241
    srcs: net:background.banks\[6\].memory.captured\[8\] net:net10673

This is the spot where global routing had overflowed before its
adjustments were changed (see the closure record), so the adjustments only
moved the problem to the detailed router. Global placement had filled that
mouth to 47% of a 100 um box around the strip's edge, against 10 to 22% at
the other mouths.

The fix is a partial placement blockage at each of the eight channel
mouths, 50% density within 50 um of the strip's inner edge (commit
714e469). On the same netlist, global placement then fills the worst mouth
to 23%.

Second attempt, release-b
-------------------------

Commit 714e469, the same flow with the channel-mouth blockages, started at
08:28 from a clean clone with an empty build folder.

================================== =========================== ==========
Stage                              Result                      Wall time
================================== =========================== ==========
synthesis to power grid            utilization 51.97%          1 min
global placement, clones, chains   8 chains of 660             2 min
placement repair                   -0.011 ns, TNS -0.075 ns    5 min
clock tree                         -0.004 ns, hold +0.086 ns   2 min
                                   fast
global route                       no overflow, 15 rounds      1 min
repair on the global routes        -0.453 ns, TNS -7.299 ns,   6 min
                                   hold +0.093 ns fast
detailed route                     0 violations after 22       57 min
                                   rounds, antennas repaired
ECO on extracted wires             setup +0.215 ns, hold       13 min
                                   +0.044 ns fast
fill, GDS, views, read-back        no TopMetal2 shape          3 min
================================== =========================== ==========

Repair on the global routes ended worse than on release-a, on the slot
columns and ranges of the cluster unit (``clusters.s7_addend`` clones to
``slot_entry[*].column[5]``), behind chains of three rebuffers. The ECO
stage took the extracted design from -0.156 ns to +0.258 ns on its
estimates and +0.215 ns once the changed nets were routed, a loss of
0.043 ns against its 0.3 ns margin::

    routed, extracted: setup slow -0.156 ns (total -0.422), hold slow 0.019 ns, hold fast -0.054 ns
    repaired: setup slow 0.258 ns (total 0.000), hold slow 0.122 ns, hold fast 0.045 ns
    eco, extracted: setup slow 0.215 ns (total 0.000), hold slow 0.121 ns, hold fast 0.044 ns

The views read back in fresh sessions gave the same slacks as sign-off to
within 5 ps:

====== ============ ============ ============ ============
Corner Setup, func  Hold, func   Setup, shift Hold, shift
====== ============ ============ ============ ============
slow   +0.215 ns    +0.121 ns    +9.364 ns    +0.121 ns
typ    +2.617 ns    +0.083 ns    +9.498 ns    +0.083 ns
fast   +3.192 ns    +0.042 ns    +9.572 ns    +0.042 ns
====== ============ ============ ============ ============

Sign-off of release-b ended SIGNOFF FAIL with 28 checks passed and
electrical failed: four SRAM write-data pins over the Liberty slew limit at
every corner and in both modes (banks 0 and 1 ``A_DIN[44]`` 0.658 ns, banks
4 and 5 ``A_DIN[21]`` 0.610 ns at the slow corner, limit 0.595 ns). Their
buffers stood at (585.6, 756.0) and (2287.2, 756.0) um, in the lower
channel of each strip, while the pins lie in the upper one. DRC (27 min)
and LVS passed, with the SRAMs read as black boxes and density not checked.

=============== =====================================
Figure          release-b
=============== =====================================
setup           +0.215 ns, func, slow corner
hold            +0.042 ns, fast corner
power           20.4 mW (workload run, slow corner)
static drop     0.133% (1.44 mV), worse rail
cell area       733,810 um2
wire length     3.15 m, 310,439 vias
synthesized     38,665 cells, 31,586 logic cells
=============== =====================================

The project's own checks on the same layout, beside sign-off:

============= ======================================================= ======
Check         Result                                                  Verdict
============= ======================================================= ======
utilization   51.97%                                                  pass
four-state    no control output X or Z from the first cycle of reset  pass
latency       10 cycles on the final netlist                          pass
scan shift    every chain through exactly its length                  pass
clock tree    latest 2.365 ns, earliest 1.473 ns, skew 0.892 ns       fail
stage balance ratio +0.928, range +1.109, background +0.215 ns,       pass
              spread 0.895 ns
TopMetal2     nothing drawn                                           pass
============= ======================================================= ======

The tree misses its skew limit of 0.6 ns. After the clock-tree stage it had
0.271 ns on placement estimates (release-a). On extracted wires the
registers near the root (``record_port.readback_*`` and the banks'
``selected`` and ``read_pending``) arrive at 1.47 to 1.49 ns and 638 of
5,288 sinks more than 0.6 ns ahead of the latest, while three input
registers arrive at 2.365 ns, 0.12 ns after the next. The balancing chains
were sized on placement estimates of the clock wires. That the routed
branches near the root are faster than estimated is the most likely cause,
but it was not traced branch by branch.

Third and fourth runs, on release-b's routed database
-----------------------------------------------------

Two changes to the ECO stage followed from release-b, and each was run with
``make signoff`` in a fresh clone whose build folder held a copy of
release-b's stages up to detailed routing. Make found those stages'
inputs unchanged by content and ran the ECO stage, fill, the GDS, the views
and sign-off again. Neither run therefore started from an empty build
folder.

- release-c (commit c4fec3f): each SRAM input over its slew limit gets a
  buffer in its own channel (two nets, ``sram_input0`` and ``sram_input1``).
  Electrical and slack passed; the run was stopped during DRC once
  release-d had shown the same.
- release-d (commit f0f6be6): as release-c, and clock leaves more than
  0.5 ns ahead of the latest register get a buffer ahead of their driver,
  one a pass. Four passes delayed 159, 100, 44 and 4 leaves (307 buffers),
  and the four SRAM clock pins that were early got 14 buffers. The stage
  changed 369 cells and routed 520 nets again, with no violation left.

====================================== ================ ================
Figure                                 release-b        release-d
====================================== ================ ================
ECO, extracted, setup slow             +0.215 ns        +0.171 ns
ECO, extracted, hold fast              +0.044 ns        +0.044 ns
clock insertion delay, extracted slow  2.365 ns         2.365 ns
clock skew, extracted slow             0.892 ns         0.512 ns
clock buffers and inverters            1,393            1,710
stage balance spread                   0.895 ns         0.938 ns
====================================== ================ ================

Every own check passed on release-d, and each failed on its bad input:
utilization 51.97%, the four-state run, latency 10 cycles on the final
netlist, scan shift through all eight chains, clock insertion 2.365 ns and
skew 0.512 ns, stage balance 0.938 ns (ratio +0.928, range +1.109,
background +0.171 ns) and nothing on TopMetal2. The views read back in
fresh sessions:

====== ============ ============ ============ ============
Corner Setup, func  Hold, func   Setup, shift Hold, shift
====== ============ ============ ============ ============
slow   +0.171 ns    +0.228 ns    +9.364 ns    +0.228 ns
typ    +2.612 ns    +0.147 ns    +9.498 ns    +0.147 ns
fast   +3.174 ns    +0.061 ns    +9.572 ns    +0.061 ns
====== ============ ============ ============ ============

Sign-off of release-d ended SIGNOFF PASS at ``tdu``, with 29 checks
passed and frozen, rebuilt, levels, faults and record having nothing to
judge (record wrote runs/signoff.csv). ``make signoff`` from the ECO stage
on took 48 min 22 s on 8 threads, sign-off 32 min of it, DRC being the
longest check::

    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  lvs          10 of 10 items passed, 833 s
    PASS  drc          3 of 3 items passed, 1931 s
    SIGNOFF PASS tdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================== ============== ===============================
Figure              release-b      release-d
=================== ============== ===============================
setup, slow, func   +0.215 ns      +0.171 ns
hold, fast          +0.042 ns      +0.058 ns
power               20.4 mW        20.7 mW
static drop         0.133%         0.133%
cell area           733,810 um2    736,750 um2
wire length         3.15 m         3.15 m
clock latency       -              1.906 ns mean, slow corner
clock skew          -              0.488 ns sign-off, 0.512 ns own
clock-pin slew      -              60 ps, typical corner
=================== ============== ===============================

The README's table gives release-d's figures as above. Power moved 1.0% and cell area 0.4% from release-b, both within the
record's 2%. Setup moved 0.044 ns, which is under 2% of the period. What
went unchecked: the SRAMs' insides (black boxes to DRC and LVS), metal
density and fill, glitch power, and the scan mode beyond the chains'
shift. The GDS, LEF, Liberty, SPEF, netlist and both SDCs were written by
``make views`` into build/views and read back by ``make views-check``.

The release bars
----------------

``signoff run signoff/tdu.toml --release`` then ran on release-d's build in
the same clone, with nothing pending, and ended SIGNOFF PASS at ``tdu``
with 30 checks passed; record compared the run's figures with the
runs/signoff.csv that release-d had written and passed 17 of 17::

    PASS  drc          3 of 3 items passed, 783 s
    PASS  lvs          10 of 10 items passed, 790 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

It notes that the kit's extra DRC rules were not run, since the release
has over 10,000 cells. That run, like release-d, rests on release-b's stages up to detailed
routing, so the clean rebuild of f0f6be6 from an empty build folder is
still to be made.

Release run, release-e
----------------------

Commit 335463b, started at 11:51 from a clean clone of main with build/ a
link to a new, empty folder under /var/cache, on 8 threads. The pending list
was empty, and the sign-off run's lock check found the locked limits
unchanged.
``make signoff`` ran every stage from synthesis on and ended at 14:07, after
2 h 15 min 53 s (399% of a core on average, 5.8 GB at most). ``signoff run
signoff/tdu.toml --release --out build/signoff/release`` followed on the same
build and took 13 min 11 s, so the release took 2 h 29 min in all.

================================== =========================== ==========
Stage                              Result                      Wall time
================================== =========================== ==========
synthesis to power grid            38,665 cells and 8 SRAMs,   1 min
                                   utilization 51.97%
global placement, clones, chains   8 chains of 660             2 min
placement repair                   -0.011 ns, TNS -0.075 ns    6 min
clock tree                         -0.004 ns, hold +0.086 ns   2 min
                                   fast
global route                       no overflow, 15 rounds      1 min
repair on the global routes        -0.453 ns, TNS -7.299 ns,   6 min
                                   hold +0.093 ns fast
detailed route                     0 violations, antennas      71 min
                                   repaired
ECO on extracted wires             setup +0.171 ns, hold       11 min
                                   +0.044 ns fast
fill, GDS, views, read-back        no TopMetal2 shape          4 min
sign-off, own checks beside it     SIGNOFF PASS, 29 checks     31 min
================================== =========================== ==========

Every stage up to detailed routing gave release-b's figures, and the ECO
stage release-d's::

    routed, extracted: setup slow -0.156 ns (total -0.422), hold slow 0.019 ns, hold fast -0.054 ns
    repaired: setup slow 0.147 ns (total 0.000), hold slow 0.232 ns, hold fast 0.045 ns
    eco, extracted: setup slow 0.171 ns (total 0.000), hold slow 0.228 ns, hold fast 0.044 ns

The final netlist (build/views/tdu.v) is the same file as release-d's, the
slow corner's SPEF differs from it only in the date of its header, and the
GDS has the same 6,460,411 records, of which only the dates of the library
and of its structures differ. Detailed routing took 71 minutes against
57 minutes in release-b, for the same result. The layout picture written by
``make route-image`` from release-e is the same file as release-d's, and
``make clone-table RUN=release-e`` wrote the same clone table as release-b,
with the run's name changed.

Sign-off ended SIGNOFF PASS at ``tdu`` with 29 checks passed; frozen,
rebuilt, levels and faults had nothing to judge, and record wrote
runs/signoff.csv, which came out the same as the committed file::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  lvs          10 of 10 items passed, 795 s
    PASS  drc          3 of 3 items passed, 1869 s
    SIGNOFF PASS tdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``--release`` run then passed with 30 checks, record comparing the
figures with that runs/signoff.csv (17 of 17)::

    PASS  drc          3 of 3 items passed, 774 s
    PASS  lvs          10 of 10 items passed, 788 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the layout, and each failed on its bad input:

============= ======================================================= ======
Check         Result                                                  Verdict
============= ======================================================= ======
utilization   51.97% of 5,251,354 um2                                 pass
four-state    no control output X or Z from the first cycle of reset  pass
latency       10 cycles on the final netlist, bench passed            pass
scan shift    8 chains of 660, each through exactly its length,       pass
              with ``rst_n`` at 0 and at 1, on the placed database
clock tree    insertion delay 2.365 ns, skew 0.512 ns, extracted      pass
stage balance ratio +0.928, range +1.109, background +0.171 ns,       pass
              spread 0.938 ns
TopMetal2     no shape in the GDS                                     pass
============= ======================================================= ======

At commit 335463b the scan-shift check read the placed database, ahead of
the tree, the repairs and the ECO stage. It now reads the final database,
with the filler cells left out of the netlist that it simulates; run so on
release-e's final database after the release, it passed with the same eight
chains of 660, and failed on chain 3 cut, as it must.

The views, read back in fresh sessions by ``make views-check``:

====== ============ ============ ============ ============
Corner Setup, func  Hold, func   Setup, shift Hold, shift
====== ============ ============ ============ ============
slow   +0.171 ns    +0.228 ns    +9.364 ns    +0.228 ns
typ    +2.612 ns    +0.147 ns    +9.498 ns    +0.147 ns
fast   +3.174 ns    +0.061 ns    +9.572 ns    +0.061 ns
====== ============ ============ ============ ============

Figures against the README's table, which gave release-d's before this run:

============================== ================== ================== ======
Figure                         README (release-d) release-e          Moved
============================== ================== ================== ======
setup, func, slow corner       +0.171 ns          +0.171 ns          0
hold, fast corner              +0.058 ns          +0.058 ns          0
clock insertion delay, skew    2.365, 0.512 ns    2.365, 0.512 ns    0
stage balance spread           0.938 ns           0.938 ns           0
power, workload, slow corner   20.7 mW            20.7 mW            0
static drop, worse rail        0.133%             0.133%             0
cell area                      736,750 um2        736,750 um2        0
wire length                    3.15 m             3.15 m             0
starting utilization           51.97%             51.97%             0
logic cells (``make cells``)   31,595             31,595             0
placed setup, ideal clock      -0.011 ns          -0.011 ns          0
global route                   15 rounds, 1 min   15 rounds, 1 min   0
                               4 s                3 s
DRC time                       32 min             31 min             -
============================== ================== ================== ======

No figure moved. What went unchecked: the SRAMs' insides (black boxes to DRC
and LVS), metal density and fill, the kit's extra DRC rules (the
``--release`` run leaves them out above 10,000 cells), glitch power, and the
scan mode beyond the chains' shift (equivalence compares with ``scan_en`` at
0 and leaves the ``scan_out`` ports out).

The antenna probe ``make check-antenna-strict`` (scripts/README.rst), run
beside the release on its GDS in 13 min 39 s, passed: three SRAM data-pin
gates read over the rule's 200 without credit for diodes that only a higher
metal joins: 206.8 and 205.7 on ``A_DIN[32]`` of banks 0 and 1 (one net)
and 200.8 on ``A_DIN[45]`` of bank 0, each routed up to Metal5. Sign-off's
antenna check passed.
