from assembler import Op, bit, instruction
from slots import nop, rf, run

VALUE = 0x00030007


def seeded(setup):
    for cluster in range(4):
        setup.rf(cluster, 0, 1, VALUE + cluster)
        setup.rf(cluster, 1, 1, 0x00050002)
        setup.rf(cluster, 0, 5, 0x99)


def capture(entry, unit=0, source="A0"):
    """An operation that writes a source register into rf0 at its own W stage."""
    return Op().rf_write(0, entry, source)


def with_gap(first, last, gap):
    return [first] + [nop() for _ in range(gap - 1)] + [last]


def test_alu_result_next_operation():
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1)
    tile = run([producer, Op().alu(1, "add", "0", "A0").rf_write(0, 10, "A1")], seeded)
    assert rf(tile, 0, 0, 10) == VALUE
    tile = run([producer.set(alu1_op=1, alu1_a=7, alu1_b=2, alu1_en=1, rf0_waddr=10, rf0_wsel=1, rf0_we=1)],
               seeded)
    assert rf(tile, 0, 0, 10) is None


def test_alu_result_written_back_by_its_own_operation():
    tile = run([Op().alu(0, "pass", "RF0").rf_read(0, 1).rf_write(0, 10, "A0")], seeded)
    assert rf(tile, 2, 0, 10) == VALUE + 2


def test_multiply_three_operations():
    producer = Op().mul("RF0", "RF1", a_hi=0, b_hi=0).rf_read(0, 1).rf_read(1, 1)
    for gap, expected in ((3, 14), (2, None)):
        tile = run(with_gap(producer, Op().alu(0, "pass", "M").rf_write(0, 10, "A0"), gap), seeded)
        assert rf(tile, 0, 0, 10) == expected


def test_multiply_written_back_two_operations_later():
    producer = Op().mul("RF0", "RF1", a_hi=1, b_hi=1).rf_read(0, 1).rf_read(1, 1)
    for gap, expected in ((2, 15), (1, None)):
        tile = run(with_gap(producer, Op().rf_write(0, 10, "M"), gap), seeded)
        assert rf(tile, 0, 0, 10) == expected


def test_register_file_write_then_read():
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).rf_write(0, 5, "A0")
    for gap, expected in ((3, VALUE), (2, 0x99)):
        consumer = Op().rf_read(0, 5).alu(0, "pass", "RF0").rf_write(0, 10, "A0")
        tile = run(with_gap(producer, consumer, gap), seeded)
        assert rf(tile, 0, 0, 10) == expected


def test_local_read_same_operation():
    def configure(setup):
        setup.hist(1, 3, 0x42)
        setup.coef(1, 7, 0x43)
        setup.pattern(1, "hist", 3)
        setup.pattern(1, "coef", 7)
    op = Op(hist_rd=1, coef_rd=1).alu(0, "or", "0", "H").alu(1, "or", "0", "C").rf_write(0, 10, "A0")
    op.rf_write(1, 10, "A1")
    tile = run([op], configure)
    assert rf(tile, 1, 0, 10) == 0x42
    assert rf(tile, 1, 1, 10) == 0x43


def test_local_write_data_four_operations():
    def configure(setup):
        seeded(setup)
        setup.hist(0, 9, 0x77)
        setup.pattern(0, "hist", 9)
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).local_data("A0")
    for gap, expected in ((4, VALUE), (3, None)):
        tile = run(with_gap(producer, Op(hist_wr=1), gap), configure)
        assert tile.clusters[0].hist[9] == expected


def test_local_write_then_read():
    def configure(setup):
        seeded(setup)
        setup.pattern(0, "coef", 20, 0, 0, 0, 0)
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).local_data("A0")
    writer = Op(coef_wr=1, coef_rd=1)
    reader = Op(coef_rd=1).alu(2, "pass", "C").rf_write(1, 10, "A2")
    tile = run([producer, nop(), nop(), nop(), writer, reader], configure)
    assert tile.clusters[0].coef[20] == VALUE
    assert rf(tile, 0, 1, 10) == VALUE


