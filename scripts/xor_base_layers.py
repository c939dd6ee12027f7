#!/usr/bin/env python3
"""Base-layer XOR of two GDS files of the block: every layer below mcon must match."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Wiring from mcon up, which a metal-only change may alter, and layers that
# carry only text or the cell boundary
ROUTING_LAYERS = {"mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}
TEXT_LAYERS = {"prBoundary", "text"}
NAME = re.compile(r"^\s*([A-Za-z0-9_]+)\.([A-Za-z0-9_]+)\s+-\s+(\d+)/(\d+)\s*$")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)@\d+\s*$")


def fail(message):
    print(f"xor: FAIL {message}")
    sys.exit(1)


def read_layer_list(path):
    """(layer, datatype) -> name from the kit's KLayout layer properties."""
    if not os.path.isfile(path):
        fail(f"layer list {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"layer list {path} cannot be read: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = NAME.match(entry.findtext("name") or "")
        source = SOURCE.match(entry.findtext("source") or "")
        if not name or not source:
            continue
        number = (int(source.group(1)), int(source.group(2)))
        if number != (int(name.group(3)), int(name.group(4))):
            fail(f"layer list {path}: {name.group(0).strip()} has source {source.group(0).strip()}")
        layers[number] = f"{name.group(1)}.{name.group(2)}"
    if not any(name.split(".")[0] == "poly" for name in layers.values()) or \
            not any(name.split(".")[0] == "mcon" for name in layers.values()):
        fail(f"layer list {path} has no poly or mcon layer")
    return layers


def is_base(name):
    return name.split(".")[0] not in ROUTING_LAYERS | TEXT_LAYERS


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def base_indexes(layout, numbers):
    """Layer index by (layer, datatype), for the base layers drawn in this layout."""
    indexes = {}
    for number in numbers:
        index = layout.find_layer(*number)
        if index is not None:
            indexes[number] = index
    return indexes


def placements(cell, carries):
    """Placements of child cells that carry base layers, as (name, transformation) keys."""
    keys = {}
    for inst in cell.each_inst():
        child = inst.cell
        if not carries(child):
            continue
        array = inst.cell_inst
        for trans in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
            key = (child.name, str(trans))
            keys.setdefault(key, []).append(inst.bbox())
    return keys


class Comparison:
    """Flattened base layers of two layouts, compared cell by cell.

    Where two cells of the same name hold the same placements of equal
    children and the same own shapes, their flattened layers are equal.
    Everything else (own shapes, placements that differ, children whose
    content differs) goes through a flat XOR, clipped to where it lies.
    """

    def __init__(self, first, second, numbers):
        self.layouts = (first, second)
        self.numbers = numbers
        self.indexes = (base_indexes(first, numbers), base_indexes(second, numbers))
        self.equal = {}
        self.carrying = ({}, {})

    def carries(self, side, cell):
        known = self.carrying[side]
        if cell.cell_index() not in known:
            known[cell.cell_index()] = any(not cell.bbox(index).empty() for index in self.indexes[side].values())
        return known[cell.cell_index()]

    def region(self, side, cell, number, clip=None, flat=True):
        index = self.indexes[side].get(number)
        if index is None or cell is None:
            return db.Region()
        if not flat:
            return db.Region(cell.shapes(index))
        if clip is None:
            return db.Region(cell.begin_shapes_rec(index))
        iterator = db.RecursiveShapeIterator(self.layouts[side], cell, index, clip, True)
        return db.Region(iterator) & clip

    def compare(self, name):
        """Differences per layer between the two flattened cells of this name."""
        if name in self.equal:
            return self.equal[name]
        cells = [layout.cell(name) for layout in self.layouts]
        counts = {}
        if cells[0] is None or cells[1] is None:
            for number in self.numbers:
                counts[number] = (self.region(0, cells[0], number) ^ self.region(1, cells[1], number)).count()
            self.equal[name] = counts
            return counts

        keys = [placements(cell, lambda child, side=side: self.carries(side, child)) for side, cell in enumerate(cells)]
        boxes = db.Region()
        for key in set(keys[0]) | set(keys[1]):
            here = [keys[side].get(key, []) for side in (0, 1)]
            if len(here[0]) != len(here[1]) or any(self.compare(key[0]).values()):
                for box in here[0] + here[1]:
                    boxes.insert(box)
        clip = boxes.merged()

        # Own shapes outside the clip, and everything flat inside it
        for number in self.numbers:
            own = self.region(0, cells[0], number, flat=False) ^ self.region(1, cells[1], number, flat=False)
            counts[number] = (own - clip).count()
            if not clip.is_empty():
                counts[number] += (self.region(0, cells[0], number, clip) ^ self.region(1, cells[1], number, clip)).count()
        self.equal[name] = counts
        return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDS (revision A)")
    parser.add_argument("second", help="GDS to compare (revision B)")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp"),
                        help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()

    layers = read_layer_list(args.layers)
    first = read_gds(args.first)
    second = read_gds(args.second)
    if first[0].dbu != second[0].dbu:
        fail(f"database units differ: {first[0].dbu} and {second[0].dbu}")
    if first[1].name != second[1].name:
        fail(f"top cells differ: {first[1].name} and {second[1].name}")

    # Layers drawn in either file that the list does not name are compared too
    drawn = set()
    for layout, _ in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    unknown = sorted(drawn - set(layers))
    base = sorted(number for number, name in layers.items() if is_base(name)) + unknown
    names = dict(layers)
    names.update({number: "not in the layer list" for number in unknown})

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "xor_base_layers.rpt")
    drawn_base = [number for number in base if any(layout.find_layer(*number) is not None for layout, _ in (first, second))]
    comparison = Comparison(first[0], second[0], drawn_base)
    counts = comparison.compare(first[1].name)
    differences = sum(counts.values())
    lines = [f"# {args.first} against {args.second}, top {first[1].name}",
             "# layer\tname\tdrawn_a\tdrawn_b\tdifferences"]
    for number in drawn_base:
        present = [int(layout.find_layer(*number) is not None) for layout, _ in (first, second)]
        lines.append(f"{number[0]}/{number[1]}\t{names[number]}\t{present[0]}\t{present[1]}\t{counts[number]}")
        print(lines[-1], flush=True)
    compared = len(drawn_base)
    skipped = sorted(f"{number[0]}/{number[1]}" for number in drawn if number in layers and not is_base(layers[number]))
    lines.append(f"# not compared (wiring, text, boundary): {' '.join(skipped)}")
    verdict = "PASS" if differences == 0 else "FAIL"
    lines.append(f"{verdict} {differences} differences on {compared} base layers drawn")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(0 if differences == 0 else 1)


if __name__ == "__main__":
    main()
