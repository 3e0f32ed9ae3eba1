Top twelfth pass
================

We read why the west fence does not route, changed how the floorplan shares the
west end among its fences, judged three arrangements of the SRAM block at the
global route, and took the flow as it had landed (run top-51, commit cfdf848)
and the best of the three (top-53) through the detailed route, the finish
stage and the sign-off's layout, deck, timing and equivalence checks. Top-53's
router left 2,184 violations against top-51's 10,735, none in the west fence,
and the flow now stands the SRAM columns as top-53 did (commit 0ca4c7b). Slack is at SS with 5% derates and the locked
uncertainties, hold at FF, and figures that rest on the SRAM's typical-only
Liberty are estimates. Strip densities come from
``runs/patches/strip_density.py``, overflow by region from
``runs/patches/overflow_regions.py`` and ``runs/patches/overflow_map.py``, and
the router's markers from ``runs/patches/route_markers_map.py``. Runs went at
four threads to the global route unless noted.

The west fence is full
----------------------

The floorplan gave the west fence (65.33 to 79.06 um) 1,650 um2 of cells at
synthesis, 76% of its rows. The repair that follows adds buffers and sizes
cells up, and on top-51's clock-tree database the strips of the west end read
(cells by their middles, area over the full core height, so strips with SRAMs
read low):

.. code-block:: text

   strip (um)          cells   area (um2)   utilization   signal pins per um2
     52.00 to   58.00    1787         244         25.7%                  5.3
     58.00 to   65.33    4471         647         55.8%                 12.2
     65.33 to   70.00    4880         603         81.6%                 22.9
     70.00 to   74.00    5928         580         91.7%                 32.0
     74.00 to   78.62    4564         702         96.1%                 16.8

The global placement already ran the fence at its ceiling: with the stage's
target of 0.66 below the fence's utilization, the placer raised the west
group's own target and capped it (``GPL-0053 Target density 1.0008 exceeds the
maximum allowed 0.9900 in group west_cells``), against 0.80 in the SRAM
block's fence and 0.66 in the east end. A higher stage target therefore does
not spread the west fence; it only lets the other two pack harder. The
router's markers of top-48d in x = 60 to 80 um and y = 20 to 60 um lie on
short nets (11,180 of 16,355 marker sources on nets under 5 um wide, 495 over
20 um), and their drivers are the rotators' OA21, AO21, OR2, NAND2 and AND2
cells and the buffers among them. So the fence's cells and pins, not the nets
that pass through, are what the router cannot resolve.

Meanwhile the SRAM block's fence held 3,380 um2 of cells in about 7,140 um2 of
free rows (47% at synthesis) and the east end 63%. The ends had shared the
length in proportion to what they hold, but the SRAM block's width is set by its
columns, not by its cells, so the west fence took what the columns left.

Sharing the west end by the fences
----------------------------------

Widening the whole west end does not widen the west fence either. The SRAM
columns stand on the M5 strap grid, which starts from the middle of every
channel between the tiles, so the block moves with the west end's width and
only jumps back by a strap pitch (4.87 um) where the grid's rounding turns over.
The fence keeps its 13.7 um over a strap pitch of shares and then gains or loses
a pitch at once, and top-51's share stood 0.29 um short of the turn that would
have left it 8.9 um wide. A narrower block is what gives the fence room.

The floorplan now judges each share by the fences that hold logic alone (commit
2561156). For each share it places the last column as the SRAM placement will,
lets the block's fence run past the column's pin-access channel to the point
where the block and the west fence stand at the same utilization, and takes the
share nearest the proportional one unless another brings the most crowded of
the block, the west fence and the east end more than 0.2 points lower. For the
present arrangement of four columns the block's edge stays at its pin-access
channel and the floorplan database is byte for byte top-51's. Three
arrangements that narrow the block were judged with it (the floorplan scripts
of each are in ``runs/patches``, as changes to commit ca8ad00):

- top-52: three columns of four rows (the input strip 8.7 um beside every row);
- top-53: four columns of three rows with no row moved east, so the input strip
  is 3.8 um wide, as before run top-34;
- top-54: as top-53, with the north row alone one strap pitch east, so the
  strip beside it is 8.7 um wide and the west fence reaches around that row's
  pin-access channel.

Their global routes, against top-51 (the flow as it landed, commit cfdf848),
all on the same synthesised netlist:

.. code-block:: text

   run      arrangement                          total   over tiles   west end   setup      TNS           hold
   top-51   four columns, strip 8.7 um          1,012   243          769        -252.6 ps  -108,940 ps   -34.7 ps
   top-52   three columns of four rows          5,146   167          4,978      -146.0 ps  -107,542 ps   -28.4 ps
   top-53   four columns, strip 3.8 um          1,435   208          1,226      -195.1 ps  -110,942 ps   -24.4 ps
   top-54   as top-53, north row 8.7 um         2,380   242          2,137      -186.6 ps  -219,800 ps   -26.4 ps

The fences at synthesis, as the floorplan gave them (block, west fence, east
end): 47%, 76% and 63% in top-51; 57%, 57% and 57% in top-52; 53%, 60% and
64% in top-53; 52%, 63% and 64% in top-54.

