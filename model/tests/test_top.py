from assembler import Op, Setup, instruction
from slots import nop, rf, run
from tile import Tile


def loop_program(loops, length, pc_start=0):
    setup = Setup()
    setup.program([instruction() for _ in range(length - 1)] + [instruction(halt=1)])
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(pc_start)
    tile = Tile()
    tile.apply(setup.writes)
    tile.run([])
    return tile.trace


def test_loops_nested():
    trace = loop_program([(1, 2, 2), (1, 3, 2), (0, 4, 0)], 6)
    assert trace == [0, 1, 2, 1, 2, 3, 1, 2, 1, 2, 3, 4, 5]


def test_loops_share_an_end():
    trace = loop_program([(2, 3, 2), (1, 3, 2)], 5)
    assert trace == [0, 1, 2, 3, 2, 3, 1, 2, 3, 2, 3, 4]


def test_loops_in_sequence_and_count_one():
    trace = loop_program([(0, 1, 2), (2, 2, 1), (3, 3, 3)], 5)
    assert trace == [0, 1, 0, 1, 2, 3, 3, 3, 4]


def test_loop_entered_twice_runs_full_count():
    trace = loop_program([(1, 1, 3), (0, 2, 2)], 4)
    assert trace == [0, 1, 1, 1, 2, 0, 1, 1, 1, 2, 3]


def test_program_start_address():
    assert loop_program([], 4, pc_start=2) == [2, 3]


def streams(setup, address=40):
    setup.stream_pattern("wi", address, 0)
    setup.stream_pattern("ro", address, 0)
    for cluster in range(4):
        setup.pattern(cluster, "shm_rd", address, 0)
        setup.pattern(cluster, "shm_wr", address, 0)
        setup.rf(cluster, 0, 1, 0x100 + cluster)
    setup.shm(address, 0xAAAA)


def test_input_write_seen_by_next_instruction():
    capture = [nop() for _ in range(4)] + [Op().alu(0, "pass", "S").rf_write(0, 10, "A0")]
    later = [instruction(wi=1), Op(shm_rd=1)] + capture
    same = [instruction(Op(shm_rd=1), wi=1), nop()] + capture
    assert rf(run(later, streams, inputs=[0x1234]), 0, 0, 10) == 0x1234
    assert rf(run(same, streams, inputs=[0x1234]), 0, 0, 10) == 0xAAAA


def test_output_read_of_cluster_write():
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).shm_write("A0")
    for gap, expected in ((4, 0x103), (3, 0xAAAA)):
        ops = [producer] + [nop() for _ in range(gap - 1)] + [instruction(ro=1)]
        tile = run(ops, streams)
        assert tile.outputs == [expected]


def test_reads_before_writes_and_last_writer_wins():
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).shm_write("A0")
    ops = [producer, nop(), nop(), instruction(Op(shm_rd=1), wi=1, ro=1)]
    ops += [nop() for _ in range(4)] + [instruction(Op().alu(0, "pass", "S").rf_write(0, 10, "A0"), ro=1)]
    tile = run(ops, streams, inputs=[0x5555])
    assert [rf(tile, k, 0, 10) for k in range(4)] == [0xAAAA] * 4
    assert tile.outputs == [0xAAAA, 0x5555]
    assert tile.conflict_count == 9


def test_conflicts_count_busiest_bank():
    def configure(setup):
        for cluster in range(4):
            setup.pattern(cluster, "shm_rd", (3, 11, 6, 14)[cluster], 0)
    tile = run([Op(shm_rd=1), Op(shm_rd=1), nop(), Op(shm_rd=1)], configure)
    assert tile.conflicts == [(4, 1), (5, 1), (7, 1)]
    assert tile.conflict_count == 3
