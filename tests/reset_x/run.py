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

BENCH = ROOT / "tests" / "reset_x" / "reset_tb.sv"
RESULT = re.compile(r"^RESET control samples (\d+) shots (\d+)$", re.MULTILINE)


def check(arguments):
    build = ROOT / arguments.build
    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        raise CheckError("SIM names no four-state simulator command (the tools' make include sets it)")
    if shutil.which(simulator[0]) is None:
        raise CheckError(f"{simulator[0]} is not on PATH")
    if not BENCH.is_file():
        raise CheckError(f"no bench {BENCH}")
    design = read_design(arguments.design)
    sources = design_sources(design)
    run_log = build / "run.log"
    if arguments.fault:
        sources = patched_sources(sources, arguments.fault, build)
        run_log = build / f"run-{Path(arguments.fault).stem}.log"
    lanes = write_bench_instance(design, build)

    # the simulator's default start state is unknown, which the bench checks at time zero
    returncode, text = run([*simulator, "--top", "reset_tb", f"-GLANES={lanes}", f"+incdir+{build}", *sources, BENCH],
                           run_log, arguments.timeout)
    print("\n".join(line for line in text.splitlines() if line.startswith(("RESET", "FAIL", "PASS"))))
    result = RESULT.search(text)
    if result is None:
        raise CheckError(f"the bench printed no RESET line (exit {returncode}):\n{tail(text)}")
    failed = re.search(r"^FAIL", text, re.MULTILINE) is not None
    passed = re.search(r"^PASS$", text, re.MULTILINE) is not None
    if returncode != 0 or failed or not passed:
        raise CheckError(f"the bench failed (exit {returncode}), see {run_log}")
    return design["top"], lanes, int(result.group(1)), int(result.group(2))


def main():
    parser = argparse.ArgumentParser(description="four-state reset check")
    parser.add_argument("--design", required=True, help="design file of the level, such as design.json")
    parser.add_argument("--fault", help="patch applied to a copy of the RTL, from tests/faults")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()
    try:
        top, lanes, samples, shots = check(arguments)
    except CheckError as error:
        print(f"reset check: FAIL: {error}")
        return 1
    print(f"reset check: PASS, control outputs known in {samples} core cycles, {shots} shots at the reset limits "
          f"on {lanes} shot port{'s' if lanes > 1 else ''} of {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
