#!/usr/bin/env python3
"""Exhaustive test of the fetch schedule against short windows and deep falls, counted in read cycles."""

import argparse
import sys
import time
from collections import deque

from ffe_model import WORD, delay_max, delay_min, schedule, window

FAR = 1 << 20
SETTLE = 8
DEPTH = 64
UNMUTE_BOUND = 8


# The deepest fall runs from a load at 48k + 46 down to 48(k - N - 1) + 1
def fall_bound(taps):
    return 45 + WORD * (taps + 1)


class SlotChecks:
    """Counts and misses of the optional slot checks at one tap count."""

    def __init__(self, options):
        self.slot0 = options.check_slot0
        self.slot2 = options.check_slot2
        self.steps = 0
        self.reads = {True: 0, False: 0}
        self.slot0_reads = 0
        self.falls = 0
        self.lone_slot2 = 0
        self.slot2_unread = 0
        self.examples = []

    def read(self, taps, tap, t, delay, muted, read_slot):
        if not self.slot0:
            return
        self.steps += 1
        if read_slot is None:
            return
        self.reads[muted] += 1
        if read_slot == 0:
            self.slot0_reads += 1
            if len(self.examples) < 5:
                self.examples.append("N=%d tap %d cycle %d delay %d: %s read into slot 0"
                                     % (taps, tap, t, delay, "muted" if muted else "unmuted"))

    def fall(self, taps, tap, t, delay, base_before, present, lower):
        """A fall judged by the hold outcome, with lower the outcome at the lower delay."""
        # A fall from offset 47 moves the base by two and is judged by the fall outcome
        if not self.slot2 or delay % WORD == 47:
            return
        self.falls += 1
        base, _, count, _, read_slot, _, _, _ = lower
        shifted = present >> (base - base_before)

        # Secure mask, as in the reserve rule
        bank = (tap + t) % taps
        top = count - 1
        while (base + top) % taps != bank:
            top += 1
        missing = ((1 << (top + 1)) - 1) & ~shifted
        if missing != 1 << 2:
            return
        self.lone_slot2 += 1
        if read_slot != 2:
            self.slot2_unread += 1
            if len(self.examples) < 5:
                self.examples.append("N=%d tap %d cycle %d fall from %d present %s: slot 2 is the only"
                                     " missing slot of the mask and the read goes to slot %s"
                                     % (taps, tap, t, delay, bin(shifted), read_slot))

    def finish(self, taps, report):
        if self.slot0:
            misses = []
            if self.slot0_reads:
                misses.append("%d reads into slot 0" % self.slot0_reads)
            if not self.reads[True] or not self.reads[False]:
                misses.append("no muted or no unmuted read seen")
            print("N=%d slot 0 check: %d scheduler steps, %d reads (%d muted, %d unmuted),"
                  " %d reads into slot 0: %s"
                  % (taps, self.steps, self.reads[True] + self.reads[False], self.reads[True],
                     self.reads[False], self.slot0_reads, "FAIL" if misses else "pass"))
            report.extend("N=%d slot 0 check: %s" % (taps, miss) for miss in misses)
        if self.slot2:
            misses = []
            if self.slot2_unread:
                misses.append("%d falls with a lone missing slot 2 that is not read" % self.slot2_unread)
            if not self.lone_slot2:
                misses.append("no fall with slot 2 the only missing slot seen")
            print("N=%d slot 2 check: %d unmuted falls judged by the hold outcome, %d with slot 2"
                  " the only missing slot of the secure mask, %d of them without a read of slot 2: %s"
                  % (taps, self.falls, self.lone_slot2, self.slot2_unread, "FAIL" if misses else "pass"))
            report.extend("N=%d slot 2 check: %s" % (taps, miss) for miss in misses)
        report.extend(self.examples)


