Cannonball-TDU interface
========================

This manual gives what is seen at the ports and in the registers of ``tdu``,
the slice-pair target detector. It is written so that a testbench and a
reference model can be built from it alone. Cycle numbers count rising edges
of ``clk``. A beat captured by the input register at edge *t* is said to be at
stage *n* after edge *t + n*. All register updates described at an edge use
the state as it was just before that edge.

The number of open-cluster slots is the build parameter ``SLOTS`` (4 to 12).
Labels are 1 to ``SLOTS``, label 0 means "not detected" and label 15 marks a
pixel of a dropped cluster.

Ports
-----

=================== ===== ===== ===========================================================
Port                Dir   Width Function
=================== ===== ===== ===========================================================
``clk``             in    1     Clock, 103 MHz in operation
``rst_n``           in    1     Reset, active low, asynchronous assertion
``pix_valid``       in    1     The beat carries a pixel pair or a packet
``pix_frame_start`` in    1     First beat of a slice pair (pixel beats only)
``pix_line_start``  in    1     First beat of a line (pixel beats only)
``pix_config``      in    1     The beat is a configuration packet
``pix_data``        in    48    Pixel pair, or a packet
``tag_valid``       out   1     A pixel beat leaves, 10 cycles after capture
``tag_frame_start`` out   1     The beat's ``pix_frame_start``
``tag_line_start``  out   1     The beat's ``pix_line_start``
``tag_range``       out   32    Range, lane 1 in [31:16], lane 0 in [15:0]
``tag_ranged``      out   2     The lane has a range (its sum is not zero)
``tag_detect``      out   2     Detection flag per lane
``tag_label``       out   8     Cluster label, lane 1 in [7:4], lane 0 in [3:0]
``det_valid``       out   1     A record is offered on ``det_data``
``det_data``        out   64    Record
``det_ready``       in    1     The record is taken at this edge
``scan_en``         in    1     Scan shift enable, 0 in operation
``scan_in``         in    8     Scan chain inputs
``scan_out``        out   8     Scan chain outputs
=================== ===== ===== ===========================================================

All inputs are sampled at the rising edge of ``clk``. All outputs come
straight from registers.

Beats
-----

A cycle with ``pix_valid`` at 0 is idle and has no effect. A beat with
``pix_valid`` at 1 and ``pix_config`` at 0 is a pixel beat. It carries two
pixels of one row, lane 0 at the even column and lane 1 at the odd column of
a column pair. ``pix_data`` holds lane 1 tap 1 in [47:36], lane 1 tap 0 in
[35:24], lane 0 tap 1 in [23:12] and lane 0 tap 0 in [11:0]. Tap 0 is the
earlier range gate.

A beat with ``pix_valid`` and ``pix_config`` both at 1 is a configuration
packet. Its markers are ignored. Packets are expected between slice pairs but
are accepted on any beat, also inside a line, where they do not move the
column count.

========== ================================================================
Bits       Packet field
========== ================================================================
[47:44]    Command: 1 write, 2 read, any other value is ignored
[43:40]    Ignored
[39:32]    Register address
[31:0]     Write data (ignored by a read)
========== ================================================================

Position and window
~~~~~~~~~~~~~~~~~~~

The block follows the markers of pixel beats with a row count and a count of
beats in the current line. A pixel beat with ``pix_frame_start`` is column
pair 0 of row 0, whether or not ``pix_line_start`` is also set. A pixel beat
with only ``pix_line_start`` starts the next row at column pair 0. Any other
pixel beat is the next column pair of the current row.

A pixel beat is inside the window when a frame start has been seen since
reset, its row is at most 127 and its column pair is at most 63. The pair
index of such a beat is ``p = 64 * row + column_pair``. A beat outside the
window is tagged, with its range, but it is not read, written, detected or
labelled.

A marker error is counted at a marker that comes early or late:

* a line start with no frame start seen since reset,
* a line start that ends a line of other than 64 beats, or that would start
  row 128 or later,
* a frame start that ends a slice pair before row 127 has received exactly
  64 beats, or after further pixel beats have followed them.

The first frame start after reset is never an error. Each marker counts at
most one error.

Pixel datapath
--------------

Each lane computes, with the settings of its own slice pair:

* ``a = max(tap0 - ambient0, 0)`` and ``b = max(tap1 - ambient1, 0)``,
* the sum ``s = a + b`` (13 bits),
* the ratio ``r = min(floor(1024 * b / s), 1023)`` when ``s`` is not zero,
* the range ``min(band_start + floor(r * band_width / 1024), 65535)``.

