#!/usr/bin/env python3
import argparse
import importlib
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tile import Tile  # noqa: E402

PROGRAMS = ("fir11", "iir", "eq", "conflict_b2b", "conflict_all", "paths", "patterns")
SEED = 20240611
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CaseError(Exception):
    pass


def simulate(case):
    tile = Tile()
    tile.apply(case.setup)
    outputs = tile.run(case.inputs)
    if tile.inputs:
        raise CaseError("%s: %d input words left unread" % (case.name, len(tile.inputs)))
    if len(outputs) != len(case.expect):
        raise CaseError("%s: %d output words, reference has %d" % (case.name, len(outputs), len(case.expect)))
    for index, (got, want) in enumerate(zip(outputs, case.expect)):
        if got != want:
            shown = "unwritten" if got is None else "%08x" % got
            raise CaseError("%s: output word %d is %s, reference %08x" % (case.name, index, shown, want))
    for address, want in case.readback:
        got = tile.reg_read(address)
        if got != want:
            raise CaseError("%s: register 0x%04x reads %r, reference %08x" % (case.name, address, got, want))
    return tile


def figures(case, tile):
    slots = tile.output_slots
    frames = (len(slots) - case.skip_words - 1) // case.frame_words
    if frames < 1:
        return None
    first = slots[case.skip_words]
    last = slots[case.skip_words + frames * case.frame_words]
    cycles = last - first
    multiplies = sum(tile.multiplies[first:last])
    words = frames * case.frame_words
    return {
        "mac_per_cycle": multiplies / cycles,
        "cycles_per_sample": cycles / (words * case.samples_per_word),
        "window_words": words,
        "window_cycles": cycles,
    }


def write_hex(path, entries, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(entries)))
        for entry in entries:
            handle.write("%0*x\n" % (digits, entry))


def write_case(case, tile, directory):
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "setup.hex"), [a << 32 | d for a, d in case.setup], 12)
    write_hex(os.path.join(directory, "input.hex"), case.inputs, 8)
    write_hex(os.path.join(directory, "expect.hex"), case.expect, 8)
    write_hex(os.path.join(directory, "readback.hex"), [a << 32 | d for a, d in case.readback], 12)
    budget = 8 * (tile.done_slot + tile.conflict_count) + 5000
    params = [case.multiplies_per_word, case.samples_per_word, case.skip_words, budget,
              case.spare_coef, case.spare_shm]
    write_hex(os.path.join(directory, "params.hex"), params, 8)


def check_spares(case):
    coef = 0x4000 + case.spare_coef
    shm = 0x2000 + case.spare_shm
    for address, _ in case.setup + case.readback:
        if address in (coef, shm):
            raise CaseError("%s: spare address 0x%04x is loaded or read back" % (case.name, address))


def main():
    parser = argparse.ArgumentParser(description="Write the program cases into tests/cases.")
    parser.add_argument("programs", nargs="*", default=PROGRAMS)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    for index, name in enumerate(args.programs):
        module = importlib.import_module("programs." + name)
        case = module.build(random.Random(SEED + index))
        tile = simulate(case)
        check_spares(case)
        if case.spare_shm in tile.touched_shm or case.spare_coef - 0x100 in tile.clusters[0].touched_coef:
            raise CaseError("%s: the program touches a spare address" % case.name)
        write_case(case, tile, os.path.join(args.out, case.name))
        result = figures(case, tile)
        line = "%-14s %5d words in, %5d out, %6d slots, %4d frozen edges owed" % (
            case.name, len(case.inputs), len(case.expect), tile.done_slot, tile.conflict_count)
        if result and case.ideal:
            line += "  FIGURE mac_per_cycle %.3f  FIGURE cycles_per_sample %.3f (%d words, %d cycles)" % (
                result["mac_per_cycle"], result["cycles_per_sample"], result["window_words"],
                result["window_cycles"])
            for key, want in case.ideal.items():
                if abs(result[key] - want) > 1e-9:
                    raise CaseError("%s: %s is %.4f, expected %.4f" % (case.name, key, result[key], want))
        print(line)


if __name__ == "__main__":
    main()
