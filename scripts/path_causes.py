"""Sort a placement's failing setup paths by unit and cause.

Reads the table that the detailed placement stage writes before its setup repair
(6_detail_place.before_repair.paths.tsv: one path for each failing endpoint) and prints, for
each pair of start and end units, the endpoints, the worst slack and the cause of each path:

  distance  the start lies more than --far um (Manhattan) from the end, or the nets take more
            than --wire of the path's data time
  fanout    else, a net on the path drives more than --fanout loads
  depth     else: the path's cell stages alone
"""

import argparse
import collections
import csv
import sys

COLUMNS = ["slack_ps", "start", "end", "stages", "max_fanout", "net_ps", "data_ps", "distance_um"]


def unit(name):
    """The unit of a pin or port: the instance path's first level, and a lane's two."""
    if "/" not in name:
        return "(port)"
    parts = name.split("/")[0].split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def cause(row, far, wire, fanout):
    data = float(row["data_ps"])
    if float(row["distance_um"]) > far or (data > 0 and float(row["net_ps"]) / data > wire):
        return "distance"
    if int(row["max_fanout"]) > fanout:
        return "fanout"
    return "depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--far", type=float, default=100.0)
    parser.add_argument("--wire", type=float, default=0.25)
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--examples", type=int, default=1, help="worst paths printed for each group")
    args = parser.parse_args()

    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            print(f"{args.table}: columns {reader.fieldnames}, expected {COLUMNS}", file=sys.stderr)
            return 1
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        try:
            float(row["slack_ps"]), int(row["stages"]), int(row["max_fanout"])
            float(row["net_ps"]), float(row["data_ps"]), float(row["distance_um"])
        except (TypeError, ValueError):
            print(f"{args.table}:{number}: unreadable line {row}", file=sys.stderr)
            return 1
        if float(row["slack_ps"]) > 0:
            print(f"{args.table}:{number}: slack {row['slack_ps']} is not a failing path", file=sys.stderr)
            return 1

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(unit(row["start"]), unit(row["end"]))].append(row)
    causes = collections.Counter(cause(row, args.far, args.wire, args.fanout) for row in rows)

    print(f"{len(rows)} failing endpoints; by cause: "
          + ", ".join(f"{name} {causes[name]}" for name in ("depth", "fanout", "distance")))
    print(f"{'start unit':<20} {'end unit':<20} {'ends':>6} {'worst':>8} {'depth':>6} {'fanout':>6} {'dist':>6} {'stages':>7}")
    order = sorted(groups.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1]))
    for (start, end), members in order:
        count = collections.Counter(cause(row, args.far, args.wire, args.fanout) for row in members)
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        print(f"{start:<20} {end:<20} {len(members):>6} {float(worst['slack_ps']):>8.1f} {count['depth']:>6} "
              f"{count['fanout']:>6} {count['distance']:>6} {max(int(row['stages']) for row in members):>7}")
    if args.examples:
        print()
        for (start, end), members in order:
            for row in sorted(members, key=lambda row: float(row["slack_ps"]))[: args.examples]:
                print(f"{row['slack_ps']:>7} ps  {row['start']} -> {row['end']}: {row['stages']} stages, "
                      f"fanout {row['max_fanout']}, nets {row['net_ps']} of {row['data_ps']} ps, "
                      f"{row['distance_um']} um, {cause(row, args.far, args.wire, args.fanout)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
