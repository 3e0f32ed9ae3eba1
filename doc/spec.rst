Floating-tap FFE specification
==============================

The floating-tap FFE adds up to three far-reflection taps to the output of a
lane's main FFE in a 106.25 Gb/s PAM4 receiver. Every cycle of the 1.107 GHz
core clock it takes 48 ADC samples and the 48 main-path samples of the same
symbols, and returns 48 corrected samples. Each tap picks a window of past ADC
samples at a programmable delay of integer and fractional UI, interpolates it
with a 4-point cubic Lagrange Farrow filter, scales it by a signed gain and adds
the result to the main-path sample. A sign-sign LMS engine adapts each tap's
gain and delay from the slicer's error signs.

This document is the bit-level reference. The reference model in
``model/ffe_model.py`` implements it, and the RTL and the testbench are checked
against that model.

Overview
--------

The block is the top level ``floating_ffe`` and eight hardened copies of
``farrow_tile``. The strip runs west to east. ADC and main-path samples enter at
the west edge, results, error signs and APB leave and enter at the east edge.

.. code-block:: text

   west edge                                                      east edge
   adc_data -> input reg -> sample buffer -> scheduler/queues -> rotators
                                  (12 SRAMs)                       |
   main_data -> input reg ----------------------------+            | window bus
                                                      v            v
                           tile 0 | tile 1 | ... | tile 7  (6 phases each)
                                                      |
                                    output reg <------+--> out_data, out_valid
                                    LMS engine <-- err_sign, err_valid
                                    APB register file (pclk) <-> apb_*

The size parameter ``NUM_TAPS`` (1 to 3) is set in ``rtl/ffe_params.vh`` and
read by both levels. The implemented value is 2. In this document N stands for
``NUM_TAPS``.

Number formats
--------------

All samples are two's complement. Rounding and overflow follow the usual
fixed-point conventions (see *VLSI Architectures for Digital Filters*, the
sections on quantization and overflow in fixed-point arithmetic).

========================  ======  ==========================================
Quantity                  Bits    Format
========================  ======  ==========================================
ADC sample x              8       signed integer
Main-path sample, output  10      signed integer, same LSB as the products
Fraction f                4       unsigned, delay fraction f/16 UI
Gain g                    8       signed integer, contribution g*y/16
Farrow coefficients       18      signed, 8 fractional bits (Q.8)
Interpolated sample y     20      signed, 8 fractional bits (Q.8)
Product r                 12      signed, rounded half-up
Tap sum                   14      signed, wraps at 14 bits
Gain accumulator          16      signed, g = bits [15:8]
Delay accumulator         26      integer delay and 12 fractional bits
========================  ======  ==========================================

Sample i of a word occupies bits [8i+7:8i] of ``adc_data`` and bits
[10i+9:10i] of ``main_data`` and ``out_data``. Sample 0 is the earliest symbol.
Words and samples are numbered from the first cycle after reset: the word
presented in relative cycle c has index c, and its sample i has the absolute
index 48c + i.

Delay and window
----------------

A tap's delay is D = d + f/16 UI, with integer part d and 4-bit fraction f. The
tap's contribution to output sample n (absolute index) interpolates the ADC
stream at position n - D. With p0 = x[n-d+1], p1 = x[n-d], p2 = x[n-d-1] and
p3 = x[n-d-2], the interpolant runs from p1 (f = 0) towards p2.

For output word W (the main word presented in cycle W) the 48 phases need the
51 samples x[s] to x[s+50], with s = 48W - d - 2. This is the window. Phase p
uses window samples p to p+3: p3 = w[p], p2 = w[p+1], p1 = w[p+2],
p0 = w[p+3].

The window starts in word b = floor(s/48) at offset o = s mod 48 and ends in
word e = floor((s+50)/48). It spans two words for o <= 45 and three for
o >= 46.

Legal delays
~~~~~~~~~~~~

The integer delay is held in [D_MIN, D_MAX] with

- D_MIN = 48 (14 + N) + 1 (769 UI at N = 2),
- D_MAX = 48 (64 N + 12) - 2 (6,718 UI at N = 2),

and any fraction. D_MIN comes from the 14 cycles between a word's arrival on
``adc_data`` and the main-path word that it meets. A word is written at F2 and
can be read from the next cycle on, and the buffer read F3 stands 12 cycles
before the main-path input register M1 (F15). On top of these 14 cycles the
queue needs N - 1 words of read lead for the rotating read slots and one word
of reserve (see the fetch scheduler). In read cycle r the window's last word e
must therefore be at least N + 2 cycles old. With r - e = dw - 13 + [dr > 0]
from the scheduler's step 3, the smallest such delay has dw = 14 + N and
dr = 1.

The read address is registered at the macros, so the scheduler chooses each
read one cycle before F3. That register is loaded at the same edge as F2 and
adds no cycle between the buffer read and M1, so D_MIN is the same as for an
address formed in the read cycle. D_MAX is set by the buffer depth of 64 N
words: the oldest word of a window must not have been overwritten when it is
read. A value written outside this range is clipped into it (see the register
map). At N = 3 the 17-bit delay registers also cap the delay at 8,191 15/16 UI,
below the buffer's 9,790.

Pipeline
--------

Both latencies are fixed. ``out_data`` in cycle W + 5 holds output word W,
which combines ``main_data`` of cycle W with ADC samples that entered at least
19 + N cycles before it leaves (21 at N = 2), N cycles more than the
requirements allow, because D_MIN adds the queue's read lead and reserve to the
14 cycles between the paths (see Legal delays).

=====  ===========================================  ======================  =============
Edge   Floating path                                Main path               Place
=====  ===========================================  ======================  =============
F1     ADC input register                                                   top, west
F2     buffer write, scheduler, read address                                top
F3     buffer read, scheduler output stage                                  top
F4     word queue                                                           top
F5     rotated window with fraction, gain, valid                            top
F6     transport register                                                   top, channel
F7     tile window register                                                 tile
F8     Farrow coefficients                                                  tile
F9     Horner step 1                                                        tile
F10    Horner step 2                                                        tile
F11    Horner step 3 (y)                                                    tile
F12    gain product                                                         tile
F13    product rounded to 12 bits                                           tile
F14    tap sum                                                              tile
F15    held                                         M1 main input register  top, west
F16    held                                         M2 tile main register   tile
F17    add main sample                              M3                      tile
F18    saturate into the tile output register       M4                      tile
F19    output register                              M5                      top, east
=====  ===========================================  ======================  =============

In relative cycles, the scheduler works in cycle t on output word W = t + 13
and on the buffer read of cycle r = t + 1, which we call its read cycle. At the
end of t it registers its state and the set, and the port register beside each
macro takes the read enable and address. Edge F3 is the end of r, F5 the end
of r + 2, F7 the end of r + 4, F15 the end of W = r + 12, and F19 the end of
W + 4. The scheduler's edge is the F2 of the newest word that its read can
reach (word t - 1), so the scheduler is not a stage of the floating path.

