#!/usr/bin/env python3
"""List the spare flip-flops that a level's change lists put to use, which no scan chain reaches, and the
stuck-at faults in their D and QN cones that no chain observes."""
import argparse
import re
import sys

sys.dont_write_bytecode = True  # the shared reader leaves no __pycache__ in scripts/
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, help="the level's final netlist")
parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs and the level's macro LEFs")
parser.add_argument("--changes", nargs="*", default=[], help="the change lists that the layout carries, oldest first")
args = parser.parse_args()

findings = []


def fail(message):
    findings.append(message)
    print(f"FAIL {message}")


# CELL PINS
def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


# NETLIST
# scripts/netlist.py reads the netlist and refuses any statement that it does not read.
def read_netlist(path, top):
    try:
        module = netlist.read_module(path, top)
    except netlist.NetlistError as error:
        sys.exit(f"FAIL {error}")
    widths = {netlist.plain(name): width for name, width in module.widths.items()}
    instances = []
    for instance in module.instances:
        pins = {}
        for pin, expression in instance.connections.items():
            bits = module.bits(expression, unescape=True)
            if any(re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", bit) for bit in bits):
                sys.exit(f"FAIL {path}: {netlist.plain(instance.name)}/{pin} is joined to a constant, "
                         "which this reader does not take")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances.append((instance.master, netlist.plain(instance.name), pins))
    port_bits = {}
    for name, kind in module.directions.items():
        name = netlist.plain(name)
        if name in widths:
            msb, lsb = widths[name]
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                port_bits[f"{name}[{index}]"] = kind
        else:
            port_bits[name] = kind
    return port_bits, instances


def cell_type(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


directions, blocks = read_lefs(args.lef)
ports, instances = read_netlist(args.netlist, args.level)

# Drivers and loads of every net, as (instance, pin); a port is (None, port).
drivers = {}
loads = {}
cells = {}
for master, name, pins in instances:
    if master not in directions:
        sys.exit(f"FAIL {name} is a {master}, which no LEF given describes")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        direction = directions[master].get(pin)
        if direction is None:
            sys.exit(f"FAIL {name}/{pin}: {master} has no pin {pin}")
        if direction == "OUTPUT":
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
for port, kind in ports.items():
    if kind == "input":
        drivers[port] = (None, port)
    else:
        loads.setdefault(port, []).append((None, port))

# KINDS OF CELL
# Scan flops and the level's outputs observe. A clock gate's enable is taken as observed through the flops it
# gates, and a hardened cluster's inputs through its own chains. Lockup latches pass their data on. Other flops,
# the used spares among them, and the SRAMs (black boxes in test) observe nothing and cut a cone.
def kind_of(name):
    if name is None:
        return "port"
    master = cells[name][0]
    kind = cell_type(master)
    if kind.startswith("SDF"):
        return "scan"
    if kind.startswith("ICG"):
        return "gate"
    if kind.startswith(("DLL", "DHL")):
        return "latch"
    if kind.startswith("DFF"):
        return "flop"
    if master in blocks:
        return "cluster" if master == "dsp_cluster" else "memory"
    return "logic"


def outputs(name):
    master, pins = cells[name]
    return [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]


def inputs(name):
    master, pins = cells[name]
    return [net for pin, net in pins.items() if directions[master][pin] != "OUTPUT"]


# OBSERVABILITY
# A net is observed where a path of logic leads from it to a scan flop, a clock gate, the cluster or an output.
observed = set()
work = []
for net, net_loads in loads.items():
    if any(kind_of(load) in ("scan", "gate", "cluster", "port") for load, pin in net_loads):
        observed.add(net)
        work.append(net)
while work:
    net = work.pop()
    if net not in drivers or drivers[net][0] is None:
        continue
    driver = drivers[net][0]
    if kind_of(driver) in ("logic", "latch"):
        for source in inputs(driver):
            if source not in observed:
                observed.add(source)
                work.append(source)

# USED SPARE FLOPS
# The last change of each pin stands, as the ECO stages applied the lists in turn.
changed = {}
for path in args.changes:
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in ("connect", "move") or len(words) != 3 or "/" not in words[1]:
            fail(f"line {number} of {path} is no change that the ECO stage takes")
            continue
        changed[words[1]] = (words[0], words[2], f"line {number} of {path}")
listed = set()
for pin, (verb, target, where) in changed.items():
    for named in (pin, target) if verb == "move" else (pin,):
        instance = named.rsplit("/", 1)[0]
        if re.match(r"spare_\d+_dffasrhqn_\d+$", instance):
            listed.add(instance)
            if instance not in cells:
                fail(f"{where} names {named}, which the netlist does not hold")
found = set()
for name, (master, pins) in cells.items():
    if re.match(r"spare_\d+_dffasrhqn_\d+$", name) and not pins.get("CLK", "").startswith("spare_"):
        found.add(name)
for name in sorted(found - listed):
    fail(f"{name} has its clock on {cells[name][1]['CLK']}, but no change list names it")
for name in sorted((listed & set(cells)) - found):
    fail(f"the change lists name {name}, whose clock is still on {cells[name][1].get('CLK', 'no net')}")
used = sorted(found | (listed & set(cells)))


# CONES
def backward(net, cone):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = drivers.get(net, (None, None))[0]
        if driver is not None and kind_of(driver) in ("logic", "latch") and not cell_type(cells[driver][0]).startswith("TIE"):
            stack.extend(inputs(driver))


def forward(net, cone):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        for load, pin in loads.get(net, []):
            if load is not None and kind_of(load) in ("logic", "latch"):
                stack.extend(outputs(load))


# A pin's stuck-at faults are unobserved where its net is not observed (for a driver) or where the cell it
# enters observes nothing and passes nothing to an observed net (for a load).
def pin_observed(name, pin, net):
    if name is None:
        return True
    kind = kind_of(name)
    if directions[cells[name][0]][pin] == "OUTPUT":
        return net in observed
    if kind in ("scan", "gate", "cluster"):
        return True
    if kind in ("logic", "latch"):
        return any(out in observed for out in outputs(name))
    return False


rows = []
unobserved = {}
behind = []
for flop in used:
    pins = cells[flop][1]
    d_cone = set()
    backward(pins.get("D", ""), d_cone)
    q_cone = set()
    if pins.get("QN"):
        forward(pins["QN"], q_cone)
        if pins["QN"] in observed:
            behind.append((flop, pins["QN"]))

    # The cells of both cones with the flop, and the drivers of the nets that enter them.
    cone_cells = {flop}
    for net in d_cone:
        driver = drivers.get(net, (None, None))[0]
        if driver is not None and kind_of(driver) in ("logic", "latch"):
            cone_cells.add(driver)
    for net in q_cone:
        cone_cells.update(load for load, pin in loads.get(net, []) if load is not None and kind_of(load) in ("logic", "latch"))
    stems = {drivers[net] for net in d_cone | q_cone if net in drivers and drivers[net][0] is not None}

    own = {}
    for name in cone_cells:
        for pin, net in cells[name][1].items():
            if not pin_observed(name, pin, net):
                own[(name, pin)] = net
    for name, pin in stems:
        net = cells[name][1][pin]
        if not pin_observed(name, pin, net):
            own[(name, pin)] = net
    unobserved.update(own)
    spares = sorted({name for name, pin in own if name.startswith("spare_") and name != flop})
    rows.append((flop, pins.get("CLK", "-"), pins.get("D", "-"), pins.get("QN", "no net"), 2 * len(own),
                 " ".join(spares) or "-"))


# TABLES
def table(header, body):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


print(f"Used spare flip-flops of {args.level} in {args.netlist}, from the change lists {', '.join(args.changes) or 'none'}")
print()
if rows:
    table(["spare flip-flop", "clock", "D", "QN", "unobserved faults", "other cells with them"], rows)
else:
    print("none: the change lists use no spare flip-flop")
print()
cells_hit = {}
for (name, pin), net in sorted(unobserved.items()):
    cells_hit.setdefault(name, []).append(f"{pin}={net}")
if cells_hit:
    print(f"Pins whose stuck-at 0 and 1 no scan chain observes, {2 * len(unobserved)} faults on {len(unobserved)} pins of "
          f"{len(cells_hit)} cells:")
    print()
    table(["cell", "type", "pins"], [(name, cell_type(cells[name][0]), " ".join(pins)) for name, pins in sorted(cells_hit.items())])
    print()
if behind:
    print("Observed through the chains, but set by no chain: the stuck-at faults of these QN nets are excited only by a "
          "functional sequence that sets the flop")
    print()
    table(["spare flip-flop", "QN net"], behind)
    print()
verdict = "FAIL" if findings else "LISTED"
print(f"SPARE FAULTS {verdict}: {len(used)} used spare flip-flops, {2 * len(unobserved)} unobserved stuck-at faults")
sys.exit(1 if findings else 0)
