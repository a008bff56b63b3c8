"""Bit-exact and edge-exact reference model of the Pujili-LDPC decoder."""

import math
import random
from dataclasses import dataclass, field

import numpy as np

Z = 48
COLUMNS = 4
POSITION_BITS = COLUMNS * Z
INFO_BITS = 3 * Z
BEATS = 24
OUTPUT_BEATS = 9
EDGES = 3
STEP_CYCLES = 48
STEP_DELAY = 4
LATENCY = 296
KNOWN_PERIOD = 8
LAYER_ORDER = (0, 3, 1, 4, 2, 5) * 2
P_MAX = 63
R_MAX = 15

DEFAULT_SHIFTS = ((31, 1, 24, 27), (38, 0, 44, 28), (17, 46, 14, 37))
DEFAULT_OFFSET = 1

# Reset timing in core_clk edges. The core is in reset from CORE_RESET_EDGES
# after the first edge at which core_rst_n is low, and the AXI slave's flops
# load their reset values AXI_RESET_EDGES after the first axi_clk edge (an
# even edge) at which axi_rst_n is low.
CORE_RESET_EDGES = 4
AXI_RESET_EDGES = 4

COUNTERS = ("POSITIONS_IN", "POSITIONS_OUT", "FRAMING_ERRORS",
            "MISSING_POSITIONS", "WINDOW_FAILURES", "FLAGGED_OUTPUTS",
            "DROPPED_POSITIONS", "RESTARTS")


def step_cycles(edges):
    """Cycles per position when each check lane takes E edges a cycle."""
    return INFO_BITS // edges


def latency(edges):
    """Completion to first output beat: six steps and eight cycles."""
    return 6 * step_cycles(edges) + 8


# Code

@dataclass(frozen=True)
class Config:
    offset: int = DEFAULT_OFFSET
    shifts: tuple = DEFAULT_SHIFTS

    def shift(self, component, column):
        return self.shifts[component][column] % Z

    def shift_word(self, component):
        return sum((self.shifts[component][c] & 0x3F) << (8 * c) for c in range(COLUMNS))

    @staticmethod
    def from_words(offset, words):
        shifts = tuple(tuple((w >> (8 * c)) & 0x3F for c in range(COLUMNS)) for w in words)
        return Config(offset & 3, shifts)


DEFAULT_CONFIG = Config()


def four_cycles(shifts):
    """Every four-cycle of a shift table, as (d, (k1, c1), (k2, c2)).

    Layers t and t+d (d = 1 or 2) both see the block columns of the positions
    t+d-2 to t. Two such columns close a four-cycle when the alternating sum
    of their four shifts is zero modulo Z. Position t-j is seen by layer t
    through component j and by layer t+d through component j+d.
    """
    cycles = []
    for d in (1, 2):
        columns = [(j, c) for j in range(0, 3 - d) for c in range(COLUMNS)]
        for a in range(len(columns)):
            for b in range(a + 1, len(columns)):
                (j1, c1), (j2, c2) = columns[a], columns[b]
                total = (shifts[j1][c1] - shifts[j2][c2]
                         + shifts[j2 + d][c2] - shifts[j1 + d][c1])
                if total % Z == 0:
                    cycles.append((d, (j1, c1), (j2, c2)))
    return cycles


def describe_cycle(cycle):
    d, (j1, c1), (j2, c2) = cycle
    return (f"layers t and t+{d}: column {c1} of position t-{j1} "
            f"(H{j1}, H{j1 + d}) and column {c2} of position t-{j2} "
            f"(H{j2}, H{j2 + d})")


def edge_bits(config):
    """Bit indices of the twelve edges of a layer, as a 48 x 12 array.

    Edge e = 4m + c is column c of the layer's slot i-2+m, seen through
    component 2-m.
    """
    rows = np.arange(Z)
    table = np.empty((Z, 12), dtype=np.int64)
    for m in range(3):
        for c in range(COLUMNS):
            table[:, 4 * m + c] = Z * c + (rows + config.shift(2 - m, c)) % Z
    return table