Sample buffer
-------------

The buffer has N banks of six ``sram_2p_64x64`` macros side by side (384 bits a
bank). At the end of every cycle t that is not in reset, it writes the ADC word
presented in cycle t - 1 (index j = t - 1) to bank j mod N at address
floor(j / N) mod 64. Word indices are taken modulo 64 N.

The fill count is the number of writes since reset, saturating at 64 N. In
cycle t it is min(t, 64 N). Word j is readable in cycle t when

    2 <= t - j <= min(fill + 1, 64 N).

The lower bound keeps a read out of the cycle in which its address is written,
and the upper bound keeps unwritten and overwritten words out of every window.

Each macro's ``ren_in`` and ``raddr_in`` come from a port register of its own
(7 bits), placed at the macro's pin face. The scheduler loads the port
registers of bank B at the end of cycle r - 1 with the read that bank B makes
at the end of r. The address bits are not reset. The synchronized core reset
clears the read enables at every edge of the reset, so the only read made in
reset is the one chosen in the last cycle before it, at the end of the first
reset cycle. Nothing is written at that edge and the read flag of that word is
cleared, so it reaches no queue. From the second reset cycle to cycle 0 no
macro reads. The enables must not be cleared from the first synchronizer flop,
which rises a cycle early at release, because the macros would then read word
-1 at the end of cycle 0, the edge at which it is written.

The macros are not reset. The project's model of ``fakeregfile_64x64``
(``rtl/fakeregfile_64x64.v``) is a two-port memory: ``wen_in`` high writes
``wdata_in`` to ``waddr_in`` at the rising ``wclk`` edge, in the bits where
``wmask_in`` is 1; ``ren_in`` high reads ``raddr_in`` at the rising ``rclk``
edge; with ``ren_in`` low the output holds its last value. A read of the
address written at the same edge returns the old contents. The design always
drives ``wmask_in`` with ones, never reads an address in the cycle it is
written, and ties both clocks to ``clk``.

Fetch scheduler
---------------

Each tap has a word queue of Q = N + 3 slots. Slot k holds word b + k of the
tap's current window base b. A present bit per slot tells whether the word is
in the queue (or arrives there from this cycle's read). Slots 0 to n_w - 1
hold the window (n_w = e - b + 1), slot n_w holds the reserve word e + 1, and
the remaining N - 1 or N slots hold words read ahead of need.

Read slots
~~~~~~~~~~

Each bank has one read port. In read cycle r, bank B serves tap (B - r) mod N,
so tap i is offered bank (i + r) mod N. At a constant delay a tap needs exactly
one new word a cycle, so the slots are all used.

Tap update in a cycle
~~~~~~~~~~~~~~~~~~~~~

In cycle t the scheduler prepares read cycle r = t + 1 and output word
W = t + 13. It does the following for each tap, in this order. All values are
those at the start of the cycle unless stated.

1. **Load.** If a load for the tap arrives (see the configuration transfer),
   its written fields replace the tap's enable, delay accumulator and gain
   accumulator, its load count is incremented modulo 4, and any pending LMS
   update is dropped. A load of the delay, or an enable going from 0 to 1,
   clears every present bit and mutes the tap.
2. **Update.** Otherwise, if an LMS update for the tap arrives with a tag equal
   to the tap's load count, it is added to the accumulators (see the LMS
   engine), with saturation.
3. **Window.** From the new integer delay d the scheduler computes b, o and
   n_w for W = r + 12. With dw = floor(d/48) and dr = d mod 48:

   - r - b = dw - 11 + [dr = 47],
   - r - e = dw - 13 + [dr > 0],
   - o = 46 - dr for dr <= 46, and o = 47 for dr = 47,
   - n_w = 3 for dr in {0, 47}, else 2.

   The present bits shift down by the advance of b since the last cycle (0, 1
   or 2 slots). Bits shifted in at the top are 0.
4. **Read.** An unmuted tap reads the lowest slot k that is not present, lies
   in the offered bank ((b + k) mod N = (i + r) mod N), and holds a word that
   is readable in cycle r. A muted tap takes the highest such slot instead.
   After a load the queue is empty, and reading from the bottom would fetch the
   word that leaves the queue in the next cycle, so the queue would never fill.
   If there is such a slot, the address of word b + k goes to the port
   registers of the offered bank at the end of t, and present bit k is set.
   Otherwise the tap reads nothing.
5. **Window valid.** The window is complete when present bits 0 to n_w - 1
   are set. The tap is full when bits 0 to n_w are set. A muted tap is unmuted
   at the end of a cycle in which it is full. The window-valid flag of the
   cycle is: complete, and (not muted or full).
6. **Set.** The scheduler latches, for output word W, the set: o, the
   fraction f (delay accumulator bits [11:8]), the gain g (gain accumulator
   bits [15:8]), contribute = enable AND window valid, and the load count, all
   taken after the load or update of this cycle. The set travels with the
   window to the tiles.

A delay change, a load and a word-boundary crossing all act in steps 1 to 3 of
the same cycle that chooses the read, so the read, the present bits and the set
of one cycle always follow from one delay. The read that the port registers
hold while the scheduler works in cycle t was chosen in t - 1 for the window of
word W - 1, with the delay and set of that word, and nothing in cycle t changes
it.

Reserve rule
~~~~~~~~~~~~

With rotating read slots a tap can fetch a word only in every N-th cycle, so
it must hold words ahead of need before its delay may fall. After step 4, let
s be the lowest slot at or above n_w - 1 whose word lies in the bank offered
in read cycle r.
The tap is secure when present bits 0 to s are all set. A hold or a rise of
the integer delay keeps a secure tap secure, so only falls are checked: a fall
by one UI is applied only if the tap is secure at the lower delay after step 4
of the same cycle. Otherwise the delay accumulator keeps its integer part with
fraction 0. The extra word that a secure tap holds is what we call its
reserve.

A check for a complete window only at the falls from 48k + 1 to 48k, where the
window's last word moves on by two, is not enough. With N = 2 a tap at 6,528
UI whose slots 0 to 2 are present falls in consecutive cycles to a short
window, because the missing slot is never offered in time.

A running tap can therefore fall by at most 45 + 48 (N + 1) UI below the
delay at which it was loaded (189 UI at N = 2). The worst case is a load at
offset 46 of a word, which can fall straight to offset 1 of the word N + 1
below. A rise frees a read only where the window base stands still, from
48k + 46 to 48k + 47, and the bound holds for paths with rises too. A
reflection that drifts further down needs a new delay from software.
After a load a tap unmutes within N + 3 cycles of its window words becoming
readable.

