#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py  Floorplan picture of a database, cells by unit
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402
from picture_common import MACRO_FILL, OUTLINE, Drawing, openroad, parser, run  # noqa: E402

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
CLASSES = [
    ("writer", "sample writer", 0x8c564b),
    ("group0", "engine group 0", 0x1f77b4),
    ("group1", "engine group 1", 0xff7f0e),
    ("group2", "engine group 2", 0x2ca02c),
    ("group3", "engine group 3", 0xd62728),
    ("group4", "engine group 4", 0x9467bd),
    ("group5", "engine group 5", 0x17becf),
    ("group6", "engine group 6", 0xbcbd22),
    ("group7", "engine group 7", 0xe377c2),
    ("reorder", "reorder buffer", 0x393b79),
    ("gearbox", "gearbox, PCS output", 0x637939),
    ("config", "decoder, statistics", 0xad494a),
    ("clock", "clock root", 0x000000),
    ("flow", "flow buffers", 0xb0b0b0),
]
TEXT = 0x000000
ISLAND_FILL = 0x00ff00
ISLAND_MARGIN = 1.5
USED_FILL = 0xffffff
USED_MARGIN = 2.5
ISLAND_NAME = re.compile(r"^(spare_.+)_[a-z0-9]+_\d+$")


# Top-level logic (a few hundred cells) is drawn with the flow's buffers.
def cell_class(key, inserted):
    if inserted or not key:
        return "flow"
    group = unit_cells.GROUP.match(key[0])
    if group:
        return f"group{group.group(1)}"
    return {
        "u_sample_writer": "writer",
        "u_reorder_buffer": "reorder",
        "u_gearbox": "gearbox",
        "u_packet_decoder": "config",
        "u_link_statistics": "config",
        "u_clock_root": "clock",
    }[key[0]]


def macro_label(name):
    parts = name.split(".")
    group = unit_cells.GROUP.match(parts[0])
    if group:
        return f"RAM {group.group(1)}"
    if "u_history_a" in parts:
        return "history A"
    if "u_history_b" in parts:
        return "history B"
    return parts[-2] if len(parts) > 1 else name


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def dump(database, work, threads):
    environment = dict(os.environ, ODB=database, WORK=work)
    command = openroad("layout_picture.tcl", threads)
    with open(os.path.join(work, "picture_dump.log"), "w") as log:
        status = subprocess.run(command, env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise unit_cells.NetlistError(
            f"openroad failed on {database}, see {work}/picture_dump.log")


def read_boxes(path):
    outline = {}
    instances = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] in ("die", "keepout"):
                outline.setdefault(words[0], []).append(tuple(map(float, words[1:5])))
            elif words[0] in ("cell", "macro", "physical") and len(words) == 7:
                instances.append((words[0], words[1], words[2],
                                  tuple(map(float, words[3:7]))))
            else:
                raise unit_cells.NetlistError(f"unparsed line in {path}: {line.strip()}")
    for name in ("die", "keepout"):
        if len(outline.get(name, [])) != 1:
            raise unit_cells.NetlistError(f"expected one {name} box in {path}")
    return outline, instances


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def read_used(path):
    if not path:
        return set()
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][:3] != ["unit", "island", "cell"]:
        raise unit_cells.NetlistError(f"{path} has no unit, island, cell header")
    return {row[2] for row in rows[1:]}


