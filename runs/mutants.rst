Mutants
=======

``signoff run signoff/floating_ffe.toml --only lock,design,bench,mutants`` on
the RTL of commit 77e7b67 (the tile's carry-save coefficients and the gated
queue slots) gives the same count as the run on commit 0a8e537

.. code-block:: text

   all: 83.333 % (at least 85), 25 of 30 caught
   control: 20 of 20 caught

A rerun of the top's mutants on the RTL after commit 0becf09 (the changed
configuration core and LMS engine) gives the same count and the same five
survivors.

The first run on commit fcc84cc caught 22 of 30. Better cases then caught
three more: reads at age 2 by a tap loaded near D_MIN (far_jump), STATUS
decodes at offset 0x004 in every region (apb_lms_meet), and a test-mode phase
with each reset alone (latency_phase). The bench now also checks
``apb_prdata`` and ``apb_pslverr`` in every defined cycle.

The five survivors and why no test at the ports reaches them:

========  ===========================================  =============================================
Survivor  Mutation                                     Reason
========  ===========================================  =============================================
5         the set's contribute bit set by core reset   those words carry gain 0, so the product is 0,
                                                       and their LMS updates have step 0 or a stale tag
6         slot 0 of the word queue never written       no read lands in slot 0 in any reachable
                                                       scheduler state (checked exhaustively at N = 1
                                                       to 3); the write path is redundant
19        fill-limit bit 2 stuck at 0                  matters only for a read of the first four words
                                                       after reset into slot 1, which only an adapting
                                                       tap does, at least 22 cycles later
25        window-complete term stuck at 1              an unmuted tap is never short (schedule test),
                                                       and a muted one needs the full queue anyway
28        bit 0 of a Booth partial sum stuck at 0      equivalent: the rounded product cannot change
                                                       (all 256 gains, every y checked)
========  ===========================================  =============================================

Survivors 6 and 25 point at redundant RTL (the slot-0 write path of the word
queue and the complete term of the window-valid flag). They stay as written;
the item is open in ``signoff/pending``. With seed 2 the same cases catch 30
of 30 and 19 of 20 in control logic, and with seed 3, 29 of 30 and 17 of 20.

Farrow tile
-----------

The tile's mutants are judged by two benches. The top-level testbench runs
with every copy of the tile mutated, so a mutant counts there only when it
shows at the ports of ``floating_ffe``. The tile's own testbench
(``tb/farrow_tile_tb.sv``, an ``[[extra_bench]]`` of
``signoff/farrow_tile.toml``) drives the tile's ports directly.
``signoff run signoff/farrow_tile.toml --only lock,design,bench,mutants
--out build/xb_tile_1`` on the RTL after commit 0becf09 gives

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   note: control: 60.0% by the design's own bench alone, which is what binds at a release

=======================  ===================  ===================
Draw                     Top bench alone      With the tile bench
=======================  ===================  ===================
all (85% needed)         29 of 30             29 of 30
control (70% needed)     12 of 20             15 of 20
=======================  ===================  ===================

An extra bench counts for the mutants and coverage checks but not at a
release. A release run judges the control draw by the top bench alone, so it
still finds 12 of 20 there. The bench check of this run lists only the
twelve runs of the top bench. The tile bench ran in the mutants check with no
mutant, from zeros and from a random start, and passed with both seeds.
The run ends in SIGNOFF FAIL only because the pending row for the control
draw now has nothing failing under it.

**Tile bench.** Each seed gives 1,500 cycles with five core resets of 44,
44, 45, 132 and 44 cycles (44 cycles is 40 ns). Through every reset the
windows are held valid with gains of at least 64 in magnitude. In the four
cycles after it they are marked invalid, as the top presents them, because
their sets were latched during the reset. Every word that leaves is checked
against the Farrow arithmetic of the specification: ``out_data`` in all six
phases, ``reg_valid``, and the regressor signs of contributing words. A
window given while ``rst_n`` is low must leave with the main sample alone
and a cleared valid bit. Words that are still in the tile when a reset
starts are not judged. Traffic between the resets has random data,
fractions and gains, three windows in four valid, and saturates about one
output in five.

**Reset register never set (96, 104).** The top bench cannot see these,
because the scheduler clears the set's contribute bit in the first cycle of
a core reset and ``win_valid`` follows within 15 cycles, long before a reset
of 44 cycles ends. The tile bench holds ``win_valid`` high, so the mutated
tile takes the windows given in reset. In seed 1 all 309 words given in
reset differ, from the first one checked (``reg_valid`` 11 where 00 is
expected).

**Contribute bit set by reset (105).** At the top the marked word carries a
gain of 0, so its product is 0. The tile bench gives that word a strong gain
and an invalid window, so the mutated tile adds its product. In seed 1 the
word given in cycle 0 after each of the five resets differs, and no other.

The six survivors (3 from the first draw, the others from the control draw)
change only the enable of a tap's clock gate.

========  ==============================================  =====================================
Survivor  Mutation (``farrow_tap.v`` unless named)        Effect
========  ==============================================  =====================================
3         SE of a tap's gate inverted (``clock_gate.v``)  gate open in every cycle
90, 103,  a term of ``gate_enable`` stuck at 1            gate open in every cycle
106
107       ``core_reset`` stuck at 0 in ``gate_enable``    gate not opened by reset
109       ``core_reset`` inverted in ``gate_enable``      gate open outside reset, not opened
                                                          by reset
========  ==============================================  =====================================

The stages F8 to F13 behind a tap's gate hold data only and have no reset.
The contribute bits run on the free clock. The enable is high in every cycle
in which a contributing word moves from F7 to F13, so such a word reaches
F13 with the same data whether or not the gate also opens in other cycles.
Extra or missing clocks change only stages that hold words which do not
contribute. Their products are masked at F14, and their regressor signs go
out with a cleared valid bit. The specification leaves those signs free, so
neither bench checks them. At the tile's ports they do differ, which is why
the proof, run on the tile alone, cannot replace these mutants.


Top after the fetch scheduler rework
------------------------------------

The rework of the read address (commit 0bb0ef6) changed the top's draw. CI's
run on that commit caught 24 of 30, with one proved equivalent, against 85%.
The survivors are listed below; none of the new ones has a better test or an
argument yet.

======  ================================================================
Number  Change
======  ================================================================
3       ``read_choice.v:90``, bit 3 of ``~secure_mask`` stuck at 0 (fall choice of tap 1)
5       ``word_queue.v:47``, ``queue_slot == k`` stuck at 0 (as before)
21      ``tap_scheduler.v:673``, reset constant of ``set_contribute`` inverted
25      ``tap_scheduler.v:624``, ``&next_present[1:0]`` stuck at 1 in ``complete``
29      ``read_choice.v:95``, ``candidate[k] & only_candidate`` stuck at 1
30      ``tap_scheduler.v:601``, ``core_reset`` stuck at 0 for ``base_bank``
======  ================================================================
