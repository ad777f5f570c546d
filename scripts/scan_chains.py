#!/usr/bin/env python3
# usage: scan_chains.py TOP OUT.svh NETLIST...
import re
import sys

sys.dont_write_bytecode = True  # the shared reader leaves no __pycache__ in scripts/
import netlist  # noqa: E402

# NETLIST READING
# scripts/netlist.py reads the netlists and refuses any statement that it does not read. Names keep their
# backslash here, as tests/cases/scan_shift_bad/break_chains.py finds instances in the text by them.
class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}


def read_netlists(paths):
    try:
        read = netlist.read(paths)
    except netlist.NetlistError as error:
        sys.exit(str(error))
    modules = {}
    for source in read.values():
        module = Module(source.name)
        module.widths = dict(source.widths)
        module.directions = dict(source.directions)
        for left, right, line in source.assigns:
            left_bits, right_bits = source.bits(left), source.bits(right)
            if len(left_bits) != len(right_bits):
                sys.exit(f"{source.path}:{line}: assign {left.text()} = {right.text()} joins {len(right_bits)} bits "
                         f"to {len(left_bits)}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                module.aliases[right_bit] = left_bit
        for instance in source.instances:
            pins = {}
            for pin, expression in instance.connections.items():
                bits = source.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            module.instances.append((instance.master, instance.name, pins))
        modules[module.name] = module
    return modules


# CHAIN TRACING
# A chain runs from scan_in[k] through the SI pins of scan flops and the chains of hardened blocks, with
# buffers, inverters and lockup latches between them. Each scan flop adds one stage and one inversion (QN).
# A chain that forks, stops or ends at another port gets length 0, which the bench fails.
def loads_by_net(module):
    loads = {}
    for master, name, pins in module.instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    return loads


def successors(net, module, loads, modules):
    found = []
    pending = [net]
    seen = set()
    inversions = {net: 0}
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        parity = inversions[current]
        if current.startswith("scan_out["):
            found.append(("port", current, parity))
        if current in module.aliases:
            alias = module.aliases[current]
            inversions[alias] = parity
            pending.append(alias)
        for master, name, pin, pins in loads.get(current, []):
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", (name, pins), parity))
            elif master in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", (master, name, pin, pins), parity))
            elif re.match(r"(BUF|HB)", master) and pin == "A" and "Y" in pins:
                inversions[pins["Y"]] = parity
                pending.append(pins["Y"])
            elif re.match(r"(INV|CKINV)", master) and pin == "A" and "Y" in pins:
                inversions[pins["Y"]] = parity ^ 1
                pending.append(pins["Y"])
            elif master.startswith("DLL") and pin == "D" and "Q" in pins:
                inversions[pins["Q"]] = parity
                pending.append(pins["Q"])
    return found


def trace(module_name, chain, modules, cache):
    """Stages, inversion parity and end port of one chain of a module."""
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    loads = cache.setdefault((module_name, "loads"), loads_by_net(module))
    net = f"scan_in[{chain}]"
    stages = 0
    parity = 0
    visited = set()
    while True:
        following = successors(net, module, loads, modules)
        if len(following) != 1:
            result = (0, 0, f"{len(following)} successors after {stages} stages")
            break
        kind, item, step_parity = following[0]
        parity ^= step_parity
        if kind == "port":
            result = (stages, parity, item)
            break
        if kind == "flop":
            name, pins = item
            if name in visited or "QN" not in pins:
                result = (0, 0, f"loop or open output at {name}")
                break
            visited.add(name)
            stages += 1
            parity ^= 1
            net = pins["QN"]
        else:
            master, name, pin, pins = item
            index = int(pin[len("scan_in["):-1])
            if (name, index) in visited:
                result = (0, 0, f"loop at {name}")
                break
            visited.add((name, index))
            inner_stages, inner_parity, end = trace(master, index, modules, cache)
            if inner_stages == 0 or end != f"scan_out[{index}]":
                result = (0, 0, f"{name} chain {index}: {end}")
                break
            stages += inner_stages
            parity ^= inner_parity
            net = pins.get(f"scan_out[{index}]", "")
    cache[key] = result
    return result


def main():
    top, output, *paths = sys.argv[1:]
    modules = read_netlists(paths)
    if top not in modules:
        sys.exit(f"module {top} is not in {' '.join(paths)}")
    if "scan_in" not in modules[top].widths:
        sys.exit(f"module {top} has no scan_in bus")
    msb, lsb = modules[top].widths["scan_in"]
    chains = abs(msb - lsb) + 1
    cache = {}
    lengths = []
    inverts = []
    for chain in range(chains):
        stages, parity, end = trace(top, chain, modules, cache)
        if end != f"scan_out[{chain}]":
            print(f"chain {chain}: traced to {end}")
            stages, parity = 0, 0
        else:
            print(f"chain {chain}: {stages} stages, {'inverting' if parity else 'not inverting'}")
        lengths.append(stages)
        inverts.append(parity)
    with open(output, "w") as header:
        header.write(f"// Written by scripts/scan_chains.py from {' '.join(paths)}\n")
        header.write(f"localparam int CHAINS = {chains};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")


if __name__ == "__main__":
    main()
