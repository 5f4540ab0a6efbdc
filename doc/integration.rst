Cannonball-TDU integration notes
================================

``tdu`` is a flat hard macro in IHP SG13G2 with one clock ``clk`` at
103 MHz, eight 1024x64 SRAMs and two timing modes, ``func`` and ``shift``.
The SoC places it as a block, feeds it from its own TopMetal2 grid and times
it with the Liberty models or with the netlist and SPEF. What the ports do is
given in the Cannonball-TDU interface manual.

Every figure below names the run it comes from. The layout is that of
release 1.3, run release-k at commit 2b36eb2, whose whole sign-off run ended
SIGNOFF PASS. Figures that name release-g come from release 1.1, whose
outline, pins and power grid releases 1.2 and 1.3 keep.

Outline
-------

The outline was frozen with the RTL at commit f065c25. Coordinates are in um
from the lower left corner of the die. Each SRAM strip holds four SRAMs against the north edge of the core,
flush with its west or east edge.

===================== ================================================ =========
Figure                Value                                            Run
===================== ================================================ =========
Die                   2857.44 x 1924.02 um (5,497,772 um2)             release-g
Core                  2806.56 x 1871.10 um from (25.44, 26.46) um      release-g
West SRAM strip       x from 25.44 to 809.92 um, y from 331.72 to      release-g
                      1897.56 um
East SRAM strip       x from 2047.52 to 2832.00 um, y from 331.72 to   release-g
                      1897.56 um
===================== ================================================ =========

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline, so
SoC signals can cross the block only on TopMetal2.

Pins
----

The signal pins sit on Metal3 on the west and east edges and on Metal2 on
the north and south edges. The table is generated from the LEF abstract.

.. include:: integration_pins.rst

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``,
which alternate 37.8 um apart. Inside, they connect down to the Metal1
rails of the rows and to horizontal Metal5 straps, and the Metal5 straps
over each SRAM join its Metal4 supply pins. Nothing is drawn on TopMetal2.

===== ========= ====== ========== ============= ============ ========== ====================
Net   Layer     Straps Width (um) First x (um)  Last x (um)  Pitch (um) y (um)
===== ========= ====== ========== ============= ============ ========== ====================
VDD   TopMetal1 37     2.2        82.14         2803.74      75.6       26.24 to 1898.19
VSS   TopMetal1 37     2.2        44.34         2765.94      75.6       25.83 to 1897.78
===== ========= ====== ========== ============= ============ ========== ====================

The x positions are strap centres, from the LEF abstract of route-s6b. The
power-grid stage has not changed since, so release-g, release-j and
release-k have the same straps.

The drop analyses of release-g, release-j and release-k assumed horizontal
TopMetal2 straps every 100 um from y = 50 um to y = 1850 um, feeding every
TopMetal1 strap that they cross. That gives 19 feed points on each strap and
703 on each net. ``make power-sources`` writes these points from the power
grid. A SoC grid with another pitch or offset, or with fewer crossings on
each net, changes the feed points, and the drop must then be analysed again
with them.

=================================== ========================= ===========
Figure                              Value                     Run
=================================== ========================= ===========
Power, workload at the slow corner  20.55 mW                  release-k
Static drop, worse rail             0.143% (1.54 mV)          release-k
Static drop limit                   3% of 1.08 V (32.4 mV)
=================================== ========================= ===========

The 3% limit is the block's whole budget. The drop in the SoC grid comes on
top of it.

Clock
-----

``clk`` comes from the SoC clock root and must be driven by a buffer of at
least ``sg13g2_buf_8`` strength, which is the driver the SDC assumes. Inside,
an ``sg13g2_buf_16`` at the pin drives the block's own tree down to 5,276
register and 8 SRAM clock pins, and through 57 spare clock gates to the
spare flip-flops. The clock gates open while ``scan_en`` is 1.

================================================ ========= ====== ===========
Figure                                           Value     Limit  Run
================================================ ========= ====== ===========
Insertion delay, slow corner, extracted at +12%  1.846 ns  2.7 ns release-k
Skew, slow corner, extracted at +12%             0.421 ns  0.6 ns release-k
Clock-pin slew, typical corner                   69 ps     150 ps release-k
================================================ ========= ====== ===========

Reset
-----

``rst_n`` is active low, asserted asynchronously and ignored while
``scan_en`` is 1. Edges below are the rising edges of ``clk`` after a change
of ``rst_n``, counted from 1. A change that reaches the pin less than
4.854 ns before edge 1 is late, and can act one edge later than a
change in time.

