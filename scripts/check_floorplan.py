import os
import re
import sys
import traceback
from pathlib import Path

import odb

UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 1100
BANK_PIN_LAYERS = {"M4", "M6"}
ROUTING_LAYER = {"stash_bank": "M6", "helene_stm": "M7"}
SCAN_FLOP_GROWTH_UM2 = 0.0729  # SDFHx1 over DFFHQNx1
NORTH_GROUPS = ("lookup_", "ahb_")
SOUTH_GROUPS = ("fill_", "wb_")
SPINE_GROUPS = {"scan_in": "south", "scan_en": "south", "mbist_en": "south", "clk": "south", "rst_n": "south",
                "scan_out": "north", "mbist_done": "north", "mbist_fail": "north", "hclk": "north", "hresetn": "north"}


class Report:
    def __init__(self):
        self.failures = []

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def expect(self, condition, item, detail):
        print(f"{'PASS' if condition else 'FAIL'} {item}: {detail}")
        if not condition:
            self.failures.append(item)


def read_settings(path):
    """The `set NAME VALUE` lines of a flow configuration; any other line is an error."""
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = re.sub(r"\s*;#.*$", "", line).strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) (\{[^}]*\}|\S+)", text)
        if not match:
            raise RuntimeError(f"{path}:{number}: cannot read '{line}'")
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        yield inst


def pin_shapes(term):
    for pin in term.getBPins():
        for box in pin.getBoxes():
            yield box


def check_bank(block, settings, report):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    halo = float(settings["macro_halo"])

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {inst.getMaster().getName(): inst for inst in macros}
    report.expect(len(macros) == 2 and set(by_master) == {"fakeram7_64x256", "fakeram7_64x28"},
                  "macros", ", ".join(sorted(by_master)) or "none")
    data = by_master.get("fakeram7_64x256")
    index = by_master.get("fakeram7_64x28")
    if data is None or index is None:
        return
    data_box = box_um(block, data.getBBox())
    index_box = box_um(block, index.getBBox())
    report.expect(data.getOrient() == "MY", "orientation/data", f"{data.getOrient()}, planned MY (pins toward the east)")
    report.expect(abs(data_box[0] - core[0]) < 0.01, "position/data", f"west edge at {data_box[0]:.3f}, core at {core[0]:.3f}")
    report.expect(index.getOrient() == "R0", "orientation/index", f"{index.getOrient()}, planned R0 (pins toward the slot logic)")
    report.expect(index_box[0] > data_box[2] and index_box[2] < core[2],
                  "position/index", f"x {index_box[0]:.2f} to {index_box[2]:.2f}, between the data SRAM and the east edge")
    for inst in macros:
        report.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"fixed/{inst.getName()}",
                      inst.getPlacementStatus())

    # KEEP-OUTS
    keepouts = []
    for inst in macros:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        keepouts.append((max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3])))
    intruders = [inst.getName() for inst in standard_cells(block)
                 if inst.isPlaced() and any(overlap(box_um(block, inst.getBBox()), k) > 1e-6 for k in keepouts)]
    report.expect(not intruders, "keepouts", f"{len(intruders)} cells inside a macro keep-out of {halo} um"
                  + (f", first {intruders[0]}" if intruders else ""))

    # UTILIZATION
    # Standard cells (taps included) over the core less macros and keep-outs; flops that are not scan flops
    # yet are counted at the size of their scan twin.
    cells = list(standard_cells(block))
    area = sum(microns(block, c.getMaster().getWidth()) * microns(block, c.getMaster().getHeight()) for c in cells)
    plain_flops = sum(1 for c in cells if c.getMaster().getName().startswith("DFFHQN"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - sum((k[2] - k[0]) * (k[3] - k[1]) for k in keepouts)
    target = float(settings["utilization"])
    placed = area / free_area
    with_scan = (area + plain_flops * SCAN_FLOP_GROWTH_UM2) / free_area
    report.figure("core_um", f"{core[2] - core[0]:.3f}x{core[3] - core[1]:.3f}")
    report.figure("utilization_placed_pct", f"{100 * placed:.1f}")
    report.figure("utilization_with_scan_pct", f"{100 * with_scan:.1f}")
    report.expect(abs(target - 0.52) < 1e-9, "utilization/setting", f"flow target {target}")
    report.expect(abs(with_scan - target) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{100 * with_scan:.1f}% with scan flops ({100 * placed:.1f}% as placed), target {100 * target:.0f}%"
                  f" +- {100 * UTILIZATION_TOLERANCE:.0f}")

    # PINS
    wrong_side = []
    wrong_layer = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in pin_shapes(term)}
            report.expect(layers == {"M6"}, f"supply_pins/{term.getName()}", ", ".join(sorted(layers)) or "none")
            continue
        shapes = list(pin_shapes(term))
        if not shapes:
            wrong_side.append(term.getName())
        for box in shapes:
            if abs(microns(block, box.xMax()) - die[2]) > 0.001:
                wrong_side.append(term.getName())
            if box.getTechLayer().getName() not in BANK_PIN_LAYERS:
                wrong_layer.append(term.getName())
    report.expect(not wrong_side, "pins/east", f"{len(wrong_side)} signal pins off the east edge"
                  + (f", first {wrong_side[0]}" if wrong_side else ""))
    report.expect(not wrong_layer, "pins/layers", f"{len(wrong_layer)} signal pins off M4 and M6"
                  + (f", first {wrong_layer[0]}" if wrong_layer else ""))


def check_top(block, settings, report):
    die = box_um(block, block.getDieArea())
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "stash_bank"]
    report.expect(len(banks) == 8, "banks", f"{len(banks)} instances of stash_bank")
    if len(banks) != 8:
        return

    # ORIENTATION AND COLUMNS
    middle = (die[0] + die[2]) / 2
    west = sorted((b for b in banks if box_um(block, b.getBBox())[2] <= middle), key=lambda b: b.getBBox().yMin())
    east = sorted((b for b in banks if box_um(block, b.getBBox())[0] >= middle), key=lambda b: b.getBBox().yMin())
    report.expect(len(west) == 4 and len(east) == 4, "pairs", f"{len(west)} west, {len(east)} east")
    for pair, (left, right) in enumerate(zip(west, east)):
        report.expect(left.getName() == f"u_bank{2 * pair}" and right.getName() == f"u_bank{2 * pair + 1}",
                      f"pair{pair}/names", f"{left.getName()} west, {right.getName()} east")
        report.expect(left.getOrient() == "R0", f"orientation/{left.getName()}", left.getOrient())
        report.expect(right.getOrient() == "MY", f"orientation/{right.getName()}", right.getOrient())

    # CHANNELS AND SPINE
    for column, members in (("west", west), ("east", east)):
        for lower, upper in zip(members, members[1:]):
            gap = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
            report.expect(0 <= gap <= CHANNEL_LIMIT_UM, f"channel/{lower.getName()}-{upper.getName()}",
                          f"{gap:.2f} um, limit {CHANNEL_LIMIT_UM}")
    spine = min(microns(block, e.getBBox().xMin()) for e in east) - max(microns(block, w.getBBox().xMax()) for w in west)
    report.figure("spine_width_um", f"{spine:.2f}")
    step = float(settings["column_grid"])
    report.expect(abs(spine - float(settings["spine_width"])) <= step / 2 + 0.001, "spine",
                  f"{spine:.2f} um, planned {settings['spine_width']} on a {step} um grid")

    # PINS
    spine_left = max(microns(block, w.getBBox().xMax()) for w in west)
    spine_right = min(microns(block, e.getBBox().xMin()) for e in east)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        shapes = list(pin_shapes(term))
        if not shapes:
            report.expect(False, f"pins/{name}", "not placed")
            continue
        box = shapes[0]
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        north = abs(y - die[3]) < 1.0
        south = abs(y - die[1]) < 1.0
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SPINE_GROUPS:
            good = (north if SPINE_GROUPS[base] == "north" else south) and spine_left <= x <= spine_right
        elif name.startswith(NORTH_GROUPS):
            good = north
        elif name.startswith(SOUTH_GROUPS):
            good = south
        else:
            good = False
        if not good:
            report.expect(False, f"pins/{name}", f"at ({x:.2f}, {y:.2f})")
    report.expect(True, "pins/sides", "every pin checked against its edge")


