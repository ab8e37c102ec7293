#!/usr/bin/env python3
"""Cycle model of the Senna-RE workload: slots, beats, issue, results, dispatch and stack passes."""
import argparse
import os
import sys
from collections import deque
from dataclasses import dataclass, fields, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from senna_model import (SCAN4, Block, BlockInfo, ContextSet, OP_INIT, OP_SELECT, candidate_bins,  # noqa: E402
                         command_word, diagonal_scan, first_desc, pack_levels)

SEED = 0x2545F491
QP = 32
SET_SIZE = 64
SIGNIFICANCE = 45000
WINNER_TAG = 4096

# size classes as (log2 width, log2 height, chroma), in the order the sets cycle through them
MIX = [
    (4, 4, 0),
    (3, 3, 0),
    (5, 5, 0),
    (4, 3, 1),
    (2, 2, 0),
    (3, 4, 0),
    (5, 4, 0),
    (3, 3, 1),
    (2, 3, 0),
    (4, 2, 0),
    (3, 5, 0),
    (2, 2, 1),
]
SETS = 24


@dataclass(frozen=True)
class Latency:
    beat_to_start: int = 4
    walker_bin: int = 1
    walker_subblock: int = 2
    result_to_port: int = 8
    port_to_free: int = 1
    command_to_stack: int = 2
    select_load: int = 132
    commit_pass: int = 140


ISSUE_INTERVAL = 4

# the latencies the RTL is held to; the defaults above are what we expect it to reach
BUDGET = Latency(beat_to_start=6, walker_bin=1, walker_subblock=2, result_to_port=12, port_to_free=2,
                 command_to_stack=4, select_load=140, commit_pass=160)


class Xorshift32:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value


def workload_candidate(rng, log2_width, log2_height, chroma):
    width, height = 1 << log2_width, 1 << log2_height
    levels = {}
    for y in range(height):
        for x in range(width):
            draw = rng.next()
            threshold = SIGNIFICANCE >> ((x + y) >> 1) >> chroma
            if (draw >> 16) < threshold:
                magnitude = 1
                while magnitude < 16 and (draw >> (magnitude - 1)) & 1:
                    magnitude += 1
                levels[(x, y)] = -magnitude if draw & 0x8000 else magnitude

    # last position and sent subblocks
    grid = diagonal_scan(width >> 2, height >> 2)
    order = [(4 * sx + x, 4 * sy + y) for sx, sy in grid for x, y in SCAN4]
    nonzero = [position for position in order if position in levels]
    if not nonzero:
        levels[(0, 0)] = 1
        nonzero = [(0, 0)]
    last_x, last_y = nonzero[-1]
    info = BlockInfo(log2_width, log2_height, chroma, last_x, last_y)
    subblocks = {}
    for (x, y), level in levels.items():
        subblocks.setdefault((x >> 2, y >> 2), [0] * 16)[4 * (y & 3) + (x & 3)] = level
    return info, subblocks


class Job:
    """One candidate as the port and a slot see it."""

    def __init__(self, tag, group, info, subblocks, hold=0, epoch=0):
        self.tag = tag
        self.group = group
        self.info = info
        self.subblocks = subblocks
        self.hold = hold
        self.epoch = epoch
        self.walk = []
        self.bins, self.bypass = candidate_bins(info, subblocks, self.walk)
        grid = diagonal_scan(info.width >> 2, info.height >> 2)
        last_index = grid.index(info.last_subblock)
        self.beat_ordinals = [0] + [last_index - index for index in range(last_index - 1, -1, -1)
                                    if grid[index] in subblocks]
        self.arrivals = []
        self.rate = None
        self.final = None
        self.lane = None
        self.slot = None

    def resend(self, tag):
        job = Job.__new__(Job)
        job.__dict__.update(self.__dict__)
        job.tag = tag
        job.hold = 1
        job.arrivals = []
        job.lane = None
        job.slot = None
        return job

    def known(self, ordinal):
        for number, arrival in enumerate(self.arrivals):
            if self.beat_ordinals[number] >= ordinal:
                return arrival
        if len(self.arrivals) == len(self.beat_ordinals):
            return self.arrivals[-1]
        return None

    def cost(self, contexts):
        self.final = contexts.copy()
        self.rate = self.final.rate(self.bins, self.bypass)


class Slot:
    def __init__(self, lane, index):
        self.lane = lane
        self.index = index
        self.state = "free"
        self.free_at = 0
        self.job = None
        self.next_bin = 0
        self.walker_at = 0
        self.last_issue = -ISSUE_INTERVAL