When ``s`` is 0 the lane has no range, and ``tag_ranged`` and ``tag_range``
of that lane are 0. Otherwise ``tag_ranged`` is 1 and ``tag_range`` is the
range.

Background and detection
~~~~~~~~~~~~~~~~~~~~~~~~

Every pixel has a 32-bit background entry with the mean in [15:0] and the
mean absolute deviation in [31:16], both unsigned 13.3. A detecting pixel
(in a slice pair that is not learning, inside the window) reads its entry and
is detected when

``16 * (8 * s - mean - offset) > scale * deviation``

compared at full precision, with ``scale`` unsigned 4.4 and ``offset``
unsigned 13.3. A pixel whose sum is 0 is never detected. The entry is then
written back, using the old entry, as

* ``d = 8 * s - mean`` (signed),
* ``mean = mean + (d >>> mean_shift)``,
* ``deviation = deviation + ((|d| - deviation) >>> deviation_shift)``,

where ``>>>`` is an arithmetic shift that rounds toward minus infinity. Both
results stay within 16 bits. Every pixel inside the window is written,
detected or not, with a zero sum too.

In a learning slice pair nothing is read or detected, and each entry inside
the window is written with mean ``8 * s`` and deviation
``initial_deviation``.

Memory schedule
~~~~~~~~~~~~~~~

Pair ``p`` is held in bank ``p mod 8`` at address ``p / 8``, lane 0 in bits
[31:0] and lane 1 in bits [63:32] of the word. The read of a beat captured at
edge *t* is sampled by the memory at edge *t + 2*, and its write at edge
*t + 6*. When a read and a write meet on one bank at one edge, the read goes
ahead, the write is dropped and ``bank_conflicts`` counts it. There is no
forwarding: an entry read again before its pending write lands returns the
old value. In a slice pair with ordered markers the two never meet.

The memories are not cleared by reset. Reset requests learning, so the first
slice pair after reset learns.

Learning
~~~~~~~~

Learning has two states. The request is set by reset and by a write of 1 to
``learn``, and cleared by a write of 0 to ``learn``. The active state belongs
to a slice pair and is decided when its frame-start beat is at stage 1: the
slice pair learns if the request is set, or if the previous slice pair
learned and did not complete. A frame start that makes its slice pair learn
clears the request. Completion does not touch the request.

A learning slice pair completes when its beat at row 127, column pair 63
reaches stage 1 with no marker error counted since its frame start. An error
counted at a frame start belongs to the slice pair that the frame start ends. A
learning slice pair that ends in any other way is followed by another
learning slice pair. A request made during a learning slice pair therefore
gives one more learning slice pair, with the settings that the next frame
start brings.

Settings
~~~~~~~~

A write to a setting applies to the first slice pair whose frame-start beat
follows the packet in the stream, even with no beat between them, and never
to a slice pair that has already started. Every beat uses the settings of the
most recent frame-start beat before it, and beats before the first frame
start after reset use the reset values. A read of a setting other than
``learn`` returns the value last written.

Labels and clusters
-------------------

Detected pixels are joined into clusters by 8-connectivity in one pass. The
labeller handles each beat at stage 6 (edge *t + 6*), called its step, in
stream order. It keeps the labels of the previous row for as many column
pairs as the previous line had inside the window, which is none at a frame
start and after reset.

Neighbours
~~~~~~~~~~

For a beat at column pair *c*, lane 0 (column ``2c``) sees the pixel to its
left (lane 1 of the previous pixel beat of the row) and the previous row's
columns ``2c - 1``, ``2c`` and ``2c + 1``. Lane 1 (column ``2c + 1``) sees
lane 0 of its own beat and the previous row's columns ``2c``, ``2c + 1`` and
``2c + 2``. Positions beyond the stored length of the previous row, and
columns below 0, hold no label. Labels read from the previous row pass
through the alias table described below.

When both lanes are detected they form one group with the union of their
neighbours. Otherwise the detected lane is a group of its own.

Assignment
~~~~~~~~~~

The labels of a group's neighbours decide its label. At most two different
slots meet in one beat: the left neighbour has already joined the pixels above
it, and the previous row's two upper-right pixels touch each other, so they
carry one label after aliasing.

* none: the group takes the lowest free slot. With no free slot the group
  takes label 15, and ``clusters_dropped`` and the slice pair's dropped count
  go up by one.
* one or more, with no 15 among them: the group takes the lowest. Each other
  slot among them is merged into it: its sums are added and its number is
  aliased to the survivor.
