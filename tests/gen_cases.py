#!/usr/bin/env python3
"""Writes the vector files tests/cases/<run>.hex of nlc_coder_tb from the reference model.

Each file holds, as $readmemh words: a header, the settings sets that the
bench programs over AHB-Lite, the events it applies at given samples
(resets, APPLY, status checks), the line table, the pixel stream with its
markers and idle cycles, and the expected downlink words.

    tests/gen_cases.py                  write every file
    tests/gen_cases.py --explain RUN N  show the line, band and pixel behind word N
    tests/gen_cases.py --lanes 3        the same for nlc_coder_l3, in tests/cases/l3
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import nlc_model as model  # noqa: E402
import nlc_decoder as decoder  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "tests/gen_cases.py"
LINE = model.LINE_SAMPLES
GAP = 768
MAGIC = 0x4E4C4356
END_MARK = 0xB1B3BCA9
HEADER_WORDS = 16
LANES = 2

# event types, as in the bench
EVENT_APPLY = 1
EVENT_CORE_RESET = 2
EVENT_DL_RESET = 3
EVENT_AHB_RESET = 4
EVENT_STATUS = 5
EVENT_IDLE = 6
EVENT_LINES = 7
EVENT_DL_CLOCK_STOP = 8
EVENT_WAIT = 9
EVENT_CORE_RESET_ON = 12
EVENT_CORE_RESET_OFF = 13
EVENT_DL_RESET_ON = 14
EVENT_DL_RESET_OFF = 15
EVENT_DL_CLOCK_HOLD = 16
EVENT_DL_PERIOD = 17
EVENT_WORDS = 18

# header flags
FLAG_STALLS_ALLOWED = 1
FLAG_DL_THROTTLE = 2
FLAG_DL_RANDOM = 4
FLAG_REGISTER_TEST = 8
FLAG_THROUGHPUT = 16
FLAG_BACKPRESSURE = 32

STATUS_MARKER_ERR = 1
STATUS_OUTPUT_LOSS = 2
STATUS_APPLIED = 4
STATUS_RUNNING = 0x100
STATUS_ALL = 0x107


def clamp(value):
    return min(model.MAXVAL, max(0, value))


# Line contents

def textured_line(rng, base, amplitude, wave=300, period=97.0):
    """Four bands of a smooth ramp with noise of the given amplitude."""
    bands = []
    for band in range(4):
        phase = rng.uniform(0, 2 * math.pi)
        values = []
        for p in range(model.PIXELS):
            smooth = base[band] + wave * math.sin(phase + p / period)
            values.append(clamp(int(smooth) + rng.randint(-amplitude, amplitude)))
        bands.append(values)
    return model.interleave(bands)


def flat_line(rng, levels, noise=0, patches=False):
    """Constant bands, optionally with a few textured patches to end runs."""
    bands = []
    for band in range(4):
        values = []
        for p in range(model.PIXELS):
            value = levels[band] + rng.randint(-noise, noise)
            if patches and (p // 37) % 5 == 4:
                value += rng.randint(-200, 200)
            values.append(clamp(value))
        bands.append(values)
    return model.interleave(bands)


def mixed_line(rng, base, amplitude):
    """Flat stretches and textured stretches within one line."""
    bands = []
    for band in range(4):
        values = []
        level = base[band]
        p = 0
        while p < model.PIXELS:
            length = rng.randint(8, 60)
            textured = rng.random() < 0.5
            for _ in range(min(length, model.PIXELS - p)):
                if textured:
                    values.append(clamp(level + rng.randint(-amplitude, amplitude)))
                else:
                    values.append(clamp(level))
                p += 1
            level = clamp(level + rng.randint(-150, 150))
        bands.append(values)
    return model.interleave(bands)


def wrap_line(rng):
    """Samples that jump between the ends of the range, so errors wrap modulo RANGE."""
    bands = []
    for band in range(4):
        values = []
        p = 0
        while p < model.PIXELS:
            kind = rng.choice(("low", "high", "low", "high", "mid"))
            length = rng.randint(1, 9)
            for _ in range(min(length, model.PIXELS - p)):
                if kind == "low":
                    values.append(rng.randint(0, 12))
                elif kind == "high":
                    values.append(rng.randint(4083, 4095))
                else:
                    values.append(rng.randint(0, 4095))
                p += 1
        bands.append(values)
    return model.interleave(bands)


# Escape bursts: a line whose samples keep meeting fresh contexts with large
# errors, so most codes are 48-bit escapes. The line before it is coded
# losslessly on a restart line and so is known exactly.

_GRADIENT_RANGES = {0: (0, 0), 1: (1, 17), 2: (18, 82), 3: (83, 307), 4: (308, 2500)}


def _gradient_step(rng, bucket):
    low, high = _GRADIENT_RANGES[abs(bucket)]
    step = rng.randint(low, high)
    return step if bucket >= 0 else -step


def _context_key(q1, q2, q3):
    for value in (q1, q2, q3):
        if value < 0:
            return (-q1, -q2, -q3)
        if value > 0:
            return (q1, q2, q3)
    return (0, 0, 0)


def _median(a, b, c):
    low, high = min(a, b), max(a, b)
    if c >= high:
        return low
    if c <= low:
        return high
    return a + b - c


def burst_band(rng, calm=0):
    quantize = model.parameters(0).quantize_gradient
    previous = [2048]
    for p in range(1, model.PIXELS):
        step = _gradient_step(rng, rng.randint(-4, 4))
        if not 100 <= previous[-1] + step <= 4000:
            step = -step
        if not 0 <= previous[-1] + step <= model.MAXVAL:
            step = 0
        previous.append(previous[-1] + step)

    line = []
    seen = {}
    for p in range(model.PIXELS):
        b = previous[p]
        c = previous[p - 1] if p else 0
        d = previous[p + 1] if p < model.PIXELS - 1 else b
        a = line[p - 1] if p else b
        q1, q2, q3 = quantize(d - b), quantize(b - c), quantize(c - a)
        key = _context_key(q1, q2, q3)
        sign = 1
        for value in (q1, q2, q3):
            if value:
                sign = -1 if value < 0 else 1
                break
        total, count = seen.get(key, (64, 1))
        k = 0
        while (count << k) < total:
            k += 1
        prediction = _median(a, b, c)

        if p < model.PIXELS - 1:
            next_b = previous[p + 1]
            next_d = previous[p + 2] if p < model.PIXELS - 2 else next_b
            next_q1, next_q2 = quantize(next_d - next_b), quantize(next_b - b)
        if p < calm:
            candidates = [clamp(b + rng.randint(-1, 1))]
        else:
            candidates = [b - _gradient_step(rng, bucket) for bucket in range(-4, 5) for _ in range(10)]
        best = None
        for x in candidates:
            if not 0 <= x <= model.MAXVAL:
                continue
            error = (sign * (x - prediction)) % 4096
            if error >= 2048:
                error -= 4096
            mapped = 2 * error if error >= 0 else -2 * error - 1
            escape = (mapped >> k) >= model.LIMIT - 13
            fresh = 0
            if p < model.PIXELS - 1:
                next_key = _context_key(next_q1, next_q2, quantize(b - x))
                if next_key != (0, 0, 0) and next_key not in seen and next_key != key:
                    fresh = 1
            score = 2 * escape + fresh + 0.1 * rng.random()
            if best is None or score > best[0]:
                best = (score, x, error)
        line.append(best[1])
        seen[key] = (total + abs(best[2]), count + 1)
    return previous, line


def burst_pair(rng, calm=0):
    pairs = [burst_band(rng, calm) for _ in range(4)]
    return (model.interleave([pair[0] for pair in pairs]),
            model.interleave([pair[1] for pair in pairs]))


# A run's stream, settings, events and expected words

class Run:
    def __init__(self, name):
        self.name = name
        self.samples = []
        self.sets = []
        self.events = []
        self.flags = 0
        self.words = []
        self.lines = []
        self.status = (0, 0)
        self.line_count = 0
        self.level = 0
        self.notes = []

    def settings(self, bounds, budget, threshold, restart, irq_enable=0, enable=1):
        self.sets.append(dict(bounds=bounds, budget=budget, threshold=threshold,
                              restart=restart, irq_enable=irq_enable, enable=enable))
        return len(self.sets) - 1

    def model_settings(self, index):
        entry = self.sets[index]
        return model.Settings(bounds=entry["bounds"], budget=entry["budget"],
                              threshold=entry["threshold"], restart=entry["restart"],
                              lanes=LANES, enable=bool(entry["enable"]))

    def line(self, values, eol=True, eof=False, gap=GAP, idle=None):
        """Append a line; gap is the idle time before its first sample."""
        for i, value in enumerate(values):
            last = i == len(values) - 1
            wait = gap if i == 0 else (idle[i] if idle else 0)
            self.samples.append(dict(value=value, eol=eol and last, eof=eof and last,
                                     idle=wait, first=i == 0))

    def frame(self, lines, gap=GAP):
        for i, values in enumerate(lines):
            self.line(values, eof=i == len(lines) - 1, gap=gap)

    def event(self, kind, sample, first=0, second=0):
        self.events.append((kind, sample, first, second))

    def stream(self, start=0, end=None):
        chosen = self.samples[start:end]
        return [(s["value"], s["eol"], s["eof"]) for s in chosen]

    def expect(self, encoder):
        """Append the words of an encoder's lines that are not dropped."""
        for record in encoder.records:
            if record.dropped:
                continue
            self.lines.append((len(self.words), record))
            self.words.extend(record.words)
        if encoder.records:
            last = encoder.records[-1]
            self.line_count = len(encoder.records)
            self.level = last.level
            self.last_lane = last.lane
            self.last_near = last.near

    def line_starts(self):
        return [i for i, sample in enumerate(self.samples) if sample["first"]]

    def check_lines(self, records, starts, budgets=None, offset=1024):
        """Read LINE_COUNT and LEVEL in the line after each coded line.

        records are the coded lines in order, starts the sample index of
        the line that follows each of them and budgets the BUDGET of each
        frame of the records.
        """
        for number, (record, start) in enumerate(zip(records, starts)):
            line_count = ((record.index + 1) & 0xFFFF) | (record.lane << 16) | (record.near << 20)
            self.event(EVENT_LINES, start + offset, line_count, record.level)

    # Checks of the expected stream itself

    def round_trip(self):
        """The expected words decode back to the model's reconstruction."""
        decoded = decoder.Decoder()
        for index, (start, record) in enumerate(self.lines):
            end = self.lines[index + 1][0] if index + 1 < len(self.lines) else len(self.words)
            line, position = decoded.decode_line(self.words, start)
            if position != end:
                raise SystemExit("%s: line %d decodes %d words, expected %d"
                                 % (self.name, index, position - start, end - start))
            if line.samples != record.reconstruction:
                raise SystemExit("%s: line %d does not decode to the model's reconstruction"
                                 % (self.name, index))

    # File layout, in words: a 16-word header (magic, samples, expected
    # words, lines, settings sets, events, flags, final STATUS and its mask,
    # final LINE_COUNT, final LEVEL), then 8 words per settings set (CTRL,
    # BOUNDS, BUDGET, THRESHOLD, RESTART, IRQ_ENABLE), 4 per event (type,
    # sample index, two parameters), 4 per line (first word, word count,
    # header, coded line), one per sample (idle cycles before it in 31:16,
    # first sample of a line in 14, pix_eof in 13, pix_eol in 12, value in
    # 11:0), the expected words and an end mark.
    def write(self):
        self.events.sort(key=lambda event: event[1])
        sections = []
        for entry in self.sets:
            bounds = entry["bounds"]
            sections.append([entry["enable"],
                             bounds[0] | (bounds[1] << 4) | (bounds[2] << 8),
                             entry["budget"], entry["threshold"], entry["restart"],
                             entry["irq_enable"], 0, 0])
        for kind, sample, first, second in self.events:
            sections.append([kind, sample, first, second])
        for start, record in self.lines:
            sections.append([start, len(record.words), record.words[0], record.index])
        samples = []
        for s in self.samples:
            samples.append((s["idle"] << 16) | (int(s["first"]) << 14) | (int(s["eof"]) << 13)
                           | (int(s["eol"]) << 12) | s["value"])
        line_count = (self.line_count & 0xFFFF) | (self.last_lane << 16) | (self.last_near << 20)
        header = [MAGIC, len(self.samples), len(self.words), len(self.lines), len(self.sets),
                  len(self.events), self.flags, self.status[0], self.status[1], line_count,
                  self.level, 0, 0, 0, 0, 0]
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// generated by %s (run %s)\n" % (GENERATOR, self.name))
            for word in header:
                out.write("%08x\n" % word)
            for group in sections:
                for word in group:
                    out.write("%08x\n" % word)
            for word in samples:
                out.write("%08x\n" % word)
            for word in self.words:
                out.write("%08x\n" % word)
            out.write("%08x\n" % END_MARK)
        size = os.path.getsize(path)
        print("%-9s %6d samples %6d words %3d lines %2d events %7d bytes  %s"
              % (self.name, len(self.samples), len(self.words), len(self.lines),
                 len(self.events), size, "; ".join(self.notes)))


