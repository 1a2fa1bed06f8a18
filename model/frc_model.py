#!/usr/bin/env python3
"""FRC reference model: admission, binning with parity, ring credits, egress framing, counters, parity alarm."""

import argparse
import sys

FRACTION_BITS = 16
ONE = 1 << FRACTION_BITS
BUCKET_FLOOR = -524288 * ONE
WORDS_LIMIT = 262143

PASS, BUFFERED, DECIMATED, SKIPPED = 0, 1, 2, 3

MARKER_START, MARKER_END = 0x02, 0x03
TYPE_LINE = 0x01
CONFIG_WRITE, CONFIG_READ = 0x04, 0x05

CONTROL, PARITY_ERRORS, BAD_BEATS = 0x00, 0x26, 0x28


# parity helpers

def byte_parity(value):
    return bin(value & 0xFF).count("1") & 1


def parity_bits(data):
    return sum(byte_parity(data >> (8 * i)) << i for i in range(32))


def byte_check(data, parity, index):
    return byte_parity(data >> (8 * index)) ^ ((parity >> index) & 1)


# ingress checks

def header_drop(tdest, contexts, credits_held, checks_good, kind, count=0, ring_words=0, awaiting_early_end=False):
    """Why the ingress drops a header's packet to its tlast, or None when it takes the header.

    The reasons are tried in the order of the table of ingress outcomes, and the first that holds
    is returned. A header of a tdest of N or above is charged to nothing, whatever credits_held says.
    """
    if tdest >= contexts:
        return "tdest"
    if credits_held == 0:
        return "credit"
    if not checks_good:
        return "check"
    if kind not in (TYPE_LINE, MARKER_START, MARKER_END, CONFIG_WRITE, CONFIG_READ):
        return "type"
    if kind == TYPE_LINE and count > ring_words - 1:
        return "count"
    if awaiting_early_end:
        return "early end"
    return None


# admission

class Bucket:
    def __init__(self, rate=0, depth=0, pass_level=0, decimate_level=0, enable=1):
        self.rate = rate
        self.depth = depth
        self.pass_level = pass_level
        self.decimate_level = decimate_level
        self.enable = enable
        self.value = 0
        self.words = 0

    def count_words(self, words):
        self.words = min(self.words + words, WORDS_LIMIT)

    def step(self, tick=False, frame_end=False):
        # tick and frame end in one cycle make one three-input sum
        total = self.value
        if tick:
            total += self.rate
        if frame_end:
            total -= self.words * ONE
            self.words = 0
        self.value = max(min(total, self.depth * ONE), BUCKET_FLOOR)

    def integer(self):
        return self.value >> FRACTION_BITS

    def decide(self, isp_behind):
        if not self.enable:
            return PASS
        level = self.integer()
        if level >= self.pass_level:
            return BUFFERED if isp_behind else PASS
        if level >= self.decimate_level:
            return DECIMATED
        return SKIPPED


class GrayTicks:
    def __init__(self):
        self.previous = None

    @staticmethod
    def to_binary(code):
        value = 0
        while code:
            value ^= code
            code >>= 1
        return value

    def sample(self, code):
        if self.previous is None:
            self.previous = code
            return 0
        if code == self.previous:
            return 0
        successor = (self.to_binary(self.previous) + 1) & 0xFF
        ticked = self.to_binary(code) == successor
        self.previous = code
        return 1 if ticked else 0


# binning

def bin_pair(data_a, parity_a, data_b, parity_b):
    """Merge two pixel beats into one, parity carried by the checks of the inputs."""
    out_data = 0
    out_parity = 0
    for half, (data, parity) in enumerate(((data_a, parity_a), (data_b, parity_b))):
        if data is None:
            continue
        for m in range(4):
            for lane in range(2):
                first = 4 * m + lane
                second = first + 2
                a = (data >> (16 * first)) & 0xFFFF
                b = (data >> (16 * second)) & 0xFFFF
                pixel = (a + b) >> 1
                checks = 0
                for source in (first, second):
                    checks ^= byte_check(data, parity, 2 * source)
                    checks ^= byte_check(data, parity, 2 * source + 1)
                slot = 8 * half + 2 * m + lane
                out_data |= pixel << (16 * slot)
                for k in range(2):
                    bit = byte_parity(pixel >> (8 * k)) ^ checks
                    out_parity |= bit << (2 * slot + k)
    return out_data, out_parity