Top-52's fourth row of SRAMs blocks M2 and M4 over 73% of the height of each
column instead of 55%, and its overflow is horizontal (4,902 of the west end's
edges) over the last column and the two columns beside it in the south, where
the block's nets cross to the rotators; its setup is the best of the four. It
is rejected. Top-53's overflow is 804 edges vertical and 422 horizontal, and
1,014 edges of it lie in the north-west corner (x = 0 to 20 um, y = 120 to 160
um), where the nets climb the narrow input strip to the north row and the band
(the shortfall that the routing budget showed there, below); over the last
column (x = 50 to 60 um) it leaves 110 edges against top-51's 580. Top-54 relieves the
north-west corner (38 edges) but overflows by 1,765 edges over the south rows of
the last column (x = 40 to 60 um, y = 0 to 40 um), where the west fence now
reaches around the north row's channel and the block's nets cross it; it is
rejected. In top-53 the global placement no longer raises the west fence's
target (0.66) but caps the block's (``Target density 1.0052 exceeds the maximum
allowed 0.9900 in group block_cells``), and the placed strips read:

.. code-block:: text

   strip (um)          cells   area (um2)   utilization   signal pins per um2
      0.00 to    3.40    3445         349         64.8%                 14.6
     56.00 to   60.48    3297         509         71.7%                 15.2
     60.48 to   65.00    3311         450         63.0%                 16.1
     65.00 to   70.00    3858         394         49.8%                 18.0
     70.00 to   74.60    4303         441         60.5%                 20.4
     74.60 to   78.62    4137         597         93.8%                 16.3

The densest strip of pins holds 20.4 a um2 against top-51's 32.0. The last
strip is channel 0's transport registers and the window registers in front of
them, which are flops with few pins. Top-53's clock-tree database passes the
sign-off's equivalence check (``make top-cts-equiv``).

The flow as it landed, routed (top-51n)
---------------------------------------

Top-51's global route went through the detailed-route stage at eight threads
with nine router rounds (``DETAIL_ROUTE_ITERATIONS=8``,
``ROUTE_VIOLATIONS_ALLOWED=1``); the stage's repair before routing took setup
from -204.1 to -89.2 ps. The router went from 57,562 violations after its
first round to 27,932, 28,210, 15,669, 13,106, 12,025, 11,511, 11,221 and
10,735 (top-48d: 58,212 to 11,102). Top-51n is that routed database with the
finish stage alone (no ECO, for the reasons of the eleventh pass), taken to GDS
and through the sign-off's layout, deck, timing, equivalence, structure,
rebuilt and goals checks at four jobs. The violations stand where top-48d's
did:

.. code-block:: text

   y \ x (um)   50     60      70
   120          24     94      86
   100          5      78      31
    80          3      67      0
    60          120    995     657
    40          34     2,296   3,841
    20          52     822     1,487
     0          1      12      0

By check:

.. code-block:: text

   equiv        pass, 10,545 registers and 3,664 macro inputs proved equal to the synthesised netlist
   power        pass, 213.0 mW at TT on the workload (est.), the SRAMs 133.9 mW of it
   slack        setup -144.4 ps at SS (1,308 of 13,410 endpoints, est.),
                hold -17.3 ps at FF (40 endpoints, main_data[17] to main_word[17])
   clocks       clock slew 47.6 ps at TT (pass); port registers' skew 51.6 ps at SS
                against 45.15 ps (113 of 1,394 over, u_buffer.adc_word[123] early)
   electrical   730 pins over 320 ps at SS (worst 738.5 ps, a repeater of a long wire)
   routing      10,757 violations as the sign-off counts them, all but 27 in the west end
   lvs          345 shorts, VDD to VSS among them (through router shorts in the west fence)
   drc          1,202 markers in 15 rules that stock blocks keep (256 windows), all at x = 52.7 to 74.2 um
   ir           18.0% on VDD (at an SRAM of column 1) and 16.4% on VSS (est.)

This is the first drop read on a routed top of the current grid with a
netlist that passes equivalence, so the workload ran. The first sign-off run
read 27.2% and 25.3% because the committed bump file
(``signoff/floating_ffe_power.toml``) still came from release-1's grid, and
its ``rebuilt`` check failed on that; the file now holds what the finish stage
writes for this grid (generated by ``flow/top/finish.tcl``, commit 0ca4c7b),
``--only ir,rebuilt`` on the same database passes ``rebuilt``, and ``--only
ir`` with the tile's run in the build folder reads the figures above (below
on the tiles' power). ``goals`` stops on the bench's throughput figure,
which a run without the bench does not measure.

Top-53 routed (top-53n)
-----------------------

