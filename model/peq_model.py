"""Springhare-PEQ reference model"""

import argparse
import sys
from dataclasses import dataclass

# Datapath sizes
LANES = 4
KERNELS = 4
MIN_TAPS = 3
MAX_TAPS = 7
SAMPLE_BITS = 6
WEIGHT_BITS = 8
PAIR_BITS = 12
LANE_SUM_BITS = 16
PARTIAL_BITS = 14
ACTIVATION_BITS = 10
LAYER_TWO_BITS = 20
OUTPUT_BITS = 10

# Blocks and beats
BLOCK_PAIRS = 68
BLOCK_SAMPLES = 2 * BLOCK_PAIRS
DROP_BEATS = 4
KEPT_BEATS = BLOCK_PAIRS - DROP_BEATS
BEAT_BITS = 8 * OUTPUT_BITS

# Kernel bank
SETS = 16
BANK_ROWS = 64
ROW_WORDS = 8
SET_ROW_STRIDE = 4
LAYER_TWO_NAMES = ("gxx_re", "gxx_im", "gxy_re", "gxy_im",
                   "gyx_re", "gyx_im", "gyy_re", "gyy_im")

# History ring
HISTORY_MACROS = 4
HISTORY_MACRO_ROWS = 256
HISTORY_SLOTS = 15
HISTORY_POSITIONS = HISTORY_SLOTS * BLOCK_PAIRS
HISTORY_ROW_WORDS = 4

# Register map
REGISTERS = {
    "ID": 0x0000,
    "CONTROL": 0x0004,
    "STATUS": 0x0008,
    "KERNEL_SELECT": 0x000C,
    "HISTORY_CONTROL": 0x0010,
    "BANK_COMMIT": 0x0014,
    "CLIP": 0x0018,
}
ID_VALUE = 0x5045_5131
STAGING_BASE = 0x0020
KERNEL_BANK_BASE = 0x1000
HISTORY_BASE = 0x4000

# CLIP fields
CLIP_OUTPUT_BIT = 0
CLIP_ACTIVATION_BIT = 4


# Two's complement arithmetic

def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def check_signed(value, bits, name):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {bits} signed bits")
    return value


def to_unsigned(value, bits):
    check_signed(value, bits, "value")
    return value & ((1 << bits) - 1)


def to_signed(field, bits):
    field &= (1 << bits) - 1
    return field - (1 << bits) if field >> (bits - 1) else field


def sat(value, bits):
    low, high = signed_range(bits)
    return min(max(value, low), high)


def rnd(value, shift):
    # Python's >> on int is an arithmetic shift, so this rounds half up
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# Kernel sets

