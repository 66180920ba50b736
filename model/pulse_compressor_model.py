"""Bit-exact reference model of the pulse compressor data path."""

import math

POINTS = 256
TRACE_SAMPLES = 192
DATA_LIMIT = 8191
W8_SHIFT = 12
PRODUCT_SHIFT = 16
DEFAULT_TWIDDLE_WIDTH = 10

# Clamps counted by kind, so that a check can tell which frames saturated
saturation_count = {"w8": 0, "general": 0, "multiplier": 0, "butterfly": 0}

# Clamps of the unhalved butterflies, keyed by (span, output, direction), e.g. (2, "u imag", "+")
butterfly_clamps = {}


# Arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, kind=None):
    if -DATA_LIMIT <= value <= DATA_LIMIT:
        return value
    if kind is not None:
        saturation_count[kind] += 1
    return DATA_LIMIT if value > 0 else -DATA_LIMIT


def sat_unhalved(value, span, output):
    if value > DATA_LIMIT or value < -DATA_LIMIT:
        key = (span, output, "+" if value > 0 else "-")
        butterfly_clamps[key] = butterfly_clamps.get(key, 0) + 1
    return sat(value, "butterfly")


def reset_saturation_count():
    for kind in saturation_count:
        saturation_count[kind] = 0
    butterfly_clamps.clear()


def bitrev8(index):
    result = 0
    for bit in range(8):
        result |= ((index >> bit) & 1) << (7 - bit)
    return result


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Framer

def frame(real_samples, imag_samples):
    def clip(sample):
        return -DATA_LIMIT if sample == -DATA_LIMIT - 1 else sample

    data = [(0, 0)] * POINTS
    for k in range(TRACE_SAMPLES):
        data[k] = (clip(real_samples[k]), clip(imag_samples[k]))
    return data


# Twiddle table

def quantize(value, width):
    limit = (1 << (width - 1)) - 1
    magnitude = math.floor(abs(value) * (1 << (width - 1)) + 0.5)
    magnitude = min(magnitude, limit)
    return magnitude if value >= 0 else -magnitude


def twiddle_table(width=DEFAULT_TWIDDLE_WIDTH):
    table = []
    for m in range(POINTS):
        angle = 2 * math.pi * m / POINTS
        table.append((quantize(math.cos(angle), width), quantize(-math.sin(angle), width)))
    return table


# Rotations

def times_minus_j(x):
    r, i = x
    return (i, -r)


def times_plus_j(x):
    r, i = x
    return (-i, r)


def w8_product(value):
    return (value << 12) - (value << 10) - (value << 8) + (value << 6) + (value << 4)


def rotate_w8(x, exponent, conjugate):
    r, i = x
    if exponent == 0:
        return x
    if exponent == 2:
        return times_plus_j(x) if conjugate else times_minus_j(x)

    s = w8_product(r + i)
    d = w8_product(i - r)
    if exponent == 1 and not conjugate:
        result = (s, d)
    elif exponent == 3 and not conjugate:
        result = (d, -s)
    elif exponent == 1:
        result = (-d, s)
    else:
        result = (-s, -d)
    return tuple(sat(rnd(part, W8_SHIFT), "w8") for part in result)


def rotate_general(x, twiddle, width):
    r, i = x
    wr, wi = twiddle
    real = rnd(r * wr - i * wi, width - 1)
    imag = rnd(r * wi + i * wr, width - 1)
    return (sat(real, "general"), sat(imag, "general"))


def rotation(stage, position):
    """Rotation R_s after the butterfly of forward stage s, as (kind, exponent)."""
    bit = [(position >> n) & 1 for n in range(8)]
    if stage in (0, 3, 6):
        high, low = 7 - stage, 6 - stage
        return ("minus_j", 0) if bit[high] and bit[low] else ("none", 0)
    if stage in (1, 4):
        top = 7 - (stage - 1)
        exponent = bit[top - 2] * (bit[top] + 2 * bit[top - 1])
        return ("w8", exponent)
    if stage == 2:
        return ("general", (position & 0x1F) * (bit[7] + 2 * bit[6] + 4 * bit[5]))
    if stage == 5:
        return ("general", 8 * (position & 0x3) * (bit[4] + 2 * bit[3] + 4 * bit[2]))
    return ("none", 0)


def apply_rotation(x, kind, exponent, table, width, conjugate):
    if kind == "none":
        return x
    if kind == "minus_j":
        return times_plus_j(x) if conjugate else times_minus_j(x)
    if kind == "w8":
        return rotate_w8(x, exponent, conjugate)
    wr, wi = table[exponent]
    return rotate_general(x, (wr, -wi) if conjugate else (wr, wi), width)


# Engines

