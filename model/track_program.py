"""Tracking solver program"""

import argparse
import math
import os
import sys

from . import calibration as cal
from . import tracking as tr

# Machine sizes
WORD = 36
OPERAND = 35
ACC_WIDTH = 76
SHIFTED = 60
REGISTERS = 512
PROGRAM_WORDS = 2048
RING = 21
POWERS = 34
FIRST, LAST = tr.TRACK_FIRST, tr.TRACK_LAST

# Instruction types
MUL, PUT, IDX, IO, BR, UNIT, FLAG = range(7)

# Base of the accumulator update
ZERO, ACC, SHR, RINGB = range(4)

# Write modes
PLAIN, LIMB, SAT32, SAT35 = 0, 1, 2, 4

# Index registers and their sources
X, Y, K, C, H, S = range(6)
IMM, FROM_ACC, FROM_C, FROM_K, FROM_S, SELF, K_WORD, K_BIT = range(8)

# Shift amount sources, and the immediate amount that asks for the bit length
AMT_IMM, AMT_X, AMT_Y, AMT_H = range(4)
BITLEN = 63

# Input and output operations
SUMREAD, ROMREAD, RINGCLEAR = range(3)

# Branch kinds and conditions
JUMP, CALL, RETURN = range(3)
(ALWAYS, NEGATIVE, NOT_NEGATIVE, POSITIVE, NOT_POSITIVE, IS_ZERO, NOT_ZERO, STICKY, NOT_STICKY,
 C_DIFFERENT, K_DIFFERENT, S_SET, SATURATED, ODD, EVEN, NEVER) = range(16)

# Unit operations
WAIT, ROOT, DIVISOR, DIVIDEND, DIVRUN, WAITUNITS = range(6)

# Flag operations and output flags
STICKY_CLEAR, STICKY_SET, OUT_SET, OUT_RESULT, OUT_PAIRS, OUT_CLEAR, OUT_DONE, OUT_HELD = range(8)
FEW, REJECTED, CLAMPED, AT_WINDOW, CORRELATED, HELD0, HELD1, HELD2, CHANGED = range(9)

# External operands
EXT_SUM_LOW = 0
EXT_SUM_HIGH = 4
EXT_ROM = 8
EXT_ROOT, EXT_QUOTIENT, EXT_REMAINDER = 20, 21, 22
EXT_THETA, EXT_REFERENCE, EXT_BLOCKS, EXT_SHIFT = 25, 28, 31, 32
EXT_WINDOW, EXT_STEP = 33, 36


class RangeFault(Exception):
    """A value left the width that the machine keeps for it."""


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def delay_of(word):
    kind = word >> 33
    if kind in (PUT, FLAG):
        return field(word, 19, 15)
    if kind == IDX:
        return field(word, 16, 12)
    if kind == IO:
        return field(word, 18, 14)
    if kind == UNIT and field(word, 32, 30) not in (WAIT, WAITUNITS):
        return field(word, 12, 8)
    return 0


def condition_met(cond, machine):
    acc = machine.acc
    table = {
        ALWAYS: True, NEGATIVE: acc < 0, NOT_NEGATIVE: acc >= 0, POSITIVE: acc > 0,
        NOT_POSITIVE: acc <= 0, IS_ZERO: acc == 0, NOT_ZERO: acc != 0,
        STICKY: machine.sticky, NOT_STICKY: not machine.sticky,
        S_SET: machine.index[S] & 1 == 1, SATURATED: machine.saturated,
        ODD: acc & 1 == 1, EVEN: acc & 1 == 0, NEVER: False,
    }
    return table[cond]


# Assembler

class Op:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.fields = fields
        self.label = None
        self.delay = 0

    def encode(self, labels):
        f = self.fields
        word = self.kind << 33
        if self.kind == MUL:
            if f["b"] > 0xFF:
                raise ValueError("second operand register beyond its 8-bit field")
            amount = BITLEN if f["bitlen"] else f["amount"]
            word |= f["a"] << 24 | f["b"] << 16 | f["ext"] << 15
            word |= f["xa"] << 14 | f["xb"] << 13 | f["base"] << 11 | f["neg"] << 10
            word |= f["pshift"] << 9 | f["round"] << 8
            word |= f["amount_source"] << 6 | amount
        elif self.kind == PUT:
            word |= f["dest"] << 24 | f["xd"] << 23 | f["mode"] << 20 | self.delay << 15
        elif self.kind == IDX:
            word |= f["target"] << 30 | f["source"] << 27 | (f["imm"] & 0x3FF) << 17 | self.delay << 12
        elif self.kind == IO:
            word |= f["io"] << 31 | self.delay << 14
            if f["io"] == SUMREAD:
                word |= f["part"] << 29 | f["slot"] << 27 | (f["offset"] & 0xFF) << 19
            elif f["io"] == ROMREAD:
                word |= f["slot"] << 28 | f["term"] << 26 | f["image"] << 25
        elif self.kind == BR:
            target = labels[f["target"]] if f.get("target") is not None else 0
            word |= f["branch"] << 31 | f["cond"] << 27 | (f.get("imm", 0) & 0x3FF) << 17 | target
        elif self.kind == UNIT:
            word |= f["unit"] << 30
            if f["unit"] == WAIT:
                word |= f["cycles"] << 17
            else:
                word |= self.delay << 8
            if f["unit"] == DIVRUN:
                word |= (f["pointer"] & 0xFF) << 22 | f["count"] << 14 | f["add_x"] << 13
        elif self.kind == FLAG:
            word |= f["flag"] << 29 | self.delay << 15
            if f["flag"] == STICKY_SET:
                word |= f["cond"] << 25
            elif f["flag"] == OUT_SET:
                word |= f["mask"] << 20
            elif f["flag"] == OUT_RESULT:
                word |= f["term"] << 27
        return word


class Asm:
    """Program builder that places the waits the pipeline needs."""

    def __init__(self):
        self.ops = []
        self.labels = {}
        self.names = {}
        self.groups = {}
        self.constants = {}
        self.init = {}
        self.next_register = 0
        self.time = 0
        self.ready = {}
        self.last_alu = -10
        self.pending = 0
        self.io_pending = 0
        self.serial = 0

        # Keep the powers of two and the constants at fixed places
        self.power = self.array("power", POWERS, [1 << j for j in range(POWERS)])
        self.const_next = self.next_register
        self.next_register += 32
        self.zero = self.const(0)
        self.one = self.const(1)

    # Registers

    def array(self, name, count, values=None):
        base = self.next_register
        self.next_register += count
        if self.next_register > REGISTERS:
            raise ValueError("register file full")
        for i in range(count):
            self.groups[base + i] = name
            if values is not None:
                self.init[base + i] = values[i]
        self.names[name] = base
        return base

    def reg(self, name):
        return self.array(name, 1)

    def const(self, value):
        # Constants sit low, where every operand field reaches them
        if value not in self.constants:
            address = self.const_next
            self.const_next += 1
            if self.const_next > self.names["power"] + POWERS + 32:
                raise ValueError("too many constants")
            self.groups[address] = "const"
            self.init[address] = value
            self.constants[value] = address
        return self.constants[value]

    def unique(self, stem):
        self.serial += 1
        return "%s_%d" % (stem, self.serial)

    # Scheduling

    def _need(self, key, time):
        self.ready[key] = max(self.ready.get(key, -100), time)

    def _wait_for(self, time):
        if time <= self.time:
            return
        cycles = time - self.time
        self.time = time

        # Fold the wait into the op before, unless a label or a product sits between
        last = self.ops[-1] if self.ops else None
        if (last is not None and len(self.ops) not in self.labels.values()
                and last.kind in (PUT, IDX, IO, FLAG, UNIT)
                and not (last.kind == UNIT and last.fields["unit"] in (WAIT, WAITUNITS))):
            room = min(cycles, 31 - last.delay)
            last.delay += room
            cycles -= room
        if cycles:
            self.ops.append(Op(UNIT, unit=WAIT, cycles=cycles))

    def _emit(self, op):
        self.ops.append(op)
        self.pending = max(self.pending, self.time + 6)
        self.time += 1

    def drain(self):
        self._wait_for(max(self.pending, self.io_pending))
        self.ready = {}
        self.last_alu = -10

    def _interlock(self):
        # The hardware holds a branch until every op before it has retired
        self._wait_for(self.io_pending - 1)
        self.time = max(self.time, self.pending)
        self.ready = {}
        self.last_alu = -10
        self.pending = 0
        self.io_pending = 0

    def label(self, name):
        self.drain()
        self.labels[name] = len(self.ops)
        self.time = 0
        self.pending = 0
        self.io_pending = 0

    # Operations

    def mul(self, a, b, base=ACC, neg=False, pshift=False, xa=False, xb=False, shift=None, rnd=False,
            bitlen=False, amount=0, amount_source=AMT_IMM):
        """Accumulate a product: a is a register or ('ext', n), b a register."""
        earliest = self.time
        ext = isinstance(a, tuple)
        a_field = a[1] if ext else a
        if ext:
            source = a[1]
            if source < EXT_ROM:
                earliest = max(earliest, self.ready.get(("slot", source & 3), -100))
            elif source < EXT_ROOT:
                earliest = max(earliest, self.ready.get(("rom", (source - EXT_ROM) >> 1), -100))
        else:
            earliest = max(earliest, self.ready.get(("group", self.groups[a]), -100))
            if xa:
                earliest = max(earliest, self.ready.get(("index", X), -100))
        earliest = max(earliest, self.ready.get(("group", self.groups[b]), -100))
        if xb:
            earliest = max(earliest, self.ready.get(("index", Y), -100))
        if shift is not None or bitlen:
            base = SHR
            amount = shift if isinstance(shift, int) else 0
            if shift in ("x", "y", "h"):
                amount_source = {"x": AMT_X, "y": AMT_Y, "h": AMT_H}[shift]
                register = {"x": X, "y": Y, "h": H}[shift]
                earliest = max(earliest, self.ready.get(("index", register), -100) - 4)
        self._wait_for(earliest)
        if base == SHR and self.last_alu == self.time - 1:
            self.time += 1
        self._emit(Op(MUL, a=a_field, b=b, ext=int(ext), xa=int(xa), xb=int(xb), base=base,
                      neg=int(neg), pshift=int(pshift), bitlen=int(bitlen), round=int(rnd),
                      amount_source=amount_source, amount=amount))
        self.last_alu = self.time - 1

    def put(self, dest, mode=PLAIN, xd=False):
        self._emit(Op(PUT, dest=dest, xd=int(xd), mode=mode))
        self._need(("group", self.groups[dest]), self.time - 1 + 6)

    def idx(self, target, source, imm=0):
        self._emit(Op(IDX, target=target, source=source, imm=imm))
        self._need(("index", target), self.time - 1 + 6)

    def sumread(self, part, slot, offset=0):
        self._emit(Op(IO, io=SUMREAD, part=part, slot=slot, offset=offset))
        self._need(("slot", slot), self.time - 1 + 8)
        self.io_pending = max(self.io_pending, self.time - 1 + 8)

    def romread(self, slot, term, image):
        self._emit(Op(IO, io=ROMREAD, slot=slot, term=term, image=int(image)))
        self._need(("rom", slot), self.time - 1 + 8)
        self.io_pending = max(self.io_pending, self.time - 1 + 8)

    def ringclear(self):
        self._emit(Op(IO, io=RINGCLEAR))

    def branch(self, cond, target, kind=JUMP, imm=0):
        self._interlock()
        self._emit(Op(BR, branch=kind, cond=cond, target=target, imm=imm))
        self.pending = 0

    def jump(self, target):
        self.branch(ALWAYS, target)

    def call(self, target):
        self.branch(ALWAYS, target, CALL)
        self.time = 0
        self.ready = {}

    def ret(self):
        self._interlock()
        self._emit(Op(BR, branch=RETURN, cond=ALWAYS, target=None))
        self.pending = 0

    def unit(self, operation, **fields):
        self._emit(Op(UNIT, unit=operation, **fields))

    def waitunits(self):
        self._interlock()
        self._emit(Op(UNIT, unit=WAITUNITS))
        self.pending = 0
        self.ready = {key: value for key, value in self.ready.items() if key[0] != "unit"}

    def flag(self, operation, **fields):
        self._emit(Op(FLAG, flag=operation, **fields))

    def assemble(self):
        words = [op.encode(self.labels) for op in self.ops]
        if len(words) > PROGRAM_WORDS:
            raise ValueError("program of %d words is too long" % len(words))
        registers = [0] * REGISTERS
        for address, value in self.init.items():
            registers[address] = value
        return words, registers


