Wire resistance and capacitance fitted from extraction
======================================================

The placement and global-route estimates of parasitics take their wire
figures from ``flow/wire_rc.tcl``. That file is fitted to the routed wiring
and the OpenRCX extraction of release-e (commit 335463b): the database
``5_route.odb`` after detailed routing and before the ECO stage, and its
slow-corner SPEF ``5_route.slow.spef``, whose ``*C_UNIT`` is 1.12 PF. All
capacitance figures below are at the slow corner and contain that 1.12.
Resistance is the same at every corner.

Commands
--------

With ``$R`` standing for release-e's ``build/flow`` folder, the figures
were produced from the repository with::

    make wire-fit WIRE_FIT_DB=$R/5_route.odb WIRE_FIT_SPEF=$R/5_route.slow.spef \
        WIRE_FIT_RUN="release-e 5_route"

which runs, with the net table in ``build/checks/wire_fit/nets.csv``::

    WIRE_FIT_DB=$R/5_route.odb WIRE_FIT_CSV=build/checks/wire_fit/nets.csv \
        openroad -no_init -threads 4 -exit scripts/wire_fit.tcl
    python3 scripts/wire_fit.py build/checks/wire_fit/nets.csv $R/5_route.slow.spef \
        --database $R/5_route.odb --run "release-e 5_route" --output flow/wire_rc.tcl

The decode of the routed wires takes 17 s and the fit 4 s.
``make fault-wire-fit`` fails the fit on an SPEF without nets, as it must::

    FAIL wire_fit: no usable net: 1 nets in build/checks/wire_fit-fault/nets.csv,
    0 in tests/cases/own/wire_fit_empty.spef, none in both with routed length

Nets
----

The database holds 43,794 nets. The power and ground nets are skipped, and
the other 43,792 are routed and found in the SPEF under the same names.
None has a segment wider than its layer's default, a multi-cut via or a
virtual wire, so every one of them is used. The four trunk nets carry the
double-width rule, which widens only Metal5 and TopMetal1, but they are
routed on Metal2 and Metal3 at default width. The 1,530 clock nets are
exactly the nets typed CLOCK. The eight tie-low nets that hold the SRAM
``A_BIST_CLK`` pins would count as clock nets by their loads and are kept
as signal nets.

Metal1 carries no routed length (it appears only under Via1 at the pins)
and TopVia1 has 414 vias, below the limit of 1000, so both take their LEF
values. No wire is on TopMetal2.

Fitted figures
--------------

Resistance is in ohm/um and ohm per via, capacitance in fF/um. The
platform's figures are those of its ``setRC.tcl``, with the capacitance
multiplied by 1.12 as the flow does at the slow corner. The LEF resistance
is the sheet resistance over the default width.

=========== ============ ========== ========== ======= =========== ========= ==========
Layer       Length (um)  R fitted   R platform R LEF   Fitted/LEF  C fitted  C platform
=========== ============ ========== ========== ======= =========== ========= ==========
Metal1      0            0.8438     8.546      0.8438  LEF value   0.0770    0.0000
Metal2      925,239      0.4369     2.535      0.5150  0.85        0.1609    0.1894
Metal3      1,395,541    0.4407     1.543      0.5150  0.86        0.2002    0.2048
Metal4      279,700      0.4383     0.631      0.5150  0.85        0.1843    0.1864
Metal5      476,431      0.4396     0.684      0.5150  0.85        0.2188    0.0960
TopMetal1   70,671       0.0107     none       0.0128  0.83        0.1205    none
=========== ============ ========== ========== ======= =========== ========= ==========

=========== ========== ========== ========== ======= ===========
Cut layer   Vias       R fitted   R platform R LEF   Fitted/LEF
=========== ========== ========== ========== ======= ===========
Via1        139,105    20.06      2.0        20      1.00
Via2        147,781    20.11      2.0        20      1.01
Via3        14,717     20.05      2.0        20      1.00
Via4        8,346      20.15      2.0        20      1.01
TopVia1     414        4.0        0.4        4.0     LEF value
=========== ========== ========== ========== ======= ===========

