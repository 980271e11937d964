import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lathe_model import (BANK_ENTRIES, BF16_NAN, ENTRY_READ, ENTRY_WRITE, FP32_NAN, OP_ENTRY, OP_SWEEP, SWEEP, Bank,
                         Core, Engine, RingStation, add, bank_commands, bf16, id_value, lane_entries, lane_group,
                         lane_reads, mul, recip16, sqrt16, sweep_busy, sweep_length, sweep_timing, two_lane_sweep, widen)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# host float reference

def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def to_word(value):
    # double rounding through binary64 is harmless for one binary32 add or multiply
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def is_plain(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 0xFF:
        return not word & 0x7FFFFF
    return exponent != 0 or not word & 0x7FFFFF


def is_small(word):
    return (word & 0x7FFFFFFF) <= 0x00800000 and word & 0x7FFFFFFF


def random_operand(rng):
    exponent = rng.choice([rng.randrange(1, 255), rng.randrange(1, 20), rng.randrange(235, 255), rng.randrange(110, 145)])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def operand_pairs(seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        x = random_operand(rng)
        if rng.randrange(4) == 0:
            y = (x ^ (rng.getrandbits(1) << 31)) + rng.randrange(-3, 4)
            y &= 0xFFFFFFFF
        elif rng.randrange(3) == 0:
            y = (x & 0xFF800000) + (rng.randrange(-30, 31) << 23) | rng.getrandbits(23)
            y &= 0xFFFFFFFF
        else:
            y = random_operand(rng)
        yield x, y


def compare_with_host(operation, host, seed):
    checked = 0
    for x, y in operand_pairs(seed, 200000):
        if not (is_plain(x) and is_plain(y)):
            continue
        expected = to_word(host(to_float(x), to_float(y)))
        if not is_plain(expected) or is_small(expected):
            continue
        if expected == 0 and (x & 0x7FFFFFFF) and (y & 0x7FFFFFFF) and operation is mul:
            continue
        got = operation(x, y)
        assert got == expected, f"{operation.__name__}({x:08x}, {y:08x}) = {got:08x}, host {expected:08x}"
        checked += 1
    assert checked > 100000


def test_add_against_host():
    compare_with_host(add, lambda a, b: a + b, 1)


def test_mul_against_host():
    compare_with_host(mul, lambda a, b: a * b, 2)


def test_add_small_exponents():
    rng = random.Random(3)
    for _ in range(50000):
        x = (rng.getrandbits(1) << 31) | (rng.randrange(1, 40) << 23) | rng.getrandbits(23)
        y = (rng.getrandbits(1) << 31) | (rng.randrange(1, 40) << 23) | rng.getrandbits(23)
        expected = to_word(to_float(x) + to_float(y))
        if is_small(expected):
            continue
        assert add(x, y) == expected, f"add({x:08x}, {y:08x})"


# exact bf16 reference

def bf16_value(word):
    sign = -1 if word & 0x8000 else 1
    exponent = (word >> 7) & 0xFF
    return sign * Fraction(128 + (word & 0x7F), 128) * Fraction(2) ** (exponent - 127)


def round_to_bf16(value):
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    if magnitude == 0:
        return sign
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** exponent * 128
    nearest = int(scaled)
    rest = scaled - nearest
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and nearest & 1):
        nearest += 1
    if nearest == 256:
        nearest = 128
        exponent += 1
    if exponent > 127:
        return sign | 0x7F80
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 7) | (nearest - 128)


def test_sqrt16_exhaustive():
    for h in range(0x10000):
        exponent = (h >> 7) & 0xFF
        negative = h >> 15
        got = sqrt16(h)
        if exponent == 0xFF and (h & 0x7F or negative):
            assert got == BF16_NAN, f"sqrt16({h:04x})"
        elif exponent == 0xFF:
            assert got == 0x7F80
        elif exponent == 0:
            assert got == 0x0000, f"sqrt16({h:04x})"
        elif negative:
            assert got == BF16_NAN, f"sqrt16({h:04x})"
        else:
            value = bf16_value(h)
            assert 0 < (got >> 7) < 0xFF and not got >> 15, f"sqrt16({h:04x}) = {got:04x}"
            root = bf16_value(got)
            below = (root + bf16_value(got - 1)) / 2
            above = (root + bf16_value(got + 1)) / 2
            assert below * below < value < above * above, f"sqrt16({h:04x}) = {got:04x}"


