#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}

UNITS = (
    (re.compile(r"g_slot\[\d+\]\.u_payload"), "payload wrappers"),
    (re.compile(r"g_slot\[\d+\]\.u_edit_list"), "edit-list wrappers"),
    (re.compile(r"g_lane\[0\]\.u_rotator"), "rotator, lane 0"),
    (re.compile(r"g_lane\[1\]\.u_rotator"), "rotator, lane 1"),
    (re.compile(r"(?:^|_)u_intake\."), "intake"),
    (re.compile(r"(?:^|_)u_sorter\."), "sorter"),
    (re.compile(r"(?:^|_)u_planner\."), "planner"),
    (re.compile(r"(?:^|_)u_stage\."), "staging"),
    (re.compile(r"(?:^|_)u_packer\."), "packer"),
    (re.compile(r"(?:^|_)u_out_fifo\."), "output FIFO"),
    (re.compile(r"(?:^|_)(?:u_ring_node|u_regs|u_core_reset_sync|u_ring_reset_sync)\."), "register ring"),
)
UNIT_ORDER = [name for _, name in UNITS]

REPAIR_PREFIXES = ("place", "rebuffer", "wire", "load_slew", "clone", "max_length", "split")
CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf")

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
DECLARATION = re.compile(r"\s*(?:input|output|inout|wire)\b[^;]*;", re.S)


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell = fields[index[0]], fields[index[1]]
            values = tuple(float(fields[i]) for i in index[2:])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        power[name] = (cell,) + values
    if not power:
        fail(f"{path} has no instance")
    return power


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def strip_name(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if header is None or end < header.end():
        fail(f"{path}: no module")
    if re.search(r"\bmodule\b", text[header.end():end]):
        fail(f"{path}: more than one module, expected a flat netlist")

    ports = {"input": set(), "output": set()}
    instances = {}
    position = header.end()
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            break
        declaration = DECLARATION.match(text, position)
        if declaration:
            words = declaration.group(0).split()
            if words[0] in ports:
                width = re.match(r"\s*(?:input|output|inout)\s*\[(\d+):(\d+)\]", declaration.group(0))
                for port in words[-1].rstrip(";").split(","):
                    port = strip_name(port.strip())
                    if width:
                        low, high = sorted((int(width.group(1)), int(width.group(2))))
                        ports[words[0]].update(f"{port}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports[words[0]].add(port)
            position = declaration.end()
            continue
        if text.startswith("assign", position):
            fail(f"{path}:{line_of(text, position)}: assign statements are not handled")
        statement = STATEMENT.match(text, position)
        if statement is None:
            fail(f"{path}:{line_of(text, position)}: cannot parse {text[position:position + 80]!r}")
        pins = {}
        connections = statement.group(3)
        offset = 0
        while offset < len(connections.rstrip()):
            connection = CONNECTION.match(connections, offset)
            if connection is None:
                fail(f"{path}:{line_of(text, position)}: cannot parse the pins of {statement.group(2)}")
            nets = connection.group(2).strip("{} \n")
            tokens = NET.findall(nets)
            if re.sub(r"[\s,]", "", "".join(tokens)) != re.sub(r"[\s,]", "", nets):
                fail(f"{path}:{line_of(text, position)}: cannot parse the nets on pin "
                     f"{connection.group(1)} of {statement.group(2)}")
            pins[connection.group(1)] = [strip_name(net) for net in tokens if "'" not in net]
            offset = connection.end()
        instances[strip_name(statement.group(2))] = (statement.group(1), pins)
        position = statement.end()
    if not instances:
        fail(f"{path}: no instance")
    return instances, ports


def unit_of(name):
    for pattern, unit in UNITS:
        if pattern.search(name):
            return unit
    return None


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(CLOCK_PREFIXES):
        return "clock buffers"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if re.match(r"(?:input|output)\d+$", name):
        return "I/O buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    if cell.startswith(("FILL", "DECAP", "TAPCELL")):
        return "physical cells"
    return "combinational"


def clock_pin_power(power, groups):
    idle = collections.defaultdict(collections.Counter)
    every = collections.defaultdict(list)
    for name, group in groups.items():
        if group != "registers":
            continue
        cell, internal, switching = power[name][:3]
        every[cell].append(internal)
        if switching == 0 and internal > 0:
            idle[cell][float(f"{internal:.3g}")] += 1
    share = {}
    for cell, internals in every.items():
        share[cell] = idle[cell].most_common(1)[0][0] if idle[cell] else min(internals)
    return share


def connectivity(instances, ports):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))
    for port in ports["input"]:
        drivers.setdefault(port, None)
    return drivers, sinks