The exhaustive schedule test (``model/schedule_test.py``) counts in read
cycles. It covers N = 1, 2 and 3, every tap index and start cycle modulo N, and
all 48 offsets at five word positions (at and next to D_MIN and D_MAX, and the
middle). From each start it applies every sequence of 64 steps of -1, 0 or +1
UI, merging equal states at each depth. A second part loads every legal delay,
also during the fill after reset, and follows every step sequence of any length
to a closed set of states. It checks that no unmuted tap ever has a short
window and that every load unmutes within 8 cycles. With ``--check-slot0`` it
also checks that no read lands in slot 0 of a word queue, and with
``--check-slot2`` that a fall whose secure mask misses only slot 2 reads slot 2
in that cycle, and with ``--check-fall-bound`` that no tap falls further below
its loaded delay than the bound above, taken as the lowest delay that each
state of the closed set can reach.

Queue and rotator
~~~~~~~~~~~~~~~~~

The read flag, slot, advance and set of scheduler cycle t pass through one more
register at the end of r, so they reach the queue together with the word read
at F3. At F4 the data queue shifts by the advance of b and writes the read word
into its slot. At F5 the rotator forms the window w[m] = sample o + m of the
144 samples of slots 0, 1 and 2 (slot q sample i is sample 48q + i), for m = 0
to 50, and registers it with the set. Slots that are not present hold stale
data, which the contribute bit keeps out of the result.

Each tile k receives window samples 6k to 6k + 8 of every tap, with its
fraction, gain and contribute bit, through the transport register F6.

Farrow tile
-----------

Tile k computes output phases 6k to 6k + 5. For each phase and tap, with the
four points of the phase and fraction f:

- F8, coefficients (Q.8, >>> is an arithmetic shift):

  - n3 = -p0 + 3 p1 - 3 p2 + p3, c3 = (683 n3 + 8) >>> 4
  - c2 = 128 (p0 - 2 p1 + p2)
  - n1 = -2 p0 - 3 p1 + 6 p2 - p3, c1 = (683 n1 + 8) >>> 4
  - c0 = 256 p1

  683/16 is 256/6 to 0.05%, so c3 and c1 are within 0.05% of n3/6 and n1/6.
- F9: t2 = c2 + ((c3 f) >>> 4)
- F10: t1 = c1 + ((t2 f) >>> 4)
- F11: y = c0 + ((t1 f) >>> 4)
- F12 and F13: r = (g y + 2048) >>> 12, rounded half-up to 12 bits.

The Horner steps truncate towards minus infinity. The magnitude of y stays below 1.25 x 128 x
256 and that of r below 1,282, so no intermediate value overflows its width.

- F14: the tap sum S = sum over taps of (contribute ? r : 0), in 14 bits.
  Two guard bits above the 12-bit products keep every sum of up to three
  products and the main sample exact (at most 6,656 in magnitude), so the
  wrap at 14 bits is never reached.
- F15, F16: S is held. M2 registers the main sample m.
- F17: T = S + m, in 14 bits.
- F18: out = saturate(T) to [-512, 511], saturating once, in the tile output
  register.

The arithmetic is exact as written, so the RTL may split a step between edges
where timing asks for it. F8 leaves c3 and c1 in carry-save form (two vectors
whose sum is 683 n3 + 8 or 683 n1 + 8 modulo 2^25), and F9 folds the two
vectors of c3 into its own sum. This gives the same t2, because the truncation
in c3 is applied to the whole of the two vectors: c3 = (s >> 4) + (c >> 4)
plus the carry out of the low four bits of s + c, which F8 resolves.

The top's output register F19 loads the tile results, or zero while the main
path holds no valid word.

LMS regressors
~~~~~~~~~~~~~~

For the selected phase q of each tile (the same q in 0 to 5 in all tiles, so
phases q, 6 + q, ..., 42 + q), the tile returns per tap:

- the gain regressor sign: 1 when y < 0,
- the delay regressor sign: g[7] XOR (p2 < p1), the sign of g (p2 - p1), the
  local slope of the interpolant times the gain,
- a valid bit: the contribute bit of the set.

They are registered at F18 with the output, and the top registers them at F19
with ``out_data``.

LMS engine
----------

The slicer's error sign for output word W is presented on ``err_sign`` in
cycle W + 5 + L, where L is the error latency register (0 to 31), with
``err_valid``. Bit i is 1 when the error of symbol i is negative. The
alignment delay holds the F19 regressors of the last 32 cycles and selects
those of word W when its error signs leave the error input register.
That register takes all 48 signs as they come, together with a copy of the
LMS phase of the same cycle, and the sign of the selected phase in each tile
is picked from the two at the start of the sum, so the port reaches its
register without logic.

For each tap, over the eight selected phases whose regressor is valid, with a
product bit z = err XOR regressor sign:

- S_g = sum (1 - 2 z) with the gain regressor,
- S_d = sum (1 - 2 z) with the delay regressor.

The update is -mu_g S_g for the gain accumulator and -mu_d S_d for the delay
accumulator, in their LSBs. It is zero when ``err_valid`` is low or the tap is
frozen. The update carries the load count of the word's set as its tag.
mu_d is at most 511, so one update moves the delay by less than one UI.

The update from the error signs of word W is applied by the scheduler in
cycle W + L + 10, so output word W + L + 23 is the first to use it.

Accumulators
~~~~~~~~~~~~

The gain accumulator saturates at the 16-bit range and the gain is its top
byte, truncated. The delay accumulator holds D x 4096 and saturates at
[D_MIN x 4096, (D_MAX + 1) x 4096 - 1], and at the reserve rule. At N = 3 its
upper bound is the delay registers' cap, 8,192 x 4096 - 1. In the RTL
the integer part is kept as word and offset (dw, dr), so no division is
needed in the loop.

APB register file
-----------------

The register file is a 32-bit APB slave on ``pclk``. Registers that need the
core domain complete through the configuration handshake, and others at once.
The full map and the port and access rules are in the interface document.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Every access that needs the core runs one four-phase handshake. The APB side
holds a word set, which is its configuration with the written field replaced,
and a mask of the written fields, and raises ``req``. The core sees ``req``
through a two-flop synchronizer. In the first cycle A in which the synchronized
request is high and ``ack`` is low, the core applies the masked fields, takes a
snapshot of the live gains and delays, and raises ``ack`` at the end of A. The
APB side sees ``ack`` through a two-flop synchronizer, completes the access,
updates its register, and drops ``req``. The core drops ``ack`` when it sees
``req`` low, and the APB side takes its next access once it sees ``ack`` low.

The core applies the fields as follows.

=============  ============================================  =============
Field          Effect                                        Where, when
=============  ============================================  =============
CTRL           error latency and LMS phase; load count of    end of A;
               every tap bumps                               loads A + 3
TAP_CTRL       enable, freeze; load count bumps; an enable   freeze end of A;
               rising mutes the tap                          load A + 3
