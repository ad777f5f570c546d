#!/usr/bin/env python3
# usage: bank_latency_case.py SETUP.hex
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from assembler import Op, Setup, fold, instruction  # noqa: E402

READS = 8
FIRST_PASS = 5
LAST_SLOT = 24
SEED = 7


# Every cluster reads one word of each bank in eight consecutive slots, cluster c from word 2c on, so the
# four reads of a slot fall on four different banks and nothing stalls. From slot 5 on, ALU0 passes each
# returned word and the link carries it to the next cluster.
def build():
    rng = random.Random(SEED)
    setup = Setup()
    words = {address: rng.getrandbits(32) for address in range(2 * 3 + READS)}
    for address, value in words.items():
        setup.shm(address, value)
    for cluster in range(4):
        setup.pattern(cluster, "shm_rd", 2 * cluster, 1, READS, 0, 1)

    timeline = []
    for slot in range(LAST_SLOT + 1):
        op = Op()
        if slot < READS:
            op.set(shm_rd=1)
        if FIRST_PASS <= slot < FIRST_PASS + READS:
            op.alu(0, "pass", "S").link("A0")
        timeline.append(instruction(op, halt=int(slot == LAST_SLOT)))
    program, loops = fold(timeline, 1)
    setup.program(program)
    for index, (start, end, count) in enumerate(loops):
        setup.loop(index, start, end, count)
    setup.pc_start(0)
    return setup.writes


def main():
    writes = build()
    with open(sys.argv[1], "w") as handle:
        handle.write("%012x\n" % len(writes))
        for address, data in writes:
            handle.write("%012x\n" % (address << 32 | data))


if __name__ == "__main__":
    main()
