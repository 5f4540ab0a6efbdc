Release 1.2
===========

Release 1.2 keeps the RTL, the outline, the pins and the SRAM places of
release 1.1 and changes the flow and the placement, so that a later
functional change can be made in metal alone. It adds islands of spare
cells, places the 512 bank capture flip-flops beside their ``A_DOUT`` pins,
routes the ECO stage's changed nets on a full global route (eco-a), and
adds a metal-only change stage with its own sign-off configuration
(metal-a, rehearsal-a, rehearsal-b). Its first clean run, release-h, failed
sign-off on setup; release-i adds stronger repeaters on long wires and was
signed off, but missed three targets; release-j, the release, meets them.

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


Release run, release-j
----------------------

Release-j makes a second attempt at the three targets that release-i
missed, each from its cause:

- Hold: release-i's ECO stage read its SDC before the extracted wires, so
  its port budgets took another reference register than sign-off's and it
  read the worst fast hold at +0.061 ns where sign-off read +0.029 ns. The
  stage now reads the SDC after extraction and repairs hold with a margin
  of 0.08 ns (runs/eco-b.rst: +0.081 ns at sign-off's timing on release-i's
  routed database).
- Power: release-i's clock network took 0.40 mW more than release-g's,
  0.25 mW of it in 12 more tap buffers for the spare clock gates, which
  stood on taps of their own. A spare clock gate now joins the leaves of
  the registers around it, and its idle flip-flop is left out of the
  balancing.
- Capture: detailed placement treats a half-density blockage as a hard one
  over every row that it touches, and moved the outermost capture
  registers out of the channel mouths. The mouths now start 25 um from each
  SRAM, clear of the capture rows, and the placement stage holds every
  capture register that repair has not resized while it legalises.

Five starts stopped before the run below (runs/README.rst): placement
repair sized up a spare flip-flop into its fixed clock gate twice, once at
the end of a chain and once on a 700 um chain link, so each spare
flip-flop now goes between the two chain neighbours nearest to it (longest
link 203.5 um); at 17 um the mouths still touched the far capture row; and
one capture register was moved 36 um before the placement stage held them.
The last start, commit 436af84, ran in the build of the third, a clean
clone with build/ a link to a new, empty folder under /var/cache (its
synthesis, floorplan, scan and power-grid stages, whose inputs had not
changed since, were kept), on 8 threads. Its first ECO stage delayed 8
clock leaves and buffered 3 SRAM clock pins, because its guards counted
the spare flip-flops, which now arrive one clock gate after their leaf, as
registers (latest 1.985 ns against 1.923 ns). It was stopped, the guards
leave them out (commit e020dce), and the ECO stage and the stages after it
ran again in the same build.

================================== ==================================== ==========
Stage                              Result                               Wall time
================================== ==================================== ==========
synthesis to power grid            as release-i                         1 min
global placement, capture, spares  512 capture flip-flops at their      3 min
                                   pins; 55 islands, 16,765 um2, 2.71%
                                   of the cells; spares' longest chain
                                   link 203.5 um
placement repair                   1,378 chained repeaters made buf_4;  7 min
                                   343 capture registers held while
                                   legalising, every one within 30 um
clock tree                         +0.015 ns, hold +0.096 ns fast,      2 min
                                   45 taps, 174 chain buffers
global route                       no overflow, -0.903 ns before        3 min
                                   repair
repair on the global routes        -0.028 ns, hold +0.101 ns fast       3 min
detailed route                     0 violations, trunk 98.4 to 99.8%    2 h 41 min
                                   on Metal4 to TopMetal1
ECO on extracted wires             -0.191 ns and hold +0.033 ns         30 min
                                   extracted before repair; no leaf
                                   delayed, no SRAM clock buffer; 10
                                   hold buffers, 48 cells new or
                                   resized, +0.303 ns repaired (first
                                   pass 893 markers), +0.150 ns and
                                   hold +0.080 ns extracted
================================== ==================================== ==========

Detailed routing spent most of its time on one spot, the pins of bank 7
at the east strip's lower channel mouth, in single-threaded tile passes of
up to 21 minutes; release-i's routing had its last markers at the same
spot.

