# Floating-tap FFE

The floating-tap feed-forward equalizer of a 106.25 Gb/s PAM4 receiver lane,
hardened on ASAP7 at 1.107 GHz (0.903 ns). Every cycle it takes 48 ADC samples
and the 48 main-FFE samples of the same symbols, and adds up to `NUM_TAPS`
far-reflection taps to them. Each tap interpolates a window of past ADC
samples at a programmable delay (4-point cubic Lagrange Farrow filter, 1/16 UI
steps), scales it by a signed gain, and is adapted by a sign-sign LMS engine
from the slicer's error signs. The top level `floating_ffe` holds the sample
buffer (twelve `fakeregfile_64x64` macros), the fetch scheduler, rotators, LMS
engine and APB register file; eight hardened `farrow_tile` partitions compute
six output phases each. `NUM_TAPS` is 2.

![routed tile](runs/farrow_tile_routed.png)

The picture shows the routed `farrow_tile` of run tile-5: SLVT cells in red,
LVT in yellow, RVT in blue and M5 in green, window and main-path pins on the
west edge and results on the east edge.

## Status

**Not signed off.** Both tile levels are: the tile of record (run tile-5,
rebuilt from a clean checkout) and its Vt recovery ECO (run tile-6, with its
own configuration and a `[frozen]` table) each end in SIGNOFF PASS with 28
checks passed. The tile's control mutants still fall under their bar by the
top's bench alone, which binds at a release.

The top's layout of record is now run top-17 (RTL of commit 6139d5f, the
placement of run top-14, the clock tree and global route of the flow of
commits 4b2a02f to 0b7c6a0, and the detailed route of commit 489f296, routed
in 13 rounds with the router's 3,690 violations kept), with fill, GDS and a
full sign-off run (`signoff run signoff/floating_ffe.toml -D top=build/top17
--record -j 8`, figures in `runs/signoff.csv`). That run ended in SIGNOFF FAIL
only because the pending row for the scan ports' budget had nothing left
failing under it; the row is gone, and `--only sdc` on the same layout then
passed. Every other miss is open in `signoff/pending`:
- setup -322.4 ps at SS on 3,811 endpoints (top-14: -463.9 ps on 5,670), led
  by the word queues into the rotators in the west end, and hold -41.1 ps at
  FF on 680 (top-14: -34.8 ps on 417), led by scan-in pins between word-queue
  slots;
- 14 clock pins over the 60 ps slew limit at TT; the port registers meet
  their 45.2 ps window (37.5 ps at SS), for the first time on a routed top;
- 1,017 pins over the slew limit at SS;
- 3,711 router violations, 101 LVS shorts (top-14: 2,439) and 13 of 16 DRC
  rules failing with 626 markers on the deck's 256 windows;
- a static drop of 46.0% at an SRAM of the west end, traced to the spread
  from the bumps through M8 and M9 (`runs/top_fifth_pass.rst`);
- the top's mutant draw (25 of 30).

`make flat-timing` on this layout gives the sign-off's own figures (-322.4 ps
at slow, -41.1 ps at fast).

Almost all of the router's violations lie in the west end's north-west
corner, where the strip of input registers and their hold cells (3.8 um
wide, 81% full) and the top SRAM row's pin-access channels meet the band
north of the macros. Two floorplan changes aimed at that corner were judged
at the global route and rejected: a wider strip (top-18) cleared the corner
but squeezed the west fence to 76% and overflowed beside the last SRAM
column, and SRAM ties held at their pins (top-19) eased the channels but
crowded the strip. `runs/top_sixth_pass.rst` has those runs and top-17's
sign-off; `runs/top_fourth_pass.rst` and `runs/top_fifth_pass.rst` the runs
before, and `runs/README.rst` the commit of every run.

Six more changes were judged at the global route after the clock tree from
fresh placements (`runs/top_seventh_pass.rst`). The flow now snaps the SRAM
rows toward the core's middle and ties eight write-mask pins to one tie cell
(run top-20, commit b37ff8d): 4,102 edges of overflow and setup -140.6 ps at
the global route, against 8,182 and -346.6 ps for the flow of commit 598ca16
from its own placement (run release-1). That floorplan has not been routed
in detail yet, and 1,058 edges of its overflow still lie in the north-west
corner. Moving the north SRAM row east, three columns of four rows, a single
fence over the west end, a wider north band and moving the main-path delay
cells out of the strip were all rejected.

