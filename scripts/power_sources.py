# Bump feed points of the top's power grid

# Usage: DB=build/zcal_top/2_floorplan.odb openroad -python -exit scripts/power_sources.py
# Prints the [power] sources of signoff/zcal_top.toml: the chip's bumps are taken on a grid of
# PITCH_X by PITCH_Y um, VDD and VSS staggered by half a pitch, each fed on the M9 strap of its net
# nearest the bump.
import os
import sys

import odb
from openroad import Design, Tech

pitch_x = float(os.environ.get("PITCH_X", "57.6"))
pitch_y = float(os.environ.get("PITCH_Y", "48.0"))

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def straps(net_name):
    """Return the M9 straps of a net as (x centre, y low, y high) in um."""
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / units, box.yMin() / units, box.yMax() / units))
    return found


lines = []
for net, stagger in (("VDD", 0.0), ("VSS", 0.5)):
    available = straps(net)
    if not available:
        sys.exit(f"power_sources: no M9 straps on {net}")
    points = []
    y = pitch_y / 2 + stagger * pitch_y / 2
    while y < die.yMax() / units:
        x = pitch_x / 2 + stagger * pitch_x
        while x < die.xMax() / units:
            x_strap, low, high = min(available, key=lambda strap: abs(strap[0] - x))
            if low <= y <= high:
                points.append(f'["M9", {x_strap:.3f}, {y:.3f}]')
            x += pitch_x
        y += pitch_y
    print(f"power_sources: {len(points)} bumps on {net}", file=sys.stderr)
    lines.append(f"sources.{net} = [{', '.join(points)}]")
print("\n".join(lines))
