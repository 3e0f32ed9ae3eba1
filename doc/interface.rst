Floating-tap FFE interface
==========================

This document gives what is seen at the ports and registers of
``floating_ffe``, fully enough to verify the block from outside. Bit-level
arithmetic, latencies and the fetch schedule are in the specification. N is
``NUM_TAPS`` (2 in this implementation).

Ports
-----

=================  ===  =====  =======  ====  ==================================
Port               Dir  Width  Clock    Edge  Function
=================  ===  =====  =======  ====  ==================================
``clk``            in   1               west  core clock, 0.903 ns
``rst_n``          in   1      async    west  core reset, active low
``adc_data``       in   384    clk      west  48 ADC samples, signed 8-bit
``main_data``      in   480    clk      west  48 main-path samples, signed 10-bit
``out_data``       out  480    clk      east  48 corrected samples, signed 10-bit
``out_valid``      out  1      clk      east  ``out_data`` holds a word
``err_sign``       in   48     clk      east  error sign per symbol, 1 = negative
``err_valid``      in   1      clk      east  ``err_sign`` holds a word
``pclk``           in   1               east  APB clock, 10 ns
``presetn``        in   1      async    east  APB reset, active low
``apb_psel``       in   1      pclk     east  APB select
``apb_penable``    in   1      pclk     east  APB enable
``apb_pwrite``     in   1      pclk     east  APB write
``apb_paddr``      in   12     pclk     east  byte address
``apb_pwdata``     in   32     pclk     east  write data
``apb_prdata``     out  32     pclk     east  read data
``apb_pready``     out  1      pclk     east  transfer completes
``apb_pslverr``    out  1      pclk     east  transfer failed, no effect
``scan_en``        in   1      static   east  scan shift enable, 0 in function
``test_mode``      in   1      static   east  test mode, 0 in function
``scan_in``        in   25     shift    east  scan chain inputs
``scan_out``       out  25     shift    east  scan chain outputs
=================  ===  =====  =======  ====  ==================================

Samples are packed with sample i at bits [8i+7:8i] (ADC) or [10i+9:10i]
(main path and output), sample 0 being the earliest symbol. ``adc_data`` and
``main_data`` of one cycle carry the same 48 symbols.

Sample stream
~~~~~~~~~~~~~

A word is accepted on ``adc_data`` and ``main_data`` in every cycle, without
flow control. Relative cycle 0 is the first cycle in which the core is out of
reset (the second cycle after ``rst_n`` is seen high at a rising ``clk``
edge). Output word W, computed from ``main_data`` of cycle W, appears on
``out_data`` in cycle W + 5 with ``out_valid`` high. ``out_valid`` is low and
``out_data`` is zero in cycles 0 to 4 and while the core is in reset, except
in the first cycle of a core reset, since both are registered outputs.

Error signs for output word W are presented in cycle W + 5 + L, where L is the
error latency (``CTRL.ERR_LATENCY``). Signs with ``err_valid`` low are
ignored.

Registers
---------

Addresses are byte addresses. ``apb_paddr[1:0]`` are ignored. A tap's
registers start at 0x100 x (t + 1) for tap t. Any address not listed,
including the registers of taps t >= N, answers with ``apb_pslverr``.

=======  ==============  ====  =======  ======================================
Offset   Register        Type  Core     Fields
=======  ==============  ====  =======  ======================================
0x000    CTRL            RW    write    [4:0] ERR_LATENCY, [10:8] LMS_PHASE
0x004    STATUS          RO    no       [0] CORE_READY, [1] BUSY
0x100    TAP_CTRL        RW    write    [0] ENABLE, [1] FREEZE
0x104    DELAY_INIT      RW    write    [16:0] initial delay in 1/16 UI
0x108    GAIN_INIT       RW    write    [7:0] initial gain, signed
0x10C    STEP            RW    write    [7:0] GAIN_STEP, [24:16] DELAY_STEP
0x110    DELAY_LIVE      RO    read     [16:0] live delay in 1/16 UI
0x114    GAIN_LIVE       RO    read     [7:0] live gain, signed
=======  ==============  ====  =======  ======================================

