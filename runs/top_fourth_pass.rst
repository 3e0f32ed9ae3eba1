Top fourth pass
===============

Runs top-13 and top-14 take the RTL of commit 6139d5f (the RTL of top-12)
through the global route with the router's M6 capacity over the tiles
corrected, and top-14 also with the SRAM block's cells spread over the whole
west part of the west end. Slack is at SS with 5% derates and the locked
uncertainties; hold is at FF.

=============  ==============================  ==============================  =======  ===================
Run            RTL                             Flow                            Threads  Tile views
=============  ==============================  ==============================  =======  ===================
top-13         commit 6139d5f                  top-12's placement and clock    8        routed tile (tile-5)
                                               tree; global route with M6
                                               given back over the tiles
top-14         commit 6139d5f                  as top-13, and one fence for    4        routed tile (tile-5)
                                               the SRAM block and the
                                               schedulers, routability-driven
                                               placement at a target of 0.66
=============  ==============================  ==============================  =======  ===================

Why top-12's global route overflowed
------------------------------------

Top-12's global route ended with a total overflow of 200,882, of which
128,758 on M6, and the first round of detailed routing of top-10 (the same
floorplan) had ended with 415,950 violations. Two causes were read from the
router's own figures and from the congestion report, whose entries were
sorted by region (west end, tiles, channels, bands, east end).

- M6 over the tiles. The router's resource table gave M6 1,897,691 of
  original resources against 3,432,723 on M7, whose tracks have the same
  pitch (0.064 um); per horizontal edge of a 0.57 um cell that is 4.9 tracks
  against 8.9. The router halves the capacity of a layer wherever the layer
  below it is blocked and a via from it would be wider than a track (its
  transition-layer rule, for fat vias): over the tiles, M1 to M5 are blocked
  by the tile's abstract, so M6 was halved there, and the M6 adjustment of
  0.10 left edges of capacity 3 over the tiles. The supply's shapes on M6
  over tile 0 were counted in the database as well: 1,212 via shapes, all
  under the M8 rows, which the track count below already leaves out. The nets
  cross the tiles on M6 without a via over them, so the halving does not
  apply to them.
- The west end. With the tiles' overflow taken out, what remains lies in the
  west end (below).

The fix: ``set_routing_capacity`` (``flow/top/capacity.tcl``), used by the
global route, the repair before detailed routing and the route probe, raises
M6 by the inverse of the share the router keeps (layer adjustment -0.8) and
lowers it again by half outside the tiles (region adjustments over both ends,
both bands and the seven channels), which leaves the M6 adjustment of 0.10 on
both. The router's table then gives M6 2,759,266 of derated resources.

Top-13
------

Top-12's clock tree database, routed globally with the corrected capacity
(three rounds of rip-up, 8 threads, 4 min 16 s):

.. code-block:: text

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         545639    341594     62.60%      13 /  2 / 15906
   M3         718122    406706     56.63%       3 / 10 /  6188
   M4         574333    353761     61.60%      11 /  2 / 26383
   M5         549239    313242     57.03%       3 /  9 /  4440
   M6        2759266   1330889     48.23%      10 /  1 / 18686
   M7        2314735    255621     11.04%       1 /  7 /  3656
   Total     7461334   3001813     40.23%      41 / 31 / 75259

   tile        M6 nets   tracks under M8     free   usable     use
   u_tile0        1106     2337      120     2217     1995   55.4%

   Setup WNS (slow, ps): -324.8   Hold WNS (fast, ps): -44.4   (before repair)

The total overflow fell from 200,882 to 75,259, and M6's from 128,758 to
18,686. The congestion report, sorted by region (its first 10,000
horizontal entries and all 4,145 vertical ones), puts 45,928 of the
horizontal overflow and 14,080 of the vertical overflow in the west end,
against 1,122 horizontal over all eight tiles, 93 in the channels and 80 in
the bands. Within the west end, the overflow lies in the SRAM block, between
the second SRAM column (x = 18.5 um) and the fourth (x = 47.7 um), over the
whole height; the rotators' part of the west end (x = 60 to 79 um) has none.

The placed layout of top-12 shows why: the block's fence (x = 0 to 47.25 um)
held 20,550 cells (2,919 um2 of cells besides the SRAMs, 57% of its free
area at synthesis), and the placer, at a target density of 0.72 and not
routability-driven, packed them between the second and fourth columns and
in the gaps between the SRAM rows, and left the block's west side and most of
the schedulers' fence (x = 47.25 to 60.47 um, 31% at synthesis) empty.

Top-13 was started into detailed routing, but its setup repair on
global-route parasitics (-324.8 ps on 4,053 endpoints) had not finished its
first report after 30 minutes, and it was stopped. With setup repair left out
(``SKIP_SETUP_REPAIR=1``, as in top-10), hold repair added 2,210 buffers and
the legalizer then found no site for nine of the LMS engine's flops in the
east end within its default reach (DPL-0036); ``detail_route.tcl`` now runs
it again with a reach of 200 by 60 um when that happens. Top-13 was then
stopped in favour of top-14, whose global route is far cleaner.

