#!/usr/bin/env python3
"""Writes the bench cases of tests/cases/ from fixed seeds."""

import argparse
import pathlib
import random
import sys

import mq
import syntax
import top
import walk
from features import DELETION, INSERTION, SUBSTITUTION, WINDOW_BASES, Block, Edit, Read, block_words, blocks_from_words

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANE_WORD_BYTES = 8


def write_memh(path, widths, records):
    digits = -(-sum(widths) // 4)
    lines = [f"{len(records):x}"]
    for record in records:
        value = 0
        for width, item in zip(widths, record, strict=True):
            if not 0 <= item < (1 << width):
                raise ValueError(f"{path.name}: {item:#x} does not fit in {width} bits")
            value = (value << width) | item
        lines.append(f"{value:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


# Reads and edits

def random_edits(rng, length, count, max_deletion=16):
    """Up to count edits inside the read, in the order the syntax allows."""
    if length == 0:
        return []
    edits = []
    minimum = 0
    for position in sorted(rng.randrange(length) for _ in range(count)):
        position = max(position, minimum)
        if position >= length:
            break
        edit_kind = rng.choices((SUBSTITUTION, INSERTION, DELETION), weights=(3, 1, 1))[0]
        edits.append(random_edit(rng, position, edit_kind, max_deletion))
        minimum = position if edit_kind == DELETION else position + 1
    return edits


def random_edit(rng, position, edit_kind, max_deletion=16):
    if edit_kind == DELETION:
        return Edit(position, DELETION, 0, rng.randint(1, max_deletion), rng.randrange(8))
    return Edit(position, edit_kind, rng.randrange(4), 1, rng.randrange(8))


def random_quality(rng):
    return rng.choices(range(8), weights=(1, 1, 2, 3, 5, 8, 12, 6))[0]


def random_read(rng, lengths=(20, 511), edits=(0, 8)):
    length = rng.randint(*lengths)
    read = Read(rng.randrange(WINDOW_BASES), length, random_quality(rng))
    read.edits = random_edits(rng, length, rng.randint(*edits))
    return read


def beat_edits(rng, beat, count, length=511, deletions=None):
    """count edits inside one beat of a read, deletions first where they share a position."""
    low = beat * walk.BEAT_BASES
    high = min(low + walk.BEAT_BASES, length)
    if deletions is None:
        deletions = max(0, count - (high - low)) + rng.randint(0, count // 3)
    deletions = min(deletions, count)
    changes = min(count - deletions, high - low)
    deletions = count - changes

    entries = [(position, 1) for position in rng.sample(range(low, high), changes)]
    entries += [(rng.randrange(low, high), 0) for _ in range(deletions)]
    entries.sort()
    return [
        random_edit(rng, position, rng.choice((SUBSTITUTION, INSERTION)) if is_change else DELETION)
        for position, is_change in entries
    ]


def clamp(read):
    for edit in read.edits:
        edit.position = min(edit.position, 511)
    return read


def encode_checked(number, reads, init_state):
    code = syntax.encode_block(reads, init_state)
    decoded = syntax.decode_block(number, len(reads), len(code), code, init_state)
    if decoded.words != block_words(Block(number, reads)):
        raise AssertionError(f"block {number} does not decode to its reads")
    return code


# Lane cases

class LaneCase:
    def __init__(self, init_state):
        self.init_state = init_state
        self.inputs = []
        self.outputs = []
        self.cycles = []
        self.blocks = []

    def add(self, number, read_count, code_length, sent, rng, extra_words=0):
        """Sends a header and sent bytes. Bytes after them in the last word are random."""
        words = [number | (read_count << 16) | (code_length << 32)]
        padded = bytes(sent) + bytes(rng.randrange(256) for _ in range(-len(sent) % LANE_WORD_BYTES))
        padded += bytes(rng.randrange(256) for _ in range(LANE_WORD_BYTES * extra_words))
        for first in range(0, len(padded), LANE_WORD_BYTES):
            words.append(int.from_bytes(padded[first:first + LANE_WORD_BYTES], "little"))
        self.inputs += [(int(index == len(words) - 1), word) for index, word in enumerate(words)]

        block = syntax.decode_block(number, read_count, code_length, padded, self.init_state)
        self.blocks.append(block)
        self.outputs += [(word,) for word in block.words]
        self.cycles.append((block.bins, block.byte_renormalizations, block.group_changes, len(block.words)))
        return block

    def add_reads(self, number, reads, rng):
        code = encode_checked(number, reads, self.init_state)
        return self.add(number, len(reads), len(code), code, rng)

    def write(self, directory, name):
        write_memh(directory / f"lane_{name}_in.memh", (1, 64), self.inputs)
        write_memh(directory / f"lane_{name}_out.memh", (64,), self.outputs)
        write_memh(directory / f"lane_{name}_cycles.memh", (20, 20, 20, 20), self.cycles)
        write_memh(directory / f"lane_{name}_config.memh", (6,), [(self.init_state,)])


def stale_group_revisit(first, second, init_state):
    """True if second revisits a group whose earlier visit changed only part of it,
    and reads there a context that first left away from its initial state."""
    left_by_first = {}
    for context, _, after in first.trace:
        left_by_first[context] = after

    changed = set()
    visited = set()
    current = None
    for context, before, after in second.trace:
        group = context // syntax.GROUP_SIZE
        if group != current:
            if current is not None:
                visited.add(current)
            current = group
        if group in visited and context not in changed:
            if left_by_first.get(context, (init_state, 0)) != (init_state, 0):
                return True
        if before != after:
            changed.add(context)
    return False


def check_table_coverage(cases):
    """Every state's Qe and every NMPS, NLPS and SWITCH entry must be used by some lane case."""
    wanted = set()
    for state in range(47):
        _, next_mps, next_lps, switch = mq.table_entry(state)
        if next_mps != state:
            wanted.add((state, next_mps, 0))
        wanted.add((state, next_lps, switch))

    visited = set()
    used = set()
    for case in cases:
        for block in case.blocks:
            for _, before, after in block.trace:
                state = min(before[0], 46)
                visited.add(state)
                if before != after:
                    used.add((state, after[0], int(before[1] != after[1])))

    missing = sorted(set(range(47)) - visited) + sorted(wanted - used)
    if missing:
        raise AssertionError(f"lane cases leave parts of the probability table unused: {missing}")


def lane_basic(directory, init_state=45):
    rng = random.Random(1001)
    case = LaneCase(init_state)
    for number in (0, 1, 2, 3, 0x1234, 0xFFFF, 0x8000, 7, 8, 9):
        reads = [random_read(rng) for _ in range(rng.randint(1, 8))]
        case.add_reads(number, reads, rng)

    # Feature buffer to its stop level in the backpressure run
    reads = [random_read(rng, lengths=(400, 511), edits=(50, 70)) for _ in range(4)]
    long_block = case.add_reads(10, reads, rng)
    if len(long_block.words) < 200:
        raise AssertionError("lane_basic long block is too short")

    # The long block gives a word every 20 cycles or more, so it fills the buffer only when feat_ready stays low
    # for over 1,200 cycles. Blocks without reads give a word every 6 cycles, and a train of them fills it sooner.
    for number in range(0x100, 0x200):
        case.add(number, 0, 0, b"", rng)
    case.write(directory, "basic")
    return case


def lane_dr6(directory, init_state=0):
    rng = random.Random(1002)
    for _ in range(100):
        case = LaneCase(init_state)
        first = case.add_reads(10, [random_read(rng, edits=(2, 8)) for _ in range(4)], rng)
        second = case.add_reads(11, [random_read(rng, edits=(1, 3)) for _ in range(2)], rng)
        if stale_group_revisit(first, second, init_state):
            break
    else:
        raise AssertionError("no seed gives a revisited, partly changed group")
    case.write(directory, "dr6")
    return case


def lane_init_state(directory, init_state=59):
    rng = random.Random(1004)
    case = LaneCase(init_state)
    for number in range(3):
        case.add_reads(200 + number, [random_read(rng) for _ in range(rng.randint(2, 5))], rng)
    case.write(directory, "init_state")
    return case


def lane_long(directory, init_state=0):
    rng = random.Random(1005)
    case = LaneCase(init_state)
    reads = [random_read(rng, lengths=(50, 511), edits=(1, 6)) for _ in range(60)]
    long_block = case.add_reads(300, reads, rng)
    case.add_reads(301, [random_read(rng) for _ in range(3)], rng)
    if long_block.code_length <= 512 or len(long_block.words) <= 64:
        raise AssertionError("lane_long block is not long enough")
    case.write(directory, "long")
    return case


def lane_malformed(directory, init_state=0):
    rng = random.Random(1003)
    case = LaneCase(init_state)

    # Input shorter than the code length
    reads = [random_read(rng) for _ in range(4)]
    code = encode_checked(100, reads, case.init_state)
    case.add(100, len(reads), len(code), code[:len(code) // 2 // LANE_WORD_BYTES * LANE_WORD_BYTES], rng)

    # Header alone, code expected
    case.add(101, 2, 40, b"", rng)

    # Edits at or past the read's length, and positions clamped to 511
    past = Read(1000, 50, 3, [
        Edit(10, SUBSTITUTION, 2, 1, 5),
        Edit(49, INSERTION, 1, 1, 4),
        Edit(50, DELETION, 0, 3, 1),
        Edit(50, SUBSTITUTION, 3, 1, 2),
        Edit(300, DELETION, 0, 16, 0),
    ])
    clamped = Read(2000, 300, 6, [
        Edit(299, SUBSTITUTION, 1, 1, 6),
        Edit(520, SUBSTITUTION, 0, 1, 7),
        Edit(700, DELETION, 0, 8, 0),
        Edit(1100, INSERTION, 2, 1, 1),
    ])
    empty = Read(3000, 0, 1, [Edit(0, DELETION, 0, 1, 1), Edit(0, SUBSTITUTION, 1, 1, 1)])
    full = Read(4000, 511, 2, [Edit(510, INSERTION, 0, 1, 3), Edit(511, SUBSTITUTION, 1, 1, 4)])
    case.add_reads(102, [past, clamped, empty, full], rng)

    # Code length 0, so every byte reads as 0xFF
    case.add(103, 2, 0, b"", rng)

    # Read count 0, with and without code
    case.add(104, 0, 0, b"", rng)
    case.add(105, 0, 20, bytes(rng.randrange(256) for _ in range(20)), rng)

    # Words past the code length
    reads = [random_read(rng) for _ in range(2)]
    code = encode_checked(106, reads, case.init_state)
    case.add(106, len(reads), len(code), code, rng, extra_words=2)

    # Markers and a carry after 0xFF inside the code
    noise = bytearray(rng.randrange(256) for _ in range(48))
    noise[5:7] = b"\xff\x85"
    noise[17:19] = b"\xff\x7f"
    noise[30:32] = b"\xff\x93"
    case.add(107, 3, len(noise), noise, rng)

    # Code opening with 0xFF, so INITDEC takes a stuffed bit
    while True:
        reads = [random_read(rng, edits=(0, 4)) for _ in range(rng.randint(1, 3))]
        code = encode_checked(108, reads, case.init_state)
        if code[0] == 0xFF:
            break
    case.add(108, len(reads), len(code), code, rng)

    # 0xFF at INITDEC or at the first BYTEIN after it: 0x8F is still a stuffed bit, 0x90 and 0xA7 are markers
    for number, opening in ((109, b"\xff\x8f"), (110, b"\xff\x90"), (111, b"\x3c\xff\xa7")):
        noise = opening + bytes(rng.randrange(256) for _ in range(24 - len(opening)))
        block = case.add(number, 1, len(noise), noise, rng)
        if block.byte_renormalizations == 0:
            raise AssertionError(f"lane_malformed block {number} never reaches BYTEIN")

    if sum(block.errors for block in case.blocks) < 8:
        raise AssertionError("lane_malformed has too few malformed events")
    case.write(directory, "malformed")
    return case


# Walk cases

class WalkCase:
    def __init__(self, rng):
        self.window = [rng.getrandbits(64) for _ in range(walk.WINDOW_WORDS)]
        self.quality_map = tuple(rng.sample(range(64), 8))
        self.blocks = []

    def add(self, number, reads):
        # The syntax encoder rejects edits that no lane could send.
        syntax.encode_block(reads, 0)
        self.blocks.append(Block(number, [clamp(read) for read in reads]))

    def write(self, directory, name):
        transfers = []
        beats = []
        for block in self.blocks:
            transfers += walk.block_transfers(block)
            beats += walk.block_beats(block, self.window, self.quality_map)

        feat = []
        for transfer in transfers:
            slots = [0 if word is None else word for word in reversed(transfer.slots)]
            feat.append((transfer.beat_end, transfer.slot_valid(), *slots))

        write_memh(directory / f"walk_{name}_window.memh", (64,), [(word,) for word in self.window])
        write_memh(directory / f"walk_{name}_feat.memh", (1, 5) + (64,) * 5, feat)
        write_memh(
            directory / f"walk_{name}_beat.memh",
            (1, 1, 1, 6, 64, 256),
            [(beat.block_end, beat.last, beat.first, beat.count, beat.header, beat.data) for beat in beats],
        )
        config = top.Config(quality_map=self.quality_map)
        write_memh(directory / f"walk_{name}_config.memh", (48,), [(config.quality_map_word(),)])
        write_memh(
            directory / f"walk_{name}_figures.memh",
            (8, 12, 1, 8),
            [(beat.edits, beat.deleted, beat.first, beat.cycles()) for beat in beats],
        )
        return beats


def word_offset_start(rng, offset):
    return rng.randrange(WINDOW_BASES // 32) * 32 + offset


def deletion_beat(rng, beat, lengths, length=511):
    """Deletions of the given lengths inside one beat of a read, two sharing a position."""
    low = beat * walk.BEAT_BASES
    high = min(low + walk.BEAT_BASES, length)
    positions = sorted(rng.randrange(low, high) for _ in lengths)
    if len(positions) > 2:
        positions[1] = positions[0]
    return [Edit(position, DELETION, 0, size, rng.randrange(8)) for position, size in zip(positions, lengths)]


def walk_latency(directory):
    rng = random.Random(2001)
    case = WalkCase(rng)
    reads = [
        Read(word_offset_start(rng, 0), 100, 5),
        Read(word_offset_start(rng, 31), 511, 6),
        Read(word_offset_start(rng, 31), 200, 4, deletion_beat(rng, 0, (16, 16, 16, 16))),
        Read(word_offset_start(rng, 17), 64, 2, beat_edits(rng, 0, 4, length=64, deletions=2)),
        Read(word_offset_start(rng, 5), 300, 7, beat_edits(rng, 2, 3, length=300)),
        Read(word_offset_start(rng, 9), 32, 1, beat_edits(rng, 0, 4, length=32, deletions=0)),
        Read(word_offset_start(rng, 31), 1, 3),
        Read(word_offset_start(rng, 0), 0, 3),
        Read(word_offset_start(rng, 28), 150, 7, [Edit(0, INSERTION, 2, 1, 1), Edit(31, SUBSTITUTION, 0, 1, 6)]),
    ]
    for offset in (0, 8, 16, 24, 31):
        length = rng.randint(33, 511)
        read = Read(word_offset_start(rng, offset), length, random_quality(rng))
        read.edits = beat_edits(rng, 0, rng.randint(1, 4), length=length)
        reads.append(read)

    # Edits past the end, after last beats without edits, and as the only edits of a read
    reads.append(Read(word_offset_start(rng, 12), 150, 4, [
        Edit(3, SUBSTITUTION, 1, 1, 2),
        Edit(17, DELETION, 0, 5, 6),
        Edit(30, INSERTION, 3, 1, 0),
        Edit(40, SUBSTITUTION, 2, 1, 7),
        Edit(160, SUBSTITUTION, 0, 1, 1),
        Edit(170, DELETION, 0, 2, 3),
        Edit(300, INSERTION, 1, 1, 5),
        Edit(600, SUBSTITUTION, 3, 1, 4),
    ]))
    reads.append(Read(word_offset_start(rng, 25), 40, 6, [
        Edit(45, SUBSTITUTION, 2, 1, 3),
        Edit(64, DELETION, 0, 16, 1),
        Edit(520, INSERTION, 0, 1, 7),
    ]))
    for number, read in enumerate(reads):
        case.add(0x100 + number, [read])
    case.write(directory, "latency")


def stream_read(rng, most_edits=4):
    """A read whose beats hold up to most_edits edits, some at offset 31 with 64 deleted bases first."""
    length = rng.choice((rng.randint(1, 511), rng.randint(200, 511)))
    offset = rng.choice((31, rng.randrange(32)))
    read = Read(word_offset_start(rng, offset), length, random_quality(rng))
    first_beat = 0
    if offset == 31 and length > 64 and rng.random() < 0.5:
        read.edits += deletion_beat(rng, 0, (16, 16, 16, 16))
        first_beat = 1
    for beat in range(first_beat, walk.beat_count(read)):
        count = rng.choice((0, 1, 2, 3, most_edits, most_edits))
        if len(read.edits) + count > 127:
            break
        read.edits += beat_edits(rng, beat, count, length=length, deletions=rng.randint(0, min(count, 4)))
    return read


def walk_stream(directory):
    rng = random.Random(2002)
    case = WalkCase(rng)
    for number in range(3):
        case.add(0x200 + number, [stream_read(rng) for _ in range(12)])
    beats = case.write(directory, "stream")
    if any(beat.edits > walk.EDITS_PER_BEAT or beat.deleted > 64 for beat in beats):
        raise AssertionError("walk_stream holds a beat over the rate bound")


def walk_backpressure(directory):
    rng = random.Random(2006)
    case = WalkCase(rng)
    case.add(0x600, [stream_read(rng) for _ in range(10)])
    case.add(0x601, [])
    case.add(0x602, [stream_read(rng, most_edits=rng.randint(5, 12)) for _ in range(8)])
    case.write(directory, "backpressure")


def walk_reset(directory):
    rng = random.Random(2007)
    case = WalkCase(rng)
    for number in range(2):
        case.add(0x680 + number, [stream_read(rng) for _ in range(10)])
    case.write(directory, "reset")


def walk_deletions(directory):
    rng = random.Random(2003)
    case = WalkCase(rng)
    patterns = (
        (16, 16, 16, 16),
        (16, 16, 16, 16, 1),
        (16, 16, 16, 16, 2),
        (16, 16, 16, 16, 16),
        (16, 16, 16, 16, 16, 16),
        (16, 16, 16, 16, 16, 16, 1),
        (16, 16, 16, 16, 16, 16, 16, 16),
        (1, 2, 3, 4, 5, 6),
        (8, 8, 8, 8, 8, 8, 8, 8),
    )
    reads = []
    for lengths in patterns:
        for offset in (31, 0, rng.randrange(1, 31)):
            length = rng.randint(96, 511)
            read = Read(word_offset_start(rng, offset), length, random_quality(rng))
            beat = 0 if offset == 31 else rng.randrange(walk.beat_count(read) - 1)
            read.edits = deletion_beat(rng, beat, lengths, length)
            if rng.random() < 0.5:
                read.edits += deletion_beat(rng, beat + 1, rng.choice(patterns), length)
            reads.append(read)
    case.add(0x300, reads[: len(reads) // 2])
    case.add(0x301, reads[len(reads) // 2:])
    beats = case.write(directory, "deletions")
    if not {64, 65, 66, 80, 96, 97, 128} <= {beat.deleted for beat in beats}:
        raise AssertionError("walk_deletions misses a deletion total")


def walk_dense(directory):
    rng = random.Random(2004)
    case = WalkCase(rng)
    reads = []
    counts = list(range(5, 33))
    rng.shuffle(counts)
    while counts:
        length = rng.randint(300, 511)
        read = Read(word_offset_start(rng, rng.randrange(32)), length, random_quality(rng))
        beat = 0
        while counts and beat < walk.beat_count(read) - 1 and len(read.edits) + counts[-1] <= 127:
            read.edits += beat_edits(rng, beat, counts.pop(), length=length)
            beat += rng.randint(1, 3)
        reads.append(read)
    case.add(0x400, reads)
    beats = case.write(directory, "dense")
    dense = {beat.edits for beat in beats if beat.edits > walk.EDITS_PER_BEAT}
    if not set(range(5, 33)) <= dense:
        raise AssertionError("walk_dense misses an edit count")


def walk_edge(directory):
    rng = random.Random(2005)
    case = WalkCase(rng)
    case.add(0x500, [])
    case.add(0x501, [])
    case.add(0x502, [
        Read(100, 0, 4),
        Read(200, 0, 5, [Edit(0, SUBSTITUTION, 1, 1, 1), Edit(3, DELETION, 0, 4, 2)]),
        Read(WINDOW_BASES - 1, 1, 6),
        Read(WINDOW_BASES - 40, 100, 7, [Edit(35, DELETION, 0, 10, 0), Edit(35, SUBSTITUTION, 2, 1, 3)]),
        Read(WINDOW_BASES - 511, 511, 2, deletion_beat(rng, 15, (16, 16, 5), 511)),
        Read(word_offset_start(rng, 7), 511, 3, [
            Edit(31, INSERTION, 1, 1, 4),
            Edit(32, SUBSTITUTION, 2, 1, 5),
            Edit(63, SUBSTITUTION, 3, 1, 6),
            Edit(64, INSERTION, 0, 1, 7),
            Edit(95, DELETION, 0, 16, 0),
            Edit(95, INSERTION, 1, 1, 1),
            Edit(479, SUBSTITUTION, 2, 1, 2),
            Edit(480, INSERTION, 3, 1, 3),
            Edit(510, INSERTION, 0, 1, 4),
            Edit(511, SUBSTITUTION, 1, 1, 5),
            Edit(600, DELETION, 0, 2, 6),
        ]),
        Read(word_offset_start(rng, 31), 100, 1, [
            Edit(99, SUBSTITUTION, 0, 1, 0),
            Edit(100, DELETION, 0, 1, 2),
            Edit(100, SUBSTITUTION, 1, 1, 1),
            Edit(200, SUBSTITUTION, 2, 1, 3),
            Edit(520, SUBSTITUTION, 3, 1, 4),
            Edit(530, SUBSTITUTION, 3, 1, 5),
        ]),
        Read(word_offset_start(rng, 0), 32, 0, [Edit(0, DELETION, 0, 16, 1), Edit(31, INSERTION, 2, 1, 7)]),
        Read(word_offset_start(rng, 0), 33, 7, [Edit(32, SUBSTITUTION, 1, 1, 1)]),
        Read(word_offset_start(rng, 3), 64, 6, [Edit(32, DELETION, 0, 1, 2), Edit(63, INSERTION, 3, 1, 0)]),
    ])
    case.add(0x503, [])
    case.add(0x504, [Read(WINDOW_BASES - 32, 64, 3, beat_edits(rng, 1, 6, length=64))])
    case.add(0x505, [])

    # A final transfer of edits past the end, in a later beat and in the last beat, each followed at once by a read
    case.add(0x506, [
        Read(word_offset_start(rng, 4), 20, 5, [
            Edit(5, SUBSTITUTION, 3, 1, 2),
            Edit(25, INSERTION, 1, 1, 6),
            Edit(100, DELETION, 0, 7, 4),
            Edit(600, SUBSTITUTION, 0, 1, 1),
        ]),
        Read(word_offset_start(rng, 19), 50, 2, [Edit(0, INSERTION, 2, 1, 3), Edit(49, SUBSTITUTION, 1, 1, 0)]),
        Read(word_offset_start(rng, 30), 40, 1, [
            Edit(33, SUBSTITUTION, 0, 1, 5),
            Edit(34, DELETION, 0, 3, 2),
            Edit(34, INSERTION, 2, 1, 7),
            Edit(36, SUBSTITUTION, 1, 1, 4),
            Edit(41, DELETION, 0, 1, 6),
            Edit(45, SUBSTITUTION, 3, 1, 0),
        ]),
        Read(word_offset_start(rng, 0), 1, 4, [Edit(0, SUBSTITUTION, 2, 1, 1)]),
    ])
    case.write(directory, "edge")


# Top cases

class TopCase:
    def __init__(self, config):
        self.config = config
        self.beats = []

    def reference(self, address, words, word_count=None, **options):
        word_count = len(words) if word_count is None else word_count
        self.beats += top.reference_packet(address, words, word_count, **options)

    def block(self, number, reads, rng, **options):
        """Sends a block, with noise after the code in its last beat."""
        code = encode_checked(number, reads, self.config.init_state)
        sent = code + bytes(rng.randrange(256) for _ in range(-len(code) % top.INPUT_BEAT_BYTES))
        self.beats += top.block_packet(number, len(reads), sent, len(code), **options)
        return code

    def raw_block(self, number, read_count, sent, code_length, **options):
        self.beats += top.block_packet(number, read_count, sent, code_length, **options)

    def write(self, directory, name):
        result = top.run(self.beats, self.config)
        write_memh(
            directory / f"top_{name}_in.memh",
            (1, 1, 128),
            [(beat.tuser, beat.tlast, beat.tdata) for beat in self.beats],
        )
        write_memh(
            directory / f"top_{name}_out.memh",
            (1, 32, 256),
            [(beat.tlast, beat.tkeep, beat.tdata) for beat in result.output],
        )
        write_memh(
            directory / f"top_{name}_config.memh",
            (6, 48),
            [(self.config.init_state, self.config.quality_map_word())],
        )
        counters = result.counters
        write_memh(
            directory / f"top_{name}_counts.memh",
            (32, 32, 32, 32),
            [(counters.blocks, counters.reads, counters.errors, counters.references)],
        )
        return result


def region_read(rng, first_word, word_count, lengths, edits):
    """A read whose span, deletions included, stays inside the given window words."""
    length = rng.randint(*lengths)
    read = Read(0, length, random_quality(rng))
    read.edits = random_edits(rng, length, rng.randint(*edits), max_deletion=8)
    span = length + sum(edit.deletion_length for edit in read.edits if edit.kind == DELETION)
    room = word_count * 32 - span
    if room < 0:
        raise ValueError("region too small for the read")
    read.start = (first_word * 32 + rng.randint(0, room)) % WINDOW_BASES
    return read


def bounded_block(rng, init_state):
    """Reads for one block near the bound: 57 to 64 feature words and at most 512 code bytes."""
    while True:
        reads = [region_read(rng, 0, 1024, (80, 250), (3, 7)) for _ in range(rng.randint(7, 11))]
        words = len(reads) + sum(len(read.edits) for read in reads) + 1
        if 57 <= words <= 64 and len(syntax.encode_block(reads, init_state)) <= 512:
            return reads


LONG_DELETIONS = (
    (16, 16, 16, 16, 7),
    (16, 16, 16, 16, 16),
    (16, 16, 16, 16, 16, 11),
    (9, 9, 9, 9, 9, 9, 9, 9),
    (16, 16, 16, 16, 16, 16, 16, 1),
    (16, 16, 16, 16, 16, 16, 16, 16),
)


def dense_read(rng):
    """A read with beats of 5 to 8 edits and beats whose deletions remove 71 to 128 bases."""
    length = rng.randint(160, 511)
    read = Read(rng.randrange(WINDOW_BASES), length, random_quality(rng))
    beat = rng.randrange(2)
    while beat < walk.beat_count(read) - 1 and len(read.edits) <= 100:
        if rng.random() < 0.5:
            read.edits += deletion_beat(rng, beat, rng.choice(LONG_DELETIONS), length)
        else:
            read.edits += beat_edits(rng, beat, rng.randint(5, 8), length=length)
        beat += rng.randint(1, 3)
    return read


class ByteInputs(mq.MqDecoder):
    """MQ decoder that notes the byte inputs of each renormalization. With drop_carries it loses the carry of a
    stuffed byte with its top bit set, which shows whether such a carry decides later bins."""

    def __init__(self, code, drop_carries=False):
        self.drop_carries = drop_carries
        self.taken = None
        self.two_byte = []
        self.carries = []
        super().__init__(code)

    def _byte_in(self):
        # INITDEC's byte input is left out, as it is no renormalization's
        carry = self._byte(self.position) == 0xFF and 0x80 <= self._byte(self.position + 1) <= 0x8F
        if self.taken is not None:
            if carry:
                self.carries.append((self.position + 1, self.taken))
            if self.taken == 1:
                self.two_byte.append(self.position)
            self.taken += 1
        super()._byte_in()
        if carry and self.drop_carries:
            self.c = (self.c - (1 << 16)) & 0xFFFFFFFF

    def _renormalize(self):
        self.taken = 0
        super()._renormalize()


def byte_inputs(code, read_count, init_state, drop_carries=False):
    """Decodes a block through ByteInputs, giving the decoder and the block's feature words."""
    coder = syntax._DecodingCoder(init_state, code)
    coder.decoder = ByteInputs(code, drop_carries)
    reads = syntax._run_syntax(coder, read_count, None)
    return coder.decoder, block_words(Block(0, reads))


def carried_code(rng, reads, init_state):
    """The reads' code changed at a renormalization with two byte inputs in its second half, so that the second
    input is stuffed with its top bit set and carries into C, and later bins depend on that carry. The model
    decodes the bins after the change as it finds them. None if no renormalization fits."""
    code = syntax.encode_block(reads, init_state)
    decoder, _ = byte_inputs(code, len(reads), init_state)
    for position in decoder.two_byte:
        if position < len(code) // 2 or position + 2 >= len(code) or code[position - 1] == 0xFF:
            continue
        changed = bytearray(code)
        changed[position] = 0xFF
        changed[position + 1] = 0x80 | rng.randrange(16)
        decoder, words = byte_inputs(changed, len(reads), init_state)
        _, words_without_carry = byte_inputs(changed, len(reads), init_state, drop_carries=True)
        if (position + 1, 1) in decoder.carries and words != words_without_carry:
            return bytes(changed)
    return None


# Long enough for sustained traffic, short enough for gate-level simulation and power
WORKLOAD_BLOCKS = 20


def top_workload(directory):
    rng = random.Random(3001)
    case = TopCase(top.Config(init_state=0, quality_map=(2, 8, 14, 20, 26, 32, 38, 41)))
    case.reference(0, [rng.getrandbits(64) for _ in range(1024)])
    for number in range(WORKLOAD_BLOCKS):
        case.block(number, bounded_block(rng, 0), rng)
    result = case.write(directory, "workload")
    if any(block.code_length > 512 or len(block.words) > 64 for block in result.lane_blocks):
        raise AssertionError("top_workload holds a block over the bound")


def top_above_bound(directory):
    rng = random.Random(3002)
    case = TopCase(top.Config(init_state=0, quality_map=(2, 8, 14, 20, 26, 32, 38, 41)))
    case.reference(0, [rng.getrandbits(64) for _ in range(1024)])
    for number in range(6):
        reads = [region_read(rng, 0, 1024, (40, 120), (1, 5)) for _ in range(rng.randint(64, 90))]
        case.block(0x700 + number, reads, rng)
    result = case.write(directory, "above_bound")
    if any(block.code_length <= 512 or len(block.words) <= 64 for block in result.lane_blocks):
        raise AssertionError("top_above_bound holds a block within the bound")


def top_reference(directory):
    rng = random.Random(3003)
    config = top.Config(init_state=7, quality_map=(0, 10, 20, 30, 40, 50, 60, 63))
    case = TopCase(config)
    case.reference(0, [rng.getrandbits(64) for _ in range(1024)])

    # Reads over words 1016 to 1023 and 0 to 7, which later packets rewrite
    reads = [region_read(rng, 1016, 16, (20, 300), (0, 4)) for _ in range(3)]
    steps = ((1020, 10), (1016, 7), (0, 8), (1016, 16))
    for index, (address, count) in enumerate(steps):
        case.block(0x801 + index, reads, rng)
        # An odd word count leaves the last beat's upper word unused, so it carries noise.
        words = [rng.getrandbits(64) for _ in range(count + count % 2)]
        case.reference(address, words, word_count=count)
    case.block(0x801 + len(steps), reads, rng)
    case.reference(5, [], word_count=0)
    case.block(0x8FF, [region_read(rng, 1016, 16, (20, 300), (0, 4)) for _ in range(2)], rng)

    # Dense beats and long deletions, with a block without reads after each
    for number in range(0x810, 0x814):
        case.block(number, [dense_read(rng) for _ in range(3)], rng)
        case.block(number + 0x10, [], rng)

    result = case.write(directory, "reference")
    if len(set(map(tuple, _split_blocks(result.output)))) < len(steps):
        raise AssertionError("top_reference packets do not change what the reads see")
    beats = [beat for block in result.lane_blocks for beat in _block_beats(block)]
    if not {5, 6, 7, 8} <= {beat.edits for beat in beats} or max(beat.deleted for beat in beats) < 71:
        raise AssertionError("top_reference misses a dense beat or a long deletion")


def _block_beats(lane_block):
    """Walk beats of a decoded block, for their edit and deletion figures."""
    (block,) = blocks_from_words(lane_block.words)
    window = [0] * walk.WINDOW_WORDS
    return [beat for read in block.reads for beat in walk.read_beats(read, window, (0,) * 8)]


def _split_blocks(output):
    blocks = []
    current = []
    for beat in output:
        current.append(beat.tdata)
        if beat.tlast:
            blocks.append(current)
            current = []
    return blocks


def top_malformed(directory):
    rng = random.Random(3004)
    # init_state 45 starts every context at Qe 0x0001, so an LPS renormalizes far enough for two byte inputs
    case = TopCase(top.Config(init_state=45, quality_map=(1, 3, 5, 7, 11, 13, 17, 19)))
    ignored = (rng.getrandbits(101) << 27) | (rng.getrandbits(6) << 10)
    case.reference(0, [rng.getrandbits(64) for _ in range(1024)], ignored=ignored)

    # Reference packet that ends before its word count
    words = [rng.getrandbits(64) for _ in range(5)]
    case.reference(200, words, word_count=12, later_tuser=0)

    # Reference packet with beats past its word count
    case.reference(300, [rng.getrandbits(64) for _ in range(8)], word_count=3)

    # Block whose input ends before its code length
    reads = [region_read(rng, 200, 5, (20, 120), (0, 3)) for _ in range(3)]
    code = encode_checked(0x900, reads, case.config.init_state)
    cut = len(code) // 2 // top.INPUT_BEAT_BYTES * top.INPUT_BEAT_BYTES
    case.raw_block(0x900, len(reads), code[:cut], len(code))
    case.raw_block(0x901, 1, b"", 64)

    # Block with beats past its code length and random ignored fields
    reads = [region_read(rng, 300, 3, (20, 80), (0, 3)) for _ in range(2)]
    case.block(0x902, reads, rng, ignored=rng.getrandbits(80), later_tuser=1)
    code = encode_checked(0x903, reads, case.config.init_state)
    sent = code + bytes(rng.randrange(256) for _ in range(3 * top.INPUT_BEAT_BYTES - len(code) % top.INPUT_BEAT_BYTES))
    case.raw_block(0x903, len(reads), sent, len(code))

    # Edits at or past the read's length, clamped positions
    past = region_read(rng, 400, 20, (60, 200), (0, 2))
    past.edits.append(Edit(past.length, SUBSTITUTION, 2, 1, 5))
    past.edits.append(Edit(past.length + 40, DELETION, 0, 9, 1))
    past.edits.append(Edit(530, INSERTION, 1, 1, 6))
    past.edits.append(Edit(900, SUBSTITUTION, 3, 1, 2))
    empty = region_read(rng, 400, 20, (0, 0), (0, 0))
    empty.edits.append(Edit(0, INSERTION, 1, 1, 3))
    case.block(0x904, [past, empty], rng)

    # Code length 0 and read count 0
    case.raw_block(0x905, 2, b"", 0)
    case.raw_block(0x906, 0, b"", 0)
    case.raw_block(0x907, 0, bytes(rng.randrange(256) for _ in range(32)), 32)
    case.reference(0, [], word_count=0)

    # Header beats with tlast: a block with no code beat, then a reference packet with no data, which the
    # next block's reads show to have written nothing
    case.raw_block(0x908, 3, b"", 200, ignored=rng.getrandbits(80))
    ignored = (rng.getrandbits(101) << 27) | (rng.getrandbits(6) << 10)
    case.reference(700, [], word_count=6, ignored=ignored)
    case.block(0x909, [region_read(rng, 700, 6, (20, 150), (0, 3)) for _ in range(2)], rng)

    # A carry into C from the second byte input of a renormalization, in a block for each lane. The decoder
    # needs each block's last beat, so while the bench holds it back the lane waits inside a renormalization.
    number = 0x90A
    while number < 0x90E:
        reads = [region_read(rng, 0, 1024, (40, 200), (1, 6)) for _ in range(rng.randint(3, 6))]
        code = carried_code(rng, reads, case.config.init_state)
        if code is None:
            continue
        last_beat_start = (len(code) - 1) // top.INPUT_BEAT_BYTES * top.INPUT_BEAT_BYTES
        decoder, _ = byte_inputs(code, len(reads), case.config.init_state)
        if decoder.position <= last_beat_start:
            continue
        sent = code + bytes(rng.randrange(256) for _ in range(-len(code) % top.INPUT_BEAT_BYTES))
        case.raw_block(number, len(reads), sent, len(code))
        number += 1

    result = case.write(directory, "malformed")
    if result.counters.errors < 8:
        raise AssertionError("top_malformed has too few malformed events")


def top_small(directory):
    rng = random.Random(3005)
    case = TopCase(top.Config(init_state=12, quality_map=(5, 10, 15, 20, 25, 30, 35, 40)))
    first_word = rng.randrange(1024)
    case.reference(first_word, [rng.getrandbits(64) for _ in range(16)])
    case.block(0xA00, [region_read(rng, first_word, 16, (10, 200), (0, 4)) for _ in range(2)], rng)
    case.block(0xA01, [], rng)
    case.block(0xA02, [region_read(rng, first_word, 16, (1, 100), (0, 6)) for _ in range(3)], rng)
    case.block(0xA03, [region_read(rng, first_word, 16, (32, 64), (0, 2))], rng)
    case.write(directory, "small")


def low_bin_read(rng, first_word, word_count, lengths, edits):
    """A read like region_read's whose qualities all fall in bins 0 to 3, which QUALITY_MAP0 holds."""
    read = region_read(rng, first_word, word_count, lengths, edits)
    read.quality = rng.randrange(4)
    for edit in read.edits:
        edit.quality = rng.randrange(4)
    return read


def _block_output(output):
    blocks = []
    current = []
    for beat in output:
        current.append(beat)
        if beat.tlast:
            blocks.append(current)
            current = []
    return blocks


RESET_PULSE_WORD = 100
RESET_PULSE_WORDS = 32
RESET_PULSE_LATE_WORD = 600
RESET_PULSE_LATE_WORDS = 8


def top_reset_pulse(directory):
    """A window of 32 words, a block of four reads that a core reset cuts, a clean block of two reads, then an
    8-word reference packet and a block over it, which leaves with QUALITY_MAP0 changed."""
    rng = random.Random(3006)
    config = top.Config(init_state=0, quality_map=(4, 9, 14, 19, 24, 29, 34, 39))
    changed = top.Config(init_state=0, quality_map=tuple(
        value ^ 0x15 if index < 4 else value for index, value in enumerate(config.quality_map)))
    case = TopCase(config)
    case.reference(RESET_PULSE_WORD, [rng.getrandbits(64) for _ in range(RESET_PULSE_WORDS)])

    # The last read is the shortest, so the block ends soon after its first beat
    cut = [region_read(rng, RESET_PULSE_WORD, RESET_PULSE_WORDS, (250, 400), (0, 1)) for _ in range(3)]
    cut.append(region_read(rng, RESET_PULSE_WORD, RESET_PULSE_WORDS, (150, 170), (1, 1)))
    case.block(0xB00, cut, rng)
    clean = [region_read(rng, RESET_PULSE_WORD, RESET_PULSE_WORDS, (40, 70), edits) for edits in ((1, 1), (0, 0))]
    case.block(0xB01, clean, rng)

    case.reference(RESET_PULSE_LATE_WORD, [rng.getrandbits(64) for _ in range(RESET_PULSE_LATE_WORDS)])
    late = [low_bin_read(rng, RESET_PULSE_LATE_WORD, RESET_PULSE_LATE_WORDS, (40, 120), (1, 3)) for _ in range(2)]
    case.block(0xB02, late, rng)

    result = case.write(directory, "reset_pulse")
    before = _block_output(result.output)
    after = _block_output(top.run(case.beats, changed).output)
    if before[2] == after[2] or sum(len(read.edits) for read in cut) == 0:
        raise AssertionError("top_reset_pulse: the late block does not show the changed map, or the cut block has no edit")
    output = before[0] + before[1] + after[2]
    write_memh(directory / "top_reset_pulse_out.memh", (1, 32, 256),
               [(beat.tlast, beat.tkeep, beat.tdata) for beat in output])
    write_memh(
        directory / "top_reset_pulse_config.memh",
        (6, 48),
        [(config.init_state, config.quality_map_word()), (changed.init_state, changed.quality_map_word())],
    )


WALK_RATE_WORDS = 64
LANE_START_CYCLES = 6


def walk_rate_read(rng, length, edits):
    """A read of the given length and edits, placed where its span lies inside the rate case's window."""
    read = Read(0, length, random_quality(rng), edits)
    span = length + sum(edit.deletion_length for edit in edits if edit.kind == DELETION)
    read.start = rng.randint(0, WALK_RATE_WORDS * 32 - span)
    return read


def spread_substitutions(rng, length, count):
    """count substitutions in a read, at most EDITS_PER_BEAT in any beat."""
    while True:
        positions = sorted(rng.sample(range(length), count))
        beats = [position // walk.BEAT_BASES for position in positions]
        if max(beats.count(beat) for beat in beats) <= walk.EDITS_PER_BEAT:
            return [random_edit(rng, position, SUBSTITUTION) for position in positions]


def one_change_a_beat(rng, length):
    edits = []
    for beat in range(walk.beat_count(Read(0, length, 0))):
        position = rng.randrange(beat * walk.BEAT_BASES, min((beat + 1) * walk.BEAT_BASES, length))
        edits.append(random_edit(rng, position, rng.choice((SUBSTITUTION, INSERTION))))
    return edits


def walk_need(reads):
    """Cycles that the walk needs for a block fed one feature word a cycle, end of block included."""
    return sum(max(walk.beat_count(read), 1 + len(read.edits)) for read in reads) + 1


def top_walk_rate(directory):
    """Blocks that the walk's rate binds, in two groups of at most four, one for each lane."""
    rng = random.Random(3007)
    case = TopCase(top.Config(init_state=0, quality_map=(3, 9, 15, 21, 27, 33, 39, 45)))
    case.reference(0, [rng.getrandbits(64) for _ in range(WALK_RATE_WORDS)])
    blocks = [
        [walk_rate_read(rng, 511, []) for _ in range(3)],
        [walk_rate_read(rng, 480, one_change_a_beat(rng, 480)) for _ in range(3)],
        [walk_rate_read(rng, 10, []) for _ in range(40)],
        [walk_rate_read(rng, 150, spread_substitutions(rng, 150, 6)) for _ in range(9)],
        [walk_rate_read(rng, 480, [edit for beat in range(15) for edit in beat_edits(rng, beat, 4, length=480)])],
        [walk_rate_read(rng, 32, []) for _ in range(48)],
    ]
    records = []
    for number, reads in enumerate(blocks):
        code = case.block(0xC00 + number, reads, rng)
        lane_block = syntax.decode_block(0xC00 + number, len(reads), len(code), code, case.config.init_state)
        words = len(lane_block.words)
        beats = [beat for read in reads for beat in walk.read_beats(read, [0] * walk.WINDOW_WORDS, (0,) * 8)]
        if words > 64 or len(code) > 512 or max(beat.edits for beat in beats) > walk.EDITS_PER_BEAT:
            raise AssertionError(f"top_walk_rate block {number} is not bound by the walk")
        lane_cycles = LANE_START_CYCLES + lane_block.bins + lane_block.byte_renormalizations + 2 * lane_block.group_changes
        records.append((walk_need(reads), lane_cycles))
    if [need for need, _ in records] != [49, 49, 41, 64, 62, 49]:
        raise AssertionError(f"top_walk_rate needs {[need for need, _ in records]}")
    case.write(directory, "walk_rate")
    write_memh(directory / "top_walk_rate_blocks.memh", (16, 20), records)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", choices=("lane", "walk", "top"), action="append")
    arguments = parser.parse_args()
    directory = arguments.output
    directory.mkdir(parents=True, exist_ok=True)
    parts = arguments.only or ("lane", "walk", "top")

    if "lane" in parts:
        cases = [
            lane_basic(directory),
            lane_dr6(directory),
            lane_malformed(directory),
            lane_init_state(directory),
            lane_long(directory),
        ]
        check_table_coverage(cases)
    if "walk" in parts:
        walk_latency(directory)
        walk_stream(directory)
        walk_deletions(directory)
        walk_dense(directory)
        walk_edge(directory)
        walk_backpressure(directory)
        walk_reset(directory)
    if "top" in parts:
        top_workload(directory)
        top_above_bound(directory)
        top_reference(directory)
        top_malformed(directory)
        top_small(directory)
        top_reset_pulse(directory)
        top_walk_rate(directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
