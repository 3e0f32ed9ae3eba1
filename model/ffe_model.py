"""Cycle-accurate reference model of the floating-tap FFE."""

WORD = 48
WINDOW = 51
CLK_T0 = 1000
PCLK_PERIOD = 10000
CROSSING_MARGIN = 50


def delay_min(taps):
    return WORD * (14 + taps) + 1


def delay_max(taps):
    return WORD * (64 * taps + 12) - 2


def delay_high(taps):
    """Largest delay accumulator value. At N = 3 the 17-bit delay registers, not the
    buffer, set it, at 8,191 15/16 UI."""
    return min((delay_max(taps) + 1) * 4096, (1 << 17) * 256) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Farrow arithmetic

def interpolate(p0, p1, p2, p3, frac):
    c3 = (683 * (-p0 + 3 * p1 - 3 * p2 + p3) + 8) >> 4
    c2 = 128 * (p0 - 2 * p1 + p2)
    c1 = (683 * (-2 * p0 - 3 * p1 + 6 * p2 - p3) + 8) >> 4
    t2 = c2 + ((c3 * frac) >> 4)
    t1 = c1 + ((t2 * frac) >> 4)
    return 256 * p1 + ((t1 * frac) >> 4)


def product(gain, y):
    return (gain * y + 2048) >> 12


def tap_word(window_samples, frac, gain):
    """Products and LMS regressor signs of the 48 phases of one tap."""
    products = [0] * WORD
    gain_signs = 0
    delay_signs = 0
    gain_negative = gain < 0
    w = window_samples
    for p in range(WORD):
        p3 = w[p]
        p2 = w[p + 1]
        p1 = w[p + 2]
        p0 = w[p + 3]
        y = interpolate(p0, p1, p2, p3, frac)
        products[p] = product(gain, y)
        if y < 0:
            gain_signs |= 1 << p
        if gain_negative != (p2 < p1):
            delay_signs |= 1 << p
    return products, gain_signs, delay_signs


# Fetch schedule of one tap

def window(t, delay):
    """Window base word, start offset and word count for output word t + 12."""
    word, offset = divmod(delay, WORD)
    base = t - (word - 11 + (offset == 47))
    start = 47 if offset == 47 else 46 - offset
    count = 3 if offset in (0, 47) else 2
    return base, start, count


def schedule(taps, tap, t, delay, base_before, present, muted, read_ahead_when_muted=True):
    """Steps 3 to 5 of the scheduler for one tap in cycle t.

    Returns (base, start, count, present, read_slot, complete, full, secure).
    base_before is None after a load or a reset, which leaves no present bit.
    """
    slots = taps + 3
    base, start, count = window(t, delay)
    if base_before is not None:
        advance = base - base_before
        if not 0 <= advance <= 2:
            raise AssertionError("window base moved by %d in one cycle" % advance)
        present >>= advance

    # A muted tap reads from the top of its queue. Reading the lowest free slot,
    # as an unmuted tap does, would fetch the word that leaves the queue next cycle,
    # so an empty queue would never fill after a load.
    bank = (tap + t) % taps
    oldest = min(t + 1, 64 * taps)
    order = range(slots - 1, -1, -1) if (muted and read_ahead_when_muted) else range(slots)
    read_slot = None
    for k in order:
        if present >> k & 1:
            continue
        word = base + k
        if word % taps != bank:
            continue
        age = t - word
        if 2 <= age <= oldest:
            read_slot = k
            present |= 1 << k
            break

    need = (1 << count) - 1
    complete = present & need == need
    need_full = (1 << (count + 1)) - 1
    full = present & need_full == need_full

    # A secure tap holds every word up to the first slot, at or above the top of its
    # window, that lies in this cycle's bank. Holding or rising keeps it secure, so
    # only falls need the check.
    top = count - 1
    while (base + top) % taps != bank:
        top += 1
    need_secure = (1 << (top + 1)) - 1
    secure = present & need_secure == need_secure
    return base, start, count, present, read_slot, complete, full, secure