def test_recip16_exhaustive():
    for h in range(0x10000):
        exponent = (h >> 7) & 0xFF
        sign = h & 0x8000
        got = recip16(h)
        if exponent == 0xFF and h & 0x7F:
            assert got == BF16_NAN, f"recip16({h:04x})"
        elif exponent == 0xFF:
            assert got == sign, f"recip16({h:04x})"
        elif exponent == 0:
            assert got == sign | 0x7F80, f"recip16({h:04x})"
        else:
            assert got == round_to_bf16(1 / bf16_value(h)), f"recip16({h:04x}) = {got:04x}"


def test_bf16_against_exact():
    rng = random.Random(4)
    words = [rng.getrandbits(32) for _ in range(20000)]
    words += [(rng.getrandbits(17) << 15) | 0x8000 for _ in range(5000)]
    for x in words:
        exponent = (x >> 23) & 0xFF
        if exponent in (0, 0xFF):
            continue
        value = Fraction(0x800000 | (x & 0x7FFFFF), 1 << 23) * Fraction(2) ** (exponent - 127)
        if x >> 31:
            value = -value
        assert bf16(x) == round_to_bf16(value), f"bf16({x:08x})"


# rounding corners

def test_bf16_ties():
    assert bf16(0x3F808000) == 0x3F80
    assert bf16(0x3F818000) == 0x3F82
    assert bf16(0x3F808001) == 0x3F81
    assert bf16(0x3F807FFF) == 0x3F80
    assert bf16(0xBF818000) == 0xBF82
    assert bf16(0x3FFF8000) == 0x4000
    assert bf16(0x7F7F8000) == 0x7F80
    assert bf16(0xFF7F8000) == 0xFF80
    assert bf16(0x7F7F7FFF) == 0x7F7F
    assert bf16(0x00808000) == 0x0080
    assert bf16(0x007FFFFF) == 0x0000
    assert bf16(0x80400000) == 0x8000


def test_add_ties():
    assert add(0x4B800000, 0x3F800000) == 0x4B800000
    assert add(0x4B800001, 0x3F800000) == 0x4B800002
    assert add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert add(0x7F7FFFFE, 0x73000000) == 0x7F7FFFFE
    assert add(0x3F800000, 0x33800001) == 0x3F800001


def test_zero_signs():
    assert add(0x80000000, 0x80000000) == 0x80000000
    assert add(0x00000000, 0x80000000) == 0x00000000
    assert add(0x80000000, 0x00000000) == 0x00000000
    assert add(0x3F800000, 0xBF800000) == 0x00000000
    assert add(0xBF800000, 0x3F800000) == 0x00000000
    assert add(0x80000001, 0x80000000) == 0x80000000
    assert add(0x80000001, 0x00000001) == 0x00000000
    assert add(0x00800001, 0x80800000) == 0x00000000
    assert add(0x80800001, 0x00800000) == 0x80000000
    assert mul(0x80000000, 0x40400000) == 0x80000000
    assert mul(0x80000000, 0x80000000) == 0x00000000
    assert mul(0x80800000, 0x3F000000) == 0x80000000
    assert mul(0x00400000, 0xC0000000) == 0x80000000
    assert mul(0x20000000, 0x9F800000) == 0x80000000
    assert sqrt16(0x8000) == 0x0000
    assert sqrt16(0x8001) == 0x0000
    assert recip16(0x8000) == 0xFF80
    assert recip16(0x0001) == 0x7F80
    assert recip16(0xFF80) == 0x8000
    assert recip16(0x7F00) == 0x0000
    assert recip16(0xFE80) == 0x8080
    assert bf16(0x80000000) == 0x8000


def test_range_limits():
    assert mul(0x7F000000, 0x40000000) == 0x7F800000
    assert mul(0x7F000000, 0xC0000000) == 0xFF800000
    assert mul(0x00800000, 0x3F7FFFFF) == 0x00000000
    assert mul(0x00FFFFFF, 0x3F000001) == 0x00800000
    assert add(0x00C00000, 0x80800000) == 0x00000000
    assert add(0x80C00000, 0x00800000) == 0x80000000


