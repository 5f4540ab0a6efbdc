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

Release 1.0 is commit 335463b. Checking it out and running the steps above
rebuilds it; later commits do not change what that commit builds.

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
