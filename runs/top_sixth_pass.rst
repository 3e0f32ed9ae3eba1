Top sixth pass
==============

Top-17's detailed route is taken to a layout of record, and two floorplan
changes are tried against the crowding in the west end that holds the route
back (top-18 and top-19). Slack is at SS with 5% derates and the locked
uncertainties; hold is at FF.

Neither floorplan change is in the flow. Each run's change stands as a patch in
``runs/patches`` (``top18_strip.patch`` on the flow of commit 489f296,
``top19_sram_ties.patch`` on that of commit d1afe62), so that the runs can be
repeated with ``git apply``.

=============  ===========================================  =======================================  =======
Run            Placement                                    Flow from the clock tree                 Threads
=============  ===========================================  =======================================  =======
top-17         top-14's                                     as in ``top_fifth_pass.rst``; route      4 (tree),
                                                            again from its global route, 13 rounds   8 (route)
                                                            (``DETAIL_ROUTE_ITERATIONS=12``)
top-18         floorplan with the input strip at 8.7 um     as top-17, to the global route           4
top-19         SRAM write-mask ties held at their pins,     as top-17, to the global route           4
               stage search bounded by the die
=============  ===========================================  =======================================  =======

Top-17's layout of record
-------------------------

The detailed-route stage ran again from top-17's global route (flow of commit
489f296, whose route stage is that of 0b7c6a0), with hold repair only
(``SKIP_SETUP_REPAIR=1``), 8 threads and ``DETAIL_ROUTE_ITERATIONS=12``,
which stops after round 12. At a fixed thread count the router repeats
itself: every round gave the first run's count.

.. code-block:: text

   round        0       1       2      3      4      5      6      7      8      9     10     11     12
   violations   47,217  19,078  17,589 7,925  6,400  5,784  5,263  4,870  4,763  4,472  4,119  3,995  3,690

The stage took 2 h 55 min (rebalance, hold repair with 5,196 delay cells in
all, and the route). Fill, the final database, GDS and the bumps followed
(``make top-gds``), and then
``signoff run signoff/floating_ffe.toml -D top=build/top17 --record -j 8``
(38 min, most of it in drc). Its figures, against top-14's layout:

.. code-block:: text

                                     top-14                     top-17
   setup, func, SS                   -463.9 ps, 5,670 endpoints  -322.4 ps, 3,811 endpoints
   setup, func, TT / FF              (not listed here)           -108.0 / -12.6 ps
   output setup, SS                  (not listed here)           -11.7 ps, 1 endpoint
   hold, func, FF                    -34.8 ps, 417 endpoints     -41.1 ps, 680 endpoints
   port skew, clk, SS (45.2 allowed) 115 ps, 1,388 over          37.5 ps, none over
   clock slew, TT (60 allowed)       24 pins over                14 pins over, worst 70.2 ps
   slew, SS (320 ps)                 1,057 pins over             1,017 pins over
   static drop, VDD / VSS            47.3% / 45.0%               46.0% / 43.7%
   LVS shorts                        2,439                       101
   router violations (sign-off)      46,852 (5 rounds, stopped)  3,711
   DRC, 256 of 1,280 windows         22 of 25 rules fail         13 of 16 rules fail, 626 markers
   sdc                               scan ports' func budget     passes (scan budgets of commit 4b2a02f)
   wire length                       1,659,080 um                1,592,640 um
   power at TT (estimate)            462.7 mW                    456.2 mW

The run ended in SIGNOFF FAIL: its only failed check was sdc, because the
pending row for the scan ports' budget had nothing left failing under it, and
the row is now gone; the others are open (mutants, routing, ir, drc, lvs,
slack, clocks, electrical) and stay in ``signoff/pending``. Excepted endpoints
rose from 660 to 11,096 with the scan-data setup cut in function
(``flow/top/func.sdc`` gives the reason), and timed endpoints fell from
48,449 to 38,013.

- Setup is led by the word queues' offsets into the rotators of tap 1
  (``taps[1].queue.offset[4]`` to ``taps[1].rotator.window[273]``), in the
  west end. On extracted parasitics the clock's mean arrival at SS rose from
  846 ps on the global route to 925.5 ps, and the registers spread from 845.1
  to 1,008.4 ps, against 838 to 855 ps for the stations on the global route:
  the route detours clock nets too, mostly in the crowded west end.
- Hold is led by scan-in pins between word-queue slots whose clocks are
  gated apart (``taps[1].queue.slots[1]`` to ``slots[0]``, -41.1 ps at FF).
- The port registers meet the sign-off's window for the first time on a
  routed top. Our own report, which measures from the mean of all 10,140
  registers, reads the east port registers up to 79.0 ps from it; the
  sign-off's check reads 37.5 ps with its own mean and passes.
- The DRC markers stand where the router's violations are, and at the east
  edge's output pins (x 793.8 um): M4 bends (118) and M4 and V3 spacing.
- ``make flat-timing`` on this layout with the tile of record gives the
  sign-off's figures: setup -322.4 ps at slow, hold -41.1 ps at fast (into a
  tile -148.4 and +13.5 ps, out of a tile -27.4 and +4.2 ps).

