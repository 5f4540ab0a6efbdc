Cannonball-TDU design review
============================

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every finding below was checked
against the plan and the kit, and the plan carries the fix. A second reading
of the plan later found cases S1 to S4, and the plan of release 1.1, which
balances the clock tree on wire figures fitted from extraction, was read the
same way (cases T1 to T5), as was the plan of release 1.2, the base for a
metal-only change (cases U1 to U7). The last column names the bench run or flow run
that shows the case handled.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Test or run
   * - R1
     - serious
     - One active set of settings served stages 1, 4 and 5. With a write
       just before a zero-gap frame start, the last beats of slice pair N
       took N+1's band and threshold, or N+1's first beat took N's ambient
       (ambient0 from 0 to 100, taps 150 and 50: expected s = 100 and
       r = 512, the hardware gave s = 200 and r = 256).
     - Each stage keeps its own active copy, loaded as the frame start
       passes it. Stage 1 reads the staged value while the input register
       holds the frame start.
     - bench run ``settings``
   * - R2
     - serious
     - Slots closed at a slice-pair end stayed busy into the next pair. Six
       full-height targets with 8 slots close together, the divider frees
       one every 45 cycles, and new clusters in line 0 are dropped.
     - A four-entry closed-cluster queue in front of the divider frees a
       slot as it closes. Its capacity is in the specification.
     - bench run ``persistent``
   * - R3
     - serious
     - A short line left stale labels in the row buffer (line 21 ends after
       20 beats, a later detection at column 100 reads an old label), and
       the buffer held random labels after reset.
     - The buffer is valid only up to the previous line's length, zero at a
       frame start and after reset.
     - bench run ``short_lines``
   * - R4
     - serious
     - A marker error during learning dropped writes, left pairs unwritten
       and still cleared ``learn``, so later reads returned unknown data.
     - A learning slice pair reads nothing, and learning ends only after an
       error-free learning slice pair.
     - bench run ``learn_errors``; gate simulation from random memory
   * - R5
     - serious
     - Summary records had nowhere to wait while ``det_ready`` was low
       across three slice pairs.
     - A two-entry summary queue; a third summary is dropped and counted.
     - bench run ``stalls``
   * - R6
     - serious
     - Five restoring steps in one stage (8.5 ns against 8.25 ns) and an
       8.1 ns update chain at stage 5, while range kept 2 ns, broke the
       1.5 ns stage balance.
     - Divider over stages 2 to 4 (4, 3 and 3 bits), range at stage 5. The
       background's stage 4 only registers the bank-selected word, since the
       read word crosses the die, so the whole update chain is at stage 5
       again. There the deviation is updated for both signs of the
       difference and the sign selects the result, which takes the compare
       out of the chain.
     - sign-off's setup and the stage-balance check on release-e, the
       layout of release 1.0: setup +0.171 ns at the slow corner, spread
       0.938 ns
   * - R7
     - serious
     - An SRAM clock on a gated leaf saw no access edge, and on a free leaf
       it ran 0.7 ns ahead of its gated capture register.
     - A clock gate per bank for ``A_CLK``, enabled on access edges, beside
       the capture register's gate at the same tree depth.
     - clock tree report over every register and SRAM clock pin; SRAM read
       path slack
   * - R8
     - minor
     - An early SRAM clock of up to 0.3 ns took most of the 0.6 ns skew
       limit.
     - No early SRAM clock. The read path keeps about 1.0 ns without it.
     - as R7
   * - R9
     - minor
     - SRAM hold is larger at the slow corner than at the fast one and was
       repaired at the fast corner alone (0.92 ns against 0.99 ns).
     - Hold is repaired at both corners.
     - sign-off hold at the slow and fast corners
   * - R10
     - minor
     - ``rst_n`` low during a shift cleared the synchronizer and broke its
       chain.
     - ``rst_n`` is ignored while ``scan_en`` is 1, and no chain ends on the
       synchronizer's first stage.
     - scan shift simulation with ``rst_n`` low and high
   * - R11
     - minor
     - The SRAM power figure was too low.
     - Corrected to 19.4 mW (94 pJ an access, a read and a write a cycle).
     - power run
   * - R12
     - minor
     - The cell ceiling of 64,000 passes a netlist 1.5 times larger.
     - Not changed. The setting is a ceiling at twice the planned size,
       because synthesis settings alone move the count by half. ``SLOTS``
       holds the planned size, and the count is recorded.
     - first synthesis count in the table of runs
   * - R13
     - minor
     - Insertion delay and skew have no entry among the sign-off limits.
     - Not changed. The sign-off command's clock figures count registers
       only, so the project's own script measures both over every register
       and SRAM clock pin at the slow corner.
     - own clock script, seen to fail on a bad input
   * - R14
     - minor
     - Moving ``SLOTS`` to reach a cell count adds or removes function.
     - Not changed. ``SLOTS`` is the sizing parameter, accepted from 4 to
       12, and every slot is capacity that the detector uses.
     - first synthesis count and the chosen ``SLOTS``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Test or run
   * - S1
     - serious
     - A write captured on the beat after a frame start was staged before
       the frame start reached stage 5. The band copy loaded the new value,
       so the running slice pair used the next pair's band, and its ambient
       and band came from different writes.
     - The stage copies load from each other in pipeline order, so a write
       reaches a stage only behind the frame starts ahead of it.
     - bench run ``settings``
   * - S2
     - serious
     - ``learn`` cleared at the last write of a learning slice pair, after
       the next pair's first read request. With no packets between the
       pairs, the next pair compared against data never read and wrote it
       back as background.
     - Completion is decided when the last ordered beat is at stage 1, and
       the learning decision is taken once per slice pair at its frame start
       and travels with the beats.
     - bench run ``settings``, with zero, one and two packets after learning
   * - S3
     - serious
     - A relearn request during a learning slice pair was lost when that
       pair completed, so the next pair compared new ambient against means
       learned with the old one.
     - The request and the active learning state are separate. A frame start
       consumes the request, and completion clears only the active state.
     - bench run ``settings``
   * - S4
     - minor
     - A dropped cluster (label 15) that later touched an open slot had no
       defined outcome in labels, slot use or centroid.
     - Joining label 15 drops the whole cluster: the open slot's sums are
       discarded, its number is aliased to 15 while the row buffer holds
       it, and the cluster is not counted again.
     - bench run ``clusters``

