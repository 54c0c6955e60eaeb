#!/usr/bin/env python3
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prw_model as model
from prw_model import Command, INSERT, DELETE, OVERWRITE

HEAD = model.head_pattern(7)


def insert(offset, length, seed=1):
    return Command(INSERT, offset, length, model.payload_pattern(seed))


def delete(offset, length):
    return Command(DELETE, offset, length)


def overwrite(offset, length, seed=2):
    return Command(OVERWRITE, offset, length, model.payload_pattern(seed))


def test_copies_cross_head_words():
    result = model.run(HEAD, 256, [overwrite(offset, 8) for offset in (40, 96, 152, 208)])
    assert len(result.segments) == 9
    copies = [(segment.source, segment.length) for segment in result.segments if segment.kind == "copy"]
    assert copies == [(0, 40), (48, 48), (104, 48), (160, 48), (216, 40)]
    assert result.data[40:48] == model.payload_pattern(2)[:8]


def test_delete_at_zero():
    result = model.run(HEAD, 256, [delete(0, 14)])
    assert result.data == HEAD[14:]
    assert [(segment.source, segment.length, segment.destination) for segment in result.segments] == \
        [(14, 64, 0), (78, 64, 64), (142, 64, 128), (206, 50, 192)]


def test_whole_head_delete():
    for length in (256, 40):
        result = model.run(HEAD, length, [delete(0, length)])
        assert result.data == b"" and result.segments == [] and result.words == [(b"", True)]


def test_intake_errors():
    cases = [
        (Command(3, 20, 4), model.BAD_OPCODE),
        (Command(3, 300, 0), model.BAD_OPCODE),
        (insert(10, 0), model.BAD_LENGTH),
        (insert(10, 33), model.BAD_LENGTH),
        (overwrite(10, 33), model.BAD_LENGTH),
        (overwrite(230, 33), model.BAD_LENGTH | model.BAD_RANGE),
        (delete(0, 257), model.BAD_LENGTH | model.BAD_RANGE),
        (delete(10, 0), model.BAD_LENGTH),
        (insert(257, 4), model.BAD_RANGE),
        (overwrite(225, 32), model.BAD_RANGE),
    ]
    for command, status in cases:
        result = model.run(HEAD, 256, [command])
        assert result.dropped == [(0, status)], (command, result.dropped)
        assert result.data == HEAD
    for command in (insert(256, 32), overwrite(224, 32), delete(0, 256)):
        assert model.intake_status(command, 0) == 0


def test_slot_overflow():
    commands = [overwrite(offset, 1) for offset in range(0, 90, 10)]
    result = model.run(HEAD, 256, commands)
    assert result.dropped == [(8, model.SLOT_OVERFLOW)] and result.status == model.SLOT_OVERFLOW
    result = model.run(HEAD, 256, [Command(3, 0, 1)] + commands[:8])
    assert result.dropped == [(0, model.BAD_OPCODE)] and len(result.kept) == 8


def test_past_head():
    result = model.run(HEAD, 80, [overwrite(200, 8), overwrite(76, 4)])
    assert result.past_head == [0] and result.status == model.PAST_HEAD
    assert result.data == HEAD[:76] + model.payload_pattern(2)[:4]
    assert max(segment.source + segment.length for segment in result.segments if segment.kind == "copy") <= 80
    result = model.run(HEAD, 100, [insert(100, 3), insert(101, 3), delete(90, 11)])
    assert result.past_head == [1, 2] and result.data == HEAD[:100] + model.payload_pattern(1)[:3]


def test_later_command_wins():
    payload = model.payload_pattern(2)
    assert model.run(HEAD, 256, [overwrite(10, 20), delete(20, 20)]).data == HEAD[:10] + payload[:10] + HEAD[40:]
    assert model.run(HEAD, 256, [delete(20, 20), overwrite(10, 20)]).data == HEAD[:10] + payload[:20] + HEAD[40:]
    assert model.run(HEAD, 256, [delete(10, 50), overwrite(20, 8)]).data == HEAD[:10] + payload[:8] + HEAD[60:]


