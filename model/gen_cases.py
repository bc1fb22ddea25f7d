#!/usr/bin/env python3
# Test case generator

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import fpi_cases
from fpi_buffer import (CORE_PERIODS_PS, NOMINAL, PCS_PERIOD_PS, REFUSAL_MARGIN,
                        RELEASE_PERIOD_PS, BufferTiming)
from fpi_frames import Deframer, build_frame, buffer_words, count_events, pack_samples, samples_in_frame
from fpi_model import FpiModel, TimingDependent, read_taps, tail_cycles
from fpi_regs import ADDRESS, coef_address
from fpi_signal import LANES, SLOTS, SkewLoop, lagrange_taps, skew_step, swap_cycle_rows

REPOSITORY = Path(__file__).resolve().parent.parent
LEGAL_LENGTHS = list(range(3, 97, 3))
INPUT_RATE = 4.5056e9
OUTPUT_RATE = 2 * INPUT_RATE
BAND_LOW = 108e6
BAND_HIGH = 1.794e9
LARGEST_TAP = 7900

# Pace the streams against the release's read rate. The grade's read side is 9%
# faster, so at 813.802 ps a paced stream runs the fill down from the target.
PCS_CYCLES_PER_WORD = 4 * RELEASE_PERIOD_PS / PCS_PERIOD_PS


# Coefficient design

def interpolator(taps, tilt_db):
    """Both phases of a 2x interpolator with an up-tilt across the band, in units of 2^-13."""
    length = 2 * taps
    grid = np.linspace(0.0, 0.5, 4096)
    frequency = grid * OUTPUT_RATE
    image = INPUT_RATE - BAND_HIGH
    passband = frequency <= BAND_HIGH
    stopband = frequency >= image
    desired = np.where(passband, 2.0 * 10 ** (tilt_db * frequency / BAND_HIGH / 20), 0.0)
    weight = np.where(passband, 1.0, np.where(stopband, 30.0, 0.0))

    # Solve a weighted least-squares fit of a symmetric even-length FIR
    half = length // 2
    centre = (length - 1) / 2
    basis = 2 * np.cos(2 * np.pi * np.outer(grid, np.arange(half) - centre))
    solution, *_ = np.linalg.lstsq(basis * weight[:, None], desired * weight, rcond=None)
    prototype = np.concatenate([solution, solution[::-1]])

    # Scale so the largest tap fits 14 bits with room to spare
    scale = min(8192.0, LARGEST_TAP / np.abs(prototype).max())
    phase_a = [int(v) for v in np.round(prototype[0::2] * scale)]
    phase_b = [int(v) for v in np.round(prototype[1::2] * scale)]
    return phase_a, phase_b


def by_phase(phase_a, phase_b):
    return [list(phase_a) if lane % 2 == 0 else list(phase_b) for lane in range(LANES)]


def coef_writes(bank, coefficients, sign_extend=False):
    writes = []
    for lane, values in enumerate(coefficients):
        for tap, value in enumerate(values):
            data = value & (0xFFFFFFFF if sign_extend else 0x3FFF)
            writes.append((coef_address(bank, lane, tap), data))
    return writes


def trim_writes(taps, sign_extend=False):
    mask = 0xFFFFFFFF if sign_extend else 0x3FFF
    return [(ADDRESS["TRIM_A0"] + i, d & mask) for i, d in enumerate(taps)]


# Signals

def band_noise(rng, count, rms):
    spectrum = np.fft.rfft(rng.standard_normal(count))
    frequency = np.fft.rfftfreq(count, 1.0 / INPUT_RATE)
    spectrum[(frequency < BAND_LOW) | (frequency > BAND_HIGH)] = 0
    signal = np.fft.irfft(spectrum, count)
    return signal * (rms / signal.std())


def tone(count, frequency, amplitude):
    return amplitude * np.sin(2 * np.pi * frequency / INPUT_RATE * np.arange(count))


def quantize(signal):
    return [int(v) for v in np.clip(np.round(signal), -2048, 2047)]


def fade(count, ramp):
    window = np.ones(count)
    edge = 0.5 - 0.5 * np.cos(np.pi * np.arange(ramp) / ramp)
    window[:ramp] = edge
    window[-ramp:] = edge[::-1]
    return window


def cable_signal(rng, count, rms=300.0, bursts=()):
    """Downstream band noise with tone bursts laid over it at (start, length, frequency, amplitude)."""
    signal = band_noise(rng, count, rms)
    for start, length, frequency, amplitude in bursts:
        length = min(length, count - start)
        signal[start:start + length] += tone(length, frequency, amplitude) * fade(length, 16)
    return quantize(signal)


