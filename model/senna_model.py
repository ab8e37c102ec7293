#!/usr/bin/env python3
"""Bit-exact reference model of Senna-RE: rate rules, context states and the top's commands."""
import argparse
import math
import os
import sys
from dataclasses import dataclass, field

GROUP = [0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
         8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9]
RICE = [0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2,
        2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3]

LASTX = 0
LASTY = 24
CSBF = 48
SIG = 52
GT1 = 72
PAR = 102
GT3 = 132

CONTEXTS = 256
LANES = 4
SLOTS = 4
DEPTHS = 4
SNAPSHOT_WORDS = 128
MASK32 = (1 << 32) - 1

OP_INIT = 0
OP_COPY = 1
OP_COMMIT = 2
OP_RELEASE = 3
OP_SELECT = 4

FIELD_MASK = {
    OP_INIT: 0x3F,
    OP_COPY: 0xF,
    OP_COMMIT: 0xFFFFF,
    OP_RELEASE: 0x3FFFF,
    OP_SELECT: 0x3,
}


def entropy(index):
    return min(262143, math.floor(32768 * -math.log2((index + 0.5) / 128) + 0.5))


ENT = [entropy(index) for index in range(128)]


def init_value(context):
    return (37 * context + 13) % 64


def rate_index(context):
    return (5 * context + 4) % 16


def shifts(context):
    rate = rate_index(context)
    shift0 = 2 + (rate >> 2)
    return shift0, shift0 + 3 + (rate % 4)


def diagonal_scan(width, height):
    positions = [(x, y) for y in range(height) for x in range(width)]
    return sorted(positions, key=lambda position: (position[0] + position[1], -position[1]))


SCAN4 = diagonal_scan(4, 4)
SCAN4_INDEX = {position: index for index, position in enumerate(SCAN4)}


def golomb_rice_length(value, k):
    quotient = value >> k
    if quotient < 5:
        return quotient + 1 + k
    return 5 + 2 * int(math.floor(math.log2(quotient - 4))) + 1 + k


def a1(value):
    return value if value < 4 else 4 + (value % 2)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_levels(data):
    if isinstance(data, int):
        return [to_signed16(data >> (16 * index)) for index in range(16)]
    levels = list(data)
    if len(levels) != 16:
        raise ValueError("a subblock has 16 levels")
    return [to_signed16(level) for level in levels]


def pack_levels(levels):
    data = 0
    for index, level in enumerate(levels):
        data |= (level & 0xFFFF) << (16 * index)
    return data


@dataclass(frozen=True)
class BlockInfo:
    log2_width: int
    log2_height: int
    chroma: int
    last_x: int
    last_y: int

    @classmethod
    def from_desc(cls, desc):
        return cls(log2_width=(desc & 3) + 2,
                   log2_height=((desc >> 2) & 3) + 2,
                   chroma=(desc >> 4) & 1,
                   last_x=(desc >> 5) & 31,
                   last_y=(desc >> 10) & 31)

    def desc_bits(self):
        return ((self.log2_width - 2)
                | (self.log2_height - 2) << 2
                | self.chroma << 4
                | (self.last_x & 31) << 5
                | (self.last_y & 31) << 10)

    @property
    def width(self):
        return 1 << self.log2_width

    @property
    def height(self):
        return 1 << self.log2_height

    @property
    def last_position(self):
        return self.last_x & (self.width - 1), self.last_y & (self.height - 1)

    @property
    def last_subblock(self):
        x, y = self.last_position
        return x >> 2, y >> 2


def block_info(info):
    if isinstance(info, BlockInfo):
        return info
    if isinstance(info, int):
        return BlockInfo.from_desc(info)
    return BlockInfo(**info)


def last_prefix_bins(position, log2_size, chroma, base):
    group = GROUP[position]
    cmax = 2 * log2_size - 1
    if chroma:
        offset = 20
        shift = min(2, (1 << log2_size) >> 3)
    else:
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
        shift = (log2_size + 1) >> 2
    values = [1] * group + ([0] if group < cmax else [])
    return [(base + offset + (index >> shift), value) for index, value in enumerate(values)]


def last_suffix_bits(position):
    group = GROUP[position]
    return (group >> 1) - 1 if group > 3 else 0


