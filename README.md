# Cannonball-TDU

Cannonball-TDU is the slice-pair target detector of a gated camera. It takes
both range-gate taps of the 128x128 APD sensor, two pixels a cycle, and tags
each pixel with its range, a detection flag against a learned background and
an 8-connected cluster label exactly 10 cycles later. For each cluster it
sends a 64-bit centroid record on a valid/ready port. The block `tdu` is one
flat hard macro in IHP SG13G2 at 103 MHz with about 32,000 standard cells and
eight 1024x64 SRAMs.

![routed tdu](runs/route.png)

The picture is release 1.3, the routed design of run release-k
(`make route-image`): the two SRAM strips at the west and east edges with
their channels, the logic between them and the wires that cross from the
channels to the centre, with the 57 spare islands highlighted in magenta.

## Status

Release 1.3 is run release-k at commit 2b36eb2: `make signoff` from a
clean clone with build/ a link to a new, empty folder, on 8 threads. It
changes the reset of the registers behind the memory request. With an
asynchronous clear, a fall of `rst_n` between clock edges moved the SRAM's
enable, write enable and address, and the memory gate's enable, inside the
SRAM's setup and hold window, and could corrupt a background word that
reset must keep. The input stage, the settings unit and the banks' read
flags now take a reset that falls just after a rising edge of `clk` (two or
three edges after `rst_n` falls) and rises with the other registers' reset,
as a synchronous reset; the outputs still clear at once and the release
edge is unchanged. `tdu_bank` asserts that its memory request moves only at
rising edges: the bench's `reset` run trips it on release 1.2's RTL and
passes on release 1.3's. The SDC bounds the paths from `rst_n` at half a
period, so the interface manual gives the SoC 4.854 ns at the pin for a
change to be taken at the next edge; `make check-reset-pin` times the
assertion path through the second stage's clear arc, which sign-off leaves
untimed, against the same bound. The model completes the writes in flight
at a reset, and a second bench lowers `rst_n` at every depth of the
pipeline. The outline, pins, SRAM places and flow scripts are release
1.2's (runs/release-1.3.rst).

The run, at commit 4178af9 for every flow stage with its checks brought to
ac10d6b during routing, took every stage from synthesis on; its first
start (e23252b) was stopped three minutes in to take the SDC change. Its
sign-off failed on one net over the antenna ratio that the ECO stage's
diode repair had left (runs/release-1.3.rst), so the electrical stage now
puts a diode at each such gate pin and routes the net again (commit
2b36eb2), and `make signoff` ran again in the same build from that stage
on, in 1 h 18 min: SIGNOFF PASS at `tdu` with 29 checks passed, writing
runs/signoff.csv with `--record`, and `signoff run signoff/tdu.toml
--release` then passed on the same build with 30 checks, the record 17 of
17, in 22 min 30 s. Every project check
passes on the final layout and fails on its bad input, and the pending list
is empty. Setup is +0.245 ns and hold +0.077 ns at the fast corner, power
20.55 mW (release 1.2: +0.150 ns, +0.079 ns, 20.35 mW); the ECO stage lost
0.056 ns between its repair estimate and its extraction. A change of
`rst_n` needs 0.822 ns at the pin to be taken at the next edge when it
rises, and 1.379 ns through the clear arc when it falls, within the
4.854 ns the manual gives.

Release 1.2 is run release-j at commit 4228938: `make signoff` from a
clean clone, whose sixth start ran from the placement repair on in the same
build, with the ECO stage and the new electrical stage run again (runs/
release-1.2.rst). Its whole sign-off ended in SIGNOFF PASS with 29 checks,
`--release` with 30 and the record 17 of 17, with hold +0.079 ns, power
20.35 mW and all 512 capture flip-flops within 30 um, and setup +0.150 ns
at its +0.15 ns target. A metal-only change rehearsed on release-j's final
database (`eco/rehearsal.tcl` on the build of commit 4228938,
runs/rehearsal-b.rst) ended in SIGNOFF PASS with 30 checks under
`[frozen]`, 9 nets rerouted and no cell added, removed, resized or moved;
on release-i's database (`eco/rehearsal_b.tcl` on the build of commit
2dc6b24, runs/rehearsal-a.rst) it passed once an island whose spare pin
lay under another net's wire was left out. Neither has been run on
release 1.3's layout, whose islands are new.

Release-i (commit 2dc6b24), the first signed-off run of release 1.2, stays
recorded in runs/release-1.2.rst: SIGNOFF PASS with 29 checks, `--release`
30, but hold +0.029 ns, power 20.73 mW and 20 capture flip-flops over
30 um. Release-h (f97245a) failed sign-off on setup at -0.023 ns before
the repeater change.

