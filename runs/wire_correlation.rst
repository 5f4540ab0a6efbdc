Wire estimates against extraction
=================================

This record compares the parasitics that the flow estimates with those
extracted from the routed layout of release-e (commit 335463b). The nets
are those of ``5_route.odb`` (detailed routing, before the ECO stage) with
the slow-corner SPEF ``5_route.slow.spef``, whose ``*C_UNIT`` is 1.12 PF.
The placement estimate is made on the same database, once with the
platform's figures from its ``setRC.tcl`` (capacitance times 1.12, as the
flow scales it at the slow corner) and once with the fitted figures of
``flow/wire_rc.tcl``, which already contain the 1.12. The global-route
estimate is taken on ``5_2_repair.odb``, the database that the repair stage
writes, and compared endpoint by endpoint with the routed database. The
fitted figures come from the same ``5_route`` extraction (see the record
"Wire resistance and capacitance fitted from extraction"), so their
columns show how well the fitted model holds on the layout it was fitted
to, not on a new one.

Method
------

``scripts/wire_correlation.tcl`` times one corner: the slow Liberty of the
standard cells and of the SRAM, ``constraints/tdu_func.sdc`` read with
``::clock_tree_built`` and ``::flow_scan_en_free`` set, and propagated
clocks. Given a database and its SPEF it selects two classes of nets.

* Clock nets are followed from the ``clk`` port through every cell whose
  output carries the clock, down to the register and SRAM clock pins. They
  are found by connectivity, not by the net's type.
* Data nets are the nets on the data part of the worst 1,000 setup paths
  (one path per endpoint) on the extracted parasitics, less any clock net.
  Recovery paths are left out, although some of them have less slack than
  the 1,000th setup path.

For every selected net the script records the wire capacitance that
``report_net`` prints and the wire delay to the worst load, which is the
largest late rising delay of the timing arcs from the driver to its loads.
Both are taken with the extracted parasitics, with the platform's figures
and with the fitted ones. A fourth placement estimate sets the signal and
clock figures to the same capacitance, which turns each net's estimated
capacitance into its Steiner length. The capacitance per micron of each
estimate then shows whether a net was given the signal or the clock
figure. Without a SPEF the script estimates parasitics from the global
routes of the database, with the platform's figures as the repair stage
used them and then with the fitted ones, and writes the slack of every
endpoint.

``scripts/wire_correlation.py`` reads the tables that the script writes
and prints the figures below. The ratio is estimated over extracted, and
the 5th and 95th percentiles are interpolated between ranks.

Commands
--------

With ``$R`` standing for release-e's ``build/flow`` folder, the figures
were produced from the repository with::

    make wire-correlation CORRELATION_DB=$R/5_route.odb \
        CORRELATION_SPEF=$R/5_route.slow.spef CORRELATION_REPAIR_DB=$R/5_2_repair.odb

which runs, with its output in ``build/checks/wire_correlation``::

    CHECK_DB=$R/5_2_repair.odb WIRE_RC=flow/wire_rc.tcl CORRELATION_OUT=build/checks/wire_correlation \
        openroad -no_init -threads 4 -exit scripts/wire_correlation.tcl
    CHECK_DB=$R/5_route.odb CHECK_SPEF=$R/5_route.slow.spef WIRE_RC=flow/wire_rc.tcl \
        CORRELATION_OUT=build/checks/wire_correlation \
        openroad -no_init -threads 4 -exit scripts/wire_correlation.tcl
    python3 scripts/wire_correlation.py build/checks/wire_correlation

The first session takes 20 s and the second 45 s. When ``WIRE_RC`` names
no file, the fitted estimates are left out and their columns are not
printed. The script fails on a missing database, SPEF or global route, on
a fitted file that does not set every figure or names a layer that the
technology does not have, on a ``report_net`` without exactly one wire
capacitance line, and on a selected net without a timing arc to a load.

Nets
----

