from fractions import Fraction
from math import isqrt

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
SIGN32 = 0x80000000

ENTRIES = 8192
ENTRY_WORDS = 7
ID_VALUE = 0x4C470001
DISCARD_ID_VALUE = 0x4C470002

SWEEP = 1
ENTRY_READ = 2
ENTRY_WRITE = 3

# COMMAND bit 2 of the discard revision, with code 1
DISCARD = 0x4


# formats

class Format:
    def __init__(self, precision, sign_shift):
        self.precision = precision
        self.fraction_bits = precision - 1
        self.sign_shift = sign_shift

    def decode(self, word):
        sign = (word >> self.sign_shift) & 1
        exponent = (word >> self.fraction_bits) & 0xFF
        fraction = word & ((1 << self.fraction_bits) - 1)
        if exponent == 0xFF:
            return ("nan" if fraction else "inf"), sign, 0, 0
        if exponent == 0:
            return "zero", sign, 0, 0
        significand = (1 << self.fraction_bits) | fraction
        return "normal", sign, significand, exponent - 127 - self.fraction_bits

    def zero(self, sign):
        return sign << self.sign_shift

    def infinity(self, sign):
        return (sign << self.sign_shift) | (0xFF << self.fraction_bits)

    def round(self, sign, significand, exponent):
        # value is significand * 2**exponent, rounded at full precision first
        length = significand.bit_length()
        shift = length - self.precision
        if shift > 0:
            kept = significand >> shift
            rest = significand & ((1 << shift) - 1)
            half = 1 << (shift - 1)
            if rest > half or (rest == half and kept & 1):
                kept += 1
                if kept >> self.precision:
                    kept >>= 1
                    shift += 1
        else:
            kept = significand << -shift
        biased = exponent + shift + self.fraction_bits + 127

        if biased >= 0xFF:
            return self.infinity(sign)
        if biased < 1:
            return self.zero(sign)
        return (sign << self.sign_shift) | (biased << self.fraction_bits) | (kept & ((1 << self.fraction_bits) - 1))


FP32 = Format(24, 31)
BF16 = Format(8, 15)


# operations

def widen(h):
    return (h & 0xFFFF) << 16


def bf16(x):
    kind, sign, significand, exponent = FP32.decode(x)
    if kind == "nan":
        return BF16_NAN
    if kind == "inf":
        return BF16.infinity(sign)
    if kind == "zero":
        return BF16.zero(sign)
    return BF16.round(sign, significand, exponent)


def add(x, y):
    kind_x, sign_x, significand_x, exponent_x = FP32.decode(x)
    kind_y, sign_y, significand_y, exponent_y = FP32.decode(y)
    if "nan" in (kind_x, kind_y):
        return FP32_NAN
    if kind_x == "inf" and kind_y == "inf":
        return FP32.infinity(sign_x) if sign_x == sign_y else FP32_NAN
    if kind_x == "inf":
        return FP32.infinity(sign_x)
    if kind_y == "inf":
        return FP32.infinity(sign_y)
    if kind_x == "zero" and kind_y == "zero":
        return FP32.zero(sign_x & sign_y)
    if kind_x == "zero":
        return FP32.round(sign_y, significand_y, exponent_y)
    if kind_y == "zero":
        return FP32.round(sign_x, significand_x, exponent_x)

    exponent = min(exponent_x, exponent_y)
    total = (-1) ** sign_x * (significand_x << (exponent_x - exponent))
    total += (-1) ** sign_y * (significand_y << (exponent_y - exponent))
    if total == 0:
        return 0
    return FP32.round(int(total < 0), abs(total), exponent)


def mul(x, y):
    kind_x, sign_x, significand_x, exponent_x = FP32.decode(x)
    kind_y, sign_y, significand_y, exponent_y = FP32.decode(y)
    sign = sign_x ^ sign_y
    if "nan" in (kind_x, kind_y):
        return FP32_NAN
    if "inf" in (kind_x, kind_y):
        return FP32_NAN if "zero" in (kind_x, kind_y) else FP32.infinity(sign)
    if "zero" in (kind_x, kind_y):
        return FP32.zero(sign)
    return FP32.round(sign, significand_x * significand_y, exponent_x + exponent_y)


# fraction tables

