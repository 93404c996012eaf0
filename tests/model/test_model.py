import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import blondin_sr_model as sr  # noqa: E402


def impulse_params(slope1=0, slope2=0):
    """Centre taps from channel 0 through every layer, so r[0] follows q."""
    weights = np.zeros(sr.MACS, dtype=np.int64)
    weights[sr.mac_index(1, 0, 0, 4)] = 1
    weights[sr.mac_index(2, 0, 0, 4)] = 1
    weights[sr.mac_index(3, 0, 0, 4)] = 1
    slopes = np.zeros((2, 4), dtype=np.int64)
    slopes[0, 0] = slope1
    slopes[1, 0] = slope2
    return sr.Params(weights=weights, slopes=slopes)


class Helpers(unittest.TestCase):
    def test_quantize(self):
        self.assertEqual(list(sr.quantize([0, 3, 4, 512, 1023])), [-128, -128, -127, 0, 127])

    def test_round(self):
        self.assertEqual(sr.rnd(5, 0), 5)
        self.assertEqual(sr.rnd(5, 1), 3)
        self.assertEqual(sr.rnd(-5, 1), -2)
        self.assertEqual(sr.rnd(-6, 2), -1)
        self.assertEqual(sr.rnd(-7, 2), -2)

    def test_prelu(self):
        self.assertEqual(int(sr.prelu(50, -128)), 50)
        self.assertEqual(int(sr.prelu(-100, 64)), -50)
        self.assertEqual(int(sr.prelu(-128, -128)), 127)
        self.assertEqual(int(sr.prelu(-1, 0)), 0)
        self.assertEqual(int(sr.prelu(-128, 127)), -127)


