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

Release 1.0 is run release-e at commit 335463b. One `make signoff` from a
clean clone, with build/ a link to a new, empty folder, built every stage
from synthesis to the GDS and the hand-off views on 8 threads in 2 h 16 min,
and its whole sign-off run ended in SIGNOFF PASS at `tdu` with 29 checks
passed, writing runs/signoff.csv with `--record`. Every project check passes
on the same layout. `signoff run signoff/tdu.toml --release` then passed
with 30 checks, the record within 2% (runs/release-1.0.rst). The pending
list is empty. Closed: the stage-5 setup miss, the register clones, the
release and its hand-off views. Open: nothing that sign-off or the project's
checks judge; what they leave unchecked is listed below the table. Known
weaknesses of the flow, left as they are in release 1.0:

- The clock tree is balanced on placement estimates and misses its skew
  limit once extracted (0.892 ns in release-b); the ECO stage
  brings it to 0.512 ns by delaying 307 early leaves. A trace of every sink
  (runs/clock_trace.rst) puts the cause in the estimate's clock wire
  resistance, three to five times the extracted one: branches balanced by
  long wires arrive up to 1.07 ns early once routed. The fix in the tree
  stage has not been tried.
- The trunk nets carry a double-width rule on Metal5 and TopMetal1 but are
  routed on Metal2 and Metal3, and the global-route stage's rule for the
  inner clock nets matches no net, so the whole tree routes at the default
  width (doc/specification.rst, the clock tree).
- Repair on the global routes ends at -0.453 ns behind rebuffer chains on
  the cluster unit's paths; the ECO stage on extracted wires recovers them.
- Detailed routing took 57 and 71 minutes for the same result in release-b
  and release-e.

release-e gave the same figures as release-d, the first layout to pass
(commit f0f6be6), which had taken the stages up to detailed routing from
release-b's build: its final netlist is the same file, and its GDS differs
only in the dates that it carries.

The stage-5 setup miss of the earlier layout (signoff-s6b, -0.204 ns) was
closed by three changes, each judged at placement or global route
(runs/closure.rst):

- The update was restructured so that the sign of the difference selects
  the updated deviation instead of standing in series with the shift and
  the add (commit 1b11c0f). The path went from -0.337 and -0.249 ns to
  -0.002 and +0.227 ns after placement repair, timed alike.
- Every stage times on the slow corner's capacitance as sign-off extracts it
  (+12%), repair on the global routes keeps 0.25 ns of margin and the ECO
  stage 0.3 ns.
- High-fanout registers, the band, threshold and advance settings and the
  `s4_mean` bits are cloned from placed timing, 107 registers into 132
  clones, all on the scan chains (runs/clones.rst).

The first `make signoff` from a clean clone (release-a, commit 88bc9ed)
stalled in detailed routing at the mouth of the channel between SRAMs 6
and 7, and partial placement blockages at the channel mouths cured it
(release-b). release-b's sign-off failed on four SRAM write-data pins over
their slew limit, and its clock skew was 0.892 ns against 0.6 ns. The ECO
stage now buffers such SRAM pins in their own channel and delays the early
clock leaves (release-c and release-d).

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
