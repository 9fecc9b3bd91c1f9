from dataclasses import dataclass, field

ROWS = 32
COLS = 16
EXPERTS = 8
SLOTS = 128
MAX_SLICES = 256
BEATS_PER_ASSIGNMENT = 4
VALUES_PER_BEAT = COLS // BEATS_PER_ASSIGNMENT

MASK32 = 0xFFFFFFFF
BF16_NAN = 0x7FC0

# (exponent bits, fraction bits)
BF16 = (8, 7)
FP32 = (8, 23)


@dataclass
class Batch:
    slices: int
    mode: int
    seed: int
    scales: list
    assignments: list = field(default_factory=list)

    @property
    def size(self):
        return len(self.assignments)


# test data

def lowbias32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def data_byte(kind, mode, seed, batch, slice_index, index, row):
    key = (kind << 28) | ((batch & 0xFF) << 20) | ((slice_index & 0xFF) << 12) | ((index & 0x7F) << 5) | (row & 0x1F)
    if mode == 0:
        return lowbias32(seed ^ key) & 0xFF
    if mode == 1:
        return 0x80
    if mode == 2:
        return 0x7F if kind == 0 else 0x80
    if mode == 3:
        return lowbias32(seed ^ key) & 0x03
    raise ValueError(f"unknown data mode {mode}")


def signed8(value):
    return value - 256 if value & 0x80 else value


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def activation_bytes(mode, seed, batch, slice_index, run):
    return [data_byte(0, mode, seed, batch, slice_index, run, row) for row in range(ROWS)]


def weight_bytes(mode, seed, batch, slice_index, expert, column):
    return [data_byte(1, mode, seed, batch, slice_index, expert * COLS + column, row) for row in range(ROWS)]


# rounding