def trace_chains(block):
    """Flop counts of the chains that start at scan_in ports, through buffers and inverters."""
    lengths = {}
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in"):
            continue
        net = term.getNet()
        count = 0
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            following = None
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("SDF") and pin == "SI":
                    count += 1
                    output = iterm.getInst().findITerm("QN")
                    following = output.getNet() if output else None
                    break
                if master.startswith(("BUF", "INV", "HB")) and iterm.isInputSignal():
                    following = iterm.getInst().findITerm("Y").getNet()
            net = following
        lengths[term.getName()] = count
    return lengths


def main():
    if len(sys.argv) < 2:
        raise RuntimeError("usage: openroad -python -exit scripts/check_floorplan.py LEVEL [DATABASE]")
    level = sys.argv[1]
    path = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("build") / level / "place.odb"
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    settings = read_settings(Path("flow/config") / f"{level}.tcl")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    report = Report()

    # ROUTING LAYERS
    expected = ROUTING_LAYER[level]
    report.expect(settings.get("top_routing_layer") == expected, "routing_layer",
                  f"flow routes up to {settings.get('top_routing_layer')}, plan {expected}")

    if level == "stash_bank":
        check_bank(block, settings, report)
    else:
        check_top(block, settings, report)

    # SCAN CHAINS
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    if scan_flops:
        lengths = trace_chains(block)
        report.figure("scan_flops", scan_flops)
        report.figure("longest_chain", max(lengths.values(), default=0))
        report.expect(sum(lengths.values()) == scan_flops, "chains/stitched",
                      f"{sum(lengths.values())} of {scan_flops} scan flops on chains from scan_in")
        report.expect(all(n <= CHAIN_LIMIT for n in lengths.values()), "chains/length",
                      f"longest {max(lengths.values(), default=0)}, limit {CHAIN_LIMIT}")
    else:
        print("NOTE chains: no scan flops yet, chain length not judged")

    print(f"CHECK {'FAIL' if report.failures else 'PASS'} {level} ({len(report.failures)} failed)")
    return 1 if report.failures else 0


# OpenROAD's Python returns 0 after an exception or sys.exit, so the status is forced here.
try:
    status = main()
except BaseException:
    traceback.print_exc()
    print("CHECK FAIL: the check could not run")
    status = 2
sys.stdout.flush()
os._exit(status)
