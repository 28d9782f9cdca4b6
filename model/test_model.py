"""Tests of the reference model and its decoder (python3 model/test_model.py [--lanes 3])."""

import argparse
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from nlc_decoder import Decoder, decode_frames, decode_words
from nlc_model import (BANDS, J, LIMIT, LINE_SAMPLES, MAXVAL, PIXELS,
                       RUN_CONTEXT, Encoder, LaneState, Settings, choose_lane,
                       encode_frames, encode_stream, flatten_line, golomb_code,
                       header_word, parameters, split_entry, trace_lane,
                       update_level)

# LANES of the design, from --lanes
LANES = 2


def make_settings(**fields):
    """A settings set at the lane count under test; extra bounds are dropped."""
    return Settings(lanes=LANES, **fields)


def same_bounds(near):
    return (near,) * 3


# Test images

def smooth_frame(rng, lines, step=12, base=2048):
    """Random walk along the line, correlated with the line above."""
    frame = []
    above = None
    for _ in range(lines):
        line = []
        value = [base] * BANDS
        for p in range(PIXELS):
            for band in range(BANDS):
                target = value[band] if above is None else (value[band] + above[p * BANDS + band]) // 2
                value[band] = min(MAXVAL, max(0, target + rng.randint(-step, step)))
                line.append(value[band])
        frame.append(line)
        above = line
    return frame


def noise_frame(rng, lines):
    return [[rng.randint(0, MAXVAL) for _ in range(LINE_SAMPLES)] for _ in range(lines)]


def constant_line(values):
    return [values[s % BANDS] for s in range(LINE_SAMPLES)]


def band_line(per_band):
    """A line from four lists of 512 pixel values."""
    line = [0] * LINE_SAMPLES
    for band in range(BANDS):
        line[band::BANDS] = per_band[band]
    return line


# Checks

def check_state(case, state):
    for band in state.bands:
        for context in range(RUN_CONTEXT + 2):
            a, b, c, n = split_entry(band.entry(context), context)
            case.assertEqual((a, b, c, n), (band.a[context], band.b[context],
                                            band.c[context], band.n[context]))
            case.assertTrue(1 <= n <= 64)
            case.assertTrue(0 <= a < 1 << 18)
            if context < RUN_CONTEXT:
                case.assertTrue(-63 <= b <= 0)
                case.assertTrue(-128 <= c <= 127)
            else:
                case.assertTrue(0 <= b <= 64)
                case.assertEqual(c, 0)
    for index in state.run_index:
        case.assertTrue(0 <= index <= 31)


def round_trip(case, frames, settings, check_states=False):
    """Encode, decode, and hold the decoder to the encoder and the bound."""
    encoder = Encoder(settings)
    for frame in frames:
        for number, line in enumerate(frame):
            encoder.encode_line(line, frame_start=number == 0)
            if check_states:
                check_state(case, encoder.state)
    words, records = encoder.words, encoder.records

    lines = decode_words(words)
    kept = [record for record in records if not record.dropped]
    case.assertEqual(len(lines), len(kept))
    for record, line in zip(kept, lines):
        case.assertEqual(line.samples, record.reconstruction,
                         "line %d of frame %d" % (record.line_number, record.frame))
        case.assertEqual((line.near, line.lane, line.line_number),
                         (record.near, record.lane, record.line_number))
        source = flatten_line(frames[record.frame][record.line_number])
        worst = max(abs(x - y) for x, y in zip(source, line.samples))
        case.assertLessEqual(worst, record.near)
        case.assertEqual(record.sizes[record.lane], len(record.words))
        case.assertEqual(line.words, len(record.words))
        for lane in range(len(record.sizes)):
            for band in range(BANDS):
                case.assertLessEqual(max(record.lengths[lane][band]), LIMIT)
                case.assertEqual(sum(record.lengths[lane][band]), record.bits[lane][band])
            recon = record.lane_reconstruction(lane)
            bound = settings.bounds[lane]
            case.assertLessEqual(max(abs(x - y) for x, y in zip(source, recon)), bound)
    return records