def candidate_bins(info, subblocks, walk=None):
    """Context-coded bins [(context, value), ...] and bypass bit count of a candidate.

    When walk is a list, it receives for each bin the subblock's place in coding order and the number
    of bypass-only positions the walker stepped over since the previous bin.
    """
    info = block_info(info)
    width, height = info.width, info.height
    chroma = info.chroma
    last_x, last_y = info.last_position
    grid = diagonal_scan(width >> 2, height >> 2)
    grid_index = {position: index for index, position in enumerate(grid)}
    last_index = grid_index[info.last_subblock]
    last_in_subblock = SCAN4_INDEX[(last_x & 3, last_y & 3)]

    # sent subblocks and their levels
    levels = {}
    for key, data in subblocks.items():
        key = tuple(key)
        if key in grid_index and grid_index[key] <= last_index:
            levels[key] = unpack_levels(data)
    levels.setdefault(info.last_subblock, [0] * 16)

    coded = [[0] * width for _ in range(height)]

    def neighbour(x, y):
        if x < width and y < height:
            return coded[y][x]
        return 0

    bins = []
    bypass = 0
    walker = {"ordinal": 0, "idle": 0}

    def emit(context, value):
        bins.append((context, value))
        if walk is not None:
            walk.append((walker["ordinal"], walker["idle"]))
            walker["idle"] = 0

    # last position
    for context, value in (last_prefix_bins(last_x, info.log2_width, chroma, LASTX)
                           + last_prefix_bins(last_y, info.log2_height, chroma, LASTY)):
        emit(context, value)
    bypass += last_suffix_bits(last_x) + last_suffix_bits(last_y)

    remaining = (width * height * 7) >> 2
    flags = {}
    for index in range(last_index, -1, -1):
        sub_x, sub_y = grid[index]
        walker["ordinal"] = last_index - index
        sent = (sub_x, sub_y) in levels

        # coded_sub_block_flag
        if index == last_index or index == 0:
            flag = 1
        else:
            flag = 1 if sent else 0
            right = flags.get((sub_x + 1, sub_y), 0)
            below = flags.get((sub_x, sub_y + 1), 0)
            emit(CSBF + 2 * chroma + (right | below), flag)
        flags[(sub_x, sub_y)] = flag
        if not flag:
            continue

        sub_levels = levels.get((sub_x, sub_y), [0] * 16)
        start = last_in_subblock if index == last_index else 15
        inferable = index != last_index and index != 0
        seen_significant = False
        for position in range(start, -1, -1):
            px, py = SCAN4[position]
            x = 4 * sub_x + px
            y = 4 * sub_y + py
            value = abs(sub_levels[4 * py + px])

            # template
            template = [neighbour(x + 1, y), neighbour(x + 2, y), neighbour(x, y + 1),
                        neighbour(x, y + 2), neighbour(x + 1, y + 1)]
            sum1 = sum(a1(level) for level in template)
            significant = sum(1 for level in template if level)
            sumabs = sum(template)
            diagonal = x + y

            if remaining >= 4:
                is_last = index == last_index and position == start
                inferred = is_last or (inferable and position == 0 and not seen_significant)
                if inferred:
                    value = max(value, 1)
                else:
                    if chroma:
                        offset = 12 + min((sum1 + 1) >> 1, 3) + (4 if diagonal < 2 else 0)
                    else:
                        offset = min((sum1 + 1) >> 1, 3) + (8 if diagonal < 2 else 4 if diagonal < 5 else 0)
                    emit(SIG + offset, 1 if value else 0)
                    remaining -= 1
                    if value:
                        seen_significant = True
                if value > 0:
                    if chroma:
                        offset = 20 + min(sum1 - significant, 4) + (5 if diagonal == 0 else 0)
                    else:
                        offset = min(sum1 - significant, 4) + (15 if diagonal == 0 else 10 if diagonal < 3
                                                               else 5 if diagonal < 10 else 0)
                    emit(GT1 + offset, 1 if value > 1 else 0)
                    remaining -= 1
                    if value > 1:
                        emit(PAR + offset, (value - 2) % 2)
                        emit(GT3 + offset, 1 if value > 3 else 0)
                        remaining -= 2
                    if value >= 4:
                        bypass += golomb_rice_length((value - 4) >> 1, RICE[min(max(sumabs - 20, 0), 31)])
                    bypass += 1
            else:
                bypass += golomb_rice_length(value, RICE[min(sumabs, 31)])
                if value > 0:
                    bypass += 1
                walker["idle"] += 1

            # the template of later positions sees the level as coded
            coded[y][x] = value

    return bins, bypass


class ContextSet:
    def __init__(self, states=None):
        if states is None:
            states = [(0, 0)] * CONTEXTS
        self.states = list(states)

    def copy(self):
        return ContextSet(self.states)

    def init(self, qp):
        qp = min(qp, 63)
        for context in range(CONTEXTS):
            value = init_value(context)
            slope = (value >> 3) - 4
            offset = (value % 8) * 18 + 1
            pre = min(127, max(1, ((slope * (qp - 16)) >> 1) + offset))
            self.states[context] = (pre << 8, pre << 8)
        return self

    def cost_and_update(self, context, value):
        p0, p1 = self.states[context]
        probability = (p0 + p1) >> 1
        q = probability if value else 32767 - probability
        cost = ENT[q >> 8]
        shift0, shift1 = shifts(context)
        if value:
            p0 += (32768 - p0) >> shift0
            p1 += (32768 - p1) >> shift1
        else:
            p0 -= p0 >> shift0
            p1 -= p1 >> shift1
        self.states[context] = (p0, p1)
        return cost

    def rate(self, bins, bypass):
        total = 0
        for context, value in bins:
            total += self.cost_and_update(context, value)
        return (total + 32768 * bypass) & MASK32

    def word(self, context):
        p0, p1 = self.states[context]
        return p0 | p1 << 15

    def __eq__(self, other):
        return isinstance(other, ContextSet) and self.states == other.states


def candidate_rate(info, subblocks, contexts):
    bins, bypass = candidate_bins(info, subblocks)
    rate = contexts.rate(bins, bypass)
    return rate, len(bins), bypass


def rate_word(rate, bins, tag, lane=0, slot=0, hold=0, epoch=0):
    return ((epoch & 1) << 63
            | (hold & 1) << 62
            | (bins & 0xFFF) << 50
            | (slot & 7) << 47
            | (lane & 3) << 45
            | (tag & 0x1FFF) << 32
            | (rate & MASK32))


def first_desc(info, tag, epoch, hold=0, last=0):
    info = block_info(info)
    return (1 << 31 | (last & 1) << 30 | (tag & 0x1FFF) << 17 | (epoch & 1) << 16
            | (hold & 1) << 15 | info.desc_bits())


def next_desc(sub_x, sub_y, last=0):
    return (last & 1) << 30 | (sub_y & 7) << 3 | (sub_x & 7)


def candidate_beats(info, subblocks, tag, epoch, hold=0):
    """Beats of a candidate in port order: the last subblock, then the other sent ones in reverse scan."""
    info = block_info(info)
    grid = diagonal_scan(info.width >> 2, info.height >> 2)
    last_index = grid.index(info.last_subblock)
    others = [grid[index] for index in range(last_index - 1, -1, -1) if grid[index] in subblocks]
    first_data = subblocks.get(info.last_subblock, [0] * 16)
    beats = [(first_desc(info, tag, epoch, hold, last=0 if others else 1), pack_levels(unpack_levels(first_data)))]
    for number, (sub_x, sub_y) in enumerate(others):
        last = 1 if number == len(others) - 1 else 0
        beats.append((next_desc(sub_x, sub_y, last), pack_levels(unpack_levels(subblocks[(sub_x, sub_y)]))))
    return beats


