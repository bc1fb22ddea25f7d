# PCS frames and deframer

import zlib
from dataclasses import dataclass, field

from fpi_signal import SAMPLE_BITS, to_signed

WORD_BITS = 256
WORD_BYTES = WORD_BITS // 8
GRANULES_PER_WORD = 4
BUFFER_WORD_BITS = 192
SAMPLES_PER_BUFFER_WORD = BUFFER_WORD_BITS // SAMPLE_BITS
SAMPLES_PER_THREE_WORDS = 3 * WORD_BITS // SAMPLE_BITS
MIN_LENGTH = 3
MAX_LENGTH = 96
LENGTH_MASK = 0xFFFF
CRC_MASK = 0xFFFFFFFF
WORD_MASK = (1 << WORD_BITS) - 1


def length_is_legal(length):
    return length % 3 == 0 and MIN_LENGTH <= length <= MAX_LENGTH


def buffer_words(length):
    return length * GRANULES_PER_WORD // 3


def samples_in_frame(length):
    return length * WORD_BITS // SAMPLE_BITS


def frame_crc(words):
    crc = 0
    for word in words:
        crc = zlib.crc32(word.to_bytes(WORD_BYTES, "little"), crc)
    return crc


def pack_samples(samples):
    """Payload words for a sample list; 64 samples fill three PCS words."""
    if len(samples) % SAMPLES_PER_THREE_WORDS:
        raise ValueError(f"{len(samples)} samples do not fill a whole number of 3-word groups")
    bits = 0
    for index, sample in enumerate(samples):
        if not -(1 << 11) <= sample < (1 << 11):
            raise ValueError(f"sample {sample} is outside 12 bits")
        bits |= (sample & 0xFFF) << (SAMPLE_BITS * index)
    count = len(samples) * SAMPLE_BITS // WORD_BITS
    return [(bits >> (WORD_BITS * q)) & WORD_MASK for q in range(count)]


def unpack_samples(payload):
    bits = 0
    for q, word in enumerate(payload):
        bits |= word << (WORD_BITS * q)
    count = len(payload) * WORD_BITS // SAMPLE_BITS
    return [to_signed(bits >> (SAMPLE_BITS * s), SAMPLE_BITS) for s in range(count)]


def build_frame(payload, length=None, header_reserved=0, crc_flip=0, crc_reserved=0):
    """Header, payload and CRC words of one frame.

    length overrides the header's L field so that bad lengths can be sent, crc_flip
    is XORed into the CRC after it is computed, and header_reserved and crc_reserved
    fill the reserved bits of those words.
    """
    if length is None:
        length = len(payload)
    header = ((header_reserved << 16) | (length & LENGTH_MASK)) & WORD_MASK
    crc = frame_crc([header] + list(payload)) ^ crc_flip
    crc_word = ((crc_reserved << 32) | (crc & CRC_MASK)) & WORD_MASK
    return [header] + list(payload) + [crc_word]


@dataclass
class Frame:
    header_cycle: int
    length: int
    header: int
    payload: list = field(default_factory=list)
    crc_cycle: int = None
    crc_ok: bool = None

    @property
    def words(self):
        return buffer_words(self.length)

    def samples(self):
        if self.crc_ok:
            return unpack_samples(self.payload)
        return [0] * samples_in_frame(self.length)


@dataclass
class Event:
    cycle: int
    kind: str
    length: int = None


class UnlimitedBuffer:
    def header(self, cycle, words):
        return True

    def commit(self, cycle, words):
        pass


class Deframer:
    """Frame-level deframer.

    Event kinds: good, crc_error, bad_length, cut_short, overflow, dropped (a word
    before the first header after reset) and ignored (a word outside a frame).
    """

    def __init__(self, buffer=None):
        self.buffer = buffer or UnlimitedBuffer()
        self.state = "wait_sof"
        self.frame = None
        self.events = []
        self.stored = []

    def word(self, cycle, data, sof):
        if sof:
            self.header(cycle, data)
            return

        if self.state == "wait_sof":
            self.events.append(Event(cycle, "dropped"))
        elif self.state in ("idle", "skip"):
            self.events.append(Event(cycle, "ignored"))
        elif self.state == "payload":
            self.frame.payload.append(data)
            if len(self.frame.payload) == self.frame.length:
                self.state = "crc"
        elif self.state == "crc":
            self.close(cycle, data)

    def header(self, cycle, data):
        # Discard an unfinished frame
        if self.state in ("payload", "crc"):
            self.events.append(Event(cycle, "cut_short", self.frame.length))
            self.frame = None

        length = data & LENGTH_MASK
        if not length_is_legal(length):
            self.events.append(Event(cycle, "bad_length", length))
            self.state = "skip"
            return

        # Decide the fit at the header from the free space
        if not self.buffer.header(cycle, buffer_words(length)):
            self.events.append(Event(cycle, "overflow", length))
            self.state = "skip"
            return

        self.frame = Frame(cycle, length, data)
        self.state = "payload"

    def close(self, cycle, data):
        frame = self.frame
        frame.crc_cycle = cycle
        frame.crc_ok = frame_crc([frame.header] + frame.payload) == data & CRC_MASK
        self.buffer.commit(cycle, frame.words)
        self.stored.append(frame)
        self.events.append(Event(cycle, "good" if frame.crc_ok else "crc_error", frame.length))
        self.frame = None
        self.state = "idle"

    def run(self, pcs_cycles):
        for cycle, (valid, sof, data) in enumerate(pcs_cycles):
            if valid:
                self.word(cycle, data, sof)
        return self


def count_events(events):
    counts = {}
    for event in events:
        counts[event.kind] = counts.get(event.kind, 0) + 1
    return counts
