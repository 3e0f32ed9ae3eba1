Top eleventh pass
=================

We closed the supply rows over the tiles to the global router, judged one more
place for the rotators, and took top-48's global route through the detailed
route, the ECO and the sign-off's layout, deck and timing checks for the first
time since release-1. The sign-off's equivalence check then showed that the
clock-tree stage had changed the logic since the scan chains were first
restitched by clock branch; the stage is fixed, and the flow as it lands
(commit cfdf848, run top-51) passes that check on its clock-tree database.
Slack is at SS with 5% derates and the locked uncertainties, hold at FF, and
figures that rest on the SRAM's typical-only Liberty are estimates.
Overflow is counted by region with ``runs/patches/overflow_regions.py`` and
``runs/patches/overflow_map.py``, the router's markers with
``runs/patches/route_markers_map.py``. Runs went at four threads unless noted.

Supply rows over the tiles
--------------------------

Of top-48's 1,230 edges of overflow over the tiles, most lay in a few rows of
global-routing cells at the heights of the M8 supply rows (y = 66.69, 68.40,
94.62, 96.33 um and so on), many with a capacity of 0 or 1:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net31333
       comment: capacity:0 usage:1 overflow:1
       bbox = (452.5800, 96.3300) - (453.1500, 96.9000) on Layer -

Each supply row crosses a tile with a VSS and a VDD strap 0.99 um wide, and at
every one of the tile's M5 straps (a pair every 2.976 um) a via stack drops
from the strap to M5. Its M5-M6 via covers the strap's whole height on M6, so
no M6 track in the row gets across a tile. The router counted the free tracks
between the vias and ran nets along the rows, and each via then cost an edge of
overflow. The global route now closes M6 in those rows over the tiles
(``set_routing_capacity`` in ``flow/top/capacity.tcl``), with a full region
adjustment over the cells that a strap covers by at least half. A full
adjustment closes only the cells inside a region and leaves its first and last
rows and columns alone, so each region reaches into the middle of the cells
beyond; the first try, with the region on the cells' edges, changed nothing.

Run top-49 took the flow with this change (commit 6109ab1) from the floorplan.
Its floorplan, placement and clock-tree databases equal top-48's byte for byte,
so the two global routes differ only in the capacity:

.. code-block:: text

   run      supply rows over the tiles   total   over tiles   west end   setup      TNS           hold
   top-48   open                         1,989   1,230        759        -211.7 ps  -170,633 ps   -21.7 ps
   top-49   closed to M6                 1,087   324          763        -183.9 ps  -162,112 ps   -25.8 ps

What is left over the tiles is mostly in the band north of the tiles (y = 153.9
to 157.3 um, about 170 edges), where the bands' own nets run. The west end is
as it was, with 558 of its 763 edges over the rows of the last column.

Rotators in the SRAM block's fence
----------------------------------

Over the last column the bundle is the queues' 2,304 outputs, against 816
window bits out of the rotators, so the rotators would cut the crossing to a
third if they stood west of the last column. Run top-50 put them in the SRAM
block's fence with the queues and widened the fence past the last column by
the schedulers' and rotators' area at the schedulers' 60% (to 75.23 um),
leaving the west fence 3.83 um for the main input register and what no sweep
reaches (198 um2, 33%). The outline stays. Placement was better
(-38.6 ps against top-48's -116.3 ps), but the global route was not:

.. code-block:: text

   run      rotators            total   over tiles   west end   vertical   setup      hold
   top-49   west fence          1,087   324          763        43         -183.9 ps  -25.8 ps
   top-50   SRAM block fence    6,150   234          5,916      4,143      -197.9 ps  -34.7 ps

Over the last column the overflow fell from 558 to about 400 edges, but the
block's cells, now 4,831 um2 in one fence, gathered between the columns, and
the gaps and channels between columns 0 to 3 overflowed, mostly on the
vertical layers, in the south and middle rows. It is rejected
(``runs/patches/top50_rotators_in_block_fence.patch``).

Detailed route of top-48
------------------------

No global route of this or the last pass reached zero overflow, and the
three changes judged against the west end in the tenth pass and top-50 here
all missed it, so we took the flow's global route of top-48 (commit cf221c4,
the same scripts as 418314c) through the detailed-route stage, at eight
threads with the router bounded to nine rounds (``DETAIL_ROUTE_ITERATIONS=8``),
to see what the floorplan of the ninth and tenth passes gives once routed. We
call this run top-48d. Its detailed-route stage ran for 2 h 6 min:

