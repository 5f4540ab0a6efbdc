Release 1.0
===========

The release is built by one ``make signoff`` from a clean clone of main,
with build/ a link to a new, empty folder under /var/cache, on 8 threads.
That runs every stage from synthesis to the GDS, writes and reads back the
hand-off views, runs the whole sign-off with ``--record`` and the project's
own checks beside it.

First attempt, release-a
------------------------

Commit 88bc9ed (the restructured update, the corner capacitance and
margins, the register clones, shared ties, the clock tree with named nets
and span-limited leaves, and the new global-route adjustments), started at
06:12. The pending list was empty.

================================== =========================== ==========
Stage                              Result                      Wall time
================================== =========================== ==========
synthesis                          38,673 cells                1 min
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
