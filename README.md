# Cannonball-TDU

Cannonball-TDU is the slice-pair target detector of a gated camera. It takes
both range-gate taps of the 128x128 APD sensor, two pixels a cycle, and tags
each pixel with its range, a detection flag against a learned background and
an 8-connected cluster label exactly 10 cycles later. For each cluster it
sends a 64-bit centroid record on a valid/ready port. The block `tdu` is one
flat hard macro in IHP SG13G2 at 103 MHz with about 32,000 standard cells and
eight 1024x64 SRAMs.

![routed tdu](runs/route.png)

The picture is release 1.0, the routed design of run release-e
(`make route-image`): the two SRAM strips at the west and east edges with
their channels, the logic between them and the wires that cross from the
channels to the centre.

## Status

Release 1.0 is run release-e at commit 335463b, signed off: one `make
signoff` from a clean clone, with build/ a link to a new, empty folder,
built every stage on 8 threads in 2 h 16 min and ended in SIGNOFF PASS with
29 checks, and `signoff run signoff/tdu.toml --release` passed with 30
(runs/release-1.0.rst). DEVELOPERS.md says how to rebuild it; nothing since
changes what that commit builds. The table below gives its figures.

Release 1.1, which changes the flow only, is open. Its first clean run,
release-f at commit 7c03a35, built every stage from an empty build folder
and met the clock targets before the ECO stage, but sign-off failed on one
net that the ECO stage's detailed routing left open (runs/release-1.1.rst):

- Every stage that estimates wires reads figures fitted from release-e's
  extraction (runs/wire_fit.rst); estimates and extraction are compared in
  runs/wire_correlation.rst, which also sets the repair margins.
- Before the ECO stage the routed, extracted tree has 0.402 ns of skew and
  1.995 ns of insertion delay (targets 0.45 and 2.5 ns; release-e 0.893
  and 2.365 ns). The ECO stage's leaf-delay pass delayed no leaf (307 in
  release-e). The tree has 286 balancing buffers against 463, and 1,225
  buffers and inverters in all against 1,710.
- The four trunk nets route on Metal4 and Metal5 at double width, 98.5 to
  99.8% of their length after detailed routing, and the route stage stops
  below 90%. The global-route stage's rule that matched no net is removed.
- Repair on the global routes ends at -0.024 ns, within its margin of
  0.05 ns, against -0.453 ns behind rebuffer chains in release-e.
- SRAM input pins of nets that reach Metal5 get a diode beside the pin
  (417 in release-f).
- Open: the ECO stage's detailed routing rerouted the trunk's centre net
  (`clock_centre_net12424`, double-width rule) and left the pin of one
  branch buffer unconnected, with three minimum-area shapes on the same
  net. Sign-off failed on routing (the open and the three shapes) and
  parasitics (the same net), and the read-back of the views failed on it;
  its other checks that had ended by then passed, setup, hold, electrical,
  power and IR drop among them. The stage's own checks did not see it,
  since `design_is_routed` only asks that every net has a wire. The ECO
  stage is to check for open nets after its last routing and route them
  again, and its detailed routing of a trunk net is to be understood,
  before the next clean run.
- With the one net open, release-f's sign-off read 19.99 mW against
  20.66 mW (clock network 5.93 against 6.26 mW), 711,515 um2 of cells
  against 736,750, setup +0.018 ns and hold +0.027 ns against +0.171 and
  +0.058 ns; the record gives the worst paths. A clean run with the ECO
  stage's repair of open nets (release-g, commit f1b8227) is to record
  release 1.1; the hand-off views, the integration notes' clock figures
  and the README's table stay release 1.0's until then.
- The strict antenna probe found no gate over 200 on release-f's GDS,
  against three SRAM data-pin gates at 200.8 to 206.8 on release-e's.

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
- The fitted placement figures still differ from extraction net by net
  (long clock nets' wire delay at a median of 0.68 times extraction on
  release-e), so release-f's routed tree spreads 0.402 ns where the tree
  stage balanced it to 0.270 ns on estimates.
- Fewer balancing chains left more hold to repair after the tree in
  release-f (226 buffers against 90).

