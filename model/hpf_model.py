# ============================================================================
# hpf_model.py : reference model of splice, hash, filter and records
# ============================================================================
# Follows "Barramundi-HPF ports, registers and timing", sections 2.2 to 2.5
# and 6.1. Python 3.11 standard library only.

from collections import Counter
from dataclasses import dataclass, field
import math

# Sizes
FLOWS            = 4096
TAIL_BYTES       = 7
WINDOW_BYTES     = 8
MIN_ANCHOR_LEN   = 4
MAX_ANCHOR_LEN   = 8
MAX_SEGMENT      = 2048
BANKS            = 16
WORDS_PER_BANK   = 128
WORD_BITS        = 64
LANES            = 4

# CRC-32C
CRC_POLY         = 0x1EDC6F41
CRC_POLY_REFLECT = 0x82F63B78
CRC_INIT         = 0xFFFFFFFF
CRC_XOR_OUT      = 0xFFFFFFFF

# Record fields
RECORD_FLOW_LSB    = 52
RECORD_SEQ_LSB     = 20
RECORD_LANE_LSB    = 18
RECORD_BANK_LSB    = 14
RECORD_WORD_LSB    = 7
RECORD_BIT_LSB     = 1
RECORD_SPLICED_BIT = 0
RECORD_LANE_MASK   = 0x3 << RECORD_LANE_LSB

# Line-rate budget
CLOCK_HZ          = 1.1e9
LINE_RATE_BITS    = 200e9
STALL_BUDGET      = {3: 1 / 4, 4: 1 / 8}


# ============================================================================
# CRC-32C
# ============================================================================

def crc32c_bitwise(data: bytes) -> int:
    crc = CRC_INIT
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLY_REFLECT
            else:
                crc >>= 1
    return crc ^ CRC_XOR_OUT


def _make_table() -> list[int]:
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ CRC_POLY_REFLECT
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _make_table()


def crc32c_table(data: bytes) -> int:
    crc = CRC_INIT
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ CRC_XOR_OUT


def _make_matrix() -> tuple[int, list[int]]:
    # The CRC of a fixed eight-byte input is affine in its 64 bits, so each
    # output bit is a constant XOR the parity of a subset of input bits.
    constant = crc32c_table(bytes(WINDOW_BYTES))
    columns = []
    for bit in range(64):
        single = (1 << bit).to_bytes(WINDOW_BYTES, "little")
        columns.append(crc32c_table(single) ^ constant)
    rows = []
    for out_bit in range(32):
        row = 0
        for bit in range(64):
            if (columns[bit] >> out_bit) & 1:
                row |= 1 << bit
        rows.append(row)
    return constant, rows


CRC_MATRIX_CONSTANT, CRC_MATRIX_ROWS = _make_matrix()


def crc32c_matrix(window: int) -> int:
    crc = 0
    for out_bit, row in enumerate(CRC_MATRIX_ROWS):
        parity = (window & row).bit_count() & 1
        crc |= parity << out_bit
    return crc ^ CRC_MATRIX_CONSTANT


# ============================================================================
# Windows and hash fields
# ============================================================================

def check_anchor_len(anchor_len: int) -> None:
    if not MIN_ANCHOR_LEN <= anchor_len <= MAX_ANCHOR_LEN:
        raise ValueError(f"anchor length {anchor_len} outside 4 to 8")


def mask_window(window: bytes, anchor_len: int) -> bytes:
    check_anchor_len(anchor_len)
    if len(window) < anchor_len:
        raise ValueError(f"window of {len(window)} bytes is shorter than L = {anchor_len}")
    return bytes(window[:anchor_len]) + bytes(WINDOW_BYTES - anchor_len)


def window_value(window: bytes) -> int:
    # Window byte 0 in bits [7:0]
    return int.from_bytes(window, "little")


def window_hash(masked: bytes) -> int:
    if len(masked) != WINDOW_BYTES:
        raise ValueError("a masked window has eight bytes")
    return crc32c_table(masked)


@dataclass(frozen=True)
class Probe:
    bank:  int
    word:  int
    bit_a: int
    bit_b: int
    bit_c: int


def hash_fields(h: int) -> Probe:
    return Probe(
        bank  = h & 0xF,
        word  = (h >> 4) & 0x7F,
        bit_a = (h >> 11) & 0x3F,
        bit_b = (h >> 17) & 0x3F,
        bit_c = (h >> 23) & 0x3F,
    )


