#!/usr/bin/env python3
import argparse
import random
import struct
import sys

CANONICAL_NAN = 0x7FC00000
MASK32 = 0xFFFFFFFF

ADD_STORE = 0
FLAG_STORE = 1
CONFIG_WRITE = 2
STATUS_READ = 3

EGRESS_LINE = 0
EGRESS_FLAG = 1
EGRESS_STATUS = 2

REG_WINDOW = 0
REG_IDLE_FLUSH = 1
REG_ADDS_ACCEPTED = 2
REG_LINES_SENT = 3
REG_FLAGS_SENT = 4


# fp32 fields

def unpack(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    sign, exponent, fraction = unpack(x)
    return exponent == 0xFF and fraction != 0


def canon(a):
    sign, exponent, fraction = unpack(a)
    if exponent == 0:
        return sign << 31
    if exponent == 0xFF and fraction != 0:
        return CANONICAL_NAN
    return a


def pack_normal(sign, magnitude, scale):
    # value is magnitude * 2**scale, rounded to nearest even and flushed below the normal range
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        scale += shift
    else:
        quotient = magnitude << (24 - width)
        scale -= 24 - width

    exponent = scale + 150
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (quotient & 0x7FFFFF)


def fadd(a, b):
    sign_a, exp_a, frac_a = unpack(a)
    sign_b, exp_b, frac_b = unpack(b)

    # nan and infinity
    if (exp_a == 0xFF and frac_a) or (exp_b == 0xFF and frac_b):
        return CANONICAL_NAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else CANONICAL_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # zeros, subnormal operands included
    if exp_a == 0 and exp_b == 0:
        return (sign_a & sign_b) << 31
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    # exact sum on a common scale
    low = min(exp_a, exp_b)
    mant_a = (frac_a | 0x800000) << (exp_a - low)
    mant_b = (frac_b | 0x800000) << (exp_b - low)
    total = (-mant_a if sign_a else mant_a) + (-mant_b if sign_b else mant_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return pack_normal(sign, abs(total), low - 150)


def fold(terms):
    value = canon(terms[0])
    for term in terms[1:]:
        value = fadd(value, term)
    return value


# address split

def epoch_bits(banks):
    return 3 if banks == 3 else 4


def min_window(banks):
    return 4096 if banks == 3 else 2048


def split_address(addr, banks):
    line = (addr >> 4) & ((1 << 36) - 1)
    word = (addr >> 2) & 3
    quotient = line // banks
    return {
        "line": line,
        "word": word,
        "bank": line % banks,
        "index": quotient & 0xFF,
        "tag": quotient >> 8,
    }


def rebuild_address(tag, index, bank, banks):
    return ((tag * 256 + index) * banks + bank) * 16


# flits

def make_ingress(kind, address, data=0):
    return (kind << 94) | ((data & MASK32) << 40) | (address & ((1 << 40) - 1))


def decode_ingress(flit):
    return {
        "kind": (flit >> 94) & 3,
        "data": (flit >> 40) & MASK32,
        "address": flit & ((1 << 40) - 1),
    }


def make_egress(kind, address, mask, words):
    flit = (kind << 190) | ((mask & 0xF) << 168) | ((address & ((1 << 40) - 1)) << 128)
    for i, word in enumerate(words):
        flit |= (word & MASK32) << (32 * i)
    return flit


def decode_egress(flit):
    return {
        "kind": (flit >> 190) & 3,
        "reserved": (flit >> 172) & ((1 << 18) - 1),
        "mask": (flit >> 168) & 0xF,
        "address": (flit >> 128) & ((1 << 40) - 1),
        "words": [(flit >> (32 * i)) & MASK32 for i in range(4)],
    }


class Registers:
    def __init__(self, banks):
        self.banks = banks
        self.window = 0
        self.idle_flush = 0
        self.adds_accepted = 0
        self.lines_sent = 0
        self.flags_sent = 0

    def write(self, number, value):
        if number == REG_WINDOW:
            window = value & 0xFFFFFF
            if 0 < window < min_window(self.banks):
                window = min_window(self.banks)
            self.window = window
        elif number == REG_IDLE_FLUSH:
            self.idle_flush = value & 0xFFFF

    def read(self, number):
        return {
            REG_WINDOW: self.window,
            REG_IDLE_FLUSH: self.idle_flush,
            REG_ADDS_ACCEPTED: self.adds_accepted & MASK32,
            REG_LINES_SENT: self.lines_sent & MASK32,
            REG_FLAGS_SENT: self.flags_sent & MASK32,
        }.get(number, 0)


class Block:
    # untimed, so lines leave only on a conflict miss or a flag store

    def __init__(self, banks=4):
        self.banks = banks
        self.reset()

    def reset(self):
        self.registers = Registers(self.banks)
        self.lines = {}

    def evict(self, slot, out):
        bank, index = slot
        line = self.lines.pop(slot)
        mask = 0
        words = [0, 0, 0, 0]
        for word, value in line["words"].items():
            mask |= 1 << word
            words[word] = value
        out.append(make_egress(EGRESS_LINE, rebuild_address(line["tag"], index, bank, self.banks), mask, words))
        self.registers.lines_sent += 1

    def sweep(self, out):
        for slot in sorted(self.lines):
            self.evict(slot, out)

    def step(self, flit):
        out = []
        fields = decode_ingress(flit)
        kind = fields["kind"]

        if kind == ADD_STORE:
            self.registers.adds_accepted += 1
            parts = split_address(fields["address"], self.banks)
            slot = (parts["bank"], parts["index"])
            line = self.lines.get(slot)
            if line is not None and line["tag"] != parts["tag"]:
                self.evict(slot, out)
                line = None
            if line is None:
                line = {"tag": parts["tag"], "words": {}}
                self.lines[slot] = line
            word = parts["word"]
            if word in line["words"]:
                line["words"][word] = fadd(line["words"][word], fields["data"])
            else:
                line["words"][word] = canon(fields["data"])

        elif kind == FLAG_STORE:
            self.sweep(out)
            word = (fields["address"] >> 2) & 3
            words = [0, 0, 0, 0]
            words[word] = fields["data"]
            out.append(make_egress(EGRESS_FLAG, fields["address"] & ~3, 1 << word, words))
            self.registers.flags_sent += 1

        elif kind == CONFIG_WRITE:
            self.registers.write(fields["address"] & 0xF, fields["data"])

        else:
            value = self.registers.read(fields["address"] & 0xF)
            out.append(make_egress(EGRESS_STATUS, fields["address"], 1, [value, 0, 0, 0]))

        return out


# trace checker

class TraceError(Exception):
    pass


class Checker:
    # each egress flit may use only the ingress flits above it in the trace

    def __init__(self, banks=4):
        self.banks = banks
        self.reset()

    def reset(self):
        self.registers = Registers(self.banks)
        self.terms = {}
        self.taken = {}
        self.flags = []
        self.statuses = []
        self.held = []
        self.lines_seen = 0
        self.flags_seen = 0

    def fail(self, line_number, message):
        raise TraceError("line %d: %s" % (line_number, message))

    def ingress(self, flit, line_number):
        # flits behind an unsent flag store wait in the buffer and are decoded after it leaves
        if self.flags:
            self.held.append(flit)
        else:
            self.decode(flit)

    def decode(self, flit):
        fields = decode_ingress(flit)
        kind = fields["kind"]

        if kind == ADD_STORE:
            self.registers.adds_accepted += 1
            word_address = fields["address"] >> 2
            self.terms.setdefault(word_address, []).append(fields["data"])
            self.taken.setdefault(word_address, {0})

        elif kind == FLAG_STORE:
            self.flags.append(fields)

        elif kind == CONFIG_WRITE:
            self.registers.write(fields["address"] & 0xF, fields["data"])

        else:
            number = fields["address"] & 0xF
            if number == REG_LINES_SENT:
                expected = ("range", number, self.lines_seen)
            elif number == REG_FLAGS_SENT:
                expected = ("range", number, self.flags_seen)
            else:
                expected = ("exact", self.registers.read(number))
            self.statuses.append((fields["address"], expected))

    def release(self):
        while self.held and not self.flags:
            self.decode(self.held.pop(0))

    def take_word(self, word_address, value, line_number):
        terms = self.terms.get(word_address)
        if not terms:
            self.fail(line_number, "sum for word address 0x%x with no pending term" % (word_address << 2))
        reachable = set()
        for start in self.taken[word_address]:
            value_so_far = None
            for end in range(start, len(terms)):
                value_so_far = canon(terms[end]) if value_so_far is None else fadd(value_so_far, terms[end])
                if value_so_far == value:
                    reachable.add(end + 1)
        if not reachable:
            self.fail(line_number, "word 0x%08x at 0x%x is no in-order fold of its pending terms" % (value, word_address << 2))
        self.taken[word_address] = reachable

    def egress(self, flit, line_number):
        fields = decode_egress(flit)
        kind = fields["kind"]
        if fields["reserved"]:
            self.fail(line_number, "reserved egress bits set")

        if kind == EGRESS_LINE:
            if fields["address"] & 0xF:
                self.fail(line_number, "line address with bits [3:0] set")
            if fields["mask"] == 0:
                self.fail(line_number, "combined add-store with an empty mask")
            for word in range(4):
                word_address = (fields["address"] >> 2) + word
                if fields["mask"] >> word & 1:
                    self.take_word(word_address, fields["words"][word], line_number)
                elif fields["words"][word]:
                    self.fail(line_number, "nonzero data in word %d outside the mask" % word)
            self.lines_seen += 1

        elif kind == EGRESS_FLAG:
            if not self.flags:
                self.fail(line_number, "flag store with none pending")
            flag = self.flags.pop(0)
            word = (flag["address"] >> 2) & 3
            words = [0, 0, 0, 0]
            words[word] = flag["data"]
            expected = make_egress(EGRESS_FLAG, flag["address"] & ~3, 1 << word, words)
            if flit != expected:
                self.fail(line_number, "flag store fields differ, expected %048x" % expected)
            for word_address, terms in self.terms.items():
                if len(terms) not in self.taken[word_address]:
                    self.fail(line_number, "flag store sent before every older sum of 0x%x" % (word_address << 2))
                self.taken[word_address] = {len(terms)}
            self.flags_seen += 1
            self.release()

        elif kind == EGRESS_STATUS:
            if not self.statuses:
                self.fail(line_number, "status reply with no status read")
            address, expected = self.statuses.pop(0)
            if fields["address"] != address or fields["mask"] != 1 or any(fields["words"][1:]):
                self.fail(line_number, "status reply fields differ")
            value = fields["words"][0]
            if expected[0] == "exact":
                if value != expected[1]:
                    self.fail(line_number, "status value 0x%x, expected 0x%x" % (value, expected[1]))
            else:
                high = self.lines_seen if expected[1] == REG_LINES_SENT else self.flags_seen
                if not expected[2] <= value <= high:
                    self.fail(line_number, "status value %d outside %d..%d" % (value, expected[2], high))

        else:
            self.fail(line_number, "egress kind 3")

    def finish(self, allow_pending, line_number):
        if self.statuses:
            self.fail(line_number, "%d status reads unanswered" % len(self.statuses))
        if self.flags:
            self.fail(line_number, "%d flag stores unsent" % len(self.flags))
        if self.held:
            self.fail(line_number, "%d flits never decoded" % len(self.held))
        if allow_pending:
            return
        for word_address, terms in self.terms.items():
            if len(terms) not in self.taken[word_address]:
                self.fail(line_number, "terms of 0x%x never reached egress" % (word_address << 2))


def check_trace(lines, banks=4, allow_pending=False):
    checker = Checker(banks)
    number = 0
    for number, text in enumerate(lines, 1):
        text = text.split("#")[0].split("//")[0].strip()
        if not text:
            continue
        fields = text.split()
        tag = fields[0].upper()
        if tag == "R":
            checker.reset()
            continue
        if len(fields) != 2 or tag not in ("I", "E"):
            raise TraceError("line %d: expected 'I HEX', 'E HEX' or 'R'" % number)
        flit = int(fields[1], 16)
        if tag == "I":
            checker.ingress(flit, number)
        else:
            checker.egress(flit, number)
    checker.finish(allow_pending, number)


def write_trace(ingress, banks=4):
    block = Block(banks)
    lines = []
    for flit in ingress:
        lines.append("I %024x" % flit)
        for out in block.step(flit):
            lines.append("E %048x" % out)
    return lines


# self-test

def as_float(x):
    return struct.unpack("<f", struct.pack("<I", x))[0]


def host_fadd(a, b):
    total = as_float(a) + as_float(b)
    try:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return None


def random_normal(rng, exponent_low=1, exponent_high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(exponent_low, exponent_high) << 23) | rng.getrandbits(23)


KNOWN_SUMS = [
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000001, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x807FFFFF, 0x3F800000, 0x3F800000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x3F800000, 0x4B800000, 0x4B800000),
    (0x3FC00000, 0x4B800000, 0x4B800001),
    (0x40400000, 0x4B800000, 0x4B800002),
    (0x7F800000, 0xFF800000, CANONICAL_NAN),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7FC00001, 0x3F800000, CANONICAL_NAN),
    (0xFFFFFFFF, 0x7F800000, CANONICAL_NAN),
    (0x7F800001, 0x00000000, CANONICAL_NAN),
    (0x00800000, 0x80000001, 0x00800000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x00800003, 0x80800000, 0x00000000),
    (0x01000001, 0x81000000, 0x00000000),
    (0x01000003, 0x81000000, 0x00000000),
    (0x01800000, 0x81000001, 0x00FFFFFE),
    (0x80800003, 0x00800000, 0x80000000),
]