def _sqrt_fraction(odd, fraction):
    radicand = (128 + fraction) << (8 if odd else 7)
    nearest = (isqrt(4 * radicand) + 1) >> 1
    assert 128 <= nearest < 256
    assert 4 * radicand != (2 * nearest - 1) ** 2
    return nearest - 128


def _recip_fraction(fraction):
    if fraction == 0:
        return 0
    divisor = 128 + fraction
    nearest = (2 * 32768 + divisor) // (2 * divisor)
    assert 128 < nearest < 256
    assert 2 * 32768 != (2 * nearest - 1) * divisor
    return nearest - 128


SQRT_TABLE = [_sqrt_fraction(index >> 7, index & 0x7F) for index in range(256)]
RECIP_TABLE = [_recip_fraction(index) for index in range(128)]


def sqrt16(h):
    h &= 0xFFFF
    sign = h >> 15
    exponent = (h >> 7) & 0xFF
    fraction = h & 0x7F
    if exponent == 0xFF:
        return BF16_NAN if fraction or sign else 0x7F80
    if exponent == 0:
        return 0x0000
    if sign:
        return BF16_NAN

    unbiased = exponent - 127
    root = SQRT_TABLE[((unbiased & 1) << 7) | fraction]
    return (((unbiased >> 1) + 127) << 7) | root


def recip16(h):
    h &= 0xFFFF
    sign = h >> 15
    exponent = (h >> 7) & 0xFF
    fraction = h & 0x7F
    if exponent == 0xFF:
        return BF16_NAN if fraction else BF16.zero(sign)
    if exponent == 0:
        return BF16.infinity(sign)

    unbiased = exponent - 127
    result = -unbiased if fraction == 0 else -unbiased - 1
    if result + 127 < 1:
        return BF16.zero(sign)
    return (sign << 15) | ((result + 127) << 7) | RECIP_TABLE[fraction]


# adam step

def adam_param(p, m, v, g, lr, eps, b1, c1, b2, c2):
    gb = bf16(g)
    m_new = bf16(add(mul(widen(b1), widen(m)), mul(widen(c1), widen(gb))))
    q2 = mul(widen(gb), widen(gb))
    v_new = bf16(add(mul(widen(b2), widen(v)), mul(widen(c2), q2)))
    s = sqrt16(v_new)
    d = add(widen(s), eps)
    r = recip16(bf16(d))
    u = mul(widen(m_new), widen(r))
    t = mul(lr, u)
    p_new = add(p, t ^ SIGN32)
    return p_new, m_new, v_new


def split_param(word):
    return [(word >> 0) & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF,
            (word >> 64) & 0xFFFF, (word >> 80) & 0xFFFF,
            (word >> 96) & 0xFFFF, (word >> 112) & 0xFFFF]


def join_param(p0, p1, m0, m1, v0, v1):
    return p0 | (p1 << 32) | (m0 << 64) | (m1 << 80) | (v0 << 96) | (v1 << 112)


def adam_entry(param, acc, lr, eps, beta1, beta2):
    p0, p1, m0, m1, v0, v1 = split_param(param)
    b1, c1 = beta1 & 0xFFFF, beta1 >> 16
    b2, c2 = beta2 & 0xFFFF, beta2 >> 16
    p0, m0, v0 = adam_param(p0, m0, v0, acc & 0xFFFFFFFF, lr, eps, b1, c1, b2, c2)
    p1, m1, v1 = adam_param(p1, m1, v1, acc >> 32, lr, eps, b1, c1, b2, c2)
    return join_param(p0, p1, m0, m1, v0, v1)


def accumulate(acc, grad, dirty=True):
    if not dirty:
        acc = 0
    a0 = add(acc & 0xFFFFFFFF, widen(grad & 0xFFFF))
    a1 = add(acc >> 32, widen(grad >> 16))
    return a0 | (a1 << 32)


def lookup(param):
    return bf16(param & 0xFFFFFFFF) | (bf16((param >> 32) & 0xFFFFFFFF) << 16)


# engine

