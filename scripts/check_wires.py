# Wire shapes of M4 to M7

import argparse
import sys

import klayout.db as db

# Layer, GDS number, routing direction, minimum width and pitch in nm
LAYERS = [("M4", 40, "horizontal", 24, 48), ("M5", 50, "vertical", 24, 48),
          ("M6", 60, "horizontal", 32, 64), ("M7", 70, "vertical", 32, 64)]
# Gap at a line end, to a line end on the same or an adjacent track (M4.S.2 to M7.S.4)
TIP_GAP = 40
# Line ends up to this long are a wire's short edge; straps and pads of up to 0.5 um count too
TIP_LENGTH = 500


def stop(message):
    """A check that cannot run fails, with status 2 apart from the status 1 of faults found."""
    print(f"check_wires: ERROR {message}")
    sys.exit(2)


def tip_gaps(tips, horizontal, pitch, scale):
    """Pairs of facing line ends on one track or adjacent tracks closer than TIP_GAP, as (gap, x, y)."""
    reach = int(round(((pitch) ** 2 + TIP_GAP ** 2) ** 0.5 / scale)) + 1
    pairs = tips.space_check(reach, False, db.Metrics.Euclidian, 80)
    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if horizontal:
            along = (first.p1.x, second.p1.x)
            across = (sorted((first.p1.y, first.p2.y)), sorted((second.p1.y, second.p2.y)))
        else:
            along = (first.p1.y, second.p1.y)
            across = (sorted((first.p1.x, first.p2.x)), sorted((second.p1.x, second.p2.x)))
        gap = abs(along[0] - along[1]) * scale
        apart = max(across[0][0] - across[1][1], across[1][0] - across[0][1], 0) * scale
        if 0 < gap < TIP_GAP and apart < pitch:
            centre = pair.bbox().center()
            found.append((gap, centre.x * scale / 1000, centre.y * scale / 1000))
    return found


def main():
    parser = argparse.ArgumentParser(description="bends and line-end gaps of M4 to M7 over a whole layout")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the layout's only top cell")
    parser.add_argument("--layers", default="M4,M5,M6,M7", help="the layers to check, all present in the layout")
    parser.add_argument("--show", type=int, default=10, help="places listed per layer and rule")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        stop(f"no top cell in {args.gds}")
    scale = layout.dbu * 1000
    print(f"check_wires: {args.gds}, top cell {top.name}, {layout.dbu * 1000:g} nm a unit")

    errors = 0
    names = args.layers.split(",")
    if not names or any(name not in [layer[0] for layer in LAYERS] for name in names):
        stop(f"--layers takes some of {', '.join(layer[0] for layer in LAYERS)}, not {args.layers}")
    for name, number, direction, width, pitch in LAYERS:
        if name not in names:
            continue
        index = layout.find_layer(number, 0)
        if index is None:
            stop(f"layer {name} ({number}/0) missing from {args.gds}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        region.merge()
        if region.is_empty():
            stop(f"layer {name} is empty")

        # Inner corners: a wire of one layer may not bend, and a pad may not stand out of its wire
        bends = region.corners_dots(90.0, 90.0)
        horizontal = direction == "horizontal"

        # Line ends: edges across the routing direction
        edges = region.edges()
        across = edges.with_angle(90, False) if horizontal else edges.with_angle(0, False)
        tips = across.with_length(0, int(TIP_LENGTH / scale) + 1, False)
        gaps = tip_gaps(tips, horizontal, pitch, scale)

        least = min((gap for gap, _, _ in gaps), default=None)
        print(f"check_wires: {name} {region.count()} polygons, {tips.count()} line ends, "
              f"{bends.count()} bends, {len(gaps)} line-end gaps under {TIP_GAP} nm"
              + (f" (least {least:.1f} nm)" if least is not None else ""))
        for count, edge in enumerate(bends.each()):
            if count >= args.show:
                break
            print(f"  {name} bend at {edge.p1.x * scale / 1000:.3f} {edge.p1.y * scale / 1000:.3f} um")
        for gap, x, y in sorted(gaps)[:args.show]:
            print(f"  {name} line-end gap {gap:.1f} nm at {x:.3f} {y:.3f} um")
        errors += bends.count() + len(gaps)

    print(f"check_wires: {'PASS' if errors == 0 else 'FAIL'} {errors} faults")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # noqa: BLE001
        stop(f"{type(error).__name__}: {error}")
    sys.exit(status)
