#!/usr/bin/env python3
"""Matrix engine reference model"""

import argparse
import sys

NOP, MOV, ADD, SUB, BFLY, MUL, MAC, SAD, ACCRD, COST, STORE, COMMIT, SWAP = range(13)

OPCODE_NAMES = ["NOP", "MOV", "ADD", "SUB", "BFLY", "MUL", "MAC", "SAD",
                "ACCRD", "COST", "STORE", "COMMIT", "SWAP"]

READS_A = {MOV, ADD, SUB, BFLY, MUL, MAC, SAD, STORE}
WRITES_D = {MOV, ADD, SUB, BFLY, MUL, ACCRD}

WINDOW_SAMPLES = 128 * 128
WINDOW_BEATS = 1024
BUFFER_ROWS = 256

ID_VALUE = 0x4D
CONFIG_ADDRESS = 0x01
STATUS_ADDRESS = 0x02
REVISION_ADDRESS = 0x03
REVISION_VALUE = 0x20


class Unknown(Exception):
    """An output would depend on a value that the interface leaves undefined."""


class Ambiguous(Exception):
    """An output falls where the interface does not fix the result."""


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


def known(*values):
    return all(v is not None for v in values)


class Op:
    """Fields of one 64-bit operation word."""

    def __init__(self, word):
        self.word = word & ((1 << 64) - 1)
        w = self.word
        self.opcode = (w >> 59) & 0x1F
        self.d_col = (w >> 58) & 1
        self.d_mat = (w >> 55) & 7
        self.d_idx = (w >> 52) & 7
        self.a_col = (w >> 51) & 1
        self.a_mat = (w >> 48) & 7
        self.a_idx = (w >> 45) & 7
        self.b_col = (w >> 44) & 1
        self.b_mat = (w >> 41) & 7
        self.b_idx = (w >> 38) & 7
        self.a_ref = (w >> 37) & 1
        self.ref_y = (w >> 30) & 0x7F
        self.ref_x = (w >> 23) & 0x7F
        self.ref_half = (w >> 22) & 1
        self.acc = (w >> 21) & 1
        self.acc_init = (w >> 20) & 1
        self.coef_imm = (w >> 19) & 1
        self.imm_raw = (w >> 11) & 0xFF
        self.imm = signed8(self.imm_raw)
        self.count = (w >> 11) & 0x1FF
        self.shift = (w >> 7) & 0xF
        self.span = (w >> 5) & 3

    def reads_a(self):
        return self.opcode in READS_A

    def reads_b(self):
        if self.opcode in (ADD, SUB, SAD):
            return True
        return self.opcode in (MUL, MAC) and not self.coef_imm

    def writes_d(self):
        return self.opcode in WRITES_D

    def register_reads(self):
        """Register vectors read, as (column, matrix, index)."""
        reads = []
        if self.reads_a() and not self.a_ref:
            reads.append((self.a_col, self.a_mat, self.a_idx))
        if self.reads_b():
            reads.append((self.b_col, self.b_mat, self.b_idx))
        return reads

    def destination(self):
        return (self.d_col, self.d_mat, self.d_idx)

    def legal(self, matrix_count):
        if self.opcode > SWAP:
            return False
        if self.opcode == BFLY and self.span == 3:
            return False
        if self.opcode == COMMIT and not 1 <= self.count <= BUFFER_ROWS:
            return False
        return all(m < matrix_count for m in self.matrices_used())

    def matrices_used(self):
        used = [m for _, m, _ in self.register_reads()]
        if self.writes_d():
            used.append(self.d_mat)
        return used

    def __str__(self):
        name = OPCODE_NAMES[self.opcode] if self.opcode <= SWAP else "RSV%02X" % self.opcode
        return "%s %016x" % (name, self.word)


