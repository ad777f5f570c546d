from assembler import CONFLICT_COUNT, Op, Setup, Variants, fold, shm_address
from case import Case
from tile import MASK32

NAME = "paths"
WORDS = 48
PERIOD = 20
INPUT = 0
OUTPUT = 512
HIST_RING = 5
OPERATIONS = (("add", "sub", "and"), ("or", "xor", "shl"), ("shr", "sra", "min"), ("max", "slt", "adds"))
SHIFTS = (0, 5, 11, 15)


# Local SRAM write paths, the link hold, the rf1 window and the ALU operations not used by the filters.
#
# Every cluster takes each input word x[n] and gives one output word. In period n it loads x[n] into the local
# write-data register, writes it to u_hist, whose address stream interleaves writes and reads over five words so
# that each read returns x[n-2], and writes it to u_coef and reads it straight back. x[n-2] goes from the hist
# register into a three-entry rf1 window, which gives x[n-3] back. Each cluster sends x[n] ^ k on the link in
# one slot only, and the next cluster uses the held word seven slots later. Twelve ALU operations are spread
# over the clusters, and each cluster multiplies the I halves with its own shift.
def cluster_ops(i):
    ops = []
    for cluster in range(4):
        op = Op()
        if i == 0:
            op.set(shm_rd=1)
        if i == 5:
            op.alu(1, "xor", "RF0", "S").rf_read(0, 2).local_data("S").link("A1")
        if i == 9:
            op.set(hist_wr=1)
        if i == 10:
            op.set(hist_rd=1).rf_write(1, 0, "H", circular=True).rot(1)
        if i == 11:
            op.set(coef_wr=1)
        if i == 12:
            op.set(coef_rd=1)
        if i == 13:
            first, second, third = OPERATIONS[cluster]
            op.alu(0, first, "L", "RF1").alu(1, second, "H", "S").alu(2, third, "C", "H")
            op.rf_read(1, 1, circular=True).mul("H", "C", a_hi=1, b_hi=1, shift=SHIFTS[cluster])
        if i == 14:
            op.alu(1, "subs", "A1", "A0").alu(2, "sat16", "A2")
        if i == 16:
            op.alu(0, "add", "A1", "M")
        if i == 17:
            op.alu(0, "xor", "A0", "A2").shm_write("A0")
        ops.append(op)
    return ops


def timeline(words, variants):
    slots = [variants.instruction([Op()] * 4, wi=1)]
    for period in range(words + 1):
        for i in range(PERIOD):
            ro = period > 0 and 1 <= i <= 4
            slots.append(variants.instruction(cluster_ops(i) if period < words else [Op()] * 4,
                                              wi=int(i == PERIOD - 1 and period + 1 < words),
                                              ro=int(ro), halt=int(period == words and i == 4)))
            if period == words and i == 4:
                return slots
    return slots


# REFERENCE

def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def reference_alu(name, a, b):
    sa, sb, amount = signed(a), signed(b), b & 31
    results = {
        "add": a + b, "sub": a - b, "and": a & b, "or": a | b, "xor": a ^ b,
        "shl": a << amount, "shr": a >> amount, "sra": sa >> amount,
        "min": min(sa, sb), "max": max(sa, sb), "slt": int(sa < sb),
        "adds": clamp(sa + sb, -2 ** 31, 2 ** 31 - 1), "subs": clamp(sa - sb, -2 ** 31, 2 ** 31 - 1),
        "sat16": clamp(sa, -32768, 32767),
    }
    return results[name] & MASK32


def reference(words, keys):
    def x(n):
        return words[n] if n >= 0 else 0

    result = []
    for n in range(len(words)):
        for cluster in range(4):
            first, second, third = OPERATIONS[cluster]
            link = x(n) ^ keys[(cluster - 1) % 4]
            f = reference_alu(first, link, x(n - 3))
            g = reference_alu(second, x(n - 2), x(n))
            h = reference_alu(third, x(n), x(n - 2))
            product = (signed(x(n - 2) >> 16, 16) * signed(x(n) >> 16, 16)) >> SHIFTS[cluster]
            total = reference_alu("add", reference_alu("subs", g, f), product & MASK32)
            result.append(total ^ reference_alu("sat16", h, 0))
    return result


def build(rng):
    inputs = [rng.getrandbits(32) for _ in range(WORDS)]
    keys = [rng.getrandbits(32) for _ in range(4)]

    variants = Variants()
    words, loops = fold(timeline(WORDS, variants), PERIOD)
    setup = Setup()
    setup.program(words)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(0)
    variants.load(setup)

    for cluster in range(4):
        setup.rf(cluster, 0, 2, keys[cluster])
        for entry in range(8, 11):
            setup.rf(cluster, 1, entry, 0)
        setup.window(cluster, 1, 8, 3, 0)
        for address in range(HIST_RING):
            setup.hist(cluster, address, 0)
        setup.pattern(cluster, "hist", 0, 1, HIST_RING, 0, 1)
        setup.pattern(cluster, "coef", 5, 0, 1, 0, 1)
        setup.pattern(cluster, "shm_rd", INPUT, 1, 255, 0, 1)
        setup.pattern(cluster, "shm_wr", OUTPUT + cluster, 4, 255, 0, 1)
    setup.stream_pattern("wi", INPUT, 1, 255, 0, 1)
    setup.stream_pattern("ro", OUTPUT, 1, 255, 0, 1)

    readback = [(0x4000 + 0x1000 * cluster + 0x105, inputs[-1]) for cluster in range(4)]

    # The four reads of x[n+1] share a bank edge with the four output writes of period n, and one of those
    # writes lands on the read bank for half of the words.
    owed = 3 * WORDS + sum(1 for n in range(WORDS - 1) if (1 - 3 * n) % 8 < 4)
    readback.append((CONFLICT_COUNT, owed))
    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=inputs,
        expect=reference(inputs, keys),
        readback=readback,
        spare_coef=0x1FF,
        spare_shm=1500,
    )
