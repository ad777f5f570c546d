"""Hold a tile's final DEF to another tile's pins and outline, for a derivative that stands in the other's slots
(the parity derivative against revision 3's row tile): the same pins with the same nets, directions and uses,
each port with the same layers, shapes, places and orientations; the same order of the signal pins along each
edge; the same die, and the same core (the box of the rows). It prints one line a finding and a verdict line.

Usage: check_tile_pins.py --start REFERENCE.def --final TILE.def
The check fails when a DEF has no DIEAREA, no rows or no PINS section, or a pin that it cannot read.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the final DEF of the tile whose slots the derivative takes")
parser.add_argument("--final", required=True, help="the derivative's final DEF")
args = parser.parse_args()

findings = []


def fail(text):
    findings.append(text)
    print(f"FAIL {text}")


def read(path):
    with open(path) as file:
        text = file.read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not die:
        raise SystemExit(f"tile pins FAIL: {path} has no DIEAREA")
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        raise SystemExit(f"tile pins FAIL: {path} has no rows")
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        xs += [x, x + (int(count_x) - 1) * int(step_x)]
        ys += [y, y + (int(count_y) - 1) * int(step_y)]
    core = (min(xs), min(ys), max(xs), max(ys))
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise SystemExit(f"tile pins FAIL: {path} has no PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)(.*)$", entry)
        if not head:
            raise SystemExit(f"tile pins FAIL: {path}: cannot read the pin '{entry[:80]}'")
        name, net, rest = head.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        ports = []
        for port in re.split(r"\+ PORT", rest)[1:] if "+ PORT" in rest else [rest]:
            shapes = tuple(sorted(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)))
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shapes or not place:
                raise SystemExit(f"tile pins FAIL: {path}: cannot read a port of the pin {name}")
            ports.append((shapes, place.groups()))
        pins[name] = {"net": net, "direction": direction and direction.group(1), "use": use and use.group(1),
                      "ports": sorted(ports)}
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"tile pins FAIL: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return tuple(int(value) for value in die.groups()), core, pins


start_die, start_core, start_pins = read(args.start)
final_die, final_core, final_pins = read(args.final)

if start_die != final_die:
    fail(f"die {final_die} is not {start_die}")
if start_core != final_core:
    fail(f"core {final_core} is not {start_core}")
for name in sorted(set(start_pins) - set(final_pins)):
    fail(f"pin {name} is missing")
for name in sorted(set(final_pins) - set(start_pins)):
    fail(f"pin {name} is not the start tile's")
for name in sorted(set(start_pins) & set(final_pins)):
    for key in ("net", "direction", "use"):
        if start_pins[name][key] != final_pins[name][key]:
            fail(f"pin {name}: {key} {final_pins[name][key]} is not {start_pins[name][key]}")
    if start_pins[name]["ports"] != final_pins[name]["ports"]:
        fail(f"pin {name}: its shapes or places differ")


# Order: the signal pins by edge (the nearest one to the pin's first place), along it.
def order(die, pins):
    x0, y0, x1, y1 = die
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = (int(value) for value in pin["ports"][0][1][:2])
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


start_order, final_order = order(start_die, start_pins), order(final_die, final_pins)
for edge in sorted(set(start_order) | set(final_order)):
    if start_order.get(edge, []) != final_order.get(edge, []):
        fail(f"pin order on the {edge} edge differs")

signal = sum(1 for pin in start_pins.values() if pin["use"] not in ("POWER", "GROUND"))
print(f"tile pins: {len(final_pins)} pins of {args.final} against {len(start_pins)} of {args.start} "
      f"({signal} signal pins), die {final_die}, core {final_core}")
print(f"TILE PINS {'FAIL' if findings else 'PASS'}")
raise SystemExit(1 if findings else 0)
