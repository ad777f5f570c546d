import collections

from assembler import CONFLICT_COUNT, Op, Setup, Variants, fold, instruction, shm_address
from case import Case

NAME = "patterns"
PERIOD = 4
PROGRAM_BASE = 192

# Phase lengths in slots
HIST_SLOTS = 72
WI_WORDS = 14
COEF_SLOTS = 72
SHM_READS = 16
SHM_DELAY = 5
SHM_SLOTS = 24
GAP_SLOTS = 4
RO_READS = 580

# Patterns as (base, stride1, count1, stride2, count2); negative strides are written in the field width
HIST = lambda k: (10 + k, 3, 2, -7, 35)
COEF = lambda k: (0x30 + k, -127, 2, 3, 34)
SHM_RD = lambda k: (600 + 41 * k, 2, 3, -9, 4)
SHM_WR = lambda k: (1024 + (0, 2, 1, 3)[k], 4, 16, 80, 9)
WI = (1800, 3, 4, -16, 3)
RO = (1024, 1, 64, 80, 9)


# Two-level address streams in every generator, each run past the end of its pattern so that it wraps.
#
# Each cluster copies words to shared memory through its write stream: first the u_hist words that its hist
# stream reads, then the u_coef words of its coef stream, then the shared words of its read stream. The hist
# stream has 35 rows and the coef stream 34, so that their row counters pass 32, and both wrap, as does the read
# stream. The write stream wraps after 144 words, so its last sixteen words overwrite the first ones. WI writes
# the input words over a pattern that wraps too, and RO reads every word that the clusters wrote, in a pattern of
# its own, and wraps as well. The copies from the read stream give each cluster its own ALU operation through
# all three variant entries. The program sits at the top of the instruction memory, so that loop starts and
# PC_START have their high bits set.
def addresses(pattern, size, bits, count):
    base, stride1, count1, stride2, count2 = pattern
    mask = (1 << bits) - 1
    stride1 = ((stride1 & mask) ^ (1 << (bits - 1))) - (1 << (bits - 1))
    stride2 = ((stride2 & mask) ^ (1 << (bits - 1))) - (1 << (bits - 1))
    cycle = [(base + i * stride1 + j * stride2) % size for j in range(max(count2, 1)) for i in range(max(count1, 1))]
    return [cycle[n % len(cycle)] for n in range(count)]


# Each of these operations passes its first operand unchanged.
COPY_OPERATIONS = (("pass", "add", "or", "xor"), ("xor", "pass", "add", "or"))


def timeline(variants):
    copy_hist = Op(hist_rd=1).alu(0, "or", "0", "H").shm_write("A0")
    copy_coef = Op(coef_rd=1).alu(0, "or", "0", "C").shm_write("A0")
    slots = []
    for s in range(HIST_SLOTS):
        slots.append(instruction(copy_hist, wi=int(s < WI_WORDS)))
    slots += [instruction(copy_coef)] * COEF_SLOTS
    for s in range(SHM_SLOTS):
        ops = []
        for k in range(4):
            op = Op()
            if s < SHM_READS:
                op.set(shm_rd=1)
            if s < SHM_DELAY:
                op.alu(1, COPY_OPERATIONS[0][k], "0", "0")
            elif s < SHM_DELAY + SHM_READS:
                op.alu(0, COPY_OPERATIONS[s >= SHM_READS][k], "S").shm_write("A0")
            ops.append(op)
        slots.append(variants.instruction(ops))
    slots += [instruction()] * GAP_SLOTS
    for s in range(RO_READS):
        slots.append(instruction(ro=1, halt=int(s == RO_READS - 1)))
    return slots


# Frozen edges owed to bank conflicts: reads, WI and RO of slot n meet the cluster writes of slot n - 3.
def conflicts(streams):
    banks = collections.defaultdict(collections.Counter)
    for slot, address in streams:
        banks[slot][address % 8] += 1
    return sum(max(count.values()) - 1 for count in banks.values())


def field(value, bits):
    return value & ((1 << bits) - 1)


def build(rng):
    hist = [{} for _ in range(4)]
    coef = [{} for _ in range(4)]
    shm = {}
    setup = Setup()
    variants = Variants()
    words, loops = fold(timeline(variants), PERIOD)
    setup.program(words, PROGRAM_BASE)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, PROGRAM_BASE + start, PROGRAM_BASE + end, count)
    setup.pc_start(PROGRAM_BASE)
    variants.load(setup)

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

    # Bank slots of every shared access, counted in slots of the reads
    copy_start = HIST_SLOTS + COEF_SLOTS
    ro_start = copy_start + SHM_SLOTS + GAP_SLOTS
    streams = list(zip(range(WI_WORDS), addresses(WI, 2048, 11, WI_WORDS)))
    streams += list(zip(range(ro_start, ro_start + RO_READS), addresses(RO, 2048, 11, RO_READS)))
    writes = list(range(HIST_SLOTS + COEF_SLOTS)) + list(range(copy_start + SHM_DELAY, copy_start + SHM_DELAY + SHM_READS))
    for k in range(4):
        streams += list(zip(range(copy_start, copy_start + SHM_READS), addresses(SHM_RD(k), 2048, 11, SHM_READS)))
        streams += [(slot + 3, address) for slot, address in zip(writes, addresses(SHM_WR(k), 2048, 11, len(writes)))]
    readback.append((CONFLICT_COUNT, conflicts(streams)))
    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=inputs,
        expect=expect,
        readback=readback,
        spare_coef=0x12F,
        spare_shm=1500,
    )
