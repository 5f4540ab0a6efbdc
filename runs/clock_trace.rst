Clock tree skew from placement estimates to extracted wires
===========================================================

On release-e (commit 335463b) the clock tree meets its skew on placement
estimates after the tree stage and misses it once routed and extracted.
This record traces every clock sink through both databases to find which
part of each clock path changed. The databases are release-e's ``4_cts``
(the tree stage, placement estimates) and ``5_route`` (detailed routing,
before the ECO stage, with its slow-corner SPEF ``5_route.slow.spef``,
whose ``*C_UNIT`` is 1.12 PF).

Trace
-----

``scripts/clock_trace.tcl`` loads a database at the slow corner through
``scripts/slow_corner.tcl`` and walks the clock network down from the
``clk`` port through every buffer, inverter and clock gate. For each
register CLK pin and SRAM A_CLK pin it writes one line with the late
arrival of the rising edge and its parts. The wire delay of a net is the
arrival at the load pin less the arrival at the driver pin, and the delay
of a cell is the arrival at its output less the arrival at its clock input.
The port is taken as time zero, so the first wire also contains the delay
of the driving cell that the SDC sets on ``clk``. With ``SCALE_ESTIMATES=1``
the platform's wire and layer capacitance is scaled by 1.12 before the
placement estimate, as the flow does at the slow corner. The script also
prints the expanded clock paths of the earliest and the latest sink and of
any pins named in ``TRACE_SINKS``, and for the trunk, spur, repeater and
branch nets their capacitance and, on a routed database, their wire length
per layer.

=================  ==========================================================
Column             Content
=================  ==========================================================
sink, master       Clock pin and the cell's master
arrival            Late rising arrival at the pin (ns)
traced             Sum of the traced cell and wire delays (ns)
cell_delay         Delay of all cells on the path (ns)
wire_delay         Delay of all nets on the path (ns)
depth              Buffers and clock gates on the path
trunk_point        Last of ``clock_root``, ``clock_trunk_*``, ``clock_centre``
spur               ``clock_spur_*`` buffer on the path, if any
branch             ``clock_branch`` buffer on the path
branch_input       Arrival at that branch buffer's input (ns)
gate               Clock gate on the path, if any
chain_buffers      Balancing buffers (``clock_delay``) on the path
chain_delay        Their delay, with the wire into each (ns)
sink_slew          Late rising slew at the pin (ns)
path               Each net and cell with its delay, from the port down
=================  ==========================================================

The three traces were run with ``scripts/clock_trace.tcl`` as of commit
1f64bf3, from the repository root on release-e's build, whose stage
databases lie in ``build/flow``. Later versions of the script estimate with
the fitted clock wire figure on every net and have no ``SCALE_ESTIMATES``. ``TRACE_SINKS`` names the two
sinks whose clock paths are shown below::

    export TRACE_SINKS='background.banks[1].memory.selected$_DFF_PN0_/CLK input_stage.s0_data[19]$_DFF_P_/CLK'
    CHECK_DB=build/flow/4_cts.odb SCALE_ESTIMATES=1 TRACE_OUT=build/trace/4_cts.csv \
        openroad -no_init -threads 4 -exit scripts/clock_trace.tcl
    CHECK_DB=build/flow/4_cts.odb TRACE_OUT=build/trace/4_cts_unscaled.csv \
        openroad -no_init -threads 4 -exit scripts/clock_trace.tcl
    CHECK_DB=build/flow/5_route.odb CHECK_SPEF=build/flow/5_route.slow.spef TRACE_OUT=build/trace/5_route.csv \
        openroad -no_init -threads 4 -exit scripts/clock_trace.tcl

The summary, the table per branch, the correlations and the branches of
the earliest sinks below are printed by::

    python3 scripts/clock_trace_compare.py build/trace/4_cts.csv build/trace/5_route.csv

Each trace takes 10 to 20 s. All three trace the same 5,288 sinks (5,280
registers and 8 SRAMs), and on every sink the traced sum equals the
arrival to within 1 ps.

Results
-------

=================================  ============  ===============  ==========
Figure                             4_cts, x1.00  4_cts, x1.12     5_route
=================================  ============  ===============  ==========
Latest sink                        2.619 ns      2.698 ns         2.365 ns
Earliest sink                      2.350 ns      2.477 ns         1.472 ns
Skew                               0.269 ns      0.220 ns         0.893 ns
Mean arrival                       -             2.573 ns         1.957 ns
Mean wire delay per sink           -             0.538 ns         0.168 ns
Mean cell delay per sink           -             2.034 ns         1.789 ns
=================================  ============  ===============  ==========

The unscaled figures are those of the tree stage's own check. The routed
skew of 0.893 ns differs from the 0.892 ns in the release record by
rounding (2.3652 and 1.4721 ns). Every sink arrives earlier once routed,
by 0.31 to 1.07 ns. The difference between sinks is what makes the skew.
Over all sinks the change correlates with the estimated wire delay on the
path (r = -0.886, slope -1.12), and only weakly with the delay of the
balancing chains (r = +0.290).

