#!/usr/bin/env python3
"""Writes the smoke case: a four-cluster add chain over the link, hand-scheduled from the specification."""

import random
from pathlib import Path

HERE = Path(__file__).resolve().parent
SAMPLES = 40
PERIOD = 8

# OPERATION FIELDS
ALU0_ADD = 1
ALU0_A_L = 4 << 4
ALU0_B_C = 4 << 7
ALU0_EN = 1 << 10
COEF_RD = 1 << 82
LINK_VALID = 1 << 91
SHM_RD = 1 << 92
SHM_WR = 1 << 93
ALU0_A_FLIP_TO_S = 1 << 4

# INSTRUCTION FIELDS
VARIANT_SHIFT = 97
WI = 1 << 99
RO = 1 << 100
HALT = 1 << 101

COMPUTE = ALU0_ADD | ALU0_A_L | ALU0_B_C | ALU0_EN | COEF_RD | LINK_VALID | SHM_WR | (1 << VARIANT_SHIFT)
READ = SHM_RD | (2 << VARIANT_SHIFT)

# Three loops of one sample period each: fill the link chain, run, drain it.
fill = [WI, READ, 0, 0, 0, 0, COMPUTE, 0]
steady = [WI, READ, 0, 0, 0, RO, COMPUTE, 0]
drain = [0, 0, 0, 0, 0, RO, COMPUTE, 0]
program = fill + steady + drain + [HALT]

# VARIANT ENTRIES
variants = {
    (0, 1): ALU0_A_FLIP_TO_S | SHM_WR,
    (1, 1): SHM_WR,
    (2, 1): SHM_WR,
    (1, 2): SHM_RD,
    (2, 2): SHM_RD,
    (3, 2): SHM_RD,
}

WI_BASE = 0x100
SHM_OUT_BASE = 0x300
COEF_ADDR = 0x10
SPARE_COEF = 0x1FF
SPARE_SHM = 0x7FF


def cluster(k, cfg):
    return 0x4000 + 0x1000 * k + cfg


def pattern(first, base):
    return [(first + i, v) for i, v in enumerate([base, 1, 0xFF, 0, 1])]


def main():
    rng = random.Random(7)
    coefs = [rng.getrandbits(32) for _ in range(4)]
    inputs = [rng.getrandbits(32) for _ in range(SAMPLES)]
    outputs = [(x + sum(coefs)) & 0xFFFFFFFF for x in inputs]

    setup = []
    for a, word in enumerate(program):
        for w in range(4):
            setup.append((0x1000 + 4 * a + w, (word >> (32 * w)) & 0xFFFFFFFF))
    for k in range(4):
        for v in range(1, 4):
            value = variants.get((k, v), 0)
            for w in range(4):
                setup.append((0x100 + 16 * k + 4 * v + w, (value >> (32 * w)) & 0xFFFFFFFF))
    for k in range(4):
        setup.append((cluster(k, 0x100 + COEF_ADDR), coefs[k]))
        setup += [(cluster(k, a), v) for a, v in [(0x258, COEF_ADDR), (0x259, 0), (0x25A, 1), (0x25B, 0), (0x25C, 1)]]
    setup += [(cluster(0, a), v) for a, v in pattern(0x260, WI_BASE)]
    setup += [(cluster(3, a), v) for a, v in pattern(0x268, SHM_OUT_BASE)]
    setup += pattern(0x20, WI_BASE)
    setup += pattern(0x28, SHM_OUT_BASE + 3)
    setup += [(0x12, 0)]
    setup += [(0x14, 0), (0x15, 7), (0x16, 4)]
    setup += [(0x18, 8), (0x19, 15), (0x1A, SAMPLES - 4)]
    setup += [(0x1C, 16), (0x1D, 23), (0x1E, 4)]

    readback = [(0x2000 + SHM_OUT_BASE + 3 + m, outputs[m]) for m in (0, 1, SAMPLES - 1)]
    readback += [(0x2000 + WI_BASE + m, inputs[m]) for m in (0, SAMPLES - 1)]
    readback += [(cluster(k, 0x100 + COEF_ADDR), coefs[k]) for k in range(4)]
    readback += [(0x0031, 0)]

    params = [0, 2, 4, 30000, SPARE_COEF, SPARE_SHM]

    def write(name, rows, digits):
        text = [f"{len(rows):x}"] + [f"{r:0{digits}x}" for r in rows]
        (HERE / name).write_text("\n".join(text) + "\n")

    write("setup.hex", [(a << 32) | d for a, d in setup], 12)
    write("input.hex", inputs, 8)
    write("expect.hex", outputs, 8)
    write("readback.hex", [(a << 32) | d for a, d in readback], 12)
    write("params.hex", params, 8)


if __name__ == "__main__":
    main()
