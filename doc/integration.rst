Integration notes
=================

The macro is one receive lane's floating-tap FFE. It is placed once per lane as
a strip of 794.016 by 158.760 um (5:1), whose long north and south sides face
the neighboring lanes and carry no pins. ADC and main-path samples enter at
the west edge, which faces the die edge, and results, error signs, APB and scan
use the east edge. Every sample, result and error port is registered at its
edge. The APB outputs follow ``apb_psel`` and ``apb_penable`` within the cycle,
so the APB budgets also time a path through the macro. Inside, eight
hardened ``farrow_tile`` copies stand in one row between the two ends, and the
twelve ``fakeregfile_64x64`` macros of the sample buffer stand in the west end.

Unless a figure names another run, it comes from release-1 (``make signoff``
in a clean clone of commit 598ca16): its Vt-recovered tile, and the product top
(the top's layout of record with that tile). Release-1 is not signed off at the
top, so its top figures describe the layout that is handed over and not a
closed design (see Open items).

Pins
----

The ports, with their directions, widths, clocks and edges, are given in the
Ports table of the interface document. Every signal pin of the top is on M4,
in the bit order of its bus. The sample, result and error buses spread over
the whole height of their edge, and the clock, reset, APB and scan pins sit
near its middle (y 63 to 96 um on the east edge, 79 um on the west). From
commit 253588c on, each east pin takes the nearest M4 track that keeps 48 nm
from every M2 rail, since the via stacks of the edge's supply straps put M4
pads on the rails (release-1's DRC markers at the east pins came from there).

==========  =====  ====  =========================
Edge        Layer  Pins  Span along the edge (um)
==========  =====  ====  =========================
west        M4     866   0.09 to 158.68
east        M4     665   0.14 to 158.63
north       none   0
south       none   0
==========  =====  ====  =========================

The abstract blocks M1 to M9 over the whole outline, so the chip routes
nothing across the macro. The supply is reached only through bumps on M9 (see
Supply). The abstract also shows the cells' M1 and M2 rails where they end at
the west and east edges. They belong to the macro's own grid and must not be
joined by the chip.

Budgets
~~~~~~~

The specification's port budgets are held by
``signoff/floating_ffe.limits.toml`` in mode ``func``. The sign-off
configuration ``signoff/floating_ffe.toml`` keeps them in ``shift`` and adds
the scan ports. Each delay is the part of the period that the chip may use
outside the macro. It counts from the mean clock arrival at the macro's own
registers, which each hand-off SDC names as a reference pin. For example,
``adc_data`` may arrive up to 360 ps after that edge, which leaves about
903 - 360 - 27 = 516 ps, less the register's setup, for the path to the input
register. It must not change before that edge (minimum 0).

=============================  =====  ===========  ===============  ===============
Ports                          Clock  Modes        Input, min/max   Output, min/max
=============================  =====  ===========  ===============  ===============
``adc_data``                   clk    func, shift  0 / 360 ps
``main_data``                  clk    func, shift  0 / 405 ps
``out_data``, ``out_valid``    clk    func, shift                   0 / 405 ps
``err_sign``, ``err_valid``    clk    func, shift  0 / 450 ps
``apb_*``                      pclk   func, shift  0 / 4 ns         0 / 4 ns
scan chains 0 to 23            clk    shift        0 / 4 ns         0 / 4 ns
scan chain 24                  pclk   shift        0 / 4 ns         0 / 4 ns
=============================  =====  ===========  ===============  ===============

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with
a 10 fF load. In ``func`` the scan ports carry no budget of the specification.
The function SDC still times them at 450 ps on ``clk`` (4 ns on ``pclk`` for
chain 24), so a chip that shares them with other test logic can keep that
figure.

Tile
~~~~

The tile is handed over as well, for flat timing and for a chip that checks
the hierarchy. Its ports appear in no other document, so they are listed here
at ``NUM_TAPS`` = 2. All 309 signal pins are on M4 of its 84.672 by 149.580 um
outline, and its supply is on M5 straps (28 of each net) that run over its
whole height. The abstract blocks M1 to M5, and the top routes over the tiles
on M6 and M7.

==================  =====  ===  =====  =========================================
Port                Width  Dir  Edge   Function
==================  =====  ===  =====  =========================================
``clk``             1      in   west   core clock
``win_data``        144    in   west   window samples 6k to 6k + 8 of each tap
``win_frac``        8      in   west   fraction of each tap
``win_gain``        16     in   west   gain of each tap
``win_valid``       2      in   west   contribute bit of each tap
``main_data``       60     in   west   main-path samples of the tile's phases
``lms_phase``       3      in   west   selected phase for the regressors
``scan_in``         3      in   west   scan chain inputs
``out_data``        60     out  east   corrected samples of the tile's phases
``reg_gain_sign``   2      out  east   gain regressor sign of each tap
``reg_delay_sign``  2      out  east   delay regressor sign of each tap
``reg_valid``       2      out  east   regressor valid bit of each tap
``rst_n``           1      in   east   core reset, already synchronized
``scan_en``         1      in   east   scan shift enable
``test_mode``       1      in   east   unread, completes the scan interface
``scan_out``        3      out  east   scan chain outputs
==================  =====  ===  =====  =========================================

Every tile port is registered inside the tile. Its budgets
(``signoff/farrow_tile_common.toml``) give the top 60% of the period on every
path across the boundary, 541.8 ps in ``func`` and 6 ns in ``shift``, with the
same driver and load as the top's ports. Its clock reaches the registers 298.8
to 377.2 ps after the pin at SS and 155.5 to 199.9 ps at FF (release-1, tile
finish report).

Clocks and resets
-----------------

=========  =====  =============  ============  ================================
Clock      Edge   Period         Uncertainty   Mean register arrival at SS, FF
                  func, shift    setup, hold
=========  =====  =============  ============  ================================
``clk``    west   0.903, 10 ns   27, 8 ps      924.5, 570.0 ps
``pclk``   east   10, 10 ns      300, 8 ps
=========  =====  =============  ============  ================================

The arrivals of ``clk`` come from the top's finish report of release-1. The
timing views hold the insertion of both clocks in their arcs, so the chip's
tree needs no figure from this table to time the ports. Derates are 5% early
and late at both corners, and 10% on the SRAMs, which have a typical view
only. The two clocks are asynchronous, within the ratio that the
specification's Clocks section sets. In shift both run at 10 ns.

``rst_n`` (west) and ``presetn`` (east) are active low. Each is sampled inside
by two flops of its own domain. The chip must hold each one for at least the
minimum length in the Reset table of the interface document, which covers the
synchronizers of both domains. The SDCs bound the wire from each reset port to
its first flops to one core period (903 ps) and check no hold there, so the
chip's reset may come from either clock or from neither. After ``rst_n``
alone, software sees ``apb_pslverr`` on accesses that need the core until
STATUS.CORE_READY reads 1.

Test
----

In function ``scan_en`` and ``test_mode`` must be held at 0. ``test_mode`` is
changed only while both resets are held. In test mode the internal resets
follow their ports, and the clock gates open with ``scan_en``. The macro has
25 muxed-D scan chains with their inputs and outputs on the east edge. Chains
never mix the two clocks, so the chip needs no lockup latch inside.

=========  =====  ==================  =================================
Chains     Clock  Flops a chain       Contents
=========  =====  ==================  =================================
0 to 11    clk    1,687 to 1,699      top registers and the western tiles
12 to 23   clk    1,415 to 1,419      top registers and the eastern tiles
24         pclk   271                 APB side of the register file
=========  =====  ==================  =================================

The lengths are those of the scan shift check on release-1's routed top
(37,659 scan flops, every one on a chain). The limit is 2,048 flops a chain.
Each tile has three chains of its own (1,136, 1,136 and 1,134 flops in the
Vt-recovered tile), which the top threads into chains 0 to 23.

In shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and
both resets are held at 1, since in test mode a reset would clear the chains.
The kit's scan flops have an inverted output only, so the data inverts at
every link. Every chain of release-1 has an odd length, so a pattern leaves
each chain inverted. Only the ``func`` and ``shift`` modes are constrained and
signed off. Capture in test mode has no SDC of its own.

Supply
------

The macro runs from one supply, ``VDD`` and ``VSS``. The chip feeds it from
bumps on a 43.2 um square grid counted from the macro's origin, with 16 um
pads. VDD and VSS alternate in a checkerboard, and each column of bumps stands
over one pair of M9 straps (VDD at x = 5.2 + 43.2 k um, VSS at x = 2.0 + 43.2 k
um). Rows stand at y = 21.6 + 43.2 j um. That gives 38 bumps of each net
(release-1, top finish report). The sign-off's drop analysis feeds each bump at
three points on its strap across the pad, 114 points a net, as listed in
``signoff/floating_ffe_power.toml``, which the finish stage writes from the
final database (``flow/top/finish.tcl``).

Inside the macro, the top's M8 rows join each tile's M5 supply straps by via
stacks at a row pitch of 28 um, starting 7 um above the core's origin. The
tile's own sign-off feeds it at exactly those landing points, 168 a net on 28
straps of each net (``signoff/farrow_tile_power.toml``), so the drop along the
straps between stack rows is counted in the tile.

The 2.5% static drop of the requirement is shared out between the levels, since
their drops add. The currents below are the sign-off's power on the sustained
bench workload at TT over the 0.70 V supply of its drop analysis.

==================  ============  =======  =====  ===================
Level               Power         Current  Share  Drop, VDD and VSS
==================  ============  =======  =====  ===================
``farrow_tile``     28.9 mW       41 mA    1.0%   0.89%, 0.85%
``floating_ffe``    445.7 mW      637 mA   1.5%   46.6%, 44.3%
==================  ============  =======  =====  ===================

The top's power holds its eight tiles at 28.9 mW each (231.1 mW), so its own
cells and SRAMs draw 214.6 mW (307 mA). The sign-off counts each SRAM by its
typical Liberty plus 5 mW (11.2 mW a macro), so the top's power, current and
drop are estimates. The tile's drop meets its share, and the top's misses its
own by a wide margin and is an open item. The specification's Power section
derives the grid from this budget and gives the trials: with the grid of the
present flow drawn on a copy of release-1 the top reads 19.0% on VDD, and even
a feed on every M9 strap every 10.8 um leaves 6.2% below M9. The 1.5% therefore
needs the chip to feed the west end more densely than the bump grid above, on
top of more stacks inside the macro.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` with a manifest
(``manifest.txt``) that names, for each file, the database it was made from,
its corner or mode, and the log of the session that wrote it, with the commit
and a checksum of each database and file. The tile's views are those of the
Vt-recovered tile (``build/tile_vt``). The top's views all come from one
database, the product's (``build/product/final.odb``, the top's layout with the
recovered tile), and ``HANDOFF_TOP_ODB=`` names another, such as a top with its
own Vt recovery, whose GDS must stand beside it.

=======================  ====================================================
View                     Made from
=======================  ====================================================
GDS                      the final DEF, streamed with the kit's cell layouts
                         (the top's with the recovered tile's GDS)
LEF abstract             the final database, written in the slow session
Liberty at SS, TT, FF    the final database and its SPEF, one corner a
                         session, from the function SDC without the clock
                         ports' driving cell
netlist                  the final database, without taps and fill
netlist with supplies    the final database, with every cell
SPEF at each corner      an extraction of the final database
SDC of func and shift    the mode's SDC read on the final database, with its
                         reference pins resolved
=======================  ====================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, and the corners differ only in their cell views. The
kit has no layout of the SRAM, which stays an empty cell in the top's GDS.

The SRAM has a typical view only. Every corner of the top reads it under a 10%
derate, so the top's Liberty views (whose clock arcs follow the register tree
that also drives the SRAM clock pins), the reference pins of the top's SDCs,
and every slack of a path through an SRAM rest on that view and are estimates.
The tile holds no SRAM, and none of its views rests on it.

``make handoff`` reads the views back in fresh sessions
(``flow/common/check_views.tcl``). Each level's LEF and three Liberty files
must hold its cell with the same pins and directions, the Liberty files must
have timing arcs, and both netlists must link against the abstracts alone, the
logical one without taps and fill and the other with them. Each mode's SDC must
read onto the logical netlist without a warning. ``make
handoff-check-selftest`` shows the check failing on a slow view whose cell is
missing and on a function SDC whose reference pin the netlist lacks. On copies of release-1's databases every view read back, and the
top's netlists and SPEF written from the product's database came out equal to
those of the top's own finish stage (the SPEF apart from its date line).

Open items
----------

Release-1 is not signed off at the top. These items of ``signoff/pending`` are
open on the product top that is handed over.

==================  ==========================================================
Item                Figure on release-1
==================  ==========================================================
Setup at SS         -343.2 ps on 2,109 endpoints, led by the schedulers' read
                    addresses into the SRAMs
Hold at FF          -37.3 ps on 133 endpoints, led by scan-in pins between
                    word-queue slots
Clock slew at TT    10 clock pins over the 60 ps limit (worst 123.8 ps)
Slew at SS          1,304 pins over the 320 ps limit (worst 994 ps)
Routing             13,419 violations, nearly all in the west end's corners
LVS                 171 shorts, VDD to VSS among them
DRC                 16 of 19 judged rules fail, 2,027 markers on the 256
                    windows the deck ran on
Static drop         46.6% on VDD and 44.3% on VSS at an SRAM of the west end
Top mutants         25 of 30 caught (85% needed), the five survivors
                    unreachable from the ports
Tile mutants        12 of 20 control mutants by the top's bench alone (70%
                    needed at a release)
Flat timing         -343.2 ps at slow and -37.3 ps at fast, the sign-off's own
                    figures
==================  ==========================================================

The tile's own sign-off passes, before and after its Vt recovery, so its views
are signed off. The top's views describe the layout as routed, and the chip's
timing on them inherits the misses above.