DELAY_INIT     delay accumulator loaded, tap muted           A + 3
GAIN_INIT      gain accumulator loaded with g x 256          A + 3
STEP           mu_g and mu_d; load count bumps               end of A;
                                                             load A + 3
=============  ============================================  =============

The held word set is copied into core registers at the end of A, and the
load commands are formed from that copy in A + 1, so every path from the
``pclk`` registers ends on a core register close to them, with no logic
between but that register's reset. "A + 3" means the load is step 1 of the
scheduler in cycle A + 3, so output word A + 16 is the first to use the loaded
values. Because every write bumps the tap's load count, updates computed from
words latched before the write are dropped, and the changed error latency,
phase and steps take effect before any update with the new tag is applied.
Updates applied in A + 1 and A + 2 are formed with the old error latency,
phase, step sizes and freeze.

The snapshot taken in cycle A holds the accumulators as they were at the start
of cycle A - 2. The APB side copies the snapshot into ``pclk`` registers on
every edge of REQ and returns the copy as read data, so no ``clk`` register
drives ``apb_prdata``. By the edge at which ``ack_s`` rises, the snapshot has
been stable for at least one ``pclk`` period.

APB side, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The APB side has three handshake states (IDLE, REQ, DROP), with ``req`` high
in REQ, and these registers: ``ack_s`` and ``crst_s``, the outputs of two-flop
synchronizers of the core's ``ack`` and of the inverted ``rst_n`` port, a
replay flag, and the held word set with its mask. In every ``pclk`` cycle,
with ``access`` = ``apb_psel`` and ``apb_penable``, and ``core_ready`` =
not ``crst_s`` and not replay:

- An access that does not need the core completes at once.
- An access that needs the core completes at once with ``apb_pslverr`` when
  ``core_ready`` is 0.
- Otherwise it completes in a cycle in state REQ with ``ack_s`` high, when the
  handshake is its own.

At the rising edge that ends the cycle:

- if ``crst_s`` is 1, the state becomes DROP and the replay flag is set;
- else in IDLE, with the replay flag set, the held set becomes the APB
  registers with every mask bit set, and the state becomes REQ;
- else in IDLE, with an access that needs the core and ``core_ready``, the
  held set becomes the APB registers with the written field replaced (a read
  leaves them and sends an empty mask), and the state becomes REQ;
- else in REQ with ``ack_s`` high, the state becomes DROP, a write updates its
  register, and a replay clears the replay flag;
- else in DROP with ``ack_s`` low, the state becomes IDLE.

An APB reset puts the state in DROP and loads the replay flag from
``crst_s``. It clears neither synchronizer, so an APB reset alone starts no
replay. The core side resets ``ack`` and its request synchronizer with the
core.

Reset
-----

Each reset port is sampled by two plain flops in its own domain, so both
edges of the internal reset are synchronous, and every other flop resets
synchronously. In test mode the internal resets follow their ports. Every
clock gate but the snapshot's is open while its domain is in reset.

A core reset alone (``rst_n``) clears the scheduler, queues, LMS state, the
alignment delay, the fill count, the core's configuration copy (all taps
disabled, every field at its register default), the macros' read enables and the main-path valid pipeline, so
``out_valid`` falls. The scheduler leaves reset in the state that read cycle 0
leaves, since its first cycle prepares read cycle 1. The APB registers keep
their values. The APB side sees the core reset through its own synchronizer,
aborts an open handshake, and once the core is out of reset it replays its
whole configuration in one handshake with every mask bit set. Until that replay
has completed, and while the core is in reset, an access that needs the core
ends at once with ``apb_pslverr`` and has no effect.

An APB reset alone (``presetn``) returns the APB registers to their defaults
and aborts an open handshake on the APB side. It waits for ``ack`` to fall
before its next handshake. The core keeps running with its current values, and
since only written fields are applied, later writes change nothing else.

Cycle 0 is the first cycle in which the core is out of reset, which is the
first cycle in which the second ``rst_n`` flop holds 1. ``out_valid`` is high
from cycle 5 on. Each reset must be held low for at least four ``pclk``
periods (40 ns at 10 ns) while both clocks run, which covers the synchronizers
of both domains and the APB side's detection of a core reset.

Clocks
------

========  =========  =======================================================
Clock     Period     Domain
========  =========  =======================================================
clk       0.903 ns   samples, buffer, scheduler, tiles, LMS, core side of the
                     handshake
pclk      10 ns      APB register file, APB side of the handshake
========  =========  =======================================================

The clocks are asynchronous, and ``clk`` must run at least three times as
fast as ``pclk``. Signals cross only through the request and
acknowledge synchronizers, the core-reset synchronizer, and the held word set
and snapshot, which are stable while they are sampled.

In scan shift mode both clocks run at 10 ns. Chains never mix the two clocks.

Clock gates
~~~~~~~~~~~

Clock gates (``clock_gate``, an ICG cell with a test enable) stop the clock of
registers that change only on a contributing word, a load or a write. The test
enable of every gate is the ``scan_en`` port, so in function mode a gate passes
a rising edge exactly when its enable is high before that edge. The flops behind
a gate reset synchronously, so every gate but the snapshot's is also open in each
cycle of its domain's reset. The snapshot has no reset and changes in cycle A
alone, because the APB side may copy it at any ``pclk`` edge of a handshake that
a core reset overtakes. A gate is open at the end of cycle c in the cases that
the table gives, and closed at every other edge.

=================  ==========================  ====================================
Gate               Clocks                      Open at the end of cycle c when
=================  ==========================  ====================================
tile pipeline      F8 to F13 of tap i in one   a contributing word of tap i enters
                   tile                        one of F8 to F13, or the tile is in
                                               reset in cycle c
accumulator        delay and gain              a load or an LMS update for tap i
                   accumulators of tap i       arrives in cycle c, or the core is
                                               in reset
command            load command fields         c is cycle A of a handshake, or the
                                               core is in reset
snapshot           snapshot                    c is cycle A of a handshake
APB bank           one register of the map     the handshake of a write to that
                   (4 N + 1 banks)             register ends at that ``pclk`` edge,
                                               or the APB side is in reset
=================  ==========================  ====================================

The gates are the ``clock_gate`` instances ``tap_gate`` (one per tap in every
tile), ``accumulator_gate`` (one per tap), ``command_gate``, ``snapshot_gate``
and ``bank_gate`` (one per bank).

A contributing word is one whose set carries contribute = 1. Its set is latched
at F3 at the end of cycle t, so the word enters F8 at the end of t + 5 and F13
at the end of t + 10, and tap i's gate in each of the eight tiles is open at
those six edges. For example, if tap 0 contributes to the words latched in
cycles 100 to 199 and to no others, its tile gates are open from the end of
cycle 105 to the end of cycle 209 and closed at every other edge outside reset.
The gate therefore stays open after a tap is disabled until its last
contributing word has reached F13. Each tile registers its reset input as it
does its other ports, so a tile is in reset in the cycle after each cycle of a
core reset. A word that is in F7 to F12 when a core reset starts moves one more
stage with the gate open, and the tile's reset then clears its contribute bit.

