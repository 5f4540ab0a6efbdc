Hand-off views of route-s6b
===========================

Run views-s6b wrote the hand-off views from the final database and GDS of
route-s6b (RTL commit f065c25, layout flow commit d8129a1) with the views
flow of commit 250a31d::

    make views FINISHED= FLOW_BUILD=build/flow-b VIEWS_DIR=build/dev-views/views
    make views-check VIEWS_DIR=build/dev-views/views

``FINISHED=`` took the final database as it stands, so the stages before it
were not brought up to date. The views took 3 min 36 s and the read-back
1 min 33 s, both on 8 threads.

The SDC of each mode is now written by ``write_sdc`` in a session that holds
all three corners and their SPEF, after the committed SDC has been sourced.
The mean clock arrival therefore appears as a reference pin,
``clusters.slot_entry[3].range[0]$_DFF_P_/CLK``, on every port delay, and
the driving cells carry no library name. Neither ``tdu_func.sdc`` nor
``tdu_shift.sdc`` contains ``/opt``, ``/work``, ``build/`` or ``source``,
which the views session checks before it ends.

Read-back
---------

``make views-check`` reads the views in a fresh session for each corner and
mode. It reads the LEF abstract over the kit's technology, cell and SRAM
LEFs, the block's Liberty model as a cell, then the netlist with the kit's
Liberty of the corner, the mode's SDC and the corner's SPEF. The 184 signal
pins agree between the LEF, the Liberty model and the netlist, and every
driver is annotated. The slacks beside those of the sign-off run on the same
layout (signoff-s6b):

====== ====== ============= ============= ============= =============
Corner Mode   Setup, views  Setup,        Hold, views   Hold,
              (ns)          signoff-s6b   (ns)          signoff-s6b
====== ====== ============= ============= ============= =============
slow   func   -0.204        -0.204        +0.139        +0.139
slow   shift  +9.437        +9.437        +0.140        +0.140
typ    func   +2.555        +2.557        +0.095        +0.095
typ    shift  +9.547        +9.547        +0.095        +0.095
fast   func   +3.125        +3.124        +0.043        +0.044
fast   shift  +9.609        +9.609        +0.043        +0.044
====== ====== ============= ============= ============= =============

The views reproduce sign-off to within 2 ps. The residue comes from the
parasitics, which the views take from the flow's extraction scaled by 1.12
and 0.88 and sign-off extracts itself.

Failure cases
-------------

A copy of the views without ``tdu_slow.spef`` stops the check in its first
session, and make exits with status 2::

    Error: read_views.tcl, 24 build/dev-views/bad/tdu_slow.spef is missing or empty
    views-check: slow func failed, log in build/dev-views/bad-check/slow_func.log

A copy whose ``tdu_func.sdc`` names a reference register that the netlist
lacks stops at the SDC, where OpenSTA alone would only have warned::

    Error: tdu_func.sdc, 12 pin 'clusters.slot_entry[9].range[0]$_DFF_P_/CLK' not found.

Not checked
-----------

The GDS is checked for its presence only. Its top cell is ``tdu`` and it is
the same file as route-s6b's ``6_final.gds``, but the read-back does not
open it. The Liberty models are checked for their pins, not for their arc
values, and the views were not given to the sign-off command.
