# ============================================================================
# test_model.py : tests of the reference model and hash vectors
# ============================================================================

from collections import Counter
from pathlib import Path
import random
import sys

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_hash_vectors  # noqa: E402
from model.hpf_model import (  # noqa: E402
    BloomFilter,
    HpfModel,
    Segment,
    STALL_BUDGET,
    block_bytes_per_cycle,
    crc32c_bitwise,
    crc32c_matrix,
    crc32c_table,
    decode_record,
    expected_candidates,
    hash_fields,
    issue_cycles,
    issue_positions,
    lane_cycles_per_segment,
    line_rate_bytes_per_cycle,
    make_record,
    mask_window,
    tail_field,
    window_hash,
    window_value,
    without_lane,
)


def make_hash(bank, word, bit_a, bit_b, bit_c, unused=0):
    return bank | word << 4 | bit_a << 11 | bit_b << 17 | bit_c << 23 | unused << 29


def stream_windows(stream, seq, anchor_len):
    return sorted(
        ((seq + p) & 0xFFFFFFFF, mask_window(stream[p:p + anchor_len], anchor_len))
        for p in range(len(stream) - anchor_len + 1)
    )


def segmented_windows(stream, seq, lengths, anchor_len, flow=7):
    model = HpfModel(BloomFilter(), anchor_len)
    windows = []
    offset = 0
    for length in lengths:
        data = stream[offset:offset + length]
        result = model.segment(Segment(flow, (seq + offset) & 0xFFFFFFFF, data))
        windows.extend((w.seq, w.masked) for w in result.windows)
        offset += length
    return sorted(windows)


def random_lengths(generator, total, longest):
    lengths = []
    while total:
        length = min(total, generator.randint(1, longest))
        lengths.append(length)
        total -= length
    return lengths


# ============================================================================
# CRC-32C
# ============================================================================

def test_check_value():
    assert crc32c_bitwise(b"123456789") == 0xE3069283
    assert crc32c_table(b"123456789") == 0xE3069283


def test_iscsi_vectors():
    # "Internet Small Computer Systems Interface (iSCSI)", RFC 3720, B.4
    assert crc32c_bitwise(bytes(32)) == 0x8A9136AA
    assert crc32c_bitwise(b"\xff" * 32) == 0x62A8AB43
    assert crc32c_bitwise(bytes(range(32))) == 0x46DD794E
    assert crc32c_bitwise(bytes(range(31, -1, -1))) == 0x113FDB5C


def test_crc_forms_agree():
    generator = random.Random(1)
    windows = [bytes(8), b"\xff" * 8, b"12345678"]
    windows += [(1 << bit).to_bytes(8, "little") for bit in range(64)]
    windows += [generator.getrandbits(64).to_bytes(8, "little") for _ in range(2000)]
    for window in windows:
        serial = crc32c_bitwise(window)
        assert crc32c_table(window) == serial
        assert crc32c_matrix(window_value(window)) == serial


# ============================================================================
# Hash vector table
# ============================================================================

def test_vector_table_is_fresh():
    table = ROOT / "tests" / "cases" / "hash_vectors.txt"
    assert table.read_text() == gen_hash_vectors.table_text()


def test_vector_table_values():
    table = ROOT / "tests" / "cases" / "hash_vectors.txt"
    lines = [line for line in table.read_text().splitlines() if not line.startswith("//")]
    assert len(lines) == 64
    for line in lines:
        assert len(line) == 24
        window = int(line[:16], 16).to_bytes(8, "little")
        assert int(line[16:], 16) == crc32c_table(window)
    assert "38373635343332316087809a" in lines
    assert "0000000000000000" + f"{crc32c_table(bytes(8)):08x}" in lines
    assert "ffffffffffffffff" + f"{crc32c_table(bytes([255] * 8)):08x}" in lines


# ============================================================================
# Masking and hash fields
# ============================================================================

