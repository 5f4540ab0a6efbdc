Cannonball-TDU specification
============================

Cannonball-TDU is the slice-pair target detector of the gated camera. The
camera's 128x128 APD sensor reads out two adjacent range gates per pixel, and
because their trapezoidal profiles overlap, the later gate's share of the sum
gives the range within the slice. The block takes both taps of two pixels
every cycle and returns each pixel tagged with its range, a detection flag and
a cluster label exactly 10 cycles later. For every cluster of detected pixels
it sends a 64-bit centroid record on a valid/ready port.

The block ``tdu`` is one flat hard macro in IHP SG13G2. It runs on one clock
``clk`` at 103 MHz (9.708 ns), has about 32,000 standard cells and eight
1024x64 single-port SRAMs (``RM_IHPSG13_1P_1024x64_c2_bm_bist``). What is seen
at the ports and registers is given in the Cannonball-TDU interface manual.
This document gives the internal structure, the floorplan, the clock and power
plans, DFT and the derivation of the main sizes and margins.

Units
-----

=========================== ============================================================= =============
Module                      Function                                                      Planned cells
=========================== ============================================================= =============
``tdu``                     Top, wiring and scan ports
``tdu_input``               Input register, packet decode, position counters, window      600
``tdu_config``              Staged and per-stage active settings, counters, read requests 1,500
``tdu_lane`` (2)            Ambient subtraction, sum, ``tdu_ratio``, ``tdu_range``          2,500 each
``tdu_background``          Addresses, ``tdu_bank`` (8, each with ``tdu_sram``),          3,000
                            bank select, deviation multiply, compare, update
``tdu_labeler``             Previous-row buffer, alias table, slot allocation, merges     2,500
``tdu_clusters``            ``SLOTS`` accumulators, closing, queue hand-off               2,100 a slot
``tdu_centroid``            Closed-cluster queue, shared serial divider                   2,300 with
``tdu_record_port``         Read-back and summary queues, record port                     the divider
``tdu_output``              Transport and output registers                                500
``tdu_clock_gate``          Wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``
``tdu_reset_sync``          Reset synchronizer, asynchronous and synchronous resets
=========================== ============================================================= =============

``SLOTS`` sets the number of open-cluster slots, from 4 to 12. Each slot moves
the cell count by about 5%, so it is the sizing parameter of the block. It is
6, set from the first synthesis to come nearest 32,000 cells (see Sizes).

Pipeline
--------

Stage *n* is the register that captures at edge *n* after the input register.
Every beat, pixel or packet, leaves the tagged output at stage 10, so the
latency is fixed whatever the data.

===== ================================== ================================================= ==========================
Stage Ratio and range (per lane)         Background                                        Labels and clusters
===== ================================== ================================================= ==========================
0     Input register                                                                        
1     Ambient, clamp, sum                Position, window, bank and address, learn state
2     Divider, quotient bits 9 to 6      The SRAM samples the read at edge 2
3     Divider, quotient bits 5 to 3      Bank capture register at the SRAM pins
4     Divider, quotient bits 2 to 0      Bank select, ``8s - offset``
5     Range multiply, add, saturate      ``8s - mean``, magnitude, ``8s - mean - offset``,
                                         deviation multiply, compare, mean and deviation
                                         update, write word
6     Transport                          The SRAM samples the write at edge 6              Label step
7     Transport                                                                            Products
8     Transport                                                                            Slot accumulation
9     Transport                                                                            
10    Output register
===== ================================== ================================================= ==========================

The ratio ``floor(1024 * b / s)`` is formed by a restoring divider in
radix-4 steps. Each 2-bit step compares the remainder with ``s``, ``2s`` and
``3s`` side by side, and ``3s`` is formed at stage 1 beside the sum. Stage 2
holds two 2-bit steps (quotient bits 9 to 6), and stages 3 and 4 each hold one
2-bit and one 1-bit step (bits 5 to 3 and 2 to 0). With ``b = s`` every
quotient bit comes out as 1, which is the clamp at 1023, so no separate case
is needed.

Each bank holds a one-hot flag for the beat at stage 3 and masks its capture
register with it, so the bank select at stage 4 is an OR of eight words.

Stage budgets
~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) a register-to-register path has
``(9.708 - 0.3 - 0.3) / 1.05 - 0.42 = 8.25 ns`` of logic and wire, after the
0.3 ns setup uncertainty, about 0.3 ns of scan flip-flop setup, the 5%
derate and 0.42 ns of clock to output. The plan took a restoring step on
the 14-bit remainder at 1.7 ns, which would fit four steps (6.8 ns) in a
stage but not five (8.5 ns), so the divider spans three stages. Mapped to the
kit, one step takes about 2.3 ns, so the stages use the radix-4 steps above,
about the same depth for two bits. The background unit registers the read
word at stage 4 with no arithmetic behind the bank select, because that word
crosses the die from the banks in the channels to the lanes in the centre.
Every difference, the multiply, the compare and the shifts are at stage 5,
where the magnitude less the deviation is formed for both signs of the
difference side by side and then selected.

