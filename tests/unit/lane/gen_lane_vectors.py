#!/usr/bin/env python3
"""Stimulus and expected results of the lane unit bench, from the reference model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import senna_model as model  # noqa: E402

WORDS = 128

# phase flags, read by the bench
THROUGHPUT = 1
BYPASS = 2
DISABLE = 4


class Candidate:
    def __init__(self, slot, info, beats, bins, bypass, gap, readout, synthetic):
        self.slot = slot
        self.info = info
        self.beats = beats
        self.bins = bins
        self.bypass = bypass
        self.gap = gap
        self.readout = readout
        self.synthetic = synthetic
        self.rate = 0
        self.words = []


def random_level(rng):
    pick = rng.random()
    if pick < 0.55:
        return 0
    if pick < 0.80:
        magnitude = 1
    elif pick < 0.90:
        magnitude = 2
    elif pick < 0.97:
        magnitude = rng.randint(3, 12)
    else:
        magnitude = rng.randint(13, 3000)
    return magnitude if rng.random() < 0.5 else -magnitude


def random_candidate(rng, slot, gap, readout):
    info = model.BlockInfo(log2_width=rng.randint(2, 5), log2_height=rng.randint(2, 5),
                           chroma=rng.randint(0, 1), last_x=rng.randint(0, 31), last_y=rng.randint(0, 31))
    grid = model.diagonal_scan(info.width >> 2, info.height >> 2)
    last_index = grid.index(info.last_subblock)
    density = rng.choice([0.2, 0.5, 0.9])
    subblocks = {info.last_subblock: [random_level(rng) for _ in range(16)]}
    for index in range(last_index):
        if rng.random() < density:
            subblocks[grid[index]] = [random_level(rng) for _ in range(16)]
    bins, bypass = model.candidate_bins(info, subblocks)
    beats = []
    for number, (desc, data) in enumerate(model.candidate_beats(info, subblocks, tag=0, epoch=0)):
        if number == 0:
            sub_x, sub_y = info.last_subblock
        else:
            sub_x, sub_y = desc & 7, (desc >> 3) & 7
        beats.append((desc >> 31 & 1, desc >> 30 & 1, 8 * sub_y + sub_x, data))
    return Candidate(slot, info.desc_bits(), beats, bins, bypass, gap, readout, False)


def script_candidate(slot, bins, bypass, gap, readout):
    # A 4x4 candidate of one beat; the stand-in walker plays the given bins instead.
    return Candidate(slot, 0, [(1, 1, 0, 0)], bins, bypass, gap, readout, True)


def finish(candidate, snapshot):
    contexts = snapshot.copy()
    candidate.rate = contexts.rate(candidate.bins, candidate.bypass)
    touched = {context for context, _ in candidate.bins}
    for word in range(WORDS):
        low, high = 2 * word, 2 * word + 1
        dirty = (high in touched) << 1 | (low in touched)
        data = contexts.word(high) << 32 | contexts.word(low)
        candidate.words.append((dirty, data))


def random_snapshot(rng):
    states = [(rng.randint(0, 32767), rng.randint(0, 32767)) for _ in range(model.CONTEXTS)]
    for context in rng.sample(range(model.CONTEXTS), 16):
        states[context] = rng.choice([(0, 0), (32767, 32767), (0, 32767), (32767, 0)])
    return model.ContextSet(states)


def phases(rng, synthetic, slots):
    """Yield (flags, snapshot, candidates) in bench order."""
    # back-to-back candidates in one slot, each read out after its result
    snapshot = model.ContextSet().init(22)
    yield 0, snapshot, [random_candidate(rng, 0, rng.randint(0, 3), True) for _ in range(4)]

    if synthetic:
        # one slot issuing every fourth cycle: the same context, then the two halves of one word
        same = [(60, rng.randint(0, 1)) for _ in range(120)]
        halves = [(90 + (number & 1), rng.randint(0, 1)) for number in range(120)]
        mixed = [(rng.choice([60, 61, 62, 90, 91]), rng.randint(0, 1)) for _ in range(200)]
        yield BYPASS, snapshot, [script_candidate(1, same, 5, 0, True),
                                 script_candidate(1, halves, 0, 0, True),
                                 script_candidate(1, mixed, 3, 2, True)]

        # all slots busy with bins ready every cycle
        snapshot = random_snapshot(rng)
        busy = []
        for slot in range(slots):
            bins = [(rng.randint(0, 255), rng.randint(0, 1)) for _ in range(300)]
            busy.append(script_candidate(slot, bins, rng.randint(0, 40), 0, slot == 2))
        yield THROUGHPUT, snapshot, busy

    # every slot, several candidates each, random bin gaps
    snapshot = random_snapshot(rng)
    yield 0, snapshot, [random_candidate(rng, rng.randrange(slots), rng.randint(0, 3), rng.random() < 0.3)
                        for _ in range(24)]

    # the lane is disabled while its slots finish, then read out with its clock stopped
    snapshot = model.ContextSet().init(37)
    yield DISABLE, snapshot, [random_candidate(rng, slot, 0, True) for slot in range(slots)]

    # a new snapshot written into a disabled lane
    snapshot = model.ContextSet().init(51)
    yield 0, snapshot, [random_candidate(rng, rng.randrange(slots), rng.randint(0, 2), rng.random() < 0.2)
                        for _ in range(16)]


def write_vectors(path, rng, synthetic, slots):
    with open(path, "w") as out:
        for flags, snapshot, candidates in phases(rng, synthetic, slots):
            out.write(f"phase {flags}\n")
            for word in range(WORDS):
                data = snapshot.word(2 * word + 1) << 32 | snapshot.word(2 * word)
                out.write(f"snap {word:x} {data:016x}\n")
            for candidate in candidates:
                finish(candidate, snapshot)
                out.write(f"cand {candidate.slot} {candidate.info:x} {len(candidate.bins)} {candidate.bypass} "
                          f"{candidate.rate:08x} {candidate.gap} {int(candidate.readout)} {len(candidate.beats)}\n")
                for first, last, address, data in candidate.beats:
                    out.write(f"beat {first} {last} {address:x} {data:064x}\n")
                for context, value in candidate.bins:
                    out.write(f"bin {context:x} {value}\n")
                if candidate.readout:
                    for dirty, data in candidate.words:
                        out.write(f"word {dirty} {data:016x}\n")
        out.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="vector file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=4)
    parser.add_argument("--walker", action="store_true",
                        help="real candidates only, for a lane with the real walker")
    parser.add_argument("--corrupt-rate", action="store_true",
                        help="flip one bit of the first expected rate, to see the bench fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_vectors(args.out, rng, synthetic=not args.walker, slots=args.slots)
    if args.corrupt_rate:
        with open(args.out) as source:
            lines = source.read().split("\n")
        for number, line in enumerate(lines):
            if line.startswith("cand "):
                fields = line.split()
                fields[5] = f"{int(fields[5], 16) ^ 1:08x}"
                lines[number] = " ".join(fields)
                break
        with open(args.out, "w") as target:
            target.write("\n".join(lines))


if __name__ == "__main__":
    main()