# Frames and PCS schedule

@dataclass
class Burst:
    """PCS words sent as one group: a frame, a broken frame or loose words."""
    words: list
    sofs: list
    mode: str = "spread"
    gap_before: int = 0
    reset_pace: bool = False
    pace_words: int = 0


def frame_burst(samples, mode="spread", gap_before=0, reset_pace=False, **frame_options):
    payload = pack_samples(samples)
    words = build_frame(payload, **frame_options)
    return Burst(words, [1] + [0] * (len(words) - 1), mode, gap_before, reset_pace,
                 buffer_words(len(payload)))


def raw_frame_burst(words, mode="burst"):
    return Burst(list(words), [1] + [0] * (len(words) - 1), mode)


def loose_burst(words, mode="burst"):
    return Burst(list(words), [0] * len(words), mode)


def corrupt(burst, word, bit):
    burst.words[word] ^= 1 << bit
    return burst


def random_word(rng):
    return int.from_bytes(rng.bytes(32), "little")


def split_into_frames(samples, lengths):
    frames = []
    position = 0
    for length in lengths:
        count = samples_in_frame(length)
        frames.append(samples[position:position + count])
        position += count
    if position != len(samples):
        raise ValueError("frame lengths do not match the signal")
    return frames


def lengths_for(rng, words, choices=LEGAL_LENGTHS, first=()):
    """Frame lengths that carry at least `words` buffer words, starting with `first`."""
    lengths = list(first)
    while sum(buffer_words(length) for length in lengths) < words:
        lengths.append(int(rng.choice(choices)))
    return lengths


def lengths_to_cover(rng, count, choices):
    lengths = []
    while sum(samples_in_frame(length) for length in lengths) < count:
        lengths.append(int(rng.choice(choices)))
    return lengths


def schedule(bursts, rng, rate=1.02, idle="zero", delays=None, padding=4):
    """PCS cycles for the bursts, paced to `rate` times the read side's word rate.

    A spread burst has its words scattered over the time that its buffer words take
    to read. A burst burst sends its words back to back once the pace allows, and a
    full burst does not wait for the pace. Returns the cycles and each burst's first cycle.
    """
    delays = delays or {}
    cycles = []
    starts = []
    spacing = PCS_CYCLES_PER_WORD / rate

    def idle_cycles(count):
        for _ in range(count):
            cycles.append((0, 0, random_word(rng) if idle == "random" else 0))

    idle_cycles(padding)
    pace_origin = len(cycles)
    pace_words = 0
    for index, burst in enumerate(bursts):
        idle_cycles(burst.gap_before + delays.get(index, 0))
        if burst.reset_pace:
            pace_origin = len(cycles)
            pace_words = 0

        # Wait for the pace
        if burst.mode != "full":
            due = pace_origin + int(pace_words * spacing)
            idle_cycles(max(0, due - len(cycles)))
        pace_words += burst.pace_words

        # Place the words
        count = len(burst.words)
        offsets = list(range(count))
        if burst.mode == "spread" and count > 1:
            span = max(count, int(round(burst.pace_words * spacing)))
            picked = rng.choice(np.arange(1, span), size=count - 1, replace=False)
            offsets = [0] + sorted(int(offset) for offset in picked)
        start = len(cycles)
        starts.append(start)
        for offset, word, sof in zip(offsets, burst.words, burst.sofs):
            idle_cycles(start + offset - len(cycles))
            cycles.append((1, sof, word))

    idle_cycles(padding)
    return cycles, starts


def settle(make_model, bursts, seed, rate=1.02, idle="zero", attempts=300):
    """Schedule the bursts, delaying headers until every corner of every core period gives one outcome."""
    delays = {}
    for attempt in range(attempts):
        rng = np.random.default_rng(seed)
        cycles, starts = schedule(bursts, rng, rate, idle, delays)
        model = make_model()
        try:
            return model, model.run(cycles), cycles, delays
        except TimingDependent as problem:
            if problem.cycle is None:
                raise

            # Delay the first burst that starts at or after the disputed cycle
            index = next((i for i, start in enumerate(starts) if start >= problem.cycle), None)
            if index is None:
                raise
            delays[index] = delays.get(index, 0) + 4
    raise RuntimeError(f"no timing-independent schedule after {attempts} attempts")


# Case assembly

