"""Decoder of the Seine-NLC word stream, for round-trip checks of the model."""

from collections import deque
from dataclasses import dataclass, field

from nlc_model import (BANDS, J, LIMIT, MAXVAL, PIXELS, RESET,
                       RUN_CONTEXT, SYNC, WORD_BITS, LaneState, interleave,
                       parameters, parse_header)


class DecodeError(Exception):
    pass


class WordSource:
    """The words of one line, handed out per band in stream order."""

    def __init__(self, words, position):
        self.words = words
        self.position = position
        self.queues = [deque() for _ in range(BANDS)]

    def next_word(self, band):
        queue = self.queues[band]
        if queue:
            return queue.popleft()
        words = self.words
        while self.position < len(words):
            word = words[self.position]
            self.position += 1
            tag = word >> 30
            if tag == band:
                return word & 0x3FFFFFFF
            self.queues[tag].append(word & 0x3FFFFFFF)
        raise DecodeError("stream ends inside a line (band %d)" % band)


class BitReader:
    def __init__(self, source, band):
        self.source = source
        self.band = band
        self.buffer = 0
        self.count = 0

    def bits(self, n):
        while self.count < n:
            self.buffer = (self.buffer << WORD_BITS) | self.source.next_word(self.band)
            self.count += WORD_BITS
        self.count -= n
        value = self.buffer >> self.count
        self.buffer &= (1 << self.count) - 1
        return value

    def bit(self):
        return self.bits(1)

    def golomb(self, k, limit, qbpp):
        escape = limit - qbpp - 1
        zeros = 0
        while not self.bit():
            zeros += 1
            if zeros > escape:
                raise DecodeError("Golomb prefix longer than %d" % escape)
        if zeros < escape:
            return (zeros << k) | self.bits(k)
        return self.bits(qbpp) + 1


