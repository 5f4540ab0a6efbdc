# Cannonball-TDU

Cannonball-TDU is the slice-pair target detector of a gated camera. It takes
both range-gate taps of the 128x128 APD sensor, two pixels a cycle, and tags
each pixel with its range, a detection flag against a learned background and
an 8-connected cluster label exactly 10 cycles later. For each cluster it
sends a 64-bit centroid record on a valid/ready port. The block `tdu` is one
flat hard macro in IHP SG13G2 at 103 MHz with about 32,000 standard cells and
eight 1024x64 SRAMs.

![routed tdu](runs/route.png)

The picture is release 1.0, the routed design of run release-d
(`make route-image`): the two SRAM strips at the west and east edges with
their channels, the logic between them and the wires that cross from the
channels to the centre.

## Status

Release 1.0 is the layout of run release-d at commit f0f6be6. Its whole
sign-off run, started by `make signoff`, ends in SIGNOFF PASS at `tdu`, and
every project check passes on the same layout (runs/release-1.0.rst). The
pending list is empty.

One condition of a clean release is not met. release-d did not start from an
empty build folder: make took the stages up to detailed routing from
release-b, a `make signoff` from an empty build at commit 714e469, because
their inputs are unchanged in content at f0f6be6, and rebuilt the ECO stage,
fill, the GDS, the views and sign-off. A `make signoff` from an empty build
at f0f6be6 has not been made. The sign-off command's `--release` run on
release-d's build passed, with 30 checks and the record within 2%.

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

The figures below are from the runs named in each row.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice-pair cycles (bench workload) | at most 8,200 | 8,196 | bench `test=workload` | 1b11c0f |
| Latency, input register to tagged output | exactly 10 cycles | 10 on the RTL and on the final netlist | bench; release-d, `make check-latency` | f0f6be6 |
| Open-cluster slots | 4 to 12, cells nearest 32,000 | 6 slots, 31,595 logic cells (38,673 with buffers and ties) | release-a, `make cells` | 88bc9ed |
| SRAM area | at least 2,111,000 um2 | 2,111,569 um2 (8 x 263,946) | release-a | 88bc9ed |
| Starting utilization | 52% | 51.97% | release-a | 88bc9ed |
| Outline | frozen at RTL freeze | core 2806.56 x 1871.10 um, die 2857.44 x 1924.02 um (5,497,772 um2) | release-a | 88bc9ed |
| Setup at the slow corner, placed, ideal clock, +12% capacitance | no worse than -0.49 ns | -0.011 ns, TNS -0.075 ns | release-b (placement of release-d) | 714e469 |
| Global route | no overflow | none, 15 rounds, 1 min 4 s | release-b | 714e469 |
| Stage balance, ratio, range, background | within 1.5 ns after routing | 0.938 ns (+0.928, +1.109, +0.171 ns), extracted | release-d | f0f6be6 |
| Setup, routed, every corner and mode | no negative slack | +0.171 ns, func at the slow corner | release-d | f0f6be6 |
| Hold, routed, every corner and mode | no negative slack | +0.058 ns at the fast corner | release-d | f0f6be6 |
| Clock insertion delay and skew | 2.7 ns and 0.6 ns | 2.365 ns and 0.512 ns, extracted | release-d, `make check-clock-tree` | f0f6be6 |
| DRC and LVS, kit decks | clean | both pass, DRC 32 minutes | release-d | f0f6be6 |
| Power, workload at the slow corner | 40 to 60 mW planned | 20.7 mW | release-d | f0f6be6 |
| Static IR drop | 3% per rail | 0.133% (1.44 mV) on the worse rail | release-d | f0f6be6 |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | pass, 30 of 30 and 20 of 20 | `make test` | 1b11c0f |
| Scan chains | 8 chains of at most 800 | 8 of 660 with the clones, shift passes | release-d, `make check-scan-shift` | f0f6be6 |
| TopMetal2 | nothing drawn | no shape in the GDS | release-d | f0f6be6 |
| Electrical (slew, load, fanout) | Liberty limits | passes, clock-pin slew 60 ps at the typical corner | release-d | f0f6be6 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | release-d | f0f6be6 |
| CI (`.ci/run`) in a fresh clone | about 20 minutes | 3 min 43 s, test and flow side by side | fresh clone | f0f6be6 |

Figures that rest on a model alone (the SRAMs' Liberty and the kit's
typical-only data) are estimates, and DRC reads each SRAM as a black box.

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
final netlist and the slow corner's SPEF. It takes about three hours on 8
threads. `make own-checks` and
`make own-faults` run the project's own checks and show each one failing on
its bad input. `make cases` regenerates the bench vectors from the model.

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
