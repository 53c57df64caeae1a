"""Golden vectors against the reference model"""

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import make_golden
import peq_model as model


class GoldenFiles(unittest.TestCase):

    def setUp(self):
        self.taps = make_golden.package_taps()
        self.kernel_set, self.lines, self.expected = make_golden.generate(self.taps)

    def test_files_are_current(self):
        print(f"golden: committed files match a fresh generation at TAPS = {self.taps}")
        files = make_golden.render(self.taps, self.kernel_set, self.lines, self.expected)
        for name, text in files.items():
            path = make_golden.GOLDEN / name
            self.assertTrue(path.exists(), f"{path} is missing")
            self.assertEqual(path.read_text(), text, f"{path} is stale: run model/make_golden.py")

    def test_files_read_back(self):
        print("golden: hex files read back into the set, 544 input words and 512 beats")
        words = model.read_hex(make_golden.GOLDEN / "kernel_set.hex")
        lines = model.read_hex(make_golden.GOLDEN / "samples.hex")
        expected = model.read_hex(make_golden.GOLDEN / "expected.hex")
        self.assertEqual(model.KernelSet.from_words(words, self.taps), self.kernel_set)
        self.assertEqual(len(lines), make_golden.BLOCKS * model.BLOCK_PAIRS)
        self.assertEqual(len(expected), make_golden.BLOCKS * model.KEPT_BEATS)
        self.assertEqual(model.expected_lines(self.kernel_set, lines), expected)

    def test_set_is_varied(self):
        print("golden: 16 distinct kernels, extreme weights and nonzero shifts")
        kernels = [tuple(kernel) for lane in self.kernel_set.weights for kernel in lane]
        self.assertEqual(len(set(kernels)), 16)
        weights = [weight for kernel in kernels for weight in kernel]
        self.assertIn(-128, weights)
        self.assertIn(127, weights)
        self.assertTrue(self.kernel_set.activation_shift and self.kernel_set.requant_shift
                        and self.kernel_set.output_shift)

    def test_samples_and_outputs_reach_extremes(self):
        print("golden: samples reach -32 and 31, outputs saturate at both ends")
        samples = [sample for line in self.lines
                   for lane in model.unpack_lanes(line)
                   for sample in model.unpack_pair(lane)]
        self.assertIn(-32, samples)
        self.assertIn(31, samples)
        outputs = [output for data in self.expected
                   for sample in model.unpack_beat(data) for output in sample]
        self.assertIn(-512, outputs)
        self.assertIn(511, outputs)

    def test_blocks_are_independent(self):
        print("golden: each block's kept beats follow from its own samples")
        for block in range(make_golden.BLOCKS):
            lines = self.lines[block * model.BLOCK_PAIRS:(block + 1) * model.BLOCK_PAIRS]
            expected = self.expected[block * model.KEPT_BEATS:(block + 1) * model.KEPT_BEATS]
            self.assertEqual(model.expected_lines(self.kernel_set, lines), expected, block)

    def test_unparsed_line_fails(self):
        print("golden: a line that is not hex is an error")
        with tempfile.TemporaryDirectory() as folder:
            bad = Path(folder) / "bad.hex"
            bad.write_text("// header\n0123\nzz12\n")
            with self.assertRaises(ValueError):
                model.read_hex(bad)


if __name__ == "__main__":
    unittest.main()