Stage balance and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The ratio, range and background stage groups (the registers of ``tdu_ratio``,
``tdu_range`` and ``tdu_background``, bank capture registers and SRAM input
pins included) must end within 1.5 ns of worst setup slack of each other after
routing. A stage with far more slack than the others gives up a register
rather than keep it idle. The latency from the input register to the tagged
output must be exactly 10 cycles on the RTL and on the final netlist.

The figures below were measured on release-e, the layout of release 1.0.
The balance is the worst setup slack of each group at the slow corner on
extracted parasitics.

=================================== ========================================= =========
Figure                              Value                                     Run
=================================== ========================================= =========
Stage balance, spread               0.938 ns (ratio +0.928, range +1.109,     release-e
                                    background +0.171 ns)
Latency, input register to tagged   10 cycles on the final netlist            release-e
output
=================================== ========================================= =========

SRAM paths
~~~~~~~~~~

The SRAM's clock to output is 7.2 to 7.6 ns at the slow corner, 7.96 ns with
the derate, which leaves about 1.0 ns for the wire from ``A_DOUT`` to the bank
capture register and the clock skew between them. The capture register
therefore sits in the channel next to the pins, and the SRAM clock is not
advanced. Each capture flip-flop is placed before global placement in one
of the two rows next to its SRAM's halo, below its ``A_DOUT`` pin (even bits
in the near row, odd bits in the far one, since the pins are 11.24 um apart
and the flip-flop is 16.8 um wide), and held there while the placer runs and while the placement stage
legalises the cells that repair adds (a register that repair has resized
is left free), so every one lies within 30 um of its pin and the long wire to the centre
follows the register with a whole cycle. That wire then belongs to the
bank-selected word of stage 4 of the background unit, up to 28 repeaters
from a west channel to the east lane. Every repeater that drives or follows
another is a ``buf_4``: the crowded nets out of the channels carry up to
40% more capacitance once routed than their estimate, and with ``buf_2``
repeaters that path lost 0.52 ns between the global routes and extraction
(release-h). Address and data need up to 0.97 ns of setup, which leaves about
8 ns from the launching register. Hold on address and data is 0.85 to 1.0 ns
at the slow corner, about 2.7 times the fast corner's, so hold is repaired at
both corners.

Memories
--------

Each pixel's background entry is 32 bits (mean and deviation, unsigned 13.3).
Pair ``p = 64 * row + column_pair`` goes to bank ``p mod 8`` at address
``p / 8``, lane 0 in the low half of the 64-bit word. Each beat inside the
window reads its bank at edge 2 unless its slice pair is learning, and writes
it at edge 6. Consecutive pairs of an ordered slice pair go to consecutive
banks and a write trails its read by one to four pairs, so a read and a write
never meet on a bank. After a marker error they can, and the write is then
dropped and counted.

``tdu_sram`` holds the BIST port inactive, ties ``A_DLY`` and every ``A_BM``
bit to 1 and never asks for a write-through. While ``scan_en`` is 1 its memory
enable is held low. Each ``tdu_bank`` has two clock gates side by side in its
channel. One passes to ``A_CLK`` only the edges at which the bank reads or
writes. The other clocks the bank capture register in the cycle after a read.
The SRAM clock pin and the capture register are then at the same depth of the
clock tree.

Settings and learning
---------------------

A configuration write is first staged. Each stage that uses a setting keeps an
active copy, and a copy loads from the copy of the stage before it when a
frame-start beat enters its stage (stage 1 loads from the staged register).
Writes and frame starts therefore keep their stream order all the way down
the pipeline, and a beat always uses its own slice pair's settings. Ambient is
used at stage 1, the threshold at stages 4 and 5, the shifts and
``initial_deviation`` at stage 5, the band at stage 5. These copies also serve
as the first clones of the high-fanout settings.

The learning decision is taken once per slice pair, when its frame-start beat
is at stage 1, before the first read request, and travels with the beats.
Completion is decided when the last ordered beat is at stage 1. The request
and the active state are separate registers, so a request made during a
learning slice pair is kept for the next one.

Labels and clusters
-------------------

The labeller runs one step per beat at stage 6. It reads the previous row's
labels for the beat's columns from a 128-entry buffer (4 bits each), corrects
them through an alias table of ``SLOTS`` entries and combines them with the
left neighbour from the previous beat. That is a one-cycle recurrence and the
hardest timing in the back end. The buffer is valid only up to the previous
line's length, which is zero at a frame start and after reset, so a short
line never leaves stale labels behind.

``tdu_clusters`` keeps per slot the count (15 bits), intensity (27),
``s * column`` (34), ``s * row`` (34) and ``s * range`` (43). The products are
formed at stage 7 and accumulated at stage 8, and a slot's sums are final
three edges after its last step. A closed slot then moves into a four-entry
queue in front of the divider, one slot an edge, and is free at once. Without
the queue, targets that span a whole slice pair would close together at its
end and keep their slots busy into the next pair's first line.

