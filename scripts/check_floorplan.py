#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import re
import sys

# orientation in the DEF for each macro, and the edge its pins face
PLAN = [
    (r"u_figbuf_(lo|hi)\.u_macro$", "fakeregfile_128x64", "FN", "east"),
    (r"g_bank\\?\[(\d*[02468])\\?\]\.u_side_[ab]\.u_macro$", "fakeram_256x64", "FN", "east"),
    (r"g_bank\\?\[(\d*[13579])\\?\]\.u_side_[ab]\.u_macro$", "fakeram_256x64", "N", "west"),
    (r"u_coeff\.u_macro$", "fakeram7_64x256", "FN", "east"),
]
PIN_EDGES = [
    (r"^s_fig_", "west"),
    (r"^m_shot\d+_", "east"),
    (r"^ring_", "north"),
    (r"^scan_", "south"),
    (r"^(clk_core|clk_ring|rst_core_n|rst_ring_n)$", "south"),
]
CORNER_PINS = {"clk_core", "clk_ring", "rst_core_n", "rst_ring_n"}
FLIPPED_X = {"FN", "S"}
REPEATER = re.compile(r"^(BUF|INV|HB)")


class Failures(list):
    def check(self, condition, text):
        if not condition:
            self.append(text)
        return condition


def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "x": (float(rect.group(1)) + float(rect.group(3))) / 2 if rect else 0.0,
                }
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "tap": "WELLTAP" in body,
                "pins": pins,
            }
    return cells