# Register map

FIELD_OFFSETS = {0x00: "tap_ctrl", 0x04: "delay_init", 0x08: "gain_init", 0x0C: "step",
                 0x10: "delay_live", 0x14: "gain_live"}
TAP_FIELDS = ("tap_ctrl", "delay_init", "gain_init", "step")


def decode(taps, address):
    address &= 0xFFC
    if address == 0x000:
        return ("ctrl", None)
    if address == 0x004:
        return ("status", None)
    tap = (address >> 8) - 1
    name = FIELD_OFFSETS.get(address & 0xFF)
    if 0 <= tap < taps and name is not None:
        return (name, tap)
    return ("unlisted", None)


def default_registers(taps):
    return {
        "latency": 0,
        "phase": 0,
        "taps": [{"enable": 0, "freeze": 0, "delay": 16 * delay_min(taps), "gain": 0,
                  "gain_step": 0, "delay_step": 0} for _ in range(taps)],
    }


def copy_registers(registers):
    return {"latency": registers["latency"], "phase": registers["phase"],
            "taps": [dict(tap) for tap in registers["taps"]]}


def write_field(taps, registers, name, tap, data):
    if name == "ctrl":
        registers["latency"] = data & 31
        registers["phase"] = min((data >> 8) & 7, 5)
        return
    fields = registers["taps"][tap]
    if name == "tap_ctrl":
        fields["enable"] = data & 1
        fields["freeze"] = (data >> 1) & 1
    elif name == "delay_init":
        fields["delay"] = clamp(data & 0x1FFFF, 16 * delay_min(taps), delay_high(taps) >> 8)
    elif name == "gain_init":
        fields["gain"] = data & 0xFF
    elif name == "step":
        fields["gain_step"] = data & 0xFF
        fields["delay_step"] = (data >> 16) & 0x1FF


def read_field(registers, name, tap):
    if name == "ctrl":
        return registers["latency"] | registers["phase"] << 8
    fields = registers["taps"][tap]
    if name == "tap_ctrl":
        return fields["enable"] | fields["freeze"] << 1
    if name == "delay_init":
        return fields["delay"]
    if name == "gain_init":
        return fields["gain"]
    return fields["gain_step"] | fields["delay_step"] << 16


# Core domain

class Tap:
    def __init__(self, taps):
        self.enable = 0
        # The reset value of the accumulators equals a replay of the register defaults,
        # so both resets ending in one pclk cycle (no replay) leave the same tap state.
        self.delay_acc = delay_min(taps) * 4096
        self.gain_acc = 0
        self.count = 0
        self.present = 0
        self.base = None
        self.muted = True
        self.queue = [None] * (taps + 3)


