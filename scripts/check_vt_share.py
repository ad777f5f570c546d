#!/usr/bin/env python3
# usage: check_vt_share.py SLVT_MAX_PCT NETLIST_OR_DEF...
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps take the flavour of their row or neighbours and carry no logic, so they are not
# counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{len(masters)} components read, {section.group(1)} declared")
    return masters


def main():
    limit = float(sys.argv[1])
    failures = 0
    for path in sys.argv[2:]:
        try:
            text = open(path).read()
            masters = list(masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text))
        except (OSError, ValueError) as error:
            print(f"{path}: cannot be read ({error}): FAIL")
            failures += 1
            continue
        counts = dict.fromkeys(FLAVOURS.values(), 0)
        for master in masters:
            flavour = KIT_CELL.search(master)
            if flavour and not PHYSICAL.match(master):
                counts[FLAVOURS[flavour.group(1)]] += 1
        cells = sum(counts.values())
        if cells == 0:
            print(f"{path}: no kit cells: FAIL")
            failures += 1
            continue
        share = 100.0 * counts["SLVT"] / cells
        verdict = "pass" if share <= limit else "FAIL"
        failures += verdict == "FAIL"
        figures = ", ".join(f"{name} {count} ({100.0 * count / cells:.1f}%)" for name, count in counts.items())
        print(f"{path}: {cells} cells, {figures}: {verdict}")
    print(f"VT SHARE {'PASS' if failures == 0 else 'FAIL'}: SLVT at most {limit:g}% of cells, "
          f"{len(sys.argv) - 2 - failures} of {len(sys.argv) - 2} files")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
