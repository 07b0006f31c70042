#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from check_support import ROOT, CheckError, design_sources, patched_sources, run, tail  # noqa: E402

BENCH = ROOT / "tests" / "latency" / "latency_tb.sv"
RESULT = re.compile(r"^LATENCY max (\d+) min (\d+)$", re.MULTILINE)


def check(arguments):
    build = ROOT / arguments.build
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    if not BENCH.is_file():
        raise CheckError(f"no bench {BENCH}")
    sources = design_sources()
    suffix = ""
    if arguments.fault:
        sources = patched_sources(sources, arguments.fault, build)
        suffix = "-" + Path(arguments.fault).stem
    objects = build / ("obj" + suffix)
    build_log = build / f"build{suffix}.log"
    run_log = build / f"run{suffix}.log"

    returncode, text = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
                            "--top-module", "latency_tb", "-Mdir", objects, "-o", "latency_tb",
                            *sources, BENCH],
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
    return int(result.group(1)), int(result.group(2))


def main():
    parser = argparse.ArgumentParser(description="queue-read-to-output latency check")
    parser.add_argument("--case", default="workload", help="folder under tests/cases")
    parser.add_argument("--fault", help="patch applied to a copy of the RTL, from tests/faults")
    parser.add_argument("--build", default="build/checks/latency")
    parser.add_argument("--build-timeout", type=int, default=150)
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()
    try:
        largest, smallest = check(arguments)
    except CheckError as error:
        print(f"latency check: FAIL: {error}")
        return 1
    print(f"latency check: PASS, {smallest} to {largest} cycles from queue read to output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