def test_link_three_operations():
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).link("A0")
    for gap, expected in ((3, VALUE), (2, None)):
        tile = run(with_gap(producer, Op().alu(0, "pass", "L").rf_write(0, 10, "A0"), gap), seeded)
        for cluster in range(4):
            sender = (cluster + 3) % 4
            assert rf(tile, cluster, 0, 10) == (None if expected is None else expected + sender)


def test_link_keeps_last_valid_word():
    first = Op().alu(0, "pass", "RF0").rf_read(0, 1).link("A0")
    second = Op().alu(0, "pass", "RF0").rf_read(0, 5).set(link_sel=0)
    consumer = Op().alu(0, "pass", "L").rf_write(0, 10, "A0")
    tile = run([first, second, nop(), nop(), nop(), consumer], seeded)
    assert rf(tile, 1, 0, 10) == VALUE


def shared(setup):
    seeded(setup)
    for cluster in range(4):
        setup.pattern(cluster, "shm_wr", 100 + cluster, 0)
        setup.pattern(cluster, "shm_rd", 100 + cluster, 0)
        setup.shm(100 + cluster, 0x55)


def test_shared_write_then_read():
    producer = Op().alu(0, "pass", "RF0").rf_read(0, 1).shm_write("A0")
    consumer = Op(shm_rd=1)
    for gap, expected in ((4, VALUE), (3, 0x55)):
        reader = [consumer] + [nop() for _ in range(4)] + [Op().alu(0, "pass", "S").rf_write(0, 10, "A0")]
        tile = run(with_gap(producer, consumer, gap)[:-1] + reader, shared)
        assert rf(tile, 3, 0, 10) == expected + (3 if expected == VALUE else 0)


def test_shared_read_five_operations():
    for gap, expected in ((5, 0x55), (4, None)):
        tile = run(with_gap(Op(shm_rd=1), Op().alu(0, "pass", "S").rf_write(0, 10, "A0"), gap), shared)
        assert rf(tile, 0, 0, 10) == expected


def test_shared_write_from_register_file_read_register():
    producer = Op().shm_write("RF0")
    tile = run([producer, Op().rf_read(0, 1)], shared)
    assert tile.shm[100] == VALUE


def test_variant_decompression():
    def configure(setup):
        seeded(setup)
        setup.variant(2, 3, bit("alu0_en"))
    base = Op().alu(0, "pass", "RF0").rf_read(0, 1).set(alu0_en=0)
    tile = run([instruction(base, variant=3), Op().rf_write(0, 10, "A0")], configure)
    assert [rf(tile, k, 0, 10) for k in range(4)] == [None, None, VALUE + 2, None]


def test_window_rotation():
    def configure(setup):
        for entry in range(32):
            setup.rf(0, 1, entry, entry)
        setup.window(0, 1, 8, 3, 1)
    ops = []
    for _ in range(4):
        ops.append(Op().rf_read(1, 2, circular=True).rot(1).alu(0, "pass", "0", "RF1").alu(1, "add", "0", "RF1"))
    for n in range(4):
        ops[n].rf_write(0, 20 + n, "A1")
    tile = run(ops, configure)
    assert [rf(tile, 0, 0, 20 + n) for n in range(4)] == [8, 9, 10, 8]
    assert tile.clusters[0].window[1]["ptr"] == 2


def test_circular_write_uses_pointer_of_its_d_stage():
    def configure(setup):
        seeded(setup)
        setup.window(0, 0, 16, 4, 3)
    ops = [Op().alu(0, "pass", "RF0").rf_read(0, 1).rf_write(0, 2, "A0", circular=True).rot(0)]
    ops += [Op().rot(0)] * 3
    tile = run(ops, configure)
    assert rf(tile, 0, 0, 17) == VALUE
