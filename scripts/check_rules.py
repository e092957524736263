# Manufacturability rule check

# Usage: LEVEL=zcal_dac DB=build/zcal_dac/6_final.odb ROUTED=1 openroad -python -exit scripts/check_rules.py
# Prints three counts, each of which must be zero, and exits 1 otherwise: wire on reserved
# tracks, clock trunk segments below the trunk layers, and padded cells without their site
# of padding on each side.

import os
import sys

import odb
from openroad import Design, Tech

LEVEL = os.environ["LEVEL"]
RESERVED = ["M6"] if LEVEL == "zcal_dac" else ["M6", "M7"]
TRUNK = {"M5", "M6"} if LEVEL == "zcal_dac" else {"M6", "M7"}
# A clock segment below the trunk layers within this distance of one of the net's pins is pin access.
# The nearest free M5 track can be half a strap pitch (2.4 um) from a pin.
ACCESS_UM = 3.0
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def report(name, count, examples):
    print(f"count {name} {count}" + (f"  e.g. {', '.join(examples[:3])}" if examples else ""), flush=True)
    return count


def reserved_bands(block, tech):
    """{layer: (first, period, half width, horizontal)} from each layer's track grid."""
    bands = {}
    for name in RESERVED:
        layer = block.getDataBase().getTech().findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            sys.exit(f"check_rules: FAIL no track grid on {name}")
        horizontal = layer.getDirection() == "HORIZONTAL"
        positions = grid.getGridY() if horizontal else grid.getGridX()
        bands[name] = (positions[0], 5 * (positions[1] - positions[0]), layer.getWidth() // 2, horizontal)
    return bands


def on_reserved(bands, layer, x0, y0, x1, y1):
    if layer not in bands:
        return False
    first, period, half, horizontal = bands[layer]
    low, high = (y0, y1) if horizontal else (x0, x1)
    index = -(-(low - half - first) // period)
    centre = first + index * period
    return centre - half < high and centre + half > low


def segments(wire):
    """(layer, x0, y0, x1, y1) of each metal shape of a wire: segments, via enclosures and patches."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                found.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return found


def is_sink(iterm):
    """A clock pin of a register, clock gate or memory: the end of the tree."""
    master = iterm.getInst().getMaster()
    if master.getType() == "BLOCK":
        return True
    return iterm.getMTerm().getSigType() == "CLOCK" or iterm.isClocked()


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["DB"])
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    print(f"check_rules: {LEVEL} from {os.environ['DB']}", flush=True)
    bands = reserved_bands(block, tech)

    # Wire on reserved tracks, supply stripes and routed signal and clock wires alike
    hits, examples, routed = 0, [], 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                name = box.getTechLayer().getName()
                if on_reserved(bands, name, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    hits += 1
                    examples.append(f"{net.getName()}:{name}")
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        for name, x0, y0, x1, y1 in segments(wire):
            if on_reserved(bands, name, x0, y0, x1, y1):
                hits += 1
                examples.append(f"{net.getName()}:{name}")
    print(f"info  {routed} nets with routed wire", flush=True)
    failures = report("reserved_track_wires", hits, examples)
    if os.environ.get("ROUTED") == "1" and routed == 0:
        print("FAIL  the database was given as routed but holds no routed wire", flush=True)
        failures += 1

    # Clock trunk segments below the trunk layers: clock nets that drive no sink directly
    trunks, low, examples = 0, 0, []
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() or iterm.getIoType() == "INPUT"]
        if not loads or any(is_sink(iterm) for iterm in loads):
            continue
        trunks += 1
        reach = ACCESS_UM * units
        pins = [iterm.getAvgXY()[1:] for iterm in net.getITerms()]
        pins += [bterm.getFirstPinLocation()[1:] for bterm in net.getBTerms()]
        for name, x0, y0, x1, y1 in segments(net.getWire()):
            if not name.startswith("M") or name in TRUNK:
                continue
            if any(x0 >= px - reach and x1 <= px + reach and y0 >= py - reach and y1 <= py + reach for px, py in pins):
                continue
            low += 1
            examples.append(f"{net.getName()}:{name}:{max(x1 - x0, y1 - y0) / units:.1f}um")
    print(f"info  {trunks} clock trunk nets above the leaf level", flush=True)
    failures += report("trunk_segments_below_trunk_layers", low, examples)

    # Padded cells without one free site on each side, against their neighbours in the row
    missing, examples, checked = 0, [], 0
    sites = {row.getOrigin()[1]: row.getSite().getWidth() for row in block.getRows()}
    placed = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getName().startswith(SKIPPED_CELLS) or "TAP" in master.getName():
            continue
        box = inst.getBBox()
        placed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), padded(master), inst.getName()))
    for y, cells in placed.items():
        cells.sort()
        site = sites.get(y)
        for index, (x0, x1, pad, name) in enumerate(cells):
            if not pad:
                continue
            checked += 1
            if site is None:
                missing += 1
                examples.append(f"{name}:off-row")
                continue
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if (left is not None and x0 - left < site) or (right is not None and right - x1 < site):
                missing += 1
                examples.append(name)
    print(f"info  {checked} padded cells checked", flush=True)
    failures += report("missing_padding", missing, examples)

    print(f"check_rules: {'PASS' if failures == 0 else 'FAIL'}", flush=True)
    sys.exit(0 if failures == 0 else 1)


def padded(master):
    name = master.getName()
    return len(master.getMTerms()) >= 5 or name.startswith("SDF") or name.startswith("ICG")


main()
