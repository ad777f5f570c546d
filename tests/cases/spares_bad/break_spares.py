#!/usr/bin/env python3
# usage: break_spares.py PLACED_DEF OUT
import re
import sys

KEPT_GROUPS = 8


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []


def dropped(name):
    match = re.match(r"spare_(\d+)_", name)
    return bool(match) and int(match.group(1)) >= KEPT_GROUPS or name == "spare_03_inv_2"


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"{old.strip()} is not in the statement once")
    return text.replace(old, new)


def main():
    source, output = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    components = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    components_end = lines.index("END COMPONENTS\n")
    nets = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets_end = lines.index("END NETS\n")

    # COMPONENTS
    # Groups 8 and above and spare_03_inv_2 are removed, spare_02_xor2_1 is left unfixed and
    # spare_06_dffasrhqn_2 is moved into the SRAM column, west of the cluster's spare area.
    kept = []
    for line in lines[components + 1:components_end]:
        name = line.split()[1]
        if dropped(name):
            continue
        if name == "spare_02_xor2_1":
            line = line.replace("+ FIXED", "+ PLACED")
        if name == "spare_06_dffasrhqn_2":
            line = re.sub(r"\( -?\d+ -?\d+ \)", "( 8000 45360 )", line)
        kept.append(line)
    component_lines = [f"COMPONENTS {len(kept)} ;\n"] + kept

    # NETS
    # Input B of spare_01_nand2_1 moves from its tie net onto stall, and output Y of spare_04_buf_1
    # joins cfg_ack.
    net_lines = []
    count = 0
    for statement in statements(lines[nets + 1:nets_end]):
        name = statement[0].split()[1]
        if dropped(name):
            continue
        text = "".join(statement)
        text = re.sub(r" \( (\S+) \S+ \)", lambda match: "" if dropped(match.group(1)) else match.group(0), text)
        if name == "spare_01_tie_low":
            text = replace_once(text, " ( spare_01_nand2_1 B )", "")
        if name == "stall":
            text = replace_once(text, "( PIN stall )", "( PIN stall ) ( spare_01_nand2_1 B )")
        if name == "cfg_ack":
            text = replace_once(text, "( PIN cfg_ack )", "( PIN cfg_ack ) ( spare_04_buf_1 Y )")
        net_lines.append(text)
        count += 1
    net_lines.insert(0, f"NETS {count} ;\n")

    with open(output, "w") as out:
        out.writelines(lines[:components])
        out.writelines(component_lines)
        out.writelines(lines[components_end:nets])
        out.writelines(net_lines)
        out.writelines(lines[nets_end:])


if __name__ == "__main__":
    main()