.. code-block:: text

   stage step                                   setup      TNS           hold
   global route (top-48)                        -211.7 ps  -170,633 ps   -21.7 ps
   after the clock rebalance                    -161.5 ps  -112,770 ps   -48.0 ps
   after setup and hold repair (global route)   -92.3 ps   -13,445 ps    -15.2 ps
   routed, extracted                            -153.0 ps  -64,418 ps    -12.5 ps

The router went from 58,212 violations after its first round to 11,102 after
its ninth (29,252 after the third, 13,738 after the fifth), against
release-1's 59,785 and 13,419. Where they lie has changed. Release-1 had
13,100 of its violations in the west end's north-west and south-west corners.
Top-48d has almost none west of x = 50 um. Of its 11,102 violations, 10,732
lie between x = 60 and 80 um, the last column's pin-access channel and the
west fence, which holds the rotators at 76%, and most of those between y = 20
and 80 um:

.. code-block:: text

   y \ x (um)   50     60      70
   120          27     128     82
   100          0      68      2
    80          18     52      0
    60          137    742     655
    40          28     2,425   3,544
    20          96     1,235   1,759
     0          3      40      0

They are end-of-line keep-out (4,939), shorts (3,112), end-of-line spacing
(1,082), metal spacing (940) and cut spacing (887), on M2 to M4 (8,247) more
than above. The global route that the stage runs after its repair had 85 edges of
overflow between x = 60 and 80 um, and 747 over the last column (x = 50 to
60 um), where the router then left only 309 violations. So the overflow over
the last column was routable with detours on M6 and above, and the violations
come from the rotators' pins, packed at 76% in a fence 13.7 um wide, which the
global router's cells do not resolve.

The ECO stage then failed on its first try. ``repair_timing -setup`` on the
routed database stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 93 GRT-0703

It ran again with the stage's setup repair left out (``SKIP_SETUP_REPAIR=1``)
and its router bounded to four rounds (``DETAIL_ROUTE_ITERATIONS=3``). The
electrical repair put five repeaters where the legalizer could not reach
them, and the wider second legalization moved them up to 34.5 um. Hold repair
and the delay cells closed hold (+1.3 ps at FF, two endpoints left by repair).
The route of the 1,196 changed nets then met ``DRT-1231`` on a scan input of a
queue slot in its third round, and the stage's retry started over from round
0 on the first pass's wiring. Each pass of the router takes every violation
in its regions up again, so the bounded second pass ended at 24,227
violations, twice the routed database's, and setup fell to -1,786.3 ps
(3,041 endpoints), since the nets in the west fence came out with long
detours:

.. code-block:: text

   database          router violations   setup        TNS           hold       slew over the limit
   routed            11,102              -153.0 ps    -64,052 ps    -17.7 ps   708 pins
   after the ECO     24,227              -1,786.3 ps  -168,858 ps   +1.3 ps    381 pins

Both were taken to GDS and through the sign-off's layout, deck and timing
checks: the flow's own result (top-48d, with the ECO) and the routed database
with the finish stage alone (top-48n).

A broken netlist from the clock-tree stage
------------------------------------------

The sign-off's equivalence check failed on both databases of top-48d, and the
workload's gate-level run with it (the power and drop checks stop there):

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
           fail registers: 17 of 10545 registers' next states differ from the synthesised netlist:
                u_control.configuration.delay_step[5], u_control.lms.taps[0].delay_sum_a1[1], ...
           fail macros: 1 of 3664 macro inputs differ from the synthesised netlist: u_tile3/win_data[119]
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL, after:
                mismatch in clk cycle 874, out_data: 1 samples differ

The same check with ``--only equiv`` on top-48's placed database passes, and on
its clock-tree database fails the same way, so the clock-tree stage changed
the logic. Tracing every input pin to its driver through buffers in both
databases shows 34 cells whose inputs changed drivers. Apart from pin swaps
and clones of the repair, they are the tiles' scan inputs and the functional
loads beside them:

.. code-block:: text

   u_tile7/scan_in[2]   error_word[46]/QN   ->  rows[0].data[3]/QN
   _75767_/A            error_word[46]/QN   ->  rows[0].data[3]/QN
   u_tile2/scan_in[2]   u_transport3/data_out[119]/QN  ->  taps[0].queue.gain[7]/QN
   u_transport3/_217_/A u_transport3/data_out[119]/QN  ->  taps[0].queue.gain[7]/QN

