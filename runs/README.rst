Runs
====

Each row is one run of the flow on the full-size design. Timing is setup at
the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup
uncertainty. Before the clock tree the clock is ideal and the parasitics are
estimated from placement. Area is the standard-cell area with the SRAMs
counted apart. A dash means the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-s8
     - 598a51b
     - synthesis, ``SLOTS`` = 8
     - -
     - -
     - -
     - -
     - -
     - 622,644
     - synthesis.rst
   * - synth-s7
     - 598a51b
     - synthesis, ``SLOTS`` = 7
     - -
     - -
     - -
     - -
     - -
     - -
     - synthesis.rst
   * - synth-s6
     - e8713ac
     - synthesis, ``SLOTS`` = 6
     - -
     - -
     - -
     - -
     - -
     - -
     - synthesis.rst
   * - test-s6
     - e8713ac
     - bench, coverage, mutants on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - bench.rst
   * - place-s8-a
     - 598a51b
     - detailed placement, kit slew limit
     - -0.513
     - -14.5
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-s8-b
     - 598a51b
     - detailed placement, 0.75 ns slew limit
     - -0.070
     - -1.029
     - -
     - -
     - -
     - 745,854
     - placement.rst
   * - place-s6
     - e8713ac
     - detailed placement
     - -0.065
     - -0.757
     - -
     - -
     - -
     - 685,727
     - placement.rst
   * - place-s6b
     - f065c25
     - detailed placement, stage 4 cut
     - -0.047
     - -0.608
     - -
     - -
     - -
     - 684,330
     - placement.rst
   * - route-s8
     - 598a51b
     - GDS, 8 slots
     - -0.068
     - -0.124
     - -0.042
     - 0
     - 0
     - -
     - route.rst
   * - route-s6
     - e8713ac
     - GDS
     - -0.140
     - -0.520
     - -0.284
     - 0
     - 0
     - -
     - route.rst
   * - signoff-s6
     - e8713ac
     - whole sign-off run on route-s6
     - -1.702
     - -59.2
     - -0.015
     - 0
     - 0
     - -
     - signoff-s6.rst
   * - signoff-s6-record
     - e8713ac
     - whole sign-off run with --record
     - -1.702
     - -59.2
     - -0.015
     - 0
     - 0
     - 801,789
     - signoff-s6.rst
   * - route-s6b
     - d8129a1
     - GDS, own clock tree, ECO stage (RTL f065c25)
     - -0.204
     - -0.444
     - 0.047
     - 0
     - 0
     - -
     - route-s6b.rst
   * - signoff-s6b-a
     - 60e0a0c
     - sign-off run on the first ECO, stopped before DRC
     - -0.543
     - -
     - -
     - 0
     - -
     - -
     - route-s6b.rst
   * - signoff-s6b-probe
     - 4178aeb
     - sign-off run on the second ECO, decks and bench left out
     - -0.560
     - -
     - 0.059
     - 0
     - -
     - 733,424
     - route-s6b.rst
   * - signoff-s6b-probe2
     - d8129a1
     - slack, electrical, parasitics, clocks, antenna, routing
     - -0.204
     - -0.444
     - 0.044
     - 0
     - -
     - -
     - route-s6b.rst
   * - eco-round2
     - d8129a1
     - second ECO round on route-s6b, flow change not committed
     - -0.193
     - -0.334
     - 0.047
     - 0
     - 0
     - -
     - route-s6b.rst
   * - signoff-s6b
     - d8129a1
     - whole sign-off run with --record
     - -0.204
     - -0.444
     - 0.044
     - 0
     - 0
     - 733,498
     - signoff-s6b.rst
   * - freeze
     - f065c25
     - RTL freeze, outline
     - -
     - -
     - -
     - -
     - -
     - -
     - freeze.rst
   * - views-s6b
     - 218a704
     - hand-off views of route-s6b, read back per corner and mode
     - -0.204
     - -
     - 0.043
     - -
     - -
     - -
     - views.rst
   * - place-n
     - 93ead14
     - placement, new deviation update, corner capacitance
     - -0.037
     - -0.076
     - -
     - -
     - -
     - -
     - closure.rst
   * - flow-n
     - 2f36685
     - global route stopped at round 48, overflow at the east channel mouth
     - -0.012 after the tree
     - -
     - 0.086 fast
     - 54 in a probe
     - -
     - -
     - closure.rst
   * - flow-c2
     - 8f50b31
     - placement with clones and shared ties; global route stopped at round 41
     - -0.043
     - -0.545
     - 0.092 fast after the tree
     - not cleared
     - -
     - -
     - closure.rst
   * - flow-v2
     - 8f50b31, repair on stock estimates
     - global route stopped at round 36
     - -0.059
     - -0.650
     - 0.091 fast after the tree
     - 34 in a probe
     - -
     - -
     - closure.rst
   * - exp-grt-B
     - d738929 settings on flow-v2's tree
     - global route, Metal3 0.30, Metal5 0, then repair on the global routes
     - -0.037
     - -0.129
     - 0.098 fast
     - 0
     - -
     - -
     - closure.rst
   * - release-a
     - 88bc9ed
     - make signoff from a clean clone; detailed route stalled in round 11
     - -0.170 on global routes
     - -1.725
     - 0.056 fast
     - 0
     - 91 in round 10
     - -
     - release-1.0.rst
   * - release-b
     - 714e469
     - make signoff from a clean clone: SIGNOFF FAIL on electrical, 28 pass; own clock skew fails
     - 0.215
     - 0.000
     - 0.042
     - 0
     - 0
     - 733,810
     - release-1.0.rst
   * - release-c
     - c4fec3f
     - ECO stage and after on release-b's routed database; stopped during DRC
     - 0.208
     - 0.000
     - 0.044
     - 0
     - 0
     - -
     - release-1.0.rst
   * - release-d
     - f0f6be6
     - ECO stage and after on release-b's routed database: SIGNOFF PASS, 29 pass, own checks pass
     - 0.171
     - 0.000
     - 0.058
     - 0
     - 0
     - 736,750
     - release-1.0.rst
   * - release-e
     - 335463b
     - release 1.0: make signoff from a clean clone with an empty build, SIGNOFF PASS, 29 pass, own checks pass; then --release, 30 pass
     - 0.171
     - 0.000
     - 0.058
     - 0
     - 0
     - 736,750
     - release-1.0.rst
   * - tree-a
     - c1bd0d0
     - fitted wire figures; detailed route, stopped by the trunk check (centre net 0.0% on Metal4 to TopMetal1); extracted before the ECO stage skew 0.397 ns, insertion 2.006 ns
     - -0.004
     - -0.004
     - -
     - 0
     - 0
     - -
     - tree-1.1.rst
   * - tree-b
     - 1f76a17
     - tree and global route on tree-a's placement, spur branches at their loads' centre: skew 0.309 ns on global routes
     - -
     - -
     - -
     - 0
     - -
     - -
     - tree-1.1.rst
   * - tree-c
     - 1f76a17 and a change
     - as tree-b with rounded chains: skew 0.330 ns on global routes, 430 chain buffers; not kept
     - -
     - -
     - -
     - 0
     - -
     - -
     - tree-1.1.rst
   * - tree-d
     - 1f76a17 and a change
     - as tree-b with the clock resistance x1.48 in balancing: skew 0.344 ns on global routes; not kept
     - -
     - -
     - -
     - 0
     - -
     - -
     - tree-1.1.rst
   * - tree-e
     - 1f76a17 and a change
     - as tree-b balanced on global routes of the tree: skew 0.470 ns on global routes; not kept
     - -
     - -
     - -
     - 0
     - -
     - -
     - tree-1.1.rst
   * - release-f
     - 7c03a35
     - release 1.1 candidate: make signoff from a clean clone; pre-ECO skew 0.402 ns, insertion 1.995 ns; SIGNOFF FAIL, 25 pass, routing, drc, lvs and parasitics failed on clock_centre_net12424 left open by the ECO stage; own checks pass
     - 0.018
     - 0.000
     - 0.027
     - 0
     - 3
     - 711,515
     - release-1.1.rst
   * - release-g
     - f1b8227
     - release 1.1: make signoff from a clean clone with an empty build, the ECO stage routing the open trunk net again, SIGNOFF PASS, 29 pass, own checks pass; then --release
     - 0.018
     - 0.000
     - 0.044
     - 0
     - 0
     - 711,515
     - release-1.1.rst
   * - eco-a
     - d257c31, margin 0.2 ns
     - ECO stage on release-g's routed database with every net globally routed again: first routing pass 810 markers against 1,074, stage's extraction +0.081 against -0.023 ns
     - 0.081
     - 0.000
     - 0.050
     - 0
     - 0
     - -
     - eco-a.rst
   * - metal-a
     - d257c31
     - metal-only stage on release-g, two scan flip-flops swapped: 3 nets rerouted, no cell moved, other nets byte-identical; its sign-off 30 checks pass, record not written
     - 0.018
     - 0.000
     - 0.044
     - 0
     - 0
     - 711,515
     - metal-a.rst
   * - release-h
     - f97245a, then 06b9b3f and e6a2d44 from the ECO stage on
     - release 1.2 candidate with spares and capture placement: ECO stage stopped on the spares' open outputs; rerun from the ECO stage on 6 threads: SIGNOFF FAIL, 28 pass, slack failed on the bank-selected word through 28 buf_2 repeaters
     - -0.023
     - -0.023
     - 0.068
     - 0
     - 0
     - 729,534
     - release-1.2.rst
   * - release-i
     - 06b9b3f, brought forward to 2dc6b24 while routing
     - first signed-off run of release 1.2, since superseded by release-j: make signoff from a clean clone with chained repeaters made buf_4; pre-ECO skew 0.429 ns; SIGNOFF PASS, 29 pass; own checks pass but the capture check (20 of 512 over 30 um); hold and power targets missed
     - 0.190
     - 0.000
     - 0.029
     - 0
     - 0
     - 737,991
     - release-1.2.rst
   * - rehearsal-a
     - eco/rehearsal.tcl and rehearsal_b.tcl on release-i
     - metal-only change timed in func through spares of two islands: first pair stopped on a held wire over a spare pin; second pair 9 nets rerouted, SIGNOFF PASS with 30 checks under [frozen]
     - 0.190
     - 0.000
     - 0.029
     - 0
     - 0
     - 737,991
     - rehearsal-a.rst
   * - eco-b
     - 1e6491f on release-i's routed database
     - ECO stage with its SDC read after extraction and a hold margin of 0.08 ns, then finishing and sign-off's timing checks alone: 6 hold buffers, hold +0.081 ns against release-i's +0.029
     - 0.182
     - 0.000
     - 0.081
     - 0
     - 0
     - -
     - eco-b.rst
   * - release-j-1
     - 1e6491f
     - first start of release-j from a clean clone: stopped in placement (DPL-0033), repair had sized up spare_50_dff, the end of chain 6, into its fixed clock gate
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.2.rst
   * - release-j-2
     - 5d8d381 (no chain ends on a spare)
     - second start, stopped by hand in global route: 4 capture flip-flops over 30 um after placement (up to 59 um), since detailed placement blocks every row that a mouth blockage touches; tree with 42 taps and 187 balancing buffers (release-i 49 and 272)
     - -0.026
     - -0.062
     - 0.090
     - -
     - -
     - -
     - release-1.2.rst
   * - release-j-3
     - 0a0b302 (mouths 25 um from the SRAMs), clean build
     - third start: stopped in placement (DPL-0033), repair had sized up spare_20_dff, which drove a 700 um chain link to another channel's capture register
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.2.rst
   * - release-j-4
     - fe612d3, from global placement
     - fourth start, stopped by hand after global placement: spares put back where they added the least wire left one on a 736 um link
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.2.rst
   * - release-j-5
     - 27ea078, from global placement
     - fifth start, stopped by hand in the clock-tree stage: spares' longest chain link 203.5 um, but detailed placement moved one capture flip-flop to 36 um from its pin
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.2.rst
   * - release-j-6
     - 436af84 from global placement; ECO stage again at e020dce
     - sixth start: capture, taps and hold targets met; first ECO stage stopped (its clock guards counted the spare flip-flops and delayed 8 leaves); with the guards mended, SIGNOFF FAIL with 28 passed on electrical, A_DIN[17] of banks 0 and 1 at 0.602 ns against 0.595
     - 0.150
     - 0.000
     - 0.079
     - 0
     - 0
     - 731,660
     - release-1.2.rst
   * - release-j
     - 4228938, electrical stage and after in a copy of release-j-6's build
     - release 1.2: make signoff resumed at the new electrical stage (one buf_8 made buf_16, 2 nets routed again), SIGNOFF PASS with 29 pass and every own check passing; hold, power and capture targets met, setup +0.150 ns at its target
     - 0.150
     - 0.000
     - 0.079
     - 0
     - 0
     - 731,684
     - release-1.2.rst
   * - rehearsal-b
     - eco/rehearsal.tcl on release-j
     - metal-only change timed in func through spares of islands 13 and 0, 224 um apart: 9 nets rerouted, SIGNOFF PASS with 30 checks under [frozen], no cell added, moved or resized
     - 0.150
     - 0.000
     - 0.079
     - 0
     - 0
     - 731,684
     - rehearsal-b.rst
   * - release-k-1
     - e23252b
     - first start of release-k from a clean clone: stopped by hand in global placement, 3 minutes in, to take the SDC's half-period bound on rst_n (4178af9), an input of every stage
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.3.rst
   * - release-k-2
     - 4178af9 (flow inputs); checks, tests and documents brought to ac10d6b during detailed routing
     - second start: every stage; routing 2 h 02 min; pre-ECO skew 0.421 ns, insertion 1.846 ns; ECO +0.244 ns extracted, hold +0.076 ns; sign-off stopped by hand after antenna failed on net10207 (ratio 273.17 on Metal3 at wire10214/A), left by the ECO stage; the other 25 checks that reported passed
     - 0.244
     - 0.000
     - 0.076
     - 0
     - 0
     - -
     - release-1.3.rst
   * - release-k
     - 2b36eb2, electrical stage and after in release-k-2's build
     - release 1.3, synchronized reset of the input stage, settings and bank read flags: make signoff resumed at the electrical stage (one diode at wire10214/A, one net routed again), SIGNOFF PASS with 29 pass and every own check passing, --release 30 with the record 17 of 17; setup +0.245 ns, hold +0.077 ns, power 20.55 mW
     - 0.245
     - 0.000
     - 0.077
     - 0
     - 0
     - 744,976
     - release-1.3.rst