def encode(opcode, d=(0, 0, 0), a=(0, 0, 0), b=(0, 0, 0), ref=None, acc=0,
           acc_init=0, imm=None, count=None, shift=0, span=0):
    """Build an operation word. Vectors are (column, matrix, index) and ref is (y, x, half)."""
    w = (opcode & 0x1F) << 59
    w |= (d[0] & 1) << 58 | (d[1] & 7) << 55 | (d[2] & 7) << 52
    w |= (a[0] & 1) << 51 | (a[1] & 7) << 48 | (a[2] & 7) << 45
    w |= (b[0] & 1) << 44 | (b[1] & 7) << 41 | (b[2] & 7) << 38
    if ref is not None:
        w |= 1 << 37 | (ref[0] & 0x7F) << 30 | (ref[1] & 0x7F) << 23 | (ref[2] & 1) << 22
    w |= (acc & 1) << 21 | (acc_init & 1) << 20
    if imm is not None:
        w |= 1 << 19 | (imm & 0xFF) << 11
    if count is not None:
        w |= (count & 0x1FF) << 11
    w |= (shift & 0xF) << 7 | (span & 3) << 5
    return w


def shares_element(first, second):
    """True when two (column, matrix, index) vectors overlap in at least one element."""
    if first[1] != second[1]:
        return False
    if first[0] != second[0]:
        return True
    return first[2] == second[2]


def multiply_dependence(previous, op, matrix_count):
    """The decode hold for an operation right behind a legal MUL or ACCRD."""
    if previous is None or previous.opcode not in (MUL, ACCRD):
        return False
    if not previous.legal(matrix_count):
        return False
    return any(shares_element(r, previous.destination()) for r in op.register_reads())


