# Developing Cannonball-TDU

## Builds

Every stage writes into `build/flow` and runs again only when the content
of its inputs changes. `build` may be a link to a folder elsewhere, such as
a cache disk. Stages pin their thread count at eight, and results repeat
exactly only at that count.

## Releasing

A release is built from a clean checkout of its commit, with an empty build
folder:

    git clone REPOSITORY tdu && cd tdu
    mkdir -p /path/to/empty/folder && ln -s /path/to/empty/folder build
    make signoff
    signoff run signoff/tdu.toml --release --out build/signoff/release

`make signoff` runs every stage, writes and reads back the hand-off views,
and runs sign-off with `--record`, which rewrites `runs/signoff.csv`, with
the project's own checks beside it. The `--release` run adds the kit's
release checks and compares the figures with that record. The release
record in `runs/` gives the commit, the verdict of both runs, the wall time
and thread count, and every figure against the previous release; the new
`runs/signoff.csv` is committed with it, and every figure that moved by
more than 2% is listed with its reason.

Release 1.0 is commit 335463b, release 1.1 is commit f1b8227, release 1.2
is commit 4228938 (run release-j; release-i, an earlier signed-off run of
release 1.2 that missed three targets, is commit 2dc6b24) and release 1.3
is commit 2b36eb2 (run release-k). Checking one out and running the steps
above rebuilds it, on 8 threads as the releases were run; later commits do
not change what those commits build.

A metal-only change on a release is built on that release's build folder
(`make metal-eco CHANGE=eco/NAME.tcl`, below) and signed off with its own
configuration, `signoff run signoff/NAME.toml --record --out
build/signoff/NAME`.

## Wire figures

The placement and global-route estimates of every stage, and the project's
own timing scripts, read `flow/wire_rc.tcl`. It is generated from the
extraction of a routed build and committed, since a clean build has no
extraction to fit to:

    make wire-fit WIRE_FIT_DB=build/flow/5_route.odb WIRE_FIT_SPEF=build/flow/5_route.slow.spef WIRE_FIT_RUN="NAME 5_route"

Fitting again changes the inputs of every stage from floorplan on. Compare
the new figures with extraction first (`make wire-correlation`, record in
`runs/wire_correlation.rst`), and set the repair margins in
`flow/route_repair.tcl` and `flow/eco.tcl` from that comparison.

## Metal-only changes

A metal-only change reconnects pins of cells that are already placed, such
as spare cells, their ties and the nets that the change cuts. Every cell
keeps its master and place, fill included. The change is a short Tcl file
under `eco/`, written with these commands:

| Command | Effect |
|---|---|
| `reconnect INST PIN NET` | moves the pin onto an existing net |
| `disconnect INST PIN` | leaves the pin unconnected |
| `new_net NET` | makes an empty net for the reconnects that follow |
| `nearest_spare MASTER X Y` | names the spare of that master nearest to (X, Y) in um whose inputs are tied or free |

    make metal-eco CHANGE=eco/NAME.tcl

reads `build/flow/6_final.odb` and `6_final.def` and writes
`build/metal/NAME/6_final.odb`, `.def` and `.gds`. The base build is only
read. `METAL_BASE=` names another base build, and `FINISHED=` takes it as it
stands. The instances that the change reconnects lose their dont_touch.

The changed nets are routed in a second OpenROAD session, read from a DEF of
the changed database, in which every other net is special and carries its
wires as special boxes. The router can then move none of them, clock trunks
included. The new wires are copied into the changed database net by net.
A changed net over the antenna ratio is routed again with layer jumpers, and
then given a spare `sg13g2_antennanp` beside its farthest gate. The stage
never adds a diode. A changed net that extraction finds open is routed again
in the same way.

The stage stops when a cell was added, moved or resized, when the router
leaves a violation, when a net outside the change differs in the DEF
(`scripts/metal_diff.py`), or when a changed path ends below zero slack or
loses slack where the base was already below zero. Such a path is repaired
in the change itself, with a spare `sg13g2_buf_4` or `sg13g2_dlygate4sd3_1`
reconnected into it. The stage writes these files beside the database:

| File | Contents |
|---|---|
| `6_metal_nets.txt` | the changed nets, one a line |
| `6_metal_timing.txt` | setup slack (slow) and hold slack (fast) through each changed net and pin, before and after |
| `6_metal_route.log`, `6_metal_route.wires` | the scratch route and the wires taken from it |

Sign-off judges a change with its own configuration, modelled on
`signoff/rehearsal.toml`. It keeps the base's synthesis netlist, since
the RTL is unchanged, and its `[frozen]` table starts from the base's final
database and keeps `base_layers`, `pins`, `outline` and `clock_tree`. Its goal
bounds `nets_rerouted` by the count in `6_metal_nets.txt`.

`eco/rehearsal.tcl` is the change that release 1.2 was rehearsed with, a
path timed in func through spare gates of two islands into a spare
flip-flop. It picks its register and islands from the database it runs
on, and was run on the build of commit 4228938 (rehearsal-b).
`eco/rehearsal_b.tcl` runs it with island 44 of release-i left out, for
the build of commit 2dc6b24 (rehearsal-a). Neither has been run on release
1.3's layout. `eco/dev_scan_swap.tcl` swaps two flip-flops of one scan
chain. It follows the scan order of release 1.1 and needs no spare cells.