def butterfly(data, span, halve=True):
    result = list(data)
    for base in range(0, POINTS, 2 * span):
        for p in range(base, base + span):
            (ar, ai), (cr, ci) = data[p], data[p + span]
            if halve:
                result[p] = (rnd(ar + cr, 1), rnd(ai + ci, 1))
                result[p + span] = (rnd(ar - cr, 1), rnd(ai - ci, 1))
            else:
                result[p] = (sat_unhalved(ar + cr, span, "u real"),
                             sat_unhalved(ai + ci, span, "u imag"))
                result[p + span] = (sat_unhalved(ar - cr, span, "v real"),
                                    sat_unhalved(ai - ci, span, "v imag"))
    return result


def rotate_frame(data, stage, table, width, conjugate):
    result = []
    for position, x in enumerate(data):
        kind, exponent = rotation(stage, position)
        result.append(apply_rotation(x, kind, exponent, table, width, conjugate))
    return result


def forward_fft(data, width=DEFAULT_TWIDDLE_WIDTH, table=None):
    """Natural order in, position p holds X[bitrev8(p)] / 256."""
    table = table or twiddle_table(width)
    for stage in range(8):
        data = butterfly(data, POINTS // 2 >> stage)
        data = rotate_frame(data, stage, table, width, conjugate=False)
    return data


def inverse_fft(data, width=DEFAULT_TWIDDLE_WIDTH, table=None, inverse_scale=0):
    """Bit-reversed order in, natural order out, scaled by 2^inverse_scale / 256.

    The first inverse_scale stages (spans 1, 2, 4) add without halving.
    """
    table = table or twiddle_table(width)
    for stage in reversed(range(8)):
        span = POINTS // 2 >> stage
        data = rotate_frame(data, stage, table, width, conjugate=True)
        data = butterfly(data, span, halve=span >= 1 << inverse_scale)
    return data


# Spectrum multiplier

def chirp_parts(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def multiply_spectrum(spectrum, chirp_words, gain):
    shift = PRODUCT_SHIFT - gain
    result = []
    for (xr, xi), word in zip(spectrum, chirp_words):
        cr, ci = chirp_parts(word)
        yr = sat(rnd(xr * cr + xi * ci, shift), "multiplier")
        yi = sat(rnd(xi * cr - xr * ci, shift), "multiplier")
        result.append((yr, yi))
    return result


# Whole chain for one pair

def compress_pair(real_samples, imag_samples, chirp_words, gain, width=DEFAULT_TWIDDLE_WIDTH,
                  table=None, inverse_scale=0):
    """Compressed traces of receivers 2p and 2p+1, 256 samples each."""
    table = table or twiddle_table(width)
    spectrum = forward_fft(frame(real_samples, imag_samples), width, table)
    product = multiply_spectrum(spectrum, chirp_words, gain)
    output = inverse_fft(product, width, table, inverse_scale)
    return [x[0] for x in output], [x[1] for x in output]


def compress_transmit(receivers, chirp_words, gain, width=DEFAULT_TWIDDLE_WIDTH, inverse_scale=0):
    """Compressed traces of all 32 receivers of one transmit."""
    table = twiddle_table(width)
    traces = []
    for pair in range(len(receivers) // 2):
        even, odd = compress_pair(receivers[2 * pair], receivers[2 * pair + 1], chirp_words, gain,
                                  width, table, inverse_scale)
        traces += [even, odd]
    return traces


# Packets

def sample_word(even_sample, odd_sample):
    return ((odd_sample & 0xFFFF) << 16) | (even_sample & 0xFFFF)


def split_sample_word(word):
    return (to_signed(word, 14), to_signed(word >> 16, 14))


def chirp_word(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# Write packer and trace store

def pack_trace(samples):
    """Store words of one trace, four samples a word, sample 4w + i in bits 16i + 15 to 16i."""
    words = []
    for w in range(POINTS // 4):
        word = 0
        for i in range(4):
            word |= (samples[4 * w + i] & 0xFFFF) << (16 * i)
        words.append(word)
    return words


def store_address(buffer, trace, word_index):
    return (buffer << 11) | (trace << 6) | word_index


def store_location(buffer, trace, sample):
    """Bank, row and slot of one sample in the trace store."""
    bank = ((sample >> 2) & 0x3) ^ (trace & 0x3)
    row = (buffer << 9) | (trace << 4) | (sample >> 4)
    return bank, row, sample & 0x3


def store_image(buffer, traces, banks=None):
    """Write the 32 traces of one transmit into a four-bank store image."""
    banks = banks or [[0] * 1024 for _ in range(4)]
    for trace, samples in enumerate(traces):
        for w, word in enumerate(pack_trace(samples)):
            bank, row, _ = store_location(buffer, trace, 4 * w)
            banks[bank][row] = word
    return banks


def read_sample(banks, address):
    """Sample returned for a 14-bit lane request {buffer, trace, sample}."""
    buffer, trace, sample = address >> 13, (address >> 8) & 0x1F, address & 0xFF
    bank, row, slot = store_location(buffer, trace, sample)
    return to_signed(banks[bank][row] >> (16 * slot), 16)