The clock network holds 1,530 nets and reaches 5,288 register and SRAM
clock pins. The 1,000 setup paths range from -0.156 to 1.468 ns of slack
and add 3,281 data nets. With each set of parasitics the routed database
has the following worst setup slack.

=================================  ============
Parasitics                         Worst slack
=================================  ============
Extracted                          -0.156 ns
Placement, platform figures        -0.078 ns
Placement, fitted figures          0.008 ns
=================================  ============

The placement estimate gives a net the clock figure only when it is typed
CLOCK and drives no register clock pin. Every net is otherwise given the
signal figure. In ``5_route.odb`` all 1,530 clock nets are typed CLOCK,
since global routing types them, and no data net is. The longest inner
clock net, ``clock_branch_net12723``, has 1,755 um of Steiner length and
an estimated 0.2846 pF with the platform's figures, which is its length
times the clock figure (0.1622 fF/um). The signal figure would have given
0.3402 pF.

============  ======  =====  ===============  ===============
Clock nets    Type    Nets   Platform figure  Fitted figure
============  ======  =====  ===============  ===============
Inner nets    CLOCK   777    clock            clock
Leaf nets     CLOCK   753    signal           signal
============  ======  =====  ===============  ===============

The leaf nets are those that drive a register or SRAM clock pin. In
release-e's ``4_1_tree.odb`` and ``4_cts.odb`` no net is typed CLOCK, so
an estimate on those databases gives every clock net the signal figure.
In a separate session on ``4_cts.odb``, doubling the clock figure left the
estimates of ``clock_root_net12734`` and ``clock_branch_net12723``
unchanged.

Wire capacitance
----------------

=======  ======  ======  =======  ======  ======  =======  ======
Class    Nets    Platform                 Fitted
-------  ------  -----------------------  -----------------------
\        \       5th     Median   95th    5th     Median   95th
=======  ======  ======  =======  ======  ======  =======  ======
Clock    1,530   0.664   0.984    1.698   0.702   0.991    1.769
Data     3,281   0.671   0.955    1.571   0.666   0.948    1.561
=======  ======  ======  =======  ======  ======  =======  ======

The fitted capacitance differs little from the platform's scaled one
(0.1926 against 0.1938 fF/um for signal nets, 0.1716 against
0.1622 fF/um for clock nets), so both estimates have the same spread. The
median net is within 5% of its extraction, and the 5th percentile lies
30 to 34% below it.

Wire delay
----------

=======================  ======  ======  =======  ======  ======  =======  ======
Class                    Nets    Platform                 Fitted
-----------------------  ------  -----------------------  -----------------------
\                        \       5th     Median   95th    5th     Median   95th
=======================  ======  ======  =======  ======  ======  =======  ======
Clock                    1,530   0.233   0.581    1.867   0.356   0.568    0.921
Data                     3,281   0.165   0.650    2.578   0.298   0.511    1.266
Clock, 10 ps and over    104     1.004   1.732    5.188   0.400   0.676    1.759
Data, 10 ps and over     300     0.581   1.507    3.217   0.233   0.555    1.156
=======================  ======  ======  =======  ======  ======  =======  ======

Most selected nets are short and their extracted wire delay is below 1 ps,
so the last two rows keep only the nets with at least 10 ps of extracted
wire delay. On these the platform's figures overestimate the delay by a
median factor of 1.5 (data) and 1.7 (clock), because their resistance
(2.07 and 2.49 ohm/um) is several times that of the routed wire. The
fitted figures (0.655 and 0.657 ohm/um, with the resistance per pin left
out of the placement figure) underestimate the same nets by a median of
0.55 to 0.68 times. They narrow the spread, with the 95th percentile of the
long nets falling from 3.2 to 1.2 (data) and from 5.2 to 1.8 (clock).

Global routes against routed wires
----------------------------------

