Top thirteenth pass
===================

We mended two faults of the top's RTL and a hole in its constraints, corrected
the documents where they disagreed with the design, made the targets check
measure the floating-tap latency, and rebuilt both levels from a clean clone
in one release run (release-2). One floorplan trial (top-55) was judged at
the global route beside it. Slack is at SS with 5% derates and the locked
uncertainties, hold at FF, and figures that rest on the SRAM's typical-only
Liberty are estimates.

RTL and constraints
-------------------

The snapshot of the live gains and delays has no reset, and its clock gate
opened in cycle A and in every cycle of a core reset. A read whose ``ack_s``
the APB side saw before it saw a core reset that followed cycle A completed
with the values that the reset was clearing (0x3010, D_MIN x 16, for a
DELAY_LIVE of 0x17a94), and the ``pclk`` copy could sample the snapshot while
it changed. The snapshot's gate now opens in cycle A alone (commit cac4f84).
The load command registers behind the other handshake gate, which also opened
in reset, now reset, so every gate that opens in reset opens for a reset. The
bench run ``reset_core`` now also reads DELAY_LIVE and GAIN_LIVE of a held
tap and of an adapting one with the core reset falling 6.8 to 13.1 ns after
the end of A. The gate check judges the two handshake gates apart.

.. code-block:: text

   check                         before (RTL of ee57ac6)            after (cac4f84)
   sign-off bench, reset_core    got 0x00003010, expected 0x00017a94   16 of 16 items pass
   live reads wrong              10 of 12 (0x3010 or 0)                0 pclk lines differ
   gate check                    snapshot gate open in reset cycles    12 of 12 runs pass

At three taps the LMS engine took the delay past the 17-bit registers' cap of
8,191 15/16 UI up to the buffer's 9,790, and DELAY_LIVE wrapped (326, 20 6/16
UI, at a delay of 8,212 6/16 UI). The tap scheduler now stops a rise at the
lower of the two limits, and the reference model's delay accumulator and
DELAY_INIT clip follow the same cap. The project had no RTL run at three taps,
so ``tests/delay_cap/run.sh`` (``make delay-cap``, a CI step) builds the bench
at ``NUM_TAPS`` = 3 and replays a case that drives two taps into the cap:
before the mend 1,602 of 2,598 clk lines and 15 of 233 pclk lines differed
(DELAY_LIVE read 0x12a, 0x106, 0xc2 where 0x1ffff was due), after it none.

The function constraints cut every path through the tiles' scan inputs, and
the shift constraints hold ``scan_en`` at 1, which leaves every register
behind a top clock gate without a clock. A chain link from such a register
into a tile was therefore timed in neither mode (the eleventh pass records
``u_tile7/scan_in[2]`` fed from an LMS alignment row). The function mode now
cuts only their setup (commit 1ef5a02), so the hold repair of the clock tree,
the route and the ECO sees them, and the finish report lists all 24 links with
their hold slack at both corners. The reset crossings' reasons now say that
each reset port is sampled by two plain flops, so both of its edges are
synchronous.

The setup of a link from a gated register stays untimed in both modes: the
function mode cuts the setup of every scan input, and shift gives the gated
registers no clock. The longest restitched link of release-2 is 190.1 um, far
inside the 10 ns shift period, but no report times it.

The ECO stage used to stop when its setup repair's incremental global route
failed (``GRT-0703`` on top-48d). It now starts again in a new session from
the routed database without the setup repair, and its report says so (commit
d4d9efe, tested with stand-in commands only).

Latency and the reserve rule
----------------------------

The targets check derived the floating-tap latency as (D_MIN - 1) / 48 - N
plus the main path, which gives 19 whatever the design does. It now measures
it from the bench case ``saturation``, which ends with tap 0 frozen at D_MIN
and six isolated full-scale ADC words (``tests/targets/latency.tcl``,
``make latency``): each first changes ``out_data`` 21 cycles after it was
presented. The requirement allows 19, so the check fails and the item is in
``signoff/pending``. D_MIN holds N - 1 words of read lead and one of reserve
above the 14 cycles between the paths, so the figure is 19 + N cycles (20 at
N = 1 and 22 at N = 3 by the same delays, not measured). The self-test
(``make latency-selftest``, a CI step) passes a copy of the case moved to 19
cycles and rejects copies at 20 cycles, without changed outputs, with a line
cut short, and a missing case or bench report.

The specification said that a running tap falls at most about two words
below its loaded delay, while an RTL run at N = 2 fell 119 to 186 UI. The
schedule test now takes, on its closed set of states, the lowest delay that
each state can reach, rises included, and with ``--check-fall-bound`` (in CI)
holds the largest fall below a load to 45 + 48 (N + 1) UI:

