#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_extend.py  Changed line ends run on past held corners
# ----------------------------------------------------------------------------
# For each corner that flow/eco_drc.tcl lists, a changed net's line end
# stands diagonally within the corner spacing of a held net's corner on the
# adjacent track. The changed net's shape that carries the corner is
# lengthened along its layer's direction, at its own width, to 1 nm past
# the held corner, so that the two line ends run side by side at the
# layer's spacing instead of meeting corner to corner (run M10). Only
# changed nets get shapes, and the spliced database is written again.

import os
import re
import sys
import time

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from eco_wiring import net_shapes, read_block  # noqa: E402

PAST = 1  # dbu past the held corner

start = time.time()
build_dir = os.environ["BUILD_DIR"]
corners_file = os.environ["CHECK_CORNERS"]
splice_odb = os.path.join(build_dir, "3_splice.odb")
database, block = read_block(splice_odb)
tech = database.getTech()


def layer_boxes(net, layer):
    boxes = []
    for shape in net_shapes(net):
        if shape[1] == "via":
            via = tech.findVia(shape[2]) or block.findVia(shape[2])
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    boxes.append((shape[3] + box.xMin(), shape[4] + box.yMin(),
                                  shape[3] + box.xMax(), shape[4] + box.yMax()))
        elif shape[1] == layer:
            boxes.append(tuple(shape[2:6]))
    return boxes


def on_corner(point, boxes):
    return [box for box in boxes if point[0] in (box[0], box[2]) and point[1] in (box[1], box[3])]


report = []
patches = []
with open(corners_file) as handle:
    lines = [line.rstrip("\n") for line in handle if line.strip()]
for line in lines:
    fields = line.split("\t")
    if len(fields) != 7 or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:5]):
        sys.exit(f"eco_extend: unparsed line in {corners_file}: {line}")
    layer, xl, yl, xh, yh, changed_name, held_name = fields[0], *map(int, fields[1:5]), fields[5], fields[6]
    changed, held = block.findNet(changed_name), block.findNet(held_name)
    if changed is None or held is None or tech.findLayer(layer) is None:
        sys.exit(f"eco_extend: no net or layer for {line}")
    # The marker's box spans the gap between the two corners.
    points = [(x, y) for x in (xl, xh) for y in (yl, yh)]
    held_boxes = layer_boxes(held, layer)
    held_corner = next((point for point in points if on_corner(point, held_boxes)), None)
    if held_corner is None:
        sys.exit(f"eco_extend: no corner of {held_name} at the marker {line}")
    corner = (xl + xh - held_corner[0], yl + yh - held_corner[1])
    carriers = on_corner(corner, layer_boxes(changed, layer))
    if not carriers:
        sys.exit(f"eco_extend: no corner of {changed_name} at the marker {line}")
    x0, y0, x1, y1 = max(carriers, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    # The side of the carrying box that holds the corner is the end to move.
    if tech.findLayer(layer).getDirection() == "HORIZONTAL":
        if x0 == corner[0]:
            patch = (held_corner[0] - PAST, y0, x1, y1)
        else:
            patch = (x0, y0, held_corner[0] + PAST, y1)
    else:
        if y0 == corner[1]:
            patch = (x0, held_corner[1] - PAST, x1, y1)
        else:
            patch = (x0, y0, x1, held_corner[1] + PAST)
    patches.append((changed, layer, patch))
    report.append(f"{changed_name:64} {layer}  {patch[0]} {patch[1]} {patch[2]} {patch[3]}"
                  f"  past {held_name} at {held_corner[0]} {held_corner[1]}")

# Each patch is a path of its own on the net's wire: a point and a rectangle.
for net, layer, (x0, y0, x1, y1) in patches:
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    encoder.addPoint(cx, cy)
    encoder.addRect(x0 - cx, y0 - cy, x1 - cx, y1 - cy)
    encoder.end()

if patches:
    odb.write_db(database, splice_odb)
report.append(f"line ends run on: {len(patches)}, on {len(set(p[0].getName() for p in patches))} changed nets")
report.append(f"extend {time.time() - start:8.1f} s")
print("\n".join(report))
with open(os.path.join(build_dir, "3_extend.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
sys.stdout.flush()
os._exit(0)
