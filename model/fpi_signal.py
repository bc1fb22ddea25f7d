# Lane arithmetic and skew loop

from dataclasses import dataclass, field

SAMPLE_BITS = 12
COEF_BITS = 14
BRANCH_BITS = 16
OUTPUT_BITS = 14
LANES = 8
SLOTS = 4
TRIM_TAPS = 4
BRANCH_SHIFT = 10
TRIM_SHIFT = 13

ACC_BITS = 20
GAIN_SHIFT = 8
DELAY_SHIFT = 8
UNIT_TAP = 4096
RESET_TRIM = (0, UNIT_TAP, 0, 0)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def lane_of(n, phase):
    return 2 * (n % SLOTS) + phase


@dataclass
class LaneOutput:
    dac_rows: list
    branch: tuple
    trim: tuple
    branch_saturated: int = 0
    trim_saturated: int = 0
    saturated_rows: list = field(default_factory=list)


def check_coefficients(coefficients, taps):
    if len(coefficients) != LANES:
        raise ValueError(f"need coefficients for {LANES} lanes, got {len(coefficients)}")
    for lane, values in enumerate(coefficients):
        if values is None or len(values) != taps or any(v is None for v in values):
            raise ValueError(f"lane {lane} has no complete set of {taps} coefficients")
        for value in values:
            if not fits_signed(value, COEF_BITS):
                raise ValueError(f"lane {lane} coefficient {value} is outside 14 bits")


def check_banks(banks, taps):
    if not banks or banks[0][0] != 0:
        raise ValueError("the first bank must start at sample 0")
    previous = -1
    for start, coefficients in banks:
        if start % SLOTS or start <= previous:
            raise ValueError(f"bank swap at sample {start} is not an increasing multiple of 4")
        previous = start
        check_coefficients(coefficients, taps)


def check_trims(trims):
    if len(trims) != LANES:
        raise ValueError(f"need trim taps for {LANES} lanes, got {len(trims)}")
    for lane, taps in enumerate(trims):
        if len(taps) != TRIM_TAPS or not all(fits_signed(d, COEF_BITS) for d in taps):
            raise ValueError(f"lane {lane} trim taps {taps} are not four 14-bit values")


def branch_values(samples, banks, phase, taps):
    """y_p[n] for every sample, with banks given as (first sample, coefficients by lane)."""
    check_banks(banks, taps)
    values = []
    saturated = 0
    bank = 0
    for n in range(len(samples)):
        while bank + 1 < len(banks) and n >= banks[bank + 1][0]:
            bank += 1
        coefficients = banks[bank][1][lane_of(n, phase)]
        total = 0
        for t in range(min(taps, n + 1)):
            total += coefficients[t] * samples[n - t]
        rounded = round_shift(total, BRANCH_SHIFT)
        value = saturate(rounded, BRANCH_BITS)
        saturated += value != rounded
        values.append(value)
    return values, saturated


def trim_values(branch, trims, phase):
    """z_p[n] along one DAC phase, each n using the trim taps of its own lane."""
    check_trims(trims)
    values = []
    saturated = []
    for n in range(len(branch)):
        taps = trims[lane_of(n, phase)]
        total = 0
        for i in range(min(TRIM_TAPS, n + 1)):
            total += taps[i] * branch[n - i]
        rounded = round_shift(total, TRIM_SHIFT)
        value = saturate(rounded, OUTPUT_BITS)
        saturated.append(value != rounded)
        values.append(value)
    return values, saturated


def lane_outputs(samples, banks, trims, taps):
    """DAC rows u[8m..8m+7] for a sample stream whose length is a multiple of 4."""
    if len(samples) % SLOTS:
        raise ValueError("the sample stream must fill whole core cycles")
    for value in samples:
        if not fits_signed(value, SAMPLE_BITS):
            raise ValueError(f"sample {value} is outside 12 bits")

    # Compute both phase streams
    branch = []
    trim = []
    branch_saturated = 0
    trim_flags = []
    for phase in (0, 1):
        y, count = branch_values(samples, banks, phase, taps)
        z, flags = trim_values(y, trims, phase)
        branch.append(y)
        trim.append(z)
        branch_saturated += count
        trim_flags.append(flags)

    # Interleave lanes into DAC rows
    rows = []
    saturated_rows = []
    for m in range(len(samples) // SLOTS):
        row = []
        hit = False
        for lane in range(LANES):
            n = SLOTS * m + lane // 2
            row.append(trim[lane % 2][n])
            hit = hit or trim_flags[lane % 2][n]
        rows.append(row)
        if hit:
            saturated_rows.append(m)
    trim_saturated = sum(map(sum, trim_flags))
    return LaneOutput(rows, tuple(branch), tuple(trim), branch_saturated,
                      trim_saturated, saturated_rows)


def swap_cycle_rows(samples, old_banks, new_banks, trims, taps):
    """Row m as it comes out when the bank swap lands at n0 = 4m, for every m."""
    old = lane_outputs(samples, old_banks, trims, taps)
    new = lane_outputs(samples, new_banks, trims, taps)
    rows = []
    for m in range(len(samples) // SLOTS):
        row = []
        for lane in range(LANES):
            phase = lane % 2
            n = SLOTS * m + lane // 2
            taps_here = trims[lane]
            total = 0
            for i in range(min(TRIM_TAPS, n + 1)):
                source = new if n - i >= SLOTS * m else old
                total += taps_here[i] * source.branch[phase][n - i]
            row.append(saturate(round_shift(total, TRIM_SHIFT), OUTPUT_BITS))
        rows.append(row)
    return old, new, rows


def skew_step(error, gain):
    return (error * gain) >> GAIN_SHIFT


def integrate(acc, error, gain):
    high = (1 << (ACC_BITS - 1)) - 1
    low = -(1 << (ACC_BITS - 1))
    return min(max(acc + skew_step(error, gain), low), high)


def fractional_delay(acc):
    return acc >> DELAY_SHIFT


def lagrange_taps(m):
    """Cubic Lagrange taps (d0, d1, d2, d3) for the delay 1 + m/4096, in units of 2^-12."""
    if not -2048 <= m <= 2047:
        raise ValueError(f"fractional delay {m} is outside 12 bits")
    q = (m * (m - 4096)) >> 12
    a = q - 8192
    d1 = (a * (m - 4096)) >> 13
    d2 = -((a * m) >> 13)
    d0 = -((((q * (m - 8192)) >> 13) * 1365) >> 12)
    d3 = (((q * (m + 4096)) >> 13) * 1365) >> 12
    return (d0, d1, d2, d3)


class SkewLoop:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = False
        self.gain = 0
        self.acc = 0
        self.error = 0

    def quarter(self, error):
        """Capture one error word and, when enabled, add it to the integrator once."""
        self.error = to_signed(error, 16)
        if self.enable:
            self.acc = integrate(self.acc, self.error, self.gain)
        return self.acc

    @property
    def delay(self):
        return fractional_delay(self.acc)

    @property
    def taps(self):
        return lagrange_taps(self.delay)