The table below gives the mean per branch, ordered by the routed arrival.
The centre side is the part of the tree below ``clock_centre``, and the
spur side is the part below ``clock_spur_0`` beside the root.

=================  ======  =====  =====  =========  =========  =========  ======  ======  ======
Branch             Side    Sinks  Chain  Est. wire  Est. arr.  Routed     Change  Cells   Wires
=================  ======  =====  =====  =========  =========  =========  ======  ======  ======
clock_branch12731  spur      244    1.0      0.843      2.571      1.629  -0.941  -0.305  -0.636
clock_branch12663  centre    185    1.3      0.702      2.525      1.674  -0.851  -0.332  -0.519
clock_branch12734  spur      223    3.3      0.650      2.553      1.755  -0.798  -0.326  -0.472
clock_branch12735  spur      227    3.0      0.671      2.589      1.768  -0.821  -0.344  -0.478
clock_branch12661  centre    288    2.7      0.559      2.535      1.867  -0.668  -0.273  -0.395
clock_branch12662  centre    373    2.8      0.542      2.567      1.944  -0.624  -0.250  -0.373
clock_branch12659  centre    225    2.3      0.540      2.539      1.970  -0.569  -0.211  -0.359
clock_branch12733  spur      170    3.5      0.567      2.571      1.970  -0.601  -0.241  -0.360
clock_branch12658  centre    255    4.7      0.483      2.567      1.985  -0.582  -0.236  -0.346
clock_branch12660  centre    767    2.0      0.492      2.577      2.000  -0.577  -0.238  -0.339
clock_branch12657  centre    765    1.8      0.492      2.579      2.002  -0.577  -0.234  -0.342
clock_branch12732  spur      311    4.7      0.476      2.601      2.010  -0.591  -0.259  -0.332
clock_branch12656  centre    329    3.1      0.458      2.553      2.016  -0.537  -0.209  -0.328
clock_branch12728  spur      269    6.3      0.458      2.597      2.084  -0.513  -0.213  -0.300
clock_branch12729  spur      334    5.8      0.470      2.604      2.098  -0.506  -0.204  -0.302
clock_branch12730  spur      323    4.8      0.549      2.587      2.126  -0.462  -0.164  -0.298
=================  ======  =====  =====  =========  =========  =========  ======  ======  ======

Chain is the mean number of balancing buffers per sink. The delays are in
ns, and the estimates are scaled by 1.12. Both sides shrink by about the
same on average (0.602 ns on the centre side, 0.636 ns on the spur side),
so the split between trunk and spur does not make the skew. The spread is
between branches of the same side.

The long inner nets were measured as follows. The wire capacitance is from
``report_net``, the length and layers from ``report_wire_length``, the
resistance is the sum of the net's ``*RES`` entries in
``5_route.slow.spef``, and the delay is that of the wire to the farthest
load.

======================  ======  ===============================  ======  ======  ======  ======  ======
Net                     Length  Layers (um)                      Est. C  Ext. C  Ext. R  Est. d  Rte. d
======================  ======  ===============================  ======  ======  ======  ======  ======
clock_root_net12734        794  Metal3 789, Metal2 5              0.151   0.071     470   0.121   0.022
clock_trunk_1_net12658     790  Metal3 692, Metal2 98             0.150   0.071     428   0.120   0.021
clock_trunk_2_net12657     798  Metal2 789, Metal3 9              0.152   0.107     427   0.122   0.030
clock_spur_0_net12733     1193  Metal3 858, Metal2 335            0.231   0.157    1005   0.236   0.072
clock_branch_net12723     1766  TopMetal1 776, Metal3 704,        0.338   0.295     854   0.551   0.102
                                Metal2 247, Metal5 37
======================  ======  ===============================  ======  ======  ======  ======  ======

The length is in um, the capacitance in pF, the resistance in ohm and the
wire delays (estimated and routed) in ns.

The tree stage leaves its nets typed as signals, so the placement estimate
gives every tree net the platform's signal wire values, 2.07 ohm/um and
0.173 fF/um (0.194 fF/um scaled), not its clock values of 2.49 ohm/um and
0.145 fF/um. The root net's estimate, 0.151 pF over 781 um between its
pins, is 0.193 fF/um. The routed root net has 0.59 ohm/um and
0.089 fF/um, and the tech LEF gives Metal2 0.103 ohm/sq, which is
0.52 ohm/um at its 0.20 um width. The estimate's resistance per micron is
therefore 2.5 to 4.3 times the extracted one on these long nets, and
its capacitance up to 2.1 times. On short nets the via stacks at the pins
(about 20 ohm a cut) carry most of the resistance, so the ratio is lower
there; the wire fit record gives both parts.

