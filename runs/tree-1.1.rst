Clock tree on fitted wire figures
=================================

Release 1.1 balances the clock tree on wire figures fitted from release-e's
extraction (record "Wire resistance and capacitance fitted from
extraction") and holds the trunk on Metal4 to TopMetal1. The runs below
decided the tree stage of that release. All start from the same placement,
that of tree-a (commit c1bd0d0), since the fitted figures change placement
repair and nothing after it changes the placement database. Each was
judged on the skew and insertion delay over every register and SRAM clock
pin at the slow corner, on the global routes of the global-route stage
with the fitted layer and via figures (``scripts/clock_tree.tcl`` with
``CHECK_PARASITICS=global_routing``), and tree-a also on its detailed
routes, extracted.

Runs
----

======  ==========================================  =======  =========  =========  ==========
Run     Tree stage                                  Chain    Skew,      Skew,      Insertion,
                                                    buffers  estimates  global     global
                                                                        routes     routes
======  ==========================================  =======  =========  =========  ==========
tree-a  fitted clock figure on every tree net,          291  0.261 ns   0.435 ns   2.252 ns
        branches half way to their loads
tree-b  as tree-a, spur branches at the centre of       286  0.270 ns   0.309 ns   2.125 ns
        their loads
tree-c  as tree-b, chains of the whole number of        430  0.155 ns   0.330 ns   2.290 ns
        stages nearest the shortfall, target half
        a stage below the latest sink
tree-d  as tree-b, clock resistance x1.48 in the        299  -          0.344 ns   2.163 ns
        balancing passes
tree-e  as tree-b, balancing passes on global           313  -          0.470 ns   2.284 ns
        routes of the tree's nets alone
======  ==========================================  =======  =========  =========  ==========

The estimates column is the skew of the tree stage's database on
placement estimates with the fitted clock figure on every net, as the
balancing passes see it (``scripts/clock_trace.tcl``).

tree-a ran on to detailed routing. Extracted before the ECO stage, its
tree spread 0.397 ns with an insertion delay of 2.006 ns, against
0.893 ns and 2.365 ns for release-e at the same point. The global-route
estimate was therefore 0.04 ns pessimistic on skew and 0.25 ns on
insertion delay. Repair on the global routes ended at +0.055 ns with the
old margin of 0.25 ns. The route stage then stopped, as it must, on the
trunk check::

    trunk layers: clock_centre_net12424, 1275.9 um, 0.0% on Metal4 to TopMetal1: Metal2 463.0 um at 0.20 um, Metal3 812.9 um at 0.20 um
    Error: route.tcl, 32 1 of 4 trunk nets have less than 90% of their length on Metal4 to TopMetal1

The three other trunk nets had 98.5 to 99.8% of their length on Metal4
and Metal5 at the rule's 0.40 um width. The centre net had been globally
routed on Metal4 and Metal5, but repair on the global routes moved two
branch buffers that it drives by 10 um, and the net was routed again in
that session with the full clock layer range. Every cell on a trunk net is
now fixed after the tree stage; on tree-b's placement the four trunk nets
kept their Metal4 and Metal5 guides through repair.

Findings
--------

On tree-a the largest change from estimates to global routes was one spur
branch, ``clock_branch12503``, placed half way between its repeater and
its loads, which drove four clock gates up to 790 um north over the west
strip. Its net went from 0.132 ns of wire delay on estimates to 0.290 ns
on global routes, and the chain buffer that it drives lost another
0.09 ns to slew, so its 144 sinks arrived up to 0.38 ns later. Spur
branches have repeaters from the spur to their input, so tree-b places
them at the centre of their loads, and the spread on global routes fell
to 0.309 ns.

On tree-b the spur side still arrives 0.145 ns later on global routes
than on estimates, against 0.070 ns for the centre side. The correlation
record explains the sign: the fitted placement figures underestimate the
wire delay of long clock nets by a median factor of 0.68, and the spur
side holds the long nets. Scaling the clock resistance by 1/0.68 in the
balancing passes (tree-d) and balancing on the global routes of the tree
itself (tree-e) both spread wider on the global routes, and tree-c's finer
chains balanced the estimates to 0.155 ns but added 144 buffers and spread
0.330 ns on the global routes. Release 1.1 builds tree-b.

Chains
------

``scripts/chain_summary.py`` groups tree-b's chains by where they hang::

    hangs from             delays                 chains buffers
    tap net                leaf buffer                50     104
    branch net             tap buffer                 24      55
    tap net                clock gate                 32      42
    gate_tree net          register clock pins        42      42
    tap net                delay buffer               16      16
    branch net             clock gate                  9      13
    leaf net               register clock pins         6       6
    spur net               repeater buffer             2       2
    gate_tree net          gate_tree buffer            2       2
    branch net             delay buffer                2       2
    trunk net              spur buffer                 1       1
    centre net             branch buffer               1       1
    all                                              187     286

Not checked
-----------

Only tree-a was routed in detail. The skew of tree-b to tree-e after
detailed routing is inferred from the global routes, and the release run
gives tree-b's. The fast corner was not compared.
