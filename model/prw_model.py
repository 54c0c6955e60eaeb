#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

HEAD_BYTES = 256
WORD_BYTES = 64
PAYLOAD_BYTES = 32
SLOTS = 8

INSERT = 0
DELETE = 1
OVERWRITE = 2
OPCODE_NAMES = {INSERT: "insert", DELETE: "delete", OVERWRITE: "overwrite", 3: "opcode3"}

BAD_OPCODE = 1 << 0
BAD_LENGTH = 1 << 1
BAD_RANGE = 1 << 2
SLOT_OVERFLOW = 1 << 3
PAST_HEAD = 1 << 4
STATUS_NAMES = {BAD_OPCODE: "bad_opcode", BAD_LENGTH: "bad_length", BAD_RANGE: "bad_range",
                SLOT_OVERFLOW: "slot_overflow", PAST_HEAD: "past_head"}


@dataclass
class Command:
    opcode: int
    offset: int
    length: int
    payload: bytes = bytes(PAYLOAD_BYTES)
    spare: int = 0  # header bits 31:26, ignored by the PRW

    def header(self, context):
        return ((self.spare & 0x3F) << 26) | ((self.length & 0x1FF) << 17) | ((self.offset & 0x1FF) << 8) \
            | ((self.opcode & 0x3) << 6) | (context & 0x3F)

    @staticmethod
    def from_header(header, payload):
        return Command(opcode=(header >> 6) & 0x3, offset=(header >> 8) & 0x1FF,
                       length=(header >> 17) & 0x1FF, payload=bytes(payload), spare=(header >> 26) & 0x3F)

    def describe(self):
        return f"{OPCODE_NAMES[self.opcode]} {self.offset} {self.length}"


@dataclass
class Segment:
    kind: str  # copy or payload
    source: int  # head byte for a copy, payload byte for a payload run
    length: int
    slot: int  # -1 for a copy
    destination: int


@dataclass
class Result:
    dropped: list = field(default_factory=list)  # (command index, status bits)
    past_head: list = field(default_factory=list)  # command indices
    kept: list = field(default_factory=list)  # (slot, command)
    status: int = 0
    length: int = 0  # L
    data: bytes = b""
    segments: list = field(default_factory=list)
    words: list = field(default_factory=list)  # (bytes, end)


# INTAKE CHECKS

def intake_status(command, held):
    status = 0
    if command.opcode == 3:
        status |= BAD_OPCODE
    if command.opcode != 3 and command.length == 0:
        status |= BAD_LENGTH
    if command.opcode in (INSERT, OVERWRITE) and command.length > PAYLOAD_BYTES:
        status |= BAD_LENGTH
    if command.opcode == DELETE and command.length > HEAD_BYTES:
        status |= BAD_LENGTH
    if command.opcode == INSERT and command.offset > HEAD_BYTES:
        status |= BAD_RANGE
    if command.opcode in (DELETE, OVERWRITE) and command.offset + command.length > HEAD_BYTES:
        status |= BAD_RANGE
    if held >= SLOTS:
        status |= SLOT_OVERFLOW
    return status


def intake(commands):
    accepted = []
    dropped = []
    for index, command in enumerate(commands):
        status = intake_status(command, len(accepted))
        if status:
            dropped.append((index, status))
        else:
            accepted.append((index, command))
    return accepted, dropped


# COMMIT CHECK

def head_length(commit_length):
    return min(commit_length, HEAD_BYTES)


def fits_head(command, length):
    if command.opcode == INSERT:
        return command.offset <= length
    return command.offset + command.length <= length


def commit_check(accepted, length):
    kept = []
    past_head = []
    for slot, (index, command) in enumerate(accepted):
        if fits_head(command, length):
            kept.append((slot, command))
        else:
            past_head.append(index)
    return kept, past_head


# CANONICAL PLAN

def decision(kept, position):
    deciding = ("copy", -1)
    for slot, command in kept:
        if command.opcode != INSERT and command.offset <= position < command.offset + command.length:
            deciding = ("delete" if command.opcode == DELETE else "overwrite", slot)
    return deciding


def plan(kept, length):
    by_slot = dict(kept)
    insert_offsets = {command.offset for _, command in kept if command.opcode == INSERT}
    cuts = {0, length} | insert_offsets
    for _, command in kept:
        if command.opcode != INSERT:
            cuts.add(command.offset)
            cuts.add(command.offset + command.length)
    cuts = sorted(cuts)

    # Elementary intervals, merged only where no insert sits between them.
    groups = []
    for start, end in zip(cuts, cuts[1:]):
        deciding = decision(kept, start)
        if groups and groups[-1][2] == deciding and deciding[0] != "delete" and start not in insert_offsets:
            groups[-1][1] = end
        else:
            groups.append([start, end, deciding])

    segments = []
    destination = 0

    def emit(kind, source, size, slot):
        nonlocal destination
        segments.append(Segment(kind, source, size, slot, destination))
        destination += size

    def emit_inserts(position):
        for slot, command in kept:
            if command.opcode == INSERT and command.offset == position:
                emit("payload", 0, command.length, slot)

    for start, end, (kind, slot) in groups:
        emit_inserts(start)
        if kind == "overwrite":
            emit("payload", start - by_slot[slot].offset, end - start, slot)
        elif kind == "copy":
            for piece in range(start, end, WORD_BYTES):
                emit("copy", piece, min(WORD_BYTES, end - piece), -1)
    emit_inserts(length)
    return segments