def region_history(records):
    """Line-buffer region read as the previous line by each non-restart line."""
    owner = list(range(LANES))
    previous = 3
    read = []
    for record in records:
        if not record.restart:
            read.append(previous)
        owner[record.lane], previous = previous, owner[record.lane]
    return read


def copy_sources(records):
    """Lanes whose contexts are copied to the others at a line end.

    A line followed by a restart line (or a frame start) initializes the
    banks instead.
    """
    return [record.lane for record, following in zip(records, records[1:])
            if not following.restart]


def by_lanes(two, three):
    return two if LANES == 2 else three


def sacrificial(run, rng):
    """The frame after a core reset is discarded, so every run starts with one line."""
    run.line(textured_line(rng, [1000, 1500, 2000, 2500], 30), eof=True, gap=0)


# Runs

def workload():
    rng = random.Random(101)
    base = [900, 1700, 2300, 3100]
    lines = [
        textured_line(rng, base, 24),
        textured_line(rng, base, 90),
        textured_line(rng, base, 90),
        flat_line(rng, base),
        textured_line(rng, base, 40),
        mixed_line(rng, base, 120),
        flat_line(rng, base, 2, patches=True),
        textured_line(rng, base, 60),
        textured_line(rng, base, 8),
        mixed_line(rng, base, 60),
    ]
    frames = [lines[0:5], lines[5:8], lines[8:10]]

    # budget and threshold that make the rate controller visit every lane,
    # copy from every lane and leave the previous line in every region that
    # the swaps use (region 2 stays spare with two lanes)
    regions_used = set(range(LANES)) | {3}
    chosen = None
    for budget in range(250, 800, 25):
        for threshold in (0, 50, 100, 200, 300, 500):
            settings = model.Settings(bounds=(0, 2, 5), budget=budget, threshold=threshold,
                                      restart=3, lanes=LANES)
            stream = []
            for frame in frames:
                for i, values in enumerate(frame):
                    last = i == len(frame) - 1
                    stream += [(v, 0, 0) for v in values[:-1]] + [(values[-1], 1, int(last))]
            encoder = model.encode_stream(stream, settings)
            lanes = {record.lane for record in encoder.records}
            regions = set(region_history(encoder.records))
            sources = set(copy_sources(encoder.records))
            if lanes == sources == set(range(LANES)) and regions == regions_used:
                chosen = (budget, threshold)
                break
        if chosen:
            break
    if chosen is None:
        raise SystemExit("workload: no budget and threshold visit every lane and region")

    run = Run("workload")
    run.settings((0, 2, 5), chosen[0], chosen[1], 3)
    sacrificial(run, rng)
    for frame in frames:
        run.frame(frame)
    encoder = model.encode_stream(run.stream(), run.model_settings(0), start_in_sync=True)
    run.expect(encoder)
    run.check_lines(encoder.records, run.line_starts()[2:])
    if (set(region_history(encoder.records)) != regions_used
            or set(copy_sources(encoder.records)) != set(range(LANES))):
        raise SystemExit("workload: the coded stream differs from the search")
    frame_starts = sum(record.frame_start for record in encoder.records)
    restarts = sum(record.restart and not record.frame_start for record in encoder.records)
    if frame_starts < 3 or restarts < 1:
        raise SystemExit("workload: %d frames and %d restarts inside frames" % (frame_starts, restarts))

    # pixels where one band continues a run while another codes a regular
    # sample, so that the bands' words interleave unevenly
    traced = model.Encoder(run.model_settings(0), trace=True)
    uneven = 0
    for frame in frames:
        for i, values in enumerate(frame):
            record = traced.encode_line(values, frame_start=i == 0)
            modes = [item.mode for item in record.traces[record.lane]]
            for p in range(model.PIXELS):
                pixel = modes[4 * p:4 * p + 4]
                uneven += "run" in pixel and "regular" in pixel
    if uneven < 50:
        raise SystemExit("workload: only %d pixels mix run and regular bands" % uneven)
    run.flags = FLAG_THROUGHPUT
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("budget %d threshold %d" % chosen)
    run.notes.append("lanes " + "".join(str(r.lane) for r in encoder.records))
    run.notes.append("regions " + "".join(str(r) for r in region_history(encoder.records)))
    run.notes.append("copies " + "".join(str(lane) for lane in copy_sources(encoder.records)))
    run.notes.append("%d pixels mix run and regular bands" % uneven)
    return run