def command_word(opcode, **fields):
    word = opcode << 29
    if opcode == OP_INIT:
        word |= fields["qp"] & 0x3F
    elif opcode == OP_COPY:
        word |= fields["src"] & 3 | (fields["dst"] & 3) << 2
    elif opcode == OP_COMMIT:
        word |= (fields["lane"] & 3 | (fields["slot"] & 7) << 2 | (fields["tag"] & 0x1FFF) << 5
                 | (fields["dst"] & 3) << 18)
    elif opcode == OP_RELEASE:
        word |= fields["lane"] & 3 | (fields["slot"] & 7) << 2 | (fields["tag"] & 0x1FFF) << 5
    elif opcode == OP_SELECT:
        word |= fields["depth"] & 3
    return word


@dataclass
class Slot:
    lane: int
    index: int
    state: str = "free"
    tag: int = 0
    hold: int = 0
    epoch: int = 0
    start_depth: int = 0
    stale: bool = False
    info: BlockInfo = None
    subblocks: dict = field(default_factory=dict)
    snapshot: ContextSet = None
    private: ContextSet = None
    dirty: set = field(default_factory=set)
    result: tuple = None


class Block:
    """Transaction-level model of the top: the caller gives the order of beats, commands and results."""

    def __init__(self, lanes=LANES, slots=SLOTS):
        self.lane_count = lanes
        self.slot_count = slots
        self.stack = [ContextSet() for _ in range(DEPTHS)]
        self.enable = (1 << lanes) - 1
        self.held = (0, 0, 0, 0)
        self.reset()

    def reset(self):
        self.slots = [[Slot(lane, index) for index in range(self.slot_count)] for lane in range(self.lane_count)]
        self.epoch = 0
        self.loaded = None
        self.changed = set()
        self.snapshot = None
        self.configured = False
        self.select_pending = None
        self.deferred = []
        self.waiting = None
        self.waiting_ahead = 0
        self.results = []
        self.open = None
        self.error = 0
        self.candidates = 0
        self.context_bins = 0
        self.bypass_bits = 0
        self.refused = 0
        self.counters_cleared = True

    def apb_reset(self):
        self.enable = (1 << self.lane_count) - 1
        self.configured = False
        self.advance()

    def configure(self, enable=None, clear_error=False):
        if enable is not None:
            self.enable = enable & ((1 << self.lane_count) - 1)
        if clear_error:
            self.error = 0
        self.configured = True
        self.advance()

    # counter registers

    def take_snapshot(self):
        """A write of 1 to SNAPSHOT: the held registers take the counters."""
        self.held = (self.candidates, self.context_bins, self.bypass_bits, self.refused)
        self.counters_cleared = False

    def counter_reads(self):
        """What CANDIDATES, CONTEXT_BINS, BYPASS_BITS and REFUSED read now."""
        # The held registers keep their values through rst_n, but read 0 until the core
        # copies them again after its reset.
        if self.counters_cleared:
            return (0, 0, 0, 0)
        return self.held

    def slot(self, lane, index):
        if lane < self.lane_count and index < self.slot_count:
            return self.slots[lane][index]
        return None

    def running(self):
        return any(slot.state == "running" for lane in self.slots for slot in lane)

    # commands

    def refuse(self):
        self.refused = (self.refused + 1) & MASK32
        self.error = 1
        return False

    def command(self, word):
        opcode = (word >> 29) & 7
        if opcode not in FIELD_MASK or word & 0x1FFFFFFF & ~FIELD_MASK[opcode]:
            return self.refuse()
        if self.must_wait(word):
            self.deferred.append(word)
            return True
        return self.execute(opcode, word)

    def must_wait(self, word):
        """Whether a command waits behind the pending SELECT and the commands already waiting."""
        opcode = (word >> 29) & 7
        waiting = [((other >> 29) & 7, other) for other in self.deferred]
        if opcode in (OP_INIT, OP_COPY):
            return self.select_pending is not None or bool(waiting)
        if opcode == OP_SELECT:
            return self.select_pending is not None or bool(waiting) or self.first_waits()
        if opcode == OP_COMMIT:
            # A COMMIT goes ahead only of SELECTs that wait for the pending one and load another
            # depth. A SELECT that a first beat keeps queued while none is pending holds it.
            destination = (word >> 18) & 3
            if self.select_pending == destination:
                return True
            return any(kind != OP_SELECT or self.select_pending is None or other & 3 == destination
                       for kind, other in waiting)
        if opcode == OP_RELEASE:
            return any(kind == OP_COMMIT and other & 0x1F == word & 0x1F for kind, other in waiting)
        return False

    def advance(self):
        deferred, self.deferred = self.deferred, []
        for word in deferred:
            if self.must_wait(word):
                self.deferred.append(word)
            else:
                self.execute((word >> 29) & 7, word)

    def execute(self, opcode, word):
        if opcode == OP_INIT:
            qp = word & 0x3F
            for depth in range(DEPTHS):
                self.stack[depth] = ContextSet().init(qp)
                self.written(depth, range(CONTEXTS))
            return True
        if opcode == OP_COPY:
            source, destination = word & 3, (word >> 2) & 3
            self.stack[destination] = self.stack[source].copy()
            self.written(destination, range(CONTEXTS))
            return True
        if opcode == OP_COMMIT:
            return self.commit(word & 3, (word >> 2) & 7, (word >> 5) & 0x1FFF, (word >> 18) & 3)
        if opcode == OP_RELEASE:
            slot = self.slot(word & 3, (word >> 2) & 7)
            if slot is None or slot.state != "held" or slot.tag != (word >> 5) & 0x1FFF:
                return self.refuse()
            self.free(slot)
            return True
        return self.select(word & 3)

    def written(self, depth, contexts, keep=None):
        contexts = list(contexts)
        for lane in self.slots:
            for slot in lane:
                if slot is not keep and slot.state in ("running", "held") and slot.start_depth == depth:
                    slot.stale = True
        if depth == self.loaded:
            self.changed.update(context >> 1 for context in contexts)

    def commit(self, lane, index, tag, destination):
        slot = self.slot(lane, index)
        if slot is None or slot.state != "held" or slot.tag != tag or slot.stale:
            return self.refuse()
        start = self.stack[slot.start_depth]
        final = [slot.private.states[context] if context in slot.dirty else start.states[context]
                 for context in range(CONTEXTS)]
        if destination == slot.start_depth:
            contexts = sorted(slot.dirty)
        else:
            contexts = range(CONTEXTS)
        target = self.stack[destination].copy()
        for context in contexts:
            target.states[context] = final[context]
        self.stack[destination] = target
        self.written(destination, contexts, keep=slot)
        self.free(slot)
        return True

    def select(self, depth):
        self.epoch ^= 1
        if depth == self.loaded and not self.changed:
            self.select_finished()
            return True
        self.select_pending = depth
        self.finish_select()
        return True

    def finish_select(self):
        # A first beat of the ending epoch that waits for a free slot goes before the load,
        # even while an APB reset keeps the ports closed.
        if self.select_pending is None or self.running() or self.first_waits():
            return
        depth = self.select_pending
        self.snapshot = self.stack[depth].copy()
        self.loaded = depth
        self.changed = set()
        self.select_pending = None
        self.select_finished()
        self.advance()

    def select_finished(self):
        if self.waiting is not None and self.waiting_ahead:
            self.waiting_ahead -= 1

    def select_words(self, depth):
        """Words a SELECT of this depth writes into each lane now (0 when it finishes at once)."""
        if depth == self.loaded:
            return len(self.changed)
        return SNAPSHOT_WORDS

    # coefficient port

    def current_epoch(self):
        """The epoch of the first beats placed now; a pending SELECT has toggled the epoch already."""
        return self.epoch ^ (self.select_pending is not None)

    def outstanding_selects(self):
        """SELECTs taken by the command port that have not finished: the pending one and the queued ones."""
        queued = sum(1 for word in self.deferred[:2] if (word >> 29) & 7 == OP_SELECT)
        return (self.select_pending is not None) + queued

    def epochs_ahead(self, desc):
        """SELECTs that must finish before the epoch of a first beat presented now."""
        # The bit tells only two epochs apart, so we take the latest epoch with the beat's bit
        # among the current one and those of the outstanding SELECTs.
        outstanding = self.outstanding_selects()
        if (desc >> 16) & 1 == (self.current_epoch() ^ outstanding) & 1:
            return outstanding
        return max(outstanding - 1, 0)

    def beat_current(self, desc):
        """Whether a first beat belongs to the current epoch."""
        ahead = self.waiting_ahead if desc == self.waiting else self.epochs_ahead(desc)
        return ahead == 0 and (desc >> 16) & 1 == self.current_epoch()

    def can_start(self, desc):
        if not self.configured or self.loaded is None:
            return False
        if not self.beat_current(desc):
            return False
        return self.choose() is not None

    def first_waits(self):
        """A waiting first beat of the current epoch will get a slot without a command."""
        if self.waiting is None or self.loaded is None:
            return False
        if not self.beat_current(self.waiting):
            return False
        return any((self.enable >> slot.lane) & 1 and slot.state in ("free", "running")
                   for lane in self.slots for slot in lane)

    def choose(self):
        best = None
        for lane in range(self.lane_count):
            if not (self.enable >> lane) & 1:
                continue
            free = [slot for slot in self.slots[lane] if slot.state == "free"]
            if free and (best is None or len(free) > best[0]):
                best = (len(free), free[0])
        return None if best is None else best[1]

    def coef(self, desc, data):
        """One beat; returns (lane, slot) of the beat, None for a dropped beat, False if it must wait."""
        if (desc >> 31) & 1:
            self.close()
            if not self.can_start(desc):
                if desc != self.waiting:
                    self.waiting_ahead = self.epochs_ahead(desc)
                    self.waiting = desc
                return False
            self.waiting = None
            self.waiting_ahead = 0
            slot = self.choose()
            info = BlockInfo.from_desc(desc)
            slot.state = "running"
            slot.tag = (desc >> 17) & 0x1FFF
            slot.hold = (desc >> 15) & 1
            slot.epoch = (desc >> 16) & 1
            slot.start_depth = self.loaded
            # A start after a write into the loaded depth, before a SELECT reloads it
            slot.stale = bool(self.changed)
            slot.info = info
            slot.subblocks = {info.last_subblock: data}
            slot.snapshot = self.snapshot
            slot.result = None
            self.open = slot
        else:
            if self.open is None:
                return None
            self.open.subblocks[(desc & 7, (desc >> 3) & 7)] = data
        slot = self.open
        if (desc >> 30) & 1:
            self.close()
        if (desc >> 31) & 1:
            self.advance()
        return slot.lane, slot.index

    def close(self):
        slot = self.open
        if slot is None:
            return
        self.open = None
        bins, bypass = candidate_bins(slot.info, slot.subblocks)
        slot.private = slot.snapshot.copy()
        rate = slot.private.rate(bins, bypass)
        slot.dirty = {context for context, _ in bins}
        slot.result = (rate, len(bins), bypass)
        self.context_bins = (self.context_bins + len(bins)) & MASK32
        self.bypass_bits = (self.bypass_bits + bypass) & MASK32
        self.results.append(slot)

    # rate port

    def pending_results(self):
        return [(slot.lane, slot.index) for slot in self.results]

    def take_result(self, lane=None, index=None):
        """The result of (lane, slot), or the oldest one, leaves the port; returns rate_data."""
        if lane is None:
            slot = self.results[0]
        else:
            slot = self.slots[lane][index]
        self.results.remove(slot)
        rate, bins, _ = slot.result
        word = rate_word(rate, bins, slot.tag, slot.lane, slot.index, slot.hold, slot.epoch)
        self.candidates = (self.candidates + 1) & MASK32
        if slot.hold:
            slot.state = "held"
        else:
            self.free(slot)
        self.finish_select()
        self.advance()
        return word

    def free(self, slot):
        slot.state = "free"
        slot.stale = False
        slot.private = None
        slot.dirty = set()