A load arrives in step 1 of cycle A + 3 for every tap whose field is written and
for every tap on a CTRL write (see the configuration transfer). An update
arrives for every word whose aligned regressor of the tap is valid, with
``err_valid`` high and the tap not frozen. It opens the gate whatever its tag
and step sizes, although the scheduler drops an update with an old tag and a
step of 0 adds nothing. A read and a replay load nothing.

Bank 0 holds CTRL, and banks 4 t + 1 to 4 t + 4 hold TAP_CTRL, DELAY_INIT,
GAIN_INIT and STEP of tap t. A write's handshake ends at the edge at which the
APB side leaves REQ with ``ack_s`` high, which is also the edge that completes
the access. When ``presetn`` falls during the handshake, the master ends the
access, but the handshake can still end in the two cycles before the APB side
sees the reset. The bank then takes the held value at that edge, and the APB
reset returns it to its default one or two cycles later. A replay and a read
open no bank.

The word-queue slots (``slot_gate``) and the alignment rows of the LMS engine
(``row_gate``) have gates of their own. Their cycles are left to the
implementation, apart from the test enable. ``tb/gate_check.sh`` checks the
table and the test enables on the RTL.

Size
----

Every count here was measured on run release-1 (commit 598ca16). The
requirement estimated about 28,000 cells a tile and 16,000 of the top's own,
about 240,000 in all, and the measurement corrects that estimate. The design
holds 485,639 cells at all levels as the sign-off counts them (measured), about
twice the estimate, and 525,084 as placed. ``NUM_TAPS`` stays at 2, since the
two banks of six SRAMs need two taps.

=====================  ========  =========  =======  =======
Level                  Estimate  Synthesis  Logic    Placed
=====================  ========  =========  =======  =======
farrow_tile            28,000    56,127     54,927   57,353
floating_ffe, own      16,000    50,790     46,223   66,260
All levels             240,000   499,806    485,639  525,084
=====================  ========  =========  =======  =======

Synthesis counts every cell of the synthesized netlist, and logic leaves its
buffers and ties aside. The sign-off's size check and its all-levels figure
use the logic count (8 x 54,927 + 46,223). Placed counts the cells of the
final database after scan, repair and the clock tree, with tap, fill and
decap cells aside. SRAMs and tiles are macros, so the top counts neither.
In the checkout of a full run, ``make unit-counts UNIT_FINAL="build/farrow_tile/final.v
build/floating_ffe/final.v"`` prints every table of this section.

Units
~~~~~

``make unit-counts`` (``flow/common/unit_counts.py``) splits each synthesized
netlist into units. Flops and clock gates keep their RTL names and take their
unit by name, but most logic is unnamed. Each unnamed cell joins the unit
that most of the cells it feeds belong to, looking through buffers and passing
over nets of more than 40 pins (clock, resets, enables), as the top's
floorplan does for its fences. A cell that feeds no unit then joins the unit
of the cells that feed it. The stage and transport registers take part only
in a last round, so the logic in front of them counts with the unit that
drives it, and the inverters between two stage registers join those
registers. The few cells that no round reaches are the tie cells and the
buffers that drive constant outputs (``scan_out`` and the unused bits of
``apb_prdata``). The script stops with an error on a missing or unreadable
netlist, a flop that lies in no unit, or a unit without flops.

=====================================  =====  ======  =====
farrow_tile unit                       Flops  Cells   Share
=====================================  =====  ======  =====
tap 0 window register (F7)             84     84      0.1%
tap 0 coefficients (F8)                552    7,037   12.5%
tap 0 Horner steps (F9 to F11)         558    17,215  30.7%
tap 0 gain product (F11 to F13)        258    3,041   5.4%
tap 0 clock gate and contribute bits   12     36      0.1%
tap 1 window register (F7)             84     84      0.1%
tap 1 coefficients (F8)                552    7,069   12.6%
tap 1 Horner steps (F9 to F11)         558    16,583  29.5%
tap 1 gain product (F11 to F13)        258    2,982   5.3%
tap 1 clock gate and contribute bits   12     39      0.1%
regressor path                         39     296     0.5%
sum tree and output stage              438    1,655   2.9%
core reset register                    1      2       0.0%
reached by no sweep                    0      4       0.0%
total                                  3,406  56,127
=====================================  =====  ======  =====

=============================================  ======  ======  =====
floating_ffe unit                              Flops   Cells   Share
=============================================  ======  ======  =====
ADC and main input registers                   864     1,344   2.6%
sample buffer and SRAM interface               8       1,444   2.8%
fetch schedulers, with the tap accumulators    298     3,420   6.7%
word queues                                    3,878   18,729  36.9%
rotators                                       842     13,838  27.2%
transport registers                            1,360   2,720   5.4%
stage registers                                344     503     1.0%
LMS engine                                     1,859   5,043   9.9%
APB register file and configuration transfer   425     2,142   4.2%
output and regressor registers                 533     1,573   3.1%
reached by no sweep                            0       34      0.1%
total                                          10,411  50,790
=============================================  ======  ======  =====

The Farrow chain holds 85% of the tile (47,904 cells for coefficients and
Horner steps). The flow leaves out the kit's adder cells, which are slow at the
slow corner, and ABC maps the carry-save and Horner sums from simple gates for
delay. The tile therefore holds 12,511 XOR and XNOR cells and 3,146 majority
cells. The Horner steps, not the coefficient sums, are the larger part, at
about 940 cells for each of the 36 steps of a tile against about 590 for each
of the 24 coefficient sums at F8.

At the top, the word queues and the rotators hold 64% of the top's own cells.
Every bit of the 3,840 queue slot flops chooses between the read word of
either bank, the slot above and the slot two above, since the window base can
advance by 0, 1 or 2 words in a cycle. Every one of the 816 window bits of the
rotators selects its sample from 48 offsets in the 144 samples of slots 0 to
2. In the LMS engine, 1,664 of the 1,859 flops are the 32-row alignment delay,
which is read through a 32-way selection. The kit's flop has only an inverted
output, so 7,395 of the top's 10,411 flops drive an inverter, and the
transport registers take two cells a bit.

Placed cells
~~~~~~~~~~~~

With ``UNIT_FINAL`` naming the final netlists, the script also counts the
placed cells by the instance names that the back-end stages give them. Scan
replaces each flop by a muxed-D scan flop one for one and adds no cells. The
repair cells are buffers on long wires, slew and port buffers, and gate clones.