def decode_band(reader, prev, prev_prev0, near, contexts, run_index):
    """Decode one band of one line; returns (recon, run_index)."""
    par = parameters(near)
    step = par.step
    range_ = par.range
    qbpp = par.qbpp
    gradient = par.quantize_gradient
    a_list = contexts.a
    b_list = contexts.b
    c_list = contexts.c
    n_list = contexts.n

    def reconstruct(px, sign, error):
        rx = px + sign * error * step
        if rx < -near:
            rx += range_ * step
        elif rx > MAXVAL + near:
            rx -= range_ * step
        return min(MAXVAL, max(0, rx))

    recon = [0] * PIXELS
    p = 0
    a = 0
    while p < PIXELS:
        b = prev[p]
        if p == 0:
            a = b
            c = prev_prev0
        else:
            c = prev[p - 1]
        d = prev[p + 1] if p < PIXELS - 1 else b
        q1 = gradient(d - b)
        q2 = gradient(b - c)
        q3 = gradient(c - a)

        if (q1, q2, q3) != (0, 0, 0):
            sign = 1
            if q1 < 0 or (q1 == 0 and (q2 < 0 or (q2 == 0 and q3 < 0))):
                q1, q2, q3 = -q1, -q2, -q3
                sign = -1
            q = 81 * q1 + 9 * q2 + q3

            if c >= max(a, b):
                px = min(a, b)
            elif c <= min(a, b):
                px = max(a, b)
            else:
                px = a + b - c
            px = min(MAXVAL, max(0, px + sign * c_list[q]))

            aq, bq, cq, nq = a_list[q], b_list[q], c_list[q], n_list[q]
            k = 0
            while (nq << k) < aq:
                k += 1
            mapped = reader.golomb(k, LIMIT, qbpp)
            if near == 0 and k == 0 and 2 * bq <= -nq:
                error = (mapped - 1) // 2 if mapped & 1 else -(mapped // 2) - 1
            else:
                error = -((mapped + 1) // 2) if mapped & 1 else mapped // 2
            rx = reconstruct(px, sign, error)

            bq += error * step
            aq += abs(error)
            if nq == RESET:
                aq >>= 1
                bq >>= 1
                nq >>= 1
            nq += 1
            if bq <= -nq:
                bq += nq
                cq = max(-128, cq - 1)
                if bq <= -nq:
                    bq = -nq + 1
            elif bq > 0:
                bq -= nq
                cq = min(127, cq + 1)
                if bq > 0:
                    bq = 0
            a_list[q], b_list[q], c_list[q], n_list[q] = aq, bq, cq, nq

            recon[p] = rx
            a = rx
            p += 1
            continue

        # run mode
        run_value = a
        while True:
            remaining = PIXELS - p
            if reader.bit():
                segment = 1 << J[run_index]
                count = min(segment, remaining)
                for i in range(p, p + count):
                    recon[i] = run_value
                p += count
                if count == segment and run_index < 31:
                    run_index += 1
                if p == PIXELS:
                    break
                continue

            count = reader.bits(J[run_index])
            if count >= remaining:
                raise DecodeError("run count %d passes the line end" % count)
            for i in range(p, p + count):
                recon[i] = run_value
            p += count

            b = prev[p]
            ri_type = 1 if abs(run_value - b) <= near else 0
            if ri_type:
                px = run_value
                sign = 1
            else:
                px = b
                sign = -1 if run_value > b else 1
            q = RUN_CONTEXT + ri_type
            aq, nn, nq = a_list[q], b_list[q], n_list[q]
            temp = aq + (nq >> 1) if ri_type else aq
            k = 0
            while (nq << k) < temp:
                k += 1
            mapped = reader.golomb(k, LIMIT - J[run_index] - 1, qbpp)
            total = mapped + ri_type
            map_bit = total & 1
            magnitude = (total + map_bit) >> 1
            if k == 0 and 2 * nn < nq:
                error = magnitude if map_bit else -magnitude
            else:
                error = -magnitude if map_bit else magnitude
            rx = reconstruct(px, sign, error)

            if error < 0:
                nn += 1
            aq += (mapped + 1 - ri_type) >> 1
            if nq == RESET:
                aq >>= 1
                nq >>= 1
                nn >>= 1
            nq += 1
            a_list[q], b_list[q], n_list[q] = aq, nn, nq
            if run_index > 0:
                run_index -= 1

            recon[p] = rx
            a = rx
            p += 1
            break

    return recon, run_index


@dataclass
class DecodedLine:
    frame_start: bool
    restart: bool
    loss: bool
    near: int
    lane: int
    line_number: int
    samples: list = field(repr=False)
    words: int = 0


class Decoder:
    """Decodes a word stream line by line, keeping the decoder state between calls."""

    def __init__(self):
        self.state = None
        self.prev = None
        self.prev_prev0 = None
        self.line_number = None
        self.lines = []

    def decode(self, words, position=0):
        """Decode every line of words from position on; returns the new lines."""
        new = []
        while position < len(words):
            line, position = self.decode_line(words, position)
            new.append(line)
        return new

    def decode_line(self, words, position):
        header = parse_header(words[position])
        if header["sync"] != SYNC:
            raise DecodeError("no header at word %d: %08x" % (position, words[position]))
        near = header["near"]
        restart = bool(header["restart"])
        frame_start = bool(header["frame_start"])
        if frame_start and not restart:
            raise DecodeError("frame start without restart at word %d" % position)
        if frame_start and header["line_number"] != 0:
            raise DecodeError("frame start with line number %d" % header["line_number"])
        if restart:
            self.state = LaneState(near)
            self.prev = [[0] * PIXELS for _ in range(BANDS)]
            self.prev_prev0 = [0] * BANDS
        elif self.state is None:
            raise DecodeError("stream starts inside a restart interval")
        elif not header["loss"] and header["line_number"] != (self.line_number + 1) & 0xFFFF:
            raise DecodeError("line %d follows line %d" % (header["line_number"], self.line_number))
        self.line_number = header["line_number"]

        source = WordSource(words, position + 1)
        recon = []
        readers = []
        for band in range(BANDS):
            reader = BitReader(source, band)
            band_recon, run_index = decode_band(
                reader, self.prev[band], self.prev_prev0[band], near,
                self.state.bands[band], self.state.run_index[band])
            self.state.run_index[band] = run_index
            recon.append(band_recon)
            readers.append(reader)

        # every word of a line carries a code bit, and padding is zero
        for band in range(BANDS):
            if source.queues[band]:
                raise DecodeError("band %d has an unused word in line %d"
                                  % (band, header["line_number"]))
            if readers[band].buffer:
                raise DecodeError("band %d padding is not zero" % band)

        self.prev_prev0 = [self.prev[band][0] for band in range(BANDS)]
        self.prev = recon
        line = DecodedLine(frame_start, restart, bool(header["loss"]), near,
                           header["lane"], header["line_number"],
                           interleave(recon), source.position - position)
        self.lines.append(line)
        return line, source.position


def decode_words(words):
    """Decode a whole word stream; returns the list of DecodedLine."""
    return Decoder().decode(words)


def decode_frames(words):
    """Decode a word stream into frames, each a list of lines of 2048 samples."""
    frames = []
    for line in decode_words(words):
        if line.frame_start or not frames:
            frames.append([])
        frames[-1].append(line.samples)
    return frames

