#!/usr/bin/env python3
import collections
import re
import sys

REGISTER = re.compile(r"^\s*(\d+)\s+[\d.E+]+\s+\S*(?:DFF|DHL|SDF)\S*$", re.M)
MACRO = re.compile(r"^\s*(\d+)\s+[\d.E+]+\s+fakeram\S*$", re.M)
CELLS = re.compile(r"^\s*(\d+)\s+[\d.E+]+\s+cells$", re.M)
CHILD = re.compile(r"^\s*\d+\s+-\s+(\S+\$\S+)$", re.M)


def read_modules(path):
    parts = re.split(r"\n=== (.*?) ===\n", open(path).read())
    modules = {}
    for index in range(1, len(parts), 2):
        body = parts[index + 1].split("Chip area for")[0]
        count = CELLS.search(body)
        if count is None:
            sys.exit(f"unit_cells: no cell count for module {parts[index]}")
        macros = sum(int(n) for n in MACRO.findall(body))
        registers = sum(int(n) for n in REGISTER.findall(body))
        modules[parts[index]] = (int(count.group(1)) - macros, registers, CHILD.findall(body))
    return modules


def unit(instance):
    for key, name in (("u_payload", "payload wrappers"), ("u_edit_list", "edit-list wrappers"),
                      ("u_rotator", "rotators"), ("reset_sync", "ring, registers, resets"),
                      ("u_ring_node", "ring, registers, resets"), ("u_regs", "ring, registers, resets")):
        if key in instance:
            return name
    return instance


def main():
    modules = read_modules(sys.argv[1])
    if "prw" not in modules:
        sys.exit("unit_cells: no module prw in the statistics")

    def total(name):
        cells, registers, children = modules[name]
        for child in children:
            child_cells, child_registers = total(child)
            cells += child_cells
            registers += child_registers
        return cells, registers

    units = collections.Counter()
    flops = collections.Counter()
    for child in modules["prw"][2]:
        cells, registers = total(child)
        units[unit(child.split("$prw.")[1])] += cells
        flops[unit(child.split("$prw.")[1])] += registers
    units["top"] += modules["prw"][0]
    for name, cells in units.most_common():
        print(f"{name:28s} {cells:8d} {flops[name]:7d}")
    print(f"{'total':28s} {sum(units.values()):8d} {sum(flops.values()):7d}")


main()
