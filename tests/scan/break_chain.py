#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def chain_members(path, chain):
    members = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) length \d+ lockups \d+", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.startswith("  "):
            members.append(re.sub(r"\\(.)", r"\1", line.split()[0]))
    if not members:
        sys.exit(f"{path} lists no chain {chain}")
    return members


def netlist_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def scan_input(text, instance):
    statement = re.search(r"(?<=\s)" + re.escape(netlist_name(instance)) + r"\s*\(.*?\);", text, re.S)
    if statement is None:
        sys.exit(f"no instance {instance} in the netlist")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, statement.start(), statement.end())
    if pin is None:
        sys.exit(f"{instance} has no SI connection")
    return pin


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan connection broken")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", required=True)
    parser.add_argument("fault", nargs="+", help="swap CHAIN POSITION POSITION, or cut CHAIN POSITION")
    arguments = parser.parse_args()
    kind, *numbers = arguments.fault
    numbers = [int(number) for number in numbers]
    if (kind, len(numbers)) not in (("swap", 3), ("cut", 2)):
        parser.error("the fault is swap CHAIN POSITION POSITION or cut CHAIN POSITION")

    members = chain_members(arguments.chains, numbers[0])
    flops = [members[position] for position in numbers[1:]]
    text = Path(arguments.netlist).read_text()
    pins = [scan_input(text, flop) for flop in flops]
    if kind == "swap":
        replacements = [(pins[0], pins[1].group(1)), (pins[1], pins[0].group(1))]
    else:
        replacements = [(pins[0], "")]

    # replace from the end so that earlier offsets stay valid
    for pin, net in sorted(replacements, key=lambda item: item[0].start(), reverse=True):
        text = text[:pin.start(1)] + net + text[pin.end(1):]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    for flop, pin in zip(flops, pins):
        print(f"{kind}: SI of {flop} was {pin.group(1).strip()}")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
