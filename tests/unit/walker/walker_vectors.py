#!/usr/bin/env python3
"""Writes the walker bench's candidates, beats and expected bins from the reference model."""
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from senna_model import SCAN4, BlockInfo, candidate_bins, diagonal_scan, pack_levels  # noqa: E402

SIZES = [(log2_width, log2_height) for log2_height in (2, 3, 4, 5) for log2_width in (2, 3, 4, 5)]
END_MARK = 1 << 79


class Candidate:
    def __init__(self, name, info, subblocks, beat_gap=0, grant_mode=0, take_mode=0, start_delay=0):
        self.name = name
        self.info = info
        self.subblocks = subblocks
        self.beat_gap = beat_gap
        self.grant_mode = grant_mode
        self.take_mode = take_mode
        self.start_delay = start_delay

    def beats(self):
        """The last subblock first, then the other sent ones in reverse scan."""
        grid = diagonal_scan(self.info.width >> 2, self.info.height >> 2)
        last = self.info.last_subblock
        order = [last] + [sub for sub in reversed(grid[:grid.index(last)]) if sub in self.subblocks]
        return [(sub, self.subblocks.get(sub, [0] * 16)) for sub in order]


def descriptor(info):
    return info.desc_bits()


def random_magnitude(rng, style):
    roll = rng.random()
    if style == "big" and roll < 0.3:
        return rng.choice([32767, 32768, 16384, 4099, 1000, 255, 64, rng.randrange(1, 32769)])
    if roll < 0.55:
        return 1
    if roll < 0.75:
        return 2 + rng.randrange(2)
    if roll < 0.93:
        return 4 + rng.randrange(12)
    return rng.choice([46, 47, 48, 49, 50, 51, 52, 53, 100, 101, 300])


def random_level(rng, density, style):
    if rng.random() >= density:
        return 0
    magnitude = random_magnitude(rng, style)
    return -magnitude if rng.random() < 0.5 else magnitude


