Release 1.2
===========

Release 1.2 keeps the RTL, the outline, the pins and the SRAM places of
release 1.1 and changes the flow and the placement, so that a later
functional change can be made in metal alone. It adds 57 islands of spare
cells, places the 512 bank capture flip-flops beside their ``A_DOUT`` pins,
routes the ECO stage's changed nets on a full global route (eco-a), and
adds a metal-only change stage with its own sign-off configuration
(metal-a, rehearsal-a). Its first clean run, release-h, failed sign-off on
setup, and release-i adds stronger repeaters on long wires.

Release run, release-h
----------------------

Commit f97245a, started at 01:38 from a clean clone of main with build/ a
link to a new, empty folder under /var/cache, on 8 threads. The ECO stage
stopped at its end: the search for open nets read the spare cells' open
outputs, which drive no net, and failed on them. With that search and the
view read-back mended (commit 06b9b3f) and the island report's reading of
buffered enables mended (e6a2d44), the ECO stage and the stages after it
were run again in the same build on 6 threads, so the run below is not a
clean release.

================================== ==================================== =========
Stage                              Result                               Threads
================================== ==================================== =========
global placement, capture, spares  512 capture flip-flops at their      8
                                   pins; 57 islands, 17,375 um2, 2.81%
                                   of the cells
placement repair                   -0.062 ns, TNS -0.337 ns             8
clock tree                         +0.025 ns, hold +0.097 ns fast       8
repair on the global routes        -0.007 ns, hold +0.100 ns fast       8
detailed route                     0 violations                         8
ECO on extracted wires             -0.521 ns extracted before repair,   6
                                   +0.067 ns repaired (margin 0.3 ns
                                   not reached), -0.023 ns extracted
sign-off                           slack failed, the rest below         6
================================== ==================================== =========

Sign-off failed on one endpoint::

    FAIL  slack        35 of 36 items passed, 237 s
            fail setup/func/slow_1p08V_125C: -0.022704 ns (at least 0), background.banks[0].memory.selected$_DFF_PN0__clone1/Q to background.lanes[1].s4_deviation[4]$_DFF_P_/D; 1 of 11261 endpoints miss, by 0.0227 ns in all

With the capture flip-flops at the pins, the long wire from a channel to
the centre moved from the SRAM read into the next stage, the bank-selected
word into stage 4 of the background unit. The placement repair strings
``buf_2`` repeaters along such wires. The worst of them, from bank 3's
channel to lane 1, ran through 28 ``buf_2`` in series and was -0.52 ns once
extracted against -0.007 ns on the global routes, because the crowded
channel nets carry up to 40% more capacitance than their estimate and a
weak repeater turns that into delay at every stage. With every repeater
that drives or follows another made a ``buf_4`` on the same routed wires
(1,367 cells), that path went from -0.52 ns to better than +0.27 ns and the block's worst
path before the ECO stage became +0.09 ns, on ``s5_deviation[15]`` of lane
1. Release-i makes that change in the flow (commit 05863f9).

Every other check of release-h's sign-off passed, DRC (46 min) and LVS
with the spares included. Its other figures, for comparison with release-i:

===================================== ================= =================
Figure                                release-h         release-g (1.1)
===================================== ================= =================
Setup, func, slow corner (sign-off)   -0.023 ns         +0.018 ns
Hold, fast corner (sign-off)          +0.068 ns         +0.044 ns
Skew and insertion before the ECO     0.481, 1.986 ns   0.402, 1.995 ns
stage (own check, extracted)
Skew and insertion after it           0.479, 1.986 ns   0.392, 1.987 ns
Total power                           20.53 mW          20.00 mW
Clock network power                   6.26 mW           5.94 mW
Spare flip-flops and clock gates      0.071 mW          -
Other spares                          0.0005 mW         -
Cell area (sign-off)                  729,534 um2       711,515 um2
Stage balance                         0.775 ns          0.709 ns
Capture flip-flops over 30 um         20 of 512, at     204 of 512, at
from their pin                        most 49.8 um      most 1,801 um
===================================== ================= =================

The 20 capture flip-flops over 30 um are the outermost bits of their SRAMs
(bits 0 and 1 of the east banks, 62 and 63 of the west), at the mouths of
the channels. They were placed within 30 um, and the placement stage's
detailed placement moved them 36 to 54 um along the row, out of the mouth
blockages that allow half density. The SRAM clock pins of banks 4 and 5
arrived 0.456 ns ahead of the latest register, so the ECO stage gave them a
buffer each, and the skew before it was 0.481 ns against the 0.45 ns
target. The own clock-tree check failed on the 57 spare flip-flops, which
have no clock in func, and now leaves them out.

The metal-only stage ran the rehearsal change (``eco/rehearsal.tcl``) on
release-h's final database as a trial: it picked ``s4_mean[13]`` of lane 1
(group ``background.lanes[1]``, the least slack) with islands 15 and 44,
201 um apart, changed 9 nets and reconnected 4 instances, routed them in
the scratch session with the other 42,794 nets held, and ended with
+7.72 ns of setup and +0.224 ns of hold on the new path. Sign-off's
``frozen``, ``routing``, ``equiv`` and ``structure`` checks passed on it.

Release run, release-i
----------------------