The restitch of the scan chains by clock branch (``runs/top_clock_tree.rst``)
found each chain's last link by walking from the last flop through repair and
hold buffers, and moved the input of the first buffer on the way. Where the
placement's repair had put one buffer on a flop's output for both a tile's
scan input and functional loads, the loads moved with it to the new chain's
flop. The restitch came after release-1, whose equivalence passed. Any run since
then with such a shared buffer carried the fault (top-48's did; the others
were not checked), and no run before top-48d went as far as the sign-off's
equivalence check. The stage now moves the scan input of
the tile, the flop's SI or the input of the scan output's own buffer, and
leaves shared buffers where they are.

Run top-51 took top-48's placement (equal to top-49's byte for byte) through
the fixed clock-tree stage and the global route of commit cfdf848, which is
the flow as it lands. The sign-off's equivalence check passes on its
clock-tree database (``make top-cts-equiv``, which fails on top-48's):

.. code-block:: text

   run      clock-tree stage         equivalence   total   over tiles   west end   setup      TNS           hold
   top-49   restitch moves buffers   fails         1,087   324          763        -183.9 ps  -162,112 ps   -25.8 ps
   top-51   restitch fixed           passes        1,012   243          769        -252.6 ps  -108,940 ps   -34.7 ps

After the tree's own repair, top-51 stands at -141.5 ps and -0.4 ps of hold,
against top-48's -138.1 and +2.8 ps. Our own scan-shift test
(``make scan-shift-top`` with ``CHECK_TOP_ODB`` at top-51's clock-tree
database) shifts all 25 chains through (3,484 cycles, every one of 37,793
scan flops on a chain). Top-51's detailed-route stage was started; its
repair on the global route's parasitics took setup from -204.1 ps to -89.2 ps
(30 endpoints left) and hold to -2.4 ps, and its router was still running
when this record was written. Its global-route setup is worse than
top-49's and its TNS better; with a different netlist the two are not a test
of any routing change.

Sign-off of the routed top
--------------------------

Top-48n (the routed database with the finish stage alone) went through every
check of the layout, deck and timing groups, with ``equiv``, ``structure``,
``rebuilt`` and ``goals``, at eight threads (``signoff run
signoff/floating_ffe.toml --only layout,decks,timing,equiv,structure,rebuilt,goals``,
2,354 s). The same run on top-48d was stopped after its timing checks, to
free the cores for the equivalence search above.

.. code-block:: text

   check        release-1                          top-48n                             top-48d (with the ECO)
   routing      13,419 violations                  11,115 violations                   not run (router: 24,227)
   drc          2,027 markers in 16 of 19 rules    1,102 markers in 11 of 14 rules     not run
   lvs          171 shorts, VDD to VSS among them  328 shorts, VDD to VSS among them   not run
   slack        -343.2 ps on 2,109 endpoints       -153.0 ps on 1,894 endpoints        -1,786.3 ps on 3,048 endpoints
                hold -37.3 ps on 133 endpoints     hold -17.7 ps on 32 endpoints       hold -0.04 ps on 1 endpoint
   clocks       clock slew 123.8 ps at TT          clock slew 44.1 ps (passes);        not run
                                                   port skew 49.4 ps on 102 of 1,394
                                                   port registers (45.15 ps allowed)
   electrical   1,304 pins over the slew limit     692 pins at SS (worst 808 ps)       352 pins at SS (worst 2.76 ns),
                                                                                       4 over capacitance
   equiv        passes                             fails (17 registers, 1 tile input)  fails (the same)
   power, ir    46.6% drop on VDD                  not measured: the workload fails    not measured: the same
                                                   on the final netlist

All 1,102 judged DRC markers lie between x = 52.7 and 74.3 um, where
the router's violations stand. Placement, grid, macros, parasitics,
corners, structure, sdc, constrained and exceptions pass on top-48n. The
``rebuilt`` check fails because the committed bump file comes from release-1's
grid, and ``goals`` stops on the bench's throughput figure, which a run without
the bench does not measure. Neither is a fault of the layout.

.. image:: floating_ffe_top48n_routed.png

The routed top of top-48n with only M7 drawn, over the tiles' outlines.

Not run or not checked
----------------------

- Top-51 has not gone past the global route, so no routed database of the
  flow as it lands exists, and the drop of the current grid has not been read
  on a routed top (the workload failed on top-48's netlists).
- Top-48d's sign-off run was stopped before its routing, DRC, LVS and clock
  checks.
- The fix of the restitch was judged by the sign-off's equivalence check,
  which compares with scan_en held at 0, and by our scan-shift test on the
  clock-tree database, not on a final netlist.
- The ECO stage's ``GRT-0703`` in its setup repair was not traced, and its
  router, bounded to four rounds, made the route worse; an ECO on a database
  with this many violations is not yet of use.
- Top-49 and top-50 ran once each; top-49's placement equals top-48's byte for
  byte.
