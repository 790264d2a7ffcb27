#!/usr/bin/env python3
"""Matrix engine test case generator"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mxe  # noqa: E402
from mxe import (NOP, MOV, ADD, SUB, BFLY, MUL, MAC, SAD, ACCRD, COST, STORE,  # noqa: E402
                 COMMIT, SWAP, Ambiguous, Engine, Op, encode, multiply_dependence,
                 shares_element)

# Program entry kinds, shared with tb/mxe_tb.sv
END, OPERATION, IDLE, DRAIN, SYNC_FILL, RESET_MAIN, RESET_RING, RESET_BOTH, RING, MODE, \
    HEADER, MARK, COUNT_LOW, RESET_SCAN = range(14)
FILL_END, FILL_BEATS, FILL_WAIT, FILL_IDLE, FILL_RATE, FILL_LITERAL = range(6)

# Operation flags
HAS_COST, OPTIONAL_COST, HOLD, IS_SWAP, IS_COMMIT, IS_ILLEGAL, LATENCY_START, LATENCY_BASE, \
    LATENCY_BYPASS, LATENCY_REFERENCE = (1 << i for i in range(10))

# Ring frame flags
CHECK_READ, CUT, FOLLOW = 1, 2, 4

# Mode selectors
OP_RATE, COEF_READY, RING_TRAFFIC = range(3)
READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN = range(4)

# A CONFIG or STATUS copy lands within 12 ring cycles, so 40 ring cycles settle any transfer
SETTLE_CYCLES = 400

# Operations still in the pipeline or the port buffer when rst_n falls
UNCERTAIN_OPS = 16

# With coef_ready high, a COMMIT leaves decode before the third operation behind it is taken, and
# its last row is taken within this many cycles plus its row count, so that many operations later
# the drain is idle
DRAIN_MARGIN_OPS = 48

CONFIG, STATUS = mxe.CONFIG_ADDRESS, mxe.STATUS_ADDRESS
WRITE = 0x80

HALF_PEL = [-1, 4, -11, 40, 40, -11, 4, -1]
QUARTER_PEL = [-1, 4, -10, 58, 17, -5, 1, 0]
EXTREME_SAMPLES = [0, 1, 2, 127, 128, 129, 254, 255]

# Typed samples for the reference load checks, by beat of the window
TYPED_BEATS = {
    0: [77, 5, 250, 133, 18, 201, 64, 139, 2, 177, 90, 228, 41, 160, 115, 255],
    320: [10, 20, 200, 131, 7, 255, 0, 128, 64, 190, 33, 250, 1, 127, 99, 160],
    321: [240, 3, 170, 45, 129, 88, 211, 16, 254, 72, 140, 9, 183, 56, 230, 21],
    327: [17, 201, 42, 166, 95, 220, 12, 148, 77, 235, 30, 193, 60, 245, 5, 137],
    328: [150, 11, 222, 66, 175, 38, 208, 90, 133, 25, 249, 48, 162, 14, 196, 81],
    1023: [36, 187, 8, 226, 54, 145, 102, 252, 19, 171, 84, 213, 27, 158, 69, 243],
}


def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def beat_data(seed, beat, mode):
    """Fill data, computed the same way by the testbench."""
    data = 0
    for w in range(4):
        data |= mix32((seed << 16) ^ (beat << 2) ^ w) << (32 * w)
    if mode == 1:
        mapped = 0
        for j in range(16):
            mapped |= EXTREME_SAMPLES[(data >> (8 * j)) & 7] << (8 * j)
        data = mapped
    return data


def row(m, i):
    return (0, m, i)


def col(m, i):
    return (1, m, i)


class Case:
    """One testbench run: its programs and expected outputs, built with the model in step."""

    def __init__(self, name, matrix_count, seed=0):
        self.name = name
        self.seed = seed
        self.mc = matrix_count
        self.scratch = matrix_count - 1
        self.rng = random.Random(seed * 7919 + len(name))
        self.model = Engine(matrix_count)
        self.entries = []
        self.fill_program = []
        self.stream = []
        self.fill_pos = 0
        self.ordinal = 0
        self.coef = []
        self.costs = []
        self.previous = None
        self.transfer_pending = True
        self.early_ops = 0
        self.early = True
        self.store_next = 0
        self.holds = 0
        self.gated = True
        self.op_rate = 256
        self.accepted = 0
        self.last_commit = None
        self.ready_high_from = 0
        self.entry(HEADER, 0, 0, matrix_count)

    # Program entries
    def entry(self, kind, flags, arg, word):
        self.entries.append((kind, flags, arg, word))

    def side_entry(self, kind, flags=0, arg=0, word=0):
        self.end_early_window()
        self.model.pause()
        self.entry(kind, flags, arg, word)

    def mark(self, label):
        word = 0
        for i, ch in enumerate(label[:8].ljust(8)):
            word |= ord(ch) << (8 * (7 - i))
        self.entry(MARK, 0, 0, word)

    def mode(self, which, setting, value=0, length=0, low_first=0):
        """low_first holds coef_ready low for that many cycles before the setting applies."""
        if which == OP_RATE:
            self.op_rate = value
        if which == COEF_READY:
            self.ready_high_from = self.accepted + low_first if setting == READY_HIGH else None
        self.entry(MODE, 0, low_first, which | setting << 8 | (length & 0xFF) << 16
                   | (value & 0xFFFFFFFF) << 32)

    def idle(self, cycles):
        self.side_entry(IDLE, arg=cycles)

    def count_low_start(self):
        self.idle(20)
        self.entry(COUNT_LOW, 0, 0, 0)
        self.holds_at_start = self.holds

    def count_low_check(self):
        """op_ready is low once for each multiply dependence, but the port buffer may hide two."""
        holds = self.holds - self.holds_at_start
        self.idle(12)
        self.entry(COUNT_LOW, 0, 1, max(0, holds - 2) | holds << 32)
        return holds

    def drain(self, timeout=20000):
        self.side_entry(DRAIN, arg=timeout)
        self.model.drain_idle()

    # Operations
    def op(self, word, expect_hold=None, timing=0):
        """timing holds the latency flags that the bench uses to time a burst."""
        o = Op(word)
        legal = o.legal(self.mc)
        if self.early:
            self.early_ops += 1
            if self.early_ops > 2:
                self.end_early_window()
        if o.opcode == SWAP and legal:
            self.pull_until_complete()
        hold = multiply_dependence(self.previous, o, self.mc)
        if expect_hold is not None and hold != expect_hold:
            raise AssertionError("%s: unexpected multiply dependence %s" % (self.name, o))
        if self.op_rate < 256:
            self.model.pause()
        if o.opcode == COMMIT and legal and self.drain_emptied():
            self.model.drain_idle()
        cost, rows = self.model.execute(word)
        if o.opcode == COMMIT and legal:
            self.last_commit = (self.accepted, o.count)
        self.accepted += 1
        flags = timing
        arg = 0
        if timing & (LATENCY_BASE | LATENCY_BYPASS | LATENCY_REFERENCE) and cost is None:
            raise AssertionError("%s: a timed burst must end with a COST" % self.name)
        if cost is not None:
            flags |= HAS_COST
            self.costs.append(cost)
        if hold:
            flags |= HOLD
            self.holds += 1
        if o.opcode == SWAP and legal:
            flags |= IS_SWAP
        if o.opcode == COMMIT and legal:
            flags |= IS_COMMIT
            arg = len(rows)
            self.coef.extend(rows)
        if not legal:
            flags |= IS_ILLEGAL
        self.entry(OPERATION, flags, arg, word)
        self.previous = o

    def drain_emptied(self):
        """The drain has surely taken every row, because coef_ready stayed high long enough."""
        if self.last_commit is None or self.ready_high_from is None:
            return False
        index, count = self.last_commit
        return self.accepted - max(index, self.ready_high_from) >= count + DRAIN_MARGIN_OPS

    def decide_drain_wait(self):
        """Where the stream leaves drain_wait undecided, set it for certain with a COMMIT right
        behind another, which waits for its write-back."""
        if self.model.drain_wait is not None:
            return
        rate = self.op_rate
        if rate < 256:
            self.mode(OP_RATE, 0, 256)
        self.store(row(0, 0))
        self.store(row(0, 1))
        self.commit()
        self.store(row(0, 2))
        self.commit()
        if rate < 256:
            self.mode(OP_RATE, 0, rate)
        if self.model.drain_wait is not True:
            raise AssertionError("%s: drain_wait still undecided" % self.name)

    def ops(self, words):
        for w in words:
            self.op(w)

    def cost_op(self, acc):
        self.op(encode(COST, acc=acc))

    def store(self, vector=None, ref=None):
        if ref is not None:
            self.op(encode(STORE, ref=ref, imm=self.store_next))
        else:
            self.op(encode(STORE, a=vector, imm=self.store_next))
        self.store_next += 1

    def commit(self):
        if self.store_next:
            self.op(encode(COMMIT, count=self.store_next))
        self.store_next = 0

    def observe(self, vectors):
        for v in vectors:
            self.store(v)
        self.commit()

    def observe_matrix(self, m):
        self.observe([row(m, r) for r in range(8)])

    # Fill stream
    def beats(self, seed, start, count, first, mode=0):
        if self.gated:
            self.fill_wait()
        self.fill_program.append(FILL_BEATS << 56 | int(first) << 55 | (mode & 0x7F) << 48
                                 | (seed & 0xFFFF) << 32 | (start & 0xFFFF) << 16 | count)
        for i in range(count):
            beat = start + i
            self.stream.append(("beat", beat_data(seed, beat, mode), first and i == 0,
                                self.ordinal))
            self.ordinal += 1

    def literal_beat(self, samples, first=False):
        """One beat of 16 given samples, sample 0 first."""
        if self.gated:
            self.fill_wait()
        data = 0
        for j, sample in enumerate(samples):
            data |= (sample & 0xFF) << (8 * j)
        self.fill_program.append(FILL_LITERAL << 56 | int(first) << 55)
        self.fill_program.append(data & ((1 << 64) - 1))
        self.fill_program.append(data >> 64)
        self.stream.append(("beat", data, first, self.ordinal))
        self.ordinal += 1

    def window(self, seed, mode=0):
        self.beats(seed, 0, mxe.WINDOW_BEATS, True, mode)

    def fill_wait(self):
        """Hold the fill stream until every program entry written so far has passed."""
        index = len(self.entries)
        self.fill_program.append(FILL_WAIT << 56 | index)
        self.stream.append(("wait", index))

    def fill_idle(self, cycles):
        self.fill_program.append(FILL_IDLE << 56 | cycles)

    def fill_rate(self, rate):
        self.fill_program.append(FILL_RATE << 56 | rate)

    def pull_until_complete(self):
        here = len(self.entries)
        while self.model.fill_state != "complete":
            if self.fill_pos >= len(self.stream):
                raise AssertionError("%s: SWAP with no beats left to complete the window" % self.name)
            item = self.stream[self.fill_pos]
            self.fill_pos += 1
            if item[0] == "wait":
                if item[1] > here:
                    raise AssertionError("%s: SWAP waits on a fill stream that waits on it" % self.name)
                continue
            self.model.fill(item[1], item[2])

    def sync_fill(self, ordinal):
        self.side_entry(SYNC_FILL, arg=ordinal)
        here = len(self.entries)
        while self.fill_pos < len(self.stream):
            item = self.stream[self.fill_pos]
            if item[0] == "wait":
                if item[1] > here:
                    break
            elif item[3] >= ordinal:
                break
            else:
                self.model.fill(item[1], item[2])
            self.fill_pos += 1

    def sync_all_beats(self):
        self.sync_fill(self.ordinal)

    def cut_is_settled(self):
        """Beats not yet known to be taken must not be able to change fill_cut."""
        state = self.model.fill_state
        beat = self.model.fill_beat
        here = len(self.entries)
        for item in self.stream[self.fill_pos:]:
            if item[0] == "wait":
                if item[1] > here:
                    return True
                continue
            if state == "complete" or self.model.fill_cut:
                return True
            if item[2]:
                if state == "fill":
                    return False
                state = "fill"
                beat = 0
            elif state == "drop":
                continue
            beat += 1
            if beat == mxe.WINDOW_BEATS:
                state = "complete"
        return True

    # Configuration transfers
    def end_early_window(self):
        if self.early:
            self.early = False
            if self.transfer_pending:
                if self.model.shadow != self.model.config:
                    self.model.shadow = None
                if self.model.configured is not True:
                    self.model.configured = None

    def settle(self):
        self.idle(SETTLE_CYCLES)
        if self.transfer_pending:
            self.model.deliver_config()
            self.transfer_pending = False

    def config_changed(self):
        self.transfer_pending = True
        if self.model.shadow != self.model.config:
            self.model.shadow = None
        if self.model.configured is not True:
            self.model.configured = None

    def ring_reset_effect(self):
        self.model.reset_ring()
        self.transfer_pending = False

    # Ring frames
    def ring(self, hop, command, data=0, trailing=0, cut=None, follow=False, expect=None):
        """cut is (byte, phase per mille, hold ring cycles): ring_rst_n falls during that byte.
        follow sends the next frame right behind this one, after a single idle cycle.
        expect is the value that a read must return by the interface's rules."""
        flags = 0
        read_value = 0
        arg = 0
        address = command & 0x7F

        # The node still takes the bytes at F1 and F2, the one during which the reset falls
        # and the next
        sampled = 3 + trailing if cut is None else cut[0] + 2
        if hop == 0 and sampled >= 3:
            if command & WRITE:
                self.model.ring_write(address, data)
                if address == CONFIG:
                    self.config_changed()
            else:
                if address == STATUS and not self.cut_is_settled():
                    raise AssertionError("%s: fill_cut may still change at a STATUS read" % self.name)
                if address == STATUS and self.model.drain_wait is None:
                    raise AssertionError("%s: drain_wait is undecided at a STATUS read" % self.name)
                read_value = self.model.ring_register(address)
                flags |= CHECK_READ
        if expect is not None and (read_value != expect or not flags & CHECK_READ):
            raise AssertionError("%s: register %02x reads %02x, %02x expected" % (
                self.name, address, read_value, expect))
        word = hop | command << 8 | data << 16 | trailing << 24 | read_value << 32
        if follow:
            flags |= FOLLOW
        if cut is not None:
            flags |= CUT
            word |= cut[0] << 40 | cut[1] << 48
            arg = cut[2]
            self.ring_reset_effect()
        self.side_entry(RING, flags, arg, word)

    def config_write(self, value):
        self.ring(0, WRITE | CONFIG, value)

    def config_read(self, expect=None):
        self.ring(0, CONFIG, expect=expect)

    def status_check(self, expect=None):
        self.settle()
        self.ring(0, STATUS, expect=expect)

    # Resets
    def forget_uncertain(self):
        count = 0
        for i in range(len(self.entries) - 1, 0, -1):
            kind, flags, arg, word = self.entries[i]
            if kind in (DRAIN, RING, RESET_MAIN, RESET_BOTH, RESET_SCAN, HEADER):
                break
            if kind == IDLE and arg >= 20:
                break
            if kind != OPERATION:
                continue
            if flags & HAS_COST:
                self.entries[i] = (kind, flags | OPTIONAL_COST, arg, word)
            self.model.forget_operation(word)
            count += 1
            if count == UNCERTAIN_OPS:
                break

    def forget_fill(self, release_index):
        end = self.fill_pos
        while end < len(self.stream):
            item = self.stream[end]
            if item[0] == "wait" and item[1] >= release_index:
                break
            if item[0] == "beat" and item[2]:
                raise AssertionError("%s: a fill_first beat may meet the reset" % self.name)
            end += 1
        if self.model.fill_state == "fill":
            self.model.forget_window(self.model.fill_window())
        self.fill_pos = end

    def main_reset_effect(self, release_index):
        self.forget_uncertain()
        self.forget_fill(release_index)
        self.model.reset_main()
        self.transfer_pending = True
        self.early = True
        self.early_ops = 0
        self.previous = None
        self.store_next = 0
        self.last_commit = None

    def reset_main(self, phase=500, hold=3, width=0):
        """rst_n falls at phase per mille of a cycle, and rises after hold edges, or after width
        picoseconds if width is given."""
        if width:
            hold = 0
        self.main_reset_effect(len(self.entries) + 1)
        self.entry(RESET_MAIN, 0, phase << 16 | hold, width)

    def reset_ring(self, phase=500, hold=2, delay=0, wait=True):
        self.ring_reset_effect()
        self.side_entry(RESET_RING, 0 if wait else 1, phase << 16 | hold, delay)

    def reset_both(self, phase=500, hold=4, ring_hold=2):
        self.ring_reset_effect()
        self.main_reset_effect(len(self.entries) + 1)
        self.entry(RESET_BOTH, 0, phase << 16 | hold, ring_hold)

    def reset_scan(self, shift_cycles=24):
        """Both resets in scan mode. The shifts overwrite the register file, the accumulators and
        every flop that drives an SRAM, so none of the state that a reset keeps is relied on."""
        self.ring_reset_effect()
        self.main_reset_effect(len(self.entries) + 1)
        m = self.model
        m.registers = [[[None] * 8 for _ in range(8)] for _ in range(self.mc)]
        m.accumulators = [[None] * 8 for _ in range(2)]
        m.windows = [[None] * mxe.WINDOW_SAMPLES for _ in range(2)]
        m.buffers = [[None] * mxe.BUFFER_ROWS for _ in range(2)]
        self.entry(RESET_SCAN, 0, shift_cycles, 0)

    # Output files
    def write(self, folder):
        self.entry(END, 0, 0, 0)
        self.fill_program.append(FILL_END << 56)
        base = os.path.join(folder, self.name)
        head = "// Generated by tests/gen_cases.py (%s, seed %d, MATRIX_COUNT %d); do not edit\n" % (
            self.name, self.seed, self.mc)
        with open(base + ".ops.hex", "w") as f:
            f.write(head)
            for kind, flags, arg, word in self.entries:
                f.write("%02x%06x%08x%016x\n" % (kind, flags, arg, word))
        with open(base + ".fill.hex", "w") as f:
            f.write(head)
            for word in self.fill_program:
                f.write("%016x\n" % word)
        with open(base + ".coef.hex", "w") as f:
            f.write(head)
            for data, last in self.coef:
                f.write("%d%032x\n" % (int(last), data))
        with open(base + ".cost.hex", "w") as f:
            f.write(head)
            for value in self.costs:
                f.write("%08x\n" % value)
        operations = sum(1 for e in self.entries if e[0] == OPERATION)
        print("%-12s %6d operations %5d rows %5d costs %5d beats %4d holds" % (
            self.name, operations, len(self.coef), len(self.costs), self.ordinal, self.holds))