def wrap():
    rng = random.Random(202)
    run = Run("wrap")
    # first frame: line 0 at NEAR 0, then always the largest bound (7)
    first = run.settings((0, 7, 3), 0, 0, 0)
    # second frame: threshold never reached, so lane 1 at NEAR 0 throughout
    second = run.settings((5, 0, 7), 0x800, 0xFFFFF, 2)
    sacrificial(run, rng)
    run.frame([wrap_line(rng) for _ in range(3)])
    run.event(EVENT_APPLY, len(run.samples) - 2 * LINE + 100, second)
    run.frame([wrap_line(rng) for _ in range(3)])

    # predictions clamped at both ends with every bound on each lane: line 0
    # of a frame takes the smallest bound and line 1 the largest (with three
    # lanes, nine frames give each lane every bound as smallest or largest)
    sets = [first, second]
    pairs = by_lanes(((1, 6, 0), (2, 5, 0), (3, 4, 0), (6, 1, 0), (5, 2, 0), (4, 3, 0)),
                     ((1, 4, 2), (2, 1, 4), (4, 2, 1), (2, 5, 3), (3, 2, 5), (5, 3, 2),
                      (3, 6, 4), (4, 3, 6), (6, 4, 3)))
    for bounds in pairs:
        index = run.settings(bounds, 0, 0, 0)
        run.event(EVENT_APPLY, len(run.samples) - 2 * LINE + 100, index)
        sets.append(index)
        run.frame([wrap_line(rng) for _ in range(2)])
    encoder = model.encode_stream(run.stream(), [run.model_settings(i) for i in sets],
                                  start_in_sync=True)
    run.expect(encoder)
    run.flags = FLAG_STALLS_ALLOWED
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    chosen = sorted({(r.lane, r.near) for r in encoder.records})
    if not all((lane, near) in chosen for lane in range(LANES) for near in range(1, 7)):
        raise SystemExit("wrap: lanes and bounds chosen %r" % chosen)
    run.notes.append("nears " + "".join(str(r.near) for r in encoder.records))
    return run


def skid_peak(record):
    """Skid-buffer words of the chosen lane's line if nothing held the input back.

    One sample enters a cycle and one word leaves a cycle, as with the FIFO
    never full.
    """
    fill = [0] * 4
    backlog = 1
    peak = backlog
    lengths = record.lengths[record.lane]
    for p in range(model.PIXELS):
        for band in range(4):
            fill[band] += lengths[band][p]
            while fill[band] >= model.WORD_BITS:
                fill[band] -= model.WORD_BITS
                backlog += 1
            peak = max(peak, backlog)
            backlog = max(0, backlog - 1)
    return peak


