#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_gds.py
# Routed DEF streamed to GDS with the kit's cell layouts
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# Words that follow a point in DEF routing and are no via names
ROUTING_WORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STYLE", "ROUTED",
                 "FIXED", "COVER", "NOSHIELD", "USE", "WEIGHT", "SOURCE", "PROPERTY"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def_names(def_file):
    """Cells that the DEF's components use, and vias that its wires use."""
    masters = set()
    vias = set()
    section = None
    after_point = re.compile(r"\)\s+([A-Za-z_][\w\[\]]*)")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("END "):
                section = None
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
            elif section in ("NETS", "SPECIALNETS"):
                vias.update(after_point.findall(line))
    return masters, vias - ROUTING_WORDS


def main():
    arguments = parse_arguments()

    # LEF paths are given in full. The technology file's own are relative to
    # the DEF's folder, and a DEF streamed from elsewhere loses its vias with
    # only a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    used, vias = read_def_names(arguments.def_file)

    # The kit's layouts take the place of the LEF abstracts of the same name.
    drawn = set()
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge_options)

    missing = sorted(used - drawn)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        print(f"merge_gds: no layout for {len(refused)} cells: {' '.join(refused[:10])}", file=sys.stderr)
        return 1

    # Unused library cells came in as top cells of their own.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Vias take their layers from the technology LEF. Without it the DEF
    # still streams, with warnings only, but the wires lose their vias.
    lost = sorted(name for name in vias if layout.cell(f"VIA_{name}") is None)
    if lost:
        print(f"merge_gds: {len(lost)} vias of the DEF did not stream: {' '.join(lost[:10])}", file=sys.stderr)
        return 1

    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"merge_gds: {arguments.out}, {len(used)} cells, "
          f"{len(missing)} without layout ({' '.join(missing)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