Before the ECO stage the routed tree, extracted, has 0.441 ns of skew and
1.923 ns of insertion delay (own clock-tree check on ``5_route.odb`` and its
slow SPEF, the 55 spare flip-flops left out), within the 0.45 and 2.5 ns
targets.

Sign-off then failed on one check::

    FAIL  electrical   17 of 19 items passed, 174 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst background.banks[0].memory.sram.memory/A_DIN[17] 0.6018 ns (at most 0.5952), background.banks[1].memory.sram.memory/A_DIN[17] 0.601 ns (at most 0.5952)

The net of ``A_DIN[17]`` runs from one ``buf_8`` up the west strip to four
SRAMs and their pin diodes. The ECO stage did not touch it and read it at
0.587 ns before its repair, but the coupling of the nets that it routed
again took it to 0.602 ns. A new stage after the ECO, ``make electrical``
(commit 14fc334, mended at 4228938), sizes up in place the driver of each
pin still over its limit on the extracted wires and routes its nets again.
The build was copied and the stage and the ones after it ran in the copy:
it made that ``buf_8`` a ``buf_16`` (moved 2.4 um), routed 2 nets from 15
markers to none, and extracted no pin over its slew or load limit, with
setup +0.150 ns and hold +0.079 ns at the fast corner. Every other check of
the failed run passed, DRC (42 min) and LVS included; its figures are
those below to within the one buffer.

``make signoff`` in the copy ended with SIGNOFF PASS at ``tdu`` with 29
checks passed, writing runs/signoff.csv with ``--record``, and every own
check passed and failed on its bad input.

===================================== ================= =================
Figure                                release-j (1.2)   release-g (1.1)
===================================== ================= =================
Setup, func, slow corner              +0.150 ns         +0.018 ns
Hold, fast corner                     +0.079 ns         +0.044 ns
Skew and insertion before the ECO     0.441, 1.923 ns   0.402, 1.995 ns
stage (own check, extracted)
Skew and insertion after it           0.449, 1.930 ns   0.392, 1.987 ns
Leaves delayed, SRAM clock buffers    0, 0              0, 0
Balancing chain buffers               174               286
Clock buffers and inverters           1,120             1,225
Trunk on Metal4 to TopMetal1          98.4 to 99.8%     98.5 to 99.8%
Total power                           20.35 mW          20.00 mW
Clock network                         5.98 mW           5.94 mW
Spare flip-flops and clock gates      0.066 mW          -
Other spares                          0.0005 mW         -
Cell area (sign-off)                  731,684 um2       711,515 um2
Cells placed (sign-off)               43,348            42,316
Spare cells                           1,320, 16,765 um2 -
Stage balance                         0.596 ns          0.709 ns
Static drop, worse rail               0.143%            0.156%
Clock-pin slew, typical corner        73 ps             67 ps
Scan chains                           7 x 668 + 661     7 x 660 + 659
Capture flip-flops over 30 um         none, at most     204, at most
                                      15.78 um          1,801 um
Read setup at the capture register    +1.344 ns         +0.018 ns
Stage after it                        +0.289 ns         +0.611 ns
DRC, LVS                              pass, pass        pass, pass
Strict antenna probe                  no gate over 200  no gate over 200
===================================== ================= =================

The three targets that release-i missed are met: hold +0.079 ns (release-i
+0.029 ns), power 20.35 mW (20.73 mW) and every capture flip-flop within
30 um (20 over it). Setup meets its target with nothing to spare: the ECO
stage lost 0.153 ns between its repair estimate (+0.303 ns) and its
extraction, against the 0.125 ns that set its margin. Against release-i
the clock network is 0.36 mW lighter, with 45 taps against 49 and 174
balancing buffers against 272.

``signoff run signoff/tdu.toml --release`` then passed on the same build
in 13 min 39 s with 30 checks, the record 17 of 17. ``make signoff`` from
the electrical stage on took 55 min 31 s.

The metal-only change stage and its own sign-off were rehearsed on
release-j's final database (runs/rehearsal-b.rst): SIGNOFF PASS with 30 checks under ``[frozen]``, 9 nets rerouted and no cell added, removed, resized or moved.
