#!/usr/bin/env python3
"""Power window of the workload run: the times at which its full-load phase
starts, ends its warm-up and ends, from a run of a probed copy of the bench.

The bench prints no times, so this copies it into a scratch folder, adds one
line that prints the simulation time at each of those points of
test_workload, builds the copy with the simulator command given, runs
+test=workload and prints the window for the sign-off configurations' [power]
section. A probe that is not found, or a run without BENCH PASS, fails.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROBES = [
    # (name, text after which the probe goes)
    ("full_load_start", "for (int p = 0; p < PARTITIONS; p++) source_mode[p] = SOURCE_RANDOM;\n"),
    ("warm_up_end", "    wait_cycles(warm_up);\n"),
    ("window_end", "    wait_cycles(window);\n"),
]


def probe_line(name):
    return f'    $display("POWER_WINDOW {name} %0.3f %0d", $realtime, cycle);\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tb", required=True, help="the bench's folder")
    parser.add_argument("--tests", default="tb_tatting_fce_tests.svh")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--build", required=True,
                        help="command that builds the copy; {tb} is replaced by the copy's folder")
    parser.add_argument("--run", required=True, help="command that runs +test=workload")
    args = parser.parse_args()

    out = Path(args.out)
    copy = out / "tb"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(args.tb, copy)
    tests = copy / args.tests
    text = tests.read_text()
    task = text.index("task automatic test_workload();")
    for name, anchor in PROBES:
        at = text.find(anchor, task)
        if at < 0:
            sys.exit(f"FAIL: the anchor of probe {name} is not in test_workload")
        at += len(anchor)
        text = text[:at] + probe_line(name) + text[at:]
    tests.write_text(text)

    build = subprocess.run(args.build.replace("{tb}", str(copy)), shell=True,
                           capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"FAIL: the probed bench did not build, see {out / 'build.log'}")
    run = subprocess.run(args.run, shell=True, capture_output=True, text=True)
    log = run.stdout + run.stderr
    (out / "workload.log").write_text(log)
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        sys.exit(f"FAIL: the probed workload run did not pass, see {out / 'workload.log'}")

    times = {}
    for match in re.finditer(r"^POWER_WINDOW (\S+) ([0-9.]+) (\d+)$", log, re.M):
        times[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    for name, _ in PROBES:
        if name not in times:
            sys.exit(f"FAIL: probe {name} printed nothing")
    start, start_cycle = times["warm_up_end"]
    end, end_cycle = times["window_end"]
    load, load_cycle = times["full_load_start"]
    print(f"full load from {load:.3f} ns (cycle {load_cycle}); warm-up ends at {start:.3f} ns "
          f"(cycle {start_cycle}); the rate window ends at {end:.3f} ns (cycle {end_cycle})")
    print(f"period {(end - start) / (end_cycle - start_cycle):.4f} ns, {end_cycle - start_cycle} cycles")
    print(f"from_ns = {start:.1f}")
    print(f"to_ns = {end:.1f}")


if __name__ == "__main__":
    main()