The figures below are from the runs named in each row; release-e is the
release.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice-pair cycles (bench workload) | at most 8,200 | 8,196 | bench `test=workload` | 1b11c0f |
| Latency, input register to tagged output | exactly 10 cycles | 10 on the RTL and on the final netlist | bench; release-e, `make check-latency` | 335463b |
| Open-cluster slots | 4 to 12, cells nearest 32,000 | 6 slots, 31,586 cells without buffers and ties, 38,665 with them, and 8 SRAMs | release-e, sign-off's size check | 335463b |
| SRAM area | at least 2,111,000 um2 | 2,111,569 um2 (8 x 263,946) | release-e | 335463b |
| Starting utilization | 52% | 51.97% | release-e | 335463b |
| Outline | frozen at RTL freeze | core 2806.56 x 1871.10 um, die 2857.44 x 1924.02 um (5,497,772 um2) | release-e | 335463b |
| Setup at the slow corner, placed, ideal clock, +12% capacitance | no worse than -0.49 ns | -0.011 ns, TNS -0.075 ns | release-e | 335463b |
| Global route | no overflow | none, 15 rounds, 1 min 3 s | release-e | 335463b |
| Stage balance, ratio, range, background | within 1.5 ns after routing | 0.938 ns (+0.928, +1.109, +0.171 ns), extracted | release-e | 335463b |
| Setup, routed, every corner and mode | no negative slack | +0.171 ns, func at the slow corner | release-e | 335463b |
| Hold, routed, every corner and mode | no negative slack | +0.058 ns at the fast corner | release-e | 335463b |
| Clock insertion delay and skew | 2.7 ns and 0.6 ns | 2.365 ns and 0.512 ns, extracted | release-e, `make check-clock-tree` | 335463b |
| DRC and LVS, kit decks | clean | both pass, DRC 31 minutes (13 in the `--release` run) | release-e | 335463b |
| Power, workload at the slow corner | 40 to 60 mW planned | 20.7 mW | release-e | 335463b |
| Static IR drop | 3% per rail | 0.133% (1.44 mV) on the worse rail | release-e | 335463b |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs pass, lines 100% (909 of 909), branches 100% (287 of 287), mutants 30 of 30 and 20 of 20 caught, none surviving | release-e | 335463b |
| Scan chains | 8 chains of at most 800 | 8 of 660 with the clones, shift passes | release-e, `make check-scan-shift` | 335463b |
| TopMetal2 | nothing drawn | no shape in the GDS | release-e | 335463b |
| Electrical (slew, load, fanout) | Liberty limits | passes, clock-pin slew 60 ps at the typical corner | release-e | 335463b |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` 30 | release-e | 335463b |
| CI (`.ci/run`) in a fresh clone | about 20 minutes | 3 min 19 s, test and flow side by side | CI of 335463b | 335463b |

The cell counts in the table are sign-off's, on the synthesized netlist:
the SRAMs are left out, and the one delay cell counts as a buffer.
`make cells` counts every instance of the same netlist, 38,673 in all and
31,595 without buffers and ties. Of the 52 mutants that release-e drew,
two in control logic were replaced by new draws: one was proved to change
no output, and one was set aside without proof by sign-off's rule for SRAM
pins and scan mode.

Figures that rest on a model alone (the SRAMs' Liberty and the kit's
typical-only data) are estimates. Left unchecked: the SRAMs' insides (DRC
and LVS read each SRAM as a black box), metal density and fill, which the
chip adds, the kit's extra DRC rules (the `--release` run leaves them out
above 10,000 cells), glitch power, and the scan mode beyond the chains'
shift. Three SRAM data-pin gates read an antenna ratio of 200.8 to 206.8
against the rule's 200 when diodes that only a higher metal joins get no
credit (`make check-antenna-strict`, release-e); sign-off's antenna check
passes them.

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

which runs the model's unit tests, the two proofs under tests/formal that
mutants left by a seeded draw change no output, and the sign-off command's
lock, design, bench, coverage and mutants checks on the RTL. `make ci-flow`
synthesizes the design and takes it through global placement, register
cloning and scan stitching, then runs the placed-design check, its fault
case and the early sign-off run. CI runs both side by side. `make signoff`
builds every stage from the sources (synthesis, floorplan, scan, power grid,
global placement with the register clones, placement repair, clock tree,
global route and repair, detailed route, ECO, fill and GDS), writes the
hand-off views into build/views (GDS, LEF abstract, Liberty and SPEF for
each corner in a session of its own, final netlist, an SDC for each mode),
reads them back in a fresh session for each corner and mode, and runs the
whole sign-off with `--record` and the project's own checks beside it on the
final netlist and the slow corner's SPEF. It took 2 h 16 min on 8 threads in
release-e. `make own-checks` and `make own-faults` run the project's own
checks and show each one failing on its bad input; `make
check-antenna-strict` is a probe of the final GDS beside them
(scripts/README.rst). `make cases` regenerates the bench vectors from the
model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review table |
| `rtl/` | SystemVerilog, one module per file, top `tdu` |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | bench vectors written by the generator, and inputs of the own checks |
| `tests/formal/` | harnesses and SymbiYosys files of the mutant proofs |
| `tb/` | self-checking top-level testbench |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs, their records and pictures |
