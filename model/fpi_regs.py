# Register block

from fpi_buffer import FILL_TARGET_MAX, FILL_TARGET_MIN, FILL_TARGET_RESET
from fpi_signal import COEF_BITS, LANES, RESET_TRIM, SkewLoop, to_signed

ID_VALUE = 0x46504901
WORD_MASK = 0xFFFFFFFF
COUNTER_MASK = 0xFFFF

ADDRESS = {
    "ID": 0x000,
    "STATUS": 0x001,
    "BANK": 0x002,
    "FILL_TARGET": 0x003,
    "FILL_LEVEL": 0x004,
    "SKEW_CTRL": 0x005,
    "SKEW_ACC": 0x006,
    "SKEW_ERR": 0x007,
    "TRIM_A0": 0x008,
    "TRIM_A1": 0x009,
    "TRIM_A2": 0x00A,
    "TRIM_A3": 0x00B,
    "TRIM_B0": 0x00C,
    "TRIM_B1": 0x00D,
    "TRIM_B2": 0x00E,
    "TRIM_B3": 0x00F,
    "CRC_ERRORS": 0x010,
    "FRAME_ERRORS": 0x011,
    "OVERFLOWS": 0x012,
    "DROPPED_WORDS": 0x013,
    "UNDERRUNS": 0x014,
    "FRAMES": 0x015,
}
NAME = {address: name for name, address in ADDRESS.items()}
COEF_FIRST = 0x100
COEF_LAST = 0x1FF

STATUS_BIT = {
    "underrun": 0,
    "overflow": 1,
    "crc_error": 2,
    "frame_error": 3,
    "coef_refused": 4,
}
STATUS_MASK = 0x1F

PCS_COUNTERS = ("CRC_ERRORS", "FRAME_ERRORS", "OVERFLOWS", "DROPPED_WORDS", "FRAMES")
CORE_COUNTERS = ("UNDERRUNS",)


def coef_address(bank, lane, tap):
    return COEF_FIRST | (bank << 7) | (lane << 4) | tap


def decode_coef_address(address):
    return (address >> 7) & 1, (address >> 4) & 7, address & 0xF


def hold_fill_target(data):
    return min(max(data & 0x1FF, FILL_TARGET_MIN), FILL_TARGET_MAX)


class RegisterBlock:
    def __init__(self, taps):
        self.taps = taps
        self.skew = SkewLoop()
        self.swaps = []
        self.counters = {}
        self.reset_core()
        self.reset_pcs()

    def reset_core(self):
        self.status = 0
        self.bank = 0
        self.fill_target = FILL_TARGET_RESET
        self.fill_level = 0
        self.trim_a = list(RESET_TRIM)
        for name in CORE_COUNTERS:
            self.counters[name] = 0
        self.skew.reset()

        # Mark coefficients undefined because their flops have no reset
        self.coefficients = [[[None] * self.taps for _ in range(LANES)] for _ in range(2)]

    def reset_pcs(self):
        for name in PCS_COUNTERS:
            self.counters[name] = 0

    def flag(self, name):
        self.status |= 1 << STATUS_BIT[name]

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def active_coefficients(self):
        return self.coefficients[self.bank]

    def write(self, address, data):
        address &= 0xFFF
        data &= WORD_MASK
        name = NAME.get(address)

        if COEF_FIRST <= address <= COEF_LAST:
            self.write_coef(address, data)
        elif name == "STATUS":
            self.status &= ~data & STATUS_MASK
        elif name == "BANK":
            if data & 1 != self.bank:
                self.bank = data & 1
                self.swaps.append(self.bank)
        elif name == "FILL_TARGET":
            self.fill_target = hold_fill_target(data)
        elif name == "SKEW_CTRL":
            self.skew.enable = bool(data & 1)
            self.skew.gain = (data >> 8) & 0xFF
        elif name is not None and name.startswith("TRIM_A"):
            self.trim_a[address - ADDRESS["TRIM_A0"]] = to_signed(data, COEF_BITS)

    def write_coef(self, address, data):
        bank, lane, tap = decode_coef_address(address)

        # Check the bank before the tap, so any write to the active bank is flagged
        if bank == self.bank:
            self.flag("coef_refused")
            return
        if tap >= self.taps:
            return
        self.coefficients[bank][lane][tap] = to_signed(data, COEF_BITS)

    def read(self, address):
        address &= 0xFFF
        name = NAME.get(address)
        if name is None:
            return 0
        if name == "ID":
            return ID_VALUE
        if name == "STATUS":
            return self.status
        if name == "BANK":
            return self.bank
        if name == "FILL_TARGET":
            return self.fill_target
        if name == "FILL_LEVEL":
            return self.fill_level & 0x3FF
        if name == "SKEW_CTRL":
            return int(self.skew.enable) | (self.skew.gain << 8)
        if name == "SKEW_ACC":
            return self.skew.acc & WORD_MASK
        if name == "SKEW_ERR":
            return self.skew.error & WORD_MASK
        if name.startswith("TRIM_A"):
            return self.trim_a[address - ADDRESS["TRIM_A0"]] & ((1 << COEF_BITS) - 1)
        if name.startswith("TRIM_B"):
            return self.skew.taps[address - ADDRESS["TRIM_B0"]] & WORD_MASK
        return self.counters[name]

    def trims(self):
        """Trim taps by lane: even lanes from TRIM_A, odd lanes from the skew loop."""
        odd = list(self.skew.taps)
        return [list(self.trim_a) if lane % 2 == 0 else odd for lane in range(LANES)]

    def snapshot(self):
        return {address: self.read(address) for address in sorted(NAME)}