def surge():
    rng = random.Random(1212)
    run = Run("surge")
    # lossless lane 0 (lane 2 with three lanes) throughout, downlink always ready
    run.settings(by_lanes((0, 4, 0), (4, 6, 0)), 0xFFF, 0xFFFFF, 2)
    sacrificial(run, rng)

    # each burst line is coded on contexts that a calm first part of the line
    # left at small k, and is followed by a quiet line
    base = [800, 1800, 2600, 3400]
    lines = []
    for calm in (200, 320):
        previous, burst = burst_pair(rng, calm)
        lines += [previous, burst]
    lines.append(textured_line(rng, base, 3))
    run.frame(lines)
    encoder = model.encode_stream(run.stream(), run.model_settings(0), start_in_sync=True)
    run.expect(encoder)
    peaks = [skid_peak(record) for record in encoder.records]
    if peaks[1] <= 64 or peaks[3] <= 64:
        raise SystemExit("surge: the bursts back up only %r words" % peaks)
    run.flags = FLAG_STALLS_ALLOWED | FLAG_BACKPRESSURE
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("unthrottled skid peaks %s" % peaks)
    return run


def throttle():
    rng = random.Random(303)
    run = Run("throttle")
    # lossless lane 0 (lane 1 with three lanes) throughout
    run.settings(by_lanes((0, 3, 6), (3, 0, 6)), 0xFFF, 0xFFFFF, 2)
    sacrificial(run, rng)
    previous, burst = burst_pair(rng)
    previous2, burst2 = burst_pair(rng)
    noise = [rng.randint(0, 4095) for _ in range(LINE)]
    run.frame([previous, burst, previous2, burst2, noise])
    encoder = model.encode_stream(run.stream(), run.model_settings(0), start_in_sync=True)
    run.expect(encoder)
    run.flags = FLAG_STALLS_ALLOWED | FLAG_DL_THROTTLE
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    for record in encoder.records:
        lengths = [record.lengths[record.lane][band][p]
                   for p in range(model.PIXELS) for band in range(4)]
        peak = max(sum(lengths[i:i + 256]) / 256.0 for i in range(0, LINE - 256, 16))
        run.notes.append("%.1f/%.1f" % (sum(lengths) / float(LINE), peak))
    burst = encoder.records[1]
    burst_bits = sum(burst.bits[burst.lane]) / float(LINE)
    if burst_bits <= 32:
        raise SystemExit("throttle: the burst line codes only %.1f bits a sample" % burst_bits)
    return run


def resets():
    rng = random.Random(404)
    base = [1200, 2000, 800, 2900]
    run = Run("resets")
    settings = run.settings((1, 4, 7), 350, 200, 2, irq_enable=STATUS_OUTPUT_LOSS)
    sacrificial(run, rng)

    # fabric reset in mid-traffic; the bench writes in its first cycle after and
    # then programs and applies the set again, because the registers lost it
    frame_a = [textured_line(rng, base, 50) for _ in range(3)]
    start_a = len(run.samples)
    run.frame(frame_a)
    run.event(EVENT_AHB_RESET, start_a + LINE + 600, 4)
    run.event(EVENT_APPLY, start_a + LINE + 1400, settings)
    run.event(EVENT_STATUS, start_a + 2 * LINE + 500, STATUS_APPLIED, STATUS_APPLIED)

    # core reset in line 0 of frame B, while pixel 250 band 2 is offered: the
    # rest of B, pix_eol markers included, is discarded through its pix_eof
    frame_b = [mixed_line(rng, base, 80) for _ in range(3)]
    start_b = len(run.samples)
    run.frame(frame_b)

    # a new set applied while the core discards B: the set captured at the
    # initialization before the discard still codes frame C, and the new one
    # takes effect at the frame start after it
    later = run.settings(by_lanes((5, 2, 0), (5, 6, 2)), 300, 100, 3, irq_enable=STATUS_OUTPUT_LOSS)
    run.event(EVENT_APPLY, start_b + LINE + 500, later)

    # frame C after the core reset, with a downlink reset in its line 0:
    # lines 0 and 1 are lost and line 2, a restart line, carries the loss bit
    frame_c = [textured_line(rng, base, 70), mixed_line(rng, base, 40),
               textured_line(rng, base, 30), flat_line(rng, base, 1, patches=True)]
    start_c = len(run.samples)
    run.frame(frame_c)
    run.frame([textured_line(rng, base, 40), mixed_line(rng, base, 60)])

    # frame E, noise coded losslessly with every line a restart line: the
    # downlink clock stops in line 0 and the downlink reset comes and goes
    # while it is stopped, so lines 1 and 2 fill the FIFO before the read side
    # leaves reset
    lossless = run.settings(by_lanes((0, 3, 0), (3, 5, 0)), 0xFFF, 0xFFFFF, 1,
                            irq_enable=STATUS_OUTPUT_LOSS)
    start_e = len(run.samples)
    run.event(EVENT_APPLY, start_e - LINE + 500, lossless)
    run.frame([[rng.randint(0, model.MAXVAL) for _ in range(LINE)] for _ in range(3)])

    after = model.encode_stream(run.stream(start_c), [run.model_settings(settings),
                                                      run.model_settings(later),
                                                      run.model_settings(lossless)],
                                loss_before=[1, 7])
    # B's line 0 is coded in full here; the bench skips what the reset cut off
    full_before = model.encode_stream(run.stream(0, start_b + LINE),
                                      run.model_settings(settings), start_in_sync=True)
    run.expect(full_before)
    post_reset = len(run.words)
    run.event(EVENT_CORE_RESET, start_b + 4 * 250 + 2, 12, post_reset)
    # after the core reset the registers send the set again (APPLIED); the
    # loss bit is masked because the specification does not say whether a
    # core reset reports a loss
    run.event(EVENT_STATUS, start_c + 300, STATUS_APPLIED, STATUS_MARKER_ERR | STATUS_APPLIED)
    run.expect(after)

    # Frame E gets no line checks: the bench holds its events while the clock
    # is stopped, so a check there would read LINE_COUNT lines late.
    run.check_lines(after.records[:6], run.line_starts()[-len(after.records) + 1:],
                    [run.sets[settings]["budget"], run.sets[later]["budget"]])
    nears = [record.near for record in after.records]
    if (after.records[0].near, after.records[4].lane, after.records[4].near) != (1, LANES - 1, 2):
        raise SystemExit("resets: frame C and D bounds %r" % nears)
    run.notes.append("nears after the reset %s" % "".join(str(n) for n in nears))
    resume = [start for start, record in run.lines if record.loss]
    if len(resume) != 2:
        raise SystemExit("resets: expected two lines with the loss bit")
    run.event(EVENT_DL_RESET, start_c + 1100, 8, resume[0])
    run.event(EVENT_STATUS, start_c + 2 * LINE + 1000, STATUS_OUTPUT_LOSS, STATUS_OUTPUT_LOSS)

    # The clock stays stopped for three line periods. Lines 1 and 2 of E
    # carry more words than the FIFO and the skid buffer hold, so the core
    # stalls on a full FIFO before the clock comes back.
    filling = sum(len(record.words) for record in after.records[7:9])
    if filling < 1200:
        raise SystemExit("resets: frame E lines 1 and 2 give only %d words" % filling)
    run.event(EVENT_DL_CLOCK_STOP, start_e + 1500, 3 * (LINE + GAP), resume[1])
    run.event(EVENT_STATUS, start_e + 2 * LINE + 1500, STATUS_OUTPUT_LOSS | STATUS_APPLIED,
              STATUS_OUTPUT_LOSS | STATUS_APPLIED)
    run.events.sort(key=lambda event: event[1])
    run.flags = FLAG_STALLS_ALLOWED
    run.status = (STATUS_RUNNING, STATUS_ALL)
    run.notes.append("post-reset from word %d, resume at words %d and %d"
                     % (post_reset, resume[0], resume[1]))
    return run


