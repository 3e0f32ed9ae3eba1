Runs
====

Every run that decided something is in the table below, with a record of its
own listed under Records. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and the locked uncertainties, and with ideal clocks before the clock
tree. Hold is at the fast corner. Figures that rest on the SRAM's typical-only
Liberty are estimates.

The early runs took their RTL and flow from these commits. From top-8 on, each
record names the commits of its runs.

=========  ==========================================================
Run        Commits
=========  ==========================================================
tile-1     tile RTL of 8e91dfe, flow of 8e91dfe
tile-2     tile RTL of 8e91dfe, flow of fcc84cc
tile-3     tile RTL of 8e91dfe, flow of 52dc76e
tile-4     RTL and tile flow of 77e7b67
tile-5     tile-4's placement, later stages of 54e42ce, ECO of ecb67ff
tile-6     Vt recovery stage of 0becf09 on tile-5's final database
top-1      RTL and flow of fcc84cc
top-4      RTL and top flow of 54e42ce to placement, cc69345 from the
           clock tree on
top-6      RTL and top flow of 4e8bbec to placement, c1ad2c4 from the
           clock tree on
top-7      RTL of c1ad2c4, flow of 4e8bbec
release-1  ``make signoff`` in a clean clone of 598ca16
release-2  ``make signoff`` in a clean clone of 30f253d, with the ECO
           stage of d4d9efe
release-2n release-2's routed database, finish stage of 30f253d
=========  ==========================================================