def test_canonical_nan():
    for nan in (0x7F800001, 0x7FC00000, 0xFFFFFFFF, 0xFF812345, 0x7FBFFFFF):
        assert add(nan, 0x3F800000) == FP32_NAN
        assert add(0x7F800000, nan) == FP32_NAN
        assert mul(nan, 0x00000000) == FP32_NAN
        assert mul(0x3F800000, nan) == FP32_NAN
        assert bf16(nan) == BF16_NAN
    assert add(0x7F800000, 0xFF800000) == FP32_NAN
    assert add(0xFF800000, 0x7F800000) == FP32_NAN
    assert mul(0x7F800000, 0x00000000) == FP32_NAN
    assert mul(0x80000001, 0xFF800000) == FP32_NAN
    for h in (0x7F81, 0xFFC0, 0xFFFF, 0xBF80, 0xFF80, 0x8080):
        assert sqrt16(h) == BF16_NAN
    for h in (0x7F81, 0xFFC0, 0xFFFF):
        assert recip16(h) == BF16_NAN
    assert widen(0x7FC1) == 0x7FC10000


# engine and ring

def test_engine_entry_access():
    engine = Engine()
    engine.entry_write(9, [0x3F800000, 0xC0000000, 0x3F804000, 0x3C003D00, 0x12345678, 0x9ABCDEF0, 0])
    assert engine.entry_read(9) == [0x3F800000, 0xC0000000, 0x3F804000, 0x3C003D00, 0, 0, 0]
    engine.accumulate(9, 0xBF803F80)
    assert engine.entry_read(9)[4:] == [0x3F800000, 0xBF800000, 1]
    engine.accumulate(9, 0xBF803F80)
    assert engine.entry_read(9)[4:] == [0x40000000, 0xC0000000, 1]
    assert engine.lookup(9) == 0xC0003F80
    engine.sweep(0x3A83126F, 0x322BCC77, 0x3DCD3F66, 0x3A833F80)
    assert engine.entry_read(9)[4:] == [0, 0, 0]
    engine.core_reset()
    assert not any(engine.dirty)


def test_ring_command_acceptance():
    station = RingStation(ring_id=2)
    assert station.read(0x000) == 0x4C470001
    assert station.read(0x002) == 0x10
    assert station.write(0x008, 0xFFFFFFFF) == 0x1FFF
    assert station.write(0x000, 0) == 0x4C470001
    assert station.write(0x3FF, 5) == 0
    assert station.write(0x001, 2) == 0x80000002
    assert station.read(0x002) == 0x01
    assert station.write(0x001, 1) == 0x00000002
    assert station.write(0x004, 0x3F800000) == 0x3F800000
    station.finish_command()
    assert station.read(0x002) == 0x12
    assert station.write(0x001, 0) == 0x00000002
    assert station.write(0x001, 3) == 0x80000003
    station.set_core_reset(True)
    assert station.read(0x002) == 0x0C
    station.set_core_reset(False)
    request = (1 << 44) | (2 << 42) | (0x004 << 32) | 0x40000000
    assert station.frame(request) == (3 << 44) | (2 << 42) | (0x004 << 32) | 0x40000000
    assert station.frame(request ^ (1 << 42)) == request ^ (1 << 42)
    assert station.frame((2 << 44) | (2 << 42)) == (2 << 44) | (2 << 42)


def test_ring_entry_round_trip():
    station = RingStation()
    words = [0x3F800000, 0xBF000000, 0x3D003C00, 0x3A003900, 0x40000000, 0xC0000000, 1]
    station.write(0x008, 0x1FFF)
    for k, word in enumerate(words):
        station.write(0x010 + k, word)
    assert station.write(0x001, 3) & 0x80000000
    station.finish_command()
    assert station.write(0x001, 2) & 0x80000000
    station.finish_command()
    assert [station.read(0x018 + k) for k in range(7)] == words


# discard revision

CONSTANTS = (0x3A83126F, 0x322BCC77, 0x3DCD3F66, 0x3A833F80)


def test_engine_discard_sweep():
    engine = Engine()
    start = [0x3F800000, 0xC0000000, 0x3F804000, 0x3C003D00, 0x12345678, 0x9ABCDEF0, 1]
    engine.entry_write(9, start)
    engine.accumulate(9, 0x7FC07F80)
    engine.accumulate(17, 0xBF803F80)
    engine.sweep(*CONSTANTS, discard=True)
    assert engine.entry_read(9) == start[:4] + [0, 0, 0]
    assert not any(engine.dirty)
    engine.accumulate(9, 0xBF803F80)
    assert engine.entry_read(9)[4:] == [0x3F800000, 0xBF800000, 1]

    # the following sweep steps only the gradient taken after the discard sweep
    fresh = Engine()
    fresh.entry_write(9, start[:4] + [0, 0, 0])
    fresh.accumulate(9, 0xBF803F80)
    fresh.sweep(*CONSTANTS)
    engine.sweep(*CONSTANTS)
    assert engine.entry_read(9) == fresh.entry_read(9)
    assert engine.entry_read(9)[:4] != start[:4]


