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


Tile clock gates against the model
----------------------------------

The specification now gives every clock gate's enable in cycles (section Clock
gates), and we check it on the RTL outside the sign-off. ``python3
tb/gate_cases.py`` runs the twelve bench runs of ``model/make_cases.py`` again
with a model that notes, for every edge, the resets, cycle A, and each tap's
contributing set, load and update. It holds the vectors it gets to the
committed ones and writes ``gates_clk.hex`` and ``gates_pclk.hex`` beside them.
``tb/gate_probes.sv`` binds a probe to every ``ICGx1_ASAP7_75t_R`` cell and
compares its ENA and SE pins with the rule, one picosecond before each edge.
``tb/gate_check.sh`` builds it with the bench in Verilator and runs the twelve
cases. All twelve pass, with 581,824 judged cycles of the tile pipeline gates,
72,752 of the accumulator gates, 72,752 of the command and snapshot gates and
29,358 of the APB bank gates.

The sign-off's bench cannot carry the probes. With the bind in
``tb/floating_ffe_tb.sv``, ``signoff run signoff/floating_ffe.toml --only
lock,design,bench -j 2 --out build/sig_bench`` stopped at its design check

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/floating_ffe_tb.sv:728 bind ICGx1_ASAP7_75t_R

so the sign-off's bench stays at the ports and the mutants check judges the
same bench as before. ``signoff run signoff/farrow_tile.toml --only
lock,design,bench,mutants -j 2 --out build/mut_gates`` gives the counts of
``build/xb_tile_1`` again, with the same six survivors

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   note: control: 60.0% by the design's own bench alone, which is what binds at a release

The top's own draw, ``signoff run signoff/floating_ffe.toml --only
lock,design,bench,mutants -j 2 --out build/mut_top``, passed design and bench
(16 of 16 items) but its mutants check had not finished when this record was
written, so its count is not given here. It judges the same bench and RTL as
the runs above, whose five survivors no gate rule reaches.

==========================  ==========  ==========  ===========================
Tile draw                   Before      After       Gate check on hand copies
==========================  ==========  ==========  ===========================
all, top bench only         29 of 30    29 of 30    copy of survivor 3 fails
control, top bench only     12 of 20    12 of 20    copies of all eight fail
control, with tile bench    15 of 20    15 of 20
==========================  ==========  ==========  ===========================

The last column comes from copies of ``rtl/`` in ``build/bad/`` with one
change each, run through ``RTL_DIR=build/bad/NAME tb/gate_check.sh``. These are
our own copies made after the survivors' descriptions, not the sign-off's
mutants, and they are not committed. Every copy fails the gate check in
``reset_core``, and also in ``workload`` and ``reset_both`` where those ran
(all but the SE copy), and the port checks of the bench still pass on
``reset_core`` except where noted.

============  ==============================  ======================================
Mirrors       Change in the copy              First message (reset_core)
============  ==============================  ======================================
107           ``core_reset`` dropped from     clk line 3, tile pipeline gate
              ``gate_enable``                 ``u_tile0.taps[0]``: enable 0,
                                              expected 1
109           ``core_reset`` inverted in      clk line 3, same gate: enable 0,
              ``gate_enable``                 expected 1
90, 103, 106  ``contribute_f7`` stuck at 1    clk line 83, same gate: enable 1,
              in ``gate_enable``              expected 0
96, 104       tile reset register never set   clk line 3, same gate: enable 0,
                                              expected 1
105           ``contribute_f7`` set by reset  clk line 83, same gate: enable 1,
                                              expected 0
3             SE of the tile gates inverted   clk line 1, same gate: test enable 1,
                                              expected 0
none          ``update_valid`` dropped from   clk line 524, accumulator gate of tap
              the accumulator gates           0: enable 0, expected 1 (ports fail
                                              too)
none          ``apb_reset`` dropped from the  pclk line 2, bank 0: enable 0,
              bank gates                      expected 1
none          ``apply`` dropped from the      clk line 119, command gate: enable 0,
              command gate                    expected 1 (ports fail too)
============  ==============================  ======================================

A copy whose tile gate misses the word moving from F12 to F13 passes
``reset_core``, ``workload`` and ``reset_both``, because their contributing
streams end only at a reset, and fails far_jump, unfreeze and saturation (the
gate check at clk line 2,567 of far_jump, and ``out_data`` six lines later).

