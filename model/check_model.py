#!/usr/bin/env python3
"""Compares the bit-exact model with floating-point transforms and correlations."""

import argparse
import importlib.util
import pathlib
import sys

import numpy as np

import make_cases

MODEL_PATH = pathlib.Path(__file__).resolve().parent / "pulse_compressor_model.py"
CASES = MODEL_PATH.parent.parent / "tests" / "cases"
SEED = 4242
GAINS = {"a": 2, "b": 4}
SURVEY_GAIN = 4
SETTINGS = (0, 1, 2, 3)
PEAK_GAIN = 5
PEAK_SETTING = 3
PEAK_TARGET = 4000
FULL_SCALE = 8191
CLAMP_GAIN = 5
CLAMP_SETTING = 3
CLAMP_SPANS = (1, 2, 4)
CLAMP_OUTPUTS = ("u real", "u imag", "v real", "v imag")

# Bounds in LSB of one real or imaginary part, for GAIN up to 4. Every halving butterfly
# rounds an odd sum up by half an LSB, so the halving stages leave a mean of about +0.5 LSB,
# up to 0.75 LSB RMS and 2.5 LSB on the all-sum path, whatever the setting. Everything
# ahead of the unhalved stages (forward engine, multiplier, and the rotators, whose
# twiddle error grows with the signal) adds up to 0.25 LSB RMS and 1 + 2^(11 - T) LSB at
# setting 0. An unhalved stage doubles that part instead of halving it. At setting 0 the
# bounds are release 1.0's, 1.0 LSB RMS and 3.5 + 2^(11 - T) LSB.
ROUNDING_RMS = 0.75
ROUNDING_MAX = 2.5
UPSTREAM_RMS = 0.25


def rms_bound(setting):
    return ROUNDING_RMS + UPSTREAM_RMS * 2 ** setting


def max_bound(width, setting=0):
    return ROUNDING_MAX + 2 ** setting * (1 + 2.0 ** (11 - width))


FAULTS = ("twiddle-sign", "w8-constant", "product-shift", "late-unhalved")


