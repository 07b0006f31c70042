#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from check_support import (ROOT, CheckError, design_sources, patched_sources, read_design, run, tail,  # noqa: E402
                           write_bench_instance)

BENCH = ROOT / "tests" / "latency" / "latency_tb.sv"
LIMIT = 14
RESULT = re.compile(r"^LATENCY max (\d+) min (\d+)$", re.MULTILINE)
LANE_RESULT = re.compile(r"^LATENCY lane (\d+) max (-?\d+) min (-?\d+) shots (\d+)$", re.MULTILINE)


def check(arguments):
    build = ROOT / arguments.build
    simulator = shlex.split(os.environ.get("CYCLE_SIM", ""))
    if not simulator:
        raise CheckError("CYCLE_SIM names no simulator command (the tools' make include sets it)")
    if shutil.which(simulator[0]) is None:
        raise CheckError(f"{simulator[0]} is not on PATH")
    if not BENCH.is_file():
        raise CheckError(f"no bench {BENCH}")
    design = read_design(arguments.design)
    sources = design_sources(design)
    suffix = ""
    if arguments.fault:
        sources = patched_sources(sources, arguments.fault, build)
        suffix = "-" + Path(arguments.fault).stem
    lanes = write_bench_instance(design, build)
    objects = build / ("obj" + suffix)
    build_log = build / f"build{suffix}.log"
    run_log = build / f"run{suffix}.log"

    returncode, text = run([*simulator, "--binary", "--timing", "--timescale", "1ns/1ps",
                            "-j", os.environ.get("THREADS", "4"), "--top-module", "latency_tb", f"-GLANES={lanes}",
                            f"-I{build}", "-Mdir", objects, "-o", "latency_tb", *sources, BENCH],
                           build_log, arguments.build_timeout)
    if returncode != 0:
        raise CheckError(f"the bench did not build (exit {returncode}):\n{tail(text)}")

    returncode, text = run([objects / "latency_tb", f"+case={arguments.case}"], run_log, arguments.timeout)
    print("\n".join(line for line in text.splitlines()
                    if line.startswith(("LATENCY", "FAIL", "PASS", "latency case"))))
    result = RESULT.search(text)
    if result is None:
        raise CheckError(f"the bench printed no LATENCY line (exit {returncode}):\n{tail(text)}")
    failed = re.search(r"^FAIL", text, re.MULTILINE) is not None
    passed = re.search(r"^PASS$", text, re.MULTILINE) is not None
    if returncode != 0 or failed or not passed:
        raise CheckError(f"the bench failed (exit {returncode}), see {run_log}")

    # every shot port must have been measured, and the largest latency over all of them is the result
    measured = {int(match.group(1)): match for match in LANE_RESULT.finditer(text)}
    if sorted(measured) != list(range(lanes)):
        raise CheckError(f"the bench reported lanes {sorted(measured)} of the {lanes} shot ports of {design['top']}")
    for lane, match in measured.items():
        if int(match.group(4)) == 0:
            raise CheckError(f"no shot left m_shot{lane}_data")
    largest, smallest = int(result.group(1)), int(result.group(2))
    if largest != max(int(match.group(2)) for match in measured.values()) or largest > LIMIT:
        raise CheckError(f"LATENCY max {largest} disagrees with the lanes or is over {LIMIT} cycles")
    return design["top"], lanes, largest, smallest


def main():
    parser = argparse.ArgumentParser(description="queue-read-to-output latency check")
    parser.add_argument("--design", required=True, help="design file of the level, such as design.json")
    parser.add_argument("--case", default="workload", help="folder under tests/cases")
    parser.add_argument("--fault", help="patch applied to a copy of the RTL, from tests/faults")
    parser.add_argument("--build", required=True)
    parser.add_argument("--build-timeout", type=int, default=150)
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()
    try:
        top, lanes, largest, smallest = check(arguments)
    except CheckError as error:
        print(f"latency check: FAIL: {error}")
        return 1
    print(f"latency check: PASS, {smallest} to {largest} cycles from queue read to output "
          f"on {lanes} shot port{'s' if lanes > 1 else ''} of {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
