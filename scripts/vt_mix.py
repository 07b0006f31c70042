"""Vt mix of a placed or routed DEF: the SLVT and RVT shares of the standard cells.

Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) and macros are left out; the
clock network counts like any other logic.
"""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                    master = None
    return classes


def def_components(path):
    masters = collections.Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF files")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent")
    parser.add_argument("--min-rvt", type=float, required=True, help="percent")
    args = parser.parse_args()

    classes = lef_classes(args.lef)
    try:
        masters = def_components(args.def_file)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    counts = collections.Counter()
    unknown = []
    for master, count in masters.items():
        if master not in classes:
            if not master.startswith("fake"):
                unknown.append(master)
            continue
        if classes[master] in LEFT_OUT:
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            unknown.append(master)
            continue
        counts[FLAVOURS[match.group(1)]] += count

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} masters of no known flavour, such as {', '.join(sorted(unknown)[:3])}")
    total = sum(counts.values())
    if total == 0:
        failures.append("no standard cells")
        total = 1
    shares = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS.values()}

    print(f"{args.def_file}: {sum(counts.values())} standard cells, fill, decap and taps left out")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"  {flavour:5} {counts[flavour]:7d} {shares[flavour]:6.1f} %")
    if shares["SLVT"] > args.max_slvt:
        failures.append(f"SLVT {shares['SLVT']:.1f} % over {args.max_slvt:g} %")
    if shares["RVT"] < args.min_rvt:
        failures.append(f"RVT {shares['RVT']:.1f} % under {args.min_rvt:g} %")
    print("FAIL: " + "; ".join(failures) if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