The divider is a restoring divider with one quotient bit a cycle: 11 bits of
column centroid, 11 of row centroid and 16 of range centroid, 40 cycles a
cluster with loading, and at least 42 cycles between takes. The first closed
slot moves three edges after its slice pair ends, and one more moves each
edge until the queue is full. With ``SLOTS`` at 6, targets that span a
slice-pair end therefore keep up to four slots free for the next pair's first
beats, and five within eight cycles. A sixth such target waits for the
divider and is free about 48 cycles after the end. Each slot
closed after the queue is full waits about 42 cycles more.

Record port
-----------

Read-back records go first, then the oldest summary once every cluster closed
at or before the step at which its slice pair ended has entered the port, then
centroid records. The port holds two records and ``det_ready`` reaches only
its registers. ``det_valid`` and ``det_data`` come straight from registers.

Clocking
--------

``clk`` enters on the west edge at the southwest corner from the SoC's clock
root. The tree is built by the flow's own clock-tree stage after placement
repair, one level at a time with ``insert_buffer``, and the stock tree builder
is not used. From the pin down it has these levels:

============= ==================== ==========================================================
Level         Cell                 Placement and loads
============= ==================== ==========================================================
Root          ``sg13g2_buf_16``    At the ``clk`` pin, (26, 30) um
Trunk         ``sg13g2_buf_16``    East along the south band and then north to the centroid
                                   of the loads of ``clk``, a buffer every 800 um at most
Spur          ``sg13g2_buf_16``    Beside a trunk buffer, for the loads that are reached
                                   sooner from that trunk point, with repeaters every 800 um
                                   out to its branches
Branch        ``sg13g2_buf_16``    At most eight at a trunk point. At the centre each lies half
                                   way between the centre and its loads, below a spur at the
                                   centre of its loads
Tap           ``sg13g2_buf_16``    At most eight loads within 400 um (leaves of ungated
                                   registers, SRAM clock gates and the gates of up to 32
                                   registers)
Gate buffer   ``sg13g2_buf_16``    Beside the output of each clock gate of two or more
              or a leaf cell       registers, with one more level of ``sg13g2_buf_16`` for
                                   gates of more than 64 registers
Leaf          ``sg13g2_buf_4``     At most eight sinks within 200 um
              or ``sg13g2_buf_8``
============= ==================== ==========================================================

Clock gates (``sg13g2_slgcp_1`` in ``tdu_clock_gate``) sit one per register
group: a stage of a lane, a bank capture register, an SRAM clock, a slot, a
queue entry and the configuration. Their test enable is ``scan_en``. A gate
of more than 32 registers hangs directly on a branch, because two or three
levels lie below it, and a gate that clocks one SRAM drives its ``A_CLK`` pin
directly. Before the tree is built, every clock gate is moved to the centre
of its loads, because the placer leaves many gates near their enable logic,
up to 500 um from the registers that they clock.

A load of ``clk`` hangs on the centre of the trunk unless the way to it from
an earlier trunk point is shorter by more than 600 um. The loads of the west
half are therefore reached along the south band through a spur, rather than
through the centre and back. Sinks are grouped by location, at the median of
the wider side of their box, until a group holds at most eight sinks and
spans at most 200 um. A leaf is an ``sg13g2_buf_4`` when its load (the pin
capacitance and a wire as long as the half perimeter of its box, at the
fitted clock wire figure of 0.172 fF/um) is under 25 fF, and an
``sg13g2_buf_8`` otherwise. The clock gate of a spare island clocks one
idle flip-flop, so it is grouped into leaves with the registers around it
rather than put on a tap, and its flip-flop is left out of the balancing.

Every stage that estimates wires, the tree stage included, uses figures
fitted from the slow corner's extraction of release-e (runs/wire_fit.rst):
per layer and per via for the global routes, and for placement estimates
0.655 ohm/um and 0.193 fF/um on signal nets and 0.657 ohm/um and
0.172 fF/um on clock nets. These figures include the slow corner's 12%
capacitance, and the fast corner takes them times 0.88/1.12. Against the
extraction, the fitted placement estimate gives the capacitance of the
median net within 1 to 5% and the wire delay of long clock nets at a
median of 0.68 times (runs/wire_correlation.rst).

The gated and ungated branches, the deep and shallow gates and the spur and
the centre do not end at the same delay, so the stage balances them in up to
four passes on placement parasitics. The tree's nets are typed as signals
in that stage, so the passes give every net the fitted clock figure, and
the signal figure comes back before repair. The stage stops if the
estimated wire capacitance of the longest two-pin trunk net or leaf net
differs from its length times the fitted clock figure by more than 2%.
Each subtree that ends early gets a chain of ``sg13g2_buf_4`` at the highest
net on which all of it is early, one buffer for each 0.13 ns, the last one
sized as a leaf. The target is 0.15 ns below the latest sink of the first
pass and is not moved in later passes, because chains that aim at the
latest sink overshoot it. SRAM clock pins are balanced with their capture
registers this way. The ECO stage keeps two guards on the extracted wires:
it delays each clock leaf that arrives more than 0.5 ns ahead of the latest
register, and gives each SRAM clock pin more than 0.45 ns ahead a buffer
beside it, and it reports what it did.