When ``rst_n`` falls, every register with a reset is cleared at once except
those of the input stage, the settings unit and the bank read flags. Every
``tag_`` output and ``det_valid`` are then 0, and ``det_ready`` has no effect
until the reset ends. The excepted registers go on as in normal operation
and are cleared at edge 3, or at edge 4 after a late fall. A memory read or
write due at edges 1 to 3 is therefore made as in normal operation, and a
write lands whole. One due at edge 4 is made whole or not at all, and none
is made after that until the reset ends. The data registers of the pipeline
and ``det_data`` are not reset, and ``det_data`` is undefined while
``det_valid`` is 0. The memories keep their contents.

The reset is released at edge 2 after ``rst_n`` rises, or at edge 3 after a
late rise. The first beat accepted is the one captured at the edge after the
release, so a frame start or a settings write sent at edge 3 can be lost,
and every beat from edge 4 on is accepted. ``rst_n`` must be at 0 across at
least four rising edges of ``clk`` (38.8 ns at 103 MHz), which covers the
synchronizer's two asserting and two releasing stages. The SDC bounds the
paths from the pin to the synchronizer at half a period, which gives the
4.854 ns above, and gives them no hold check. Sign-off times the release
paths, and ``make check-reset-pin`` times the assertion path through the
second stage's clear arc against the same bound.

Timing budgets
--------------

Both modes use the same clock definition apart from the period.

====== ================== =========== ===========
Mode   Period             ``scan_en`` Purpose
====== ================== =========== ===========
func   9.708 ns (103 MHz) held at 0   operation
shift  40 ns (25 MHz)     held at 1   scan shift
====== ================== =========== ===========

In both, setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns, with
derates of 5% early and late on cells and nets. Inputs are taken as driven
by ``sg13g2_buf_4``, ``clk`` by ``sg13g2_buf_8``, and outputs as loaded with
10 fF.

The budgets below are the time left to the SoC outside the block, counted
from the mean clock arrival at the block's registers. For an input, the max
value is the latest time after that clock edge at which the data may reach
the pin, and the min value of 0 means the data must hold until that edge.
For an output, the max value is the time the SoC may take from the pin to
its capturing register, and the min value is its hold requirement. In the
hand-off SDC every port delay names, as its reference pin, the register
clock pin nearest the mean, so the budgets follow the tree at each corner.

=========================== ===== ============ ============
Ports                       Dir   func (ns)    shift (ns)
                                  min, max     min, max
=========================== ===== ============ ============
``pix_*``                   in    0.0, 3.9     0.0, 3.9
``tag_*``                   out   0.0, 4.4     0.0, 4.4
``det_ready``               in    0.0, 5.3     0.0, 5.3
``det_valid``, ``det_data`` out   0.0, 5.3     0.0, 5.3
``scan_en``                 in    0.0, 2.4     held at 1
``scan_in``                 in    0.0, 2.4     0.0, 10.0
``scan_out``                out   0.0, 2.4     0.0, 10.0
``rst_n``                   in    none, 4.854  none, 4.854
=========================== ===== ============ ============

The ``rst_n`` row is the bound on the reset wire described under Reset.
The scan ports are quiet in the functional mode, and a quarter of the period
is left to the test controller on each side. The functional ports keep their
budgets while shifting.

Worst slacks of release-k's sign-off run on these constraints:

====== =========== =========== =========== ===========
Corner Setup, func Hold, func  Setup,      Hold, shift
                               shift
====== =========== =========== =========== ===========
slow   +0.245 ns   +0.288 ns   +4.522 ns   +0.287 ns
typ    +2.750 ns   +0.156 ns   +4.657 ns   +0.155 ns
fast   +3.263 ns   +0.077 ns   +4.734 ns   +0.081 ns
====== =========== =========== =========== ===========

The Liberty models hold the port arcs only. They were written without the SDC's driving cells, so
the SoC times its own driver into each input.

Scan test
---------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is
1, in the shift mode. While shifting, the SRAMs are neither read nor
written, ``rst_n`` is ignored and the internal resets are held released.
The chains are stitched at placement in eight slices from west to east, so
both ends of each chain lie near the scan pins on the south edge. The reset
synchronizer's second stage follows its first in the chain, so no chain ends
on the first stage. The SRAM BIST ports are tied inactive inside the block
and are not brought out.

