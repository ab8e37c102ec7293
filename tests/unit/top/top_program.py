#!/usr/bin/env python3
"""Writes the program of the top unit bench, with expected values from the reference model."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from senna_model import (Block, BlockInfo, OP_COMMIT, OP_COPY, OP_INIT, OP_RELEASE, OP_SELECT,  # noqa: E402
                         candidate_beats, command_word, diagonal_scan)

FULL = (1 << 64) - 1
NO_PLACE = FULL & ~(0x1F << 45)

REG_ID = 0x000
REG_ENABLE = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_SNAPSHOT = 0x010
REG_CANDIDATES = 0x020
REG_BINS = 0x024
REG_BYPASS = 0x028
REG_REFUSED = 0x030

PRIVILEGED = 0b001


class Program:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.block = Block()
        self.lines = []
        self.tag = 0
        self.expected = set()

    def op(self, *words):
        self.lines.append(" ".join(word if isinstance(word, str) else f"{word:x}" for word in words))

    def note(self, text):
        self.op("note", text.replace(" ", "_"))

    # model and port together

    def command(self, word, after_beats=True):
        # A command that the model orders after the beats sent so far waits for them at the port.
        if after_beats:
            self.op("sync")
        self.block.command(word)
        self.op("cmd", word)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0x1FFF
        return self.tag

    def expect_closed(self, placed):
        for slot in self.block.results:
            if slot.tag in self.expected:
                continue
            self.expected.add(slot.tag)
            rate, bins, _ = slot.result
            word = (slot.epoch << 63 | slot.hold << 62 | (bins & 0xFFF) << 50 | slot.index << 47
                    | slot.lane << 45 | slot.tag << 32 | rate)
            self.op("result", slot.tag, word, FULL if placed else NO_PLACE)

    def candidate(self, info, subblocks, hold=0, placed=None, open_end=False):
        # Placement is checked only when no slot frees during the phase, that is with holds.
        if placed is None:
            placed = bool(hold)
        tag = self.next_tag()
        beats = candidate_beats(info, subblocks, tag, self.block.epoch, hold)
        if open_end:
            desc, data = beats[-1]
            beats[-1] = (desc & ~(1 << 30), data)

        # Without holds the bench's results free slots as they come; the model frees the oldest.
        while not self.block.can_start(beats[0][0]) and self.block.results and not hold:
            self.block.take_result()
        for desc, data in beats:
            if self.block.coef(desc, data) is False:
                raise RuntimeError(f"tag {tag} cannot start in the model")
            self.op("beat", desc, data)
        self.expect_closed(placed)
        return tag

    def waiting_candidate(self, info, subblocks, epoch, hold=0):
        # The model must find the first beat waiting, as the bench will.
        beats = candidate_beats(info, subblocks, self.next_tag(), epoch, hold)
        for desc, data in beats:
            self.op("beat", desc, data)
        if self.block.coef(*beats[0]) is not False:
            raise RuntimeError("a first beat that must wait starts in the model")
        return beats

    def place(self, beats, placed=False):
        for desc, data in beats:
            if self.block.coef(desc, data) is False:
                raise RuntimeError("a waiting first beat cannot start in the model")
        self.expect_closed(placed)

    def take_all(self):
        while self.block.results:
            self.block.take_result()

    def drain(self, cycles=20000):
        while self.block.results:
            self.block.take_result()
        self.expected = set()
        self.op("drain", cycles)

    def quiet(self):
        self.op("quiet")

    def stack(self, depth):
        words = [self.block.stack[depth].word(context) for context in range(256)]
        self.op("stack", depth, *words)

    def snapshot(self):
        self.quiet()
        words = [self.block.snapshot.word(context) for context in range(256)]
        self.op("snapshot", *words)

    def slot_of(self, tag):
        for lane in self.block.slots:
            for slot in lane:
                if slot.tag == tag and slot.state in ("running", "held"):
                    return slot
        raise RuntimeError(f"no slot holds tag {tag}")

    def commit(self, tag, destination, tag_change=0):
        slot = self.slot_of(tag)
        self.command(command_word(OP_COMMIT, lane=slot.lane, slot=slot.index, tag=tag ^ tag_change,
                                  dst=destination))

    def release(self, tag, tag_change=0):
        slot = self.slot_of(tag)
        self.command(command_word(OP_RELEASE, lane=slot.lane, slot=slot.index, tag=tag ^ tag_change))

    def apb_read(self, address, value, mask=0xFFFFFFFF, prot=PRIVILEGED, error=0, exact=1):
        self.op("apbr", address, value, mask, prot, error, exact)

    def apb_write(self, address, value, strobe=0xF, prot=PRIVILEGED, error=0, exact=1):
        self.op("apbw", address, value, strobe, prot, error, exact)

    def counters(self):
        self.block.take_snapshot()
        self.op("counters", *self.block.counter_reads())

    def held(self):
        self.op("held", int(self.block.counters_cleared), *self.block.counter_reads())

    # candidates

    def random_info(self, largest=5):
        log2_width = self.rng.randint(2, largest)
        log2_height = self.rng.randint(2, largest)
        return BlockInfo(log2_width, log2_height, self.rng.randint(0, 1),
                         self.rng.randrange(1 << log2_width), self.rng.randrange(1 << log2_height))

    def random_levels(self, density):
        levels = []
        for _ in range(16):
            if self.rng.random() < density:
                magnitude = self.rng.choice([1, 1, 1, 2, 2, 3, 4, 5, 9, 17, 40, 300])
                levels.append(magnitude if self.rng.random() < 0.5 else -magnitude)
            else:
                levels.append(0)
        return levels

    def random_candidate(self, largest=5, sent=0.6, density=0.4):
        info = self.random_info(largest)
        grid = diagonal_scan(info.width >> 2, info.height >> 2)
        last = grid.index(info.last_subblock)
        subblocks = {info.last_subblock: self.random_levels(density)}
        for index in range(last):
            if self.rng.random() < sent:
                subblocks[grid[index]] = self.random_levels(density)
        return info, subblocks


def scenario(program):
    p = program
    block = p.block

    # bring-up and registers
    p.note("bring-up")
    p.op("rate_ready", 100)
    p.op("reset", 8)
    p.op("open", 400)
    block.configure()
    p.apb_read(REG_ID, 0x53524501)
    p.apb_read(REG_ENABLE, 0xF)
    p.apb_read(REG_STATUS, 0x008, 0x1FF)
    p.apb_read(REG_ERROR, 0)
    p.apb_read(REG_SNAPSHOT, 0)
    p.held()
    p.apb_read(REG_ID, 0, 0, prot=0b000, error=1)
    p.apb_read(REG_ID, 0, 0, prot=0b101, error=1)
    p.apb_read(REG_ID, 0x53524501, prot=0b011)
    p.apb_read(0x002, 0, 0, error=1)
    p.apb_read(0x014, 0, 0, error=1)
    p.apb_read(0x034, 0, 0, error=1)
    p.apb_read(0x820, 0, 0, error=1)
    p.apb_write(REG_ID, 1, error=1)
    p.apb_write(REG_STATUS, 1, error=1)
    p.apb_write(REG_CANDIDATES, 1, error=1)
    p.apb_write(REG_ENABLE, 0x3, strobe=0x7, error=1)
    p.apb_write(REG_ENABLE, 0x3, prot=0b011, error=1)
    p.apb_read(REG_ENABLE, 0xF)

    # INIT and the first SELECT
    p.note("init")
    p.command(command_word(OP_INIT, qp=32))
    p.quiet()
    for depth in range(4):
        p.stack(depth)

    p.note("first beat waits for the first SELECT")
    info, subblocks = p.random_candidate(largest=3)
    tag = p.next_tag()
    waiting = candidate_beats(info, subblocks, tag, 1, 0)
    for desc, data in waiting:
        p.op("beat", desc, data)
    p.op("stuck", 200)
    p.command(command_word(OP_SELECT, depth=0), after_beats=False)
    for desc, data in waiting:
        if block.coef(desc, data) is False:
            raise RuntimeError("waiting candidate cannot start")
    p.expect_closed(True)
    p.drain()
    p.snapshot()
    p.apb_read(REG_STATUS, 0x00C, 0x00F)

    p.note("held candidates, placement checked")
    held = [p.candidate(*p.random_candidate(largest=4), hold=1) for _ in range(7)]
    p.drain()

    p.note("commit to another depth and into the start depth")
    p.commit(held[0], 1)
    p.quiet()
    p.stack(1)
    p.commit(held[1], 0)
    p.quiet()
    p.stack(0)
    p.stack(1)

    p.note("refusals")
    p.commit(held[2], 2)
    p.release(held[2])
    p.release(held[3], tag_change=0x40)
    p.command(command_word(OP_RELEASE, lane=0, slot=5, tag=1))
    p.command(command_word(OP_COMMIT, lane=1, slot=4, tag=1, dst=2))
    p.command(5 << 29)
    p.command(7 << 29 | 3)
    p.command(command_word(OP_INIT, qp=3) | 1 << 10)
    p.command(command_word(OP_SELECT, depth=2) | 1 << 5)
    p.command(command_word(OP_COPY, src=1, dst=2) | 1 << 28)
    p.quiet()
    p.stack(2)
    p.counters()
    p.apb_read(REG_ERROR, 1)
    p.apb_write(REG_ERROR, 0)
    p.op("idle", 40)
    p.apb_read(REG_ERROR, 1)
    p.apb_write(REG_ERROR, 1)
    block.configure(clear_error=True)
    p.op("idle", 40)
    p.apb_read(REG_ERROR, 0)
    for tag in held[3:]:
        p.release(tag)
    p.quiet()

    p.note("full load of another depth, then unplaced traffic under back-pressure")
    p.command(command_word(OP_SELECT, depth=1))
    p.snapshot()
    p.op("rate_ready", 40)
    for _ in range(30):
        p.candidate(*p.random_candidate(largest=3), placed=False)
    p.drain()
    p.op("rate_ready", 100)

    p.note("one-beat candidates back to back as a full SELECT ends")
    p.command(command_word(OP_COPY, src=0, dst=3))
    p.command(command_word(OP_SELECT, depth=3))
    for _ in range(12):
        info = BlockInfo(2, 2, p.rng.randint(0, 1), p.rng.randrange(4), p.rng.randrange(4))
        p.candidate(info, {info.last_subblock: p.random_levels(0.7)}, hold=0)
    p.drain()
    p.command(command_word(OP_SELECT, depth=1))
    p.quiet()

    p.note("copies and an immediate SELECT")
    p.command(command_word(OP_COPY, src=1, dst=2))
    p.command(command_word(OP_COPY, src=0, dst=3))
    p.quiet()
    p.stack(2)
    p.stack(3)
    p.command(command_word(OP_SELECT, depth=1))
    p.quiet()
    p.apb_read(REG_STATUS, 0x004, 0x007)
    p.held()

    p.note("commit into the loaded depth, partial reload")
    held = [p.candidate(*p.random_candidate(largest=4), hold=1) for _ in range(5)]
    p.drain()
    p.commit(held[0], 1)
    p.quiet()
    p.stack(1)
    p.command(command_word(OP_SELECT, depth=1))
    p.snapshot()
    for _ in range(5):
        p.candidate(*p.random_candidate(largest=3), hold=0)
    p.drain()
    fresh = p.candidate(*p.random_candidate(largest=3), hold=1)
    p.drain()

    p.note("SELECT waits for running slots, a COMMIT into its depth waits, RELEASE runs ahead")
    running = [p.candidate(*p.random_candidate(largest=5, sent=0.9, density=0.8), hold=0) for _ in range(4)]
    p.command(command_word(OP_SELECT, depth=2))
    p.commit(fresh, 2)
    p.release(held[2])
    while block.results:
        block.take_result()
    p.expected = set()
    for _ in range(4):
        p.candidate(*p.random_candidate(largest=3), hold=0)
    p.drain()
    p.stack(2)
    p.snapshot()
    for tag in [held[1]] + held[3:]:
        p.release(tag)
    p.quiet()

    p.note("long candidates, open ends and orphan beats")
    for number in range(12):
        info, subblocks = p.random_candidate(largest=5, sent=0.7, density=0.5)
        open_end = number % 4 == 1
        p.candidate(info, subblocks, hold=0, placed=False, open_end=open_end)
        if number % 5 == 2:
            p.op("beat", p.rng.getrandbits(30) & ~(1 << 31), p.rng.getrandbits(256))
    p.candidate(*p.random_candidate(largest=2), hold=0, placed=False)
    p.drain()

    p.note("lane enables")
    p.apb_write(REG_ENABLE, 0x5)
    block.configure(enable=0x5)
    p.op("idle", 40)
    held = [p.candidate(*p.random_candidate(largest=3), hold=1) for _ in range(8)]
    p.drain()
    for tag in held:
        p.release(tag)
    p.apb_write(REG_ENABLE, 0xF)
    block.configure(enable=0xF)
    p.op("idle", 40)
    p.quiet()

    p.note("slots that start after an INIT into the loaded depth are stale")
    p.command(command_word(OP_INIT, qp=20))
    held = [p.candidate(*p.random_candidate(largest=2), hold=1) for _ in range(4)]
    p.drain()
    p.commit(held[0], 2)
    p.commit(held[1], block.loaded)
    for tag in held:
        p.release(tag)
    p.quiet()
    p.stack(2)
    p.stack(block.loaded)
    p.counters()

    p.note("SELECT of the loaded depth after an INIT loads every word")
    p.command(command_word(OP_SELECT, depth=block.loaded))
    p.snapshot()

    p.note("a first beat of an old epoch waits for good")
    info, subblocks = p.random_candidate(largest=2)
    desc, data = candidate_beats(info, subblocks, p.next_tag(), block.epoch ^ 1, 0)[0]
    p.op("beat", desc, data)
    p.op("stuck", 300)
    p.op("cancel")
    p.counters()

    p.note("a first beat behind two SELECTs waits for the second")
    p.command(command_word(OP_INIT, qp=40))
    p.command(command_word(OP_SELECT, depth=0))
    winner = p.candidate(*p.random_candidate(largest=4), hold=1)
    p.drain()
    p.commit(winner, 2)
    p.quiet()
    p.op("rate_ready", 0)
    for _ in range(6):
        p.candidate(*p.random_candidate(largest=3), hold=0, placed=False)
    p.command(command_word(OP_SELECT, depth=1))
    p.command(command_word(OP_SELECT, depth=2), after_beats=False)
    p.op("taken")
    beats = p.waiting_candidate(*p.random_candidate(largest=5, sent=0.9, density=0.8), block.current_epoch())
    p.op("stuck", 200)
    p.op("rate_ready", 100)
    p.take_all()
    p.place(beats)
    p.drain()
    p.quiet()
    p.snapshot()

    p.note("a first beat with the other bit behind two SELECTs belongs to the first")
    p.op("rate_ready", 0)
    for _ in range(6):
        p.candidate(*p.random_candidate(largest=3), hold=0, placed=False)
    p.command(command_word(OP_SELECT, depth=1))
    p.command(command_word(OP_SELECT, depth=0), after_beats=False)
    p.op("taken")
    beats = p.waiting_candidate(*p.random_candidate(largest=5, sent=0.9, density=0.8), block.current_epoch() ^ 1)
    p.op("stuck", 200)
    p.op("rate_ready", 100)
    p.take_all()
    p.place(beats)
    p.drain()
    p.quiet()
    p.snapshot()

    p.note("a COMMIT waits behind a COPY that a pending SELECT holds back")
    winner = p.candidate(*p.random_candidate(largest=4), hold=1)
    p.drain()
    p.op("rate_ready", 0)
    for _ in range(8):
        p.candidate(*p.random_candidate(largest=5, sent=0.9, density=0.8), hold=0, placed=False)
    p.command(command_word(OP_SELECT, depth=1))
    p.command(command_word(OP_COPY, src=3, dst=2), after_beats=False)
    p.commit(winner, 2)
    p.op("taken")
    p.op("idle", 100)
    p.op("rate_ready", 100)
    p.drain()
    p.quiet()
    p.stack(2)
    p.stack(3)

    p.note("a COMMIT behind an INIT is refused")
    winner = p.candidate(*p.random_candidate(largest=4), hold=1)
    p.drain()
    p.op("rate_ready", 0)
    for _ in range(8):
        p.candidate(*p.random_candidate(largest=5, sent=0.9, density=0.8), hold=0, placed=False)
    p.command(command_word(OP_SELECT, depth=2))
    p.command(command_word(OP_INIT, qp=45), after_beats=False)
    p.commit(winner, 3)
    p.op("taken")
    p.op("idle", 100)
    p.op("rate_ready", 100)
    p.drain()
    p.quiet()
    p.stack(3)
    p.counters()
    p.apb_write(REG_ERROR, 1)
    block.configure(clear_error=True)
    p.release(winner)
    p.command(command_word(OP_SELECT, depth=block.loaded))
    p.quiet()

    p.note("a SELECT kept queued by a waiting first beat stays through an APB reset")
    p.op("rate_ready", 0)
    for _ in range(16):
        p.candidate(*p.random_candidate(largest=3), hold=0, placed=False)
    p.op("sync")
    beats = p.waiting_candidate(*p.random_candidate(largest=4), block.current_epoch())
    p.op("stuck", 100)
    p.command(command_word(OP_SELECT, depth=block.loaded), after_beats=False)
    p.op("taken")
    p.op("idle", 12)
    p.op("apb_reset", 2)
    block.apb_reset()
    p.op("open", 400)
    block.configure()
    p.op("rate_ready", 100)
    block.take_result()
    p.place(beats)
    p.drain()
    p.quiet()

    p.note("a SELECT load waits for a late first beat through an APB reset")
    winner = p.candidate(*p.random_candidate(largest=4), hold=1)
    p.drain()
    other = (block.loaded + 1) % 4
    p.commit(winner, other)
    p.quiet()
    p.op("rate_ready", 0)
    for _ in range(16):
        p.candidate(*p.random_candidate(largest=3), hold=0, placed=False)
    p.command(command_word(OP_SELECT, depth=other))
    p.op("taken")
    beats = p.waiting_candidate(*p.random_candidate(largest=4), block.current_epoch())
    p.op("stuck", 100)
    p.op("apb_reset", 2)
    block.apb_reset()
    p.op("open", 400)
    block.configure()
    p.op("rate_ready", 100)
    block.take_result()
    p.place(beats)
    p.drain()
    p.quiet()
    p.snapshot()
    p.counters()

    p.note("APB reset alone during traffic")
    held = [p.candidate(*p.random_candidate(largest=4), hold=1) for _ in range(3)]
    p.op("apb_reset", 6)
    block.configure(enable=0xF)
    p.op("open", 400)
    for _ in range(3):
        p.candidate(*p.random_candidate(largest=3), hold=0)
    p.drain()
    p.apb_read(REG_ENABLE, 0xF)
    p.commit(held[0], 3)
    p.release(held[1])
    p.release(held[2])
    p.quiet()
    p.stack(3)
    p.counters()

    p.note("snapshot abandoned by an APB reset")
    p.apb_write(REG_SNAPSHOT, 1)
    block.take_snapshot()
    p.op("apb_reset", 3)
    block.apb_reset()
    p.held()
    p.op("open", 400)
    block.configure()
    p.counters()

    p.note("snapshot cut by a core reset")
    p.apb_write(REG_SNAPSHOT, 1)
    block.take_snapshot()
    p.op("reset", 6)
    block.reset()
    p.op("open", 400)
    block.configure()
    p.held()
    p.counters()

    p.note("core reset alone during traffic")
    p.command(command_word(OP_INIT, qp=51))
    p.command(command_word(OP_SELECT, depth=3))
    for _ in range(6):
        p.candidate(*p.random_candidate(largest=4), hold=0, placed=False)
    p.op("idle", 60)
    p.op("reset", 6)
    block.reset()
    p.op("open", 400)
    block.configure()
    p.held()
    p.counters()
    p.command(command_word(OP_INIT, qp=7))
    p.command(command_word(OP_SELECT, depth=3))
    for _ in range(8):
        p.candidate(*p.random_candidate(largest=4), hold=0, placed=False)
    p.drain()
    p.quiet()
    for depth in range(4):
        p.stack(depth)
    p.counters()
    p.op("done")


def main():
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    program = Program(seed)
    scenario(program)
    text = "\n".join(program.lines) + "\n"
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
