#!/usr/bin/env python3
"""Testbench stimulus for panpipe_acq."""

# ISDB-T facts typed in from ARIB STD-B31, "Transmission System for Digital
# Terrestrial Television Broadcasting":
# - Table 3-1 (OFDM-segment parameters): 13 segments of 108, 216 or 432
#   carriers in modes 1, 2 and 3, and one more continual pilot at the upper
#   band edge, so 1405, 2809 and 5617 carriers in all, for FFT sizes of 2048,
#   4096 and 8192, with guard ratios of 1/4, 1/8, 1/16 and 1/32;
# - section 3.12 (OFDM frame structure, Table 3-15): the positions of the AC
#   and TMCC carriers in a synchronous-modulation segment; the band-wide lists
#   below are those tables laid out segment after segment in the order of
#   section 3.14 (11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12);
# - section 3.13 (pilot signals): the reference sequence Wi of the pilot
#   carriers, from the generator x^11 + x^9 + 1 started at all ones on the
#   lowest carrier (section 3.13.1); continual, TMCC and AC carriers sent at
#   an amplitude of 4/3 against 1 for the data carriers; scattered pilots on
#   the carriers k = 3 (n mod 4) + 12 p of symbol n;
# - section 3.15 (TMCC signal): 204 bits a frame, one a symbol, sent by DBPSK
#   with B0 as the reference, the synchronizing words w0 and w1 in B1 to B16
#   alternating by frame (section 3.15.4), B17 to B19 the segment type, B26
#   the emergency-alarm start flag, and B20 to B203 a shortened (184,102)
#   code of the (273,191) difference-set cyclic code with the generator of
#   section 3.15.6.9.

import argparse
import json
import pathlib
import random
import sys

import numpy as np

SEGMENTS = 13
SEGMENT_CARRIERS = {1: 108, 2: 216, 3: 432}
FFT_SIZE = {1: 2048, 2: 4096, 3: 8192}
GUARD_DIVISOR = {0: 32, 1: 16, 2: 8, 3: 4}

# Band-wide carrier numbers in mode 3; modes 1 and 2 take the first 13 and
# 26 TMCC carriers and the first 26 and 52 AC carriers.
TMCC_MODE3 = (
    70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319,
    1474, 1537, 1637, 1814, 1880, 1991, 2101, 2191, 2351, 2437, 2569, 2693, 2723,
    2878, 2941, 3041, 3218, 3284, 3395, 3505, 3595, 3755, 3841, 3973, 4097, 4127,
    4282, 4345, 4445, 4622, 4688, 4799, 4909, 4999, 5159, 5245, 5377, 5501, 5531,
)
AC_MODE3 = (
    10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832, 853,
    868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397, 1414, 1432, 1565, 1595,
    1681, 1720, 1739, 1829, 1856, 1876, 2018, 2044, 2087, 2131, 2236, 2257, 2272, 2357,
    2416, 2465, 2492, 2548, 2599, 2681, 2798, 2801, 2818, 2836, 2969, 2999, 3085, 3124,
    3143, 3233, 3260, 3280, 3422, 3448, 3491, 3535, 3640, 3661, 3676, 3761, 3820, 3869,
    3896, 3952, 4003, 4085, 4202, 4205, 4222, 4240, 4373, 4403, 4489, 4528, 4547, 4637,
    4664, 4684, 4826, 4852, 4895, 4939, 5044, 5065, 5080, 5165, 5224, 5273, 5300, 5356,
    5407, 5489, 5606, 5609,
)

SYNC_W0 = 0b0011010111101110
SYNC_W1 = SYNC_W0 ^ 0xFFFF
GENERATOR_EXPONENTS = (82, 77, 76, 71, 67, 66, 56, 52, 48, 40, 36, 34, 24, 22, 18, 10, 4, 0)
FRAME_SYMBOLS = 204
INFO_BITS = 102
PARITY_BITS = 82

CLASS_DATA = 0
CLASS_PILOT = 1
CLASS_TMCC = 2
CLASS_AC = 3

DATA_AMPLITUDE = 300.0
PILOT_GAIN = 4.0 / 3.0
BIN_NOISE = 12.0
SAMPLE_RMS = 130.0
SAMPLE_NOISE = 0.05
BASE_SYMBOLS = 8


def carrier_count(mode):
    return SEGMENTS * SEGMENT_CARRIERS[mode] + 1


def first_bin(mode):
    """Bin of carrier 0 with no offset: the middle carrier sits at N/2."""
    return FFT_SIZE[mode] // 2 - (carrier_count(mode) - 1) // 2