# Shared scenario steps
def start_with_window(c, seed, mode=0):
    """Fill window 1, swap it in and load every matrix from it."""
    c.window(seed, mode)
    c.op(encode(SWAP))
    rng = c.rng
    for m in range(c.mc):
        for r in range(8):
            c.op(encode(MOV, d=row(m, r), ref=(rng.randrange(128), rng.randrange(128), r & 1)))


def typed_window(c, seed):
    """Fill the fill window with the typed beats in their places and hashed beats between."""
    if c.gated:
        c.fill_wait()
    gated, c.gated = c.gated, False
    start = 0
    for beat in sorted(TYPED_BEATS) + [mxe.WINDOW_BEATS]:
        if beat > start:
            c.beats(seed, start, beat - start, start == 0)
        if beat < mxe.WINDOW_BEATS:
            c.literal_beat(TYPED_BEATS[beat], beat == 0)
        start = beat + 1
    c.gated = gated


def typed_segment(y, x, half):
    """The eight elements of a reference read, taken from the typed beats."""
    elements = []
    for i in range(8):
        sample = (128 * y + x + 8 * half + i) % mxe.WINDOW_SAMPLES
        beat, j = divmod(sample, 16)
        elements.append(TYPED_BEATS[beat][j])
    return elements


def setup_accumulators(c):
    """acc0 gets a negative sum and acc1 a positive one."""
    c.op(encode(MAC, a=row(0, 0), imm=-77, acc=0, acc_init=1))
    c.op(encode(MAC, a=row(0, 1), imm=-3, acc=0))
    c.op(encode(MAC, a=row(1, 0), imm=53, acc=1, acc_init=1))
    c.op(encode(MAC, a=row(1, 1), imm=9, acc=1))


