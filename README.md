# Floating-tap FFE

`floating_ffe` is the floating-tap feed-forward equalizer of a 106.25 Gb/s PAM4 receiver lane, hardened on ASAP7 at 1.107 GHz (0.903 ns). Every cycle it takes 48 ADC samples and the 48 main-FFE samples of the same symbols, and adds `NUM_TAPS` = 2 far-reflection taps to them. Each tap interpolates a window of past ADC samples at a programmable delay with a 4-point cubic Lagrange Farrow filter, scales it by a signed 8-bit gain, and is adapted by a sign-sign LMS engine from the slicer's error signs. The west end of the 5:1 strip holds the sample buffer (twelve `fakeregfile_64x64` macros), the fetch scheduler and the rotators. Eight hardened `farrow_tile` copies of six output phases each stand in one row, and the east end holds the LMS engine and the APB register file. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` has the integration notes, and `doc/design_review.rst` keeps the review's findings with their fixes.

![Routed floating_ffe of run release-2n](runs/floating_ffe_release2n_routed.png)

The routed top of run release-2n (the flow as it lands, routed in release-2, with the finish stage alone) is shown with only M7 drawn, over the outlines of the eight tiles, and with the west end at the left.

## Status

**The design is not signed off.** Only a sign-off run that ends in SIGNOFF PASS signs off a level. The tile and its Vt recovery ECO pass and are signed off. The top's layout of record is run release-1 (`make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1 DETAIL_ROUTE_ITERATIONS=12` in a clean clone of commit 598ca16), and its sign-off fails on the open items below, each of which stands in `signoff/pending` but the clock checks, which the flow as it lands passes. Run top-53n (the flow of commit 0ca4c7b to the detailed route, then the finish stage, with no ECO) went through the sign-off's layout, deck, timing and equivalence checks but not a full run; its figures follow release-1's in the table. Run top-51n is the flow before the SRAM columns moved back one strap pitch west, routed the same way. Run release-2 (`make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1 DETAIL_ROUTE_ITERATIONS=9` in a clean clone of commit 30f253d, with the ECO stage of commit d4d9efe) rebuilds both levels with this pass's RTL and constraint changes. Its tile and Vt-recovered tile end in SIGNOFF PASS (28 and 29 checks, run by hand in its clone with the release target's own commands). It routed the top in ten rounds with 3,374 router violations kept. Its ECO stage, whose setup repair stopped on GRT-0703 and which went on without it, closed hold in the flow's figure but rerouted 1,869 nets with long detours (setup -1,943.7 ps). Run release-2n, the routed top of the flow as it lands, is release-2's routed database with the finish stage alone, as top-53n was, and its full sign-off run ends in SIGNOFF FAIL (22 checks passed; record failed, since `runs/signoff.csv` holds release-1's figures; mutants, routing, IR, DRC, LVS, slack and electrical open). The top's sign-off run on release-2's own layout, with the ECO (started by hand in its clone with the release target's command), fails besides on the clock slew at TT (10 clock pins over 60 ps, worst 99.2 ps, on clock nets that the ECO routed again), with setup -1,943.7 ps on 4,203 endpoints (est.), hold -6.4 ps at FF on 53, 409 slew pins, 2,911 router violations, 86 shorts and 395 DRC markers in 11 rules (SIGNOFF FAIL, 21 checks passed). Release-2's `make signoff` stopped in the top's Vt recovery stage, whose own guard found one endpoint under its floor with no changed cell in its fan-in, so it has no product top, hand-off or checks, and the hand-off of record stays release-1's. The hand-off views are made from the product top, which is release-1's layout with the Vt-recovered tile. Figures marked (est.) rest on the SRAM's typical-only model.

| Requirement | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 48 samples a cycle | 48 | release-1 | 598ca16 |
| Function | bit-exact against the model | 12 of 12 bench runs pass | release-1 | 598ca16 |
| Latency | floating path 19 cycles, main path 5 | floating path 21 cycles at D_MIN (769 UI), main path 5, measured on the bench's vectors (`make latency` on CI's bench report) | CI | d4d9efe |
| Coverage | 90% of lines and branches | top 100% and 99.6%, tile 100% and 100% | release-1 | 598ca16 |
| Mutants, top | 85% of all, 70% in control | 25 of 30 (83.3%), control 20 of 20 | so_mut | 2fc792b |
| Mutants, tile | 85% of all, 70% in control by the top's bench at a release | 29 of 30, control 15 of 20 with the tile's own bench and 12 of 20 by the top's bench | release-1 | 598ca16 |
| Tile setup, SS with 5% OCV | 0 ps | +4.3 ps, +3.0 ps after the Vt ECO | release-1 | 598ca16 |
| Tile hold, both modes, SS to FF | 0 ps | +6.7 ps | release-1 | 598ca16 |
| Top setup, SS with 5% OCV | 0 ps | -343.2 ps on 2,109 endpoints (est.); top-53n -148.9 ps on 2,050 (est.); release-2n -155.9 ps on 2,596 (est.) | release-1, top-53n, release-2n | 598ca16, 0ca4c7b, 30f253d |
| Top hold, both modes | 0 ps | -37.3 ps at FF on 133 endpoints, -15.2 ps at SS; top-53n -3.7 ps at FF on 13, none at TT; release-2n -41.7 ps at FF on 566, at the main-path inputs | release-1, top-53n, release-2n | 598ca16, 0ca4c7b, 30f253d |
| Port registers' clock skew | 45.2 ps (5% of the period) | top 34.8 ps, tile 12.1 ps at SS; top-53n 32.4 ps; release-2n passes | release-1, top-53n, release-2n | 598ca16, 0ca4c7b, 30f253d |
| Clock slew at TT | 60 ps | top 123.8 ps (10 pins over), tile 26.3 ps; top-53n 49.7 ps; release-2n passes | release-1, top-53n, release-2n | 598ca16, 0ca4c7b, 30f253d |
| Slew at SS | 320 ps | top 1,304 pins over (worst 994 ps), tile none over; top-53n 630 pins over (worst 980 ps); release-2n 1,017 (worst 617 ps) | release-1, top-53n, release-2n | 598ca16, 0ca4c7b, 30f253d |
| Routing, LVS and DRC | clean, no class of error beyond a stock block's | tile passes; top has 13,419 router violations, 171 LVS shorts and 2,027 DRC markers in 16 of 19 rules on the 256 windows checked; top-53n 2,185, 74 and 266 in 10 rules; top-51n 10,757, 345 and 1,202; release-2n 3,388, 100 and 450 in 9 rules | release-1, top-53n, top-51n, release-2n | 598ca16, 0ca4c7b, cfdf848, 30f253d |
| Equivalence, final netlist to synthesis | proved | passes; passes on top-51n, top-53n and release-2n | release-1, top-51n, top-53n, release-2n | 598ca16, cfdf848, 0ca4c7b, 30f253d |
| Static IR drop | tile 1.0%, top 1.5% | tile 0.93% (0.89% after the Vt ECO), top 46.6% on VDD and 44.4% on VSS (est.); top-51n 18.0% and 16.4%, top-53n 18.3% and 16.7%, release-2n 19.0% and 17.6% (est.) | release-1, top-51n, top-53n, release-2n | 598ca16, cfdf848, 0ca4c7b, 30f253d |
| Utilization | tile 58% (±2), top 52% (±3) | tile 58.3%, top 54.6% | release-1 | 598ca16 |
| Outline | 5:1, pins on the short edges only | 794.0 x 158.76 um, 866 pins west and 665 east | release-1 | 598ca16 |
| Die area | tile 12,670 um2, top 126,060 um2 | 12,665 um2 and 126,058 um2 | release-1 | 598ca16 |
| Channels between tiles | 10 um | 3.02 um | release-1 | 598ca16 |
| Routing layers | tile M1 to M5, top M1 to M7, supply M8 and M9 | no net above its top layer at either level | release-1 | 598ca16 |
| Cells | about 240,000 (the requirement's estimate) | 485,639 at all levels, so the estimate is corrected by measurement and is not an open item | release-1 | 598ca16 |
| SLVT share | 32% at most | tile 34.8% before the Vt ECO and 1.3% after, top 14.1% | tile-5, release-1 | 0aec759, 598ca16 |
| RVT share | 30% at least | tile 59.2% before and 85.8% after, top 83.8% | tile-5, release-1 | 0aec759, 598ca16 |
| TT leakage | reported | tile 182.6 uW before and 18.2 uW after, top 1,676 uW, of which the SRAMs take 1,547 uW (est.) | tile-5, release-1 | 0aec759, 598ca16 |
| TT power, bench workload | reported | tile 30.5 mW and 28.9 mW after the Vt ECO, top 458.6 mW and 445.7 mW with the recovered tile (est.) | release-1 | 598ca16 |

The sign-off's size check passes at both levels (46,223 cells at the top and 54,927 in the tile, buffers and ties aside, and 50,790 at the top with the synthesis buffers). The top's own Vt mix already meets the limits, so only the tile has a Vt recovery ECO.

### Closed

- The tile and its Vt recovery ECO end in SIGNOFF PASS (28 checks each at commit 0aec759, and 27 and 28 in release-1, where the lock check has nothing to compare).
- The top's function, equivalence, crossings, constraints and exceptions pass in release-1.
- The floorplan, Vt and scan targets of both levels pass in release-1, and the scan shift runs through every chain (3 in the tile, 25 in the top).
- A live read that a core reset overtakes after cycle A returns the snapshot of A or ends with `apb_pslverr`, since the snapshot changes in cycle A alone (commit cac4f84); the bench run `reset_core` reads it across resets from 6.8 to 13.1 ns after A and failed 10 of 12 reads before the change. At three taps the delay stops at the 17-bit cap of 8,191 15/16 UI; `make delay-cap` (a CI step) failed before the change and passes after it.
- A core reset that nothing replays (both resets, the core released first) leaves ERR_LATENCY and the LMS phase at 0: `reset_both` ends with such a reset after a CTRL write of latency 9 and phase 3, and fails on copies of the RTL without either reset value, where it passed before (`runs/mutants.rst`, Reset of the error latency).
- The chain links into the tiles keep their hold check in function (commit 1ef5a02), so the clock tree's, the route's and the ECO's hold repair see them, and the top's finish report lists their hold slack.
- The clock-tree stage's scan restitch keeps the logic since commit cfdf848: the sign-off's equivalence check passes on the routed tops top-51n and top-53n, and all 25 chains of top-53n's final netlist (and of top-51's clock-tree netlist) shift through in our own test.