Top-14
------

The fix for the SRAM block: the schedulers' cells join the block's fence,
which now runs to x = 60.47 um (6,130 um2 of cells and SRAMs, 23,787 cells),
and global placement is routability-driven, on the capacity that the global
route uses, at a target density of 0.66 in place of 0.72. The placer inflated
the cells by 69.7% for routability. ``runs/floating_ffe_west_end.png`` shows
the west end of top-12 and top-14 side by side (placed cells, then the
congestion map after the tree): top-12's cells stand packed between the
middle columns, top-14's spread over the whole end.

.. code-block:: text

   placed (ideal clocks)   Setup WNS -46.9 ps  TNS -594.7 ps   Hold WNS -65.0 ps (before the tree)
                           (top-12: -85.6 ps, -2,543 ps)
   after the tree          Setup WNS -108.1 ps TNS -20,132 ps  Hold WNS -0.4 ps at FF, +11.2 ps at SS
                           (top-12: -122.4 ps, -3,213 ps, +0.9 ps)
   global route            Setup WNS -243.6 ps, Hold WNS -53.7 ps (before repair)

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         545479    317334     58.18%       4 /  1 /    91
   M3         718122    391593     54.53%       1 /  4 /   355
   M4         574333    289649     50.43%       3 /  1 /   212
   M5         549239    266430     48.51%       1 /  6 /   723
   M6        2759266   1275808     46.24%       6 /  0 /  2859
   M7        2314735    211263      9.13%       1 /  4 /   427
   Total     7461174   2752077     36.89%      16 / 16 /  4667

   tile        M6 nets   tracks under M8     free   usable     use
   u_tile0        1109     2337      120     2217     1995   55.6%

The total overflow fell from 75,259 (top-13) to 4,667. By region: 1,457
horizontal and 1,499 vertical in the west end, 1,379 horizontal over the
tiles (469 over tile 0), 199 in the bands and 133 in the channels. The
placed slack improved too (-46.9 ps against -85.6 ps). After the tree the
worst paths are the ADC inputs into ``u_buffer.adc_word`` (-108.1 ps), whose
hold repair put long buffer strings on them, and the core reset into the LMS
phase registers (-89.4 ps); the tree's hold repair added 8,883 buffers, and
the TNS grew to -20,132 ps. Run times at 4 threads: global placement 16 min,
detailed placement 5.5 min, clock tree 15.6 min, global route 3.8 min.

Hold buffers after top-14's tree
--------------------------------

The tree's hold repair added 8,883 buffers (648 um2), counted in the clock
tree database by what each string of them ends on:

.. code-block:: text

   ADC and main-path inputs (port buffers, adc_word, main_word)   5,935   west end
   scan inputs (SI) of the next flop in a chain                   2,868   1,816 west, 1,010 east, 42 bands and channels
   LMS engine (u_control)                                            80   east end

About seven buffers stand on each of the 864 sample and main-path inputs. The
input budget counts from the register whose clock arrival stands nearest the
mean at every corner (the reference pin of ``at_mean_arrival``). One path, from
the tree's database with placement parasitics:

.. code-block:: text

   adc_data[298] -> u_buffer.adc_word[298]       reference pin   capture register   (without the 5% derates)
   SS, setup (reference late, register early)    892.2 ps        789.8 ps           849.7 and 831.4 ps
   FF, hold (reference early, register late)     599.0 ps        793.9 ps           630.5 and 756.1 ps

At SS the input register is clocked 18 ps before the reference, at FF 126 ps
after it. The tree is balanced at SS only (``flow/top/cts.tcl``). Its stations
along the strip reached 802, 675, 604, 530, 496, 563, 599, 636 and 766 ps
before padding, so the middle ones were brought up to the ends by about 300
ps of padding buffers, while the west end hangs on the long spine from the
middle, whose delay is mostly wire. We read the corner difference as the
buffers' delay shrinking more from SS to FF than the wire's; the clock paths
have not yet been traced stage by stage to confirm it. The hold need at FF is thus about 130 ps at the west end's inputs, the
repair filled it with BUFx2 strings (about 13 to 27 ps each at FF, 30 to 63 ps
at SS), and the ADC inputs then miss setup at SS (-108.1 ps after the tree).
A tree whose branches scale alike from SS to FF (repeaters on the spine at a
shorter pitch, less padding near the middle) would remove most of it, and
ordering the scan chains by clock branch would cut the SI strings. Neither
has been tried.

Detailed route of top-14
------------------------

