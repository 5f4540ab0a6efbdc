Release 1.3
===========

Release 1.3 changes the reset of the registers behind the memory request.
With an asynchronous clear on them, a fall of ``rst_n`` between clock edges
moved ``A_MEN``, ``A_WEN``, ``A_ADDR`` and the memory gate's enable inside
the SRAM's setup and hold window, and could corrupt a background word that
reset must keep. The input stage, the settings unit and the banks' read flags
now take ``rst_sync_ni``, a reset that falls just after the second or third
rising edge after ``rst_n`` falls and rises with ``rst_ni``, as a synchronous
reset (commit e23252b). The SDC bounds the paths from ``rst_n`` at half a
period, 4.854 ns (commit 4178af9), so that the interface manual can give the
edge at which a change of ``rst_n`` is taken. The outline, pins, SRAM places,
floorplan and flow scripts are release 1.2's.

The bench's ``reset`` run lowers ``rst_n`` at a falling edge in the middle of
a slice pair. On the RTL of release 1.2 with the request check of
``tdu_bank`` added, it fails at 123.4 us on bank 0; on release 1.3's RTL it
passes, as do the other eleven runs and the reset sweep bench.

Release run, release-k
----------------------

The first start, commit e23252b, was stopped by hand in global placement
three minutes in, to take the SDC's bound on ``rst_n`` (commit 4178af9),
which is an input of every stage (release-k-1). The second start ran every
stage again in the same clone and build, on 8 threads. During its detailed
routing the clone was brought forward to ac10d6b; those commits change only
the own checks, the benches, the proofs and documents, none of them an
input of a flow stage.

================================== ==================================== ======
Stage                              Result                               End
================================== ==================================== ======
synthesis to global placement      5,150 scan flip-flops; 512 capture   21:54
                                   flip-flops at their pins; 57
                                   islands, 17,375 um2, 2.77% of the
                                   other cells
placement repair                   -0.029 ns, TNS -0.367 ns; 359 of 512 22:03
                                   capture registers held while
                                   legalising
clock tree                         +0.003 ns, hold +0.097 ns fast;      22:05
                                   247 balancing buffers in 174 chains
global route and repair            -0.844 ns on the global routes,      22:11
                                   repaired to +0.026 ns, hold +0.101
                                   ns fast; no overflow
detailed route                     0 violations in 2 h 02 min; 83       00:13
                                   diodes; setup +0.005 ns before the
                                   ECO stage
ECO on extracted wires             +0.055 ns extracted before repair,   01:11
                                   +0.300 ns repaired on estimates,
                                   +0.244 ns and hold +0.076 ns fast
                                   extracted; no leaf delayed; 1
                                   antenna violation left
electrical                         no pin over its slew or load limit   01:12
fill and GDS                       no TopMetal2                         01:13
views                              read back in every corner and mode   01:19
================================== ==================================== ======

Before the ECO stage the routed tree, extracted, has 0.421 ns of skew and
1.846 ns of insertion delay (own clock-tree check on ``5_route.odb`` and
its slow SPEF, the 57 spare flip-flops left out), with 1,169 buffers and
inverters and 197 clock gates. The ECO stage lost 0.056 ns between its
repair estimate and its extraction, against the 0.125 ns that set its
margin. Its detailed routing spent most of its time, as before, in
single-threaded passes at one spot.

The ECO stage ends with two rounds of diode repair, which work from global
routes, and it printed one antenna violation left without stopping. The
sign-off run failed on it, and the run was stopped by hand after 26 of its
checks had reported, every other one passing (DRC and LVS had not
finished)::

    FAIL  antenna      0 of 1 items passed, 237 s
            fail nets: 1 nets break an antenna rule: net10207 on Metal3 at wire10214/A (ratio 273.17, at most 200.00)

The electrical stage now puts a diode at each gate pin still over the
ratio and routes its net again (commit 2b36eb2). On a copy of the ECO
database it placed one diode beside ``wire10214/A``, routed the net, and
``check_antennas`` found no violation, with setup +0.245 ns and hold
+0.077 ns at the fast corner. ``make signoff`` then ran again in the same
build from the electrical stage on.

The electrical stage, the finishing stage, the views and the whole
sign-off then ran again in the same build, from commit 2b36eb2, in 1 h 17 min
53 s on 8 threads (DRC 59 min). Sign-off ended with SIGNOFF PASS at ``tdu``
with 29 checks passed, writing runs/signoff.csv with ``--record``, and every
own check passed and failed on its bad input::

    PASS  antenna      1 of 1 items passed, 114 s
    PASS  slack        36 of 36 items passed, 244 s
    PASS  drc          3 of 3 items passed, 3539 s
    SIGNOFF PASS tdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tdu.toml --release`` then passed on the same build
with 30 checks and the record 17 of 17, in 22 min 30 s (DRC 22 min)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

===================================== ================= =================
Figure                                release-k (1.3)   release-j (1.2)
===================================== ================= =================
Setup, func, slow corner              +0.245 ns         +0.150 ns
Hold, fast corner                     +0.077 ns (func)  +0.079 ns (shift)
ECO loss, estimate to extraction      0.056 ns          0.153 ns
Skew and insertion before the ECO     0.421, 1.846 ns   0.441, 1.923 ns
stage (own check, extracted)
Skew and insertion after it           0.421, 1.846 ns   0.449, 1.930 ns
Clock buffers and inverters           1,169             1,120
Clock gates                           197               195
Total power                           20.55 mW          20.35 mW
Clock network                         6.13 mW           5.98 mW
Registers                             7.14 mW           7.20 mW
Combinational cells                   5.32 mW           5.22 mW
Spare flip-flops and clock gates      0.069 mW          0.066 mW
Cell area (sign-off)                  744,976 um2       731,684 um2
Cells placed (sign-off)               44,579            43,348
Synthesis, without buffers and ties   32,243 cells      31,586 cells
Spare islands                         57, 17,375 um2    55, 16,765 um2
Stage balance                         0.300 ns          0.596 ns
Static drop, worse rail               0.143%            0.143%
Scan chains                           7 x 667 + 664     7 x 668 + 661
Capture flip-flops over 30 um         none, at most     none, at most
                                      15.78 um          15.78 um
Read setup at the capture register    +1.195 ns         +1.344 ns
Reset at the pin, rise and fall       0.822, 1.379 ns   -
DRC, LVS                              pass, pass        pass, pass
Strict antenna probe                  no gate over 200  no gate over 200
===================================== ================= =================

The synchronous reset adds 657 logic cells to synthesis (a gate in front
of each register of the input stage, the settings unit and the banks' read
flags), and the cell area grows by 13,292 um2. Setup gains 0.095 ns, mostly
because this run's ECO stage lost less between estimate and extraction. The
worst setup path runs from ``s4_mean`` to ``s5_mean`` of lane 1 in the
background unit, and the worst hold path from ``s5_row`` of the input stage
to an SRAM address pin. Power rises by 0.20 mW, 0.15 mW of it in the
clock network, which has 49 more buffers. The strict antenna probe
(``make check-antenna-strict``, one thread, 18 min) found no gate over 200
on the final GDS.

Not run on this layout: the rehearsal of a metal-only change, the wire
correlation and the clock trace.
