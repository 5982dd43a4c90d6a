#!/usr/bin/env python3
"""Expected results of the top-level testbench cases."""

# The unit models give the exact values: guard_search for the estimates,
# bin_path for the frequency search and tmcc_decoder for the frames. Where a
# unit model cannot be loaded, the generator's truth stands in with a
# tolerance, and the run says so.

import argparse
import importlib
import json
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import generate  # noqa: E402

HEADER_WORDS = 16
MAX_UPDATES = 400
TRUTH_TIMING_TOLERANCE = 2
TRUTH_FFO_TOLERANCE = 120
WORKLOAD_TILES = 40


def load_unit(name):
    try:
        return importlib.import_module(name)
    except Exception as error:  # a missing or broken unit model falls back to truth
        print(f"unit model {name} not loaded ({error}); truth with tolerances stands in")
        return None


def read_words(path):
    return [int(line, 16) for line in open(path) if not line.startswith("//")]


def split_signed(words, width):
    mask = (1 << width) - 1

    def signed(value):
        return value - (1 << width) if value >> (width - 1) else value

    return [signed((word >> width) & mask) for word in words], [signed(word & mask) for word in words]


def candidates_of_rtl(root):
    path = root / "rtl" / "panpipe_acq.sv"
    if path.exists():
        match = re.search(r"parameter\s+int\s+CANDIDATES\s*=\s*(\d+)", path.read_text())
        if match:
            return int(match.group(1))
    return 32


# Estimates

def estimate_updates(unit, samples_i, samples_q, wrap):
    if unit is None:
        return None
    if wrap:
        samples_i = samples_i * WORKLOAD_TILES
        samples_q = samples_q * WORKLOAD_TILES
    return unit.guard_search(samples_i, samples_q)


# Frequency search, started while the bins are paused before base symbol 0

def search_result(unit, case, bins, class_words, candidates, first_offset, passes):
    if unit is None:
        return None
    size = case["fft_size"]
    path = unit.BinPath(candidates)
    path.fft_mode = case["mode"]
    for address, word in enumerate(class_words):
        path.write_class(address, word)
    bin_i, bin_q = bins

    cycle_model = hasattr(path, "step")

    def push_symbol(base):
        for index in range(size):
            value = (index, bin_i[base * size + index], bin_q[base * size + index])
            if cycle_model:
                path.step(value)
            else:
                path.push_bin(*value)

    def idle(cycles, start=None):
        for cycle in range(cycles):
            path.step(None, start if cycle == 0 else None)

    push_symbol(generate.BASE_SYMBOLS - 1)
    if cycle_model:
        idle(64, (first_offset & 0xFF, passes))
    else:
        path.start_search(first_offset & 0xFF, passes)
    symbol = 0
    while not path.search.results and symbol < 4 * generate.BASE_SYMBOLS:
        push_symbol(symbol % generate.BASE_SYMBOLS)
        symbol += 1
        if cycle_model:
            idle(64)
    if not path.search.results:
        raise RuntimeError("the bin path model gave no search result")
    ifo, metric = path.search.results[-1]
    return ifo, metric


def expectation_words(case, updates, searches):
    words = [0] * HEADER_WORDS
    words[0] = case["mode"]
    words[1] = case["guard"]
    words[9] = case["samples"]
    words[10] = case["fft_size"]
    words[11] = case["guard_samples"]
    if updates:
        first = updates[0]
        words[2] = first["timing"]
        words[3] = 0
        words[4] = first["ffo"] & 0xFFF
        words[5] = 0
    else:
        words[2] = case["timing"]
        words[3] = TRUTH_TIMING_TOLERANCE
        words[4] = case["ffo_units"] & 0xFFF
        words[5] = TRUTH_FFO_TOLERANCE
    # words 6 to 8: the first search, whose settings are in bits 27 to 16 of the flags in word 12;
    # words 13 to 15: a second search
    first = searches[0] if searches else None
    if first and first["result"]:
        words[6] = first["result"][0] & 0xFF
        words[7] = first["result"][1]
        words[8] = 1
    else:
        words[6] = case["ifo"] & 0xFF
    words[12] = (int(case["bins"]) | (int(len(searches) > 1) << 1)
                 | (int(case["classes"].endswith("tmcc_pilots")) << 2))
    if first:
        words[12] |= ((first["first_offset"] & 0xFF) | (first["passes"] << 8)) << 16
    if len(searches) > 1:
        second = searches[1]
        words[13] = (second["first_offset"] & 0xFF) | (second["passes"] << 8)
        if second["result"]:
            words[14] = second["result"][0] & 0xFF
            words[15] = second["result"][1]
            words[12] |= 1 << 3
        else:
            words[14] = case["ifo"] & 0xFF
    listed = (updates or [])[:MAX_UPDATES]
    words.append(len(listed))
    for update in listed:
        words += [update["mode"], update["guard"], update["timing"], update["ffo"] & 0xFFF]
    return words


# TMCC frames, one symbol per decision with every carrier alike