### Open

Figures are those of the layout of record, release-1, unless a run is named. Since release-1 the flow registers the SRAM read address at each macro, restitches the scan chains by clock branch, keeps the east pins clear of the rails, corrects the router's capacity at the tiles' edges, closes M6 along the supply rows over the tiles, shares the west end by the fences that hold logic, keeps the hold check of the scan links into the tiles, and its runs repeat. `runs/top_ninth_pass.rst` to `runs/top_thirteenth_pass.rst` record these changes.

- Top route. The flow as it lands (top-53n) leaves 2,185 router violations, 74 LVS shorts (VDD to VSS among them) and 266 DRC markers. Most lie in the north-west corner of the 3.8 um input strip at the west edge (1,634 of the router's 2,184 at x 0 to 10 um, y 120 to 160 um, and 393 in the north band beside it), where the global route overflows by 1,014 edges and where the routing budget shows the strip's north face short. The west fence, which held 10,708 of top-51n's 10,735 violations when its rotators stood at 76% in 13.7 um, is clean at 60% in 18.6 um. Widening the strip beside the north row alone moved the overflow to the last column's south rows (top-54), and three columns of four rows overflowed across the columns (top-52). Release-2, the same floorplan with this pass's RTL and constraints, routed at eight threads in ten rounds, leaves 3,374: 2,196 in that corner, 527 at the south of the west fence (x 60 to 70 um, y 20 to 40 um) and 434 at the south-west (x 10 to 20 um, y 0 to 20 um). 214 nets cross the strip's north face there, 40 of them input ports and many more the ports' hold cells and buffers and the schedulers' logic; keeping that logic out of the strip (top-55) moved the overflow east into the block and was rejected (`runs/top_thirteenth_pass.rst`).
- Top setup and hold. Top-53n reads -148.9 ps on 2,050 endpoints (est., led by the schedulers' queue advance into the word queues) and -3.7 ps of hold at FF on 13, with no ECO stage run. The ECO stage of top-48d stopped once on GRT-0703 in its setup repair, and without that repair it closed hold but, with its router bounded to four rounds on a route with 11,102 violations, doubled them. The ECO stage now goes on without its setup repair when that repair stops, as it did in release-2. There it closed hold in the flow's figure (+2.1 ps at FF), but its route of the 1,869 changed nets took detours that left setup at -1,943.7 ps and 440 pins over the slew limit. Release-2n, without the ECO, reads -155.9 ps of setup on 2,596 endpoints (est.) and -41.7 ps of hold at FF on 566, most at the main-path inputs.
- Slew at SS, 630 pins over 320 ps on top-53n (worst 980 ps, on repeaters of long wires). The clock checks pass on top-53n (port skew 32.4 ps, clock slew 49.7 ps), so their row has left `signoff/pending`, though release-1 misses them (10 clock pins over 60 ps).
- Top static IR drop of 46.6% on release-1; on the routed tops of the current grid 18.0% on VDD and 16.4% on VSS (top-51n) and 18.3% and 16.7% (top-53n), with each tile at its own run's 30.5 mW (est.). With a feed on every M9 strap every 10.8 um the grid below M9 still leaves 6.2% (ir-1 to ir-7 on a copy of release-1). The item stays open with its cause in the specification's Power section.
- Floating-tap latency, 21 cycles from the ADC port to the output at D_MIN (769 UI) where the requirements allow 19, because D_MIN holds the word queues' read lead and reserve on top of the 14 cycles between the paths; the targets check measures it and fails (`signoff/pending`, floating-latency).
- The setup of a scan chain link from a register behind a top clock gate is timed in no mode: the function mode cuts the setup of every scan input, and the shift mode, which holds `scan_en` at 1, gives those registers no clock. Their hold is timed in function.
- Top mutants, 25 of 30 caught (run so_mut, registered read address, and CI on d4d9efe and on 3adaf3a, with the same survivors), because five survivors cannot be reached from the ports.
- Tile control mutants at a release, 12 of 20 caught by the top's bench. The six survivors change only clock-gate enables, which the top masks at its ports. `make gate-check` catches all six on RTL, but the sign-off's bench may not reach inside the design.
- The top's Vt recovery (run topvt-1 on release-1: SLVT 14.1% to 8.1%, own leakage 129.3 to 82.3 uW) and `make handoff` are in the release target. In release-2, the first clean run with them, the top's Vt stage stopped on its own guard (one endpoint under its floor with no changed cell in its fan-in), on a layout whose ECO had taken setup to -1.9 ns. The Vt stages of both levels now share their procedures (`flow/common/vt.tcl`), and gave the same databases as before at both levels.
- The locked limits add 5 mW to each SRAM's own Liberty power, so the drop analysis counts 11.2 mW a macro where the requirement says 5 mW (`signoff/pending`, lock-sram-power).

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, together with OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout (its Python module in `$PYTHON_EXE`) and Python 3.

## Build and test

| Command | What it does |
|---|---|
| `make` | elaborates the tile's RTL (the default target) |
| `make signoff` | builds every level from a clean checkout to GDS, the Vt recovery ECO and the product top included, then runs the four sign-off runs and our own checks |
| `make top-cts-equiv` | runs the sign-off's equivalence check on the top's clock-tree database, whose stage restitches the scan chains |
| `make handoff` | writes the views of the Vt-recovered tile and the product top to `build/handoff`, with a manifest and a read-back check |
| `make ci` | the test command, which `.ci/run` calls on every landing |

CI passed 9 of 9 steps on commit 3adaf3a in a fresh clone with an empty HOME, in 19 min 1 s on seven cores (10 min 48 s on commit d4d9efe; this time the tile flow step took about 15 min 20 s beside the others).

`runs/patches/` keeps the scripts and floorplan patches of trials that the flow does not use, outside the build and CI. The record that names each one gives the commit it runs at: the east-pin and mesh scripts on release-1's clone (commit 598ca16), the patches of top-52 to top-54 on commit ca8ad00, that of top-55 on commit d4d9efe, and the earlier ones in the sixth to eleventh passes.

A top whose route still has violations reaches GDS only with `ROUTE_VIOLATIONS_ALLOWED=1`, and `DETAIL_ROUTE_ITERATIONS=N` bounds the router. Every stage writes its database in `build/`, which should be a link to a large disk. `runs/README.rst` holds the table of runs and the index of the records, and `runs/history.rst` has the release's history, our own checks and the stage targets.