def attribute(instances, named, drivers, sinks):
    fanout = {}
    for name, (cell, pins) in instances.items():
        if name in named:
            continue
        fanout[name] = [sink for pin, nets in pins.items() if pin in OUTPUT_PINS
                        for net in nets for sink in sinks.get(net, [])]

    # reverse topological order over the unnamed cells, stopping at registers without a name too
    passing = {name for name in fanout if "CLK" not in instances[name][1]}
    waiting = {name: sum(1 for sink, _ in pins if sink in passing) for name, pins in fanout.items()}
    fanin = collections.defaultdict(list)
    for name, pins in fanout.items():
        for sink, _ in pins:
            if sink in passing:
                fanin[sink].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    shares = {}
    while ready:
        name = ready.pop()
        votes = collections.Counter()
        for sink, _ in fanout[name]:
            if sink in named:
                votes[named[sink]] += 1
            elif sink in passing:
                for unit, share in shares[sink].items():
                    votes[unit] += share
        total = sum(votes.values())
        shares[name] = {unit: share / total for unit, share in votes.items()} if total else {}
        for driver in fanin[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    looped = set(fanout) - set(shares)

    # cells whose fanout reaches no unit take the majority of their drivers
    units = {name: max(share, key=share.get) for name, share in shares.items() if share}
    by_fanin = set()
    changed = True
    while changed:
        changed = False
        for name in fanout:
            if name in units:
                continue
            votes = collections.Counter()
            for pin, nets in instances[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    unit = named.get(driver) or units.get(driver)
                    if unit:
                        votes[unit] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                shares[name] = {unit: count / sum(votes.values()) for unit, count in votes.items()}
                by_fanin.add(name)
                changed = True
    return units, shares, by_fanin, looped - set(units)


def gated_registers(instances, drivers, groups):
    gated = set()
    for name, group in groups.items():
        if group != "registers":
            continue
        nets = instances[name][1].get("CLK", [])
        driver = drivers.get(nets[0]) if nets else None
        for _ in range(64):
            if driver is None:
                break
            cell, pins = instances[driver]
            if cell.startswith("ICG"):
                gated.add(name)
                break
            if not cell.startswith(("BUF", "INV", "CKINV", "HB")):
                break
            driver = drivers.get(pins.get("A", [None])[0])
    return gated


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if i == 0 else str(value).rjust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="final flat Verilog netlist of the same database")
    parser.add_argument("--report", help="report.json of the same run, for the power added outside Liberty")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    instances, ports = read_netlist(arguments.netlist)
    absent = [name for name in instances if name not in power]
    if absent:
        fail(f"{len(absent)} netlist instances are not in {arguments.instances}, such as {absent[0]}")
    report = None
    if arguments.report:
        try:
            report = json.load(open(arguments.report))["figures"]
            float(report["power_mw"]), float(report["macro_power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read power_mw and macro_power_mw from {arguments.report}: {error}")

    groups = {name: group_of(name, values[0]) for name, values in power.items()}
    for name in power:
        if name not in instances and groups[name] != "physical cells":
            fail(f"{name} ({power[name][0]}) has power but is not in {arguments.netlist}")

    # CLOCK PIN SHARE OF THE REGISTERS
    clock_share = clock_pin_power(power, groups)
    split = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if groups[name] == "registers":
            clock = min(internal, clock_share[cell])
            split[name] = {"register clock pins": clock, "registers": total - clock}
        else:
            split[name] = {groups[name]: total}

    # UNITS
    named = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            named[name] = unit
    drivers, sinks = connectivity(instances, ports)
    units, shares, by_fanin, looped = attribute(instances, named, drivers, sinks)
    gated = gated_registers(instances, drivers, groups)

    # BY GROUP
    order = ["clock buffers", "clock gates", "register clock pins", "registers", "combinational",
             "repair buffers", "hold buffers", "I/O buffers", "tie cells", "macros", "physical cells"]
    group_power = collections.Counter()
    group_cells = collections.Counter()
    for name, parts in split.items():
        group_power.update(parts)
        group_cells[groups[name]] += 1
    group_cells["register clock pins"] = 0
    total = sum(group_power.values())
    rows = []
    for group in order:
        cells = group_cells[group] if group_cells[group] else ""
        rows.append([group, cells, mw(group_power[group]), f"{100 * group_power[group] / total:.1f}"])
    rows.append(["total in instances.tsv", len(power), mw(total), "100.0"])
    if report:
        extra = float(report["macro_power_mw"]) / 1e3 - group_power["macros"]
        rows.append(["macros, power.macro_mw", "", mw(extra), ""])
        rows.append(["sign-off total", "", f"{float(report['power_mw']):.2f}", ""])
    print(f"POWER BY GROUP ({arguments.instances})\n")
    print(table(rows, ["group", "cells", "mW", "%"]))
    print()
    clock_tree = group_power["clock buffers"] + group_power["clock gates"]
    print(f"clock network without register pins: {mw(clock_tree)} mW, "
          f"with them: {mw(clock_tree + group_power['register clock pins'])} mW")
    print("register clock pins: each register's internal power up to that of a register of the "
          "same cell whose output never switched in the workload, which is taken as its clock pin's")
    for cell, watts in sorted(clock_share.items()):
        print(f"  {cell}: {watts * 1e6:.3f} uW")
    print()

    # MACROS
    macro_rows = []
    by_type = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in sorted(n for n in power if groups[n] == "macros"):
        cell, internal, switching, leakage, watts = power[name]
        macro_rows.append([name, cell, mw(internal), mw(switching), mw(leakage), mw(watts)])
        entry = by_type[cell]
        entry[0] += 1
        for i, value in enumerate((internal, switching, leakage, watts), start=1):
            entry[i] += value
    print("MACROS (Liberty only)\n")
    print(table(macro_rows, ["instance", "cell", "internal", "switching", "leakage", "total mW"]))
    print()
    type_rows = [[cell, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                  f"{entry[4] / entry[0] * 1e3:.3f}"] for cell, entry in sorted(by_type.items())]
    print(table(type_rows, ["cell", "count", "internal", "switching", "leakage", "total mW", "mW each"]))
    print()

    # BY UNIT
    columns = ["clock tree", "register clock pins", "registers", "combinational", "buffers", "macros"]
    kind = {"clock buffers": "clock tree", "clock gates": "clock tree", "register clock pins": "register clock pins",
            "registers": "registers", "combinational": "combinational", "macros": "macros"}
    unit_power = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    unit_registers = collections.Counter()
    unit_gated = collections.Counter()
    fractional = collections.Counter()
    for name in instances:
        unit = named.get(name) or units.get(name) or "not attributed"
        unit_cells[unit] += 1
        if groups[name] == "registers":
            unit_registers[unit] += 1
            unit_gated[unit] += name in gated
        for group, watts in split[name].items():
            unit_power[unit][kind.get(group, "buffers")] += watts
        if name in named:
            fractional[named[name]] += power[name][4]
        elif shares.get(name):
            for other, share in shares[name].items():
                fractional[other] += share * power[name][4]
        else:
            fractional["not attributed"] += power[name][4]
    rows = []
    for unit in UNIT_ORDER + ["not attributed"]:
        if unit not in unit_cells:
            continue
        watts = unit_power[unit]
        rows.append([unit, unit_cells[unit], unit_registers[unit], unit_gated[unit]]
                    + [mw(watts[column]) for column in columns]
                    + [mw(sum(watts.values())), mw(fractional[unit])])
    totals = collections.Counter()
    for watts in unit_power.values():
        totals.update(watts)
    rows.append(["total", len(instances), sum(unit_registers.values()), sum(unit_gated.values())]
                + [mw(totals[column]) for column in columns] + [mw(sum(totals.values())), mw(sum(fractional.values()))])
    print("POWER BY UNIT (mW)\n")
    print(table(rows, ["unit", "cells", "registers", "gated", "clock tree", "clock pins", "registers",
                       "logic", "buffers", "macros", "total", "split"]))
    print()
    unnamed = [name for name in instances if name not in named]
    lost = [name for name in unnamed if name not in units]
    print(f"cells named in a unit: {len(named)}, attributed by fanout: {len(unnamed) - len(by_fanin) - len(lost)},"
          f" by fan-in: {len(by_fanin)}")
    print(f"not attributed: {len(lost)} cells, {mw(sum(power[name][4] for name in lost))} mW"
          f" ({len(looped)} in combinational loops)")
    print("gated: registers whose clock pin is fed from a clock gate through buffers only")
    print("buffers: repair, hold and I/O buffers and tie cells")
    print("split: each connectivity-attributed cell divided over the units its fanout reaches, as a check on the majority rule")
    print(f"physical cells (fill, tap, decap) carry {mw(group_power['physical cells'])} mW and are left out of the unit table")


if __name__ == "__main__":
    main()