def shifted_cost(c, acc, shift):
    """COST whose value is worked out here from the accumulator and the given cost_shift."""
    total = sum(c.model.accumulators[acc])
    expected = (total >> shift) & 0xFFFFFFFF
    if shift and expected == total & 0xFFFFFFFF:
        raise AssertionError("%s: the sum %d does not show cost_shift %d" % (c.name, total, shift))
    c.cost_op(acc)
    if c.costs[-1] != expected:
        raise AssertionError("%s: cost %08x, %08x by the interface" % (c.name, c.costs[-1], expected))


def timed_chain(c, words, acc=0):
    """ALU operations on an idle port, each reading the one before, then a timed COST."""
    c.idle(12)
    for i, word in enumerate(words):
        if i and not any(shares_element(read, Op(words[i - 1]).destination())
                         for read in Op(word).register_reads()):
            raise AssertionError("%s: %s does not read the result before it" % (c.name, Op(word)))
        c.op(word, expect_hold=False, timing=LATENCY_START if i == 0 else 0)
    c.op(encode(COST, acc=acc), expect_hold=False, timing=LATENCY_BYPASS)


def timed_reference(c, word, acc):
    """A reference accumulate on an idle port with a timed COST right behind it."""
    c.idle(12)
    c.op(word, expect_hold=False, timing=LATENCY_START)
    c.op(encode(COST, acc=acc), expect_hold=False, timing=LATENCY_REFERENCE)


def scan_window(c, reference=(0, 0, 0), rows=range(128)):
    """Read every sample of the read window into costs, one cost per row."""
    for y in rows:
        for x in range(0, 128, 16):
            for half in (0, 1):
                c.op(encode(SAD, ref=(y, x, half), b=reference, acc=y & 1,
                            acc_init=int(x == 0 and half == 0)))
        c.cost_op(y & 1)


def traffic(c, count, rng, accumulators=(0,), stores=True):
    """Mixed operations that write only the scratch matrix, the given accumulators and the store buffer."""
    s = c.scratch
    for i in range(count):
        kind = rng.randrange(6 if stores else 5)
        src = row(rng.randrange(c.mc - 1), rng.randrange(8))
        dst = (rng.randrange(2), s, rng.randrange(8))
        if kind == 0:
            c.op(encode(ADD, d=dst, a=src, b=row(rng.randrange(c.mc - 1), rng.randrange(8))))
        elif kind == 1:
            c.op(encode(BFLY, d=dst, a=src, span=rng.randrange(3)))
        elif kind == 2:
            c.op(encode(MUL, d=dst, a=src, imm=rng.randrange(-128, 128), shift=rng.randrange(16)))
        elif kind == 3:
            c.op(encode(MAC, a=src, imm=rng.randrange(-128, 128), acc=rng.choice(accumulators),
                        acc_init=int(rng.random() < 0.2)))
        elif kind == 4:
            c.op(encode(SAD, a=src, b=row(rng.randrange(c.mc - 1), rng.randrange(8)),
                        acc=rng.choice(accumulators), acc_init=int(rng.random() < 0.2)))
        else:
            c.op(encode(STORE, a=src, imm=rng.randrange(8, 64)))


# Workload
def build_workload(c):
    c.gated = False
    c.mode(RING_TRAFFIC, 1)
    windows = [101, 102, 103, 104, 105]
    for seed in windows:
        c.window(seed)
    c.mark("fill")
    c.sync_fill(mxe.WINDOW_BEATS)
    c.idle(40)
    c.mark("kernels")
    c.op(encode(SWAP))
    rng = c.rng
    s = c.scratch
    since_swap = 0
    for iteration in range(13):
        start = len(c.entries)
        y = rng.randrange(0, 112)
        x = rng.randrange(0, 120)
        half = iteration & 1
        taps = HALF_PEL if iteration % 3 else QUARTER_PEL

        # Interpolate horizontally from the reference
        for r in range(8):
            for k in range(8):
                c.op(encode(MAC, ref=(y + r, x + k, half), imm=taps[k], acc=r & 1,
                            acc_init=int(k == 0)), expect_hold=False)
            c.op(encode(ACCRD, d=row(0, r), acc=r & 1, shift=6), expect_hold=False)

        # Interpolate vertically over the rows
        for r in range(8):
            for k in range(8):
                c.op(encode(MAC, a=row(0, (r + k) & 7), imm=taps[k], acc=r & 1,
                            acc_init=int(k == 0)), expect_hold=False)
            c.op(encode(ACCRD, d=row(1, r), acc=r & 1, shift=6), expect_hold=False)
        for r in range(8):
            c.op(encode(STORE, a=row(1, r), imm=r), expect_hold=False)

        # Transform a residual block
        for r in range(8):
            c.op(encode(MOV, d=row(2, r), ref=(y + 8 + r, (x + 5) & 127, half ^ 1)), expect_hold=False)
        for r in range(8):
            c.op(encode(BFLY, d=row(s, r), a=row(2, r), span=2), expect_hold=False)
            c.op(encode(BFLY, d=row(s, r), a=row(s, r), span=1), expect_hold=False)
            c.op(encode(BFLY, d=row(s, r), a=row(s, r), span=0), expect_hold=False)
        for r in range(8):
            c.op(encode(MOV, d=row(2, r), a=col(s, r)), expect_hold=False)
        for r in range(8):
            c.op(encode(BFLY, d=row(s, r), a=row(2, r), span=2), expect_hold=False)
            c.op(encode(BFLY, d=row(s, r), a=row(s, r), span=1), expect_hold=False)
            c.op(encode(BFLY, d=row(s, r), a=row(s, r), span=0), expect_hold=False)
        for r in range(8):
            c.op(encode(MAC, a=row(s, r), imm=64 - 9 * r, acc=r & 1, acc_init=1), expect_hold=False)
            c.op(encode(MAC, a=col(s, r), imm=-36 + 11 * r, acc=r & 1), expect_hold=False)
            c.op(encode(ACCRD, d=row(2, r), acc=r & 1, shift=7), expect_hold=False)
        for r in range(8):
            c.op(encode(MUL, d=row(s, r), a=row(2, r), imm=45 - 13 * r, shift=5), expect_hold=False)
        for r in range(8):
            c.op(encode(STORE, a=row(s, r), imm=8 + r), expect_hold=False)
        c.op(encode(COMMIT, count=16), expect_hold=False)

        # Search eight candidates around the block
        for candidate in range(8):
            dy = rng.randrange(-4, 5)
            dx = rng.randrange(-8, 9)
            for r in range(8):
                c.op(encode(SAD, ref=((y + dy + r) & 127, (x + dx) & 127, candidate & 1),
                            b=row(1, r), acc=candidate & 1, acc_init=int(r == 0)), expect_hold=False)
            c.op(encode(COST, acc=candidate & 1), expect_hold=False)

        since_swap += len(c.entries) - start
        if since_swap >= 1100 and iteration < 12:
            c.op(encode(SWAP), expect_hold=False)
            since_swap = 0
    c.mark("drain")
    c.drain()
    c.status_check()


