from assembler import CONFLICT_COUNT, Op, Setup, Variants, fold
from case import Case
from tile import signed16

NAME = "eq"
WORDS = 1000
INPUT = 0
PARTIAL = -98
OUTPUT = -199
RING = (1, 128, 128, 16)
LATENCY = 31

# shared-memory pattern base of each access: ring offset and the word handled in slot 0
READ_X = {0: -1, 2: -10}
WRITE_PARTIAL = -16
READ_PARTIAL = -21
WRITE_OUTPUT = -26
FIRST_STREAM = (2, 3, 1, 2)


# Complex equalizer, one output word per cycle.
#
# Word n of stream s = n mod 4 is multiplied by the complex coefficient (cI[s], cQ[s]):
#
#     yI = sat16((xI * cI >> 15) - (xQ * cQ >> 15))
#     yQ = sat16((xI * cQ >> 15) + (xQ * cI >> 15))
#
# The even clusters read x from shared memory and multiply its I half, cluster 0 by cQ and cluster 2 by cI.
# Each sends {product, xQ} on the link, so the odd cluster behind it multiplies the Q half without a shared
# read of its own: cluster 1 forms the full yQ and writes it to shared memory, and cluster 3 forms the full yI,
# reads yQ back and writes the packed word. A coefficient of -32768 is excluded, so that a product fits the
# 16-bit half of the link word.
#
# Input words, yQ and output words share one 2048-word ring at offsets 0, -98 and -199, chosen so that the
# seven accesses of every slot (WI, R0, R2, W1, R3, W3, RO) fall on seven different banks.
def cluster_ops(t):
    ops = []
    for cluster in range(4):
        op = Op(coef_rd=1).rf_read(0, 0, circular=True).rot(0).rf_read(1, 31).link("A0")
        if cluster % 2 == 0:
            op.set(shm_rd=1).mul("S", "C", a_hi=1, shift=15)
            op.alu(1, "and", "H", "S").rf_write(0, 4, "A1", circular=True)
            op.alu(2, "shl", "M", "RF1")
            op.alu(0, "or", "RF0", "A2")
        else:
            op.mul("L", "C", a_hi=0, shift=15)
            op.alu(0, "sra", "L", "RF1").rf_write(0, 3, "A0", circular=True)
        if cluster == 1:
            op.alu(2, "add", "RF0", "M").shm_write("A2")
        if cluster == 3:
            op.alu(2, "sub", "RF0", "M").set(shm_rd=1)
            op.alu(1, "pack", "A2", "S").shm_write("A1")
        if t == 0:
            op.set(hist_rd=1)
        ops.append(op)
    return ops


def timeline(words, variants):
    last = words - 1 + LATENCY
    return [variants.instruction(cluster_ops(t), wi=int(t < words), ro=int(t >= LATENCY), halt=int(t == last))
            for t in range(last + 1)]


def reference(words, coef_i, coef_q):
    result = []
    for n, word in enumerate(words):
        s = n % 4
        x_i, x_q = signed16(word >> 16), signed16(word)
        y_i = ((x_i * coef_i[s]) >> 15) - ((x_q * coef_q[s]) >> 15)
        y_q = ((x_i * coef_q[s]) >> 15) + ((x_q * coef_i[s]) >> 15)
        result.append(((max(-32768, min(32767, y_i)) & 0xFFFF) << 16) | (max(-32768, min(32767, y_q)) & 0xFFFF))
    return result


def build(rng):
    coef_i = [rng.randint(-32767, 32767) for _ in range(4)]
    coef_q = [rng.randint(-32767, 32767) for _ in range(4)]
    inputs = [rng.getrandbits(32) for _ in range(WORDS)]

    variants = Variants()
    words, loops = fold(timeline(WORDS, variants), 1)
    setup = Setup()
    setup.program(words)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(0)
    variants.load(setup)

    components = (coef_q, coef_i, coef_i, coef_q)
    for cluster in range(4):
        for i in range(4):
            setup.coef(cluster, i, components[cluster][(FIRST_STREAM[cluster] + i) % 4])
        setup.pattern(cluster, "coef", 0, 1, 4, 0, 1)
        setup.hist(cluster, 0, 0xFFFF)
        setup.pattern(cluster, "hist", 0, 0, 1, 0, 1)
        setup.rf(cluster, 1, 31, 16)
        setup.window(cluster, 0, 0, 8, 0)
    for cluster, first in READ_X.items():
        setup.pattern(cluster, "shm_rd", (INPUT + first) % 2048, *RING)
    setup.pattern(1, "shm_wr", (PARTIAL + WRITE_PARTIAL) % 2048, *RING)
    setup.pattern(3, "shm_rd", (PARTIAL + READ_PARTIAL) % 2048, *RING)
    setup.pattern(3, "shm_wr", (OUTPUT + WRITE_OUTPUT) % 2048, *RING)
    setup.stream_pattern("wi", INPUT % 2048, *RING)
    setup.stream_pattern("ro", OUTPUT % 2048, *RING)

    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=inputs,
        expect=reference(inputs, coef_i, coef_q),
        readback=[(CONFLICT_COUNT, 0)],
        multiplies_per_word=4,
        skip_words=8,
        frame_words=4,
        spare_coef=0x1FF,
        spare_shm=1500,
        ideal={"mac_per_cycle": 4.0, "cycles_per_sample": 0.5},
    )