The chains of release 1.1 (release-f and release-g alike) delay these
parts of the tree:

============================ ====== ======= ============================================
Chain ahead of               Chains Buffers Reason
============================ ====== ======= ============================================
Leaf buffers, on taps        50     104     Ungated registers on a tap, one level
                                            shallower than the gated registers beside
                                            them
Taps, on branches            24     55      Taps of ungated leaves against branches that
                                            also carry gates and their trees
Clock gates, on taps and     41     55      Gates of up to 32 registers, whose tree is
branches                                    one or two levels shallower than that of the
                                            large gates
Register clock pins, below   42     42      Registers on the gate itself or on a shallow
gates                                       gate buffer
Earlier chain buffers        18     18      Subtrees still early after the first pass
Register clock pins, below   6      6       Registers whose leaf lies close to its
leaves                                      branch
Repeaters, spurs, branches,  6      6       The spur side and single branches that reach
gate buffers                                the target sooner than the centre
============================ ====== ======= ============================================

The counts come from the tree stage's log of release-g
(``scripts/chain_summary.py``), 286 buffers in 187 chains against 463 in
release-e.

The tree stage gives the four trunk nets (from the root through the two
trunk points to the centre) double width and spacing on Metal4, Metal5 and
TopMetal1 (``clock_trunk_ndr``) and fixes every cell on them. The
global-route stage routes them as the only nets typed as clock, with the
clock layer range Metal4 to TopMetal1, so the router takes them first and
keeps them on the thick layers; every other net, the rest of the tree
included, has Metal2 to TopMetal1, so branches can cross the SRAM strips on
TopMetal1. The route stage stops if a trunk net has less than 90% of its
routed length on Metal4 to TopMetal1. The limits are 2.7 ns of insertion
delay and 0.6 ns of skew over every register and SRAM clock pin at the slow
corner, to match the neighbouring blocks. The plan is 2.3 ns and 0.4 ns,
and release 1.1 aims at 2.5 ns and 0.45 ns after detailed routing, before
the ECO stage.

The trees of release-e (release 1.0, balanced on the platform's signal
figure, trunk on Metal2 and Metal3), release-g (release 1.1, this tree
stage), release-j (release 1.2, with the spare clock gates on leaves) and
release-k (release 1.3), over 5,280, 5,279, 5,282 and 5,276 register and
8 SRAM clock pins at the slow corner, the spare flip-flops left out
(``scripts/clock_tree.tcl``):

=================================== ========= ========= ========= =========
Figure                              release-e release-g release-j release-k
=================================== ========= ========= ========= =========
Balancing chain buffers             463       286       174       247
Clock buffers and inverters, final  1,710     1,225     1,120     1,169
Clock gates                         140       140       195       197
Skew, tree stage, estimates         0.269 ns  0.291 ns  0.293 ns  0.283 ns
Insertion delay, tree stage         2.619 ns  2.085 ns  2.018 ns  2.059 ns
Skew, routed, extracted             0.893 ns  0.402 ns  0.441 ns  0.421 ns
Insertion delay, routed, extracted  2.365 ns  1.995 ns  1.923 ns  1.846 ns
Leaves delayed by the ECO stage     307       0         0         0
Skew after the ECO stage            0.512 ns  0.392 ns  0.449 ns  0.421 ns
Insertion delay after the ECO stage 2.365 ns  1.987 ns  1.930 ns  1.846 ns
=================================== ========= ========= ========= =========

The 195 and 197 clock gates of release-j and release-k are the design's
140 and their 55 and 57 spare gates.

Release-g's stages up to detailed routing are those of release-f, its
first clean run, whose ECO stage left one trunk net open
(runs/release-1.1.rst). The trunk nets of both after detailed routing:

============================ ======== ======================================
Net                          Length   On Metal4 and Metal5, at 0.40 um
============================ ======== ======================================
``clock_root_net12516``      778 um   99.3% (Metal5 772 um)
``clock_trunk_1_net12433``   777 um   98.5% (Metal5 670 um, Metal4 95 um)
``clock_trunk_2_net12425``   783 um   99.8% (Metal4 779 um)
``clock_centre_net12424``    1,246 um 99.2% (Metal5 781 um, Metal4 455 um)
============================ ======== ======================================

Reset and DFT
-------------

``tdu_reset_sync`` has four stages. ``first`` and ``second`` are cleared
by ``rst_n``, ``first`` has its D tied high and ``second`` follows it, and
``second`` is the asynchronous reset ``rst_ni``. ``assertion_first`` and
``assertion_second`` have no clear and follow ``second`` by two more edges.
The synchronous reset ``rst_sync_ni`` is the OR of ``second`` and
``assertion_second``. It falls just after the second rising edge of ``clk``
after ``rst_n`` falls, or the third when ``rst_n`` falls too close to the
first edge for ``assertion_first`` to see it. Both resets are released just
after the second rising edge after ``rst_n`` rises, or the third when
``rst_n`` rises within the recovery time of ``first``. The SDC bounds every
path from ``rst_n`` to these stages at half a period, so a change that
reaches the pin 4.854 ns before a rising edge is taken at that edge.