# Encoder and channel

class Encoder:
    """Partial-syndrome encoder from zero state."""

    def __init__(self, config=DEFAULT_CONFIG):
        self.config = config
        self.history = [np.zeros(POSITION_BITS, dtype=np.uint8) for _ in range(2)]
        self.index = 0

    def encode(self, info):
        x = np.zeros(POSITION_BITS, dtype=np.uint8)
        x[:INFO_BITS] = np.asarray(info, dtype=np.uint8) & 1
        if self.index % KNOWN_PERIOD == 0:
            x[:Z] = 0

        rows = np.arange(Z)
        syndrome = np.zeros(Z, dtype=np.uint8)
        for k, position in enumerate((x, self.history[0], self.history[1])):
            for c in range(COLUMNS):
                if k == 0 and c == 3:
                    continue
                syndrome ^= position[Z * c + (rows + self.config.shift(k, c)) % Z]

        # the H0 parity circulant is a permutation, so row r fixes one bit
        x[3 * Z + (rows + self.config.shift(0, 3)) % Z] = syndrome

        self.history = [x, self.history[0]]
        self.index += 1
        return x


def layer_syndrome(positions, config):
    """Syndrome of layer t over x_t, x_{t-1}, x_{t-2} (newest first)."""
    rows = np.arange(Z)
    syndrome = np.zeros(Z, dtype=np.uint8)
    for k, position in enumerate(positions):
        for c in range(COLUMNS):
            syndrome ^= position[Z * c + (rows + config.shift(k, c)) % Z]
    return syndrome


class Channel:
    """BPSK over AWGN, quantized to 5-bit LLRs.

    Random numbers come from random.random() only, whose sequence Python
    keeps fixed for a seed, so the cases regenerate identically.
    """

    def __init__(self, seed, sigma, scale=None):
        self.random = random.Random(seed)
        self.sigma = sigma
        self.scale = 2.0 / (sigma * sigma) if scale is None else scale

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.random.random()))
        return radius * math.cos(2.0 * math.pi * self.random.random())

    def llrs(self, bits):
        values = []
        for bit in bits:
            y = (1.0 - 2.0 * bit) + self.sigma * self.gauss()
            values.append(max(-16, min(15, math.floor(self.scale * y + 0.5))))
        return values


def llr_value(code):
    """Posterior value of a 5-bit channel LLR (-16 is read as -15)."""
    return max(-15, code)


@dataclass
class TxPosition:
    index: int
    info: np.ndarray
    code: np.ndarray
    llrs: list
    tag: int = 0


class Transmitter:
    """Encoder, channel and tag counter of one stream."""

    def __init__(self, config, seed, sigma, scale=None, tag=0, start_index=0):
        self.encoder = Encoder(config)
        self.channel = Channel(seed, sigma, scale)
        self.random = random.Random(seed + 7919)
        self.tag = tag
        self.positions = []
        for _ in range(start_index):
            self.next()

    def next(self, tag=None):
        index = self.encoder.index
        info = np.array([self.random.getrandbits(1) for _ in range(INFO_BITS)], dtype=np.uint8)
        code = self.encoder.encode(info)
        position = TxPosition(index, code[:INFO_BITS].copy(), code, self.channel.llrs(code),
                              self.tag if tag is None else tag)
        self.tag = (position.tag + 1) % 64
        self.positions.append(position)
        return position


# Decoding window

@dataclass
class WindowPosition:
    number: int
    index: int
    known: bool
    empty: bool
    tag: int
    load: np.ndarray
    posterior: np.ndarray = None
    live: bool = True
    flagged: bool = False
    valid: bool = False
    m1: np.ndarray = None
    m2: np.ndarray = None
    idx: np.ndarray = None
    sign: np.ndarray = None

    def reload(self):
        self.posterior = self.load.copy()
        self.valid = False