**RTL freeze** is declared at commit 6139d5f. The tile's sign-off passes on
that RTL (run tile-5, again after its Vt ECO in run tile-6), the top's bench
passes against the model (12 of 12 runs), and the top's full sign-off runs of
top-14 and top-17 pass rtl, equiv, structure and crossings. Every open item of the top
is physical (clock tree, route, supply) or the mutant draw's unreachable
survivors, and none calls for an RTL change. A later RTL change needs a
reason from a report, a review or a failing test.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 48 samples a cycle | 48.000 | bench `workload` | met |
| Bit-exact against the model | every run | 12 of 12 runs pass | `signoff --only bench` | met |
| Floating and main latency | 19 and 5 cycles | 19 and 5 | every bench run | met |
| Coverage | sign-off bars | top 100% lines, 99.6% branches; tile 100% | `signoff --only coverage` | met |
| Mutants, top | 85% of all, 70% in control | 25 of 30 (1 equivalent); control 20 of 20; the five survivors cannot be reached from the ports | mut_h6 on 6139d5f | open |
| Mutants, tile | 85% of all, 70% in control | 29 of 30 all; control 15 of 20 with the tile's own bench, 12 of 20 by the top's bench alone | tile sign-off, rebuilt tile-5 | met, open at a release |
| Tile setup at SS, 5% OCV | 0 ps slack | +4.3 ps (tile-5), +3.0 ps after the Vt ECO (sign-off) | tile-5, tile-6 | met |
| Tile hold, both modes, every corner | 0 ps | +6.7 ps at both (sign-off, function); shift passes | tile-5, tile-6 | met |
| Top setup at SS | 0 ps; about -45 ps at placement | -46.9 ps placed (top-14); -87.4 ps after the tree; -322.4 ps on the layout of record (sign-off, 3,811 endpoints) | top-17 | open |
| Top hold at FF | 0 ps | -0.4 ps after the clock tree and its repair; -41.1 ps on the layout of record (sign-off, 680 endpoints) | top-17 | open |
| Tile DRC, LVS, routing | clean | clean (sign-off `drc`, `lvs`, `routing`) | tile-5, tile-6 | met |
| Tile static IR drop | at most 1.0% | 0.93% VDD, 0.88% VSS at the top's via-stack points; 0.89% and 0.85% after the Vt ECO | tile-5, tile-6 | met |
| Top DRC, LVS, IR | clean, 1.5% | router: 3,690 violations kept after 13 rounds (3,711 as the sign-off counts them); LVS 101 shorts; drop 46.0% at an SRAM; DRC fails 13 of 16 rules (626 markers) on the 256 windows the deck ran on | top-17 | open |
| Tile utilization | 58% | 58.3% (routed, fill aside) | tile-5 | met |
| Top utilization | 52% +- 3 | 50.6% placed (with taps and buffers) | top-14 | met at placement |
| Outline | 5:1, pins on the short edges | 794.0 x 158.76 um, pins west and east | top-14 | met |
| Channels between tiles | at most 10 um | 3.02 um | top-14 | met |
| Cells | about 240,000 | about 509,600 (8 x 57,353 + 50,790) | tile-5, top-11 synthesis | open |
| Top's own cells | at most 1.5 x 32,000 | 50,790 with synthesis buffers | top-14 synthesis | met (sign-off `size` on the layout of record; it leaves buffers aside) |
| SLVT share | at most 32% | tile 1.3% after the Vt recovery ECO (34.8% before), top 11.9% (placed) | tile-6, top-11 | met |
| RVT share | at least 30% | tile 85.8% (tile-6), top 86.0% (placed) | tile-6, top-11 | met |
| TT leakage | reported | tile 18.2 uW after the Vt ECO (182.6 before); top 1,635 uW placed, of which SRAMs 1,547 uW (estimate) | `make targets`, tile-6, top-11 | reported |
| Port registers' clock arrival | within 5% of the period of the mean | sign-off on the layout of record: 37.5 ps at SS, none of 1,394 over; our own report, measured from the mean of all registers, reads the east port registers up to 79.0 ps from it | top-17 | met (sign-off); own report over |
| M6 usage over the tiles | fits | 1,109 nets on M6 over tile 0 against 2,217 free tracks; the detailed router left 1 violation over all eight tiles after five rounds (317 after three) | top-14 | met |

The tile's power at TT on the bench's workload is 30.5 mW, and 28.9 mW after the Vt ECO. The sign-off's power check gives the top 456.2 mW on the same workload with its eight tiles, each counted at its own sign-off's power, on the layout of record of run top-17 and with 5 mW for each SRAM as the specification counts (an estimate: the SRAM model is typical only and the route is unfinished). Open items that
the sign-off command counts, and the misses of our own checks, are listed in
`signoff/pending`.

## Checks of our own

