Metal-only change stage on release 1.1 (metal-a)
================================================

Run metal-a is ``make metal-eco CHANGE=eco/dev_scan_swap.tcl`` on a copy
of release-g's final build, on 4 threads, with the stage as first written,
before it lifted dont_touch from the nets whose pins it moves. Release 1.1 has no spare cells,
so the change reconnects existing pins only: ``captured[13]`` and
``captured[15]`` of bank 0 change places in their scan chain (three scan
inputs, three nets). It decides that the stage can route a change without
moving any other wire.

The changed nets were routed in a scratch session read from a DEF of the
changed database, with the other 42,318 nets held as 677,178 special boxes.
The scratch router ended with no violation, and no net was over the antenna
ratio or open. The stage took 2 min 32 s, and a second run wrote a
byte-identical DEF.

================================================  ============================
Figure                                            metal-a
================================================  ============================
Cells added, removed, resized, moved              0, 0, 0, 0 (``[frozen]``)
Nets rerouted                                     3, at the goal of 3
Other nets in the DEF                             byte-identical, 42,320 nets
Trunk nets on Metal4 to TopMetal1                 98.5 to 99.8%, unchanged
Router violations (sign-off)                      0
Setup, slow corner (sign-off)                     +0.018 ns, as release-g
Hold, fast corner (sign-off)                      +0.044 ns, as release-g
Equivalence with scan_en held at 0                pass
================================================  ============================

Its own sign-off configuration (the same limits, ``[frozen]`` from
release-g's final database keeping ``base_layers``, ``pins``, ``outline``
and ``clock_tree``, and a goal of at most three rerouted nets) passed 30
checks. Only ``record`` failed, since ``runs/signoff.csv`` holds no row for
that configuration and the run was not recorded.

A throwaway change that moved one scan input onto a flip-flop 3.3 mm away
routed in 9.5 min in the scratch session, ended clean and broke no antenna
rule, but the worst setup of the design went from -0.023 to -0.028 ns on
the flow's extraction through coupling onto neighbouring wires, although
every path through the changed net kept over 2.5 ns. The stage therefore
also stops when the design's worst setup or hold is below zero and worse
than the base's.

Not exercised: the antenna repair by layer jumpers or by a spare
``sg13g2_antennanp``, ``nearest_spare`` and the open-net repair in the
scratch session. The scratch global router does not count the held wires,
so a long changed net can be given guides through full tiles.