def load_value(llrs, known, empty):
    """Slot load: sign-extended LLRs, zeros when empty, known bits at +63."""
    if empty:
        value = np.zeros(POSITION_BITS, dtype=np.int64)
    else:
        value = np.array([llr_value(v) for v in llrs], dtype=np.int64)
    if known:
        value[:Z] = P_MAX
    return value


@dataclass
class Capture:
    number: int
    live: bool
    flagged: bool
    data: np.ndarray
    syndrome_nonzero: bool
    edge: int


class Window:
    """The eight slots, their messages and the layered updates of a step."""

    def __init__(self, limit=R_MAX):
        self.limit = limit
        self.positions = {}
        self.newest = None
        self.joined = False
        self.flag_until_known = False
        self.config = DEFAULT_CONFIG
        self.bits = edge_bits(self.config)

    def apply(self, config):
        self.config = config
        self.bits = edge_bits(config)

    def slot(self, i):
        if self.newest is None:
            return None
        return self.positions.get(self.newest - 5 + i)

    def enter(self, position, restart, failed=None):
        if restart:
            for old in self.positions.values():
                old.live = False
            self.flag_until_known = False
        if self.flag_until_known:
            if position.known:
                self.flag_until_known = False
            else:
                position.flagged = True
        position.reload()
        self.positions[position.number] = position
        self.newest = position.number
        for number in list(self.positions):
            if number < position.number - 15:
                del self.positions[number]

        if failed is None:
            self.run_updates()
            return
        assert position.number == failed + 6

        # reload step: the failed target and the six after it, no updates
        for number in range(failed, failed + 7):
            self.positions[number].reload()
            self.positions[number].flagged = True
        self.flag_until_known = True

    def read(self, position):
        return position is not None and position.live

    def update(self, layer):
        owner = self.slot(layer)
        if not self.read(owner):
            return
        values = np.empty((Z, 12), dtype=np.int64)
        written = np.zeros(12, dtype=bool)
        for m in range(3):
            slot = layer - 2 + m
            position = self.slot(slot)
            live = self.read(position)
            for c in range(COLUMNS):
                e = 4 * m + c
                if live:
                    values[:, e] = position.posterior[self.bits[:, e]]
                else:
                    values[:, e] = 0 if self.joined else P_MAX
                written[e] = live and 0 <= slot <= 5 and not (position.known and c == 0)

        edges = np.arange(12)
        if owner.valid:
            magnitude = np.where(edges[None, :] == owner.idx[:, None], owner.m2[:, None], owner.m1[:, None])
            r_old = np.where(owner.sign, -magnitude, magnitude)
        else:
            r_old = np.zeros((Z, 12), dtype=np.int64)

        q = np.where(written[None, :], values - r_old, values)
        magnitude = np.minimum(np.abs(q), self.limit)
        negative = q < 0
        idx = np.argmin(magnitude, axis=1)
        min1 = magnitude[np.arange(Z), idx]
        others = magnitude.copy()
        others[np.arange(Z), idx] = self.limit + 1
        min2 = others.min(axis=1)
        m1 = np.maximum(min1 - self.config.offset, 0)
        m2 = np.maximum(min2 - self.config.offset, 0)
        parity = np.bitwise_xor.reduce(negative, axis=1)
        sign = negative ^ parity[:, None]
        r_magnitude = np.where(edges[None, :] == idx[:, None], m2[:, None], m1[:, None])
        r_new = np.where(sign, -r_magnitude, r_magnitude)
        p_new = np.clip(q + r_new, -P_MAX, P_MAX)

        for m in range(3):
            position = self.slot(layer - 2 + m)
            for c in range(COLUMNS):
                e = 4 * m + c
                if written[e]:
                    position.posterior[self.bits[:, e]] = p_new[:, e]

        owner.valid = True
        owner.m1, owner.m2, owner.idx, owner.sign = m1, m2, idx, sign

    def capture(self, edge):
        target = self.slot(0)
        if target is None:
            return None
        if not target.live:
            return Capture(target.number, False, target.flagged, None, False, edge)
        syndrome = np.zeros(Z, dtype=np.uint8)
        for m in range(3):
            position = self.slot(-2 + m)
            if not self.read(position):
                continue
            decisions = (position.posterior < 0).astype(np.uint8)
            for c in range(COLUMNS):
                syndrome ^= decisions[self.bits[:, 4 * m + c]]
        data = (target.posterior[:INFO_BITS] < 0).astype(np.uint8)
        return Capture(target.number, True, target.flagged, data, bool(syndrome.any()), edge)

    def run_updates(self):
        for layer in LAYER_ORDER:
            self.update(layer)