# self test

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_tables():
    check(ENT[0] == 262143, "ENT[0]")
    check(ENT[64] == 32400, "ENT[64]")
    check(ENT[127] == 185, "ENT[127]")
    check(all(ENT[index] > ENT[index + 1] for index in range(127)), "ENT falls")
    check(SCAN4[:6] == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0)], "scan start")
    check(SCAN4[-1] == (3, 3), "scan end")
    check(diagonal_scan(4, 2)[:4] == [(0, 0), (0, 1), (1, 0), (1, 1)], "grid scan 4x2")
    check(golomb_rice_length(0, 0) == 1, "GR 0")
    check(golomb_rice_length(4, 0) == 5, "GR 4")
    check(golomb_rice_length(5, 0) == 6, "GR 5")
    check(golomb_rice_length(6, 0) == 8, "GR 6")
    check(golomb_rice_length(9, 1) == 6, "GR 9 k1")
    check(golomb_rice_length(32767, 0) == 34, "GR largest level")


def test_tables_match_package():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "senna_tables_pkg.sv")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AssertionError(f"cannot read the table package: {error.strerror}")
    for index in (0, 64, 127):
        check(f"7'd{index}: entropy_cost = 18'd{ENT[index]};" in text, f"package ENT[{index}]")


def test_context_update():
    contexts = ContextSet().init(32)
    check(contexts.states[0] == (17152, 17152), "init of context 0")
    check(contexts.cost_and_update(0, 1) == 30251, "cost of context 0")
    check(contexts.states[0] == (19104, 17396), "update of context 0")
    for qp in (0, 16, 63):
        contexts = ContextSet().init(qp)
        check(all(256 <= p0 == p1 <= 127 << 8 for p0, p1 in contexts.states), f"init range at {qp}")
    contexts = ContextSet([(32767, 32767)] * CONTEXTS)
    for _ in range(50):
        contexts.cost_and_update(5, 1)
    check(contexts.states[5] == (32767, 32767), "saturates at one")
    contexts = ContextSet([(0, 0)] * CONTEXTS)
    check(contexts.cost_and_update(5, 1) == ENT[0], "cost at zero")
    check(contexts.states[5] == (32768 >> shifts(5)[0], 32768 >> shifts(5)[1]), "rise from zero")


