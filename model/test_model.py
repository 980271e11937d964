import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lathe_model import (BF16_NAN, ENTRY_READ, ENTRY_WRITE, FP32_NAN, OP_ENTRY, OP_SWEEP, SWEEP, Bank, Core,
                         Engine, RingStation, add, bank_commands, bf16, mul, recip16, sqrt16, widen)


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
    for revision in (False, True):
        rng = random.Random(5 + revision)
        core = Core(revision)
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