# Registers

ID_VALUE = 0x4C445043
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_OFFSET = 0x00C
ADDRESS_SHIFT = (0x010, 0x014, 0x018)
ADDRESS_APPLIED_OFFSET = 0x020
ADDRESS_APPLIED_SHIFT = (0x024, 0x028, 0x02C)
ADDRESS_COUNTER = {name: 0x040 + 4 * k for k, name in enumerate(COUNTERS)}


@dataclass
class Registers:
    offset: int = DEFAULT_OFFSET
    shifts: list = field(default_factory=lambda: [DEFAULT_CONFIG.shift_word(k) for k in range(3)])
    join: bool = False
    pending: bool = False

    def copy(self):
        return Registers(self.offset, list(self.shifts), self.join, self.pending)

    def config(self):
        return Config.from_words(self.offset, self.shifts)


def strobe_mask(strobes):
    return sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)


# Block

@dataclass
class Beat:
    edge: int
    llrs: list
    start: bool = False
    restart: bool = False
    tag: int = 0
    label: object = None


@dataclass
class Group:
    edge: int
    start: bool
    restart: bool
    tag: int
    label: object
    llrs: list = field(default_factory=list)
    ended_stream: bool = False


@dataclass
class Stream:
    point: int
    index: int
    tag: int


@dataclass
class Entry:
    edge: int
    number: int
    index: int
    tag: int
    empty: bool
    restart: bool
    llrs: list
    label: object = None
    joined: bool = False

    @property
    def known(self):
        return self.index % KNOWN_PERIOD == 0


@dataclass
class Output:
    entry: Entry
    edge: int
    data: np.ndarray = field(default_factory=lambda: np.zeros(INFO_BITS, dtype=np.uint8))
    fail: bool = True
    decided: bool = False