class Engine:
    """Architectural state of the engine as seen at its ports."""

    def __init__(self, matrix_count=6):
        self.matrix_count = matrix_count
        self.registers = [[[None] * 8 for _ in range(8)] for _ in range(matrix_count)]
        self.accumulators = [[None] * 8 for _ in range(2)]
        self.windows = [[None] * WINDOW_SAMPLES for _ in range(2)]
        self.buffers = [[None] * BUFFER_ROWS for _ in range(2)]
        self.config = 0
        self.reset_main()

    # Reset of the main domain
    def reset_main(self):
        self.read_window = 0
        self.complete = [False, False]
        self.fill_state = "drop"
        self.fill_beat = 0
        self.pending_beats = []
        self.store_buffer = 0
        self.illegal = False
        self.unfilled = False
        self.fill_cut = False
        self.shadow = 0
        self.configured = False
        self.last_op = None
        self.drain_wait = False
        self.commit_rows = 0
        self.commit_gap = None

    def reset_ring(self):
        self.config = 0

    def deliver_config(self):
        """The CONFIG handshake has reached the shadow."""
        self.shadow = self.config
        self.configured = True

    # Commit waits
    # drain_wait is True where a wait is certain, False where none can have happened since
    # rst_n, and None where the operation stream alone cannot tell.
    # commit_rows is the count of the last legal COMMIT that may still be in flight or
    # draining (0 when the drain is known to be idle), and commit_gap bounds the decode
    # cycles since it, or is None once an unknown time has passed.
    def pause(self):
        """Time may pass before the next operation, so no earlier COMMIT is known to be close."""
        self.commit_gap = None

    def drain_idle(self):
        """Every committed row has been taken, so no COMMIT is in flight or draining."""
        self.commit_rows = 0
        self.commit_gap = None

    def commit_waits(self):
        """True, False or None: whether a legal COMMIT entering decode now must wait.
        The earlier COMMIT left decode commit_gap cycles before this one entered it, and its
        last row cannot be taken before commit_rows more cycles, so a smaller gap waits."""
        if self.commit_rows == 0:
            return False
        if self.commit_gap is not None and self.commit_gap < self.commit_rows:
            return True
        return None

    def follow_commit(self, op, hold):
        """Note one accepted operation for the commit wait."""
        legal = op.legal(self.matrix_count)
        if legal and op.opcode == COMMIT:
            wait = self.commit_waits()
            if wait:
                self.drain_wait = True
            elif wait is None and self.drain_wait is not True:
                self.drain_wait = None
            self.commit_rows = op.count
            self.commit_gap = 0
        elif legal and op.opcode == SWAP:
            self.pause()
        elif self.commit_gap is not None:
            self.commit_gap += 1 + int(hold)

    def status(self):
        if self.configured is None:
            raise Ambiguous("configured bit is not settled")
        if self.drain_wait is None:
            raise Ambiguous("drain_wait depends on when the drain freed up")
        return (int(self.illegal) | int(self.unfilled) << 1 | int(self.fill_cut) << 2
                | int(self.configured) << 3 | int(self.drain_wait) << 4)

    def ring_register(self, address):
        if address == 0:
            return ID_VALUE
        if address == CONFIG_ADDRESS:
            return self.config
        if address == STATUS_ADDRESS:
            return self.status()
        if address == REVISION_ADDRESS:
            return REVISION_VALUE
        return 0

    def ring_write(self, address, value):
        if address == CONFIG_ADDRESS:
            self.config = value & 0x0F

    # Vectors
    def fill_window(self):
        return self.read_window ^ 1

    def get_vector(self, vector):
        column, matrix, index = vector
        m = self.registers[matrix]
        if column:
            return [m[i][index] for i in range(8)]
        return list(m[index])

    def set_vector(self, vector, values):
        column, matrix, index = vector
        m = self.registers[matrix]
        for i in range(8):
            if column:
                m[i][index] = values[i]
            else:
                m[index][i] = values[i]

    def reference(self, op):
        window = self.windows[self.read_window]
        if not self.complete[self.read_window]:
            self.unfilled = True
            return [None] * 8
        start = op.ref_y * 128 + op.ref_x + 8 * op.ref_half
        return [window[(start + i) % WINDOW_SAMPLES] for i in range(8)]

    def operand_a(self, op):
        if op.a_ref:
            return self.reference(op)
        return self.get_vector((op.a_col, op.a_mat, op.a_idx))

    def coefficients(self, op):
        if op.coef_imm:
            return [op.imm] * 8
        b = self.get_vector((op.b_col, op.b_mat, op.b_idx))
        return [None if v is None else signed8(v) for v in b]

    # Operations
    def execute(self, word):
        """Execute one accepted operation. Returns (cost or None, list of (row, last))."""
        op = Op(word)
        self.follow_commit(op, multiply_dependence(self.last_op, op, self.matrix_count))
        if not op.legal(self.matrix_count):
            self.illegal = True
            self.last_op = op
            return None, []
        cost = None
        rows = []
        code = op.opcode
        if code in (MOV, ADD, SUB, BFLY, MUL):
            a = self.operand_a(op)
            if code == MOV:
                d = a
            elif code in (ADD, SUB):
                b = self.get_vector((op.b_col, op.b_mat, op.b_idx))
                sign = 1 if code == ADD else -1
                d = [sat16(x + sign * y) if known(x, y) else None for x, y in zip(a, b)]
            elif code == BFLY:
                s = 1 << op.span
                d = []
                for i in range(8):
                    j = i ^ s
                    if not known(a[i], a[j]):
                        d.append(None)
                    elif i & s:
                        d.append(sat16(a[j] - a[i]))
                    else:
                        d.append(sat16(a[i] + a[j]))
            else:
                c = self.coefficients(op)
                d = [sat16(rnd(x * y, op.shift)) if known(x, y) else None for x, y in zip(a, c)]
            self.set_vector(op.destination(), d)
        elif code in (MAC, SAD):
            a = self.operand_a(op)
            if code == MAC:
                c = self.coefficients(op)
                terms = [x * y if known(x, y) else None for x, y in zip(a, c)]
            else:
                b = self.get_vector((op.b_col, op.b_mat, op.b_idx))
                terms = [abs(x - y) if known(x, y) else None for x, y in zip(a, b)]
            old = [0] * 8 if op.acc_init else self.accumulators[op.acc]
            self.accumulators[op.acc] = [wrap32(x + t) if known(x, t) else None
                                         for x, t in zip(old, terms)]
        elif code == ACCRD:
            values = self.accumulators[op.acc]
            d = [sat16(rnd(v, op.shift)) if v is not None else None for v in values]
            self.set_vector(op.destination(), d)
        elif code == COST:
            cost = self.cost(op.acc)
        elif code == STORE:
            self.buffers[self.store_buffer][op.imm_raw] = self.operand_a(op)
        elif code == COMMIT:
            buffer = self.buffers[self.store_buffer]
            for r in range(op.count):
                row = buffer[r]
                if row is None or not known(*row):
                    raise Unknown("COMMIT drains row %d, which holds undefined data" % r)
                rows.append((pack_row(row), r == op.count - 1))
            self.store_buffer ^= 1
        elif code == SWAP:
            if self.fill_state != "complete":
                raise Unknown("SWAP before the fill window is complete")
            self.swap()
        self.last_op = op
        return cost, rows

    def cost(self, acc):
        values = self.accumulators[acc]
        if not known(*values):
            raise Unknown("COST of an accumulator with undefined elements")
        if self.shadow is None:
            raise Ambiguous("cost_shift is not settled")
        total = sum(values)
        # The interface does not say whether the sum wraps, so a sum outside 32 bits is never used.
        if not -(1 << 31) <= total < (1 << 31):
            raise Ambiguous("cost sum %d does not fit 32 bits" % total)
        return (total >> self.shadow) & 0xFFFFFFFF

    # Fill port
    def fill(self, data, first):
        if self.fill_state == "complete":
            self.pending_beats.append((data, first))
            return
        self.take_beat(data, first)

    def take_beat(self, data, first):
        if first:
            if self.fill_state == "fill":
                self.fill_cut = True
            self.fill_state = "fill"
            self.fill_beat = 0
        elif self.fill_state == "drop":
            return
        window = self.windows[self.fill_window()]
        base = 16 * self.fill_beat
        for j in range(16):
            window[base + j] = (data >> (8 * j)) & 0xFF
        self.fill_beat += 1
        if self.fill_beat == WINDOW_BEATS:
            self.fill_state = "complete"
            self.complete[self.fill_window()] = True

    def swap(self):
        self.read_window ^= 1
        self.complete[self.fill_window()] = False
        self.fill_state = "drop"
        self.fill_beat = 0
        waiting = self.pending_beats
        self.pending_beats = []
        for data, first in waiting:
            self.fill(data, first)

    # Undefined state after a reset cuts operations or beats in flight
    def forget_operation(self, word):
        op = Op(word)
        if not op.legal(self.matrix_count):
            return
        if op.writes_d():
            self.set_vector(op.destination(), [None] * 8)
        elif op.opcode in (MAC, SAD):
            self.accumulators[op.acc] = [None] * 8
        elif op.opcode == STORE:
            self.buffers[self.store_buffer][op.imm_raw] = None
        elif op.opcode in (COMMIT, SWAP):
            raise Ambiguous("%s in flight at a reset" % OPCODE_NAMES[op.opcode])

    def forget_window(self, window):
        self.windows[window] = [None] * WINDOW_SAMPLES


