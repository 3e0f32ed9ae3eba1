Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
plan and the requirements alone. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two taps with one read port per bank: a falling delay needs two new
       words in one cycle and the queue runs dry, within 5 to 87 UI of descent
     - high
     - Queue of N + 3 slots (window, reserve word, N - 1 words of slack). A
       fall by one UI is applied only if the tap stays secure at the lower
       delay (the reserve rule), otherwise the integer delay holds with
       fraction 0
     - ``model/schedule_test.py`` (exhaustive), ``drift_down``, ``adapt_cross``
   * - The LMS adapts on words a tap did not contribute to (buffer still
       filling, tap disabled, stale regressors after an unfreeze)
     - high
     - Each regressor sign carries a valid bit (enabled and window complete),
       the alignment delay runs on the free clock and is cleared by a core
       reset, and a tap updates only with a valid aligned regressor
     - ``wraparound`` (enable during fill), ``unfreeze``, four-state reset run
   * - A closed clock gate keeps its flops out of their synchronous reset
     - high
     - Every gate whose flops reset opens while its domain's reset is
       asserted and for loads (the snapshot has no reset and changes in cycle
       A alone), and a tile's per-tap gate stays open until a cleared
       contribute bit has reached the last stage
     - four-state reset run, ``reset_apb`` (reads every register back)
   * - Integer delay and fraction of one word taken from different updates
     - high
     - The scheduler latches integer delay, fraction, gain and contribute
       once per output word, and the set travels with the window
     - ``adapt_cross`` (dither across an integer UI)
   * - A core reset alone loses the tap configuration
     - medium
     - The APB side replays its whole configuration after a core reset, and
       accesses that need the core end with ``apb_pslverr`` until then
     - ``reset_core``
   * - A delay written into a running tap is served from the wrong words
     - medium
     - A delay load clears the present bits and mutes the tap until its queue
       holds the new window and the reserve word
     - ``far_jump``
   * - The kit's SRAM model has other ports than its Liberty and LEF views
     - medium
     - The project's own two-port model of ``fakeregfile_64x64``, written from
       the Liberty pins, is used for RTL and netlist simulation
     - every bench run, gate-level simulation, ``wraparound``
   * - The top's area left out its own registers
     - medium
     - The top is sized from its synthesized cells, and the macros stand in
       four columns of three
     - first synthesis and floorplan record in ``runs/``
   * - M6 over the tiles has less capacity than planned
     - medium
     - The budget counts usable tracks and the top's first global route with
       placed tile abstracts judges it
     - ``make top-route-probe`` on the placed top (runs top-8 and top-10 in
       ``runs/top_third_pass.rst``: 1,037 nets on M6 over tile 0, 2,217 free
       tracks); the detailed route that confirms it has not been completed
   * - The tile's IR check did not see the drop along its M5 straps
     - medium
     - The tile's sign-off feeds its grid at the top's via-stack landing
       points
     - tile sign-off ``ir`` check (0.93% VDD, 0.88% VSS, ``runs/tile_signoff.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two products of 1,024 (gain -128, samples -128) sum to 2,048 and wrap
       to -2,048 in a 12-bit tap sum, so the output saturates the wrong way
     - high
     - The tap sum has two guard bits above the 12-bit products (14 bits),
       which holds three products and the main sample exactly, and saturates
       once to 10 bits
     - ``saturation``
   * - Every handshake carried the whole configuration, so a freeze reloaded
       the initial delay, and after an APB reset alone any access handed the
       defaults of every tap to the running core
     - high
     - Each handshake carries a mask of the written fields, and the core
       applies only those. A read-back sends an empty mask and the replay a
       full one
     - ``reset_apb``, ``apb_lms_meet``
   * - A reset asserted asynchronously reaches synchronously reset flops at
       different edges, so a request can leave with half-cleared data
     - high
     - Both edges of each reset pass through two plain flops in its own
       domain, and the minimum reset length includes them
     - ``reset_both``, and the sign-off ``crossings`` check (not run yet)
   * - After a delay is loaded, the LMS keeps adapting it with signs from
       windows at the old delay
     - medium
     - A 2-bit load count per tap travels with every set and update, and an
       update applies only when its tag equals the current count. Every write
       to a tap bumps it
     - ``far_jump``, ``apb_lms_meet``
   * - The top's IR run would count only the SRAMs' 60 mW, not the tiles'
       current
     - medium
     - The top's IR run takes each tile's power from the tile's own sign-off
       run on the sustained workload, which is the sign-off default for a
       hardened block
     - top sign-off ``ir`` check (not run yet)

Registered read address
-----------------------

The change that registers the SRAM read address at each macro
(``doc/read_address_change.rst``) was reviewed in the same way, from the
specification and the change alone. The reviewers found that the schedule, the
two latencies, D_MIN, D_MAX and the read-after-write rule all hold, and raised
the statements below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset in mid-traffic: the macros make the read chosen in the
       last cycle before the reset at the end of the first reset cycle, while
       the text said that no macro reads in reset
     - medium
     - The text gives that one read and why it is harmless (nothing is written
       at that edge, and its read flag is cleared). The enables stay cleared
       by the synchronized reset, not by the first synchronizer flop, which
       rises a cycle early and would bring a read of word -1 in the cycle it
       is written
     - ``reset_core``, ``reset_both`` (mid-traffic core resets against the
       model). The read itself shows at no port, so no test sees it
   * - The equivalence proof was said to compare every port with the old
       port of the next cycle, which holds only for the bank outputs. The
       queue and tag ports leave through the output stage and equal the old
       ports in the same cycle
     - medium
     - The proof states three relations: scheduler registers equal the old
       next values, the output stage and data bank equal the old ports in the
       same cycle, and the bank outputs and live values equal the old ports a
       cycle later
     - ``make scheduler-equivalence`` (N = 1 to 3),
       ``make scheduler-equivalence-selftest``
   * - The pipeline table left the output stage out of F3
     - low
     - F3 lists the buffer read and the scheduler's output stage
     - text only
   * - The change counted two changed reset values in ``tap_scheduler`` in one
       place and four values and a constant in the next
     - low
     - Each changed value is listed with its module: two reset values in each
       scheduler module and the data-bank constant in ``fetch_scheduler``
     - reset check of ``make scheduler-equivalence``, which fails on a copy
       without the readable word at reset (selftest)
   * - The sentence on the port registers used t for the read cycle, which
       the pipeline section names r
     - low
     - The sentence uses r
     - text only

West end floorplan and supply
-----------------------------

These cases came from the routing budget of the west end and the drop trials
(``runs/top_ninth_pass.rst``). They change the floorplan and the supply grid.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The input strip at the west edge, 3.8 um wide, leaves 172 usable tracks
       across the north SRAM row's face for 205 global-route guides, and the
       router's violations of release-1 stood there
     - high
     - Every SRAM column stood one strap pitch further east, so the strip was
       8.7 um wide and held an M5 strap pair of its own (runs top-34 to top-51).
       That pitch came out of the west fence (next case), so the columns are
       back and this case is open again: the strip's north-west corner holds
       1,634 of the router's 2,184 violations (run top-53)
     - ``make top-route-budget``; run top-34 (strip overflow 979 to 1 edge);
       run top-53
   * - The west fence, between the SRAM block and tile 0, held the rotators at
       76% at synthesis and 90% after repair (32 signal pins a um2 in its east
       part), and the detailed router left 10,735 violations there (run
       top-51n); a wider west end moves the columns with it and does not widen
       the fence
     - high
     - The floorplan shares the west end by the fences that hold logic, and the
       columns stand one strap pitch further west, so the west fence is 18.6 um
       wide at 60% and the block's fence at 53%
     - global routes of runs top-52 to top-54; detailed routes of top-51n
       (10,735 violations) and top-53 (2,184, none in the west fence)
   * - M6 is the only horizontal layer over the SRAM rows and is full at the
       rows of the later columns, which the read data of the earlier columns
       cross on their way to the word queues
     - high
     - None yet. Main-path pins in the gaps between rows did not relieve it
       (runs top-35, top-36). The next arrangement puts the queues beside the
       columns they read
     - ``make top-route-budget``; global route of run top-39
   * - An SRAM drew its current through one or two 0.12 um M5 straps of each
       net fed from M8 rows 28 um apart, about 100 mV along the straps alone
     - high
     - Four 0.216 um strap pairs over each SRAM land on all of its M4 supply
       straps and stack to the M8 rows that cross it
     - sign-off drop on a copy of release-1 (ir-1 23.5%, ir-6 19.0%)
   * - Even with every M9 strap fed every 10.8 um, the grid below M9 leaves
       6.2% against the top's 1.5%, and the 43.2 um bumps add about as much
     - high
     - None within the routing budget: denser stacks take M6 over the block
       (run top-37). Open, with its figure in ``signoff/pending``
     - runs ir-2, ir-4, top-37
   * - The rows of via stacks over the tiles cut the M6 tracks of the window
       and main-path buses at five heights, where the global route overflows
     - medium
     - None yet. The tile pins can move out of those heights at the tile's next
       rebuild
     - global route of run top-39 (overflow over the tiles at y = 40 to 152 um)