def self_test_fadd():
    failures = 0
    for a, b, expected in KNOWN_SUMS:
        for x, y in ((a, b), (b, a)):
            got = fadd(x, y)
            if got != expected:
                print("fadd(%08x, %08x) = %08x, expected %08x" % (x, y, got, expected))
                failures += 1

    rng = random.Random(1)
    checked = 0
    for n in range(40000):
        if n % 2:
            a = random_normal(rng)
            b = random_normal(rng)
        else:
            exponent = rng.randint(1, 254)
            a = random_normal(rng, max(1, exponent - 30), min(254, exponent + 30))
            b = random_normal(rng, max(1, exponent - 30), min(254, exponent + 30))
        got = fadd(a, b)
        host = host_fadd(a, b)
        if host is None or (host >> 23) & 0xFF == 0:
            continue
        checked += 1
        if got != host:
            print("fadd(%08x, %08x) = %08x, host %08x" % (a, b, got, host))
            failures += 1

    for a in (0x00000001, 0x807FFFFF, 0x7F800001, 0xFFC00000, 0x80000000, 0x3F800000, 0xFF800000):
        host = canon(a)
        sign, exponent, fraction = unpack(a)
        expected = sign << 31 if exponent == 0 else (CANONICAL_NAN if is_nan(a) else a)
        if host != expected:
            print("canon(%08x) = %08x" % (a, host))
            failures += 1

    print("fadd: %d known sums, %d random sums against the host, %d failures" % (2 * len(KNOWN_SUMS), checked, failures))
    return failures