def test_covered_overwrite_merges():
    result = model.run(HEAD, 256, [overwrite(20, 8, 3), overwrite(16, 16, 4)])
    payloads = [(segment.source, segment.length, segment.slot) for segment in result.segments if segment.kind == "payload"]
    assert payloads == [(0, 16, 1)]


def test_inserts_in_slot_order():
    result = model.run(HEAD, 256, [insert(30, 3, 5), overwrite(30, 2), insert(30, 5, 6), insert(256, 2, 8)])
    expected = HEAD[:30] + model.payload_pattern(5)[:3] + model.payload_pattern(6)[:5] + model.payload_pattern(2)[:2] \
        + HEAD[32:] + model.payload_pattern(8)[:2]
    assert result.data == expected
    assert [segment.slot for segment in result.segments if segment.kind == "payload"] == [0, 2, 1, 3]


def test_short_and_long_heads():
    assert model.run(HEAD, 0, []).words == [(b"", True)]
    assert model.run(HEAD, 0, [insert(0, 5)]).data == model.payload_pattern(1)[:5]
    assert model.run(HEAD, 65, []).data == HEAD[:65]
    assert [len(data) for data, _ in model.run(HEAD, 65, []).words] == [64, 1]
    assert model.run(HEAD, 511, []).data == HEAD


def test_eight_edit_first_word():
    result = model.run(HEAD, 256, [overwrite(offset, 1) for offset in range(1, 16, 2)])
    assert model.first_word_segments(result.segments) == 17
    result = model.run(HEAD, 256, [overwrite(offset, 1) for offset in (2, 10, 20, 30)])
    assert model.first_word_segments(result.segments) == 9


def test_first_word_past_byte_127():
    result = model.run(HEAD, 256, [delete(0, 192)] + [overwrite(offset, 1) for offset in range(193, 206, 2)])
    first = [segment for segment in result.segments if segment.destination < 64]
    assert len(first) == 15
    assert first[0].kind == "copy" and first[0].source == 192
    assert max(segment.source + segment.length for segment in first if segment.kind == "copy") == 256


def test_output_words():
    result = model.run(HEAD, 256, [insert(offset, 32) for offset in (0, 0, 64, 64, 128, 128, 256, 256)])
    assert len(result.data) == 512
    assert [(len(data), end) for data, end in result.words] == [(64, False)] * 7 + [(64, True)]


def test_count_segments():
    assert model.count_segments([insert(offset, 8) for offset in (40, 96, 152, 208)]) == 9
    assert model.count_segments([overwrite(offset, 8) for offset in (20, 100, 152, 208)]) == 10
    assert model.count_segments([]) == 4


def test_header_round_trip():
    command = Command(OVERWRITE, 300, 257, bytes(32), 0x2A)
    header = command.header(45)
    assert header & 0x3F == 45
    back = Command.from_header(header, bytes(32))
    assert (back.opcode, back.offset, back.length, back.spare) == (OVERWRITE, 300, 257, 0x2A)


def test_plan_matches_reference():
    draw = random.Random(11)
    for _ in range(3000):
        commands = []
        for _ in range(draw.randint(0, 10)):
            opcode = draw.randint(0, 3)
            offset = draw.choice((0, 1, 63, 64, 128, 255, 256, draw.randint(0, 260)))
            length = draw.randint(0, 40) if opcode != DELETE else draw.randint(0, 260)
            commands.append(Command(opcode, offset, length, model.payload_pattern(draw.randrange(256))))
        commit_length = draw.choice((0, 1, 64, 100, 256, 300, draw.randint(0, 511)))
        assert model.cross_check(HEAD, commit_length, commands) == [], commands


def test_case_file_round_trip():
    case = model.Case(70, 200, 9, [(overwrite(8, 4, 3), 3), (Command(3, 0, 1, model.payload_pattern(4)), 4)])
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cases.hex")
        model.write_cases(path, [case])
        with open(path) as handle:
            lines = handle.read().split()
        assert lines[0] == "ca5e0046" and lines[-1] == "ffffffff"
        assert int(lines[4], 16) & 0x3F == 6
        assert model.check_file(path) == (1, 0)


def main():
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception:
                failed += 1
                print(f"FAIL {name}")
                traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