``rst_ni`` clears the output stage, the labeller, ``tdu_clusters``,
``tdu_centroid``, the record port and the detection flags of the background
unit at once. ``tdu_input``, ``tdu_config`` and the read flags of each
``tdu_bank`` take ``rst_sync_ni`` as a synchronous reset instead, and are
cleared at the third rising edge after ``rst_n`` falls (or the fourth). These
registers drive the memory requests, and the request, each SRAM input pin and
the enable of each SRAM clock gate must change only just after a rising edge
of ``clk``, also when ``rst_n`` falls. An asynchronous clear would move them
anywhere in the cycle and could cut an access short. A memory access due at
the first three edges after the fall is made as in normal operation and a
write lands whole, one due at the fourth is made whole or not at all, and none
is made after that until the release. The clock gates of ``tdu_input`` and
``tdu_config`` also open while ``rst_sync_ni`` is low, so that their registers
take the reset.

The data registers of the pipeline have no reset, and flags that are reset
qualify their values. They include ``s0_data``, the sums and ranges of
``tdu_lane``, the ``s4_`` and ``s5_`` words of the background unit, the bank
capture registers, the slot sums, the queue entries and ``det_data``, which
is undefined while ``det_valid`` is 0. The minimum reset length is four
cycles. It covers the two asserting and the two releasing stages, so the
synchronous reset is taken at three edges or more.

Every flip-flop is a scan flip-flop on one of eight chains of at most 800
flip-flops, stitched by placement after global placement. No chain ends on the
synchronizer's first stage. Each spare flip-flop goes between the two
neighbours of its chain nearest to it, never at an end, so that it drives a
short link and no repair step sizes it. While ``scan_en`` is 1 the memory
enables are held low, ``rst_n`` is ignored and both internal resets are held
released, so a shift neither writes a memory nor clears a chain. The RTL
declares the scan ports and ties ``scan_out`` low.

Register cloning
----------------

Registers that drive many loads across the die are cloned from placed timing,
so that each copy sits near its own loads. The stage runs after global
placement and before the scan chains are stitched. It times the placed design
and picks every scan flip-flop that matches one of these rules:

============ ================================================================ ==========
Kind         Registers                                                        Loads
============ ================================================================ ==========
fanout       any, with less than 1.0 ns of worst setup slack on its loads     16 or more
setting      ``s4_band_start``, ``s4_band_width``, ``s4_scale``,              8 or more
             ``s4_mean_shift``, ``s4_deviation_shift`` and
             ``s4_initial_deviation`` in ``tdu_config``
advance      ``s4_learning`` in ``tdu_config`` and the frame-start flags of   8 or more
             the input stage and the labeller
worst path   the ``s4_mean`` bits of each lane, which start the worst placed  8 or more
             path
============ ================================================================ ==========

The slack is taken before any buffering, so it is pessimistic for every
high-fanout net alike. A register is left alone when it is a stage of the
reset synchronizer, or when it drives an output port, a clock gate or a clock
or reset pin.

The loads of a picked register are split by location into two to four groups,
one for every 32 loads. The group nearest the original stays on it, together
with every load in the logic within three levels of its D input, so that the
register's own next-state logic never reads a clone. Each other group gets a
clone placed at the centre of its loads and the driver of D, on the nearest
place clear of the SRAMs and blockages. A clone is connected to every input
of its original (D, clock, reset, scan pins and supplies), so the two hold
the same state in every cycle and the function of the block is unchanged.
Stitching follows, so every clone is on a scan chain like any other
flip-flop.

The clone of an instance takes the instance name followed by ``_clone`` and a
number counted from 1, and its output net is named the same way from the
original output net (``background.banks[0].memory.selected$_SDFF_PN0__clone1``).

=================================== ================================ ===========
Figure                              Value                            Run
=================================== ================================ ===========
Registers cloned                    107 (fanout 64, setting 31,      release-e
                                    advance 2, worst path 10)
Clones                              132 (94 registers with one,      release-e
                                    one with two, 12 with three)
Flip-flops on the chains            5,280 (eight chains of 660)      release-e
=================================== ================================ ===========

Every clone of release-e is listed, with the worst setup slack of its loads
before and after cloning and after placement repair, in the run record
"Register clones of run release-e".

Floorplan
---------

::

                    north: det_* in the centre span
 +------------+--------------------------------+------------+
 | bank 0  R0 |  record port, centroid divider | bank 4  R0 |
 | channel A  |  cluster slots                 | channel A  |
 | bank 1  MX |  labeller                      | bank 5  MX |
 | bank 2  R0 |  background unit               | bank 6  R0 |
 | channel B  |  (address, read mux, update)   | channel B  |
 | bank 3  MX |                                | bank 7  MX |
 +------------+--------------------------------+------------+
 | input, config, ambient, ratio   | range     | transport   |
 +----------------------------------------------------------+
 clk, rst_n, pix_* on the west edge      tag_* on the east edge
 scan_* on the south edge