# Random operations
class RandomOps:
    def __init__(self, c, rng):
        self.c = c
        self.rng = rng
        self.recent = []

    def vector(self):
        rng = self.rng
        if self.recent and rng.random() < 0.5:
            distance = rng.randrange(1, 4)
            if distance <= len(self.recent) and self.recent[-distance] is not None:
                column, matrix, index = self.recent[-distance]
                pick = rng.randrange(3)
                if pick == 0:
                    return (column, matrix, index)
                return (1 - column, matrix, rng.randrange(8))
        return (rng.randrange(2), rng.randrange(self.c.mc), rng.randrange(8))

    def junk_vector(self):
        return (self.rng.randrange(2), self.rng.randrange(8), self.rng.randrange(8))

    def reference(self):
        rng = self.rng
        y = rng.choice([rng.randrange(128), 127, 0])
        x = rng.choice([rng.randrange(128), rng.randrange(112, 128)])
        return (y, x, rng.randrange(2))

    def coefficient(self):
        return self.rng.choice([-128, 127, -1, 1, 0, self.rng.randrange(-128, 128)])

    def junk(self):
        """Bits of fields that the operation does not use."""
        return self.rng.getrandbits(5)

    def next(self):
        c = self.c
        m = c.model
        rng = self.rng
        choice = rng.choices(
            ["alu", "bfly", "mul", "mac", "sad", "accrd", "cost", "store", "commit", "nop"],
            [26, 8, 9, 10, 9, 7, 5, 20, 3, 1])[0]
        a_ref = rng.random() < 0.3
        a = self.junk_vector() if a_ref else self.vector()
        ref = self.reference() if a_ref else None
        d = self.vector() if rng.random() < 0.3 else (rng.randrange(2), rng.randrange(c.mc), rng.randrange(8))
        acc = rng.randrange(2)
        init = int(rng.random() < 0.15)
        dest = None
        if choice == "alu":
            code = rng.choice([MOV, ADD, SUB])
            b = self.vector() if code != MOV else self.junk_vector()
            word = encode(code, d=d, a=a, b=b, ref=ref, shift=rng.randrange(16))
            dest = d
        elif choice == "bfly":
            word = encode(BFLY, d=d, a=a, b=self.junk_vector(), ref=ref, span=rng.randrange(3))
            dest = d
        elif choice == "mul":
            if rng.random() < 0.5:
                word = encode(MUL, d=d, a=a, b=self.junk_vector(), ref=ref, imm=self.coefficient(),
                              shift=rng.randrange(16))
            else:
                word = encode(MUL, d=d, a=a, b=self.vector(), ref=ref, shift=rng.randrange(16))
            dest = d
        elif choice == "mac":
            if rng.random() < 0.5:
                word = encode(MAC, d=self.junk_vector(), a=a, b=self.junk_vector(), ref=ref,
                              imm=self.coefficient(), acc=acc, acc_init=init)
            else:
                word = encode(MAC, a=a, b=self.vector(), ref=ref, acc=acc, acc_init=init)
        elif choice == "sad":
            word = encode(SAD, d=self.junk_vector(), a=a, b=self.vector(), ref=ref, acc=acc, acc_init=init)
        elif choice == "accrd":
            word = encode(ACCRD, d=d, a=self.junk_vector(), acc=acc, shift=rng.randrange(16))
            dest = d
        elif choice == "cost":
            try:
                m.cost(acc)
                word = encode(COST, d=self.junk_vector(), acc=acc, shift=rng.randrange(16))
            except Ambiguous:
                word = encode(MAC, a=a, ref=ref, imm=self.coefficient(), acc=acc, acc_init=1)
        elif choice == "store":
            word = encode(STORE, d=self.junk_vector(), a=a, ref=ref, imm=rng.randrange(32))
        elif choice == "commit":
            buffer = m.buffers[m.store_buffer]
            known = 0
            while known < 256 and buffer[known] is not None:
                known += 1
            word = encode(COMMIT, d=self.junk_vector(), a=self.junk_vector(),
                          count=rng.randrange(1, known + 1))
        else:
            word = encode(NOP, d=self.junk_vector(), a=self.junk_vector(), b=self.junk_vector(),
                          shift=rng.randrange(16))
        word |= self.junk()
        c.op(word)
        if Op(word).opcode == ACCRD or Op(word).opcode in (MOV, ADD, SUB, BFLY, MUL):
            self.recent.append(dest)
        else:
            self.recent.append(None)
        self.recent = self.recent[-3:]