class FallDepth:
    """Largest fall of the integer delay below the loaded delay, over the closure graph."""

    def __init__(self, taps, options):
        self.taps = taps
        self.bound = options.check_fall_bound
        if self.bound is True:
            self.bound = fall_bound(taps)
        self.worst = None
        self.loads = 0
        self.measured = 0
        self.middle = (delay_min(taps) + delay_max(taps)) // 2

    def measure(self, tap, states, loads, earlier):
        self.measured += 1

        # Lowest reachable delay of every state. States are taken in ascending delay and
        # each one claims all unclaimed states that reach it, so the first claim is the lowest.
        lowest = {}
        toward = {}
        for source in sorted(states):
            if source in lowest:
                continue
            lowest[source] = source[0]
            queue = deque([source])
            while queue:
                state = queue.popleft()
                for previous in earlier.get(state, ()):
                    if previous not in lowest:
                        lowest[previous] = source[0]
                        toward[previous] = state
                        queue.append(previous)

        # Of equal falls the example is the one loaded nearest the middle of the range
        for state in sorted(loads):
            self.loads += 1
            fall = state[0] - lowest[state]
            rank = (fall, -abs(state[0] - self.middle))
            if self.worst is not None and rank <= self.worst[0]:
                continue
            path = [state[0]]
            current = state
            while current in toward:
                current = toward[current]
                path.append(current[0])
            self.worst = (rank, tap, loads[state], bin(state[1]), path)

    def finish(self, report):
        if self.measured < self.taps:
            if self.bound is not None:
                report.append("N=%d fall check: the closure stopped after %d of %d taps, so the fall"
                              " was not measured" % (self.taps, self.measured, self.taps))
            return
        (fall, _), tap, origin, present, path = self.worst
        steps = [after - before for before, after in zip(path, path[1:])]
        print("N=%d fall: largest fall below the loaded delay %d UI over %d load states, tap %d %s at %d"
              " present %s, highest %d, lowest %d after %d steps (%d down, %d held, %d up)"
              % (self.taps, fall, self.loads, tap, origin, path[0], present, max(path), min(path),
                 len(steps), steps.count(-1), steps.count(0), steps.count(1)))
        print("N=%d fall path: %s" % (self.taps, runs(steps)))
        if self.bound is None:
            return
        verdict = "FAIL" if fall > self.bound else "pass"
        print("N=%d fall check: largest fall %d UI, bound %d UI: %s" % (self.taps, fall, self.bound, verdict))
        if fall > self.bound:
            report.append("N=%d fall check: tap %d %s at %d falls %d UI, beyond the bound of %d UI"
                          % (self.taps, tap, origin, path[0], fall, self.bound))


def runs(steps):
    """Step sequence as runs, such as -1x12 +1 0x3."""
    parts = []
    index = 0
    while index < len(steps):
        end = index
        while end < len(steps) and steps[end] == steps[index]:
            end += 1
        change = "%+d" % steps[index] if steps[index] else "0"
        parts.append(change if end - index == 1 else "%sx%d" % (change, end - index))
        index = end
    return " ".join(parts)


def scheduled(taps, tap, t, delay, base, present, muted, options, checks):
    """Steps 3 to 5 of a cycle that the tap takes."""
    # The first-read-lowest fault acts only in the cycle of a load, which has no base
    read_ahead = options.read_ahead and not (options.fault == "first-read-lowest" and base is None)
    result = schedule(taps, tap, t, delay, base, present, muted, read_ahead)
    checks.read(taps, tap, t, delay, muted, result[4])
    return result


def fall_allowed(delay, lower, rule):
    """The reserve rule for a fall of the integer delay by one."""
    if rule == "off":
        return True
    if rule != "secure" and delay % WORD != 1:
        return True
    return lower[{"window": 5, "full": 6, "secure": 7}[rule]]


def step(taps, tap, t, delay, present, muted, change, options, checks):
    """One cycle of an adapting tap. Returns (delay, present, muted, short)."""
    base = window(t - 1, delay)[0]
    low, high = delay_min(taps), delay_max(taps)
    target = min(max(delay + change, low), high)
    if target == delay - 1:
        # The fall-from-top fault judges the fall as if the tap were muted, so its read
        # runs from the top of the queue. The read that the tap then takes is unchanged.
        lower = schedule(taps, tap, t, target, base, present, options.fault == "fall-from-top",
                         options.read_ahead)
        checks.fall(taps, tap, t, delay, base, present, lower)
        if not fall_allowed(delay, lower, options.reserve):
            target = delay
    _, _, _, present, _, complete, full, _ = scheduled(taps, tap, t, target, base, present, muted,
                                                       options, checks)
    short = not muted and not complete
    return target, present, muted and not full, short


