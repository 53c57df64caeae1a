"""Reference model memory and register layout cases"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import peq_model as model


def random_set(generator, taps):
    weights = [[[generator.randint(-128, 127) for _ in range(taps)] for _ in range(4)]
               for _ in range(4)]
    layer_two = [generator.randint(-128, 127) for _ in range(8)]
    return model.KernelSet(weights, layer_two, generator.randint(0, 7),
                           generator.randint(0, 7), generator.randint(0, 15))


class KernelSetLayout(unittest.TestCase):

    def test_round_trip_every_tap_count(self):
        print("kernel set: pack, bank write, bank read and unpack, T = 3 to 7")
        generator = random.Random(4)
        rows = {3: 2, 4: 3, 5: 3, 6: 4, 7: 4}
        for taps in range(model.MIN_TAPS, model.MAX_TAPS + 1):
            self.assertEqual(model.set_rows(taps), rows[taps], taps)
            bank = model.empty_bank()
            sets = [random_set(generator, taps) for _ in range(model.SETS)]
            for index, kernel_set in enumerate(sets):
                words = kernel_set.words()
                self.assertEqual(len(words), 4 * taps + 3)
                self.assertEqual(model.KernelSet.from_words(words, taps), kernel_set)
                model.write_set(bank, index, kernel_set)
            for index, kernel_set in enumerate(sets):
                self.assertEqual(model.read_set(bank, index, taps), kernel_set, (taps, index))

    def test_set_word_location(self):
        print("kernel set: word u of set s is word u mod 8 of row 4 s + u div 8")
        self.assertEqual(model.set_word_location(0, 0), (0, 0))
        self.assertEqual(model.set_word_location(2, 22), (10, 6))
        self.assertEqual(model.set_word_location(15, 30), (63, 6))
        self.assertEqual(model.set_word_location(1, 8), (5, 0))
        with self.assertRaises(ValueError):
            model.set_word_location(16, 0)

    def test_lane_byte_mapping(self):
        print("kernel set: lane 1, kernel 2, tap 3 at T = 5 is byte 1 of set word 8")
        weights = [[[0] * 5 for _ in range(4)] for _ in range(4)]
        weights[1][2][3] = -2
        words = model.KernelSet(weights).words()
        self.assertEqual(words[8], 0x0000_FE00)
        self.assertEqual(sum(words), 0x0000_FE00)

    def test_layer_two_and_shift_words(self):
        print("kernel set: layer-two bytes and the shift word")
        weights = [[[0] * 5 for _ in range(4)] for _ in range(4)]
        kernel_set = model.KernelSet(weights, (1, -1, 2, -128, 127, 0, -3, 4),
                                     activation_shift=5, requant_shift=3, output_shift=9)
        words = kernel_set.words()
        self.assertEqual(words[20], 0x80_02_FF_01)
        self.assertEqual(words[21], 0x04_FD_00_7F)
        self.assertEqual(words[22], 0x25D)

    def test_polarization_folding(self):
        print("kernel set: complex kernels fold into lane kernels with signs")
        weights = model.polarization_kernels([1 + 2j], [3 + 4j], [5 + 6j], [7 + 8j])
        self.assertEqual([[kernel[0] for kernel in lane] for lane in weights],
                         [[1, 2, 5, 6], [-2, 1, -6, 5], [3, 4, 7, 8], [-4, 3, -8, 7]])

    def test_rejects_bad_sets(self):
        print("kernel set: out-of-range weights, shifts and tap counts are refused")
        with self.assertRaises(ValueError):
            model.KernelSet([[[128, 0, 0]] * 4] * 4)
        with self.assertRaises(ValueError):
            model.KernelSet([[[0, 0]] * 4] * 4)
        with self.assertRaises(ValueError):
            model.KernelSet([[[0] * 8] * 4] * 4)
        with self.assertRaises(ValueError):
            model.KernelSet([[[0] * 5] * 4] * 4, output_shift=16)
        with self.assertRaises(ValueError):
            model.KernelSet(model.polarization_kernels([-128j] * 3, [0] * 3, [0] * 3, [0] * 3))

    def test_bank_row_words(self):
        print("kernel bank: word w of a row is bits [32 w + 31 : 32 w]")
        words = [0x1111_0000 + index for index in range(8)]
        value = model.row_value(words)
        self.assertEqual((value >> 224) & 0xFFFF_FFFF, 0x1111_0007)
        self.assertEqual(model.row_words(value), words)


class Samples(unittest.TestCase):

    def test_pair_packing(self):
        print("pairs: [5:0] earlier sample, [11:6] later sample")
        self.assertEqual(model.pack_pair(-1, 5), 0x17F)
        self.assertEqual(model.pack_pair(-32, 31), 0x7E0)
        self.assertEqual(model.unpack_pair(0x7E0), (-32, 31))

    def test_lane_order(self):
        print("input word: lane l at [12 l + 11 : 12 l], lane 3 first in hex")
        samples = [[1, 2], [3, 4], [5, 6], [7, 8]]
        line = model.block_lines(samples)[0]
        self.assertEqual(f"{line:012x}", "207185103081")
        self.assertEqual(model.lines_to_samples([line]), samples)


class HistoryRing(unittest.TestCase):

    def test_ring_location(self):
        print("history: position p is row p mod 256 of macro p div 256")
        self.assertEqual(model.ring_location(0), (0, 0))
        self.assertEqual(model.ring_location(255), (0, 255))
        self.assertEqual(model.ring_location(256), (1, 0))
        self.assertEqual(model.ring_location(1019), (3, 251))
        with self.assertRaises(ValueError):
            model.ring_location(1020)

    def test_slots(self):
        print("history: slot n holds positions 68 n to 68 n + 67")
        self.assertEqual(model.slot_positions(0), range(0, 68))
        self.assertEqual(model.slot_positions(3)[5], 209)
        self.assertEqual(model.slot_positions(14), range(952, 1020))
        with self.assertRaises(ValueError):
            model.slot_positions(15)

    def test_row_fields(self):
        print("history: inputs at [47:0], out_data at [127:48]")
        beat = model.pack_beat((-512, 0, 0, 0), (0, 0, 0, 511))
        row = model.pack_history_row(0x1234_5678_9ABC, beat)
        self.assertEqual(row & ((1 << 48) - 1), 0x1234_5678_9ABC)
        self.assertEqual(row >> 48, beat)
        self.assertEqual(model.unpack_history_row(row), (0x1234_5678_9ABC, beat))
        self.assertLess(row, 1 << 128)

    def test_dropped_beats_record_zero(self):
        print("history: rows of beats 0 to 3 hold the inputs and zero output")
        lines = list(range(1, 69))
        beats = [(0, 0)] * 4 + [(1, 0xABC)] * 64
        rows = model.history_rows(lines, beats)
        self.assertEqual(rows[3], 4)
        self.assertEqual(rows[4], 5 | 0xABC << 48)


class RegisterMap(unittest.TestCase):

    def test_window_addresses(self):
        print("register map: staging, kernel bank and history windows")
        self.assertEqual(model.staging_address(7), 0x003C)
        self.assertEqual(model.kernel_bank_address(0, 0), 0x1000)
        self.assertEqual(model.kernel_bank_address(63, 7), 0x17FC)
        self.assertEqual(model.history_address(0, 0), 0x4000)
        self.assertEqual(model.history_address(1019, 3), 0x7FBC)
        with self.assertRaises(ValueError):
            model.history_address(1020, 0)
        with self.assertRaises(ValueError):
            model.kernel_bank_address(64, 0)

    def test_registers(self):
        print("register map: register offsets and ID")
        self.assertEqual(model.REGISTERS["KERNEL_SELECT"], 0x000C)
        self.assertEqual(model.REGISTERS["BANK_COMMIT"], 0x0014)
        self.assertEqual(model.ID_VALUE.to_bytes(4, "big"), b"PEQ1")


if __name__ == "__main__":
    unittest.main()