class Engine:
    def __init__(self, or_writes=False, entries=ENTRIES):
        # the sram has no reset, so scripts must write every entry they check
        self.or_writes = or_writes
        self.params = [0] * entries
        self.accs = [0] * entries
        self.dirty = [False] * entries

    def _store(self, memory, index, word):
        memory[index] = memory[index] | word if self.or_writes else word

    def core_reset(self):
        self.dirty = [False] * len(self.dirty)

    def lookup(self, index):
        return lookup(self.params[index])

    def accumulate(self, index, grad):
        self._store(self.accs, index, accumulate(self.accs[index], grad, self.dirty[index]))
        self.dirty[index] = True

    def sweep(self, lr, eps, beta1, beta2, discard=False, order=None):
        # a discard sweep clears the same flags and writes no parameter word
        for index in range(len(self.dirty)) if order is None else order:
            if self.dirty[index]:
                if not discard:
                    param = adam_entry(self.params[index], self.accs[index], lr, eps, beta1, beta2)
                    self._store(self.params, index, param)
                self.dirty[index] = False

    def entry_read(self, index):
        param = self.params[index]
        acc = self.accs[index] if self.dirty[index] else 0
        words = [(param >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
        words += [acc & 0xFFFFFFFF, acc >> 32, int(self.dirty[index])]
        return words

    def entry_write(self, index, words):
        param = sum((words[k] & 0xFFFFFFFF) << (32 * k) for k in range(4))
        self._store(self.params, index, param)
        self._store(self.accs, index, (words[4] & 0xFFFFFFFF) | ((words[5] & 0xFFFFFFFF) << 32))
        self.dirty[index] = bool(words[6] & 1)


# bank command port

BANKS = 8
BANK_ENTRIES = ENTRIES // BANKS

OP_WRITE = 0
OP_READ = 1
OP_SWEEP = 2
OP_ENTRY = 3


def bank_commands(code, index, words, discard_revision=False, discard=False):
    # the sequencer's command words in order, as (bank, op, addr, data), bank None for all eight
    bank = index & 7
    entry = (index >> 3) & 0x3FF
    if code == SWEEP:
        sweep_data = words[4]
        if discard_revision:
            sweep_data = (words[4] & ~1) | int(discard)
        return [(None, OP_WRITE, k, words[k]) for k in range(4)] + [(None, OP_SWEEP, 0, sweep_data)]
    if code == ENTRY_WRITE:
        return [(bank, OP_WRITE, 4 + k, words[k]) for k in range(ENTRY_WORDS)] + [(bank, OP_ENTRY, 0, (1 << 10) | entry)]
    return [(bank, OP_ENTRY, 0, entry)] + [(bank, OP_READ, 4 + k, words[0]) for k in range(ENTRY_WORDS)]


class Bank:
    def __init__(self, discard_revision=False, adam_lanes=1):
        self.discard_revision = discard_revision
        self.adam_lanes = adam_lanes
        self.engine = Engine(entries=BANK_ENTRIES)
        self.words = [0] * 11
        self.discard = False
        self.status = 0

    def core_reset(self):
        self.engine.core_reset()
        self.discard = False
        self.status = 0

    def command(self, op, addr, data):
        data &= 0xFFFFFFFF
        if op == OP_WRITE:
            if addr < 10:
                self.words[addr] = data
            elif addr == 10:
                self.words[10] = data & 1
        elif op == OP_READ:
            self.status = self.words[addr] if addr <= 10 else 0
        elif op == OP_SWEEP:
            # the released bank has no discard register and ignores cmd_data
            self.discard = self.discard_revision and bool(data & 1)
            order = [entry for _, entry in self.sweep_timing().writes]
            self.engine.sweep(*self.words[:4], discard=self.discard, order=order)
        elif data >> 10 & 1:
            self.engine.entry_write(data & 0x3FF, self.words[4:])
        else:
            self.words[4:] = self.engine.entry_read(data & 0x3FF)

    def sweep_timing(self):
        dirty = [entry for entry in range(BANK_ENTRIES) if self.engine.dirty[entry]]
        return sweep_timing(dirty, self.adam_lanes)


class Core:
    # the engine behind the sequencer and the eight bank command ports
    def __init__(self, discard_revision=False, adam_lanes=1):
        self.discard_revision = discard_revision
        self.banks = [Bank(discard_revision, adam_lanes) for _ in range(BANKS)]
        self.words = [0] * ENTRY_WORDS

    def core_reset(self):
        for bank in self.banks:
            bank.core_reset()

    def lookup(self, index):
        return self.banks[index & 7].engine.lookup(index >> 3)

    def accumulate(self, index, grad):
        self.banks[index & 7].engine.accumulate(index >> 3, grad)

    def run(self, code, index, words, discard=False):
        words = list(words)
        for bank, op, addr, data in bank_commands(code, index, words, self.discard_revision, discard):
            for number in range(BANKS) if bank is None else [bank]:
                self.banks[number].command(op, addr, data)
            if op == OP_READ:
                words = words[1:] + [self.banks[bank].status]
        self.words = words
        return words


# sweep timing of one bank
# edges are counted from the edge at which sts_busy rises

PAIR_ENTRIES = 256
SCAN_GROUP = 32
FIRST_READ = 4
READ_SPACING = 2
WRITE_DELAY = 15


class SweepTiming:
    def __init__(self, lanes, reads, scan_ends):
        self.lanes = lanes
        self.reads = reads
        self.counts = [len(entries) for entries in lanes]
        self.writes = sorted((edge + WRITE_DELAY, entry)
                             for entries, edges in zip(lanes, reads) for entry, edge in zip(entries, edges))
        write_edges = [edge for edge, _ in self.writes]
        self.span = write_edges[-1] - write_edges[0] if write_edges else 0
        self.busy = max(write_edges[-1:] + scan_ends) + 1

    @property
    def rate(self):
        # the rate figure, 100 x N over the cycles from the first to the N-th parameter write and
        # one write slot, since the lanes write in pairs at one edge
        return Fraction(100 * len(self.writes), self.span + READ_SPACING) if self.span else Fraction(0)


def lane_of(entry, lanes=2):
    return (entry // PAIR_ENTRIES) % lanes


def lane_group(entry, lanes=2):
    # a lane scans its own pairs in increasing order, 32 flags a group
    pair = entry // PAIR_ENTRIES
    return (pair // lanes) * (PAIR_ENTRIES // SCAN_GROUP) + (entry % PAIR_ENTRIES) // SCAN_GROUP


def lane_entries(dirty, lanes=2):
    order = [[] for _ in range(lanes)]
    for entry in sorted(set(dirty)):
        order[lane_of(entry, lanes)].append(entry)
    return order


def lane_schedule(entries, lanes=2):
    # a clean group costs one scan cycle, but reads fall on every second edge, so an odd
    # run of clean groups rounds up after a pick at an odd edge and down otherwise
    reads = []
    previous_read = FIRST_READ - READ_SPACING
    previous_group = -1
    odd_pick = False
    for entry in entries:
        group = lane_group(entry, lanes)
        if group == previous_group:
            previous_read += READ_SPACING
            odd_pick = False
        else:
            clean = group - previous_group - 1
            previous_read += READ_SPACING + 2 * ((clean + int(odd_pick)) // 2)
            odd_pick = (clean + int(odd_pick)) % 2 == 1
        previous_group = group
        reads.append(previous_read)

    # the scan loads the groups after the last pick one a cycle
    groups = BANK_ENTRIES // (SCAN_GROUP * lanes)
    last_pick = reads[-1] - (1 if odd_pick else 2) if reads else 0
    scan_end = max(last_pick + groups - 1 - previous_group, reads[-1] if reads else 0)
    return reads, scan_end


def lane_reads(entries, lanes=2):
    return lane_schedule(entries, lanes)[0]


def sweep_timing(dirty, lanes=2):
    order = lane_entries(dirty, lanes)
    schedules = [lane_schedule(entries, lanes) for entries in order]
    return SweepTiming(order, [reads for reads, _ in schedules], [end for _, end in schedules])


def sweep_length(counts):
    # the specification's length from the first to the last parameter write, for lanes
    # whose dirty entries leave no clean group between them and at most one before the first
    longest = max(counts)
    return 2 * (longest - 1) if longest else 0


def sweep_busy(counts):
    # edges from the rise of sts_busy to its fall under the same condition, with two lanes
    longest = max(counts)
    return 2 * longest + FIRST_READ + WRITE_DELAY - 1 if longest else BANK_ENTRIES // (SCAN_GROUP * len(counts)) + 1


def two_lane_sweep(dirty):
    # each lane's entries in sweep order and the sweep's length by the specification
    order = lane_entries(dirty, 2)
    return order, sweep_length([len(entries) for entries in order])


# register ring

COMMAND = 0x001
STATUS = 0x002
LR = 0x004
EPS = 0x005
BETA1 = 0x006
BETA2 = 0x007
INDEX = 0x008
WDATA = 0x010
RDATA = 0x018

READ_REQUEST = 0
WRITE_REQUEST = 1
READ_RESPONSE = 2
WRITE_RESPONSE = 3

OPERANDS = [LR, EPS, BETA1, BETA2, INDEX] + [WDATA + k for k in range(ENTRY_WORDS)]


def id_value(discard_revision=False, adam_lanes=1):
    # bits 15:8 hold the Adam lanes minus one, bits 7:0 the function revision
    return 0x4C470000 | ((adam_lanes - 1) << 8) | (2 if discard_revision else 1)


class RingStation:
    def __init__(self, engine=None, ring_id=0, discard_revision=False, adam_lanes=1):
        assert adam_lanes == 1 or discard_revision, "the two-lane derivative carries the discard function"
        self.engine = engine if engine is not None else Engine()
        self.ring_id = ring_id
        self.discard_revision = discard_revision
        self.adam_lanes = adam_lanes
        self.core_in_reset = False
        self.core_command = None
        self.ring_reset()

    def ring_reset(self):
        # a command already in the core still runs, but the ring no longer waits for it
        self.registers = {address: 0 for address in OPERANDS + [RDATA + k for k in range(ENTRY_WORDS)]}
        self.command = 0
        self.busy = False
        self.done = False
        self.aborted = False

    @property
    def ready(self):
        return not self.busy and self.core_command is None and not self.core_in_reset

    def status(self):
        return (int(self.busy) | (int(self.done) << 1) | (int(self.aborted) << 2)
                | (int(self.core_in_reset) << 3) | (int(self.ready) << 4))

    def read(self, address):
        if address == 0x000:
            return id_value(self.discard_revision, self.adam_lanes)
        if address == COMMAND:
            return self.command
        if address == STATUS:
            return self.status()
        return self.registers.get(address, 0)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == COMMAND:
            self._write_command(data)
        elif address == INDEX:
            self.registers[INDEX] = data & 0x1FFF
        elif address in OPERANDS:
            self.registers[address] = data
        return self.read(address)

    def _write_command(self, data):
        code = data & 3
        discard = self.discard_revision and code == SWEEP and bool(data & DISCARD)
        if code and self.ready:
            self.command = code | (DISCARD if discard else 0) | SIGN32
            self.core_command = (code, discard, {address: self.registers[address] for address in OPERANDS})
            self.busy = True
            self.done = False
            self.aborted = False
        else:
            self.command &= 7

    def frame(self, frame):
        kind = (frame >> 44) & 3
        engine = (frame >> 42) & 3
        address = (frame >> 32) & 0x3FF
        if kind >= READ_RESPONSE or engine != self.ring_id:
            return frame
        if kind == WRITE_REQUEST:
            data = self.write(address, frame & 0xFFFFFFFF)
        else:
            data = self.read(address)
        return ((kind + 2) << 44) | (engine << 42) | (address << 32) | data

    def finish_command(self):
        if self.core_command is None:
            return
        code, discard, held = self.core_command
        self.core_command = None
        index = held[INDEX] & 0x1FFF
        words = None
        if code == SWEEP:
            self.engine.sweep(held[LR], held[EPS], held[BETA1], held[BETA2], discard)
        elif code == ENTRY_READ:
            words = self.engine.entry_read(index)
        elif code == ENTRY_WRITE:
            self.engine.entry_write(index, [held[WDATA + k] for k in range(ENTRY_WORDS)])

        if not self.busy:
            return
        if words is not None:
            for k in range(ENTRY_WORDS):
                self.registers[RDATA + k] = words[k]
        self.busy = False
        self.done = True

    def set_core_reset(self, active):
        self.core_in_reset = active
        if not active:
            return
        self.engine.core_reset()
        self.core_command = None
        if self.busy:
            self.busy = False
            self.aborted = True