Release 1.1 is run release-g at commit f1b8227 (SIGNOFF PASS with 29
checks, `--release` with 30; runs/release-1.1.rst). It changed the flow
only; the RTL, the outline, the pins and the SRAM places are release
1.0's:

- Every stage that estimates wires reads figures fitted from release-e's
  extraction (runs/wire_fit.rst); estimates and extraction are compared in
  runs/wire_correlation.rst, which also sets the repair margins.
- Before the ECO stage the routed, extracted tree has 0.402 ns of skew and
  1.995 ns of insertion delay (targets 0.45 and 2.5 ns; release 1.0 0.893
  and 2.365 ns). The ECO stage's leaf-delay pass delayed no leaf (307 in
  release 1.0). The tree has 286 balancing buffers against 463, and 1,225
  buffers and inverters in all against 1,710.
- The four trunk nets route on Metal4 and Metal5 at double width, 98.5 to
  99.8% of their length after detailed routing, and the route and ECO
  stages stop below 90%. The global-route stage's rule that matched no net
  is removed.
- Repair on the global routes ends at -0.024 ns, within its margin of
  0.05 ns, against -0.453 ns behind rebuffer chains in release 1.0.
- SRAM input pins of nets that reach Metal5 get a diode beside the pin
  (417); the strict antenna probe found no gate over 200 on its GDS
  (release 1.0: three SRAM data-pin gates at 200.8 to 206.8).
- Power 20.00 mW against 20.66 mW (clock network 5.94 against
  6.26 mW), cell area 711,515 um2 against 736,750.
- The first clean run, release-f at commit 7c03a35, failed sign-off on
  the trunk's centre net, which the ECO stage's routing left open; the ECO
  stage now routes such nets again and checks the trunk layers.

Release 1.0 is run release-e at commit 335463b (runs/release-1.0.rst);
DEVELOPERS.md says how to rebuild it, and nothing since changes what that
commit builds. Release 1.1 rebuilds from commit f1b8227 in the same way.

### Release 1.2, a base for a metal-only change

Release 1.2 changes the flow and the placement; the RTL, the outline, the
pins, the SRAM places and the locked testbench and vectors stay. What changed:

- Spare cells: 55 islands of a fixed mix (two rows of 43 um with nand2,
  nor2, nand3, nor3, a21oi, o21ai, xor2, xnor2, mux2, inv_2, buf_4, a delay
  cell, a scan flip-flop behind its own clock gate, two diodes and five
  ties), chosen after global placement so that every register has an
  island within 140 um, 2.7% of the cell area at placement. The island
  report (`make check-spares`) fails above 200 um to the nearest free spare
  of any kind, on a spare with the wrong `dont_touch` or master, and on a
  tie with more than eight inputs; it runs in CI at global placement and
  fails on a layout without spares. The spare flip-flops are on the chains,
  each between the two chain neighbours nearest to it, and their clock
  gates sit on the leaves of the registers around them, with both enables
  on `scan_en` (OpenSTA ignores the test enable, so a tied-low enable would
  leave them untimed in shift mode).
- The 512 bank capture flip-flops are held beside their `A_DOUT` pins
  through global placement and the placement stage's legalisation, and the
  channel mouths' half-density blockages start clear of their rows
  (`make check-capture`, 30 um; release-g had 204 of them farther than
  30 um and up to 1,801 um away).
- The ECO stage routes its changed nets on a full global route: the
  incremental window of a fresh session updated nothing, left 36 of 85 nets
  with stale or box guides and started detailed routing from 1,074
  violations. On release-g's routed database the first pass now starts
  from 810 and the stage ends at +0.081 ns instead of -0.023 ns, a loss of
  0.125 ns from its repair estimate instead of 0.229 ns; the ECO margin is
  0.3 ns, 0.15 ns kept for a change plus that loss (runs/eco-a.rst). It
  reads its SDC after extraction and repairs hold with a margin of 0.08 ns
  (runs/eco-b.rst), and its clock guards leave out the idle spare
  flip-flops. The trunk centre net's open after the ECO stage is traced to
  the router reading the double-width trunk wires at default width in a
  new session; the repair of open nets stays.
- An electrical stage after the ECO sizes up, in place, the driver of each
  pin still over its slew or load limit on the extracted wires and routes
  its nets again; it stops when no buffer of the kit mends a miss.