class Core:
    def __init__(self, taps, read_ahead_when_muted=True):
        self.taps = taps
        self.read_ahead_when_muted = read_ahead_when_muted
        self.delay_low = delay_min(taps) * 4096
        self.delay_high = delay_high(taps)
        self.sync = [None, None]
        self.defined = False
        self.epoch = 0
        self.memory = [[None] * 64 for _ in range(taps)]
        self.adc_register = None
        self.ack = None
        self.snapshot = None
        self.out_valid = None
        self.out_data = None
        self.cycle = None
        self.stats = {"falls_held": 0, "falls_applied": 0, "loads": 0,
                      "loads_meeting_updates": 0, "stale_updates": 0, "updates": 0,
                      "unmutes": 0, "contributing_words": 0, "boundary_falls": 0,
                      "boundary_rises": 0, "gain_saturations": 0, "delay_saturations": 0}
        self.events = []

    def reset(self):
        taps = self.taps
        self.defined = True
        self.epoch += 1
        self.cycle = 0
        self.latency = 0
        self.phase = 0
        self.freeze = [0] * taps
        self.gain_step = [0] * taps
        self.delay_step = [0] * taps
        self.tap = [Tap(taps) for _ in range(taps)]
        self.request_sync = [0, 0]
        self.ack = 0
        self.loads = {}
        self.updates = {}
        self.sums = None
        self.words = {}
        self.main = {}
        self.aligned = {}
        self.error_register = (0, 0)
        self.history = {0: self.accumulators()}
        self.out_valid = 0
        self.out_data = [0] * WORD

    def accumulators(self):
        return [(tap.delay_acc, tap.gain_acc) for tap in self.tap]

    def edge(self, rst_n, err_valid, err_sign, main, adc, request, held, test_mode=0):
        """One rising clk edge. request is the level of req, held the APB word set."""
        # In test mode the internal reset follows the port, without the two flops
        in_reset = rst_n if test_mode else self.sync[1]
        if in_reset is None or (in_reset == 1 and not self.defined):
            self.defined = False
        elif in_reset == 0:
            self.reset()
        else:
            self.step(err_valid, err_sign, main, adc, request, held)
        self.sync = [rst_n, self.sync[0]]

        # The ADC input register is not reset, so word -1, written at the end of
        # cycle 0, is the ADC word of the last reset cycle.
        self.adc_register = adc
        return in_reset == 1

    def step(self, err_valid, err_sign, main, adc, request, held):
        t = self.cycle
        taps = self.taps
        acknowledge_cycle = self.request_sync[1] == 1 and self.ack == 0

        # The scheduler steps of read cycle t run in clk cycle t - 1, since the
        # macros take their read address from a register. Loads and updates are
        # therefore keyed one cycle after the clk cycle in which they reach it.
        loads = self.loads.pop(t, None)
        updates = self.updates.pop(t, None)
        sets = []
        for index, tap in enumerate(self.tap):
            load = loads[index] if loads is not None else None
            update = updates[index] if updates is not None else None
            sets.append(self.schedule_tap(t, index, tap, load, update))

        # Buffer write of the word presented in the previous cycle (after the reads)
        if self.adc_register is not None:
            word = t - 1
            self.memory[word % taps][(word // taps) % 64] = (self.epoch, word, self.adc_register)

        # Tile results for output word t + 12
        contribution = None
        regressors = []
        for index, tap in enumerate(self.tap):
            entry = sets[index]
            if entry is None:
                regressors.append(None)
                continue
            samples, frac, gain, tag = entry
            products, gain_signs, delay_signs = tap_word(samples, frac, gain)
            if contribution is None:
                contribution = products
            else:
                contribution = [a + b for a, b in zip(contribution, products)]
            regressors.append((tag, gain_signs, delay_signs))
        self.words[t + 12] = (contribution, regressors)
        self.main[t] = main

        # Output register with output word t - 4
        out_word = t - 4
        if out_word >= 0:
            contribution, regressors = self.words.pop(out_word, (None, [None] * taps))
            data = self.main.pop(out_word)
            if contribution is not None:
                data = [clamp(m + s, -512, 511) for m, s in zip(data, contribution)]
            self.out_valid = 1
            self.out_data = data
            selected = []
            for entry in regressors:
                if entry is None:
                    selected.append(None)
                    continue
                tag, gain_signs, delay_signs = entry
                gain_bits = [(gain_signs >> (6 * k + self.phase)) & 1 for k in range(8)]
                delay_bits = [(delay_signs >> (6 * k + self.phase)) & 1 for k in range(8)]
                selected.append((tag, gain_bits, delay_bits))
            # The phase is taken when the regressors reach F19. Any other choice gives
            # the same updates, since a CTRL write bumps every load count.
            self.aligned[out_word] = selected
            self.aligned.pop(out_word - 40, None)
        else:
            self.out_valid = 0
            self.out_data = [0] * WORD

        # LMS second stage: steps, then two transport stages. Freeze and steps act on
        # the first and second stage, and a write of either bumps the load count.
        if self.sums is not None:
            pending = []
            for index, entry in enumerate(self.sums):
                if entry is None:
                    pending.append(None)
                    continue
                tag, gain_sum, delay_sum = entry
                pending.append((tag, -self.gain_step[index] * gain_sum,
                                -self.delay_step[index] * delay_sum))
            self.updates[t + 4] = pending
        self.sums = None

        # LMS first stage: alignment and sign sums
        valid, signs = self.error_register
        aligned = self.aligned.get(t - 6 - self.latency)
        if valid and aligned is not None:
            sums = []
            for index, entry in enumerate(aligned):
                if entry is None or self.freeze[index]:
                    sums.append(None)
                    continue
                tag, gain_bits, delay_bits = entry
                gain_sum = 0
                delay_sum = 0
                for k in range(8):
                    error = (signs >> (6 * k + self.phase)) & 1
                    gain_sum += 1 - 2 * (error ^ gain_bits[k])
                    delay_sum += 1 - 2 * (error ^ delay_bits[k])
                sums.append((tag, gain_sum, delay_sum))
            if any(entry is not None for entry in sums):
                self.sums = sums
        self.error_register = (err_valid, err_sign)

        self.history[t + 1] = self.accumulators()
        self.history.pop(t - 3, None)

        # Handshake cycle A: fields, snapshot, load commands
        if acknowledge_cycle:
            self.apply(t, held)
        self.ack = self.request_sync[1]
        self.request_sync = [request, self.request_sync[0]]
        self.cycle = t + 1

    def apply(self, t, held):
        registers, mask = held
        taps = self.taps
        snapshot = []
        # history[k] holds the accumulators at the start of clk cycle k - 1
        for delay_acc, gain_acc in self.history[t - 1]:
            snapshot.append((delay_acc >> 8, (gain_acc >> 8) & 0xFF))
        self.snapshot = snapshot
        loads = [None] * taps
        if "ctrl" in mask:
            self.latency = registers["latency"]
            self.phase = registers["phase"]
            loads = [{} for _ in range(taps)]
        for index in range(taps):
            fields = registers["taps"][index]
            written = [name for name in TAP_FIELDS if (name, index) in mask]
            if not written:
                continue
            load = loads[index] if loads[index] is not None else {}
            if "tap_ctrl" in written:
                self.freeze[index] = fields["freeze"]
                load["enable"] = fields["enable"]
            if "step" in written:
                self.gain_step[index] = fields["gain_step"]
                self.delay_step[index] = fields["delay_step"]
            if "delay_init" in written:
                load["delay"] = fields["delay"] * 256
            if "gain_init" in written:
                load["gain"] = signed(fields["gain"], 8) * 256
            loads[index] = load
        if any(load is not None for load in loads):
            self.loads[t + 4] = loads
        self.events.append(("acknowledge", self.epoch, t))

    def schedule_tap(self, t, index, tap, load, update):
        taps = self.taps
        stats = self.stats

        # Step 1, load
        if load is not None:
            stats["loads"] += 1
            if update is not None:
                stats["loads_meeting_updates"] += 1
            update = None
            clear = "delay" in load
            if "enable" in load:
                clear = clear or (tap.enable == 0 and load["enable"] == 1)
                tap.enable = load["enable"]
            if "delay" in load:
                tap.delay_acc = load["delay"]
            if "gain" in load:
                tap.gain_acc = load["gain"]
            tap.count = (tap.count + 1) % 4
            if clear:
                tap.present = 0
                tap.base = None
                tap.muted = True
                tap.queue = [None] * (taps + 3)

        # Step 2, update with saturation and the reserve rule
        candidate = None
        if update is not None:
            tag, gain_change, delay_change = update
            if tag != tap.count:
                stats["stale_updates"] += 1
            else:
                stats["updates"] += 1
                gain = tap.gain_acc + gain_change
                if not -32768 <= gain <= 32767:
                    stats["gain_saturations"] += 1
                tap.gain_acc = clamp(gain, -32768, 32767)
                delay = tap.delay_acc + delay_change
                if not self.delay_low <= delay <= self.delay_high:
                    stats["delay_saturations"] += 1
                candidate = clamp(delay, self.delay_low, self.delay_high)

        # Reserve rule: a fall of the integer delay is applied only if the tap stays
        # secure, else the delay holds with fraction 0. A check for a complete window
        # at falls from 48k + 1 to 48k alone is not enough with rotating banks, since
        # falls in consecutive cycles then reach a short window (N = 2 and 3).
        before = tap.delay_acc >> 12
        if candidate is not None:
            after = candidate >> 12
            if after == before - 1:
                if before % WORD == 1:
                    stats["boundary_falls"] += 1
                result = schedule(taps, index, t, after, tap.base, tap.present, tap.muted,
                                  self.read_ahead_when_muted)
                if result[7]:
                    stats["falls_applied"] += 1
                else:
                    stats["falls_held"] += 1
                    candidate = before << 12
            elif after == before + 1 and before % WORD == 0:
                stats["boundary_rises"] += 1
            tap.delay_acc = candidate

        # Steps 3 to 5
        delay = tap.delay_acc >> 12
        base, start, count, present, read_slot, complete, full, _ = schedule(
            taps, index, t, delay, tap.base, tap.present, tap.muted, self.read_ahead_when_muted)
        if tap.base is not None and base != tap.base:
            advance = base - tap.base
            tap.queue = tap.queue[advance:] + [None] * advance
        if read_slot is not None:
            word = base + read_slot
            tap.queue[read_slot] = self.memory[word % taps][(word // taps) % 64]
        valid = complete and (not tap.muted or full)
        if tap.muted and full:
            tap.muted = False
            stats["unmutes"] += 1
            self.events.append(("unmute", self.epoch, index, t))
        if not tap.muted and not complete:
            raise AssertionError("tap %d short window in cycle %d" % (index, t))
        tap.base = base
        tap.present = present

        # Step 6, the set
        if not (tap.enable and valid):
            return None
        stats["contributing_words"] += 1
        samples = []
        for k in range(3):
            entry = tap.queue[k]
            if k < count:
                if entry is None or entry[0] != self.epoch or entry[1] != base + k:
                    raise AssertionError("tap %d window word %d is not in its slot" % (index, base + k))
            samples.extend(entry[2] if entry is not None else [0] * WORD)
        samples = samples[start:start + WINDOW]
        frac = (tap.delay_acc >> 8) & 15
        gain = tap.gain_acc >> 8
        return samples, frac, gain, tap.count


# APB domain

IDLE, REQUEST, DROP = "IDLE", "REQ", "DROP"


class Apb:
    def __init__(self, taps):
        self.taps = taps
        self.reset_sync = [None, None]
        self.core_reset_sync = [None, None]
        self.ack_sync = [None, None]
        self.state = None
        self.replay = None
        self.registers = None
        self.held = (default_registers(taps), set())
        self.output = (0, 0, 0, 0, 0)

    def request(self):
        return 1 if self.state == REQUEST else 0

    def needs_core(self, write, name):
        if name in ("delay_live", "gain_live"):
            return not write
        return write and name in ("ctrl",) + TAP_FIELDS

    def edge(self, presetn, psel, penable, pwrite, paddr, pwdata, ack, rst_n, snapshot, test_mode=0):
        """One rising pclk edge. Returns (access, check, pready, pslverr, prdata) of the cycle
        it ends. pready is defined in access cycles only, pslverr and prdata in every cycle in
        which the APB side is known, and they are 0 outside a completing cycle."""
        in_reset = presetn if test_mode else self.reset_sync[1]
        crst = self.core_reset_sync[1]
        ack_seen = self.ack_sync[1]
        access = psel and penable
        defined = in_reset == 1 and self.state is not None and crst is not None and ack_seen is not None
        name, tap = decode(self.taps, paddr)
        core_ready = defined and crst == 0 and not self.replay

        # Cycle outputs
        pready, pslverr, prdata = 0, 0, 0
        completes = False
        if defined and access:
            write = pwrite
            if name == "unlisted" or (write and name in ("status", "delay_live", "gain_live")):
                pready, pslverr = 1, 1
            elif not self.needs_core(write, name):
                pready = 1
                if name == "status":
                    # BUSY covers the whole handshake, also the wait for ack to fall
                    prdata = (1 if core_ready else 0) | (0 if self.state == IDLE else 2)
                else:
                    prdata = read_field(self.registers, name, tap)
            elif not core_ready:
                pready, pslverr = 1, 1
            elif self.state == REQUEST and ack_seen:
                pready = 1
                completes = True
                if not write:
                    delay, gain = snapshot[tap]
                    prdata = delay if name == "delay_live" else gain
        # prdata stays 0 on writes and on errors, and both stay 0 in reset
        known = defined or in_reset == 0
        self.output = (1 if (defined and access) else 0, 1 if known else 0, pready, pslverr, prdata)

        # Edge. The APB reset clears neither synchronizer and loads the replay flag
        # from the core-reset one, so an APB reset alone starts no replay.
        if in_reset == 0:
            self.state = DROP
            self.replay = None if crst is None else crst
            self.registers = default_registers(self.taps)
        elif in_reset is None or self.state is None:
            self.state = None
        else:
            if crst is None:
                self.state = None
            elif crst == 1:
                self.state = DROP
                self.replay = 1
            elif self.state == IDLE and self.replay:
                self.held = (copy_registers(self.registers), self.full_mask())
                self.state = REQUEST
            elif self.state == IDLE and access and core_ready and self.needs_core(pwrite, name):
                registers = copy_registers(self.registers)
                mask = set()
                if pwrite:
                    write_field(self.taps, registers, name, tap, pwdata)
                    mask = {"ctrl"} if name == "ctrl" else {(name, tap)}
                self.held = (registers, mask)
                self.state = REQUEST
            elif self.state == REQUEST and ack_seen:
                self.state = DROP
                if completes and pwrite:
                    write_field(self.taps, self.registers, name, tap, pwdata)
                self.replay = 0
            elif self.state == DROP and ack_seen == 0:
                self.state = IDLE
        self.ack_sync = [ack, self.ack_sync[0]]
        self.core_reset_sync = [None if rst_n is None else 1 - rst_n, self.core_reset_sync[0]]
        self.reset_sync = [presetn, self.reset_sync[0]]
        return self.output

    def full_mask(self):
        mask = {"ctrl"}
        for index in range(self.taps):
            for name in TAP_FIELDS:
                mask.add((name, index))
        return mask


# Two-clock simulation on the bench time base

class Simulation:
    """Runs the core and the APB side by edge time and records every line."""

    def __init__(self, taps, clk_period, pclk_start, clk_lines, source, read_ahead_when_muted=True):
        self.taps = taps
        self.period = clk_period
        self.pclk_start = pclk_start
        self.clk_lines = clk_lines
        self.pclk_lines = (CLK_T0 + (clk_lines - 1) * clk_period - pclk_start) // PCLK_PERIOD + 1
        self.source = source
        self.core = Core(taps, read_ahead_when_muted)
        self.apb = Apb(taps)
        self.stim_clk = []
        self.expect_clk = []
        self.stim_pclk = []
        self.expect_pclk = [None] * self.pclk_lines
        self.rst_n = None
        self.test_mode = 0
        self.stim_test_mode = []
        self.request_changes = []
        self.ack_changes = []
        self.rst_n_changes = []
        self.line_of_word = {}
        self.out_words = {}
        self.apb_output = None
        self.time = 0

    def clk_edge_time(self, k):
        return CLK_T0 + k * self.period

    def clk_drive_time(self, k):
        return CLK_T0 + (k - 1) * self.period + self.period // 2

    def pclk_edge_time(self, m):
        return self.pclk_start + m * PCLK_PERIOD

    def distance_to_clk_edge(self, time):
        phase = (time - CLK_T0) % self.period
        return min(phase, self.period - phase)

    def distance_to_pclk_edge(self, time):
        phase = (time - self.pclk_start) % PCLK_PERIOD
        return min(phase, PCLK_PERIOD - phase)

    def run(self):
        events = []
        for k in range(self.clk_lines):
            events.append((self.clk_drive_time(k), 0, k))
            events.append((self.clk_edge_time(k), 1, k))
        for m in range(self.pclk_lines):
            events.append((self.pclk_edge_time(m) - PCLK_PERIOD // 2, 2, m))
            events.append((self.pclk_edge_time(m), 3, m))
        events.sort()
        for time, kind, index in events:
            self.time = time
            if kind == 0:
                stim = self.source.clk_line(index, self)
                self.stim_clk.append(stim)
                # test_mode is a column of the clk lines and may change only while both
                # resets are held, so its timing against pclk does not matter
                if hasattr(self.source, "test_mode_line"):
                    mode = self.source.test_mode_line(index)
                    presetn = self.stim_pclk[-1][0] if self.stim_pclk else 0
                    if mode != self.test_mode and (stim[0] or self.rst_n or presetn):
                        raise AssertionError("test_mode changes in clk line %d outside a reset of"
                                             " both domains" % index)
                    self.test_mode = mode
                self.stim_test_mode.append(self.test_mode)
                if stim[0] != self.rst_n:
                    self.rst_n_changes.append((time, index))
                self.rst_n = stim[0]
            elif kind == 1:
                self.clk_edge(index)
            elif kind == 2:
                self.stim_pclk.append(self.source.pclk_line(index, self))
            else:
                self.pclk_edge(index)
        self.check_crossings()

    def clk_edge(self, k):
        rst_n, err_valid, err_sign, main, adc = self.stim_clk[k]
        core = self.core
        ack_before = core.ack
        cycle = core.cycle
        active = core.edge(rst_n, err_valid, err_sign, main, adc, self.apb.request(), self.apb.held,
                           self.stim_test_mode[k])
        if active:
            self.line_of_word[(core.epoch, cycle)] = k
            if core.out_valid:
                self.out_words[(core.epoch, cycle - 4)] = core.out_data
        if ack_before is not None and core.ack != ack_before:
            self.ack_changes.append((self.clk_edge_time(k), k))
        if core.defined:
            self.expect_clk.append((1, core.out_valid, core.out_data))
        else:
            self.expect_clk.append((0, 0, [0] * WORD))

    def pclk_edge(self, m):
        presetn, psel, penable, pwrite, paddr, pwdata = self.stim_pclk[m]
        apb = self.apb
        request_before = apb.request()
        output = apb.edge(presetn, psel, penable, pwrite, paddr, pwdata, self.core.ack,
                          self.rst_n, self.core.snapshot, self.test_mode)
        self.apb_output = output
        if m >= 1:
            self.expect_pclk[m - 1] = output
        if apb.request() != request_before:
            self.request_changes.append((self.pclk_edge_time(m), m))

    def check_crossings(self):
        """Every change of a synchronized signal must keep clear of the receiving edges.

        Returns (time, text) for each change that comes closer than the margin.
        """
        problems = []
        for time, m in self.request_changes:
            distance = self.distance_to_clk_edge(time)
            if distance < CROSSING_MARGIN:
                problems.append((time, "req change at pclk edge %d is %d ps from a clk edge" % (m, distance)))
        for time, k in self.ack_changes:
            distance = self.distance_to_pclk_edge(time)
            if distance < CROSSING_MARGIN:
                problems.append((time, "ack change at clk edge %d is %d ps from a pclk edge" % (k, distance)))
        for time, k in self.rst_n_changes[1:]:
            distance = self.distance_to_pclk_edge(time)
            if distance < CROSSING_MARGIN:
                problems.append((time, "rst_n change at clk line %d is %d ps from a pclk edge" % (k, distance)))
        self.crossing_problems = sorted(problems)
        changes = ([self.distance_to_clk_edge(time) for time, _ in self.request_changes]
                   + [self.distance_to_pclk_edge(time) for time, _ in self.ack_changes]
                   + [self.distance_to_pclk_edge(time) for time, _ in self.rst_n_changes[1:]])
        self.crossing_margin = min(changes) if changes else None
        return self.crossing_problems