def test_hand_worked_4x4():
    info = BlockInfo(log2_width=2, log2_height=2, chroma=0, last_x=1, last_y=0)
    levels = [0] * 16
    levels[0] = 3
    levels[1] = -1
    levels[4] = 0
    levels[5] = 7
    bins, bypass = candidate_bins(info, {(0, 0): levels})
    check(bins == [(0, 1), (1, 0), (24, 0), (82, 0), (60, 0), (61, 1), (87, 1), (117, 1), (147, 0)], "4x4 bins")
    check(bypass == 2, "4x4 bypass")


def test_last_only():
    for log2_width, log2_height, last_x, last_y in ((3, 3, 5, 6), (5, 5, 31, 31), (5, 2, 17, 2), (2, 4, 3, 9)):
        info = BlockInfo(log2_width, log2_height, 0, last_x, last_y)
        grid = diagonal_scan(info.width >> 2, info.height >> 2)
        last_index = grid.index(info.last_subblock)
        last_in_subblock = SCAN4_INDEX[(last_x & 3, last_y & 3)]
        bins, bypass = candidate_bins(info, {})
        prefix = (last_prefix_bins(last_x, log2_width, 0, LASTX) + last_prefix_bins(last_y, log2_height, 0, LASTY))
        check(bins[:len(prefix)] == prefix, "last prefix first")
        body = bins[len(prefix):]
        flags = [value for context, value in body if CSBF <= context < SIG]
        sigs = [value for context, value in body if SIG <= context < GT1]
        greater = [value for context, value in body if GT1 <= context < PAR]
        check(flags == [0] * max(0, last_index - 1), "flags of empty subblocks")
        expected_sigs = last_in_subblock + (16 if last_index > 0 else 0)
        check(len(sigs) == expected_sigs and not any(sigs), "sig bins")
        check(greater == [0], "one gt1 bin at the last position")
        check(bypass == last_suffix_bits(last_x) + last_suffix_bits(last_y) + 1, "bypass is suffix and sign")


def test_last_prefix_contexts():
    used = set()
    for log2_size in range(2, 6):
        for chroma in (0, 1):
            for position in range(1 << log2_size):
                used.update(context for context, _ in last_prefix_bins(position, log2_size, chroma, LASTX))
    check(used == set(range(0, 15)) | {20, 21, 22}, "last_x contexts")


def test_budget():
    info = BlockInfo(5, 5, 0, 31, 31)
    subblocks = {(sx, sy): [32767] * 16 for sx in range(8) for sy in range(8)}
    bins, bypass = candidate_bins(info, subblocks)
    regular = sum(1 for context, _ in bins if context >= SIG)
    check(regular <= (32 * 32 * 7) >> 2, "budget bounds the regular bins")
    check(regular > ((32 * 32 * 7) >> 2) - 4, "budget is used up")
    check(len(bins) < 4096, "bins fit 12 bits")