def apply_plan(segments, head, kept):
    by_slot = dict(kept)
    data = bytearray()
    for segment in segments:
        if segment.destination != len(data):
            raise ValueError(f"segment destination {segment.destination}, expected {len(data)}")
        if segment.kind == "copy":
            data += head[segment.source:segment.source + segment.length]
        else:
            data += by_slot[segment.slot].payload[segment.source:segment.source + segment.length]
    return bytes(data)


def segment_errors(segments, length):
    errors = []
    for number, segment in enumerate(segments):
        if not 1 <= segment.length <= WORD_BYTES:
            errors.append(f"segment {number} length {segment.length}")
        if segment.kind == "copy" and segment.source + segment.length > length:
            errors.append(f"segment {number} copies past L")
        if segment.kind == "copy" and (segment.source + segment.length - 1) // WORD_BYTES - segment.source // WORD_BYTES > 1:
            errors.append(f"segment {number} crosses two head words")
        if segment.kind == "payload" and segment.source + segment.length > PAYLOAD_BYTES:
            errors.append(f"segment {number} runs past the payload")
    return errors


def first_word_segments(segments):
    return sum(1 for segment in segments if segment.destination < WORD_BYTES)


# BYTE REFERENCE

def reference_bytes(head, commit_length, accepted):
    length = min(commit_length, HEAD_BYTES)
    slots = []
    for index, command in accepted:
        if command.opcode == INSERT and command.offset <= length:
            slots.append(command)
        elif command.opcode != INSERT and command.offset + command.length <= length:
            slots.append(command)
    data = bytearray()
    for position in range(length + 1):
        for command in slots:
            if command.opcode == INSERT and command.offset == position:
                data += command.payload[:command.length]
        if position == length:
            break
        value = head[position]
        for command in slots:
            if command.opcode != INSERT and command.offset <= position < command.offset + command.length:
                value = None if command.opcode == DELETE else command.payload[position - command.offset]
        if value is not None:
            data.append(value)
    return bytes(data)


# OUTPUT WORDS

def output_words(data):
    if not data:
        return [(b"", True)]
    words = []
    for start in range(0, len(data), WORD_BYTES):
        words.append((data[start:start + WORD_BYTES], start + WORD_BYTES >= len(data)))
    return words


# WHOLE COMMIT

def run(head, commit_length, commands):
    result = Result()
    accepted, result.dropped = intake(commands)
    result.length = head_length(commit_length)
    result.kept, result.past_head = commit_check(accepted, result.length)
    for _, status in result.dropped:
        result.status |= status
    if result.past_head:
        result.status |= PAST_HEAD
    result.segments = plan(result.kept, result.length)
    result.data = apply_plan(result.segments, head, result.kept)
    result.words = output_words(result.data)
    return result


def count_segments(commands, commit_length=HEAD_BYTES):
    accepted, _ = intake(commands)
    kept, _ = commit_check(accepted, head_length(commit_length))
    return len(plan(kept, head_length(commit_length)))


def cross_check(head, commit_length, commands):
    result = run(head, commit_length, commands)
    accepted, _ = intake(commands)
    expected = reference_bytes(head, commit_length, accepted)
    errors = segment_errors(result.segments, result.length)
    if result.data != expected:
        differences = [index for index, (planned, reference) in enumerate(zip(result.data, expected)) if planned != reference]
        first = differences[0] if differences else min(len(result.data), len(expected))
        errors.append(f"plan gives {len(result.data)} bytes, byte reference {len(expected)}, first difference at byte {first}")
    return errors


# CASE FILES

CASE_MARK = 0xCA5E0000
END_MARK = 0xFFFFFFFF


def head_pattern(seed):
    return bytes((seed * 31 + i * 7 + (i >> 5)) & 0xFF for i in range(HEAD_BYTES))


def payload_pattern(seed):
    return bytes((seed * 17 + j * 13 + 1) & 0xFF for j in range(PAYLOAD_BYTES))


@dataclass
class Case:
    number: int
    commit_length: int
    head_seed: int
    commands: list  # (Command, payload seed)
    name: str = ""

    @property
    def context(self):
        return self.number % 64

    def result(self):
        return run(head_pattern(self.head_seed), self.commit_length, [command for command, _ in self.commands])

    def errors(self):
        return cross_check(head_pattern(self.head_seed), self.commit_length, [command for command, _ in self.commands])


def case_words(case):
    result = case.result()
    words = [CASE_MARK | case.number, case.commit_length, case.head_seed, len(case.commands)]
    for command, payload_seed in case.commands:
        words += [command.header(case.context), payload_seed]
    words += [len(result.data), len(result.segments), result.status, len(result.dropped), len(result.past_head)]
    padded = result.data + bytes(-len(result.data) % 4)
    words += [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]
    return words