=============================  ===========  ============
Placed cells                   farrow_tile  floating_ffe
=============================  ===========  ============
synthesized cells              56,127       50,790
buffers and ties removed       -1,196       -4,182
from synthesis, kept           54,931       46,608
ties                           0            775
timing and electrical repair   1,009        11,722
hold repair                    931          5,640
clock tree                     482          1,515
placed                         57,353       66,260
=============================  ===========  ============

The top grows by 30% after synthesis, mostly from repair along the 794 um
strip and from hold repair. The flow gives each of the 768 write-mask pins of
the SRAMs its own tie cell, where synthesis had one.

Floorplan
---------

The die is 794.0 by 158.8 um, and the west end takes its first 79.06 um. At the
west edge a strip of 3.8 um holds the input registers of ``adc_data`` and
``main_data``. The twelve ``fakeregfile_64x64`` macros (8.36 by 28 um) stand in
three rows of four columns, with columns at x = 3.83, 18.47, 33.10 and 47.68 um
and rows at y = 13.23, 65.07 and 116.91 um, as in release-1, from which the
budget below was taken. Runs top-34 to top-51 had the strip at 8.7 um and every
column one strap pitch (4.87 um) further east (Arrangement, below). Bank 0
fills columns 0 and 2 and bank 1 columns 1 and 3, so macro m of both banks sits
in one row. Every macro is mirrored (MY), so its 208 signal pins on M4 face east
into a 4 um pin-access channel. The macros obstruct M1 to M4, and their M4
supply straps meet the top's M5 straps over them and the four strap pairs of
each macro's own grid. The SRAM block's fence, which holds the schedulers too,
runs to the end of the last pin-access channel or, where the west fence would
then stand more crowded than the block, further east to the point at which the
two stand at the same utilization; here it ends at 60.48 um, beside the
channel's end (60.46 um), with the block's fence at 53% and the west fence at
60% at synthesis. The west fence beyond it holds the rotators and the main
input register up to tile 0, which starts at 79.06 um, and the east end stands
at 64%.

Routing budget
~~~~~~~~~~~~~~

``make top-route-budget`` (``flow/top/route_budget.tcl``) counts, for a set of
cuts through the west end, the nets that must cross each cut and the tracks
left there. Vertical cuts lie on each column's faces, in the middle of each
pin-access channel, on the west end's east edge one macro halo (0.432 um) west
of tile 0, halfway between that edge and the last channel, and on tile 0's west
face, and they span the core height. Horizontal cuts lie on each row's faces and span the west end. A net
must cross a cut when it has pins on both sides of it. We count it twice:

- by the pins of ports, SRAMs and tiles alone, with nets joined by a buffer,
  inverter or flop counted as one signal, which gives the demand that no
  placement can remove;
- by every pin of the placed cells, net by net.

The fixed pins miss every path through logic, so they give no read data,
queue or transport demand. The tracks are those of the database's grids on the
layers that cross the cut (M2, M4 and M6 for a vertical cut, M3, M5 and M7 for a
horizontal one). A track is taken when a macro obstruction or a supply shape
(a special wire or the metal of a via) comes within the layer's spacing of it
less than half a macro halo (0.216 um) from the cut, except where a macro pin
lies on it. What is left is scaled by
the global router's adjustment, 0.25 on every layer and 0.10 on M6 (set in
``flow/top/capacity.tcl``). Guides are read at the edge of the global-routing
cells (0.57 um) nearest the cut, or for a face the first edge inside the
macro, and a net counts once on each layer where a guide spans that edge.

The table below was made from release-1's globally routed database and its
guides. The placed demand from release-1's placed database, before the clock
tree and repair, is up to 39% lower on the horizontal cuts and up to 11% lower
on the vertical ones. The fixed pins give 879 nets from column 0's east face to
column 1's west face (480 main-path bits, 384 ADC bits that reach the write
data through the input registers, 14 address and enable nets and the clock),
695 up to column 2's west face, 687 up to column 3's west face and 481 east of
it. The row of tile 0's face rests on the tile's abstract.

=====================  =======  =====  =====  =====  ======  ======  ======  ======  ======
Cut                    Place    M2/M3  M4/M5  M6/M7  Usable  Placed  Guides  Margin  Margin
                       (um)                                                  placed  guides
=====================  =======  =====  =====  =====  ======  ======  ======  ======  ======
column 0 west face     3.834    1242   1158   2225   4625    2066    2277    55%     51%
column 0 east face     12.194   1242   1622   2225   5089    2668    2448    48%     52%
channel 0              14.194   2637   1648   2123   6408    2980    3277    53%     49%
column 1 west face     18.468   1242   1158   2225   4625    2768    2962    40%     36%
column 1 east face     26.828   1242   1622   2225   5089    3126    3417    39%     33%
channel 1              28.828   2637   1648   2123   6408    3467    3700    46%     42%
column 2 west face     33.102   1242   1158   2225   4625    3224    3402    30%     26%
column 2 east face     41.462   1242   1622   2225   5089    3512    3324    31%     35%
channel 2              43.462   2637   1648   2123   6408    3617    3711    44%     42%
column 3 west face     47.682   1242   1158   2225   4625    3382    3407    27%     26%
column 3 east face     56.042   1242   1622   2225   5089    3453    3624    32%     29%
channel 3              58.042   2637   1648   2123   6408    3944    3988    38%     38%
west logic middle      69.333   2637   2472   2225   7334    2060    2192    72%     70%
west end east edge     78.624   2637   2472   2225   7334    1675    1680    77%     77%
tile 0 west face       79.056   145    312    2225   2682    1677    1450    37%     46%
row 0 south face       13.230   909    1133   921    2963    1581    2079    47%     30%
row 0 north face       41.230   882    1133   921    2936    1866    2073    36%     29%
row 1 south face       65.070   909    1133   921    2963    1803    1987    39%     33%
row 1 north face       93.070   882    1133   921    2936    1959    2088    33%     29%
row 2 south face       119.070  909    1133   921    2963    1931    2075    35%     30%
row 2 north face       147.070  882    1133   921    2936    1916    2159    35%     26%
=====================  =======  =====  =====  =====  ======  ======  ======  ======  ======

The placed demand by class at three of the cuts shows what fills them. The
word queues and rotators (``taps*queue*``, ``taps*rotator*``) are the largest
class east of column 1, and the class "other" holds the schedulers' logic and
every net that no SRAM pin, tile pin, port or name places in a class, so it is
coarse.

=====================  =====  =====  =======  ====  =====  =========  ====  =====  =====
Cut                    Words  Write  Address  Read  Queue  Transport  Scan  Clock  Other
=====================  =====  =====  =======  ====  =====  =========  ====  =====  =====
column 0 east face     538    605    41       193   526    0          64    79     622
column 3 west face     480    192    42       200   1796   8          80    110    474
row 2 north face       187    270    2        0     314    39         17    41     1046
=====================  =====  =====  =======  ====  =====  =========  ====  =====  =====

