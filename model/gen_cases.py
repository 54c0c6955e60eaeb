#!/usr/bin/env python3
"""Write the PRW case files for the testbench.

Each file is read with $readmemh into a logic [31:0] array and holds one
8-digit hex word a line. Cases follow each other and the file ends with
the word ffffffff. A case is laid out as follows.

    word 0       ca5e0000 | case number (16 bits, from 0 in each file)
    word 1       commit_length (0 to 511)
    word 2       head seed
    word 3       number of commands n, dropped ones included
    next 2n      per command: cmd_header as driven on the port, payload seed
    next 5       output length in bytes, segment count, status bits,
                 commands dropped at intake, commands left out at commit
    rest         output bytes, four a word, byte 4k+b in bits 8b+7 to 8b,
                 ceil(length/4) words, unused bytes 0

The context of a case is its number mod 64 and is in bits 5:0 of every
header. Head byte i is (seed*31 + i*7 + (i>>5)) & 0xff, and payload byte
j of a command is (seed*17 + j*13 + 1) & 0xff. The status bits are those
of the status register for this case alone, and the segment count is 0
when the plan has no segment. Every commit starts with an empty edit list
for its context, so the cases can run in file order.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prw_model as model
from prw_model import Case, Command, INSERT, DELETE, OVERWRITE


class Builder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cases = []

    def command(self, opcode, offset, length, spare=0):
        if not (0 <= offset <= 511 and 0 <= length <= 511):
            raise ValueError(f"offset {offset} or length {length} does not fit the header")
        payload_seed = self.random.randrange(1 << 16)
        return (Command(opcode, offset, length, model.payload_pattern(payload_seed), spare), payload_seed)

    def insert(self, offset, length):
        return self.command(INSERT, offset, length)

    def delete(self, offset, length):
        return self.command(DELETE, offset, length)

    def overwrite(self, offset, length):
        return self.command(OVERWRITE, offset, length)

    def add(self, name, commit_length, commands):
        case = Case(len(self.cases), commit_length, self.random.randrange(1 << 16), list(commands), name)
        self.cases.append(case)
        return case


# DIRECTED CASES

def directed():
    build = Builder(1)
    insert, delete, overwrite, command = build.insert, build.delete, build.overwrite, build.command

    # copies across head-word boundaries
    build.add("four overwrites at 40 96 152 208", 256, [overwrite(offset, 8) for offset in (40, 96, 152, 208)])
    build.add("four inserts at 40 96 152 208", 256, [insert(offset, 8) for offset in (40, 96, 152, 208)])
    build.add("copies from 1 cross every boundary by one", 256, [delete(0, 1)])
    build.add("copies from 63 cross every boundary", 256, [delete(0, 63)])
    build.add("copies end one before every boundary", 256, [overwrite(0, 1), delete(1, 2)])
    build.add("copy of 64 from 32", 256, [delete(0, 32), delete(96, 160)])
    for boundary in (64, 128, 192):
        build.add(f"overwrites beside boundary {boundary}", 256, [overwrite(boundary - 4, 3), overwrite(boundary + 1, 3)])

    # deletes around every head word
    for offset in (0, 50, 64, 120, 128, 190, 192, 242):
        build.add(f"delete 14 at {offset}", 256, [delete(offset, 14)])
    build.add("delete 6 at 250", 256, [delete(250, 6)])
    build.add("delete 128 at 14", 256, [delete(14, 128)])
    build.add("deletes at 0 50 64 120 128 190 192 242", 256, [delete(offset, 14) for offset in (0, 50, 64, 120, 128, 190, 192, 242)])
    build.add("delete 64 at 64 and 64 at 192", 256, [delete(64, 64), delete(192, 64)])

    # header rewrites
    build.add("VLAN insert and TTL overwrite", 256, [insert(12, 4), overwrite(22, 1)])
    build.add("MAC VLAN TTL checksum", 256, [overwrite(0, 12), insert(12, 4), overwrite(22, 1), overwrite(24, 2)])
    build.add("strip Ethernet and rewrite TTL", 256, [delete(0, 14), overwrite(22, 1)])

    # edits past the head
    build.add("80-byte head, overwrites at 200 and 76", 80, [overwrite(200, 8), overwrite(76, 4)])
    build.add("80-byte head, overwrite at 76 past the end", 80, [overwrite(200, 8), overwrite(76, 8)])
    build.add("80-byte head, insert at 80 and 81, delete to 81", 80, [insert(80, 5), insert(81, 5), delete(70, 11), delete(70, 10)])

    # whole-head deletes
    build.add("delete whole 256-byte head", 256, [delete(0, 256)])
    build.add("delete whole 40-byte head", 40, [delete(0, 40)])
    build.add("delete whole head in two parts", 256, [delete(0, 128), delete(128, 128)])
    build.add("delete whole head, insert kept", 256, [delete(0, 256), insert(100, 7)])

    # later command wins
    build.add("overwrite then delete over it", 256, [overwrite(10, 20), delete(20, 20)])
    build.add("delete then overwrite over it", 256, [delete(20, 20), overwrite(10, 20)])
    build.add("overwrite inside earlier delete", 256, [delete(10, 50), overwrite(20, 8)])
    build.add("overwrite covered by a later one", 256, [overwrite(20, 8), overwrite(16, 16)])
    build.add("overwrite split by a later one", 256, [overwrite(10, 30), overwrite(20, 4)])
    build.add("same range three times", 256, [overwrite(30, 10), delete(30, 10), overwrite(30, 10)])
    build.add("chain of overlaps", 256, [overwrite(0, 32), delete(24, 16), overwrite(36, 32), delete(60, 8), overwrite(62, 2)])
    build.add("delete inside overwrite with insert inside", 256, [overwrite(10, 30), delete(15, 10), insert(20, 3), insert(15, 2)])

    # inserts at one offset
    build.add("three inserts at 30", 256, [insert(30, 3), insert(30, 5), insert(30, 7)])
    build.add("inserts at 0 around an overwrite", 256, [insert(0, 4), overwrite(0, 4), insert(0, 6)])
    build.add("inserts where a delete starts and ends", 256, [delete(40, 24), insert(40, 2), insert(64, 3), insert(52, 4)])
    build.add("insert at 256", 256, [insert(256, 9)])
    build.add("insert at L of 100", 100, [insert(100, 9), insert(101, 9)])
    build.add("eight 32-byte inserts, 512 bytes out", 256, [insert(offset, 32) for offset in (0, 37, 64, 64, 128, 200, 255, 256)])

    # heads without commands
    for commit_length in (256, 0, 1, 63, 64, 65, 200, 257, 300, 511):
        build.add(f"no commands, commit_length {commit_length}", commit_length, [])

    # short heads with edits
    build.add("L 0, insert at 0", 0, [insert(0, 5), overwrite(0, 1), insert(1, 1)])
    build.add("L 1, overwrite byte 0", 1, [overwrite(0, 1), insert(1, 2)])
    build.add("L 63, edits at the end", 63, [overwrite(60, 3), insert(63, 4), delete(62, 2)])
    build.add("L 64, delete last byte", 64, [delete(63, 1), insert(64, 1)])
    build.add("L 65, edits across 64", 65, [overwrite(62, 3), delete(64, 1), delete(64, 2)])
    build.add("L 200, mixed", 200, [delete(0, 14), overwrite(150, 32), insert(200, 8), overwrite(190, 12)])
    build.add("commit_length 300, four edits", 300, [overwrite(offset, 8) for offset in (40, 96, 152, 208)])
    build.add("commit_length 511, edit at the end", 511, [overwrite(248, 8), insert(256, 1)])

    # intake errors
    build.add("opcode 3", 256, [overwrite(10, 4), command(3, 20, 4), insert(5, 2)])
    build.add("opcode 3 with length 0 and out of range", 256, [command(3, 300, 0), command(3, 250, 100)])
    build.add("insert length 0 and 33", 256, [insert(10, 0), insert(10, 33), insert(10, 32)])
    build.add("overwrite length 0 and 33", 256, [overwrite(10, 0), overwrite(10, 33), overwrite(10, 32)])
    build.add("delete length 0 and 257", 256, [delete(10, 0), delete(0, 257), delete(0, 256)])
    build.add("insert at 257 and 511", 256, [insert(257, 4), insert(511, 4), insert(256, 4)])
    build.add("overwrite ending at 257", 256, [overwrite(225, 32), overwrite(224, 32), overwrite(256, 1)])
    build.add("delete 14 at 250", 256, [delete(250, 14), delete(256, 1), delete(255, 1)])
    build.add("overwrite length 33 past the end", 256, [overwrite(230, 33), insert(300, 40)])
    build.add("ninth command", 256, [overwrite(offset, 2) for offset in range(0, 80, 10)] + [overwrite(100, 2)])
    build.add("twelve commands, errors among the extra", 256,
              [insert(offset, 3) for offset in range(0, 240, 30)] + [command(3, 0, 1), delete(0, 300), overwrite(5, 5), insert(9, 0)])
    build.add("nine commands, one dropped, no overflow", 256, [command(3, 1, 1)] + [delete(offset, 3) for offset in range(0, 240, 30)])
    build.add("ignored header bits set", 256, [command(OVERWRITE, 16, 8, 0x3F), command(INSERT, 64, 4, 0x2A), command(DELETE, 100, 10, 0x15)])

    # eight commands
    build.add("eight mixed commands", 256, [insert(0, 8), overwrite(6, 12), delete(30, 40), insert(50, 16), overwrite(60, 20),
                                             delete(150, 20), overwrite(200, 32), insert(256, 3)])
    build.add("eight one-byte overwrites at 1 to 15", 256, [overwrite(offset, 1) for offset in range(1, 16, 2)])
    build.add("eight one-byte overwrites at 1 to 15, L 20", 20, [overwrite(offset, 1) for offset in range(1, 16, 2)])
    build.add("eight one-byte inserts at 1 to 15", 256, [insert(offset, 1) for offset in range(1, 16, 2)])
    return build.cases


# LATENCY CASES

def latency():
    build = Builder(2)
    build.add("nine segments in the first word", 256, [build.overwrite(offset, 1) for offset in (2, 10, 20, 30)])
    build.add("eight one-byte overwrites at 1 to 15", 256, [build.overwrite(offset, 1) for offset in range(1, 16, 2)])
    build.add("no commands", 256, [])
    build.add("VLAN insert and TTL overwrite", 256, [build.insert(12, 4), build.overwrite(22, 1)])
    build.add("four overwrites at 40 96 152 208", 256, [build.overwrite(offset, 8) for offset in (40, 96, 152, 208)])

    # A missed merge of one overwrite's intervals adds a pair to the first word.
    insert, delete, overwrite = build.insert, build.delete, build.overwrite
    build.add("overwrite over an earlier delete, insert at its end", 256, [delete(20, 4), overwrite(10, 30), insert(40, 2)])
    build.add("overlapping edits under a later overwrite", 256, [overwrite(10, 8), delete(14, 10), overwrite(12, 20), insert(32, 3)])
    build.add("nested overwrites, inserts at both ends", 256, [overwrite(30, 4), overwrite(20, 24), insert(20, 3), insert(44, 1)])
    build.add("insert at a join inside one overwrite", 256, [delete(30, 5), overwrite(20, 20), insert(30, 2), insert(40, 2)])
    build.add("one word, overwrite over two earlier ones", 48,
              [overwrite(8, 4), overwrite(30, 4), overwrite(4, 32), insert(36, 2), insert(48, 1)])
    build.add("eight inserts at 30", 256, [insert(30, 4) for _ in range(8)])

    # Every cut under the last overwrite merges, and the delete at 4 makes the first pair two copies,
    # so that one missed merge changes the pair count whether or not the payload serves cycle 5.
    def nested(insert_slot, delete_last):
        commands = [overwrite(11, 4), overwrite(16, 6), delete(18, 2), overwrite(23, 5), delete(26, 4)]
        if insert_slot is None:
            commands.append(overwrite(31, 6))
        commands.insert(len(commands) if delete_last else 0, delete(4, 2))
        commands.append(overwrite(8, 32))
        if insert_slot is not None:
            commands.insert(insert_slot, insert(15, 2))
        return commands

    build.add("six edits under a later overwrite, delete first", 256, nested(None, False))
    build.add("six edits under a later overwrite, delete last", 256, nested(None, True))
    for slot in range(8):
        build.add(f"five edits under a later overwrite, insert at a range end in slot {slot}", 256, nested(slot, slot % 2 == 1))

    # A long delete leaves a first word of original bytes past 127, so its first pair waits for head
    # word 2 or 3. These two are outside the 16-cycle target.
    build.add("delete 0 to 127, seven overwrites at 129 to 141", 256, [delete(0, 128)] + [overwrite(offset, 1) for offset in range(129, 142, 2)])
    build.add("delete 0 to 191, seven overwrites at 193 to 205", 256, [delete(0, 192)] + [overwrite(offset, 1) for offset in range(193, 206, 2)])
    return build.cases


# WORKLOAD CASES

def workload(count=2000):
    build = Builder(3)
    draw = build.random
    redraws = 0
    while len(build.cases) < count:
        commands = []
        for _ in range(4):
            if draw.random() < 0.5:
                commands.append(build.insert(draw.randint(0, 256), 8))
            else:
                commands.append(build.overwrite(draw.randint(0, 248), 8))
        if model.count_segments([command for command, _ in commands], 256) != 9:
            redraws += 1
            continue
        build.add("workload", 256, commands)
    return build.cases, redraws


# RANDOM CASES

def random_cases(count=300):
    build = Builder(4)
    draw = build.random
    for _ in range(count):
        pick = draw.random()
        if pick < 0.4:
            commit_length = 256
        elif pick < 0.55:
            commit_length = draw.randint(257, 511)
        elif pick < 0.7:
            commit_length = draw.choice((0, 1, 2, 63, 64, 65, 127, 128, 129, 191, 192, 193, 255))
        else:
            commit_length = draw.randint(0, 255)
        head = min(commit_length, 256)
        spare = draw.random() < 0.2

        commands = []
        offsets = [0, head]
        for _ in range(draw.randint(0, 9)):
            pick = draw.random()
            opcode = INSERT if pick < 0.3 else DELETE if pick < 0.6 else OVERWRITE if pick < 0.97 else 3
            pick = draw.random()
            if pick < 0.35:
                offset = draw.choice(offsets)
            elif pick < 0.55:
                offset = draw.choice((0, 63, 64, 65, 127, 128, 129, 191, 192, 193, 255, 256))
            else:
                offset = draw.randint(0, max(head, 1))
            if opcode in (INSERT, OVERWRITE, 3):
                length = draw.randint(1, 32)
            elif draw.random() < 0.1:
                offset, length = 0, max(head, 1)
            else:
                length = draw.randint(1, 96)
            if opcode == OVERWRITE and offset + length > 256 and draw.random() < 0.8:
                offset = 256 - length
            if opcode == DELETE and offset + length > 256 and draw.random() < 0.8:
                length = 256 - offset if offset < 256 else 1
            if draw.random() < 0.05:
                length = draw.choice((0, 33, 257, 511))
            if draw.random() < 0.03:
                offset = draw.randint(257, 511)
            offsets += [position for position in (offset, offset + length) if position <= 511]
            commands.append(build.command(opcode, offset, length, draw.randrange(64) if spare else 0))
        build.add("random", commit_length, commands)
    return build.cases


# SUMMARY AND CHECKS

def summary(name, cases):
    results = [case.result() for case in cases]
    segments = [len(result.segments) for result in results]
    sizes = [len(result.data) for result in results]
    commands = sum(len(case.commands) for case in cases)
    dropped = sum(len(result.dropped) for result in results)
    past_head = sum(len(result.past_head) for result in results)
    first = [model.first_word_segments(result.segments) for result in results]
    print(f"{name}: {len(cases)} cases, {commands} commands ({dropped} dropped, {past_head} past head), "
          f"segments {min(segments)} to {max(segments)}, first word segments up to {max(first)}, "
          f"bytes {min(sizes)} to {max(sizes)}")


def main(arguments):
    parser = argparse.ArgumentParser(description="write the PRW case files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--list", action="store_true", help="print every directed and latency case")
    options = parser.parse_args(arguments)

    workload_cases, redraws = workload()
    files = {
        "directed.hex": directed(),
        "latency.hex": latency(),
        "workload.hex": workload_cases,
        "random.hex": random_cases(),
    }

    failures = 0
    for name, cases in files.items():
        for case in cases:
            for error in case.errors():
                failures += 1
                print(f"{name}: case {case.number} ({case.name}): {error}")
        path = os.path.join(options.out, name)
        model.write_cases(path, cases)
        count, mismatches = model.check_file(path)
        failures += mismatches
        summary(name, cases)
        if options.list and name in ("directed.hex", "latency.hex"):
            for case in cases:
                result = case.result()
                print(f"  {case.number:3} L {result.length:3} segments {len(result.segments):2} "
                      f"bytes {len(result.data):3} status 0x{result.status:02x}  {case.name}")
    print(f"workload.hex: {redraws} draws rejected for a plan other than nine segments")
    print(f"cross-check of plan against byte reference: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