Where the route's violations stand
----------------------------------

Top-17's route of the last pass (round 13, 3,582 violations) was read by
place. 3,031 of them lie in a box 40 um by 20 um at the north-west corner
(x below 40 um, y above 136 um), and most of the rest at the south end of
the first pin-access channel (x 12 to 16 um, y 12 to 20 um). Within the
corner they gather at the north ends of the two pin-access channels of the
top SRAM row (x 12 to 16 and 24 to 33 um, y 144 to 152 um) and at the north
end of the strip between the west edge and the first SRAM column (x 0 to
4 um, y 136 to 148 um). The global route after the tree already shows it:
1,569 of its overflow of 4,613 lies in that corner, mostly vertical. The
placement before the tree did not (top-14's probe: 25 vertical in the whole
west end), so the corner fills with what the tree and its hold repair add.

Counted in top-17's database after the global route:

.. code-block:: text

   region (um)                         cells   area used  of which
   strip, x 0-3.8, y 13-147            3,898   81%        971 HB4xp67 (hold), 563 BUF, 343 SDFH, 816 end caps
   band north of the SRAMs, x 0-42     3,003   41%        243 HB4xp67, 206 SDFH, 122 TIEHI
   band south of the SRAMs, x 0-42     2,159   35%        335 HB4xp67, 301 SDFH, 19 TIEHI

The 122 tie cells in the north band drive the write-mask pins of the two
SRAMs at the top of the two west columns: the kit's macro has its 64
write-mask pins 0.096 um apart on one edge, and each gets its own tie. The
placer put those ties in the band, up to 15 um from their pins, so 128 wires
run back down into the north ends of the two channels. The logic in the same
band is the word queues' slot selection and the fetch scheduler's state
(``taps[*].queue.slots``, ``u_scheduler.taps[*].scheduler``), beside the
sample registers of the top row.

The SRAM's pins, from its south edge: read data 0.1 to 6.1 um, write data
7.4 to 13.4 um, read and write address 14.7 to 16.9 um, write mask 18.1 to
24.2 um, enables and clocks 25.4 to 25.7 um.

Top-18: a wider input strip (rejected)
--------------------------------------

The floorplan plans a strip of 6.0 um between the west edge and the first
SRAM column for the input registers, but it rounded each pin-access channel
to the nearest pair of M5 straps, which left 3.8 um. Top-18 rounded to the
next pair east instead, for a strip of 8.7 um. The columns then end 4.9 um
further east, and the west fence between them and tile 0 shrinks from 18.6 to
13.7 um, which puts it at 76% of its area (56% before).

.. code-block:: text

   global route after the tree, overflow          top-17    top-18
   whole top                                      4,613     6,555
   west end (x below 60 um)                       1,947     2,767
   north-west corner (x 0-20 um, y above 140 um)  1,113     4
   last column and its channel (x 50-60 um)       80        1,297

The corner cleared and the crowding moved to the last column, beside the
squeezed west fence. Top-18 went no further, and the rounding was put back.

Top-19: ties at their pins
--------------------------

The floorplan now places each SRAM write-mask tie in the row of its pin, at
the west end of the channel's row past its end cap, three side by side where
three pins share a row, and holds them (FIRM). Writing it showed a fault
that had stood since the transport registers were placed by the script: its
loop reused the name of the die's width for the width of a path, so the
stage registers' search ran to 1,480 um, past the die's east end, and started
from 750 um. With the name kept apart, the tag line's evenly spaced stages
stand from 124.6 to 775.8 um, inside the bands (they reached 785.1 um, in
the east end); the other stages moved by less than 3 um.

The first top-19 run lost the ties again in the detailed placement stage,
which set every fixed cell free before legalizing so that resized transport
and stage registers could move; some ties went 14 um, into the north band
and the strip. Its global route overflowed 6,401 edges, 3,648 of them in the west end and
2,929 in the north-west corner (x below 40 um, y above 140 um; top-17:
1,569). The detailed
placement now leaves the ties fixed.
With the ties held through the detailed placement as well, the second top-19
run gave:

.. code-block:: text

   global route after the tree, overflow          top-17    top-19
   whole top                                      4,613     5,218
   west end (x below 60 um)                       1,947     2,466
   north-west corner (x below 40 um, y above 140)  1,569     1,784
     of which x below 10 um                        556       963
     of which x 20-40 um (channels' north ends)    456       377
   setup after the tree                           -87.4 ps  -121.8 ps (TNS -1,299 / -12,089 ps)
   hold repair cells after the tree               3,963     4,309

The channels' north ends eased, but the corner's west 10 um got worse, and
so did the corner as a whole. The ties
were taken out of the floorplan again; the fix of the width's name stays.
What crowds the corner is the strip: the 864 input registers' hold cells
(971 of them in the strip in top-17) and the input buffers stand in 3.8 um,
and everything north of the top SRAM row leaves the strip through the same
corner. The next floorplan has to give the input registers room without
squeezing the west fence, which the outline's area split does not yet allow
for (see top-18), or the hold need of the inputs has to fall.