The earliest routed sink, ``background.banks[1].memory.selected``, shows
the effect on one path. Its branch net ``clock_branch_net12723`` carries the
largest estimated wire delay of the tree, and the slew at the end of that
wire also sets the delay of the balancing buffer that it drives. From the
expanded clock path (slew, wire delay on the input pin line, cell delay on
the output line, arrival)::

    4_cts, estimates x1.12
                  0.46    0.24    0.52 ^ clock_repeater12736/A (sg13g2_buf_16)
     1    0.13    0.08    0.28    0.81 ^ clock_repeater12736/X (sg13g2_buf_16)
     5    0.37    0.07    0.19    1.08 ^ clock_branch12731/X (sg13g2_buf_16)
                  1.02    0.54    1.61 ^ clock_delay12845/A (sg13g2_buf_4)
     1    0.00    0.08    0.44    2.05 ^ clock_delay12845/X (sg13g2_buf_4)

    5_route, extracted
                  0.16    0.07    0.35 ^ clock_repeater12736/A (sg13g2_buf_16)
     1    0.09    0.06    0.19    0.54 ^ clock_repeater12736/X (sg13g2_buf_16)
     5    0.33    0.14    0.17    0.72 ^ clock_branch12731/X (sg13g2_buf_16)
                  0.23    0.10    0.82 ^ clock_delay12845/A (sg13g2_buf_4)
     1    0.00    0.04    0.23    1.05 ^ clock_delay12845/X (sg13g2_buf_4)

This sink arrives 1.051 ns earlier once routed (2.523 to 1.472 ns). The
spur net loses 0.165 ns, the repeater 0.096 ns, the branch net 0.439 ns and
the chain buffer behind it 0.213 ns, because its input slew falls from 1.02
to 0.23 ns. The latest routed sink, ``input_stage.s0_data[19]``, hangs from
``clock_branch12728`` beside the spur buffer through eleven balancing
buffers on nets of under 2 ps each. It loses 0.315 ns (2.680 to 2.365 ns),
of which 0.152 ns is on the spur net and 0.104 ns in the first chain
buffer, which that net drives.

Cause
-----

The tree is balanced on placement estimates whose wire resistance on the
long clock nets is 2.5 to 4.3 times the extracted one. On the long nets of
the upper tree (the branch nets of up to 1.8 mm, the spur and the trunk)
the estimated wire
delay is three to six times the routed delay, and the slow slew that the
estimate predicts at their far ends also inflates the cell that each of them
drives. Paths whose estimated delay lay in long wires were given fewer
balancing buffers (r = -0.42 between a sink's estimated wire delay and its
chain length), and they lose up to 1.07 ns once routed. Paths that were
balanced with chains of buffers on short nets keep most of their delay and
lose 0.3 to 0.5 ns. Of the 60 earliest routed sinks, 54 hang below
``clock_branch12731`` (among them ``record_port.readback_*`` and the banks'
``selected`` and ``read_pending`` registers) and 6 below
``clock_branch12663``. They are early because they sit behind the branches
with the largest estimated wire delay, not because they are near the root.
The trunk layer is not the cause. In ``5_route`` the root, trunk and centre
nets carry ``clock_trunk_ndr`` (double width on Metal5 and TopMetal1), yet
they were routed on Metal2 and Metal3, so the rule did not apply to them
(read with ``getNonDefaultRule`` on the routed database). The spur and
branch nets carry no rule. The trunk delay changes alike for every sink on
each side.

Fix in the tree stage
---------------------

None of the following was tried on release-e. The balancing passes in
``flow/cts.tcl`` can estimate clock wires with a resistance near the
routed one (about 0.5 ohm/um) instead of the signal figure's 2.07 ohm/um.
Since the tree's nets are typed as signals in that stage, the figure must
be given to signal nets for the passes, not only through
``set_wire_rc -clock``.
Branch nets can also be kept shorter, with a repeater when a branch's loads
spread over more than about 800 um, so that less of each path depends on
the wire model. Either change needs a full run to show the routed skew. Release 1.1's
tree stage takes the first, with figures fitted from extraction, and
places spur branches at the centre of their loads (tree and release 1.1
records).

Not checked
-----------

The fast corner was not traced. Neither were ``5_1_grt`` (global routes)
and ``6_final`` (after the ECO stage). The extraction's resistance was
compared only with the tech LEF's sheet resistance, not with the kit's own
extraction. No change was made to the flow, so the effect of the fixes
above is unknown. The table of long inner nets is not printed by a
committed script: its capacitance, length and layers are from the trace's
``report_net`` and ``report_wire_length`` lines, its delays from the
expanded paths, and its resistance is the sum of each net's ``*RES``
entries in the SPEF. The rules on the trunk nets were read with
``getNonDefaultRule`` in a session of its own.