def round_nearest_even(significand, bits):
    """Round a positive integer to `bits` significant bits; returns (kept, shift)."""
    excess = significand.bit_length() - bits
    if excess <= 0:
        return significand, 0
    kept = significand >> excess
    rest = significand & ((1 << excess) - 1)
    half = 1 << (excess - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
        if kept >> bits:
            kept >>= 1
            excess += 1
    return kept, excess


def decode(bits, form):
    """Split a float into (kind, sign, significand, exponent) with value = significand * 2**exponent."""
    exponent_bits, fraction_bits = form
    sign = (bits >> (exponent_bits + fraction_bits)) & 1
    biased = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    top = (1 << exponent_bits) - 1
    bias = (1 << (exponent_bits - 1)) - 1
    if biased == top:
        return ("nan" if fraction else "inf", sign, 0, 0)

    # subnormal inputs count as zero
    if biased == 0:
        return ("zero", sign, 0, 0)

    return ("normal", sign, fraction | (1 << fraction_bits), biased - bias - fraction_bits)


def special(sign, kind, form):
    exponent_bits, fraction_bits = form
    sign_bit = sign << (exponent_bits + fraction_bits)
    if kind == "zero":
        return sign_bit
    if kind == "inf":
        return sign_bit | (((1 << exponent_bits) - 1) << fraction_bits)
    raise ValueError(kind)


def encode(sign, significand, exponent, form):
    """Round significand * 2**exponent once to the format, then flush below the smallest normal and saturate to inf."""
    exponent_bits, fraction_bits = form
    if significand == 0:
        return special(sign, "zero", form)
    precision = fraction_bits + 1
    kept, shift = round_nearest_even(significand, precision)
    exponent += shift
    exponent += kept.bit_length() - precision
    kept <<= precision - kept.bit_length()
    bias = (1 << (exponent_bits - 1)) - 1
    unbiased = exponent + fraction_bits
    if unbiased < 1 - bias:
        return special(sign, "zero", form)
    if unbiased > bias:
        return special(sign, "inf", form)
    return (sign << (exponent_bits + fraction_bits)) | ((unbiased + bias) << fraction_bits) | (kept & ((1 << fraction_bits) - 1))


def multiply(a, a_form, b, b_form, result_form):
    a_kind, a_sign, a_significand, a_exponent = decode(a, a_form)
    b_kind, b_sign, b_significand, b_exponent = decode(b, b_form)
    sign = a_sign ^ b_sign
    kinds = {a_kind, b_kind}
    if "nan" in kinds:
        return BF16_NAN
    if "inf" in kinds:
        if "zero" in kinds:
            return BF16_NAN
        return special(sign, "inf", result_form)
    if "zero" in kinds:
        return special(sign, "zero", result_form)
    return encode(sign, a_significand * b_significand, a_exponent + b_exponent, result_form)


def bf16_mul(a, b):
    return multiply(a, BF16, b, BF16, BF16)


def int32_to_fp32(value):
    value = signed32(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    return encode(sign, abs(value), 0, FP32)


def fp32_bf16_mul(x, p):
    return multiply(x, FP32, p, BF16, BF16)


def output_value(column_sum, product):
    """One output lane: y = bf16(fp32(sum) * p)."""
    return fp32_bf16_mul(int32_to_fp32(column_sum), product)


# slot map

def run_indices(tokens):
    """Run index of every assignment; a token that repeats after another token starts a new run."""
    runs = []
    run = -1
    previous = None
    for token in tokens:
        if token != previous:
            run += 1
            previous = token
        runs.append(run)
    return runs


def slot_map(experts):
    """Per-expert counts, exclusive prefix sum and the slot of every assignment in arrival order."""
    counts = [0] * EXPERTS
    for expert in experts:
        counts[expert] += 1
    base = []
    total = 0
    for count in counts:
        base.append(total)
        total += count
    rank = [0] * EXPERTS
    slots = []
    for expert in experts:
        slots.append(base[expert] + rank[expert])
        rank[expert] += 1
    return counts, base, slots


# array

def slot_sums(batch_index, batch):
    """INT32 column sums of every slot after all slices."""
    tokens = [token for token, _, _ in batch.assignments]
    experts = [expert for _, expert, _ in batch.assignments]
    runs = run_indices(tokens)
    counts, _, slots = slot_map(experts)
    sums = [[0] * COLS for _ in range(len(slots))]
    for slice_index in range(batch.slices):
        weights = {}
        for expert in range(EXPERTS):
            if counts[expert]:
                weights[expert] = [
                    [signed8(byte) for byte in weight_bytes(batch.mode, batch.seed, batch_index, slice_index, expert, column)]
                    for column in range(COLS)
                ]
        activations = {}
        for run in sorted(set(runs)):
            activations[run] = [signed8(byte) for byte in activation_bytes(batch.mode, batch.seed, batch_index, slice_index, run)]
        for run, expert, slot in zip(runs, experts, slots):
            row = activations[run]
            total = sums[slot]
            for column in range(COLS):
                total[column] += sum(map(int.__mul__, row, weights[expert][column]))
    return [[signed32(value) for value in total] for total in sums]


# results

def batch_results(batch_index, batch):
    """Result beats in output order: (token, last, [v0, v1, v2, v3])."""
    check_batch(batch)
    sums = slot_sums(batch_index, batch)
    _, _, slots = slot_map([expert for _, expert, _ in batch.assignments])
    beats = []
    for number, ((token, expert, gate), slot) in enumerate(zip(batch.assignments, slots)):
        product = bf16_mul(batch.scales[expert], gate)
        for beat in range(BEATS_PER_ASSIGNMENT):
            columns = range(beat * VALUES_PER_BEAT, (beat + 1) * VALUES_PER_BEAT)
            values = [output_value(sums[slot][column], product) for column in columns]
            last = int(number == batch.size - 1 and beat == BEATS_PER_ASSIGNMENT - 1)
            beats.append((token, last, values))
    return beats


def check_batch(batch):
    if not 1 <= batch.size <= SLOTS:
        raise ValueError(f"batch of {batch.size} assignments")
    if not 1 <= batch.slices <= MAX_SLICES:
        raise ValueError(f"batch of {batch.slices} slices")
    if len(batch.scales) != EXPERTS:
        raise ValueError("eight scales per batch")
    for token, expert, gate in batch.assignments:
        if not (0 <= token < SLOTS and 0 <= expert < EXPERTS and 0 <= gate <= 0xFFFF):
            raise ValueError(f"assignment {token} {expert} {gate:#x}")