def escape_count(records):
    return sum(1 for record in records for lane in record.lengths
               for band in lane for length in band if length == LIMIT)


class Constants(unittest.TestCase):

    def test_derived_values(self):
        self.assertEqual([parameters(n).qbpp for n in range(8)], [12, 11, 10, 10, 9, 9, 9, 9])
        self.assertEqual(parameters(0).range, 4096)
        self.assertEqual(parameters(0).a_init, 64)
        self.assertEqual(parameters(7).a_init, 4)
        self.assertEqual(parameters(7).range * parameters(7).step, MAXVAL + 15)
        self.assertEqual((parameters(0).t1, parameters(0).t2, parameters(0).t3), (18, 67, 276))
        quantize = parameters(2).quantize_gradient
        self.assertEqual([quantize(d) for d in (-290, -289, -77, -76, -24, -3, -2, 2, 3, 23, 24, 289, 290)],
                         [-4, -3, -3, -2, -2, -1, 0, 0, 1, 1, 2, 3, 4])

    def test_golomb(self):
        self.assertEqual(golomb_code(392, 6, 48, 12), (0b1001000, 13))
        code, length = golomb_code(4000, 0, 48, 12)
        self.assertEqual(length, 48)
        self.assertEqual(code, (1 << 12) | 3999)

    def test_header(self):
        word = header_word(True, True, 7, 2, True, 0x1234)
        self.assertEqual(word, 0xD5000000 | 1 << 23 | 1 << 22 | 7 << 19 | 2 << 17 | 1 << 16 | 0x1234)


class HandWorked(unittest.TestCase):

    def test_near0_wrap(self):
        # fresh contexts, band 0 of a frame's first line: 100, 4000, 150, 150
        pixels = [100, 4000, 150, 150] + [150] * (PIXELS - 4)
        line = band_line([pixels, [0] * PIXELS, [0] * PIXELS, [0] * PIXELS])
        trace = trace_lane(line, 0)
        first, second, third, fourth = trace[0], trace[4], trace[8], trace[12]

        # pixel 0 interrupts a run at once: '0', no count bits, RItype 1
        self.assertEqual(first.mode, "interrupt")
        self.assertEqual((first.context, first.k, first.error), (366, 6, 100))
        self.assertEqual(first.bits, "0" + "0001" + "000111")
        self.assertEqual(split_entry(first.entry, 366), (163, 0, 0, 2))

        # corrected prediction 100, sample 4000: reduced error -196 (SIGN -1 gives +196)
        self.assertEqual(second.mode, "regular")
        self.assertEqual((second.context, second.sign, second.prediction), (3, -1, 100))
        self.assertEqual((second.k, second.error, second.recon), (6, 196, 4000))
        self.assertEqual(second.bits, "000000" + "1" + "001000")
        self.assertEqual(split_entry(second.entry), (64 + 196, 0, 1, 2))

        # context 3 again at pixel 3: k is 8, not the 11 of an unreduced update
        self.assertEqual(third.context, 4)
        self.assertEqual(fourth.context, 3)
        self.assertEqual(fourth.k, 8)

    def test_zero_line(self):
        # every band runs 512 samples: 23 whole segments and a partial one at the line end
        words, records = encode_frames([[constant_line([0, 0, 0, 0])]], make_settings())
        self.assertEqual(words[0], 0xD5C00000)
        self.assertEqual(words[1:], [(band << 30) | 0x3FFFFFC0 for band in range(BANDS)])
        self.assertEqual(records[0].sizes, [5] * LANES)
        self.assertEqual(decode_frames(words), [[constant_line([0, 0, 0, 0])]])

    def test_packing_order(self):
        # band 1 is noise, so it fills words ahead of the other bands' flush
        rng = random.Random(5)
        line = band_line([[0] * PIXELS, [rng.randint(0, MAXVAL) for _ in range(PIXELS)],
                          [0] * PIXELS, [0] * PIXELS])
        words, records = encode_frames([[line]], make_settings())
        flush = [band for band in range(BANDS) if records[0].bits[0][band] % 30]
        tags = [word >> 30 for word in words[1:]]
        self.assertEqual(tags[-len(flush):], flush)
        self.assertTrue(all(tag == 1 for tag in tags[:-len(flush)]))
        self.assertEqual(words[-len(flush)], 0x3FFFFFC0)