Each strip holds four SRAMs against the north core edge, flush with the west
or east core edge. The SRAM pins lie on the bottom edge on Metal2, so the
banks of a pair face each other across a 100 um channel (R0 above, MX below)
and the pairs stand back to back 20 um apart. A strip is
``4 * 336.46 + 2 * 100 + 20 = 1566 um`` tall. Signals cross the strips on
Metal5 and TopMetal1, since the SRAMs block Metal1 to Metal4.

The pixel stream enters in the south-west, where the input, configuration,
ambient and ratio stages sit. The range and transport stages run east along
the south band to the ``tag_`` pins, and the background unit sits in the
centre between the channels that it reads.

Channel width
~~~~~~~~~~~~~

A channel serves two facing banks. Each bank has 64 data outputs, 64 data
inputs, 10 address bits and 3 controls on its bottom edge. The channel holds
both capture registers (128 scan flip-flops, about 8,800 um2), the two pairs
of clock gates and the tie cells, which is about 15% of its
``784 * 100 = 78,400 um2``. About 280 signals leave the channel towards the
centre, horizontally on Metal3 and Metal5. With 0.42 um pitch on Metal3 a
100 um channel has about 240 tracks on that layer and as many again on
Metal5, so the signals take a little over half the tracks, leaving room for
the clock and repair buffers.

Every signal of a channel leaves it through the mouth that faces the
centre, so the placer may fill only half of each mouth, 50 um either side
of the strip's inner edge. The mouth's blockage starts 25 um from each SRAM,
clear of the two rows of capture registers: detailed placement treats such
a blockage as a hard one over every row that it touches, and over the
capture rows it moved the outermost capture registers out of the mouth.

Outline
~~~~~~~

The core was sized for 52% starting utilization, counting every flip-flop as
its scan flip-flop and the macros at their full area, at an aspect ratio of
about 1.5:1, wider east to west:

``core area = (standard cell area + 8 * 263,946 um2) / 0.52``

With the plan's estimate of 0.60 mm2 of cells (about 4,000 scan flip-flops of
69 um2 and 28,000 other cells of 11.5 um2) and 2.112 mm2 of SRAM, the core is
5.215 mm2, 2797 by 1867 um, and the die with a 25 um margin 2847 by 1917 um.

The outline was fixed at RTL freeze by the same rule applied to the cells of
the frozen RTL, and it is now set in the flow's settings. The margin is 25 um
rounded up to the site width across and to the row height up, so the rows
and tracks line up with the core.

=========================== ===============================================
Figure                      Value
=========================== ===============================================
Core                        2806.56 x 1871.10 um (5,251,354 um2), from
                            (25.44, 26.46) um
Die                         2857.44 x 1924.02 um (5,497,772 um2)
South band under the strips 1871.10 - 1565.84 = 305.26 um
Centre between the strips   2806.56 - 2 * 784.48 = 1237.60 um
=========================== ===============================================

The floorplan stage counts the cells in the same way against the frozen core
and stops when they fill more than 52.5% of it. Its figures for the release
run are these:

=========================== ====================== ===========
Figure                      Value                  Run
=========================== ====================== ===========
Flip-flops                  5,148                  release-e
Cells, with scan            617,801 um2            release-e
SRAMs                       2,111,569 um2          release-e
Starting utilization        51.97%                 release-e
=========================== ====================== ===========

Spare cells
-----------

Spare cells make a later functional change possible in metal alone. They sit
in islands of one fixed mix, two rows of about 43 um, placed after global
placement and fixed:

=========================== ===== =============================================
Cell                        Count Use
=========================== ===== =============================================
``sg13g2_nand2_1``          2
``sg13g2_nor2_1``           2
``sg13g2_nand3_1``          1
``sg13g2_nor3_1``           1
``sg13g2_a21oi_1``          1
``sg13g2_o21ai_1``          1
``sg13g2_xor2_1``           1
``sg13g2_xnor2_1``          1
``sg13g2_mux2_1``           1     also a register enable, with the flip-flop
``sg13g2_inv_2``            2
``sg13g2_buf_4``            1     repeater for a change across islands
``sg13g2_dlygate4sd3_1``    1     hold repair
``sg13g2_sdfrbp_1``         1     flip-flop, on a scan chain
``sg13g2_slgcp_1``          1     the flip-flop's own clock gate
``sg13g2_antennanp``        2     antenna repair without a new diode
``sg13g2_tielo``            4     at most eight inputs each
``sg13g2_tiehi``            1     the flip-flop's reset and one inverter input
=========================== ===== =============================================

Instances are named ``spare_N_KIND`` for island N. Every logic input is tied
and every output is open. The gates, diodes and ties are ``dont_touch``, so
no repair step sizes, buffers or removes them. The flip-flop and its clock
gate are not, because the tree builder and the scan stitcher connect them:
the gate's clock pin is a sink of the tree, and its enable and test enable
are both on ``scan_en``, so the flip-flop shifts on its chain and is idle in
func. The enable is not tied low, because OpenSTA takes the gated clock as
the clock and the enable alone, and would then leave the flip-flop unclocked
in shift mode as well. A change that uses the flip-flop ties the enable high
or drives it.

