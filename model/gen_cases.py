#!/usr/bin/env python3
"""Writes the lane and top test cases of tests/cases from the reference model."""

import argparse
import cmath
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane_model import Lane, EPOCH_WORDS  # noqa: E402
from stimulus import (SymbolStream, Sum, Tones, bandpass_modulator, full_scale_bits,  # noqa: E402
                      pack_words, reversing_full_scale_bits)

OUTPUT_RATE = 122.88e6
CARRIER_OFFSETS = (-30e6, -10e6, 12e6, 28e6)
LOOP_GAINS = 8 | (13 << 5)


def taps_from_rtl(root):
    text = open(os.path.join(root, "rtl", "lane", "ddc_lane.v")).read()
    match = re.search(r"parameter\s+TAPS\s*=\s*(\d+)", text)
    return int(match.group(1))


def frequency_word(offset):
    return round(offset / OUTPUT_RATE * (1 << 32)) % (1 << 32)


def channel_filter(taps):
    """Hamming-windowed lowpass at an eighth of the CIC output rate, Q15, unity gain at DC."""
    centre = (taps - 1) / 2
    raw = []
    for t in range(taps):
        x = t - centre
        ideal = 0.25 if x == 0 else math.sin(math.pi * 0.25 * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * t / (taps - 1))
        raw.append(ideal * window)
    scale = 32767 / sum(raw)
    return [round(value * scale) for value in raw]


def carrier_settings(taps, carriers=(0, 1, 2, 3)):
    writes = []
    enable = 0
    coefficients = channel_filter(taps)
    for carrier in carriers:
        enable |= 1 << carrier
        word = frequency_word(CARRIER_OFFSETS[carrier])
        writes.append((0x10 + 2 * carrier, word & 0xFFFF))
        writes.append((0x11 + 2 * carrier, word >> 16))
        for tap, value in enumerate(coefficients):
            writes.append((0x40 + 32 * carrier + tap, value & 0xFFFF))
    writes.append((0x05, enable))
    return writes


def loop_settings(enable=True, step=0):
    writes = [(0x02, LOOP_GAINS)]
    if step:
        writes.append((0x03, step & 0xFFFF))
        writes.append((0x04, (step >> 16) & 7))
    writes.append((0x00, 2 if enable else 0))
    return writes


def workload_signal(seed, drift_ppm=0.0, offset_bits=100.0):
    tones = Tones([(offset + 1.5e6 * (index + 1), 0.04, index) for index, offset in enumerate(CARRIER_OFFSETS)])
    return Sum(SymbolStream(seed, 0.25, drift_ppm=drift_ppm, offset_bits=offset_bits), tones, dc=0.04 - 0.03j)


# CASE WRITER

def write_case(root, name, words, loads, edges, taps, description):
    lane = Lane(taps, words, loads)
    sent = lane.run(edges)
    folder = os.path.join(root, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "input.hex"), "w") as handle:
        for word in words:
            handle.write("%04x\n" % word)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for item in sent:
            handle.write("%032x\n" % item["value"])
    edge_of = {(segment, word): edge for segment, word, edge in lane.boundaries}
    with open(os.path.join(folder, "config.txt"), "w") as handle:
        for (segment, word), writes in sorted(loads.items()):
            for address, data in writes:
                handle.write("%d %d %d %02x %04x\n" % (edge_of[(segment, word)], segment, word, address, data))
    carries = sum(1 for sample in lane.samples if sample[2] > 0)
    borrows = sum(1 for sample in lane.samples if sample[2] < 0)
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write("description = %s\n" % description)
        handle.write("generator = model/gen_cases.py\n")
        handle.write("taps = %d\n" % taps)
        handle.write("edges = %d\n" % edges)
        handle.write("words = %d\n" % len(sent))
        handle.write("segments = %d\n" % (lane.segment + 1))
        handle.write("carries = %d\n" % carries)
        handle.write("borrows = %d\n" % borrows)
        handle.write("first_word_edge = %d\n" % (sent[0]["edge"] if sent else -1))
        handle.write("last_word_edge = %d\n" % (sent[-1]["edge"] if sent else -1))
    return lane