def build_random(c, operations):
    rng = c.rng
    # Odd seeds leave gaps on every port, even seeds keep the operation port full
    busy = c.seed % 2 == 0
    c.mode(OP_RATE, 0, 256 if busy else 190)
    c.mode(COEF_READY, READY_RANDOM, 230 if busy else 120)
    c.mode(RING_TRAFFIC, 1)
    c.fill_rate(230 if busy else 180)
    c.mark("config")
    c.config_write(rng.randrange(1, 16))
    c.settle()
    c.config_read()

    # Windows, with dropped beats, and one window cut short
    seeds = [1000 * c.seed + i for i in range(operations // 1300 + 3)]
    c.gated = False
    cut_window = rng.randrange(1, 3)
    for i, seed in enumerate(seeds):
        if i and rng.random() < 0.5:
            c.beats(seed ^ 0x5555, 700, rng.randrange(1, 4), False)
        if i == cut_window:
            c.beats(seed ^ 0xAAAA, 0, rng.randrange(50, 900), True, 1)
        c.window(seed, i & 1)

    c.mark("setup")
    start_with_window(c, seeds[0], 0)
    setup_accumulators(c)
    for buffer in range(2):
        for r in range(32):
            c.op(encode(STORE, ref=(rng.randrange(128), rng.randrange(128), r & 1), imm=r))
        c.op(encode(COMMIT, count=32))

    c.mark("random")
    gen = RandomOps(c, rng)
    swaps = 0
    for i in range(operations):
        gen.next()
        if i % 1300 == 1299 and swaps < len(seeds) - 2:
            c.op(encode(SWAP))
            swaps += 1
        if i == operations // 2:
            c.drain()
            c.decide_drain_wait()
            c.status_check()
    c.mark("drain")
    c.drain()
    c.decide_drain_wait()
    c.status_check()


# Operation semantics
def build_ops(c):
    rng = c.rng
    c.mode(COEF_READY, READY_RANDOM, 200)
    c.mark("load")
    start_with_window(c, 7, 1)
    s = c.scratch

    # Reference reads at every wrap point, both halves, straight into the store buffer
    for y, x in [(0, 0), (5, 112), (5, 113), (9, 120), (17, 127), (127, 100), (127, 113),
                 (127, 120), (127, 127), (64, 121)]:
        for half in (0, 1):
            c.store(ref=(y, x, half))
    c.commit()
    for y, x in [(127, 119), (126, 127), (33, 118)]:
        c.op(encode(MOV, d=row(s, 0), ref=(y, x, 1)))
        c.op(encode(MOV, d=col(s, 5), ref=(y, x, 0)))
        c.observe([row(s, 0), col(s, 5)])

    # Build large positive and negative values
    c.mark("extremes")
    for r in range(8):
        c.op(encode(MUL, d=row(1, r), a=row(0, r), imm=127 if r & 1 else -128))
    for r in range(8):
        c.op(encode(ADD, d=row(2, r), a=row(1, r), b=row(1, r)))
        c.op(encode(SUB, d=col(s, r), a=row(1, r), b=row(1, (r + 1) & 7)))
    c.observe_matrix(1)
    c.observe_matrix(2)
    c.observe_matrix(s)

    # Transposes and orientation pairs
    c.mark("moves")
    c.op(encode(MOV, d=col(s, 0), a=row(0, 3)))
    c.op(encode(MOV, d=row(s, 1), a=col(0, 4)))
    c.op(encode(MOV, d=col(s, 2), a=col(0, 5)))
    c.op(encode(ADD, d=col(s, 3), a=col(0, 1), b=row(2, 2)))
    c.op(encode(SUB, d=row(s, 4), a=col(2, 6), b=col(1, 7)))
    c.op(encode(ADD, d=row(s, 5), a=row(s, 5), b=col(s, 5)))
    c.observe_matrix(s)

    # Butterflies at each span, in place and saturating
    c.mark("bfly")
    for span in range(3):
        for src in (row(2, span), col(2, span + 3), row(1, 5), row(0, 6)):
            c.op(encode(BFLY, d=row(s, span), a=src, span=span))
            c.op(encode(BFLY, d=col(s, 7 - span), a=src, span=span))
            c.observe([row(s, span), col(s, 7 - span)])
        c.op(encode(BFLY, d=row(1, 2), a=row(1, 2), span=span))
    c.observe_matrix(1)

    # Multiply with every shift, immediate and B coefficients
    c.mark("mul")
    for shift in range(16):
        for imm in (-128, 127, -1, 3):
            c.op(encode(MUL, d=row(s, shift & 7), a=row(2, shift & 7), imm=imm, shift=shift))
            c.store(row(s, shift & 7))
        c.op(encode(MUL, d=col(s, 1), a=row(1, shift & 7), b=row(2, (shift + 3) & 7), shift=shift))
        c.op(encode(MUL, d=row(s, 2), a=row(0, shift & 7), b=col(1, shift & 7), shift=shift))
        c.op(encode(MUL, d=row(s, 3), ref=(shift * 7, 100 + shift, shift & 1), imm=-128, shift=shift))
        c.store(col(s, 1))
        c.store(row(s, 2))
        c.store(row(s, 3))
        c.commit()

    # Accumulators, read back at every shift and cost
    c.mark("acc")
    for acc in (0, 1):
        c.op(encode(MAC, a=row(2, 0), imm=-128, acc=acc, acc_init=1))
        for r in range(1, 8):
            c.op(encode(MAC, a=row(2, r), b=row(1, 8 - r), acc=acc))
            c.op(encode(MAC, ref=(r, 120, acc), imm=127 - r, acc=acc))
        for shift in range(16):
            c.op(encode(ACCRD, d=row(s, shift & 7), acc=acc, shift=shift))
            c.store(row(s, shift & 7))
        c.commit()
        c.cost_op(acc)
    c.op(encode(SAD, a=row(2, 1), b=row(2, 0), acc=0, acc_init=1))
    c.op(encode(SAD, a=col(2, 1), b=row(1, 1), acc=0))
    c.op(encode(SAD, ref=(3, 125, 1), b=row(2, 3), acc=0))
    c.op(encode(SAD, ref=(127, 127, 0), b=row(2, 4), acc=1, acc_init=1))
    c.cost_op(0)
    c.cost_op(1)
    c.op(encode(ACCRD, d=row(s, 0), acc=0, shift=0))
    c.op(encode(ACCRD, d=col(s, 1), acc=1, shift=1))
    c.observe([row(s, 0), col(s, 1)])

    # Accumulators wrap past 2**31
    c.mark("wrap")
    source = max(range(8), key=lambda r: sum(abs(v) >= 16000 for v in c.model.registers[1][r]))
    largest = max(abs(v) for v in c.model.registers[1][source])
    repeats = min(1100, (1 << 31) // (largest * 128) + 30)
    for i in range(repeats):
        c.op(encode(MAC, a=row(1, source), imm=-128, acc=1, acc_init=int(i == 0)))
        if i in (repeats // 2, repeats - 40, repeats - 28, repeats - 16, repeats - 1):
            c.op(encode(ACCRD, d=row(s, 2), acc=1, shift=0))
            c.op(encode(ACCRD, d=row(s, 3), acc=1, shift=15))
            c.observe([row(s, 2), row(s, 3)])
    try:
        c.model.cost(1)
        c.cost_op(1)
    except Ambiguous:
        pass

    # cost_shift at every value, with negative and positive sums
    c.mark("shift")
    setup_accumulators(c)
    for value in range(16):
        c.config_write(value | (0xF0 if value & 1 else 0))
        c.settle()
        c.config_read()
        c.cost_op(0)
        c.cost_op(1)

    # NOP with random fields changes nothing
    c.mark("nop")
    for i in range(16):
        c.op(encode(NOP, d=(1, rng.randrange(8), 3), a=row(7, 2), b=col(6, 1), ref=(3, 4, 1),
                    imm=rng.randrange(-128, 128), shift=15, span=3) | rng.getrandbits(5))
    for m in range(c.mc):
        c.observe_matrix(m)
    c.cost_op(0)

    # Reference reads as eight zero-extended samples, against the typed beats
    c.mark("refload")
    typed_window(c, 8)
    c.op(encode(SWAP))
    expected = []
    reads = [(40, 0, 0), (40, 0, 1), (40, 1, 0), (40, 5, 1), (40, 10, 0), (40, 117, 1),
             (40, 120, 1), (40, 123, 0), (40, 127, 0), (40, 127, 1), (127, 113, 0),
             (127, 118, 1), (127, 127, 1)]
    for i, ref in enumerate(reads):
        c.op(encode(MOV, d=row(s, i & 7), ref=ref))
        c.store(row(s, i & 7))
        expected.append(typed_segment(*ref))
    c.op(encode(MOV, d=col(s, 6), ref=(40, 121, 0)))
    c.store(col(s, 6))
    expected.append(typed_segment(40, 121, 0))
    for ref in ((40, 2, 1), (127, 126, 0)):
        c.store(ref=ref)
        expected.append(typed_segment(*ref))
    for ref, tap in (((40, 3, 0), 1), ((40, 121, 1), 1), ((127, 120, 0), -1)):
        c.op(encode(MUL, d=row(s, 0), ref=ref, imm=tap))
        c.store(row(s, 0))
        expected.append([tap * sample for sample in typed_segment(*ref)])
    c.commit()
    rows = c.coef[-len(expected):]
    for (data, _), elements in zip(rows, expected):
        if mxe.unpack_row(data) != elements:
            raise AssertionError("%s: reference row %s, typed samples give %s" % (
                c.name, mxe.unpack_row(data), elements))
    c.drain()
    c.status_check()


# Hazards and illegal operations
def build_hazard(c):
    rng = c.rng
    c.mode(COEF_READY, READY_RANDOM, 220)
    c.mark("load")
    start_with_window(c, 21, 0)
    setup_accumulators(c)
    s = c.scratch
    other = 2 if c.mc > 3 else 1

    # Latencies at the cost port: a lone COST, dependent ALU chains and reference accumulates
    c.mark("latency")
    c.idle(12)
    c.op(encode(COST, acc=0), timing=LATENCY_START | LATENCY_BASE)
    timed_chain(c, [encode(ADD, d=row(s, 0), a=row(1, 0), b=row(other, 1)),
                    encode(SUB, d=row(s, 1), a=row(other, 2), b=row(s, 0)),
                    encode(BFLY, d=col(s, 2), a=row(s, 1), span=0),
                    encode(ADD, d=row(s, 3), a=col(s, 2), b=row(1, 3)),
                    encode(SUB, d=row(s, 4), a=row(0, 4), b=col(s, 3)),
                    encode(BFLY, d=row(s, 5), a=row(s, 4), span=2),
                    encode(MOV, d=col(s, 6), a=row(s, 5)),
                    encode(ADD, d=row(s, 7), ref=(40, 77, 1), b=col(s, 6))])
    timed_chain(c, [encode(MOV, d=col(s, 1), a=row(other, 2)),
                    encode(BFLY, d=col(s, 1), a=col(s, 1), span=1),
                    encode(ADD, d=col(s, 4), a=col(s, 1), b=col(s, 1)),
                    encode(SUB, d=row(s, 2), a=row(0, 6), b=col(s, 4)),
                    encode(BFLY, d=row(s, 6), a=row(s, 2), span=1),
                    encode(SUB, d=col(s, 7), a=col(s, 6), b=row(1, 7))], acc=1)
    for i, (y, x, half) in enumerate([(12, 0, 0), (12, 5, 1), (63, 13, 0), (77, 121, 1),
                                      (127, 127, 0), (127, 118, 1)]):
        if i & 1:
            timed_reference(c, encode(MAC, ref=(y, x, half), imm=-93 + 31 * i, acc=0, acc_init=1), 0)
        else:
            timed_reference(c, encode(SAD, ref=(y, x, half), b=row(1, i), acc=1, acc_init=1), 1)
    c.observe_matrix(s)

    def producer(kind, dest, step):
        if kind == "mov":
            return encode(MOV, d=dest, ref=(step % 128, (step * 37) % 128, step & 1))
        if kind == "add":
            return encode(ADD, d=dest, a=row(1, step & 7), b=col(other, (step + 3) & 7))
        if kind == "bfly":
            return encode(BFLY, d=dest, a=col(1, step & 7), span=step % 3)
        if kind == "mul":
            return encode(MUL, d=dest, a=row(1, step & 7), imm=rng.randrange(-128, 128),
                          shift=step % 16)
        return encode(ACCRD, d=dest, acc=step & 1, shift=step % 16)

    def consumer(kind, source, step):
        if kind == "add_a":
            return encode(ADD, d=row(s, 0), a=source, b=row(other, 1)), row(s, 0)
        if kind == "sub_b":
            return encode(SUB, d=row(s, 0), a=row(other, 2), b=source), row(s, 0)
        if kind == "mov":
            return encode(MOV, d=col(s, 1), a=source), col(s, 1)
        if kind == "bfly":
            return encode(BFLY, d=row(s, 2), a=source, span=step % 3), row(s, 2)
        if kind == "mul_a":
            return encode(MUL, d=row(s, 3), a=source, imm=-77, shift=3), row(s, 3)
        if kind == "mul_c":
            return encode(MUL, d=row(s, 3), a=row(other, 3), b=source, shift=2), row(s, 3)
        if kind == "mac_a":
            return encode(MAC, a=source, imm=93, acc=0, acc_init=1), None
        if kind == "mac_c":
            return encode(MAC, a=row(other, 4), b=source, acc=1, acc_init=1), None
        if kind == "sad_a":
            return encode(SAD, a=source, b=row(other, 5), acc=0, acc_init=1), None
        if kind == "sad_b":
            return encode(SAD, ref=(step % 128, 7, 1), b=source, acc=1, acc_init=1), None
        return encode(STORE, a=source, imm=c.store_next), "stored"

    # Producer, fillers, consumer at distances 1 to 3
    c.mark("bypass")
    step = 0
    producers = ["mov", "add", "bfly", "mul", "accrd"]
    consumers = ["add_a", "sub_b", "mov", "bfly", "mul_a", "mul_c", "mac_a", "mac_c", "sad_a",
                 "sad_b", "store"]
    for kind in producers:
        for dest in (row(0, 6), col(0, 6), row(1, 6) if kind != "add" else col(0, 2)):
            for distance in (1, 2, 3):
                for reader in consumers:
                    column, matrix, index = dest
                    readers = [dest, (1 - column, matrix, rng.choice([0, 6, 7])),
                               (column, matrix, (index + 1 + rng.randrange(7)) & 7)]
                    source = readers[step % 3]
                    step += 1
                    if kind == "accrd":
                        c.op(encode(MAC, a=row(other, step & 7), imm=rng.randrange(-128, 128),
                                    acc=step & 1, acc_init=1))
                    c.op(producer(kind, dest, step))
                    for f in range(distance - 1):
                        c.op(encode(ADD, d=row(s, 7), a=row(other, f), b=row(s, 7 - f)))
                    word, result = consumer(reader, source, step)
                    c.op(word)
                    if result == "stored":
                        c.store_next += 1
                    elif result is not None:
                        c.store(result)
                    else:
                        c.cost_op(Op(word).acc)
                    if c.store_next >= 24:
                        c.commit()
    c.commit()

    # Accumulate then read back or cost at distances 1 to 3
    c.mark("accdist")
    for code in (MAC, SAD):
        for distance in (1, 2, 3):
            for reader in (ACCRD, COST):
                acc = distance & 1
                if code == MAC:
                    c.op(encode(MAC, a=row(1, distance), imm=-100 + distance, acc=acc, acc_init=1))
                    c.op(encode(MAC, ref=(distance, 126, 1), imm=55, acc=acc))
                else:
                    c.op(encode(SAD, a=row(1, distance), b=col(other, 2), acc=acc, acc_init=1))
                    c.op(encode(SAD, ref=(distance, 126, 1), b=row(0, 0), acc=acc))
                for f in range(distance - 1):
                    c.op(encode(ADD, d=row(s, 7), a=row(other, f), b=row(s, 6)))
                if reader == ACCRD:
                    c.op(encode(ACCRD, d=row(s, 4), acc=acc, shift=distance))
                    c.store(row(s, 4))
                else:
                    c.cost_op(acc)
    c.commit()

    # The reported case: ACCRD into row 6, then a MAC that reads column 0
    c.mark("accrd6")
    for distance in (1, 2, 3):
        for reader in (col(0, 0), row(0, 6), col(0, 6), col(0, 3)):
            c.op(encode(MAC, a=row(1, distance), imm=-19 * distance, acc=1, acc_init=1))
            c.op(encode(ACCRD, d=row(0, 6), acc=1, shift=distance))
            for f in range(distance - 1):
                c.op(encode(ADD, d=row(s, 7), a=row(other, f), b=row(s, 6)))
            c.op(encode(MAC, a=reader, imm=101, acc=0, acc_init=1))
            c.cost_op(0)
            c.op(encode(MUL, d=row(s, 5), a=row(other, 0), b=reader, shift=1))
            c.store(row(s, 5))
    c.commit()

    # Dependences that never wait, in a continuous stream
    c.mark("nowait")
    c.count_low_start()
    for i in range(8):
        c.op(encode(ADD, d=row(s, 0), a=row(1, i), b=row(other, 7 - i)))
        c.op(encode(SUB, d=col(s, i), a=row(s, 0), b=col(1, i)))
        c.op(encode(BFLY, d=row(s, i), a=col(s, i), span=i % 3))
        c.op(encode(MOV, d=col(s, 7 - i), a=row(s, i)))
        c.op(encode(MAC, a=col(s, 7 - i), imm=31 - i, acc=0, acc_init=1))
        c.op(encode(ACCRD, d=row(0, 6), acc=0, shift=i))
        c.op(encode(MAC, a=row(0, 5), imm=-17, acc=1, acc_init=1))
        c.op(encode(COST, acc=1))
        c.op(encode(SAD, ref=(i, 120 + i, i & 1), b=row(1, i), acc=0, acc_init=1))
        c.op(encode(COST, acc=0))
        c.op(encode(MUL, d=row(1, 5), a=row(other, i), imm=i - 4, shift=i))
        c.op(encode(ADD, d=row(s, 1), a=row(1, 4), b=col(other, 3)))
        c.op(encode(STORE, a=row(1, 5), imm=i))
        c.op(encode(MUL, d=col(s, 2), a=col(other, i), b=row(1, 0), shift=2))
        c.op(encode(MUL, d=row(1, 0), a=row(0, i), imm=-i, shift=1))
        c.op(encode(MAC, a=row(other, 1), b=col(s, 3), acc=1, acc_init=1))
    c.store_next = 8
    c.commit()
    holds = c.count_low_check()
    assert holds == 0 or c.mc < 4

    # Each multiply dependence holds for one cycle, and the port buffer hides at most two
    c.mark("holds")
    for producer_code in (MUL, ACCRD):
        c.count_low_start()
        pairs = 24
        for i in range(pairs):
            dest = (i & 1, 1, i & 7)
            if producer_code == MUL:
                c.op(encode(MUL, d=dest, a=row(other, i & 7), imm=57 - i, shift=i % 16))
            else:
                c.op(encode(ACCRD, d=dest, acc=i & 1, shift=i % 16))
            reader = (1 - dest[0], 1, (i * 3) & 7) if i % 3 else dest
            c.op(encode(ADD, d=row(s, i & 7), a=reader, b=row(0, 1)), expect_hold=True)
            for f in range(4):
                c.op(encode(SUB, d=row(s, 7 - f), a=row(0, f), b=row(other, f)))
        assert c.count_low_check() == pairs
    c.observe_matrix(s)
    c.observe_matrix(1)

    # Legal operations with out-of-range matrix numbers in fields that they do not use
    c.mark("unused")
    high = list(range(c.mc, 8))
    unused = [
        encode(MUL, d=row(s, 0), a=row(0, 1), b=row(high[-1], 2), imm=5, shift=1),
        encode(MAC, d=row(high[0], 0), a=row(0, 2), b=row(high[-1], 2), imm=-5, acc=0, acc_init=1),
        encode(MOV, d=row(s, 1), a=row(high[-1], 3), ref=(9, 9, 0), b=row(high[0], 0)),
        encode(BFLY, d=row(s, 2), a=row(0, 3), b=row(high[-1], 1), span=2),
        encode(ACCRD, d=row(s, 3), a=row(high[-1], 0), b=row(high[0], 0), acc=0, shift=4),
        encode(COST, d=row(high[-1], 0), a=row(high[-1], 0), b=row(high[-1], 0), acc=0),
        encode(STORE, d=row(high[-1], 5), b=row(high[-1], 5), a=row(0, 4), imm=0),
        encode(SAD, d=row(high[-1], 0), a=row(0, 5), b=row(1, 5), acc=1, acc_init=1),
        encode(NOP, d=row(7, 7), a=row(7, 7), b=row(7, 7), span=3),
    ]
    c.ops(unused)
    c.store_next = 1
    c.observe([row(s, 0), row(s, 1), row(s, 2), row(s, 3)])
    c.cost_op(1)
    c.op(encode(COMMIT, d=row(7, 0), a=row(7, 0), b=row(7, 0), count=1))
    c.status_check()

    # Illegal operations leave registers, accumulators and buffers alone
    c.mark("illegal")
    illegal = []
    for m in high:
        illegal += [
            encode(MOV, d=row(m, 0), a=row(0, 0)),
            encode(ADD, d=col(m, 1), a=row(0, 0), b=row(1, 1)),
            encode(MUL, d=row(m, 6), a=row(0, 0), imm=3),
            encode(ACCRD, d=row(m, 2), acc=0),
            encode(MOV, d=row(m & 3, 0), a=row(m, 0)),
            encode(BFLY, d=row(1, 3), a=col(m, 2), span=1),
            encode(MAC, a=row(m, 1), imm=7, acc=0, acc_init=1),
            encode(STORE, a=row(m, 4), imm=2),
            encode(SUB, d=row(1, 4), a=row(0, 0), b=row(m, 3)),
            encode(SAD, a=row(0, 0), b=col(m, 3), acc=1, acc_init=1),
            encode(MUL, d=row(1, 5), a=row(0, 0), b=row(m, 5)),
            encode(MAC, a=row(0, 0), b=row(m, 5), acc=0, acc_init=1),
        ]
    for code in range(0x0D, 0x20):
        illegal.append(code << 59 | encode(NOP, d=row(1, code & 7), a=row(0, 1), b=row(0, 2),
                                           acc=code & 1, acc_init=1, count=3))
    illegal += [encode(BFLY, d=row(1, 6), a=row(0, 6), span=3),
                encode(COMMIT, count=0), encode(COMMIT, count=257), encode(COMMIT, count=511)]
    c.op(encode(STORE, a=row(0, 7), imm=2))
    for word in illegal:
        c.op(word)
    c.op(encode(STORE, a=row(0, 6), imm=0))
    c.op(encode(STORE, a=row(0, 5), imm=1))
    c.op(encode(COMMIT, count=3))
    c.cost_op(0)
    c.cost_op(1)
    for m in range(c.mc):
        c.observe_matrix(m)
    c.status_check()

    # Each illegal operation sets the sticky bit by itself, also with a reference on an unfilled window
    c.mark("sticky")
    singles = illegal[::3] + [encode(MOV, d=row(high[0], 0), ref=(1, 2, 0)),
                             encode(COMMIT, count=0), encode(BFLY, d=row(0, 0), a=row(0, 0), span=3)]
    for i, word in enumerate(singles):
        c.reset_main(phase=300 + 37 * (i % 17), hold=2 + i % 3)
        c.op(word)
        c.status_check()
    c.reset_main()
    c.op(encode(MOV, d=row(0, 0), a=row(1, 0)))
    c.op(encode(STORE, a=row(0, 0), imm=0))
    c.op(encode(COMMIT, count=1))
    c.drain()
    c.status_check()


# Coefficient port
def build_coef(c):
    rng = c.rng
    c.mark("load")
    start_with_window(c, 33, 0)

    def any_ref():
        return (rng.randrange(128), rng.randrange(128), rng.randrange(2))

    # Back-to-back commits with the quantizer stalled
    c.mark("stalled")
    for round_ in range(6):
        stall = 40 + 9 * round_
        if round_ < 3:
            c.mode(COEF_READY, READY_HIGH, low_first=stall)
        else:
            c.mode(COEF_READY, READY_PATTERN, 0b0110, 4, low_first=stall)
        for p in range(2 + round_ % 3):
            c.op(encode(STORE, ref=any_ref(), imm=0))
            c.op(encode(STORE, a=(round_ & 1, rng.randrange(c.mc), rng.randrange(8)), imm=1))
            c.op(encode(COMMIT, count=2))
        c.op(encode(STORE, ref=any_ref(), imm=0))
        c.op(encode(STORE, ref=any_ref(), imm=1))
        c.op(encode(COMMIT, count=2))
        c.drain()

    # Ready patterns against a 40-row block
    c.mark("patterns")
    patterns = [(0b0110, 4), (0b1001, 4), (0b01, 2), (0b0011, 4), (0b011, 3), (0b1101, 4),
                (0b10000, 5), (0b11110, 5), (0b0110_1001, 8)]
    for value, length in patterns:
        c.mode(COEF_READY, READY_PATTERN, value, length)
        for r in range(40):
            c.op(encode(STORE, ref=any_ref(), imm=r))
        c.op(encode(COMMIT, count=40))
        c.op(encode(STORE, a=row(0, 1), imm=0))
        c.op(encode(COMMIT, count=1))
    c.drain()

    # Full buffers and single rows
    c.mark("full")
    c.mode(COEF_READY, READY_RANDOM, 170)
    for buffer in range(2):
        for r in range(256):
            c.op(encode(STORE, ref=(rng.randrange(128), rng.choice([rng.randrange(128), 127]), r & 1),
                        imm=r))
        c.op(encode(COMMIT, count=256))
    c.op(encode(STORE, a=col(1, 3), imm=0))
    c.op(encode(COMMIT, count=1))
    c.op(encode(COMMIT, count=256))
    c.op(encode(STORE, a=row(2, 2), imm=255))
    c.op(encode(COMMIT, count=256))
    c.op(encode(COMMIT, count=255))
    c.mode(COEF_READY, READY_HIGH)
    c.op(encode(COMMIT, count=1))
    c.op(encode(COMMIT, count=1))
    c.drain()
    c.status_check()


# Ring node and the configuration handshakes
def build_ring(c):
    rng = c.rng
    c.mark("load")
    start_with_window(c, 45, 0)
    setup_accumulators(c)

    # Registers, hop counts and longer runs
    c.mark("frames")
    c.ring(0, 0x00)
    c.ring(0, CONFIG)
    c.status_check()
    for address in (0x03, 0x10, 0x7F):
        c.ring(0, address)
    c.config_write(0x5A)
    c.config_read()
    for address in (0x00, STATUS, 0x05, 0x7F):
        c.ring(0, WRITE | address, 0xC3)
    c.ring(0, 0x00)
    c.ring(0, 0x7F)
    c.ring(0, CONFIG, trailing=2)
    c.ring(0, 0x00, trailing=1)
    c.ring(0, WRITE | CONFIG, 0x03, trailing=3)
    c.config_read()
    for hop in (1, 2, 7, 128, 255):
        c.ring(hop, WRITE | CONFIG, 0x0F, trailing=hop & 3)
        c.ring(hop, CONFIG)
    c.config_read()
    c.settle()
    c.cost_op(0)
    c.cost_op(1)

    # CONFIG writes closer together than one transfer takes
    c.mark("burst")
    for count in (2, 3, 4):
        for i in range(count):
            c.ring(0, WRITE | CONFIG, (5 * count + 3 * i) & 0x0F, follow=True)
        c.ring(0, CONFIG)
        c.settle()
        c.cost_op(0)
        c.cost_op(1)
    for i in range(3):
        c.ring(0, WRITE | CONFIG, 0x0E - i, follow=True)
        c.ring(0, 0x00, follow=True)
    c.ring(0, CONFIG)
    c.settle()
    c.cost_op(0)

    # Ring reset at each byte of a frame, then a read and a write
    c.mark("cut")
    value = 3
    for byte in range(5):
        for phase in (250, 600, 950):
            for frame in ("read", "write", "pass"):
                if frame == "read":
                    c.ring(0, CONFIG, trailing=1, cut=(byte, phase, 1 + byte % 2))
                elif frame == "write":
                    c.ring(0, WRITE | CONFIG, value, trailing=1, cut=(byte, phase, 2))
                else:
                    c.ring(9, STATUS, 0x44, trailing=1, cut=(byte, phase, 1))
                c.config_read()
                value = (value * 5 + 1) & 0x0F
                c.config_write(value)
                c.config_read()
    c.settle()
    c.cost_op(0)
    c.status_check()

    # Ring reset at several points of a CONFIG transfer
    c.mark("cfgring")
    for delay in (0, 1, 2, 3, 5, 8, 12):
        c.config_write(0x09 ^ delay)
        c.reset_ring(phase=300 + 90 * (delay % 7), hold=2, delay=delay)
        c.config_read()
        c.config_write(0x0C ^ delay)
        c.settle()
        c.config_read()
        c.cost_op(0)
        c.status_check()

    # Main reset at several points of a CONFIG transfer
    c.mark("cfgmain")
    for delay in (0, 3, 9, 17, 30, 45, 70, 110):
        c.config_write(0x02 ^ (delay & 0x0F))
        if delay:
            c.idle(delay)
        c.reset_main(phase=250 + 41 * (delay % 17), hold=2)
        c.cost_op(1)
        c.settle()
        c.cost_op(0)
        c.config_read()
        c.status_check()

    # Main reset at several points of a STATUS transfer
    c.mark("stmain")
    for delay in (1, 4, 8, 15, 25, 40, 80, 140):
        c.op(encode(MOV, d=row(7, 0), a=row(0, 0)))
        c.idle(delay)
        c.reset_main(phase=333, hold=2 + delay % 3)
        c.op(encode(ADD, d=row(c.scratch, 0), a=row(0, 1), b=row(1, 1)))
        c.observe([row(c.scratch, 0)])
        c.status_check()
        c.op(encode(BFLY, d=row(0, 0), a=row(0, 0), span=3))
        c.status_check()

    # Ring reset at several points of a STATUS transfer
    c.mark("string")
    c.reset_main()
    c.settle()
    for delay in (0, 1, 2, 4, 7, 11):
        if delay & 1:
            c.op(encode(BFLY, d=row(0, 0), a=row(0, 0), span=3))
        else:
            c.op(encode(COMMIT, count=0))
        c.reset_ring(phase=700, hold=1 + delay % 2, delay=delay)
        c.config_write(delay + 1)
        c.status_check()
        c.config_read()
        c.cost_op(1)

    # Main reset during the resend that follows a main reset
    c.mark("resend")
    c.config_write(0x0B)
    c.settle()
    for delay in (2, 6, 12, 20, 35, 60):
        c.reset_main(phase=450, hold=2)
        c.idle(delay)
        c.reset_main(phase=650, hold=3)
        c.cost_op(1)
        c.settle()
        c.cost_op(0)
        c.status_check()

    # Ring reset during the resend, resolved by a new write
    for delay in (0, 2, 5, 9):
        c.reset_main(phase=450, hold=2)
        c.reset_ring(phase=500, hold=2, delay=delay)
        c.config_write(0x06 + delay)
        c.settle()
        c.cost_op(0)
        c.status_check()

    # Ring reset alone in mid-traffic keeps the shadow and the main domain
    c.mark("ringmid")
    c.mode(RING_TRAFFIC, 1)
    c.mode(COEF_READY, READY_RANDOM, 120)
    c.config_write(0x07)
    c.settle()
    for i in range(4):
        for r in range(24):
            c.op(encode(STORE, a=(r & 1, rng.randrange(c.mc), rng.randrange(8)), imm=r))
        c.op(encode(COMMIT, count=24))
        traffic(c, 40, rng, accumulators=(0,))
        c.reset_ring(phase=200 + 200 * i, hold=1 + i, wait=False)
        traffic(c, 60, rng, accumulators=(0,))
        c.cost_op(1)
        c.config_read()
    c.drain()
    c.cost_op(1)
    c.config_write(0x01)
    c.settle()
    c.cost_op(1)

    # Both resets together, rst_n released last and then first, with an access on every port
    # as soon as each is allowed
    c.mark("both")
    c.mode(RING_TRAFFIC, 0)
    for hold, ring_hold, first_seed in ((40, 2, 46), (4, 3, 48)):
        c.window(first_seed, 1)
        c.sync_fill(c.ordinal - 1024 + 100)
        c.reset_both(phase=400, hold=hold, ring_hold=ring_hold)
        c.fill_wait()
        c.window(first_seed + 1, 0)
        c.op(encode(ADD, d=row(c.scratch, 1), a=row(0, 2), b=row(1, 2)))
        c.cost_op(1)
        c.ring(0, CONFIG)
        c.observe([row(c.scratch, 1)])
        c.op(encode(SWAP))
        scan_window(c, rows=range(hold % 9, 128, 9))
        c.status_check()
        c.config_write(0x04 + hold % 3)
        c.settle()
        c.cost_op(1)
    c.drain()
    c.status_check()


# Resets in mid-traffic
def build_reset(c):
    rng = c.rng
    s = c.scratch
    c.mode(RING_TRAFFIC, 1)

    # A read of the never-filled window 0 does not hold the port, and SWAP still completes
    c.mark("unfilled")
    c.op(encode(MOV, d=row(s, 0), ref=(5, 6, 0)))
    c.op(encode(SAD, ref=(127, 120, 1), b=row(s, 0), acc=0, acc_init=1))
    c.op(encode(ADD, d=row(s, 1), a=row(s, 0), b=row(s, 0)))
    c.window(61, 0)
    c.op(encode(SWAP))
    for m in range(c.mc):
        for r in range(8):
            c.op(encode(MOV, d=row(m, r), ref=(rng.randrange(128), rng.randrange(128), r & 1)))
    setup_accumulators(c)
    c.op(encode(STORE, ref=(1, 2, 1), imm=0))
    c.op(encode(COMMIT, count=1))
    c.status_check()

    # CONFIG written, then rst_n alone while every port is busy and the DMA carries on
    c.mark("carryon")
    c.config_write(0x05)
    c.settle()
    c.cost_op(1)
    c.mode(COEF_READY, READY_RANDOM, 90)
    c.fill_rate(256)
    c.window(62, 1)
    for r in range(40):
        c.op(encode(STORE, ref=(rng.randrange(128), rng.randrange(128), r & 1), imm=r))
    c.op(encode(COMMIT, count=40))
    c.sync_fill(c.ordinal - 1024 + 500)
    traffic(c, 30, rng, accumulators=(0,), stores=False)
    c.reset_main(phase=370, hold=3)
    c.fill_wait()
    c.window(63, 0)
    c.cost_op(1)
    c.op(encode(ADD, d=row(s, 2), a=row(0, 3), b=row(1, 3)))
    c.observe([row(s, 2)])
    c.settle()
    c.cost_op(1)
    c.config_read()
    c.status_check()
    c.op(encode(SWAP))
    scan_window(c)
    c.drain()

    # rst_n at several phases while op_ready, fill_ready and coef_valid are all high
    c.mark("phases")
    c.fill_rate(256)
    for i, phase in enumerate((250, 400, 550, 700, 850, 950)):
        c.window(70 + i, i & 1)
        c.mode(COEF_READY, READY_LOW)
        for r in range(12):
            c.op(encode(STORE, a=(r & 1, rng.randrange(c.mc - 1), rng.randrange(8)), imm=r))
        c.op(encode(COMMIT, count=12))
        traffic(c, 30, rng, accumulators=(0,), stores=False)
        c.sync_fill(c.ordinal - 1024 + 200 + 50 * i)
        for r in range(20):
            c.op(encode(ADD, d=row(s, r & 7), a=row(0, r & 7), b=row(1, (r * 3) & 7)))
            if r % 7 == 3:
                c.op(encode(COST, acc=1))
        c.reset_main(phase=phase, hold=1 + i % 3)
        c.fill_wait()
        c.mode(COEF_READY, READY_RANDOM, 200)
        c.cost_op(1)
        c.op(encode(SUB, d=row(s, 3), a=row(1, i), b=row(0, i)))
        c.op(encode(STORE, a=row(s, 3), imm=0))
        c.op(encode(COMMIT, count=1))
        c.settle()
    c.drain()
    c.status_check()

    # DMA restarts after rst_n, with its first beat offered through the reset
    c.mark("restart")
    c.window(80, 0)
    c.op(encode(SWAP))
    c.window(81, 1)
    c.sync_fill(c.ordinal - 1024 + 333)
    traffic(c, 20, rng, accumulators=(0,))
    c.reset_main(phase=600, hold=4)
    c.fill_wait()
    c.window(82, 0)
    c.op(encode(MUL, d=row(s, 4), a=row(1, 4), imm=-99, shift=2))
    c.store(row(s, 4))
    c.commit()
    c.settle()
    c.op(encode(SWAP))
    scan_window(c)
    c.status_check()

    # A new fill_first in mid-window restarts it and sets fill_cut
    c.mark("fillcut")
    c.beats(90, 0, 300, True, 1)
    c.window(91, 0)
    c.op(encode(SWAP))
    c.sync_all_beats()
    scan_window(c, rows=range(0, 128, 3))
    c.status_check()

    # Read window swapped back and forth, with dropped beats before fill_first
    c.mark("swaps")
    c.beats(92, 5, 3, False)
    c.window(93, 1)
    c.op(encode(SWAP))
    scan_window(c, rows=range(1, 128, 5))
    c.window(94, 0)
    c.op(encode(SWAP))
    scan_window(c, rows=range(2, 128, 5))
    c.drain()
    c.status_check()

    # CONFIG comes back after a main reset of any width, and a ring reset alone keeps the shadow
    c.mark("cfgreset")
    written = 0x0B
    c.config_write(0xA0 | written)
    c.settle()
    c.config_read(expect=written)
    setup_accumulators(c)
    shifted_cost(c, 0, written)
    shifted_cost(c, 1, written)
    for phase, width in ((430, 3000), (300, 400)):
        c.op(encode(BFLY, d=row(0, 0), a=row(0, 0), span=3))
        c.drain()
        c.status_check()
        c.reset_main(phase=phase, width=width)
        shifted_cost(c, 1, 0)
        c.settle()
        c.status_check(expect=0x08)
        c.config_read(expect=written)
        shifted_cost(c, 0, written)
        shifted_cost(c, 1, written)
        c.drain()
    c.reset_ring(phase=650, hold=2)
    c.config_read(expect=0x00)
    c.settle()
    shifted_cost(c, 0, written)
    c.status_check(expect=0x08)

    # Both resets in scan mode clear every sticky bit, CONFIG and its shadow, the window and
    # buffer state and the drain, with no functional reset after them
    c.mark("scan")
    c.mode(RING_TRAFFIC, 0)
    old_shift = 0x06
    c.op(encode(MOV, d=row(s, 0), ref=(3, 4, 0)))
    c.op(encode(BFLY, d=row(0, 0), a=row(0, 0), span=3))
    c.window(95, 1)
    c.op(encode(SWAP))
    c.beats(96, 0, 400, True)
    c.beats(97, 0, 20, True)
    c.sync_all_beats()
    c.config_write(old_shift)
    c.settle()
    shifted_cost(c, 0, old_shift)
    if not c.costs[-1]:
        raise AssertionError("%s: the cost before the scan reset is 0, like the one after it" % c.name)
    c.mode(COEF_READY, READY_LOW)
    for r in range(4):
        c.store(row(1, r))
    c.commit()
    c.status_check(expect=0x0F)
    c.config_read(expect=old_shift)
    c.idle(40)
    c.reset_scan()
    c.mode(COEF_READY, READY_HIGH)
    c.settle()
    c.status_check(expect=0x08)
    c.config_read(expect=0x00)
    c.ring(0, 0x00, expect=mxe.ID_VALUE)
    c.op(encode(MOV, d=row(s, 0), ref=(9, 70, 1)))
    c.status_check(expect=0x0A)
    c.beats(98, 600, 3, False)
    start_with_window(c, 99, 0)
    setup_accumulators(c)
    for acc in (0, 1):
        total = sum(c.model.accumulators[acc])
        if total >> old_shift == total:
            raise AssertionError("%s: the sum %d does not show the old cost_shift" % (c.name, total))
        shifted_cost(c, acc, 0)
    for r in range(3):
        c.store(row(2, r))
    c.commit()
    c.drain()
    c.status_check(expect=0x0A)


def build(name, seed, matrix_count):
    c = Case(name, matrix_count, seed)
    if name == "workload":
        build_workload(c)
    elif name.startswith("random"):
        build_random(c, 14000)
    elif name == "ops":
        build_ops(c)
    elif name == "hazard":
        build_hazard(c)
    elif name == "coef":
        build_coef(c)
    elif name == "ring":
        build_ring(c)
    elif name == "reset":
        build_reset(c)
    else:
        raise SystemExit("unknown case %s" % name)
    return c


CASES = [("workload", 0), ("random_1", 1), ("random_2", 2), ("ops", 0), ("hazard", 0),
         ("coef", 0), ("ring", 0), ("reset", 0)]


def main():
    parser = argparse.ArgumentParser(description="Write the matrix engine testbench cases")
    parser.add_argument("--matrix-count", type=int, default=6)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    chosen = CASES
    if args.cases:
        chosen = [(name, int(name.split("_")[1]) if name.startswith("random_") else 0)
                  for name in args.cases]
    for name, seed in chosen:
        build(name, seed, args.matrix_count).write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