def self_test_address():
    failures = 0
    rng = random.Random(2)
    for banks in (3, 4, 5):
        for _ in range(20000):
            addr = rng.getrandbits(40) & ~3
            parts = split_address(addr, banks)
            rebuilt = rebuild_address(parts["tag"], parts["index"], parts["bank"], banks)
            if rebuilt + parts["word"] * 4 != addr & ~3:
                print("banks %d: 0x%010x rebuilt as 0x%010x" % (banks, addr, rebuilt))
                failures += 1
            if parts["tag"] >> (27 if banks == 3 else 26):
                print("banks %d: tag of 0x%010x too wide" % (banks, addr))
                failures += 1
    print("address: %d failures" % failures)
    return failures


def sample_ingress(rng, banks, count):
    hot = [rng.getrandbits(40) & ~3 for _ in range(6)]
    # two lines in one set of bank 0, so conflict misses happen
    hot.append(rebuild_address(1, 7, 0, banks))
    hot.append(rebuild_address(2, 7, 0, banks) + 8)
    flits = [make_ingress(CONFIG_WRITE, REG_WINDOW, 100), make_ingress(CONFIG_WRITE, REG_IDLE_FLUSH, 0x12345)]
    for n in range(count):
        choice = rng.random()
        if choice < 0.85:
            data = random_normal(rng, 120, 135) if rng.random() < 0.9 else rng.choice([0, 0x80000000, 0x7F800000, 0x7FC01234, 1])
            flits.append(make_ingress(ADD_STORE, rng.choice(hot), data))
        elif choice < 0.92:
            flits.append(make_ingress(STATUS_READ, (rng.getrandbits(36) << 4) | rng.randint(0, 6)))
        else:
            flits.append(make_ingress(FLAG_STORE, rng.getrandbits(40), rng.getrandbits(32)))
    flits.append(make_ingress(FLAG_STORE, 0x1000, 1))
    return flits


