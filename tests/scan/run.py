#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from check_support import ROOT, CheckError, read_design, run, tail  # noqa: E402

BENCH = ROOT / "tests" / "scan" / "scan_tb.sv"
MODELS = ROOT / "rtl" / "models"
KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_TO_OUTPUT_NS = 0.05
MARGIN = 16

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}:;,.=#])|(\S)")
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) invert (\d+) compared (\d+) mismatches (\d+) "
                    r"unknown (\d+) one_after (-?\d+) first_error (-?\d+)$", re.MULTILINE)


class Netlist:
    def __init__(self, module, ports, instances, aliases):
        self.module = module
        self.ports = ports
        self.instances = instances
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if isinstance(net, str):
                    self.loads[net].append((name, pin))
        for target, source in aliases:
            self.loads[source].append(("=", target))


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark, other = match.groups()
        if other is not None:
            raise CheckError(f"unexpected character {other!r} at offset {match.start()}")
        yield escaped or word or constant or number or mark


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(errors="replace"), flags=re.S)
    tokens = list(tokens_of(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError("the netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 6):position + 6])
            raise CheckError(f"expected {expected!r} but read {token!r} near: {context}")
        position += 1
        return token

    def expression():
        if tokens[position] == "{":
            take("{")
            parts = [expression()]
            while tokens[position] == ",":
                take(",")
                parts.append(expression())
            take("}")
            return tuple(parts)
        name = take()
        if tokens[position] == "[":
            take("[")
            index = take()
            if tokens[position] == ":":
                take(":")
                index += ":" + take()
            take("]")
            name = f"{name}[{index}]"
        return name

    take("module")
    module = take()
    while take() != ";":
        pass
    ports = []
    instances = {}
    aliases = []
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            names = [take()]
            while tokens[position] == ",":
                take(",")
                names.append(take())
            take(";")
            if keyword != "wire":
                ports += [(keyword, name, width) for name in names]
            continue
        if keyword == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            aliases.append((target, source))
            continue
        cell = keyword
        name = take()
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression() if tokens[position] != ")" else None
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise CheckError(f"instance {name} appears twice in the netlist")
        instances[name] = (cell, pins)
    return Netlist(module, ports, instances, aliases)


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) length (\d+) lockups (\d+)", line)
        member = re.fullmatch(r"  (\S+) (\S+)", line)
        if header:
            index, length, lockups = map(int, header.groups())
            if index != len(chains):
                raise CheckError(f"{path}:{number}: chain {index} out of order")
            chains.append({"length": length, "lockups": lockups, "flops": []})
        elif member and chains:
            # the list keeps the database's escapes of bus brackets
            chains[-1]["flops"].append((re.sub(r"\\(.)", r"\1", member.group(1)), member.group(2)))
        elif line.strip():
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def base_name(cell):
    return KIT_SUFFIX.sub("", cell)


def enabled_nets(netlist):
    # nets that scan_en holds high, through its tree of buffers and inverters; timing repair may
    # put inverter pairs into that tree
    value = {"scan_en": 1}
    queue = collections.deque(value)
    while queue:
        net = queue.popleft()
        for name, pin in netlist.loads[net]:
            level = value[net]
            if name == "=":
                following = pin
            else:
                cell, pins = netlist.instances[name]
                kind = base_name(cell)
                if pin != "A":
                    continue
                if kind.startswith("INV"):
                    level = 1 - level
                elif not re.match(r"(BUF|HB)", kind):
                    continue
                following = pins.get("Y")
            if not isinstance(following, str):
                continue
            if following in value:
                if value[following] != level:
                    raise CheckError(f"net {following} is driven both high and low from scan_en")
                continue
            value[following] = level
            queue.append(following)
    return {net for net, level in value.items() if level}


# forward from a net to a pin or port, counting inversions and latches on the way
def trace(netlist, start, target, high, limit=64):
    queue = collections.deque([(start, 0, 0, 0)])
    seen = {start}
    while queue:
        net, inversions, latches, depth = queue.popleft()
        if net == target:
            return inversions, latches
        if depth >= limit:
            continue
        for name, pin in netlist.loads[net]:
            if (name, pin) == target:
                return inversions, latches
            if name == "=":
                step = (pin, 0, 0)
            else:
                cell, pins = netlist.instances[name]
                kind = base_name(cell)
                others = [net_of for other, net_of in pins.items() if other not in (pin, "Y")]
                if re.match(r"(BUF|HB)", kind) and pin == "A":
                    step = (pins.get("Y"), 0, 0)
                elif kind.startswith("INV") and pin == "A":
                    step = (pins.get("Y"), 1, 0)
                elif re.match(r"DLL|DHL", kind) and pin == "D":
                    step = (pins.get("Q"), 0, 1)
                elif re.match(r"AND\d", kind) and all(other in high for other in others):
                    step = (pins.get("Y"), 0, 0)
                elif re.match(r"NAND\d", kind) and all(other in high for other in others):
                    step = (pins.get("Y"), 1, 0)
                else:
                    continue
            following, inverted, latched = step
            if isinstance(following, str) and following not in seen:
                seen.add(following)
                queue.append((following, inversions + inverted, latches + latched, depth + 1))
    return None


# polarity of each chain from its listed order and the cells between its flops
def check_structure(netlist, chains, high):
    listed = set()
    for index, chain in enumerate(chains):
        problems = []
        inversions = 0
        latches = 0
        net = f"scan_in[{index}]"
        source = f"port scan_in[{index}]"
        previous_domain = None
        for flop, domain in chain["flops"] + [(None, None)]:
            if flop is None:
                target = f"scan_out[{index}]"
                target_text = f"port scan_out[{index}]"
            else:
                listed.add(flop)
                if flop not in netlist.instances:
                    problems.append(f"{flop} is not in the netlist")
                    break
                cell, pins = netlist.instances[flop]
                if "SI" not in pins:
                    problems.append(f"{flop} ({cell}) has no scan input")
                    break
                target = (flop, "SI")
                target_text = f"SI of {flop}"
            found = trace(netlist, net, target, high) if net else None
            if found is None:
                problems.append(f"{target_text} is not reached from {source}")
            else:
                inversions += found[0]
                latches += found[1]
                expected_latch = int(previous_domain is not None and domain is not None and domain != previous_domain)
                if found[1] != expected_latch:
                    problems.append(f"{found[1]} latches between {source} and {target_text}, {expected_latch} expected")
            if flop is None:
                break
            # a flop of the kit drives the chain from QN, which inverts
            cell, pins = netlist.instances[flop]
            if pins.get("QN"):
                net, inverted = pins["QN"], 1
            else:
                net, inverted = pins.get("Q"), 0
            if not isinstance(net, str):
                problems.append(f"{flop} drives no net")
                net = None
            inversions += inverted
            source = flop
            previous_domain = domain
        if latches != chain["lockups"]:
            problems.append(f"{latches} lockup latches found, {chain['lockups']} listed")
        chain["invert"] = inversions % 2
        chain["problems"] = problems
    scan_flops = {name for name, (cell, pins) in netlist.instances.items()
                  if re.match(r"SDF", base_name(cell))}
    return sorted(scan_flops - listed)


def cell_models(text, flavour):
    # without their specify blocks the models have no delay, so each flop's output buffer gets one;
    # no capture then depends on the order of events within a time step, however deep the clock tree
    def delay_flop(match):
        module = match.group(0)
        if not re.match(r"module\s+(SDF|DFF)", module):
            return module
        module, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #{CLOCK_TO_OUTPUT_NS} (\2, ", module, flags=re.M)
        if count != 1:
            raise CheckError(f"no single output buffer in the kit's model {module.split()[1]}")
        return module
    text = re.sub(r"^module\b.*?^endmodule\b", delay_flop, text, flags=re.S | re.M)
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)


def model_sources(netlist, cells_folder, build):
    cells_folder = Path(cells_folder)
    missing = [name for name in KIT_MODELS if not (cells_folder / name).is_file()]
    if missing:
        raise CheckError(f"no kit models {' '.join(missing)} in {cells_folder}")
    used = {cell for cell, pins in netlist.instances.values()}
    flavours = sorted({KIT_SUFFIX.search(cell).group(1) for cell in used if KIT_SUFFIX.search(cell)})

    # the kit models one flavour, so every flavour gets a renamed copy outside the repository
    sources = []
    copies = build / "cells"
    if copies.exists():
        shutil.rmtree(copies)
    copies.mkdir(parents=True)
    for name in KIT_MODELS:
        text = (cells_folder / name).read_text()
        for flavour in flavours:
            copy = copies / f"{Path(name).stem}_{flavour}.v"
            copy.write_text(cell_models(text, flavour))
            sources.append(copy)

    # macros take the project's models; the kit's own clock gate model stands for the cell
    macros = {cell for cell in used if not KIT_SUFFIX.search(cell)}
    for model in sorted(MODELS.glob("*.v")):
        declared = re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M)
        if set(declared) & macros:
            sources.append(model)
            macros -= set(declared)
    if macros:
        raise CheckError(f"no model in {MODELS.relative_to(ROOT)} for {' '.join(sorted(macros))}")
    return sources


