from assembler import CONFLICT_COUNT, Op, Setup, fold, instruction, shm_address
from case import Case

NAME = "conflict_b2b"
SLOTS = 64
READ = ((3, 5), (515, 6), (4, 1), (518, -1))
COPY = 1024
COPY_OFFSETS = ((0, 10), (1, 11), (2, 12), (7, 15))
PAIR = 16
DELAY = 5
GAP = 3


# Bank conflicts in every slot, back to back.
#
# All four clusters read in every slot. In even slots R0 and R1 meet on bank 3 while R2 and R3 use banks 4 and
# 6; in odd slots R2 and R3 meet on bank 5 while R0 and R1 use banks 0 and 1. Each cluster writes every word it
# read into a copy region, on banks that the reads of the same bank edge leave free, so each of these edges owes
# exactly one frozen edge. RO then reads the whole copy region, filler words included.
def addresses(base, stride1, count):
    return [base + (n % 2) * stride1 + (n // 2) * PAIR for n in range(count)]


def build(rng):
    pairs = SLOTS // 2
    source = {}
    for base, stride1 in READ:
        for address in addresses(base, stride1, SLOTS):
            source[address] = rng.getrandbits(32)
    copy = [rng.getrandbits(32) for _ in range(PAIR * pairs)]
    filler = list(copy)
    for (base, stride1), (even, odd) in zip(READ, COPY_OFFSETS):
        for n, address in enumerate(addresses(base, stride1, SLOTS)):
            copy[(n // 2) * PAIR + (odd if n % 2 else even)] = source[address]

    timeline = []
    outputs = len(copy)
    first_ro = SLOTS + DELAY + GAP
    last = first_ro + outputs - 1
    for t in range(last + 1):
        op = Op().alu(0, "pass", "S")
        if t < SLOTS:
            op.set(shm_rd=1)
        if DELAY <= t < SLOTS + DELAY:
            op.shm_write("A0")
        timeline.append(instruction(op, ro=int(t >= first_ro), halt=int(t == last)))
    words, loops = fold(timeline, 1)

    setup = Setup()
    setup.program(words)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(0)
    for address, value in source.items():
        setup.shm(address, value)
    for offset, value in enumerate(filler):
        setup.shm(COPY + offset, value)
    for cluster, ((base, stride1), (even, odd)) in enumerate(zip(READ, COPY_OFFSETS)):
        setup.pattern(cluster, "shm_rd", base, stride1, 2, PAIR, pairs)
        setup.pattern(cluster, "shm_wr", COPY + even, odd - even, 2, PAIR, pairs)
    setup.stream_pattern("ro", COPY, 1, PAIR, PAIR, pairs)

    readback = [(shm_address(COPY + offset), copy[offset]) for offset in (0, 10, 31, PAIR * pairs - 1)]
    readback.append((CONFLICT_COUNT, SLOTS))
    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=[],
        expect=copy,
        readback=readback,
        spare_coef=0x1FF,
        spare_shm=1900,
    )