def load_model(fault):
    spec = importlib.util.spec_from_file_location("checked_model", MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    if fault == "twiddle-sign":
        correct_table = module.twiddle_table

        def flipped_table(width=module.DEFAULT_TWIDDLE_WIDTH):
            table = correct_table(width)
            wr, wi = table[24]
            table[24] = (wr, -wi)
            return table

        module.twiddle_table = flipped_table
    elif fault == "w8-constant":
        module.w8_product = lambda value: value * 2880
    elif fault == "product-shift":
        module.PRODUCT_SHIFT = 15
    elif fault == "late-unhalved":
        # Skips the halving in the last stages (spans 128, 64, 32) instead of the first. The
        # error bounds pass this fault, and only the expected traces catch it.
        def late_unhalved(data, width=module.DEFAULT_TWIDDLE_WIDTH, table=None, inverse_scale=0):
            table = table or module.twiddle_table(width)
            for stage in reversed(range(8)):
                data = module.rotate_frame(data, stage, table, width, conjugate=True)
                data = module.butterfly(data, module.POINTS // 2 >> stage, halve=stage >= inverse_scale)
            return data

        module.inverse_fft = late_unhalved
    return module


def read_hex(name):
    lines = (CASES / name).read_text().split("\n")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def as_complex(frame):
    return np.array([complex(r, i) for r, i in frame])


class ErrorTally:
    def __init__(self):
        self.errors = []
        self.signals = []
        self.ratio = None

    def add(self, result, reference):
        self.errors.append(np.asarray(result, dtype=float) - reference)
        self.signals.append(np.asarray(reference, dtype=float))

    def report(self, label, rms_bound, max_bound):
        errors = np.concatenate(self.errors)
        signals = np.concatenate(self.signals)
        rms = float(np.sqrt(np.mean(errors ** 2)))
        largest = float(np.abs(errors).max())
        self.ratio = float(10 * np.log10(np.sum(signals ** 2) / np.sum(errors ** 2)))
        passed = rms <= rms_bound and largest <= max_bound
        print(f"{label:34s} values {errors.size:6d}  mean {errors.mean():+6.3f}  "
              f"rms {rms:6.3f}  max {largest:6.3f} LSB  "
              f"signal to error {self.ratio:5.1f} dB  peak {np.abs(signals).max():6.1f}  "
              f"{'pass' if passed else 'FAIL'} (bounds {rms_bound:.2f} rms, {max_bound:.1f} max)")
        return passed


# Forward engine

def check_forward(model, width, frames):
    table = model.twiddle_table(width)
    order = [model.bitrev8(p) for p in range(model.POINTS)]
    tally = ErrorTally()
    skipped = 0
    for frame in frames:
        model.reset_saturation_count()
        result = as_complex(model.forward_fft(frame, width, table))
        if any(model.saturation_count.values()):
            skipped += 1
            continue
        reference = (np.fft.fft(as_complex(frame)) / model.POINTS)[order]
        tally.add(result.real, reference.real)
        tally.add(result.imag, reference.imag)
    print(f"forward engine: {len(frames) - skipped} frames checked, {skipped} saturated frames left out")
    return tally.report("forward engine vs FFT / 256", rms_bound(0), max_bound(width))


def random_frames(model, count):
    rng = np.random.default_rng(SEED)
    frames = []
    for n in range(count):
        amplitude = (1000, 4000, 8191)[n % 3]
        real = rng.integers(-amplitude, amplitude + 1, model.TRACE_SAMPLES)
        imag = rng.integers(-amplitude, amplitude + 1, model.TRACE_SAMPLES)
        frames.append(model.frame([int(v) for v in real], [int(v) for v in imag]))
    return frames


# Whole chain

def read_pairs(model, name):
    words = read_hex(name)
    pairs = []
    for n in range(len(words) // model.TRACE_SAMPLES):
        block = words[n * model.TRACE_SAMPLES:(n + 1) * model.TRACE_SAMPLES]
        samples = [model.split_sample_word(word) for word in block]
        pairs.append(([s[0] for s in samples], [s[1] for s in samples]))
    return pairs


def chirp_spectrum(model, words):
    spectrum = np.zeros(model.POINTS, dtype=complex)
    for i, word in enumerate(words):
        real, imag = model.chirp_parts(word)
        spectrum[model.bitrev8(i)] = complex(real, imag)
    return spectrum


def compress(model, width, table, real_samples, imag_samples, words, gain, setting):
    """Compressed pair, its clamps by kind, and the largest part leaving an unhalved stage."""
    model.reset_saturation_count()
    spectrum = model.forward_fft(model.frame(real_samples, imag_samples), width, table)
    product = model.multiply_spectrum(spectrum, words, gain)
    output = model.inverse_fft(product, width, table, setting)
    clamps = {kind: count for kind, count in model.saturation_count.items() if count}

    largest = 0
    data = product
    for stage in (7, 6, 5)[:setting]:
        data = model.rotate_frame(data, stage, table, width, conjugate=True)
        data = model.butterfly(data, model.POINTS // 2 >> stage, halve=False)
        largest = max(largest, max(max(abs(r), abs(i)) for r, i in data))
    return [x[0] for x in output], [x[1] for x in output], clamps, largest


def clamp_text(clamps):
    return ", ".join(f"{kind} {count}" for kind, count in clamps.items())


def stored_matches(name, outputs):
    expected = read_hex(name)
    stored = [value & 0xFFFF for trace in outputs for value in trace]
    return stored == expected


def check_chain(model, width, pairs, chirp, gain, setting, expected_name=None):
    words = read_hex(f"chirp_{chirp}.hex")
    table = model.twiddle_table(width)
    spectrum = chirp_spectrum(model, words)
    scale = 2.0 ** (gain - 16 + setting) / model.POINTS

    tally = ErrorTally()
    outputs = []
    clamped = []
    for index, (real_samples, imag_samples) in enumerate(pairs):
        even, odd, clamps, _ = compress(model, width, table, real_samples, imag_samples, words, gain, setting)
        outputs += [even, odd]
        if clamps:
            clamped.append(f"{index // 16}/{index % 16} {clamp_text(clamps)}")
            continue
        x = as_complex(model.frame(real_samples, imag_samples))
        reference = np.fft.ifft(np.fft.fft(x) * np.conj(spectrum)) * scale
        tally.add(even, reference.real)
        tally.add(odd, reference.imag)

    passed = tally.report(f"chirp {chirp}, GAIN {gain}, setting {setting}", rms_bound(setting),
                          max_bound(width, setting))
    note = f"    clamped pairs (transmit/pair) left out: {'; '.join(clamped) or 'none'}"
    matches = None
    if expected_name:
        matches = stored_matches(expected_name, outputs)
        note += f"; {expected_name} {'matches' if matches else 'DIFFERS FROM'} the model"
    print(note)
    return passed, matches, tally.ratio


# Compressed peak of a single echo

def check_peak(model, width):
    name = f"expected_peak_s{PEAK_SETTING}.hex"
    words = read_hex("chirp_a.hex")
    table = model.twiddle_table(width)
    outputs = []
    peaks = []
    clamps = 0
    for real_samples, imag_samples in read_pairs(model, "peak_transmit.hex"):
        even, odd, pair_clamps, _ = compress(model, width, table, real_samples, imag_samples, words,
                                             PEAK_GAIN, PEAK_SETTING)
        outputs += [even, odd]
        peaks.append(max(abs(v) for v in even))
        clamps += sum(pair_clamps.values())

    passed = min(peaks) >= PEAK_TARGET and clamps == 0
    matches = stored_matches(name, outputs)
    print(f"peak_transmit.hex, chirp a, GAIN {PEAK_GAIN}, setting {PEAK_SETTING}: compressed peak "
          f"{min(peaks)} to {max(peaks)} LSB over {len(peaks)} echoes, {clamps} clamps  "
          f"{'pass' if passed else 'FAIL'} (at least {PEAK_TARGET} LSB, no clamp); "
          f"{name} {'matches' if matches else 'DIFFERS FROM'} the model")
    return passed, matches


# Clamps of the unhalved stages

def check_clamp(model, width):
    name = f"expected_clamp_s{CLAMP_SETTING}.hex"
    words = read_hex("chirp_a.hex")
    table = model.twiddle_table(width)
    outputs = []
    counts = {}
    kinds = {}
    for real_samples, imag_samples in read_pairs(model, "clamp_transmit.hex"):
        model.reset_saturation_count()
        even, odd = model.compress_pair(real_samples, imag_samples, words, CLAMP_GAIN, width, table,
                                        CLAMP_SETTING)
        outputs += [even, odd]
        for key, count in model.butterfly_clamps.items():
            counts[key] = counts.get(key, 0) + count
        for kind, count in model.saturation_count.items():
            kinds[kind] = kinds.get(kind, 0) + count

    print(f"clamp_transmit.hex, chirp a, GAIN {CLAMP_GAIN}, setting {CLAMP_SETTING}: "
          f"clamps {clamp_text(kinds)}")
    print(f"    unhalved stages by output, above +{FULL_SCALE} and below -{FULL_SCALE}")
    print("    span" + "".join(f"  {output:>6s} +  {output:>6s} -" for output in CLAMP_OUTPUTS))
    entries = []
    for span in CLAMP_SPANS:
        row = [counts.get((span, output, direction), 0)
               for output in CLAMP_OUTPUTS for direction in "+-"]
        entries += row
        print(f"    {span:4d}" + "".join(f"  {count:8d}" for count in row))

    passed = min(entries) > 0
    matches = stored_matches(name, outputs)
    print(f"    {len(entries)} entries, fewest {min(entries)} clamps  "
          f"{'pass' if passed else 'FAIL'} (every entry at least 1); "
          f"{name} {'matches' if matches else 'DIFFERS FROM'} the model")
    return passed, matches


def sweep(model, width, chirp, gain, setting, both, last_delay):
    """Single full-scale echo at every eighth of a sample from 0 to last_delay."""
    pulse = make_cases.chirp_a if chirp == "a" else make_cases.chirp_b
    words = read_hex(f"chirp_{chirp}.hex")
    table = model.twiddle_table(width)
    time = np.arange(model.TRACE_SAMPLES)
    delays = [step / 8 for step in range(8 * last_delay + 1)]
    peaks = []
    largest = 0
    clamped = {}
    for delay in delays:
        echo = make_cases.clip_samples(FULL_SCALE * pulse(time - delay))
        other = echo if both else [0] * model.TRACE_SAMPLES
        even, _, clamps, unhalved = compress(model, width, table, echo, other, words, gain, setting)
        peaks.append(max(abs(v) for v in even))
        largest = max(largest, unhalved)
        if clamps:
            clamped[delay] = clamps

    where = "both receivers" if both else "one receiver"
    text = (f"chirp {chirp} echo in {where}, GAIN {gain}, setting {setting}, delays 0 to {last_delay} "
            f"by 1/8: peak {min(peaks)} to {max(peaks)} LSB")
    if setting:
        text += f", largest unhalved value {largest}"
    kinds = {}
    for clamps in clamped.values():
        for kind, count in clamps.items():
            kinds[kind] = kinds.get(kind, 0) + count
    text += f", clamps at {len(clamped)} of {len(delays)} delays"
    if kinds:
        text += f" ({clamp_text(kinds)})"
    print(text)
    return min(peaks), max(peaks), len(clamped)


def survey(model, width, pairs, ratios):
    passed = []
    for chirp in GAINS:
        for setting in SETTINGS:
            if (chirp, SURVEY_GAIN, setting) not in ratios:
                chain_passed, _, ratios[chirp, SURVEY_GAIN, setting] = check_chain(
                    model, width, pairs, chirp, SURVEY_GAIN, setting)
                passed.append(chain_passed)
    for chirp in GAINS:
        gains = {setting: ratios[chirp, SURVEY_GAIN, setting] - ratios[chirp, SURVEY_GAIN, 0]
                 for setting in SETTINGS}
        best = max(gains, key=gains.get)
        print(f"chirp {chirp}, GAIN {SURVEY_GAIN}: signal to error gain over setting 0 "
              + ", ".join(f"{gains[s]:+.1f} dB at {s}" for s in SETTINGS[1:]) + f"; best setting {best}")

    sweep(model, width, "a", PEAK_GAIN, 0, False, 128)
    lowest, _, clamped = sweep(model, width, "a", PEAK_GAIN, PEAK_SETTING, False, 128)
    passed.append(lowest >= PEAK_TARGET and clamped == 0)
    print(f"single chirp a echo at setting {PEAK_SETTING}: {'pass' if passed[-1] else 'FAIL'} "
          f"(at least {PEAK_TARGET} LSB, no clamp)")
    for setting in (0, PEAK_SETTING):
        sweep(model, width, "b", PEAK_GAIN, setting, False, 160)

    # Same echo in both receivers of a pair
    for gain in (SURVEY_GAIN, PEAK_GAIN):
        sweep(model, width, "a", gain, PEAK_SETTING, True, 128)
    return passed


# Store map

def check_store_map(model):
    places = set()
    for buffer in range(2):
        for trace in range(32):
            for sample in range(model.POINTS):
                places.add(model.store_location(buffer, trace, sample))
    unique = len(places) == 2 * 32 * model.POINTS

    spread = True
    for trace in range(32):
        for word in range(0, 64, 4):
            banks = {model.store_location(0, trace, 4 * (word + n))[0] for n in range(4)}
            spread &= len(banks) == 4
    for first in range(0, 32, 4):
        for word in range(64):
            banks = {model.store_location(0, first + n, 4 * word)[0] for n in range(4)}
            spread &= len(banks) == 4

    expected = read_hex("expected_a.hex")
    traces = [[model.to_signed(v, 16) for v in expected[n * model.POINTS:(n + 1) * model.POINTS]]
              for n in range(32)]
    banks = model.store_image(1, traces)
    readback = all(model.read_sample(banks, (1 << 13) | (trace << 8) | sample) == traces[trace][sample]
                   for trace in range(32) for sample in range(model.POINTS))

    passed = unique and spread and readback
    print(f"store map: unique {unique}, four banks per word group {spread}, read back {readback}  "
          f"{'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS, help="check a copy of the model with this fault")
    parser.add_argument("--twiddle-width", type=int, help="default: the model's own width")
    parser.add_argument("--frames", type=int, default=300, help="random frames for the forward check")
    parser.add_argument("--survey", action="store_true",
                        help="also GAIN 4 for both chirps and single-echo delay sweeps (a few minutes)")
    arguments = parser.parse_args()

    model = load_model(arguments.fault)
    width = arguments.twiddle_width or model.DEFAULT_TWIDDLE_WIDTH
    if arguments.fault:
        print(f"fault injected: {arguments.fault}")
    print(f"twiddle width {width}")

    pairs = read_pairs(model, "transmits.hex")
    frames = random_frames(model, arguments.frames)
    frames += [model.frame(*pair) for pair in pairs]
    passed = [check_store_map(model), check_forward(model, width, frames)]

    matches = []
    ratios = {}
    for chirp, gain in GAINS.items():
        for setting in SETTINGS:
            name = f"expected_{chirp}.hex" if setting == 0 else f"expected_{chirp}_s{setting}.hex"
            chain_passed, chain_matches, ratios[chirp, gain, setting] = check_chain(
                model, width, pairs, chirp, gain, setting, name)
            passed.append(chain_passed)
            matches.append(chain_matches)

    peak_passed, peak_matches = check_peak(model, width)
    passed.append(peak_passed)
    matches.append(peak_matches)

    clamp_passed, clamp_matches = check_clamp(model, width)
    passed.append(clamp_passed)
    matches.append(clamp_matches)

    if arguments.survey:
        passed += survey(model, width, pairs, ratios)

    if not all(passed):
        print("CHECK FAILED: a figure exceeds its bound, misses its target or a clamp is missing")
        return 1
    if width == model.DEFAULT_TWIDDLE_WIDTH and not all(matches):
        print("CHECK FAILED: expected traces differ from the model")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