def markers():
    rng = random.Random(505)
    base = [600, 1400, 2200, 3000]
    run = Run("markers")
    settings = run.settings((2, 0, 5), 500, 300, 0, irq_enable=STATUS_MARKER_ERR)
    sacrificial(run, rng)

    # frame A: line 0 has no pix_eol; the short rest of the frame is discarded
    start = len(run.samples)
    run.line(textured_line(rng, base, 40), eol=False)
    run.line(textured_line(rng, base, 40)[:300], eof=True)
    run.event(EVENT_STATUS, start + LINE + 250, STATUS_MARKER_ERR, STATUS_MARKER_ERR)

    # frame B, clean
    run.frame([mixed_line(rng, base, 60), textured_line(rng, base, 20)])
    clean = len(run.samples)
    run.event(EVENT_STATUS, clean - 10, 0, STATUS_MARKER_ERR)

    # frame C: line 0 has pix_eol on sample 1000 as well; line 1 is discarded
    values = textured_line(rng, base, 50)
    start = len(run.samples)
    run.line(values)
    run.samples[start + 1000]["eol"] = True
    run.line(textured_line(rng, base, 50)[:500], eof=True)
    run.event(EVENT_STATUS, start + LINE + 400, STATUS_MARKER_ERR, STATUS_MARKER_ERR)

    # frame D, clean
    run.frame([textured_line(rng, base, 30)])

    # frame E: pix_eof without pix_eol on the last sample; the next frame (F,
    # short) is discarded through its pix_eof and G is coded
    start = len(run.samples)
    run.line(mixed_line(rng, base, 30), eol=False, eof=True)
    run.line(textured_line(rng, base, 30)[:200], eof=True)
    run.event(EVENT_STATUS, start + LINE + 100, STATUS_MARKER_ERR, STATUS_MARKER_ERR)
    run.frame([textured_line(rng, base, 45)])

    encoder = model.encode_stream(run.stream(), run.model_settings(settings),
                                  start_in_sync=True)
    run.expect(encoder)
    errors = [record.index for record in encoder.records if record.marker_error]
    if len(errors) != 3:
        raise SystemExit("markers: expected three lines with a marker error, got %r" % errors)
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("error lines %s" % errors)
    return run


def ahb():
    rng = random.Random(606)
    run = Run("ahb")
    # the register reset values, with the interrupt on APPLIED
    first = run.settings((0, 2, 4), 0x400, 0x2000, 0x10, irq_enable=4)
    disabled = run.settings((0, 2, 4), 0x400, 0x2000, 0x10, irq_enable=4, enable=0)
    second = run.settings((3, 1, 6), 0x200, 0x100, 0, irq_enable=4)
    sacrificial(run, rng)
    base = [500, 1500, 2500, 3500]

    # ENABLE = 0 sent during frame 1: the core goes idle after it and codes
    # frame 2 only once ENABLE = 1 arrives
    start = len(run.samples)
    run.frame([textured_line(rng, base, 35)])
    run.event(EVENT_APPLY, start + 1000, disabled)
    start = len(run.samples)
    run.frame([textured_line(rng, base, 60), mixed_line(rng, base, 40)])
    run.event(EVENT_IDLE, start, 3000)
    run.event(EVENT_APPLY, start, second)

    encoder = model.encode_stream(run.stream(), [run.model_settings(first),
                                                 run.model_settings(second)],
                                  start_in_sync=True)
    run.expect(encoder)
    run.flags = FLAG_REGISTER_TEST
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    return run


def bubbles():
    rng = random.Random(707)
    base = [1100, 2100, 1600, 2600]
    run = Run("bubbles")
    run.settings((1, 3, 6), 300, 100, 2)
    sacrificial(run, rng)
    contents = [textured_line(rng, base, 30), mixed_line(rng, base, 90),
                flat_line(rng, base, 1, patches=True), textured_line(rng, base, 70)]
    gaps = [GAP, GAP + 37, 5, GAP + 200]
    for i, values in enumerate(contents):
        idle = []
        for _ in values:
            draw = rng.random()
            if draw < 0.08:
                idle.append(rng.randint(1, 3))
            elif draw < 0.09:
                idle.append(rng.randint(4, 40))
            else:
                idle.append(0)
        run.line(values, eof=i == len(contents) - 1, gap=gaps[i], idle=idle)
    encoder = model.encode_stream(run.stream(), run.model_settings(0), start_in_sync=True)
    run.expect(encoder)
    run.flags = FLAG_STALLS_ALLOWED | FLAG_DL_RANDOM
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    return run


def run_index_peak(lines, settings):
    """Highest RUNindex of the chosen lane after any line of a frame."""
    encoder = model.Encoder(settings)
    peak = 0
    for number, values in enumerate(lines):
        encoder.encode_line(values, frame_start=number == 0)
        peak = max(peak, max(encoder.state.run_index))
    return peak