Tap registers are shown at tap 0 offsets. Unlisted bits read 0 and are ignored
on write. "Core" tells which accesses need the core domain.

======================  =========================  ==========================
Field                   Reset value                Note
======================  =========================  ==========================
ERR_LATENCY             0                          0 to 31 cycles
LMS_PHASE               0                          written 6 or 7 is stored as 5
ENABLE, FREEZE          0
DELAY_INIT              D_MIN x 16 (12,304)        clipped to [D_MIN x 16, D_MAX x 16 + 15]
GAIN_INIT               0
GAIN_STEP, DELAY_STEP   0                          gain accumulator LSBs, and 1/4096 UI
======================  =========================  ==========================

D_MIN is 769 and D_MAX is 6,718 at N = 2. A clipped or limited value is what
reads back. DELAY_LIVE and GAIN_LIVE return the snapshot that the core takes
when it serves the read (see the specification). STATUS.CORE_READY is 1 when
the core is out of reset and its configuration has been replayed.
STATUS.BUSY is 1 while the APB side is in REQ or DROP.

Access rules
~~~~~~~~~~~~

The APB side follows the usual two-phase protocol. ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are meaningful only in an access phase
(``apb_psel`` and ``apb_penable`` high). ``apb_pslverr`` is 0 outside the
completing cycle, and ``apb_prdata`` is 0 except in the completing cycle of a
read without ``apb_pslverr``.

- A read of CTRL, STATUS or a tap's RW register completes in its first access
  cycle with the register's value.
- A write to a RO register or an unlisted address, and a read of an unlisted
  address, complete in the first access cycle with ``apb_pslverr``.
- An access that needs the core, while STATUS.CORE_READY is 0, completes in
  its first access cycle with ``apb_pslverr`` and has no effect.
- Otherwise the access waits until the handshake is idle, then starts one. It
  completes in the first access cycle in which the synchronized acknowledge is
  seen high. A write updates its register in that cycle. A read returns the
  snapshot field in that cycle.
- If the core enters reset while the access waits, it completes with
  ``apb_pslverr`` once the APB side sees the reset, and has no effect.
- While the APB side is in reset no access completes (``apb_pready`` is 0).

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================  ===============================
Case                                              Outcome
================================================  ===============================
APB write of DELAY_INIT or GAIN_INIT and an LMS   The load wins. The update in
update reach a tap in the same cycle              that cycle and every update
                                                  from words latched before the
                                                  load are dropped.
APB write of any tap field and updates in flight  Dropped by the load count tag.
APB read of DELAY_LIVE and an LMS update          The snapshot is the value at
                                                  the start of cycle A - 2,
                                                  before or after the update by
                                                  that rule alone.
Two APB accesses                                  Served one at a time, in APB
                                                  order (APB has one master).
Core reset and an open handshake                  The access ends with
                                                  ``apb_pslverr``, unless
                                                  ``ack_s`` was seen first; the
                                                  replay follows the reset.
APB reset and an open handshake                   Aborted on the APB side. The
                                                  core may already have applied
                                                  it; the register keeps its
                                                  default.
A tap's delay falls without its reserve           Applied only if the tap stays
                                                  secure (specification, Reserve
                                                  rule); else the integer delay
                                                  holds with fraction 0.
================================================  ===============================

Reset
-----

========  ==============  ===============================================
Reset     Minimum length  Effect
========  ==============  ===============================================
rst_n     4 pclk periods  core cleared, taps disabled, ``out_valid`` low;
                          APB side replays its configuration afterwards
presetn   4 pclk periods  APB registers to defaults, open handshake
                          aborted, core keeps running
both      4 pclk periods  both of the above; the core starts from the
                          register defaults
========  ==============  ===============================================

Each reset must be held low for at least four ``pclk`` periods (40 ns at
10 ns) while both clocks run.

In test mode (``test_mode`` high, changed only while both resets are held)
each internal reset follows its port directly, so cycle 0 is the cycle that
ends at the first rising ``clk`` edge at which ``rst_n`` is high.

An access in the first APB cycle after ``presetn`` ends is served normally
once the handshake is idle. An access that needs the core in the first cycles
after ``rst_n`` ends gets ``apb_pslverr`` until the replay is done.