def carrier_phase_jumps(lane, carrier, first_word):
    """Largest phase change between successive outputs of one carrier, in degrees."""
    largest = 0.0
    previous = None
    for item in lane.sent:
        if item["word"] < first_word:
            continue
        value = item["value"] >> (32 * carrier)
        out_i = value & 0xFFFF
        out_q = (value >> 16) & 0xFFFF
        out_i -= (out_i & 0x8000) << 1
        out_q -= (out_q & 0x8000) << 1
        sample = complex(out_i, out_q)
        if previous is not None and abs(sample) > 0 and abs(previous) > 0:
            change = abs(math.degrees(cmath.phase(sample / previous)))
            largest = max(largest, change)
        previous = sample
    return largest


def saturation_settings(taps):
    """Carrier 0 at zero frequency with a gain of 12, carrier 3 with 3, the others unity, DC_SHIFT 3."""
    writes = [(0x01, 3)]
    filters = ([0x7FFF] * taps, channel_filter(taps), channel_filter(taps), [0x2000] * taps)
    for carrier, coefficients in enumerate(filters):
        word = frequency_word(CARRIER_OFFSETS[carrier]) if carrier else 0
        writes.append((0x10 + 2 * carrier, word & 0xFFFF))
        writes.append((0x11 + 2 * carrier, word >> 16))
        for tap, value in enumerate(coefficients):
            writes.append((0x40 + 32 * carrier + tap, value & 0xFFFF))
    writes.append((0x05, 15))
    return writes


def saturation_limits(lane):
    """The limits of the DC loop output, the loop filter and the carrier outputs that the case never reaches."""
    missing = []
    values = [item["z"][rail] for item in lane.outputs for rail in range(2)]
    if 32767 not in values or -32768 not in values:
        missing.append("both limits of the DC loop output")
    steps = [item["v"] for item in lane.outputs]
    if (1 << 18) - 1 not in steps or -(1 << 18) not in steps:
        missing.append("both limits of the loop filter")
    fields = set()
    for item in lane.sent:
        for field in range(8):
            fields.add((item["value"] >> (16 * field)) & 0xFFFF)
    if 0x7FFF not in fields or 0x8000 not in fields:
        missing.append("both limits of a carrier output")
    return missing


def lane_cases(root, taps):
    cases = {}

    edges = 9600
    words = pack_words(bandpass_modulator(workload_signal(1), edges * 16 + 64))
    loads = {(0, 64): carrier_settings(taps) + loop_settings()}
    cases["lane_workload"] = write_case(root, "lane_workload", words, loads, edges, taps,
                                       "symbol stream, four carriers and a DC offset, timing loop closed")

    edges = 14400
    words = pack_words(bandpass_modulator(workload_signal(2), edges * 16 + 64))
    loads = {(0, 64): carrier_settings(taps) + loop_settings(),
             (0, 128): [(0x05, 0), (0x00, 3)],
             (0, 256): [(0x05, 15), (0x00, 2)]}
    cases["lane_idle"] = write_case(root, "lane_idle", words, loads, edges, taps,
                                    "carriers off and IDLE from word 128, exit at word 256, restart with warm-up")

    edges = 9600
    tone = Tones([(CARRIER_OFFSETS[2] + 0.4e6, 0.4, 0.3)])
    words = pack_words(bandpass_modulator(tone, edges * 16 + 64))
    loads = {(0, 64): carrier_settings(taps, (2,)) + loop_settings(False, (1 << 18) - 1),
             (0, 128): loop_settings(False, -(1 << 18))}
    lane = write_case(root, "lane_phase_steps", words, loads, edges, taps,
                      "tone near the centre with forced NCO steps both ways, no phase jump")
    jump = carrier_phase_jumps(lane, 2, 64 + 8)
    if jump > 20.0:
        raise SystemExit("lane_phase_steps: carrier phase jumps by %.1f degrees" % jump)
    cases["lane_phase_steps"] = lane

    edges = 20000
    words = pack_words(bandpass_modulator(workload_signal(3, drift_ppm=300.0), edges * 16 + 64))
    loads = {(0, 64): carrier_settings(taps, (0, 3)) + loop_settings()}
    cases["lane_drift"] = write_case(root, "lane_drift", words, loads, edges, taps,
                                     "symbol timing drifting by 300 ppm, several words over the run, loop closed")

    edges = 4800
    words = pack_words(full_scale_bits(edges * 16 + 64))
    loads = {(0, 64): carrier_settings(taps, (1,)) + [(0x01, 15)]}
    cases["lane_fullscale"] = write_case(root, "lane_fullscale", words, loads, edges, taps,
                                         "full-scale input on both rails, slowest DC loop")

    edges = 9600
    words = pack_words(reversing_full_scale_bits(edges * 16 + 64, 3200))
    loads = {(0, 64): saturation_settings(taps), (0, 128): [(0x02, 0), (0x00, 2)]}
    lane = write_case(root, "lane_saturation", words, loads, edges, taps,
                      "full-scale input reversing every 20 outputs, fast DC loop, filter gains of 1 to 12, "
                      "timing loop at its largest gains from word 128")
    limits = saturation_limits(lane)
    if limits:
        raise SystemExit("lane_saturation: never reaches " + ", ".join(limits))
    cases["lane_saturation"] = lane

    edges = 9600
    words = pack_words(bandpass_modulator(workload_signal(5), edges * 16 + 64))
    short_filter = (0x2000, 0x1800, 0x0C00, 0x0400)
    writes = []
    for carrier in range(4):
        for tap, value in enumerate(short_filter):
            writes.append((0x40 + 32 * carrier + tap, (value >> carrier) & 0xFFFF))
    writes.append((0x05, 15))
    cases["lane_ring_reset"] = write_case(root, "lane_ring_reset", words, {(0, 64): writes}, edges, taps,
                                          "carriers at zero frequency with four taps, no timing loop")

    edges = 4800
    words = pack_words(bandpass_modulator(workload_signal(4), edges * 16 + 64))
    loads = {(0, 64): carrier_settings(taps, (0, 2)) + loop_settings()}
    cases["lane_after_reset"] = write_case(root, "lane_after_reset", words, loads, edges, taps,
                                           "the case that follows a lane reset, from edge 0")
    return cases