def nears():
    rng = random.Random(808)
    run = Run("nears")
    # threshold 0 and budget 0: line 0 of a frame takes the smallest bound and
    # the others the largest, so four frames put every NEAR on the chosen lane
    bounds = by_lanes([(1, 6, 4), (5, 3, 2), (4, 2, 4), (0, 7, 0)],
                      [(1, 6, 4), (5, 2, 3), (4, 7, 3), (4, 2, 0)])
    sets = [run.settings(b, 0, 0, 0) for b in bounds]
    unused = run.settings((0, 0, 0), 0xFFF, 0xFFFFF, 1)
    sacrificial(run, rng)
    base = [700, 1900, 2600, 3300]
    for number, index in enumerate(sets):
        start = len(run.samples)
        run.frame([textured_line(rng, base, 20 + 40 * number),
                   mixed_line(rng, base, 50 + 30 * number)])
        if number + 1 < len(sets):
            # two completed transfers before the next frame: the last one counts
            if number == 1:
                run.event(EVENT_APPLY, start + 300, unused)
            run.event(EVENT_APPLY, start + 900, sets[number + 1])

    # long runs: identical flat lines within one restart interval carry
    # RUNindex up to 26, and the last line interrupts the runs there
    runs = run.settings(by_lanes((2, 5, 7), (5, 7, 2)), 0xFFF, 0xFFFFF, 0)
    run.event(EVENT_APPLY, len(run.samples) - LINE + 500, runs)
    sets.append(runs)
    levels = [1000, 2000, 3000, 4000]
    lines = [flat_line(rng, levels, noise=2) for _ in range(4)]
    broken = model.interleave([[levels[band]] * model.PIXELS for band in range(4)])
    for p in range(40, model.PIXELS, 97):
        for band in range(4):
            broken[4 * p + band] = clamp(levels[band] + rng.choice((-1, 1)) * rng.randint(30, 3000))
    run.frame(lines + [broken])

    # runs at NEAR 0 on each lane, broken by samples just below and above
    # the run value
    for bounds in by_lanes(((0, 6, 0), (6, 0, 0)), ((0, 6, 6), (6, 0, 6), (6, 6, 0))):
        index = run.settings(bounds, 0xFFF, 0xFFFFF, 0)
        run.event(EVENT_APPLY, len(run.samples) - LINE + 1200, index)
        sets.append(index)
        broken = model.interleave([[levels[band]] * model.PIXELS for band in range(4)])
        for p in range(5, model.PIXELS - 1, 11):
            band = p % 4
            step = rng.choice((1, 1, 2, 3, 17, 300))
            broken[4 * p + band] = clamp(levels[band] + (step if p % 3 == 0 else -step))
        run.frame([flat_line(rng, levels), broken])

    encoder = model.encode_stream(run.stream(), [run.model_settings(i) for i in sets],
                                  start_in_sync=True)
    run.expect(encoder)
    run.check_lines(encoder.records, run.line_starts()[2:], [run.sets[i]["budget"] for i in sets])
    zero = [(lane, 0) for lane in range(LANES) for _ in range(2)]
    if [(r.lane, r.near) for r in encoder.records[-2 * LANES:]] != zero:
        raise SystemExit("nears: the NEAR 0 frames are not coded at NEAR 0 on every lane")
    nears = sorted({record.near for record in encoder.records})
    if nears != list(range(8)):
        raise SystemExit("nears: chosen NEAR values %r" % nears)
    top = run_index_peak(lines + [broken], run.model_settings(runs))
    if top != 26:
        raise SystemExit("nears: RUNindex reaches only %d" % top)
    run.notes.append("RUNindex up to %d" % top)
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("nears " + "".join(str(r.near) for r in encoder.records))
    return run


def mixed():
    rng = random.Random(909)
    run = Run("mixed")
    # every line a restart line, and a budget above every line size with
    # threshold 0, so V + S - BUDGET is negative and the compare must be signed
    first = run.settings((6, 1, 3), 0xFFF, 0, 1, irq_enable=STATUS_MARKER_ERR | STATUS_APPLIED)
    second = run.settings((4, 0, 2), 0x180, 0x40, 3, irq_enable=STATUS_MARKER_ERR)
    sacrificial(run, rng)
    base = [1300, 2400, 900, 3500]

    def bubbles_for(values):
        idle = []
        for _ in values:
            idle.append(rng.randint(1, 6) if rng.random() < 0.05 else 0)
        return idle

    contents = [textured_line(rng, base, 25), mixed_line(rng, base, 110),
                textured_line(rng, base, 5)]
    start = len(run.samples)
    for i, values in enumerate(contents):
        run.line(values, eof=i == len(contents) - 1, gap=rng.choice((GAP, 40, 3)),
                 idle=bubbles_for(values))
    run.event(EVENT_APPLY, start + 2 * LINE + 200, second)

    # a stray pix_eof in line 1 ends coding after that line; the rest of the
    # frame is discarded through the next pix_eof
    frame = [mixed_line(rng, base, 70), textured_line(rng, base, 45),
             textured_line(rng, base, 90), flat_line(rng, base, 3, patches=True)]
    start = len(run.samples)
    for i, values in enumerate(frame):
        run.line(values, eof=i == len(frame) - 1, gap=rng.choice((GAP, 100)),
                 idle=bubbles_for(values))
    run.samples[start + LINE + 1500]["eof"] = True
    run.event(EVENT_STATUS, start + 2 * LINE + 300, STATUS_MARKER_ERR, STATUS_MARKER_ERR)
    run.frame([textured_line(rng, base, 35), mixed_line(rng, base, 50),
               textured_line(rng, base, 20), flat_line(rng, base)])

    encoder = model.encode_stream(run.stream(), [run.model_settings(first),
                                                 run.model_settings(second)],
                                  start_in_sync=True)
    run.expect(encoder)
    run.flags = FLAG_STALLS_ALLOWED | FLAG_DL_RANDOM
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("lanes " + "".join(str(r.lane) for r in encoder.records))
    return run


# Downlink port: resets of the downlink side around core resets and frame
# starts, and clk_dl held high or slow while the FIFO is full

RESET_BOUNDS = (0, 2, 4)
# the source's pause after a scenario, long enough for the last words to
# leave, a core reset and the initialization after it
SCENARIO_PAUSE = 8000


def frame_tail(run, rng, base, count):
    """The end of a frame that the core discards in SYNC."""
    run.line(textured_line(rng, base, 30)[:count], eof=True, gap=SCENARIO_PAUSE)


def loss_resume(run, since):
    """Word index of the first line with the loss bit among the words from since on."""
    return min(start for start, record in run.lines if record.loss and start >= since)


def reset_events(run, at, resume, hold, downlink, release, dl_resume):
    """A core reset of hold cycles at sample at, once every word before resume has left.

    downlink is when the downlink reset starts: ("before", cycles) before
    the core reset ends, ("after", cycles) after it, or ("sample", index).
    It ends at sample release, and the words resume at dl_resume.
    """
    kind, value = downlink
    run.event(EVENT_WORDS, at, resume)
    run.event(EVENT_CORE_RESET_ON, at, resume)
    if kind == "before":
        run.event(EVENT_WAIT, at, hold - value)
        run.event(EVENT_DL_RESET_ON, at, dl_resume)
        run.event(EVENT_WAIT, at, value)
        run.event(EVENT_CORE_RESET_OFF, at)
    else:
        run.event(EVENT_WAIT, at, hold)
        run.event(EVENT_CORE_RESET_OFF, at)
        if kind == "after":
            run.event(EVENT_WAIT, at, value)
            run.event(EVENT_DL_RESET_ON, at, dl_resume)
        else:
            run.event(EVENT_DL_RESET_ON, value, dl_resume)
    run.event(EVENT_DL_RESET_OFF, release)