def write_cases(path, cases):
    with open(path, "w") as handle:
        for case in cases:
            for word in case_words(case):
                handle.write(f"{word:08x}\n")
        handle.write(f"{END_MARK:08x}\n")


def read_cases(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    cases = []
    position = 0
    while words[position] != END_MARK:
        if words[position] & 0xFFFF0000 != CASE_MARK:
            raise ValueError(f"{path}: no case mark at word {position}")
        number = words[position] & 0xFFFF
        commit_length, head_seed, count = words[position + 1:position + 4]
        position += 4
        commands = []
        for _ in range(count):
            header, payload_seed = words[position:position + 2]
            if header & 0x3F != number % 64:
                raise ValueError(f"{path}: case {number} command context {header & 0x3F}")
            commands.append((Command.from_header(header, payload_pattern(payload_seed)), payload_seed))
            position += 2
        case = Case(number, commit_length, head_seed, commands)
        size, segments, status, dropped, past_head = words[position:position + 5]
        position += 5
        data_words = words[position:position + (size + 3) // 4]
        position += (size + 3) // 4
        data = b"".join(word.to_bytes(4, "little") for word in data_words)[:size]
        cases.append((case, {"size": size, "segments": segments, "status": status, "dropped": dropped,
                             "past_head": past_head, "data": data}))
    return cases


def check_file(path):
    failures = 0
    cases = read_cases(path)
    for case, expected in cases:
        result = case.result()
        found = {"size": len(result.data), "segments": len(result.segments), "status": result.status,
                 "dropped": len(result.dropped), "past_head": len(result.past_head), "data": result.data}
        problems = [key for key in expected if expected[key] != found[key]] + case.errors()
        if problems:
            failures += 1
            print(f"{path}: case {case.number}: {', '.join(problems)}")
    return len(cases), failures


# COMMAND LINE

def parse_command(text):
    fields = text.split(",")
    names = {"i": INSERT, "insert": INSERT, "d": DELETE, "delete": DELETE, "o": OVERWRITE, "overwrite": OVERWRITE, "3": 3}
    payload_seed = int(fields[3], 0) if len(fields) > 3 else 0
    command = Command(names[fields[0]], int(fields[1], 0), int(fields[2], 0), payload_pattern(payload_seed))
    return command, payload_seed


def status_text(status):
    return " ".join(name for bit, name in STATUS_NAMES.items() if status & bit) or "none"


def print_result(result, commands):
    for index, status in result.dropped:
        print(f"dropped    command {index} ({commands[index].describe()}): {status_text(status)}")
    for index in result.past_head:
        print(f"past_head  command {index} ({commands[index].describe()})")
    print(f"status     0x{result.status:02x} ({status_text(result.status)})")
    print(f"L          {result.length}")
    print(f"segments   {len(result.segments)} ({first_word_segments(result.segments)} in the first word)")
    for segment in result.segments:
        slot = "" if segment.slot < 0 else f" slot {segment.slot}"
        print(f"  {segment.kind:8} [{segment.source}, {segment.source + segment.length}){slot} -> {segment.destination}")
    print(f"bytes      {len(result.data)}")
    for number, (data, end) in enumerate(result.words):
        print(f"word {number}: out_bytes {len(data)} out_end {int(end)} {data.hex()}")


def main(arguments):
    parser = argparse.ArgumentParser(description="PRW reference model")
    commands = parser.add_subparsers(dest="action", required=True)
    single = commands.add_parser("run", help="rebuild one head")
    single.add_argument("--length", type=lambda text: int(text, 0), default=HEAD_BYTES, help="commit_length")
    single.add_argument("--head-seed", type=lambda text: int(text, 0), default=0)
    single.add_argument("command", nargs="*", help="opcode,offset,length[,payload seed] with opcode i, d, o or 3")
    check = commands.add_parser("check", help="recompute every case of the case files")
    check.add_argument("files", nargs="+")
    show = commands.add_parser("show", help="print one case of a case file")
    show.add_argument("file")
    show.add_argument("case", type=int)
    options = parser.parse_args(arguments)

    if options.action == "run":
        parsed = [parse_command(text) for text in options.command]
        result = run(head_pattern(options.head_seed), options.length, [command for command, _ in parsed])
        print_result(result, [command for command, _ in parsed])
        errors = cross_check(head_pattern(options.head_seed), options.length, [command for command, _ in parsed])
        for error in errors:
            print(f"error      {error}")
        return 1 if errors else 0

    if options.action == "show":
        for case, _ in read_cases(options.file):
            if case.number == options.case:
                print(f"case {case.number} context {case.context} commit_length {case.commit_length} head seed {case.head_seed}")
                for command, payload_seed in case.commands:
                    print(f"  command {command.describe()} payload seed {payload_seed}")
                print_result(case.result(), [command for command, _ in case.commands])
                return 0
        print(f"no case {options.case} in {options.file}")
        return 1

    total_failures = 0
    for path in options.files:
        count, failures = check_file(path)
        total_failures += failures
        print(f"{path}: {count} cases, {failures} failed")
    return 1 if total_failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