- A metal-only change stage, `make metal-eco CHANGE=eco/NAME.tcl`, that
  reconnects pins only, routes the changed nets in a scratch session with
  every other net held as special wiring and splices them back
  (DEVELOPERS.md, runs/metal-a.rst). Its sign-off configuration keeps
  `base_layers`, `pins`, `outline` and `clock_tree` under `[frozen]`.
- Chained long-wire repeaters are `buf_4`: release-h, the first clean run
  with spares and capture placement, failed sign-off at -0.023 ns on the
  bank-selected word of stage 4, whose wire now follows the capture
  register through up to 28 `buf_2` repeaters (runs/release-1.2.rst).
- The tree stage's estimate check reads resistance as well as capacitance
  and fails on the platform's clock resistance alone (+209%).
- Power by group with the spares apart (`scripts/power_groups.py`), the
  spare list among the hand-off views (`tdu_spares.csv`), design review
  rows U1 to U7.

Known weaknesses, as they stand:

- The power check weighs each SRAM clock edge by how long each enable is
  high over the whole run, as if the enables were independent of the
  clock. Since the SRAM clock gates pass only the edges of an access, this
  counts about 0.6 of the 13.5 mW that the workload's SRAM accesses take
  at the slow corner on release-e, so that layout would draw about
  33.6 mW counted at every edge against the 20.7 mW recorded
  (doc/specification.rst, power). Sign-off's figure passes and is the one
  recorded; the hand count is not a check.
- In release 1.0 the clock tree misses its skew limit before the ECO stage
  (0.893 ns) and meets it (0.512 ns) only because the ECO stage delays 307
  early leaves; its trunk routes on Metal2 and Metal3 at default width;
  repair on the global routes ends at -0.453 ns; three SRAM data-pin gates
  read 200.8 to 206.8 against the antenna rule's 200 when a diode that
  only a higher metal joins gets no credit (`make check-antenna-strict`).
  Release 1.1 addresses all four.
- The ECO stage's setup margin of 0.3 ns rests on a loss of 0.125 ns
  between its repair estimate and its extraction (release-g); release-i
  lost 0.119 ns, release-j 0.153 ns, which left its setup at the +0.15 ns
  target's edge, and release-k 0.056 ns. The loss is not bounded by
  anything but these four runs.
- The ECO stage's diode repair works from global routes. In release-k it
  left one net over the antenna ratio and went on; the electrical stage
  after it now puts a diode at each gate pin still over the ratio and
  stops if one remains after routing, but the ECO stage itself does not
  stop.
- A reset shorter than the minimum of four cycles can clear the output
  side and leave the input stage running (the `short_reset` task of
  tests/formal/line_start.sby shows one), so the minimum length is a hard
  requirement on the SoC. Sign-off's mutant proof does not bound the reset
  length, so it keeps mutant 109, the lost reset of `s6_line_start` in
  `tdu_output`, as a survivor; tests/formal/line_start.sby proves it
  changes no output within the minimum length (runs/bench.rst).
- The request check in `tdu_bank` is simulation code in the RTL: a copy
  of the request taken at the falling edge, read only by an assertion.
  Synthesis drops it; it runs in every bench run on the RTL, and not on
  netlists.
- Sign-off times the release paths from `rst_n` but not the assertion path
  through the synchronizer's clear arc; only `make check-reset-pin` holds
  that path to the SDC's bound.
- A design net's wire can lie over a spare's pin, and the metal-only stage
  then cannot reach that spare without moving the wire (rehearsal-a's
  first island pair). The islands are not kept clear of other nets'
  wiring, and the island report does not say which spares are reachable.
- Detailed routing spends most of its time at one spot, the pins of bank
  7 at the east strip's lower channel mouth, in single-threaded passes
  of up to 21 minutes (release-i and release-j alike). Release-k's
  routing took 2 h 02 min, and its ECO stage's routing spent about
  20 minutes in one such pass.
- The fitted placement figures still differ from extraction net by net
  (long clock nets' wire delay at a median of 0.68 to 0.75 times
  extraction), so the routed tree spreads more than the tree stage
  balanced it to on estimates.
- The ECO stage's detailed routing, in a session of its own, reads the
  double-width trunk wires at default width, marks a spacing fault on the
  trunk's centre net and reroutes it, leaving a pin open; the stage's
  repair of open nets routes it again (release-g to release-j; in
  release-k it found no open net). Destroying the trunk wires before that
  routing kept the net whole in one trial, but the stage does not do so.

