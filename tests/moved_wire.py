#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# moved_wire.py  Wiring comparison of an ECO copy with one segment moved
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIRING = os.path.join(ROOT, "scripts", "eco_wiring.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from eco_wiring import read_block, read_names, wire_shapes  # noqa: E402

DECODER = odb.dbWireDecoder
PLAIN_OPS = (DECODER.PATH, DECODER.POINT, DECODER.POINT_EXT, DECODER.TECH_VIA)


def fail(text):
    print(f"MOVED WIRE TEST FAIL {text}")
    sys.stdout.flush()
    os._exit(1)


# ----------------------------------------------------------------------------
# Wire as a list of paths
# ----------------------------------------------------------------------------
# Only wires made of plain paths, points and tech vias are taken, which is
# how the detailed router writes most nets. Each path is
# [layer, wire type, [steps]], a step ("point", x, y, ext or None) or
# ("via", tech via).
def plain_paths(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            return paths
        if op not in PLAIN_OPS:
            return None
        if op == DECODER.PATH:
            paths.append([decoder.getLayer(), decoder.getWireType(), []])
        elif op == DECODER.POINT:
            paths[-1][2].append(("point", *decoder.getPoint(), None))
        elif op == DECODER.POINT_EXT:
            paths[-1][2].append(("point", *decoder.getPoint_ext()))
        else:
            paths[-1][2].append(("via", decoder.getTechVia()))


def write_paths(net, paths):
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, wire_type, steps in paths:
        encoder.newPath(layer, wire_type)
        for step in steps:
            if step[0] == "via":
                encoder.addTechVia(step[1])
            elif step[3] is None:
                encoder.addPoint(step[1], step[2])
            else:
                encoder.addPoint(step[1], step[2], step[3], 0)
    encoder.end()
    return wire


# The first unchanged net that has a straight segment of its own on M2 to
# M7, a path of two points and no via, gives the segment to move.
def segment_to_move(block, listed):
    for net in block.getNets():
        if net.getName() in listed or net.isSpecial() or net.getWire() is None:
            continue
        paths = plain_paths(net.getWire())
        if paths is None:
            continue
        for index, (layer, wire_type, steps) in enumerate(paths):
            if layer.getRoutingLevel() >= 2 and len(steps) == 2 \
                    and all(step[0] == "point" for step in steps) and steps[0][1:3] != steps[1][1:3]:
                return net, paths, index
    fail("no unchanged net has a plain segment to move")


# ----------------------------------------------------------------------------
# Wiring check runs
# ----------------------------------------------------------------------------
def run_wiring(base, eco, nets, report):
    command = ["openroad", "-python", "-no_splash", "-exit", WIRING,
               "--base", base, "--eco", eco, "--nets", nets, "--report", report]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("[WARNING ORD-0039]")]
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Show that eco_wiring.py fails on a moved wire")
    parser.add_argument("--base", default=os.environ.get("BASE_ODB"), help="base database (BASE_ODB)")
    parser.add_argument("--eco", default=os.environ.get("ECO_ODB"), help="ECO database (ECO_ODB)")
    parser.add_argument("--nets", default=os.environ.get("NETS"), help="changed nets (NETS)")
    parser.add_argument("--work", default=os.environ.get("WORK"), help="folder for the copy (WORK)")
    args = parser.parse_args(sys.argv[1:])
    if not all((args.base, args.eco, args.nets, args.work)):
        fail("base, ECO, nets and work folder must all be given")
    os.makedirs(args.work, exist_ok=True)

    # ----------------------------------------------------------------------------
    # Moved copy
    # ----------------------------------------------------------------------------
    listed = read_names(args.nets)
    database, block = read_block(args.eco)
    net, paths, index = segment_to_move(block, listed)
    layer, wire_type, steps = paths[index]
    pitch = layer.getPitch()
    horizontal = steps[0][2] == steps[1][2]
    moved = [(kind, x, y + pitch, ext) if horizontal else (kind, x + pitch, y, ext)
             for kind, x, y, ext in steps]
    before = wire_shapes(net.getWire())
    paths[index] = [layer, wire_type, moved]
    after = wire_shapes(write_paths(net, paths))
    removed = [shape for shape in before if shape not in after]
    added = [shape for shape in after if shape not in before]
    if len(removed) != 1 or len(added) != 1 or len(after) != len(before):
        fail(f"moving one segment of {net.getName()} changed {len(removed)} shapes")
    moved_odb = os.path.join(args.work, "moved_wire.odb")
    odb.write_db(database, moved_odb)
    print(f"moved on {net.getName()}: {layer.getName()} segment {removed[0][1:]} to {added[0][1:]}, "
          f"{pitch} dbu {'up' if horizontal else 'right'}")

    # ----------------------------------------------------------------------------
    # The check on the moved copy and on the true database
    # ----------------------------------------------------------------------------
    code, lines = run_wiring(args.base, moved_odb, args.nets, os.path.join(args.work, "moved_wire.rpt"))
    print(f"eco_wiring on the moved copy: exit {code}")
    print("\n".join(f"  {line}" for line in lines))
    if code != 1 or f"failure: net {net.getName()} has other wiring in the ECO database" not in lines:
        fail("eco_wiring did not fail on the moved segment")

    code, lines = run_wiring(args.base, args.eco, args.nets, os.path.join(args.work, "true_wire.rpt"))
    print(f"eco_wiring on the true database: exit {code}")
    print("\n".join(f"  {line}" for line in lines))
    if code != 0 or "WIRING PASS" not in lines:
        fail("eco_wiring did not pass on the true database")
    print("MOVED WIRE TEST PASS")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
