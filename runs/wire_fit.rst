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

================= ========== =========== ========== ============ ========== ============
Class             Nets       Length (um) R fitted   R without    R platform C fitted
                                                    vias
================= ========== =========== ========== ============ ========== ============
Signal            42,262     2,921,810   2.431      0.429        2.073      0.1952
Clock             1,530      225,772     2.104      0.436        2.486      0.1870
================= ========== =========== ========== ============ ========== ============

The platform's capacitance at the slow corner is 0.1938 fF/um for signal
and 0.1622 fF/um for clock nets. With the vias counted the fitted
resistance is within 20% of the platform's. The wire alone is 4.8 times
(signal) and 5.7 times (clock) lower. Vias make 82% of the extracted
resistance of the signal nets and 79% of the clock nets. Their share falls
with net length, so one figure per um cannot hold for short and long nets
alike:

============== ======== ============= ============== ==============
Clock nets     Nets     R (ohm/um)    C (fF/um)      Vias per 100 um
============== ======== ============= ============== ==============
Under 50 um    636      7.28          0.202          34.1
50 to 200 um   501      3.19          0.195          13.7
200 to 500 um  300      1.88          0.190          7.2
Over 500 um    93       1.01          0.176          2.9
============== ======== ============= ============== ==============

Signal nets follow the same pattern, from 6.91 ohm/um under 50 um to
0.78 ohm/um over 500 um. The fitted clock figure of 2.10 ohm/um is
therefore about twice the extracted resistance of the long branch and spur
nets that set the skew, while it is too low for nets under 200 um.

Residuals
---------

Each fit is applied to every net and compared with its extraction. The
error is fitted over extracted less one, the median is that of its
magnitude, and the percentiles are of fitted over extracted.

=============================== ======= ========== ============ ======= =======
Fit                             Nets    RMS error  Median       5th     95th
=============================== ======= ========== ============ ======= =======
Capacitance per layer           43,792  21.6%      15.7%        0.687   1.341
Resistance per layer and via    43,792  0.6%       0.1%         0.995   1.003
Signal resistance per um        42,262  85.3%      68.8%        0.126   2.320
Signal capacitance per um       42,262  24.7%      15.1%        0.717   1.521
Clock resistance per um         1,530   65.3%      53.8%        0.129   1.757
Clock capacitance per um        1,530   23.9%      12.8%        0.699   1.531
=============================== ======= ========== ============ ======= =======

The resistance model with a term per via matches the extraction almost
exactly. The capacitance model has no term per net or per pin, so short
nets, whose pin access and coupling to neighbouring pins add a fixed part,
come out low. The fit is not weighted, so the long nets, which carry most
of the length, set the figures.

Not checked
-----------

The flow has not been run with these figures, so their effect on the
tree's skew and on timing after placement is not measured here. The fit
rests on one layout and one extraction. The fast corner is taken from the
same figures by its capacitance unit and was not fitted on its own.
