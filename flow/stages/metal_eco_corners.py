"""Corner spacing between the touched nets' new wires and every other shape, with a keep-out for each miss.

The router checks corner-to-corner spacing among its own nets but not against the held nets' special wires, so
a new wire can end diagonally closer to a held wire's corner than the layer's LEF58_CORNERSPACING allows. Each
such corner gets a keep-out square on its layer, which the next routing session avoids.
"""

import collections
import math
import os
import re
import sys

import odb

build_dir = os.environ.get("BUILD_DIR", "build/eco")
tech_lef = os.environ["TECH_LEF"]
routed_path = f"{build_dir}/7_eco_routed.odb"
keepout_path = f"{build_dir}/7_eco_keepouts.txt"
for path in (routed_path, tech_lef, f"{build_dir}/7_eco_touched.txt"):
    if not os.path.exists(path):
        sys.exit(f"metal_eco_corners: missing {path}")

# corner spacing of each metal layer, in microns
spacing_um = {}
layer = None
with open(tech_lef) as stream:
    text = stream.read()
for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
    rule = re.search(r'LEF58_CORNERSPACING\s+"\s*CORNERSPACING[^"]*?SPACING\s+([0-9.]+)', match.group(2), re.S)
    if rule:
        spacing_um[match.group(1)] = float(rule.group(1))
if not spacing_um:
    sys.exit(f"metal_eco_corners: no corner spacing read from {tech_lef}")

database = odb.dbDatabase.create()
odb.read_db(database, routed_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(f"{build_dir}/7_eco_touched.txt") as stream:
    touched = set(stream.read().split())


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() is not None]


def boxes(net):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found += via_boxes(via, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            else:
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        return found
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                point = path_shape.point
                found += via_boxes(shape.getTechVia() or shape.getVia(), point.getX(), point.getY())
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


new_shapes = []
for name in touched:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"metal_eco_corners: no net {name}")
    new_shapes += [(name,) + shape for shape in boxes(net) if shape[0] in spacing_um]
if not new_shapes:
    sys.exit("metal_eco_corners: the touched nets have no wire")

# other shapes near the new ones, bucketed by micron
margin = int(dbu)
left = min(shape[2] for shape in new_shapes) - margin
bottom = min(shape[3] for shape in new_shapes) - margin
right = max(shape[4] for shape in new_shapes) + margin
top = max(shape[5] for shape in new_shapes) + margin
buckets = collections.defaultdict(list)
for net in block.getNets():
    if net.getName() in touched:
        continue
    for shape in boxes(net):
        layer_name, x1, y1, x2, y2 = shape
        if layer_name not in spacing_um or x2 < left or x1 > right or y2 < bottom or y1 > top:
            continue
        for column in range(x1 // margin, x2 // margin + 1):
            for row in range(y1 // margin, y2 // margin + 1):
                buckets[(layer_name, column, row)].append((net.getName(),) + shape)

# A corner counts only where it is a convex corner of its net's merged shapes: no shape of the same net may
# cover a point just outside it, beside either edge or on the diagonal.
new_by_net = collections.defaultdict(list)
for name, layer_name, x1, y1, x2, y2 in new_shapes:
    new_by_net[(name, layer_name)].append((x1, y1, x2, y2))


def covered(shapes, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in shapes)


def convex(shapes, corner_x, corner_y, toward_x, toward_y):
    return not any(covered(shapes, corner_x + toward_x * along_x, corner_y + toward_y * along_y)
                   for along_x, along_y in ((1, -1), (-1, 1), (1, 1)))


def same_net_near(net_name, layer_name, x, y):
    keys = {(layer_name, (x + step_x) // margin, (y + step_y) // margin) for step_x in (-1, 1) for step_y in (-1, 1)}
    return [shape[2:] for key in keys for shape in buckets.get(key, []) if shape[0] == net_name]


misses = {}
for name, layer_name, x1, y1, x2, y2 in new_shapes:
    limit = spacing_um[layer_name] * dbu
    reach = int(limit) + 1
    for column in range((x1 - reach) // margin, (x2 + reach) // margin + 1):
        for row in range((y1 - reach) // margin, (y2 + reach) // margin + 1):
            for other, _, ox1, oy1, ox2, oy2 in buckets.get((layer_name, column, row), []):
                gap_x = max(ox1 - x2, x1 - ox2)
                gap_y = max(oy1 - y2, y1 - oy2)
                if gap_x <= 0 or gap_y <= 0 or math.hypot(gap_x, gap_y) >= limit:
                    continue
                corner_x = ox1 if ox1 >= x2 else ox2
                corner_y = oy1 if oy1 >= y2 else oy2
                own_x = x2 if ox1 >= x2 else x1
                own_y = y2 if oy1 >= y2 else y1
                toward_x = 1 if own_x == x2 else -1
                toward_y = 1 if own_y == y2 else -1
                if not convex(new_by_net[(name, layer_name)], own_x, own_y, toward_x, toward_y):
                    continue
                if not convex(same_net_near(other, layer_name, corner_x, corner_y), corner_x, corner_y,
                              -toward_x, -toward_y):
                    continue
                misses[(layer_name, corner_x, corner_y)] = (name, other, math.hypot(gap_x, gap_y) / dbu)

with open(keepout_path, "a") as stream:
    for (layer_name, corner_x, corner_y), (name, other, gap) in sorted(misses.items()):
        half = int(2 * spacing_um[layer_name] * dbu)
        stream.write(f"{layer_name} {corner_x - half} {corner_y - half} {corner_x + half} {corner_y + half}\n")
        print(f"metal_eco_corners: {layer_name} {name} and {other} at {corner_x / dbu:.3f} {corner_y / dbu:.3f} um, "
              f"{gap * 1000:.1f} nm apart")
print(f"metal_eco_corners: {len(misses)} corner spacing misses, {len(new_shapes)} new shapes against "
      f"{sum(len(shapes) for shapes in buckets.values())} near them")