.. code-block:: text

   N   largest fall   bound   example (tap, loaded, lowest)
   1   141 UI         141     0, 2,206, 2,065
   2   189 UI         189     0, 3,742, 3,553
   3   237 UI         237     2, 5,326, 5,089

The check fails at a bound of 94 UI (the former figure) and at 188 UI for
N = 2. No weakened reserve rule makes it fail on its own, since each ends in a
short window first.

The input strip's north-west corner
-----------------------------------

Release-2's global route overflows by 1,787 edges, 1,081 of them in the
north-west corner of the west end (719 in the input strip, x below 10 um, and
362 beside it), against top-53's 1,435 and 1,014. Its guides put 214 nets
across the north face of the north SRAM row inside the strip (y = 144.9 um,
x below 3.83 um), against 140 to 193 at the other five faces of the rows. Of
these 214, 40 are input ports (24 of ``main_data``, 16 of ``adc_data``), 43 are
driven by hold cells and 113 by the logic that synthesis names only by number.
The strip beside the north row holds 177 hold cells, 47 flops and about 330
gates of the AO, AND, OA, OR, XNOR and NAND kinds, where the strip beside the
south row holds 160 hold cells, 131 flops and about 140 such gates. Following
those gates forward to the first flops, most of them lead to the SRAM port
registers (169) and the schedulers' base rows (52), and in the corner above
the row to the main input registers (143) and the ADC input registers (108).
So the schedulers' read-address logic, which the block's fence lets stand
anywhere from the west edge, has come to the strip's north end, beside the
input registers and their hold cells.

Top-55 tried keeping that logic out of the strip: the block's fence starts at
the first column's halo (3.40 um), and the ADC input registers take a fence of
their own over the strip (384 cells, 140 um2, 26% of it). The patch is
``runs/patches/top55_input_fence.patch`` against commit d4d9efe. Its global
route, on release-2's synthesized netlist and tile views:

.. code-block:: text

   run         total   NW strip   NW beside   west middle   SW     setup      hold
   release-2   1,787   719        362         191           315    -188.7 ps  -28.7 ps
   top-55      2,492   589        1,037       489           170    -211.4 ps  -35.0 ps

The strip's own overflow fell by 130 edges, but the logic moved east into the
block's north-west part and overflowed there three times as much, and 210 nets
still cross the strip's north face (214 in release-2). It is rejected. With the
logic gone from the strip the crossings hardly changed, which points at the
input ports' own paths (the ports, their hold cells and buffers) as what runs
along the strip's north end.

Release-2
---------

Run release-2 is ``make signoff THREADS=8 ROUTE_VIOLATIONS_ALLOWED=1
DETAIL_ROUTE_ITERATIONS=9`` in a fresh clone of commit 30f253d. The clone was
brought to commit d4d9efe before its ECO stage began; the commits between
change the ECO stage's script and the records alone, so a clean clone of
d4d9efe builds the same databases. The tile's stages were built in the same
clone from commit ee57ac6, whose tile inputs are the same, and its netlists and
views are byte for byte those that the later stages read (the top-55 trial
rebuilt the tile's finish stage and views from them and got the same LEF and
Liberty). Their sign-off runs, started by hand in the clone with the release
target's own commands while the top was routing, end in SIGNOFF PASS (28 and
29 checks, the lock check not applicable in a clone; setup +4.3 and +3.0 ps,
hold +6.7 ps, 30.5 and 28.9 mW). The tile and its Vt recovery ECO took 86
minutes at eight threads,
and the top reached its global route 59 minutes after synthesis began.