def write_bench_files(netlist, chains, build):
    connections = {"clk_core": "clk", "clk_ring": "clk", "rst_core_n": "rst_n", "rst_ring_n": "rst_n",
                   "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
    missing = [name for name in connections if name not in {port for direction, port, width in netlist.ports}]
    if missing:
        raise CheckError(f"the netlist has no port {' '.join(missing)}")
    lines = []
    for direction, name, width in netlist.ports:
        if name in connections:
            lines.append(f"  .{name}({connections[name]})")
        elif direction == "input":
            lines.append(f"  .{name}('0)")
        else:
            lines.append(f"  .{name}()")
    (build / "scan_dut.svh").write_text(f"{netlist.module} dut (\n" + ",\n".join(lines) + ");\n")

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    (build / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int MARGIN = {MARGIN};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")


def check(arguments):
    netlist_path = Path(arguments.netlist)
    chains_path = Path(arguments.chains)
    build = ROOT / arguments.build
    for path in (netlist_path, chains_path, BENCH):
        if not path.is_file():
            raise CheckError(f"no file {path}")
    simulator = shlex.split(os.environ.get("SCAN_SIM", ""))
    if not simulator:
        raise CheckError("SCAN_SIM names no simulator command (the tools' make include sets it)")
    if shutil.which(simulator[0]) is None:
        raise CheckError(f"{simulator[0]} is not on PATH")
    build.mkdir(parents=True, exist_ok=True)

    chains = read_chains(chains_path)
    netlist = read_netlist(netlist_path)
    top = read_design(arguments.design)["top"]
    if netlist.module != top:
        raise CheckError(f"the netlist's module is {netlist.module}, not {top}")
    high = enabled_nets(netlist)
    unlisted = check_structure(netlist, chains, high)
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops of the netlist are on no listed chain, such as {unlisted[0]}")

    sources = model_sources(netlist, arguments.cells, build)
    write_bench_files(netlist, chains, build)
    run_log = build / f"run-{netlist_path.stem}.log"
    returncode, text = run([*simulator, "scan_tb", build, *sources, netlist_path.resolve(), BENCH],
                           run_log, arguments.timeout)
    results = {int(match.group(1)): match for match in RESULT.finditer(text)}
    if not results:
        raise CheckError(f"the bench printed no SCAN line (exit {returncode}):\n{tail(text)}")

    failures = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        notes = list(chain["problems"])
        match = results.get(index)
        if match is None:
            notes.append("no result from the simulation")
        else:
            simulated = {key: int(match.group(position)) for position, key in enumerate(
                ("chain", "length", "invert", "compared", "mismatches", "unknown", "one_after", "first_error"), 1)}
            if simulated["compared"] != 2 * (length + MARGIN):
                notes.append(f"{simulated['compared']} cycles compared, {2 * (length + MARGIN)} expected")
            if simulated["mismatches"] or simulated["unknown"]:
                notes.append(f"{simulated['mismatches']} wrong and {simulated['unknown']} unknown bits, "
                             f"the first at cycle {simulated['first_error']}")
            if simulated["one_after"] != length:
                notes.append(f"the walking one came out after {simulated['one_after']} cycles"
                             if simulated["one_after"] >= 0 else "the walking one never came out")
        polarity = "inverted" if chain["invert"] else "true"
        verdict = "FAIL (" + "; ".join(notes) + ")" if notes else "PASS"
        print(f"chain {index} length {length} lockups {chain['lockups']} output {polarity}: {verdict}")
        failures += bool(notes)
    if returncode != 0 and not failures:
        raise CheckError(f"the simulator exited {returncode}, see {run_log}")
    if failures:
        raise CheckError(f"{failures} of {len(chains)} chains failed, see {run_log}")
    return len(chains), sum(chain["length"] for chain in chains)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("--design", required=True, help="design file of the level, such as design.json")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                        "verilog", "stdcell"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    try:
        chains, flops = check(arguments)
    except CheckError as error:
        print(f"scan check: FAIL: {error}")
        return 1
    print(f"scan check: PASS, {chains} chains of {flops} flops shifted in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
