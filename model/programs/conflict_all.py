from assembler import CONFLICT_COUNT, Op, Setup, instruction, shm_address
from case import Case

NAME = "conflict_all"
WORD_A = 100
WORD_B = 205
COPIES = 300


# All ten shared-memory ports on one bank in one slot, and the order within a slot.
#
# On bank edge 7 the four clusters write word A, read it, and WI writes it and RO reads it: ten requests to
# one bank. The reads return the word from before the slot and WI, the last writer, wins. On edge 8 the four
# clusters write word B while RO reads it: RO returns the old word and W3 wins. Each cluster then copies what
# it read on edge 7 into a word of its own.
def build(rng):
    values = [rng.getrandbits(32) for _ in range(4)]
    old_a, old_b, incoming = (rng.getrandbits(32) for _ in range(3))

    write_own = Op().alu(0, "pass", "RF0").rf_read(0, 1).shm_write("A0")
    program = [
        instruction(write_own),
        instruction(write_own),
        instruction(),
        instruction(Op(shm_rd=1), wi=1, ro=1),
        instruction(ro=1),
        instruction(), instruction(), instruction(),
        instruction(Op().alu(0, "pass", "S").shm_write("A0")),
        instruction(), instruction(), instruction(),
        instruction(ro=1),
        instruction(ro=1, halt=1),
    ]
    setup = Setup()
    setup.program(program)
    setup.pc_start(0)
    setup.shm(WORD_A, old_a)
    setup.shm(WORD_B, old_b)
    for cluster in range(4):
        setup.rf(cluster, 0, 1, values[cluster])
        setup.pattern(cluster, "shm_rd", WORD_A, 0, 1, 0, 1)
        setup.pattern(cluster, "shm_wr", WORD_A, WORD_B - WORD_A, 2, COPIES + cluster - WORD_A, 2)
    setup.stream_pattern("wi", WORD_A, 0, 1, 0, 1)
    setup.stream_pattern("ro", WORD_A, WORD_B - WORD_A, 2, 0, 1)

    readback = [(shm_address(WORD_A), incoming), (shm_address(WORD_B), values[3])]
    readback += [(shm_address(COPIES + cluster), old_a) for cluster in range(4)]
    readback.append((CONFLICT_COUNT, 9 + 4))
    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=[incoming],
        expect=[old_a, old_b, incoming, values[3]],
        readback=readback,
        spare_coef=0x1FF,
        spare_shm=1500,
    )