Islands are chosen from a 20 um grid of legal places by greedy cover until
every register has an island centre within 140 um, which leaves 60 um of the
200 um reach for the island's width, legalisation and clones. The flow's log
and the island report (``make check-spares``) give the count, about 3% of the
cell area. The report fails when a register has no free spare of some kind
within 200 um, when a spare has the wrong ``dont_touch`` or master, or when a
tie drives more than eight inputs, and it gives the worst setup slack of
each register group, so that a change near the worst paths takes nearer
spares. Spares are counted apart from the design's cells in every cell
figure, and their power is reported as a group of its own
(``scripts/power_groups.py``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change reconnects pins of placed cells only: spares, their ties
and the nets that the change cuts. Every cell keeps its master and place,
fill included. ``make metal-eco CHANGE=eco/NAME.tcl`` reads the final
database, applies the change and routes the changed nets in a second session
read from the DEF, in which every other net is held as special wiring, so
that no other wire moves, the clock trunks included. Their wires are then
joined to the database. An antenna is repaired by a change of layer or by a
spare diode, and timing by spare buffers and delay cells, never by a new
cell. The stage keeps the trunk-layer check and the repair of open nets, and
stops when a net outside the change differs from the base. Sign-off judges
the change with its own configuration (``signoff/rehearsal.toml`` is the
model): its ``[frozen]`` table starts from the base's final database and
keeps ``base_layers``, ``pins``, ``outline`` and ``clock_tree``, and a goal
bounds ``nets_rerouted`` by the nets that the change reconnects.

One spare gate at the full reach of 200 um costs 0.3 to 0.4 ns at the slow
corner, so the base keeps at least 0.15 ns of setup slack, and a change on a
path with less slack than that takes nearer spares.

Power
-----

``VDD`` and ``VSS`` are carried on three layers of the core grid and on a
Metal5 grid over each SRAM. The TopMetal1 straps are the block's supply pins,
and their positions are given in the Cannonball-TDU integration notes.
Nothing is drawn on TopMetal2, which belongs to the SoC grid.

=========== =========== ============ ========== ======================== ===========================
Grid        Layer       Direction    Width (um) Pitch (um)               Connects to
=========== =========== ============ ========== ======================== ===========================
core        Metal1      horizontal   0.44       row height               TopMetal1, as follow-pin
                                                                         rails of the rows
core        Metal5      horizontal   1.2        75.6 a net, ``VDD`` and  TopMetal1
                                                ``VSS`` 37.8 apart
core        TopMetal1   vertical     2.2        75.6 a net, ``VDD`` and  supply pins of the block
                                                ``VSS`` 37.8 apart
SRAM        Metal5      horizontal   2.2        37.8 a net, ``VDD`` and  SRAM Metal4 supply pins,
                                                ``VSS`` 18.9 apart       TopMetal1
=========== =========== ============ ========== ======================== ===========================

Each core Metal5 strap lies midway between two rails and is at most 1.4 um
wide, because the grid generator leaves a rail without its via stack to
TopMetal1 when a wider strap comes near it. The SRAM grid covers each macro
and its 5 um halo. The SRAM supply pins ``VDD!`` and ``VDDARRAY!`` join
``VDD``, and ``VSS!`` joins ``VSS``.

The plan put the block at 40 to 60 mW, of which the SRAMs take about 19.4 mW
(one read and one write a cycle, up to 94 pJ an access at the slow corner).
The static drop must stay under 3% of 1.08 V (32.4 mV) at the slow corner on
each rail. The drop analysis takes the SoC grid as horizontal TopMetal2
straps every 100 um from y = 50 um to y = 1850 um, and every crossing of
these straps with a TopMetal1 strap of the block is a feed point. That gives
19 feed points on each TopMetal1 strap and 703 on each net. A SoC grid with
other crossings changes the feed points and needs the analysis again.

================================== =================== ===========
Figure                             Value               Run
================================== =================== ===========
Power, workload, slow corner       20.55 mW            release-k
Static drop, worse rail            0.143% (1.54 mV)    release-k
================================== =================== ===========

Release-e draws about half of the plan's lower bound, and most of the
difference lies in the SRAMs. The workload runs three slice pairs in 24,606
cycles, and the first of them learns, so it writes without reading. The
eight SRAMs see 16,384 reads and 24,576 writes, which is 1.66 accesses a
cycle (0.67 reads and 1.00 write) against the plan's one read and one write
in every cycle. Each SRAM is clocked in 21% of the cycles. At the slow
corner's 68 pJ a read and 86 pJ a write these accesses take 13.5 mW, yet
the power check gives the SRAMs 1.96 mW. The check weighs the energy of
each ``A_CLK`` edge by how long each enable state lasts over the whole run
(``A_MEN`` high 21% of the time, ``A_WEN`` 12% and ``A_REN`` 8%), as if the
enables were independent of one another and of the clock. Because the clock
gate passes only the edges at which the SRAM is accessed, that weighting
counts about 0.6 mW of the 13.5 mW. Counted at every edge, the block would
draw about 33.6 mW. Sign-off records the lower figure.

The logic and the clock draw the other 18.7 mW, against the 21 to 41 mW
that the plan left for them. The workload keeps most registers still. Of
the 5,280 registers, 3,932 sit behind clock gates and see 0.033 clock
edges a cycle on average, and register outputs toggle 0.047 times a cycle
on average. Most of this power is therefore in the free-running part of the
clock, 5.58 mW in the 698 tree buffers that pass every edge and 6.13 mW in
the 1,348 registers on the ungated clock. The power check divides the total
as follows:

================================== ============ ============ ============ ============
Group                              release-e    release-g    release-j    release-k
================================== ============ ============ ============ ============
Clock network, buffers and gates   6.26 mW      5.94 mW      5.98 mW      6.13 mW
Registers                          7.13 mW      7.17 mW      7.20 mW      7.14 mW
Combinational cells                5.31 mW      4.93 mW      5.22 mW      5.32 mW
SRAMs                              1.96 mW      1.96 mW      1.96 mW      1.96 mW
Total, with leakage                20.66 mW     20.00 mW     20.35 mW     20.55 mW
Cell area                          736,750 um2  711,515 um2  731,684 um2  744,976 um2
================================== ============ ============ ============ ============

Release 1.1 (release-g) saves its 0.66 mW in the clock network (177 fewer
balancing buffers and no delayed leaves) and in combinational cells (346
fewer setup buffers placed on the global routes). The buffers that each
repair step added in both releases are listed in runs/release-1.1.rst.
Release 1.2 (release-j) adds the spares (0.066 mW), stronger repeaters on
chained long wires and the capture registers at the pins, and draws
0.35 mW more than release 1.1, within release 1.0's total
(runs/release-1.2.rst). Release 1.3 (release-k) adds the synchronous reset
of the input stage, the settings unit and the banks' read flags and draws
0.20 mW more than release 1.2, 0.15 mW of it in the clock network
(runs/release-1.3.rst).

Interfaces and timing budgets
-----------------------------

================ ============ ======================================================
Interface        Edge         Budget at the slow corner
================ ============ ======================================================
``pix_`` inputs  west         3.9 ns outside, 5.5 ns to the input register, no logic
``tag_`` outputs east         4.4 ns outside, 5.0 ns from the output register
``det_`` port    north        5.3 ns outside each way, 4.1 ns inside, registers only
``rst_n``        west         asynchronous assertion, release through the synchronizer
``scan_``        south        scan shift at 25 MHz
================ ============ ======================================================

The budgets count from the mean clock arrival at the registers. The only
timing exceptions in the functional mode are the bound on the reset input and
the case analysis on ``scan_en``.

Verification plan
-----------------

The Python reference model is written from the interface manual. It is
bit-exact and cycle-accurate at the ports, and writes the vectors that the
top-level testbench reads. The bench compares every output in every cycle and
the record stream. Its runs are:

=============== ==========================================================================
Run             Purpose
=============== ==========================================================================
workload        Three slice pairs back to back with four packets between them; cycles per
                slice pair and latency, and the activity for power
settings        Settings changed on the beat before a zero-gap frame start; a write on the
                beat after a frame start; a relearn request during learning; zero, one and
                two packets after a learning slice pair; read-back of every register
learn_errors    A marker error during the first learning slice pair, then learning again,
                then a slice pair checked bit-exact
persistent      Six full-height targets over three slice pairs, with no drop
short_lines     Short lines under a cluster, a short first line after reset, early and late
                markers, bank conflicts
clusters        Merges of two and three slots, spirals, slot exhaustion, a dropped cluster
                that later touches an open slot, a full queue
stalls          Read-back and summaries under long ``det_ready`` stalls, across three slice
                pairs
arithmetic      Zero sums, ratio clamp, range saturation, ambient above the taps, shifts 0
                and 15
reset           Minimum-length reset in mid-traffic with a beat in the first accepted cycle
random_a, _b    Random scenes, packets and ``det_ready``
=============== ==========================================================================

In every run ``tdu_bank`` also asserts that its memory request (``scan_en``,
read, write, the address at the pins and the write data), taken at each
falling edge of ``clk``, is unchanged just before the next rising edge while
a read or write is set. The reset run lowers ``rst_n`` at a falling edge in
the middle of a slice pair, which trips the check when the registers behind
the request are cleared asynchronously.

A second bench, ``tdu_reset_sweep_tb``, lowers ``rst_n`` for the minimum
length at every depth from 0 to 15 behind a line start, a frame start and a
packet, and checks every output and record through each reset. It runs in
the coverage and mutants checks.

Sizes
-----

The first synthesis (ORFS with the area script, no scan) counted 42,776
cells at ``SLOTS`` = 8, of which 34,822 are logic cells without buffers and
ties. At 7 slots the logic count was 33,171 and at 6 it was 31,692, about
1,500 cells a slot, so ``SLOTS`` is 6, the value nearest the planned 32,000.
The table of runs records these runs.