Every whole cut keeps at least 26% of its usable tracks, so the cut totals do
not explain the overflow of the corners. Split along the cut at the macros'
faces, the guides show where the margin is gone. The current flow (commit
928f801) places row 2 at y = 116.91 um, 2.16 um further south, and pads the
cells in the SRAM block's outer bands at legalization. Its global route, read
the same way, gives the last two columns. Its whole cuts keep at least 23%.

=====================  ===========  ======  =========  ======  =========  ======
Cut                    Segment      Usable  release-1  Margin  928f801    Margin
                                            guides             guides
=====================  ===========  ======  =========  ======  =========  ======
row 2 north face       input strip  172     205        -19%    191        -11%
row 2 north face       channel 0    288     306        -6%     303        -5%
row 2 north face       channel 1    289     280        3%      280        3%
row 2 south face       input strip  175     141        19%     167        5%
row 2 south face       channel 0    291     230        21%     279        4%
row 2 south face       channel 1    292     263        10%     279        4%
row 0 south face       input strip  175     172        2%      146        16%
row 0 south face       channel 0    291     283        3%      164        44%
column 0 west face     row 2        393     339        14%     435        -11%
column 1 west face     row 0        393     392        0%      291        26%
column 2 west face     row 0        393     421        -7%     317        19%
column 2 west face     row 2        393     391        1%      352        10%
=====================  ===========  ======  =========  ======  =========  ======

The segments of a row's span on a vertical cut are crossed by M6 alone, since
the macro blocks M2 and M4. The channel segments of a horizontal cut hold the
space between two columns, column 0's pin-access channel included in
channel 0. In both runs the north face of row 2 has no margin in the input
strip and in channel 0, and channel 1 there is within 3%. Release-1 also kept
3% or less at the south face of row 0 in the same two places and on M6 over
rows 0 and 2 at the west faces of columns 1 and 2. The current flow relieves
these, but it overfills M6 over row 2 at column 0's west face and leaves the
south face of row 2 within 5%. A guide is placed in a segment by its middle, so a
segment's edge is uncertain by one global-routing cell. At column 2's west
face the figure of release-1's row 0 includes guides on M2 and M4 in the cells
that straddle the row's faces, so M6 over that row is full rather than over.

Arrangement
~~~~~~~~~~~

The budget gave two changes. The input strip was too narrow for the nets that
climb it to the rows' ADC pins and the bands, so every column stood one strap
pitch further east and the strip was 8.7 um wide from run top-34 to top-51
(top-34 cleared its overflow, 979 edges to 1); the columns have since moved
back (below). M6 over the SRAM rows is the only horizontal layer
there and it is full; moving the main-path pins into the gaps between the rows
did not relieve it (runs top-35 and top-36).

The global router's capacity regions stop clear of the tiles' edges, since a
cell that straddles an edge had its M6 lowered twice (run top-41 removed 1,025
edges of overflow at tile 0's west edge this way), and the via stacks over the
tiles take three rows of cuts, since their M6 pads stand in the only layer on
which the top's nets cross a tile (run top-47). The global route of the flow
(run top-47) then overflows by 1,707 edges, 991 of them in the west end and
most of those over the rows of the last column (x 50 to 60 um), and 370 over
the tiles in the rows of via stacks. Placements that differ in a few band cells
give 1,723 and 1,989 edges (runs top-47r and top-48), most of the difference
over the tiles. Along each M8 supply row over a tile, the stacks' M5-M6 vias
stand every 2.976 um across the row's whole height, so no net can run along
the row there, but the router saw free M6 between the vias and left nets in
the rows. The global route now closes M6 in those rows over the tiles, and on
top-48's clock-tree database it overflows by 1,087 edges, 324 of them over the
tiles and 763 in the west end, at -183.9 ps (run top-49).

Over the last column the nets are the outputs of the word queues on their way
to the rotators, not read data. Each tap's queue slots 0 to 2 feed its rotator
with 1,152 bits, 2,304 for both taps, against 768 bits of read data from all
twelve SRAMs and 816 window bits out of the rotators. The queues stand among
the columns (x = 32 to 50 um in top-39) and the rotators in the west fence, so
that bundle crosses the last column, where only M6 runs east to west over the
rows. Queues beside the columns they read would add crossings rather than
remove them. Two ways to put the rotators beside the queues were judged and
rejected: the west fence with arms into the gaps beside the last column (run
top-45) drew the block's cells together between the middle columns and
overflowed by 26,705 edges, and the rotators in no fence (run top-46) spread
along the bands beside the tiles and overflowed by 243,915 edges. A third,
the rotators in the SRAM block's fence, widened to 75.23 um (run top-50), cut
the overflow over the last column by about a third but drew the block's
4,831 um2 of cells together between the columns, which overflowed by 6,150
edges, mostly on the vertical layers. The tile's
pins out of the stack rows' heights left those rows' overflow as it was (run
top-42), since the nets there leave the west end at their drivers' heights.
The bundle still needs a way across the last column that this arrangement of
four columns does not give it.

Routed (run top-48d), that overflow over the last column proved routable: the
detailed router left 309 violations there. It left 10,732 of its 11,102
violations in the west fence and the last column's pin-access channel (x = 60
to 80 um), mostly between y = 20 and 80 um, where the rotators' cells stand
at 76% in a fence 13.7 um wide and their pins leave M2 to M4 too few tracks.
The global router's cells there showed about 85 edges of overflow, so the
next arrangement must be judged by the west fence's pin density as well as
by the global route. The SRAM block's corners, which held nearly all of
release-1's violations, are nearly clean. Top-51, the flow before the columns
moved back, routed the same way (10,735 violations, 10,708 of them in the west
end).

The west fence was full: after the repair before the clock tree its cells
stood at 90% of its rows and 96% in its east part, with 32 signal pins a um2
against about 12 in the block, and the global placement had raised the
fence's own target density to its ceiling of 0.99. A wider west end does not
widen the fence, since the columns follow the M5 strap grid from the channels
between the tiles and move with the west end's width. So the floorplan now
judges the share by the fences that hold logic, and the columns stand at
their release-1 places again, one strap pitch further west, which gives the
west fence that pitch. Three arrangements were judged this way at the global
route (runs/top_twelfth_pass.rst):

=========  ==========================================  =======  ==========  ========  =========
Run        Arrangement                                 Edges    West end    Setup     Routed
=========  ==========================================  =======  ==========  ========  =========
top-51     four columns, strip 8.7 um (before)         1,012    769         -252.6    10,735
top-52     three columns of four rows                  5,146    4,978       -146.0    not run
top-53     four columns, strip 3.8 um (the flow)       1,435    1,226       -195.1    2,184
top-54     as top-53, north row one pitch east         2,380    2,137       -186.6    not run
=========  ==========================================  =======  ==========  ========  =========

