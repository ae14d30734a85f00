# Working on slot_sync

## Build folder

Every result goes under build/, which is not committed. Make it a link to an empty folder on a
disk with room (a whole build with the views and both sign-off runs takes about 20 GB):

```sh
mkdir -p /var/cache/slot_sync/build
ln -s /var/cache/slot_sync/build build
```

A release run starts from a clean checkout with build/ linked to a fresh, empty folder, so that no
result of an earlier tree is read. `make BUILD=DIR ...` puts a second build beside the first, for
a trial that must not touch it.

## Stages

| Stage | Command | Database |
|---|---|---|
| Synthesis | `make synth` | build/synth/slot_sync.v |
| Floorplan, macros, pins, grid | `make floorplan` | build/flow/pdn.odb |
| Placement, scan, spare cells | `make place` | build/flow/place.odb |
| Clock trees and repair | `make cts` | build/flow/cts.odb |
| Global and detailed routing | `make route` | build/flow/route.odb |
| Final repair, fill, reports | `make final` | build/flow/final.odb |
| GDS merge and picture | `make gds picture` | build/flow/final/slot_sync.gds |

Each stage is redone only when the content of its inputs changes, not their dates. The stamps in
build/stamps hold the inputs' hashes, so `make -n` lists synthesis even when it will not run.

The layout runs on 8 threads (THREADS in flow/settings.mk). Results repeat exactly at a fixed
thread count, so trials at another count are judged against each other and never mixed with a
release build.

## Checks

- `make verify` and `make verify_bad_cases` run the own checks and show each one fail on its bad
  input. `make -j 2` suits them.
- `make clock_report`, `make check_floorplan`, `make check_final` and `make check_route` read the
  layout.
- `signoff run signoff/NAME.toml --only GROUPS --out build/signoff/NAME` runs some of the sign-off
  while working. A run empties its --out folder, so give each run its own.
- A whole sign-off run takes about 70 minutes and much memory. Run one at a time.
- `make bench_bad` meets the testbench's core period and decoder reset checks with copies of the RTL
  that break them, at both grades, and sees the corrected free run's guard fire with clk_hi at
  3.0 ns. The decoder gate case runs from 64 random starts, and the RTL must pass from every one.

## ECO

eco/ keeps the metal-only ECO that qualified the register address on the release 1.2 layout. The
RTL now holds that change, so make no longer runs the stage. eco/README.rst names the commit at
which it runs.

## Release

1. A clean checkout, with build/ linked to a fresh, empty folder.
2. `make signoff SIGNOFF_RECORD=--record`, which builds everything, runs the own checks and the
   sign-off of both grades one after the other, and renews runs/signoff.csv. Commit the record.
3. `make release` runs the sign-off of both grades with the release bars. A release run compares
   its figures with the committed record and will not write it.
4. Short excerpts of each run go to runs/excerpts, and the run record to runs/.