def issue_positions(tail_len: int, stream_len: int, anchor_len: int) -> range:
    # A window is issued when its first L bytes lie in the stream and it
    # starts no earlier than the last L-1 tail bytes.
    check_anchor_len(anchor_len)
    first = max(0, tail_len - (anchor_len - 1))
    last = stream_len - anchor_len
    return range(first, last + 1)


# ============================================================================
# Bloom filter
# ============================================================================

class BloomFilter:

    def __init__(self) -> None:
        self.words = [[0] * WORDS_PER_BANK for _ in range(BANKS)]

    def clear(self) -> None:
        for bank in self.words:
            for row in range(WORDS_PER_BANK):
                bank[row] = 0

    def write(self, bank: int, row: int, value: int) -> None:
        self.words[bank][row] = value & ((1 << WORD_BITS) - 1)

    def read(self, bank: int, row: int) -> int:
        return self.words[bank][row]

    def set_hash(self, h: int) -> None:
        probe = hash_fields(h)
        bits = (1 << probe.bit_a) | (1 << probe.bit_b) | (1 << probe.bit_c)
        self.words[probe.bank][probe.word] |= bits

    def hits(self, h: int) -> bool:
        probe = hash_fields(h)
        word = self.words[probe.bank][probe.word]
        bits = (1 << probe.bit_a) | (1 << probe.bit_b) | (1 << probe.bit_c)
        return word & bits == bits

    def load_anchors(self, signatures: list[bytes], anchor_len: int) -> None:
        for signature in signatures:
            self.set_hash(window_hash(mask_window(signature, anchor_len)))

    def nonzero_words(self) -> list[tuple[int, int, int]]:
        return [
            (bank, row, value)
            for bank, words in enumerate(self.words)
            for row, value in enumerate(words)
            if value
        ]


# ============================================================================
# Candidate records
# ============================================================================

def make_record(flow: int, seq: int, probe: Probe, spliced: bool, lane: int = 0) -> int:
    return (
        (flow         << RECORD_FLOW_LSB)
        | (seq        << RECORD_SEQ_LSB)
        | (lane       << RECORD_LANE_LSB)
        | (probe.bank << RECORD_BANK_LSB)
        | (probe.word << RECORD_WORD_LSB)
        | (probe.bit_a << RECORD_BIT_LSB)
        | (int(spliced) << RECORD_SPLICED_BIT)
    )


def without_lane(record: int) -> int:
    return record & ~RECORD_LANE_MASK


def decode_record(record: int) -> dict[str, int]:
    return {
        "flow":    (record >> RECORD_FLOW_LSB) & 0xFFF,
        "seq":     (record >> RECORD_SEQ_LSB) & 0xFFFFFFFF,
        "lane":    (record >> RECORD_LANE_LSB) & 0x3,
        "bank":    (record >> RECORD_BANK_LSB) & 0xF,
        "word":    (record >> RECORD_WORD_LSB) & 0x7F,
        "bit_a":   (record >> RECORD_BIT_LSB) & 0x3F,
        "spliced": record & 1,
    }


# ============================================================================
# Tail store
# ============================================================================

@dataclass
class TailEntry:
    valid:        bool  = False
    tail:         bytes = b""
    expected_seq: int   = 0


class TailStore:

    def __init__(self) -> None:
        self.entries: dict[int, TailEntry] = {}

    def reset(self) -> None:
        self.entries.clear()

    def entry(self, flow: int) -> TailEntry:
        return self.entries.get(flow, TailEntry())

    def splice(self, flow: int, seq: int) -> bytes:
        entry = self.entry(flow)
        if entry.valid and entry.expected_seq == seq & 0xFFFF:
            return entry.tail
        return b""

    def write_back(self, flow: int, seq: int, tail: bytes, data: bytes, fin: bool) -> None:
        if fin:
            self.entries[flow] = TailEntry()
            return
        stream = tail + data
        self.entries[flow] = TailEntry(
            valid        = True,
            tail         = stream[-TAIL_BYTES:],
            expected_seq = (seq + len(data)) & 0xFFFF,
        )


def tail_field(tail: bytes) -> int:
    # seg_tail holds the newest tail byte in byte 6
    if len(tail) > TAIL_BYTES:
        raise ValueError("a tail holds at most seven bytes")
    padded = bytes(TAIL_BYTES - len(tail)) + tail
    return int.from_bytes(padded, "little")


# ============================================================================
# Segment processing
# ============================================================================

@dataclass(frozen=True)
class Segment:
    flow: int
    seq:  int
    data: bytes
    fin:  bool = False


