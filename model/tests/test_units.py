import pytest

from tile import ALU_CODES, Pattern, alu, multiply, window_entry

M = 0xFFFFFFFF


def run_alu(name, a, b=0):
    return alu(ALU_CODES[name], a & M if a is not None else None, b & M if b is not None else None)


@pytest.mark.parametrize("name, a, b, result", [
    ("pass", 0x12345678, 0xFFFF, 0x12345678),
    ("add", 0x7FFFFFFF, 1, 0x80000000),
    ("add", -1, 1, 0),
    ("sub", 0, 1, 0xFFFFFFFF),
    ("sub", 0x80000000, 1, 0x7FFFFFFF),
    ("and", 0xF0F0F0F0, 0xFF00FF00, 0xF000F000),
    ("or", 0xF0F0F0F0, 0x0F000000, 0xFFF0F0F0),
    ("xor", 0xFFFF0000, 0xF0F0F0F0, 0x0F0FF0F0),
    ("shl", 0x80000001, 1, 0x00000002),
    ("shl", 1, 33, 2),
    ("shr", 0x80000000, 31, 1),
    ("shr", 0x80000000, 4, 0x08000000),
    ("sra", 0x80000000, 4, 0xF8000000),
    ("sra", 0x40000000, 36, 0x04000000),
    ("min", -5, 3, -5 & M),
    ("min", 0x7FFFFFFF, 0x80000000, 0x80000000),
    ("max", -5, 3, 3),
    ("max", 0x7FFFFFFF, 0x80000000, 0x7FFFFFFF),
    ("slt", -1, 0, 1),
    ("slt", 0, -1, 0),
    ("slt", 3, 3, 0),
    ("adds", 0x7FFFFFFF, 1, 0x7FFFFFFF),
    ("adds", 0x80000000, -1, 0x80000000),
    ("adds", 100, -200, -100 & M),
    ("subs", 0x80000000, 1, 0x80000000),
    ("subs", 0x7FFFFFFF, -1, 0x7FFFFFFF),
    ("subs", 5, 7, -2 & M),
    ("sat16", 40000, 0, 32767),
    ("sat16", -40000, 0, -32768 & M),
    ("sat16", -1234, 0, -1234 & M),
    ("sat16", 0x80000000, 0, -32768 & M),
    ("pack", 1, 2, 0x00010002),
    ("pack", -1, 40000, 0xFFFF7FFF),
    ("pack", 70000, -70000, 0x7FFF8000),
])
def test_alu(name, a, b, result):
    assert run_alu(name, a, b) == result


def test_alu_unwritten_operands():
    assert run_alu("add", None, 1) is None
    assert run_alu("pass", 5, None) == 5
    assert run_alu("pack", 5, None) is None


@pytest.mark.parametrize("a, b, a_hi, b_hi, shift, result", [
    (3, 5, 0, 0, 0, 15),
    (0x00030000, 0x0005FFFF, 1, 1, 0, 15),
    (0x0003FFFF, 0x00050002, 0, 0, 0, -2 & M),
    (0x8000, 0x8000, 0, 0, 0, 1 << 30),
    (0x80000000, 0x80000000, 1, 1, 15, 1 << 15),
    (0x8000, 0x7FFF, 0, 0, 0, -1073709056 & M),
    (0xFFFF, 1, 0, 0, 1, -1 & M),
    (0x7FFF, 0x7FFF, 0, 0, 15, 32766),
    (0xC000, 0x4000, 0, 0, 15, -8192 & M),
])
def test_multiply(a, b, a_hi, b_hi, shift, result):
    assert multiply(a, b, a_hi, b_hi, shift) == result


@pytest.mark.parametrize("base, length, pointer, offset, entry", [
    (0, 24, 0, 0, 0),
    (0, 24, 20, 3, 23),
    (0, 24, 20, 4, 0),
    (0, 24, 20, 16, 12),
    (8, 24, 23, 1, 8),
    (20, 16, 10, 3, 1),
    (31, 1, 0, 0, 31),
    (4, 8, 6, 31, 1),
])
def test_window(base, length, pointer, offset, entry):
    assert window_entry(base, length, pointer, offset) == entry


def stream(pattern, count):
    return [pattern.next() for _ in range(count)]


def test_pattern_two_levels():
    pattern = Pattern(256, (8,) * 5)
    for index, value in enumerate((10, 1, 3, 16, 2)):
        pattern.write(index, value)
    assert stream(pattern, 8) == [10, 11, 12, 26, 27, 28, 10, 11]


def test_pattern_zero_count_and_negative_stride():
    pattern = Pattern(256, (8,) * 5)
    for index, value in enumerate((2, 0xFF, 0, 0, 0)):
        pattern.write(index, value)
    assert stream(pattern, 3) == [2, 2, 2]
    pattern.write(2, 4)
    assert stream(pattern, 5) == [2, 1, 0, 255, 2]


def test_pattern_shared_ring():
    pattern = Pattern(2048, (11, 11, 8, 11, 8))
    for index, value in enumerate((2044, 2, 128, 256, 8)):
        pattern.write(index, value)
    addresses = stream(pattern, 1025)
    assert addresses[:4] == [2044, 2046, 0, 2]
    assert addresses[1024] == 2044
    assert len(set(addresses)) == 1024


def test_pattern_restart_on_write():
    pattern = Pattern(256, (8,) * 5)
    for index, value in enumerate((5, 1, 10, 0, 0)):
        pattern.write(index, value)
    stream(pattern, 3)
    pattern.write(1, 2)
    assert stream(pattern, 2) == [5, 7]