def pack_row(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * i)
    return word


def unpack_row(word):
    return [signed16(word >> (16 * i)) for i in range(8)]


class RingNode:
    """Ring node, one call per ring_clk cycle."""

    def __init__(self, engine):
        self.engine = engine
        self.reset()

    def reset(self):
        self.armed = False
        self.index = 0
        self.in_run = False
        self.hop = 0
        self.command = 0

    def cycle(self, valid, byte):
        """Take one input cycle and give what leaves one cycle later, as (valid, byte)."""
        if not valid:
            self.armed = True
            self.in_run = False
            return 0, 0
        if not self.armed:
            return 0, 0
        self.index = self.index + 1 if self.in_run else 0
        self.in_run = True
        if self.index == 0:
            self.hop = byte
            return 1, (byte - 1) & 0xFF
        if self.index == 1:
            self.command = byte
            return 1, byte
        if self.index == 2 and self.hop == 0:
            address = self.command & 0x7F
            if self.command & 0x80:
                self.engine.ring_write(address, byte)
                return 1, byte
            return 1, self.engine.ring_register(address)
        return 1, byte


def self_test():
    print("model self-test")
    e = Engine(4)
    assert rnd(5, 1) == 3 and rnd(-5, 1) == -2 and rnd(-6, 2) == -1 and rnd(7, 0) == 7
    assert sat16(40000) == 32767 and sat16(-40000) == -32768

    # Fill window 1 with a ramp and swap it in
    for k in range(WINDOW_BEATS):
        data = 0
        for j in range(16):
            data |= ((16 * k + j) & 0xFF) << (8 * j)
        e.fill(data, k == 0)
    assert e.fill_state == "complete"
    e.execute(encode(SWAP))
    assert e.read_window == 1 and e.complete[1]

    # Reference reads, with the wrap past column 127 and row 127
    e.execute(encode(MOV, d=(0, 0, 0), ref=(0, 3, 1)))
    assert e.registers[0][0] == [11, 12, 13, 14, 15, 16, 17, 18]
    e.execute(encode(MOV, d=(0, 0, 1), ref=(127, 120, 1)))
    assert e.registers[0][1] == [0, 1, 2, 3, 4, 5, 6, 7]
    e.execute(encode(MOV, d=(1, 0, 7), ref=(2, 125, 0)))
    assert [e.registers[0][i][7] for i in range(8)] == [125, 126, 127, 128, 129, 130, 131, 132]

    # Saturating add and subtract
    e.set_vector((0, 1, 0), [32767, -32768, 100, -100, 0, 1, -1, 20000])
    e.set_vector((0, 1, 1), [1, -1, -200, 200, 0, -1, 1, 20000])
    e.execute(encode(ADD, d=(0, 1, 2), a=(0, 1, 0), b=(0, 1, 1)))
    assert e.registers[1][2] == [32767, -32768, -100, 100, 0, 0, 0, 32767]
    e.execute(encode(SUB, d=(0, 1, 3), a=(0, 1, 0), b=(0, 1, 1)))
    assert e.registers[1][3] == [32766, -32767, 300, -300, 0, 2, -2, 0]

    # Butterflies at the three spans
    e.set_vector((0, 2, 0), [1, 2, 3, 4, 5, 6, 7, 8])
    e.execute(encode(BFLY, d=(0, 2, 1), a=(0, 2, 0), span=0))
    assert e.registers[2][1] == [3, -1, 7, -1, 11, -1, 15, -1]
    e.execute(encode(BFLY, d=(0, 2, 1), a=(0, 2, 0), span=2))
    assert e.registers[2][1] == [6, 8, 10, 12, -4, -4, -4, -4]
    e.set_vector((0, 2, 0), [32767, 1, -32768, 1, 0, 0, 0, 0])
    e.execute(encode(BFLY, d=(0, 2, 1), a=(0, 2, 0), span=1))
    assert e.registers[2][1] == [-1, 2, 32767, 0, 0, 0, 0, 0]

    # Multiply with rounding, an immediate and a B coefficient
    e.set_vector((0, 3, 0), [3, -3, 32767, -32768, 5, -5, 1000, 1])
    e.execute(encode(MUL, d=(0, 3, 1), a=(0, 3, 0), imm=-3, shift=1))
    assert e.registers[3][1] == [-4, 5, -32768, 32767, -7, 8, -1500, -1]
    e.set_vector((0, 3, 2), [0x1FF, 0x80, 0x7F, -255, 2, 2, 2, 2])
    e.execute(encode(MUL, d=(0, 3, 3), a=(0, 3, 0), b=(0, 3, 2), shift=0))
    assert e.registers[3][3] == [-3, 384, 32767, -32768, 10, -10, 2000, 2]

    # Accumulate, read back and cost
    e.execute(encode(MAC, a=(0, 3, 0), imm=2, acc=1, acc_init=1))
    e.execute(encode(MAC, a=(0, 3, 0), imm=1, acc=1))
    assert e.accumulators[1] == [9, -9, 98301, -98304, 15, -15, 3000, 3]
    e.execute(encode(ACCRD, d=(0, 3, 4), acc=1, shift=2))
    assert e.registers[3][4] == [2, -2, 24575, -24576, 4, -4, 750, 1]
    e.execute(encode(SAD, a=(0, 1, 0), b=(0, 1, 1), acc=0, acc_init=1))
    assert e.accumulators[0] == [32766, 32767, 300, 300, 0, 2, 2, 0]
    cost, _ = e.execute(encode(COST, acc=0))
    assert cost == 66137
    e.shadow = 3
    cost, _ = e.execute(encode(COST, acc=1))
    assert cost == 375
    e.accumulators[1][0] -= 3010
    cost, _ = e.execute(encode(COST, acc=1))
    assert cost == (-10 >> 3) & 0xFFFFFFFF

    # Store, commit and drain
    e.execute(encode(STORE, a=(0, 1, 2), imm=0))
    e.execute(encode(STORE, a=(1, 0, 7), imm=1))
    _, rows = e.execute(encode(COMMIT, count=2))
    assert [unpack_row(r) for r, _ in rows] == [e.registers[1][2], list(range(125, 133))]
    assert [last for _, last in rows] == [False, True] and e.store_buffer == 1

    # Illegal operations change nothing
    before = [row[:] for row in e.registers[0]]
    for word in (encode(ADD, d=(0, 4, 0), a=(0, 0, 0), b=(0, 0, 1)),
                 encode(MOV, d=(0, 0, 0), a=(0, 7, 0)),
                 encode(BFLY, d=(0, 0, 0), a=(0, 0, 1), span=3),
                 encode(COMMIT, count=0), encode(COMMIT, count=257),
                 0x0D << 59, 0x1F << 59):
        assert e.execute(word) == (None, [])
    assert e.registers[0] == before and e.illegal and e.store_buffer == 1
    assert Op(encode(MUL, d=(0, 0, 0), a=(0, 0, 0), b=(0, 7, 0), imm=1)).legal(4)
    assert Op(encode(MOV, d=(0, 0, 0), a=(0, 6, 0), ref=(0, 0, 0))).legal(4)

    # Multiply dependence by orientation
    mul = Op(encode(MUL, d=(0, 2, 6), a=(0, 0, 0), imm=1))
    assert multiply_dependence(mul, Op(encode(ADD, d=(0, 0, 0), a=(1, 2, 0), b=(0, 0, 0))), 4)
    assert not multiply_dependence(mul, Op(encode(ADD, d=(0, 0, 0), a=(0, 2, 5), b=(0, 0, 0))), 4)
    assert not multiply_dependence(mul, Op(encode(MUL, d=(0, 0, 0), a=(0, 0, 0), b=(0, 2, 6), imm=2)), 4)

    # Fill restart and the ring node
    e.fill(1, True)
    e.fill(2, False)
    e.fill(3, True)
    assert e.fill_cut and e.fill_beat == 1
    ring = RingNode(e)
    e.reset_main()
    e.deliver_config()
    out = [ring.cycle(v, b) for v, b in [(1, 9), (0, 0), (1, 0), (1, 0x81), (1, 0xA7),
                                           (0, 0), (1, 0), (1, 0x01), (1, 0), (1, 0x55), (0, 0),
                                           (1, 0), (1, 0x02), (1, 0)]]
    assert out[0] == (0, 0)
    assert out[2:5] == [(1, 255), (1, 0x81), (1, 0xA7)] and e.config == 7
    assert out[6:10] == [(1, 255), (1, 0x01), (1, 7), (1, 0x55)]
    assert out[11:14] == [(1, 255), (1, 0x02), (1, 0x08)]

    # Revision reads, and writes that change nothing
    out = [ring.cycle(v, b) for v, b in [(0, 0), (1, 0), (1, 0x03), (1, 0x5A), (0, 0),
                                           (1, 0), (1, 0x83), (1, 0xEF), (0, 0),
                                           (1, 0), (1, 0x03), (1, 0x00), (0, 0)]]
    assert out[1:4] == [(1, 255), (1, 0x03), (1, 0x20)]
    assert out[5:8] == [(1, 255), (1, 0x83), (1, 0xEF)]
    assert out[9:12] == [(1, 255), (1, 0x03), (1, 0x20)]
    assert e.config == 7 and e.status() == 0x08 and e.ring_register(0) == ID_VALUE
    assert e.ring_register(0x04) == 0 and e.ring_register(0x7F) == 0

    # Revision read in the first frame after a ring reset, behind its one idle cycle
    e.reset_ring()
    ring.reset()
    out = [ring.cycle(v, b) for v, b in [(1, 0), (1, 0x03), (1, 0), (0, 0),
                                           (1, 0), (1, 0x03), (1, 0x77), (0, 0)]]
    assert out[:3] == [(0, 0)] * 3
    assert out[4:7] == [(1, 255), (1, 0x03), (1, 0x20)] and e.config == 0

    # drain_wait from COMMITs close behind each other, which the drain or write-back must hold
    e.buffers = [[[0] * 8 for _ in range(BUFFER_ROWS)] for _ in range(2)]

    def commits(*steps):
        e.reset_main()
        e.deliver_config()
        for step in steps:
            if step == "pause":
                e.pause()
            elif step == "drained":
                e.drain_idle()
            else:
                e.execute(step)
        try:
            return e.status()
        except Ambiguous:
            return None

    store = encode(STORE, a=(0, 0, 0), imm=0)
    assert commits(encode(COMMIT, count=1)) == 0x08
    assert commits(encode(COMMIT, count=1), encode(COMMIT, count=1)) == 0x18
    assert commits(encode(COMMIT, count=4), store, store, store, encode(COMMIT, count=2)) == 0x18
    assert commits(encode(COMMIT, count=2), store, store, encode(COMMIT, count=2)) is None
    assert commits(encode(COMMIT, count=2), store, store, encode(COMMIT, count=2),
                   encode(COMMIT, count=1)) == 0x18
    assert commits(encode(COMMIT, count=8), "pause", encode(COMMIT, count=1)) is None
    assert commits(encode(COMMIT, count=8), "drained", encode(COMMIT, count=1)) == 0x08
    assert commits(encode(COMMIT, count=8), "drained", "pause", store, encode(COMMIT, count=1),
                   "pause", "drained", encode(COMMIT, count=1)) == 0x08

    # Illegal COMMITs never wait but take a decode cycle, and a multiply hold takes one more
    assert commits(encode(COMMIT, count=8), encode(COMMIT, count=0), encode(COMMIT, count=257)) == 0x09
    assert commits(encode(COMMIT, count=3), encode(COMMIT, count=0), encode(COMMIT, count=511),
                   encode(COMMIT, count=3)) == 0x19
    mul = encode(MUL, d=(0, 1, 0), a=(0, 2, 0), imm=3)
    assert commits(encode(COMMIT, count=3), mul, encode(ADD, d=(0, 2, 1), a=(1, 1, 4), b=(0, 2, 2)),
                   encode(COMMIT, count=1)) is None
    assert commits(encode(COMMIT, count=3), mul, encode(ADD, d=(0, 2, 1), a=(0, 2, 3), b=(0, 2, 2)),
                   encode(COMMIT, count=1)) == 0x18

    # A SWAP may wait on the fill window for any time, and rst_n alone clears drain_wait
    assert commits(encode(COMMIT, count=1), encode(COMMIT, count=1), "pause") == 0x18
    for k in range(WINDOW_BEATS):
        e.fill(k, k == 0)
    e.execute(encode(COMMIT, count=8))
    e.execute(encode(SWAP))
    e.execute(encode(COMMIT, count=1))
    assert e.drain_wait is True
    e.reset_main()
    e.ring_write(CONFIG_ADDRESS, 0)
    e.deliver_config()
    assert e.status() == 0x08
    for k in range(WINDOW_BEATS):
        e.fill(k, k == 0)
    e.execute(encode(COMMIT, count=8))
    e.execute(encode(SWAP))
    e.execute(encode(COMMIT, count=1))
    assert e.drain_wait is None
    e.reset_ring()
    assert e.drain_wait is None
    e.reset_main()
    assert e.drain_wait is False
    print("model self-test passed")