@dataclass(frozen=True)
class Window:
    seq:      int
    position: int
    masked:   bytes
    spliced:  bool
    hash:     int


@dataclass
class SegmentResult:
    tail:    bytes
    windows: list[Window] = field(default_factory=list)
    records: list[int]    = field(default_factory=list)


def check_segment(segment: Segment) -> None:
    if not 0 <= segment.flow < FLOWS:
        raise ValueError(f"flow {segment.flow} outside 0 to 4095")
    if not 0 <= segment.seq < 1 << 32:
        raise ValueError(f"sequence number {segment.seq} outside 32 bits")
    if not 1 <= len(segment.data) <= MAX_SEGMENT:
        raise ValueError(f"segment of {len(segment.data)} bytes outside 1 to 2048")


class HpfModel:

    def __init__(self, bloom: BloomFilter, anchor_len: int = 8, enable: bool = True) -> None:
        check_anchor_len(anchor_len)
        self.bloom = bloom
        self.anchor_len = anchor_len
        self.enable = enable
        self.tail_store = TailStore()

    def segment(self, segment: Segment) -> SegmentResult:
        check_segment(segment)
        check_anchor_len(self.anchor_len)

        # Splice
        tail = self.tail_store.splice(segment.flow, segment.seq)
        stream = tail + segment.data
        result = SegmentResult(tail=tail)

        # Issue, hash and look up
        if self.enable:
            for position in issue_positions(len(tail), len(stream), self.anchor_len):
                masked = mask_window(stream[position:position + self.anchor_len], self.anchor_len)
                h = window_hash(masked)
                seq = (segment.seq - len(tail) + position) & 0xFFFFFFFF
                window = Window(seq, position, masked, position < len(tail), h)
                result.windows.append(window)
                if self.bloom.hits(h):
                    record = make_record(segment.flow, seq, hash_fields(h), window.spliced)
                    result.records.append(record)

        # Write back
        self.tail_store.write_back(segment.flow, segment.seq, tail, segment.data, segment.fin)
        return result


def expected_candidates(segments: list[Segment], bloom: BloomFilter,
                        anchor_len: int = 8, enable: bool = True) -> Counter:
    # Records with the lane field zero, since any lane may take a segment
    model = HpfModel(bloom, anchor_len, enable)
    records: Counter = Counter()
    for segment in segments:
        records.update(model.segment(segment).records)
    return records


# ============================================================================
# Issue cycles and line-rate budget
# ============================================================================

def issue_cycles(segment_len: int, anchor_len: int) -> int:
    # One splice cycle, then one cycle per group of eight windows
    check_anchor_len(anchor_len)
    if segment_len < anchor_len:
        return 1
    return 1 + math.ceil((segment_len - anchor_len + 1) / WINDOW_BYTES)


def line_rate_bytes_per_cycle() -> float:
    return LINE_RATE_BITS / 8 / CLOCK_HZ


def lane_cycles_per_segment(segment_len: int, anchor_len: int, stall_fraction: float) -> float:
    # The stall fraction counts stall cycles over all cycles
    return issue_cycles(segment_len, anchor_len) / (1 - stall_fraction)


def block_bytes_per_cycle(segment_len: int, anchor_len: int, stall_fraction: float,
                          lanes: int = LANES) -> float:
    cycles = lane_cycles_per_segment(segment_len, anchor_len, stall_fraction)
    return lanes * segment_len / cycles


def budget_rows() -> list[tuple[int, int, int, int, float, float]]:
    rows = []
    for depth in sorted(STALL_BUDGET, reverse=True):
        for segment_len, anchor_len in ((128, 4), (132, 4), (128, 8)):
            stall = STALL_BUDGET[depth]
            rows.append((
                depth,
                segment_len,
                anchor_len,
                issue_cycles(segment_len, anchor_len),
                lane_cycles_per_segment(segment_len, anchor_len, stall),
                block_bytes_per_cycle(segment_len, anchor_len, stall),
            ))
    return rows


def main() -> None:
    print(f"line rate  {line_rate_bytes_per_cycle():.2f} B/cycle")
    print("depth  bytes  L  issue  lane cycles  block B/cycle")
    for depth, segment_len, anchor_len, issue, cycles, rate in budget_rows():
        print(f"{depth:5d}  {segment_len:5d}  {anchor_len}  {issue:5d}  {cycles:11.2f}  {rate:13.2f}")


if __name__ == "__main__":
    main()
