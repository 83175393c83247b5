#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_views.py
# Timing models of the two revisions compared
# ------------------------------------------------------------------------------

"""The views check of each revision writes, for every model, the model's
clock-to-output on dac_valid and setup on each sym_ input beside the same
figures timed on the layout. The model holds no clock period or
uncertainty, so between the revisions a model figure may move only as the
layout's does.
"""

import argparse
import sys

TOLERANCE = 1.0


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"compare_views: {path}:{number} not understood: {line.rstrip()}")
            corner, item, pin, model, layout = fields
            try:
                figures[(corner, item, pin)] = (float(model), float(layout))
            except ValueError:
                sys.exit(f"compare_views: {path}:{number} not understood: {line.rstrip()}")
    if not figures:
        sys.exit(f"compare_views: {path} is empty")
    return figures


def read_period(path):
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["period", "core_clk"]:
                return float(fields[2])
    sys.exit(f"compare_views: {path} gives no period")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="work folder of the base views")
    parser.add_argument("--eco", required=True, help="work folder of the ECO views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    failures = 0
    for mode in arguments.modes:
        base = read_figures(f"{arguments.base}/check_{mode}.tsv")
        eco = read_figures(f"{arguments.eco}/check_{mode}.tsv")
        if base.keys() != eco.keys():
            print(f"compare_views: FAIL the {mode} figures of the two revisions cover different pins")
            failures += 1

        for corner in sorted({key[0] for key in base}, reverse=True):
            periods = [read_period(f"{folder}/model_{mode}_{corner}.tsv")
                       for folder in (arguments.base, arguments.eco)]
            keys = sorted(key for key in base.keys() & eco.keys() if key[0] == corner)
            setup = [key for key in keys if key[1] == "setup"]
            output = [key for key in keys if key[1] == "clock_to_output"]

            moved = max((abs((eco[key][0] - base[key][0]) - (eco[key][1] - base[key][1]))
                         for key in keys), default=None)
            if moved is None:
                print(f"compare_views: FAIL no {mode} {corner} figures to compare")
                failures += 1
                continue

            worst_base = max(setup, key=lambda key: base[key][0])
            worst_eco = max(setup, key=lambda key: eco[key][0])
            largest = max(setup, key=lambda key: abs(eco[key][0] - base[key][0]))
            print(f"compare_views: {mode} {corner} at {periods[0]:.1f} and {periods[1]:.1f} ps: "
                  f"worst sym_ setup {base[worst_base][0]:.1f} ps ({worst_base[2]}) and "
                  f"{eco[worst_eco][0]:.1f} ps ({worst_eco[2]}), largest change "
                  f"{eco[largest][0] - base[largest][0]:+.1f} ps on {largest[2]}")
            for key in output:
                print(f"compare_views: {mode} {corner} clock-to-output of {key[2]}: "
                      f"{base[key][0]:.1f} and {eco[key][0]:.1f} ps")
            if moved > TOLERANCE:
                print(f"compare_views: FAIL a {mode} {corner} model figure moved {moved:.2f} ps "
                      "more than the layout's between the revisions")
                failures += 1

    if failures:
        sys.exit(f"compare_views: {failures} checks failed")
    print("compare_views: PASS")


if __name__ == "__main__":
    main()
