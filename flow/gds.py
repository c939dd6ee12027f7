#!/usr/bin/env python3
"""GDS of the final DEF with the cell and SRAM layouts merged in."""
import argparse
import os
import re
import sys

import klayout.db as db

# sky130 cut layers (GDS layer, datatype)
CUT_LAYERS = {
    "mcon": (67, 44),
    "via": (68, 44),
    "via2": (69, 44),
    "via3": (70, 44),
    "via4": (71, 44),
}

VIA_PREFIX = "VIA_"

# In DEF routing a word after a point is a via name or one of these keywords
AFTER_POINT = re.compile(r"\)\s+([A-Za-z_][^\s()+;]*)")
ROUTING_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL"}


def fail(message):
    sys.exit(f"gds: {message}")


def scan_def(path):
    """Design name, component count and the via names the routing uses."""
    design = None
    components = None
    vias = set()
    routing = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            elif line.startswith(("NETS ", "SPECIALNETS ")):
                routing = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                routing = False
            elif routing and ")" in line:
                vias.update(AFTER_POINT.findall(line))
    if design is None or components is None:
        fail(f"{path} has no DESIGN or COMPONENTS line")
    return design, components, vias - ROUTING_KEYWORDS


def same_shapes(cell, other):
    layers = {cell.layout().get_info(index) for index in cell.layout().layer_indexes()}
    layers |= {other.layout().get_info(index) for index in other.layout().layer_indexes()}
    for info in layers:
        regions = []
        for side in (cell, other):
            index = side.layout().find_layer(info)
            regions.append(db.Region(side.begin_shapes_rec(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def read_library(paths):
    library = db.Layout()
    for path in paths:
        part = db.Layout()
        part.read(path)
        # The SRAM files carry the same bitcell and periphery cells under the
        # same names. Each is kept once, so a name drawn differently in two
        # files stops the run rather than losing one of the drawings.
        for cell in part.each_cell():
            kept = library.cell(cell.name)
            if kept is not None and not same_shapes(cell, kept):
                fail(f"{cell.name} differs between {path} and an earlier file")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        library.read(path, options)
    return library


def read_def(path, tech_file, lef_files, library):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given absolute: relative ones count from the DEF's folder,
    # and a tech LEF not found there drops every LEF via with a warning only.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False

    # Every cell and macro comes from the GDS libraries, none from LEF
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(path, options)
    return layout, technology


def routing_cuts(layout, top):
    """Cut shapes of the top-level wiring on each cut layer, library cells excluded."""
    indexes = {name: layout.find_layer(*number) for name, number in CUT_LAYERS.items()}
    placed = {}
    for inst in top.each_inst():
        placed[inst.cell_index] = placed.get(inst.cell_index, 0) + inst.size()
    counts = {}
    for name, index in indexes.items():
        if index is None:
            counts[name] = 0
            continue
        count = top.shapes(index).size()
        for cell_index, instances in placed.items():
            cell = layout.cell(cell_index)
            if cell.name.startswith(VIA_PREFIX):
                count += instances * cell.shapes(index).size()
        counts[name] = count
    return counts


def check_layout(layout, design, components, vias):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"top cells are {tops}, expected only {design}")
    top = layout.cell(design)

    instances = sum(inst.size() for inst in top.each_inst() if not inst.cell.name.startswith(VIA_PREFIX))
    if instances != components:
        fail(f"{instances} instances in the layout, {components} components in the DEF")

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty())
    if missing:
        fail("no layout for these cells:\n  " + "\n  ".join(missing))

    missing = sorted(name for name in vias if layout.cell(VIA_PREFIX + name) is None)
    if missing:
        fail("vias of the DEF missing from the layout:\n  " + "\n  ".join(missing))
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="tech LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    design, components, vias = scan_def(args.def_file)
    library = read_library(args.gds)
    layout, technology = read_def(args.def_file, args.tech, args.lef, library)
    top = check_layout(layout, design, components, vias)
    expected = routing_cuts(layout, top)

    # The GDS is written under another name and renamed once it has passed
    partial = args.gds_file + ".partial"
    options = technology.save_layout_options
    options.format = "GDS2"
    layout.write(partial, options)

    written = db.Layout()
    written.read(partial)
    counts = routing_cuts(written, written.cell(design))
    for name, count in counts.items():
        print(f"{name:5s} {count:10d} routing cuts")
    if counts != expected:
        fail(f"cuts in {partial} {counts} differ from the layout {expected}")
    if not sum(counts.values()):
        fail(f"{partial} has no vias")
    os.replace(partial, args.gds_file)
    print(f"{args.gds_file}: {components} instances, {len(vias)} via types, {layout.cells()} cells")


if __name__ == "__main__":
    main()