Release 1.1 plan
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Test or run
   * - T1
     - serious
     - The tree stage leaves its nets typed as signals, so the placement
       estimate times every tree net with the signal figure, whatever the
       clock figure says. Release-e's root net was estimated at 0.151 pF
       over about 781 um (0.193 fF/um, the signal figure times 1.12)
       against 0.071 pF extracted, and a fitted clock figure alone would
       have changed nothing.
     - The balancing passes give signal nets the fitted clock figure too,
       and the signal figure is restored before repair. The stage stops if
       the estimated wire capacitance of the longest two-pin trunk net or
       leaf net differs from its length times the fitted clock figure by
       more than 2%.
     - tree stage log of release-f and release-g, trunk and leaf net both at +0.0%;
       ``make fault-clock-estimate`` fails on the platform's figures as
       release 1.0 used them, at +13.0%
   * - T2
     - serious
     - One clock layer range cannot hold the trunk on Metal4 and Metal5
       and still let branches cross the strips. With Metal4 to Metal5 a
       branch into bank 1's channel has no vertical layer over the west
       strip and detours; with Metal2 to TopMetal1 the trunk lands on
       Metal2 and Metal3, where its rule sets nothing.
     - Every clock net keeps Metal2 to TopMetal1. The trunk nets carry
       double width and spacing on Metal4, Metal5 and TopMetal1 and are
       globally routed with the clock range Metal4 to TopMetal1, as the
       only nets typed as clock, which the router takes first. Every cell
       on them is fixed. The route stage stops below 90% of a trunk net's
       length on those layers. The rule of the global-route stage that
       matched no net is removed.
     - release-f and release-g: the four trunk nets have 98.5 to 99.8% of their
       length on Metal4 and Metal5 at 0.40 um; the check failed on
       tree-a's centre net (0.0%) and on release-e's four trunk nets
   * - T3
     - minor
     - Scaling the fitted figures by 0.88 at the fast corner would count
       the slow corner's 1.12 twice, since the slow SPEF carries it.
     - The fast corner takes the fitted figures times 0.88/1.12.
     - release-f record: fast-corner hold +0.100 ns at the end of repair on
       the global routes and +0.050 ns once routed and extracted, against
       +0.093 and -0.054 ns in release-e
   * - T4
     - minor
     - The project's own timing scripts and the leaf sizing (0.145 fF/um
       typed into the tree stage) would report a tree on figures it was
       not balanced on.
     - ``scripts/slow_corner.tcl``, ``scripts/clock_trace.tcl`` and the
       leaf sizing read the fitted table.
     - clock trace of release-f on the fitted figures
       (runs/release-1.1.rst): every sink changes by -0.239 to -0.004 ns
       from the tree stage to the routed tree, against -1.07 to -0.31 ns
       in release-e
   * - T5
     - minor
     - A clean build has no SPEF to fit from, and an unbounded per-layer
       fit gave Metal1 a negative capacitance in the kit's own table.
     - The fitted numbers are committed with their source run and
       generator. The fit is non-negative, falls back to the LEF on a
       layer with too little wire, and checks each resistance against the
       LEF sheet resistance.
     - runs/wire_fit.rst and ``flow/wire_rc.tcl`` from
       ``scripts/wire_fit.py``; ``make fault-wire-fit``

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - U1
     - serious
     - A ``dont_touch`` spare flip-flop stops the tree builder and the scan
       stitcher, since both connect its pins and OpenROAD refuses to
       connect a pin of a ``dont_touch`` instance (ODB-0370).
     - Only the spare gates, diodes and ties are ``dont_touch``. The spare
       flip-flop and its clock gate stay free, the stitcher puts the
       flip-flop on a chain between the two neighbours nearest to it, and
       the tree builder hangs the gate on a leaf with the registers around
       it. A tied data input does not keep repair from sizing a spare: one
       at a chain's end and one on a 700 um chain link were sized up into
       their fixed clock gates (release-j's first and third starts), hence
       the short links. The island report checks that they keep their
       masters and are free of ``dont_touch``.
     - release-j: 55 spare flip-flops on the eight chains, longest link
       203.5 um, 55 spare gates on the tree (``4_cts.log``);
       ``make check-spares``
   * - U2
     - serious
     - One tie cell for all 31 tied inputs of an island breaks the
       Liberty's default fanout limit of 8, and repair cannot split a
       ``dont_touch`` tie.
     - Five ties an island, none with more than eight inputs.
     - release-j: sign-off's electrical check; ``make check-spares``
       counts the inputs on every tie
   * - U3
     - serious
     - Incremental routing on the whole database moves neighbouring nets
       and the clock trunks, whatever their wire type, so a bound on
       ``nets_rerouted`` near the changed nets fails, and a trunk moved off
       Metal4 and Metal5 still passes ``[frozen]``.
     - The metal-only stage routes the changed nets in a scratch session
       read from the base's DEF, with every other net held as special
       wiring, and splices their wires back. The DEF of the change differs
       from the base's only in those nets (``scripts/metal_diff.py``), and
       the trunk-layer check and the open-net repair stay in the stage.
     - metal-a on release-g; rehearsal-a on release-i's and rehearsal-b
       on release-j's final database
   * - U4
     - serious
     - A rehearsal change that is a constant in every mode has no timed
       path and no hold check, so it passes where a real change fails.
     - The rehearsal drives a spare flip-flop from a register of the
       least-slack group through spare gates of two islands about 200 um
       apart, with the flip-flop's clock gate enabled. The path is timed
       in func and equivalence against the unchanged RTL must pass.
     - rehearsal-a and rehearsal-b, its own sign-off configuration with
       ``[frozen]``
   * - U5
     - serious
     - Free-running spare flip-flops, each with a leaf of its own, cost
       0.4 to 0.9 mW against 0.32 mW of clock-power margin.
     - Each spare flip-flop is behind its own spare clock gate, idle in
       func. Both enables of the gate are on ``scan_en``, because OpenSTA
       takes the gated clock as CLK and GATE alone and would leave a gate
       whose enable is tied low unclocked in shift mode as well.
     - release-j: power by group against release-g, spares apart
       (``build/power_groups.txt``)
   * - U6
     - minor
     - One spare gate at the full reach of 200 um costs 0.3 to 0.4 ns at
       the slow corner, more than the planned +0.15 ns.
     - The +0.15 ns target stays as the base's floor, and the island
       report gives every register group's slack, so that a change near
       the worst paths takes nearer spares.
     - release-j island report (``groups.csv``), runs/release-1.2.rst
   * - U7
     - minor
     - With ``buf_4`` alone, a 0.1 to 0.2 ns hold miss from a change takes
       buffers from several islands.
     - One ``dlygate4sd3_1`` an island.
     - rehearsal-a and rehearsal-b: hold of the changed path at the fast
       corner

