Rehearsal of a metal-only change on release-j (rehearsal-b)
===========================================================

Run rehearsal-b is the metal-only change stage with the same change as
rehearsal-a (``eco/rehearsal.tcl``) on release-j's final database, the base
of release 1.2. It is recorded and not released. The change picked the
register group with the least setup slack at the base,
``background.lanes[0]`` (+0.150 ns at ``s4_deviation[12]`` on the flow's
extraction), and in it the register whose output has the most slack,
``s5_deviation[15]`` (+7.272 ns), whose output net is the one that also
carries bank 0's write data bit 31. That register drives the spare
inverter of island 13, 72.9 um away, and through it the spare xor of
island 0, 224.3 um from island 13, which takes its own island's spare
flip-flop's output as the other input and drives the flip-flop's data
input. The flip-flop's clock gate is enabled from the island's tie. Unlike
rehearsal-a, the first island pair that the change picked was reachable,
so no island was left out.

The stage ran in 4 min 42 s on 4 threads, beside release-j's sign-off run.
The scratch route held the other 42,448 nets as 693,425 special boxes and
routed the 9 changed nets from 55 markers to none in 12 passes. No changed
net was over the antenna ratio, none was open, the trunk nets kept their
wires (98.4 to 99.8% on Metal4 to TopMetal1, as the base), and the DEF of
the change differs from the base's in the 9 nets alone.

=========================================== ============ ============
Path (flow's extraction)                    Setup, slow  Hold, fast
=========================================== ============ ============
``s5_deviation[15]`` output, now also to    +7.172 ns    +0.267 ns
``spare_13_inv2_0`` (before +7.272,
+0.231 ns)
Through ``spare_13_inv2_0`` and             +7.783 ns    +0.226 ns
``spare_0_xor2`` to ``spare_0_dff/D``
``spare_0_dff`` output, now also to the     +8.427 ns    +0.125 ns
xor (before +8.500, +0.112 ns)
Worst of the design, before and after       +0.150 ns    +0.069 ns
=========================================== ============ ============

No hold repair was needed, so the spare delay cells were not used. The
change reconnected 4 instances and the nets
``background.banks[0].memory.sram.write_data[31]``, ``rehearsal_inverted``,
``rehearsal_next``, ``spare_0_dff_scan_q``, the scan enable net that left
the clock gate (``net10668``) and four tie nets of islands 13 and 0.

Its own sign-off configuration (``signoff/rehearsal.toml``: the same locked
limits, ``[frozen]`` from release-j's final database keeping
``base_layers``, ``pins``, ``outline`` and ``clock_tree``, and at most 9
rerouted nets) ended in SIGNOFF PASS with 30 checks passed, equivalence
against the unchanged RTL, DRC (41 min, beside release-j's own sign-off)
and LVS included, and wrote its figures to runs/signoff.csv with
``--record``:

===================================== ============ ============
Figure                                release-j    rehearsal-b
===================================== ============ ============
Cells added, removed, resized, moved  -            0, 0, 0, 0
Nets rerouted (goal at most 9)        -            9
Setup, func, slow corner              +0.1500 ns   +0.1498 ns
Hold, fast corner                     +0.079 ns    +0.079 ns
Power                                 20.35 mW     20.37 mW
Router violations                     0            0
===================================== ============ ============

The design's worst setup slack fell by 0.3 ps with the change, to 0.2 ps
under the base's +0.15 ns target: the base has no slack to spare beyond
that target (runs/release-1.2.rst), and the new wires' coupling took the
rest. The changed path itself has +7.8 ns. Power rose by 0.017 mW, the
spare flip-flop now being clocked.

So a change on this base can be signed off as metal only, with the limits
and the equivalence of an unchanged function, at the first island pair
that the change picks.

