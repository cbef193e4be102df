#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reserve.py  Slack reserve for a metal-only change
# ----------------------------------------------------------------------------

import argparse
import json
import math
import sys

SETUP_RESERVE_NS = 0.025
HOLD_RESERVE_NS = 0.005

BARS = []
for mode in ("func", "shift"):
    BARS.append((mode, "SS", "setup", SETUP_RESERVE_NS))
    for corner in ("SS", "TT", "FF"):
        BARS.append((mode, corner, "hold", HOLD_RESERVE_NS))


class Refusal(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL: {message}")
        sys.exit(2)


def unique_keys(pairs):
    keys = [key for key, _ in pairs]
    repeated = sorted({key for key in keys if keys.count(key) > 1})
    if repeated:
        raise Refusal(f"key {repeated[0]} is given twice")
    return dict(pairs)


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Refusal(f"{path} is not text")
    try:
        report = json.loads(text, object_pairs_hook=unique_keys)
    except json.JSONDecodeError as error:
        raise Refusal(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise Refusal(f"{path} holds no object")
    return report


def field(report, key, kind):
    if key not in report:
        raise Refusal(f"the report has no {key}")
    if not isinstance(report[key], kind):
        raise Refusal(f"{key} is not a {kind.__name__}: {report[key]!r}")
    return report[key]


# Slack is shown to 0.1 ps, or to 0.001 ps where a miss would round up to the bar.
def picoseconds(value_ns, bar_ns):
    text = f"{value_ns * 1000:+.1f}"
    if value_ns < bar_ns and float(text) >= bar_ns * 1000:
        text = f"{value_ns * 1000:+.3f}"
    return text


def judge(path):
    report = read_report(path)
    verdict = field(report, "verdict", str)
    release = field(report, "release", bool)
    figures = field(report, "figures", dict)

    lines = [
        f"report    {path}",
        f"sign-off  {verdict}",
        f"release   {'yes' if release else 'no'}",
        "",
        f"{'mode':<6} {'corner':<7} {'kind':<6} {'slack ps':>9} {'bar ps':>7}  result",
    ]
    unread = []
    misses = []
    for mode, corner, kind, bar in BARS:
        name = f"{kind}_slack_{mode}_{corner}_ns"
        value = figures.get(name)
        if name not in figures:
            unread.append(f"figure {name} is missing")
            slack, result = "missing", "FAIL"
        elif isinstance(value, bool) or not isinstance(value, (int, float)):
            unread.append(f"figure {name} is not a number: {value!r}")
            slack, result = "unread", "FAIL"
        elif not math.isfinite(value):
            unread.append(f"figure {name} is not finite: {value!r}")
            slack, result = "unread", "FAIL"
        else:
            slack = picoseconds(value, bar)
            result = "PASS" if value >= bar else "MISS"
            if result == "MISS":
                misses.append(f"{kind} {mode} {corner} {slack} ps below +{bar * 1000:g} ps")
        lines.append(f"{mode:<6} {corner:<7} {kind:<6} {slack:>9} {'+' + format(bar * 1000, 'g'):>7}  {result}")
    lines.append("")

    reasons = unread + misses
    return lines, ("FAIL: " + "; ".join(reasons)) if reasons else "PASS"


def main():
    parser = Parser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--report-out")
    args = parser.parse_args()

    try:
        lines, verdict = judge(args.report)
    except Refusal as refusal:
        lines, verdict = [], f"FAIL: {refusal}"
    except Exception as error:
        lines, verdict = [], f"FAIL: {type(error).__name__} while reading {args.report}: {error}"

    if args.report_out:
        try:
            with open(args.report_out, "w") as handle:
                handle.write("\n".join(lines + [verdict]) + "\n")
        except OSError as error:
            verdict = f"FAIL: cannot write {args.report_out}: {error.strerror}"

    print("\n".join(lines + [verdict]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
