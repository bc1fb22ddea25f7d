# Latency buffer timing

from dataclasses import dataclass

RELEASE_PERIOD_PS = 887.784
GRADE_PERIOD_PS = 813.802
CORE_PERIODS_PS = (RELEASE_PERIOD_PS, GRADE_PERIOD_PS)
PCS_PERIOD_PS = 2560.0
BUFFER_DEPTH = 512
FILL_TARGET_MIN = 1
FILL_TARGET_MAX = 384
FILL_TARGET_RESET = 192

# A header that the buffer refuses while reading must lack this many words in
# every corner. The testbench judges a refusal from the reads it has seen on its
# own clk_pcs, which may run 0.2% off the modelled period.
REFUSAL_MARGIN = 8


@dataclass(frozen=True)
class Corner:
    publish_lag: int
    pointer_lag: int
    quarter_phase: float
    core_period_ps: float = RELEASE_PERIOD_PS

    @property
    def quarter_period_ps(self):
        return 4 * self.core_period_ps

    def __str__(self):
        return (f"publish lag {self.publish_lag}, pointer lag {self.pointer_lag}, "
                f"phase {self.quarter_phase}, core period {self.core_period_ps} ps")


# The real crossings take a few cycles each way. These corners spread the lags
# several times wider, so a case whose outcome agrees in all of them does not
# depend on the exact synchronizer latency or on the clock phase.
def corners_at(core_periods=(RELEASE_PERIOD_PS,)):
    return tuple(Corner(publish, pointer, phase, period)
                 for period in core_periods
                 for publish in (1, 6, 24)
                 for pointer in (1, 4, 16)
                 for phase in (0.0, 0.5))


NOMINAL = Corner(6, 4, 0.0)


class BufferTiming:
    """Fill of the latency buffer against time, at the level of whole words.

    The write side commits a frame at its CRC word and publishes it one word per PCS
    cycle. The read side sees the published pointer publish_lag PCS cycles late and
    reads one word per quarter edge once its fill reaches the target. The write side
    sees the read pointer pointer_lag PCS cycles late.
    """

    def __init__(self, fill_target=FILL_TARGET_RESET, corner=NOMINAL):
        if not FILL_TARGET_MIN <= fill_target <= FILL_TARGET_MAX:
            raise ValueError(f"fill target {fill_target} is outside 1 to 384")
        self.fill_target = fill_target
        self.corner = corner
        self.committed = 0
        self.published = []
        self.reads = 0
        self.read_times = []
        self.reading = False
        self.quarter_period = corner.quarter_period_ps
        self.edge = corner.quarter_phase * self.quarter_period
        self.underruns = []
        self.restarts = []
        self.fills = []
        self.refusals = []
        self.last_commit = 0

    def advance(self, cycle):
        """Run every PCS cycle before `cycle` and every quarter edge that they decide."""
        while len(self.published) < cycle:
            current = self.published[-1] if self.published else 0
            self.published.append(min(current + 1, self.committed))
            self.quarter_edges(len(self.published) - 1)

    def visible(self, time):
        index = int(time // PCS_PERIOD_PS) - self.corner.publish_lag
        if index < 0:
            return 0
        return self.published[index]

    def quarter_edges(self, last_cycle):
        while int(self.edge // PCS_PERIOD_PS) - self.corner.publish_lag <= last_cycle:
            fill = self.visible(self.edge) - self.reads
            if not self.reading and fill >= self.fill_target:
                self.reading = True
                self.restarts.append((self.reads, self.edge))
            if self.reading:
                if fill == 0:
                    self.reading = False
                    self.underruns.append((self.reads, self.edge))
                else:
                    self.fills.append((self.edge, fill))
                    self.reads += 1
                    self.read_times.append(self.edge)
            self.edge += self.quarter_period

    def reads_seen(self, cycle):
        limit = (cycle - self.corner.pointer_lag) * PCS_PERIOD_PS
        low, high = 0, len(self.read_times)
        while low < high:
            middle = (low + high) // 2
            if self.read_times[middle] <= limit:
                low = middle + 1
            else:
                high = middle
        return low

    def header(self, cycle, words):
        self.advance(cycle)
        free = BUFFER_DEPTH - (self.committed - self.reads_seen(cycle))
        if free < words and self.reading:
            self.refusals.append((cycle, words - free))
        return free >= words

    def commit(self, cycle, words):
        self.advance(cycle)
        self.committed += words
        self.last_commit = cycle

    @property
    def lowest_fill(self):
        """Lowest fill seen at a read before the last frame was committed."""
        limit = self.last_commit * PCS_PERIOD_PS
        fills = [fill for time, fill in self.fills if time < limit]
        return min(fills) if fills else None

    def drain(self, after_cycle):
        """Run on past the stream until every word is read and the read side has stopped."""
        cycle = max(after_cycle, len(self.published))
        while self.reads < self.committed or self.reading:
            cycle += 64
            self.advance(cycle)

            # Stop when the words left can never reach the target
            settled = self.published[-1] == self.committed
            if settled and not self.reading and self.committed - self.reads < self.fill_target:
                break
        return self