class RoundTrip(unittest.TestCase):

    def test_every_near_smooth(self):
        rng = random.Random(10)
        frame = smooth_frame(rng, 3)
        for near in range(8):
            with self.subTest(near=near):
                round_trip(self, [frame], make_settings(bounds=same_bounds(near)), check_states=True)

    def test_every_near_noise(self):
        rng = random.Random(11)
        frame = noise_frame(rng, 4)
        for near in range(8):
            with self.subTest(near=near):
                records = round_trip(self, [frame], make_settings(bounds=same_bounds(near)),
                                     check_states=True)
                self.assertGreater(escape_count(records), 0)

    def test_low_activity(self):
        # errors of 0 and 1 at NEAR 0 drive k to 0, where the bias selects the other mapping
        rng = random.Random(14)
        frame = [[1000 + (s // BANDS * 3) % 5 + rng.randint(0, 1) for s in range(LINE_SAMPLES)]
                 for _ in range(3)]
        records = round_trip(self, [frame], make_settings(bounds=same_bounds(0)), check_states=True)
        encoder = Encoder(make_settings(bounds=same_bounds(0)))
        encoder.encode_line(frame[0], frame_start=True)
        trace = trace_lane(frame[1], 0, encoder.state.copy(), records[0].reconstruction)
        self.assertEqual([item.recon for item in trace], records[1].reconstruction)
        self.assertGreater(sum(1 for item in trace if item.k == 0), 100)

    def test_unequal_bounds(self):
        rng = random.Random(12)
        round_trip(self, [smooth_frame(rng, 4, step=40)],
                   make_settings(bounds=(1, 5, 3), budget=300, threshold=100))

    def test_two_frames(self):
        rng = random.Random(13)
        frames = [smooth_frame(rng, 3, step=30), smooth_frame(rng, 2, step=5, base=100)]
        records = round_trip(self, frames, make_settings(bounds=(0, 3, 6), budget=200, threshold=100))
        self.assertEqual([r.frame_start for r in records], [True, False, False, True, False])
        self.assertEqual([r.line_number for r in records], [0, 1, 2, 0, 1])
        self.assertEqual(records[3].lane, 0)
        self.assertEqual(records[3].level, max(0, records[3].sizes[0] - 200))
        self.assertNotEqual(records[2].lane, 0)
        words = [word for record in records for word in record.words]
        self.assertEqual(len(decode_frames(words)), 2)


class RunMode(unittest.TestCase):

    def test_run_lengths_at_line_end(self):
        # band b of line i ends with a zero tail of 4 i + b + 1 samples over a zero line
        frame = []
        for i in range(PIXELS // BANDS):
            per_band = []
            for band in range(BANDS):
                tail = 4 * i + band + 1
                head = [1000 + (p * 37) % 500 for p in range(PIXELS - tail)]
                per_band.append(head + [0] * tail)
            frame.append(band_line(per_band))
        records = round_trip(self, [frame], make_settings(bounds=same_bounds(0), restart=1))

        # the run codes: whole segments, and a last '1' only for a partial segment
        for i, record in enumerate(records):
            for band in range(BANDS):
                tail = 4 * i + band + 1
                run = tail if tail == PIXELS else tail - 1
                ones = 0
                count = 0
                index = 0
                for _ in range(run):
                    count += 1
                    if count == 1 << J[index]:
                        ones += 1
                        count = 0
                        index = min(index + 1, 31)
                last = 1 if count else 0
                lengths = record.lengths[0][band]
                codes = record.codes[0][band]
                start = PIXELS - run
                self.assertEqual(sum(lengths[start:]), ones + last, "run %d" % run)
                self.assertTrue(all(codes[p] == (1 << lengths[p]) - 1 for p in range(start, PIXELS)))
                if run and not last:
                    self.assertEqual((codes[-1], lengths[-1]), (1, 1))

    def test_run_of_511(self):
        frame = [constant_line([100, 200, 300, 400])] * 2
        records = round_trip(self, [frame], make_settings(restart=0))
        trace = trace_lane(frame[1], 0, LaneState(0), frame[0], [0] * BANDS)
        self.assertEqual(trace[0].mode, "regular")
        self.assertTrue(all(item.mode == "run" for item in trace[4:]))
        self.assertEqual(records[1].lane, 0)

    def test_interruption_counts(self):
        # runs of every count up to 300 end in an interruption
        frame = []
        rng = random.Random(20)
        for i in range(75):
            per_band = []
            for band in range(BANDS):
                run = 4 * i + band
                start = 100
                pixels = [500 + rng.randint(0, 300) for _ in range(PIXELS)]
                pixels[start - 1:start + run] = [0] * (run + 1)
                per_band.append(pixels)
            frame.append(band_line(per_band))
        for near in (0, 3):
            with self.subTest(near=near):
                round_trip(self, [frame], make_settings(bounds=same_bounds(near), restart=1))

    def test_interruption_escapes(self):
        # a run from pixel 0 over a zero line, then a jump to mid-range: an escape at each RUNindex
        boundaries = []
        total = 0
        for j in J[:23]:
            total += 1 << j
            boundaries.append(total)
        runs = sorted({length + delta for length in boundaries for delta in (-1, 0, 1)} - {0})
        while len(runs) % BANDS:
            runs.append(runs[-1] + 5)
        frame = []
        for i in range(0, len(runs), BANDS):
            per_band = []
            for run in runs[i:i + BANDS]:
                per_band.append([0] * run + [2047] + [1000 + p % 3 for p in range(PIXELS - run - 1)])
            frame.append(band_line(per_band))
        for near in (0, 7):
            with self.subTest(near=near):
                records = round_trip(self, [frame], make_settings(bounds=same_bounds(near), restart=1))
                for record, first in zip(records, range(0, len(runs), BANDS)):
                    for band, run in enumerate(runs[first:first + BANDS]):
                        self.assertEqual(record.lengths[0][band][run], LIMIT, "run %d" % run)

    def test_flat_areas_with_texture(self):
        rng = random.Random(21)
        frame = []
        for _ in range(6):
            line = []
            for p in range(PIXELS):
                for band in range(BANDS):
                    flat = (p // 40 + band) % 3 != 0
                    line.append(1800 + band * 100 if flat else rng.randint(1700, 2300))
            frame.append(line)
        for near in range(8):
            with self.subTest(near=near):
                round_trip(self, [frame], make_settings(bounds=same_bounds(near), restart=4))


class Wrap(unittest.TestCase):

    def wrap_frame(self, high):
        # flat and textured stretches near one end of the range, samples at the other
        rng = random.Random(30 + high)
        top = []
        for s in range(LINE_SAMPLES):
            p = s // BANDS
            offset = 0 if (p // 16) % 2 else (p % 5) * 20
            top.append(MAXVAL - offset if high else offset)
        frame = [top]
        for _ in range(3):
            line = []
            for s in range(LINE_SAMPLES):
                if rng.random() < 0.3:
                    value = rng.randint(0, 12)
                    line.append(value if high else MAXVAL - value)
                else:
                    line.append(top[s])
            frame.append(line)
        return frame

    def test_wrap(self):
        for high in (True, False):
            frame = self.wrap_frame(high)
            for near in (0, 7):
                with self.subTest(high=high, near=near):
                    records = round_trip(self, [frame], make_settings(bounds=same_bounds(near), restart=0),
                                         check_states=True)

                    # the same lane again, traced line by line from the committed state
                    state = LaneState(near)
                    previous = None
                    corner = None
                    wrapped = set()
                    half = parameters(near).half_range * (2 * near + 1)
                    for line, record in zip(frame, records):
                        trace = trace_lane(line, near, state, previous, corner)
                        self.assertEqual([item.recon for item in trace], record.reconstruction)
                        corner = [0] * BANDS if previous is None else previous[:BANDS]
                        previous = record.reconstruction
                        for item in trace:
                            if item.error is not None and abs(item.x - item.prediction) >= half:
                                wrapped.add(item.mode)
                    self.assertEqual(wrapped, {"regular", "interrupt"})


class RateControl(unittest.TestCase):

    def test_choice_rule(self):
        # previous sizes of lanes 0 to 2 and the lane expected, at level 0
        chosen = make_settings(bounds=(4, 1, 1), budget=100, threshold=50)
        self.assertEqual(choose_lane(chosen, 0, None), 1)
        cases = [([10, 149, 149], 1), ([149, 150, 150], 0), ([150, 150, 150], 0),
                 ([10, 150, 149], 2 if LANES == 3 else 0)]
        for sizes, lane in cases:
            self.assertEqual(choose_lane(chosen, 0, sizes[:LANES]), lane, sizes)

        # nothing fits: the largest bound, ties to the lower lane
        self.assertEqual(choose_lane(make_settings(bounds=(2, 7, 7)), 10000, [1] * LANES), 1)
        self.assertEqual(choose_lane(make_settings(bounds=(7, 7, 7)), 10000, [1] * LANES), 0)
        self.assertEqual(update_level(10, 50, 100), 0)
        self.assertEqual(update_level((1 << 20) - 10, 3000, 100), (1 << 20) - 1)

    def test_lane_switching(self):
        rng = random.Random(40)
        frame = smooth_frame(rng, 12, step=25)
        chosen = make_settings(bounds=(0, 3, 7), budget=250, threshold=50, restart=5)
        records = round_trip(self, [frame], chosen)
        self.assertEqual({record.lane for record in records}, set(range(LANES)))

        # the controller, restated from the line records
        level = 0
        previous = None
        for record in records:
            if previous is None:
                expected = 0
            else:
                fits = [k for k in range(LANES) if level + previous[k] - chosen.budget < chosen.threshold]
                if fits:
                    expected = min(fits, key=lambda k: (chosen.bounds[k], k))
                else:
                    expected = max(range(LANES), key=lambda k: (chosen.bounds[k], -k))
            self.assertEqual(record.lane, expected)
            level = min((1 << 20) - 1, max(0, level + record.sizes[record.lane] - chosen.budget))
            self.assertEqual(record.level, level)
            previous = record.sizes

        restarts = [record for record in records if record.restart]
        self.assertEqual([record.line_number for record in restarts], [0, 5, 10])
        self.assertTrue(any(record.near != 0 for record in restarts))

    def test_encoder_traces(self):
        rng = random.Random(43)
        frame = smooth_frame(rng, 4, step=30)
        _, records = encode_frames([frame], make_settings(bounds=(1, 4, 6), budget=300, threshold=20,
                                                     restart=3), trace=True)
        self.assertGreater(len({record.lane for record in records}), 1)
        for record in records:
            for lane in range(LANES):
                trace = record.traces[lane]
                self.assertEqual([(item.code, item.length) for item in trace], record.lane_codes(lane))
                self.assertEqual([item.recon for item in trace], record.lane_reconstruction(lane))
                self.assertEqual([(item.pixel, item.band) for item in trace[:5]],
                                 [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0)])

    def test_restart_decodes_alone(self):
        rng = random.Random(41)
        frame = smooth_frame(rng, 7, step=20)
        records = round_trip(self, [frame], make_settings(bounds=(0, 2, 5), budget=400, threshold=100,
                                                     restart=3))
        words = [word for record in records[3:] for word in record.words]
        lines = Decoder().decode(words)
        self.assertEqual([line.samples for line in lines],
                         [record.reconstruction for record in records[3:]])

    def test_commit_edge_state(self):
        rng = random.Random(42)
        frame = smooth_frame(rng, 3)
        encoder = Encoder(make_settings(restart=0))
        encoder.encode_line(frame[0], frame_start=True)
        self.assertEqual(encoder.prev_prev0, [0] * BANDS)
        first = encoder.records[0].reconstruction
        encoder.encode_line(frame[1])
        self.assertEqual(encoder.prev_prev0, first[:BANDS])


class Stream(unittest.TestCase):

    def stream(self, frames):
        for frame in frames:
            for number, line in enumerate(frame):
                for s, sample in enumerate(line):
                    last = s == LINE_SAMPLES - 1
                    yield [sample, last, last and number == len(frame) - 1]

    def test_clean_stream(self):
        rng = random.Random(50)
        frames = [smooth_frame(rng, 2), smooth_frame(rng, 3)]
        chosen = make_settings(budget=300, threshold=100)
        words, _ = encode_frames(frames, chosen)
        self.assertEqual(encode_stream(self.stream(frames), chosen).words, words)

    def test_marker_errors(self):
        rng = random.Random(51)
        frames = [smooth_frame(rng, 3, step=4) for _ in range(3)]
        clean = list(self.stream(frames))
        line_end = 2 * LINE_SAMPLES - 1

        # line 1 of frame 0 completes by count and the rest of frame 0 is discarded
        cases = {}
        samples = [list(item) for item in clean]
        samples[line_end][1] = False
        cases["eol missing"] = samples
        samples = [list(item) for item in clean]
        samples[LINE_SAMPLES + 100][1] = True
        cases["early eol"] = samples
        samples = [list(item) for item in clean]
        samples[line_end][2] = True
        samples[line_end][1] = False
        cases["eof without eol"] = samples
        for name, samples in cases.items():
            with self.subTest(case=name):
                encoder = encode_stream(samples, make_settings())
                self.assertEqual([record.marker_error for record in encoder.records],
                                 [False, True] + [False] * 6)
                self.assertEqual([record.frame_start for record in encoder.records],
                                 [True, False, True, False, False, True, False, False])
                lines = decode_words(encoder.words)
                self.assertEqual(lines[2].samples, encoder.records[2].reconstruction)
                self.assertEqual(lines[2].samples, frames[1][0])

        # a short line ends frame 0: frame 1 fills the line, then frame 1 is discarded
        samples = [list(item) for item in clean]
        short = LINE_SAMPLES + 1000
        samples[short - 1][1:] = [True, True]
        samples = samples[:short] + samples[3 * LINE_SAMPLES:]
        encoder = encode_stream(samples, make_settings())
        self.assertEqual([record.marker_error for record in encoder.records],
                         [False, True, False, False, False])
        self.assertEqual([record.frame_start for record in encoder.records],
                         [True, False, True, False, False])
        self.assertEqual(decode_frames(encoder.words)[1][0], frames[2][0])

    def test_start_in_sync(self):
        rng = random.Random(52)
        frames = [smooth_frame(rng, 1), smooth_frame(rng, 2)]
        encoder = encode_stream(self.stream(frames), make_settings(), start_in_sync=True)
        self.assertEqual(len(encoder.records), 2)
        self.assertEqual(decode_frames(encoder.words), [frames[1]])

    def test_loss(self):
        rng = random.Random(53)
        frames = [smooth_frame(rng, 7, step=6)]
        encoder = encode_stream(self.stream(frames), make_settings(restart=3), loss_before=[4])
        self.assertEqual([record.dropped for record in encoder.records],
                         [False, False, False, False, True, True, False])
        self.assertEqual([record.loss for record in encoder.records],
                         [False, False, False, False, False, False, True])
        lines = decode_words(encoder.words)
        self.assertEqual([line.line_number for line in lines], [0, 1, 2, 3, 6])
        self.assertTrue(lines[4].loss)
        self.assertEqual(lines[4].samples, encoder.records[6].reconstruction)

    def test_loss_held(self):
        # a downlink reset still asserted as a frame starts drops that frame,
        # and the next frame's first line carries the loss bit
        rng = random.Random(54)
        frames = [smooth_frame(rng, 2, step=6), smooth_frame(rng, 2, step=6)]
        chosen = make_settings(restart=0)
        held = encode_stream(self.stream(frames), chosen, loss_held=[0])
        self.assertEqual([record.dropped for record in held.records], [True, True, False, False])
        self.assertEqual([record.loss for record in held.records], [False, False, True, False])
        self.assertEqual(held.words[0], 0xD5C10000)

        # released before the frame starts: its first line carries the bit
        before = encode_stream(self.stream(frames), chosen, loss_before=[0])
        self.assertEqual([record.dropped for record in before.records], [False] * 4)
        self.assertEqual([record.loss for record in before.records], [True, False, False, False])

        # a second reset within the same loss gives one loss header
        frames = [smooth_frame(rng, 4, step=6), smooth_frame(rng, 1, step=6)]
        twice = encode_stream(self.stream(frames), chosen, loss_before=[1, 3])
        self.assertEqual([record.dropped for record in twice.records], [False, True, True, True, False])
        self.assertEqual([record.loss for record in twice.records], [False] * 4 + [True])

    def test_disabled_set(self):
        rng = random.Random(55)
        frames = [smooth_frame(rng, 2, step=5), smooth_frame(rng, 1, step=5), smooth_frame(rng, 2, step=5)]
        first = make_settings(bounds=(1, 3, 5), restart=0)
        disabled = make_settings(bounds=(1, 3, 5), restart=0, enable=False)
        second = make_settings(bounds=(4, 0, 2), restart=0)

        # captured at the end of frame 0: IDLE before frame 1
        encoder = encode_stream(self.stream(frames), [first, disabled, second])
        self.assertEqual(encoder.idles, [2 * LINE_SAMPLES])
        self.assertEqual([(record.frame, record.line_number) for record in encoder.records],
                         [(0, 0), (0, 1), (1, 0), (2, 0), (2, 1)])
        self.assertEqual([record.near for record in encoder.records], [1, 1, 0, 0, 0])

        # frame 0 ends in a marker error: the set captured after the errored
        # line sends the core to IDLE once frame 1 is discarded
        samples = [list(item) for item in self.stream(frames)]
        samples[LINE_SAMPLES + 700][1] = True
        encoder = encode_stream(samples, [first, disabled, second])
        self.assertEqual([record.marker_error for record in encoder.records], [False, True, False, False])
        self.assertEqual(encoder.idles, [3 * LINE_SAMPLES])
        self.assertEqual([record.frame_start for record in encoder.records], [True, False, True, False])
        self.assertEqual([record.near for record in encoder.records[2:]], [0, 0])
        lines = decode_words(encoder.words)
        self.assertEqual(lines[2].samples, encoder.records[2].reconstruction)
        self.assertEqual([line.near for line in lines], [1, 1, 0, 0])

        # a marker error in a frame's first line: the discard ends at that
        # frame's pix_eof, and IDLE follows
        samples = [list(item) for item in self.stream(frames)]
        samples[300][1] = True
        encoder = encode_stream(samples, [first, disabled, second])
        self.assertEqual(encoder.idles, [2 * LINE_SAMPLES])
        self.assertEqual([record.frame for record in encoder.records], [0, 1, 2, 2])

        # with no set after the disabled one the core stays idle
        encoder = encode_stream(samples, [first, disabled])
        self.assertEqual((len(encoder.records), encoder.idles), (1, [2 * LINE_SAMPLES]))
        with self.assertRaises(ValueError):
            encode_stream(samples, [disabled, first])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--lanes", type=int, choices=(2, 3), default=2)
    known, rest = parser.parse_known_args()
    LANES = known.lanes
    result = unittest.main(argv=sys.argv[:1] + rest, exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
