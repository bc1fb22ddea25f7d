#!/usr/bin/env python3
# Reference model tests

import os
import random
import sys
import tempfile
import traceback
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fpi_cases
from fpi_buffer import CORE_PERIODS_PS, NOMINAL, REFUSAL_MARGIN, BufferTiming, Corner
from fpi_frames import (Deframer, build_frame, pack_samples, samples_in_frame, unpack_samples,
                        frame_crc)
from fpi_model import FpiModel, TimingDependent, read_taps, tail_cycles
from fpi_regs import ADDRESS, ID_VALUE, RegisterBlock, coef_address, hold_fill_target
from fpi_signal import (RESET_TRIM, SkewLoop, fractional_delay, integrate, lagrange_taps,
                        lane_outputs, round_shift, saturate, skew_step, swap_cycle_rows)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = Path(os.environ.get("FPI_CASES", REPOSITORY / "tests" / "cases"))
TAPS = 12


def fails(check, *arguments):
    """Run a check on a bad input and insist that it fails."""
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a bad input")


def pcs_cycles(words, sofs=None):
    sofs = sofs if sofs is not None else [1] + [0] * (len(words) - 1)
    return [(1, sof, word) for word, sof in zip(words, sofs)]


def random_samples(rng, count):
    return [rng.randint(-2048, 2047) for _ in range(count)]


# CRC

def bitwise_crc(data, initial=0xFFFFFFFF):
    crc = initial
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def little_endian_crc(words):
    return frame_crc(words)


def big_endian_crc(words):
    return zlib.crc32(b"".join(w.to_bytes(32, "big") for w in words))


def check_frame_crc(crc_function):
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert bitwise_crc(b"123456789") == 0xCBF43926
    assert crc_function([0x01]) == zlib.crc32(bytes([1] + [0] * 31))
    rng = random.Random(1)
    words = [rng.getrandbits(256) for _ in range(7)]
    data = b"".join(w.to_bytes(32, "little") for w in words)
    assert crc_function(words) == bitwise_crc(data)


def test_crc_matches_zlib_and_bitwise():
    check_frame_crc(little_endian_crc)
    fails(check_frame_crc, big_endian_crc)
    fails(check_frame_crc, lambda words: bitwise_crc(b"".join(w.to_bytes(32, "little") for w in words), 0))


def check_frame_accepted(words):
    deframer = Deframer().run(pcs_cycles(words))
    assert [e.kind for e in deframer.events] == ["good"]
    assert deframer.stored[0].crc_ok


def test_deframer_rejects_corrupted_crc():
    rng = random.Random(2)
    samples = random_samples(rng, samples_in_frame(6))
    words = build_frame(pack_samples(samples))
    check_frame_accepted(words)

    # Break the CRC word, a payload bit and a reserved header bit
    for index, bit in ((len(words) - 1, 0), (3, 100), (0, 16)):
        broken = list(words)
        broken[index] ^= 1 << bit
        fails(check_frame_accepted, broken)
        deframer = Deframer().run(pcs_cycles(broken))
        assert [e.kind for e in deframer.events] == ["crc_error"]
        assert deframer.stored[0].samples() == [0] * len(samples)

    # Reserved CRC bits are not checked
    check_frame_accepted(build_frame(pack_samples(samples), crc_reserved=(1 << 224) - 1))


# Rounding and saturation

ROUND_TABLE = [(0, 10, 0), (511, 10, 0), (512, 10, 1), (-512, 10, 0), (-513, 10, -1),
               (1535, 10, 1), (1536, 10, 2), (-1536, 10, -1), (-1537, 10, -2),
               (4095, 13, 0), (4096, 13, 1), (-4096, 13, 0), (-4097, 13, -1)]
SATURATE_TABLE = [(32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768),
                  (-32769, 16, -32768), (8191, 14, 8191), (8192, 14, 8191),
                  (-8192, 14, -8192), (-8193, 14, -8192), (10 ** 9, 14, 8191)]


def check_rounding(round_function, saturate_function):
    for value, shift, expected in ROUND_TABLE:
        assert round_function(value, shift) == expected, (value, shift)
    for value, bits, expected in SATURATE_TABLE:
        assert saturate_function(value, bits) == expected, (value, bits)


def test_round_and_saturate_edges():
    check_rounding(round_shift, saturate)
    fails(check_rounding, lambda v, s: v >> s, saturate)
    fails(check_rounding, lambda v, s: int(np.round(v / (1 << s))), saturate)
    fails(check_rounding, lambda v, s: int(v / (1 << s) + (0.5 if v >= 0 else -0.5)), saturate)
    fails(check_rounding, round_shift, lambda v, b: max(min(v, (1 << (b - 1))), -(1 << (b - 1))))


