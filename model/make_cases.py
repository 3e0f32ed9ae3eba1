#!/usr/bin/env python3
"""Writes the testbench vectors of every run into tests/cases."""

import argparse
import os
import random
import sys

from ffe_model import (CLK_T0, CROSSING_MARGIN, IDLE, PCLK_PERIOD, WORD, Simulation, clamp,
                       decode, delay_high, delay_max, delay_min, interpolate, product)

TAPS = 2
CLK_PERIOD = 903
PCLK_START = 6250
RESET_CLK_LINES = 45
RESET_PCLK_LINES = 4
POWER_UP_LINES = 80
D_MIN = delay_min(TAPS)
D_MAX = delay_max(TAPS)

CTRL = 0x000
STATUS = 0x004


def tap_register(tap, offset):
    return 0x100 * (tap + 1) + offset


def tap_ctrl(tap):
    return tap_register(tap, 0x00)


def delay_init(tap):
    return tap_register(tap, 0x04)


def gain_init(tap):
    return tap_register(tap, 0x08)


def step(tap):
    return tap_register(tap, 0x0C)


def delay_live(tap):
    return tap_register(tap, 0x10)


def gain_live(tap):
    return tap_register(tap, 0x14)


def constant(value):
    return lambda line: value


def ramp(points):
    """Piecewise linear profile through (line, value) points."""
    def value(line):
        if line <= points[0][0]:
            return points[0][1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if line <= x1:
                return y0 + (y1 - y0) * (line - x0) // (x1 - x0)
        return points[-1][1]
    return value


# Line data

SHAPE = (1, 2, 3, 3, 2, 1)


class Channel:
    """PAM4 symbols, ADC words and main-path words with far reflections.

    The main path carries the symbols at main_level, less each reflection as the
    model's own tap would compute it, so a tap at the reflection's delay and gain
    cancels it and the LMS has something to track.
    """

    def __init__(self, lines, seed, reflections, adc_level=96, main_level=40, adc_noise=4,
                 main_noise=3, adc_override=None):
        rng = random.Random(seed)
        self.symbols = []
        self.adc = []
        self.main = []
        self.target = []
        samples = []
        history = [0] * 5
        for line in range(lines):
            symbols = [rng.choice((-3, -1, 1, 3)) for _ in range(WORD)]
            adc = None if adc_override is None else adc_override(line, rng)
            if adc is None:
                # A short low-pass channel, so that the delay gradient reaches several UI
                adc = []
                for symbol in symbols:
                    history = [symbol] + history[:5]
                    level = sum(weight * value for weight, value in zip(SHAPE, history))
                    adc.append(clamp((adc_level * level) // 36 + rng.randint(-adc_noise, adc_noise),
                                     -128, 127))
            self.symbols.append(symbols)
            self.adc.append(adc)
            samples.extend(adc)
        for line in range(lines):
            target = [main_level * s for s in self.symbols[line]]
            main = []
            reflections_now = [(delay(line), gain(line)) for delay, gain in reflections]
            for i in range(WORD):
                n = WORD * line + i
                value = target[i] + rng.randint(-main_noise, main_noise)
                for delay16, gain in reflections_now:
                    d = delay16 >> 4
                    points = [samples[j] if j >= 0 else 0 for j in (n - d + 1, n - d, n - d - 1, n - d - 2)]
                    value -= product(gain, interpolate(*points, delay16 & 15))
                main.append(clamp(value, -512, 511))
            self.main.append(main)
            self.target.append(target)


# One run: stimulus sources for both clocks, driven from the model as it runs

class Run:
    def __init__(self, name, lines, seed, channel, program, nudges, err_probability=0.9, note="",
                 err_policy=None, taps=TAPS, check=None):
        self.name = name
        self.taps = taps
        self.check = check
        self.nudges = nudges
        self.err_policy = err_policy
        self.lines = lines
        self.rng = random.Random(seed + 1)
        self.channel = channel
        self.program = program
        self.err_probability = err_probability
        self.note = note
        self.core_low = [(0, POWER_UP_LINES + 11 * nudges.get("power_up", 0) - 1)]
        self.armed_reset = None
        self.armed_resets = []
        self.test_mode_from = None
        self.presetn = 0
        self.line = 0
        self.sim = None
        self.generator = None
        self.log = []
        self.marks = {}

    # Clk side

    def clk_line(self, k, sim):
        if self.armed_reset is not None:
            self.start_armed_reset(sim)
        rst_n = 0 if any(first <= k <= last for first, last in self.core_low) else 1
        err_valid = 0
        err_sign = self.rng.getrandbits(WORD)
        core = sim.core
        if core.sync[1] == 1 and core.defined:
            word = core.cycle - 5 - core.latency
            out = sim.out_words.get((core.epoch, word))
            policy = None if self.err_policy is None else self.err_policy(self, sim, word)
            if policy is not None:
                err_valid, err_sign = policy
            elif out is not None and self.rng.random() < self.err_probability:
                target = self.channel.target[sim.line_of_word[(core.epoch, word)]]
                err_valid = 1
                err_sign = 0
                for i in range(WORD):
                    if out[i] < target[i]:
                        err_sign |= 1 << i
        return (rst_n, err_valid, err_sign, self.channel.main[k], self.channel.adc[k])

    def test_mode_line(self, k):
        return 1 if self.test_mode_from is not None and k >= self.test_mode_from else 0

    # Pclk side

    def pclk_line(self, m, sim):
        if self.generator is None:
            self.sim = sim
            self.generator = self.program(self)
        self.line = m
        try:
            return next(self.generator)
        except StopIteration:
            self.generator = iter(())
            return self.idle_line()

    def idle_line(self):
        return (self.presetn, 0, 0, 0, 0, 0)

    def drive_time(self, line):
        return self.sim.pclk_edge_time(line) - PCLK_PERIOD // 2

    def clk_line_at(self, time):
        """First clk line driven at or after time."""
        k = max(0, -(-(time - CLK_T0 - CLK_PERIOD // 2) // CLK_PERIOD) + 1)
        while self.sim.clk_drive_time(k) < time:
            k += 1
        return k

    def idle(self, count=1):
        for _ in range(count):
            yield self.idle_line()

    def until(self, clk_line):
        while self.drive_time(self.line) < self.sim.clk_drive_time(clk_line):
            yield self.idle_line()

    def cycles(self, count):
        """Idle for about count clk cycles."""
        end = self.drive_time(self.line) + count * CLK_PERIOD
        while self.drive_time(self.line) < end:
            yield self.idle_line()

    def edge_clear(self, line):
        return self.sim.distance_to_clk_edge(self.sim.pclk_edge_time(line)) >= CROSSING_MARGIN + 10

    def ready(self, offsets):
        apb = self.sim.apb
        if apb.state != IDLE or apb.replay or apb.core_reset_sync[1] != 0:
            return False
        return all(self.edge_clear(self.line + offset) for offset in offsets)

    def access(self, write, address, data=0, wait=True, offsets=(1, 4), hold=None):
        """One APB transfer. With wait, a transfer that needs the core starts only on an
        idle handshake whose req edges keep clear of clk edges."""
        name, _ = decode(self.taps, address)
        needs_core = (name in ("delay_live", "gain_live") and not write) or \
                     (write and name in ("ctrl", "tap_ctrl", "delay_init", "gain_init", "step"))
        if needs_core and wait:
            while not self.ready(offsets):
                yield self.idle_line()
        start = self.line
        yield (self.presetn, 1, 0, write, address, data)
        while True:
            if hold is not None and hold(self):
                self.log.append((start, write, address, data, None))
                return None
            yield (self.presetn, 1, 1, write, address, data)
            _, _, pready, pslverr, prdata = self.sim.apb_output
            if pready:
                self.log.append((start, write, address, data, (pslverr, prdata)))
                return (pslverr, prdata)

    def partial(self, transfer, lines):
        """The first lines of a transfer from its setup line on, padded with idle lines."""
        count = 0
        for line in transfer:
            if count == 0 and not line[1]:
                yield line
                continue
            if count == lines:
                return
            yield line
            count += 1
        while count < lines:
            yield self.idle_line()
            count += 1

    def write(self, address, data, **options):
        return self.access(1, address, data, **options)

    def read(self, address, **options):
        return self.access(0, address, **options)

    def apb_reset(self, lines=RESET_PCLK_LINES):
        self.presetn = 0
        for _ in range(lines):
            yield self.idle_line()
        self.presetn = 1

    def core_reset(self, time, lines=RESET_CLK_LINES, exact=False):
        """Hold rst_n low for lines clk lines from the first clear line at or after time."""
        sim = self.sim
        first = self.clk_line_at(time)
        while (sim.distance_to_pclk_edge(sim.clk_drive_time(first)) < CROSSING_MARGIN + 10
               or sim.distance_to_pclk_edge(sim.clk_edge_time(first + 2)) < CROSSING_MARGIN + 10):
            first += 1
        last = first + lines
        while not exact and sim.distance_to_pclk_edge(sim.clk_drive_time(last)) < CROSSING_MARGIN + 10:
            last += 1
        self.core_low.append((first, last - 1))
        return first, last

    def reset_after_acknowledge(self, lines):
        """Let rst_n fall in the clk line that comes lines after the edge ending the next
        cycle A, so lines - 1/2 clk periods after that edge, for RESET_CLK_LINES lines."""
        self.armed_reset = (len(self.sim.core.events), lines)

    def start_armed_reset(self, sim):
        seen, lines = self.armed_reset
        for event in sim.core.events[seen:]:
            if event[0] != "acknowledge":
                continue
            edge = sim.line_of_word[(event[1], event[2])]
            first = edge + lines
            last = first + RESET_CLK_LINES
            while sim.distance_to_pclk_edge(sim.clk_drive_time(last)) < CROSSING_MARGIN + 10:
                last += 1
            self.core_low.append((first, last - 1))
            self.armed_resets.append((sim.clk_edge_time(edge), sim.clk_drive_time(first)))
            self.armed_reset = None
            return

    def power_up(self):
        """Both resets from line 0, the core released last, then the replay of defaults."""
        self.marks["power_up"] = 0
        yield from self.apb_reset(5)
        yield from self.until(self.core_low[0][1] + 1)
        while not self.ready(()):
            yield self.idle_line()

    def program_tap(self, tap, delay16, gain, gain_step, delay_step, control=1):
        yield from self.write(step(tap), gain_step | delay_step << 16)
        yield from self.write(gain_init(tap), gain & 0xFF)
        yield from self.write(delay_init(tap), delay16)
        yield from self.write(tap_ctrl(tap), control)

    def read_all(self):
        yield from self.read(CTRL)
        yield from self.read(STATUS)
        for tap in range(self.taps):
            for offset in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14):
                yield from self.read(tap_register(tap, offset))

    def checkpoint(self, name):
        """A place where the program can wait a few pclk cycles to move its crossings."""
        self.marks[name] = self.drive_time(self.line)
        for _ in range(self.nudges.get(name, 0)):
            yield self.idle_line()


# Runs

def run_workload(nudges):
    lines = 4000
    reflections = [(constant(16 * 1000 + 6), constant(-48)), (constant(16 * 2500 + 11), constant(36))]
    channel = Channel(lines, 11, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 994, -24, 16, 48)
        yield from run.program_tap(1, 16 * 2494, 18, 16, 48)
        while True:
            yield from run.cycles(run.rng.randint(100, 300))
            tap = run.rng.randrange(TAPS)
            yield from run.read(run.rng.choice((delay_live(tap), gain_live(tap), STATUS)))
    return Run("workload", lines, 11, channel, program, nudges,
               note="two taps adapting to reflections at 1000 6/16 and 2500 11/16 UI")


def live_reads_across_resets(run):
    """Live reads, each with a core reset that falls 6.8 to 13.1 ns after the end of its
    cycle A. Tap 0 holds its loaded delay and gain, while tap 1 keeps adapting.

    A read returns the snapshot of cycle A or, when the APB side sees the reset first,
    ends with pslverr. A fall in about the middle of this span lets ack_s reach the APB
    side ahead of crst_s while the core's reset cycles are under way.
    """
    yield from run.write(step(0), 0)
    yield from run.write(gain_init(0), 0x2C)
    yield from run.write(delay_init(0), 0x17A94)
    yield from run.write(tap_ctrl(0), 1)
    yield from run.cycles(150)
    reads = [delay_live(0), gain_live(0)] * 4 + [delay_live(1), gain_live(1)] * 2
    offsets = list(range(8, 16)) + [10, 11, 12, 13]
    for episode, (address, lines) in enumerate(zip(reads, offsets)):
        yield from run.checkpoint("read_reset_%d" % episode)
        run.reset_after_acknowledge(lines)
        yield from run.read(address)
        yield from run.until(run.core_low[-1][1] + 1)
        yield from run.cycles(150)


def check_live_reads(run, sim):
    """Tap 0's reads across a reset give its loaded value or pslverr."""
    held = {delay_live(0): 0x17A94, gain_live(0): 0x2C}
    problems = []
    outcomes = []
    reads = [entry for entry in run.log if entry[2] in (delay_live(0), gain_live(0), delay_live(1),
                                                        gain_live(1))][-len(run.armed_resets):]
    if len(reads) != 12 or len(run.armed_resets) != 12:
        return ["%d reads and %d resets after cycle A, 12 wanted" % (len(reads), len(run.armed_resets))]
    for (_, _, address, _, response), (edge, fall) in zip(reads, run.armed_resets):
        pslverr, value = response
        outcomes.append("0x%03x %.2f ns %s" % (address, (fall - edge) / 1000.0,
                                               "pslverr" if pslverr else "0x%x" % value))
        if address in held and not pslverr and value != held[address]:
            problems.append("read of 0x%03x with rst_n falling %d ps after cycle A gives 0x%x"
                            % (address, fall - edge, value))
    print("  reads across a core reset: " + ", ".join(outcomes))
    return problems


def run_reset_core(nudges):
    # At 903 ps, pclk edge 609 falls on clk edge 6750, which the bench rejects
    lines = 6700
    reflections = [(constant(16 * 1200 + 3), constant(-40)), (constant(16 * 3100 + 9), constant(30))]
    channel = Channel(lines, 12, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 1195, -30, 16, 64)
        yield from run.program_tap(1, 16 * 3096, 20, 16, 64)
        yield from run.write(CTRL, 3 | 2 << 8)
        yield from run.cycles(120)

        # Core reset in mid-traffic, then accesses from the first cycle after it ends
        yield from run.checkpoint("reset_idle")
        _, last = run.core_reset(run.drive_time(run.line) + 2000)
        yield from run.until(last)
        yield from run.write(gain_init(1), 0x55, wait=False)
        while True:
            yield from run.read(STATUS)
            response = yield from run.read(delay_live(0), wait=False)
            if response[0] == 0:
                break
        yield from run.read_all()
        yield from run.cycles(100)

        # Core reset while a write waits for its handshake, before the core sees req
        yield from run.checkpoint("reset_waiting")
        pending = run.write(delay_init(1), 16 * 3090 + 4)
        while True:
            try:
                line = next(pending)
            except StopIteration:
                break
            yield line
            if line[1] == 1 and line[2] == 0:
                run.core_reset(run.drive_time(run.line) + 2000)
        last = run.core_low[-1][1] + 1
        yield from run.until(last)
        for _ in range(5):
            yield from run.read(gain_live(1), wait=False)
        yield from run.cycles(100)

        # Core reset after the core applied the write, before the APB side completes it
        yield from run.checkpoint("reset_applied")
        pending = run.write(gain_init(0), 0xE0)
        count = 0
        while True:
            try:
                line = next(pending)
            except StopIteration:
                break
            yield line
            if line[2] == 1:
                count += 1
                if count == 1:
                    run.core_reset(run.drive_time(run.line) + 300)
        yield from run.until(run.core_low[-1][1] + 1)
        yield from run.read(STATUS, wait=False)
        yield from run.read(gain_live(0), wait=False)
        yield from run.cycles(100)
        yield from run.read_all()
        yield from run.cycles(100)
        yield from live_reads_across_resets(run)
    return Run("reset_core", lines, 12, channel, program, nudges,
               note="core reset alone in traffic, during a wait, after the core applied a write,"
                    " and after cycle A of live reads", check=check_live_reads)


def run_reset_apb(nudges):
    lines = 3000
    reflections = [(constant(16 * 900 + 12), constant(-44)), (constant(16 * 1700 + 1), constant(28))]
    channel = Channel(lines, 13, reflections)

    def first_after_reset(run):
        yield from run.apb_reset()
        yield from run.idle(1)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 896, -30, 16, 64)
        yield from run.program_tap(1, 16 * 1696, 20, 16, 64)
        yield from run.write(CTRL, 2 | 1 << 8)
        yield from run.cycles(120)

        # APB reset in mid-traffic, then a read in the first cycle after it and a full read-back
        yield from run.checkpoint("reset_idle")
        yield from first_after_reset(run)
        yield from run.read(CTRL)
        yield from run.read_all()
        yield from run.cycles(60)

        # APB reset while a write waits for its handshake; the core may apply it
        yield from run.checkpoint("reset_waiting")
        yield from run.write(gain_init(0), 0x90, hold=lambda run: run.sim.apb.state == "REQ"
                             and run.sim.stim_pclk[-1][2] == 1)
        yield from first_after_reset(run)
        yield from run.read(gain_live(0), wait=False)
        yield from run.read(gain_init(0))
        yield from run.cycles(60)

        # APB reset while the handshake drops, after the write completed. Both taps are
        # frozen and stay so, although their registers read 0 and later writes send a
        # cleared FREEZE.
        yield from run.write(tap_ctrl(0), 3)
        yield from run.write(tap_ctrl(1), 3)
        yield from run.checkpoint("reset_dropping")
        yield from run.write(step(1), 8 | 32 << 16)
        yield from run.idle(1)
        yield from first_after_reset(run)
        yield from run.write(gain_init(1), 0x10, wait=False)
        yield from run.read_all()
        yield from run.cycles(150)
        yield from run.read_all()
    return Run("reset_apb", lines, 13, channel, program, nudges,
               note="APB reset alone in traffic, during a wait and while the handshake drops")


def test_mode_phase(run):
    """Both resets, test_mode raised while they are held, then function in test mode.

    In test mode the internal resets follow their ports, so each domain leaves reset
    in the first cycle in which its port is seen high, and an access can complete there.
    """
    yield from run.checkpoint("test_mode")
    first, last = run.core_reset(run.drive_time(run.line) + 1000, lines=RESET_CLK_LINES + 66)
    yield from run.until(first + 2)
    run.presetn = 0
    yield from run.idle(3)
    run.test_mode_from = run.clk_line_at(run.drive_time(run.line)) + 1
    yield from run.idle(3)
    run.presetn = 1
    yield from run.read(CTRL)
    yield from run.read(STATUS)
    yield from run.until(last)
    yield from run.read(delay_live(0), wait=False)
    while not run.ready(()):
        yield run.idle_line()
    yield from run.write(gain_init(0), -60 & 0xFF)
    yield from run.write(tap_ctrl(0), 1)
    yield from run.cycles(60)

    # APB reset alone, with accesses from the first cycle after it
    run.presetn = 0
    yield from run.idle(RESET_PCLK_LINES)
    run.presetn = 1
    yield from run.read(tap_ctrl(0))
    yield from run.read(STATUS)
    yield from run.read(gain_live(0))
    yield from run.cycles(40)

    # Core reset alone, with accesses from the first cycle after it
    _, last = run.core_reset(run.drive_time(run.line) + 1000)
    yield from run.until(last)
    yield from run.read(STATUS)
    while True:
        response = yield from run.read(gain_live(0), wait=False)
        if response[0] == 0:
            break
    yield from run.read(tap_ctrl(0))


def run_reset_both(nudges):
    lines = 6200
    reflections = [(constant(16 * D_MIN + 8), constant(-40))]
    channel = Channel(lines, 14, reflections)

    def program(run):
        yield from run.power_up()
        for episode in range(8):
            yield from run.write(gain_init(0), (-20 - 3 * episode) & 0xFF)
            yield from run.write(tap_ctrl(0), 1)
            yield from run.cycles(20)

            # Both resets start in pclk cycle j of this handshake. In the last episode
            # rst_n starts one pclk cycle later and so ends later, and the replay sends
            # the defaults.
            yield from run.checkpoint("episode_%d" % episode)
            cycle = min(episode, 6)
            yield from run.partial(run.write(delay_init(0), 16 * (900 + episode) + 5,
                                             offsets=(1, 3, 4)), cycle + 1)
            later = PCLK_PERIOD if episode == 7 else 0
            run.core_reset(run.drive_time(run.line) + later, exact=True)
            yield from run.apb_reset()
            yield from run.idle(1)
            yield from run.read(STATUS)
            yield from run.read(delay_live(0), wait=False)
            if episode == 7:
                yield from run.read(gain_live(0), wait=False)
                yield from run.read(STATUS)
                yield from run.read(gain_live(0), wait=False)
                yield from run.read(STATUS)
                yield from run.read(CTRL)

        # Both resets with the core released first. The APB side leaves its reset after it
        # has seen the core out of reset, so nothing is replayed and the taps keep the state
        # that the core reset gave them. Tap 1 is then enabled without a delay write and runs
        # from the window base of the reset. The resets differ in length by one cycle, so a
        # base that the reset failed to restore would be left in either bank.
        def core_first(lines):
            first, last = run.core_reset(run.drive_time(run.line) + 1000, lines=lines, exact=True)
            yield from run.until(first + 2)
            run.presetn = 0
            yield from run.until(last)
            yield from run.idle(RESET_PCLK_LINES)
            run.presetn = 1
            yield from run.idle(1)
            yield from run.read(STATUS)

        for episode in range(3):
            yield from run.checkpoint("core_first_%d" % episode)
            yield from core_first(RESET_CLK_LINES + episode)
            yield from run.write(gain_init(1), 40 + 10 * episode)
            yield from run.write(tap_ctrl(1), 1)
            yield from run.cycles(100)
            yield from run.read(delay_live(1))
            yield from run.read(STATUS)

        # The same order of resets after a CTRL write of error latency 9 and phase 3.
        # Nothing is replayed, so the core runs with its copy's defaults, latency 0 and
        # phase 0, which is also what CTRL reads after the APB reset. Tap 1 then adapts
        # with steps written after the resets, so its updates depend on the latency and
        # phase that the core reset left.
        yield from run.checkpoint("core_first_ctrl")
        yield from run.write(CTRL, 9 | 3 << 8)
        yield from run.cycles(20)
        yield from core_first(RESET_CLK_LINES)
        yield from run.read(CTRL)
        yield from run.write(step(1), 32 | 96 << 16)
        yield from run.write(gain_init(1), 40)
        yield from run.write(tap_ctrl(1), 1)
        yield from run.cycles(150)
        yield from run.read(gain_live(1))
        yield from run.read(delay_live(1))
        yield from run.read(STATUS)
    return Run("reset_both", lines, 14, channel, program, nudges,
               note="both resets of 40 ns started in each pclk cycle of one handshake, then both"
                    " with the core released first and a tap enabled without a delay write, and"
                    " last after a CTRL write, with a tap adapting on the core's reset latency and phase")


def run_apb_lms_meet(nudges):
    lines = 2800
    reflections = [(constant(16 * 1100 + 5), constant(-44)), (constant(16 * 2000 + 13), constant(32))]
    channel = Channel(lines, 15, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 1096, -30, 32, 96)
        yield from run.program_tap(1, 16 * 1996, 24, 32, 96)
        # Decode: ignored address bits, unlisted addresses, read-only registers
        yield from run.read(tap_ctrl(1) | 3)
        yield from run.read(delay_init(0) | 2)
        yield from run.write(STATUS, 0xFFFFFFFF)
        yield from run.write(delay_live(0), 0x1234)
        yield from run.write(gain_live(1), 0x12)
        yield from run.read(0x008)
        yield from run.read(tap_register(2, 0x00))
        yield from run.write(tap_register(2, 0x04), 16 * 1000)
        yield from run.read(tap_register(0, 0x18))
        yield from run.write(0xFFC, 1)
        # Offset 0x004 is STATUS only in region 0
        for address in (0x104, 0x204, 0x304, 0x504, 0x804, 0xF04):
            yield from run.read(address)
        yield from run.write(0xF04, 0x5A5A)
        yield from run.write(CTRL, 0xFFFFFFFF)
        yield from run.read(CTRL)
        yield from run.write(CTRL, 0)
        yield from run.write(gain_init(0), 0xFFFFFF9C)
        yield from run.read(gain_init(0))
        yield from run.read(gain_live(0))
        yield from run.cycles(60)
        rng = run.rng
        for _ in range(12):
            tap = rng.randrange(TAPS)
            choice = rng.randrange(8)
            if choice == 0:
                yield from run.write(delay_init(tap), 16 * (1100 if tap == 0 else 2000) + rng.randint(-60, 40))
            elif choice == 1:
                yield from run.write(gain_init(tap), rng.randint(-50, 50) & 0xFF)
            elif choice == 2:
                yield from run.write(step(tap), rng.randint(4, 64) | rng.randint(16, 200) << 16)
            elif choice == 3:
                yield from run.write(tap_ctrl(tap), rng.choice((1, 3, 1)))
            elif choice in (4, 5):
                yield from run.read(delay_live(tap))
            else:
                yield from run.read(gain_live(tap))
        yield from run.write(tap_ctrl(0), 1)
        yield from run.write(tap_ctrl(1), 0xFFFFFFFD)
        for _ in range(2):
            yield from run.read(delay_live(0))
            yield from run.read(gain_live(1))
    return Run("apb_lms_meet", lines, 15, channel, program, nudges, err_probability=1.0,
               note="writes and live reads on taps that update in every cycle")


def run_adapt_cross(nudges):
    lines = 2600
    # Tap 0 follows a reflection across the word boundary at 1152 (24 words) up and
    # down. Tap 1 dithers across 1008 | 1009, and later climbs across 1198 | 1199 and
    # dithers across 1199 | 1200.
    delay0 = ramp([(0, 16 * 1146), (900, 16 * 1146), (1500, 16 * 1158), (2100, 16 * 1144)])
    delay1 = ramp([(0, 16 * 1009), (1500, 16 * 1009), (1501, 16 * 1200)])
    reflections = [(delay0, constant(-48)), (delay1, constant(40))]
    channel = Channel(lines, 16, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 1145, -40, 16, 160)
        yield from run.program_tap(1, 16 * 1008, 32, 16, 64)
        yield from run.until(1450)
        yield from run.write(delay_init(1), 16 * 1198 + 10)
        while True:
            yield from run.cycles(250)
            yield from run.read(delay_live(0))
            yield from run.read(delay_live(1))
    return Run("adapt_cross", lines, 16, channel, program, nudges,
               note="delay crossing word boundaries both ways and dithering across an integer")


def steer(tap, direction):
    """Error signs that push the delay of one tap down (-1) or up (+1) at full step.

    The sign of each selected phase is the tap's own delay regressor (or its inverse),
    so all eight sign products agree. Elsewhere the closed loop applies.
    """
    def policy(run, sim, word):
        sense = direction(len(sim.stim_clk))
        aligned = sim.core.aligned.get(word)
        if sense == 0 or aligned is None or aligned[tap] is None:
            return None
        bits = run.rng.getrandbits(WORD)
        _, _, delay_bits = aligned[tap]
        for k in range(8):
            position = 6 * k + sim.core.phase
            bit = delay_bits[k] if sense < 0 else 1 - delay_bits[k]
            bits = bits & ~(1 << position) | bit << position
        return (1, bits)
    return policy


def first_of(*policies):
    """The error signs of the first policy that steers in this line."""
    def policy(run, sim, word):
        for each in policies:
            result = each(run, sim, word)
            if result is not None:
                return result
        return None
    return policy


def run_drift_down(nudges):
    lines = 3400
    reflections = [(constant(16 * 2300 + 5), constant(-40))]
    channel = Channel(lines, 17, reflections)

    def direction(line):
        for end, sense in ((600, 0), (900, -1), (1000, 0), (1090, 1), (1500, -1), (1600, 0),
                           (1690, 1), (2100, -1), (2200, 0), (2290, 1), (2700, -1)):
            if line < end:
                return sense
        return 0

    # Then tap 1, which reads from the other bank in each cycle
    def direction_1(line):
        for end, sense in ((2780, 0), (2980, -1), (3040, 1), (3350, -1)):
            if line < end:
                return sense
        return 0

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 2304 + 9, -40, 0, 511)
        yield from run.program_tap(1, 16 * 1500, 20, 16, 64)
        while run.drive_time(run.line) < run.sim.clk_drive_time(2500):
            yield from run.cycles(200)
            yield from run.read(delay_live(0))
        yield from run.write(step(1), 511 << 16)
        while True:
            yield from run.cycles(200)
            yield from run.read(delay_live(1))
    return Run("drift_down", lines, 17, channel, program, nudges,
               err_policy=first_of(steer(0, direction), steer(1, direction_1)),
               note="delay driven down at about one UI a cycle until the reserve rule holds it, with"
                    " rises between, first on tap 0, then on tap 1")


def run_far_jump(nudges):
    lines = 2900
    reflections = [(ramp([(0, 16 * 1000 + 4), (1000, 16 * 1000 + 4), (1001, 16 * 4000 + 9)]),
                    constant(-48)), (constant(16 * 2300 + 2), constant(24))]
    channel = Channel(lines, 18, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * 997, -40, 16, 48)
        yield from run.program_tap(1, 16 * 2297, 20, 16, 48)
        yield from run.cycles(150)
        yield from run.read(delay_live(0))
        yield from run.write(delay_init(0), 16 * 3996 + 3)
        yield from run.read(delay_live(0))
        yield from run.cycles(250)
        yield from run.write(delay_init(1), 16 * 800 + 7)
        yield from run.cycles(60)
        yield from run.write(delay_init(1), 0)
        yield from run.read(delay_init(1))
        yield from run.read(delay_live(1))
        yield from run.write(delay_init(1), 0x1FFFF)
        yield from run.read(delay_init(1))
        yield from run.read(delay_live(1))
        yield from run.write(delay_init(1), 16 * 2297 + 1)
        yield from run.cycles(150)

        # Loads near D_MIN whose newest window word is read at age 2 right away
        yield from run.write(delay_init(0), 16 * 830 + 5)
        yield from run.read(delay_live(0))
        yield from run.cycles(150)
        yield from run.write(tap_ctrl(0), 0)
        yield from run.write(delay_init(0), 16 * 815 + 12)
        yield from run.write(tap_ctrl(0), 1)
        while True:
            yield from run.cycles(200)
            yield from run.read(delay_live(0))
    return Run("far_jump", lines, 18, channel, program, nudges,
               note="far delays written into running taps, clipped delay values")


def run_wraparound(nudges):
    lines = 2000
    reflections = [(constant(16 * D_MAX + 8), constant(-40)), (constant(16 * 3000 + 5), constant(30))]
    channel = Channel(lines, 19, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.program_tap(0, 16 * D_MAX + 15, -40, 16, 64)
        yield from run.program_tap(1, 16 * 2996, 20, 16, 64)
        yield from run.cycles(400)
        yield from run.read(delay_live(0))

        # Core reset: the replay enables both taps while the buffer fills
        yield from run.checkpoint("reset_fill")
        _, last = run.core_reset(run.drive_time(run.line) + 500)
        yield from run.until(last)
        while True:
            yield from run.cycles(200)
            yield from run.read(delay_live(0))
            yield from run.read(gain_live(1))
    return Run("wraparound", lines, 19, channel, program, nudges,
               note="maximum delay, buffer wrap, taps enabled during the fill after reset")


def run_unfreeze(nudges):
    lines = 2200
    reflections = [(constant(16 * 1300 + 7), constant(-44)), (constant(16 * 1900 + 10), constant(36))]
    channel = Channel(lines, 20, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.write(CTRL, 4 << 8)
        yield from run.program_tap(0, 16 * 1296, -24, 16, 48)
        yield from run.program_tap(1, 16 * 1896, 18, 16, 48)
        yield from run.cycles(100)
        yield from run.write(tap_ctrl(0), 3)
        yield from run.read(gain_live(0))
        yield from run.cycles(120)
        yield from run.read(gain_live(0))
        yield from run.write(tap_ctrl(0), 1)
        yield from run.cycles(80)

        # Tap 1 disabled but not frozen: no update may reach it
        yield from run.write(tap_ctrl(1), 0)
        yield from run.read(gain_live(1))
        yield from run.read(delay_live(1))
        yield from run.cycles(150)
        yield from run.read(gain_live(1))
        yield from run.read(delay_live(1))
        yield from run.write(tap_ctrl(1), 1)
        yield from run.cycles(80)
        yield from run.write(tap_ctrl(1), 2)
        yield from run.cycles(60)
        yield from run.write(tap_ctrl(1), 1)
        while True:
            yield from run.cycles(200)
            yield from run.read(gain_live(1))
    return Run("unfreeze", lines, 20, channel, program, nudges,
               note="freeze and unfreeze in traffic, a disabled tap left unfrozen, LMS phase 4")


def run_saturation(nudges):
    lines = 2720

    # Latency tail: from line 1800 the main path is silent and the ADC carries a
    # full-scale word every 61 lines, zero elsewhere, so the first output word that
    # each one changes stands out in the expected vectors. 61 is odd, so the words
    # fall in both banks.
    quiet = 1800
    pulses = range(2350, 2700, 61)

    def adc(line, rng):
        if line >= quiet:
            if line in pulses:
                return [-128 if pulses.index(line) % 2 else 127] * WORD
            return [0] * WORD
        segment = (line // 40) % 5
        if segment in (1, 2):
            return [-128] * WORD
        if segment == 3:
            return [127] * WORD
        if segment == 4:
            return [-128 if (i // 2) % 2 else 127 for i in range(WORD)]
        return None

    reflections = [(ramp([(0, 16 * 900), (1000, 16 * 900), (1001, 16 * 760)]),
                    ramp([(0, 0), (1000, 0), (1001, -200)]))]
    channel = Channel(quiet, 21, reflections, adc_override=adc, main_level=120, main_noise=40)
    for line in range(quiet, lines):
        channel.adc.append(adc(line, None))
        channel.main.append([0] * WORD)
        channel.target.append([0] * WORD)

    def program(run):
        yield from run.power_up()
        yield from run.write(gain_init(0), 0x80)
        yield from run.write(tap_ctrl(0), 3)
        yield from run.write(delay_init(1), 16 * 1400)
        yield from run.write(gain_init(1), 0x80)
        yield from run.write(tap_ctrl(1), 3)
        yield from run.cycles(250)
        yield from run.write(gain_init(1), 127)
        yield from run.write(gain_init(0), 127)
        yield from run.cycles(120)

        # Tap 0 adapts towards a reflection beyond the gain range and below D_MIN
        yield from run.write(tap_ctrl(1), 0)
        yield from run.write(delay_init(0), 16 * D_MIN + 3)
        yield from run.write(gain_init(0), 0x80)
        yield from run.write(step(0), 255 | 511 << 16)
        yield from run.write(tap_ctrl(0), 1)
        while run.drive_time(run.line) < run.sim.clk_drive_time(quiet):
            yield from run.cycles(150)
            yield from run.read(gain_live(0))
            yield from run.read(delay_live(0))

        # Tap 0 frozen at D_MIN (a delay of 0 is clipped to it) with gain 127
        yield from run.checkpoint("latency")
        yield from run.write(tap_ctrl(0), 3)
        yield from run.write(delay_init(0), 0)
        yield from run.write(gain_init(0), 127)
        yield from run.read(delay_live(0))
        ready = run.clk_line_at(run.drive_time(run.line))
        if ready > pulses[0] - 40:
            raise AssertionError("saturation: tap 0 is set in clk line %d, too close to the first"
                                 " latency word in line %d" % (ready, pulses[0]))
        while True:
            yield from run.cycles(200)
            yield from run.read(delay_live(0))
    def direction(line):
        return -1 if 1500 <= line < 1650 else 0

    return Run("saturation", lines, 21, channel, program, nudges, err_probability=1.0,
               err_policy=steer(0, direction),
               note="gains of -128 on samples of -128, outputs saturating both ways, accumulator limits;"
                    " then tap 0 frozen at D_MIN on isolated full-scale ADC words over a silent main path")


def run_latency_phase(nudges):
    lines = 3500
    reflections = [(constant(16 * 1500 + 10), constant(-44)), (constant(16 * 2200 + 6), constant(40))]
    channel = Channel(lines, 22, reflections)

    def program(run):
        yield from run.power_up()
        yield from run.write(CTRL, 7 | 3 << 8)
        yield from run.program_tap(0, 16 * 1496, -24, 16, 48)
        yield from run.program_tap(1, 16 * 2196, 20, 16, 48)
        yield from run.cycles(450)
        yield from run.read(delay_live(0))
        yield from run.write(CTRL, 31 | 7 << 8)
        yield from run.read(CTRL)
        yield from run.cycles(450)
        yield from run.read(delay_live(0))
        yield from run.write(CTRL, 18 | 1 << 8)
        yield from run.cycles(200)
        yield from run.read(gain_live(0))
        yield from run.cycles(100)
        yield from test_mode_phase(run)
        while True:
            yield from run.cycles(200)
            yield from run.read(gain_live(0))
    return Run("latency_phase", lines, 22, channel, program, nudges,
               note="error latencies 7, 31 and 18, LMS phases 3, 7 (stored as 5) and 1, two taps;"
                    " then both resets, an APB reset and a core reset in test mode")


def run_delay_cap(nudges):
    taps = 3
    lines = 2600
    reflections = [(constant(16 * 8191 + 15), constant(-40))]
    channel = Channel(lines, 23, reflections)

    # Tap 0 is driven up from just below the cap, down and up again, then tap 2
    # from the cap itself
    def direction_0(line):
        for end, sense in ((1200, 1), (1300, -1), (1500, 1)):
            if line < end:
                return sense
        return 0

    def direction_2(line):
        return 1 if line >= 1500 else 0

    def program(run):
        yield from run.power_up()
        yield from run.write(CTRL, 0)
        yield from run.program_tap(2, 0x1FFFF, -30, 0, 0)
        yield from run.read(delay_init(2))
        yield from run.program_tap(0, 16 * 8189 + 7, 50, 0, 511)
        while run.drive_time(run.line) < run.sim.clk_drive_time(1450):
            yield from run.cycles(20)
            yield from run.read(delay_live(0))
        yield from run.write(step(2), 511 << 16)
        while True:
            yield from run.cycles(20)
            yield from run.read(delay_live(2))
            yield from run.read(delay_live(0))
    return Run("delay_cap", lines, 23, channel, program, nudges, err_probability=1.0, taps=taps,
               err_policy=first_of(steer(0, direction_0), steer(2, direction_2)),
               note="three taps, delays driven into the 17-bit cap of 8,191 15/16 UI",
               check=check_delay_cap)


def check_delay_cap(run, sim):
    """Every live delay read lies in [D_MIN x 16, 131071], and taps 0 and 2 reach the cap."""
    low = 16 * delay_min(run.taps)
    high = delay_high(run.taps) >> 8
    problems = []
    at_cap = set()
    for _, _, address, _, response in run.log:
        if address not in (delay_live(0), delay_live(1), delay_live(2)) or response is None or response[0]:
            continue
        if not low <= response[1] <= high:
            problems.append("DELAY_LIVE at 0x%03x reads %d, outside [%d, %d]" % (address, response[1], low, high))
        if response[1] == high:
            at_cap.add(address)
    if high != 131071:
        problems.append("the delay cap at N = %d is %d, not 131071" % (run.taps, high))
    for tap in (0, 2):
        if delay_live(tap) not in at_cap:
            problems.append("no read of tap %d's DELAY_LIVE gives the cap" % tap)
    return problems


RUNS = [run_workload, run_reset_core, run_reset_apb, run_reset_both, run_apb_lms_meet,
        run_adapt_cross, run_drift_down, run_far_jump, run_wraparound, run_unfreeze,
        run_saturation, run_latency_phase, run_delay_cap]


# Files

def pack(samples, bits):
    value = 0
    mask = (1 << bits) - 1
    for i, sample in enumerate(samples):
        value |= (sample & mask) << (bits * i)
    return value


def write_case(folder, command, sim):
    os.makedirs(folder, exist_ok=True)
    header = "// %s\n" % command
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        handle.write(header)
        handle.write("%x\n%x\n%x\n" % (sim.pclk_start, sim.clk_lines, sim.pclk_lines))
    with open(os.path.join(folder, "stim_clk.hex"), "w") as handle:
        handle.write(header)
        for test_mode, (rst_n, err_valid, err_sign, main, adc) in zip(sim.stim_test_mode, sim.stim_clk):
            value = (test_mode << 914 | rst_n << 913 | err_valid << 912 | err_sign << 864
                     | pack(main, 10) << 384 | pack(adc, 8))
            handle.write("%0229x\n" % value)
    with open(os.path.join(folder, "expect_clk.hex"), "w") as handle:
        handle.write(header)
        for check, valid, data in sim.expect_clk:
            handle.write("%0121x\n" % (check << 481 | valid << 480 | pack(data, 10)))
    with open(os.path.join(folder, "stim_pclk.hex"), "w") as handle:
        handle.write(header)
        for presetn, psel, penable, pwrite, paddr, pwdata in sim.stim_pclk:
            value = presetn << 47 | psel << 46 | penable << 45 | pwrite << 44 | paddr << 32 | pwdata
            handle.write("%012x\n" % value)
    with open(os.path.join(folder, "expect_pclk.hex"), "w") as handle:
        handle.write(header)
        for output in sim.expect_pclk:
            access, check, pready, pslverr, prdata = output if output is not None else (0, 0, 0, 0, 0)
            handle.write("%09x\n" % (access << 35 | check << 34 | pready << 33 | pslverr << 32 | prdata))


def summary(run, sim):
    stats = sim.core.stats
    valid = [line[1] for line in sim.expect_clk]
    first = valid.index(1) if 1 in valid else len(valid)
    steady = valid[first:]
    rate = 48.0 * sum(steady) / len(steady) if steady else 0.0
    errors = sum(1 for entry in run.log if entry[4] is not None and entry[4][0])
    waits = sum(1 for entry in run.log if entry[4] is None)
    checked_clk = sum(line[0] for line in sim.expect_clk)
    checked_pclk = sum(1 for line in sim.expect_pclk if line is not None and line[1])
    access_pclk = sum(1 for line in sim.expect_pclk if line is not None and line[0])
    text = ["%s: %d clk lines (%d checked), %d pclk lines (%d checked, %d in access), %d APB"
            " transfers (%d with pslverr, %d abandoned)" % (run.name, sim.clk_lines, checked_clk,
                                                            sim.pclk_lines, checked_pclk, access_pclk,
                                                            len(run.log), errors, waits),
            "  %s" % run.note,
            "  loads %(loads)d, loads meeting an update %(loads_meeting_updates)d, updates %(updates)d,"
            " stale updates %(stale_updates)d, unmutes %(unmutes)d, contributing tap words"
            " %(contributing_words)d" % stats,
            "  integer falls applied %(falls_applied)d, held by the reserve rule %(falls_held)d,"
            " tried from 48k+1 to 48k %(boundary_falls)d, rises from 48k to 48k+1 %(boundary_rises)d,"
            " gain saturations %(gain_saturations)d, delay saturations %(delay_saturations)d" % stats]
    text.append("  closest crossing of a synchronized signal to a receiving edge: %s ps" % sim.crossing_margin)
    if run.name == "workload":
        text.append("  FIGURE samples_per_cycle %.2f (from clk line %d)" % (rate, first))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="run names, all when none")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    options = parser.parse_args()
    selected = [make for make in RUNS if not options.runs or make.__name__[4:] in options.runs]
    failed = False
    for make in selected:
        nudges = {}
        for _ in range(40):
            run = make(nudges)
            sim = Simulation(run.taps, CLK_PERIOD, PCLK_START, run.lines, run)
            sim.run()
            if not sim.crossing_problems:
                break
            time = sim.crossing_problems[0][0]
            place = max((mark for mark in run.marks.items() if mark[1] <= time), key=lambda mark: mark[1])
            nudges[place[0]] = nudges.get(place[0], 0) + 1
        print(summary(run, sim))
        problems = run.check(run, sim) if run.check is not None else []
        for problem in problems:
            failed = True
            print("  CHECK " + problem)
        if nudges:
            print("  waits added to keep crossings clear: %s" % ", ".join(
                "%s %d" % item for item in sorted(nudges.items())))
        if sim.crossing_problems:
            failed = True
            for _, problem in sim.crossing_problems[:5]:
                print("  CROSSING " + problem)
        command = "python3 model/make_cases.py %s" % run.name
        write_case(os.path.join(options.out, run.name), command, sim)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