def test_block():
    block = Block()
    info = BlockInfo(2, 2, 0, 1, 0)
    levels = pack_levels([3, -1] + [0] * 14)
    check(block.coef(first_desc(info, 1, 0, last=1), levels) is False, "waits before configuration")
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    check(block.coef(first_desc(info, 1, 0, last=1), levels) is False, "waits before SELECT")
    block.command(command_word(OP_SELECT, depth=0))
    check(block.epoch == 1 and block.loaded == 0, "SELECT loads")
    places = [block.coef(first_desc(info, tag, 1, hold=1, last=1), levels) for tag in range(1, 6)]
    check(places == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1)], "dispatcher order")
    word = block.take_result(1, 0)
    check((word >> 45) & 3 == 1 and (word >> 62) & 1 == 1 and (word >> 32) & 0x1FFF == 2, "result fields")
    reference = ContextSet().init(32)
    rate = reference.rate(*candidate_bins(info, {(0, 0): levels}))
    check(word & MASK32 == rate, "result rate")
    check(block.command(command_word(OP_COMMIT, lane=1, slot=0, tag=3, dst=1)) is False, "wrong tag refused")
    check(block.error == 1 and block.refused == 1, "sticky error")
    check(block.command(command_word(OP_COMMIT, lane=1, slot=0, tag=2, dst=1)), "commit")
    check(block.stack[1] == reference, "committed state")
    block.take_result(0, 0)
    check(block.command(command_word(OP_COMMIT, lane=0, slot=0, tag=1, dst=1)), "second commit into depth 1")
    block.command(command_word(OP_SELECT, depth=1))
    check(block.select_pending == 1, "SELECT waits for running slots")
    check(block.coef(first_desc(info, 9, 0, last=1), levels) is False, "next epoch waits while pending")
    block.take_result()
    block.take_result()
    check(block.select_pending == 1, "still waiting")
    block.take_result()
    check(block.select_pending is None and block.loaded == 1 and block.snapshot == reference, "SELECT done")
    check(block.coef(first_desc(info, 9, 0, last=1), levels) not in (False, None), "next epoch placed")
    check(block.command(command_word(OP_COMMIT, lane=2, slot=0, tag=3, dst=0)), "commit of older epoch slot")
    check(block.command(command_word(OP_RELEASE, lane=3, slot=0, tag=4)), "release")
    check(block.command(0x1 << 29 | 1 << 10) is False, "reserved bit refused")
    check(block.command(5 << 29) is False, "unknown opcode refused")
    check(block.refused == 3, "refused count")
    block.command(command_word(OP_SELECT, depth=1))
    check(block.select_pending is None and block.epoch == 1, "SELECT of unchanged depth finishes at once")


def test_block_edges():
    block = Block()
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    info = BlockInfo(3, 3, 0, 7, 7)
    levels = pack_levels([2] * 16)
    check(block.coef(first_desc(info, 1, 1, hold=1), levels) == (0, 0), "open candidate")
    block.coef(next_desc(0, 0), levels)
    block.command(command_word(OP_SELECT, depth=1))
    check(block.coef(first_desc(info, 2, 0, last=1), levels) is False, "first beat waits for the SELECT")
    check(block.pending_results() == [(0, 0)], "open candidate closed by the waiting first beat")
    block.take_result()
    check(block.select_pending is None and block.loaded == 1, "SELECT finishes")
    check(block.coef(first_desc(info, 2, 0, hold=1, last=1), levels) == (1, 0), "next epoch placed")
    check(block.coef(first_desc(info, 3, 0, hold=1, last=1), levels) == (2, 0), "second candidate placed")
    block.take_result()
    block.take_result()
    check(block.command(command_word(OP_COMMIT, lane=1, slot=0, tag=2, dst=1)), "first commit into start depth")
    check(block.command(command_word(OP_COMMIT, lane=2, slot=0, tag=3, dst=1)) is False, "second commit is stale")
    check(block.command(command_word(OP_RELEASE, lane=2, slot=0, tag=3)), "stale slot released")
    check(block.command(command_word(OP_RELEASE, lane=2, slot=0, tag=3)) is False, "double release refused")
    check(block.command(command_word(OP_COMMIT, lane=0, slot=0, tag=1, dst=1)), "older slot commits")
    check(block.changed, "commit into the loaded depth changes words")
    check(block.coef(first_desc(info, 4, 0, hold=1, last=1), levels) == (0, 0), "slot placed after the write")
    check(block.slot(0, 0).stale, "slot that starts after a write into the loaded depth is stale")
    block.take_result()
    check(block.command(command_word(OP_COMMIT, lane=0, slot=0, tag=4, dst=1)) is False, "its commit is refused")
    check(block.command(command_word(OP_RELEASE, lane=0, slot=0, tag=4)), "its release is taken")
    check(block.refused == 3 and block.error == 1, "refusals counted")
    block.configure(clear_error=True)
    check(block.error == 0, "error cleared")


def test_select_order():
    info = BlockInfo(2, 2, 0, 1, 0)
    levels = pack_levels([3, -1] + [0] * 14)
    start = ContextSet().init(32)

    # a first beat of the ending epoch is placed while the SELECT waits, and the SELECT waits for it
    block = Block()
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    first = block.coef(first_desc(info, 1, 1, last=1), levels)
    block.command(command_word(OP_SELECT, depth=1))
    check(block.select_pending == 1, "SELECT of another depth waits")
    second = block.coef(first_desc(info, 2, 1, last=1), levels)
    check(second not in (False, None), "current epoch placed while the SELECT waits")
    check(block.coef(first_desc(info, 3, 0, last=1), levels) is False, "next epoch waits")
    block.take_result(*first)
    check(block.select_pending == 1, "SELECT waits for the slot placed behind it")
    word = block.take_result(*second)
    check((word >> 63) & 1 == 1 and word & MASK32 == start.copy().rate(*candidate_bins(info, {(0, 0): levels})),
          "placed candidate counts in its own epoch")
    check(block.select_pending is None and block.loaded == 1, "SELECT loads after both")

    # a beat that waits for a slot takes the one that frees before the SELECT loads
    block = Block(lanes=1, slots=2)
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    held = block.coef(first_desc(info, 1, 1, hold=1, last=1), levels)
    block.take_result(*held)
    running = block.coef(first_desc(info, 2, 1, last=1), levels)
    block.command(command_word(OP_SELECT, depth=1))
    check(block.coef(first_desc(info, 3, 1, last=1), levels) is False, "no free slot")
    block.take_result(*running)
    check(block.select_pending == 1, "SELECT held for the waiting beat")
    late = block.coef(first_desc(info, 3, 1, last=1), levels)
    check(late == running, "waiting beat takes the freed slot")
    block.take_result(*late)
    check(block.select_pending is None and block.loaded == 1, "SELECT loads after the waiting beat")

    # a SELECT with nothing to load stays queued while a beat waits for a running slot
    held = block.coef(first_desc(info, 4, 0, hold=1, last=1), levels)
    check(held == (0, 1), "hold fills the second slot")
    block.take_result(*held)
    block.command(command_word(OP_RELEASE, lane=0, slot=0, tag=1))
    running = block.coef(first_desc(info, 5, 0, last=1), levels)
    check(block.coef(first_desc(info, 6, 0, last=1), levels) is False, "no free slot again")
    block.command(command_word(OP_SELECT, depth=1))
    check(block.epoch == 0 and block.deferred, "SELECT queued behind the waiting beat")
    block.take_result(*running)
    check(block.coef(first_desc(info, 6, 0, last=1), levels) == running, "waiting beat placed")
    check(block.epoch == 1 and block.select_pending is None, "SELECT then finishes at once")

    # every slot held: the SELECT does not wait, and the beat is left to the next epoch
    block.take_result(*running)
    block.command(command_word(OP_RELEASE, lane=0, slot=1, tag=4))
    for tag in (7, 8):
        block.take_result(*block.coef(first_desc(info, tag, 1, hold=1, last=1), levels))
    check(block.coef(first_desc(info, 9, 1, last=1), levels) is False, "every slot held")
    block.command(command_word(OP_SELECT, depth=0))
    check(block.select_pending is None and block.epoch == 0, "SELECT does not wait for held slots")

    # a COMMIT into the depth of an earlier pending SELECT waits for its load
    block = Block()
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    winner = block.coef(first_desc(info, 1, 1, hold=1, last=1), levels)
    other = block.coef(first_desc(info, 2, 1, hold=1, last=1), levels)
    block.take_result(*winner)
    block.take_result(*other)
    running = block.coef(first_desc(info, 3, 1, last=1), levels)
    block.command(command_word(OP_SELECT, depth=1))
    block.command(command_word(OP_COMMIT, lane=other[0], slot=other[1], tag=2, dst=2))
    check(block.stack[2] != start and block.slot(*other).state == "free", "COMMIT to another depth runs")
    block.command(command_word(OP_COMMIT, lane=winner[0], slot=winner[1], tag=1, dst=1))
    check(block.stack[1] == start and block.slot(*winner).state == "held", "COMMIT waits for the SELECT")
    block.take_result(*running)
    check(block.snapshot == start, "SELECT loads the depth as it was when sent")
    check(block.stack[1] != start and block.slot(*winner).state == "free", "COMMIT runs after the load")
    check(block.changed, "COMMIT into the loaded depth changes words")


