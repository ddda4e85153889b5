import os
import re
import sys

import klayout.db as db

# The kit ships no layout for its fakeram macros, so their cells stay empty and sign-off reads them as
# black boxes.
ALLOWED_EMPTY = re.compile(r"fakeram7_\w+$")


def cell_gds(kit, blocks):
    files = [os.path.join(kit, "gds", name) for name in sorted(os.listdir(os.path.join(kit, "gds")))
             if re.match(r"asap7sc7p5t_28_(R|L|SL)_\d+a?\.gds$", name)]
    files += [os.path.join("build", block, "final.gds") for block in blocks]
    return files


def layer_widths(tech_lef):
    widths, layer = {}, None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return widths


# KLayout joins a wire's first or last segment into its neighbour where that segment is shorter than half
# the wire's width and has an extension of its own, and the neighbour then loses its end extension, which
# the database keeps. Every segment of such a wire is drawn again as a rectangle, as the DEF gives it: the
# half width at each end unless the point has its own extension.
def short_wire_boxes(def_text, widths, layers):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)[1])
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", def_text, re.M | re.S)[1]
    boxes = []
    for path in re.split(r"\n\s+(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER) ", nets)[1:]:
        words = re.findall(r"\([^)]*\)|\S+", path.split(" + ")[0].split(";")[0])
        layer, last, segments = words[0], None, []
        for word in words[1:]:
            if word.startswith("("):
                x, y, *extension = word.split()[1:-1]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y), *map(int, extension))
                if last and last[:2] != point[:2]:
                    segments.append((layer, *sorted([last, point])))
                last = point
            elif re.match(r"VIA(\d)(\d)", word):
                low, high = re.match(r"VIA(\d)(\d)", word).groups()
                layer = f"M{high}" if layer == f"M{low}" else f"M{low}"
                last = last[:2]
        half = {name: round(widths[name] * units / 2) for name in widths}
        ends = (segments[0], segments[-1]) if segments else ()
        if not any(abs(b[0] - a[0]) + abs(b[1] - a[1]) < half[name] and len(a + b) > 4 for name, a, b in ends):
            continue
        for name, low, high in segments:
            before, after = (point[2] if len(point) > 2 else half[name] for point in (low, high))
            if low[1] != high[1]:
                boxes.append((layers[name], low[0] - half[name], low[1] - before, high[0] + half[name], high[1] + after))
            else:
                boxes.append((layers[name], low[0] - before, low[1] - half[name], high[0] + after, high[1] + half[name]))
    return units, boxes


def stream(level, top, blocks):
    kit = os.environ["KIT"]
    level_dir = os.path.join("build", level)

    # LEF paths are made absolute: relative ones would count from the DEF's folder, and the GDS would
    # lose its vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = os.environ["LEFS"].split() + [os.path.join("build", block, f"{block}.lef") for block in blocks]
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(os.path.join(level_dir, "final.def"), options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"final.def has no cell {top}")
    vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not vias:
        sys.exit("the DEF was read without vias: check the LEF paths")

    layers = {f"M{index}": layout.layer(number, 0) for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], 1)}
    with open(os.path.join(level_dir, "final.def")) as file:
        units, boxes = short_wire_boxes(file.read(), layer_widths(lefs[0]), layers)
    scale = 1 / (units * layout.dbu)
    for layer, *corners in boxes:
        top_cell.shapes(layer).insert(db.Box(*(round(value * scale) for value in corners)))
    print(f"{len(boxes)} segments of wires with a short end segment drawn again")

    # CELLS FROM THEIR GDS
    # The DEF reader fills each cell from its LEF. Those cells are cleared and taken from the kit's GDS and,
    # at the top, from each hardened block's own GDS, which carries the kit's cells again unchanged.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in cell_gds(kit, blocks):
        if not os.path.exists(gds):
            sys.exit(f"missing GDS {gds}")
        layout.read(gds, gds_options)

    # Only the design's own tree is kept, so that library cells it never uses stay out.
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(top).copy_tree(layout.cell(top))

    errors = []
    for cell in final.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != top and cell.parent_cells() == 0:
            errors.append(f"orphan cell {cell.name}")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(1)

    instances = sum(1 for _ in final.cell(top).each_inst())
    print(f"{top}: {instances} instances, {len(vias)} via cells, {final.cells()} cells")
    output = os.path.join(level_dir, "final.gds")
    final.write(output + ".partial.gds")
    os.replace(output + ".partial.gds", output)


if __name__ == "__main__":
    stream(sys.argv[1], sys.argv[1], sys.argv[2:])