def tmcc_carriers(mode):
    return TMCC_MODE3[:SEGMENTS * SEGMENT_CARRIERS[mode] // 108]


def ac_carriers(mode):
    return AC_MODE3[:2 * SEGMENTS * SEGMENT_CARRIERS[mode] // 108]


def reference_sequence(count):
    """Wi for carriers 0 to count-1."""
    register = (1 << 11) - 1
    bits = []
    for _ in range(count):
        bits.append(register & 1)
        feedback = ((register >> 2) ^ register) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


def carrier_classes(mode):
    count = carrier_count(mode)
    classes = [CLASS_DATA] * count
    classes[count - 1] = CLASS_PILOT
    for carrier in tmcc_carriers(mode):
        classes[carrier] = CLASS_TMCC
    for carrier in ac_carriers(mode):
        classes[carrier] = CLASS_AC
    return classes


def bin_classes(mode):
    size = FFT_SIZE[mode]
    table = [CLASS_DATA] * size
    base = first_bin(mode)
    for carrier, value in enumerate(carrier_classes(mode)):
        table[base + carrier] = value
    return table


def class_words(mode, tmcc_pilots=False):
    table = bin_classes(mode)
    if tmcc_pilots:
        table = [CLASS_PILOT if value == CLASS_TMCC else value for value in table]
    words = []
    for address in range(len(table) // 16):
        word = 0
        for j in range(16):
            word |= table[16 * address + j] << (2 * j)
        words.append(word)
    return words


# TMCC frames

def parity_bits(info):
    """x^82 m(x) mod g(x), B20 the highest-degree coefficient, B122 that of x^81."""
    generator = sum(1 << e for e in GENERATOR_EXPONENTS) ^ (1 << PARITY_BITS)
    register = 0
    for bit in info:
        feedback = ((register >> (PARITY_BITS - 1)) & 1) ^ bit
        register = (register << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            register ^= generator
    return [(register >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)]


def tmcc_info(alarm, countdown, layer_a):
    """B20..B121 of a 13-segment single-layer transmission."""
    bits = []

    def put(value, width):
        for position in range(width - 1, -1, -1):
            bits.append((value >> position) & 1)

    put(0, 2)
    put(countdown, 4)
    put(alarm, 1)
    for _ in range(2):
        put(0, 1)
        modulation, rate, interleave = layer_a
        put(modulation, 3)
        put(rate, 3)
        put(interleave, 3)
        put(13, 4)
        for _ in range(2):
            put(0b111, 3)
            put(0b111, 3)
            put(0b111, 3)
            put(0b1111, 4)
    put(0b111, 3)
    put(0xFFF, 12)
    assert len(bits) == INFO_BITS
    return bits


def frame_bits(info, odd, sync_word=None):
    word = sync_word if sync_word is not None else (SYNC_W1 if odd else SYNC_W0)
    sync = [(word >> (15 - i)) & 1 for i in range(16)]
    return [0] + sync + [0, 0, 0] + list(info) + parity_bits(info)


def garbage_sync(generator):
    while True:
        word = generator.randrange(1 << 16)
        if bin(word ^ SYNC_W0).count("1") >= 4 and bin(word ^ SYNC_W1).count("1") >= 4:
            return word


def tmcc_sequence(name, plan, generator):
    """Decisions of each frame with errors placed, and the sent phases with frame ends marked."""
    frames = []
    decisions = []
    for index, step in enumerate(plan):
        info = tmcc_info(step["alarm"], step.get("countdown", 0b1111), (0b011, 0b010, 0b010))
        odd = index % 2 == 1
        sync_word = garbage_sync(generator) if step.get("bad_sync") else None
        sent = frame_bits(info, odd, sync_word)
        received = list(sent)
        errors = sorted(generator.sample(range(20, FRAME_SYMBOLS), step.get("errors", 0)))
        for position in errors:
            received[position] ^= 1
        length = step.get("symbols", FRAME_SYMBOLS)
        frames.append({
            "index": index,
            "odd": odd,
            "sync_word": sync_word if sync_word is not None else (SYNC_W1 if odd else SYNC_W0),
            "bad_sync": bool(step.get("bad_sync")),
            "alarm": step["alarm"],
            "errors": errors,
            "symbols": length,
            "info": info,
        })
        decisions.extend(received[:length])
    phases = []
    for frame in frames:
        start = len(phases)
        phase = 0
        for position in range(frame["symbols"]):
            # B0 restarts every frame at the carrier's own reference phase
            phase = 0 if position == 0 else phase ^ decisions[start + position]
            last = position == frame["symbols"] - 1
            phases.append(phase | (2 if last else 0))
    return {"name": name, "frames": frames, "decisions": decisions, "phases": phases}


# FFT bins

def base_symbols(mode, ifo, generator, phase_step=0):
    """BASE_SYMBOLS symbols of N bins, carriers shifted by ifo bins, turned by phase_step eighths a symbol."""
    size = FFT_SIZE[mode]
    count = carrier_count(mode)
    reference = reference_sequence(count)
    classes = carrier_classes(mode)
    symbols = np.zeros((BASE_SYMBOLS, size), dtype=complex)
    base = first_bin(mode) + ifo
    for n in range(BASE_SYMBOLS):
        qpsk = (generator.choice([-1, 1], count) + 1j * generator.choice([-1, 1], count)) / np.sqrt(2)
        values = qpsk.copy()
        for carrier in range(count):
            sign = 1 - 2 * reference[carrier]
            kind = classes[carrier]
            if kind in (CLASS_PILOT, CLASS_TMCC):
                values[carrier] = PILOT_GAIN * sign
            elif kind == CLASS_AC:
                values[carrier] = PILOT_GAIN * sign * (1 - 2 * generator.integers(2))
            elif carrier % 12 == 3 * (n % 4):
                values[carrier] = PILOT_GAIN * sign
        if phase_step:
            values = values * np.exp(2j * np.pi * phase_step * n / BASE_SYMBOLS)
        symbols[n, base:base + count] = values * DATA_AMPLITUDE
    noise = generator.normal(0, BIN_NOISE, symbols.shape) + 1j * generator.normal(0, BIN_NOISE, symbols.shape)
    return symbols + noise


def quantize(values, bits):
    limit = (1 << (bits - 1)) - 1
    real = np.clip(np.round(values.real), -limit, limit).astype(int)
    imag = np.clip(np.round(values.imag), -limit, limit).astype(int)
    return real, imag


# Time-domain samples

def time_samples(mode, guard, symbols, start, offset, generator):
    """OFDM symbols with a cyclic prefix, offset in carrier spacings, cut from sample start."""
    size = FFT_SIZE[mode]
    prefix = size // GUARD_DIVISOR[guard]
    count = carrier_count(mode)
    base = first_bin(mode)
    stream = []
    for _ in range(symbols + 1):
        spectrum = np.zeros(size, dtype=complex)
        spectrum[base:base + count] = (generator.choice([-1, 1], count) + 1j * generator.choice([-1, 1], count))
        useful = np.fft.ifft(np.fft.ifftshift(spectrum))
        stream.append(np.concatenate([useful[-prefix:], useful]))
    signal = np.concatenate(stream)[start:start + symbols * (size + prefix)]
    signal = signal / np.sqrt(np.mean(np.abs(signal) ** 2))
    index = np.arange(len(signal))
    signal = signal * np.exp(2j * np.pi * offset * index / size)
    signal = signal + SAMPLE_NOISE * (generator.normal(0, 1, len(signal)) + 1j * generator.normal(0, 1, len(signal)))
    return signal * SAMPLE_RMS


# Files

def header(arguments):
    return f"// Generated by {arguments[1]} ({' '.join(arguments)}); do not edit\n"


def write_words(path, words, width, arguments):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(header(arguments))
        for word in words:
            handle.write(f"{word & ((1 << width) - 1):0{digits}x}\n")


def pack(real, imag, width):
    mask = (1 << width) - 1
    return [((int(r) & mask) << width) | (int(i) & mask) for r, i in zip(real, imag)]


ACQUISITION_CASES = (
    # name, mode, guard, integer offset, fractional offset, symbols of samples, options
    ("m1g2", 1, 2, 3, 2.0 / 9.0, 8, {}),
    ("m2g1", 2, 1, -40, -0.27, 7, {}),
    ("m3g3", 3, 3, 12, 0.4, 6, {}),
    ("m1g0", 1, 0, -7, -0.35, 12, {}),
    ("m1g3", 1, 3, 7, 0.31, 4, {"phase_step": 1, "classes": "tmcc_pilots", "searches": ((-24, 0), (-10, 1))}),
    ("m2g0", 2, 0, 0, -0.12, 4, {"bins": False}),
    ("m2g2", 2, 2, 0, 0.46, 4, {"bins": False}),
)

# Search settings (first_offset, passes) of a case with bins, by default the reset value of SEARCH
DEFAULT_SEARCHES = ((-64, 4),)

TMCC_PLANS = {
    "tmcc_short": [
        {"alarm": 0},
        {"alarm": 1, "errors": 3},
        {"alarm": 0, "bad_sync": True, "errors": 40},
    ],
    "tmcc_workload": [
        {"alarm": 0},
        {"alarm": 1, "errors": 3},
        {"alarm": 0, "bad_sync": True, "errors": 40},
        {"alarm": 0, "bad_sync": True, "errors": 8},
        {"alarm": 1, "bad_sync": True, "symbols": 17},
    ],
    "tmcc_errors": [
        {"alarm": 0},
        {"alarm": 1, "errors": 3},
        {"alarm": 0, "bad_sync": True, "errors": 40},
        {"alarm": 0, "bad_sync": True, "errors": 8},
        {"alarm": 1, "bad_sync": True, "symbols": 17},
        {"alarm": 1},
        {"alarm": 1, "countdown": 0b1110},
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/bench")
    parser.add_argument("--seed", type=int, default=2026)
    options = parser.parse_args()
    arguments = ["python3", "model/generate.py"] + sys.argv[1:]
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(options.seed)
    chooser = random.Random(options.seed)
    truth = {"seed": options.seed, "cases": {}, "tmcc": {}, "classes": {}}

    # Write the class tables
    for mode in (1, 2, 3):
        words = class_words(mode)
        write_words(out / f"class_m{mode}.hex", words, 32, arguments)
        truth["classes"][mode] = {
            "first_bin": first_bin(mode),
            "carriers": carrier_count(mode),
            "tmcc": list(tmcc_carriers(mode)),
            "ac": list(ac_carriers(mode)),
            "pilot": [carrier_count(mode) - 1],
        }
        print(f"class_m{mode}.hex: {len(words)} words")

    # Mark the TMCC carriers as continual pilots, for a search over unmodulated TMCC carriers
    words = class_words(1, tmcc_pilots=True)
    write_words(out / "class_m1_tmcc_pilots.hex", words, 32, arguments)
    print(f"class_m1_tmcc_pilots.hex: {len(words)} words")

    # Write the acquisition cases
    for name, mode, guard, ifo, ffo, symbols, options in ACQUISITION_CASES:
        size = FFT_SIZE[mode]
        prefix = size // GUARD_DIVISOR[guard]
        start = int(generator.integers(size + prefix))
        samples = time_samples(mode, guard, symbols, start, ifo + ffo, generator)
        real, imag = quantize(samples, 10)
        write_words(out / f"samples_{name}.hex", pack(real, imag, 10), 20, arguments)
        with_bins = options.get("bins", True)
        if with_bins:
            bins = base_symbols(mode, ifo, generator, options.get("phase_step", 0))
            real, imag = quantize(bins.reshape(-1), 12)
            write_words(out / f"bins_{name}.hex", pack(real, imag, 12), 24, arguments)
        classes = f"class_m{mode}_tmcc_pilots" if options.get("classes") == "tmcc_pilots" else f"class_m{mode}"
        timing = (prefix - start) % (size + prefix)
        truth["cases"][name] = {
            "mode": mode - 1,
            "guard": guard,
            "fft_size": size,
            "guard_samples": prefix,
            "timing": timing,
            "ffo": ffo,
            "ffo_units": int(round(ffo * 4096)),
            "ifo": ifo,
            "start": start,
            "samples": symbols * (size + prefix),
            "base_symbols": BASE_SYMBOLS,
            "bins": with_bins,
            "phase_step": options.get("phase_step", 0),
            "classes": classes,
            "searches": [list(search) for search in options.get("searches", DEFAULT_SEARCHES)] if with_bins else [],
        }
        print(f"{name}: mode {mode}, guard 1/{GUARD_DIVISOR[guard]}, timing {timing}, "
              f"ffo {ffo:+.4f}, ifo {ifo:+d}, {symbols * (size + prefix)} samples"
              f"{'' if with_bins else ', no bins'}")

    # Write the TMCC sequences
    for name, plan in TMCC_PLANS.items():
        sequence = tmcc_sequence(name, plan, chooser)
        write_words(out / f"{name}.hex", sequence["phases"], 4, arguments)
        truth["tmcc"][name] = {
            "decisions": "".join(str(bit) for bit in sequence["decisions"]),
            "frames": [{key: value for key, value in frame.items() if key != "sent"} for frame in sequence["frames"]],
        }
        print(f"{name}: {len(plan)} frames")

    with open(out / "truth.json", "w") as handle:
        json.dump({"generated_by": " ".join(arguments), **truth}, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
