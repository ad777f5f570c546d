from assembler import CONFLICT_COUNT, Op, Setup, Variants, fold
from case import Case
from tile import signed16

NAME = "fir11"
TAPS = 11
WORDS = 400
PERIOD = 6
INPUT_BASE = 0
OUTPUT_BASE = 1
START_STEP = -4
PROLOGUE_PERIODS = 7
HISTORY_WORDS = 48
RING = (2, 128, 256, 8)


# Eleven-tap filter over eight interleaved channels, the sustained workload.
#
# Time is counted in steps of three slots. In step g cluster K works on the interleaved sample sequence
# x[n] (n = 8 * frame + channel, channel 2s is I and 2s+1 is Q of stream s) at n = g - 26K: it multiplies
# x[n], x[n-8] and x[n-16] by taps 3K, 3K+1 and 3K+2. Each hop of the link adds two steps of retiming and
# three frames of history, hence 26. The history of a cluster is the last 24 samples of the sequence in
# its rf0 window, one new sample per step, taken from the input ring in shared memory.
#
# Shared memory holds two rings of 1024 words with a stride of 2: input words on the even addresses
# (banks 0, 2, 4, 6) and output words on the odd ones. The four clusters read input words 13 apart, so their
# reads in one slot fall on four different banks.
def cluster_ops(t, first_write):
    i = t % PERIOD
    j = i % 3
    ops = []
    for cluster in range(4):
        op = Op().mul("RF0", "C", a_hi=int(i < 3), shift=15).rf_read(0, (0, 16, 8)[j], circular=True)
        op.set(coef_rd=1)
        if j == 0:
            op.alu(0, "add", "0" if cluster == 0 else "L", "M").rf_write(0, 1, "S", circular=True)
        else:
            op.alu(0, "add", "A0", "M")
        if j == 2:
            op.rot(0).link("A0")
        if i == 0:
            op.alu(2, "pass", "A0")
        if i == 3:
            op.alu(1, "pack", "A2", "A0").set(shm_rd=1)
            if cluster == 3 and t >= first_write:
                op.shm_write("A1")

        # The shared return is not valid before slot 10, so the first rf0 refills are left out.
        if t + 3 < 10:
            op.set(rf0_we=0)
        ops.append(op)
    return ops


def timeline(words, variants, first_write=0):
    last = PERIOD * (words + PROLOGUE_PERIODS - 1) + 1
    slots = []
    for t in range(last + 1):
        period, i = divmod(t, PERIOD)
        slots.append(variants.instruction(
            cluster_ops(t, first_write),
            wi=int(i == 2 and period < words),
            ro=int(i == 1 and PROLOGUE_PERIODS <= period < words + PROLOGUE_PERIODS),
            halt=int(t == last)))
    return slots


def reference(words, taps):
    streams = 4
    history = [[[], []] for _ in range(streams)]
    output = []
    for m, word in enumerate(words):
        s = m % streams
        packed = 0
        for half, sample in enumerate((signed16(word >> 16), signed16(word))):
            line = history[s][half]
            line.insert(0, sample)
            total = sum((taps[k] * line[k]) >> 15 for k in range(min(TAPS, len(line))))
            packed = (packed << 16) | (max(-32768, min(32767, total)) & 0xFFFF)
        output.append(packed)
    return output


def ring_pattern(setup, cluster, which, base):
    setup.pattern(cluster, which, base % 2048, *RING)


def build(rng):
    taps = [rng.randint(-12000, 12000) for _ in range(TAPS)]
    inputs = [rng.getrandbits(32) for _ in range(WORDS)]

    variants = Variants()
    words, loops = fold(timeline(WORDS, variants), PERIOD)
    setup = Setup()
    setup.program(words)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(0)

    padded = taps + [0]
    for cluster in range(4):
        for j in range(3):
            setup.coef(cluster, j, padded[3 * cluster + j])
        setup.pattern(cluster, "coef", 0, 1, 3, 0, 1)
        for entry in range(24):
            setup.rf(cluster, 0, entry, 0)
        setup.window(cluster, 0, 0, 24, (START_STEP - 26 * cluster) % 24)
        ring_pattern(setup, cluster, "shm_rd", INPUT_BASE - 26 * cluster)
    ring_pattern(setup, 3, "shm_wr", OUTPUT_BASE - 2 * (PROLOGUE_PERIODS - 1))
    setup.stream_pattern("wi", INPUT_BASE, *RING)
    setup.stream_pattern("ro", OUTPUT_BASE, *RING)
    for w in range(-HISTORY_WORDS, 0):
        setup.shm((INPUT_BASE + 2 * w) % 2048, 0)

    variants.load(setup)

    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=inputs,
        expect=reference(inputs, taps),
        readback=[(CONFLICT_COUNT, 0)],
        multiplies_per_word=4 * PERIOD,
        skip_words=8,
        frame_words=4,
        spare_coef=0x1FF,
        spare_shm=1500,
        ideal={"mac_per_cycle": 4.0, "cycles_per_sample": 3.0},
    )
