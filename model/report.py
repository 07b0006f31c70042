import argparse
import random
import sys

from .cooktown_frac import Model
from .fields import (SUBFIELD, FIGURES, Trapezoid, band_height, coeff_record,
                     header_record)
from .gen_cases import (DUAL_LANES, LANES, PATTERN_TALL, PATTERN_WORKLOAD,
                        Case, decompressor_order, default_tables, evaluate,
                        patterns_case, segment_files, small_coefficients,
                        tall_case, workload_subfields)
from .sequencer import first_band

HEIGHTS = (False, True)


def height_name(double_bands):
    return "double" if double_bands else "single"


# shots and mean settle of the case's segments of one pattern, by height
def segment_settle(build, lanes, pattern):
    case = build(lanes)
    lines, totals = segment_files(case, evaluate(case))
    found = {}
    for segment, total in zip(case.segments, totals):
        if segment.pattern == pattern:
            shots = total & 0xFFFFFF
            found[segment.double_bands] = (shots, (total >> 32) / shots)
    return found


# the workload's twelve subfields from a core reset, in either band height
def workload_settle(lanes, double_bands):
    tables = default_tables(double_bands=double_bands)
    case = Case("workload", ring_words=[tables.ring_word()], lanes=lanes)
    workload_subfields(case, range(1, 13), double_bands, last=True)
    delivered = evaluate(case).model.delivered
    mean = sum(item.out().settle for item in delivered) / len(delivered)
    return len(delivered), mean


def extra_sweeps(figure_sets, double_bands, seed=None):
    schedule = None if seed is None else random.Random(seed)
    model = Model(LANES, schedule)
    model.update(default_tables(double_bands=double_bands).ring_word())
    rng = random.Random(3)
    for index_x, figures in figure_sets:
        model.feed(header_record(index_x, 1))
        model.feed(coeff_record(small_coefficients(rng)))
        for figure in figures:
            model.feed(figure.record())
    model.feed(header_record(0, 1))
    model.advance()
    return model.status().extra_sweeps


def short_figures(index_x, per_band, double_bands):
    height = band_height(double_bands)
    x0, y0 = SUBFIELD * index_x, SUBFIELD
    return [Trapezoid(y0 + height * band + 1000, y0 + height * band + 1200,
                      x0 + 300 + 480 * number, x0 + 400 + 480 * number)
            for band in range(SUBFIELD // height)
            for number in range(per_band)]


# The largest number of figures in every band, none crossing a band line,
# sent band by band in key order, for which three subfields back to back
# need no further sweep under the eager schedule and three others.
def exact_order_density(double_bands):
    best = 0
    for per_band in range(FIGURES - 8, FIGURES + 5):
        figure_sets = [(index_x, short_figures(index_x, per_band,
                                               double_bands))
                       for index_x in (1, 2, 3)]
        if any(extra_sweeps(figure_sets, double_bands, seed)
               for seed in (None, 0, 1, 2)):
            break
        best = per_band
    return best


# three 1 um contact arrays back to back, as in the patterns case
def contact_arrays(double_bands):
    height = band_height(double_bands)
    figure_sets = []
    for index_x in (1, 2, 3):
        x0, y0 = SUBFIELD * index_x, SUBFIELD
        figures = [Trapezoid(y0 + 500 + 2000 * row, y0 + 1500 + 2000 * row,
                             x0 + 500 + 2000 * column,
                             x0 + 1500 + 2000 * column)
                   for row in range(32) for column in range(32)]
        figure_sets.append((index_x, decompressor_order(figures, index_x, 1,
                                                        height)))
    per_band = [0] * (SUBFIELD // height)
    for figure in figure_sets[0][1]:
        per_band[first_band(figure, SUBFIELD, height)] += 1
    return max(per_band), extra_sweeps(figure_sets, double_bands)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="print the model's settle and density figures of both "
                    "band heights")
    parser.parse_args(argv)

    print("mean settle per shot in ns, default tables")
    for lanes in (LANES, DUAL_LANES):
        tall = segment_settle(tall_case, lanes, PATTERN_TALL)
        for double_bands in HEIGHTS:
            shots, mean = tall[double_bands]
            print(f"  LANES={lanes} tall, {height_name(double_bands)} bands "
                  f"(case segment, {shots} shots): {mean:.1f}")
        for double_bands in HEIGHTS:
            shots, mean = workload_settle(lanes, double_bands)
            print(f"  LANES={lanes} workload, {height_name(double_bands)} "
                  f"bands (12 subfields from a reset, {shots} shots): "
                  f"{mean:.1f}")
        shots, mean = segment_settle(patterns_case, lanes,
                                     PATTERN_WORKLOAD)[True]
        print(f"  LANES={lanes} workload, double bands (patterns segment, "
              f"{shots} shots): {mean:.1f}")

    print("exact-order density, figures a band before a further sweep")
    for double_bands in HEIGHTS:
        height = band_height(double_bands)
        density = exact_order_density(double_bands)
        contacts, sweeps = contact_arrays(double_bands)
        print(f"  {height_name(double_bands)} bands of {height} units: "
              f"{density} a band ({1000 * density / height:.0f} per 1,000 "
              f"units of height); 1 um contact array {contacts} a band, "
              f"{sweeps} extra sweeps in three arrays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