The six tile survivors stay listed above. They are caught by the gate check
alone, which no sign-off run includes, so the control draw by the top bench
stays at 12 of 20 and the item stays open in ``signoff/pending``. Not checked:
the enables of the word-queue slot gates and the alignment-row gates (the
specification leaves their cycles free, so only their test enables are
compared), and any gate in a netlist, since ``tb/gate_check.sh`` runs on the
RTL only. The bank rule follows the APB side's state machine, in which a
write's handshake can end after ``presetn`` has already ended the access. The
RTL then loads the bank one or two cycles before the APB reset clears it
(``reset_both``, pclk lines 106 and 142), while the model updates a register
only when the access completes. No port shows the difference.


Top after the fetch scheduler rework
------------------------------------

The rework of the read address (commit 0bb0ef6) changed the top's draw. CI's
run on that commit caught 24 of 30, with one proved equivalent, against 85%.
``signoff run signoff/floating_ffe.toml --only lock,design,bench,mutants -j 3
--out build/mut_h1`` on the same RTL gives the same six survivors. With the
stronger ``reset_both`` case, the same command with ``--out build/mut_h3``
ends the mutants check in OPEN after 628 s, with these items in its report

.. code-block:: text

   all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The same run on the RTL in which the taps take the read limit without the core
reset (``rtl/fetch_scheduler.v``, ``--out build/mut_h5``) gives the same items
and the same survivors.

=======================  ===============  ===============
Draw                     Before           After
=======================  ===============  ===============
all (85% needed)         24 of 30         25 of 30
control (70% needed)     20 of 20         20 of 20
=======================  ===============  ===============

The other five survivors cannot be reached from the ports, for the reasons
below, so the draw stays under its bar and the item stays open in
``signoff/pending``. The twelve bench runs take 1.4 to 2.0 s of simulation
together.

======  ===================================================  ====================================================
Number  Change                                               Caught by, or why not
======  ===================================================  ====================================================
3       ``read_choice.v:90``, bit 3 of ``~secure_mask``       not reachable, since it needs a fall of a muted tap
        stuck at 0 (fall choice of tap 1)
5       ``word_queue.v:47``, ``queue_slot == k`` stuck at 0   not reachable, since no read lands in slot 0
        (slot 0 of tap 0)
21      ``tap_scheduler.v:673``, reset constant of            not reachable, since sets of a reset carry gain 0
        ``set_contribute`` inverted (tap 1)                   and their updates step 0 or carry an old tag
25      ``tap_scheduler.v:624``, ``&next_present[1:0]``       not reachable, since an unmuted tap is never short
        stuck at 1 in ``complete`` (tap 0)
29      ``read_choice.v:95``, ``candidate[k] &                not reachable, since a lone missing slot 2 is
        only_candidate`` stuck at 1 (k = 2, hold choice       always read in that cycle
        of tap 1)
30      ``tap_scheduler.v:601``, ``core_reset`` stuck at 0    ``reset_both``, ``out_data`` from clk line 3806
        for ``base_bank`` (tap 1)
======  ===================================================  ====================================================

**Survivor 30 (base bank not reset).** A delay load sets the window base
again, and the replay after a core reset always writes DELAY_INIT, so the
mutant shows only when a tap runs from the state of a core reset. That
happens when both resets are applied and the core leaves its reset first.
The APB side then loads a cleared replay flag from the core-reset
synchronizer and replays nothing. ``reset_both`` now ends with three such
resets of 45, 46 and 47 clk cycles, with ``presetn`` held until four pclk
cycles after ``rst_n`` rises. Each is followed by writes of GAIN_INIT and
TAP_CTRL of tap 1, which then contributes for at least 200 cycles. The run
grew from 4,000 to 5,200 clk lines. Its first eight episodes keep their
timing, although the longer run draws other main-path noise. The mutated tap
reads its window from the wrong rows after the first of these resets.
``out_data`` differs first in clk line 3806 (47 of 48 samples, 97 where -33
is expected) and in 206 lines in all, from zeros and from random starts.