Commit 06b9b3f, started at 03:41 from a clean clone of main with build/ a
link to a new, empty folder under /var/cache, on 8 threads. During its
detailed routing the clone was brought forward to e6a2d44 and 2dc6b24:
those commits change the island report, which the views stage runs, the
own clock-tree check, the rehearsal change and the documents, and no stage
had read them yet. Other runs shared the machine while it routed, so its
routing time is not comparable with release-g's.

================================== ==================================== ==========
Stage                              Result                               Wall time
================================== ==================================== ==========
synthesis to power grid            as release-h                         1 min
global placement, capture, spares  512 capture flip-flops at their      3 min
                                   pins; 57 islands, 17,375 um2, 2.81%
                                   of the cells
placement repair                   1,381 chained repeaters made buf_4   8 min
clock tree                         +0.028 ns, hold +0.092 ns fast,      2 min
                                   272 chain buffers
global route                       no overflow, -0.923 ns before        4 min
                                   repair
repair on the global routes        +0.018 ns, hold +0.100 ns fast       3 min
detailed route                     0 violations, trunk 98.9 to 99.8%    2 h 14 min
                                   on Metal4 to TopMetal1
ECO on extracted wires             -0.130 ns extracted before repair,   18 min
                                   +0.309 ns repaired, 31 cells, 68
                                   nets routed again (first pass 510
                                   markers), +0.190 ns extracted; no
                                   leaf delayed, no SRAM clock buffer
================================== ==================================== ==========

Before the ECO stage the routed tree, extracted, has 0.429 ns of skew and
1.925 ns of insertion delay (own clock-tree check on ``5_route.odb`` and its
slow SPEF), within the 0.45 and 2.5 ns targets. The ECO stage's repair
estimate and its extraction differ by 0.119 ns on the worst path, within
the 0.125 ns that set its margin. The trunk's centre net again came out of
the stage's routing open and was routed again (runs/eco-a.rst).

``make signoff`` ended after 3 h 30 min 22 s (5.6 GB at most) at 07:12. The
views were read back within their sign-off slacks, and the whole sign-off
run ended in SIGNOFF PASS at ``tdu`` with 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable), writing
runs/signoff.csv with ``--record``. Every own check passed and failed on its
bad input, except the capture check (below). The ``make`` exit status was
therefore 2.

===================================== ================= =================
Figure                                release-i (1.2)   release-g (1.1)
===================================== ================= =================
Setup, func, slow corner              +0.190 ns         +0.018 ns
Hold, fast corner                     +0.029 ns         +0.044 ns
Skew and insertion before the ECO     0.429, 1.925 ns   0.402, 1.995 ns
stage (own check, extracted)
Skew and insertion after it           0.430, 1.925 ns   0.392, 1.987 ns
Leaves delayed, SRAM clock buffers    0, 0              0, 0
Balancing chain buffers               272               286
Trunk on Metal4 to TopMetal1          98.9 to 99.8%     98.5 to 99.8%
Total power                           20.73 mW          20.00 mW
Clock network                         6.34 mW           5.94 mW
Registers, combinational, SRAMs       7.18, 5.25,       7.17, 4.93,
                                      1.96 mW           1.96 mW
Spare flip-flops and clock gates      0.071 mW          -
Other spares                          0.0005 mW         -
Cell area (sign-off)                  737,991 um2       711,515 um2
Cells placed (sign-off)               43,819            42,316
Spare cells                           1,368, 17,375 um2 -
Stage balance                         0.544 ns          0.709 ns
Static drop, worse rail               0.166%            0.156%
Clock-pin slew, typical corner        70 ps             67 ps
Scan chains                           7 x 668 + 662     7 x 660 + 659
Capture flip-flops over 30 um         20, at most       204, at most
                                      49.8 um           1,801 um
Read setup at the capture register    +1.198 ns         +0.018 ns
Stage after it                        +0.489 ns         +0.611 ns
DRC, LVS                              pass, pass        pass, pass
===================================== ================= =================

The six wire buffers of release-g's worst path, bank 6 ``A_DOUT[58]`` to
``captured[58]``, are gone: every capture flip-flop is driven straight from
its pin (no buffer on any of the 512), and the wire that they drove now
follows the register in the bank-selected word, where the chained
repeaters are ``buf_4``.

Targets that release-i misses, each after one attempt:

- Hold at the fast corner, +0.029 ns against +0.04 ns, on ``scan_in[5]``
  into ``lane0.ratio.s4_ratio[3]``, the first flip-flop of chain 5, in func
  and shift alike. The ECO stage repairs hold to +0.04 ns on its estimates.
- Power below release 1.0's 20.66 mW: 20.73 mW. Against release-g the
  clock network takes 0.40 mW more (the spare clock gates on the taps and
  a different tree), combinational power 0.32 mW more (the buf_4
  repeaters), and the spares themselves 0.071 mW.
- Capture flip-flops within 30 um of their pins: the same 20 bits as in
  release-h, moved out of the channel mouths by the placement stage's
  detailed placement. Keeping them fixed through that stage, or starting
  the mouth blockages below their two rows, was not tried.

``signoff run signoff/tdu.toml --release`` then passed on the same build
in 14 min 40 s with 30 checks, the record 17 of 17. The strict antenna
probe (``make check-antenna-strict``) was not run on release-i's GDS.

The metal-only change stage and its own sign-off were rehearsed on
release-i's final database (runs/rehearsal-a.rst): SIGNOFF PASS with 30
checks under ``[frozen]``, 9 nets rerouted and no cell added, removed,
resized or moved.