@dataclass
class Case:
    name: str
    summary: str
    regs: list
    pcs: list
    rows: list
    regs_after: dict
    extra_rows: dict = field(default_factory=dict)
    extra_regs: dict = field(default_factory=dict)
    extra_lines: dict = field(default_factory=dict)
    figures: dict = field(default_factory=dict)


def model_factory(taps, writes, skew_errors=(), core_periods=CORE_PERIODS_PS):
    def make():
        model = FpiModel(taps, core_periods)
        for address, data in writes:
            model.write(address, data)
        for error in skew_errors:
            model.registers.skew.quarter(error)
        return model
    return make


def figures_of(result, cycles, outputs):
    events = result.events
    samples = sum(len(o.dac_rows) for o in outputs) * LANES
    figures = {
        "PCS cycles": len(cycles),
        "valid words": sum(valid for valid, _, _ in cycles),
        "good frames": events.get("good", 0),
        "CRC errors": events.get("crc_error", 0),
        "frame errors": events.get("bad_length", 0) + events.get("cut_short", 0),
        "overflows": events.get("overflow", 0),
        "dropped words": events.get("dropped", 0),
        "underruns": len(result.timing.underruns),
        "DAC rows": sum(len(o.dac_rows) for o in outputs),
        "saturated branch values": sum(o.branch_saturated for o in outputs),
        "saturated DAC samples": sum(o.trim_saturated for o in outputs),
        "DAC samples": samples,
        "lowest fill": result.timing.lowest_fill,
    }

    # Give the lowest fill over the corners of each core period
    for corner, _, timing in result.runs:
        key = f"lowest fill at {corner.core_period_ps} ps"
        if timing.lowest_fill is not None:
            figures[key] = min(figures.get(key, timing.lowest_fill), timing.lowest_fill)
    return figures


def expect(condition, message):
    if not condition:
        raise RuntimeError(message)


def standard_setup(taps):
    phase_a, phase_b = interpolator(taps, tilt_db=4.0)
    writes = coef_writes(1, by_phase(phase_a, phase_b))
    writes.append((ADDRESS["BANK"], 1))
    writes += trim_writes(lagrange_taps(-600))
    return writes, phase_a, phase_b


def workload_bursts(rng):
    lengths = lengths_for(rng, 1300, first=(96, 3))
    total = sum(samples_in_frame(length) for length in lengths)
    signal = cable_signal(rng, total, bursts=((6000, 320, 1.75e9, 1900),
                                              (14500, 320, 0.45e9, 1900)))
    modes = rng.choice(["spread", "burst"], size=len(lengths))
    bursts = [frame_burst(samples, str(mode))
              for samples, mode in zip(split_into_frames(signal, lengths), modes)]
    return bursts