def dl_pulse(run, at, cycles, resume):
    run.event(EVENT_DL_RESET_ON, at, resume)
    run.event(EVENT_WAIT, at, cycles)
    run.event(EVENT_DL_RESET_OFF, at)


def downlink():
    rng = random.Random(1621)
    base = [1500, 2500, 900, 3200]
    run = Run("downlink")
    # ENABLE = 1 and RESTART = 0, the other fields at their reset values
    plain = run.settings(RESET_BOUNDS, 0x400, 0x2000, 0, irq_enable=STATUS_OUTPUT_LOSS)
    busy = []
    for _ in range(2):
        bounds = tuple(rng.randint(0, 3) for _ in range(3))
        busy.append(run.settings(bounds, rng.randint(300, 1500), rng.randint(0, 4000), rng.randint(1, 3),
                                 irq_enable=STATUS_OUTPUT_LOSS))

    def textured():
        return textured_line(rng, base, rng.choice((20, 60, 150)))

    def noise():
        return [rng.randint(0, model.MAXVAL) for _ in range(LINE)]

    def check_loss(at, expected):
        run.event(EVENT_STATUS, at, STATUS_OUTPUT_LOSS if expected else 0, STATUS_OUTPUT_LOSS)

    # Power-up, and a downlink reset in SYNC that lasts into the first coded
    # line: frame P1 is dropped and P2 carries the loss bit
    sacrificial(run, rng)
    start_p1 = len(run.samples)
    run.frame([textured(), textured()])
    start_p2 = len(run.samples)
    run.frame([textured()])

    # Noise at random settings with dl_ready high. clk_dl stops high after
    # a read while the core fills the FIFO, first from a light load and then
    # with the FIFO full, and runs at 11.7 MHz for two lines.
    start_d1 = len(run.samples)
    run.frame([noise() for _ in range(4)])
    start_d2 = len(run.samples)
    run.frame([noise() for _ in range(4)])

    powered = model.encode_stream(run.stream(0), [run.model_settings(i) for i in (plain, plain, busy[0], busy[1])],
                                  start_in_sync=True, loss_held=[0])
    run.expect(powered)
    if powered.records[2].words[0] != 0xD5C10000:
        raise SystemExit("downlink: frame P2 starts with %08x" % powered.records[2].words[0])
    run.event(EVENT_DL_RESET_ON, 1000, loss_resume(run, 0))
    run.event(EVENT_DL_RESET_OFF, start_p1 + 500)
    check_loss(start_p1 + LINE + 1000, True)
    check_loss(start_p2 + 1500, False)
    run.event(EVENT_APPLY, start_p2 + 500, busy[0])
    run.event(EVENT_DL_CLOCK_HOLD, start_d1 + 600, 30000, 1)
    run.event(EVENT_DL_CLOCK_HOLD, start_d1 + LINE + 1800, 3000, 16)
    run.event(EVENT_DL_CLOCK_HOLD, start_d1 + 2 * LINE + 900, 12000, 16)
    run.event(EVENT_DL_PERIOD, start_d1 + 3 * LINE + 100, 85600)
    run.event(EVENT_APPLY, start_d1 + 3 * LINE + 500, busy[1])
    run.event(EVENT_DL_PERIOD, start_d2 + LINE, 12500)
    run.event(EVENT_DL_CLOCK_HOLD, start_d2 + LINE + 1000, 6000, 16)
    run.event(EVENT_APPLY, start_d2 + 3 * LINE + 500, plain)

    # Case A: a core reset of 50 cycles, and a downlink reset from 300 cycles
    # after its release, in the initialization, to 500 samples into frame
    # A1. Frame A3 then has two short downlink resets, in its lines 0 and 2,
    # with no restart line between them, and each sets OUTPUT_LOSS.
    at = len(run.samples)
    resume = len(run.words)
    frame_tail(run, rng, base, 20)
    starts = []
    for lines in (2, 2, 4, 1):
        starts.append(len(run.samples))
        run.frame([textured() for _ in range(lines)])
    scenario = model.encode_stream(run.stream(at), run.model_settings(plain), start_in_sync=True,
                                   loss_held=[0], loss_before=[5, 7])
    run.expect(scenario)
    if [record.words[0] for record in scenario.records if record.loss] != [0xD5C10000] * 2:
        raise SystemExit("downlink: case A gives other loss headers")
    reset_events(run, at, resume, 50, ("after", 300), at + 520, loss_resume(run, resume))
    second_loss = loss_resume(run, loss_resume(run, resume) + 1)
    dl_pulse(run, starts[2] + 700, 2, second_loss)
    dl_pulse(run, starts[2] + 2 * LINE + 900, 200, second_loss)
    check_loss(starts[0] + LINE + 1000, True)
    check_loss(starts[1] + LINE + 500, False)
    check_loss(starts[2] + 1300, True)
    check_loss(starts[2] + 2 * LINE + 1700, True)
    check_loss(starts[3] + 1500, False)

    # The downlink reset starts in the SYNC after a core reset, then twice
    # in the core reset itself, 1 and 50 cycles before its release, and
    # lasts into the first coded line. Last, one that starts in a core reset
    # and ends in the SYNC after it loses nothing and sets neither.
    for hold, tail, downlink_start, release, lost in ((12, 600, ("sample", 300), 1100, True),
                                                      (60, 20, ("before", 1), 520, True),
                                                      (60, 20, ("before", 50), 520, True),
                                                      (50, 600, ("before", 20), 200, False)):
        at = len(run.samples)
        resume = len(run.words)
        frame_tail(run, rng, base, tail)
        starts = []
        for lines in (2, 1):
            starts.append(len(run.samples))
            run.frame([textured() for _ in range(lines)])
        scenario = model.encode_stream(run.stream(at), run.model_settings(plain), start_in_sync=True,
                                       loss_held=[0] if lost else [])
        run.expect(scenario)
        if downlink_start[0] == "sample":
            downlink_start = ("sample", at + downlink_start[1])
        reset_events(run, at, resume, hold, downlink_start, at + release,
                     loss_resume(run, resume) if lost else resume)
        check_loss(starts[0] + LINE + 1000, lost)
        if lost:
            check_loss(starts[1] + 1500, False)
        elif any(record.loss or record.dropped for record in scenario.records):
            raise SystemExit("downlink: the last scenario loses output")

    run.flags = FLAG_STALLS_ALLOWED
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("busy sets %s" % " ".join(str(run.sets[i]["bounds"]) for i in busy))
    return run