def test_ring_discard_command():
    released = RingStation()
    assert released.write(0x001, 5) == 0x80000001
    released.finish_command()
    assert released.read(0x001) == 0x80000001

    station = RingStation(discard_revision=True)
    assert station.read(0x000) == 0x4C470002
    assert station.write(0x000, 0) == 0x4C470002
    assert station.write(0x001, 5) == 0x80000005
    assert station.write(0x001, 3) == 0x00000005
    assert station.write(0x001, 6) == 0x00000005
    station.finish_command()
    assert station.read(0x001) == 0x00000005
    assert station.write(0x001, 4) == 0x00000005
    assert station.write(0x001, 6) == 0x80000002
    station.finish_command()
    assert station.write(0x001, 0xFFFFFFFF) == 0x80000003
    station.finish_command()
    assert station.write(0x001, 0xFFFFFFFD) == 0x80000005
    station.set_core_reset(True)
    assert station.read(0x002) == 0x0C
    assert station.read(0x001) == 0x80000005
    station.set_core_reset(False)
    assert station.write(0x001, 1) == 0x80000001
    station.finish_command()
    station.ring_reset()
    assert station.read(0x001) == 0


def test_ring_discard_sweep():
    station = RingStation(discard_revision=True)
    words = [0x3F800000, 0xBF000000, 0x3D003C00, 0x3A003900, 0x40000000, 0xC0000000, 1]
    station.write(0x008, 0x0B6E)
    for k, word in enumerate(words):
        station.write(0x010 + k, word)
    station.write(0x001, 3)
    station.finish_command()
    for address, value in zip(range(0x004, 0x008), CONSTANTS):
        station.write(address, value)
    station.write(0x001, 5)
    station.finish_command()
    station.write(0x001, 2)
    station.finish_command()
    assert [station.read(0x018 + k) for k in range(7)] == words[:4] + [0, 0, 0]


def test_sweep_word():
    words = [0x3F800000, 0xBF000000, 0x3D003C00, 0x3A003900, 0x40000001, 0xC0000000, 1]
    for code in (SWEEP, ENTRY_READ, ENTRY_WRITE):
        for index in (0x0000, 0x0008, 0x1FFF, 0x0B6E):
            released = bank_commands(code, index, words)
            for discard in (False, True):
                revision = bank_commands(code, index, words, True, discard and code == SWEEP)
                assert len(revision) == len(released)
                for old, new in zip(released, revision):
                    if new[1] == OP_SWEEP:
                        assert new[:3] == old[:3] and new[3] == (old[3] & ~1) | int(discard)
                    else:
                        assert new == old
    entry = bank_commands(ENTRY_WRITE, 0x0B6E, words, True)[-1]
    assert entry == (6, OP_ENTRY, 0, 0x400 | 0x16D)


def test_bank_discard_register():
    bank = Bank(discard_revision=True)
    for address, value in enumerate(CONSTANTS):
        bank.command(0, address, value)
    entry = [0x3F800000, 0xC0000000, 0x3F804000, 0x3C003D00, 0x3F800000, 0xBF800000, 1]
    for k, word in enumerate(entry):
        bank.command(0, 4 + k, word)
    bank.command(OP_ENTRY, 0, 0x400 | 0x3FF)
    bank.command(OP_SWEEP, 0, 1)
    assert bank.discard and bank.engine.entry_read(0x3FF) == entry[:4] + [0, 0, 0]
    bank.engine.accumulate(0x3FF, 0x3F803F80)
    bank.core_reset()
    assert not bank.discard and not bank.engine.dirty[0x3FF]
    bank.engine.accumulate(0x3FF, 0x3F803F80)
    bank.command(OP_SWEEP, 0, 0xFFFFFFFE)
    assert not bank.discard and bank.engine.entry_read(0x3FF)[:4] != entry[:4]

    released = Bank()
    released.engine.accumulate(5, 0x3F803F80)
    released.command(OP_SWEEP, 0, 1)
    assert not released.discard and released.engine.params[5] != 0


