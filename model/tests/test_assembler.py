import pytest

from assembler import Op, Setup, Variants, bit, fold, instruction
from tile import INSTR_FIELDS, Tile, decode


def test_fold_loops_the_largest_runs():
    a, b, c, d, e = (instruction(Op(alu0_op=n)) for n in range(1, 6))
    timeline = [a] * 3 + [b] * 2 + [c] * 10 + [d] * 2 + [e] * 5
    words, loops = fold(timeline, 1)
    assert words == [a, b, b, c, d, d, e]
    assert loops == [(0, 0, 3), (3, 3, 10), (6, 6, 5)]


def test_folded_program_issues_the_timeline():
    words = [instruction(Op(alu0_op=n % 3), halt=int(n == 29)) for n in range(30)]
    program, loops = fold(words, 3)
    setup = Setup()
    setup.program(program)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    tile = Tile()
    tile.apply(setup.writes)
    tile.run([])
    assert [program[pc] for pc in tile.trace] == words


def test_variants_keep_the_broadcast_operation():
    variants = Variants()
    plain = Op().alu(0, "add", "L", "M")
    seeded = Op().alu(0, "add", "0", "M")
    word = variants.instruction([seeded, plain, plain, plain])
    fields = decode(word, INSTR_FIELDS)
    assert fields["op"] == plain.word
    assert variants.entries == [(plain.word ^ seeded.word, 0, 0, 0)]
    assert variants.instruction([plain] * 4) == instruction(plain)
    assert decode(variants.instruction([seeded, plain, plain, plain]), INSTR_FIELDS)["variant"] == 1


def test_variants_run_out_after_three():
    variants = Variants()
    for n in range(3):
        variants.instruction([Op(alu0_op=n + 1), Op(), Op(), Op()])
    with pytest.raises(ValueError):
        variants.instruction([Op(alu0_op=9), Op(), Op(), Op()])


def test_variant_register_words():
    setup = Setup()
    setup.variant(2, 3, bit("shm_wr") | 1 << 96)
    assert setup.writes == [(0x012C, 0), (0x012D, 0), (0x012E, 1 << 29), (0x012F, 1)]