class Model:
    def __init__(self, latency, lanes=4, slots=4):
        self.latency = latency
        self.lanes = [[Slot(lane, index) for index in range(slots)] for lane in range(lanes)]
        self.last_issued = [slots - 1] * lanes
        self.queues = [deque() for _ in range(lanes)]
        self.epoch = 0
        self.loaded = None
        self.changed = False
        self.select_pending = None
        self.waiting = None
        self.commands = deque()
        self.stack_busy_until = None
        self.stack_command = None
        self.cycle = 0
        self.bins_retired = 0
        self.phase = "start"
        self.lost = {}
        self.stall_select = 0
        self.stall_slots = 0
        self.results = []

    # dispatcher

    def free_slot(self):
        best = None
        for lane in self.lanes:
            free = [slot for slot in lane if slot.state == "free" and slot.free_at <= self.cycle]
            if free and (best is None or len(free) > best[0]):
                best = (len(free), free[0])
        return None if best is None else best[1]

    def running(self):
        return any(slot.state == "running" for lane in self.lanes for slot in lane)

    def current_epoch(self):
        return self.epoch ^ (self.select_pending is not None)

    def loading(self):
        return self.stack_command is not None and self.stack_command[0] == "select"

    def first_waits(self, running_counts):
        """A first beat of the current epoch waits from an earlier cycle and will get a slot."""
        if self.waiting is None or self.loaded is None or self.waiting.epoch != self.current_epoch():
            return False
        if self.free_slot() is not None:
            return True
        return running_counts and self.running()

    def offer_beat(self, job, number):
        """The port offers beat number of job; returns True when it is taken this cycle."""
        latency = self.latency
        if number == 0:
            self.waiting = job
            if self.loaded is None or self.loading() or job.epoch != self.current_epoch():
                self.stall_select += 1
                return False
            slot = self.free_slot()
            if slot is None:
                self.stall_slots += 1
                return False
            self.waiting = None
            slot.state = "running"
            slot.job = job
            slot.next_bin = 0
            slot.walker_at = self.cycle + latency.beat_to_start
            job.lane, job.slot = slot.lane, slot.index
        job.arrivals.append(self.cycle)
        return True

    # stack commands

    def send_command(self, command):
        self.commands.append((self.cycle, command))

    def stack_step(self):
        latency = self.latency
        if self.stack_command is not None and self.cycle >= self.stack_busy_until:
            kind, argument = self.stack_command
            if kind == "select":
                self.loaded = argument
                self.changed = False
                self.select_pending = None
            elif kind == "commit":
                slot, destination, done = argument
                slot.state = "free"
                slot.free_at = self.cycle
                if destination == self.loaded:
                    self.changed = True
                done(self.cycle)
            self.stack_command = None
        if (self.select_pending is not None and self.stack_command is None and not self.running()
                and not self.first_waits(False)):
            self.stack_command = ("select", self.select_pending)
            self.stack_busy_until = self.cycle + latency.select_load
            return
        if self.stack_command is not None or not self.commands:
            return
        sent, (kind, argument) = self.commands[0]
        if self.cycle < sent + latency.command_to_stack:
            return
        if kind == "select" and (self.select_pending is not None or self.first_waits(True)):
            return
        if kind == "commit" and argument[1] == self.select_pending:
            return
        self.commands.popleft()
        if kind == "select":
            self.epoch ^= 1
            if argument != self.loaded or self.changed:
                self.select_pending = argument
        elif kind == "commit":
            self.stack_command = (kind, argument)
            self.stack_busy_until = self.cycle + latency.commit_pass

    # lanes

    def issue(self):
        latency = self.latency
        for lane_number, lane in enumerate(self.lanes):
            ready = []
            running = 0
            for slot in lane:
                if slot.state != "running" or slot.next_bin >= len(slot.job.bins):
                    continue
                running += 1
                if slot.last_issue + ISSUE_INTERVAL > self.cycle:
                    continue
                ordinal = slot.job.walk[slot.next_bin][0]
                known = slot.job.known(ordinal)
                if known is None or max(slot.walker_at, known + latency.beat_to_start) > self.cycle:
                    continue
                ready.append(slot.index)
            if not ready:
                if self.phase != "steady":
                    cause = self.phase
                elif running == 0:
                    cause = "empty"
                elif running < ISSUE_INTERVAL and all(
                        slot.last_issue + ISSUE_INTERVAL > self.cycle for slot in lane
                        if slot.state == "running" and slot.next_bin < len(slot.job.bins)):
                    cause = "turnaround"
                elif any(slot.state == "running" and slot.next_bin == 0 for slot in lane):
                    cause = "slot start"
                else:
                    cause = "walker"
                self.lost[cause] = self.lost.get(cause, 0) + 1
                continue
            count = len(lane)
            start = self.last_issued[lane_number]
            chosen = min(ready, key=lambda index: (index - start - 1) % count)
            self.last_issued[lane_number] = chosen
            slot = lane[chosen]
            slot.last_issue = self.cycle
            slot.next_bin += 1
            self.bins_retired += 1
            if self.phase == "start":
                self.phase = "steady"
            job = slot.job
            if slot.next_bin == len(job.bins):
                self.queues[lane_number].append((self.cycle + latency.result_to_port - 1, slot))
            else:
                ordinal, idle = job.walk[slot.next_bin]
                changes = ordinal - job.walk[slot.next_bin - 1][0]
                slot.walker_at = self.cycle + latency.walker_bin * (1 + idle) + latency.walker_subblock * changes

    def collect(self):
        lane = self.cycle % len(self.lanes)
        queue = self.queues[lane]
        if not queue or queue[0][0] > self.cycle:
            return None
        _, slot = queue.popleft()
        job = slot.job
        accepted = self.cycle + 1
        if job.hold:
            slot.state = "held"
        else:
            slot.state = "free"
            slot.free_at = accepted + self.latency.port_to_free
        self.results.append((accepted, job))
        return accepted, job


