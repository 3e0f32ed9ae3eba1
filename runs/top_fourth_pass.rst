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
