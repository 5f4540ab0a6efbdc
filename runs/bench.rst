Bench, coverage and mutants
===========================

Run ``signoff run signoff/tdu.toml --only
lock,design,bench,coverage,mutants`` at commit 6870f29 (``SLOTS`` = 6), the
check that ``make test`` and continuous integration run.

The bench reads the vectors that the reference model writes and compares
every tagged output and ``det_valid`` in every cycle, and the record stream
at every handshake. Its twelve runs take 4.4 s to 5.9 s of simulation together,
depending on the load of the machine.

=================== =========== ==================================================
Figure              Value       Note
=================== =========== ==================================================
bench runs          12 of 12    ``BENCH PASS`` in every run
slice-pair cycles   8,196       workload run, limit 8,200
latency             10 cycles   workload run, measured at the ports
lines covered       100%        bar 90%
branches covered    100%        bar 90%
mutants caught      30 of 30    bar 85%, default draw
control mutants     20 of 20    bar 70%, default draw
mutants, seed 2     28 of 30    the other two proved to change no output
control, seed 2     19 of 20    the other one proved to change no output
=================== =========== ==================================================

The first mutants run (commit 598a51b, 8 slots) caught 26 of 30 and 18 of
20. Its survivors were a counter bit past 128 records, a scale bit, the
per-pair drop count past 4,095, one bit of the previous-row buffer, the line
end that a marker beat triggers before it is labelled, and the column compare
of learning completion. Each got vector content that shows it: counters read
back after several hundred records and slice pairs, a scale with its low bits
deciding near-threshold pixels, a slice pair of 4,096 isolated pixels that all
find no free slot (the ``dense`` run), a line that reaches the next row only
through column 47, two arms merging on a short line, and a learning slice pair
whose row 127 stops early. All six are caught since commit bca775d.

Closing-order queue
-------------------

The run at commit e8713ac caught 29 of 30. Its survivor was
``clusters.order_mask[21]`` stuck at 0, the bit of slot 3 in entry 3 of the
closing-order queue in ``tdu_clusters``. It had been judged unreachable by
reading the code, but it is reached whenever four closing steps wait at once
with slot 3 in the fourth. Tracked in the reference model over the twelve
runs, slot 3 never sat deeper than entry 2.

The ``stalls`` run now ends with one more slice pair under a record-port
stall. A row of six blobs fills the record port and the closed-cluster queue,
and four bars then take slots 0 to 3 and end on four successive lines. A probe
in a Verilator run of the bench saw slot 3 in entry 3 for 957 cycles. With the
bit stuck at 0 that entry is empty when it reaches the head, no slot moves
again, and the bench reports the missing records::

    cycle 20785: det_valid mismatch, expected 0x1, got 0x0
    cycle 26094: records left mismatch, expected 0x33, got 0x31

=================== ============== ==============
Figure              e8713ac        7a21b5a
=================== ============== ==============
mutants caught      29 of 30       30 of 30
control mutants     20 of 20       20 of 20
``stalls`` run      17,721 cycles  26,094 cycles
simulation          4.3 s          4.8 s
=================== ============== ==============

Divider with one tap clamped
----------------------------

The draw seeded 2 at commit 7a21b5a left ``lane1.late_triple[8]`` stuck at 0
in ``tdu_lane``. The divider takes three times the late sum in place of three
times the total only when tap 0 lies below its ambient, so the lane sum is the
late sum alone, and the ratio is then 1023. With bit 8 missing the remainder
grows past the divisor, and for late sums in eight windows from 2816 to 4095
(2816 to 2901, 2987 to 3071, and so on) the ratio comes out as 1008 to 1012.
The first slice pair of the ``arithmetic`` run has such pixels, but its band
(start 0xF000, width 0xFFFF) saturates the range at every ratio from 64 up.

The ``arithmetic`` run now ends with two more lines after its readback. It
sets ``ambient0`` to 2048 and ``band_width`` to 0x0400, so the range equals
the ratio, and gives both lanes tap 0 of 1000 to 1127 with late sums from 2816
to 4086 in steps of 10. The run keeps its length of 11,274 cycles because the
new lines take the place of idle cycles that waited for the record port to
drain. 64 of the 128 late sums fall in the windows, and the bench reports the
mutant from the first new beat on::

    cycle 11037: tag_range mismatch, expected 0x3ff03ff, got 0x3f003ff

Proofs of three survivors
-------------------------

The other three survivors of that draw cannot change an output, and checks
under ``tests/formal`` prove it. They build on the RTL as it stands and need
a model of the kit's clock gate (``sg13g2_slgcp_1.v``, for proofs only),
because every gated register must keep its clocking. Each check has a variant
with one input widened that must fail, which shows that the property is not
vacuous. From ``tests/formal``::

    sby -f --prefix ../../build/formal/labeler labeler.sby
    sby -f --prefix ../../build/formal/close_reset close_reset.sby

