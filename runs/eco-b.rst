Hold in the ECO stage (eco-b)
=============================

Run eco-b is the ECO stage of commit 1e6491f on release-i's routed
database, on 6 threads, followed by the finishing stage and sign-off's
timing checks alone (``signoff run --only timing``). It decides how the
ECO stage reads its constraints and which hold margin it keeps.

Cause
-----

Release-i ended at +0.029 ns of hold at the fast corner, on the shift input
``scan_in[5]`` into the first flip-flop of chain 5, while its own ECO stage
had read +0.061 ns there and so repaired nothing at its margin of 0.04 ns.
The port budgets take the clock arrival of a reference register, which
sign-off's SDC helper picks from the clock latencies it finds. The ECO
stage read its SDC straight after opening the routed database, before the
extracted wires, so it picked its reference from latencies without wires,
while sign-off and the hand-off SDC pick it on extracted latencies. On the
same routed database, the stage read the worst fast hold at:

================================================  ===========
SDC read                                          Hold, fast
================================================  ===========
Before the extraction (release-i's stage)         +0.061 ns
After the extraction (eco-b)                      +0.027 ns
Sign-off on release-i's final database            +0.029 ns
================================================  ===========

Fix
---

The ECO stage reads the SDC once the extracted wires are in, and repairs
hold with a margin of 0.08 ns instead of 0.04.

=============================================  ============  ============
Figure                                         release-i     eco-b
=============================================  ============  ============
Hold repair, endpoints and buffers             none          6 and 6
Cells new or resized                           31            37
First detailed-routing pass, markers           510           504
Stage's extraction, setup slow                 +0.190 ns     +0.182 ns
Stage's extraction, hold fast                  +0.061 ns     +0.081 ns
Sign-off, setup (func, slow)                   +0.190 ns     +0.182 ns
Sign-off, hold (fast)                          +0.029 ns     +0.081 ns
=============================================  ============  ============

The stage took 19.5 minutes. Sign-off's timing group (parasitics,
electrical, corners, slack, clocks, constrained, exceptions, sdc) passed;
the other checks were not run on this database, which is not a release.
The worst hold path is now between two neighbours on a scan chain in shift
mode (``labeler.s6_drop`` into the scan input of
``record_port.readback_store[0].data[39]``). The
change is in release-j.
