"""Reference model datapath cases"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import peq_model as model


def zero_weights(taps):
    return [[[0] * taps for _ in range(model.KERNELS)] for _ in range(model.LANES)]


def identity_layer_two():
    # gxx = gyy = 1
    return (1, 0, 0, 0, 0, 0, 1, 0)


def impulse_block(entries):
    """A block that is zero but for {(lane, sample): value}"""
    samples = [[0] * model.BLOCK_SAMPLES for _ in range(model.LANES)]
    for (lane, sample), value in entries.items():
        samples[lane][sample] = value
    return samples


def random_block(generator):
    return [[generator.randint(-32, 31) for _ in range(model.BLOCK_SAMPLES)]
            for _ in range(model.LANES)]


class Primitives(unittest.TestCase):

    def test_round_half_up(self):
        print("rnd: halves round up, also below zero")
        cases = [(6, 2, 2), (5, 2, 1), (7, 2, 2), (-2, 2, 0), (-3, 2, -1), (-6, 2, -1),
                 (-10, 2, -2), (-5, 1, -2), (-1, 1, 0), (9, 0, 9), (-9, 0, -9)]
        for value, shift, expected in cases:
            self.assertEqual(model.rnd(value, shift), expected, (value, shift))

    def test_saturation(self):
        print("sat: 10-bit limits")
        self.assertEqual(model.sat(511, 10), 511)
        self.assertEqual(model.sat(512, 10), 511)
        self.assertEqual(model.sat(-512, 10), -512)
        self.assertEqual(model.sat(-513, 10), -512)

    def test_leaky_relu_floors(self):
        print("leaky ReLU: arithmetic shift of negative sums")
        self.assertEqual(model.leaky_relu(-32, 2), -8)
        self.assertEqual(model.leaky_relu(-5, 2), -2)
        self.assertEqual(model.leaky_relu(-1, 7), -1)
        self.assertEqual(model.leaky_relu(7, 2), 7)
        self.assertEqual(model.leaky_relu(-7, 0), -7)


class Identity(unittest.TestCase):

    def equalize(self, kernel_set, samples):
        return model.equalize_block(samples, kernel_set)

    def test_identity_is_transparent(self):
        print("identity: hxx = hyy = 1 passes XI, XQ, YI, YQ through")
        weights = model.polarization_kernels([4, 0, 0, 0, 0], [0] * 5, [0] * 5, [4, 0, 0, 0, 0])
        kernel_set = model.KernelSet(weights, identity_layer_two())
        samples = random_block(random.Random(1))
        outputs = self.equalize(kernel_set, samples)
        for n, output in enumerate(outputs):
            self.assertEqual(output, tuple(lane[n] for lane in samples), n)

    def test_identity_through_shifts(self):
        print("identity: weight 32, requantizing shift 3, gxx 16, output shift 4")
        weights = model.polarization_kernels([32, 0, 0], [0] * 3, [0] * 3, [32, 0, 0])
        kernel_set = model.KernelSet(weights, (16, 0, 0, 0, 0, 0, 16, 0),
                                     requant_shift=3, output_shift=4)
        samples = random_block(random.Random(2))
        outputs = self.equalize(kernel_set, samples)
        for n, output in enumerate(outputs):
            self.assertEqual(output, tuple(lane[n] for lane in samples), n)

    def test_output_shift_halves(self):
        print("identity: output shift 1 rounds halves up")
        weights = model.polarization_kernels([4, 0, 0, 0, 0], [0] * 5, [0] * 5, [4, 0, 0, 0, 0])
        kernel_set = model.KernelSet(weights, identity_layer_two(), output_shift=1)
        cases = {-3: -1, -1: 0, 3: 2, -32: -16, 31: 16, -2: -1}
        samples = impulse_block({(0, n): value for n, value in enumerate(cases)})
        outputs = self.equalize(kernel_set, samples)
        for n, expected in enumerate(cases.values()):
            self.assertEqual(outputs[n][0], expected, n)

    def test_leaky_relu_on_identity(self):
        print("identity: activation shift 2 on negative samples")
        weights = model.polarization_kernels([4, 0, 0, 0, 0], [0] * 5, [0] * 5, [4, 0, 0, 0, 0])
        kernel_set = model.KernelSet(weights, identity_layer_two(), activation_shift=2)
        cases = {-32: -8, -5: -2, -1: -1, 7: 7, 0: 0, 31: 31}
        samples = impulse_block({(2, n): value for n, value in enumerate(cases)})
        outputs = self.equalize(kernel_set, samples)
        for n, expected in enumerate(cases.values()):
            self.assertEqual(outputs[n][2], expected, n)

    def test_unity_weight_loses_two_bits(self):
        print("weight 1: partial sums round away two bits, halves up")
        weights = model.polarization_kernels([1, 0, 0, 0], [0] * 4, [0] * 4, [1, 0, 0, 0])
        kernel_set = model.KernelSet(weights, identity_layer_two())
        cases = {-6: -1, -10: -2, -2: 0, -3: -1, 6: 2, 5: 1, -32: -8, 31: 8}
        samples = impulse_block({(1, 2 * n): value for n, value in enumerate(cases)})
        outputs = self.equalize(kernel_set, samples)
        for n, expected in enumerate(cases.values()):
            self.assertEqual(outputs[2 * n][1], expected, n)


class CrossPolarization(unittest.TestCase):

    def test_hxy_impulse(self):
        print("cross term: hxy = 1 at tap 2 moves Y into X two samples later")
        weights = model.polarization_kernels([0] * 5, [0, 0, 4, 0, 0], [0] * 5, [0] * 5)
        kernel_set = model.KernelSet(weights, identity_layer_two())
        samples = impulse_block({(2, 10): 13, (3, 20): -7, (0, 30): 25, (1, 40): -9})
        outputs = model.equalize_block(samples, kernel_set)
        expected = {12: (13, 0, 0, 0), 22: (0, -7, 0, 0)}
        for n, output in enumerate(outputs):
            self.assertEqual(output, expected.get(n, (0, 0, 0, 0)), n)

    def test_hyx_imaginary_impulse(self):
        print("cross term: hyx = j at tap 1 rotates X into Y")
        weights = model.polarization_kernels([0] * 3, [0] * 3, [0, 4j, 0], [0] * 3)
        kernel_set = model.KernelSet(weights, identity_layer_two())
        samples = impulse_block({(0, 50): 11, (1, 60): 5})
        outputs = model.equalize_block(samples, kernel_set)

        # j * (XI + j XQ) = -XQ + j XI
        expected = {51: (0, 0, 0, 11), 61: (0, 0, -5, 0)}
        for n, output in enumerate(outputs):
            self.assertEqual(output, expected.get(n, (0, 0, 0, 0)), n)

    def test_layer_two_cross(self):
        print("layer two: gxy = 2 - j on one activation")
        weights = model.polarization_kernels([0] * 5, [0] * 5, [0] * 5, [4, 0, 0, 0, 0])
        kernel_set = model.KernelSet(weights, (0, 0, 2, -1, 0, 0, 1, 0))
        samples = impulse_block({(2, 0): 10, (3, 1): 3})
        outputs = model.equalize_block(samples, kernel_set)

        # (2 - j) * 10 = 20 - 10j, (2 - j) * 3j = 3 + 6j
        self.assertEqual(outputs[0], (20, -10, 10, 0))
        self.assertEqual(outputs[1], (3, 6, 0, 3))


class Saturation(unittest.TestCase):

    def single_kernel_set(self, taps, weight, layer_two, requant_shift=0):
        weights = zero_weights(taps)
        weights[0][0] = [weight] * taps
        return model.KernelSet(weights, layer_two, requant_shift=requant_shift)

    def test_activation_saturates_high(self):
        print("saturation: 31 * 127 over 5 taps clamps to 511")
        kernel_set = self.single_kernel_set(5, 127, (1, 0, 0, 0, 0, 0, 0, 0))
        samples = [[31] * model.BLOCK_SAMPLES] + [[0] * model.BLOCK_SAMPLES] * 3
        partial = model.lane_partial_sums(samples[0], kernel_set.weights[0])
        self.assertEqual(partial[0][10], 4921)
        self.assertEqual(model.equalize_block(samples, kernel_set)[10], (511, 0, 0, 0))

    def test_activation_saturates_low(self):
        print("saturation: -32 * 127 over 5 taps clamps to -512")
        kernel_set = self.single_kernel_set(5, 127, (1, 0, 0, 0, 0, 0, 0, 0))
        samples = [[-32] * model.BLOCK_SAMPLES] + [[0] * model.BLOCK_SAMPLES] * 3
        partial = model.lane_partial_sums(samples[0], kernel_set.weights[0])
        self.assertEqual(partial[0][10], -5080)
        self.assertEqual(model.equalize_block(samples, kernel_set)[10], (-512, 0, 0, 0))

    def test_output_saturates_both_ends(self):
        print("saturation: layer two 127 * 31 and -128 * 31 clamp the output")
        weights = model.polarization_kernels([4, 0, 0], [0] * 3, [0] * 3, [0] * 3)
        kernel_set = model.KernelSet(weights, (127, -128, 0, 0, 0, 0, 0, 0))
        samples = impulse_block({(0, 20): 31, (0, 21): -32})
        outputs = model.equalize_block(samples, kernel_set)

        # X re = 127 * 31 = 3937, X im = -128 * 31 = -3968; then the reverse signs
        self.assertEqual(outputs[20], (511, -512, 0, 0))
        self.assertEqual(outputs[21], (-512, 511, 0, 0))

    def test_widest_sums(self):
        print("widest sums: -32 * -128 on every tap and lane, T = 3 to 7")
        for taps in range(model.MIN_TAPS, model.MAX_TAPS + 1):
            weights = zero_weights(taps)
            for lane in weights:
                lane[0] = [-128] * taps
            kernel_set = model.KernelSet(weights, (1, 0, 0, 0, 0, 0, 0, 0), requant_shift=7)
            samples = [[-32] * model.BLOCK_SAMPLES for _ in range(model.LANES)]
            partial = model.lane_partial_sums(samples[0], weights[0])
            self.assertEqual(partial[0][20], 1024 * taps)

            # Four-lane sum 4096 T, then (4096 T + 64) >>> 7 = 32 T
            self.assertEqual(model.equalize_block(samples, kernel_set)[20][0], 32 * taps)


class TapCounts(unittest.TestCase):

    def test_last_tap_delay(self):
        print("tap count: an impulse on the last tap delays by T - 1, T = 3 to 7")
        for taps in range(model.MIN_TAPS, model.MAX_TAPS + 1):
            weights = zero_weights(taps)
            weights[0][0][taps - 1] = 4
            kernel_set = model.KernelSet(weights, identity_layer_two())
            samples = impulse_block({(0, 30): -17})
            outputs = model.equalize_block(samples, kernel_set)
            for n, output in enumerate(outputs):
                expected = -17 if n == 30 + taps - 1 else 0
                self.assertEqual(output, (expected, 0, 0, 0), (taps, n))

    def test_previous_block_fills_window(self):
        print("tap count: the window reaches into the previous block's samples")
        weights = zero_weights(7)
        weights[1][1][6] = 4
        kernel_set = model.KernelSet(weights, identity_layer_two())
        previous = [[0] * 6 for _ in range(model.LANES)]
        previous[1] = [5, 0, 0, 0, 0, 0]
        outputs = model.equalize_block(impulse_block({}), kernel_set, previous)
        self.assertEqual(outputs[0], (0, 5, 0, 0))
        self.assertEqual(outputs[1], (0, 0, 0, 0))


class OverlapDrop(unittest.TestCase):

    def test_dropped_beats_are_zero(self):
        print("overlap: beats 0 to 3 invalid with zero data, 64 beats kept")
        weights = model.polarization_kernels([4, 0, 0, 0, 0], [0] * 5, [0] * 5, [4, 0, 0, 0, 0])
        kernel_set = model.KernelSet(weights, identity_layer_two())
        samples = [[31] * model.BLOCK_SAMPLES for _ in range(model.LANES)]
        beats = model.block_beats(model.equalize_block(samples, kernel_set))
        self.assertEqual(len(beats), model.BLOCK_PAIRS)
        self.assertEqual(beats[:4], [(0, 0)] * 4)
        self.assertTrue(all(valid for valid, _ in beats[4:]))
        self.assertEqual(model.unpack_beat(beats[4][1]), ((31, 31, 31, 31), (31, 31, 31, 31)))

    def test_kept_beats_ignore_previous_block(self):
        print("overlap: kept beats depend on their own block only, T = 7")
        generator = random.Random(3)
        weights = [[[generator.randint(-128, 127) for _ in range(7)] for _ in range(4)]
                   for _ in range(4)]
        kernel_set = model.KernelSet(weights, (20, -3, 5, 7, -6, 2, 18, 4), 3, 4, 9)
        samples = random_block(generator)
        alone = model.equalize_stream([samples], kernel_set)[0]
        after = model.equalize_stream([random_block(generator), samples], kernel_set)[1]
        self.assertEqual(alone, after)

    def test_beat_layout(self):
        print("beat: out_data[40 s + 10 c +: 10]")
        value = model.pack_beat((1, -1, 2, -512), (511, 0, -2, 3))
        self.assertEqual(value & 0x3FF, 1)
        self.assertEqual((value >> 10) & 0x3FF, 0x3FF)
        self.assertEqual((value >> 30) & 0x3FF, 0x200)
        self.assertEqual((value >> 40) & 0x3FF, 511)
        self.assertEqual((value >> 60) & 0x3FF, 0x3FE)
        self.assertEqual(value >> 70, 3)
        self.assertEqual(model.unpack_beat(value), ((1, -1, 2, -512), (511, 0, -2, 3)))


if __name__ == "__main__":
    unittest.main()
