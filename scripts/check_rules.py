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
ACCESS_UM = 1.0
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
    """(layer, x0, y0, x1, y1) of each routed segment of a wire, boxes of its width."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found, layer, previous = [], None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, previous = decoder.getLayer(), None
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            if previous is not None and layer is not None and (x, y) != previous:
                half = layer.getWidth() // 2
                found.append((layer.getName(), min(x, previous[0]) - half, min(y, previous[1]) - half,
                              max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)
        elif opcode == odb.dbWireDecoder.RECT and previous is not None and layer is not None:
            rect = decoder.getRect()
            found.append((layer.getName(), previous[0] + rect[0], previous[1] + rect[1],
                          previous[0] + rect[2], previous[1] + rect[3]))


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
        for name, x0, y0, x1, y1 in segments(net.getWire()):
            length = max(x1 - x0, y1 - y0)
            if name.startswith("M") and name not in TRUNK and length > ACCESS_UM * units:
                low += 1
                examples.append(f"{net.getName()}:{name}:{length / units:.1f}um")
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
