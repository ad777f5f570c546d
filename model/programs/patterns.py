from assembler import Op, Setup, fold, instruction, shm_address
from case import Case

NAME = "patterns"
PERIOD = 4

# Phase lengths in slots
HIST_SLOTS = 20
WI_WORDS = 14
COEF_SLOTS = 72
SHM_READS = 16
SHM_DELAY = 5
SHM_SLOTS = 24
GAP_SLOTS = 4
RO_READS = 388

# Patterns as (base, stride1, count1, stride2, count2); negative strides are written in the field width
HIST = lambda k: (10 + k, 3, 4, -7, 3)
COEF = lambda k: (0x30 + k, -127, 2, 3, 34)
SHM_RD = lambda k: (600 + 41 * k, 2, 3, -9, 4)
SHM_WR = lambda k: (1024 + k, 4, 16, 80, 6)
WI = (1800, 3, 4, -16, 3)
RO = (1024, 1, 64, 80, 6)


# Two-level address streams in every generator, each run past the end of its pattern so that it wraps.
#
# Each cluster copies words to shared memory through its write stream: first the u_hist words that its hist
# stream reads, then the u_coef words of its coef stream, then the shared words of its read stream. The hist
# and read streams wrap once, the coef stream has 34 rows and wraps after 68 reads, and the write stream wraps
# after 96 words, so its last twelve words overwrite the first ones. WI writes the input words over a pattern
# that wraps too, and RO reads every word that the clusters wrote, in a pattern of its own, and wraps as well.
def addresses(pattern, size, bits, count):
    base, stride1, count1, stride2, count2 = pattern
    mask = (1 << bits) - 1
    stride1 = ((stride1 & mask) ^ (1 << (bits - 1))) - (1 << (bits - 1))
    stride2 = ((stride2 & mask) ^ (1 << (bits - 1))) - (1 << (bits - 1))
    cycle = [(base + i * stride1 + j * stride2) % size for j in range(max(count2, 1)) for i in range(max(count1, 1))]
    return [cycle[n % len(cycle)] for n in range(count)]


def timeline():
    copy_hist = Op(hist_rd=1).alu(0, "or", "0", "H").shm_write("A0")
    copy_coef = Op(coef_rd=1).alu(0, "or", "0", "C").shm_write("A0")
    slots = []
    for s in range(HIST_SLOTS):
        slots.append(instruction(copy_hist, wi=int(s < WI_WORDS)))
    slots += [instruction(copy_coef)] * COEF_SLOTS
    for s in range(SHM_SLOTS):
        op = Op()
        if s < SHM_READS:
            op.set(shm_rd=1)
        if SHM_DELAY <= s < SHM_DELAY + SHM_READS:
            op.alu(0, "pass", "S").shm_write("A0")
        slots.append(instruction(op))
    slots += [instruction()] * GAP_SLOTS
    for s in range(RO_READS):
        slots.append(instruction(ro=1, halt=int(s == RO_READS - 1)))
    return slots


def field(value, bits):
    return value & ((1 << bits) - 1)


def build(rng):
    hist = [{} for _ in range(4)]
    coef = [{} for _ in range(4)]
    shm = {}
    setup = Setup()
    words, loops = fold(timeline(), PERIOD)
    setup.program(words)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(0)

    # Source words
    for k in range(4):
        for address in sorted(set(addresses(HIST(k), 256, 8, HIST_SLOTS))):
            hist[k][address] = rng.getrandbits(32)
            setup.hist(k, address, hist[k][address])
        for address in sorted(set(addresses(COEF(k), 256, 8, COEF_SLOTS))):
            coef[k][address] = rng.getrandbits(32)
            setup.coef(k, address, coef[k][address])
        for address in sorted(set(addresses(SHM_RD(k), 2048, 11, SHM_READS))):
            shm[address] = rng.getrandbits(32)
            setup.shm(address, shm[address])

    # Address patterns
    for k in range(4):
        setup.pattern(k, "hist", *(field(value, 8) for value in HIST(k)))
        setup.pattern(k, "coef", *(field(value, 8) for value in COEF(k)))
        setup.pattern(k, "shm_rd", *(field(value, 11) for value in SHM_RD(k)))
        setup.pattern(k, "shm_wr", *(field(value, 11) for value in SHM_WR(k)))
    setup.stream_pattern("wi", *(field(value, 11) for value in WI))
    setup.stream_pattern("ro", *(field(value, 11) for value in RO))

    # Reference
    inputs = [rng.getrandbits(32) for _ in range(WI_WORDS)]
    memory = dict(shm)
    for n, address in enumerate(addresses(WI, 2048, 11, WI_WORDS)):
        memory[address] = inputs[n]
    for k in range(4):
        copied = [hist[k][a] for a in addresses(HIST(k), 256, 8, HIST_SLOTS)]
        copied += [coef[k][a] for a in addresses(COEF(k), 256, 8, COEF_SLOTS)]
        copied += [shm[a] for a in addresses(SHM_RD(k), 2048, 11, SHM_READS)]
        for address, value in zip(addresses(SHM_WR(k), 2048, 11, len(copied)), copied):
            memory[address] = value
    expect = [memory[a] for a in addresses(RO, 2048, 11, RO_READS)]
    readback = [(shm_address(a), memory[a]) for a in sorted(set(addresses(WI, 2048, 11, WI_WORDS)))]
    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=inputs,
        expect=expect,
        readback=readback,
        spare_coef=0x12F,
        spare_shm=1500,
    )