def test_two_selects():
    info = BlockInfo(2, 2, 0, 1, 0)
    levels = pack_levels([3, -1] + [0] * 14)
    bins = candidate_bins(info, {(0, 0): levels})
    start = ContextSet().init(32)

    # depth 0 loaded, depth 2 holds a committed candidate
    block = Block()
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    held = block.coef(first_desc(info, 1, 1, hold=1, last=1), levels)
    block.take_result(*held)
    block.command(command_word(OP_COMMIT, lane=held[0], slot=held[1], tag=1, dst=2))
    check(block.stack[2] != block.stack[0], "depth 2 differs from depth 0")
    running = [block.coef(first_desc(info, tag, 1, last=1), levels) for tag in range(2, 8)]

    # a beat with the current bit behind two SELECTs belongs to the second one
    block.command(command_word(OP_SELECT, depth=1))
    block.command(command_word(OP_SELECT, depth=2))
    check(block.select_pending == 1 and len(block.deferred) == 1, "SELECT 1 pending and SELECT 2 queued")
    late = first_desc(info, 8, 1, last=1)
    check(block.coef(late, levels) is False, "first beat behind two SELECTs waits")
    expected = block.stack[2].copy().rate(*bins)
    for place in running:
        block.take_result(*place)
    check(block.select_pending is None and block.loaded == 2 and not block.deferred, "both SELECTs finish")
    place = block.coef(late, levels)
    check(place not in (False, None), "first beat placed after SELECT 2")
    check(block.take_result(*place) & MASK32 == expected, "first beat rated from depth 2")

    # with the other bit it belongs to the first SELECT's epoch and keeps the second queued
    running = [block.coef(first_desc(info, tag, 1, last=1), levels) for tag in range(9, 15)]
    block.command(command_word(OP_SELECT, depth=1))
    block.command(command_word(OP_SELECT, depth=0))
    early = first_desc(info, 15, 0, last=1)
    check(block.coef(early, levels) is False, "first beat of the next epoch waits")
    for place in running:
        block.take_result(*place)
    check(block.loaded == 1 and block.select_pending is None and len(block.deferred) == 1,
          "second SELECT held for the beat of the first one's epoch")
    place = block.coef(early, levels)
    check(place not in (False, None) and block.select_pending == 0, "beat placed, then the second SELECT")
    check(block.take_result(*place) & MASK32 == start.copy().rate(*bins), "first beat rated from depth 1")
    check(block.loaded == 0, "second SELECT loads after the beat")

    # a beat waiting when the second SELECT is taken is judged without it
    block = Block(lanes=1, slots=2)
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    running = [block.coef(first_desc(info, tag, 1, last=1), levels) for tag in (1, 2)]
    block.command(command_word(OP_SELECT, depth=1))
    waiting = first_desc(info, 3, 1, last=1)
    check(block.coef(waiting, levels) is False, "late beat of the current epoch waits for a slot")
    block.command(command_word(OP_SELECT, depth=2))
    block.take_result(*running[0])
    check(block.coef(waiting, levels) == running[0], "late beat placed in the current epoch")