@dataclass
class KernelSet:
    weights: list                  # [lane][kernel][tap]
    layer_two: tuple = (0,) * 8    # in LAYER_TWO_NAMES order
    activation_shift: int = 0
    requant_shift: int = 0
    output_shift: int = 0

    def __post_init__(self):
        self.weights = [[list(kernel) for kernel in lane] for lane in self.weights]
        self.layer_two = tuple(self.layer_two)
        if len(self.weights) != LANES:
            raise ValueError("a kernel set needs four lanes")
        taps = len(self.weights[0][0])
        if not MIN_TAPS <= taps <= MAX_TAPS:
            raise ValueError(f"tap count {taps} is outside {MIN_TAPS} to {MAX_TAPS}")
        for lane in self.weights:
            if len(lane) != KERNELS or any(len(kernel) != taps for kernel in lane):
                raise ValueError("every lane needs four kernels of equal length")
            for kernel in lane:
                for weight in kernel:
                    check_signed(weight, WEIGHT_BITS, "weight")
        if len(self.layer_two) != len(LAYER_TWO_NAMES):
            raise ValueError("layer two needs eight weights")
        for name, weight in zip(LAYER_TWO_NAMES, self.layer_two):
            check_signed(weight, WEIGHT_BITS, name)
        for name, value, bits in (("activation shift", self.activation_shift, 3),
                                  ("requantizing shift", self.requant_shift, 3),
                                  ("output shift", self.output_shift, 4)):
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} {value} does not fit {bits} bits")

    @property
    def taps(self):
        return len(self.weights[0][0])

    def layer_two_weight(self, name):
        return self.layer_two[LAYER_TWO_NAMES.index(name)]

    def words(self):
        taps = self.taps
        words = []

        # Pack lane bytes, kernel-major within each lane
        for lane in self.weights:
            lane_bytes = [weight for kernel in lane for weight in kernel]
            for word in range(taps):
                words.append(pack_bytes(lane_bytes[4 * word:4 * word + 4]))

        # Pack layer two and shifts
        words.append(pack_bytes(self.layer_two[0:4]))
        words.append(pack_bytes(self.layer_two[4:8]))
        words.append(self.activation_shift
                     | self.requant_shift << 3
                     | self.output_shift << 6)
        return words

    @classmethod
    def from_words(cls, words, taps):
        if not MIN_TAPS <= taps <= MAX_TAPS:
            raise ValueError(f"tap count {taps} is outside {MIN_TAPS} to {MAX_TAPS}")
        if len(words) != set_words(taps):
            raise ValueError(f"a set of {taps} taps has {set_words(taps)} words, not {len(words)}")

        # Unpack lane bytes
        weights = []
        for lane in range(LANES):
            lane_bytes = []
            for word in words[lane * taps:(lane + 1) * taps]:
                lane_bytes.extend(unpack_bytes(word))
            weights.append([lane_bytes[kernel * taps:(kernel + 1) * taps]
                            for kernel in range(KERNELS)])

        # Unpack layer two and shifts
        layer_two = unpack_bytes(words[4 * taps]) + unpack_bytes(words[4 * taps + 1])
        shifts = words[4 * taps + 2]
        return cls(weights, layer_two,
                   activation_shift=shifts & 0x7,
                   requant_shift=(shifts >> 3) & 0x7,
                   output_shift=(shifts >> 6) & 0xF)


def pack_bytes(values):
    return sum(to_unsigned(value, 8) << (8 * index) for index, value in enumerate(values))


def unpack_bytes(word):
    return [to_signed(word >> (8 * index), 8) for index in range(4)]


def polarization_kernels(hxx, hxy, hyx, hyy):
    """Fold four complex kernels into the lanes' 16 real kernels"""
    taps = len(hxx)
    weights = []

    # Order lanes XI, XQ, YI, YQ and kernels X re, X im, Y re, Y im
    for into_x, into_y in ((hxx, hyx), (hxy, hyy)):
        in_phase = [[int(h.real) for h in into_x], [int(h.imag) for h in into_x],
                    [int(h.real) for h in into_y], [int(h.imag) for h in into_y]]
        quadrature = [[-int(h.imag) for h in into_x], [int(h.real) for h in into_x],
                      [-int(h.imag) for h in into_y], [int(h.real) for h in into_y]]
        weights.extend([in_phase, quadrature])

    for lane in weights:
        for kernel in lane:
            if len(kernel) != taps:
                raise ValueError("complex kernels need equal length")
    return weights


# Kernel bank layout

def set_words(taps):
    return LANES * taps + 3


