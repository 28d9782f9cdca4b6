"""Bit-exact reference model of the Seine-NLC coder (lanes, rate control, commit, packing)."""

from dataclasses import dataclass, field

MAXVAL = 4095
LIMIT = 48
RESET = 64
PIXELS = 512
BANDS = 4
LINE_SAMPLES = PIXELS * BANDS
CONTEXTS = 367
RUN_CONTEXT = 365
WORD_BITS = 30
SYNC = 0xD5
LEVEL_MAX = (1 << 20) - 1

J = (0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3,
     4, 4, 5, 5, 6, 6, 7, 7, 8, 9, 10, 11, 12, 13, 14, 15)


class NearParameters:
    """Derived constants of one NEAR value, with the lookup tables of the lane."""

    def __init__(self, near):
        if not 0 <= near <= 7:
            raise ValueError("NEAR must be 0 to 7, got %r" % (near,))
        self.near = near
        self.step = 2 * near + 1
        self.range = (MAXVAL + 2 * near) // self.step + 1
        self.qbpp = (self.range - 1).bit_length()
        self.half_range = (self.range + 1) // 2
        self.a_init = max(2, (self.range + 32) // 64)
        self.t1 = 18 + 3 * near
        self.t2 = 67 + 5 * near
        self.t3 = 276 + 7 * near

        # gradient quantizer indexed by D + MAXVAL
        table = []
        for d in range(-MAXVAL, MAXVAL + 1):
            table.append(self.quantize_gradient(d))
        self.gradient_table = table

        # error quantizer indexed by Errval + MAXVAL
        table = []
        for e in range(-MAXVAL, MAXVAL + 1):
            if e > 0:
                table.append((near + e) // self.step)
            else:
                table.append(-((near - e) // self.step))
        self.error_table = table

    def quantize_gradient(self, d):
        near = self.near
        if d <= -self.t3:
            return -4
        if d <= -self.t2:
            return -3
        if d <= -self.t1:
            return -2
        if d < -near:
            return -1
        if d <= near:
            return 0
        if d < self.t1:
            return 1
        if d < self.t2:
            return 2
        if d < self.t3:
            return 3
        return 4


_PARAMETERS = [NearParameters(n) for n in range(8)]


def parameters(near):
    return _PARAMETERS[near]


def golomb_code(value, k, limit, qbpp):
    """Limited-length Golomb code as (bits, length), first bit in the MSB."""
    high = value >> k
    if high < limit - qbpp - 1:
        return (1 << k) | (value & ((1 << k) - 1)), high + 1 + k
    return (1 << qbpp) | (value - 1), limit


def bit_string(value, length):
    return format(value, "0%db" % length) if length else ""


# Context state

class BandContexts:
    """Context statistics of one band: A, B, C, N for contexts 0 to 366.

    As in the bank, B of contexts 365 and 366 holds Nn and their C stays 0.
    """

    __slots__ = ("a", "b", "c", "n")

    def __init__(self, near=0):
        a_init = parameters(near).a_init
        self.a = [a_init] * CONTEXTS
        self.b = [0] * CONTEXTS
        self.c = [0] * CONTEXTS
        self.n = [1] * CONTEXTS

    def copy(self):
        other = BandContexts.__new__(BandContexts)
        other.a = self.a[:]
        other.b = self.b[:]
        other.c = self.c[:]
        other.n = self.n[:]
        return other

    def entry(self, context):
        """The 40-bit bank entry of a context."""
        a = self.a[context]
        b = self.b[context]
        c = self.c[context]
        n = self.n[context]
        return (a & 0x3FFFF) | ((b & 0x7F) << 18) | ((c & 0xFF) << 25) | ((n & 0x7F) << 33)

    def __eq__(self, other):
        return (self.a == other.a and self.b == other.b
                and self.c == other.c and self.n == other.n)


def split_entry(word, context=0):
    """(A, B, C, N) of a 40-bit entry; B is Nn for contexts 365 and 366."""
    b = (word >> 18) & 0x7F
    if context < RUN_CONTEXT and b >= 64:
        b -= 128
    c = (word >> 25) & 0xFF
    if c >= 128:
        c -= 256
    return word & 0x3FFFF, b, c, (word >> 33) & 0x7F


class LaneState:
    """Start or end state of a lane: every band's contexts and RUNindex."""

    def __init__(self, near=0):
        self.bands = [BandContexts(near) for _ in range(BANDS)]
        self.run_index = [0] * BANDS

    def copy(self):
        other = LaneState.__new__(LaneState)
        other.bands = [band.copy() for band in self.bands]
        other.run_index = self.run_index[:]
        return other

    def bank_word(self, bank, address):
        """Word of bank E (0) or O (1) at {band bit 1, context}, bits 63:40 zero."""
        band = ((address >> 9) & 1) * 2 + bank
        return self.bands[band].entry(address & 0x1FF)

    def __eq__(self, other):
        return self.bands == other.bands and self.run_index == other.run_index


# Lane: one band of one line

def code_band(xs, prev, prev_prev0, near, contexts, run_index, trace=None, band=0):
    """Code the 512 samples of one band of one line.

    xs: the samples, prev: the previous line as seen by this line (zeros on a
    restart line), prev_prev0: R(L-2, 0). contexts is updated in place.
    Returns (recon, codes, lengths, bits, run_index) with per-pixel lists.
    """
    par = _PARAMETERS[near]
    gradient = par.gradient_table
    quantize = par.error_table
    step = par.step
    range_ = par.range
    half = par.half_range
    qbpp = par.qbpp
    escape = LIMIT - qbpp - 1
    a_list = contexts.a
    b_list = contexts.b
    c_list = contexts.c
    n_list = contexts.n

    recon = [0] * PIXELS
    codes = [0] * PIXELS
    lengths = [0] * PIXELS
    total = 0

    p = 0
    a = 0
    while p < PIXELS:
        x = xs[p]
        b = prev[p]
        if p == 0:
            a = b
            c = prev_prev0
        else:
            c = prev[p - 1]
        d = prev[p + 1] if p < PIXELS - 1 else b

        q1 = gradient[d - b + MAXVAL]
        q2 = gradient[b - c + MAXVAL]
        q3 = gradient[c - a + MAXVAL]

        if q1 or q2 or q3:
            # regular mode
            q = 81 * q1 + 9 * q2 + q3
            if q < 0:
                q = -q
                sign = -1
            else:
                sign = 1

            if a < b:
                low, high = a, b
            else:
                low, high = b, a
            if c >= high:
                px = low
            elif c <= low:
                px = high
            else:
                px = a + b - c

            cq = c_list[q]
            px = px + cq if sign > 0 else px - cq
            if px < 0:
                px = 0
            elif px > MAXVAL:
                px = MAXVAL

            error = quantize[(x - px if sign > 0 else px - x) + MAXVAL]
            rx = px + sign * error * step
            if rx < 0:
                rx = 0
            elif rx > MAXVAL:
                rx = MAXVAL

            if error < 0:
                error += range_
            if error >= half:
                error -= range_

            nq = n_list[q]
            aq = a_list[q]
            bq = b_list[q]
            k = 0
            while (nq << k) < aq:
                k += 1

            if near == 0 and k == 0 and 2 * bq <= -nq:
                mapped = 2 * error + 1 if error >= 0 else -2 * (error + 1)
            else:
                mapped = 2 * error if error >= 0 else -2 * error - 1

            high_bits = mapped >> k
            if high_bits < escape:
                code = (1 << k) | (mapped & ((1 << k) - 1))
                length = high_bits + 1 + k
            else:
                code = (1 << qbpp) | (mapped - 1)
                length = LIMIT

            # context update with the reduced error
            bq += error * step
            aq += error if error >= 0 else -error
            if nq == RESET:
                aq >>= 1
                bq >>= 1
                nq >>= 1
            nq += 1
            if bq <= -nq:
                bq += nq
                if cq > -128:
                    cq -= 1
                if bq <= -nq:
                    bq = -nq + 1
            elif bq > 0:
                bq -= nq
                if cq < 127:
                    cq += 1
                if bq > 0:
                    bq = 0
            a_list[q] = aq
            b_list[q] = bq
            c_list[q] = cq
            n_list[q] = nq

            recon[p] = rx
            codes[p] = code
            lengths[p] = length
            total += length
            if trace is not None:
                trace.append(SampleTrace(
                    band, p, x, a, b, c, d, "regular", q, sign, k, px,
                    error, rx, code, length, run_index, contexts.entry(q)))
            a = rx
            p += 1
            continue

        # run mode, from this sample on
        run_value = a
        count = 0
        while True:
            x = xs[p]
            if -near <= x - run_value <= near:
                count += 1
                code = 0
                length = 0
                if count == 1 << J[run_index]:
                    code = 1
                    length = 1
                    count = 0
                    if run_index < 31:
                        run_index += 1
                if p == PIXELS - 1 and count > 0:
                    code = (code << 1) | 1
                    length += 1
                recon[p] = run_value
                codes[p] = code
                lengths[p] = length
                total += length
                if trace is not None:
                    trace.append(SampleTrace(
                        band, p, x, run_value, prev[p], None, None, "run", None,
                        None, None, run_value, None, run_value, code, length,
                        run_index))
                p += 1
                if p == PIXELS:
                    break
                continue

            # run interruption sample
            b = prev[p]
            j = J[run_index]
            prefix = count
            prefix_length = 1 + j

            if -near <= run_value - b <= near:
                ri_type = 1
                px = run_value
                sign = 1
                raw = x - px
            else:
                ri_type = 0
                px = b
                if run_value > b:
                    sign = -1
                    raw = px - x
                else:
                    sign = 1
                    raw = x - px
            error = quantize[raw + MAXVAL]
            rx = px + sign * error * step
            if rx < 0:
                rx = 0
            elif rx > MAXVAL:
                rx = MAXVAL
            if error < 0:
                error += range_
            if error >= half:
                error -= range_

            q = RUN_CONTEXT + ri_type
            aq = a_list[q]
            nq = n_list[q]
            nn = b_list[q]
            temp = aq + (nq >> 1) if ri_type else aq
            k = 0
            while (nq << k) < temp:
                k += 1
            if ((k == 0 and error > 0 and 2 * nn < nq)
                    or (error < 0 and 2 * nn >= nq)
                    or (error < 0 and k != 0)):
                map_bit = 1
            else:
                map_bit = 0
            magnitude = error if error >= 0 else -error
            mapped = 2 * magnitude - ri_type - map_bit

            limit = LIMIT - j - 1
            high_bits = mapped >> k
            if high_bits < limit - qbpp - 1:
                golomb = (1 << k) | (mapped & ((1 << k) - 1))
                golomb_length = high_bits + 1 + k
            else:
                golomb = (1 << qbpp) | (mapped - 1)
                golomb_length = limit
            code = (prefix << golomb_length) | golomb
            length = prefix_length + golomb_length

            if error < 0:
                nn += 1
            aq += (mapped + 1 - ri_type) >> 1
            if nq == RESET:
                aq >>= 1
                nq >>= 1
                nn >>= 1
            nq += 1
            a_list[q] = aq
            b_list[q] = nn
            n_list[q] = nq

            if run_index > 0:
                run_index -= 1
            if trace is not None:
                trace.append(SampleTrace(
                    band, p, x, run_value, b, None, None, "interrupt", q, sign,
                    k, px, error, rx, code, length, run_index, contexts.entry(q)))

            recon[p] = rx
            codes[p] = code
            lengths[p] = length
            total += length
            a = rx
            p += 1
            break

    return recon, codes, lengths, total, run_index


@dataclass
class SampleTrace:
    """One sample of one lane, as the lane sees it.

    For run samples c, d, context, sign, k, error and entry are None, and a
    and prediction are the run value. error is the reduced error, entry the
    40-bit bank entry written back for the context, and run_index the
    band's RUNindex after the sample.
    """
    band: int
    pixel: int
    x: int
    a: int
    b: int
    c: object
    d: object
    mode: str
    context: object
    sign: object
    k: object
    prediction: int
    error: object
    recon: int
    code: int
    length: int
    run_index: int
    entry: object = None

    @property
    def bits(self):
        return bit_string(self.code, self.length)


def code_lane_line(samples, near, state, prev, prev_prev0, trace=None):
    """Code one line in one lane. state (LaneState) is updated in place.

    samples: 2048 samples in sample order. prev: four lists of 512 (the
    previous line per band), prev_prev0: four values R(L-2, 0).
    Returns per band lists: recon, codes, lengths, and the bits per band.
    """
    recon = []
    codes = []
    lengths = []
    bits = []
    for band in range(BANDS):
        band_recon, band_codes, band_lengths, band_bits, run_index = code_band(
            samples[band::BANDS], prev[band], prev_prev0[band], near,
            state.bands[band], state.run_index[band], trace, band)
        state.run_index[band] = run_index
        recon.append(band_recon)
        codes.append(band_codes)
        lengths.append(band_lengths)
        bits.append(band_bits)
    return recon, codes, lengths, bits


def trace_lane(samples, near, state=None, prev_line=None, prev_prev0=None):
    """Per-sample trace of one lane over one line, in sample order.

    samples and prev_line are 2048 samples in sample order (prev_line None
    reads as zeros, as on a restart line), prev_prev0 the four values
    R(L-2, 0). state defaults to contexts initialized for near and is
    updated in place. Returns the list of SampleTrace.
    """
    samples = flatten_line(samples)
    if state is None:
        state = LaneState(near)
    if prev_line is None:
        prev = [[0] * PIXELS for _ in range(BANDS)]
    else:
        prev_line = flatten_line(prev_line)
        prev = [list(prev_line[band::BANDS]) for band in range(BANDS)]
    if prev_prev0 is None:
        prev_prev0 = [0] * BANDS
    trace = []
    code_lane_line(samples, near, state, prev, prev_prev0, trace)
    trace.sort(key=lambda item: item.pixel * BANDS + item.band)
    return trace


def flatten_line(line):
    """A line as 2048 samples in sample order, from 2048 samples or 512 pixels of 4."""
    if len(line) == LINE_SAMPLES:
        flat = list(line)
    elif len(line) == PIXELS:
        flat = [sample for pixel in line for sample in pixel]
        if len(flat) != LINE_SAMPLES:
            raise ValueError("a pixel must hold 4 bands")
    else:
        raise ValueError("a line must hold 512 pixels of 4 bands, got %d items" % len(line))
    for sample in flat:
        if not 0 <= sample <= MAXVAL:
            raise ValueError("sample out of range: %r" % (sample,))
    return flat


def interleave(per_band):
    """Four per-band lists of 512 as one list in sample order."""
    out = [0] * LINE_SAMPLES
    for band in range(BANDS):
        out[band::BANDS] = per_band[band]
    return out


# Packing

def header_word(frame_start, restart, near, lane, loss, line_number):
    return ((SYNC << 24) | (int(frame_start) << 23) | (int(restart) << 22)
            | (near << 19) | (lane << 17) | (int(loss) << 16) | (line_number & 0xFFFF))


def parse_header(word):
    return {
        "sync": (word >> 24) & 0xFF,
        "frame_start": (word >> 23) & 1,
        "restart": (word >> 22) & 1,
        "near": (word >> 19) & 7,
        "lane": (word >> 17) & 3,
        "loss": (word >> 16) & 1,
        "line_number": word & 0xFFFF,
    }


def pack_line(header, codes, lengths):
    """Words of one line: the header, data words as they fill, then the flush."""
    words = [header]
    accumulator = [0] * BANDS
    count = [0] * BANDS
    for p in range(PIXELS):
        for band in range(BANDS):
            length = lengths[band][p]
            if not length:
                continue
            acc = (accumulator[band] << length) | codes[band][p]
            n = count[band] + length
            while n >= WORD_BITS:
                n -= WORD_BITS
                words.append((band << 30) | (acc >> n))
                acc &= (1 << n) - 1
            accumulator[band] = acc
            count[band] = n
    for band in range(BANDS):
        if count[band]:
            words.append((band << 30) | (accumulator[band] << (WORD_BITS - count[band])))
    return words


# Settings, rate control and the encoder

@dataclass
class Settings:
    """One settings set; the defaults are the register reset values, except ENABLE."""
    bounds: tuple = (0, 2, 4)
    budget: int = 0x400
    threshold: int = 0x2000
    restart: int = 0x10
    lanes: int = 3
    enable: bool = True

    def __post_init__(self):
        self.bounds = tuple(self.bounds)
        if self.lanes not in (2, 3):
            raise ValueError("LANES must be 2 or 3")
        if len(self.bounds) < self.lanes:
            raise ValueError("one bound per lane is needed")
        self.bounds = self.bounds[:self.lanes]
        for bound in self.bounds:
            if not 0 <= bound <= 7:
                raise ValueError("bound out of range: %r" % (bound,))
        if not 0 <= self.budget < 1 << 12:
            raise ValueError("budget is 12 bits")
        if not 0 <= self.threshold < 1 << 20:
            raise ValueError("threshold is 20 bits")
        if not 0 <= self.restart < 1 << 10:
            raise ValueError("restart is 10 bits")


def line_size(bits):
    return 1 + sum((band_bits + WORD_BITS - 1) // WORD_BITS for band_bits in bits)


def choose_lane(settings, level, sizes):
    """Lane for the next line, from V after the last line and its sizes S_k.

    sizes None means the first line of a frame.
    """
    by_bound = sorted(range(settings.lanes), key=lambda lane: (settings.bounds[lane], lane))
    if sizes is None:
        return by_bound[0]
    for lane in by_bound:
        if level + sizes[lane] - settings.budget < settings.threshold:
            return lane
    return sorted(range(settings.lanes), key=lambda lane: (-settings.bounds[lane], lane))[0]


def update_level(level, size, budget):
    return min(LEVEL_MAX, max(0, level + size - budget))


@dataclass
class LineRecord:
    """What one coded line gives: the header fields, rate control and lane results.

    recon[lane][band], codes[lane][band] and lengths[lane][band] are lists
    over the 512 pixels. words are the line's words (also when dropped).
    state is the committed LaneState after the line, and traces, when the
    encoder keeps them, every lane's SampleTrace list in sample order.
    """
    index: int
    frame: int
    line_number: int
    frame_start: bool
    restart: bool
    loss: bool
    dropped: bool
    lane: int
    near: int
    sizes: list
    level: int
    bits: list
    words: list
    recon: list = field(repr=False)
    codes: list = field(repr=False)
    lengths: list = field(repr=False)
    state: object = field(default=None, repr=False)
    traces: object = field(default=None, repr=False)
    marker_error: bool = False

    @property
    def reconstruction(self):
        """The chosen lane's reconstruction in sample order."""
        return interleave(self.recon[self.lane])

    def lane_reconstruction(self, lane):
        return interleave(self.recon[lane])

    def lane_codes(self, lane):
        """(code, length) of every sample of a lane, in sample order."""
        out = []
        codes = self.codes[lane]
        lengths = self.lengths[lane]
        for p in range(PIXELS):
            for band in range(BANDS):
                out.append((codes[band][p], lengths[band][p]))
        return out


class Encoder:
    """The coder from the pixel port to the output words.

    settings is the last received settings set. It is captured at each
    frame start and holds for the whole frame. With trace set, every line
    record keeps every lane's per-sample trace.
    """

    def __init__(self, settings=None, trace=False):
        self.settings = settings if settings is not None else Settings()
        self.trace = trace
        self.frame_settings = None
        self.frame = -1
        self.line_number = 0
        self.lines_coded = 0
        self.level = 0
        self.sizes = None
        self.state = None
        self.prev = None
        self.prev_prev0 = None
        self.dropping = False
        self.held = False
        self.words = []
        self.records = []

    def mark_loss(self, held=False):
        """Output is lost here: words are dropped up to the next restart line.

        held: the write side is still in reset when the next line starts, so
        that line is dropped too, even when it starts a restart interval.
        """
        self.dropping = True
        self.held = self.held or held

    def encode_line(self, samples, frame_start=False):
        """Code one line (2048 samples in sample order, or 512 pixels of 4)."""
        samples = flatten_line(samples)
        if frame_start or self.frame_settings is None:
            self.frame_settings = self.settings
            self.frame += 1
            self.line_number = 0
            self.level = 0
            self.sizes = None
            frame_start = True
        settings = self.frame_settings
        number = self.line_number
        restart = number == 0 or (settings.restart != 0 and number % settings.restart == 0)

        lane = choose_lane(settings, self.level, None if frame_start else self.sizes)
        near = settings.bounds[lane]

        if restart:
            self.prev = [[0] * PIXELS for _ in range(BANDS)]
            self.prev_prev0 = [0] * BANDS

        recon = []
        codes = []
        lengths = []
        bits = []
        end_states = []
        traces = [] if self.trace else None
        for k in range(settings.lanes):
            if restart:
                state = LaneState(settings.bounds[k])
            else:
                state = self.state.copy()
            lane_trace = [] if self.trace else None
            lane_recon, lane_codes, lane_lengths, lane_bits = code_lane_line(
                samples, settings.bounds[k], state, self.prev, self.prev_prev0, lane_trace)
            if self.trace:
                lane_trace.sort(key=lambda item: item.pixel * BANDS + item.band)
                traces.append(lane_trace)
            recon.append(lane_recon)
            codes.append(lane_codes)
            lengths.append(lane_lengths)
            bits.append(lane_bits)
            end_states.append(state)

        # rate control
        sizes = [line_size(lane_bits) for lane_bits in bits]
        self.level = update_level(self.level, sizes[lane], settings.budget)
        self.sizes = sizes

        # packing
        loss = False
        if restart and self.dropping and not self.held:
            loss = True
            self.dropping = False
        header = header_word(frame_start, restart, near, lane, loss, number)
        words = pack_line(header, codes[lane], lengths[lane])
        dropped = self.dropping
        self.held = False
        if not dropped:
            self.words.extend(words)

        # commit
        self.state = end_states[lane]
        self.prev_prev0 = [self.prev[band][0] for band in range(BANDS)]
        self.prev = recon[lane]

        record = LineRecord(
            index=self.lines_coded, frame=self.frame, line_number=number,
            frame_start=frame_start, restart=restart, loss=loss, dropped=dropped,
            lane=lane, near=near, sizes=sizes, level=self.level, bits=bits,
            words=words, recon=recon, codes=codes, lengths=lengths,
            state=self.state, traces=traces)
        self.records.append(record)
        self.line_number += 1
        self.lines_coded += 1
        return record

    def encode_frame(self, frame, settings=None):
        """Code a frame (a list of lines); settings, if given, are taken at its start."""
        if settings is not None:
            self.settings = settings
        records = []
        for number, line in enumerate(frame):
            records.append(self.encode_line(line, frame_start=number == 0))
        return records


def encode_frames(frames, settings=None, trace=False):
    """Code a list of frames. Returns (words, line records)."""
    encoder = Encoder(settings, trace)
    for frame in frames:
        encoder.encode_frame(frame)
    return encoder.words, encoder.records


# Sample stream with markers

def marker_error(position, eol, eof):
    """True when the markers of the sample at position (0 to 2047) in its line are wrong."""
    if position == LINE_SAMPLES - 1:
        return not eol
    return bool(eol or eof)


def encode_stream(stream, settings=None, start_in_sync=False, loss_before=(), loss_held=()):
    """Code a sample stream as the core sees it at the pixel port.

    stream: (sample, eol, eof) in order of acceptance. Lines are delimited
    by count. After a line with a marker error the samples up to and
    including the next eof are discarded and the next sample starts a frame.
    start_in_sync models the state after a core reset (the first frame is
    discarded). loss_before: indices of coded lines before which output is
    lost. loss_held: indices of coded lines that start while the downlink
    reset is still asserted, so that they are dropped as well.

    settings is one Settings or a list with one entry per capture (the last
    one stays). A set is captured at the start of the stream, after each
    frame's last line, after a line with a marker error and when the core
    leaves IDLE. A captured set with enable False sends the core to IDLE
    once the frame, or the discard after a marker error, has ended; the
    next entry is then the set with ENABLE = 1 that ends IDLE, and the next
    sample starts a frame. A line left incomplete at the end of the stream
    gives no words. Returns the Encoder, with .words, .records and .idles,
    the stream positions of the first sample taken after each IDLE.
    """
    settings_list = list(settings) if isinstance(settings, (list, tuple)) else [settings]
    encoder = Encoder(settings_list[0])
    encoder.idles = []
    loss_before = set(loss_before)
    loss_held = set(loss_held)
    captures = 0

    def capture():
        nonlocal captures
        chosen = settings_list[min(captures, len(settings_list) - 1)]
        captures += 1
        if chosen is not None:
            encoder.settings = chosen
        return chosen is None or chosen.enable

    def leave_idle(position):
        encoder.idles.append(position)
        if captures >= len(settings_list):
            return False
        if not capture():
            raise ValueError("only a set with ENABLE = 1 ends IDLE")
        return True

    if not capture():
        raise ValueError("the core leaves WAIT only with a set with ENABLE = 1")
    syncing = start_in_sync
    idle_after_sync = False
    frame_start = True
    line = []
    error = False
    for position, (sample, eol, eof) in enumerate(stream):
        if syncing:
            if eof:
                syncing = False
                frame_start = True
                if idle_after_sync:
                    idle_after_sync = False
                    if not leave_idle(position + 1):
                        break
            continue
        if marker_error(len(line), eol, eof):
            error = True
        line.append(sample)
        if len(line) < LINE_SAMPLES:
            continue

        if encoder.lines_coded in loss_before or encoder.lines_coded in loss_held:
            encoder.mark_loss(held=encoder.lines_coded in loss_held)
        record = encoder.encode_line(line, frame_start)
        record.marker_error = error
        if error:
            syncing = True
            frame_start = True
            idle_after_sync = not capture()
        elif eof:
            frame_start = True
            if not capture() and not leave_idle(position + 1):
                break
        else:
            frame_start = False
        line = []
        error = False
    return encoder