class Driver:
    """The bench side: beat stream, SELECTs, winners and COMMITs."""

    def __init__(self, model, groups, plan):
        self.model = model
        self.groups = groups
        self.plan = plan
        self.stream = deque(job for group in groups for job in group)
        self.current = None
        self.beat = 0
        self.epoch_sent = 0
        self.selected = set()
        self.outstanding = [len(group) for group in groups]
        self.commands = deque()
        self.committed = 0
        self.end = None
        self.first_select = None
        self.last_beat = [None] * len(groups)
        self.winners = {}
        self.waiting_winners = []

    def select(self, group, when):
        self.epoch_sent ^= 1
        for job in self.groups[group]:
            job.epoch = self.epoch_sent
        self.selected.add(group)
        self.commands.append((when, ("select", self.plan[group].depth)))

    def run(self, limit=1000000):
        model = self.model
        self.select(0, 0)
        while self.end is None:
            if model.cycle > limit:
                raise RuntimeError("workload did not finish")

            # command port
            if self.commands and self.commands[0][0] <= model.cycle and len(model.commands) < 2:
                _, command = self.commands.popleft()
                if self.first_select is None:
                    self.first_select = model.cycle
                model.send_command(command)

            model.stack_step()

            result = model.collect()
            if result is not None:
                self.result(*result)

            model.issue()

            # coefficient port, with winners going ahead of the next candidate
            for when, resend in list(self.waiting_winners):
                if when <= model.cycle:
                    self.waiting_winners.remove((when, resend))
                    resend.epoch = self.epoch_sent
                    self.stream.appendleft(resend)
            if self.current is None and self.stream:
                if self.stream[0].group in self.selected:
                    self.current = self.stream.popleft()
                    self.beat = 0
            if self.current is not None and model.offer_beat(self.current, self.beat):
                self.beat += 1
                if self.beat == len(self.current.beat_ordinals):
                    self.sent(self.current)
                    self.current = None
            model.cycle += 1
        return self.first_select, self.end

    def sent(self, job):
        group = job.group
        if job.hold or job is not self.groups[group][-1]:
            return
        self.last_beat[group] = self.model.cycle
        if group == len(self.groups) - 1:
            self.model.phase = "tail"
        following = group + 1
        if following < len(self.groups) and not self.plan[following].chained:
            self.select(following, self.model.cycle + 1)

    def finished(self, cycle):
        self.committed += 1
        if self.committed == len(self.groups):
            self.end = cycle

    def result(self, accepted, job):
        group = job.group
        if job.hold:
            slot = self.model.lanes[job.lane][job.slot]
            self.commands.append((accepted + 1, ("commit", (slot, self.plan[group].commit, self.finished))))
            following = group + 1
            if following < len(self.groups) and self.plan[following].chained:
                start = job.final if self.plan[following].from_previous else ContextSet().init(QP)
                for candidate in self.groups[following]:
                    candidate.cost(start)
                self.select(following, accepted + 1)
            return
        self.outstanding[group] -= 1
        if self.outstanding[group] == 0:
            winner = min(self.groups[group], key=lambda candidate: (candidate.rate, candidate.tag))
            resend = winner.resend(WINNER_TAG + group)
            self.winners[group] = resend
            self.waiting_winners.append((accepted + 1, resend))


