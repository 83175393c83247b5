#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_changes.py
# Instances an ECO layout changed against its base
# ------------------------------------------------------------------------------

"""Compares the components of two DEF files and fails when the instances
added, resized or moved exceed the given share of the base's instances, or
when any instance of the base is gone.

Fill, taps and decaps are left out on both sides, since the rounds take
fill out and put it back around their edits.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_(SL|L|R)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Name to (master, placement) for every component of a DEF."""
    found = {}
    inside = False
    ended = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match:
                raise ValueError(f"{path}: unread component line")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            found[name] = (master, place.group(2, 3, 4) if place else None)
    if not ended:
        raise ValueError(f"{path}: no whole COMPONENTS section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=4.0, help="highest share changed, in percent")
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    try:
        base = components(args.base)
        eco = components(args.eco)
    except (OSError, ValueError) as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        return 2

    def logic(cells):
        return {name: entry for name, entry in cells.items() if not PHYSICAL.match(entry[0])}

    base_logic = logic(base)
    eco_logic = logic(eco)
    added = [name for name in eco_logic if name not in base_logic]
    removed = [name for name in base_logic if name not in eco_logic]
    resized, swapped, moved = [], [], []
    for name, (master, place) in eco_logic.items():
        if name not in base_logic:
            continue
        base_master, base_place = base_logic[name]
        if master != base_master:
            if VT.sub("", master) == VT.sub("", base_master):
                swapped.append(name)
            else:
                resized.append(name)
        if place != base_place:
            moved.append(name)
    changed = set(added) | set(resized) | set(swapped) | set(moved)
    share = 100.0 * len(changed) / len(base_logic)
    fill_kept = sum(1 for name, entry in base.items()
                    if PHYSICAL.match(entry[0]) and eco.get(name) == entry)
    fill_base = len(base) - len(base_logic)

    lines = [
        f"base instances     {len(base_logic):8d}  (fill, taps and decaps left out)",
        f"added              {len(added):8d}",
        f"resized            {len(resized):8d}",
        f"Vt swapped         {len(swapped):8d}",
        f"moved              {len(moved):8d}",
        f"removed            {len(removed):8d}",
        f"changed            {len(changed):8d}  {share:.2f}% of the base, limit {args.limit:g}%",
        f"fill and taps kept {fill_kept:8d}  of {fill_base}",
    ]
    verdict = "PASS"
    if removed:
        verdict = f"FAIL: {len(removed)} instances of the base are gone, first {removed[0]}"
    elif share > args.limit:
        verdict = f"FAIL: {share:.2f}% of the instances changed, over {args.limit:g}%"
    elif not base_logic:
        verdict = "FAIL: the base has no instances"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