The tile-5 and tile-6 rows were rebuilt from a clean checkout at commit
0aec759, and again by release-1, and came out the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - tile-1
     - farrow_tile
     - global placement
     - -650
     - -1,109,112
     - not run
     - not run
     - not run
     - 50,968
     - 6,089 (synthesis)
   * - tile-2
     - farrow_tile
     - detailed placement
     - -86.1
     - -15,981
     - +1.6
     - not run
     - not run
     - 45,747
     - 5,890 (placed)
   * - tile-3
     - farrow_tile
     - detailed placement
     - -59.6
     - -10,111
     - +2.7
     - not run
     - not run
     - 45,712
     - 5,880 (placed)
   * - tile-4
     - farrow_tile
     - detailed placement
     - -1.7
     - -2.7
     - +1.6
     - not run
     - not run
     - 55,884
     - 7,116 (placed)
   * - tile-5
     - farrow_tile
     - routed, ECO
     - +4.1
     - 0.0
     - +6.5
     - 0
     - 0
     - 57,346
     - 7,225
   * - tile-6
     - farrow_tile
     - Vt recovery ECO on tile-5's final database (``tile_vt.rst``)
     - +3.0
     - 0.0
     - +6.7
     - as tile-5 (no wire moved)
     - 0
     - as tile-5 (masters swapped in place)
     - as tile-5
   * - top-1
     - floating_ffe
     - global placement
     - -3,555
     - -1,384,362
     - not run
     - not run
     - not run
     - 56,685
     - 97,540 (with tile outlines)
   * - top-4
     - floating_ffe
     - clock tree
     - -900.7
     - -1,561,623
     - +2.6
     - not run
     - not run
     - 56,150 (placed)
     - 8,674 (placed cells)
   * - top-6
     - floating_ffe
     - global route (clock tree without setup repair)
     - -788.5 (clock tree), -374.6 (placed)
     - -116,846 (clock tree), -37,531 (placed)
     - +1.6
     - not cleared (stopped after five rounds)
     - not run
     - 67,082 (clock tree), 58,619 (placed)
     - 9,846 (cells after the tree)
   * - top-7
     - floating_ffe
     - detailed placement
     - -339.3
     - -84,403
     - +4.3
     - not run
     - not run
     - 58,937 (placed)
     - 9,115 (placed cells)
   * - top-8
     - floating_ffe
     - detailed placement, global route probe
     - -709.8
     - -236,641
     - +5.0
     - 138,689 on M6 (probe, see top_third_pass.rst)
     - not run
     - 58,938 (placed)
     - 9,113 (placed cells)
   * - top-9
     - floating_ffe
     - global placement (detailed placement failed)
     - -771.4 (global placement)
     - -1,625,272
     - not run
     - not run
     - not run
     - not measured
     - not measured
   * - top-10
     - floating_ffe
     - detailed route, first round (stopped in the second)
     - -145.9 (placed), -221.9 (clock tree), -339.7 (global route)
     - -13,465 (placed)
     - -1.3 (clock tree)
     - 132,830 on M6 (router's derated capacity)
     - 415,950 after the first round
     - 59,210 (placed)
     - 9,149 (placed cells)
   * - top-11
     - floating_ffe
     - global route
     - -53.0 (placed), -150.9 (clock tree), -197.4 (global route)
     - -2,146 (placed), -13,639 (clock tree)
     - -1.6 (clock tree), -100.2 (global route, before repair)
     - 128,561 on M6 (router's derated capacity)
     - not run
     - 58,841 (placed)
     - 9,097 (placed cells)
   * - top-12
     - floating_ffe
     - global route
     - -85.6 (placed), -122.4 (clock tree), -317.7 (global route, before repair)
     - -2,543 (placed), -3,213 (clock tree)
     - +0.9 (clock tree), -42.0 (global route, before repair)
     - 200,882, of which 128,758 on M6 (router's derated capacity)
     - not run
     - placed, utilization 50.5%
     - 12,272 (cells and SRAMs)
   * - top-13
     - floating_ffe
     - global route (top-12's tree; detailed route stopped in its repair)
     - -324.8 (global route, before repair)
     - -389,498 (global route, before repair)
     - -44.4 (global route, before repair)
     - 75,259 (M6 given back over the tiles), 45,928 horizontal and 14,080 vertical of it in the west end
     - not run
     - as top-12
     - as top-12
   * - top-14
     - floating_ffe
     - detailed route, one round, violations kept; fill, GDS and a full sign-off run (``top_fourth_pass.rst``)
     - -46.9 (placed), -108.1 (clock tree), -243.6 (global route, before repair), -478.3 (routed, extracted)
     - -594.7 (placed), -20,132 (clock tree)
     - -0.4 (clock tree), -53.7 (global route, before repair), -93.5 (routed, extracted)
     - 4,667
     - 88,799 after one round (46,852 after five rounds of a run stopped as not converging)
     - 58,788 (placed)
     - 9,105 (placed cells)
   * - top-16
     - floating_ffe
     - clock tree, from top-14's placement (``top_fifth_pass.rst``)
     - -532.4 (clock tree; SI pins still timed in function)
     - -21,613 (clock tree)
     - -0.5 (clock tree)
     - not run
     - not run
     - 64,217 (top's own, taps aside)
     - 9,854 (top's own cells)
   * - top-17
     - floating_ffe
     - routed (13 rounds, violations kept), GDS, sign-off; the top's layout of record (``top_fifth_pass.rst``, ``top_sixth_pass.rst``)
     - -322.4 (sign-off), -87.4 (clock tree)
     - -326,431 (extracted), -1,299 (clock tree)
     - -41.1 (sign-off, FF), -0.4 (clock tree)
     - 4,613
     - 3,690 after round 12 (router), 3,711 (sign-off); DRC 626 markers in 13 of 16 rules on 256 of 1,280 windows
     - 65,888 (top's own, taps and fill aside)
     - 9,999 (top's own cells)
   * - top-18
     - floating_ffe
     - global route, input strip of 8.7 um, rejected (``top_sixth_pass.rst``)
     - -60.8 (placed), -87.9 (clock tree)
     - -610.5 (placed), -4,714.5 (clock tree)
     - +0.4 (clock tree)
     - 6,555
     - not run
     - not counted
     - not counted
   * - top-19
     - floating_ffe
     - global route, SRAM ties held at their pins, rejected (``top_sixth_pass.rst``)
     - -121.8 (clock tree)
     - -12,089 (clock tree)
     - -2.6 (clock tree)
     - 5,218
     - not run
     - not counted
     - not counted
   * - release-1
     - floating_ffe
     - ``make signoff`` in a clean clone of 598ca16: tile and Vt ECO equal to tile-5 and tile-6, top routed (13 rounds, violations kept), GDS and sign-off, the top's layout of record (``top_seventh_pass.rst``, ``top_eighth_pass.rst``)
     - -343.2 (sign-off), -346.6 (global route), -101.0 (clock tree), -37.5 (placed)
     - -81,599 (extracted), -14,726 (clock tree), -603 (placed)
     - -37.3 (sign-off, FF), -31.8 (global route), +1.1 (clock tree)
     - 8,182
     - 13,362 after round 12 (router), 13,419 (sign-off); DRC 2,027 markers in 16 of 19 rules on 256 of 1,280 windows
     - 58,884 (placed, taps aside)
     - 9,122 (placed), 10,063 (sign-off)
   * - top-20
     - floating_ffe
     - global route; SRAM rows toward the middle, one write-mask tie to eight pins; in the flow from commit b37ff8d
     - -29.3 (placed), -49.3 (clock tree), -140.6 (global route)
     - -741 (placed), -1,999 (clock tree)
     - -1.0 (clock tree), -45.7 (global route)
     - 4,102
     - not run
     - 58,101 (placed, taps aside)
     - 9,077 (placed)
   * - top-21
     - floating_ffe
     - global route; top-20 with the north row one strap pitch east, rejected
     - -63.5 (placed), -78.8 (clock tree), -187.3 (global route)
     - -733 (placed), -2,747 (clock tree)
     - +1.6 (clock tree), -64.0 (global route)
     - 5,824
     - not run
     - 58,138 (placed, taps aside)
     - 9,083 (placed)
   * - top-22
     - floating_ffe
     - global route; SRAMs in three columns of four rows, rejected
     - -44.7 (placed), -79.2 (clock tree), -157.6 (global route)
     - -655 (placed), -7,250 (clock tree)
     - -0.7 (clock tree), -41.7 (global route)
     - 9,951
     - not run
     - 58,549 (placed, taps aside)
     - 9,117 (placed)
   * - top-23
     - floating_ffe
     - global route; top-21 with one fence over the west end, rejected
     - -33.8 (placed), -211.8 (clock tree), -440.6 (global route)
     - -972 (placed), -48,676 (clock tree)
     - +1.9 (clock tree), -39.8 (global route)
     - 29,272
     - not run
     - 58,225 (placed, taps aside)
     - 9,070 (placed)
   * - top-24
     - floating_ffe
     - global route on top-17's tree with the main-path delay cells at their registers, rejected
     - -226.6 (global route)
     - -242,906 (global route)
     - -64.5 (global route)
     - 4,595
     - not run
     - not counted
     - not counted
   * - top-25
     - floating_ffe
     - global route; top-20 with the north row 2.16 um further south, rejected
     - -50.1 (placed), -98.9 (clock tree), -192.4 (global route)
     - -689 (placed), -12,208 (clock tree)
     - -6.8 (clock tree), -21.8 (global route)
     - 6,065
     - not run
     - not counted
     - not counted
   * - top-26
     - floating_ffe
     - global route; top-20 with the schedulers and their read-address logic in a fence between the middle and north SRAM rows, rejected
     - -86.3 (placed), -100.6 (clock tree), -478.0 (global route)
     - -1,434 (placed), -23,112 (clock tree)
     - +1.6 (clock tree), -87.1 (global route)
     - 110,985
     - not run
     - 58,211 (placed, taps aside)
     - 9,059 (placed)
   * - top-27
     - floating_ffe
     - global route; flow of commit e4c4b27 (wide M8 and M9 mesh)
     - -35.8 (placed), -81.5 (clock tree), -216.2 (global route)
     - -685 (placed), -15,173 (clock tree)
     - +0.5 (clock tree), -35.4 (global route)
     - 5,329
     - not run
     - 58,187 (placed, taps aside)
     - 9,084 (placed)
   * - top-28
     - floating_ffe
     - global route; top-27's global placement, corner cells padded by one site at legalization; in the flow from this pass
     - -35.8 (placed), -80.7 (clock tree), -156.0 (global route)
     - -754 (placed), -13,660 (clock tree)
     - +0.4 (clock tree), -29.0 (global route)
     - 4,336
     - not run
     - 58,223 (placed, taps aside)
     - 9,090 (placed)
   * - top-29
     - floating_ffe
     - global route; as top-28 with two sites of padding, rejected
     - -35.8 (placed), -80.7 (clock tree), -134.6 (global route)
     - -751 (placed), -10,539 (clock tree)
     - -0.1 (clock tree), -38.1 (global route)
     - 4,917
     - not run
     - 58,235 (placed, taps aside)
     - 9,092 (placed)
   * - top-30
     - floating_ffe
     - global route; top-28's placement with the padding set again at the clock tree's legalization, rejected
     - -91.1 (clock tree), -168.6 (global route)
     - -15,040 (clock tree)
     - +0.4 (clock tree), -31.5 (global route)
     - 5,974
     - not run
     - not counted
     - not counted
   * - top-31
     - floating_ffe
     - global route; flow of commit 3eb495b with the north SRAM row one strap pitch east (``wide_strip_rows`` 1), rejected
     - -44.3 (placed), -63.6 (clock tree), -209.0 (global route)
     - -736 (placed), -7,130 (clock tree)
     - +0.7 (clock tree), -45.5 (global route)
     - 5,250
     - not run
     - 58,124 (placed, taps aside)
     - 9,081 (placed)
   * - top-32
     - floating_ffe
     - global route; flow of commit 928f801 from a fresh floorplan, a repeat of top-28's inputs
     - -35.8 (placed), -80.7 (clock tree), -177.3 (global route)
     - -754 (placed), -13,660 (clock tree)
     - +0.4 (clock tree), -28.2 (global route)
     - 4,568
     - not run
     - 58,223 (placed, taps aside)
     - 9,090 (placed)
   * - top-33, top-33r
     - floating_ffe
     - global route; top-32's global placement without the mirroring pass, run twice with the same databases as a result
     - -38.5 (placed), -80.9 (clock tree), -229.8 (global route)
     - -782 (placed), -10,903 (clock tree)
     - +4.4 (clock tree), -25.6 (global route)
     - 4,433
     - not run
     - 58,223 (placed, taps aside)
     - 9,090 (placed)
   * - top-34
     - floating_ffe
     - global route; top-33 with every SRAM row one strap pitch east (input strip 8.7 um); in the flow from this pass
     - -43.8 (placed), -86.1 (clock tree), -162.4 (global route)
     - -797 (placed), -3,569 (clock tree)
     - +1.7 (clock tree), -26.3 (global route)
     - 4,540
     - not run
     - 58,145 (placed, taps aside)
     - 9,092 (placed)
   * - top-35
     - floating_ffe
     - global route; top-34 with the main-path pins in the gaps between and beyond the SRAM rows, rejected
     - -63.0 (placed), -117.2 (clock tree), -246.0 (global route)
     - -835 (placed), -34,857 (clock tree)
     - -1.4 (clock tree), -23.5 (global route)
     - 6,677
     - not run
     - 58,278 (placed, taps aside)
     - 9,106 (placed)
   * - top-36
     - floating_ffe
     - global route; top-35 with the main-path pins in the two inner gaps only, rejected
     - -63.9 (placed), -118.9 (clock tree), -258.1 (global route)
     - -740 (placed), -5,286 (clock tree)
     - -11.6 (clock tree), -31.8 (global route)
     - 5,020
     - not run
     - 58,171 (placed, taps aside)
     - 9,087 (placed)
   * - top-37
     - floating_ffe
     - global route; top-34 with the registered read address, a grid over each SRAM (M8 rows every 7 um) and 0.216 um M5 straps, on an outline one band step taller (799.2 x 159.84 um), rejected
     - -68.2 (placed), -220.9 (clock tree), -277.1 (global route)
     - -977 (placed), -61,033 (clock tree)
     - +2.0 (clock tree), -34.9 (global route)
     - 8,506
     - not run
     - 58,577 (placed, taps aside)
     - 9,123 (placed)
   * - clocks-1
     - floating_ffe
     - clock tree and global route on top-32's placement; chains restitched by clock branch, band buffers from 45 ps
     - -79.4 (clock tree), -149.8 (global route)
     - -70,713 (global route)
     - +0.4 (clock tree), -29.3 (global route)
     - 4,155
     - not run
     - not counted
     - not counted
   * - clocks-2
     - floating_ffe
     - as clocks-1 with band buffers from 40 ps and the padding given back before a key is held
     - -103.6 (clock tree), -154.4 (global route)
     - -43,981 (global route)
     - -1.9 (clock tree), -31.6 (global route)
     - 3,903
     - not run
     - not counted
     - not counted
   * - clocks-3
     - floating_ffe
     - as clocks-2 with band buffers also from 40 um, the hand-placed clock buffers kept from repair
     - -91.5 (clock tree), -213.6 (global route)
     - -184,814 (global route)
     - -1.9 (clock tree), -21.1 (global route)
     - 4,137
     - not run
     - not counted
     - not counted
   * - clocks-4
     - floating_ffe
     - as clocks-3 with the faster Vts of BUFx16f barred instead, rejected
     - -183.1 (clock tree), -248.9 (global route)
     - -105,957 (global route)
     - +4.2 (clock tree), -31.2 (global route)
     - 4,128
     - not run
     - not counted
     - not counted
   * - clocks-5
     - floating_ffe
     - as clocks-3 with the hand-placed clock buffers set back to RVT after repair; in the flow
     - -91.5 (clock tree), -213.5 (global route)
     - -215,494 (global route)
     - -1.9 (clock tree), -30.9 (global route)
     - 4,301
     - not run
     - not counted
     - not counted
   * - top-38
     - floating_ffe
     - global route; the flow of this pass without an SRAM grid: top-34's floorplan, registered read address, clock tree by branch, east pins
     - -41.7 (placed), -76.1 (clock tree), -228.4 (global route)
     - -2,862 (placed), -11,696 (clock tree)
     - -2.2 (clock tree), -33.6 (global route)
     - 4,799
     - not run
     - 58,561 (placed, taps aside)
     - 9,125 (placed)
   * - top-39
     - floating_ffe
     - global route; top-38 with four strap pairs over each SRAM; the flow as this pass lands
     - -64.1 (placed), -79.5 (clock tree), -193.1 (global route)
     - -733 (placed), -18,784 (clock tree)
     - -0.8 (clock tree), -26.3 (global route)
     - 4,082
     - not run
     - 58,466 (placed, taps aside)
     - 9,120 (placed)
   * - top-40
     - floating_ffe
     - global route; top-39 with M8 rows every 14 um over each SRAM, rejected
     - -31.0 (placed), -91.2 (clock tree), -215.9 (global route)
     - -631 (placed), -12,840 (clock tree)
     - -2.4 (clock tree), -33.4 (global route)
     - 4,265
     - not run
     - 58,460 (placed, taps aside)
     - 9,117 (placed)
   * - top-41
     - floating_ffe
     - global route of top-39's clock-tree database with the capacity regions clear of the tiles' edges; in the flow
     - -196.8 (global route)
     - -156,468 (global route)
     - -26.2 (global route)
     - 3,572
     - not run
     - as top-39
     - as top-39
   * - top-42
     - floating_ffe
     - global route; top-41's capacity with the tile's pins out of the via-stack rows (placed tile views), rejected
     - -227.6 (global route)
     - -246,829 (global route)
     - -21.8 (global route)
     - 3,305 (10 rounds 1,123, 30 rounds 213)
     - not run
     -
     -
   * - tile-7
     - farrow_tile
     - rebuild with the pins out of the via-stack rows; its ECO stopped on DRT-1231, not kept
     - -42.9 (global route, before repair), +0.2 (after repair)
     -
     - +1.8 (before repair), +6.1 (after repair)
     -
     - 34 after the ECO's second route
     - 57,389 (global route, taps aside)
     - 7,227 (global route)
   * - top-43
     - floating_ffe
     - global route of top-41's clock-tree database with ten rounds of rip-up, rejected
     - -436.9 (global route)
     - -162,214 (global route)
     - -220.2 (global route)
     - 1,086
     - not run
     - as top-39
     - as top-39
   * - top-44
     - floating_ffe
     - global route; the flow of 46ff18f with repeaters moved off the tiles after the tree's first repair; the flow as this pass lands
     - -62.3 (placed), -167.8 (clock tree), -199.6 (global route)
     - -1,011 (placed), -59,631 (clock tree), -186,252 (global route)
     - +4.3 (clock tree), -28.1 (global route)
     - 2,460
     - not run
     - 58,482 (placed, taps aside)
     - 9,116 (placed)
   * - top-45
     - floating_ffe
     - global route; the west fence with arms into the gaps beside the last column, rejected
     - -306.4 (global route)
     -
     - -53.8 (global route)
     - 26,705
     - not run
     -
     -
   * - top-46
     - floating_ffe
     - global route; the rotators in no fence, rejected
     - -867.6 (global route)
     - -962,424 (global route)
     - -141.1 (global route)
     - 243,915
     - not run
     -
     -
   * - top-47
     - floating_ffe
     - global route; top-44 with three rows of cuts in the stacks over the tiles; in the flow
     - -44.0 (placed), -107.4 (clock tree), -213.5 (global route)
     - -763 (placed), -60,606 (clock tree), -204,303 (global route)
     - +3.7 (clock tree), -27.3 (global route)
     - 1,707
     - not run
     - 58,474 (placed, taps aside)
     - 9,113 (placed)
   * - top-47r
     - floating_ffe
     - global route; top-47's flow (commit 0dd7371) again from the floorplan, which differed in two cells
     - -235.2 (global route)
     - -171,604 (global route)
     - -24.5 (global route)
     - 1,723
     - not run
     -
     -
   * - top-48
     - floating_ffe
     - global route; the flow of cf221c4 (followers sorted by name); the flow as this pass lands
     - -116.3 (placed), -138.1 (clock tree), -211.7 (global route)
     - -23,749 (placed), -67,767 (clock tree), -170,633 (global route)
     - +2.8 (clock tree), -21.7 (global route)
     - 1,989
     - not run
     - 58,655 (placed, taps aside)
     - 9,129 (placed)
   * - top-49
     - floating_ffe
     - global route; M6 closed in the supply rows over the tiles (commit 6109ab1); floorplan to clock tree equal to top-48's
     - -116.3 (placed), -138.1 (clock tree), -183.9 (global route)
     - -162,112 (global route)
     - -25.8 (global route)
     - 1,087
     - not run
     - 58,655 (placed, taps aside)
     - 9,129 (placed)
   * - top-50
     - floating_ffe
     - global route; the rotators in the SRAM block's fence; rejected
     - -38.6 (placed), -115.6 (clock tree), -197.9 (global route)
     - -136,921 (global route)
     - -34.7 (global route)
     - 6,150
     - not run
     - 58,500 (placed, taps aside)
     - 9,118 (placed)
   * - top-48d
     - floating_ffe
     - GDS and the sign-off's timing checks; top-48's global route through the detailed route (9 rounds, 8 threads), the ECO (setup repair left out after GRT-0703, 4 rounds) and fill
     - -92.3 (repair, global route), -153.0 (routed), -1,786.3 (sign-off, after the ECO)
     - -64,052 (routed), -168,858 (after the ECO)
     - -17.7 (routed), -0.04 (sign-off, after the ECO)
     - 11,102 router violations routed, 24,227 after the ECO
     - not run
     - 63,645 (after the ECO, taps and fill aside)
     - 9,864 (after the ECO)
   * - top-48n
     - floating_ffe
     - GDS and the sign-off's layout, deck and timing checks; top-48d's routed database with the finish stage alone
     - -153.0 (sign-off)
     - -64,020 (sign-off)
     - -17.7 (sign-off)
     - 11,115 router violations, 328 LVS shorts
     - 1,102 markers in 11 of 14 judged rules (256 windows)
     - 63,098 (taps and fill aside)
     - 9,789
   * - top-51
     - floating_ffe
     - global route; the flow as it lands (commit cfdf848, restitch fixed) on top-48's placement; equivalence passes on the clock-tree database
     - -141.5 (clock tree), -252.6 (global route)
     - -21,402 (clock tree), -108,940 (global route)
     - -0.4 (clock tree), -34.7 (global route)
     - 1,012
     - not run
     -
     -
   * - top-51n
     - floating_ffe
     - GDS and the sign-off's layout, deck, timing and equivalence checks; top-51's global route through the detailed route (9 rounds, 8 threads) and the finish stage alone
     - -89.2 (repair, global route), -144.4 (sign-off)
     - -48,581 (routed)
     - -17.3 (sign-off)
     - 10,735 router violations, 345 LVS shorts
     - 1,202 markers in 15 rules (256 windows)
     - 62,790 (taps and fill aside)
     - 9,761
   * - top-52
     - floating_ffe
     - global route; three SRAM columns of four rows, ends shared by the fences (rejected)
     - -146.0 (global route)
     - -107,542 (global route)
     - -28.4 (global route)
     - 5,146
     - not run
     -
     -
   * - top-53
     - floating_ffe
     - global route; four columns with the input strip at 3.8 um, ends shared by the fences (the flow since this record)
     - -195.1 (global route)
     - -110,942 (global route)
     - -24.4 (global route)
     - 1,435
     - not run
     -
     -
   * - top-53n
     - floating_ffe
     - GDS and the sign-off's layout, deck, timing and equivalence checks; top-53's global route through the detailed route (9 rounds, 6 threads) and the finish stage alone; clocks pass
     - -82.1 (repair, global route), -148.9 (sign-off)
     - -70,501 (routed)
     - -3.7 (sign-off)
     - 2,184 router violations, 74 LVS shorts
     - 266 markers in 10 rules (256 windows)
     - 62,456 (taps and fill aside)
     - 9,718
   * - top-54
     - floating_ffe
     - global route; as top-53 with the north SRAM row one strap pitch east (rejected)
     - -186.6 (global route)
     - -219,800 (global route)
     - -26.4 (global route)
     - 2,380
     - not run
     -
     -
   * - top-55
     - floating_ffe
     - global route; release-2's netlist with the ADC input registers in a fence over the input strip and the block's fence east of it (rejected)
     - -211.4 (global route)
     - -329,307 (global route)
     - -35.0 (global route)
     - 2,492
     - not run
     -
     -
   * - release-2
     - floating_ffe
     - detailed route (10 rounds, 8 threads) and the ECO stage (setup repair left out after GRT-0703, 2,917 router violations), then the finish stage and a sign-off run (fails clocks besides release-2n's items); tile and its Vt recovery ECO rebuilt with the same views and signed off; ``make signoff`` stopped in the top's Vt recovery stage on its own guard
     - -188.7 (global route), -29.1 (repair, global route), -155.9 (routed), -1,943.7 (ECO)
     - -588,190 (final)
     - +2.1 (final, flow's figure)
     - 1,787; 2,917 router violations
     - 2,911 router violations, 86 LVS shorts (sign-off)
     - 63,708 (taps and fill aside)
     - 9,865
   * - release-2n
     - floating_ffe
     - GDS and a full sign-off run (SIGNOFF FAIL, 22 checks passed); release-2's routed database with the finish stage alone
     - -155.9 (sign-off)
     - -105,700 (sign-off)
     - -41.7 (sign-off)
     - 3,388 router violations, 100 LVS shorts
     - 450 markers in 9 rules (256 windows)
     - 62,808 (taps and fill aside)
     - 9,761
   * - topvt-1
     - floating_ffe
     - Vt recovery stage on release-1's closed top (SLVT 14.1% to 8.1%, own TT leakage 129.3 to 82.3 uW)
     - -343.2 (final, unchanged)
     -
     - -37.3 (final, unchanged)
     -
     - not run
     -
     - 4,457 cells swapped

Records
-------

- ``history.rst``: the state of the release, the layout of record, our own
  checks and the flow's commands in full.
- ``first_synthesis.rst``: cell counts and the choice of ``NUM_TAPS``
  (tile-1).
- ``tile_placement.rst``: the tile's long paths and what was changed (tile-1
  to tile-4).
- ``top_placement.rst``: the top's first placement on its floorplan (top-1).
- ``die_outline.rst``: the outline that the specification's utilization
  gives.
- ``tile_backend.rst``: the tile's clock tree, routing and ECO (tile-5).
- ``tile_signoff.rst``: the tile's sign-off and its rebuild from a clean
  checkout (tile-5).
- ``tile_vt.rst``: the Vt recovery ECO and its own sign-off (tile-6).
- ``mutants.rst``: the mutant draws of both levels and why the survivors
  survive.
- ``top_first_pass.rst``: the top through its clock tree (top-4).
- ``top_second_pass.rst``: the top's crossing, LMS and wire fixes, its clock
  tree and global route (top-6, top-7).
- ``top_third_pass.rst``: the rebuilt fetch scheduler and the first complete
  global route (top-8 to top-12).
- ``top_fourth_pass.rst``: the first detailed route, GDS and full sign-off
  run of the top (top-13, top-14).
- ``top_fifth_pass.rst``: a new clock tree on top-14's placement, its
  detailed route and the supply of the west end (top-16, top-17).
- ``top_sixth_pass.rst``: top-17 as the layout of record, and two floorplan
  changes (top-18, top-19).
- ``top_seventh_pass.rst``: the release run, the top's ECO stage and six
  changes judged at the global route (release-1, top-20 to top-25).
- ``top_eighth_pass.rst``: the end of release-1, the wider supply mesh and
  the padding in the corners (top-26 to top-31).
- ``top_ninth_pass.rst``: repeatable runs, the west end by its routing
  budget, the SRAMs' supply grid and the registered read address (top-32 to
  top-40, ir-1 to ir-7).
- ``top_tenth_pass.rst``: the tiles' edges in the router's capacity, the tile's
  pins, rounds of rip-up, the west fence, the stacks over the tiles and a
  repeat (top-41 to top-48, tile-7, ir-8).
- ``top_eleventh_pass.rst``: the supply rows over the tiles, the rotators in
  the SRAM block's fence, top-48's detailed route and sign-off, and the
  restitch that changed the logic (top-48d, top-48n, top-49 to top-51).
- ``top_twelfth_pass.rst``: the west fence's density, the ends shared by the
  fences, three arrangements of the SRAM block, and the first routes and
  sign-off checks of the fixed flow (top-51n, top-52 to top-54, top-53n).
- ``top_thirteenth_pass.rst``: the snapshot's clock gate, the delay cap at
  three taps, the hold of the scan links into the tiles, the measured
  latency and fall bound, the input strip's north-west corner (top-55), and
  release-2.
- ``top_clock_tree.rst``: the scan chains by clock branch, the band buffers and
  the clock rebalance (clocks-1 to clocks-5).
- ``top_drc_lvs.rst``: release-1's DRC markers and LVS shorts by cause, and the
  east pins' trial.
- ``top_vt.rst``: the top's Vt recovery stage and its first run (topvt-1).
- ``signoff.csv``: the main figures of the last full sign-off run of each
  level.
- ``patches/``: the changes of rejected runs and of trials on copies of a
  database, for ``git apply`` or a session on the copy.

Pictures
--------

.. image:: floating_ffe_routed.png

The routed top of run release-1 with only M7 drawn, over the outlines of the
eight tiles. It was drawn from the repository's root, with release-1's
``build/floating_ffe`` in the build folder, by

.. code-block:: text

   QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -gui -exit /dev/stdin <<'EOF'
   read_db build/floating_ffe/final.odb
   gui::set_display_controls "Layers/*" visible false
   gui::set_display_controls "Layers/M7" visible true
   gui::set_display_controls "Misc/Instances/Names" visible false
   save_image -area {0 0 794.016 158.76} -width 1200 runs/floating_ffe_routed.png
   EOF

.. image:: farrow_tile_routed.png

The routed ``farrow_tile`` of run tile-5, with SLVT cells in red, LVT in
yellow, RVT in blue and M5 in green. The window and main-path pins are on the
west edge and the results on the east edge.

The pictures of the placed top (``floating_ffe_placed.png``), its M6
congestion (``floating_ffe_m6_congestion.png``) and its west end
(``floating_ffe_west_end.png``) belong to the second, third and fourth passes.