@dataclass(frozen=True)
class Step:
    log2_width: int
    log2_height: int
    chroma: int
    depth: int
    commit: int
    chained: bool
    from_previous: bool


def flat_plan(sets=SETS):
    return [Step(*MIX[number % len(MIX)], depth=0, commit=1 + number % 3, chained=False, from_previous=False)
            for number in range(sets)]


def quadtree_plan():
    plan = [Step(5, 5, 0, depth=0, commit=1, chained=False, from_previous=False)]
    for log2_size, count in ((4, 4), (3, 16)):
        for index in range(count):
            depth = 0 if index == 0 else plan[-1].commit
            plan.append(Step(log2_size, log2_size, 0, depth=depth, commit=2 + index % 2, chained=True,
                             from_previous=index > 0))
    return plan


def build(plan, seed=SEED):
    rng = Xorshift32(seed)
    start = ContextSet().init(QP)
    groups = []
    for number, step in enumerate(plan):
        group = []
        for index in range(SET_SIZE):
            info, subblocks = workload_candidate(rng, step.log2_width, step.log2_height, step.chroma)
            job = Job(SET_SIZE * number + index + 1, number, info, subblocks)
            if number == 0 or not step.chained:
                job.cost(start)
            group.append(job)
        groups.append(group)
    return groups


def run(latency, plan, seed=SEED):
    groups = build(plan, seed)
    model = Model(latency)
    driver = Driver(model, groups, plan)
    first, end = driver.run()
    return summarize(model, driver, groups, first, end)


def summarize(model, driver, groups, first, end):
    cycles = end - first
    return {
        "cycles": cycles,
        "bins": model.bins_retired,
        "figure": model.bins_retired / cycles,
        "candidates": sum(len(group) for group in groups) + len(driver.winners),
        "beats": sum(len(job.beat_ordinals) for group in groups for job in group),
        "lost": dict(model.lost),
        "stall_select": model.stall_select,
        "stall_slots": model.stall_slots,
        "tail": end - max(cycle for cycle in driver.last_beat if cycle is not None),
    }


SWEEPS = {
    "beat_to_start": [2, 4, 6, 8, 12, 16],
    "walker_bin": [1, 2, 3, 4, 5, 6],
    "walker_subblock": [0, 2, 3, 4, 6, 8],
    "result_to_port": [4, 8, 12, 16, 20, 24],
    "port_to_free": [0, 1, 4, 8, 12, 16],
    "command_to_stack": [1, 2, 8, 32, 128, 512],
    "select_load": [132, 260, 520, 1040],
    "commit_pass": [70, 140, 280, 560, 1120],
}


def sweep_point(arguments):
    name, value = arguments
    return name, value, run(replace(Latency(), **{name: value}), flat_plan())["figure"]


def report(target, jobs):
    lines = []
    flat = run(Latency(), flat_plan())
    budget = run(BUDGET, flat_plan())
    tree = run(Latency(), quadtree_plan())
    defaults = Latency()

    lines.append("Senna-RE workload, cycle model")
    lines.append("")
    lines.append("latency             default  budget")
    for item in fields(Latency):
        lines.append(f"{item.name:20s}{getattr(defaults, item.name):7d}{getattr(BUDGET, item.name):8d}")
    lines.append("")

    # size classes
    groups = build(flat_plan(len(MIX)))
    lines.append("class       bins   beats  nonzero  bits")
    for step, group in zip(flat_plan(len(MIX)), groups):
        count = len(group)
        name = f"{1 << step.log2_width}x{1 << step.log2_height} {'chroma' if step.chroma else 'luma'}"
        bins = sum(len(job.bins) for job in group) / count
        beats = sum(len(job.beat_ordinals) for job in group) / count
        nonzero = sum(sum(1 for level in levels if level) for job in group for levels in job.subblocks.values())
        bits = sum(job.rate for job in group) / count / 32768
        lines.append(f"{name:12s}{bins:5.1f}{beats:8.2f}{nonzero / count:9.1f}{bits:6.1f}")
    lines.append("")

    for name, result in (("flat workload", flat), ("flat workload at budget", budget), ("quadtree", tree)):
        lines.append(f"{name}: {result['candidates']} candidates, {result['beats']} beats, "
                     f"{result['bins']} context-coded bins in {result['cycles']} cycles, "
                     f"{result['figure']:.3f} bins per cycle")
        lost = result["lost"]
        parts = ", ".join(f"{cause} {lost[cause] / 4:.0f}" for cause in sorted(lost))
        lines.append(f"  lost lane cycles / 4 by cause: {parts}")
        lines.append(f"  first beat stalls: {result['stall_slots']} for a free slot, "
                     f"{result['stall_select']} for a SELECT; tail after the last beat {result['tail']} cycles")
    lines.append("")

    points = [(name, value) for name, values in SWEEPS.items() for value in values]
    if jobs > 1:
        from multiprocessing import Pool
        with Pool(jobs) as pool:
            outcomes = pool.map(sweep_point, points)
    else:
        outcomes = [sweep_point(point) for point in points]
    lines.append(f"sensitivity of the flat workload (others at default), target {target}")
    for name in SWEEPS:
        row = [(value, figure) for item, value, figure in outcomes if item == name]
        cells = "  ".join(f"{value}:{figure:.3f}" for value, figure in row)
        meeting = [value for value, figure in row if figure >= target]
        limit = max(meeting) if meeting else None
        lines.append(f"{name:20s}{cells}   largest meeting target: {limit}")
    return flat, "\n".join(lines) + "\n"