def test_core_against_engine():
    for revision, lanes in ((False, 1), (True, 1), (True, 2)):
        rng = random.Random(5 + revision)
        core = Core(revision, lanes)
        engine = Engine()
        indices = [rng.randrange(8192) for _ in range(40)] + [0x0008, 0x1FF8, 0x0009]
        for index in indices:
            words = [rng.getrandbits(32) & 0x3FFFFFFF for _ in range(6)] + [rng.getrandbits(32)]
            core.run(ENTRY_WRITE, index, words)
            engine.entry_write(index, words)
        for step in range(300):
            index = rng.choice(indices)
            pick = rng.randrange(10)
            if pick < 6:
                grad = rng.getrandbits(32) & 0x3FFF3FFF
                core.accumulate(index, grad)
                engine.accumulate(index, grad)
            elif pick < 8:
                assert core.run(ENTRY_READ, index, [0] * 7) == engine.entry_read(index)
                assert core.lookup(index) == engine.lookup(index)
            else:
                discard = bool(rng.getrandbits(1))
                held = list(CONSTANTS) + [rng.getrandbits(32), 0, 0]
                core.run(SWEEP, index, held, discard)
                engine.sweep(*CONSTANTS, discard=revision and discard)
        for index in indices:
            assert core.run(ENTRY_READ, index, [0] * 7) == engine.entry_read(index)


# two-lane derivative

def test_two_lane_id():
    assert id_value() == 0x4C470001 and id_value(True) == 0x4C470002 and id_value(True, 2) == 0x4C470102
    station = RingStation(discard_revision=True, adam_lanes=2)
    assert station.read(0x000) == 0x4C470102
    assert station.write(0x000, 0xFFFFFFFF) == 0x4C470102
    assert station.write(0x001, 5) == 0x80000005
    try:
        RingStation(adam_lanes=2)
    except AssertionError:
        pass
    else:
        raise AssertionError("a two-lane station without the discard function was built")


def test_lane_pairs():
    lanes, length = two_lane_sweep(range(BANK_ENTRIES))
    assert lanes[0] == list(range(256)) + list(range(512, 768))
    assert lanes[1] == list(range(256, 512)) + list(range(768, 1024))
    assert length == 1022
    assert lane_entries([900, 3, 600, 255, 256, 3], 2) == [[3, 255, 600], [256, 900]]
    assert lane_entries([900, 3, 600, 256], 1) == [[3, 256, 600, 900]]


def test_sweep_timing_full():
    for lanes, busy in ((1, 2066), (2, 1042)):
        timing = sweep_timing(range(BANK_ENTRIES), lanes)
        assert timing.busy == busy
        assert [reads[0] for reads in timing.reads] == [4] * lanes
        assert all(b - a == 2 for reads in timing.reads for a, b in zip(reads, reads[1:]))
    timing = sweep_timing(range(BANK_ENTRIES), 2)
    assert timing.span == 1022 and timing.rate == 100
    assert [edge for edge, _ in timing.writes[:4]] == [19, 19, 21, 21]


def test_sweep_timing_empty():
    for lanes, busy in ((1, 33), (2, 17)):
        timing = sweep_timing([], lanes)
        assert timing.busy == busy and timing.span == 0 and timing.rate == 0 and not timing.writes
        assert sweep_busy([0] * lanes) == busy


def test_sweep_formula():
    rng = random.Random(7)
    pool = [[entry for entry in range(BANK_ENTRIES) if (entry >> 8) % 2 == lane] for lane in range(2)]
    for _ in range(200):
        n0, n1 = rng.randrange(150, 513), rng.randrange(150, 513)
        dirty = rng.sample(pool[0], n0) + rng.sample(pool[1], n1)
        timing = sweep_timing(dirty, 2)
        assert timing.counts == [n0, n1]
        assert timing.span == sweep_length([n0, n1]) == 2 * (max(n0, n1) - 1)
        assert timing.busy == sweep_busy([n0, n1]) == 2 * max(n0, n1) + 18
        assert timing.rate * (timing.span + 2) == 100 * (n0 + n1)
    assert round(float(sweep_timing(pool[0][:215] + pool[1][:195], 2).rate), 1) == 95.3
    assert round(float(sweep_timing(pool[0][:206] + pool[1][:204], 2).rate), 1) == 99.5