The fitted resistance reproduces the extraction rules of the platform
(0.44 ohm/um on Metal2 to Metal5, 0.011 ohm/um on TopMetal1, 20 ohm per
via), which are 15% below the LEF sheet resistance of the metals. The
platform's layer resistance is 1.4 to 5.8 times the fitted one, and its via
resistance a tenth of it. The Metal1 fallback of 0.844 ohm/um is the LEF's.
The extraction rules give 0.69 ohm/um, which matters only where an
estimate places wire on Metal1. The fitted Metal5 capacitance is 2.3 times
the platform's. The other layers are within 15% of it.

Net-type figures
----------------

A placement estimate has one resistance and one capacitance per micron of
Steiner length for signal nets and one for inner clock nets, and nothing
per pin. The net-type figures are therefore the slope of a fit over the
nets of each class with a term per pin, which the estimate leaves out.
The mean over length is given beside them.

================= ======= =========== ========= ========= ======== ======== ========= =========
Class             Nets    Length (um) R slope   C slope   R a pin  C a pin  R mean    C mean
                                      (ohm/um)  (fF/um)   (ohm)    (fF)     (ohm/um)  (fF/um)
================= ======= =========== ========= ========= ======== ======== ========= =========
Signal            42,262  2,921,810   0.655     0.1926    41.9     0.012    2.431     0.1952
Clock             1,530   225,772     0.657     0.1716    40.6     0.450    2.104     0.1870
================= ======= =========== ========= ========= ======== ======== ========= =========

The platform's figures are 2.07 ohm/um and 0.1938 fF/um (signal) and
2.49 ohm/um and 0.1622 fF/um (clock) at the slow corner. Without the vias
the wire alone has 0.429 (signal) and 0.436 ohm/um (clock). Vias make 82%
of the extracted resistance of the signal nets and 79% of the clock nets,
mostly in the stacks at the pins, so their share falls with net length:

============== ======== ============= ============== ==============
Clock nets     Nets     R (ohm/um)    C (fF/um)      Vias per 100 um
============== ======== ============= ============== ==============
Under 50 um    636      7.28          0.202          34.1
50 to 200 um   501      3.19          0.195          13.7
200 to 500 um  300      1.88          0.190          7.2
Over 500 um    93       1.01          0.176          2.9
============== ======== ============= ============== ==============

Signal nets follow the same pattern, from 6.91 ohm/um under 50 um to
0.78 ohm/um over 500 um. A mean over length (2.10 ohm/um for clock nets)
would be about twice the extracted resistance of the long branch and spur
nets that set the skew. The slope leaves about 41 ohm a pin out of the
estimate, which delays a net by a few picoseconds at most, and keeps the
long nets, whose wire delay counts, close.

Residuals
---------

Each fit is applied to every net and compared with its extraction. The
error is fitted over extracted less one, the median is that of its
magnitude, and the percentiles are of fitted over extracted.

================================== ======= ========== ======= ====== ======
Fit                                Nets    RMS error  Median  5th    95th
================================== ======= ========== ======= ====== ======
Capacitance per layer              43,792  21.6%      15.7%   0.687  1.341
Resistance per layer and via       43,792  0.6%       0.1%    0.995  1.003
Signal resistance, slope and pin   42,262  60.8%      9.8%    0.777  2.070
Signal capacitance, slope and pin  42,262  24.8%      15.1%   0.717  1.529
Clock resistance, slope and pin    1,530   45.3%      7.0%    0.862  2.007
Clock capacitance, slope and pin   1,530   105.4%     15.5%   0.824  3.115
================================== ======= ========== ======= ====== ======

The resistance model with a term per via matches the extraction almost
exactly. The capacitance model has no term per net or per pin, so short
nets, whose pin access and coupling to neighbouring pins add a fixed part,
come out low. The fit is not weighted, so the long nets, which carry most
of the length, set the figures.

Not checked
-----------

The effect of these figures on the tree and on timing is recorded in the
correlation, tree and release 1.1 records, not here. The fit
rests on one layout and one extraction. The fast corner is taken from the
same figures by its capacitance unit and was not fitted on its own.