* one or more, with a 15 among them: the group takes 15. Each slot among
  them is dropped whole: its sums are discarded and its number is aliased to
  15. This is not counted again, because the cluster was counted when its
  first part found no slot. Labels already sent keep their numbers.

A number that is merged away or dropped stays aliased until the end of the
line after the one in which it was merged, and is free from the next step on.
When the first beat of a cluster's row sees no labelled pixel in the row
above, the row takes a new number and merges it with the cluster further
along. This happens when the row starts three or more columns left of the row
above, or two when it starts at an odd column. A cluster whose rows are single
runs that widen to the left in this way therefore holds up to three numbers at
once. An alias that points at a number that is merged later follows it. At a
frame end every alias is cleared and every such number is free from the next
step on.

Each pixel given a slot adds to it: one to the count (15 bits), ``s`` to the
intensity (27 bits), ``s * column``, ``s * row`` (34 bits each) and
``s * range`` (43 bits).

Lines, closing and the closed-cluster queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line ends at the step of its 64th beat inside the window, after that beat
is labelled, or else at the step of the next marker beat, before that beat
is labelled. A slice pair ends with its line at row 127, or at the step of
the next frame start if it has not ended by then.

At the end of a line, each open slot that received no pixel in that line is
closed. At the end of a slice pair every open slot is closed. A slot closed
at step *k* is eligible to move into the closed-cluster queue from edge
*k + 3*. At each edge at most one eligible slot moves: the one closed first,
the lower slot number first among those closed at one step. It moves only if
the queue held fewer than 4 entries before that edge. A slot that moves at
edge *m* is free for allocation from step *m + 1* on. Until then a closed
slot stays busy.

Centroid divider
~~~~~~~~~~~~~~~~

The divider takes the queue's oldest entry at an edge when it holds no entry
and its result register is empty. Its result is ready at the 40th edge after
the take, and leaves the result register at the edge at which the record
port takes it. The result holds:

* column centroid ``floor(16 * sum(s * column) / sum(s))``, unsigned 7.4,
* row centroid ``floor(16 * sum(s * row) / sum(s))``, unsigned 7.4,
* range centroid ``floor(sum(s * range) / sum(s))``, 16 bits,
* the pixel count and the slice-pair number.

Records
-------

=============== ===============================================================
Record          ``det_data``
=============== ===============================================================
Centroid        [63:62] 0, [61:51] column centroid, [50:40] row centroid,
                [39:24] range centroid, [23:9] pixel count,
                [8:0] slice-pair number, low 9 bits
Read-back       [63:62] 1, [61:40] 0, [39:32] address, [31:0] value
Summary         [63:62] 2, [61:48] 0, [47:32] slice-pair number,
                [31:16] clusters closed in the slice pair,
                [15:0] clusters dropped in the slice pair
=============== ===============================================================

Slice pairs are numbered from 0 after reset, in the order of their frame
starts. A slice pair's number is the value of ``slice_pairs`` before its
frame start counts.

Record port
~~~~~~~~~~~

The port holds up to two records. ``det_valid`` is 1 while it holds one, and
``det_data`` is the oldest. A record leaves at an edge at which ``det_valid``
and ``det_ready`` are both 1. At an edge at which the port held fewer than
two records before the edge, one record enters, chosen in this order:

1. the oldest read-back record,
2. the oldest summary, once every cluster closed at or before the step at
   which its slice pair ended has entered the port,
3. the divider's result.

Read-back requests
~~~~~~~~~~~~~~~~~~

A read packet captured at edge *t* queues a read-back record at edge *t + 1*
with the register's value as it stood before that edge. The read-back queue
holds 4 records. A read that finds it full before that edge is dropped, and
``readback_overflows`` counts it.

Summaries
~~~~~~~~~

At the step at which a slice pair ends, its summary joins a queue of two. A
summary that finds two waiting before that edge is dropped, and
``summary_drops`` counts it. A summary therefore follows the last centroid
record of its slice pair and comes before the first one of the next.

Registers
---------

Settings keep the low bits of a write and read back zero-extended. Counters
are 16 bits, wrap, are cleared by reset and ignore writes. A write to an
unlisted address has no effect, and a read of one queues a read-back record
with value 0.