# Sample packing

def check_packing(unpack):
    samples = [s - 32 for s in range(64)]
    payload = pack_samples(samples)
    assert len(payload) == 3
    assert payload[0] & 0xFFF == (-32) & 0xFFF
    assert (payload[0] >> 12) & 0xFFF == (-31) & 0xFFF

    # Sample 21 straddles the first two words
    bits = payload[0] | payload[1] << 256
    assert (bits >> 252) & 0xFFF == (21 - 32) & 0xFFF
    assert unpack(payload) == samples
    rng = random.Random(3)
    more = random_samples(rng, 640) + [-2048, 2047] * 32
    assert unpack(pack_samples(more)) == more


def test_sample_packing():
    check_packing(unpack_samples)
    fails(check_packing, lambda payload: list(reversed(unpack_samples(payload))))
    fails(check_packing, lambda payload: [s & 0xFFF for s in unpack_samples(payload)])


# Lagrange taps and skew loop

def closed_form_taps(m):
    mu = m / 4096
    return (-mu * (mu - 1) * (mu - 2) / 6,
            (1 + mu) * (mu - 1) * (mu - 2) / 2,
            -(1 + mu) * mu * (mu - 2) / 2,
            (1 + mu) * mu * (mu - 1) / 6)


def check_lagrange(taps_function, tolerance=3):
    for m in range(-2048, 2048):
        taps = taps_function(m)
        ideal = closed_form_taps(m)
        for tap, value in zip(taps, ideal):
            assert abs(tap - 4096 * value) <= tolerance, (m, taps)
        assert abs(sum(taps) - 4096) <= tolerance, (m, taps)
    assert taps_function(0) == RESET_TRIM


def check_lagrange_points(taps_function, tolerance=3):
    for m in (0, -2048, 2047):
        taps = taps_function(m)
        ideal = tuple(4096 * v for v in closed_form_taps(m))
        assert all(abs(a - b) <= tolerance for a, b in zip(taps, ideal)), m