The figures below are from the runs named in each row; release-k is
release 1.3, and rows measured on it give release 1.2's value (release-j)
beside where it moved.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice-pair cycles (bench workload) | at most 8,200 | 8,196 | bench `test=workload` | 1b11c0f |
| Latency, input register to tagged output | exactly 10 cycles | 10 on the RTL and on the final netlist | bench; release-k, `make check-latency` | 2b36eb2 |
| Open-cluster slots | 4 to 12, cells nearest 32,000 | 6 slots, 32,243 cells without buffers and ties, 39,357 with them, and 8 SRAMs (release 1.1: 31,586 and 38,665) | release-k, sign-off's size check | 2b36eb2 |
| SRAM area | at least 2,111,000 um2 | 2,111,569 um2 (8 x 263,946) | release-g | f1b8227 |
| Starting utilization | 52% | 52.15% (release 1.1: 51.97%) | release-k, `make check-utilization` | 2b36eb2 |
| Outline | frozen at RTL freeze | core 2806.56 x 1871.10 um, die 2857.44 x 1924.02 um (5,497,772 um2) | release-g | f1b8227 |
| Setup at the slow corner, placed, ideal clock, +12% capacitance | no worse than -0.49 ns | -0.031 ns, TNS -0.106 ns (release 1.0: -0.011, -0.075 ns) | release-g | f1b8227 |
| Global route | no overflow | none | release-g | f1b8227 |
| Stage balance, ratio, range, background | within 1.5 ns after routing | 0.300 ns (+0.544, +0.514, +0.245 ns), extracted (release 1.2: 0.596 ns) | release-k | 2b36eb2 |
| Setup, routed, every corner and mode | at least +0.15 ns (release 1.2) | +0.245 ns, func at the slow corner (release 1.2: +0.150 ns) | release-k | 2b36eb2 |
| Hold, routed, every corner and mode | at least +0.04 ns at the fast corner (release 1.2) | +0.077 ns at the fast corner, func mode, to an SRAM address pin (release 1.2: +0.079 ns) | release-k | 2b36eb2 |
| Clock insertion delay and skew, after the ECO stage | 2.7 ns and 0.6 ns | 1.846 ns and 0.421 ns, extracted (release 1.2: 1.930 and 0.449 ns) | release-k, `make check-clock-tree` | 2b36eb2 |
| Clock insertion delay and skew, before the ECO stage | 2.5 ns and 0.45 ns | 1.846 ns and 0.421 ns, extracted, no leaf delayed and no SRAM clock buffer added (release 1.2: 1.923 and 0.441 ns) | release-k | 2b36eb2 |
| Clock buffers and inverters | fewer than release 1.0 | 1,169 (release 1.0: 1,710; release 1.2: 1,120) | release-k, `make check-clock-tree` | 2b36eb2 |
| DRC and LVS, kit decks | clean | both pass, spares included, DRC 59 minutes | release-k | 2b36eb2 |
| Power, workload at the slow corner | below release 1.0's 20.66 mW | 20.55 mW; clock network 6.13 mW, spares 0.070 mW (release 1.2: 20.35 and 5.98 mW) | release-k, `build/power_groups.txt` | 2b36eb2 |
| Static IR drop | 3% per rail | 0.143% (1.54 mV) on the worse rail (release 1.2: 0.143%) | release-k | 2b36eb2 |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs and the reset sweep bench pass, lines 100% (916 of 916), branches 100% (287 of 287), mutants 30 of 30 and 19 of 20 caught; mutant 109 survives and is proved to change no output within the minimum reset length (runs/bench.rst); 100 and 101 set aside by rule | release-k | 2b36eb2 |
| Scan chains | 8 chains of at most 800 | 8 chains (seven of 667, one of 664, the 57 spare flip-flops on them), shift passes on the final database | release-k, `make check-scan-shift` | 2b36eb2 |
| TopMetal2 | nothing drawn | no shape in the GDS | release-k | 2b36eb2 |
| Electrical (slew, load, fanout) | Liberty limits | passes, clock-pin slew 69 ps (release 1.2: 73 ps); worst SRAM data-pin slew 0.578 ns against 0.595 ns | release-k | 2b36eb2 |
| Antenna, diodes credited only below the layer checked | ratio 200 | no gate over 200 (the deck reports only gates over the ratio; release 1.0: three SRAM data-pin gates at 200.8 to 206.8) | release-k, `make check-antenna-strict` | 2b36eb2 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` 30, record 17 of 17 | release-k | 2b36eb2 |
| Metal-only change on the base | SIGNOFF PASS under `[frozen]` | SIGNOFF PASS, 30 checks; 9 nets rerouted, no cell added, moved or resized; the design's worst setup +0.1498 ns after the change against +0.1500 before | rehearsal-b | 4228938 and eco/rehearsal.tcl |
| Spare islands | every register within 200 um of a free spare of each kind | 57 islands, 1,368 cells, 17,375 um2 (2.39% of the final cell area); worst 181.2 um (a21oi) | release-k, `make check-spares` | 2b36eb2 |
| Capture flip-flops | within 30 um of their `A_DOUT` pin | all 512, at most 15.78 um, median 12.28 um; no buffer between pin and register; read setup at least +1.195 ns, next stage at least +0.799 ns (release 1.1: 204 over 30 um, up to 1,801 um, six buffers) | release-k, `make check-capture` | 2b36eb2 |
| Trunk nets on Metal4 to TopMetal1 | at least 90% | 98.6 to 99.8% | release-k | 2b36eb2 |
| Reset at the pin | every path from `rst_n` within 4.854 ns, clear arc included | release 0.822 ns, assertion through the second stage's clear 1.379 ns | release-k, `make check-reset-pin` | 2b36eb2 |
| CI (`.ci/run`) in a fresh clone | about 20 minutes | 6 min 11 s, test and flow side by side, empty HOME, with the sign-off's release run sharing the machine | CI of 2b36eb2 | 2b36eb2 |

The cell counts in the table are sign-off's, on the synthesized netlist:
the SRAMs are left out, and the one delay cell counts as a buffer.
On release-g's netlist `make cells` counted every instance, 38,673 in all
and 31,595 without buffers and ties. Of the 52 mutants that release-e drew,
two in control logic were replaced by new draws: one was proved to change
no output, and one was set aside without proof by sign-off's rule for SRAM
pins and scan mode.

Figures that rest on a model alone (the SRAMs' Liberty and the kit's
typical-only data) are estimates. Left unchecked: the SRAMs' insides (DRC
and LVS read each SRAM as a black box), metal density and fill, which the
chip adds, the kit's extra DRC rules (the `--release` run leaves them out
above 10,000 cells), glitch power, and the scan mode beyond the chains'
shift.

## Using it

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command; only its verdict SIGNOFF PASS signs the design off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`
- Verilator 5 and Icarus Verilog 13
- SymbiYosys (`sby`) with the ABC and Yices engines
- KLayout with its Python module
- Python 3.11 with pytest
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`

The test command is

    make test

which runs the model's unit tests, the three proofs under tests/formal that
mutants left by a seeded draw change no output, and the sign-off command's
lock, design, bench, coverage and mutants checks on the RTL. `make ci-flow`
synthesizes the design and takes it through global placement, register
cloning and scan stitching, then runs the placed-design check, its fault
case, the early sign-off run and the island report with its fault case.
CI runs both side by side. `make signoff`
builds every stage from the sources (synthesis, floorplan, scan, power grid,
global placement with the register clones, placement repair, clock tree,
global route and repair, detailed route, ECO, the electrical stage, fill
and GDS), writes the
hand-off views into build/views (GDS, LEF abstract, Liberty and SPEF for
each corner in a session of its own, final netlist, an SDC for each mode),
reads them back in a fresh session for each corner and mode, and runs the
whole sign-off with `--record` and the project's own checks beside it on the
final netlist and the slow corner's SPEF. It took 3 h 30 min on 8 threads in
release-i, with other runs sharing the machine, and 2 h 22 min in
release-g; release-j's detailed routing alone took 2 h 41 min. In
release-k the stages up to the views took 3 h 29 min (detailed routing
2 h 02 min, the ECO stage 58 min), and the electrical stage with
everything after it, sign-off included, 1 h 18 min.
`make own-checks` and `make own-faults` run the project's own
checks and show each one failing on its bad input; `make
check-antenna-strict` is a probe of the final GDS beside them
(scripts/README.rst). `make metal-eco CHANGE=eco/NAME.tcl` makes a
metal-only change on the final database in build/metal/NAME, and
`signoff run signoff/NAME.toml` signs it off (DEVELOPERS.md). `make cases`
regenerates the bench vectors from the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review table |
| `rtl/` | SystemVerilog, one module per file, top `tdu` |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | bench vectors written by the generator, and inputs of the own checks |
| `tests/formal/` | harnesses and SymbiYosys files of the mutant proofs |
| `tests/reset_sweep_tb.sv` | second testbench, resets at every depth of the pipeline |
| `tb/` | self-checking top-level testbench |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs, their records and pictures |