def set_rows(taps):
    return -(-set_words(taps) // ROW_WORDS)


def set_word_location(set_index, word):
    if not 0 <= set_index < SETS:
        raise ValueError(f"set {set_index} is outside 0 to {SETS - 1}")
    return SET_ROW_STRIDE * set_index + word // ROW_WORDS, word % ROW_WORDS


def empty_bank():
    return [[0] * ROW_WORDS for _ in range(BANK_ROWS)]


def write_set(bank, set_index, kernel_set):
    for word, value in enumerate(kernel_set.words()):
        row, column = set_word_location(set_index, word)
        bank[row][column] = value


def read_set(bank, set_index, taps):
    words = []
    for word in range(set_words(taps)):
        row, column = set_word_location(set_index, word)
        words.append(bank[row][column])
    return KernelSet.from_words(words, taps)


def row_value(words):
    return sum(word << (32 * index) for index, word in enumerate(words))


def row_words(value, count=ROW_WORDS):
    return [(value >> (32 * index)) & 0xFFFF_FFFF for index in range(count)]


# Samples, pairs and beats

def pack_pair(earlier, later):
    return to_unsigned(earlier, SAMPLE_BITS) | to_unsigned(later, SAMPLE_BITS) << SAMPLE_BITS


def unpack_pair(value):
    return to_signed(value, SAMPLE_BITS), to_signed(value >> SAMPLE_BITS, SAMPLE_BITS)


def pack_lanes(pairs):
    return sum(pair << (PAIR_BITS * lane) for lane, pair in enumerate(pairs))


def unpack_lanes(value):
    return [(value >> (PAIR_BITS * lane)) & 0xFFF for lane in range(LANES)]


def block_lines(samples):
    """48-bit input words of one block, one per pair, from [lane][sample]"""
    return [pack_lanes([pack_pair(lane[2 * pair], lane[2 * pair + 1]) for lane in samples])
            for pair in range(len(samples[0]) // 2)]


def lines_to_samples(lines):
    samples = [[] for _ in range(LANES)]
    for line in lines:
        for lane, pair in enumerate(unpack_lanes(line)):
            samples[lane].extend(unpack_pair(pair))
    return samples


def pack_beat(first, second):
    value = 0
    for sample, components in enumerate((first, second)):
        for component, output in enumerate(components):
            value |= to_unsigned(output, OUTPUT_BITS) << (40 * sample + OUTPUT_BITS * component)
    return value


def unpack_beat(value):
    return tuple(tuple(to_signed(value >> (40 * sample + OUTPUT_BITS * component), OUTPUT_BITS)
                       for component in range(4))
                 for sample in range(2))


# Datapath

def lane_partial_sums(samples, kernels, previous=()):
    """p[k][n] of one lane; previous holds the samples read before this block"""
    taps = len(kernels[0])
    history = [0] * (taps - 1) + list(previous)
    window = history[len(history) - (taps - 1):] + list(samples)
    partial = []
    for kernel in kernels:
        sums = []
        for n in range(len(samples)):
            total = sum(kernel[t] * window[taps - 1 + n - t] for t in range(taps))
            check_signed(total, LANE_SUM_BITS, "lane sum")
            sums.append(check_signed(rnd(total, 2), PARTIAL_BITS, "partial sum"))
        partial.append(sums)
    return partial


def leaky_relu(value, shift):
    return value if value >= 0 else value >> shift


def layer_two(activations, kernel_set):
    xr, xi, yr, yi = activations
    g = dict(zip(LAYER_TWO_NAMES, kernel_set.layer_two))
    sums = (
        g["gxx_re"] * xr - g["gxx_im"] * xi + g["gxy_re"] * yr - g["gxy_im"] * yi,
        g["gxx_re"] * xi + g["gxx_im"] * xr + g["gxy_re"] * yi + g["gxy_im"] * yr,
        g["gyx_re"] * xr - g["gyx_im"] * xi + g["gyy_re"] * yr - g["gyy_im"] * yi,
        g["gyx_re"] * xi + g["gyx_im"] * xr + g["gyy_re"] * yi + g["gyy_im"] * yr,
    )
    return [check_signed(total, LAYER_TWO_BITS, "layer-two sum") for total in sums]


def layer_one(samples, kernel_set, previous=None):
    """Activations q[n] = (q_0, q_1, q_2, q_3) of one block from [lane][sample]"""
    if len(samples) != LANES:
        raise ValueError("a block needs four lanes")
    for lane in samples:
        for sample in lane:
            check_signed(sample, SAMPLE_BITS, "sample")
    previous = previous or [()] * LANES

    partial = [lane_partial_sums(samples[lane], kernel_set.weights[lane], previous[lane])
               for lane in range(LANES)]

    activations = []
    for n in range(len(samples[0])):
        levels = []
        for kernel in range(KERNELS):
            total = sum(partial[lane][kernel][n] for lane in range(LANES))
            check_signed(total, LANE_SUM_BITS, "four-lane sum")
            relu = leaky_relu(total, kernel_set.activation_shift)
            levels.append(sat(rnd(relu, kernel_set.requant_shift), ACTIVATION_BITS))
        activations.append(tuple(levels))
    return activations


def layer_two_outputs(activations, kernel_set):
    return tuple(sat(rnd(total, kernel_set.output_shift), OUTPUT_BITS)
                 for total in layer_two(activations, kernel_set))


def equalize_block(samples, kernel_set, previous=None):
    """Outputs o[n] = (X re, X im, Y re, Y im) of one block from [lane][sample]"""
    return [layer_two_outputs(levels, kernel_set)
            for levels in layer_one(samples, kernel_set, previous)]


def block_beats(outputs):
    """(out_valid, out_data) for each beat; beats 0 to 3 are dropped"""
    beats = []
    for beat in range(len(outputs) // 2):
        if beat < DROP_BEATS:
            beats.append((0, 0))
        else:
            beats.append((1, pack_beat(outputs[2 * beat], outputs[2 * beat + 1])))
    return beats


def full_scale(value, bits):
    return value in signed_range(bits)


def beat_clip(activations, outputs):
    """CLIP bits that one sent beat sets, from the activations and outputs of its two samples"""
    flags = 0
    for component in range(KERNELS):
        if any(full_scale(sample[component], OUTPUT_BITS) for sample in outputs):
            flags |= 1 << (CLIP_OUTPUT_BIT + component)
        if any(full_scale(sample[component], ACTIVATION_BITS) for sample in activations):
            flags |= 1 << (CLIP_ACTIVATION_BIT + component)
    return flags


def block_clip(samples, kernel_set, previous=None):
    """CLIP bits of each beat of one block; beats 0 to 3 are not sent and set none"""
    activations = layer_one(samples, kernel_set, previous)
    flags = []
    for beat in range(len(activations) // 2):
        pair = activations[2 * beat:2 * beat + 2]
        if beat < DROP_BEATS:
            flags.append(0)
        else:
            flags.append(beat_clip(pair, [layer_two_outputs(levels, kernel_set) for levels in pair]))
    return flags


def stream_clip(blocks, kernel_sets):
    """CLIP bits that each of consecutive blocks sets, the OR over its sent beats"""
    if isinstance(kernel_sets, KernelSet):
        kernel_sets = [kernel_sets] * len(blocks)
    previous = None
    result = []
    for samples, kernel_set in zip(blocks, kernel_sets, strict=True):
        flags = 0
        for beat_flags in block_clip(samples, kernel_set, previous):
            flags |= beat_flags
        result.append(flags)
        previous = [lane[-(MAX_TAPS - 1):] for lane in samples]
    return result


def equalize_stream(blocks, kernel_sets):
    """Beats of consecutive blocks; kernel_sets is one set or one per block"""
    if isinstance(kernel_sets, KernelSet):
        kernel_sets = [kernel_sets] * len(blocks)
    previous = None
    result = []
    for samples, kernel_set in zip(blocks, kernel_sets, strict=True):
        result.append(block_beats(equalize_block(samples, kernel_set, previous)))
        previous = [lane[-(MAX_TAPS - 1):] for lane in samples]
    return result


# History ring

def ring_location(position):
    """(macro, row) of a ring position"""
    if not 0 <= position < HISTORY_POSITIONS:
        raise ValueError(f"ring position {position} is outside 0 to {HISTORY_POSITIONS - 1}")
    return divmod(position, HISTORY_MACRO_ROWS)


def slot_positions(slot):
    if not 0 <= slot < HISTORY_SLOTS:
        raise ValueError(f"slot {slot} is outside 0 to {HISTORY_SLOTS - 1}")
    return range(BLOCK_PAIRS * slot, BLOCK_PAIRS * (slot + 1))


def pack_history_row(lanes, beat):
    return lanes | beat << (LANES * PAIR_BITS)


def unpack_history_row(row):
    return row & ((1 << (LANES * PAIR_BITS)) - 1), row >> (LANES * PAIR_BITS)


def history_rows(lines, beats):
    """Ring rows of one block from its input words and (valid, data) beats"""
    return [pack_history_row(line, data) for line, (_, data) in zip(lines, beats, strict=True)]


# Register addresses

def staging_address(word):
    if not 0 <= word < ROW_WORDS:
        raise ValueError(f"staging word {word} is outside 0 to {ROW_WORDS - 1}")
    return STAGING_BASE + 4 * word


def kernel_bank_address(row, word):
    if not (0 <= row < BANK_ROWS and 0 <= word < ROW_WORDS):
        raise ValueError(f"bank row {row} word {word} is outside the bank")
    return KERNEL_BANK_BASE + 32 * row + 4 * word


def history_address(position, word):
    ring_location(position)
    if not 0 <= word < HISTORY_ROW_WORDS:
        raise ValueError(f"history word {word} is outside 0 to {HISTORY_ROW_WORDS - 1}")
    return HISTORY_BASE + 16 * position + 4 * word


# Hex files

def read_hex(path):
    values = []
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {line.strip()!r}") from None
    return values


def hex_text(values, digits, header, block_length=None):
    lines = [f"// {header}"]
    for index, value in enumerate(values):
        if block_length and index % block_length == 0:
            lines.append(f"// block {index // block_length}")
        lines.append(f"{value:0{digits}x}")
    return "\n".join(lines) + "\n"


def taps_from_words(count):
    taps, extra = divmod(count - 3, LANES)
    if extra or not MIN_TAPS <= taps <= MAX_TAPS:
        raise ValueError(f"{count} words is no kernel set of {MIN_TAPS} to {MAX_TAPS} taps")
    return taps


def expected_lines(kernel_set, lines):
    """Kept out_data words of consecutive blocks of input words"""
    if not lines or len(lines) % BLOCK_PAIRS:
        raise ValueError(f"{len(lines)} input words is not a whole number of blocks")
    blocks = [lines_to_samples(lines[start:start + BLOCK_PAIRS])
              for start in range(0, len(lines), BLOCK_PAIRS)]
    return [data for beats in equalize_stream(blocks, kernel_set)
            for valid, data in beats if valid]


# Command line

def command_run(arguments):
    words = read_hex(arguments.kernel_set)
    kernel_set = KernelSet.from_words(words, taps_from_words(len(words)))
    lines = read_hex(arguments.samples)
    print(f"run: {kernel_set.taps} taps, {len(lines) // BLOCK_PAIRS} blocks", file=sys.stderr)
    result = expected_lines(kernel_set, lines)
    if arguments.output:
        header = f"Written by model/peq_model.py run from {arguments.samples}"
        with open(arguments.output, "w", encoding="ascii") as handle:
            handle.write(hex_text(result, BEAT_BITS // 4, header, KEPT_BEATS))
        print(f"run: {len(result)} beats written to {arguments.output}", file=sys.stderr)
    else:
        for data in result:
            print(f"{data:020x}")


def command_clip(arguments):
    words = read_hex(arguments.kernel_set)
    kernel_set = KernelSet.from_words(words, taps_from_words(len(words)))
    lines = read_hex(arguments.samples)
    if not lines or len(lines) % BLOCK_PAIRS:
        raise ValueError(f"{len(lines)} input words is not a whole number of blocks")
    blocks = [lines_to_samples(lines[start:start + BLOCK_PAIRS])
              for start in range(0, len(lines), BLOCK_PAIRS)]
    for index, flags in enumerate(stream_clip(blocks, kernel_set)):
        print(f"block {index}: CLIP {flags:02x}")


def command_set_map(arguments):
    print("word  row  column  address")
    for word in range(set_words(arguments.taps)):
        row, column = set_word_location(arguments.set, word)
        print(f"{word:4d} {row:4d} {column:7d}  0x{kernel_bank_address(row, column):04x}")


def command_ring_map(arguments):
    print("position  slot  macro  row  address")
    for position in arguments.positions:
        macro, row = ring_location(position)
        print(f"{position:8d} {position // BLOCK_PAIRS:5d} {macro:6d} {row:4d}"
              f"  0x{history_address(position, 0):04x}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="peq_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="expected out_data of kept beats from hex files")
    run.add_argument("kernel_set")
    run.add_argument("samples")
    run.add_argument("-o", "--output")
    run.set_defaults(handler=command_run)

    clip = commands.add_parser("clip", help="CLIP bits that each block sets, from hex files")
    clip.add_argument("kernel_set")
    clip.add_argument("samples")
    clip.set_defaults(handler=command_clip)

    set_map = commands.add_parser("set-map", help="bank row, column and address of each set word")
    set_map.add_argument("--taps", type=int, default=5)
    set_map.add_argument("--set", type=int, default=0)
    set_map.set_defaults(handler=command_set_map)

    ring_map = commands.add_parser("ring-map", help="macro, row and address of ring positions")
    ring_map.add_argument("positions", type=int, nargs="+")
    ring_map.set_defaults(handler=command_ring_map)

    arguments = parser.parse_args(argv)
    try:
        arguments.handler(arguments)
    except (OSError, ValueError) as error:
        print(f"peq_model.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
