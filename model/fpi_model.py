# Peregrine-FPI reference model

import re
from dataclasses import dataclass

from fpi_buffer import REFUSAL_MARGIN, RELEASE_PERIOD_PS, BufferTiming, corners_at
from fpi_frames import SAMPLES_PER_BUFFER_WORD, Deframer, count_events
from fpi_regs import RegisterBlock
from fpi_signal import SLOTS, TRIM_TAPS, lane_outputs

TAPS_ACCEPTED = range(10, 15)
EVENT_COUNTERS = {
    "good": ("FRAMES", None),
    "crc_error": ("CRC_ERRORS", "crc_error"),
    "bad_length": ("FRAME_ERRORS", "frame_error"),
    "cut_short": ("FRAME_ERRORS", "frame_error"),
    "overflow": ("OVERFLOWS", "overflow"),
    "dropped": ("DROPPED_WORDS", None),
}


def read_taps(path):
    """TAPS from the RTL package, or an exception that says why it could not be read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"cannot read TAPS: {error}") from error

    # Strip comments before matching
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.findall(r"\blocalparam\s+int\s+(?:unsigned\s+)?TAPS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one 'localparam int TAPS = N;', found {len(found)}")
    taps = int(found[0])
    if taps not in TAPS_ACCEPTED:
        raise ValueError(f"{path}: TAPS = {taps} is outside the accepted 10 to 14")
    return taps


def tail_cycles(taps):
    """Core cycles after the last sample until the lanes have flushed it, plus four zero rows."""
    return -(-(taps + TRIM_TAPS - 1) // SLOTS) + 4


class TimingDependent(Exception):
    """The outcome of a stream differs between buffer timing corners."""

    def __init__(self, message, cycle=None):
        super().__init__(message)
        self.cycle = cycle


@dataclass
class RunResult:
    deframer: Deframer
    timing: BufferTiming
    segments: list
    outputs: list
    registers: dict
    events: dict
    runs: list


class FpiModel:
    """Reference model at one or more core periods, whose outcomes must agree."""

    def __init__(self, taps, core_periods=(RELEASE_PERIOD_PS,)):
        self.taps = taps
        self.core_periods = tuple(core_periods)
        self.registers = RegisterBlock(taps)

    def write(self, address, data):
        self.registers.write(address, data)

    def outputs(self, samples, coefficients=None):
        """DAC rows for one segment, with the filter tail after its last sample."""
        if coefficients is None:
            coefficients = self.registers.active_coefficients()
        padded = list(samples) + [0] * (SLOTS * tail_cycles(self.taps))
        return lane_outputs(padded, [(0, coefficients)], self.registers.trims(), self.taps)

    def deframe(self, pcs_cycles, corners=None):
        """Deframe in every timing corner of every core period and insist that they agree."""
        runs = []
        for corner in corners or corners_at(self.core_periods):
            timing = BufferTiming(self.registers.fill_target, corner)
            deframer = Deframer(timing).run(pcs_cycles)
            timing.drain(len(pcs_cycles))
            runs.append((corner, deframer, timing))

        # Compare header decisions
        first_corner, first, first_timing = runs[0]
        reference = [(e.cycle, e.kind) for e in first.events]
        for corner, deframer, timing in runs[1:]:
            events = [(e.cycle, e.kind) for e in deframer.events]
            if events != reference:
                index = next((i for i, pair in enumerate(zip(events, reference)) if pair[0] != pair[1]),
                             min(len(events), len(reference)))
                cycle = min(e[index][0] for e in (events, reference) if index < len(e))
                raise TimingDependent(f"frame decisions differ near PCS cycle {cycle} "
                                      f"between '{first_corner}' and '{corner}'", cycle)

        # Keep refusals clear of the boundary
        for corner, deframer, timing in runs:
            close = [(cycle, short) for cycle, short in timing.refusals if short < REFUSAL_MARGIN]
            if close:
                cycle, short = close[0]
                raise TimingDependent(f"a header at PCS cycle {cycle} is refused with only {short} "
                                      f"words missing in '{corner}'", cycle)

        # Compare underruns and the zero gap after each
        reads = [r for r, _ in first_timing.underruns]
        for corner, deframer, timing in runs:
            if [r for r, _ in timing.underruns] != reads:
                raise TimingDependent(f"underruns differ between '{first_corner}' and '{corner}'")
            for (_, stop), (_, start) in zip(timing.underruns, timing.restarts[1:]):
                # Segments are modelled apart, so the tail of one must not reach the next
                if start - stop < (tail_cycles(self.taps) / SLOTS - 0.5) * timing.quarter_period:
                    raise TimingDependent(f"the zero gap after an underrun is shorter than the "
                                          f"filter tail in '{corner}'")
        return runs

    def run(self, pcs_cycles, corners=None):
        runs = self.deframe(pcs_cycles, corners)
        _, deframer, timing = runs[0]

        # Count events in the registers
        events = count_events(deframer.events)
        for kind, amount in events.items():
            if kind in EVENT_COUNTERS:
                counter, flag = EVENT_COUNTERS[kind]
                self.registers.count(counter, amount)
                if flag:
                    self.registers.flag(flag)
        if timing.underruns:
            self.registers.count("UNDERRUNS", len(timing.underruns))
            self.registers.flag("underrun")
        self.registers.fill_level = timing.committed - timing.reads

        # Cut the read stream at each underrun
        samples = []
        for frame in deframer.stored:
            samples.extend(frame.samples())
        boundaries = [0] + [r for r, _ in timing.underruns]
        segments = []
        for start, stop in zip(boundaries, boundaries[1:]):
            if stop > start:
                segments.append(samples[start * SAMPLES_PER_BUFFER_WORD:stop * SAMPLES_PER_BUFFER_WORD])

        outputs = [self.outputs(segment) for segment in segments]
        return RunResult(deframer, timing, segments, outputs, self.registers.snapshot(), events, runs)