def draw(outline, instances, units, inserted, output, width, used):
    drawing = Drawing("picture")
    dbu = drawing.layout.dbu

    def text(string, x, y, height, vertical=False):
        region = db.TextGenerator.default_generator().text(string, dbu, height)
        if vertical:
            region.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
        bounds = region.bbox()
        shift = db.Vector(round(x / dbu) - bounds.center().x,
                          round(y / dbu) - bounds.center().y)
        drawing.insert("text", region.moved(shift))

    def left_text(string, x, y, height):
        region = db.TextGenerator.default_generator().text(string, dbu, height)
        bounds = region.bbox()
        shift = db.Vector(round(x / dbu) - bounds.left,
                          round(y / dbu) - bounds.center().y)
        drawing.insert("text", region.moved(shift))

    # Standard cells
    for name, *_ in CLASSES:
        drawing.layer(name)
    islands = {}
    for kind, name, _, coordinates in instances:
        island = ISLAND_NAME.match(name)
        if kind == "cell" and island:
            islands.setdefault(island.group(1), []).append(coordinates)
        elif kind == "cell":
            drawing.boxes(cell_class(units.get(name), name in inserted), [coordinates])

    # Spare islands are a few micrometres wide, so each is drawn as its
    # bounding box widened by a margin, and so is each used spare.
    for boxes in islands.values():
        drawing.boxes("island", [(min(box[0] for box in boxes) - ISLAND_MARGIN,
                                  min(box[1] for box in boxes) - ISLAND_MARGIN,
                                  max(box[2] for box in boxes) + ISLAND_MARGIN,
                                  max(box[3] for box in boxes) + ISLAND_MARGIN)])
    found = set()
    for kind, name, _, (x0, y0, x1, y1) in instances:
        if name in used:
            found.add(name)
            drawing.boxes("used", [(x0 - USED_MARGIN, y0 - USED_MARGIN,
                                    x1 + USED_MARGIN, y1 + USED_MARGIN)])
    if found != used:
        raise unit_cells.NetlistError(f"used spares not in the database: {sorted(used - found)[:5]}")

    # Macros, keep-out and outline
    die = outline["die"][0]
    keepout = outline["keepout"][0]
    drawing.boxes("die", [die])
    drawing.boxes("keepout", [keepout])
    text("PLL keep-out", (keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2, 5.0)
    for kind, name, _, coordinates in instances:
        if kind == "macro":
            drawing.boxes("macro", [coordinates])
            x0, y0, x1, y1 = coordinates
            text(macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2,
                 min(5.5, (x1 - x0) * 0.65), vertical=True)

    # Legend
    entries = [(name, label) for name, label, _ in CLASSES]
    entries.append(("macro", "sample, history RAM"))
    if islands:
        entries.append(("island", "spare islands"))
    if used:
        entries.append(("used", "used spares"))
    drawing.legend(entries, die[2] + 8.0, die[3] - 6.0, 11.0, 7.0,
                   lambda string, x, y: left_text(string, x, y, 6.0))
    legend_right = drawing.top.dbbox().right + 3.0

    # Later layers are drawn on top. The clock root is a few dozen cells, so
    # its frames are widened to keep it visible.
    for name, _, colour in CLASSES:
        if name != "clock":
            drawing.style(name, colour, colour)
    drawing.style("macro", MACRO_FILL, OUTLINE)
    drawing.style("keepout", 0xffffff, OUTLINE, dither=1)
    drawing.style("die", 0xffffff, OUTLINE, dither=1)
    drawing.style("clock", 0x000000, 0x000000, width=3)
    drawing.style("island", ISLAND_FILL, OUTLINE, width=2)
    drawing.style("used", USED_FILL, OUTLINE, width=3)
    drawing.style("text", TEXT, TEXT)

    span = db.DBox(die[0] - 2.0, die[1] - 2.0, legend_right, die[3] + 2.0)
    return drawing.save(output, width, span, texts=False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def picture(arguments):
    dump(arguments.database, arguments.work, arguments.threads)
    outline, instances = read_boxes(os.path.join(arguments.work, "picture_boxes.txt"))
    directions = unit_cells.read_directions(arguments.lef_dir)
    netlist, aliases = unit_cells.read_netlist(os.path.join(arguments.work, "picture.v"))
    units, inserted = unit_cells.attribute(netlist, aliases, directions)
    return draw(outline, instances, units, inserted, arguments.output, arguments.width,
                read_used(arguments.used))


def main():
    options = parser()
    options.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    options.add_argument("--used", help="table of used spares (unit, island, cell)")
    return run(options.parse_args(), picture, (unit_cells.NetlistError, OSError, KeyError))


if __name__ == "__main__":
    sys.exit(main())