The clock-tree stage restitched the chains (64 of 10,519 links across clock
branches, 49 of them between two gates, longest 190.1 um) and its hold repair
left -5.7 ps at FF. The detailed-route stage's repair took setup from -201.6 to
-29.1 ps on the global route's parasitics and left hold at -2.2 ps, and the
router went from 43,592 violations after its first round to 17,160, 16,566,
6,462, 4,938, 4,220, 3,779, 3,656, 3,423 and 3,374 (ten rounds). On the routed
parasitics setup reads -155.9 ps on 2,594 endpoints and hold -19.0 ps at FF
(the flow's own figures, est.). The markers by region:

.. code-block:: text

   y, x (um)     0     10    20    30    60
   140         1,624   89     3    11     0
   120           572    9     0     0     0
    60             0   23     0     0     0
    20             0   61     0     0   527
     0             0  434     0     0     0

Against top-53n (2,184 after nine rounds at six threads) the north-west corner
holds 2,196 instead of 1,634, and two spots are new: the south of the west
fence (527) and the south band at x = 10 to 20 um (434).

The ECO stage's setup repair stopped again on ``GRT-0703`` in its incremental
global route, and the stage started over without it, as it now does. Its
electrical repair added 502 cells, its hold repair 161 in function and none in
shift, and the delay cells at the pins that repair left 237 (29 endpoints
still failing), and it routed 1,869 nets again. Its incremental global route
took 35 minutes and its router ten rounds (6,346 violations after the first,
then 5,442, 3,856, 3,447, 3,269, 3,174, 3,036, 2,953 and 2,917), 111 minutes
for the stage in all. Hold then reads +2.1 ps at FF, but the rerouted nets
came out with long detours in the west end, as in the eleventh pass:

.. code-block:: text

   release-2 eco.rpt
   Setup at slow: WNS -1943.7 ps, TNS -581485.7 ps
   Failing endpoints: setup 4181, hold 76; pins over the slew limit 440
   max_length35820/A                     320.00 2592.72 -2272.72 (VIOLATED)
   u_transport6/data_out[122]$_DFF_P_/D  320.00 2592.41 -2272.41 (VIOLATED)

Release-2n
----------

Run release-2n is release-2's routed database with the finish stage alone, as
top-53n was for top-53: ``routed.odb`` stood in for ``eco.odb`` in a copy of
the build folder, and the finish stage and the GDS stream ran there with the
Makefile's own commands. Its full sign-off run (``signoff run
signoff/floating_ffe.toml -D top=build/noeco``, seven jobs, 48 minutes) ends
in SIGNOFF FAIL: 22 checks pass, ``record`` fails because
``runs/signoff.csv`` still holds release-1's figures, and mutants, routing,
IR, DRC, LVS, slack and electrical are open with their rows in
``signoff/pending``. Against top-53n:

.. code-block:: text

   figure                                top-53n                 release-2n
   setup at SS (est.)                    -148.9 ps, 2,050 ep.    -155.9 ps, 2,596 ep.
   hold at FF                            -3.7 ps, 13 ep.         -41.7 ps, 566 ep.
   pins over 320 ps at SS                630 (worst 980 ps)      1,017 (worst 617 ps)
   router violations (sign-off)          2,185                   3,388
   LVS shorts                            74                      100
   DRC markers (256 windows)             266 in 10 rules         450 in 9 rules
   static drop VDD / VSS (est.)          18.3% / 16.7%           19.0% / 17.6%
   clocks, equivalence, crossings        pass                    pass

The worst setup path runs from a main input register to the far tile's main
input (``main_word[455]`` to ``u_tile7/main_data[35]``), and the hold misses
lead with the main-path inputs into their input registers
(``main_data[43]`` to ``main_word[43]``, -41.7 ps at FF), which the ECO's
hold repair would have taken. The chain links into the tiles all have hold
paths, the worst +54.7 ps at FF (``u_tile3/scan_in[2]``, from
``u_control.configuration.load_valid[1]``); 14 of the 24 start at a
register behind a top clock gate. The power check counts 456.2 mW with each
tile at its own run's 30.48 mW (est.), and the Vt mix of the top's own cells
is 80.0% RVT and 17.2% SLVT.

.. image:: floating_ffe_release2n_routed.png

Release-2n with only M7 drawn, over the outlines of the eight tiles, drawn as
the picture of release-1 in ``runs/README.rst`` from release-2n's final
database.

Release-2's own layout
----------------------

The top's sign-off run on release-2's final database, with the ECO, ran by
hand in the clone with the release target's command (``signoff run -j 7
signoff/floating_ffe.toml --out build/signoff/floating_ffe``). Besides the
items of release-2n it fails ``clocks``: 10 clock pins over 60 ps at TT
(worst 99.2 ps at ``u_scheduler.taps[0].scheduler.frac[11]``), on clock nets
that the ECO routed again. Setup reads -1,943.7 ps on 4,203 endpoints (est.,
``taps[1].rotator.window[338]`` to ``u_transport7/data_out[74]``), hold -6.4 ps
at FF on 53 and -8.2 ps at SS on 13, 409 pins over the slew limit (worst
2,593 ps), 2,911 router violations, 86 shorts, and a drop of 19.2% and 17.8%
(est.), and DRC fails 11 rules with 395 markers. The run ends in SIGNOFF FAIL
with 21 checks passed (clocks and record failed). So the ECO stage,
as it stands, trades a closed hold for setup and slew, and release-2n is the
better layout.

``make signoff`` then stopped in the top's Vt recovery stage (the product
top), after 502 s of swaps, on its own guard:

.. code-block:: text

   Error: vt.tcl, 212 Vt recovery: 1 func endpoints under their max floor have
   no changed cell in their fan-in: {taps[1].queue.slots[2].value[80]$_DFF_P_/D}

So release-2 has no product top, hand-off views or checks. The guard was not
traced further.

What went unchecked
-------------------

- Release-2's product top, hand-off views, the release target's own sign-off
  runs and our checks (flat timing, scan shift and targets on the product).
- The ECO's retry after a stopped setup repair ran once, in release-2.
- The latency at N = 1 and 3 is derived from the same delays, not measured.
- Top-55 was judged at the global route alone.