The worst 1,000 setup endpoints of ``5_2_repair.odb`` on its global-route
estimate are compared with the slack of the same endpoints in
``5_route.odb`` with extracted parasitics. All 1,000 are found in the
routed database, and between the two databases only antenna diodes and
the detailed routes were added. The change is the routed slack less the
global-route slack, in ns.

==========  ========  ========  ======  ======  ======  ========
Figures     Worst slack         Change                  Worse
----------  ------------------  ----------------------  --------
\           Global    Routed    5th     Median  95th    \
==========  ========  ========  ======  ======  ======  ========
Platform    -0.453    -0.156    -0.015  0.675   0.985   78
Fitted      -0.211    -0.156    -0.019  0.322   0.665   146
==========  ========  ========  ======  ======  ======  ========

Worse counts the endpoints that lose slack once routed. The platform row
is what the repair stage saw, and its log gives the same worst slack of
-0.453 ns. The worst endpoint on the global routes,
``clusters.slot_entry[2].column[5]`` (D pin), has 0.237 ns once routed. The routed worst slack of -0.156 ns is
also that of the whole routed database. The fitted row uses the fitted
layer and via figures on the same global routes and takes its own worst
1,000 endpoints. The fitted figures halve the median pessimism of the
global-route estimate but leave 0.3 ns of it. Twice as many endpoints
lose slack once routed, and the 5th percentile of the change stays below
20 ps either way.

Margins and scale
-----------------

The flow's margins are set from these figures. Repair on the global routes
keeps 0.05 ns of setup margin, against 0.25 ns before, because with the
fitted figures the global-route estimate is 0.32 ns pessimistic at the
median and only 5% of the endpoints lose more than 19 ps once routed. The
ECO stage keeps 0.2 ns, against 0.3 ns before, because its changed nets
are timed on placement estimates, and the fitted placement estimate reads
the routed worst path 0.164 ns better than the extraction (+0.008 against
-0.156 ns). The capacitance scale of 1.12 stays in the fitted figures,
since the median fitted capacitance is within 1% (clock) and 5% (data) of
the extraction.

On a new layout
---------------

The same comparison on release-f (commit 7c03a35), placed and routed with
the fitted figures, so that they are compared out of the sample they were
fitted to, with 1,366 clock nets and 3,270 data nets::

    estimated / extracted wire capacitance
    class   estimate    nets      p5  median     p95
    clock   fitted      1366   0.717   0.995   1.800
    data    fitted      3270   0.666   0.951   1.541

    estimated / extracted wire delay, nets of at least 10 ps extracted
    class   estimate    nets      p5  median     p95
    clock   platform     106   1.068   1.961   4.538
    clock   fitted       106   0.424   0.752   1.523
    data    platform     335   0.591   1.568   3.658
    data    fitted       335   0.242   0.580   1.381

    worst 1000 setup endpoints of the global routes against the same endpoints routed
    estimate   found   global   routed      p5  median     p95  worse
    platform    1000   -0.668   -0.213  -0.017   0.795   1.274     67
    fitted      1000   -0.024   -0.213  -0.075   0.402   0.727    140
              worst global endpoint background.banks[6].memory.captured[58]$_DFF_P_/D, routed -0.141 ns

The placement figures hold as they did on release-e. On the global routes
the fitted estimate is still 0.40 ns pessimistic at the median, but 5% of
the endpoints lose more than 75 ps once routed, against 19 ps on release-e,
and the worst endpoint of the global routes, an SRAM read of bank 6, lost
0.117 ns. The margin of 0.05 ns does not cover that; repair on the global
routes ended at -0.024 ns on its estimate, and detailed routing at
-0.213 ns before the ECO stage, which repaired it.

Not checked
-----------

The fast corner was not compared. The wire delay is the rising delay
to the worst load, and falling delays were not compared. The slack
change on the global routes contains the change of the clock arrivals as
well as that of the data wires, and the two were not separated. The
typing of the nets in ``4_1_tree.odb`` and ``4_cts.odb`` and the estimate
on ``4_cts.odb`` were read in a session that is not part of the committed
script.
