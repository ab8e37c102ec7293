#!/usr/bin/env python3
"""Flat timing of the top with its lanes at every corner and mode, and the cross-lane skew."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

NUMBER = r"-?\d+(?:\.\d+)?"
PATTERNS = {
    "unannotated": re.compile(r"unannotated (\d+)$"),
    "unloaded": re.compile(r"(\d+) drivers without parasitics drive nothing and are left out$"),
    "slack": re.compile(rf"(setup|hold) wns ({NUMBER}) tns ({NUMBER}) at (\S+)$"),
    "lane": re.compile(rf"lane (\S+) flops (\d+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER})$"),
    "skew": re.compile(rf"skew ({NUMBER}) limit ({NUMBER})$"),
    "done": re.compile(r"done in (\d+) s$"),
}


def run_session(corner, mode, out, skew_limit):
    log = os.path.join(out, f"{corner}_{mode}.log")
    env = dict(os.environ, FLAT_CORNER=corner, SIGNOFF_MODE=mode, FLAT_SKEW_LIMIT_PS=str(skew_limit))
    with open(log, "w") as handle:
        try:
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"]
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(os.path.join(out, f"{corner}_{mode}.status"), "w") as handle:
        handle.write(f"{status}\n")
    return corner, mode, status, log


def read_session(corner, mode, out):
    """A session that an earlier run left in the folder"""
    log = os.path.join(out, f"{corner}_{mode}.log")
    try:
        with open(os.path.join(out, f"{corner}_{mode}.status")) as handle:
            text = handle.read().strip()
        status = int(text) if text.lstrip("-").isdigit() else text
    except OSError:
        status = "not run"
    return corner, mode, status, log


def parse(corner, mode, log):
    """Results of one session, and the problems found in its log"""
    results = {"lanes": {}}
    problems = []
    prefix = f"flat_timing: {corner} {mode} "
    if not os.path.exists(log):
        return results, [f"no log {log}"]
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("flat_timing: FAIL "):
                problems.append(line[len("flat_timing: FAIL "):])
                continue
            if not line.startswith("flat_timing:"):
                continue
            if not line.startswith(prefix):
                problems.append(f"line of another session: {line}")
                continue
            rest = line[len(prefix):]
            for kind, pattern in PATTERNS.items():
                match = pattern.match(rest)
                if match:
                    break
            else:
                problems.append(f"unparsed line: {line}")
                continue
            if kind == "unannotated":
                results["unannotated"] = int(match[1])
            elif kind == "unloaded":
                results["unloaded"] = int(match[1])
            elif kind == "slack":
                results[match[1]] = (float(match[2]), float(match[3]), match[4])
            elif kind == "lane":
                results["lanes"][match[1]] = (int(match[2]), float(match[3]), float(match[4]), float(match[5]))
            elif kind == "skew":
                results["skew"] = (float(match[1]), float(match[2]))
            else:
                results["done"] = int(match[1])
    # A session that stopped has said why, and its missing figures add nothing.
    if problems:
        return results, problems
    expected = ["unannotated", "unloaded", "setup", "hold", "done"] + (["skew"] if mode == "func" else [])
    for key in expected:
        if key not in results:
            problems.append(f"no {key} figure in {log}")
    if mode == "func" and sorted(results["lanes"]) != sorted(LANES):
        problems.append(f"lanes {' '.join(sorted(results['lanes'])) or 'none'} reported, not {' '.join(LANES)}")
    return results, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/own/flat_timing")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--parse-only", action="store_true", help="judge the logs already in --out")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(args.out, exist_ok=True)

    sessions = [(corner, mode) for corner in args.corners for mode in MODES]
    if args.parse_only:
        finished = [read_session(*session, args.out) for session in sessions]
    else:
        for name in os.listdir(args.out):
            if name.endswith((".log", ".status")) or name == "summary.txt":
                os.remove(os.path.join(args.out, name))
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            finished = list(pool.map(lambda session: run_session(*session, args.out, args.skew_limit), sessions))

    rows = []
    failures = []
    skews = []
    for corner, mode, status, log in finished:
        results, problems = parse(corner, mode, log)
        if status != 0 and not problems:
            problems.append(f"sta ended with {status}, see {log}")
        failures += [f"{corner} {mode}: {problem}" for problem in problems]
        for check in ("setup", "hold"):
            if check in results:
                wns, tns, endpoint = results[check]
                rows.append((corner, mode, check, wns, tns, endpoint))
                if wns < 0:
                    failures.append(f"{corner} {mode}: {check} misses by {-wns:.1f} ps at {endpoint}")
        if results.get("unannotated"):
            failures.append(f"{corner} {mode}: {results['unannotated']} drivers carry no parasitics")
        if "skew" in results:
            skew, limit = results["skew"]
            skews.append((corner, skew, limit, results["lanes"]))
            if skew > limit:
                failures.append(f"{corner}: cross-lane skew {skew:.1f} ps is over {limit:.1f} ps")
    for corner in CORNERS:
        if corner not in args.corners:
            failures.append(f"{corner}: corner not run")

    lines = [f"{'corner':8} {'mode':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11}  worst endpoint"]
    for corner, mode, check, wns, tns, endpoint in rows:
        lines.append(f"{corner:8} {mode:6} {check:6} {wns:9.1f} {tns:11.1f}  {endpoint}")
    lines.append("")
    lines.append(f"{'corner':8} {'lane':8} {'flops':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8}")
    for corner, skew, limit, lanes in skews:
        for lane in sorted(lanes):
            flops, low, mean, high = lanes[lane]
            lines.append(f"{corner:8} {lane:8} {flops:6d} {low:8.1f} {mean:8.1f} {high:8.1f}")
        means = [lanes[lane][2] for lane in lanes]
        spread = max(means) - min(means) if means else 0.0
        lines.append(f"{corner:8} skew {skew:.1f} ps over all lanes' flops (limit {limit:.1f}), "
                     f"lane means {spread:.1f} ps apart")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}, {len(finished)} sessions")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