def plant(lines, rng, fault):
    lines = list(lines)
    egress = [n for n, text in enumerate(lines) if text.startswith("E")]
    lines_only = [n for n in egress if decode_egress(int(lines[n][2:], 16))["kind"] == EGRESS_LINE]
    flags = [n for n in egress if decode_egress(int(lines[n][2:], 16))["kind"] == EGRESS_FLAG]
    statuses = [n for n in egress if decode_egress(int(lines[n][2:], 16))["kind"] == EGRESS_STATUS]

    if fault == "lost line":
        del lines[rng.choice(lines_only)]
    elif fault == "duplicated line":
        n = rng.choice(lines_only)
        lines.insert(n + 1, lines[n])
    elif fault == "flipped data bit":
        n = rng.choice(lines_only)
        fields = decode_egress(int(lines[n][2:], 16))
        word = [w for w in range(4) if fields["mask"] >> w & 1][0]
        lines[n] = "E %048x" % (int(lines[n][2:], 16) ^ (1 << (32 * word + rng.randint(0, 22))))
    elif fault == "data outside mask":
        n = next(n for n in lines_only if decode_egress(int(lines[n][2:], 16))["mask"] != 0xF)
        fields = decode_egress(int(lines[n][2:], 16))
        word = [w for w in range(4) if not fields["mask"] >> w & 1][0]
        lines[n] = "E %048x" % (int(lines[n][2:], 16) | (1 << (32 * word)))
    elif fault == "flag ahead of an older line":
        n = next(f for f in flags if lines[f - 1].startswith("E") and decode_egress(int(lines[f - 1][2:], 16))["kind"] == EGRESS_LINE)
        lines[n - 1], lines[n] = lines[n], lines[n - 1]
    elif fault == "wrong status value":
        n = next(n for n in statuses if (decode_egress(int(lines[n][2:], 16))["address"] & 0xF) in (0, 1, 2))
        lines[n] = "E %048x" % (int(lines[n][2:], 16) ^ 1)
    elif fault == "wrong line address":
        n = rng.choice(lines_only)
        lines[n] = "E %048x" % (int(lines[n][2:], 16) ^ (1 << (128 + 4 + rng.randint(0, 35))))
    return lines