# checks

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_lone_candidate():
    latency = Latency()
    model = Model(latency)
    model.loaded = 0
    info = BlockInfo(2, 2, 0, 3, 3)
    job = Job(1, 0, info, {(0, 0): [1, -2, 0, 5, 1, 0, 0, 1, 3, 0, 1, 0, 0, 1, 0, 2]})
    check(model.offer_beat(job, 0), "lone first beat taken")
    issues = []
    result = None
    while result is None and model.cycle < 1000:
        before = model.bins_retired
        result = model.collect()
        model.issue()
        if model.bins_retired != before:
            issues.append(model.cycle)
        model.cycle += 1
    bins = len(job.bins)
    check(issues == [latency.beat_to_start + ISSUE_INTERVAL * number for number in range(bins)],
          "a lone slot issues every fourth cycle")
    pick = issues[-1] + latency.result_to_port - 1
    while pick % len(model.lanes):
        pick += 1
    check(result is not None and result[0] == pick + 1, "result reaches the port after result_to_port")


def check_dispatcher():
    info = BlockInfo(2, 2, 0, 0, 0)
    data = pack_levels([1] + [0] * 15)
    block = Block()
    block.configure()
    block.command(command_word(OP_INIT, qp=QP))
    block.command(command_word(OP_SELECT, depth=0))
    expected = [block.coef(first_desc(info, tag, 1, last=1), data) for tag in range(1, 18)]
    model = Model(Latency())
    model.loaded = 0
    model.epoch = 1
    placed = []
    for tag in range(1, 18):
        job = Job(tag, 0, info, {(0, 0): [1] + [0] * 15}, epoch=1)
        placed.append((job.lane, job.slot) if model.offer_beat(job, 0) else False)
        model.cycle += 1
    check(placed == expected, "dispatcher agrees with the reference model")


def check_generator():
    rng = Xorshift32(SEED)
    check([rng.next(), rng.next()] == [0xE124B63A, 0x8B9A74AB], "first draws")
    group = build(flat_plan(1))[0]
    first = group[0]
    check((first.info.last_x, first.info.last_y, len(first.bins), first.rate) == (12, 1, 84, 3827220),
          "first candidate")
    winner = min(group, key=lambda candidate: (candidate.rate, candidate.tag))
    check((winner.tag, winner.rate) == (55, 1920635), "winner of set 0")


def check_conservation():
    plan = flat_plan(3)
    groups = build(plan)
    model = Model(Latency())
    driver = Driver(model, groups, plan)
    driver.run()
    jobs = [job for group in groups for job in group] + list(driver.winners.values())
    check(model.bins_retired == sum(len(job.bins) for job in jobs), "every bin retires once")
    returned = sorted(job.tag for _, job in model.results)
    check(returned == sorted(job.tag for job in jobs), "every candidate returns one result")
    check(len(driver.winners) == len(plan), "one winner per set")


def selfcheck():
    failures = 0
    for test in (check_generator, check_lone_candidate, check_dispatcher, check_conservation):
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="write the report here as well")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--target", type=float, default=3.5)
    parser.add_argument("--check", action="store_true", help="run the model's own checks only")
    arguments = parser.parse_args()
    if arguments.check:
        return selfcheck()
    flat, text = report(arguments.target, arguments.jobs)
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if flat["figure"] < arguments.target:
        print(f"FAIL flat workload at {flat['figure']:.3f} bins per cycle, below {arguments.target}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