Repair before the route: hold only (``SKIP_SETUP_REPAIR=1``), 5,062 more
hold buffers; the legalizer placed them within its default reach. The router
ran at 8 threads with violations kept and a limit of nine rounds, at a peak
of 17.4 GB.

.. code-block:: text

   round   violations   minutes
   0           88,799      18.9
   1           59,489      23.3
   2           61,760      14.8
   3           49,133      34.4
   4           46,852      29.7

The run was stopped in round 5: it was not converging (4.6% in the last
round), and the four rounds left would have taken two more hours. It was
started again to end after round 0, so that the layout, GDS and sign-off
could follow with every miss in view (below).

The router's report after round 2 (61,760 violations; the report keeps at most
10,000 of a kind, so 37,675 entries) sorted by region with
``make top-route-violations`` (``ROUTE_DB=global_route.odb
ROUTE_REPORT=route_drc.rpt-2.rpt``):

.. code-block:: text

   west end   34,392   M2 8,802  M3 8,001  M4 7,591  M5 2,946  M6 2,208  M7 267, vias 4,572
   east end    2,630
   tiles         317   M6 303, V6 13, M7 1
   bands         259
   channels       77

M6 over the tiles routes: 317 entries over all eight tiles, against 2,208 on
M6 in the west end alone. This is the detailed router's answer to review
finding 9. The violations are the west end's, and the east end's on a smaller
scale: both stand at 66 to 69% after placement, before the tree's 8,883 and
the route's 5,062 hold buffers, most of which stand in the west end.

After round 4 (46,852 violations, 31,977 entries in the report) the map is
plainer still:

.. code-block:: text

   west end   31,596   M2 8,379  M3 6,268  M4 7,455  M5 2,928  M6 2,377  M7 298, vias 3,889
   east end      374
   bands           6
   tiles           1

By position in the west end, 29,993 of the 31,596 stand within 20 um of the
west edge (10,654 between x = 4 and 8 um), and by height in the gaps between
the SRAM rows and above and below them (y = 0 to 20, 40 to 50, 100 to 120 and
140 to 160 um). That is where the 864 sample and main-path inputs enter on M4,
with their port buffers, their registers and the 5,935 hold buffers of the
tree's repair. The rest of the end, the SRAM block's middle columns included,
routes. The next pass must take the hold strings off the inputs (above)
before it routes again.

Layout of record of top-14
--------------------------

The route that was started again (hold repair only, then one round of the
detailed router, 39 minutes in all) kept 88,799 violations and left no net
unrouted. Its own stage report, on extracted parasitics, gave setup -478.3 ps
at SS and hold -93.5 ps at FF, and a clock tree 40% faster than after the tree
(mean 512.8 ps at SS). That clock figure is wrong: the tree's own buffers were
named after the nets they drive (``clock_tap_west`` and 54 more), and reading
the SPEF back, OpenSTA took those nets' nodes for pins of the cells of the same
name and left them unannotated (STA-1652, over 1,000 warnings). The sign-off,
which reads the layout with its own extraction, measured the tree at a mean of
889 ps at SS. The tree now names its nets apart (``cts.tcl``), and the finish
stage renames such cells in older databases (``finish.tcl``). With the cells
renamed, the finish stage's report agrees with the sign-off:

.. code-block:: text

   Setup at slow: WNS -452.5 ps, TNS -554214.6 ps     Hold at fast: WNS -78.7 ps
   Clock clk at slow: 10140 registers, mean 888.9 ps, 774.2 to 1004.9 ps
     West port registers 864, mean 956.4 ps, at most 115.2 ps from the mean of all
     East port registers 784, mean 801.2 ps, at most 114.8 ps from the mean of all
     Tile clock pins 8, 521.5 to 573.2 ps at the pin
   (after the tree, on placement parasitics: mean 818.2 ps; west port
    registers at a mean of 843.5 ps, at most 48.8 ps from the mean of all;
    east 808.4 ps, 22.3 ps; tile pins 518.3 to 532.5 ps)

Against the mean of all registers (818.2 ps after the tree, 888.9 ps routed),
the west port registers moved from +25 ps to +68 ps and the east ones from
-10 ps to -88 ps: the tree is balanced on an estimate of its wires, and the estimate
and the extraction part most on the long, wire-dominated branches. The balance
has to be judged on wires like the routed ones before the next route.

Finish, GDS and the first full sign-off run of the top
------------------------------------------------------

The finish stage (fill in every Vt, final netlists, parasitics, bumps) took
4.8 min and the GDS 20 s (234 MB, the tiles' layouts merged, the SRAMs left
empty as the kit has no layout for them). Two faults of the flow were met on
the way and fixed: the fill list held the RVT fillers only (DPL-0050 at SLVT),
and the sign-off's netlist reader refused the 55 tree buffers named after their
nets (above).