FAULTS = [
    "lost line",
    "duplicated line",
    "flipped data bit",
    "data outside mask",
    "flag ahead of an older line",
    "wrong status value",
    "wrong line address",
]


def self_test_trace():
    failures = 0
    for banks in (3, 4, 5):
        rng = random.Random(10 + banks)
        trace = write_trace(sample_ingress(rng, banks, 3000), banks)
        try:
            check_trace(trace, banks)
        except TraceError as error:
            print("banks %d: good trace rejected: %s" % (banks, error))
            failures += 1

        for fault in FAULTS:
            bad = plant(trace, rng, fault)
            try:
                check_trace(bad, banks)
                print("banks %d: planted fault '%s' not caught" % (banks, fault))
                failures += 1
            except TraceError as error:
                if banks == 4:
                    print("caught '%s': %s" % (fault, error))

    # terms that can fold to the same value in two ways must still be counted once
    ones = [make_ingress(ADD_STORE, 0x40, 0x3F800000), make_ingress(ADD_STORE, 0x40, 0), make_ingress(ADD_STORE, 0x40, 0)]
    split = ["I %024x" % f for f in ones[:2]] + ["E %048x" % make_egress(EGRESS_LINE, 0x40, 1, [0x3F800000, 0, 0, 0])]
    split += ["I %024x" % ones[2], "E %048x" % make_egress(EGRESS_LINE, 0x40, 1, [0, 0, 0, 0])]
    split += ["I %024x" % make_ingress(FLAG_STORE, 0x80, 5), "E %048x" % make_egress(EGRESS_FLAG, 0x80, 1, [5, 0, 0, 0])]
    try:
        check_trace(split, 4)
    except TraceError as error:
        print("ambiguous fold rejected: %s" % error)
        failures += 1
    twice = split[:3] + ["I %024x" % ones[2], "E %048x" % make_egress(EGRESS_LINE, 0x40, 1, [0x3F800000, 0, 0, 0])] + split[5:]
    try:
        check_trace(twice, 4)
        print("repeated term not caught")
        failures += 1
    except TraceError:
        pass

    print("trace: %d failures" % failures)
    return failures


def self_test():
    failures = self_test_fadd() + self_test_address() + self_test_trace()
    print("self-test %s" % ("passed" if failures == 0 else "FAILED"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Brivet-RAU reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--banks", type=int, default=4, choices=(3, 4, 5))
    parser.add_argument("--allow-pending", action="store_true", help="accept terms still pending at the end of the trace")
    parser.add_argument("--check", metavar="TRACE", help="check a trace of 'I HEX', 'E HEX' and 'R' lines")
    parser.add_argument("--run", metavar="INGRESS", help="print the untimed egress trace for a file of ingress flits")
    parser.add_argument("--fadd", nargs=2, metavar="HEX")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if args.fadd:
        print("%08x" % fadd(int(args.fadd[0], 16), int(args.fadd[1], 16)))
        return 0
    if args.check:
        with open(args.check) as trace:
            try:
                check_trace(trace.readlines(), args.banks, args.allow_pending)
            except TraceError as error:
                print("FAIL %s: %s" % (args.check, error))
                return 1
        print("PASS %s" % args.check)
        return 0
    if args.run:
        with open(args.run) as ingress:
            flits = [int(text.split()[-1], 16) for text in ingress if text.strip() and not text.lstrip().startswith(("#", "//"))]
        print("\n".join(write_trace(flits, args.banks)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