# Program

def build():
    a = Asm()
    one, zero, power = a.one, a.zero, a.power
    mul, put, idx = a.mul, a.put, a.idx

    def p(j):
        return power + j

    def const(v):
        return a.const(v)

    def ext(n):
        return ("ext", n)

    def shr(amount, rnd=False):
        mul(zero, zero, shift=amount, rnd=rnd)

    # Operands of the second port first, where its 8-bit field reaches them
    theta = a.array("theta", 3)
    nk = a.array("nk", 36)
    bn = a.array("bn", 9)
    gain = a.array("gain", 3)
    applied = a.array("applied", 3)
    bnadj = a.array("bnadj", 6)
    full = a.array("full", 3)
    wsum = a.reg("wsum")
    model_list = []
    for word in tr.model_words():
        model_list += [word, 0, 0]
    models = a.array("models", 9, model_list)
    reference = a.array("reference", 3)
    length_l = a.reg("blocks")
    length = a.reg("length")
    floor = a.array("floor", 2)
    strong = a.array("strong", 2)
    uv = a.array("uv", 2)
    cross0 = a.array("cross0", 2)
    over8 = a.reg("over8")
    over16 = a.reg("over16")
    bound = a.reg("bound")
    gb = a.array("gb", 4)
    dd = a.array("d", 4)
    ruv = a.array("ruv", 2)
    rounding = a.array("rounding", 2)
    cc = a.array("c", 2)
    mm = a.array("m", 6)
    weight = a.reg("weight")
    bitmap = a.array("bitmap", 14)
    error = a.array("error", 2)

    # Solve phase values, wide ones as 32-bit limbs, low limb first
    wide = a.array("wide", 30)
    nwide, bwide, swide = wide, wide + 18, wide + 27
    windows = a.array("windows", 3)
    steps = a.array("steps", 3)
    hlimbs = a.array("hlimbs", 2)
    ewide = a.array("ewide", 3)
    qcount = a.reg("qcount")
    tshift = a.reg("tshift")
    xshift = a.reg("xshift")
    candidate = a.reg("candidate")
    nn, kk = nk, nk + 18
    need = a.array("need", 9)
    lefts = a.array("lefts", 4)
    mw = a.array("mw", 2)
    terms = a.reg("terms")
    seen = a.reg("seen")
    free = a.reg("free")
    limited = a.reg("limited")
    fixed = a.reg("fixed")
    newapplied = a.array("newapplied", 3)
    radj = a.array("radj", 2)
    numlow = a.reg("numlow")
    half = a.reg("half")
    fitout = a.reg("fitout")
    fit = a.array("fit", 3)
    move = a.reg("move")
    clamp = a.reg("clamp")
    satv = a.reg("satv")
    value = a.reg("value")
    bits = a.reg("bits")
    newtheta = a.array("newtheta", 3)
    shiftm = a.reg("shiftm")
    step_flags = a.reg("stepflags")

    # Limits of the pivot tests: Pi << 40 as limbs, M of the chain image, M = 0 for the noise alone
    limits = []
    for word in tr.pivot_words():
        limits += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, word >> 64]
    limit_words = a.array("limits", 9, limits)
    det, pair = lefts, lefts + 2

    pairs = [(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]
    npos = {pq: i for i, pq in enumerate(pairs)}

    def n_of(p, q):
        return nn + 3 * npos[(min(p, q), max(p, q))]

    def k_of(p, q):
        return kk + 3 * npos[(min(p, q), max(p, q))]

    def load_sum(slot, scale=None, neg=False, base=ZERO):
        factor = one if scale is None else scale
        mul(ext(EXT_SUM_LOW + slot), factor, base=base, neg=neg)
        mul(ext(EXT_SUM_HIGH + slot), factor, neg=neg, pshift=True)

    def load_wide(limbs, neg=False, base=ZERO, xa=False):
        mul(limbs, one, base=base, neg=neg, xa=xa)
        mul(limbs + 1, one, neg=neg, pshift=True, xa=xa)
        mul(limbs + 2, p(32), neg=neg, pshift=True, xa=xa)

    def put_wide(limbs, count, xd=False):
        for i in range(count - 1):
            put(limbs + i, LIMB, xd=xd)
            shr(32)
        put(limbs + count - 1, xd=xd)

    def loop_start():
        idx(X, IMM, 0)
        idx(C, IMM, 0)

    def loop_end(name, count, stride=1):
        idx(X, SELF, stride)
        idx(C, SELF, 1)
        a.branch(C_DIFFERENT, name, imm=count)

    def move_value(dest, source, mode=PLAIN):
        mul(source, one, base=ZERO)
        put(dest, mode)

    def set_index(target, register, imm=0):
        mul(register, one, base=ZERO)
        idx(target, FROM_ACC, imm)

    def set_index_ext(target, source, imm=0):
        mul(ext(source), one, base=ZERO)
        idx(target, FROM_ACC, imm)

    def test_bit(mask, bit):
        mul(mask, one, base=ZERO)
        shr(bit)

    def rounding_terms():
        # Take the bank's own rounding d of both bins and parts
        for i, (image, part) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            for term in range(3):
                mul(ext(EXT_ROM + 2 * (2 * term + image) + part), theta + term,
                    base=ZERO if term == 0 else ACC)
            shr(24, rnd=True)
            put(gb + i)
        for i, (image, part) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            mul(gb + i, p(24), base=ZERO)
            for term in range(3):
                mul(ext(EXT_ROM + 2 * (2 * term + image) + part), theta + term, neg=True)
            put(dd + i)

    def error_terms():
        # Add the squared errors of the step before, whose m and c are still held. The
        # first call sees zeros and adds nothing.
        for part in range(2):
            mul(cc + part, p(20), base=ZERO)
            for term in range(3):
                mul(mm + 2 * term + part, full + term, neg=True)
            mul(const((1 << 19) - 1), one)
            shr(20)
            put(error + part, SAT32)
        for part in range(2):
            mul(error + part, error + part, base=RINGB)

    def inverse():
        # Start the inverse 2^48 / g
        mul(ext(EXT_ROOT), one, base=ZERO)
        a.unit(DIVISOR)
        mul(p(24), p(24), base=ZERO)
        a.unit(DIVIDEND)
        a.unit(DIVRUN, pointer=48, count=49, add_x=0)

    def strong_side(tag):
        # Strong side S, normalize shift e + 3 in X, strong power in limbs
        load_sum(0)
        load_sum(1, neg=True, base=ACC)
        a.branch(NEGATIVE, "strong_v_" + tag)
        for slot, name in ((0, "strong_u_" + tag), (1, "strong_v_" + tag)):
            if slot:
                a.label(name)
            idx(S, IMM, slot)
            load_sum(slot)
            mul(const(21), one, bitlen=True, neg=True)
            idx(X, FROM_ACC)
            load_sum(slot)
            if not slot:
                a.jump("strong_common_" + tag)
        a.label("strong_common_" + tag)
        put(strong, LIMB)
        shr(32)
        put(strong + 1)

    def normalize(tag):
        # Scale the four sums, raise the weaker power, start isqrt(u v) and read the basis
        for slot, dest in ((0, uv), (1, uv + 1), (2, cross0), (3, cross0 + 1)):
            load_sum(slot, scale=p(3))
            mul(zero, zero, shift="x", rnd=True)
            put(dest, SAT35)
        a.branch(S_SET, "raise_u_" + tag)
        for strong_reg, weak_reg, name in ((uv, uv + 1, "raise_v_" + tag), (uv + 1, uv, "raise_u_" + tag)):
            if name == "raise_u_" + tag:
                a.label("raise_u_" + tag)
            mul(strong_reg, one, base=ZERO)
            shr(8)
            put(over8)
            mul(strong_reg, one, base=ZERO)
            shr(16)
            put(over16)
            mul(weak_reg, one, base=ZERO)
            mul(over16, one, neg=True)
            a.branch(NOT_NEGATIVE, "raised_" + tag)
            move_value(weak_reg, over16)
            a.jump("raised_" + tag)
        a.label("raised_" + tag)
        for term in range(3):
            a.romread(2 * term, term, True)
            a.romread(2 * term + 1, term, False)
        mul(uv, uv + 1, base=ZERO)
        a.unit(ROOT)

    def finish(tag):
        # Inverse 2^48 / g, roundings of the bank, ratios, c and m
        a.waitunits()
        for side in range(2):
            mul(ext(EXT_QUOTIENT), uv + side, base=ZERO)
            shr(24, rnd=True)
            put(ruv + side)
        for term in range(3):
            for part in range(2):
                mul(ext(EXT_ROM + 2 * (2 * term) + part), ruv, base=ZERO)
                mul(ext(EXT_ROM + 2 * (2 * term + 1) + part), ruv + 1)
                shr(20, rnd=True)
                put(mm + 2 * term + part)
        for part in range(2):
            mul(ruv, dd + part, base=ZERO)
            mul(ruv + 1, dd + 2 + part)
            shr(40, rnd=True)
            put(rounding + part)
        for part in range(2):
            mul(ext(EXT_QUOTIENT), cross0 + part, base=ZERO)
            mul(rounding + part, p(24), neg=True)
            shr(24, rnd=True)
            put(cc + part)

    # Start
    a.label("start")
    a.ringclear()
    a.flag(OUT_CLEAR)
    for q in range(3):
        mul(ext(EXT_THETA + q), one, base=ZERO)
        put(theta + q)
        mul(ext(EXT_REFERENCE + q), one, base=ZERO)
        put(reference + q)
        mul(ext(EXT_WINDOW + q), one, base=ZERO)
        put(windows + q)
        mul(ext(EXT_STEP + q), one, base=ZERO)
        put(steps + q)
    mul(ext(EXT_BLOCKS), one, base=ZERO)
    put(length_l)
    loop_start()
    a.label("clear")
    mul(zero, zero, base=ZERO)
    put(bitmap, xd=True)
    loop_end("clear", 14)
    move_value(qcount, zero)

    # Length L (2^(m+1) - 1) of the pivot tests
    set_index_ext(Y, EXT_SHIFT, 1)
    mul(length_l, power, base=ZERO, xb=True)
    mul(length_l, one, neg=True)
    put(length)
    set_index_ext(Y, EXT_SHIFT)
    mul(ext(EXT_SHIFT), one, base=ZERO)
    put(shiftm)

    # Noise shift h = max(0, ((bitlen(L) - 1) >> 1) - 2)
    mul(length_l, one, base=ZERO)
    mul(one, one, bitlen=True, neg=True)
    shr(1)
    mul(const(2), one, neg=True)
    a.branch(NOT_NEGATIVE, "noise_shift")
    mul(zero, zero, base=ZERO)
    a.label("noise_shift")
    idx(H, FROM_ACC)

    # Total T of the powers over the steps
    idx(K, IMM, FIRST)
    mul(zero, zero, base=ZERO)
    a.label("total")
    a.sumread(0, 0)
    a.sumread(1, 1)
    a.sumread(0, 2, 1)
    a.sumread(1, 3, 1)
    for slot in range(4):
        load_sum(slot, base=ACC)
    idx(K, SELF, 2)
    a.branch(K_DIFFERENT, "total", imm=LAST)
    a.sumread(0, 0)
    a.sumread(1, 1)
    for slot in range(2):
        load_sum(slot, base=ACC)

    # Floor F = max(L << 10, T >> 12)
    shr(12)
    put(floor, LIMB)
    shr(32)
    put(floor + 1)
    mul(floor, one, base=ZERO)
    mul(floor + 1, one, pshift=True)
    mul(length_l, p(10), neg=True)
    a.branch(NOT_NEGATIVE, "floor_done")
    mul(length_l, p(10), base=ZERO)
    put(floor, LIMB)
    shr(32)
    put(floor + 1)
    a.label("floor_done")

    # Equations, one step at a time
    idx(K, IMM, FIRST)
    a.label("equation_step")
    a.sumread(0, 0)
    a.sumread(1, 1)
    a.sumread(2, 2)
    a.sumread(3, 3)
    a.flag(STICKY_CLEAR)
    for slot in range(2):
        load_sum(slot)
        mul(floor, one, neg=True)
        mul(floor + 1, one, neg=True, pshift=True)
        a.flag(STICKY_SET, cond=POSITIVE)
    a.branch(NOT_STICKY, "equation_next")
    strong_side("e")
    normalize("e")
    rounding_terms()
    a.waitunits()

    # Drop a correlated pair
    mul(ext(EXT_ROOT), one, base=ZERO)
    mul(over8, one, shift="h")
    put(bound)
    a.flag(STICKY_CLEAR)
    for part in range(2):
        for sign in (False, True):
            mul(cross0 + part, one, base=ZERO, neg=sign)
            mul(bound, one, neg=True)
            a.flag(STICKY_SET, cond=POSITIVE)
    a.branch(NOT_STICKY, "not_correlated")
    a.flag(OUT_SET, mask=1 << CORRELATED)
    a.jump("equation_next")
    a.label("not_correlated")
    inverse()
    # Drop a side lobe: some neighbour power reaches 64 (strong + 1). The divider
    # runs meanwhile, and slots are read again only after their last use.
    a.flag(STICKY_CLEAR)
    a.sumread(0, 0, -2)
    a.sumread(1, 1, -2)
    a.sumread(0, 2, -1)
    a.sumread(1, 3, -1)

    def lobe(slot):
        load_sum(slot)
        mul(strong, p(6), neg=True)
        mul(strong + 1, p(6), neg=True, pshift=True)
        mul(one, p(6), neg=True)
        a.flag(STICKY_SET, cond=NOT_NEGATIVE)

    lobe(0)
    lobe(1)
    a.sumread(0, 0, 1)
    a.sumread(1, 1, 1)
    lobe(2)
    lobe(3)
    a.sumread(0, 2, 2)
    a.sumread(1, 3, 2)
    for slot in range(4):
        lobe(slot)
    a.branch(STICKY, "side_lobe")

    finish("e")

    # Add the step into the ring
    idx(X, FROM_S)
    idx(Y, FROM_S)
    for p_, q_ in pairs[:3]:
        for part in range(2):
            mul(mm + 2 * p_ + part, mm + 2 * q_ + part, base=RINGB)
    mul(ruv, ruv, base=ZERO, xa=True, xb=True)
    shr(40, rnd=True)
    put(weight)
    for p_, q_ in pairs[3:]:
        for part in range(2):
            mul(mm + 2 * p_ + part, mm + 2 * q_ + part, base=RINGB)
    for p_ in range(3):
        for part in range(2):
            mul(mm + 2 * p_ + part, cc + part, base=RINGB)
    for part in range(2):
        mul(cc + part, cc + part, base=RINGB)
    mul(weight, one, base=RINGB)

    # Mark the step in the bitmap and count it
    idx(X, K_WORD, -FIRST)
    idx(Y, K_BIT, -FIRST)
    mul(bitmap, one, base=ZERO, xa=True)
    mul(one, power, xb=True)
    put(bitmap, PLAIN, xd=True)
    mul(qcount, one, base=ZERO)
    mul(one, one)
    put(qcount)

    a.jump("equation_next")
    a.label("side_lobe")
    a.waitunits()
    a.label("equation_next")
    idx(K, SELF, 1)
    a.branch(K_DIFFERENT, "equation_step", imm=LAST + 1)
    a.jump("solve")

    # Solve
    a.label("solve")
    mul(qcount, one, base=ZERO)
    a.flag(OUT_PAIRS)
    mul(qcount, one, base=ZERO)
    mul(const(tr.MIN_PAIRS), one, neg=True)
    a.branch(NOT_NEGATIVE, "enough")
    a.flag(OUT_SET, mask=1 << FEW | 7 << HELD0)
    a.jump("keep")
    a.label("enough")

    # Gather the ring into limbs, re and im added
    loop_start()
    a.label("gather")
    mul(zero, zero, base=RINGB)
    put_wide(wide, 3, xd=True)
    mul(zero, zero, base=RINGB)
    load_wide(wide, base=ACC, xa=True)
    put_wide(wide, 3, xd=True)
    loop_end("gather", 10, 3)
    mul(zero, zero, base=RINGB)
    put(wsum)

    # t = max(0, bitlen(max N[p][p]) - 32)
    move_value(tshift, zero)
    loop_start()
    a.label("bits_n")
    load_wide(wide, xa=True)
    mul(const(32), one, bitlen=True, neg=True)
    put(candidate)
    mul(tshift, one, neg=True)
    a.branch(NOT_POSITIVE, "bits_n_next")
    move_value(tshift, candidate)
    a.label("bits_n_next")
    loop_end("bits_n", 3, 3)

    # n = rnd(N, t)
    set_index(Y, tshift)
    loop_start()
    a.label("round_n")
    load_wide(wide, xa=True)
    mul(zero, zero, shift="y", rnd=True)
    put(nn, xd=True)
    loop_end("round_n", 6, 3)

    # x = max(0, bitlen(max |b|) - t - 32), then bn = rnd(b, t + x)
    move_value(xshift, tshift)
    idx(X, IMM, 18)
    idx(C, IMM, 0)
    a.label("bits_b")
    load_wide(wide, xa=True)
    a.branch(NOT_NEGATIVE, "bits_b_positive")
    load_wide(wide, neg=True, xa=True)
    a.label("bits_b_positive")
    mul(const(32), one, bitlen=True, neg=True)
    put(candidate)
    mul(xshift, one, neg=True)
    a.branch(NOT_POSITIVE, "bits_b_next")
    move_value(xshift, candidate)
    a.label("bits_b_next")
    loop_end("bits_b", 3, 3)
    set_index(Y, xshift)
    loop_start()
    a.label("round_b")
    load_wide(bwide, xa=True)
    mul(zero, zero, shift="y", rnd=True)
    put(bn, xd=True)
    loop_end("round_b", 3, 3)
    mul(xshift, one, base=ZERO)
    mul(tshift, one, neg=True)
    put(xshift)

    # K = rnd(adj(n), 32) and det
    adjugate = {(0, 0): ((1, 1, 2, 2), (1, 2, 1, 2)), (0, 1): ((0, 2, 1, 2), (0, 1, 2, 2)),
                (0, 2): ((0, 1, 1, 2), (0, 2, 1, 1)), (1, 1): ((0, 0, 2, 2), (0, 2, 0, 2)),
                (1, 2): ((0, 1, 0, 2), (0, 0, 1, 2)), (2, 2): ((0, 0, 1, 1), (0, 1, 0, 1))}
    for pq in pairs:
        plus, minus = adjugate[pq]
        mul(n_of(plus[0], plus[1]), n_of(plus[2], plus[3]), base=ZERO)
        mul(n_of(minus[0], minus[1]), n_of(minus[2], minus[3]), neg=True)
        shr(32, rnd=True)
        put(k_of(*pq))
    for j in range(3):
        mul(n_of(0, j), k_of(0, j), base=ZERO if j == 0 else ACC)
    put(det, LIMB)
    shr(32)
    put(det + 1)

    # Gain L (2^(m+1) - 1) 2^t in limbs
    mul(tshift, one, base=ZERO)
    mul(const(34), one, neg=True)
    a.branch(NOT_NEGATIVE, "gain_wide")
    set_index(Y, tshift)
    mul(length, power, base=ZERO, xb=True)
    a.jump("gain_limbs")
    a.label("gain_wide")
    set_index(Y, tshift, -32)
    mul(length, power, base=ZERO, xb=True, pshift=True)
    a.label("gain_limbs")
    put_wide(gain, 3)

    # Terms with the chain image, then with the noise alone
    move_value(candidate, zero)
    a.call("choose")
    move_value(terms, bits)
    move_value(candidate, one)
    a.call("choose")
    move_value(seen, bits)

    # Held terms
    mul(const(7), one, base=ZERO)
    mul(terms, one, neg=True)
    a.flag(OUT_HELD)
    mul(terms, one, base=ZERO)
    a.branch(IS_ZERO, "keep")

    # Fit the terms, and the seen terms for the residual
    for term in range(3):
        move_value(applied + term, zero)
    move_value(free, terms)
    a.call("fit")
    for term in range(3):
        move_value(full + term, fit + term)
    mul(seen, one, base=ZERO)
    mul(terms, one, neg=True)
    a.branch(IS_ZERO, "residual")
    move_value(free, seen)
    a.call("fit")
    for term in range(3):
        move_value(full + term, fit + term)
    move_value(free, terms)
    a.call("fit")

    # Residual of the seen fit over the qualified steps, summed over every ring entry
    a.label("residual")
    a.ringclear()
    for i in range(2):
        move_value(cc + i, zero)
    for i in range(6):
        move_value(mm + i, zero)
    idx(K, IMM, FIRST)
    a.label("residual_step")
    idx(X, K_WORD, -FIRST)
    idx(Y, K_BIT, -FIRST)
    mul(bitmap, one, base=ZERO, xa=True)
    mul(zero, zero, shift="y")
    a.branch(EVEN, "residual_next")
    a.sumread(0, 0)
    a.sumread(1, 1)
    a.sumread(2, 2)
    a.sumread(3, 3)
    strong_side("r")
    normalize("r")
    error_terms()
    a.waitunits()
    inverse()
    rounding_terms()
    finish("r")
    a.label("residual_next")
    idx(K, SELF, 1)
    a.branch(K_DIFFERENT, "residual_step", imm=LAST + 1)
    error_terms()

    # Rejection: E L > q << 52, E > q << 34 and 4 E > S
    for i in range(3):
        move_value(ewide + i, zero)
    idx(C, IMM, 0)
    a.label("residual_sum")
    load_wide(ewide, base=RINGB)
    put_wide(ewide, 3)
    idx(C, SELF, 1)
    a.branch(C_DIFFERENT, "residual_sum", imm=RING)
    mul(ewide, length_l, base=ZERO)
    mul(one, one, neg=True)
    mul(ewide + 1, length_l, shift=32)
    mul(qcount, p(20), neg=True)
    mul(ewide + 2, length_l, shift=32)
    a.branch(NEGATIVE, "accepted")
    mul(ewide, one, base=ZERO)
    mul(one, one, neg=True)
    mul(ewide + 1, one, shift=32)
    mul(qcount, p(2), neg=True)
    mul(ewide + 2, one, shift=32)
    a.branch(NEGATIVE, "accepted")
    mul(ewide, p(2), base=ZERO)
    mul(swide, one, neg=True)
    mul(one, one, neg=True)
    mul(ewide + 1, p(2), shift=32)
    mul(swide + 1, one, neg=True)
    mul(ewide + 2, p(2), shift=32)
    mul(swide + 2, one, neg=True)
    a.branch(NEGATIVE, "accepted")
    a.flag(OUT_SET, mask=1 << REJECTED)
    a.jump("keep")

    # Step within the limits, refitting the free terms when one is limited
    a.label("accepted")
    a.branch(SATURATED, "keep")
    set_index(H, shiftm)
    move_value(free, terms)
    move_value(fixed, zero)
    move_value(step_flags, zero)
    a.label("limit_round")
    move_value(limited, zero)
    loop_start()
    a.label("limit_term")
    mul(free, one, base=ZERO)
    shr("x")
    a.branch(EVEN, "limit_next")
    a.call("limit")
    a.label("limit_next")
    loop_end("limit_term", 3)
    mul(limited, one, base=ZERO)
    a.branch(IS_ZERO, "new_theta")
    loop_start()
    a.label("fix_term")
    mul(limited, one, base=ZERO)
    shr("x")
    a.branch(EVEN, "fix_next")
    mul(newapplied, one, base=ZERO, xa=True)
    put(applied, xd=True)
    mul(free, one, base=ZERO)
    mul(power, one, neg=True, xa=True)
    put(free)
    mul(fixed, one, base=ZERO)
    mul(power, one, xa=True)
    put(fixed)
    a.label("fix_next")
    loop_end("fix_term", 3)
    mul(free, one, base=ZERO)
    a.branch(IS_ZERO, "new_theta")
    a.call("fit")
    a.jump("limit_round")

    a.label("new_theta")
    loop_start()
    a.label("new_term")
    mul(theta, one, base=ZERO, xa=True)
    put(newtheta, xd=True)
    mul(fixed, one, base=ZERO)
    shr("x")
    a.branch(EVEN, "new_free")
    mul(theta, one, base=ZERO, xa=True)
    mul(applied, one, neg=True, xa=True)
    put(newtheta, xd=True)
    a.jump("new_next")
    a.label("new_free")
    mul(free, one, base=ZERO)
    shr("x")
    a.branch(EVEN, "new_next")
    mul(fit, one, base=ZERO, xa=True)
    mul(zero, zero, shift="h", rnd=True)
    put(move)
    mul(theta, one, base=ZERO, xa=True)
    mul(move, one, neg=True)
    put(newtheta, xd=True)
    a.label("new_next")
    loop_end("new_term", 3)
    mul(step_flags, one, base=ZERO)
    a.branch(EVEN, "results")
    a.flag(OUT_SET, mask=1 << CLAMPED)
    a.jump("results")

    a.label("keep")
    for term in range(3):
        move_value(newtheta + term, theta + term)

    # Results, changed and at the window
    a.label("results")
    loop_start()
    a.label("result_term")
    mul(newtheta, one, base=ZERO, xa=True)
    a.flag(OUT_RESULT, term=3)
    mul(newtheta, one, base=ZERO, xa=True)
    mul(theta, one, neg=True, xa=True)
    a.branch(IS_ZERO, "result_same")
    a.flag(OUT_SET, mask=1 << CHANGED)
    a.label("result_same")
    mul(windows, one, base=ZERO, xa=True)
    idx(Y, FROM_ACC)
    for sign in (False, True):
        name = "result_window%d" % sign
        mul(newtheta, one, base=ZERO, xa=True)
        mul(reference, one, neg=True, xa=True)
        mul(one, power, xb=True, neg=not sign)
        a.branch(NOT_ZERO, name)
        a.flag(OUT_SET, mask=1 << AT_WINDOW)
        a.label(name)
    loop_end("result_term", 3)
    a.flag(OUT_DONE)
    a.label("halt")
    a.jump("halt")

    # Choose the terms: candidate 0 with the chain image, 3 for the noise alone
    a.label("choose")
    idx(X, IMM, 0)
    idx(C, IMM, 0)
    set_index(Y, candidate)
    a.label("need")
    mul(wsum, models, base=ZERO, xb=True)
    put(mw, LIMB)
    shr(32)
    put(mw + 1)
    mul(mw, length, base=ZERO)
    mul(limit_words, one, xa=True)
    put(need, LIMB, xd=True)
    mul(mw + 1, length, shift=32)
    mul(limit_words + 1, one, xa=True)
    put(need + 1, LIMB, xd=True)
    mul(limit_words + 2, one, shift=32, xa=True)
    put(need + 2, xd=True)
    idx(Y, SELF, 3)
    loop_end("need", 3, 3)
    move_value(bits, zero)

    def pivot_test(left, pivot, need_term, fail):
        # left (two limbs) times the gain against need times the pivot
        l0, l1 = left, left + 1
        g0, g1, g2 = gain, gain + 1, gain + 2
        n0, n1, n2 = need + 3 * need_term, need + 3 * need_term + 1, need + 3 * need_term + 2
        mul(l0, g0, base=ZERO)
        mul(n0, pivot, neg=True)
        mul(l0, g1, shift=32)
        mul(l1, g0)
        mul(n1, pivot, neg=True)
        mul(l0, g2, shift=32)
        mul(l1, g1)
        mul(n2, pivot, neg=True)
        mul(l1, g2, shift=32)
        a.branch(NEGATIVE, fail)

    mul(det, one, base=ZERO)
    mul(det + 1, one, pshift=True)
    a.branch(NOT_POSITIVE, "choose_two")
    for term in range(3):
        mul(k_of(term, term), one, base=ZERO)
        a.branch(NOT_POSITIVE, "choose_two")
        pivot_test(det, k_of(term, term), term, "choose_two")
    move_value(bits, const(7))
    a.ret()

    a.label("choose_two")
    mul(n_of(0, 0), n_of(1, 1), base=ZERO)
    mul(n_of(0, 1), n_of(0, 1), neg=True)
    put(pair, LIMB)
    shr(32)
    put(pair + 1)
    mul(pair, one, base=ZERO)
    mul(pair + 1, one, pshift=True)
    a.branch(NOT_POSITIVE, "choose_done")
    for term in range(2):
        other = 1 - term
        name = a.unique("pass")
        mul(n_of(other, other), one, base=ZERO)
        a.branch(NOT_POSITIVE, name)
        pivot_test(pair, n_of(other, other), term, name)
        mul(bits, one, base=ZERO)
        mul(p(term), one)
        put(bits)
        a.label(name)
    a.label("choose_done")
    a.ret()

    # Fit the free terms with the fixed ones at their applied steps
    a.label("fit")
    mul(xshift, one, base=ZERO)
    mul(shiftm, one, neg=True)
    idx(X, FROM_ACC, 20)
    for term in range(3):
        move_value(fit + term, zero)
    for term in range(3):
        for q_ in range(3):
            mul(n_of(term, q_), applied + q_, base=ZERO if q_ == 0 else ACC)
        mul(zero, zero, shift="x", rnd=True)
        put(radj, LIMB)
        shr(32)
        put(radj + 1)
        mul(bn + 3 * term, one, base=ZERO)
        mul(radj, one, neg=True)
        mul(radj + 1, one, neg=True, pshift=True)
        put(bnadj + 2 * term, LIMB)
        shr(32)
        put(bnadj + 2 * term + 1)
    set_index(X, xshift, 21)
    for mask in range(1, 8):
        mul(free, one, base=ZERO)
        mul(const(mask), one, neg=True)
        a.branch(IS_ZERO, "fit_%d" % mask)
    a.ret()

    def numerator(columns, neg):
        # columns: list of product lists (a, b, negate) for the low and the high limb
        low, high = columns
        first = True
        for x_, y_, minus in low:
            mul(x_, y_, base=ZERO if first else ACC, neg=minus != neg)
            first = False
        if first:
            mul(zero, zero, base=ZERO)
        put(numlow, LIMB)
        first = True
        for x_, y_, minus in high:
            if first:
                mul(x_, y_, shift=32, neg=minus != neg)
            else:
                mul(x_, y_, neg=minus != neg)
            first = False
        if first:
            shr(32)

    def divide_into(target, columns):
        numerator(columns, False)
        a.call("divide")
        move_value(target, fitout)

    for mask in range(1, 8):
        chosen = [t for t in range(3) if mask >> t & 1]
        a.label("fit_%d" % mask)
        if len(chosen) == 3:
            for term in range(3):
                mul(det, one, base=ZERO)
                mul(det + 1, one, pshift=True)
                a.unit(DIVISOR)
                divide_into(fit + term, [[(k_of(term, j), bn + 3 * j, False) for j in range(3)], []])
        elif len(chosen) == 2:
            p_, q_ = chosen
            for t_, o_ in ((p_, q_), (q_, p_)):
                mul(n_of(p_, p_), n_of(q_, q_), base=ZERO)
                mul(n_of(p_, q_), n_of(p_, q_), neg=True)
                a.unit(DIVISOR)
                divide_into(fit + t_, [[(n_of(o_, o_), bnadj + 2 * t_, False),
                                        (n_of(t_, o_), bnadj + 2 * o_, True)],
                                       [(n_of(o_, o_), bnadj + 2 * t_ + 1, False),
                                        (n_of(t_, o_), bnadj + 2 * o_ + 1, True)]])
        else:
            t_ = chosen[0]
            mul(n_of(t_, t_), one, base=ZERO)
            a.unit(DIVISOR)
            divide_into(fit + t_, [[(bnadj + 2 * t_, one, False)], [(bnadj + 2 * t_ + 1, one, False)]])
        a.ret()

    # Divide |num| 2^(shift + 1) by the divisor and round as rdiv, then saturate
    a.label("divide")
    idx(S, IMM, 0)
    a.branch(NOT_NEGATIVE, "divide_positive")
    idx(S, IMM, 1)
    put(hlimbs, LIMB)
    shr(32)
    put(hlimbs + 1)
    mul(numlow, one, base=ZERO, neg=True)
    put(numlow, LIMB)
    shr(32)
    mul(hlimbs, one, neg=True)
    mul(hlimbs + 1, one, neg=True, pshift=True)
    a.label("divide_positive")
    a.unit(DIVIDEND)
    a.unit(DIVRUN, pointer=75, count=76, add_x=0)
    mul(numlow, one, base=ZERO)
    a.drain()
    a.waitunits()
    a.unit(DIVIDEND)
    a.unit(DIVRUN, pointer=31, count=32, add_x=0)
    a.drain()
    a.waitunits()
    a.unit(DIVRUN, pointer=-1, count=0, add_x=1)
    a.drain()
    a.waitunits()
    mul(ext(EXT_QUOTIENT), one, base=ZERO)
    a.branch(S_SET, "divide_negative")
    mul(one, one)
    shr(1)
    put(fitout, SAT32)
    a.ret()
    a.label("divide_negative")
    mul(ext(EXT_REMAINDER), one)
    shr(1)
    put(half)
    mul(half, one, base=ZERO, neg=True)
    put(fitout, SAT32)
    a.ret()

    # Limit of term X: clamp the step, keep theta in the window, note what changed
    a.label("limit")
    mul(fit, one, base=ZERO, xa=True)
    mul(zero, zero, shift="h", rnd=True)
    put(move)
    mul(steps, one, base=ZERO, xa=True)
    idx(Y, FROM_ACC)
    mul(move, one, base=ZERO)
    mul(one, power, xb=True, neg=True)
    a.branch(NOT_POSITIVE, "limit_below")
    mul(one, power, base=ZERO, xb=True)
    put(clamp)
    a.jump("limit_clamped")
    a.label("limit_below")
    mul(move, one, base=ZERO)
    mul(one, power, xb=True)
    a.branch(NOT_NEGATIVE, "limit_free")
    mul(one, power, base=ZERO, xb=True, neg=True)
    put(clamp)
    a.label("limit_clamped")
    move_value(step_flags, one)
    mul(limited, one, base=ZERO)
    mul(power, one, xa=True)
    put(limited)
    a.jump("limit_window")
    a.label("limit_free")
    move_value(clamp, move)
    a.label("limit_window")
    mul(theta, one, base=ZERO, xa=True)
    mul(clamp, one, neg=True)
    put(satv, SAT32)
    mul(windows, one, base=ZERO, xa=True)
    idx(Y, FROM_ACC)
    move_value(value, satv)
    mul(satv, one, base=ZERO)
    mul(reference, one, neg=True, xa=True)
    mul(one, power, xb=True, neg=True)
    a.branch(NOT_POSITIVE, "limit_high")
    mul(reference, one, base=ZERO, xa=True)
    mul(one, power, xb=True)
    put(value)
    a.jump("limit_settled")
    a.label("limit_high")
    mul(satv, one, base=ZERO)
    mul(reference, one, neg=True, xa=True)
    mul(one, power, xb=True)
    a.branch(NOT_NEGATIVE, "limit_settled")
    mul(reference, one, base=ZERO, xa=True)
    mul(one, power, xb=True, neg=True)
    put(value)
    a.label("limit_settled")

    # Bounded when value differs from theta - clamp
    mul(value, one, base=ZERO)
    mul(theta, one, neg=True, xa=True)
    mul(clamp, one)
    a.branch(IS_ZERO, "limit_applied")
    mul(limited, one, base=ZERO)
    shr("x")
    a.branch(ODD, "limit_applied")
    mul(limited, one, base=ZERO)
    mul(power, one, xa=True)
    put(limited)
    a.label("limit_applied")
    mul(theta, one, base=ZERO, xa=True)
    mul(value, one, neg=True)
    put(newapplied, xd=True)
    a.ret()

    return a


_program = None


def program():
    global _program
    if _program is None:
        asm = build()
        words, registers = asm.assemble()
        _program = (words, registers, asm)
    return _program


# Instruction-level simulator

def rnd_shift(value, amount, rounded):
    if amount == 0:
        return value
    return (value + (1 << (amount - 1))) >> amount if rounded else value >> amount


class Machine:
    """Cycle model of cal_track: issue, operand read, product, accumulate, all as in the RTL."""

    def __init__(self, words, registers, rom=None):
        self.words = words
        self.init = list(registers)
        self.rom = cal.basis() if rom is None else rom

    def rom_word(self, address):
        term, index = divmod(address, cal.BINS)
        return int(self.rom[term, 0, index]), int(self.rom[term, 1, index])

    def run(self, sums, blocks, theta, reference, update_shift, window_bits, step_bits, saturated,
            limit=400000):
        self.rf = list(self.init)
        self.acc = 0
        self.shr = 0
        self.ring = [0] * RING
        self.index = [0] * 6
        self.sticky = False
        self.saturated = bool(saturated)
        self.slots = [0] * 4
        self.rom_slots = [(0, 0)] * 6
        self.root = 0
        self.root_busy = -1
        self.divisor = 1
        self.dividend = 0
        self.remainder = 0
        self.quotient = 0
        self.overflow = False
        self.pointer = 0
        self.div_left = 0
        self.flags = 0
        self.result = [0, 0, 0]
        self.pairs = 0
        self.captures = []
        self.inputs = dict(theta=[int(t) for t in theta], reference=[int(r) for r in reference],
                           blocks=int(blocks), shift=int(update_shift),
                           window=[int(w) for w in window_bits], step=[int(s) for s in step_bits])
        self.sums = [[int(x) for x in row] for row in sums]
        pc = 0
        stack = []
        wait = 0
        pipe = {}
        cycle = 0
        done = None
        while done is None:
            if cycle > limit:
                raise RangeFault("no done after %d cycles" % limit)
            writes = []

            # Stage 5 effects, from the state at the start of the cycle
            entry = pipe.pop(cycle - 5, None)
            acc_written = False
            retiring = entry is not None
            if entry is not None:
                acc_written, finished = self.retire(entry, cycle, writes)
                if finished:
                    done = cycle

            # Stage 4: the shifter for the next accumulate
            entry = pipe.get(cycle - 4)
            if entry is not None and entry["kind"] == MUL and entry["base"] == SHR:
                if acc_written:
                    raise RangeFault("shifter read a stale accumulator at %d" % entry["pc"])
                entry["shifted"] = self.shifted(entry)

            # Stage 1: external operands and the product
            entry = pipe.get(cycle - 1)
            if entry is not None and entry["kind"] == MUL:
                a_value = self.external(entry["a"]) if entry["ext"] else entry["a_value"]
                for value in (a_value, entry["b_value"]):
                    if not fits(value, OPERAND):
                        raise RangeFault("operand %d out of range at %d" % (value, entry["pc"]))

                entry["product"] = a_value * entry["b_value"]

            # Stage 0: issue, held behind a branch or a shift that would see old values
            word = self.words[pc]
            kind = word >> 33
            draining = (kind == BR or (kind == UNIT and field(word, 32, 30) == WAITUNITS)) and \
                (retiring or any(issue >= cycle - 5 for issue in pipe))
            behind = (kind == MUL and field(word, 12, 11) == SHR and cycle - 1 in pipe
                      and pipe[cycle - 1]["kind"] == MUL)
            if wait:
                wait -= 1
            elif done is not None or draining or behind:
                pass
            else:
                issued = True
                if kind == UNIT and field(word, 32, 30) == WAIT:
                    wait = field(word, 26, 17) - 1
                    pc += 1
                    issued = False
                elif kind == UNIT and field(word, 32, 30) == WAITUNITS:
                    if self.root_busy >= cycle or self.div_left > 0:
                        issued = False
                    else:
                        pc += 1
                        issued = False
                elif kind == BR:
                    branch = field(word, 32, 31)
                    cond = field(word, 30, 27)
                    imm = signed(field(word, 26, 17), 10)
                    if cond == C_DIFFERENT:
                        taken = self.index[C] != imm
                    elif cond == K_DIFFERENT:
                        taken = self.index[K] != imm
                    else:
                        taken = condition_met(cond, self)
                    if branch == RETURN:
                        pc = stack.pop()
                    elif taken:
                        if branch == CALL:
                            stack.append(pc + 1)
                        pc = field(word, 10, 0)
                    else:
                        pc += 1
                    issued = False
                if issued:
                    pipe[cycle] = self.decode(word, pc)
                    pc += 1
                    wait = delay_of(word)

            # End of the cycle: register file writes, captures and units
            for address, value in writes:
                for other in pipe.values():
                    if other.get("issue") == cycle and address in other.get("reads", ()):
                        raise RangeFault("read of %d in the cycle of its write" % address)
                self.rf[address] = value
            for capture in [c for c in self.captures if c[0] == cycle]:
                _, kind, slot, value = capture
                if kind == "sum":
                    self.slots[slot] = value
                elif kind == "rom":
                    self.rom_slots[slot] = value
                else:
                    self.root = self.root_value
            self.captures = [c for c in self.captures if c[0] > cycle]
            if self.div_left > 0:
                self.divide_step()
            cycle += 1
        return dict(result=list(self.result), pairs=self.pairs, flags=self.flags, cycles=done + 1)

    def decode(self, word, pc):
        kind = word >> 33
        entry = dict(kind=kind, word=word, pc=pc)
        if kind == MUL:
            a = field(word, 32, 24)
            b = field(word, 23, 16)
            entry.update(a=a, ext=field(word, 15, 15), base=field(word, 12, 11),
                         neg=field(word, 10, 10), pshift=field(word, 9, 9), round=field(word, 8, 8),
                         amount_source=field(word, 7, 6), amount=field(word, 5, 0))
            entry["bitlen"] = int(entry["amount_source"] == AMT_IMM and entry["amount"] == BITLEN)
            reads = []
            if not entry["ext"]:
                address = (a + (self.index[X] if field(word, 14, 14) else 0)) & (REGISTERS - 1)
                entry["a_value"] = self.rf[address]
                reads.append(address)
            address = (b + (self.index[Y] if field(word, 13, 13) else 0)) & (REGISTERS - 1)
            entry["b_value"] = self.rf[address]
            reads.append(address)
            entry["reads"] = reads
        return entry

    def index_value(self, register):
        return signed(self.index[register], 10)

    def shifted(self, entry):
        if entry["bitlen"]:
            if self.acc < 0:
                raise RangeFault("bit length of a negative value at %d" % entry["pc"])
            return self.acc.bit_length()
        source = entry["amount_source"]
        amount = entry["amount"] if source == AMT_IMM else self.index_value((X, Y, H)[source - 1])
        if not 0 <= amount <= 63:
            raise RangeFault("shift of %d at %d" % (amount, entry["pc"]))
        if entry["round"] and entry["neg"]:
            raise RangeFault("rounded shift with a negated product at %d" % entry["pc"])
        value = rnd_shift(self.acc, amount, entry["round"])
        if not fits(value, SHIFTED):
            raise RangeFault("shifted value %d out of range at %d" % (value, entry["pc"]))
        return value

    def external(self, source):
        inputs = self.inputs
        if source < EXT_SUM_HIGH:
            return self.slots[source] & 0xFFFFFFFF
        if source < EXT_ROM:
            return self.slots[source - EXT_SUM_HIGH] >> 32
        if source < EXT_ROOT:
            slot, part = divmod(source - EXT_ROM, 2)
            return self.rom_slots[slot][part]
        if source == EXT_ROOT:
            return self.root
        if source == EXT_QUOTIENT:
            return (1 << 34) - 1 if self.overflow else self.quotient
        if source == EXT_REMAINDER:
            return int(self.remainder != 0)
        if EXT_THETA <= source < EXT_THETA + 3:
            return inputs["theta"][source - EXT_THETA]
        if EXT_REFERENCE <= source < EXT_REFERENCE + 3:
            return inputs["reference"][source - EXT_REFERENCE]
        if source == EXT_BLOCKS:
            return inputs["blocks"]
        if source == EXT_SHIFT:
            return inputs["shift"]
        if EXT_WINDOW <= source < EXT_WINDOW + 3:
            return inputs["window"][source - EXT_WINDOW]
        if EXT_STEP <= source < EXT_STEP + 3:
            return inputs["step"][source - EXT_STEP]
        raise RangeFault("unknown external operand %d" % source)

    def retire(self, entry, cycle, writes):
        word = entry["word"]
        kind = entry["kind"]
        acc = self.acc
        if kind == MUL:
            base = entry["base"]
            if base == ZERO:
                value = 0
            elif base == ACC:
                value = acc
            elif base == SHR:
                value = entry["shifted"]
            else:
                value = self.ring[0]
            product = entry["product"] << (32 if entry["pshift"] else 0)
            if not fits(product, ACC_WIDTH):
                raise RangeFault("shifted product out of range at %d" % entry["pc"])
            value = value - product if entry["neg"] else value + product
            if not fits(value, ACC_WIDTH):
                raise RangeFault("accumulator out of range at %d" % entry["pc"])
            self.acc = value
            if base == RINGB:
                self.ring = self.ring[1:] + [value]
            return True, False
        if kind == PUT:
            dest = field(word, 32, 24)
            if field(word, 23, 23):
                dest = (dest + self.index[X]) & (REGISTERS - 1)
            mode = field(word, 22, 20)
            if mode == PLAIN:
                if not fits(acc, WORD):
                    raise RangeFault("value %d does not fit a register at %d" % (acc, entry["pc"]))
                value = acc
            elif mode == LIMB:
                value = acc & 0xFFFFFFFF
            else:
                width = {SAT32: 32, SAT35: 35}[mode]
                value = cal.sat(acc, width)
            writes.append((dest, value))
            return False, False
        if kind == IDX:
            target = field(word, 32, 30)
            source = field(word, 29, 27)
            imm = signed(field(word, 26, 17), 10)
            k = self.index[K]
            value = {IMM: imm, FROM_ACC: acc + imm, FROM_C: self.index[C] + imm, FROM_K: k + imm,
                     FROM_S: self.index[S] + imm, SELF: self.index_value(target) + imm,
                     K_WORD: (k + imm) >> 5, K_BIT: (k + imm) & 31}[source]
            if not -512 <= value < 1024:
                raise RangeFault("index %d out of range at %d" % (value, entry["pc"]))
            self.index[target] = value & 0x3FF
            return False, False
        if kind == IO:
            io = field(word, 32, 31)
            k = self.index[K]
            if io == SUMREAD:
                part = field(word, 30, 29)
                slot = field(word, 28, 27)
                step = k + signed(field(word, 26, 19), 8)
                self.captures.append((cycle + 3, "sum", slot, self.sums[part][step - cal.ACC_FIRST]))
            elif io == ROMREAD:
                slot = field(word, 30, 28)
                term = field(word, 27, 26)
                bin_ = 1024 - k if field(word, 25, 25) else k
                self.captures.append((cycle + 3, "rom", slot, self.rom_word(term * cal.BINS + bin_)))
            elif io == RINGCLEAR:
                self.ring = [0] * RING
            return False, False
        if kind == UNIT:
            unit = field(word, 32, 30)
            if unit == ROOT:
                if not 0 <= acc < 1 << 50:
                    raise RangeFault("radicand out of range at %d" % entry["pc"])
                self.root = -1
                self.root_value = math.isqrt(acc)
                self.root_busy = cycle + 25
                self.captures.append((cycle + 25, "root", 0, 0))
            elif unit == DIVISOR:
                if not 0 < acc < 1 << 72:
                    raise RangeFault("divisor out of range at %d" % entry["pc"])
                if self.div_left:
                    raise RangeFault("divisor loaded while dividing at %d" % entry["pc"])
                self.divisor = acc
                self.remainder = 0
                self.quotient = 0
                self.overflow = False
            elif unit == DIVIDEND:
                if acc < 0:
                    raise RangeFault("negative dividend at %d" % entry["pc"])
                self.dividend = acc
            elif unit == DIVRUN:
                self.pointer = signed(field(word, 29, 22), 8)
                count = field(word, 21, 14) + (self.index_value(X) if field(word, 13, 13) else 0)
                self.div_left = count
            return False, False
        if kind == FLAG:
            operation = field(word, 32, 29)
            if operation == STICKY_CLEAR:
                self.sticky = False
            elif operation == STICKY_SET:
                self.sticky = self.sticky or condition_met(field(word, 28, 25), self)
            elif operation == OUT_SET:
                self.flags |= field(word, 28, 20)
            elif operation == OUT_CLEAR:
                self.flags = 0
            elif operation == OUT_RESULT:
                term = field(word, 28, 27)
                self.result[self.index[X] if term == 3 else term] = signed(acc, 32)
            elif operation == OUT_HELD:
                self.flags = (self.flags & ~(7 << HELD0)) | (acc & 7) << HELD0
            elif operation == OUT_PAIRS:
                self.pairs = acc & 0x1FF
            elif operation == OUT_DONE:
                return False, True
            return False, False
        raise RangeFault("unknown instruction at %d" % entry["pc"])

    def divide_step(self):
        bit = (self.dividend >> self.pointer) & 1 if self.pointer >= 0 else 0
        self.pointer -= 1
        widened = 2 * self.remainder + bit
        take = widened >= self.divisor
        self.remainder = widened - self.divisor if take else widened
        self.overflow = self.overflow or bool(self.quotient >> 33 & 1)
        self.quotient = ((self.quotient << 1) | int(take)) & ((1 << 34) - 1)
        self.div_left -= 1


# Cases and the model's decisions

SETTINGS = dict(blocks=tr.DEFAULT_TRACK_BLOCKS, update_shift=tr.UPDATE_SHIFT,
                window_bits=tr.WINDOW_BITS, step_bits=tr.STEP_BITS, saturated=False)
KINDS = ("white", "tone", "ratio1", "ratio16", "ratio25", "empty", "few", "correlated",
         "rejected", "clamped", "window", "narrow", "silence", "saturated", "bandwidth")


def expected(case):
    """Return the outputs that cal_track must give for a case, from model.tracking."""
    sums, theta, reference = case["sums"], list(case["theta"]), list(case["reference"])
    blocks, shift = case["blocks"], case["update_shift"]
    window, step = case["window_bits"], case["step_bits"]
    eq = tr.equations(sums, blocks, theta)
    solution = tr.solve(eq, blocks, shift)
    new, clamped = list(theta), [False] * 3
    if not case["saturated"] and not solution.rejected and solution.terms:
        new, clamped, _ = tr.step(theta, reference, solution, shift, window, step)
    flags = (eq.qualified < tr.MIN_PAIRS) << FEW | bool(solution.rejected) << REJECTED
    flags |= any(clamped) << CLAMPED | (eq.correlated > 0) << CORRELATED
    flags |= any(new[p] in (reference[p] + (1 << window[p]), reference[p] - (1 << window[p]))
                 for p in range(3)) << AT_WINDOW
    flags |= sum(held << (HELD0 + p) for p, held in enumerate(solution.held))
    flags |= (new != theta) << CHANGED
    return dict(result=new, pairs=eq.qualified, flags=flags)


def simulate(case, words=None, registers=None):
    if words is None:
        words, registers, _ = program()
    machine = Machine(words, registers)
    return machine.run(case["sums"], case["blocks"], case["theta"], case["reference"],
                       case["update_shift"], case["window_bits"], case["step_bits"], case["saturated"])


def flag_names(flags):
    names = ("few", "rejected", "clamped", "at_window", "correlated", "held0", "held1", "held2",
             "changed")
    return [name for bit, name in enumerate(names) if flags >> bit & 1]


def random_case(rng, kind=None):
    """Draw the sums and settings of one update, within the range that cal_track covers."""
    import numpy as np
    kind = kind or KINDS[rng.integers(len(KINDS))]
    blocks = int(1 << rng.integers(10, 27)) if rng.random() < 0.5 else int(rng.integers(1 << 10, (1 << 26) + 1))
    shift = int(rng.integers(0, 8))
    window = [int(rng.integers(8, 20)) for _ in range(3)]
    step = [int(rng.integers(3, 12)) for _ in range(3)]
    theta = [int(rng.integers(-(1 << 24) + 1, 1 << 24)) for _ in range(3)]
    reference = [t + int(rng.integers(-(1 << w), (1 << w) + 1)) for t, w in zip(theta, window)]
    mismatch = rng.normal(0, 2e-4, 3) * np.array([1.0, 0.3, 1.0])
    rom = cal.basis()
    steps = np.arange(cal.ACC_FIRST, cal.ACC_LAST + 1)
    level = blocks * 2.0 ** rng.uniform(12, 30)
    power = level * rng.uniform(0.5, 2.0, (2, len(steps)))
    noise = 2.0 ** -rng.uniform(8, 16)
    if kind in ("tone", "ratio16", "ratio25", "empty", "narrow"):
        power[:, :] = blocks * 2.0 ** rng.uniform(0, 9, (2, len(steps)))
        count = int(rng.integers(1, 6)) if kind != "narrow" else int(rng.integers(20, 60))
        first = int(rng.integers(tr.TRACK_FIRST, tr.TRACK_LAST - count))
        peak = level * 2.0 ** rng.uniform(8, 20)
        for k in range(first, first + count):
            power[0, k - 1] = peak * 2.0 ** rng.uniform(-5, 0)
        if kind == "ratio16":
            power[1] = power[0] / 65536.0
        elif kind == "ratio25":
            power[1] = power[0] / 2.0 ** 25
        elif kind == "empty":
            power[1] = 0.0
    elif kind == "ratio1":
        power[1] = power[0]
    elif kind == "few":
        power[:] = blocks * 2.0 ** rng.uniform(0, 9, (2, len(steps)))
        for k in rng.integers(tr.TRACK_FIRST, tr.TRACK_LAST, int(rng.integers(0, 5))):
            power[0, k - 1] = level * 1e3
    elif kind in ("bandwidth", "rejected"):
        blocks = int(1 << rng.integers(20, 27))
        shift = 7 if kind == "bandwidth" else shift
        noise = 2.0 ** -30
        level = blocks * 2.0 ** 30
        power = level * rng.uniform(0.9, 1.1, (2, len(steps)))
    elif kind == "silence":
        power[:] = blocks * 2.0 ** rng.uniform(0, 10, (2, len(steps)))
    elif kind == "clamped":
        mismatch *= 50
        step = [int(rng.integers(0, 6)) for _ in range(3)]
    elif kind == "window":
        mismatch *= 50
        window = [int(rng.integers(0, 10)) for _ in range(3)]
        reference = [t + int(rng.integers(-(1 << w), (1 << w) + 1)) for t, w in zip(theta, window)]
    power = np.minimum(power, 2.0 ** 60)
    su, sv = power
    cross = np.zeros((2, len(steps)))
    for part in range(2):
        for p in range(3):
            cross[part] += (su * rom[p, part, 1024 - steps] + sv * rom[p, part, steps]) / 65536.0 * mismatch[p]
    geometric = np.sqrt(su * sv)
    cross += rng.normal(0, 1, cross.shape) * geometric * noise
    if kind == "correlated":
        chosen = rng.random(len(steps)) < rng.uniform(0.02, 0.5)
        cross[0, chosen] += geometric[chosen] * rng.uniform(0.01, 0.9, chosen.sum())
    if kind == "rejected":
        cross += rng.normal(0, 1, cross.shape) * geometric * 2.0 ** -rng.uniform(8, 12)
    if kind == "bandwidth":
        cross = np.round(cross)
    cross = np.clip(cross, -(2.0 ** 60), 2.0 ** 60)
    sums = np.zeros((4, len(steps)), dtype=object)
    sums[0] = [int(x) for x in su]
    sums[1] = [int(x) for x in sv]
    sums[2] = [int(x) for x in cross[0]]
    sums[3] = [int(x) for x in cross[1]]
    return dict(kind=kind, sums=sums, blocks=blocks, update_shift=shift, window_bits=tuple(window),
                step_bits=tuple(step), theta=theta, reference=reference,
                saturated=kind == "saturated" or bool(rng.random() < 0.05))


# RTL images

ROM_DEPTH = 2048
GENERATED = "// Generated by python3 -m model.track_program --rtl rtl/calibration; do not edit.\n"


def _array(name, values, width, depth):
    digits = (width + 3) // 4
    lines = ["    logic [%d:0] %s [0:%d] = '{" % (width - 1, name, depth - 1)]
    padded = list(values) + [0] * (depth - len(values))
    mask = (1 << width) - 1
    lines += ["        %d'h%0*x%s" % (width, digits, v & mask, "," if i < depth - 1 else "")
              for i, v in enumerate(padded)]
    lines.append("    };")
    return "\n".join(lines)


def write_rtl(folder):
    words, registers, asm = program()
    rom = ["// Tracking solver program", GENERATED.rstrip(), "",
           "module cal_track_program (",
           "    input  logic        clk,",
           "    input  logic [10:0] address,",
           "    output logic [35:0] word",
           ");", "",
           "    // %d of %d words used" % (len(words), ROM_DEPTH),
           _array("memory", words, 36, ROM_DEPTH), "",
           "    always_ff @(posedge clk)",
           "        word <= memory[address];", "",
           "endmodule", ""]
    with open(os.path.join(folder, "cal_track_program.sv"), "w") as handle:
        handle.write("\n".join(rom))
    image = _array("copy_a", registers, 36, REGISTERS) + "\n" + _array("copy_b", registers, 36, REGISTERS)
    regs = ["// Tracking solver register file", GENERATED.rstrip(), "",
            "module cal_track_registers (",
            "    input  logic        clk,",
            "    input  logic        write,",
            "    input  logic [8:0]  write_address,",
            "    input  logic [35:0] write_data,",
            "    input  logic [8:0]  address_a,",
            "    output logic [35:0] data_a,",
            "    input  logic [8:0]  address_b,",
            "    output logic [35:0] data_b",
            ");", "",
            "    // Keep one copy per read port, both written together. The constants",
            "    // start in the image and are never written.",
            "    /* verilator lint_off PROCASSINIT */",
            image,
            "    /* verilator lint_on PROCASSINIT */", "",
            "    always_ff @(posedge clk) begin",
            "        if (write) begin",
            "            copy_a[write_address] <= write_data;",
            "            copy_b[write_address] <= write_data;",
            "        end",
            "        data_a <= copy_a[address_a];",
            "        data_b <= copy_b[address_b];",
            "    end", "",
            "endmodule", ""]
    with open(os.path.join(folder, "cal_track_registers.sv"), "w") as handle:
        handle.write("\n".join(regs))
    print("wrote cal_track_program.sv (%d words) and cal_track_registers.sv (%d constants)"
          % (len(words), len(asm.init)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.track_program")
    parser.add_argument("--rtl", help="write the program and register images into this folder")
    parser.add_argument("--vectors", help="write smoke vectors into this folder")
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    if args.rtl:
        write_rtl(args.rtl)
    if args.vectors:
        write_vectors(args.vectors, args.cases, args.seed)
    return 0


def write_vectors(folder, count, seed):
    """Write cases for the smoke bench: one file of inputs and sums, one of expected outputs."""
    import numpy as np
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(seed)
    inputs, outputs = [], []
    for number in range(count):
        case = random_case(rng, KINDS[number % len(KINDS)])
        want = expected(case)
        got = simulate(case)
        if {k: got[k] for k in want} != want:
            raise SystemExit("simulator disagrees with the model on case %d" % number)
        head = [case["blocks"], case["update_shift"], case["saturated"]]
        head += list(case["window_bits"]) + list(case["step_bits"])
        head += [t & 0xFFFFFFFF for t in case["theta"]] + [r & 0xFFFFFFFF for r in case["reference"]]
        inputs += ["%x" % v for v in head]
        for step in range(cal.ACC_LAST - cal.ACC_FIRST + 1):
            inputs += ["%016x" % (int(case["sums"][part][step]) & (2 ** 64 - 1)) for part in range(4)]
        outputs.append(" ".join(["%08x" % (r & 0xFFFFFFFF) for r in want["result"]]
                                + ["%03x" % want["pairs"], "%03x" % want["flags"]]))
        print("case %d (%s): %s" % (number, case["kind"], outputs[-1]))
    with open(os.path.join(folder, "inputs.hex"), "w") as handle:
        handle.write("\n".join(inputs) + "\n")
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write("\n".join(outputs) + "\n")


if __name__ == "__main__":
    sys.exit(main())