def bin_line(beats):
    """beats: list of (data, parity) pixel beats. Returns output beats and merged count."""
    out = []
    for i in range(0, len(beats), 2):
        low = beats[i]
        high = beats[i + 1] if i + 1 < len(beats) else (None, 0)
        out.append(bin_pair(low[0], low[1], high[0], high[1]))
    return out, len(beats) // 2


def bin_line_cut(beats, charged):
    """A binned line whose tlast beat is dropped after the written pixel beats in beats.

    With the beat charged, a held half leaves as the last word and only completed pairs count as
    merged. Without a credit the held half is lost and counts as merged. Returns the output beats,
    BEATS_MERGED, BEATS_DROPPED and BAD_BEATS added by the line.
    """
    pairs = len(beats) // 2
    held = len(beats) % 2 == 1
    out, _ = bin_line(beats)
    if held and not charged:
        return out[:-1], pairs + 1, 0, 1
    return out, pairs, int(charged), int(not charged)


# ring credits

class Credits:
    def __init__(self, rows):
        self.size = 4 * rows
        self.max_packet = self.size
        self.high_watermark = self.size
        self.low_watermark = 2 * rows
        self.used = 0

    def write_max_packet(self, value):
        self.max_packet = min(max(value, 1), self.size)
        if self.high_watermark < self.max_packet:
            self.high_watermark = self.max_packet

    def write_high_watermark(self, value):
        self.high_watermark = min(max(value, self.max_packet), self.size)

    def write_low_watermark(self, value):
        self.low_watermark = min(value, self.size)

    def cycle(self, grant_wanted=False, sent=0, given_back=0):
        granted = grant_wanted and self.used < self.high_watermark
        self.used += int(granted) - sent - given_back
        assert 0 <= self.used <= self.size
        return granted


def ring_place(context, word, rows):
    row = context * rows + (word // 4) % rows
    return (word + context) % 4, row


# egress framing

def egress_frame(words, early_end=None, left_before_end=False):
    """words: list of header-first packet words as (data, parity).

    Returns (data, parity, tlast) beats. early_end is the index of the last
    written word of a packet that ended early, left_before_end tells that the
    word had gone when the end was recorded.
    """
    beats = []
    header = words[0][0]
    kind = header & 0xFF
    count = (header >> 32) & 0xFFFF if kind == TYPE_LINE else 0
    for index, (data, parity) in enumerate(words):
        tlast = index == count or index == early_end and not left_before_end
        beats.append((data, parity, tlast))
        if tlast:
            return beats
    if early_end is not None and left_before_end:
        beats.append((0, (1 << 32) - 1, True))
    return beats


# counters

COUNTER_TOP = 0xFFFF


def count_event(count, saturating):
    """One event of a 16-bit counter. PARITY_ERRORS and BAD_BEATS saturate, the others wrap."""
    if saturating:
        return min(count + 1, COUNTER_TOP)
    return (count + 1) & COUNTER_TOP


# parity alarm

# edges from the ingress sample of a write's header to the edge that clears parity_error
CLEAR_DELAY = 3


def alarm_next(alarm, mismatch=False, clear=False, reset=False):
    """parity_error after one edge.

    mismatch: a mismatching egress beat on the ports in the cycle before the edge. clear: the edge
    is the clear edge of an accepted write to PARITY_ERRORS. The set wins over the clear.
    """
    if reset:
        return False
    if mismatch:
        return True
    return alarm and not clear


def clears_alarm(kind, address, accepted):
    """Whether a header sampled at the ingress clears parity_error CLEAR_DELAY edges later."""
    return accepted and kind == CONFIG_WRITE and address == PARITY_ERRORS


class ParityAlarm:
    """parity_error and the PARITY_ERRORS counts of every context, edge by edge."""

    def __init__(self, contexts):
        self.contexts = contexts
        self.edge = 0
        self.reset()

    def reset(self):
        self.alarm = False
        self.counts = [0] * self.contexts
        self.clear_edges = set()

    def step(self, header=None, mismatch_context=None, reset=False):
        """One edge, returning parity_error after it.

        header: (type, address, accepted) of a header sampled at this edge. mismatch_context: the
        context of a mismatching egress beat on the ports in the cycle before the edge.
        """
        self.edge += 1
        if reset:
            self.reset()
            return self.alarm
        clear = self.edge in self.clear_edges
        self.clear_edges.discard(self.edge)
        mismatch = mismatch_context is not None
        if mismatch:
            self.counts[mismatch_context] = count_event(self.counts[mismatch_context], True)
        self.alarm = alarm_next(self.alarm, mismatch, clear)
        if header is not None and clears_alarm(*header):
            self.clear_edges.add(self.edge + CLEAR_DELAY)
        return self.alarm

    def run(self, edges, header=None, mismatch_edges=(), mismatch_context=0):
        """Several edges, counted from 1, with header sampled at the first and a mismatching beat
        before each edge in mismatch_edges. Returns parity_error after each edge."""
        levels = []
        for k in range(1, edges + 1):
            levels.append(self.step(header if k == 1 else None,
                                    mismatch_context if k in mismatch_edges else None))
        return levels


# self-test

def line_header(count, flags=0, line=0):
    return TYPE_LINE | flags << 8 | line << 16 | count << 32


def pixels(values):
    data = 0
    for j, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * j)
    return data