def test_masking():
    assert mask_window(b"ABCDEFGH", 4) == b"ABCD\0\0\0\0"
    assert mask_window(b"ABCDEFGH", 6) == b"ABCDEF\0\0"
    assert mask_window(b"ABCDEFGH", 8) == b"ABCDEFGH"
    assert mask_window(b"ABCDE", 5) == b"ABCDE\0\0\0"
    for bad in (3, 9):
        with pytest.raises(ValueError):
            mask_window(b"ABCDEFGH", bad)
    with pytest.raises(ValueError):
        mask_window(b"ABC", 4)


def test_masking_hides_late_bytes():
    first = mask_window(b"ABCDExyz", 5)
    second = mask_window(b"ABCDEpqr", 5)
    assert window_hash(first) == window_hash(second)
    assert window_hash(mask_window(b"ABCDExyz", 8)) != window_hash(mask_window(b"ABCDEpqr", 8))


def test_hash_fields():
    probe = hash_fields(make_hash(9, 100, 63, 5, 40, unused=7))
    assert (probe.bank, probe.word, probe.bit_a, probe.bit_b, probe.bit_c) == (9, 100, 63, 5, 40)


# ============================================================================
# Splicing and write-back
# ============================================================================

def test_first_segment_not_spliced():
    model = HpfModel(BloomFilter(), 4)
    result = model.segment(Segment(5, 1000, b"abcdefghij"))
    assert result.tail == b""
    assert [w.position for w in result.windows] == list(range(7))
    assert not any(w.spliced for w in result.windows)
    assert [w.seq for w in result.windows] == list(range(1000, 1007))


def test_splice():
    model = HpfModel(BloomFilter(), 4)
    model.segment(Segment(5, 1000, b"abcdefghij"))
    result = model.segment(Segment(5, 1010, b"KLMNOP"))
    assert result.tail == b"defghij"
    assert [w.position for w in result.windows] == list(range(4, 10))
    assert [w.spliced for w in result.windows] == [True] * 3 + [False] * 3
    assert [w.seq for w in result.windows] == list(range(1007, 1013))
    assert result.windows[0].masked == b"hijK\0\0\0\0"


def test_no_splice_on_sequence_mismatch():
    model = HpfModel(BloomFilter(), 4)
    model.segment(Segment(5, 1000, b"abcdefghij"))
    assert model.segment(Segment(5, 1011, b"KLMNOP")).tail == b""


def test_splice_compares_low_sequence_bits():
    model = HpfModel(BloomFilter(), 4)
    model.segment(Segment(5, 1000, b"abcdefghij"))
    assert model.segment(Segment(5, 1010 + 65536, b"KLMNOP")).tail == b"defghij"


def test_no_splice_after_fin():
    model = HpfModel(BloomFilter(), 4)
    model.segment(Segment(5, 1000, b"abcdefghij", fin=True))
    assert not model.tail_store.entry(5).valid
    assert model.segment(Segment(5, 1010, b"KLMNOP")).tail == b""


def test_no_splice_across_flows():
    model = HpfModel(BloomFilter(), 4)
    model.segment(Segment(5, 1000, b"abcdefghij"))
    assert model.segment(Segment(6, 1010, b"KLMNOP")).tail == b""
    assert model.segment(Segment(5, 1010, b"KLMNOP")).tail == b"defghij"


def test_write_back():
    model = HpfModel(BloomFilter(), 8)
    model.segment(Segment(9, 0xFFFFFFFE, b"abc"))
    entry = model.tail_store.entry(9)
    assert (entry.valid, entry.tail, entry.expected_seq) == (True, b"abc", 0x0001)
    model.segment(Segment(9, 0x00000001, b"de"))
    entry = model.tail_store.entry(9)
    assert (entry.tail, entry.expected_seq) == (b"abcde", 0x0003)
    model.segment(Segment(9, 0x00000003, b"fghi"))
    entry = model.tail_store.entry(9)
    assert (entry.tail, entry.expected_seq) == (b"cdefghi", 0x0007)