| Check | Where | Seen to fail on |
|---|---|---|
| Exhaustive fetch-schedule test, with checks that no read lands in queue slot 0 and that a lone missing slot 2 is read at once (`--check-slot0`, `--check-slot2`) | `model/schedule_test.py` | `--reserve off`, `--reserve window`, `--read-lowest`; `--fault first-read-lowest`, `--fault fall-from-top` |
| Equivalence of the fetch scheduler with its form before the read-address rework (SAT induction, 1 to 3 taps) | `make scheduler-equivalence`, `make scheduler-equivalence-selftest` | a copy whose fall follows the wrong window's reserve rule |
| Four-state reset run (Icarus) | `tests/reset_x/run.sh` | a copy with the main-path valid reset removed |
| Floorplan check of the tile and the top (utilization, pin sides, layers, supply pins, macro orientation, scan chains) | `flow/check_floorplan.tcl`, `flow/top/check_floorplan.tcl`, `make tile-check-selftest top-check-selftest` | a tile with `win_data[0]` on the east edge; a top with one SRAM turned back |
| Constraints that match nothing | `tests/ci.sh` (greps the stage logs for OpenSTA's not-found warnings) | an SDC naming a missing port |
| Scan shift through every chain (Verilator, kit cell models read at run time) | `make scan-shift-tile`, `make scan-shift-top`, `make scan-shift-selftest` | a tile netlist with one chain link cut |
| Flat timing across the hierarchy (sta, both netlists, each level's SPEF, port budgets counted from the sign-off's reference pins) | `make flat-timing`, `make flat-timing-dry`, `make flat-timing-selftest` | a run without the tile's SPEF; a sign-off record without a reference line; a reference pin that the netlist lacks |
| Targets that sign-off does not measure (utilization, channels, pin sides, routing layers, latency, Vt shares, TT leakage) | `make targets`, `make targets-selftest` | a tile with every RVT gate turned SLVT |

The scan shift check passed on the routed tile (3 chains of 1,136, 1,136
and 1,134 flops) and on the placed top of run top-12, whose chains keep to one
end (12 chains on `clk` of 1,694 to 1,698 flops through the western tiles, 12 of
1,408 to 1,420 through the eastern ones, and one of 271 on `pclk`). Flat
timing ran on the layout of record of run top-17 with the tile of record and
fails with it: setup -322.4 ps at slow and hold -41.1 ps at fast, the
sign-off's own figures (on top-14: -463.9 and -34.8 ps, again equal to the
sign-off's). An earlier version read -71.2 ps of hold, because it
took the mean clock arrival over the tiles' flops and the SRAMs as well and so
counted the port budgets from another register than the sign-off does; it now
takes each clock's reference pin from the sign-off's timing record of the same
run, and reads the parasitics before the constraints. `make targets` on the routed tile of run tile-5 failed on its SLVT share, and on the Vt-recovered tile of run tile-6 it passes;
on the placed top of run top-6 every target it can judge there passes (the
latency targets need a bench report).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: formats, pipeline, fetch schedule, LMS, handshake, resets |
| `doc/interface.rst` | ports, registers, access rules, requests that meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make tile-place`, `make tile-handoff` | tile flow through detailed placement; through routing, ECO, GDS and views |
| `make top-place`, `make top-cts`, `make top-grt` | top flow through placement, clock tree, global route |
| `make top-route-probe` | global route of the placed top: M6 crossings per tile, overflow by region, M6 congestion map |
| `make top-detail-route`, `make top-eco`, `make top-handoff` | top through detailed route; through its timing ECO on the routed database; through fill, GDS and views (`ROUTE_VIOLATIONS_ALLOWED=1` keeps a route with violations, for a first pass) |
| `make signoff` | every level from a clean checkout to GDS, the Vt recovery ECO included, then the sign-off runs and our own checks |
| `make tile-placed-views` | the placed tile's views, with an ideal clock, for a top started early |
| `make checks` | scan shift, flat timing and targets on the routed levels |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 model/schedule_test.py` | exhaustive fetch-schedule test |
| `tests/reset_x/run.sh` | four-state reset run in Icarus |

Each stage writes a database in `build/` and reruns only when the content of
its inputs changes. `make -o build/farrow_tile/placed.odb tile-handoff` takes
an existing placement forward without rebuilding it.

`make ci` runs the lock, design, bench, coverage and mutant checks of the top
and the lock, design and bench checks of the tile, the schedule test, the
four-state reset run, the tile's flow through placement (without timing-driven
placement or setup repair) with its floorplan check and placed views, and
`signoff run --early` on the placed tile and on the top's netlist. In a fresh
clone of commit f676554 with an empty `HOME` all six steps passed in 10 min 7 s on seven cores.

The stages rerun on changed content, and the top's default tile views are
targets of the tile's flow, so a top run on a machine whose tile was built
with other scripts can start the tile's stages again. Name copies of the
tile's views on the command line (`TILE_LEF=`, `TILE_LIB_SLOW=`,
`TILE_LIB_FAST=`), as runs top-6 and top-7 did.

`make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1 DETAIL_ROUTE_ITERATIONS=12`
was started in a fresh clone of commit 598ca16 (run release-1). It rebuilt the
tile and its Vt recovery ECO with the same netlists and views as the tile of
record in 66 minutes, and the top from synthesis through placement, clock
tree and global route. Its top route kept 13,362 violations after 13 rounds
(4 h 49 min). Both tile sign-off runs of the release ended in SIGNOFF PASS
there, and its top sign-off runs and own checks were still running when these
records were written, so the release target has not yet been seen to finish.
The top's timing ECO stage (`make top-eco`) has run once, on a copy of
top-17's route with two router rounds, and is described with its figures in
`runs/top_seventh_pass.rst`. The top's sign-off runs of runs top-14 and top-17 were made by hand
(`signoff run signoff/floating_ffe.toml -D top=build/top17`).

`build/` is a scratch folder; make it a link to a large disk before a run.