def run_trace(path, matrix_count):
    """Run a text trace: 'op HEX', 'fill HEX [first]', 'reset', 'config V', 'status', and
    'pause' or 'drained' where time passes or the drain empties between operations."""
    engine = Engine(matrix_count)
    with open(path) as trace:
        for line in trace:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            verb = fields[0]
            if verb == "op":
                cost, rows = engine.execute(int(fields[1], 16))
                if cost is not None:
                    print("cost %08x" % cost)
                for row, last in rows:
                    print("coef %032x %d" % (row, int(last)))
            elif verb == "fill":
                engine.fill(int(fields[1], 16), len(fields) > 2 and fields[2] == "first")
            elif verb == "reset":
                engine.reset_main()
            elif verb == "config":
                engine.ring_write(CONFIG_ADDRESS, int(fields[1], 0))
                engine.deliver_config()
            elif verb == "status":
                print("status %02x" % engine.status())
            elif verb == "pause":
                engine.pause()
            elif verb == "drained":
                engine.drain_idle()
            else:
                raise SystemExit("unknown trace line: %s" % line.strip())


def main():
    parser = argparse.ArgumentParser(description="Matrix engine reference model")
    parser.add_argument("trace", nargs="?", help="trace of operations and fill beats")
    parser.add_argument("--matrix-count", type=int, default=6)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
    elif args.trace:
        run_trace(args.trace, args.matrix_count)
    else:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
