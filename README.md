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

The top's layout of record is run release-1: `make signoff THREADS=8
ROUTE_VIOLATIONS_ALLOWED=1 DETAIL_ROUTE_ITERATIONS=12` in a clean clone of
commit 598ca16, which built every level from synthesis to GDS, routed the top
in 13 rounds with the router's 13,362 violations kept, and ran the four
sign-off runs and our own checks (`runs/top_seventh_pass.rst`,
`runs/top_eighth_pass.rst`). Its figures are in `runs/signoff.csv`, from
`signoff run signoff/floating_ffe.toml --record` on the same layout. Run
top-17, the layout of record before it, had better routing figures (3,711
router violations, 101 LVS shorts, setup -322.4 ps), but it was built from
top-14's placement by the scripts of several commits, so no single command
rebuilds it. Every miss of release-1 is open in `signoff/pending`:
- setup -343.2 ps at SS on 2,109 endpoints, led by the schedulers' read
  addresses into the SRAMs, and hold -37.3 ps at FF on 133, led by scan-in
  pins between word-queue slots;
- 10 clock pins over the 60 ps slew limit at TT; the port registers meet
  their 45.2 ps window (34.8 ps at SS);
- 1,304 pins over the slew limit at SS;
- 13,419 router violations, 171 LVS shorts and 16 of 19 DRC rules failing
  with 2,027 markers on the deck's 256 windows;
- a static drop of 46.6% at an SRAM of the west end, traced to the spread
  from the bumps through M8 and M9 (`runs/top_fifth_pass.rst`);
- the top's mutant draw (25 of 30).

Flat timing on this layout with the Vt-recovered tile gives the sign-off's
own figures (-343.2 ps at slow, -37.3 ps at fast).

Nearly all of the router's violations lie in the west end's corners (10,362
in the north-west, 2,846 in the south-west), where the strip of input
registers (3.8 um wide) and the SRAM rows' pin-access channels meet the bands
beyond the macros. In run top-20 the north-west corner held most of the schedulers'
logic that forms the SRAMs' read addresses. Nine floorplan changes aimed at the
corners have been judged at the global route (`runs/top_sixth_pass.rst` to
`runs/top_eighth_pass.rst`). The flow keeps two of them, SRAM rows snapped
toward the core's middle and one write-mask tie to eight pins (run top-20),
and it now also pads the cells in the SRAM block's outer bands by a site on each side at
legalization (run top-28: 4,336 edges of overflow and -156.0 ps at the global
route, against 5,329 and -216.2 ps from the same global placement without it).
None of them brings the overflow near zero. Global placement's own
routability mode cannot spread the corner either, since the west end's
fences stand at 62% and the 52% utilization with the 5:1 outline leaves no
more room there. `runs/README.rst` has the commit of every run.

The flow's supply mesh on M8 and M9 is now as wide as the spacing rules allow
(commit e4c4b27). Its M9 straps, drawn on a copy of release-1's routed
database and fed on every strap under each bump, bring the sign-off's drop
there from 46.6% to 26.9% on VDD and from 44.4% to 24.1% on VSS
(`signoff --only ir`, `runs/top_eighth_pass.rst`). Our own analysis reads
21.3% with the wider M8 rows as well (an estimate). The mesh has been taken
through the global route (run top-27) but not routed, so the DRC deck has not
seen it, and the 1.5% limit needs more bumps or via stacks over the west end.

**RTL freeze** is declared at commit 6139d5f. The tile's sign-off passes on
that RTL (run tile-5, again after its Vt ECO in run tile-6), the top's bench
passes against the model (12 of 12 runs), and the top's full sign-off runs of
top-14, top-17 and release-1 pass rtl, equiv, structure and crossings. Every
open item of the top is physical (clock tree, route, supply) or the mutant
draw's unreachable survivors. One candidate change stands out from the reports:
a register between the schedulers and the SRAMs' read addresses would let the
address logic leave the north-west corner, but it moves the fetch schedule by
a cycle and needs its own review, so the freeze stands until the floorplan is
shown unable to clear the corner. A later RTL change needs a reason from a
report, a review or a failing test.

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
| Top setup at SS | 0 ps; about -45 ps at placement | -37.5 ps placed; -101.0 ps after the tree; -343.2 ps on the layout of record (sign-off, 2,109 endpoints) | release-1 | open |
| Top hold at FF | 0 ps | +1.1 ps after the clock tree and its repair; -37.3 ps on the layout of record (sign-off, 133 endpoints) | release-1 | open |
| Tile DRC, LVS, routing | clean | clean (sign-off `drc`, `lvs`, `routing`) | tile-5, tile-6 | met |
| Tile static IR drop | at most 1.0% | 0.93% VDD, 0.88% VSS at the top's via-stack points; 0.89% and 0.85% after the Vt ECO | tile-5, tile-6 | met |
| Top DRC, LVS, IR | clean, 1.5% | router: 13,362 violations kept after 13 rounds (13,419 as the sign-off counts them); LVS 171 shorts; drop 46.6% at an SRAM; DRC fails 16 of 19 rules (2,027 markers) on the 256 windows the deck ran on | release-1 | open |
| Tile utilization | 58% | 58.3% (routed, fill aside) | tile-5 | met |
| Top utilization | 52% +- 3 | 54.6% routed (`make targets`) | release-1 | met |
| Outline | 5:1, pins on the short edges | 794.0 x 158.76 um, 866 pins west and 665 east | release-1 | met |
| Channels between tiles | at most 10 um | 3.02 um | release-1 | met |
| Cells | about 240,000 | 485,639 at all levels (the sign-off's count) | release-1 | open |
| Top's own cells | at most 1.5 x 32,000 | 50,790 with synthesis buffers | release-1 synthesis | met (sign-off `size` on the layout of record; it leaves buffers aside) |
| SLVT share | at most 32% | tile 1.3% after the Vt recovery ECO (34.8% before), top 14.1% (routed) | tile-6, release-1 | met |
| RVT share | at least 30% | tile 85.8% (tile-6), top 83.8% (routed) | tile-6, release-1 | met |
| TT leakage | reported | tile 18.2 uW after the Vt ECO (182.6 before); top 1,676 uW routed, of which SRAMs 1,547 uW (estimate) | `make targets`, tile-6, release-1 | reported |
| Port registers' clock arrival | within 5% of the period of the mean | sign-off on the layout of record: 34.8 ps at SS, none of 1,394 over | release-1 | met |
| M6 usage over the tiles | fits | 1,109 nets on M6 over tile 0 against 2,217 free tracks; the detailed router left 1 violation over all eight tiles after five rounds (317 after three) | top-14 | met |

The tile's power at TT on the bench's workload is 30.5 mW, and 28.9 mW after the Vt ECO. The sign-off's power check gives the top 458.6 mW on the same workload with its eight tiles, each counted at its own sign-off's power (445.7 mW with the Vt-recovered tile), on the layout of record of run release-1 and with 5 mW for each SRAM as the specification counts (an estimate: the SRAM model is typical only and the route is unfinished). Open items that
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

The scan shift check passed in release-1 on the routed, Vt-recovered tile (3
chains of 1,136, 1,136 and 1,134 flops) and on the routed top, whose chains keep
to one end (12 chains on `clk` of 1,687 to 1,699 flops through the western
tiles, 12 of 1,415 to 1,419 through the eastern ones, and one of 271 on `pclk`).
Flat timing ran there on the layout of record with the Vt-recovered tile and
fails with it: setup -343.2 ps at slow and hold -37.3 ps at fast, the
sign-off's own figures (on top-17 with the tile of record: -322.4 and -41.1 ps,
again equal to the sign-off's). An earlier version read -71.2 ps of hold, because it
took the mean clock arrival over the tiles' flops and the SRAMs as well and so
counted the port budgets from another register than the sign-off does; it now
takes each clock's reference pin from the sign-off's timing record of the same
run, and reads the parasitics before the constraints. `make targets` on the routed tile of run tile-5 failed on its SLVT share, and on the Vt-recovered tile of run tile-6 it passes;
on release-1's routed tile and top every target passes, latency included.
Release-1's own checks stopped at flat timing's failure before they reached
the targets, which we then ran by hand in its clone; the release target now
runs every check whatever the others give.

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
| `make product` | the product's folder: the top's database with a GDS that holds the Vt-recovered tile |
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
clone of commit 2309526 with an empty `HOME` all six steps passed in 8 min 30 s on seven cores.

The stages rerun on changed content, and the top's default tile views are
targets of the tile's flow, so a top run on a machine whose tile was built
with other scripts can start the tile's stages again. Name copies of the
tile's views on the command line (`TILE_LEF=`, `TILE_LIB_SLOW=`,
`TILE_LIB_FAST=`), as runs top-6 and top-7 did.

`make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1 DETAIL_ROUTE_ITERATIONS=12`
ran to its end in a fresh clone of commit 598ca16 (run release-1), in two
parts: a stop of the machine's runs ended its first sign-off runs, and the same command
started again in the same clone found every stage up to date and ran only the
sign-off runs and our checks. It rebuilt the tile and its Vt recovery ECO with
the same netlists and views as the tile of record in 66 minutes, and routed
the top in 4 h 49 min. Both tile sign-off runs ended in SIGNOFF PASS (27 and
28 checks passed, the lock check not applicable in a clone). Both top runs
ended in SIGNOFF FAIL on `record` alone, since `runs/signoff.csv` then held
top-17's figures; it now holds release-1's. The product run of that release
also failed `gds/cells`, because the top's GDS holds the tile of record: the
release now streams a product GDS with the recovered tile (`make product`,
`build/product/`), and its sign-off reads that folder. The top's timing ECO
stage (`make top-eco`) has run once, on a copy of top-17's route with two
router rounds (`runs/top_seventh_pass.rst`).

`build/` is a scratch folder; make it a link to a large disk before a run.
