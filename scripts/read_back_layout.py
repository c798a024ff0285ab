#!/usr/bin/env python3
import collections
import re
import sys

import klayout.db as db


def layer_names(tech_file):
    """GDS layer and datatype to name, from the LEF/DEF map of the kit's KLayout technology."""
    text = open(tech_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"no layer map in {tech_file}")
    return names


def read_gds(path, names, out):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    out.append(f"gds_top_cells {' '.join(cell.name for cell in tops)}")
    top = tops[0]
    box = top.dbbox()
    out.append(f"gds_bbox_um {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")

    # Vias are cells of their own in the stream, so every cell is counted
    # here and the check compares only the masters of the database.
    placed = collections.Counter()
    for inst in top.each_inst():
        placed[inst.cell.name] += inst.size()
    for name, count in sorted(placed.items()):
        out.append(f"gds_cell_{name} {count}")
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    out.append(f"gds_empty_cells {' '.join(empty)}")

    labels = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        count = sum(1 for shape in top.shapes(index).each() if shape.is_text())
        if count:
            labels[name.replace(".LABEL", "")] += count
    for layer, count in sorted(labels.items()):
        out.append(f"gds_labels_{layer} {count}")


def read_lef(path, out):
    layout = db.Layout()
    layout.read(path)
    cells = [cell.name for cell in layout.each_cell()]
    out.append(f"lef_macros {' '.join(cells)}")
    macro = layout.cell(cells[0])
    box = macro.dbbox()
    out.append(f"lef_size_um {box.width():g} {box.height():g}")

    pins = collections.Counter()
    obstructions = collections.Counter()
    names = collections.defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer, _, purpose = info.name.partition(".")
        shapes = macro.shapes(index)
        if purpose == "PIN":
            pins[layer] += shapes.size()
        elif purpose == "OBS":
            obstructions[layer] += shapes.size()
        elif purpose == "LABEL":
            for shape in shapes.each():
                if shape.is_text():
                    names[layer].add(shape.text.string)
    supply = {"VDD", "VSS"}
    signal_names = set().union(*names.values()) - supply if names else set()
    out.append(f"lef_ports {len(signal_names)}")
    for layer in sorted(names):
        count = len(names[layer] - supply)
        if count:
            out.append(f"lef_port_layer_{layer} {count}")
        for pin in sorted(names[layer] & supply):
            out.append(f"lef_supply_{pin} {layer}")
    for layer, count in sorted(pins.items()):
        out.append(f"lef_pin_shapes_{layer} {count}")
    out.append(f"lef_obstruction_layers {' '.join(sorted(obstructions))}")
    for layer, count in sorted(obstructions.items()):
        out.append(f"lef_obstructions_{layer} {count}")


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: read_back_layout.py GDS LEF KLAYOUT_TECH GDS_RESULT LEF_RESULT")
    gds, lef, tech, gds_result, lef_result = sys.argv[1:]
    lines = []
    read_gds(gds, layer_names(tech), lines)
    open(gds_result, "w").write("\n".join(lines) + "\n")
    lines = []
    read_lef(lef, lines)
    open(lef_result, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