def load_and_wait(taps, tap, t, delay, options, checks, limit=64):
    """Load at cycle t and hold the delay. Returns (cycles to unmute, t, present)."""
    present = 0
    base = None
    for cycle in range(limit):
        result = scheduled(taps, tap, t, delay, base, present, True, options, checks)
        present, full = result[3], result[6]
        base = window(t, delay)[0]
        t += 1
        if full:
            return cycle + 1, t, present
    return None, t, present


def bounded(taps, options, report, checks):
    """Every step sequence of DEPTH cycles from settled starts at chosen positions."""
    low, high = delay_min(taps), delay_max(taps)
    positions = [low // WORD, low // WORD + 1, (low + high) // (2 * WORD),
                 high // WORD - 1, high // WORD]
    starts = 0
    states = 0
    worst_unmute = 0
    for word in positions:
        for offset in range(WORD):
            delay = word * WORD + offset
            if not low <= delay <= high:
                continue
            for tap in range(taps):
                for parity in range(taps):
                    starts += 1
                    t = FAR + parity
                    cycles, t, present = load_and_wait(taps, tap, t, delay, options, checks)
                    if cycles is None or cycles > UNMUTE_BOUND:
                        report.append("N=%d tap %d delay %d: no unmute within %d cycles"
                                      % (taps, tap, delay, UNMUTE_BOUND))
                        continue
                    worst_unmute = max(worst_unmute, cycles)
                    for _ in range(SETTLE):
                        delay, present, _, short = step(taps, tap, t, delay, present, False, 0,
                                                        options, checks)
                        t += 1
                        if short:
                            report.append("N=%d tap %d delay %d: short while settling" % (taps, tap, delay))
                    level = {(delay, present)}
                    for depth in range(options.depth):
                        following = set()
                        for state_delay, state_present in level:
                            for change in (-1, 0, 1):
                                result = step(taps, tap, t, state_delay, state_present, False,
                                              change, options, checks)
                                if result[3]:
                                    report.append("N=%d tap %d start %d parity %d: short window at step %d, delay %d"
                                                  % (taps, tap, word * WORD + offset, parity, depth + 1, result[0]))
                                    return starts, states, worst_unmute
                                following.add((result[0], result[1]))
                        states += len(following)
                        level = following
                        t += 1
    return starts, states, worst_unmute


def closure(taps, options, report, checks, depth):
    """All states reachable by loads at any delay followed by any step sequence."""
    low, high = delay_min(taps), delay_max(taps)
    total = 0
    worst_unmute = 0
    for tap in range(taps):
        # The bank match depends on the tap and the delay only, so one t serves.
        t = FAR
        seen = set()
        frontier = []
        loads = {}
        for delay in range(low, high + 1):
            cycles, _, present = load_and_wait(taps, tap, t, delay, options, checks)
            if cycles is None or cycles > UNMUTE_BOUND:
                report.append("N=%d tap %d delay %d: no unmute within %d cycles after a load"
                              % (taps, tap, delay, UNMUTE_BOUND))
                return total, worst_unmute
            worst_unmute = max(worst_unmute, cycles)
            state = (delay, present)
            loads[state] = "loaded"
            if state not in seen:
                seen.add(state)
                frontier.append(state)
        filled = fill_states(taps, tap, options, report, seen, checks)
        for state in filled:
            loads[state] = "loaded during the buffer fill"
        frontier.extend(filled)

        earlier = {}
        while frontier:
            delay, present = frontier.pop()
            for change in (-1, 0, 1):
                result = step(taps, tap, t, delay, present, False, change, options, checks)
                if result[3]:
                    report.append("N=%d tap %d: short window from delay %d present %s step %+d"
                                  % (taps, tap, delay, bin(present), change))
                    return total + len(seen), worst_unmute
                state = (result[0], result[1])
                earlier.setdefault(state, []).append((delay, present))
                if state not in seen:
                    seen.add(state)
                    frontier.append(state)
        total += len(seen)
        depth.measure(tap, seen, loads, earlier)
    return total, worst_unmute


def fill_states(taps, tap, options, report, seen, checks):
    """Loads while the buffer fills after a reset, held until the window is complete.

    Returns the unmuted states reached, as starts for the closure. Loads earlier than
    the range below see an empty queue until its first word is written, as the
    earliest load of the range does.
    """
    low, high = delay_min(taps), delay_max(taps)
    slots = taps + 3
    found = []
    for delay in range(low, high + 1):
        lead = window(0, delay)[0]
        ready = -lead - 1
        first = max(0, ready - slots - 2)
        last = min(64 * taps - 1, ready + 2)
        for start in range(first, last + 1):
            present = 0
            base = None
            t = start
            for _ in range(64 * taps + 64):
                result = scheduled(taps, tap, t, delay, base, present, True, options, checks)
                present, full = result[3], result[6]
                base = window(t, delay)[0]
                t += 1
                if full:
                    break
            else:
                report.append("N=%d tap %d delay %d: load in fill cycle %d never unmutes"
                              % (taps, tap, delay, start))
                return found
            waited = t - max(start, ready)
            if waited > UNMUTE_BOUND:
                report.append("N=%d tap %d delay %d: load in fill cycle %d unmutes %d cycles late"
                              % (taps, tap, delay, start, waited))
                return found
            state = (delay, present)
            if state not in seen:
                seen.add(state)
                found.append(state)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reserve", choices=["secure", "full", "window", "off"], default="secure",
                        help="fall check: secure after the step (model), full or complete window at"
                             " a fall from 48k + 1 to 48k, or none")
    parser.add_argument("--depth", type=int, default=DEPTH)
    parser.add_argument("--read-lowest", dest="read_ahead", action="store_false",
                        help="read the lowest free slot also while muted")
    parser.add_argument("--taps", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--skip-closure", action="store_true")
    parser.add_argument("--check-slot0", action="store_true",
                        help="also check that no read, muted or unmuted, lands in slot 0 of the queue")
    parser.add_argument("--check-slot2", action="store_true",
                        help="also check that every unmuted fall judged by the hold outcome (not from"
                             " offset 47), in which slot 2 is the only missing slot of the secure"
                             " mask, reads slot 2 in that cycle")
    parser.add_argument("--fault", choices=["first-read-lowest", "fall-from-top"],
                        help="plant a fault for the slot checks: a muted tap reads the lowest free"
                             " slot in the cycle of its load, or the outcome that judges a fall reads"
                             " the highest free slot")
    parser.add_argument("--check-fall-bound", nargs="?", type=int, const=True, metavar="UI",
                        help="also check that no running tap falls further below its loaded delay"
                             " than 45 + 48 (N + 1) UI, or than UI if given")
    options = parser.parse_args()
    if options.check_fall_bound is not None and options.skip_closure:
        parser.error("--check-fall-bound needs the closure")

    report = []
    begin = time.time()
    for taps in options.taps:
        checks = SlotChecks(options)
        depth = FallDepth(taps, options)
        starts, states, unmute = bounded(taps, options, report, checks)
        print("N=%d bounded: %d starts (5 word positions x 48 offsets x %d taps x %d start cycles mod N,"
              " less illegal delays), every sequence of %d steps in {-1,0,+1} = %d x 3^%d sequences,"
              " %d distinct states, worst unmute %d cycles"
              % (taps, starts, taps, taps, options.depth, starts, options.depth, states, unmute))
        if not report and not options.skip_closure:
            total, unmute = closure(taps, options, report, checks, depth)
            print("N=%d closure: loads at every delay %d to %d (also during the buffer fill), then"
                  " every step sequence of any length: %d reachable states, worst unmute %d cycles"
                  % (taps, delay_min(taps), delay_max(taps), total, unmute))
        checks.finish(taps, report)
        if not options.skip_closure:
            depth.finish(report)
        print("N=%d done at %.0f s" % (taps, time.time() - begin))
        if report:
            break
    print("elapsed %.0f s" % (time.time() - begin))
    for line in report[:10]:
        print("  " + line)
    print("SCHEDULE TEST %s" % ("FAIL" if report else "PASS"))
    return 1 if report else 0


if __name__ == "__main__":
    sys.exit(main())
