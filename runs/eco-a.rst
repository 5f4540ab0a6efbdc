ECO routing on a full global route (eco-a)
==========================================

Run eco-a is the ECO stage of commit d257c31 (less its 0.3 ns margin, so
with release-g's 0.2 ns) on release-g's routed database, on 6 threads. It
decides how the ECO stage gives its changed nets their guides.

Cause
-----

Release-g's ECO stage repaired 44 cells on placement estimates and then
opened an incremental global route around the legalisation only. A session
that reads a routed database has no global routes of its own to update, and
the repair had run before the window opened, so of the 85 nets whose wires
were destroyed 30 kept their guides from the route stage and 6 got none.
The stage's fallback gave those six a single Metal1/Metal2 box over all of
their pins, up to 694 um wide. The first detailed-routing pass reproduced
exactly (``detailed_route -droute_end_iter 0`` on the database saved before
it) and its 1,074 markers split by the origin of the rerouted net's guides:

============================================  ====  =======  ==============================
Guides of the rerouted net                    Nets  Markers  Main kinds
============================================  ====  =======  ==============================
Metal1/Metal2 box from the fallback              6      416  Metal1 recheck, Metal2 shorts
Route stage's guides, left unchanged            30      273  Metal3 and Metal5 shorts
New guides                                      49      384  Metal5, Metal3, Metal2 shorts
============================================  ====  =======  ==============================

Nothing was left over from the route stage (0 violations), no unchanged
cell moved, only one marker touched a trunk net, and the stage's diodes come
after this pass.

Fix
---

After legalisation and the destruction of the changed nets' wires, every
net is routed globally again with the global-route stage's layer
adjustments. The four trunk nets keep the route stage's guides on Metal4 to
TopMetal1. Nets that keep their wires are not routed again. A net still
without guides whose pins span more than two routing tiles stops the stage.

================================================  ============  ==========
Figure                                            release-g     eco-a
================================================  ============  ==========
Changed nets routed again                         85            85
Nets boxed by the fallback                        6             0
First detailed-routing pass, markers              1,074         810
Antenna round's first pass, markers               495           275
Worst setup, repair estimate (slow)               +0.206 ns     +0.206 ns
Worst setup, stage's extraction (slow)            -0.023 ns     +0.081 ns
Loss from estimate to extraction                  0.229 ns      0.125 ns
Stage time                                        35 min, 8     33 min, 6
                                                  threads       threads
================================================  ============  ==========

eco-a's first pass by layer::

    Viol/Layer      Metal1 Metal2 Metal3   Via3 Metal4 Metal5
    Metal Spacing        0     10      1      0     26      4
    Recheck              1     37     80      0     24     77
    Short                0     67    191      1     56    235

The Metal1 markers of the boxes are gone. The rest are shorts against the
wires of unchanged nets, which the first passes hold fixed, on Metal3 and
Metal5 where the read-data buffers' nets cross the channel mouths; later
passes clear them by ripping up neighbours.

The lost 0.19 ns
----------------

Release-g's worst path at sign-off, bank 6 ``A_DOUT[58]`` through six wire
buffers to ``captured[58]``, had +0.214 ns in the ECO stage's repair estimate
and +0.018 ns extracted. About 0.18 ns of the 0.196 ns is on the four nets
around the two buffers that repair sized from ``buf_4`` to ``buf_8``
(``wire9436``, ``wire9434``), which were routed again. No diode is on the
path.

=========  ==========================  =========  =========================
Net        Capacitance, estimate and   Loss (ns)  Routed, before and after
           extraction (fF)
=========  ==========================  =========  =========================
net9429    68.4, 98.4                  0.049      Metal5 248 um; then Metal3
                                                  98, Metal4 55, Metal5 193
net9428    61.8, 90.0                  0.045      Metal3 300 um; Metal5 300
net9427    66.1, 90.0                  0.055      Metal3 292 um; Metal3 169,
                                                  Metal5 131
net9426    62.4, 70.4                  0.031      Metal3 304 um; Metal5 301
=========  ==========================  =========  =========================

The estimate takes about 0.2 fF/um for these 300 um nets, extraction about
0.28 to 0.30, and their extracted capacitance was the same before they were
routed again. The loss is the estimate's, on crowded channel nets, not the
new routes'. Over the 200 worst endpoints of release-g's ECO stage the
slack lost from estimate to extraction was 0.001 ns at the median, 0.128
ns at the 90th percentile and 0.56 ns at the 95th, the tail on the paths
through the boxed and stale-guide nets. With the fix, the worst path loses
0.125 ns, and the ECO margin is set to 0.3 ns: 0.15 ns kept for a later
metal-only change and that loss.

Left open
---------

- In both runs the trunk's centre net (``clock_centre_net12424``) came out
  of the stage with three branch pins cut off, and the open-net repair
  routed it again. It is whole after the route stage. A rerun of eco-a
  that saved the database after every pass found the cause in the stage's
  first detailed-routing call. Read in a new session, the router takes the
  trunk's existing wires at the layer's default width of 0.20 um rather
  than at the rule's 0.40 um, and so sees a spacing marker of the net
  against itself at a jog on Metal5 (1547.8, 841.8). Passes 0 to 2 leave
  nets with wires alone; pass 3 reroutes the net around the marker,
  partly on Metal3 outside its guides, and drops the Metal4 and Metal5
  links to ``clock_branch12424``, ``12426`` and ``12427``. The router
  logs nothing about it, which matches release-f's three min-area shapes.
  Destroying the four trunk nets' wires before that call, guides kept,
  routed the centre net whole with 812 markers in the first pass (7.7 min
  against 5.5). The whole stage was not run with that change, and every
  later routing call reads the trunk at 0.20 um again, so the repair of
  open nets stays as it is. Other nets beside the trunk are also checked
  against a 0.20 um trunk in these calls; sign-off's DRC is the check on
  them.
- The loss figures are at the slow corner only.