Setup is in ps at the global route, and Routed counts the detailed router's
violations after nine rounds. A fourth row of SRAMs blocks M2 and M4 over 73%
of each column's height, and top-52 overflowed horizontally across the
columns. Top-53 keeps its overflow in the input strip's north-west corner,
which the budget foresaw (the north face of row 2 in the input strip), and the
router cleared the rest: its 2,184 violations stand in that corner (1,634 at x
= 0 to 10 um and y = 120 to 160 um) and in the north band beside it (393),
and the west fence is clean. The north row alone one pitch east (top-54)
relieved that corner but moved the overflow over the south rows of the last
column, as run top-31 had. Top-53's own guides, read by ``make
top-route-budget``, put 189 nets on the input strip's 172 usable tracks at the
north face of row 2 and 284 on channel 0's 288 there, and keep margin
everywhere else. The north-west corner of the input strip is the routing item
left.

Power
-----

The core runs from one supply. Static IR drop is shared out as 1.0% inside a
tile and 1.5% at the top, which together make the 2.5% of the requirement.
Each SRAM counts 5 mW. The top's IR run takes each tile's power from the
tile's own sign-off run on the sustained workload, loaded on the top's grid at
the via stacks that land on the tile's M5 straps, so the tiles' current is
counted at the top too.

Current budget
~~~~~~~~~~~~~~

The top's drop analysis of run release-1 puts 458.6 mW on the grid at TT on the
sustained workload. The west end draws over three times the tiles' density, and
it is where every drop analysis so far has found its worst point.

=======================  ===========  =========  ====================  ==========
Region                   Area (um2)   Power      Density (mW per       Current
                                      (mW)       1,000 um2)            (mA)
=======================  ===========  =========  ====================  ==========
one tile                 12,665       30.5       2.4                   44
one SRAM                 234          11.2       48                    16
west end, own cells      9,700        48.1       5.0                   69
west end with its SRAMs  12,500       182.0      14.6                  260
bands and channels                    26.4                             38
east end                 2,600        6.2        2.4                   9
=======================  ===========  =========  ====================  ==========

Each tile counts its own sign-off's power. Each SRAM counts its typical-only
Liberty model (6.2 mW on the workload) plus the 5 mW that the sign-off adds to
every macro instance, so its figure is an estimate. At 0.7 V the top's 1.5%
is 10.5 mV, from the feed points on M9 down to every cell's rail and every
SRAM's M4 supply straps.

Drop by element
~~~~~~~~~~~~~~~

The kit's supply layers are thin: M5 to M9 all have about 0.4 ohm per square,
and a cut of V4 or V5 has 11.8 ohm and one of V6 or V7 8.2 ohm. The path from a
bump to an SRAM then has four parts, which we sized from the release-1 grid:

- the spread from a bump through M9 (1.7 um straps, a pair every 5.4 um) and
  the M8 rows (0.99 um, a pair every 28 um), which is poor east to west because
  the rows cover 7% of M8;
- the stacks from M8 to M5 (seven rows of cuts on a 0.12 um strap, about 4 ohm);
- the M5 straps between stack rows, 3.9 ohm per um at 0.12 um, which is where an
  SRAM's 16 mA lost most, since only one or two straps of a net crossed it;
- the M4 straps inside the SRAM.

A 0.12 um strap that carries half of an SRAM's current between rows 28 um apart
drops about I R L / 8 = 100 mV, and the 43.2 um bumps leave about 65 mA to each
VDD bump over the west end. Either term alone is several
times the budget.

Grid by region
~~~~~~~~~~~~~~

=============  ===========================================  ===========================================
Layer          Tiles (their own grid up to M5)              Ends, bands and channels
=============  ===========================================  ===========================================
M1, M2         the tile's rails                             rails at every row, doubled on M2
M5             the tile's straps, 18 pairs a tile pitch     0.12 um pairs every 4.87 um, and over each
                                                            SRAM its own four 0.216 um pairs, 2.09 um
                                                            apart, across all of its M4 supply straps
M6, M7         stack pads only                              stack pads only
M8             rows of two 0.99 um straps every 28 um       the same rows
M9             1.7 um straps, a pair every 5.4 um           the same
stacks         at every crossing of a row and a tile        at every crossing of a row and a strap,
               strap, three rows of cuts                    seven rows of cuts
=============  ===========================================  ===========================================

The SRAM's own straps land on every one of its M4 supply straps, so its current
no longer funnels into one or two straps of a net. The tiles keep the rows that
their own drop analysis assumes as feed points. Over the tiles the stacks take
three rows of cuts, since their M6 pads stand in the only layer on which the
top's nets cross a tile. A tile draws 44 mA over 168 stacks a net, and in a
trial on release-1's copy the fewer cuts added 0.4 mV at tile 0's feed points
(6.0 mV against 5.6 mV on VDD, an estimate). Denser M8 rows over the SRAMs
and wider straps in the ends lowered the drop further in the trials below, but
their stacks and straps take M6 and M5 where the west end's routing budget has
no margin (run top-37 overflowed by 8,506 edges with both), so the flow leaves
them out.

Each step was judged with the sign-off's own drop analysis
(``signoff run signoff/floating_ffe.toml --only ir``) on a copy of release-1's
routed database with the grid drawn again, since the analysis needs routed
wires for its power. The bumps are those of the integration notes (a 43.2 um
checkerboard of 16 um pads). A second feed with a point on every M9 strap every
10.8 um shows what is left below M9.

=========================================  =====================  =====================
Grid (run)                                 Bumps, VDD and VSS     Feed every 10.8 um
=========================================  =====================  =====================
flow of commit e4c4b27 (ir-1, ir-2)        23.5% and 20.7%        10.3% and 9.2%
SRAM straps, as in the flow (ir-6)         19.0% and 17.4%        not run
SRAM straps and M8 rows every 7 um (ir-3)  18.6% and 14.3%        6.2% on VSS (ir-4)
the same, rows every 14 um (ir-7)          19.2% and 15.7%        not run
ir-3 and 0.216 um straps in the ends       16.5% and 11.9%        not run
(ir-5)
=========================================  =====================  =====================

With the SRAMs' own straps the worst points moved from the SRAMs to the clock
buffers of the word-queue slots in the input strip (x = 3.0 um, which had no M5
strap of its own in release-1's floorplan) and beside the first pin-access
channel. These figures are estimates, since the SRAM power
rests on its typical-only model. The 1.5% is not reached: even with a feed on
every strap every 10.8 um the grid below M9 leaves 6.2%, and the spread from the
43.2 um bumps adds about as much again. Meeting it needs a denser feed over the
west end than the bump grid gives, and M8 rows and stacks over the west end at
about a quarter of their present pitch, which the routing budget of the west
end cannot yet pay for in M6.