def test_sweep_clean_groups():
    # read edges of one lane against the scan: a clean group costs a cycle, rounded to
    # the read edges, and an odd pick rounds a single clean group up
    assert lane_reads([0, 1, 31]) == [4, 6, 8]
    assert lane_reads([0, 32, 64]) == [4, 6, 8]
    assert lane_reads([0, 64]) == [4, 6]
    assert lane_reads([0, 96]) == [4, 8]
    assert lane_reads([0, 128]) == [4, 8]
    assert lane_reads([32, 96]) == [4, 8]
    assert lane_reads([32, 96, 160, 224, 544, 608]) == [4, 8, 10, 14, 16, 20]
    assert lane_reads([64, 65, 160]) == [6, 8, 12]
    assert lane_reads([1023 - 256]) == [18]
    assert lane_reads([1023], 1) == [34]
    timing = sweep_timing([519, 777], 2)
    assert timing.reads == [[12], [12]] and timing.busy == 28
    timing = sweep_timing([1023], 2)
    assert timing.busy == 34 and timing.span == 0

    # one lane scans 32 groups, which can outlast the last write
    for dirty, busy in (([32, 96], 35), ([0, 96], 35), ([300], 34), ([124], 34), ([64, 65, 160], 37), ([1023], 50)):
        assert sweep_timing(dirty, 1).busy == busy


def test_sweep_bounds():
    # 2 (m - 1) <= length <= 2 (m - 1) + C, with C the larger lane count of clean groups before its last entry
    rng = random.Random(13)
    for _ in range(20000):
        if rng.getrandbits(1):
            dirty = rng.sample(range(BANK_ENTRIES), rng.choice([1, 2, 3, 5, 8, 13, 40, 300]))
        else:
            dirty = [group * 32 + rng.randrange(32) for group in rng.sample(range(32), rng.randrange(1, 17))]
        timing = sweep_timing(dirty, 2)
        longest = max(timing.counts)
        clean = max(lane_group(entries[-1]) + 1 - len({lane_group(entry) for entry in entries})
                    for entries in timing.lanes if entries)
        assert 2 * (longest - 1) <= timing.span <= 2 * (longest - 1) + clean, sorted(dirty)


def test_two_lane_bank_against_one_lane():
    rng = random.Random(11)
    for discard in (0, 1):
        banks = [Bank(True, 1), Bank(True, 2)]
        entries = rng.sample(range(BANK_ENTRIES), 300)
        for entry in entries:
            words = [rng.getrandbits(32) & 0x3FFFFFFF for _ in range(6)] + [rng.getrandbits(1)]
            for bank in banks:
                for k, word in enumerate(words):
                    bank.command(0, 4 + k, word)
                bank.command(OP_ENTRY, 0, 0x400 | entry)
        for entry in entries[:200]:
            grad = rng.getrandbits(32) & 0x3FFF3FFF
            for bank in banks:
                bank.engine.accumulate(entry, grad)
        orders = [bank.sweep_timing().writes for bank in banks]
        assert sorted(entry for _, entry in orders[0]) == sorted(entry for _, entry in orders[1])
        assert [entry for _, entry in orders[0]] != [entry for _, entry in orders[1]]
        for bank in banks:
            for address, value in enumerate(CONSTANTS):
                bank.command(0, address, value)
            bank.command(OP_SWEEP, 0, discard)
        assert banks[0].engine.params == banks[1].engine.params
        assert banks[0].engine.dirty == banks[1].engine.dirty == [False] * BANK_ENTRIES


def test_two_lane_cases():
    with open(os.path.join(CASES, "two_lanes.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//") and len(lines) == 13
    seen = set()
    for line in lines[1:]:
        assert len(line) == 292
        value = int(line, 16)
        bitmap = value & ((1 << BANK_ENTRIES) - 1)
        head = value >> BANK_ENTRIES
        n0, n1, first0, last0, first1, last1, span, busy, hundredths = [(head >> (16 * (8 - k))) & 0xFFFF for k in range(9)]
        dirty = [entry for entry in range(BANK_ENTRIES) if bitmap >> entry & 1]
        timing = sweep_timing(dirty, 2)
        assert timing.counts == [n0, n1]
        for entries, first, last in zip(timing.lanes, (first0, first1), (last0, last1)):
            assert (first, last) == ((entries[0], entries[-1]) if entries else (0xFFFF, 0xFFFF))
        assert (span, busy) == (timing.span, timing.busy)
        assert abs(hundredths - timing.rate * 100) <= Fraction(1, 2)
        seen.add((span == sweep_length([n0, n1]), busy == sweep_busy([n0, n1])))
    assert seen == {(True, True), (True, False), (False, False)}


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