def case_workload(taps, corrupted=None):
    writes, _, _ = standard_setup(taps)
    rng = np.random.default_rng(11)
    bursts = workload_bursts(rng)
    name = "workload"
    summary = ("Sustained stream of good frames of mixed legal lengths, paced 2% above "
               "the read rate at 887.784 ps (6.5% below it at 813.802 ps), with tilted interpolator "
               "coefficients and a fractional-delay trim on phase A.")

    # Break the CRC of some frames in three different ways
    if corrupted:
        name = "crc_errors"
        summary = ("The workload stream with the CRC of some frames broken (CRC word, "
                   "payload or reserved header bits). Their samples come out as zeros.")
        for index, (where, bit) in corrupted.items():
            length = len(bursts[index].words) - 2
            word = {"crc": length + 1, "payload": 1 + length // 2, "header": 0}[where]
            corrupt(bursts[index], word, bit)

    model, result, cycles, _ = settle(model_factory(taps, writes), bursts, seed=12)
    expect(len(result.segments) == 1, f"{name}: the stream must not underrun")
    outputs = result.outputs
    return Case(name, summary, writes, cycles, outputs[0].dac_rows, result.registers,
                figures=figures_of(result, cycles, outputs))


CRC_CORRUPTION = {2: ("crc", 0), 5: ("payload", 77), 8: ("header", 200), 11: ("crc", 31),
                  15: ("payload", 255)}


def case_bank_swap(taps):
    writes, phase_a, phase_b = standard_setup(taps)

    # Load bank 0 with a flat response that differs slightly in every lane
    flat_a, flat_b = interpolator(taps, tilt_db=0.0)
    flat = by_phase(flat_a, flat_b)
    for lane in range(LANES):
        flat[lane] = [value + 5 * (lane // 2) * (1 if tap % 2 else -1)
                      for tap, value in enumerate(flat[lane])]
    writes += coef_writes(0, flat)

    # Write the active bank once, which must be refused
    writes.append((coef_address(1, 3, 5), 0x1555))

    rng = np.random.default_rng(21)
    lengths = lengths_for(rng, 560)
    total = sum(samples_in_frame(length) for length in lengths)
    signal = cable_signal(rng, total, rms=330.0)
    bursts = [frame_burst(s, "spread") for s in split_into_frames(signal, lengths)]
    model, result, cycles, _ = settle(model_factory(taps, writes), bursts, seed=22)
    expect(len(result.segments) == 1, "bank_swap: the stream must not underrun")

    # Compute both banks and the row at every possible swap cycle
    trims = model.registers.trims()
    padded = result.segments[0] + [0] * (SLOTS * tail_cycles(taps))
    tilted = by_phase(phase_a, phase_b)
    old, new, swap_rows = swap_cycle_rows(padded, [(0, tilted)], [(0, flat)], trims, taps)
    expect(old.dac_rows == result.outputs[0].dac_rows, "bank_swap: model paths disagree")

    model.write(ADDRESS["BANK"], 0)
    regs_after = model.registers.snapshot()
    expect(regs_after[ADDRESS["STATUS"]] & 0x10, "bank_swap: the refused write was not flagged")
    summary = ("Bank 1 holds the tilted coefficients and is active. Bank 0 holds a flat "
               "response that differs per lane. Write regs_mid.txt while the stream runs.")
    figures = figures_of(result, cycles, [old])
    figures["saturated DAC samples (new bank)"] = new.trim_saturated
    return Case("bank_swap", summary, writes, cycles, old.dac_rows, regs_after,
                extra_rows={"dac_new.txt": new.dac_rows, "dac_swap.txt": swap_rows},
                extra_regs={"regs_mid.txt": [(ADDRESS["BANK"], 0)]}, figures=figures)


def case_frame_errors(taps):
    writes, _, _ = standard_setup(taps)
    writes.append((ADDRESS["FILL_TARGET"], 384))
    rng = np.random.default_rng(31)

    # Send good frames back to back so that they catch up after the broken ones
    def good(length, mode="burst", **options):
        return frame_burst(cable_signal(rng, samples_in_frame(length)), mode, **options)

    def bad_length(field_value, payload_words):
        payload = [random_word(rng) for _ in range(payload_words)]
        return raw_frame_burst(build_frame(payload, length=field_value), "full")

    def cut(length, sent):
        words = build_frame(pack_samples(cable_signal(rng, samples_in_frame(length))))
        return raw_frame_burst(words[:1 + sent], "full")

    # Fill the buffer to the target before the broken frames take up the link
    bursts = [loose_burst([random_word(rng) for _ in range(3)])]
    bursts += [good(96, "full") for _ in range(3)]
    bursts += [
        good(12),
        loose_burst([random_word(rng) for _ in range(2)]),
        bad_length(4, 4),
        good(3, crc_reserved=0xA5A5_0000_FFFF),
        bad_length(0, 0),
        bad_length(99, 99),
        cut(48, 20),
        good(6),
        cut(6, 6),
        good(24, crc_reserved=1 << 200),
        cut(30, 0),
        good(30),
        bad_length(120, 120),
        good(45),
        bad_length(95, 95),
        corrupt(good(9), 0, 17),
        good(96),
        bad_length(102, 102),
        loose_burst([random_word(rng)]),
        good(60),
    ]
    for length in lengths_for(rng, 400):
        bursts.append(good(length))

    model, result, cycles, _ = settle(model_factory(taps, writes), bursts, seed=32, idle="random")
    expect(len(result.segments) == 1, "frame_errors: the stream must not underrun")
    expect("overflow" not in result.events, "frame_errors: a frame did not fit")
    summary = ("Good frames mixed with bad lengths (4, 0, 99, 120, 95, 102), frames cut short by "
               "an early pcs_sof, words outside frames, one CRC error, reserved CRC bits set "
               "in good frames and random data in idle cycles. Three loose words lead the stream.")
    return Case("frame_errors", summary, writes, cycles, result.outputs[0].dac_rows,
                result.registers, figures=figures_of(result, cycles, result.outputs))


def case_overflow(taps):
    writes, _, _ = standard_setup(taps)
    writes.append((ADDRESS["FILL_TARGET"], 384))
    rng = np.random.default_rng(41)

    # Fill the buffer exactly with four long frames, send short frames that find
    # it full before reading starts, then long frames back to back until they
    # stop fitting, a pause and a paced stream. The refusals before reading are
    # exact at any core period, so the grade's faster read side cannot move them.
    first = [96] * 4 + [3, 6, 3, 9, 3, 12] + [96] * 3 + [9, 96, 96, 12, 96, 6, 96, 96, 15, 96, 96]
    second = lengths_for(rng, 700)
    lengths = first + second
    total = sum(samples_in_frame(length) for length in lengths)
    signal = cable_signal(rng, total)
    frames = split_into_frames(signal, lengths)
    bursts = [frame_burst(s, "full") for s in frames[:len(first)]]
    bursts += [frame_burst(s, "spread") for s in frames[len(first):]]
    bursts[len(first)].gap_before = 100
    bursts[len(first)].reset_pace = True

    model, result, cycles, delays = settle(model_factory(taps, writes), bursts, seed=42, rate=1.02)
    expect(result.events.get("overflow", 0) >= 6, "overflow: too few frames refused")
    expect(len(result.segments) == 1, "overflow: the stream must not underrun")
    summary = ("FILL_TARGET 384 and frames sent back to back: four of 96 payload words fill the "
               "buffer exactly, six short frames and one of 96 find it full before reading starts, "
               "and more follow until several do not fit, then a pause and a paced stream. "
               "Refused frames are missing from the output.")
    figures = figures_of(result, cycles, result.outputs)
    figures["header delays added"] = sum(delays.values())
    return Case("overflow", summary, writes, cycles, result.outputs[0].dac_rows,
                result.registers, figures=figures)


def case_underrun(taps):
    writes, _, _ = standard_setup(taps)
    writes.append((ADDRESS["FILL_TARGET"], 128))
    rng = np.random.default_rng(51)
    first = lengths_for(rng, 600)
    second = lengths_for(rng, 420)
    lengths = first + second
    total = sum(samples_in_frame(length) for length in lengths)
    frames = split_into_frames(cable_signal(rng, total), lengths)
    bursts = [frame_burst(s, str(rng.choice(["spread", "burst"]))) for s in frames]
    bursts[len(first)].gap_before = 900
    bursts[len(first)].reset_pace = True

    model, result, cycles, _ = settle(model_factory(taps, writes), bursts, seed=52)
    expect(len(result.segments) == 2, "underrun: expected one underrun inside the stream")
    summary = ("FILL_TARGET 128 and a pause of 900 PCS cycles that empties the buffer. "
               "dac.txt holds the output up to the underrun and dac_after_underrun.txt "
               "the output after the refill.")
    return Case("underrun", summary, writes, cycles, result.outputs[0].dac_rows, result.registers,
                extra_rows={"dac_after_underrun.txt": result.outputs[1].dac_rows},
                figures=figures_of(result, cycles, result.outputs))


def case_lanes(taps):
    rng = np.random.default_rng(61)

    # Give every lane its own coefficients
    coefficients = [[8191 if t % 2 == 0 else -8192 for t in range(taps)],
                    [(512 + 1024 * (t // 2)) * (1 if t % 2 == 0 else -1) for t in range(taps)]]
    for lane in range(2, LANES):
        values = [int(v) for v in rng.integers(-3000, 3001, size=taps)]
        values[0] = 1000 * lane
        coefficients.append(values)
    trim = (-8192, 8191, 3000, -2000)

    writes = [(ADDRESS["FILL_TARGET"], 0), (ADDRESS["FILL_TARGET"], 1000)]
    writes += coef_writes(1, coefficients, sign_extend=True)

    # Write taps past TAPS, which must be ignored
    for lane in range(LANES):
        for tap in range(taps, 16):
            writes.append((coef_address(1, lane, tap), 0x1FFF))
    writes.append((ADDRESS["BANK"], 1))
    writes += trim_writes(trim, sign_extend=True)
    writes.append((ADDRESS["FILL_TARGET"], 64))

    # Build impulses, full-scale patterns, a ramp through every code and noise
    signal = []
    for value in (1, -1, 2047, -2048, 1000):
        for slot in range(SLOTS):
            pulse = [0] * 24
            pulse[slot] = value
            signal += pulse
    signal += [2047, -2048] * 64 + [-2048, 2047] * 64 + [2047] * 64 + [-2048] * 64
    signal += list(range(-2048, 2048))
    signal += [int(v) for v in rng.integers(-2048, 2048, size=1024)]
    lengths = lengths_to_cover(rng, len(signal), LEGAL_LENGTHS[:8])
    signal += [0] * (sum(samples_in_frame(length) for length in lengths) - len(signal))
    bursts = [frame_burst(s, "spread") for s in split_into_frames(signal, lengths)]

    model, result, cycles, _ = settle(model_factory(taps, writes), bursts, seed=62)
    expect(len(result.segments) == 1, "lanes: the stream must not underrun")
    expect(result.registers[ADDRESS["FILL_TARGET"]] == 64, "lanes: FILL_TARGET")
    summary = ("Different coefficients in every lane, including full-scale and rounding-tie "
               "values, extreme phase A trim taps, writes to taps past TAPS, impulses in every "
               "slot, full-scale patterns, a ramp through every 12-bit code and FILL_TARGET 64.")
    return Case("lanes", summary, writes, cycles, result.outputs[0].dac_rows, result.registers,
                figures=figures_of(result, cycles, result.outputs))


def skew_errors(rng):
    errors = [0] * 8 + [32767] * 24 + [-32768] * 48 + [32767] * 28
    errors += [-1] * 16 + [1] * 16 + [255, -255] * 20
    errors += [int(v) for v in rng.integers(-3000, 3001, size=100)]
    errors += [-20000] * 3 + [0] * 8
    return errors


def case_skew(taps):
    writes, _, _ = standard_setup(taps)
    gain = 200
    writes.append((ADDRESS["SKEW_CTRL"], 1 | gain << 8))
    rng = np.random.default_rng(71)
    errors = skew_errors(rng)

    # Step the loop once per error word
    loop = SkewLoop()
    loop.enable = True
    loop.gain = gain
    steps = []
    for error in errors:
        loop.quarter(error)
        steps.append([error, skew_step(error, gain), loop.acc, loop.delay, *loop.taps])
    expect(abs(loop.delay) > 200, "skew: the final delay is too close to zero")

    lengths = lengths_for(rng, 480)
    total = sum(samples_in_frame(length) for length in lengths)
    bursts = [frame_burst(s, "spread") for s in split_into_frames(cable_signal(rng, total), lengths)]
    model, result, cycles, _ = settle(model_factory(taps, writes, errors), bursts, seed=72)
    expect(list(model.registers.skew.taps) == steps[-1][4:], "skew: model paths disagree")
    expect(len(result.segments) == 1, "skew: the stream must not underrun")
    summary = (f"SKEW_CTRL enabled with gain {gain}. Drive skew.txt on dac_skew_err, one word per "
               "quarter period, then hold it at 0 and start pcs.txt. The odd lanes then use the "
               "final taps of skew_steps.txt.")
    figures = figures_of(result, cycles, result.outputs)
    figures["error words"] = len(errors)
    figures["final delay m"] = loop.delay
    return Case("skew", summary, writes, cycles, result.outputs[0].dac_rows, result.registers,
                extra_lines={"skew.txt": [str(e) for e in errors],
                             "skew_steps.txt": [" ".join(map(str, s)) for s in steps]},
                figures=figures)


# Back-to-back 3-word frames carry 4 buffer words in 5 PCS cycles, and 96-word
# frames 128 in 98. The grade reads 307.2 M words/s, so at the bench's slowest
# clk_pcs (0.2% slow) the PCS may leave 1.50% and 39.67% of its cycles idle.
SHORT_GROUP = 14
SHORT_GROUPS = 160
LONG_GAPS = (64, 64, 65)
LONG_FRAMES = 36


def short_frame_bursts(rng):
    lengths = [3] * (SHORT_GROUP * SHORT_GROUPS) + [96] * LONG_FRAMES
    total = sum(samples_in_frame(length) for length in lengths)
    frames = split_into_frames(cable_signal(rng, total), lengths)
    bursts = [frame_burst(samples, "full") for samples in frames]

    # Leave one idle cycle before every 14th short frame and 64 or 65 before every long one
    for index in range(SHORT_GROUP, SHORT_GROUP * SHORT_GROUPS, SHORT_GROUP):
        bursts[index].gap_before = 1
    for index in range(LONG_FRAMES):
        bursts[SHORT_GROUP * SHORT_GROUPS + index].gap_before = LONG_GAPS[index % len(LONG_GAPS)]
    return bursts


def idle_share(cycles, first, last):
    window = cycles[first:last]
    return sum(1 for valid, _, _ in window if not valid) / len(window)


def case_short_frames(taps):
    writes, _, _ = standard_setup(taps)
    writes.append((ADDRESS["FILL_TARGET"], 256))
    rng = np.random.default_rng(81)
    bursts = short_frame_bursts(rng)

    # Settle at the grade's period alone, since the release reads 9% slower and overfills
    periods = fpi_cases.case_periods("short_frames")
    model, result, cycles, delays = settle(model_factory(taps, writes, core_periods=periods), bursts, seed=82)
    expect(not delays, "short_frames: a header had to be delayed")
    expect(len(result.segments) == 1, "short_frames: the stream must not underrun")
    expect("overflow" not in result.events, "short_frames: a frame did not fit")

    # Measure the idle shares over whole groups: the short frames up to the last
    # CRC word, the long frames from there, each with the gap before it
    starts = [index for index, (valid, sof, _) in enumerate(cycles) if sof]
    short_end = starts[SHORT_GROUP * SHORT_GROUPS - 1] + 5
    last_word = max(index for index, (valid, _, _) in enumerate(cycles) if valid)
    release = Deframer(BufferTiming(256, NOMINAL)).run(cycles)
    summary = (f"Speed grade 1228 only. FILL_TARGET 256, {SHORT_GROUP * SHORT_GROUPS:,} frames of 3 "
               f"payload words back to back with one idle cycle in every {5 * SHORT_GROUP + 1} "
               f"(1.41%), then {LONG_FRAMES} frames of 96 with 64 or 65 idle cycles before each "
               "(39.63%). The grade reads one 192-bit word per clk_quarter cycle, 307.2 M words/s. "
               "A 3-word frame brings 4 words in 5 clk_pcs cycles, so the PCS may leave "
               "1 - 307.2 / (0.8 x 390.625 / 1.002) = 1.50% of its cycles idle at the testbench's "
               "slowest clk_pcs, 0.2% slow (1.70% at 2,560 ps). A 96-word frame brings 128 words "
               "in 98 cycles, which gives 39.67% (39.79%). A design that lost one PCS cycle per "
               "frame would fall 0.79 words behind with every short frame, 3.4 times the 512-word "
               "buffer over the stream.")
    figures = figures_of(result, cycles, result.outputs)
    figures["idle share, 3-word frames"] = round(idle_share(cycles, starts[0], short_end), 5)
    figures["idle share, 96-word frames"] = round(idle_share(cycles, short_end, last_word + 1), 5)
    figures["refused at 887.784 ps"] = count_events(release.events).get("overflow", 0)
    return Case("short_frames", summary, writes, cycles, result.outputs[0].dac_rows,
                result.registers, figures=figures)


BUILDERS = {
    "workload": case_workload,
    "crc_errors": lambda taps: case_workload(taps, CRC_CORRUPTION),
    "frame_errors": case_frame_errors,
    "overflow": case_overflow,
    "underrun": case_underrun,
    "lanes": case_lanes,
    "bank_swap": case_bank_swap,
    "skew": case_skew,
    "short_frames": case_short_frames,
}


# Output

def write_case(root, taps, case):
    directory = root / case.name
    directory.mkdir(parents=True, exist_ok=True)
    for stale in fpi_cases.case_files(directory):
        stale.unlink()
    fpi_cases.write_pcs(directory / "pcs.txt", taps, case.pcs)
    fpi_cases.write_regs(directory / "regs.txt", taps, case.regs)
    fpi_cases.write_rows(directory / "dac.txt", taps, case.rows)
    fpi_cases.write_regs(directory / "regs_after.txt", taps, sorted(case.regs_after.items()))
    for file_name, rows in case.extra_rows.items():
        fpi_cases.write_rows(directory / file_name, taps, rows)
    for file_name, writes in case.extra_regs.items():
        fpi_cases.write_regs(directory / file_name, taps, writes)
    for file_name, lines in case.extra_lines.items():
        fpi_cases.write_lines(directory / file_name, taps, lines)
    sizes = {path.name: path.stat().st_size for path in fpi_cases.case_files(directory)}
    case.figures["bytes"] = sum(sizes.values())
    return sizes


def write_readme(root, taps, cases):
    lines = [
        f".. Generated by {fpi_cases.GENERATOR} for TAPS = {taps}. "
        f"Regenerate with {fpi_cases.REGENERATE}.",
        "",
        "Generated test cases",
        "====================",
        "",
        "Each folder holds one case, written from the reference model in ``model/``.",
        "Regenerate the cases rather than edit them. Every file begins with one comment",
        "line that starts with ``#``. Start ``pcs.txt`` once every reset has ended and the",
        "writes of ``regs.txt`` have been acknowledged, and hold ``dac_skew_err`` at 0",
        "unless the case drives it. ``regs_after.txt`` gives what every listed register",
        "reads once the stream has been read out and the output has returned to 0.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Content",
        "     - PCS cycles",
        "     - Frames (good, CRC error, bad length or cut short, not fitting)",
        "     - DAC rows",
        "     - Saturated DAC samples",
    ]
    for case in cases:
        f = case.figures
        lines += [
            f"   * - ``{case.name}``",
            f"     - {case.summary}",
            f"     - {f['PCS cycles']}",
            f"     - {f['good frames']}, {f['CRC errors']}, {f['frame errors']}, {f['overflows']}",
            f"     - {f['DAC rows']}",
            f"     - {f['saturated DAC samples']} of {f['DAC samples']}",
        ]
    lines += [
        "",
        "Which frames are stored or refused and where the read side underruns depend on",
        "the core period and on the latency of the pointer crossings. The generator replays",
        "every stream at the core periods of release 1.3 (887.784 ps) and of speed grade",
        "1228 (813.802 ps), each with the published pointer seen 1 to 24 PCS cycles late,",
        "the read pointer seen 1 to 16 PCS cycles late and two phases of ``clk_quarter``, and",
        "it delays frame headers until every combination gives the same outcome. A header",
        f"that is refused while the buffer reads must lack at least {REFUSAL_MARGIN} words in every",
        "combination, since the testbench judges it from the reads that it sees on a",
        "``clk_pcs`` up to 0.2% off 2,560 ps. The expected output then holds at both core",
        "periods for any design whose crossings fall inside that range. The streams are",
        "paced against the read rate at 887.784 ps, which is 0.917 times the rate at",
        "813.802 ps, so at the grade a paced stream runs the fill down from its target.",
        "",
        "The case ``short_frames`` belongs to speed grade 1228 alone. It is written and",
        "settled at 813.802 ps, because at 887.784 ps its pace overfills the buffer.",
        "",
        "File formats",
        "------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Line format",
        "   * - ``pcs.txt``",
        "     - One line per ``clk_pcs`` cycle: ``<pcs_valid> <pcs_sof> <pcs_data>``, with",
        "       ``pcs_data`` as 64 hex digits, most significant first.",
        "   * - ``regs.txt``",
        "     - One register write per line, in order: ``<address> <data>``, as 3 and 8 hex digits.",
        "   * - ``dac.txt``",
        "     - One line per core cycle, starting with the cycle that carries u[0] to u[7]",
        "       (the outputs of x[0] to x[3]): eight signed decimal values u[8m] to u[8m+7],",
        "       lane 0 first. Samples before x[0] count as 0. The last lines carry the",
        "       filter tail with zero input and end with four rows of zeros.",
        "   * - ``regs_after.txt``",
        "     - Expected reads, ``<address> <data>`` in hex.",
        "   * - ``regs_mid.txt``",
        "     - Writes to make while the stream is running.",
        "   * - ``dac_new.txt``",
        "     - As ``dac.txt`` with the bank of ``regs_mid.txt`` active from x[0].",
        "   * - ``dac_swap.txt``",
        "     - Line m is the row of cycle m when the swap lands at n0 = 4m. Rows before",
        "       the swap match ``dac.txt`` and rows after it match ``dac_new.txt``.",
        "   * - ``dac_after_underrun.txt``",
        "     - As ``dac.txt`` for the data read after the refill, from its first sample.",
        "   * - ``skew.txt``",
        "     - One signed decimal error word per quarter period.",
        "   * - ``skew_steps.txt``",
        "     - One line per error word: ``e step acc m d0 d1 d2 d3``, with step",
        "       = (e · gain) >>> 8 and the other values after the word is added.",
        "",
    ]
    with open(root / "README.rst", "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--pkg", type=Path, default=REPOSITORY / "rtl" / "fpi_pkg.sv")
    parser.add_argument("--case", action="append", choices=sorted(BUILDERS),
                        help="build only this case (repeatable)")
    arguments = parser.parse_args()

    # Read TAPS from the RTL package
    try:
        taps = read_taps(arguments.pkg)
    except ValueError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    print(f"gen_cases: TAPS = {taps} from {arguments.pkg}")

    names = arguments.case or list(BUILDERS)
    cases = []
    for name in names:
        print(f"gen_cases: building {name}", flush=True)
        case = BUILDERS[name](taps)
        sizes = write_case(arguments.out, taps, case)
        cases.append(case)
        listing = ", ".join(f"{file} {size}" for file, size in sizes.items())
        print(f"gen_cases: wrote {arguments.out / name} ({listing})")
        for key, value in case.figures.items():
            print(f"gen_cases:   {key}: {value}")

    if arguments.case is None:
        write_readme(arguments.out, taps, cases)
        print(f"gen_cases: wrote {arguments.out / 'README.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
