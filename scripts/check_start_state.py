#!/usr/bin/env python3
# scripts/check_start_state.py --design DESIGN.json --label NAME --sources FILE... --models FILE...
#   --work DIR --start NAME='COMMAND {files} {top} {plusargs}' ... [--expect-fail RUN@START ...] [--plusargs WORDS]
#   [--runs RUN ...] [--bench-extra FILE ...]

import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PASS_LINE = "BENCH PASS"
FAIL_WORD = "BENCH FAIL"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log, status, timed_out):
    """A run passes on exit 0 with BENCH PASS as its last bench line and no BENCH FAIL."""
    if timed_out:
        return False, "timed out"
    if not log.is_file():
        return False, "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    failed = [line for line in lines if FAIL_WORD in line or line.startswith("ERROR")]
    if status != 0:
        return False, f"exit {status}"
    if failed:
        return False, failed[0][:160]
    if not bench or bench[-1] != PASS_LINE:
        return False, "no BENCH PASS line"
    return True, PASS_LINE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--start", action="append", required=True)
    parser.add_argument("--runs", nargs="*", default=None)
    parser.add_argument("--expect-fail", nargs="*", default=[])
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--bench-extra", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    plusargs = bench["plusargs"]
    if args.runs is not None:
        unknown = [run for run in args.runs if run not in {run_name(p) for p in plusargs}]
        if unknown:
            sys.exit(f"start state: {', '.join(unknown)} not among the runs of {args.design}")
        plusargs = [p for p in plusargs if run_name(p) in args.runs]
    if not plusargs:
        sys.exit(f"start state: {args.design} has no runs")

    starts = {}
    for entry in args.start:
        name, _, command = entry.partition("=")
        if not command:
            sys.exit(f"start state: --start {entry} has no command")
        starts[name] = command

    # bench files that bind into the design follow the design file's own
    files = [Path(f) for f in args.sources + args.models + bench["files"] + args.bench_extra]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        sys.exit(f"start state: missing {', '.join(missing)}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{f.resolve()}\n" for f in files))

    # a run's period is the first clock's, as sign-off adds it
    period = design["clocks"][0]["period_ns"]
    jobs = []
    for start, command in starts.items():
        for plus in plusargs:
            words = f"{plus} {args.plusargs} +period_ns={period}".replace("  ", " ")
            line = command.format(files=file_list.resolve(), top=bench["top"], plusargs=words)
            key = f"{run_name(plus)}@{start}"
            log = work / (key.replace("=", "-").replace(",", "_").replace(":", "-").replace("@", "__") + ".log")
            jobs.append((key, line, log))

    def simulate(job):
        key, line, log = job
        began = time.time()
        timed_out = False
        with open(log, "w") as stream:
            try:
                status = subprocess.run(shlex.split(line), stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status, timed_out = -1, True
        passed, reason = judge(log, status, timed_out)
        return key, passed, reason, time.time() - began, log

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, jobs))

    expected = set(args.expect_fail)
    unknown = expected - {key for key, *_ in results}
    failures = []
    rows = []
    for key, passed, reason, seconds, log in results:
        if passed and key in expected:
            verdict = "passed, listed as a miss"
            failures.append(key)
        elif passed:
            verdict = "pass"
        elif key in expected:
            verdict = "listed miss"
        else:
            verdict = "FAIL"
            failures.append(key)
        rows.append(f"{args.label:10} {key:36} {verdict:26} {seconds:6.0f} s  {reason}")
    for key in sorted(unknown):
        rows.append(f"{args.label:10} {key:36} {'FAIL':26} {0:6.0f} s  listed miss that is not a run")
        failures.append(key)

    summary = work / "summary.txt"
    summary.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    passed = sum(1 for _, ok, *_ in results if ok)
    print(f"start state {args.label}: {passed} of {len(results)} runs passed, "
          f"{len([k for k, ok, *_ in results if not ok and k in expected])} listed misses, {len(failures)} failures")
    if failures:
        print(f"start state {args.label}: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print(f"start state {args.label}: PASS")


if __name__ == "__main__":
    main()
