"""Compares the port timing of a hand-off SDC with that of the constraints it was generated from.

Each side is a table of scripts/port_timing.tcl and, beside it with the suffix .sdc, the
constraints as the timer wrote them back. The two must hold the same constraints once reference
pins are masked, the same ports with a delay and with a timed path, and every port's worst setup
and hold path at each corner must agree in slack, arrival and required time within the tolerance.
"""

import argparse
import collections
import pathlib
import re
import sys

COLUMNS = ["port", "direction", "corner",
           "setup_slack", "setup_arrival", "setup_required",
           "hold_slack", "hold_arrival", "hold_required"]
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*) \[get_ports \{([^{}\[\]]*(?:\[\d+\])?)\}\]$")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^{}]*\}\]")


class Unreadable(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Unreadable(f"{path}: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: {line.strip()}")
            values = []
            for field in fields[3:]:
                if field == "-":
                    values.append(None)
                    continue
                try:
                    values.append(float(field))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {field} is not a time") from None
            key = tuple(fields[:3])
            if key in rows:
                raise Unreadable(f"{path}:{number}: {' '.join(key)} twice")
            rows[key] = values
    if not rows:
        raise Unreadable(f"{path}: no ports")
    return rows


def shown(value):
    return "no path" if value is None else f"{value:.4f} ps"


def read_constraints(path):
    """Written constraints, one command a line, reference pins masked, and the ports with a delay."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    commands = collections.Counter()
    delayed = set()
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: {line}")
            delayed.add(match.group(4))
        commands[REFERENCE_PIN.sub("-reference_pin PIN", line)] += 1
    if not delayed:
        raise Unreadable(f"{path}: no port delay")
    return commands, delayed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("original", help="table of the constraints with the sign-off helper")
    parser.add_argument("handoff", help="table of the hand-off SDC")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    try:
        original = read_table(args.original)
        handoff = read_table(args.handoff)
        original_commands, original_delayed = read_constraints(pathlib.Path(args.original).with_suffix(".sdc"))
        handoff_commands, handoff_delayed = read_constraints(pathlib.Path(args.handoff).with_suffix(".sdc"))
    except (OSError, Unreadable) as problem:
        print(f"{args.mode}: FAIL, {problem}")
        return 1

    faults = []

    # constraints as the timer holds them
    for line in sorted((original_commands - handoff_commands).elements())[:10]:
        faults.append(f"only in the original constraints: {line}")
    for line in sorted((handoff_commands - original_commands).elements())[:10]:
        faults.append(f"only in the hand-off SDC: {line}")
    for port in sorted(original_delayed ^ handoff_delayed):
        side = "original constraints" if port in original_delayed else "hand-off SDC"
        faults.append(f"{port} has a delay only in the {side}")

    # ports with a timed path
    if set(original) != set(handoff):
        faults.append("the tables list different ports or corners")
    timed = {side: {key[0] for key, values in table.items() if any(v is not None for v in values)}
             for side, table in (("original", original), ("handoff", handoff))}
    for port in sorted(timed["original"] ^ timed["handoff"]):
        side = "original constraints" if port in timed["original"] else "hand-off SDC"
        faults.append(f"{port} has a timed path only with the {side}")

    # worst paths
    worst = {}
    beyond = []
    compared = 0
    for key in [key for key in original if key in handoff]:
        for column, first, second in zip(COLUMNS[3:], original[key], handoff[key]):
            if first is None or second is None:
                if first is not second:
                    faults.append(f"{' '.join(key)} {column}: {shown(first)} against {shown(second)}")
                continue
            compared += 1
            difference = abs(first - second)
            corner = key[2]
            if difference > worst.get(corner, (-1.0,))[0]:
                worst[corner] = (difference, key[0], column)
            if difference > args.tolerance:
                beyond.append((difference, key, column, first, second))
    if not compared:
        faults.append("no timed path to compare")
    if beyond:
        faults.append(f"{len(beyond)} figures differ by more than {args.tolerance} ps, the largest:")
        for difference, key, column, first, second in sorted(beyond, key=lambda item: -item[0])[:10]:
            faults.append(f"  {' '.join(key)} {column}: {first:.4f} against {second:.4f} ps")

    delayed = len(original_delayed & handoff_delayed)
    print(f"{args.mode}: {delayed} ports with a delay in both, {len(timed['handoff'])} with a timed path, "
          f"{compared} figures compared")
    for corner, (difference, port, column) in worst.items():
        where = f" ({port} {column})" if difference else ""
        print(f"{args.mode}: {corner} largest difference {difference:.4f} ps{where}")
    for fault in faults[:40]:
        print(f"{args.mode}: {fault}")
    if len(faults) > 40:
        print(f"{args.mode}: and {len(faults) - 40} more")
    print(f"{args.mode}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