Top-53's global route went through the same detailed-route stage at six
threads (eight were taken by top-51's), nine rounds. The repair before routing
took setup from -208.8 to -82.1 ps (446 endpoints left, hold -3.4 ps). The
router went from 41,290 violations after its first round to 14,144, 13,400,
4,024, 3,015, 2,676, 2,376, 2,248 and 2,184, against top-51's 57,562 to 10,735,
and setup stood at -148.9 ps routed (TNS -70,501 ps). The west fence is
clean; the violations stand in the input strip's north-west corner and the
north band beside it:

.. code-block:: text

   y \ x (um)   0      10     20     30     40     50     60     70
   140          1,255  33     208    185    0      0      0      0
   120          379    0      0      5      0      0      0      0
   100          0      0      1      0      0      0      0      0
    80          0      0      0      0      0      0      0      0
    60          0      0      0      0      0      38     0      0
    40          0      0      0      0      0      0      0      0
    20          0      0      0      0      0      0      80     0
     0          0      0      0      0      0      0      0      0

They are end-of-line keep-out (930), shorts (585), metal spacing (234), cut
spacing (210) and end-of-line spacing (204), spread over M2 to M6. This is the
corner that the routing budget found short (the north face of row 2 in the
input strip, 205 guides on 172 usable tracks in release-1), and where
release-1's violations stood.

.. image:: floating_ffe_top53n_routed.png

The routed top of top-53n with only M7 drawn, over the tiles' outlines.

The flow now stands the columns where top-53 had them (``wide_strip_rows`` 0
in ``flow/top/settings.tcl``, commit 0ca4c7b), and its floorplan database
equals top-53's byte for byte; so top-53n is the routed top of the flow as it
lands. Commit 0ca4c7b also snaps the block fence's edge to the site grid, as
top-53's scripts did, so the floorplan of the earlier arrangement would no
longer equal top-51's exactly (65.34 against 65.33 um).

Top-53n went through the same sign-off checks as top-51n, at fifteen jobs:

.. code-block:: text

   check        top-51n                                   top-53n
   equiv        pass                                      pass
   slack        setup -144.4 ps (1,308 endpoints, est.)   setup -148.9 ps (2,050 endpoints, est.)
                hold -17.3 ps at FF (40)                  hold -3.7 ps at FF (13), none at TT
   clocks       port skew 51.6 ps at SS (113 over)        pass: port skew 32.4 ps at SS, clock slew 49.7 ps at TT
   electrical   730 pins over 320 ps at SS                630 pins over (worst 979.5 ps, a repeater)
   routing      10,757                                    2,185
   lvs          345 shorts, VDD to VSS among them         74 shorts, VDD to VSS among them
   drc          1,202 markers in 15 rules                 266 markers in 10 rules (256 windows)
   ir           18.0% VDD, 16.4% VSS (est.)               18.3% VDD, 16.7% VSS (est.)

Top-53n's worst setup path runs from the schedulers' queue advance into a word
queue's slot, and its hold misses are the LMS error word's register at the
``err_sign`` inputs. Its LVS shorts and DRC markers lie in the input strip's
north-west corner, among the ADC and main-path input nets there, at the last
column's pin-access channel (x = 61 to 63 um, y = 34 to 38 um) and over the
last column's middle row (x = 54 um, y = 67 um), where the router's few other
violations stand. The clock checks pass, and the sign-off
then fails the clocks check on the pending row that still named them, so the
row is gone from ``signoff/pending``; the layout of record (release-1) still
misses them, as the README says.

Both drop figures count each tile at the 30.5 mW of the tile's own sign-off
run. The sign-off takes that from the tile's run in the build folder, and a
run whose build folder lacks it counts the tiles at nothing: without it the
two read 17.9% and 18.2%, with 213 mW and 212 mW in all against 457 mW with
the tiles. The worst drop is at an SRAM of the west end in every run, so
the tiles move it little.

Not run or not checked
----------------------

- No ECO stage ran on top-51n or top-53n: the setup and hold misses above are
  the routed database's own. Neither went through the sign-off's function,
  mutant, gate-level, crossing, frozen or level checks, nor through a
  ``make signoff`` from a clean checkout.
- Top-53 was routed at six threads and top-51 at eight, so their router counts
  differ by the thread count too, not only by the arrangement; each was run
  once. Top-52 and top-54 were judged at the global route alone.
- The DRC deck ran on 256 of the 1,280 windows in each run.
- The routing budget (``make top-route-budget``) ran on top-53's global route
  alone, after the runs above (below).
- Our scan shift (``make scan-shift-top`` with top-53n's final database and
  the tile's final database) shifts all 25 chains through, 3,484 cycles as
  traced; its clock-tree database passes the sign-off's equivalence check as
  well. The four-state reset and flat timing checks were not run on it.

Routing budget of top-53
------------------------

``make top-route-budget`` on top-53's globally routed database and guides
gives, on the horizontal cuts (usable tracks / nets whose guides cross):

.. code-block:: text

   cut                      input strip      column 0     channel 0      column 1
   row 2 south face             175/150        210/103       291/245       209/111
   row 2 north face             172/189        210/158       288/284       209/134
   row 0 south face             173/160        210/86        291/186       209/68

The north face of row 2 in the input strip is over by 10% and channel 0 there
keeps 1%, as release-1's guides showed (205 on 172 and 306 on 288); every
segment of the vertical cuts keeps margin. This is the corner that holds
top-53n's violations.