def test_tail_field():
    assert tail_field(b"") == 0
    assert tail_field(b"\x11\x22") == 0x22_11_00_00_00_00_00
    assert tail_field(bytes(range(1, 8))) == 0x07_06_05_04_03_02_01


# ============================================================================
# Window issue
# ============================================================================

def test_issue_positions():
    assert list(issue_positions(0, 10, 4)) == list(range(0, 7))
    assert list(issue_positions(7, 13, 4)) == list(range(4, 10))
    assert list(issue_positions(7, 13, 8)) == list(range(0, 6))
    assert list(issue_positions(2, 5, 8)) == []


@pytest.mark.parametrize("anchor_len", [4, 5, 6, 7, 8])
def test_windows_exactly_once(anchor_len):
    generator = random.Random(anchor_len)
    for trial in range(40):
        size = generator.randint(1, 300)
        stream = bytes(generator.getrandbits(8) for _ in range(size))
        seq = generator.choice([0, 1000, 0xFFFFFFF0, generator.getrandbits(32)])
        lengths = random_lengths(generator, size, generator.choice([3, 9, 40, 2048]))
        windows = segmented_windows(stream, seq, lengths, anchor_len)
        assert windows == stream_windows(stream, seq, anchor_len), (trial, lengths)


def test_short_segments():
    model = HpfModel(BloomFilter(), 4)
    counts = []
    tails = []
    seq = 100
    for data in (b"abc", b"def", b"g", b"h", b"ijklmnop"):
        result = model.segment(Segment(1, seq, data))
        counts.append(len(result.windows))
        tails.append(result.tail)
        seq += len(data)
    assert counts == [0, 3, 1, 1, 8]
    assert tails == [b"", b"abc", b"abcdef", b"abcdefg", b"bcdefgh"]


def test_short_segments_sequence_numbers():
    model = HpfModel(BloomFilter(), 8)
    seqs = []
    offset = 0
    for data in (b"12", b"34", b"567", b"8", b"9"):
        seqs += [w.seq for w in model.segment(Segment(3, 500 + offset, data)).windows]
        offset += len(data)
    assert seqs == [500, 501]


# ============================================================================
# Filter and records
# ============================================================================

def test_hit_with_coinciding_bits():
    bloom = BloomFilter()
    bloom.write(3, 17, 1 << 42)
    assert bloom.hits(make_hash(3, 17, 42, 42, 42))
    assert bloom.hits(make_hash(3, 17, 42, 42, 42, unused=5))
    assert not bloom.hits(make_hash(3, 17, 42, 42, 43))
    assert not bloom.hits(make_hash(3, 18, 42, 42, 42))
    assert not bloom.hits(make_hash(4, 17, 42, 42, 42))


def test_hit_needs_all_three_bits():
    bloom = BloomFilter()
    bloom.set_hash(make_hash(0, 0, 1, 2, 3))
    assert bloom.read(0, 0) == 0b1110
    assert bloom.hits(make_hash(0, 0, 3, 2, 1))
    assert not bloom.hits(make_hash(0, 0, 1, 2, 4))
    bloom.set_hash(make_hash(0, 0, 5, 5, 1))
    assert bloom.read(0, 0) == 0b101110
    assert bloom.hits(make_hash(0, 0, 5, 1, 5))


def test_record_format():
    probe = hash_fields(make_hash(0xA, 0x55, 0x2B, 0, 0))
    record = make_record(0xABC, 0x12345678, probe, True, lane=2)
    assert record == 0xABC1_2345_678A_AAD7
    assert decode_record(record) == {
        "flow": 0xABC, "seq": 0x12345678, "lane": 2, "bank": 0xA,
        "word": 0x55, "bit_a": 0x2B, "spliced": 1,
    }
    assert decode_record(without_lane(record))["lane"] == 0


