#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# route_gate.py
# Landing gate on the routed database's figures
# ------------------------------------------------------------------------------
"""Reads the figures that route_gate.tcl wrote for each mode and fails on
any miss that the list of open items does not name."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# Items judged once, in the session of the first mode
LAYOUT_ITEMS = ("macros:legal", "placement:legal", "grid:pins",
                "routing:unrouted", "routing:partly_routed", "routing:rules")


class Unreadable(Exception):
    pass


def read_config(path):
    """Design name and {mode: [SDC files]} of a sign-off configuration."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not modes:
        raise Unreadable(f"{path} names no [[mode]]")
    return config.get("name", Path(path).stem), modes


def read_figures(path):
    """{item: (value, evidence)} of one session's file."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unreadable(f"{path}: not three fields: {line!r}")
        figures[fields[0]] = (fields[1], fields[2])
    return figures


def read_pending(path, design):
    """[(check, item pattern, key, reason)] of the rows for this design."""
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        name, check, item = (key.split(":", 2) + ["", ""])[:3]
        if check and wildcard(name, design):
            rows.append((check, item or "*", key, reason.strip()))
    return rows


def wildcard(pattern, name):
    """Only * is special, since item names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def number(item, text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{item}: no figure in {text!r}") from None


def judge(config, folder, pending):
    design, modes = read_config(config)
    first = next(iter(modes))
    sessions = {mode: read_figures(Path(folder) / f"{mode}.tsv") for mode in modes}

    # Expected items
    expected = []
    for mode, figures in sessions.items():
        corners = figures.get("corners", ("", ""))[1].split()
        if not corners:
            raise Unreadable(f"{mode}: no corners in the figures")
        expected += [(mode, f"sdc:read/{mode}"), (mode, f"constrained:endpoints/{mode}")]
        expected += [(mode, f"slack:{kind}/{mode}/{corner.upper()}")
                     for corner in corners for kind in ("setup", "hold")]
    expected += [(first, item) for item in LAYOUT_ITEMS]

    # An endpoint is unconstrained only where no mode times it.
    untimed = {mode: set(sessions[mode].get(f"constrained:endpoints/{mode}", ("", ""))[1].split())
               for mode in modes}
    nowhere = set.intersection(*untimed.values())

    rows = read_pending(pending, design)
    results = []
    for mode, item in expected:
        if item not in sessions[mode]:
            raise Unreadable(f"{mode}: no figure for {item}")
        value, evidence = sessions[mode][item]
        if item.startswith("slack:"):
            if value == "none":
                failed, shown = True, "no path"
            else:
                slack = number(item, value)
                failed, shown = slack < 0, f"{slack:.2f} ps"
        elif item.startswith("constrained:"):
            number(item, value)
            names = sorted(untimed[mode] & nowhere)
            failed, shown = bool(names), str(len(names))
            evidence = " ".join(names[:10])
        else:
            count = number(item, value)
            failed, shown = count > 0, f"{count:g}"
        check, _, name = item.partition(":")
        row = next((row for row in rows if row[0] == check and wildcard(row[1], name)), None)
        verdict = "fail" if failed and not row else "open" if failed else "pass"
        results.append((item, shown, verdict, evidence, row[2] if failed and row else ""))

    # Misses come last, next to the count, where a log's tail shows them.
    order = {"pass": 0, "open": 1, "fail": 2}
    results.sort(key=lambda result: order[result[2]])
    width = max(len(item) for item, *_ in results)
    for item, shown, verdict, evidence, key in results:
        print(f"{verdict:5} {item:{width}} {shown:>10}  {evidence}" + (f" (listed as {key})" if key else ""))

    # Sign-off may still fail under a row that the flow's figures pass.
    used = {key for *_, key in results}
    for check, pattern, key, _ in rows:
        judged = [item for item, *_ in results
                  if item.partition(":")[0] == check and wildcard(pattern, item.partition(":")[2])]
        if judged and key not in used:
            print(f"note: {key} covers nothing that fails in the flow's figures")
    failed = sum(verdict == "fail" for _, _, verdict, *_ in results)
    opened = sum(verdict == "open" for _, _, verdict, *_ in results)
    print(f"route gate: {len(results)} items, {failed} failed, {opened} open")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--figures", help="folder of the MODE.tsv files")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--list-modes", action="store_true",
                        help="print MODE:SDC[,SDC] for each mode and stop")
    arguments = parser.parse_args()
    try:
        if arguments.list_modes:
            print(" ".join(f"{mode}:{','.join(files)}" for mode, files in read_config(arguments.config)[1].items()))
            return 0
        if not arguments.figures:
            parser.error("--figures is needed")
        return 0 if judge(arguments.config, arguments.figures, arguments.pending) else 1
    except Unreadable as error:
        print(f"route gate: cannot read a figure: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
