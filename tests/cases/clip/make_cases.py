"""CLIP register cases for the testbench"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
MODEL = ROOT / "model"
PACKAGE = ROOT / "rtl" / "common" / "peq_pkg.sv"
CASES = Path(__file__).resolve().parent

sys.path.insert(0, str(MODEL))

import peq_model as model

# Largest tail sample, so that no sample of a tail reaches full scale itself
TAIL_LIMIT = 12

# Activation targets r_k of each set, with the CLIP bits they give
ACTIVATION_TARGETS = (511, 700, -512, -800, 510, -511)
ROUNDING_TARGETS = (1021, 1022, 1023, 1040, 1019, 1020, -1024, -1025, -1023, -1022, -1040)
OUTPUT_TARGETS = (409, 430, 408, -409, -410, -430)
FULL_TARGET = (600, -600, -700, 700)


def package_taps(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", path.read_text())
    if not match:
        raise ValueError(f"{path}: no TAPS parameter")
    return int(match.group(1))


def case_set(taps, requant_shift, gain, output_shift):
    """Kernel k sits in lane k alone, so that a_k = -32 x_k[n] - (x_k[n-1] + ... + x_k[n-T+1])"""
    weights = [[[0] * taps for _ in range(model.KERNELS)] for _ in range(model.LANES)]
    for component in range(model.KERNELS):
        weights[component][component] = [-128] + [-4] * (taps - 1)
    layer_two = (gain, 0, 0, 0, 0, 0, gain, 0)
    return model.KernelSet(weights, layer_two, activation_shift=0, requant_shift=requant_shift,
                           output_shift=output_shift)


def place(lane, sample, target, taps):
    """Set the samples that give activation sum a = target at sample index sample"""
    newest = max(-32, min(31, -round(target / 32)))
    rest = -32 * newest - target
    tail = taps - 1
    if abs(rest) > TAIL_LIMIT * tail:
        raise ValueError(f"activation {target} is out of reach with {taps} taps")
    lane[sample] = newest
    for step in range(1, taps):
        share = rest // tail + (1 if step <= rest % tail else 0)
        lane[sample - step] = share


def empty_block():
    return [[0] * model.BLOCK_SAMPLES for _ in range(model.LANES)]


def target_block(targets, parity, taps, number):
    """One target per component, each at its own kept beat; returns the block and {(component, sample): target}"""
    block = empty_block()
    placed = {}
    for component, target in enumerate(targets):
        sample = 2 * (8 + (7 * number + 13 * component) % 56) + parity
        place(block[component], sample, target, taps)
        placed[component, sample] = target
    return block, placed


def dropped_block():
    """Every lane at the range ends over samples 0 to 7 (beats 0 to 3), quiet after"""
    block = empty_block()
    for component in range(model.LANES):
        for sample in range(2 * model.DROP_BEATS):
            block[component][sample] = -32 if component % 2 == 0 else 31
    return block, {}


def generate(taps):
    sets = [case_set(taps, 0, 1, 2), case_set(taps, 1, 1, 1), case_set(taps, 0, 5, 2)]
    cases = []

    # Activations, rounding at the requantizing shift, then outputs
    cases.append((0, *dropped_block()))
    for set_index, targets in ((0, ACTIVATION_TARGETS), (1, ROUNDING_TARGETS), (2, OUTPUT_TARGETS)):
        if set_index == 2:
            cases.append((2, *dropped_block()))
        for parity in range(2):
            for first in range(len(targets)):
                chosen = [targets[(first + component) % len(targets)] for component in range(model.KERNELS)]
                cases.append((set_index, *target_block(chosen, parity, taps, len(cases))))
    cases.append((2, *target_block(FULL_TARGET, 0, taps, len(cases))))
    cases.append((2, *target_block(FULL_TARGET, 1, taps, len(cases))))

    # Each block stands alone, after a block of zeros
    flags = [model.stream_clip([empty_block(), block], sets[set_index])[1] for set_index, block, _ in cases]
    return sets, cases, flags


def check_targets(sets, cases):
    """Each target gives q = sat(rnd(target, qsh)), and every other kept sample stays well inside full scale"""
    for number, (set_index, block, placed) in enumerate(cases):
        kernel_set = sets[set_index]
        activations = model.layer_one(block, kernel_set, [[0] * (model.MAX_TAPS - 1)] * model.LANES)
        for component in range(model.KERNELS):
            for sample in range(2 * model.DROP_BEATS, model.BLOCK_SAMPLES):
                level = activations[sample][component]
                if (component, sample) in placed:
                    expected = model.sat(model.rnd(placed[component, sample], kernel_set.requant_shift),
                                         model.ACTIVATION_BITS)
                    if level != expected:
                        raise ValueError(f"block {number}: component {component} sample {sample} "
                                         f"gives {level}, not {expected}")
                elif abs(level) > 400:
                    raise ValueError(f"block {number}: component {component} sample {sample} "
                                     f"reaches {level} outside its target")


def render(taps, sets, cases, flags):
    # Keep the header word for word: the committed files carry it from the
    # release in which the model with CLIP was still a patch.
    header = (f"Generated by tests/cases/clip/make_cases.py from the patched reference model "
              f"for TAPS = {taps}; do not edit")
    set_words = [word for kernel_set in sets for word in kernel_set.words()]
    lines = [line for _, block, _ in cases for line in model.block_lines(block)]
    entries = [set_index << 8 | value for (set_index, _, _), value in zip(cases, flags, strict=True)]
    return {
        "kernel_sets.hex": model.hex_text(set_words, 8, header),
        "samples.hex": model.hex_text(lines, 12, header, model.BLOCK_PAIRS),
        "cases.hex": model.hex_text(entries, 3, header),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with a fresh generation and change nothing")
    parser.add_argument("--folder", "--output", dest="folder", type=Path, default=CASES,
                        help="folder of the files to write or compare (default: this folder)")
    arguments = parser.parse_args(argv)
    if arguments.check and not arguments.folder.is_dir():
        print(f"make_cases: FAIL no folder {arguments.folder}")
        return 1

    taps = package_taps()
    print(f"make_cases: TAPS = {taps} from {PACKAGE.relative_to(ROOT)}, model "
          f"{Path(model.__file__).resolve().relative_to(ROOT)}")
    sets, cases, flags = generate(taps)
    check_targets(sets, cases)
    print(f"make_cases: {len(sets)} kernel sets, {len(cases)} blocks, "
          f"{sum(value != 0 for value in flags)} of them setting CLIP bits")
    for bit in range(8):
        count = sum(value >> bit & 1 for value in flags)
        if count == 0:
            print(f"make_cases: FAIL no block sets CLIP bit {bit}")
            return 1
    files = render(taps, sets, cases, flags)

    # Compare or write each file
    failures = 0
    for name, text in files.items():
        path = arguments.folder / name
        if arguments.check:
            if not path.exists():
                print(f"make_cases: FAIL {path} is missing")
                failures += 1
            elif path.read_text() != text:
                print(f"make_cases: FAIL {path} differs from the model")
                failures += 1
            else:
                print(f"make_cases: {name} matches")
        else:
            path.write_text(text)
            print(f"make_cases: wrote {path}")
    if arguments.check:
        print(f"make_cases: FAIL {failures} of {len(files)} files do not match" if failures else "make_cases: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
