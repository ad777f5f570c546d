#!/usr/bin/env python3
# usage: column_tile.py OUT
# Writes a hand-made column tile (jinghu_dsp) for make check-floorplan-col-bad: the column derivative's clusters,
# banks and instruction memory where flow/jinghu_dsp/col.tcl puts them, and the west, north and south pins of
# its pin plan on their tracks, with two faults. The outline is 288.360 um tall, which is not a whole number
# of M4 pitches (0.048 um), and s_out_data[1] stands one M5 track east of s_in_data[1]. Each scan input is
# joined to its scan output, so that the chains are whole without flops.
import sys

HEIGHT = 288360
WIDTH = 190080

COMPONENTS = [
    ("u_cluster0", "dsp_cluster", 6480, 18360, "FS"),
    ("u_cluster1", "dsp_cluster", 6480, 147984, "N"),
    ("u_cluster2", "dsp_cluster", 136296, 147984, "FN"),
    ("u_cluster3", "dsp_cluster", 136296, 18360, "S"),
    ("u_bank0.u_macro", "fakeram7_256x32", 64048, 194016, "FN"),
    ("u_bank1.u_macro", "fakeram7_256x32", 64048, 147984, "FN"),
    ("u_bank2.u_macro", "fakeram7_256x32", 64048, 95136, "FN"),
    ("u_bank3.u_macro", "fakeram7_256x32", 64048, 49104, "FN"),
    ("u_bank4.u_macro", "fakeram7_256x32", 123936, 194016, "N"),
    ("u_bank5.u_macro", "fakeram7_256x32", 123936, 147984, "N"),
    ("u_bank6.u_macro", "fakeram7_256x32", 123936, 95136, "N"),
    ("u_bank7.u_macro", "fakeram7_256x32", 123936, 49104, "N"),
    ("u_imem.u_macro", "fakeram_256x128", 91962, 147984, "N"),
]

OUTPUTS = {"reg_ack", "s_in_ready", "s_out_valid", "s_out_data[0]", "s_out_data[1]"}


def west_pins():
    # The pin plan's heights, each on the M4 track nearest to it (y = 0.012 + k * 0.048 um).
    pins = [("clk", 1980), ("rst_n", 2316), ("scan_in[0]", 8028), ("scan_in[1]", 8268), ("scan_en", 132012)]
    y = 132252
    for name in ["scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]"] + [f"scan_out[{i}]" for i in range(8)]:
        pins.append((name, y))
        y += 240
    y = 136044
    for name in ["reg_clk", "reg_rst_n", "reg_req", "reg_addr[0]", "reg_ack"]:
        pins.append((name, y))
        y += 144
    pins += [("scan_in[6]", 276012), ("scan_in[7]", 276252)]
    return pins


def stream_pins():
    # North and south at the same x on M5 tracks (x = 0.012 + k * 0.048 um), but s_out_data[1] one track east.
    north, south = [], []
    x = 95724
    for field in ["valid", "ready", "data[0]", "data[1]"]:
        north.append(("s_in_" + field, x))
        south.append(("s_out_" + field, x + 48 if field == "data[1]" else x))
        x += 144
    return north, south


def net_of(name):
    if name.startswith("scan_in[") or name.startswith("scan_out["):
        return "scan_chain_" + name[name.index("[") + 1:-1]
    return name


def main():
    out = sys.argv[1]
    pins = [(name, "M4", "( -42 -12 ) ( 42 12 )", 42, y) for name, y in west_pins()]
    north, south = stream_pins()
    pins += [(name, "M5", "( -12 -42 ) ( 12 42 )", x, HEIGHT - 42) for name, x in north]
    pins += [(name, "M5", "( -12 -42 ) ( 12 42 )", x, 42) for name, x in south]
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN jinghu_dsp ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
        f"TRACKS X 12 DO {(WIDTH - 12) // 48 + 1} STEP 48 LAYER M5 ;",
        f"TRACKS Y 12 DO {(HEIGHT - 12) // 48 + 1} STEP 48 LAYER M5 ;",
        f"TRACKS X 45 DO {(WIDTH - 45) // 36 + 1} STEP 36 LAYER M4 ;",
        f"TRACKS Y 12 DO {(HEIGHT - 12) // 48 + 1} STEP 48 LAYER M4 ;",
        f"COMPONENTS {len(COMPONENTS)} ;",
    ]
    lines += [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in COMPONENTS]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    nets = {}
    for name, layer, rect, x, y in pins:
        direction = "OUTPUT" if name in OUTPUTS or name.startswith("scan_out") else "INPUT"
        lines.append(f"    - {name} + NET {net_of(name)} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + LAYER {layer} {rect} + FIXED ( {x} {y} ) N ;")
        nets.setdefault(net_of(name), []).append(name)
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} " + " ".join(f"( PIN {pin} )" for pin in members) + " + USE SIGNAL ;"
              for net, members in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