def tmcc_frames(unit, sequence, carriers):
    frames = sequence["frames"]
    decisions = [int(bit) for bit in sequence["decisions"]]
    records = []
    if unit is None:
        return None
    decoder = unit.Decoder()
    start = 0
    for frame in frames:
        events_before = len(decoder.events)
        for decision in decisions[start:start + frame["symbols"]]:
            decoder.symbol([decision] * carriers)
        start += frame["symbols"]
        frame_events = [event for event in decoder.events[events_before:] if event[0] == "frame"]
        info = 0
        for position, bit in enumerate(decoder.info):
            info |= bit << position
        records.append({
            "decoded": len(frame_events),
            "info": info,
            "error": decoder.error,
            "alarm": decoder.alarm,
            "lock": decoder.sync,
            "frames": decoder.frames,
            "compare": 1,
        })
    return records


def truth_frames(sequence):
    """Frame sync as the specification gives it: found on two sync words, lost on three misses."""
    records = []
    locked = False
    seen = 0
    misses = 0
    frames_decoded = 0
    alarm = 0
    info = 0
    error = 0
    for frame in sequence["frames"]:
        good = not frame["bad_sync"]
        full = frame["symbols"] == generate.FRAME_SYMBOLS
        decoded = 0
        if locked:
            misses = 0 if good else misses + 1
            if misses == 3:
                locked = False
                seen = 0
        else:
            seen = seen + 1 if good else 0
            locked = seen >= 2
        if locked and full:
            decoded = 1
            frames_decoded += 1
            error = 1 if len(frame["errors"]) > 8 else 0
            info = sum(bit << position for position, bit in enumerate(frame["info"]))
            if not error:
                alarm = frame["alarm"]
        records.append({"decoded": decoded, "info": info, "error": error, "alarm": alarm, "lock": int(locked),
                        "frames": frames_decoded, "compare": 0 if error else 1})
    return records


def tmcc_words(records):
    symbols = sum(record["symbols"] for record in records)
    words = [len(records), symbols, 0, 0]
    for record in records:
        info = record["info"]
        flags = record["error"] | (record["alarm"] << 1) | (record["lock"] << 2)
        words += [record["decoded"], info & 0xFFFFFFFF, (info >> 32) & 0xFFFFFFFF, (info >> 64) & 0xFFFFFFFF,
                  (info >> 96) & 0x3F, flags, record["frames"], record["compare"]]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases/bench")
    parser.add_argument("--candidates", type=int, default=None)
    options = parser.parse_args()
    arguments = ["python3", "model/panpipe_model.py"] + sys.argv[1:]
    cases = pathlib.Path(options.cases)
    root = HERE.parent
    truth = json.load(open(cases / "truth.json"))
    candidates = options.candidates or candidates_of_rtl(root)
    guard_unit = load_unit("guard_search")
    bin_unit = load_unit("bin_path")
    tmcc_unit = load_unit("tmcc_decoder")
    missing = [name for name, unit in (("guard_search", guard_unit), ("bin_path", bin_unit),
                                       ("tmcc_decoder", tmcc_unit)) if unit is None]

    # Write the expected estimates and search results
    for name, case in truth["cases"].items():
        samples_i, samples_q = split_signed(read_words(cases / f"samples_{name}.hex"), 10)
        updates = estimate_updates(guard_unit, samples_i, samples_q, name == "m1g2")
        searches = []
        if case["bins"]:
            bins = split_signed(read_words(cases / f"bins_{name}.hex"), 12)
            class_words = read_words(cases / f"{case['classes']}.hex")
            for first_offset, passes in case["searches"]:
                result = search_result(bin_unit, case, bins, class_words, candidates, first_offset, passes)
                searches.append({"first_offset": first_offset, "passes": passes, "result": result})
        words = expectation_words(case, updates, searches)
        generate.write_words(cases / f"expect_{name}.hex", words, 32, arguments)
        shown = updates[0] if updates else None
        found = ", ".join(f"{search['result']} from {search['first_offset']:+d} in {search['passes']}"
                          for search in searches) or "none"
        print(f"{name}: {len(updates or [])} estimate updates, first {shown}, searches {found} "
              f"(truth timing {case['timing']}, ffo {case['ffo_units']}, ifo {case['ifo']})")

    # Write the expected TMCC frames
    carriers = len(truth["classes"]["1"]["tmcc"])
    for name, sequence in truth["tmcc"].items():
        records = tmcc_frames(tmcc_unit, sequence, carriers) or truth_frames(sequence)
        for record, frame in zip(records, sequence["frames"]):
            record["symbols"] = frame["symbols"]
        generate.write_words(cases / f"expect_{name}.hex", tmcc_words(records), 32, arguments)
        summary = " ".join(f"{r['decoded']}{'E' if r['error'] else ''}{'L' if r['lock'] else '-'}{r['alarm']}"
                           for r in records)
        print(f"{name}: frames (decoded, error, lock, alarm) {summary}")

    if missing:
        print(f"missing unit models: {', '.join(missing)}")
    else:
        print(f"every unit model used, CANDIDATES = {candidates}")


if __name__ == "__main__":
    main()
