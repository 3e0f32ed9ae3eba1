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
input budget counts from the mean clock arrival, and with 5% derates on an
insertion delay of about 600 ps at FF the capture register needs about 90 ps
of data delay for hold there; BUFx2 is about four times slower at SS than at
FF, so the same strings cost about 350 ps at SS, and the ADC inputs then miss
setup (-108.1 ps after the tree). Clocking the input registers early within
the port window, rather than at the mean, would trade setup slack that these
paths have for the hold they lack; ordering the scan chains by clock branch
would cut the SI strings. Neither has been tried.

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
