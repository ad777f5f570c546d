from assembler import CONFLICT_COUNT, Setup, Variants, fold
from case import Case
from programs import fir11
from tile import signed16

NAME = "iir"
WORDS = 320
FEEDBACK = 9

# newest sample of each cluster's window, relative to the step, and the ring it comes from
NEWEST = (0, -58, -36, -14)


# Recursive filter over eight interleaved channels, retimed across the four clusters.
#
# Each channel follows y[n] = sat16(sum of b[k] x[n-k] >> 15 for k < 3, plus c[k] y[n-k] >> 15 for 1 <= k <= 9).
# The schedule is the one of fir11: cluster 0 takes the feed-forward taps on the input ring, and clusters 1 to 3
# take the feedback taps on the output ring, which holds the saturated outputs packed two to a word. Cluster 3
# uses the newest outputs, y[n-1] to y[n-3], so the recursion closes through shared memory with two slots to
# spare: an output word is written on bank edge 3g-8 and read on edge 3g-5 by the step g that needs it.
# Cluster 3 writes nothing before the first valid output, so the output ring below word 0 stays zero and serves
# as the initial state.
def reference(words, forward, feedback):
    outputs = [[[], []] for _ in range(4)]
    inputs = [[[], []] for _ in range(4)]
    result = []
    for m, word in enumerate(words):
        s = m % 4
        packed = 0
        for half, sample in enumerate((signed16(word >> 16), signed16(word))):
            x = inputs[s][half]
            y = outputs[s][half]
            x.insert(0, sample)
            total = sum((forward[k] * x[k]) >> 15 for k in range(min(3, len(x))))
            total += sum((feedback[k - 1] * y[k - 1]) >> 15 for k in range(1, min(FEEDBACK, len(y)) + 1))
            value = max(-32768, min(32767, total))
            y.insert(0, value)
            packed = (packed << 16) | (value & 0xFFFF)
        result.append(packed)
    return result


def build(rng):
    forward = [rng.randint(-12000, 12000) for _ in range(3)]
    feedback = [rng.randint(-3000, 3000) for _ in range(FEEDBACK)]
    inputs = [rng.getrandbits(32) for _ in range(WORDS)]

    first_write = fir11.PERIOD * fir11.PROLOGUE_PERIODS - 3
    variants = Variants()
    words, loops = fold(fir11.timeline(WORDS, variants, first_write), fir11.PERIOD)
    setup = Setup()
    setup.program(words)
    for k, (start, end, count) in enumerate(loops):
        setup.loop(k, start, end, count)
    setup.pc_start(0)

    taps = [forward, feedback[6:9], feedback[3:6], feedback[0:3]]
    for cluster in range(4):
        for j in range(3):
            setup.coef(cluster, j, taps[cluster][j])
        setup.pattern(cluster, "coef", 0, 1, 3, 0, 1)
        for entry in range(24):
            setup.rf(cluster, 0, entry, 0)
        newest = fir11.START_STEP + NEWEST[cluster]
        setup.window(cluster, 0, 0, 24, newest % 24)
        ring = fir11.INPUT_BASE if cluster == 0 else fir11.OUTPUT_BASE
        fir11.ring_pattern(setup, cluster, "shm_rd", ring + NEWEST[cluster])
    fir11.ring_pattern(setup, 3, "shm_wr", fir11.OUTPUT_BASE)
    setup.stream_pattern("wi", fir11.INPUT_BASE, *fir11.RING)
    setup.stream_pattern("ro", fir11.OUTPUT_BASE, *fir11.RING)
    for w in range(-fir11.HISTORY_WORDS, 0):
        setup.shm((fir11.INPUT_BASE + 2 * w) % 2048, 0)
        setup.shm((fir11.OUTPUT_BASE + 2 * w) % 2048, 0)

    variants.load(setup)

    return Case(
        name=NAME,
        setup=setup.writes,
        inputs=inputs,
        expect=reference(inputs, forward, feedback),
        readback=[(CONFLICT_COUNT, 0)],
        multiplies_per_word=4 * fir11.PERIOD,
        skip_words=8,
        frame_words=4,
        spare_coef=0x1FF,
        spare_shm=1500,
        ideal={"mac_per_cycle": 4.0, "cycles_per_sample": 3.0},
    )
