#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush_broken.py  Flush of a netlist with one chain broken
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLUSH = os.path.join(ROOT, "scripts", "scan_flush.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_flush  # noqa: E402


def fail(text):
    print(f"BROKEN CHAIN TEST FAIL {text}")
    sys.exit(1)


def chain_members(path, wanted):
    members = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
            elif words[0] == "end":
                current = None
            elif current == wanted and words[0] not in ("domain", "length", "inversions") \
                    and not words[0].startswith("scan_"):
                members.append(words[0])
    return members


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Returns the span of the net on the instance's SI pin.
def scan_input_span(text, name):
    header = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if header is None:
        fail(f"instance {name} not found in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SI\((\\\S+ |[^)\s]+)\)").search(text, header.end(), end)
    if pin is None:
        fail(f"instance {name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=("skip", "cut"), default="skip")
    arguments = parser.parse_args()

    # ----------------------------------------------------------------------------
    # Broken copy
    # ----------------------------------------------------------------------------
    # In skip mode the SI of one flip-flop in the middle of the chain takes
    # the net of the flip-flop before it, which drops that flip-flop, so the
    # chain comes out one shorter than listed and with the other polarity.
    # In cut mode that SI is tied low.
    members = chain_members(arguments.chains, arguments.chain)
    if len(members) < 3:
        fail(f"chain {arguments.chain} has {len(members)} flip-flops listed")
    position = len(members) // 2
    skipped = members[position - 1]
    target = members[position]

    os.makedirs(arguments.work, exist_ok=True)
    if arguments.database:
        arguments.netlist = scan_flush.write_netlist(arguments.database, arguments.work)
    with open(arguments.netlist) as handle:
        text = handle.read()
    source_start, source_end = scan_input_span(text, skipped)
    target_start, target_end = scan_input_span(text, target)
    source_net = text[source_start:source_end]
    if arguments.mode == "cut":
        source_net = "1'b0"
    broken = text[:target_start] + source_net + text[target_end:]

    netlist = os.path.join(arguments.work, "broken.v")
    with open(netlist, "w") as handle:
        handle.write(broken)
    if arguments.mode == "cut":
        print(f"chain {arguments.chain}: SI of {target} tied low")
    else:
        print(f"chain {arguments.chain}: SI of {target} moved to {source_net.strip()}, "
              f"bypassing {skipped}")

    # ----------------------------------------------------------------------------
    # Flush, expected to fail on that chain alone
    # ----------------------------------------------------------------------------
    result = subprocess.run([sys.executable, FLUSH, "--netlist", netlist,
                             "--chains", arguments.chains, "--work", arguments.work],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())
    failing = re.findall(r"^chain\s+(\d+)\s.*\sFAIL\s", result.stdout, re.MULTILINE)
    if result.returncode == 0:
        fail("the flush passed a broken chain")
    if failing != [str(arguments.chain)] or "FLUSH FAIL 1 chains" not in result.stdout:
        fail(f"expected chain {arguments.chain} alone to fail, got {failing or 'none'}")
    print(f"BROKEN CHAIN TEST PASS chain {arguments.chain} caught")


if __name__ == "__main__":
    main()
