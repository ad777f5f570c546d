#!/usr/bin/env python3
# usage: break_chains.py NETLIST OUT
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import scan_chains


def chain_flops(module, chain, loads, modules):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        following = scan_chains.successors(net, module, loads, modules)
        if len(following) != 1 or following[0][0] != "flop":
            return flops
        name, pins = following[0][1]
        flops.append((name, pins))
        net = pins["QN"]


def edit_pin(text, instance, pin, value):
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start.end():end], count=1)
    return text[:start.end()] + statement + text[end:]


def main():
    source, output = sys.argv[1:]
    modules = scan_chains.read_netlists([source])
    module = modules["dsp_cluster"]
    loads = scan_chains.loads_by_net(module)
    text = open(source).read()

    # Chains 1 and 2 cross at their tenth stage.
    first = chain_flops(module, 1, loads, modules)[9]
    second = chain_flops(module, 2, loads, modules)[9]
    text = edit_pin(text, first[0], "SI", second[1]["SI"])
    text = edit_pin(text, second[0], "SI", first[1]["SI"])

    # The twentieth stage of chain 3 keeps its functional input in shift.
    third = chain_flops(module, 3, loads, modules)[19]
    text = edit_pin(text, third[0], "SE", "1'b0")

    open(output, "w").write(text)
    for name in (first[0], second[0], third[0]):
        print(f"edited {name}")


if __name__ == "__main__":
    main()