``signoff run signoff/floating_ffe.toml -D top=build/top14`` (configuration as
at commit fa2e7c5), checks as they ended:

.. code-block:: text

   PASS  lock rebuilt size placement bench grid design coverage macros
         parasitics corners gatesim power constrained exceptions
   FAIL  crossings    211 crossings with no [[crossing]] entry
   FAIL  structure    7 constant APB read bits, 9 unread APB inputs
   FAIL  equiv        24 tile scan inputs differ from the synthesized netlist
   FAIL  rtl          the same tile scan inputs; 5 registers undecided with them
   FAIL  electrical   1,057 pins over the slew limit at SS
   FAIL  slack        setup -463.9 ps at SS (5,670 endpoints), hold -34.8 ps at FF (417)
   OPEN  mutants      25 of 30 (pending)
   FAIL  ir           47.3% on VDD, 45.0% on VSS, worst at SRAM banks[1].columns[0]
   FAIL  lvs          2,439 shorts (the router's)
   FAIL  routing      4 of 44 rule items pass
   FAIL  sdc          scan ports' budget of [0, 0] ns in func
   FAIL  clocks       port skew 115.2 ps at SS (45.2 allowed), 1,388 of 1,415 port registers over
   FAIL  drc          3 of 25 rules pass on 256 of the 1,280 windows (M4 spacing 2,439
                      and 1,110, M4 bends 1,442, M5 spacing 1,198 and 18 rules more)
   FAIL  levels       the tile's sign-off report predates a change to rtl/config_core.v
   ERROR record       runs/signoff.csv had no row for the top
   SIGNOFF FAIL (16 passed), 25.6 min

The first four are the configuration's, since the top had never had a full run:
the crossings of the configuration handshake and the two resets, the APB bits
that the register map leaves unused, and the tiles' scan inputs, which the
chains thread and which the tiles read only in shift, are now listed in
``signoff/floating_ffe.toml``. Runs of those checks alone on the same layout
then passed: crossings 7 of 7, structure 7 of 7, equiv 6 of 6, rtl 6 of 6.
The others are the layout's, and stand in ``signoff/pending``.

The tile's sign-off was run again on the current RTL (SIGNOFF PASS, 28
passed), and the top's full run was repeated with the configuration of commit
04a81a3 and ``--record``: SIGNOFF FAIL with 20 checks passed, open on
mutants, routing, ir, drc, lvs, slack, clocks, electrical and sdc (all in
``signoff/pending``), and failed on levels alone, since the tile's run was
emptying its folder when the top's run began; ``--only levels`` on the same
files afterwards passed. That run's figures went into ``runs/signoff.csv``;
its power (218.6 mW) leaves the tiles out, since their report was missing,
while the first run, with the tile's report in place, gave 462.7 mW, about
218.6 mW and eight times the tile's 30.5 mW.

Flat timing of the layout of record
-----------------------------------

``make flat-timing`` (both netlists and the sign-off's parasitics of each
level, top-14's layout with the tile of record):

.. code-block:: text

   slow   setup: worst -452.5 ps, into a tile -253.0, out of a tile -153.5   hold: worst +15.9 ps
   fast   setup: worst +19.0 ps                                              hold: worst -71.2 ps, into a tile +28.6, out of a tile +39.6

Setup agrees with the sign-off (-463.9 ps) and with the finish stage
(-452.5 ps). Hold at fast is worse flat (-71.2 ps) than in the sign-off's
timing with the tile's views (-34.8 ps at FF), on paths inside the top; the
gap has not been traced.

What the next pass has to change
--------------------------------

In the order in which they stand in the way:

1. The clock tree's balance across corners and against the routed wires. The
   west end's input registers sit 126 ps after the port's reference register
   at FF (18 ps before it at SS), which strings about seven hold buffers on
   each of the 864 inputs, and after the route the port registers stand up to
   115 ps from the mean at SS. The spine's stations and the padding should be
   balanced so that they scale alike from SS to FF, on a wire estimate that
   the extraction bears out (the tree's estimate and the sign-off differed by
   about 70 ps on the long branches).
2. The west edge. With the hold strings gone, the 864 inputs, their port
   buffers and registers still stand within 20 um of the west edge, between
   the SRAM rows; the router's violations are there.
3. The supply of the west end: 47.3% of static drop at an SRAM, not yet
   traced.
4. The scan chains' hold strings (2,868 buffers): chains ordered by clock
   branch.
5. The core reset into the LMS phase registers (-89.4 ps after the tree), and
   the scan ports' budget in functional mode, which the sdc check refuses.

A third full run (``--record``, the same configuration, the tile's report in
place) ended in SIGNOFF OPEN: 21 checks passed, and mutants, routing, ir, drc,
lvs, slack, clocks, electrical and sdc are open, each on its row in
``signoff/pending``. Its figures replaced the second run's in
``runs/signoff.csv``.