class Block:
    """The whole block at clock-edge level: stream rules, window, output, registers."""

    def __init__(self, edges=EDGES, limit=R_MAX):
        self.edges = edges
        self.step_cycles = step_cycles(edges)
        self.latency = latency(edges)
        self.limit = limit
        self.registers = Registers()
        self.events = {name: [] for name in COUNTERS}
        self.clears = [-1]
        self.beats = []
        self.outputs = []
        self.entries = []
        self.failures = []
        self.copies = []
        self.stream_changes = []
        self.number = 0
        self.core_dead_until = CORE_RESET_EDGES - 1
        self.core_reset_due = None
        self.axi_reset_due = None
        self.reset_core()

    # core state

    def reset_core(self):
        self.group = None
        self.stream = None
        self.in_stream = False
        self.window = Window(self.limit)
        self.applied = DEFAULT_CONFIG
        self.steps = {}
        self.capture = None
        self.results = {}
        self.sending = []
        self.copy_clear = None

    def count(self, name, edge):
        # Events are kept at the edge of what they count. The specification
        # does not fix the counting cycle, so reads are kept clear of them.
        self.events[name].append(edge)

    def counter(self, name, edge):
        last = max(c for c in self.clears if c < edge)
        return sum(1 for e in self.events[name] if last < e < edge)

    def set_in_stream(self, value, edge):
        if value != self.in_stream:
            self.stream_changes.append(edge)
        self.in_stream = value

    # beats and framing

    def discard(self, group, edge):
        self.count("FRAMING_ERRORS", edge)
        if group.ended_stream and self.stream is None:
            self.set_in_stream(False, edge)

    def take_beat(self, beat, edge):
        # A beat with llr_start always opens a new group, so a stray or a
        # missing beat costs one framing error and the next position is
        # taken again. A group without llr_start is discarded when it fills
        # up or when the next llr_start arrives.
        completed = None
        if beat is not None:
            if beat.start:
                if self.group is not None:
                    self.discard(self.group, edge)
                self.group = Group(edge, True, beat.restart, beat.tag, beat.label)
            elif self.group is None:
                self.group = Group(edge, False, False, 0, beat.label)
            self.group.llrs.extend(beat.llrs)
            if len(self.group.llrs) == POSITION_BITS:
                completed, self.group = self.group, None

        entered = None
        if completed is not None:
            if not completed.start:
                self.discard(completed, edge)
            elif completed.restart:
                self.count("RESTARTS", edge)
                self.stream = Stream(edge, 0, completed.tag)
                self.set_in_stream(True, edge)
                entered = self.enter(completed.llrs, completed.tag, False, True, edge, completed.label)
            elif self.stream is not None and edge == self.stream.point:
                entered = self.enter(completed.llrs, completed.tag, False, False, edge, completed.label)
            elif self.stream is not None:
                self.count("FRAMING_ERRORS", edge)
            else:
                self.count("DROPPED_POSITIONS", edge)

        if self.stream is not None and edge == self.stream.point and entered is None:
            if self.group is not None and self.group.start and self.group.restart:
                self.group.ended_stream = True
                self.stream = None
            else:
                self.count("MISSING_POSITIONS", edge)
                tag = (self.stream.tag + 1) % 64
                self.enter(None, tag, True, False, edge, None)

    def enter(self, llrs, tag, empty, restart, edge, label):
        entry = Entry(edge, self.number, self.stream.index, tag, empty, restart, llrs, label)
        self.number += 1
        self.stream.index += 1
        self.stream.point = edge + self.step_cycles
        self.stream.tag = tag
        self.count("POSITIONS_IN", edge)
        self.entries.append(entry)
        self.steps[edge + STEP_DELAY] = entry
        self.sending.append(Output(entry, edge + self.latency))
        return entry

    # steps and decisions

    def decide(self, edge):
        # A target that is not live belongs to an earlier stream: it gives no
        # result and leaves with zero data and dec_fail.
        capture, self.capture = self.capture, None
        if not capture.live:
            return None
        failed = not capture.flagged and capture.syndrome_nonzero
        self.results[capture.number] = (capture.data, capture.flagged or failed)
        if failed:
            self.count("WINDOW_FAILURES", edge)
            self.failures.append((edge, capture.number))
            return capture.number
        return None

    def step(self, edge, registers):
        entry = self.steps.pop(edge, None)
        if entry is None:
            if self.capture is not None and self.capture.edge == edge:
                self.decide(edge)
            return

        failed = None
        if entry.restart:
            self.capture = None
            if registers.pending:
                self.applied = registers.config()
                self.copy_clear = edge + (edge & 1)
                self.copies.append(edge)
            self.window.apply(self.applied)
            self.window.joined = registers.join
        elif self.capture is not None:
            assert self.capture.edge == edge
            failed = self.decide(edge)
        entry.joined = self.window.joined

        position = WindowPosition(entry.number, entry.index, entry.known, entry.empty, entry.tag,
                                  load_value(entry.llrs, entry.known, entry.empty))
        position.flagged = entry.empty or (self.window.joined and entry.index < 2)
        self.window.enter(position, entry.restart, failed)
        self.capture = self.window.capture(edge + self.step_cycles)

    # output

    def send(self, edge):
        for output in list(self.sending):
            beat = edge - output.edge
            if beat < 0:
                continue
            if beat == 0:
                result = self.results.get(output.entry.number)
                if result is not None:
                    output.data, output.fail = result
                    output.decided = True
                self.outputs.append(output)
                self.count("POSITIONS_OUT", edge)
                if output.fail:
                    self.count("FLAGGED_OUTPUTS", edge)
            word = 0
            for i in range(16):
                word |= int(output.data[16 * beat + i]) << i
            word |= int(beat == 0) << 16 | int(output.fail) << 17 | output.entry.tag << 18
            self.beats.append((edge, word))
            if beat == OUTPUT_BEATS - 1:
                self.sending.remove(output)

    # registers

    def read(self, address, edge, registers, applied, in_stream):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return int(registers.pending) | int(registers.join) << 1
        if address == ADDRESS_STATUS:
            return int(in_stream) | int(registers.pending) << 1
        if address == ADDRESS_OFFSET:
            return registers.offset
        if address in ADDRESS_SHIFT:
            return registers.shifts[ADDRESS_SHIFT.index(address)]
        if address == ADDRESS_APPLIED_OFFSET:
            return applied.offset
        if address in ADDRESS_APPLIED_SHIFT:
            return applied.shift_word(ADDRESS_APPLIED_SHIFT.index(address))
        for name, counter_address in ADDRESS_COUNTER.items():
            if address == counter_address:
                return self.counter(name, edge) & 0xFFFFFFFF
        return 0

    def write(self, address, data, strobes, edge):
        address &= 0xFFC
        registers = self.registers
        if address == ADDRESS_CONTROL:
            if strobes & 1:
                if data & 1:
                    registers.pending = True
                registers.join = bool(data >> 1 & 1)
                if data & 4:
                    self.clears.append(edge)
        elif address == ADDRESS_OFFSET:
            if strobes:
                registers.pending = False
            if strobes & 1:
                registers.offset = data & 3
        elif address in ADDRESS_SHIFT:
            if strobes:
                registers.pending = False
            k = ADDRESS_SHIFT.index(address)
            mask = strobe_mask(strobes) & 0x3F3F3F3F
            registers.shifts[k] = (registers.shifts[k] & ~mask) | (data & mask)

    # one clock edge

    def clock(self, edge, beat=None, write=None, read=None, core_reset=None, axi_reset=None):
        """Run one core_clk edge. A reset argument is its length and asserts
        the reset pin from just after the previous edge. Returns the read value."""
        if core_reset is not None:
            self.core_reset_due = (edge + CORE_RESET_EDGES, edge + core_reset + CORE_RESET_EDGES - 1)
        if axi_reset is not None:
            first_axi_edge = edge + edge % 2
            self.axi_reset_due = first_axi_edge + AXI_RESET_EDGES
        if self.core_reset_due is not None and self.core_reset_due[0] == edge:
            # The output flops take their reset at this edge, so the beat
            # launched at the edge before is still sent.
            self.send(edge)
            self.set_in_stream(False, edge)
            self.reset_core()
            self.clears.append(edge)
            self.core_dead_until = self.core_reset_due[1]
            self.core_reset_due = None
        registers = self.registers.copy()
        applied = self.applied
        in_stream = self.in_stream

        if edge > self.core_dead_until:
            self.take_beat(beat, edge)
            self.step(edge, registers)
            self.send(edge)

        value = None
        if read is not None:
            value = self.read(read, edge, registers, applied, in_stream)
        if self.copy_clear == edge:
            self.registers.pending = False
            self.copy_clear = None
        if write is not None:
            self.write(*write, edge)
        if self.axi_reset_due == edge:
            self.registers = Registers()
            self.axi_reset_due = None
        return value