def test_anchor_load_and_candidates():
    bloom = BloomFilter()
    bloom.load_anchors([b"attack!!", b"evil"], 4)
    with pytest.raises(ValueError):
        bloom.load_anchors([b"abc"], 4)
    segments = [Segment(2, 7000, b"xx attack yyev"), Segment(2, 7014, b"il zz", fin=True)]
    records = expected_candidates(segments, bloom, anchor_len=4)
    h_attack = window_hash(b"atta\0\0\0\0")
    h_evil = window_hash(b"evil\0\0\0\0")
    assert records[make_record(2, 7003, hash_fields(h_attack), False)] == 1
    assert records[make_record(2, 7012, hash_fields(h_evil), True)] == 1
    assert sum(records.values()) == 2
    assert all(decode_record(r)["lane"] == 0 for r in records)


def test_candidates_are_a_multiset():
    bloom = BloomFilter()
    bloom.load_anchors([b"abab"], 4)
    records = expected_candidates([Segment(1, 0, b"abababab")], bloom, anchor_len=4)
    assert not bloom.hits(window_hash(b"baba\0\0\0\0"))
    h_abab = hash_fields(window_hash(b"abab\0\0\0\0"))
    expected = Counter(make_record(1, seq, h_abab, False) for seq in (0, 2, 4))
    assert records == expected


def test_disable_keeps_splicing():
    bloom = BloomFilter()
    bloom.load_anchors([b"abcdef"], 6)
    model = HpfModel(bloom, 6, enable=False)
    result = model.segment(Segment(4, 10, b"zzabc"))
    assert result.windows == [] and result.records == []
    model.enable = True
    result = model.segment(Segment(4, 15, b"defzz"))
    assert result.tail == b"zzabc"
    assert [decode_record(r)["seq"] for r in result.records] == [12]


# ============================================================================
# Issue cycles and budgets
# ============================================================================

def test_issue_cycles():
    assert issue_cycles(128, 4) == 17
    assert issue_cycles(128, 8) == 17
    assert issue_cycles(132, 4) == 18
    assert issue_cycles(132, 8) == 17
    assert issue_cycles(2048, 4) == 257
    assert issue_cycles(3, 4) == 1
    assert issue_cycles(7, 8) == 1
    assert issue_cycles(4, 4) == 2


def test_issue_cycles_match_window_groups():
    generator = random.Random(3)
    for _ in range(200):
        anchor_len = generator.randint(4, 8)
        data = bytes(generator.getrandbits(8) for _ in range(generator.randint(1, 200)))
        model = HpfModel(BloomFilter(), anchor_len)
        model.segment(Segment(0, 0, b"tail567"))
        result = model.segment(Segment(0, 7, data))
        groups = {(w.position - len(result.tail)) // 8 for w in result.windows if not w.spliced}
        assert issue_cycles(len(data), anchor_len) == 1 + len(groups)


def test_budget_figures():
    depth4 = STALL_BUDGET[4]
    depth3 = STALL_BUDGET[3]
    assert round(line_rate_bytes_per_cycle(), 2) == 22.73
    assert round(lane_cycles_per_segment(128, 4, depth4), 1) == 19.4
    assert round(block_bytes_per_cycle(128, 4, depth4), 1) == 26.4
    assert round(lane_cycles_per_segment(132, 4, depth4), 1) == 20.6
    assert round(block_bytes_per_cycle(132, 4, depth4), 1) == 25.7
    assert round(block_bytes_per_cycle(128, 4, depth3), 2) == 22.59


def test_depth4_carries_line_rate():
    worst = min(
        block_bytes_per_cycle(size, anchor_len, STALL_BUDGET[4])
        for size in range(128, 2049)
        for anchor_len in range(4, 9)
    )
    assert worst >= line_rate_bytes_per_cycle()
    assert round(worst, 2) == 25.67
