#!/usr/bin/env python3
import collections
import os
import pathlib
import shutil
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("b0_gap.tcl")
ODB = os.environ.get("ODB_FILE", "build/flow/results/asap7/prw/base/6_final.odb")
SPEF_DIR = os.environ.get("SPEF_DIR", "")
WORK = pathlib.Path(os.environ.get("B0_WORK", "build/checks/b0"))
CELL_LIMIT = int(os.environ.get("B0_CELL_LIMIT", "2000"))
HOLD_SLACK_PS = os.environ.get("B0_HOLD_SLACK_PS", "0")
SLEW_PS = os.environ.get("B0_SLEW_PS", "100")
TIMEOUT_S = int(os.environ.get("B0_TIMEOUT_S", "3600"))

# Hold at FF in both modes, slew at SS. Each part is an openroad session of its own, one corner each.
PARTS = [("hold", "FF", "func"), ("hold", "FF", "shift"), ("slew", "SS", "func")]


def verdict(passed, reason=""):
    if reason:
        print(reason)
    print(f"B0-GAP {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def start(part, corner, mode):
    env = dict(os.environ, B0_PART=part, CORNER=corner, MODE=mode, ODB_FILE=ODB,
               B0_OUT=str(WORK / f"{part}_{mode}.tsv"), B0_HOLD_SLACK_PS=HOLD_SLACK_PS, B0_SLEW_PS=SLEW_PS)
    env.pop("SPEF_FILE", None)
    if SPEF_DIR:
        env["SPEF_FILE"] = str(pathlib.Path(SPEF_DIR) / f"{corner}.spef")
    log = open(WORK / f"{part}_{mode}.log", "w")
    command = ["openroad", "-no_init", "-exit", "-threads", "1", str(SCRIPT)]
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log


def read_rows(part, mode):
    rows = []
    path = WORK / f"{part}_{mode}.tsv"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != part or fields[1] != mode:
            verdict(False, f"cannot parse {path} line {number}: {line}")
        try:
            value = float(fields[4])
        except ValueError:
            verdict(False, f"cannot parse {path} line {number}: {line}")
        rows.append((fields[2], fields[3], value))
    return rows


if not shutil.which("openroad"):
    verdict(False, "openroad is not on the path")
if not pathlib.Path(ODB).is_file():
    verdict(False, f"no database {ODB}")
WORK.mkdir(parents=True, exist_ok=True)
for stale in WORK.glob("*.tsv"):
    stale.unlink()

# SESSIONS
jobs = [(part, corner, mode, *start(part, corner, mode)) for part, corner, mode in PARTS]
failed = []
for part, corner, mode, process, log in jobs:
    try:
        code = process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        code = "time-out"
    log.close()
    text = (WORK / f"{part}_{mode}.log").read_text()
    lines = [line for line in text.splitlines() if not line.startswith("[WARNING STA-1212]")]
    if code != 0 or f"B0-PART {part} DONE" not in text:
        failed.append(f"{part} at {corner} in {mode} ended with {code}: " + (" | ".join(lines[-3:]) or "no output"))
    else:
        print(next(line for line in lines if line.startswith("parasitics:")), f"({part}, {corner}, {mode})")
if failed:
    verdict(False, "\n".join(failed))

# HOLD ENDPOINTS
hold = collections.defaultdict(dict)
counts = collections.Counter()
for mode in ("func", "shift"):
    for group, pin, slack in read_rows("hold", mode):
        hold[group][pin] = min(slack, hold[group].get(pin, slack))
        counts[group, mode] += 1
print(f"hold endpoints at or under {HOLD_SLACK_PS} ps of slack at FF, hold uncertainty 10 ps:")
print(f"  {'group':44} {'func':>6} {'shift':>6} {'pins':>6} {'worst ps':>9}")
for group in sorted(hold, key=lambda name: (name in ("flops", "ports"), name)):
    print(f"  {group:44} {counts[group, 'func']:6d} {counts[group, 'shift']:6d} {len(hold[group]):6d} "
          f"{min(hold[group].values()):9.1f}")
hold_cells = sum(len(pins) for pins in hold.values())
print(f"hold endpoints: {hold_cells} pins in {len(hold)} groups")

# DATA NETS
slew = collections.defaultdict(dict)
for group, net, value in read_rows("slew", "func"):
    slew[group][net] = value
print(f"data nets over {SLEW_PS} ps at SS:")
for group in sorted(slew, key=lambda name: (name in ("flops", "ports"), name)):
    print(f"  {group:44} {len(slew[group]):6d} nets, worst {max(slew[group].values()):.1f} ps")
slew_cells = sum(len(nets) for nets in slew.values())
print(f"data nets over the limit: {slew_cells}")

# ECO SIZE
# One delay cell for each hold pin, and one buffer or resized driver for each slow net.
total = hold_cells + slew_cells
print(f"predicted ECO: {hold_cells} delay cells + {slew_cells} buffers or resizes = {total} cells, limit {CELL_LIMIT}")
verdict(total <= CELL_LIMIT)