def test_lagrange_taps():
    check_lagrange_points(lagrange_taps)
    for m in (0, -2048, 2047):
        ideal = ", ".join(f"{4096 * v:.2f}" for v in closed_form_taps(m))
        print(f"  m = {m}: {lagrange_taps(m)}, ideal ({ideal})")
    check_lagrange(lagrange_taps)
    fails(check_lagrange_points, lambda m: lagrange_taps(m // 2))
    fails(check_lagrange, lambda m: (lambda d: (d[0], d[1], -d[2], d[3]))(lagrange_taps(m)))
    fails(check_lagrange, lambda m: (lambda d: (d[3], d[1], d[2], d[0]))(lagrange_taps(m)))


def test_reset_taps():
    assert lagrange_taps(0) == (0, 4096, 0, 0)
    assert SkewLoop().taps == RESET_TRIM
    registers = RegisterBlock(TAPS)
    reads = [registers.read(ADDRESS[f"TRIM_{side}{i}"]) for side in "AB" for i in range(4)]
    assert reads == [0, 4096, 0, 0] * 2
    assert registers.trims() == [list(RESET_TRIM)] * 8


def check_skew_step(step_function):
    assert step_function(-1, 1) == -1
    assert step_function(1, 255) == 0
    assert step_function(-255, 200) == -200
    assert step_function(255, 200) == 199
    assert step_function(32767, 255) == 32639
    assert step_function(-32768, 255) == -32640


def test_skew_integrator():
    check_skew_step(skew_step)
    fails(check_skew_step, lambda e, g: int(e * g / 256))
    assert integrate(524287 - 10, 32767, 255) == 524287
    assert integrate(-524288, -1, 1) == -524288
    assert integrate(-524288 + 5, -32768, 255) == -524288
    assert [fractional_delay(a) for a in (-1, 0, 255, 256, -256, -257)] == [-1, 0, 0, 1, -1, -2]

    # Capture every word but integrate only while enabled
    loop = SkewLoop()
    loop.quarter(0xFFFF)
    assert loop.error == -1 and loop.acc == 0
    loop.enable = True
    loop.gain = 128
    for _ in range(10):
        loop.quarter(1000)
    assert loop.acc == 10 * 500 and loop.delay == 19
    assert loop.taps == lagrange_taps(19)


# Frame events

EXPECTED_EVENTS = [("dropped", None), ("dropped", None), ("good", 3), ("ignored", None),
                   ("bad_length", 4), ("ignored", None), ("ignored", None), ("ignored", None),
                   ("ignored", None), ("ignored", None), ("bad_length", 0), ("ignored", None),
                   ("cut_short", 6), ("good", 3), ("crc_error", 6), ("overflow", 96),
                   ("ignored", None), ("bad_length", 99), ("ignored", None), ("good", 3)]


class RefuseLongFrames:
    def header(self, cycle, words):
        return words < 128

    def commit(self, cycle, words):
        pass


def event_stream(cut_early=True):
    rng = random.Random(4)

    def frame(length, **options):
        return build_frame(pack_samples(random_samples(rng, samples_in_frame(length))), **options)

    groups = [([1, 2], [0, 0]), (frame(3), None), ([5], [0]),
              (build_frame([7, 8, 9, 10], length=4), None), (build_frame([], length=0), None)]
    cut = frame(6)
    groups.append((cut[:3] if cut_early else cut, None))
    groups.append((frame(3), None))
    groups.append((frame(6, crc_flip=0x80000000), None))
    long_frame = frame(96)
    groups.append((long_frame[:2], None))
    groups.append((build_frame([], length=99), None))
    groups.append((frame(3), None))

    cycles = []
    for words, sofs in groups:
        sofs = sofs if sofs is not None else [1] + [0] * (len(words) - 1)
        cycles += pcs_cycles(words, sofs)
        cycles.append((0, 0, 0))
    return cycles


def check_event_table(cycles):
    deframer = Deframer(RefuseLongFrames()).run(cycles)
    assert [(e.kind, e.length) for e in deframer.events] == EXPECTED_EVENTS
    assert [f.length for f in deframer.stored] == [3, 3, 6, 3]


def test_frame_event_table():
    check_event_table(event_stream())
    fails(check_event_table, event_stream(cut_early=False))

    # Count the events in the registers, where the long frame fits and is then cut short
    model = FpiModel(TAPS)
    for lane in range(8):
        for tap in range(TAPS):
            model.write(coef_address(1, lane, tap), 4096 if tap == 0 else 0)
    model.write(ADDRESS["BANK"], 1)
    model.write(ADDRESS["FILL_TARGET"], 20)
    result = model.run(event_stream(), corners=(NOMINAL,))
    reads = result.registers
    assert reads[ADDRESS["FRAMES"]] == 3
    assert reads[ADDRESS["CRC_ERRORS"]] == 1
    assert reads[ADDRESS["FRAME_ERRORS"]] == 5
    assert reads[ADDRESS["OVERFLOWS"]] == 0
    assert reads[ADDRESS["DROPPED_WORDS"]] == 2
    assert reads[ADDRESS["STATUS"]] & 0b1100 == 0b1100
    assert result.segments[0][:64] == result.deframer.stored[0].samples()

    # Refuse to compute outputs from a bank that was never loaded
    unloaded = FpiModel(TAPS)
    unloaded.write(ADDRESS["FILL_TARGET"], 20)
    try:
        unloaded.run(event_stream(), corners=(NOMINAL,))
    except ValueError:
        pass
    else:
        raise AssertionError("outputs were computed from undefined coefficients")


# Buffer fill and free space

def full_rate(frames):
    cycles = []
    for words in frames:
        cycles += pcs_cycles(words)
    return cycles


def check_fit_decisions(lengths, expected):
    rng = random.Random(5)
    frames = [build_frame(pack_samples(random_samples(rng, samples_in_frame(n)))) for n in lengths]
    timing = BufferTiming(384)
    deframer = Deframer(timing).run(full_rate(frames))
    assert [e.kind for e in deframer.events if e.kind != "ignored"] == expected


def test_free_space_at_header():
    # Four long frames fill the buffer exactly before reading starts
    check_fit_decisions([96] * 4 + [96, 3], ["good"] * 4 + ["overflow", "overflow"])
    fails(check_fit_decisions, [96] * 4 + [93], ["good"] * 4 + ["good"])
    check_fit_decisions([96] * 3 + [93, 3], ["good"] * 5)

    # Read until the fill reaches zero and count one underrun
    timing = BufferTiming(4)
    Deframer(timing).run(pcs_cycles(build_frame(pack_samples([1] * 64))))
    timing.drain(5)
    assert timing.reads == 4 and [r for r, _ in timing.underruns] == [4]


# Lanes

def reference_rows(samples, coefficients, trims):
    """Lane outputs computed with numpy convolutions, one per lane and phase."""
    x = np.array(samples, dtype=np.int64)
    count = len(x)
    index = np.arange(count)
    rows = np.zeros((count // 4, 8), dtype=np.int64)
    for phase in (0, 1):
        owner = 2 * (index % 4) + phase
        y = np.zeros(count, dtype=np.int64)
        for lane in range(phase, 8, 2):
            full = np.convolve(x, np.array(coefficients[lane], dtype=np.int64))[:count]
            y[owner == lane] = full[owner == lane]
        y = np.clip((y + 512) >> 10, -32768, 32767)
        z = np.zeros(count, dtype=np.int64)
        for lane in range(phase, 8, 2):
            full = np.convolve(y, np.array(trims[lane], dtype=np.int64))[:count]
            z[owner == lane] = full[owner == lane]
        z = np.clip((z + 4096) >> 13, -8192, 8191)
        for slot in range(4):
            rows[:, 2 * slot + phase] = z[slot::4]
    return rows.tolist()


def check_lanes(samples, coefficients, trims, reference):
    output = lane_outputs(samples, [(0, coefficients)], trims, TAPS)
    assert output.dac_rows == reference(samples, coefficients, trims)
    return output


def test_lanes_against_numpy():
    rng = random.Random(6)
    samples = random_samples(rng, 2000) + [2047, -2048] * 200 + [2047] * 100
    coefficients = [[rng.randint(-8192, 8191) for _ in range(TAPS)] for _ in range(8)]
    trims = [[rng.randint(-8192, 8191) for _ in range(4)] for _ in range(8)]
    output = check_lanes(samples, coefficients, trims, reference_rows)
    print(f"  saturated branch values {output.branch_saturated}, DAC samples {output.trim_saturated}")
    assert output.branch_saturated > 0 and output.trim_saturated > 0

    # Swap the lanes of one phase in the reference
    def swapped(s, c, t):
        return reference_rows(s, [c[2], c[1], c[0]] + c[3:], t)
    fails(check_lanes, samples, coefficients, trims, swapped)


def check_impulse_row(rows):
    expected = [[0] * 8 for _ in range(4)]
    expected[1][4] = 750
    expected[1][5] = 1000
    assert rows == expected


def test_dac_column_mapping():
    samples = [0] * 16
    samples[5] = 1000
    coefficients = [[512 * (lane + 1)] + [0] * (TAPS - 1) for lane in range(8)]
    rows = lane_outputs(samples, [(0, coefficients)], [list(RESET_TRIM)] * 8, TAPS).dac_rows
    check_impulse_row(rows)
    fails(check_impulse_row, rows[1:] + rows[:1])


def check_swap_split(samples, old, new, swap_at, claimed):
    mixed = lane_outputs(samples, [(0, old), (swap_at, new)], [list(RESET_TRIM)] * 8, TAPS)
    before = lane_outputs(samples, [(0, old)], [list(RESET_TRIM)] * 8, TAPS)
    after = lane_outputs(samples, [(0, new)], [list(RESET_TRIM)] * 8, TAPS)
    for phase in (0, 1):
        assert mixed.branch[phase][:claimed] == before.branch[phase][:claimed]
        assert mixed.branch[phase][claimed:] == after.branch[phase][claimed:]


def test_bank_swap():
    rng = random.Random(7)
    samples = random_samples(rng, 400)
    old = [[rng.randint(-4000, 4000) for _ in range(TAPS)] for _ in range(8)]
    new = [[rng.randint(-4000, 4000) for _ in range(TAPS)] for _ in range(8)]
    check_swap_split(samples, old, new, 100, 100)
    fails(check_swap_split, samples, old, new, 100, 104)
    try:
        lane_outputs(samples, [(0, old), (102, new)], [list(RESET_TRIM)] * 8, TAPS)
    except ValueError:
        pass
    else:
        raise AssertionError("a swap at a sample index that is not a multiple of 4 was accepted")

    # Check the row at the swap cycle against both banks
    trims = [list(lagrange_taps(300))] * 8
    before, after, rows = swap_cycle_rows(samples, [(0, old)], [(0, new)], trims, TAPS)
    for m in range(len(rows)):
        banks = [(0, old), (4 * m, new)] if m else [(0, new)]
        swapped = lane_outputs(samples, banks, trims, TAPS).dac_rows
        assert swapped[m] == rows[m] and swapped[m][6:] == after.dac_rows[m][6:]
        assert swapped[:m] == before.dac_rows[:m] and swapped[m + 1:] == after.dac_rows[m + 1:]


# Registers

RESET_READS = {"ID": ID_VALUE, "STATUS": 0, "BANK": 0, "FILL_TARGET": 192, "FILL_LEVEL": 0,
               "SKEW_CTRL": 0, "SKEW_ACC": 0, "SKEW_ERR": 0, "TRIM_A0": 0, "TRIM_A1": 4096,
               "TRIM_A2": 0, "TRIM_A3": 0, "TRIM_B0": 0, "TRIM_B1": 4096, "TRIM_B2": 0,
               "TRIM_B3": 0, "CRC_ERRORS": 0, "FRAME_ERRORS": 0, "OVERFLOWS": 0,
               "DROPPED_WORDS": 0, "UNDERRUNS": 0, "FRAMES": 0}


def check_reset_reads(registers):
    for name, value in RESET_READS.items():
        assert registers.read(ADDRESS[name]) == value, name
    for address in (0x016, 0x0FF, 0x100, 0x1FF, 0x200, 0xFFF):
        assert registers.read(address) == 0, hex(address)


FILL_TARGET_TABLE = [(0, 1), (1, 1), (192, 192), (384, 384), (385, 384), (0x1FF, 384),
                     (0x3E8, 384), (0x200, 1), (0xFFFF_FF40, 320)]


def check_fill_target(hold):
    for written, stored in FILL_TARGET_TABLE:
        assert hold(written) == stored, written


def test_register_reset_values():
    check_reset_reads(RegisterBlock(TAPS))
    changed = RegisterBlock(TAPS)
    changed.write(ADDRESS["FILL_TARGET"], 100)
    fails(check_reset_reads, changed)

    # Writes to read-only and unlisted addresses change nothing
    registers = RegisterBlock(TAPS)
    for address in (0x000, 0x004, 0x006, 0x00C, 0x010, 0x015, 0x016, 0x0FF, 0x200, 0xFFF):
        registers.write(address, 0xFFFFFFFF)
    check_reset_reads(registers)


def test_fill_target_held():
    check_fill_target(hold_fill_target)
    fails(check_fill_target, lambda data: min(data & 0x1FF, 384))
    registers = RegisterBlock(TAPS)
    registers.write(ADDRESS["FILL_TARGET"], 0)
    assert registers.read(ADDRESS["FILL_TARGET"]) == 1


def test_status_and_counters():
    registers = RegisterBlock(TAPS)
    for name in ("underrun", "overflow", "crc_error", "frame_error", "coef_refused"):
        registers.flag(name)
    assert registers.read(ADDRESS["STATUS"]) == 0x1F
    registers.write(ADDRESS["STATUS"], 0x05)
    assert registers.read(ADDRESS["STATUS"]) == 0x1A
    registers.write(ADDRESS["STATUS"], 0xFFFFFFFF)
    assert registers.read(ADDRESS["STATUS"]) == 0

    # Wrap a counter at 16 bits
    registers.count("FRAMES", 65535)
    assert registers.read(ADDRESS["FRAMES"]) == 65535
    registers.count("FRAMES")
    assert registers.read(ADDRESS["FRAMES"]) == 0

    # Clear PCS counters on a PCS reset only
    registers.count("CRC_ERRORS", 3)
    registers.count("UNDERRUNS", 2)
    registers.reset_pcs()
    assert registers.read(ADDRESS["CRC_ERRORS"]) == 0
    assert registers.read(ADDRESS["UNDERRUNS"]) == 2


def check_coef_write(registers, address, data, bank, lane, tap, value, refused):
    registers.write(ADDRESS["STATUS"], 0x1F)
    registers.write(address, data)
    assert registers.coefficients[bank][lane][tap] == value
    assert bool(registers.read(ADDRESS["STATUS"]) & 0x10) == refused


def test_coef_decode_and_refusal():
    registers = RegisterBlock(TAPS)
    assert coef_address(1, 2, 3) == 0x1A3
    check_coef_write(registers, 0x1A3, 0x3FFF, 1, 2, 3, -1, False)
    check_coef_write(registers, 0x1A4, 0xFFFFE000, 1, 2, 4, -8192, False)
    check_coef_write(registers, 0x1F0 | (TAPS - 1), 0x1FFF, 1, 7, TAPS - 1, 8191, False)

    # Refuse a write to the active bank
    check_coef_write(registers, 0x123, 0x0100, 0, 2, 3, None, True)
    fails(check_coef_write, registers, 0x123, 0x0100, 0, 2, 3, 256, False)

    # Ignore taps past TAPS in the shadow bank
    registers.write(ADDRESS["STATUS"], 0x1F)
    before = [list(lane) for lane in registers.coefficients[1]]
    for tap in range(TAPS, 16):
        registers.write(coef_address(1, 2, tap), 0x1555)
    assert registers.coefficients[1] == before
    assert not registers.read(ADDRESS["STATUS"]) & 0x10
    assert registers.read(0x1A3) == 0

    # Swap on a new BANK value only
    registers.write(ADDRESS["BANK"], 0)
    assert registers.swaps == []
    registers.write(ADDRESS["BANK"], 3)
    assert registers.swaps == [1] and registers.read(ADDRESS["BANK"]) == 1
    check_coef_write(registers, 0x1A3, 0x0001, 1, 2, 3, -1, True)
    check_coef_write(registers, 0x123, 0x0001, 0, 2, 3, 1, False)


def test_sign_extended_reads():
    registers = RegisterBlock(TAPS)
    registers.write(ADDRESS["TRIM_A0"], 0xFFFFE000)
    registers.write(ADDRESS["SKEW_CTRL"], 0xFFFFFFFF)
    assert registers.read(ADDRESS["TRIM_A0"]) == 0x2000
    assert registers.read(ADDRESS["SKEW_CTRL"]) == 0xFF01
    registers.skew.quarter(0x8000)
    assert registers.read(ADDRESS["SKEW_ERR"]) == 0xFFFF8000
    assert registers.read(ADDRESS["SKEW_ACC"]) == (-32640) & 0xFFFFFFFF
    d0 = registers.skew.taps[0]
    assert registers.read(ADDRESS["TRIM_B0"]) == d0 & 0xFFFFFFFF


# TAPS from the RTL package

def check_taps_text(text, expected):
    with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as handle:
        handle.write(text)
    try:
        assert read_taps(handle.name) == expected
    except ValueError:
        assert expected is None
    finally:
        os.unlink(handle.name)


def test_read_taps():
    check_taps_text("package fpi_pkg;\n  localparam int TAPS = 12;\nendpackage\n", 12)
    check_taps_text("localparam int TRIM_TAPS = 4;\nlocalparam int TAPS = 14; // sizing\n", 14)
    check_taps_text("// localparam int TAPS = 12;\n", None)
    check_taps_text("/* localparam int TAPS = 12; */ localparam int TRIM_TAPS = 4;\n", None)
    check_taps_text("localparam int TAPS = 12;\nlocalparam int TAPS = 10;\n", None)
    check_taps_text("localparam int TAPS = 20;\n", None)
    fails(check_taps_text, "localparam int TAPS = 20;\n", 20)
    try:
        read_taps(REPOSITORY / "no_such_package.sv")
    except ValueError:
        pass
    else:
        raise AssertionError("a missing package gave a TAPS value")
    print(f"  rtl/fpi_pkg.sv: TAPS = {read_taps(REPOSITORY / 'rtl' / 'fpi_pkg.sv')}")


# Generated cases

def case_directories():
    directories = sorted(p for p in CASES.iterdir() if p.is_dir()) if CASES.is_dir() else []
    assert directories, f"no generated cases in {CASES}"
    names = {p.name for p in directories}
    for required in ("workload", "crc_errors", "bank_swap"):
        assert required in names, f"{required} is missing from {CASES}"
    return directories


def replay(directory, taps):
    model = FpiModel(taps, fpi_cases.case_periods(directory.name))
    for address, data in fpi_cases.read_regs(directory / "regs.txt"):
        model.write(address, data)
    if (directory / "skew.txt").exists():
        for (error,) in fpi_cases.read_rows(directory / "skew.txt", 1):
            model.registers.skew.quarter(error)
    return model, model.run(fpi_cases.read_pcs(directory / "pcs.txt"))


def check_case(directory, taps):
    for path in fpi_cases.case_files(directory):
        assert fpi_cases.read_banner_taps(path) == taps, path
    model, result = replay(directory, taps)
    assert fpi_cases.read_rows(directory / "dac.txt", 8) == result.outputs[0].dac_rows
    if (directory / "dac_after_underrun.txt").exists():
        after = fpi_cases.read_rows(directory / "dac_after_underrun.txt", 8)
        assert after == result.outputs[1].dac_rows

    # Check bank swap files against the model
    registers = result.registers
    if (directory / "regs_mid.txt").exists():
        old = model.registers.active_coefficients()
        for address, data in fpi_cases.read_regs(directory / "regs_mid.txt"):
            model.write(address, data)
        new = model.registers.active_coefficients()
        padded = result.segments[0] + [0] * (4 * tail_cycles(taps))
        trims = model.registers.trims()
        _, after, rows = swap_cycle_rows(padded, [(0, old)], [(0, new)], trims, taps)
        assert fpi_cases.read_rows(directory / "dac_new.txt", 8) == after.dac_rows
        assert fpi_cases.read_rows(directory / "dac_swap.txt", 8) == rows
        registers = model.registers.snapshot()
    assert dict(fpi_cases.read_regs(directory / "regs_after.txt")) == registers


def test_generated_cases_replay():
    taps = read_taps(REPOSITORY / "rtl" / "fpi_pkg.sv")
    for directory in case_directories():
        check_case(directory, taps)
        periods = " and ".join(f"{period} ps" for period in fpi_cases.case_periods(directory.name))
        print(f"  {directory.name}: replayed at {periods}")


def independent_samples(cycles):
    """Samples of a stream of back-to-back legal frames, decoded without the model."""
    words = [(sof, data) for valid, sof, data in cycles if valid]
    samples = []
    position = 0
    while position < len(words):
        sof, header = words[position]
        assert sof == 1
        length = header & 0xFFFF
        body = [data for _, data in words[position + 1:position + 1 + length]]
        crc = words[position + 1 + length][1] & 0xFFFFFFFF
        raw = b"".join(w.to_bytes(32, "little") for w in [header] + body)
        bits = int.from_bytes(raw[32:], "little")
        count = length * 256 // 12
        if zlib.crc32(raw) != crc:
            bits = 0
        for s in range(count):
            value = (bits >> (12 * s)) & 0xFFF
            samples.append(value - 4096 if value & 0x800 else value)
        position += length + 2
    return samples


def independent_setup(writes, taps):
    bank = 0
    coefficients = [[[None] * taps for _ in range(8)] for _ in range(2)]
    trims = [0, 4096, 0, 0]
    for address, data in writes:
        if address == 0x002:
            bank = data & 1
        elif 0x008 <= address <= 0x00B:
            value = data & 0x3FFF
            trims[address - 8] = value - 0x4000 if value & 0x2000 else value
        elif 0x100 <= address <= 0x1FF:
            target, lane, tap = (address >> 7) & 1, (address >> 4) & 7, address & 15
            if target != bank and tap < taps:
                value = data & 0x3FFF
                coefficients[target][lane][tap] = value - 0x4000 if value & 0x2000 else value
    odd = [0, 4096, 0, 0]
    return coefficients[bank], [trims if lane % 2 == 0 else odd for lane in range(8)]


def check_independent(directory, taps, rows=None):
    samples = independent_samples(fpi_cases.read_pcs(directory / "pcs.txt"))
    coefficients, trims = independent_setup(fpi_cases.read_regs(directory / "regs.txt"), taps)
    samples += [0] * (4 * tail_cycles(taps))
    rows = rows if rows is not None else fpi_cases.read_rows(directory / "dac.txt", 8)
    assert reference_rows(samples, coefficients, trims) == rows


def test_generated_cases_independent():
    taps = read_taps(REPOSITORY / "rtl" / "fpi_pkg.sv")
    for name in ("workload", "crc_errors", "lanes", "bank_swap"):
        directory = CASES / name
        check_independent(directory, taps)
        print(f"  {name}: matches the numpy reference")
    rows = fpi_cases.read_rows(CASES / "workload" / "dac.txt", 8)
    rows[2000][3] += 1
    fails(check_independent, CASES / "workload", taps, rows)


# Core period

def read_spacing(period):
    timing = BufferTiming(1, Corner(1, 1, 0.0, period))
    frame = build_frame(pack_samples([5] * samples_in_frame(96)))
    Deframer(timing).run(full_rate([frame]))
    timing.drain(98)
    gaps = {round(later - earlier, 3) for earlier, later in zip(timing.read_times, timing.read_times[1:])}
    return timing.reads, gaps


def test_core_period():
    for period in CORE_PERIODS_PS:
        reads, gaps = read_spacing(period)
        assert reads == 128 and gaps == {round(4 * period, 3)}, (period, reads, gaps)
        print(f"  {period} ps: 128 reads, one per {4 * period:.3f} ps")
    assert FpiModel(TAPS).core_periods == (887.784,)


def late_header_stream(gap):
    """Four long frames that fill the buffer exactly, a gap, then one more long frame."""
    rng = random.Random(9)
    frames = [build_frame(pack_samples(random_samples(rng, samples_in_frame(96)))) for _ in range(5)]
    return full_rate(frames[:4]) + [(0, 0, 0)] * gap + pcs_cycles(frames[4])


def late_header(gap, corner):
    timing = BufferTiming(384, corner)
    deframer = Deframer(timing).run(late_header_stream(gap))
    decisions = [event.kind for event in deframer.events if event.kind != "ignored"]
    return decisions[-1], timing


def nominal_at(period):
    return Corner(NOMINAL.publish_lag, NOMINAL.pointer_lag, NOMINAL.quarter_phase, period)


def check_periods_agree(periods, gap):
    model = FpiModel(TAPS, periods)
    model.write(ADDRESS["FILL_TARGET"], 384)
    try:
        model.deframe(late_header_stream(gap), [nominal_at(period) for period in periods])
    except TimingDependent as problem:
        assert "frame decisions differ" in str(problem), problem
        return
    raise AssertionError(f"no disagreement between {periods}")


def test_core_periods_must_agree():
    # Find a gap after which the last header is refused at 887.784 ps and fits at 813.802 ps
    gap = next(gap for gap in range(600)
               if late_header(gap, nominal_at(887.784))[0] == "overflow"
               and late_header(gap, nominal_at(813.802))[0] == "good")
    check_periods_agree(CORE_PERIODS_PS, gap)
    print(f"  a gap of {gap} PCS cycles makes the periods disagree, and the model says so")
    fails(check_periods_agree, (887.784, 887.784), gap)
    fails(check_periods_agree, (813.802, 813.802), gap)


def check_refusal_margin(gap):
    model = FpiModel(TAPS, (813.802,))
    model.write(ADDRESS["FILL_TARGET"], 384)
    try:
        model.deframe(late_header_stream(gap), [nominal_at(813.802)])
    except TimingDependent as problem:
        assert "refused with only" in str(problem), problem
        return
    raise AssertionError(f"a refusal after a gap of {gap} passed")


def test_refusal_margin():
    shortfalls = {}
    for gap in range(600):
        kind, timing = late_header(gap, nominal_at(813.802))
        if kind == "overflow" and timing.refusals:
            shortfalls[gap] = timing.refusals[-1][1]
    close = min(gap for gap, short in shortfalls.items() if short < REFUSAL_MARGIN)
    clear = max(gap for gap, short in shortfalls.items() if short >= REFUSAL_MARGIN)
    check_refusal_margin(close)
    print(f"  refused by {shortfalls[close]} words while reading: disputed; "
          f"by {shortfalls[clear]} words: accepted as a refusal")
    fails(check_refusal_margin, clear)


def idle_shares(cycles):
    """Idle shares of the 3-word and of the 96-word part of a stream, over whole groups."""
    starts = [index for index, (_, sof, _) in enumerate(cycles) if sof]
    lengths = [cycles[index][2] & 0xFFFF for index in starts]
    short_end = starts[lengths.index(96)] - 1
    while not cycles[short_end][0]:
        short_end -= 1
    last = max(index for index, (valid, _, _) in enumerate(cycles) if valid)

    def share(first, end):
        return sum(1 for valid, _, _ in cycles[first:end] if not valid) / (end - first)
    return lengths, share(starts[0], short_end + 1), share(short_end + 1, last + 1)


def check_short_frames(cycles, fill_target):
    lengths, short_idle, long_idle = idle_shares(cycles)

    # Stay inside the limits at a clk_pcs 0.2% slow, and close to them
    assert lengths.count(3) * 0.786 > 3 * 512, lengths.count(3)
    assert 0.0130 < short_idle < 1 - 307.2 / (0.8 * 390.625 / 1.002), short_idle
    assert 0.3950 < long_idle < 1 - 307.2 / (128 / 98 * 390.625 / 1.002), long_idle

    # Overfill the buffer at the release's period
    release = Deframer(BufferTiming(fill_target, nominal_at(887.784))).run(cycles)
    refused = sum(1 for event in release.events if event.kind == "overflow")
    assert refused > 0
    return short_idle, long_idle, refused


def test_short_frames_case():
    directory = CASES / "short_frames"
    cycles = fpi_cases.read_pcs(directory / "pcs.txt")
    target = dict(fpi_cases.read_regs(directory / "regs.txt"))[ADDRESS["FILL_TARGET"]]
    short_idle, long_idle, refused = check_short_frames(cycles, target)
    print(f"  idle {100 * short_idle:.2f}% with 3-word frames, {100 * long_idle:.2f}% with 96-word "
          f"frames; {refused} frames refused at 887.784 ps")

    # One more idle cycle in every 71 crosses the limit at the slowest clk_pcs
    slower = []
    for index, cycle in enumerate(cycles):
        slower.append(cycle)
        if index % 71 == 35:
            slower.append((0, 0, 0))
    fails(check_short_frames, slower, target)


def run_all():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = []
    for name, test in tests:
        print(f"test_model: {name}", flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc()
            failed.append(name)
            print(f"test_model: {name} FAILED", flush=True)
    print(f"test_model: {len(tests) - len(failed)} of {len(tests)} tests passed")
    for name in failed:
        print(f"test_model: failed {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
