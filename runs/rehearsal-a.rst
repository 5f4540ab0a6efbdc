Rehearsal of a metal-only change (rehearsal-a)
==============================================

Run rehearsal-a is the metal-only change stage on release-i's final
database, the base of release 1.2, with a change timed in func
(``eco/rehearsal.tcl``). It is recorded and not released. The change picks
the register group with the least setup slack at the base,
``background.lanes[0]`` (+0.190 ns at ``s4_deviation[12]`` on the flow's
extraction), and in it the register whose output has the most slack,
``s5_mean[1]`` (+6.900 ns). That register drives the spare inverter of the
nearest island, 90 um away, and through it the spare xor of an island about
200 um further, which takes its own island's spare flip-flop's output as
the other input and drives the flip-flop's data input. The flip-flop's
clock gate is enabled from the island's tie. The flip-flop reaches only the
xor and its scan chain, so the block's function at its ports is unchanged.

First pair, islands 15 and 44
-----------------------------

The stage stopped in its scratch route. With every other net held, one
Metal2 spacing marker between the new net ``rehearsal_next`` and the held
wire of ``background.lanes[0].s4_margin[6]`` stayed for 40 passes, at
(1350.3, 674.8) um, beside the data pin of ``spare_44_dff``::

    violation type: Metal Spacing
        srcs: net:background.lanes\[0\].s4_margin\[6\] net:rehearsal_next
        bbox = (1350.3400, 674.8400) - (1350.5200, 674.8750) on Layer Metal2

That is a weakness of the base: the design's routing may run over a spare's
pins, and a metal-only change can then reach the spare only by moving that
wire, which the stage does not allow. The islands are not kept clear of
other nets' wiring, and no base was built that keeps them clear.

Second pair, islands 15 and 5
-----------------------------

``eco/rehearsal_b.tcl`` runs the same change with island 44 left out, which
takes island 5, 229 um from island 15.
The stage ran in about 3 minutes on 4 threads. The scratch route held the
other 42,866 nets as 700,387 special boxes and routed the 9 changed nets
from 15 markers to none in three passes. No changed net was over the
antenna ratio, none was open, and the trunk nets kept their wires (98.9 to
99.8% on Metal4 to TopMetal1, as the base). The DEF of the change differs
from the base's in the 9 nets alone.

=========================================== ============ ============
Path (flow's extraction)                    Setup, slow  Hold, fast
=========================================== ============ ============
``s5_mean[1]`` through ``spare_15_inv2_0``  +7.795 ns    +0.329 ns
and ``spare_5_xor2`` to ``spare_5_dff/D``
``spare_5_dff`` output, now also to the     +8.381 ns    +0.236 ns
xor (before the change +8.698, +0.105 ns)
Worst of the design, before and after       +0.190 ns    +0.061 ns
=========================================== ============ ============

No hold repair was needed, so the spare delay cells were not used. The
change reconnected 4 instances and the nets
``background.lanes[0].s5_mean[1]``, ``rehearsal_inverted``,
``rehearsal_next``, ``spare_5_dff_scan_q``, the scan enable net that left
the clock gate, and four tie nets of islands 15 and 5.

Its own sign-off configuration (``signoff/rehearsal.toml``: the same locked
limits, ``[frozen]`` from release-i's final database keeping
``base_layers``, ``pins``, ``outline`` and ``clock_tree``, and at most 9
rerouted nets) ended in SIGNOFF PASS with 30 checks passed, equivalence
against the unchanged RTL, DRC (34 min) and LVS included, and wrote its
figures to runs/signoff.csv with ``--record``:

===================================== ============ ============
Figure                                release-i    rehearsal-a
===================================== ============ ============
Cells added, removed, resized, moved  -            0, 0, 0, 0
Nets rerouted (goal at most 9)        -            9
Setup, func, slow corner              +0.190 ns    +0.190 ns
Hold, fast corner                     +0.029 ns    +0.029 ns
Power                                 20.73 mW     20.74 mW
Router violations                     0            0
===================================== ============ ============

So a change on this base can be signed off as metal only, with the limit
found at the first pair: a spare whose pin lies under another net's wire
cannot be reached without moving that wire.