**Survivors 3 and 29 (secure flag of the fall and hold choices).** Both change
the secure flag, which is used only when an LMS update makes the tap fall.
Survivor 3 changes it only for a muted tap. A muted tap contributes no word,
so an update that reaches it comes from a word latched before the load that
muted it and carries the old load count. The count has two bits. An update
reaches the scheduler at most L + 22 = 53 cycles after its set was latched,
and each load needs its own handshake, which takes at least six pclk periods
(about 66 cycles), so four loads cannot fit in that time. A core reset clears
the count and every update in flight. No update is therefore applied to a
muted tap. Survivor 29 changes the same muted case, and also the unmuted case
in which slot 2 is the only missing slot of the mask while slot 2 is not read
in that cycle. ``python3 model/schedule_test.py --taps 2 --check-slot2`` runs
the state exploration at N = 2 (every load, every load during the fill, and
every step sequence, to its closed set of 46,426 states, and the bounded part)
and looks at every unmuted fall that the hold choice judges. It passes in 39 s
and prints

.. code-block:: text

   N=2 slot 2 check: 4247475 unmuted falls judged by the hold outcome, 1030015 with slot 2 the only missing slot of the secure mask, 0 of them without a read of slot 2: pass

In each of these falls slot 2 is read in that cycle, so the flag is the same.
The check also passes at N = 1 (1,957 of 1,002,296 falls) and at N = 3
(2,222,008 of 10,432,858). With ``--fault fall-from-top``, which lets the
outcome that judges a fall read its highest free slot, it fails at N = 2 on
133,702 of 419,877 such falls.

**Survivor 5 (slot 0 never written by a read).**
``python3 model/schedule_test.py --taps 2 --check-slot0`` looks at every read
of the same exploration, muted and unmuted, also during the fill. It passes in
39 s and prints

.. code-block:: text

   N=2 slot 0 check: 13693768 scheduler steps, 13551526 reads (588580 muted, 12962946 unmuted), 0 reads into slot 0: pass

Slot 0 is therefore always filled by the shift. At N = 1 and N = 3 the check
sees 3,174,381 and 33,409,811 reads, none into slot 0. With
``--fault first-read-lowest``, which lets a muted tap read its lowest free slot
in the cycle of its load, it fails at N = 2 with 24,132 reads into slot 0.

**Survivor 25 (complete term of tap 0).** For a narrow window the mutant
takes the window as complete. That changes the window-valid flag only for an
unmuted tap with a short window, because a muted tap also needs a full queue.
``python3 model/schedule_test.py --taps 2`` passes in 37 s (4,429,312 states
in the bounded part and a closed set of 46,426), so no unmuted tap is ever
short.

**Survivor 21 (contribute bit set by a core reset).** Only the sets latched in
the last 16 cycles of a reset reach a valid output word, and a reset lasts at
least 44 cycles. By then the gain accumulator and the LMS pipeline are
cleared, so these sets carry gain 0 and add nothing to ``out_data``. Their
regressors do enter the alignment delay as valid. With ERR_LATENCY at 0 until
the first handshake, their updates take their step sizes by cycle 18 after
the reset, while the step sizes are still cleared, so they change nothing. The
first handshake after a core reset has its cycle A at least 30 ns after
``rst_n`` rises (cycle 35 at the earliest in the twelve runs). A new
ERR_LATENCY pairs errors with those rows only from A + 1 on, and the load of
A + 3 has moved the load count on before their updates arrive, so they are
dropped.

**Cross-check in simulation.** A copy of the RTL with counters in each tap
scheduler ran the twelve cases and 27 random cases of 6,000 clk cycles. The
random cases load delays near word boundaries and D_MIN, toggle enable and
freeze, change step sizes and ERR_LATENCY, apply all three kinds of reset, and
steer each delay up or down for 60 cycles at a time. Over 384,714 tap cycles
and 34,999 falls, the copy saw no update applied to a muted tap, no read into
slot 0 of tap 0 and no short window of an unmuted tap. It saw 10,749 falls
with slot 2 the only missing slot of the hold choice's mask, each with slot 2
read in that cycle. The mutated bench of the mutants check passes every
random case with survivors 3, 5, 21, 25 and 29, and fails one of them with
survivor 30. Neither the random cases nor the counters are part of the bench.


Top after the registered read address
-------------------------------------

The port registers at the macros and the scheduler's output stage (commit
00c5bbe, with the model and cases of cccaffd) move the draw a little.
``signoff run signoff/floating_ffe.toml --only lock,design,bench,mutants -j 3
--out build/so_mut`` on that RTL ends the mutants check in OPEN after 2,703 s
with

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught

=======================  ======================  ======================
Draw                     Before (mut_h6)         After (so_mut)
=======================  ======================  ======================
all (85% needed)         25 of 30, 1 equivalent  25 of 30, 1 equivalent
control (70% needed)     20 of 20                20 of 20
=======================  ======================  ======================

Mutant 3 (bit 3 of ``~secure_mask`` in the fall choice of tap 1) is now
proved equivalent by the sign-off instead of surviving. The base-bank reset
of mutant 30 left the draw, and its place went to a mutant of the tile's
product. Survivors 5, 21, 25 and 29 are the same mutations as before and stay
out of reach for the reasons given above. Two of those reasons move with the
new timing. An update now reaches the scheduler at most L + 23 = 54 cycles
after its set was latched, still short of the four handshakes a wrap of the
load count needs. For survivor 21 the output stage clears its own contribute
bit in reset, so only the set latched at the last reset edge leaves with the
mutated bit set, and it carries gain 0 and step 0 as before. The drawn
mutants at the new port registers and the crossbar that feeds them (16, the
port enable of bank 1 column 1 inverted, and 9 and 109 in the crossbar) are
caught by ``saturation``.

**Survivor 30 (bit 0 of a carry-save sum in the tile's product).** The
mutation takes ``level1_sum[0]`` as 0 at the XOR that forms ``level2_sum`` in
``farrow_phase.v`` (tile 3, tap 0, phase 3), while the majority term still
sees it. Bit 0 of the sum vector then moves the product sum by +1 when bit 1
of the gain is set and g y is even, and by -1 when the gain is 1 modulo 4 and
y is odd, so g y is odd. The rounded product (g y + 2048) >> 12 steps up under
+1 only at g y = 2047 modulo 4096, which is odd, and down under -1 only at
g y = 2048 modulo 4096, which is even, so it never changes. A bit-level copy
of the Booth rows and the three carry-save levels, run over all 256 gains and
every 17-bit y, agrees with the unmutated product everywhere and finds 0 of
33,554,432 pairs changed by the mutant. The survivor is equivalent, like
survivor 28 of the first draw, and the sign-off's proof did not decide it
within its time.

The draw therefore stays at 25 of 30, with four survivors that no input
reaches and one equivalent one, and the item stays open in
``signoff/pending``, whose reason still names the survivors of run mut_h6.


Reset of the error latency
--------------------------

A one-line fault outside the sign-off's draw drops the core-reset value of
``err_latency`` in ``rtl/config_core.v`` (line 74, ``err_latency <= 5'd0;``
made an empty statement). On commit 56d878f every bench run passes with it.
After a core reset alone the APB side replays its whole configuration, CTRL
included, so the core's ERR_LATENCY is written again before any tap is
enabled and the reset value is never used. It is used only when both resets
are applied and the core leaves its reset first, so that nothing is replayed,
and only if ERR_LATENCY was not 0 before the resets. No run wrote CTRL before
such a reset.

``reset_both`` now ends with one more reset of that order, after a CTRL write
of error latency 9 and phase 3. After it CTRL reads 0, and tap 1 gets STEP
(mu_g 32, mu_d 96), GAIN_INIT and TAP_CTRL, and adapts for 150 cycles with no
CTRL write, so its updates pair each error with the regressors of latency 0
and take phase 0. The run grew from 5,200 to 6,200 clk lines. Its earlier episodes
keep their APB and reset timing (the pclk vectors and ``rst_n`` are the same
up to the new episode), although the longer run draws other main-path noise. The bench (Verilator, as the sign-off builds it,
with the four-state run's ICG stand-in) was run on the RTL and on two copies
of it in ``build/``, which are not committed:

=================================  ======================  ======================
RTL                                ``reset_both`` before   ``reset_both`` after
=================================  ======================  ======================
as committed                       BENCH PASS              BENCH PASS
line 74 emptied (``err_latency``)  BENCH PASS              BENCH FAIL: 731 clk
                                                           lines and 2 pclk lines
                                                           differ, ``out_data``
                                                           first in clk cycle 5469
line 75 emptied (``lms_phase``)    BENCH PASS              BENCH FAIL: 728 clk
                                                           lines and 2 pclk lines
                                                           differ, ``out_data``
                                                           first in clk cycle 5471
=================================  ======================  ======================

No RTL was changed for this.