def sections(text):
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.S | re.M):
        yield match.group(1), [part.strip() for part in match.group(2).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+", text, re.M)]
    design = {"die": die, "rows": rows, "components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_layers": set()}
    for section, statements in sections(text):
        for statement in statements:
            words = statement.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
                design["components"][words[1]] = {
                    "master": words[2],
                    "x": float(place.group(2)) / scale if place else None,
                    "y": float(place.group(3)) / scale if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                layer = re.search(r"\+ LAYER (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
                design["pins"][words[1]] = {
                    "layer": layer.group(1) if layer else None,
                    "x": float(place.group(2)) / scale if place else None,
                    "y": float(place.group(3)) / scale if place else None,
                    "net": re.search(r"\+ NET (\S+)", statement).group(1),
                }
            elif section == "NETS":
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            elif section == "SPECIALNETS":
                design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
            elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
                rect = [float(value) / scale for value in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement).groups()]
                density = re.search(r"PARTIAL ([\d.]+)", statement)
                design["blockages"].append({
                    "rect": rect,
                    "soft": "SOFT" in words,
                    "density": float(density.group(1)) if density else None,
                })
    return design


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def box_of(component, cell):
    swapped = component["orient"] in {"W", "E", "FW", "FE"}
    width, height = (cell["height"], cell["width"]) if swapped else (cell["width"], cell["height"])
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_outline(design, cells, settings, failures, tolerance):
    die = design["die"]
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"])]
    core[3] += float(settings["row_height"])
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    target = float(settings["core_aspect_ratio"])
    failures.check(abs(ratio - target) <= 0.01 * target, f"core aspect ratio {ratio:.3f}, planned {target} east-west")
    used = 0.0
    for component in design["components"].values():
        cell = cells[component["master"]]
        if not re.match(r"(FILLER|DECAP)", component["master"]):
            used += cell["width"] * cell["height"]
    utilization = used / (width * height)
    planned = float(settings["core_utilization"])
    failures.check(planned - tolerance[0] <= utilization <= planned + tolerance[1],
                   f"utilization {100 * utilization:.1f}% lies outside {100 * (planned - tolerance[0]):.0f}% to {100 * (planned + tolerance[1]):.0f}%")
    print(f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {width:.2f} x {height:.2f} um "
          f"(ratio {ratio:.3f}), utilization {100 * utilization:.1f}% with taps and macros")
    return core


def check_macros(design, cells, settings, core, failures):
    halo = float(settings["macro_halo"])
    keepout = float(settings["macro_pin_keepout"])
    macros = {name: component for name, component in design["components"].items() if cells[component["master"]]["block"]}
    planned = set()
    for name, component in sorted(macros.items()):
        rule = [entry for entry in PLAN if re.search(entry[0], name) and entry[1] == component["master"]]
        if not failures.check(len(rule) == 1, f"macro {name} ({component['master']}) is not in the plan"):
            continue
        planned.add(name)
        _, _, orient, facing = rule[0]
        failures.check(component["orient"] == orient, f"macro {name} is {component['orient']}, planned {orient}")
        cell = cells[component["master"]]
        signal_x = [pin["x"] for pin in cell["pins"].values() if pin["use"] == "SIGNAL"]
        pin_side_low = max(signal_x) < cell["width"] / 2
        faces_east = pin_side_low == (component["orient"] in FLIPPED_X)
        failures.check((facing == "east") == faces_east, f"macro {name} has its pins facing {'east' if faces_east else 'west'}, planned {facing}")
        box = box_of(component, cell)
        failures.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                       f"macro {name} leaves the core")
        ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        for other, other_component in macros.items():
            if other != name:
                failures.check(overlap(ring, box_of(other_component, cells[other_component["master"]])) == 0,
                               f"macros {name} and {other} overlap within the halo")
        intruders = [inst for inst, placed in design["components"].items()
                     if inst not in macros and not cells[placed["master"]]["tap"] and placed["x"] is not None
                     and overlap(ring, box_of(placed, cells[placed["master"]])) > 1e-6]
        failures.check(not intruders, f"{len(intruders)} cells lie in the halo of {name}, such as {intruders[:3]}")
        pin_edge = box[2] + halo if faces_east else box[0] - halo
        bands = [blockage for blockage in design["blockages"] if blockage["density"] is not None
                 and blockage["rect"][1] < box[3] and blockage["rect"][3] > box[1]
                 and (abs(blockage["rect"][0] - pin_edge) < 1.0 if faces_east else abs(blockage["rect"][2] - pin_edge) < 1.0)]
        if failures.check(bands, f"macro {name} has no keep-out band on its pin side"):
            band = bands[0]["rect"]
            failures.check(band[2] - band[0] >= keepout - 0.01, f"the keep-out band of {name} is {band[2] - band[0]:.2f} um wide, set {keepout}")
            area = sum(overlap(band, box_of(placed, cells[placed["master"]])) for placed in design["components"].values()
                       if placed["x"] is not None and not cells[placed["master"]]["block"])
            density = 100 * area / ((band[2] - band[0]) * (band[3] - band[1]))
            failures.check(density <= bands[0]["density"] + 5, f"the keep-out band of {name} is {density:.0f}% full, set {bands[0]['density']:.0f}%")
    kinds = collections.Counter(component["master"] for name, component in macros.items() if name in planned)
    failures.check(kinds["fakeregfile_128x64"] == 2 and kinds["fakeram7_64x256"] == 1 and kinds["fakeram_256x64"] % 2 == 0
                   and kinds["fakeram_256x64"] > 0, f"the plan's macros are not all there: {dict(kinds)}")
    # a channel lies between each pair of queue columns, so one bank alone has none
    channels = kinds["fakeram_256x64"] // 4
    mouths = [blockage for blockage in design["blockages"] if blockage["soft"]]
    failures.check(len(mouths) >= 2 * channels, f"{len(mouths)} soft blockages at {channels} queue channel mouths")
    print(f"macros: {len(planned)} placed by the plan with halos of {halo} um and pin-side bands of {keepout} um, "
          f"{len(mouths)} channel-mouth blockages")


def check_pins(design, settings, failures):
    die = design["die"]
    reach = float(settings["corner_pin_reach"])
    top_layer = int(settings["signal_layers"].split("-")[1][1:])
    counts = collections.Counter()
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            failures.check(pin["layer"] == "M9", f"supply pin {name} is on {pin['layer']}, not M9")
            continue
        edges = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        edge = min(edges, key=edges.get)
        wanted = [side for pattern, side in PIN_EDGES if re.search(pattern, name.replace("\\", ""))]
        if failures.check(wanted, f"port {name} has no planned edge"):
            failures.check(edge == wanted[0], f"port {name} is on the {edge} edge, planned {wanted[0]}")
        failures.check(int(pin["layer"][1:]) <= top_layer, f"port {name} is on {pin['layer']}, above the signal layers")
        if name in CORNER_PINS:
            distance = ((pin["x"] - die[0]) ** 2 + (pin["y"] - die[1]) ** 2) ** 0.5
            failures.check(distance <= reach, f"port {name} lies {distance:.2f} um from the southwest corner")
        counts[edge] += 1
    print("pins: " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


def check_layers(design, settings, failures):
    low, high = (int(layer[1:]) for layer in settings["signal_layers"].split("-"))
    failures.check(high == 7, f"signals route up to M{high}, planned M7")
    failures.check({"M8", "M9"} <= design["supply_layers"], "the grid lacks M8 or M9 straps")
    print(f"layers: signals M{low} to M{high}, supply straps on {', '.join(sorted(design['supply_layers'], key=lambda l: int(l[1:])))}")


def check_chains(design, cells, settings, failures):
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port is not None and pin.startswith(("clk_", "scan_in", "scan_en")):
                    drivers[net] = ("PIN", pin)
            elif cells[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    loads = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and drivers.get(net) != (inst, pin):
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            net = pins_of[driver[0]].get("CLK" if master.startswith("ICG") else "A")
        return None

    scan_flops = {inst for inst, component in components.items() if component["master"].startswith("SDF")}
    plain = [inst for inst, component in components.items() if re.match(r"DFF", component["master"])]
    failures.check(all(components[inst]["master"].startswith("DFFASRHQN") for inst in plain),
                   "plain flops other than the reset synchronizers' are left off the chains")
    # buffers and inverters that repair put on a chain's nets are followed
    def behind_repeaters(net):
        reached = [net]
        for depth in range(6):
            for inst, pin in [load for each in list(reached) for load in loads.get(each, [])]:
                output = pins_of[inst].get("Y")
                if REPEATER.match(components[inst]["master"]) and output not in reached:
                    reached.append(output)
        return reached

    def scan_loads(net):
        return [(inst, pin) for each in behind_repeaters(net) for inst, pin in loads.get(each, [])
                if pin == "SI" or (pin == "D" and components[inst]["master"].startswith("DLL"))]

    def driving_flop(net):
        for _ in range(4):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            master = components[driver[0]]["master"]
            if re.match(r"(SDF|DFF)", master):
                return driver[0]
            if not REPEATER.match(master):
                return None
            net = pins_of[driver[0]].get("A")
        return None

    # scan_en reaches every scan flop and clock gate through a tree of buffers
    fanout = int(settings["max_fanout"])
    enable = design["pins"]["scan_en"]["net"]
    tree = behind_repeaters(enable)
    widest = max(len(loads.get(net, [])) for net in tree)
    failures.check(widest <= fanout, f"a net of the scan_en tree drives {widest} pins, more than {fanout}")
    enabled = {inst for net in tree for inst, pin in loads.get(net, []) if pin == "SE"}
    gates = {inst for inst, component in components.items() if component["master"].startswith("ICG")}
    failures.check(scan_flops | gates <= enabled, f"{len((scan_flops | gates) - enabled)} scan flops or clock gates miss scan_en")
    print(f"scan_en: {len(tree) - 1} buffers, at most {widest} pins a net, {len(enabled)} enables")

    lengths = []
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        lockups = 0
        changes = 0
        clock = None
        latch_clock = None
        while net is not None:
            following = scan_loads(net)
            if not following:
                break
            inst, pin = following[0]
            if components[inst]["master"].startswith("DLL"):
                lockups += 1
                latch_clock = clock
                net = pins_of[inst].get("Q")
                continue
            if inst in seen:
                failures.append(f"chain {chain} loops back at {inst}")
                break
            seen.add(inst)
            last = inst
            domain = clock_of(inst)
            if clock is not None and domain != clock:
                changes += 1
                failures.check(latch_clock == clock, f"chain {chain} changes from {clock} to {domain} at {inst} without a lockup latch")
            latch_clock = None
            clock = domain
            length += 1
            net = pins_of[inst].get("QN")
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        gate = drivers.get(out_net, (None,))[0]
        reached = behind_repeaters(net)
        reaches = out_net in reached or (gate is not None and gate != "PIN" and
                                         any(pins_of[gate].get(pin) in reached for pin in ("A", "B")))
        failures.check(reaches, f"chain {chain} does not reach scan_out[{chain}]")
        if length:
            source = driving_flop(pins_of[last].get("D"))
            failures.check(source is None or clock_of(source) == clock_of(last),
                           f"chain {chain} ends on {last}, the first stage of a synchronizer")
        failures.check(lockups == changes, f"chain {chain} has {lockups} lockup latches for {changes} clock changes")
        lengths.append(length)
        print(f"chain {chain}: {length} flops, {changes} clock changes, {lockups} lockup latches")
    failures.check(len(lengths) == 8 and all(lengths), f"{sum(1 for length in lengths if length)} chains, 8 planned")
    failures.check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    failures.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the common settings, then the level's")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization-tolerance", nargs=2, type=float, default=[0.01, 0.06],
                        help="how far the placed utilization may lie below and above the planned one")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    core = check_outline(design, cells, settings, failures, args.utilization_tolerance)
    check_macros(design, cells, settings, core, failures)
    check_pins(design, settings, failures)
    check_layers(design, settings, failures)
    check_chains(design, cells, settings, failures)
    for failure in failures:
        print("FAIL " + failure)
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
