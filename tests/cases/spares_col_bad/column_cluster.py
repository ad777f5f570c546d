#!/usr/bin/env python3
# usage: column_cluster.py OUT
# Writes a hand-made column cluster (dsp_cluster, 53.568 x 118.800 um) for make check-spares-col-bad: three
# spare groups of the cluster's mix, each input on its group's tie nets, and one register. spare_01_xor2_1
# stands at x = 52.560 um, east of the column cluster's spare area (which ends at 52.488 um) but inside the row
# cluster's (68.472 um). Group 2 stands at y = 100.440 um, inside the column cluster's area but above the row
# cluster's outline. The 45 spare cells are nearly all of the 46 cells.
import sys

MIX = [
    ("TIELOx1", "tielo", 162, {"L": "low"}),
    ("TIEHIx1", "tiehi", 162, {"H": "high"}),
    ("INVx1", "inv", 162, {"A": "low"}),
    ("INVx1", "inv", 162, {"A": "low"}),
    ("BUFx2", "buf", 270, {"A": "low"}),
    ("BUFx2", "buf", 270, {"A": "low"}),
    ("NAND2x1", "nand2", 324, {"A": "low", "B": "low"}),
    ("NAND2x1", "nand2", 324, {"A": "low", "B": "low"}),
    ("NOR2x1", "nor2", 324, {"A": "low", "B": "low"}),
    ("NOR2x1", "nor2", 324, {"A": "low", "B": "low"}),
    ("AOI21x1", "aoi21", 432, {"A1": "low", "A2": "low", "B": "low"}),
    ("OAI21x1", "oai21", 432, {"A1": "low", "A2": "low", "B": "low"}),
    ("XOR2x1", "xor2", 648, {"A": "low", "B": "low"}),
    ("DFFASRHQNx1", "dffasrhqn", 1404, {"CLK": "low", "D": "low", "RESETN": "low", "SETN": "high"}),
    ("DFFASRHQNx1", "dffasrhqn", 1404, {"CLK": "low", "D": "low", "RESETN": "low", "SETN": "high"}),
]
GROUPS = [(20000, 10800), (30000, 50220), (20000, 100440)]
MOVED = {"spare_01_xor2_1": (52560, 50220)}


def main():
    out = sys.argv[1]
    components = []
    nets = {}
    for group, (x, y) in enumerate(GROUPS):
        count = {}
        for master, kind, width, pins in MIX:
            count[kind] = count.get(kind, 0) + 1
            name = f"spare_{group:02d}_{kind}_{count[kind]}"
            px, py = MOVED.get(name, (x, y))
            components.append(f"    - {name} {master}_ASAP7_75t_R + FIXED ( {px} {py} ) N ;")
            for pin, tie in pins.items():
                nets.setdefault(f"spare_{group:02d}_tie_{tie}", []).append(f"( {name} {pin} )")
            x += width
    components.append("    - reg_q DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 70200 ) N ;")
    nets["clk"] = ["( PIN clk )", "( reg_q CLK )"]
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsp_cluster ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 53568 118800 ) ;", f"COMPONENTS {len(components)} ;",
    ]
    lines += components
    lines += [
        "END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
        "      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 53526 59052 ) N ;", "END PINS", f"NETS {len(nets)} ;",
    ]
    lines += [f"    - {net} " + " ".join(members) + " + USE SIGNAL ;" for net, members in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