The results below are from commit e23252b.

``'previous_length != 7'd0'`` stuck at 1 (in ``first_pair_valid``) and
``'previous_length > 7'd1'`` stuck at 1 (in ``first_right_valid``) are read
only at a marker beat that is not a frame start, out of reset. The input
stage and the labeller, driven from the ports, are proved to reach such a
beat only with a line in progress or after a line of all 64 beats, where both
compares are true. While ``rst_ni`` is low the labeller's registers are held
clear, so the compares reach nothing there, although the input stage, on
``rst_sync_ni``, can pass beats for up to three edges after ``rst_n`` falls.
The harness assumes that every reset lasts until the input stage has taken
its synchronous reset, as the minimum reset length ensures.

``s6_close`` without its reset loads ``closing`` at every edge. While
``rst_ni`` is low ``closing`` is 0, because the open slots and ``s5_detect``
are held clear, and ``tdu_reset_sync`` holds ``rst_ni`` low for at least one
rising edge after ``rst_n`` rises. The register without a reset is proved equal to
the one with it whenever ``rst_ni`` is high. In ``tdu_clusters`` and
``tdu_record_port`` a second copy fed with any ``s6_close`` while ``rst_ni``
is low is then proved to keep every register, ``slot_move`` and every output
equal to the first. That miter ties the pixel sums and ranges to 0 to keep
the multipliers out of the induction. A cone check in the same run shows that
no sum register is reached from ``s6_close`` and no control register from
the sums, which makes the tie harmless.

====================== ============================ ============ =================
Check                  Property                     Engine       Result
====================== ============================ ============ =================
``labeler``, prove     compares and reset, ports    PDR          proved, 10 s
``labeler``, free      beat flags from inputs       BMC          fails at step 5
``labeler``, direct    reset without synchroniser   BMC          fails at step 1
``close_reset``, prove miter after the labeller     2-induction  proved, 30 s
``close_reset``, open  copy free out of reset       BMC          fails at step 1
====================== ============================ ============ =================

The sign-off's own proofs stop after about a minute on the whole design, so
it still lists these three as survivors.

A survivor of the synchronized reset
------------------------------------

With the input stage, the settings unit and the banks' read flags on
``rst_sync_ni`` (commit e23252b), the default draw changes in control logic.
Mutants 100 and 101 are set aside by sign-off's rule for SRAM pins, and
mutant 109, ``output_stage.s6_line_start is never reset``, survives. That
register without its reset loads ``s5_line_start`` at every edge. The input
stage holds ``s5_line_start`` at 0 from the edge at which it takes its
synchronous reset to the release, so the copy equals the written register
whenever ``rst_ni`` is high, and its only load, ``s7_line_start``, is held
clear while ``rst_ni`` is low. ``tests/formal/line_start.sby`` proves this
with the input stage, the synchronizer and ``tdu_output`` driven from the
ports, under the assumption that each reset lasts until the synchronous reset
is taken, which the minimum length of four cycles ensures. Its ``short_reset``
task drops that assumption and must fail. Sign-off's own proof starts from
zeros with resets of any length, where a reset of one or two edges does
show the mutant, so it lists 109 as a survivor.

====================== ============================ ============ =================
Check                  Property                     Engine       Result
====================== ============================ ============ =================
``line_start``, prove  copy without reset, ports    PDR          proved, under 1 s
``line_start``, short  resets of any length         BMC          fails at step 5
====================== ============================ ============ =================

The extra bench ``tests/reset_sweep_tb.sv`` (``tdu_reset_sweep_tb``,
``+seed=1``), written from the interface manual, lowers ``rst_n`` for four
edges at every depth from 0 to 15 behind a line start, a frame start and a
packet, 49 resets in all, and checks every output and record against the
manual through each reset (54,839 beats and 128 records). It runs in the
coverage and mutants checks but not at a release. It passes, and it does not
catch mutant 109, as the proof above says it cannot within the minimum
reset length.

Open
----

At commit 6870f29 the default draw catches 30 of 30 and 20 of 20, and the
draw seeded 2 catches 28 of 30 and 19 of 20. The late three-times bit is
caught by the ``arithmetic`` run. The two labeller compares and the missing
reset of ``s6_close`` are proved to change no output, as described above.
Nothing remains open at these two draws.

The labeller proof leaves ``s5_detect`` and ``slot_move`` free, and the miter
leaves every input of the two blocks free, so both cover more than the design
can drive. Both start in reset or from zeros and hold ``scan_en`` at 0, as
the sign-off does. Other seeds were not run.