def test_commit_order():
    info = BlockInfo(2, 2, 0, 1, 0)
    levels = pack_levels([3, -1] + [0] * 14)
    start = ContextSet().init(32)
    winner = start.copy()
    winner.rate(*candidate_bins(info, {(0, 0): levels}))

    def loaded_block(lanes=LANES, slots=SLOTS):
        block = Block(lanes, slots)
        block.configure()
        block.command(command_word(OP_INIT, qp=32))
        block.command(command_word(OP_SELECT, depth=0))
        held = block.coef(first_desc(info, 1, 1, hold=1, last=1), levels)
        block.take_result(*held)
        return block, held

    # a COMMIT waits behind a COPY that a pending SELECT holds back
    block, held = loaded_block()
    running = [block.coef(first_desc(info, tag, 1, last=1), levels) for tag in range(2, 10)]
    block.command(command_word(OP_SELECT, depth=1))
    block.command(command_word(OP_COPY, src=3, dst=2))
    block.command(command_word(OP_COMMIT, lane=held[0], slot=held[1], tag=1, dst=2))
    check(block.slot(*held).state == "held" and block.stack[2] == start, "COMMIT waits behind the COPY")
    for place in running:
        block.take_result(*place)
    check(block.loaded == 1 and not block.deferred, "queue empties after the load")
    check(block.stack[2] == winner and block.slot(*held).state == "free", "COMMIT lands after the COPY")

    # behind an INIT the same COMMIT is refused, since the INIT makes its slot stale
    block, held = loaded_block()
    running = [block.coef(first_desc(info, tag, 1, last=1), levels) for tag in range(2, 10)]
    block.command(command_word(OP_SELECT, depth=1))
    block.command(command_word(OP_INIT, qp=20))
    block.command(command_word(OP_COMMIT, lane=held[0], slot=held[1], tag=1, dst=3))
    check(block.refused == 0 and block.slot(*held).state == "held", "COMMIT waits behind the INIT")
    for place in running:
        block.take_result(*place)
    check(block.refused == 1 and block.slot(*held).state == "held", "COMMIT refused after the INIT")
    check(block.stack[3] == ContextSet().init(20), "INIT not overwritten")

    # a SELECT that a waiting first beat keeps queued is passed by a RELEASE only
    block, held = loaded_block(lanes=1, slots=3)
    other = block.coef(first_desc(info, 2, 1, hold=1, last=1), levels)
    block.take_result(*other)
    running = block.coef(first_desc(info, 3, 1, last=1), levels)
    waiting = first_desc(info, 4, 1, last=1)
    check(block.coef(waiting, levels) is False, "no free slot")
    block.command(command_word(OP_SELECT, depth=0))
    block.command(command_word(OP_COMMIT, lane=held[0], slot=held[1], tag=1, dst=2))
    block.command(command_word(OP_RELEASE, lane=other[0], slot=other[1], tag=2))
    check(len(block.deferred) == 2 and block.slot(*other).state == "free", "RELEASE passes, COMMIT waits")
    check(block.coef(waiting, levels) == other, "beat takes the released slot")
    check(not block.deferred and block.stack[2] == winner, "SELECT finishes, then the COMMIT")
    block.take_result(*running)


def test_apb_reset_hold():
    info = BlockInfo(2, 2, 0, 1, 0)
    levels = pack_levels([3, -1] + [0] * 14)

    def busy_block():
        block = Block(lanes=1, slots=2)
        block.configure()
        block.command(command_word(OP_INIT, qp=32))
        block.command(command_word(OP_SELECT, depth=0))
        running = [block.coef(first_desc(info, tag, 1, last=1), levels) for tag in (1, 2)]
        return block, running, first_desc(info, 3, 1, last=1)

    # a SELECT with nothing to load stays queued through an APB reset
    block, running, waiting = busy_block()
    check(block.coef(waiting, levels) is False, "no free slot")
    block.command(command_word(OP_SELECT, depth=0))
    check(block.deferred and block.epoch == 1, "SELECT queued behind the waiting beat")
    block.apb_reset()
    block.take_result(*running[0])
    check(block.deferred and block.epoch == 1, "SELECT stays queued while the ports are closed")
    check(block.coef(waiting, levels) is False, "ports closed")
    block.configure()
    check(block.coef(waiting, levels) == running[0], "beat placed in its epoch when the ports reopen")
    check(not block.deferred and block.epoch == 0, "SELECT finishes after the beat")

    # a SELECT that loads does not start its load under the beat
    block, running, waiting = busy_block()
    block.command(command_word(OP_SELECT, depth=1))
    check(block.select_pending == 1, "SELECT waits for the running slots")
    check(block.coef(waiting, levels) is False, "late beat waits for a slot")
    block.apb_reset()
    for place in running:
        block.take_result(*place)
    check(block.select_pending == 1 and block.loaded == 0, "load held while the ports are closed")
    block.configure()
    place = block.coef(waiting, levels)
    check(place not in (False, None) and block.slot(*place).snapshot is block.snapshot, "beat placed in its epoch")
    block.take_result(*place)
    check(block.select_pending is None and block.loaded == 1, "SELECT loads after the beat")


def test_counter_reads():
    info = BlockInfo(2, 2, 0, 1, 0)
    levels = pack_levels([3, -1] + [0] * 14)
    bins, bypass = candidate_bins(info, {(0, 0): levels})
    block = Block()
    check(block.counter_reads() == (0, 0, 0, 0), "counters read 0 after power-up")
    block.configure()
    block.command(command_word(OP_INIT, qp=32))
    block.command(command_word(OP_SELECT, depth=0))
    block.take_result(*block.coef(first_desc(info, 1, 1, last=1), levels))
    block.command(5 << 29)
    check(block.counter_reads() == (0, 0, 0, 0), "no snapshot yet")
    block.take_snapshot()
    counts = (1, len(bins), bypass, 1)
    check(block.counter_reads() == counts, "snapshot read")
    block.apb_reset()
    check(block.counter_reads() == counts, "APB reset keeps the snapshot")
    block.reset()
    check(block.counter_reads() == (0, 0, 0, 0), "core reset reads 0 until the next snapshot")
    check(block.held == counts, "held registers kept through the core reset")
    block.take_snapshot()
    check(block.counter_reads() == (0, 0, 0, 0), "counts since the core reset")
    block.command(5 << 29)
    block.take_snapshot()
    check(block.counter_reads() == (0, 0, 0, 1), "a snapshot after the core reset is read")
    block.reset()
    check(block.counter_reads() == (0, 0, 0, 0), "a second core reset reads 0 again")


def selftest():
    tests = [test_tables, test_tables_match_package, test_context_update, test_hand_worked_4x4,
             test_last_only, test_last_prefix_contexts, test_budget, test_block, test_block_edges,
             test_select_order, test_two_selects, test_commit_order, test_apb_reset_hold, test_counter_reads]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} self tests passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
