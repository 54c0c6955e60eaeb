#!/usr/bin/env python3
"""Port timing by interface from the block's Liberty models."""
import argparse
import re
import sys

INTERFACES = [
    ("command", r"cmd_"),
    ("commit", r"commit_"),
    ("packet buffer", r"pb_"),
    ("rewritten head", r"out_"),
    ("register ring", r"ring_(in|out)_|ring_id"),
    ("test", r"scan_|test_mode"),
    ("core clock", r"core_clk$"),
    ("ring clock", r"ring_clk$"),
]

# arc kinds of write_timing_model
CLOCK_TO_OUTPUT = {"rising_edge"}
SETUP = {"setup_rising"}
HOLD = {"hold_rising"}
INSERTION = {"max_clock_tree_path", "min_clock_tree_path"}


def first_values(block, table):
    match = re.search(table + r"\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return []
    values = re.search(r'values\(\s*"([^"]*)"', match.group(1))
    if not values:
        return []
    return [float(value) for value in values.group(1).split(",")]


def read_model(path):
    text = open(path).read()
    arcs = []
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        start = pin.end()
        end = text.find('\n    pin("', start)
        body = text[start:end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            if not kind or (not related and kind.group(1) not in INSERTION):
                continue
            if kind.group(1) in CLOCK_TO_OUTPUT | INSERTION:
                values = first_values(block, "cell_rise") + first_values(block, "cell_fall")
            else:
                values = first_values(block, "rise_constraint") + first_values(block, "fall_constraint")
            if values:
                arcs.append((pin.group(1), related.group(1) if related else "", kind.group(1), min(values), max(values)))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="Liberty files, named prw_CORNER.lib")
    args = parser.parse_args()
    print(f"{'corner':6} {'interface':15} {'arc':16} {'min ps':>8} {'max ps':>8} {'pins':>5}")
    failed = False
    for path in args.models:
        corner = re.search(r"_(\w+)\.lib$", path).group(1)
        arcs = read_model(path)
        if not arcs:
            print(f"{path}: no timing arcs read", file=sys.stderr)
            failed = True
            continue
        for name, pattern in INTERFACES:
            for label, kinds in (
                    ("clock to output", CLOCK_TO_OUTPUT), ("setup", SETUP), ("hold", HOLD), ("insertion", INSERTION)):
                chosen = [arc for arc in arcs if re.match(pattern, arc[0]) and arc[2] in kinds]
                if not chosen:
                    continue
                low = min(arc[3] for arc in chosen)
                high = max(arc[4] for arc in chosen)
                pins = len({arc[0] for arc in chosen})
                print(f"{corner:6} {name:15} {label:16} {low:8.1f} {high:8.1f} {pins:5}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
