#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py  Changed nets of the metal change in its frozen table
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--nets", required=True, help="changed nets of the edit stage, one a line")
parser.add_argument("--m1-nets", help="changed nets whose M1 wires or V1 vias moved, after routing")
parser.add_argument("--config", required=True, help="the change's sign-off configuration")
parser.add_argument("--write", action="store_true", help="write the list instead of comparing")
args = parser.parse_args()

# Database names escape the brackets of bus bits, sign-off prints them plain.
def read_nets(path):
    with open(path) as handle:
        return sorted(line.strip().replace("\\", "") for line in handle if line.strip())


nets = read_nets(args.nets)
if not nets:
    sys.exit(f"frozen_except: {args.nets} names no net")

# The frozen check lets a listed net change on M1 and fails on one that
# does not, so the list holds the routed nets whose V1 vias moved. Before
# routing only the count and a superset are known.
expected = read_nets(args.m1_nets) if args.m1_nets else None

with open(args.config) as handle:
    text = handle.read()

pattern = re.compile(r"^except = \[\n(.*?)^\]\n", re.MULTILINE | re.DOTALL)
match = pattern.search(text)
if not match:
    sys.exit(f"frozen_except: no 'except = [' list in {args.config}")

listed = re.findall(r'^  "([^"]+)",?$', match.group(1), re.MULTILINE)
if len(listed) != len(match.group(1).splitlines()):
    sys.exit(f"frozen_except: unparsed line in the except list of {args.config}")

# The goal on the count of re-routed nets holds the same number as its
# minimum and maximum.
goal = re.compile(r'^(figure = "nets_rerouted"\nmin    = )(\d+)(.*\nmax    = )(\d+)$', re.MULTILINE)
bounds = goal.search(text)
if not bounds:
    sys.exit(f"frozen_except: no nets_rerouted goal with min and max in {args.config}")

if args.write:
    if expected is None:
        sys.exit("frozen_except: --write needs --m1-nets")
    body = ",\n".join(f'  "{net}"' for net in expected) + "\n"
    text = text[:match.start(1)] + body + text[match.end(1):]
    text = goal.sub(lambda found: f"{found.group(1)}{len(nets)}{found.group(3)}{len(nets)}", text)
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"frozen_except: {len(expected)} nets and a count of {len(nets)} written to {args.config}")
    sys.exit(0)

if expected is None:
    missing = []
    extra = sorted(set(listed) - set(nets))
else:
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
for net in missing[:10]:
    print(f"not listed: {net}")
for net in extra[:10]:
    print(f"listed, not expected: {net}")
counts = {int(bounds.group(2)), int(bounds.group(4))}
if missing or extra or len(listed) != len(set(listed)) or counts != {len(nets)}:
    print(f"FAIL: {args.config} lists {len(listed)} nets and bounds nets_rerouted by"
          f" {sorted(counts)}, the edit changed {len(nets)}"
          + ("" if expected is None else f", {len(expected)} of them on M1")
          + f" ({len(missing)} not listed, {len(extra)} listed but not expected)")
    sys.exit(1)
print(f"PASS: {args.config} bounds nets_rerouted by the {len(nets)} changed nets and lists"
      + (f" the {len(expected)} of them that changed on M1" if expected is not None
         else f" {len(listed)} of them"))