class Schedule(unittest.TestCase):
    def test_48_lanes(self):
        runs = sr.lane_runs(48)
        self.assertEqual(runs[35], (245, 7))
        self.assertEqual(runs[36], (252, 6))
        self.assertEqual(runs[47], (318, 6))
        self.assertEqual(sr.mac_slot(0, 48), (0, 0, 0))
        self.assertEqual(sr.mac_slot(251, 48), (1, 6, 3))
        self.assertEqual(sr.mac_slot(252, 48), (1, 0, 4))
        self.assertEqual(sr.mac_slot(323, 48), (1, 5, 15))

    def test_every_width(self):
        for lanes in range(42, 57):
            cycles = -(-324 // lanes)
            seen = set()
            for m in range(sr.MACS):
                sram, row, byte = sr.mac_slot(m, lanes)
                self.assertLess(row, cycles)
                self.assertLess(32 * sram + byte, lanes)
                seen.add((sram, row, byte))
            self.assertEqual(len(seen), sr.MACS)

    def test_mac_list(self):
        for m in range(sr.MACS):
            self.assertEqual(sr.mac_index(*sr.mac_fields(m)), m)
        self.assertEqual(sr.mac_index(2, 0, 0, 0), 36)
        self.assertEqual(sr.mac_index(3, 3, 3, 8), 323)

    def test_writes(self):
        weights = np.arange(sr.MACS) % 251 - 125
        writes = sr.weight_writes(weights, 48)
        self.assertEqual(len(writes), 2 * 7 * 8)
        self.assertEqual(writes[0], (0x800, 0x98918A83))
        self.assertEqual(writes[-1][0], 0x800 + 0x400 + 0x20 * 6 + 28)


class Frames(unittest.TestCase):
    def test_flat_is_identity(self):
        luma = np.full((6, 24), 613)
        for full in (True, False):
            out = sr.upscale(luma, sr.Params(full=full))
            self.assertTrue(np.all(out == 613))

    def test_bicubic_impulse(self):
        luma = np.full((9, 9), 512)
        luma[4, 4] = 1023
        base = sr.bicubic(luma)
        self.assertEqual(base[0, 4, 4], (16384 * 512 + 111 * 111 * 511 + 8192) >> 14)
        self.assertEqual(base[0, 4, 3], (16384 * 512 - 9 * 111 * 511 + 8192) >> 14)
        self.assertEqual(base[1, 4, 3], (16384 * 512 + 29 * 111 * 511 + 8192) >> 14)
        self.assertEqual(base[3, 3, 3], (16384 * 512 + 29 * 29 * 511 + 8192) >> 14)
        self.assertEqual(base[3, 5, 5], (16384 * 512 + 81 * 511 + 8192) >> 14)
        self.assertEqual(base[2, 2, 4], (16384 * 512 - 3 * 111 * 511 + 8192) >> 14)
        self.assertEqual(base[2, 1, 4], 512)

    def test_bicubic_edges(self):
        luma = np.zeros((4, 24), dtype=np.int64)
        luma[:, 0] = 1023
        base = sr.bicubic(luma)
        self.assertEqual(base[0, 0, 0], 1023)
        self.assertEqual(base[0, 0, 1], (1023 * (-3 + 29) * 128 + 8192) >> 14)
        self.assertEqual(base[1, 0, 1], 0)

    def test_residual_follows_input(self):
        luma = np.full((5, 24), 400)
        out = sr.upscale(luma, impulse_params(64, 64))
        self.assertTrue(np.all(out[0::2, 0::2] == 400 - 4 * 7))
        self.assertTrue(np.all(out[0::2, 1::2] == 400))
        self.assertTrue(np.all(out[1::2, :] == 400))

    def test_residual_clamps(self):
        out = sr.upscale(np.full((4, 24), 1023), impulse_params())
        self.assertTrue(np.all(out == 1023))
        out = sr.upscale(np.full((4, 24), 0), impulse_params(127, 127))
        self.assertTrue(np.all(out == 0))

    def test_zero_padding(self):
        weights = np.zeros(sr.MACS, dtype=np.int64)
        weights[sr.mac_index(1, 0, 0, 0)] = 1
        weights[sr.mac_index(2, 0, 0, 4)] = 1
        weights[sr.mac_index(3, 0, 0, 4)] = 1
        luma = np.zeros((4, 24), dtype=np.int64)
        biases = [[200, 0, 0, 0], [0] * 4, [0] * 4]
        out = sr.upscale(luma, sr.Params(weights=weights, biases=biases))
        self.assertEqual(out[0, 0], 4 * 127)
        self.assertEqual(out[0, 2], 4 * 127)
        self.assertEqual(out[2, 0], 4 * 127)
        self.assertEqual(out[2, 2], 4 * 72)

    def test_against_pixel_formula(self):
        rng = np.random.default_rng(5)
        height, width = 5, 24
        luma = rng.integers(0, 1024, (height, width))
        params = sr.Params(weights=rng.integers(-128, 128, sr.MACS),
                           biases=rng.integers(-3000, 3000, (3, 4)),
                           slopes=rng.integers(-128, 128, (2, 4)),
                           shifts=(7, 8, 6))
        out = sr.upscale(luma, params)

        def clamp(v, low, high):
            return min(high, max(low, v))

        def q(y, x):
            if 0 <= y < height and 0 <= x < width:
                return (int(luma[y, x]) >> 2) - 128
            return 0

        def layer(source, layer_number, bias, shift, slope):
            inputs = 1 if layer_number == 1 else 4
            result = {}
            for y in range(height):
                for x in range(width):
                    for o in range(4):
                        acc = int(bias[o])
                        for n in range(inputs):
                            for t in range(9):
                                yy, xx = y + t // 3 - 1, x + t % 3 - 1
                                w = int(params.weights[sr.mac_index(layer_number, o, n, t)])
                                acc += w * source(n, yy, xx)
                        v = clamp(acc if shift == 0 else (acc + (1 << (shift - 1))) >> shift, -128, 127)
                        if slope is not None and v < 0:
                            v = clamp((v * int(slope[o]) + 64) >> 7, -128, 127)
                        result[o, y, x] = v
            return lambda n, y, x: result.get((n, y, x), 0)

        a1 = layer(lambda n, y, x: q(y, x), 1, params.biases[0], 7, params.slopes[0])
        a2 = layer(a1, 2, params.biases[1], 8, params.slopes[1])
        r = layer(a2, 3, params.biases[2], 6, None)

        def pc(y, x):
            return int(luma[clamp(y, 0, height - 1), clamp(x, 0, width - 1)])

        def up(y, x):
            return -3 * pc(y - 2, x) + 29 * pc(y - 1, x) + 111 * pc(y, x) - 9 * pc(y + 1, x)

        def down(y, x):
            return -9 * pc(y - 1, x) + 111 * pc(y, x) + 29 * pc(y + 1, x) - 3 * pc(y + 2, x)

        for y in range(height):
            for x in range(width):
                for phase, vertical in enumerate((up, down)):
                    def v(xx):
                        return vertical(y, clamp(xx, 0, width - 1))
                    left = -3 * v(x - 2) + 29 * v(x - 1) + 111 * v(x) - 9 * v(x + 1)
                    right = -9 * v(x - 1) + 111 * v(x) + 29 * v(x + 1) - 3 * v(x + 2)
                    for side, h in enumerate((left, right)):
                        base = clamp((h + 8192) >> 14, 0, 1023)
                        pixel = clamp(base + 4 * r(2 * phase + side, y, x), 0, 1023)
                        self.assertEqual(out[2 * y + phase, 2 * x + side], pixel)

    def test_pairs(self):
        out = np.arange(8).reshape(2, 4)
        self.assertEqual(sr.output_pairs(out).tolist(), [[0 | 1 << 10, 2 | 3 << 10], [4 | 5 << 10, 6 | 7 << 10]])


def row_starts(periods, first=1000):
    starts = [first]
    for period in periods:
        starts.append(starts[-1] + period)
    return starts


class LateLines(unittest.TestCase):
    def test_nominal(self):
        starts = row_starts([600] * 7)
        schedule = sr.line_schedule([(48, starts)])[0]
        for r, (even, odd) in enumerate(schedule):
            source = starts[r + 3] if r + 3 < 8 else starts[7] + (r - 4) * 600
            self.assertEqual(even, source + 4 * 48 + 256)
            self.assertEqual(odd, even + 300)

    def test_late_after_long_line(self):
        starts = row_starts([600, 600, 600, 1575, 600, 600, 600])
        schedule = sr.line_schedule([(48, starts)])[0]
        self.assertEqual(schedule[1][0], starts[4] + 448)
        self.assertEqual(schedule[2], (starts[4] + 448 + 787 + 196, starts[4] + 448 + 787 + 196 + 300))
        lateness = [schedule[r][0] - (starts[r + 3] + 448) for r in range(2, 5)]
        self.assertEqual(lateness, [383, 279, 175])
        self.assertEqual(sr.frame_loads([schedule]), [True])

    def test_bound_is_exact(self):
        for short, late in ((983, 0), (982, 1)):
            starts = row_starts([600, 600, 600, 1575, short, short, short])
            even = sr.line_schedule([(48, starts)])[0][2][0]
            self.assertEqual(even - (starts[5] + 448), late)

    def test_hold_limit(self):
        for long_period, sent in ((2332, True), (2333, True), (2334, False), (2335, False)):
            starts = row_starts([600, 600, 600, 1575, long_period, 600, 600, 600, 600])
            schedule = sr.line_schedule([(48, starts)])[0]
            even = starts[5] + 448 + long_period // 2 + 196
            if sent:
                self.assertEqual(schedule[3][0], even)
                self.assertLessEqual(schedule[3][0], starts[8] + 10)
            else:
                self.assertIsNone(schedule[3])
                self.assertEqual(schedule[4][0], even)
            self.assertEqual(sr.frame_loads([schedule]), [sent])

    def test_flush_rows_and_next_frame(self):
        first = row_starts([600, 600, 600, 600, 600, 1575, 600])
        second = row_starts([600] * 7, first=first[-1] + 5 * 600)
        schedule = sr.line_schedule([(48, first), (48, second)])
        for r, late in ((4, 383), (5, 279), (6, 175), (7, 71)):
            nominal = first[7] + (r - 4) * 600 + 448
            self.assertEqual(schedule[0][r], (nominal + late, nominal + late + 300))
        self.assertEqual(schedule[1][0][0], second[3] + 448)
        self.assertEqual(sr.frame_loads(schedule), [True, True])


class OutputCrc(unittest.TestCase):
    def test_check_value(self):
        crc = sr.CRC_INIT
        for byte in b"123456789":
            crc = sr.crc_bits(crc, byte, 8)
        self.assertEqual(crc, 0x0376E6E7)

    def test_pair_order(self):
        out = np.array([[1, 2, 3, 4]] * 2)
        crc = sr.CRC_INIT
        for _ in range(2):
            for pixel in (1, 2, 3, 4):
                crc = sr.crc_bits(crc, pixel, 10)
        self.assertEqual(sr.frame_crc(out), crc)
        self.assertNotEqual(sr.frame_crc(out[:, ::-1]), crc)


if __name__ == "__main__":
    unittest.main()