def top_lane_settings():
    writes = [(0x05, 9), (0x40, 0x4000), (0x40 + 96 + 1, 0x2000)]
    for carrier in (0, 3):
        word = frequency_word(CARRIER_OFFSETS[carrier])
        writes += [(0x10 + 2 * carrier, word & 0xFFFF), (0x11 + 2 * carrier, word >> 16)]
    return writes


def write_top_case(root, name, taps, edges, seed, loads, description):
    """Eight lanes with their own stimulus and clock phase; the top bench follows each lane's word sequence."""
    folder = os.path.join(root, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    lines = []
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write("description = %s\n" % description)
        handle.write("generator = model/gen_cases.py\n")
        handle.write("taps = %d\nedges = %d\n" % (taps, edges))
        for lane_index in range(8):
            signal = workload_signal(seed + lane_index, offset_bits=20.0 * lane_index)
            words = pack_words(bandpass_modulator(signal, edges * 16 + 64))
            lane = Lane(taps, words, loads)
            sent = lane.run(edges)
            with open(os.path.join(folder, "input_%d.hex" % lane_index), "w") as out:
                for word in words:
                    out.write("%04x\n" % word)
            with open(os.path.join(folder, "expect_%d.hex" % lane_index), "w") as out:
                for item in sent:
                    out.write("%032x\n" % item["value"])
            handle.write("words_%d = %d\n" % (lane_index, len(sent)))
            edge_of = {(segment, word): edge for segment, word, edge in lane.boundaries}
            for (segment, word), writes in sorted(loads.items()):
                for address, data in writes:
                    if (segment, word) == (0, 64):
                        lines.append("lane %d %02x %04x\n" % (lane_index, address, data))
                    else:
                        lines.append("lane %d %d %d %d %02x %04x\n"
                                     % (lane_index, edge_of[(segment, word)], segment, word, address, data))
    lines.append("top 01 0010\n")
    lines.append("top 00 0001\n")
    with open(os.path.join(folder, "config.txt"), "w") as handle:
        handle.write("".join(lines))


def top_cases(root, taps):
    write_top_case(root, "top_workload", taps, 20000, 10, {(0, 64): top_lane_settings()},
                   "eight lanes, carriers 0 and 3 at their offsets with one tap each")
    idle_loads = {(0, 64): top_lane_settings(), (0, 128): [(0x05, 0), (0x00, 1)], (0, 448): [(0x05, 9), (0x00, 0)]}
    write_top_case(root, "top_idle", taps, 24000, 20, idle_loads,
                   "eight lanes go idle at word 128 and wake at word 448")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--taps", type=int, default=None)
    arguments = parser.parse_args()
    taps = arguments.taps or taps_from_rtl(arguments.root)
    lane_cases(arguments.root, taps)
    top_cases(arguments.root, taps)


if __name__ == "__main__":
    main()
