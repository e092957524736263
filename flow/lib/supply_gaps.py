# Supply via stacks at line-end gaps

import bisect
import math
import os
import sys
from collections import defaultdict

import klayout.db as kdb
import odb
from openroad import Design, Tech

sys.path.insert(0, "scripts")
from check_rules import metal_shapes, wire_geometry  # noqa: E402

SOURCE = os.environ["IN"]
TARGET = os.environ["OUT"]
REPORT = os.environ["REPORT"]

# Gap at a line end, to a line end on the same or an adjacent track (M4.S.2 to M7.S.4), in nm
TIP_GAP = 40
TIP_LENGTH = 500
LAYERS = ["M4", "M5", "M6", "M7"]
# The vias of a core grid stack from an M2 rail to an M5 strap that are taken out, by their lower layer. The
# rail keeps its VIA23 and M3 piece, so that no supply metal is cut off and the extraction does not change.
STACK_BOTTOMS = ("M3", "M4")
# Largest landing piece of a stack, in um
PIECE_SIZE = 0.5


def via_pads(via, x, y):
    """{layer: (x0, y0, x1, y1)} of a via's metal at a place."""
    pads = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            pads[layer.getName()] = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    return pads


def supply_vias(block):
    """(net name, swire box, via, centre) of every via of the supply nets."""
    found = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                found.append((net.getName(), box, via, tuple(box.getViaXY())))
    return found


def wire_boxes(block):
    """{layer: [box]} of the wires and patches of every net, the supply straps and the port pins."""
    boxes = defaultdict(list)
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            patches = [patch[1:] for patch in wire_geometry(wire)[2]]
            for name, x0, y0, x1, y1 in metal_shapes(wire) + patches:
                boxes[name].append(kdb.Box(x0, y0, x1, y1))
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    boxes[box.getTechLayer().getName()].append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    boxes[box.getTechLayer().getName()].append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def layer_region(boxes, layer_name, vias, removed):
    """The merged metal of one layer, less the removed vias."""
    region = kdb.Region()
    for box in boxes[layer_name]:
        region.insert(box)
    for index, (_, _, via, (x, y)) in enumerate(vias):
        if index in removed:
            continue
        pad = via_pads(via, x, y).get(layer_name)
        if pad is not None:
            region.insert(kdb.Box(*pad))
    region.merge()
    return region


def tip_gaps(region, horizontal, pitch, units):
    """Facing line ends on one track or adjacent tracks closer than TIP_GAP, as edge pairs."""
    nm = units / 1000
    edges = region.edges()
    across = edges.with_angle(90, False) if horizontal else edges.with_angle(0, False)
    tips = across.with_length(0, int(TIP_LENGTH * nm) + 1, False)
    reach = int(((pitch / nm) ** 2 + TIP_GAP ** 2) ** 0.5 * nm) + 1
    found = []
    for pair in tips.space_check(reach, False, kdb.Metrics.Euclidian, 80).each():
        first, second = pair.first, pair.second
        if horizontal:
            along = abs(first.p1.x - second.p1.x)
            spans = (sorted((first.p1.y, first.p2.y)), sorted((second.p1.y, second.p2.y)))
        else:
            along = abs(first.p1.y - second.p1.y)
            spans = (sorted((first.p1.x, first.p2.x)), sorted((second.p1.x, second.p2.x)))
        apart = max(spans[0][0] - spans[1][1], spans[1][0] - spans[0][1], 0)
        if 0 < along < TIP_GAP * nm and apart < pitch:
            found.append(pair)
    return found


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(SOURCE)
    block = design.getBlock()
    db_tech = block.getDataBase().getTech()
    units = block.getDbUnitsPerMicron()
    vias = supply_vias(block)
    boxes = wire_boxes(block)

    # Stacks from a rail to a strap, by net and centre, and the rail that each stands on
    stacks = defaultdict(list)
    for index, (net, _, via, centre) in enumerate(vias):
        if via.getBottomLayer().getName() in STACK_BOTTOMS:
            stacks[(net, centre)].append(index)
    # pdngen draws a stack's landing pieces as shapes of their own, small and centred on it
    rails = defaultdict(set)
    rail_of = {}
    pieces = defaultdict(list)
    by_row = defaultdict(list)
    for key in stacks:
        by_row[key[0]].append((key[1][1], key[1][0], key))
    for rows in by_row.values():
        rows.sort()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer_name = box.getTechLayer().getName()
                small = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) <= PIECE_SIZE * units
                rows = by_row[net.getName()]
                start = bisect.bisect_left(rows, (box.yMin(),))
                for _, x, key in rows[start:bisect.bisect_right(rows, (box.yMax(), math.inf))]:
                    if not box.xMin() <= x <= box.xMax():
                        continue
                    if layer_name == "M2":
                        rails[box].add(key)
                        rail_of[key] = box
                    elif layer_name == "M4" and small:
                        pieces[key].append(box)
    print(f"supply_gaps: {len(vias)} supply vias, {len(stacks)} stacks from the rails", flush=True)

    lines = []
    summaries = []
    removed = set()
    removed_pieces = []
    for layer_name in LAYERS:
        layer = db_tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            continue
        horizontal = layer.getDirection() == "HORIZONTAL"
        positions = sorted(grid.getGridY() if horizontal else grid.getGridX())
        pitch = positions[1] - positions[0]

        # Take out the stack whose pad makes a line end too close to another
        region = layer_region(boxes, layer_name, vias, removed)
        gaps = tip_gaps(region, horizontal, pitch, units)
        taken = 0
        for pair in gaps:
            for key, members in stacks.items():
                if members[0] in removed:
                    continue
                pads = [via_pads(vias[index][2], *vias[index][3]).get(layer_name) for index in members]
                touched = any(pad is not None and any(kdb.Box(*pad).contains(edge.p1) and kdb.Box(*pad).contains(edge.p2)
                                                      for edge in (pair.first, pair.second)) for pad in pads)
                if not touched:
                    continue
                rail = rail_of.get(key)
                if rail is None or len(rails[rail] - {key}) < 2:
                    lines.append(f"{layer_name} kept the stack of {key[0]} at {key[1][0] / units:.3f} {key[1][1] / units:.3f} um, "
                                 "the last ones on its rail")
                    continue
                removed.update(members)
                removed_pieces.extend(pieces[key])
                rails[rail].discard(key)
                taken += 1
                lines.append(f"{layer_name} removed the stack of {key[0]} at {key[1][0] / units:.3f} {key[1][1] / units:.3f} um")

        # Count what is left, which the wire-shape check on the GDS reports too
        left = tip_gaps(layer_region(boxes, layer_name, vias, removed), horizontal, pitch, units) if taken else gaps
        summary = f"{layer_name}: {len(gaps)} line-end gaps under {TIP_GAP} nm, {taken} stacks removed, {len(left)} left"
        print(f"supply_gaps: {summary}", flush=True)
        summaries.append(summary)
        for pair in left:
            centre = pair.bbox().center()
            lines.append(f"{layer_name} gap left at {centre.x / units:.3f} {centre.y / units:.3f} um")

    for index in sorted(removed):
        odb.dbSBox.destroy(vias[index][1])
    for box in removed_pieces:
        odb.dbSBox.destroy(box)
    odb.write_db(block.getDataBase(), TARGET)
    with open(REPORT, "w") as handle:
        handle.write("".join(line + "\n" for line in summaries + lines))
    print(f"supply_gaps: {len(removed)} vias and {len(removed_pieces)} landing pieces removed, wrote {TARGET}", flush=True)


main()