def check(name, got, want, results):
    results.append((name, got, want))


def self_test(wrong_expectation=False):
    results = []

    # bucket gains, cap and frame debit
    bucket = Bucket(rate=0x18000, depth=10, pass_level=3, decimate_level=1)
    for _ in range(4):
        bucket.step(tick=True)
    check("bucket after four ticks of 1.5", bucket.value, 6 * ONE, results)
    bucket.count_words(5)
    bucket.step(tick=True, frame_end=True)
    check("tick and frame end together", bucket.value, 6 * ONE + 0x18000 - 5 * ONE, results)
    check("integer part", bucket.integer(), 2, results)
    check("decision at 2", bucket.decide(False), DECIMATED, results)
    for _ in range(10):
        bucket.step(tick=True)
    check("capped at depth", bucket.value, 10 * ONE, results)
    check("pass, ISP behind", bucket.decide(True), BUFFERED, results)
    bucket.count_words(300000)
    bucket.step(frame_end=True)
    check("word count saturates", bucket.integer(), 10 - WORDS_LIMIT, results)
    check("skipped", bucket.decide(False), SKIPPED, results)

    # rounding towards minus infinity
    negative = Bucket()
    negative.value = -ONE // 2
    check("integer of -0.5", negative.integer(), -1, results)
    check("disabled passes", Bucket(enable=0, pass_level=5).decide(False), PASS, results)

    # Gray time base
    ticks = GrayTicks()
    codes = [0b000, 0b001, 0b001, 0b011, 0b110, 0b111]
    counted = [ticks.sample(code) for code in codes]
    check("Gray ticks, first sample and a jump count nothing", counted, [0, 1, 0, 1, 0, 1], results)

    # binning of one pair, hand-worked
    low = pixels([10, 20, 13, 31] + [0] * 12)
    high = pixels([1, 2, 4, 6] + [0] * 12)
    data, parity = bin_pair(low, parity_bits(low), high, parity_bits(high))
    want = pixels([11, 25, 0, 0, 0, 0, 0, 0, 2, 4, 0, 0, 0, 0, 0, 0])
    check("binned pixels", data, want, results)
    check("binned parity of good input", parity, parity_bits(want), results)

    # one flipped input parity bit carries into both bytes of its output pixel
    bad_parity = parity_bits(low) ^ (1 << 4)
    data, parity = bin_pair(low, bad_parity, high, parity_bits(high))
    check("bad input reaches output", parity ^ parity_bits(data), 0b11, results)

    # odd last beat leaves the high half zero with zero parity
    odd = pixels([0x0101, 0, 0x0303, 0] + [0] * 12)
    out, merged = bin_line([(low, parity_bits(low)), (high, parity_bits(high)), (odd, parity_bits(odd))])
    check("three beats give two", len(out), 2, results)
    check("merged credits", merged, 1, results)
    check("odd last beat", out[1], (0x0202, 0b11), results)

    # tlast beat dropped after three written beats, the third held
    three = [(low, parity_bits(low)), (high, parity_bits(high)), (odd, parity_bits(odd))]
    out, merged, dropped, bad = bin_line_cut(three, charged=True)
    check("charged cut writes the held half last", out, bin_line(three)[0], results)
    check("charged cut counts", (merged, dropped, bad), (1, 1, 0), results)
    check("charged cut counts each charged beat once", len(out) + merged + dropped, len(three) + 1, results)
    out, merged, dropped, bad = bin_line_cut(three, charged=False)
    check("uncharged cut loses the held half", len(out), 1, results)
    check("uncharged cut counts", (merged, dropped, bad), (2, 0, 1), results)
    check("uncharged cut counts each charged beat once", len(out) + merged + dropped, len(three), results)

    # credits and clamps
    credits = Credits(rows=2)
    credits.write_max_packet(0)
    check("MAX_PACKET floor", credits.max_packet, 1, results)
    credits.write_high_watermark(3)
    credits.write_max_packet(5)
    check("HIGH_WATERMARK raised with MAX_PACKET", credits.high_watermark, 5, results)
    credits.write_high_watermark(99)
    check("HIGH_WATERMARK clamp", credits.high_watermark, 8, results)
    credits.write_low_watermark(50)
    check("LOW_WATERMARK clamp", credits.low_watermark, 8, results)
    credits.write_high_watermark(2)
    granted = sum(credits.cycle(grant_wanted=True) for _ in range(10))
    check("grants stop at the watermark", granted, 5, results)
    credits.cycle(sent=1)
    check("send and grant in one cycle", (credits.cycle(True, sent=1), credits.used), (True, 4), results)
    check("ring place of word 13, context 1", ring_place(1, 13, rows=2), (2, 3), results)
    check("contexts in step write different banks",
          sorted(ring_place(c, 40, rows=2)[0] for c in range(4)), [0, 1, 2, 3], results)

    # egress framing
    header = line_header(2)
    words = [(header, parity_bits(header)), (5, parity_bits(5)), (6, parity_bits(6))]
    check("tlast from the count", [b[2] for b in egress_frame(words)], [False, False, True], results)
    check("early end on a queued word", [b[2] for b in egress_frame(words[:2], early_end=1)], [False, True], results)
    closed = egress_frame(words[:2], early_end=1, left_before_end=True)
    check("closing beat", closed[-1], (0, 0xFFFFFFFF, True), results)
    check("closing beat fails every check",
          all(byte_check(closed[-1][0], closed[-1][1], i) for i in range(32)), True, results)
    marker = MARKER_START | 7 << 16
    check("one-beat packet", egress_frame([(marker, parity_bits(marker))])[0][2], True, results)

    # counters through bit 15 and the top
    check("wrapping counter into bit 15", count_event(0x7FFF, False), 0x8000, results)
    check("saturating counter into bit 15", count_event(0x7FFF, True), 0x8000, results)
    check("wrapping counter at the top", count_event(0xFFFF, False), 0, results)
    check("saturating counter reaches the top", count_event(0xFFFE, True), 0xFFFF, results)
    check("saturating counter holds at the top", count_event(0xFFFF, True), 0xFFFF, results)

    # parity alarm, next state
    check("mismatch sets the alarm", alarm_next(False, mismatch=True), True, results)
    check("alarm holds", alarm_next(True), True, results)
    check("clear takes the alarm down", alarm_next(True, clear=True), False, results)
    check("set wins over a clear", alarm_next(True, mismatch=True, clear=True), True, results)
    check("set wins over a clear of a low alarm", alarm_next(False, mismatch=True, clear=True), True, results)
    check("clear of a low alarm", alarm_next(False, clear=True), False, results)
    check("reset clears a set alarm", alarm_next(True, mismatch=True, reset=True), False, results)

    # which headers clear it
    check("accepted write to PARITY_ERRORS clears", clears_alarm(CONFIG_WRITE, PARITY_ERRORS, True), True, results)
    check("write to PARITY_ERRORS not accepted", clears_alarm(CONFIG_WRITE, PARITY_ERRORS, False), False, results)
    check("read of PARITY_ERRORS", clears_alarm(CONFIG_READ, PARITY_ERRORS, True), False, results)
    check("writes to 0x27, BAD_BEATS and CONTROL",
          [clears_alarm(CONFIG_WRITE, address, True) for address in (0x27, BAD_BEATS, CONTROL)],
          [False, False, False], results)

    # writes to PARITY_ERRORS that the ingress drops, one reason each
    taken = dict(tdest=2, contexts=6, credits_held=1, checks_good=True, kind=CONFIG_WRITE)
    refused = {
        "tdest": dict(taken, tdest=6, credits_held=0),
        "credit": dict(taken, credits_held=0),
        "check": dict(taken, checks_good=False),
        "early end": dict(taken, awaiting_early_end=True),
    }
    check("write with a credit, good checks and no early end pending is taken", header_drop(**taken), None, results)
    check("each dropped write for its own reason",
          {reason: header_drop(**fields) for reason, fields in refused.items()}, {reason: reason for reason in refused},
          results)
    check("dropped writes to PARITY_ERRORS do not clear",
          [clears_alarm(CONFIG_WRITE, PARITY_ERRORS, header_drop(**fields) is None) for fields in refused.values()],
          [False] * len(refused), results)
    check("types 0, 0x06 and 0xFF are unknown",
          [header_drop(**dict(taken, kind=kind)) for kind in (0x00, 0x06, 0xFF)], ["type"] * 3, results)
    check("line counts 4R-1 and 4R",
          [header_drop(**dict(taken, kind=TYPE_LINE, count=count, ring_words=168)) for count in (167, 168)],
          [None, "count"], results)

    # The write's header is sampled at edge t, here the first edge of each run.
    alarm = ParityAlarm(contexts=6)
    check("fault on context 0 raises the alarm", alarm.run(2, mismatch_edges=(1,)), [True, True], results)
    counts = list(alarm.counts)
    write = (CONFIG_WRITE, PARITY_ERRORS, True)
    check("clear from context 2: high after t to t+2, low after t+3",
          alarm.run(4, header=write), [True, True, True, False], results)
    check("PARITY_ERRORS counts stay at the clear", list(alarm.counts), counts, results)
    check("read of 0x26 and other writes leave the alarm low",
          [alarm.run(4, header=(kind, address, True))
           for kind, address in ((CONFIG_READ, PARITY_ERRORS), (CONFIG_WRITE, 0x27),
                                 (CONFIG_WRITE, BAD_BEATS), (CONFIG_WRITE, CONTROL))],
          [[False] * 4] * 4, results)
    check("write while low changes nothing", alarm.run(4, header=write), [False] * 4, results)
    check("new fault raises it again", alarm.run(1, mismatch_edges=(1,), mismatch_context=1), [True], results)
    check("new fault counts on its context", alarm.counts[:2], [counts[0], 1], results)
    check("read of 0x26 and other writes leave the alarm high",
          [alarm.run(4, header=(kind, address, True))
           for kind, address in ((CONFIG_READ, PARITY_ERRORS), (CONFIG_WRITE, 0x27),
                                 (CONFIG_WRITE, BAD_BEATS), (CONFIG_WRITE, CONTROL))],
          [[True] * 4] * 4, results)
    check("write not accepted leaves the alarm high",
          alarm.run(4, header=(CONFIG_WRITE, PARITY_ERRORS, False)), [True] * 4, results)
    check("mismatching beat after edge t+2 wins over the clear at t+3",
          alarm.run(4, header=write, mismatch_edges=(4,)), [True] * 4, results)
    check("beat after edge t+3 raises it again at t+4",
          alarm.run(5, header=write, mismatch_edges=(5,)), [True, True, True, False, True], results)
    check("beat after edge t+1 does not stop the clear at t+3",
          alarm.run(4, header=write, mismatch_edges=(3,)), [True, True, True, False], results)
    alarm.step(reset=True)
    check("core reset clears the alarm and the counts", (alarm.alarm, sum(alarm.counts)), (False, 0), results)

    if wrong_expectation:
        check("deliberately wrong: binned pixel 1", data & 0xFFFF0000, 26 << 16, results)

    failed = 0
    for name, got, want in results:
        if got != want:
            failed += 1
            print(f"FAIL {name}: got {got!r}, expected {want!r}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wrong-expectation", action="store_true",
                        help="add one check with a wrong expected value, which must fail")
    args = parser.parse_args()
    if not (args.self_test or args.wrong_expectation):
        parser.print_help()
        return 2
    return 0 if self_test(args.wrong_expectation) else 1


if __name__ == "__main__":
    sys.exit(main())