======= ====================== ===== ======== =================================================
Address Name                   Bits  Reset    Use
======= ====================== ===== ======== =================================================
0x00    ``ambient0``           12    0        Subtracted from tap 0
0x01    ``ambient1``           12    0        Subtracted from tap 1
0x02    ``band_start``         16    0        Range at ratio 0
0x03    ``band_width``         16    0x1000   Range span over the full ratio
0x04    ``scale``              8     0x30     Deviation multiple, unsigned 4.4
0x05    ``offset``             16    0x0040   Threshold offset, unsigned 13.3
0x06    ``mean_shift``         4     4        Mean update shift
0x07    ``deviation_shift``    4     4        Deviation update shift
0x08    ``initial_deviation``  16    0x0100   Deviation written when learning, 13.3
0x09    ``learn``              2     1        Write bit 0: request. Read: bit 0 request,
                                              bit 1 the slice pair at stage 1 is learning
0x10    ``slice_pairs``        16    0        Frame starts, counted at edge *t + 1*
0x11    ``clusters_sent``      16    0        Centroid records entering the record port
0x12    ``clusters_dropped``   16    0        Groups that found no free slot
0x13    ``marker_errors``      16    0        Early or late markers, at edge *t + 1*
0x14    ``bank_conflicts``     16    0        Writes dropped, at the write's edge
0x15    ``readback_overflows`` 16    0        Read requests dropped
0x16    ``summary_drops``      16    0        Summaries dropped
======= ====================== ===== ======== =================================================

Tagged output
-------------

Every beat leaves the tagged output exactly 10 cycles after it was captured:
the outputs after edge *t + 10* belong to the beat captured at edge *t*. For a
pixel beat ``tag_valid`` is 1 and the markers are those of the beat. For an
idle cycle or a packet every ``tag_`` output is 0. A beat outside the window
carries its range, with ``tag_detect`` and ``tag_label`` at 0. A detected
pixel carries the label of its step, and an undetected pixel label 0.

Reset
-----

``rst_n`` is asserted asynchronously and released through a synchronizer,
and it is ignored while ``scan_en`` is 1. Edges in this section are the
rising edges of ``clk`` after a change of ``rst_n``, counted from 1. A change
that reaches the pin less than 4.854 ns before edge 1 is late, and
can act one edge later than a change in time.

When ``rst_n`` falls, every register with a reset is cleared at once except
those of the input stage (input register, position counters and the beat
flags up to stage 5), of the settings unit (settings, ``learn`` and the
counters ``slice_pairs``, ``marker_errors``, ``bank_conflicts`` and
``readback_overflows``) and the read flags of the banks. Every ``tag_``
output and ``det_valid`` are then 0, and ``det_ready`` has no effect until
the reset ends. The excepted registers go on as in normal operation and are
cleared at edge 3, or at edge 4 after a late fall. A memory read or write
due at edges 1 to 3 is therefore made as in normal operation, and a write
lands whole. One due at edge 4 is made whole or not at all, and none is made
after that until the reset ends. Apart from these accesses, a beat captured
after ``rst_n`` falls has no effect.

The data registers of the pipeline and ``det_data`` are not reset. Flags
that are reset qualify their values, and ``det_data`` is undefined while
``det_valid`` is 0. The memories keep their contents.

The reset is released at edge 2 after ``rst_n`` rises, or at edge 3 after a
late rise. The first beat accepted is the one captured at the edge after the
release, so a beat is accepted for certain from edge 4 on, and a frame start
or a settings write sent at edge 3 can be lost. The minimum reset length is
4 cycles, ``rst_n`` at 0 across four rising edges. After reset the settings
hold their reset values, learning is requested, no slot is open and every
queue is empty.

Scan
----

While ``scan_en`` is 1 every flip-flop shifts on one of eight chains from
``scan_in[i]`` to ``scan_out[i]``, the memories are neither read nor
written, ``rst_n`` is ignored and the internal resets are held released.
In the RTL the scan ports are declared and ``scan_out`` is tied to 0. The
chains are stitched after placement.

Where requests meet
-------------------

================================================ ================================================================
Case                                             Outcome
================================================ ================================================================
Read and write on one bank at one edge           The read goes ahead, the write is dropped and counted
Entry read again before its write lands          The old value, no forwarding
Read-back, summary and centroid record ready     Read-back first, then a summary that may go, then the centroid
Two or three slots meet in one beat              All merge into the lowest number, in that step
A group touches label 15 and open slots          The group and the slots are dropped, with no second count
No free slot                                     Label 15, counted once for each group that finds no free slot
Queue full when slots close                      The slots wait in closing order and stay busy
Settings write right after a frame start         Applies from the next frame start
Settings write right before a frame start        Applies to that slice pair
Write of 1 to ``learn`` during a learning pair   One more learning slice pair follows
Marker error during a learning slice pair        The next slice pair learns again
Read-back queue full                             The read is dropped and counted
Summary queue full                               The summary is dropped and counted
================================================ ================================================================