# Line and frame control: ENABLE = 0 captured after a line with a marker
# error sends the core to IDLE once the discard that follows has ended

def resync():
    rng = random.Random(1717)
    base = [800, 1900, 2700, 3500]
    run = Run("resync")
    irq = STATUS_MARKER_ERR
    sets = {}
    for name, bounds, budget, threshold, restart in (("first", (1, 3, 5), 600, 400, 2),
                                                     ("second", (4, 0, 2), 500, 300, 0),
                                                     ("third", (2, 5, 1), 700, 200, 3),
                                                     ("fourth", (0, 6, 3), 400, 100, 1)):
        sets[name] = run.settings(bounds, budget, threshold, restart, irq_enable=irq)
        sets[name + "_off"] = run.settings(bounds, budget, threshold, restart, irq_enable=irq, enable=0)

    def textured():
        return textured_line(rng, base, rng.choice((15, 50, 120)))

    def check_marker(at):
        run.event(EVENT_STATUS, at, STATUS_MARKER_ERR, STATUS_MARKER_ERR)

    # After power-up: the tail of a frame in SYNC, then frame A, whose
    # second line has a stray pix_eol, frame B (discarded) and frame C. The
    # set with ENABLE = 0 comes 1,000 samples into A.
    run.line(textured()[:700], eof=True, gap=0)
    start_a = len(run.samples)
    run.frame([textured(), textured()])
    run.samples[start_a + LINE + 900]["eol"] = True
    start_b = len(run.samples)
    run.frame([textured()])
    start_c = len(run.samples)
    run.frame([textured(), textured()])
    run.event(EVENT_APPLY, start_a + 1000, sets["first_off"])
    check_marker(start_b + 1000)
    run.event(EVENT_IDLE, start_c, 3000)
    run.event(EVENT_APPLY, start_c, sets["second"])
    powered = model.encode_stream(run.stream(0), [run.model_settings(sets[name])
                                                  for name in ("first", "first_off", "second")],
                                  start_in_sync=True)
    run.expect(powered)
    idles = [start_c]

    # A core reset, and the set with ENABLE = 0 in the SYNC after it. Frame
    # F1 ends with pix_eof without pix_eol, F2 is discarded.
    at = len(run.samples)
    resume = len(run.words)
    frame_tail(run, rng, base, 800)
    start_f1 = len(run.samples)
    run.frame([textured(), textured()])
    run.samples[start_f1 + 2 * LINE - 1]["eol"] = False
    start_f2 = len(run.samples)
    run.frame([textured()])
    start_f3 = len(run.samples)
    run.frame([textured(), textured()])
    run.event(EVENT_WORDS, at, resume)
    run.event(EVENT_CORE_RESET, at, 12, resume)
    run.event(EVENT_APPLY, at + 100, sets["second_off"])
    check_marker(start_f2 + 1000)
    run.event(EVENT_IDLE, start_f3, 3000)
    run.event(EVENT_APPLY, start_f3, sets["third"])
    idles.append(start_f3)

    # Frame G has the marker error in its first line, and ENABLE = 0 comes
    # before that line ends, so the discard ends at G's own pix_eof.
    start_g = len(run.samples)
    run.frame([textured(), textured(), textured()])
    run.samples[start_g + 1500]["eol"] = True
    start_h = len(run.samples)
    run.frame([textured(), textured()])
    run.event(EVENT_APPLY, start_g + 300, sets["third_off"])
    check_marker(start_g + LINE + 1000)
    run.event(EVENT_IDLE, start_h, 3000)
    run.event(EVENT_APPLY, start_h, sets["fourth"])
    idles.append(start_h)

    captured = ("second", "second_off", "third", "third", "third_off", "fourth")
    after = model.encode_stream(run.stream(at), [run.model_settings(sets[name]) for name in captured],
                                start_in_sync=True)
    run.expect(after)
    modelled = powered.idles + [at + position for position in after.idles]
    if modelled != idles:
        raise SystemExit("resync: IDLE at samples %r, expected %r" % (modelled, idles))
    errors = [record.marker_error for record in powered.records + after.records]
    if sum(errors) != 3:
        raise SystemExit("resync: %d lines with a marker error" % sum(errors))
    run.status = (STATUS_APPLIED | STATUS_RUNNING, STATUS_ALL)
    run.notes.append("lines %d + %d, IDLE at samples %s" % (len(powered.records), len(after.records),
                                                           " ".join(str(i) for i in idles)))
    return run


RUNS = [workload, wrap, throttle, resets, markers, ahb, bubbles, nears, mixed, surge, downlink, resync]


def explain(name, index):
    """Print which line, band and pixel fill expected word index of a run."""
    path = os.path.join(CASES, name + ".hex")
    words = [int(text, 16) for text in open(path) if not text.startswith("//")]
    header = words[:HEADER_WORDS]
    samples, count, lines, sets, events = header[1:6]
    position = HEADER_WORDS + 8 * sets + 4 * events
    table = [words[position + 4 * i: position + 4 * i + 4] for i in range(lines)]
    for number, (start, length, first, record) in enumerate(table):
        if start <= index < start + length:
            break
    else:
        print("word %d is past the expected stream" % index)
        return
    run = {function.__name__: function for function in RUNS}[name]()
    _, record = run.lines[number]
    offset = index - start
    print("word %d: line %d of the run (coded line %d, frame line %d, lane %d, NEAR %d), word %d of it"
          % (index, number, record.index, record.line_number, record.lane, record.near, offset))
    if offset == 0:
        print("the line header %08x" % first)
        return
    fill = [0] * 4
    emitted = 1
    codes = record.codes[record.lane]
    lengths = record.lengths[record.lane]
    for p in range(model.PIXELS):
        for band in range(4):
            fill[band] += lengths[band][p]
            while fill[band] >= model.WORD_BITS:
                fill[band] -= model.WORD_BITS
                if emitted == offset:
                    print("filled by band %d pixel %d (sample %d of the line), code %s"
                          % (band, p, 4 * p + band,
                             model.bit_string(codes[band][p], lengths[band][p])))
                    return
                emitted += 1
    print("a flush word at the line end")


def main():
    global LANES, CASES, GENERATOR
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--explain", nargs=2, metavar=("RUN", "WORD"))
    parser.add_argument("--lanes", type=int, choices=(2, 3), default=2,
                        help="LANES of the design under test (3 for nlc_coder_l3)")
    args = parser.parse_args()
    if args.lanes == 3:
        LANES = 3
        CASES = os.path.join(CASES, "l3")
        GENERATOR += " --lanes 3"
    if args.explain:
        explain(args.explain[0], int(args.explain[1]))
        return
    os.makedirs(CASES, exist_ok=True)
    for function in RUNS:
        run = function()
        run.round_trip()
        run.write()


if __name__ == "__main__":
    main()