def random_candidate(rng, number):
    log2_width, log2_height = rng.choice(SIZES)
    chroma = rng.randrange(2)
    style = rng.choice(["sparse", "sparse", "dense", "dense", "big", "zeros"])
    width, height = 1 << log2_width, 1 << log2_height
    grid = diagonal_scan(width >> 2, height >> 2)
    if style == "dense" or style == "big":
        last_index = len(grid) - 1 - rng.randrange(max(1, len(grid) // 3))
    else:
        last_index = rng.randrange(len(grid))
    last_sub = grid[last_index]
    last_in_subblock = rng.randrange(16)
    px, py = SCAN4[last_in_subblock]
    last_x, last_y = 4 * last_sub[0] + px, 4 * last_sub[1] + py
    # unused high bits of the last position, which the walker must ignore
    if rng.random() < 0.15:
        last_x |= rng.randrange(32) & ~(width - 1)
        last_y |= rng.randrange(32) & ~(height - 1)
    info = BlockInfo(log2_width, log2_height, chroma, last_x & 31, last_y & 31)

    density = {"sparse": 0.15, "dense": 0.85, "big": 0.6, "zeros": 0.05}[style]
    send_rate = {"sparse": 0.35, "dense": 0.95, "big": 0.8, "zeros": 0.6}[style]
    subblocks = {}
    for index in range(last_index + 1):
        sub = grid[index]
        if sub != last_sub and rng.random() >= send_rate:
            continue
        levels = [random_level(rng, density, style) for _ in range(16)]
        if rng.random() < 0.1:
            levels = [0] * 16
        if sub == last_sub:
            # levels after the last position are junk that the walker must drop
            for position in range(last_in_subblock + 1, 16):
                x, y = SCAN4[position]
                levels[4 * y + x] = random_level(rng, 0.5, style)
            x, y = SCAN4[last_in_subblock]
            if rng.random() > 0.1:
                levels[4 * y + x] = levels[4 * y + x] or 1
        subblocks[sub] = levels
    return Candidate(f"random_{number}_{style}", info, subblocks,
                     beat_gap=rng.choice([0, 0, 1, 3, 8, 15]),
                     grant_mode=rng.choice([0, 0, 1, 2]),
                     take_mode=rng.choice([0, 0, 1, 2]),
                     start_delay=rng.choice([0, 0, 1, 5]))


def directed_candidates():
    cases = []

    # the sig context at (3,3) reaches (4,4) in the lower-right subblock
    levels = {(1, 1): [0] * 16, (0, 0): [0] * 16}
    levels[(1, 1)][0] = 2
    levels[(0, 0)][4 * 3 + 3] = 1
    cases.append(Candidate("dr5_lower_right", BlockInfo(3, 3, 0, 4, 4), levels))

    # a dense 32x32 block, then a sparse one that must not see its levels
    dense = {(sx, sy): [((5 * sx + 3 * sy + index) % 9) - 4 for index in range(16)]
             for sx in range(8) for sy in range(8)}
    cases.append(Candidate("dr5_dense", BlockInfo(5, 5, 0, 31, 31), dense))
    sparse = {(7, 7): [1] + [0] * 15, (2, 1): [0] * 5 + [3] + [0] * 10}
    cases.append(Candidate("dr5_unsent", BlockInfo(5, 5, 0, 28, 28), sparse))

    # only the last position, every size
    for log2_width, log2_height in SIZES:
        width, height = 1 << log2_width, 1 << log2_height
        for chroma in (0, 1):
            info = BlockInfo(log2_width, log2_height, chroma, width - 1, height - 1)
            cases.append(Candidate(f"last_only_{width}x{height}_{chroma}", info,
                                   {info.last_subblock: [0] * 15 + [-1]}))
            info = BlockInfo(log2_width, log2_height, chroma, 0, 0)
            cases.append(Candidate(f"origin_only_{width}x{height}_{chroma}", info, {(0, 0): [7] + [0] * 15}))

    # a zero level at the last position counts as 1 for its neighbours
    cases.append(Candidate("last_zero", BlockInfo(3, 3, 0, 5, 4),
                           {(1, 1): [0] * 16, (0, 1): [0, 0, 0, 2] + [0] * 12, (0, 0): [1] * 16}))

    # a sent all-zero subblock has its position 0 inferred as 1
    cases.append(Candidate("inferred_origin", BlockInfo(4, 4, 1, 13, 13),
                           {(3, 3): [4] + [0] * 14 + [2], (1, 1): [0] * 16, (0, 1): [0] * 16,
                            (1, 0): [0] * 16, (0, 0): [1, 1, 1, 0] + [2] * 12}))

    # the budget runs out, with big levels on both sides of it
    big = {(sx, sy): [32767 if index % 3 else -32768 for index in range(16)] for sx in range(8) for sy in range(8)}
    big[(3, 3)] = [0] * 16
    big[(2, 2)] = [0] * 16
    cases.append(Candidate("budget_big", BlockInfo(5, 5, 0, 31, 31), big))
    boundary = {(sx, 0): [46 + (index % 8) for index in range(16)] for sx in range(8)}
    cases.append(Candidate("boundary_levels", BlockInfo(5, 2, 0, 31, 3), boundary))

    # one-row and one-column grids
    row = {(sx, 0): [0] * 16 for sx in range(8)}
    for sx in range(0, 8, 2):
        row[(sx, 0)] = [sx + 1] + [0] * 15
    cases.append(Candidate("one_row", BlockInfo(5, 2, 1, 30, 1), row))
    column = {(0, sy): [0] * 12 + [sy, 0, 0, 0] for sy in range(8)}
    cases.append(Candidate("one_column", BlockInfo(2, 5, 0, 0, 29), column))

    # beats come slowly, with RAM collisions, and bins are taken late
    paced = {(sx, sy): [(sx * 7 + sy + index) % 5 for index in range(16)] for sx in range(4) for sy in range(4)}
    cases.append(Candidate("slow_beats", BlockInfo(4, 4, 0, 15, 15), paced, beat_gap=15, grant_mode=2, take_mode=2))
    cases.append(Candidate("fast_beats", BlockInfo(4, 4, 0, 15, 15), paced, beat_gap=0, grant_mode=1, take_mode=0))
    return cases


def workload_candidates(rng, count):
    """Candidates shaped like the workload's, all beats at once, bins taken as fast as allowed."""
    from make_cases import random_candidate as workload_candidate
    cases = []
    for number in range(count):
        log2_width, log2_height = rng.choice(SIZES)
        density = rng.choice([0.1, 0.2, 0.35, 0.5, 0.7])
        info, subblocks = workload_candidate(rng, log2_width, log2_height, rng.randrange(2), density)
        cases.append(Candidate(f"workload_{number}", info, subblocks))
    return cases


def header(candidate, beat_count, bin_count, bypass):
    return (descriptor(candidate.info)
            | beat_count << 16
            | bin_count << 24
            | bypass << 40
            | candidate.beat_gap << 56
            | candidate.grant_mode << 60
            | candidate.take_mode << 62
            | candidate.start_delay << 64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workload", action="store_true", help="only workload-shaped candidates, for throughput")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    if arguments.workload:
        candidates = workload_candidates(rng, arguments.count)
    else:
        candidates = directed_candidates() + [random_candidate(rng, number) for number in range(arguments.count)]

    os.makedirs(arguments.out, exist_ok=True)
    headers, beat_lines, bin_lines, names = [], [], [], []
    for candidate in candidates:
        bins, bypass = candidate_bins(candidate.info, dict(candidate.subblocks))
        if bypass >= 1 << 16 or len(bins) >= 1 << 16:
            raise SystemExit(f"{candidate.name}: counts do not fit the bench fields")
        beats = candidate.beats()
        for number, ((sub_x, sub_y), levels) in enumerate(beats):
            last = 1 if number == len(beats) - 1 else 0
            beat_lines.append(f"{last << 262 | (8 * sub_y + sub_x) << 256 | pack_levels(levels):066x}")
        for context, value in bins:
            bin_lines.append(f"{value << 8 | context:03x}")
        headers.append(f"{header(candidate, len(beats), len(bins), bypass):020x}")
        names.append(candidate.name)
    headers.append(f"{END_MARK:020x}")

    for name, lines in (("candidates.mem", headers), ("beats.mem", beat_lines), ("bins.mem", bin_lines),
                        ("names.txt", names)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(candidates)} candidates, {len(beat_lines)} beats, {len(bin_lines)} bins in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
