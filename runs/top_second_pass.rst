Top second pass
===============

Runs top-6 and top-7 placed the top again after the fixes that the first pass
called for, to see what remains once the false tile latency and the unbuffered
wires are gone. Both start from synthesis, use the placed tile's views with an
ideal clock (``make tile-placed-views``) up to placement and the routed tile's
views (run tile-5) from the clock tree on, and run at SS with 5% derates and
the locked uncertainties.

=============  =====================  =====================  =====================
Run            RTL                    Top flow               Threads
=============  =====================  =====================  =====================
top-6          commit 4e8bbec         4e8bbec (placement),   8
                                      c1ad2c4 (clock tree,
                                      global route)
top-7          commit c1ad2c4         4e8bbec                6
=============  =====================  =====================  =====================

What changed
------------

The first pass's worst paths after the views were fixed were not the main
path but three families that the old placement had hidden.

- The configuration crossing. The core converted the held delay to word and
  offset (a multiply by 171) on the way from the ``pclk`` registers to load
  registers that stand along the strip, under the one-period crossing bound.
  It missed by -930 ps. The core now copies the held set into registers at
  the end of cycle A and converts from the copy (``rtl/config_core.v``).
- The LMS error input. The 6:1 phase choice in front of the error register
  followed ``lms_phase`` towards the tiles, and the floorplan's unit sweep put
  some LMS cells into the west fence, because a cell whose only load was a
  synthesis buffer got no vote. Paths from ``err_sign`` and through the
  alignment rows crossed the strip twice (-868 and -605 ps). The error signs
  are now registered as they come, with a copy of the phase, and the sweep
  looks through buffers (``rtl/lms_engine.v``, ``flow/top/floorplan.tcl``).
- Long wires. Electrical repair now splits every wire at 150 um, and repeaters
  that land on a tile move to the nearest channel or band.

Placement
---------

.. code-block:: text

   top-6  Setup WNS (slow, ps): -374.6   Setup TNS (slow, ps): -37530.8   Hold WNS (fast, ps): 5.2
   top-7  Setup WNS (slow, ps): -339.3   Setup TNS (slow, ps): -84403.1   Hold WNS (fast, ps): 4.3

=========================  ==============  ==============  ==============
Item                       top-4           top-6           top-7
=========================  ==============  ==============  ==============
Setup WNS at SS (ps)       -958.7          -374.6          -339.3
Setup TNS (ps)             -1,360,517      -37,531         -84,403
Hold WNS at FF (ps)        -625.0          +5.2            +4.3
Placed cells, taps aside   56,150          58,619          58,937
Top utilization            48.9%           50.4%           not measured
SLVT share                 7.9%            10.0%           10.8%
=========================  ==============  ==============  ==============

.. image:: floating_ffe_placed.png

The placed top of run top-6 (``flow/common/layout_image.py``, SLVT cells in
red): the SRAM columns and the schedulers at the west end, the eight tile
outlines with their channels and the bands above and below, and the LMS
engine and APB side at the east end. The SLVT cells gather in the schedulers.

Utilization is that of ``make targets`` (cells and SRAMs over the core less
the tile outlines, taps and repair buffers included), which now passes.

One path family is left, and it is the only one that fails in top-7: the SRAM
read address. It starts at a tap scheduler's age, runs through the four
outcome choices of ``read_choice``, the reserve check of a fall and the
outcome select, then the bank's choice between the taps, and ends on
``raddr_in`` of the macros, about 25 logic levels and 1.1 ns. Every address
bit misses, by -191 to -375 ps in top-6, while the read data has 248 ps to
spare and the address's hold about 60 ps. Global placement of top-6 with
repair had reached -85.0 ps on it, so legalization in the crowded west end
(66% there) costs about 0.3 ns. The fix belongs in the RTL: the address is
formed in the cycle the SRAM reads it, and the choice can be built so that the
address of each candidate slot is formed in parallel with the choice.

Clock tree
----------

The tree of top-6 (``flow/top/cts.tcl``) now hangs each clock gate on its
station's tap and balances it as a group of its own, and clocks the SRAMs'
read port 100 ps after the registers.

.. code-block:: text

   Clock clk at slow: 10109 registers, mean 811.4 ps, 790.0 to 855.2 ps
     West port registers   864, mean 809.3 ps, 791.3 to 828.8 ps, at most 20.1 ps from the mean of all
     East port registers   777, mean 803.2 ps, 790.0 to 834.1 ps, at most 22.7 ps from the mean of all
     SRAM clock pins        24, 802.6 to 922.1 ps at the pin
     Tile clock pins         8, 512.6 to 545.5 ps at the pin, 801.8 to 834.6 ps with the view's 289.1 ps inside
   Setup at slow: WNS -788.5 ps, TNS -116846.4 ps
   Hold at fast: WNS 1.6 ps, TNS 0.0 ps

The spread at the registers fell from 326 ps (top-4) to 65 ps, and the port
registers of both ends lie within 23 ps of the mean, inside the sign-off's
window of 5% of the period. The setup figure is before setup repair, which was
stopped after 15 minutes without a step on its first endpoint: the enable of
the one clock gate of all load registers, whose branch spans the strip, so the
gate's clock comes early and its enable misses by -798 ps. Top-7's RTL gives
those registers a plain enable instead.

Global route
------------

The first pass's global route had set a smaller adjustment on M6 and M7 over
the tiles with ``set_global_routing_region_adjustment``. The router's resource
table shows that it did the opposite: M6 was derated by 44.8% with it and by
27.6% without it, and the run printed GRT-0114 underflow warnings. The route
now takes the platform's 0.25 on every layer.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M6         Horizontal    1897691       1373289          27.63%
   M7         Vertical      3432723       2314735          32.57%

The global route of top-6 was stopped after about 110 minutes on eight
threads, in its fifth round of ten overflow iterations, since it was not
converging. Between rounds it gave up the non-default rules of clock nets in
the west end and the east end (the word-queue slot clocks, the west station's
tap and the LMS row clocks), which puts the overflow at the two ends, where
the cells stand at 66% and 70%, rather than over the tiles. The M6 count over
the tiles and the congestion picture are written only when the stage ends, so
they are not recorded. The next run should look at the ends' utilization and
the clock nets' rules before routing again.

What was not run
----------------

Detailed routing, fill, GDS, the top's views and its full sign-off run were
not reached. Setup repair after the tree was skipped in the run that went on
to global route.