===== ============== =============== ==========
Chain Input          Output          Flip-flops
===== ============== =============== ==========
0     ``scan_in[0]`` ``scan_out[0]`` 667
1     ``scan_in[1]`` ``scan_out[1]`` 667
2     ``scan_in[2]`` ``scan_out[2]`` 667
3     ``scan_in[3]`` ``scan_out[3]`` 667
4     ``scan_in[4]`` ``scan_out[4]`` 667
5     ``scan_in[5]`` ``scan_out[5]`` 667
6     ``scan_in[6]`` ``scan_out[6]`` 667
7     ``scan_in[7]`` ``scan_out[7]`` 664
===== ============== =============== ==========

The lengths are those of release-k, 5,333 flip-flops in all with the
register clones and the 57 spare flip-flops. Every chain shifts through
exactly its length with ``rst_n`` low and high (release-k, ``make
check-scan-shift``).

Spare cells
-----------

The block carries islands of spare cells for a later change in metal alone
(Cannonball-TDU specification, spare cells). ``tdu_spares.csv`` among the
hand-off files lists every spare with its island, master, place and whether
it is still free:

================= ==========================================================
Column            Contents
================= ==========================================================
``island``        island number N of the instance name ``spare_N_KIND``
``centre_x_um``,  centre of the island's two rows, from the die's lower left
``centre_y_um``   corner
``instance``      instance name
``kind``          ``nand2``, ``nor2``, ``nand3``, ``nor3``, ``a21oi``,
                  ``o21ai``, ``xor2``, ``xnor2``, ``mux2``, ``inv2``,
                  ``buf4``, ``delay``, ``dff``, ``icg``, ``antenna``,
                  ``tielo``, ``tiehi``
``master``        the kit's cell
``x_um``,         centre of the cell
``y_um``
``free``          1 while no input of the design sees the cell's output
``dont_touch``    1 for gates, diodes and ties, 0 for the flip-flop and its
                  clock gate
================= ==========================================================

The spare flip-flops are on the scan chains and shift with them, and their
clock gates are enabled by ``scan_en`` alone, so they hold still in func.

Left to the chip
----------------

- Metal fill. The block holds filler cells only and no metal fill, and the
  metal density rules were not checked in release-k.
- The SRAM layouts. The kit's DRC deck treated the SRAMs as black boxes in
  release-k.
- The whole TopMetal2 layer, with the supply grid described under Power.
- The drop in the SoC grid, on top of the block's own.

Hand-off files
--------------

``make views`` writes the hand-off files into ``build/views`` (``VIEWS_DIR``
selects another folder), and ``make views-check`` reads them back in a fresh
session for each corner and mode and fails on a missing file or a failed
read. The views of release-k pass this check, with the slacks of its
sign-off run to within 2 ps.

========================== =============================================================
File                       Contents
========================== =============================================================
``tdu.gds``                layout, with the kit's cells and SRAMs merged in
``tdu.lef``                abstract with pins, supply straps and obstructions
``tdu.v``                  final netlist without filler cells
``tdu_slow.lib``           timing model, library ``tdu_slow``, cell ``tdu``
``tdu_typ.lib``            timing model, library ``tdu_typ``, cell ``tdu``
``tdu_fast.lib``           timing model, library ``tdu_fast``, cell ``tdu``
``tdu_slow.spef``          parasitics, capacitance at 112% of the extraction
``tdu_typ.spef``           parasitics as extracted
``tdu_fast.spef``          parasitics, capacitance at 88% of the extraction
``tdu_func.sdc``           constraints of the functional mode
``tdu_shift.sdc``          constraints of the shift mode
``tdu_spares.csv``         spare cells with their places
========================== =============================================================

The capacitance scale of each SPEF is carried in its ``*C_UNIT`` header
(1.12 PF and 0.88 PF), so a reader that ignores that header times every
corner at nominal capacitance. The corners are those of the kit:

====== =================================== =====================
Corner Cells                               SRAM
====== =================================== =====================
slow   ``sg13g2_stdcell_slow_1p08V_125C``  ``slow_1p08V_125C``
typ    ``sg13g2_stdcell_typ_1p20V_25C``    ``typ_1p20V_25C``
fast   ``sg13g2_stdcell_fast_1p32V_m40C``  ``fast_1p32V_m55C``
====== =================================== =====================