Probes beside the runs
----------------------

``make check-antenna-strict`` (scripts/README.rst) read the final GDS of
release-d in 14 min 51 s and that of release-e in 13 min 39 s, on 4 threads,
with the same result: PASS, worst ratio 206.8 against the probe's limit of
220, on three SRAM data-pin gates (release-1.0.rst). On the GDS of
release-f and release-g, with the SRAM pin diodes, it found no gate over
200 (release-1.1.rst). On the GDS of release-i, on one thread in 14 min
44 s, it passed with two gate shapes over 200, both at 219.3 against the
probe's limit of 220, at (2437.2, 1445.3) and (2437.2, 1447.1) um, inside
the outline of an SRAM of the east strip, so gates of its input circuitry.
On the GDS of release-j-6 and of release-j, on one thread in about 17 min
each, it found no gate over 200.

``scripts/clock_trace.tcl`` traced every clock sink of release-e through the
tree stage's database on placement estimates and through the routed
database on its slow-corner SPEF, and ``scripts/clock_trace_compare.py``
joined the two: the routed skew of 0.893 ns comes from the estimate's clock
wire resistance (clock_trace.rst).

``scripts/wire_fit.tcl`` and ``scripts/wire_fit.py`` fitted the wire
figures of release 1.1 to release-e's routed database and its slow-corner
SPEF (wire_fit.rst), and ``scripts/wire_correlation.tcl`` compared the
platform's and the fitted estimates with the same extraction and set the
repair margins (wire_correlation.rst).
