"""Find the nets of a routed netlist that a metal-only ECO can tap, and prove what an edited netlist computes."""
import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True  # the shared reader leaves no __pycache__ in scripts/
import netlist as reader  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
parser.add_argument("--targets", required=True,
                    help="Verilog module 'targets': inputs named as registers ('.' written '__'), outputs the functions")
parser.add_argument("--work", required=True)
parser.add_argument("--cone", metavar="REGEX",
                    help="keep only the logic in front of the flops whose names match, to keep a large level small")
parser.add_argument("--register", action="append", default=[], metavar="INPUT[BIT]=INSTANCE",
                    help="feed a target input bit from a flop that is not named after its register, such as a spare")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--bias", action="append", default=[], metavar="REGISTER=VALUE",
                    help="hold a register near VALUE in half of the patterns, as a decode needs")
parser.add_argument("--cubes", action="append", default=[], metavar="REGISTER=VALUE,...",
                    help="list the nets that are a product of literals of these registers, true at these values")
parser.add_argument("--prove", action="append", default=[], metavar="NET=[~]TARGET",
                    help="prove that NET equals TARGET (or its complement)")
parser.add_argument("--reference", help="a netlist whose flops' D inputs the netlist's must equal")
parser.add_argument("--same", metavar="REGEX", help="the flops whose D inputs are compared with the reference")
parser.add_argument("--substitute", action="append", default=[], metavar="NET=TARGET",
                    help="in the reference, the input NET takes the value of TARGET")
parser.add_argument("--simulator", metavar="HOOK",
                    help="simulate the patterns with this simulation hook (HOOK DIR TOP FILE...: runs module TOP of the "
                         "files, exit 0 when it ran) instead of an AIG of the design")
parser.add_argument("--models", metavar="DIR", help="the kit's Verilog cell models, for --simulator")
parser.add_argument("--prover", metavar="HOOK",
                    help="prove each check with this equivalence check hook (HOOK DIR LIBERTY...: DIR/in holds golden.v "
                         "and candidate.v, each with a module 'proof' whose outputs must agree; exit 0 when they do, "
                         "1 when they do not) instead of SAT")
args = parser.parse_args()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
if bool(args.reference) != bool(args.same):
    sys.exit("--reference and --same go together")
if bool(args.simulator) != bool(args.models):
    sys.exit("--simulator and --models go together")


# The netlists are read first (scripts/netlist.py), so that one with a statement that the reader does not read
# stops the run before anything is judged.
def read_top(path):
    try:
        return reader.read_module(path, args.top)
    except reader.NetlistError as error:
        sys.exit(str(error))


modules_read = {path: read_top(path) for path in filter(None, (args.netlist, args.reference))}

# CELL LIBRARY
# Combinational cells are read with their functions, and their output pins are known from the Liberty.
LIB_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF")
lib_files = []
outputs_of = {}
for family in LIB_FAMILIES:
    for vt in ("RVT", "LVT", "SLVT"):
        matches = sorted(Path(args.lib_dir).glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
        if not matches:
            sys.exit(f"no {family} {vt} Liberty in {args.lib_dir}")
        text = (gzip.open if matches[0].suffix == ".gz" else open)(matches[0], "rt").read()
        plain = work / matches[0].name.removesuffix(".gz")
        plain.write_text(text)
        lib_files.append(plain)
        cell = None
        for line in text.splitlines():
            if found := re.match(r"\s*cell\s*\(\s*\"?(\w+)", line):
                cell = found.group(1)
                outputs_of[cell] = set()
            elif found := re.match(r"\s*pin\s*\(\s*\"?(\w+)", line):
                pin = found.group(1)
            elif re.match(r"\s*direction\s*:\s*\"?output", line) and cell:
                outputs_of[cell].add(pin)
combinational = {cell for cell, pins in outputs_of.items() if pins and not cell.startswith(("TIE", "ICG"))}


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


# NETLISTS
# A netlist is cut at its flip-flops, clock gates and macros, whose outputs become free inputs. The module
# 'targets' of --targets gives the wanted functions of the registers.


def pin_net(expression, where):
    """The net of a cell pin: a net or a one-bit constant. A bus connection, which only macros and the hardened
    cluster have, is left out: those are cut points, whose bus pins name no driver or load in the listing."""
    if expression is None or isinstance(expression, reader.Concat):
        return None
    if isinstance(expression, reader.Constant):
        if len(expression.bits) != 1:
            sys.exit(f"{where} is joined to the constant {expression.text()}, which is not one bit")
        return expression.bits[0]
    if expression.lsb is not None:
        sys.exit(f"{where} is joined to the bits {expression.text()}, which this script does not take")
    return reader.plain(expression.text())


class Netlist:
    def __init__(self, path, cone):
        module = modules_read[path]
        self.path = path
        self.instances = []
        for instance in module.instances:
            name = reader.plain(instance.name)
            pins = {}
            for pin, expression in instance.connections.items():
                net = pin_net(expression, f"{path}:{instance.line}: {name}/{pin}")
                if net:
                    pins[pin] = net
            self.instances.append((instance.master, name, pins))
        self.flops = {name: pins for master, name, pins in self.instances if is_flop(master)}

        self.driver = {}
        self.fanout = {}
        for master, name, pins in self.instances:
            for pin, net in pins.items():
                if pin in outputs_of.get(master, ()) or (is_flop(master) and pin in ("Q", "QN")):
                    self.driver.setdefault(net, (master, name, pin))
                else:
                    self.fanout[net] = self.fanout.get(net, 0) + 1

        # The logic in front of the chosen flops only, or all of it.
        cells = [cell for cell in self.instances if cell[0] in combinational]
        if cone:
            by_output = {net: cell for cell in cells for pin, net in cell[2].items() if pin in outputs_of[cell[0]]}
            pending = [net for name, pins in self.flops.items() if re.search(cone, name)
                       for pin, net in pins.items() if pin == "D"]
            kept = {}
            while pending:
                cell = by_output.get(pending.pop())
                if cell and cell[1] not in kept:
                    kept[cell[1]] = cell
                    pending += [net for pin, net in cell[2].items() if pin not in outputs_of[cell[0]]]
            cells = list(kept.values())
        self.cells = cells
        self.nets = sorted({net for master, _, pins in cells for pin, net in pins.items() if pin in outputs_of[master]})
        driven = set(self.nets)
        self.inputs = sorted({net for master, _, pins in cells for pin, net in pins.items()
                              if pin not in outputs_of[master] and net not in driven and "'b" not in net})

    def qn_of(self, instance):
        """The flop's QN net, or a name of its own where QN drives nothing, as a spare's does."""
        pins = self.flops.get(instance)
        if pins is None:
            sys.exit(f"no flop {instance} in {self.path}")
        return pins.get("QN", f"{instance}/QN")


netlist = Netlist(args.netlist, args.cone)
reference = Netlist(args.reference, args.same) if args.reference else None
del modules_read

# Inputs of the cut are named alike in both netlists, by their net's name.
input_id = {}


def input_name(net):
    if net not in input_id:
        input_id[net] = f"i{len(input_id)}"
    return input_id[net]


net_id = {net: f"n{index}" for index, net in enumerate(netlist.nets)}


def value_of(net):
    """The analysis module's signal for a net of the netlist."""
    return f"o_{net_id[net]}" if net in net_id else input_name(net)


for net in netlist.inputs:
    input_name(net)

# REGISTERS OF THE TARGETS
# A target input 'u_cfg__addr_q' of width 12 is fed by the registers u_cfg.addr_q[0..11], whose QN gives the
# complement of the value. An input named net_NAME is the netlist's own net NAME.
targets_text = Path(args.targets).read_text()
target_inputs = {}
target_outputs = []
header = re.sub(r"//.*", "", targets_text[targets_text.index("module targets"):targets_text.index(");")])
for line in header.splitlines()[1:]:
    found = re.fullmatch(r"\s*(input|output)\s+(?:logic\s+)?(\[\d+:0\])?\s*([\w\s,]+?),?\s*", line)
    if not found:
        if line.strip():
            sys.exit(f"{args.targets}: the port line '{line.strip()}' is not read")
        continue
    direction, width, names = found.groups()
    for name in names.replace(",", " ").split():
        if direction == "input":
            target_inputs[name] = int(width[1:].split(":")[0]) + 1 if width else 1
        elif width:
            sys.exit("target outputs are single bits")
        else:
            target_outputs.append(name)

registers = {}
for name in netlist.flops:
    if found := re.match(r"(.+?)(?:\[(\d+)\])?\$", name):
        registers[(found.group(1), int(found.group(2)) if found.group(2) else None)] = name
for item in args.register:
    found = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?=(\S+)", item)
    if not found:
        sys.exit(f"--register {item} is not INPUT[BIT]=INSTANCE")
    registers[(found.group(1).replace("__", "."), int(found.group(2)) if found.group(2) else None)] = found.group(3)
register_qn = {}
net_inputs = {}
for port, width in target_inputs.items():
    if port.startswith("net_"):
        if width != 1:
            sys.exit(f"{port} is wider than a net")
        net_inputs[port] = port[4:]
        continue
    base = port.replace("__", ".")
    for bit in range(width):
        key = (base, bit) if width > 1 or (base, 0) in registers else (base, None)
        if key not in registers:
            sys.exit(f"no register {base}{'' if key[1] is None else f'[{bit}]'} in {args.netlist}")
        register_qn[(port, bit)] = netlist.qn_of(registers[key])
        input_name(register_qn[(port, bit)])

substitutes = {}
for item in args.substitute:
    net, target = item.split("=")
    if target not in target_outputs:
        sys.exit(f"--substitute {item}: no target {target}")
    substitutes[net] = target
# A check is (label, kind, operands): a net against a target, or a flop's D against the reference's.
checks = []
for item in args.prove:
    net, target = item.split("=")
    inverted = target.startswith("~")
    target = target.lstrip("~")
    if (net not in net_id and net not in input_id) or target not in target_outputs:
        sys.exit(f"--prove {item}: no net {net} in the cut or no target {target}")
    checks.append((f"{net} == {'~' if inverted else ''}{target}", "target", (net, target, inverted)))
if reference:
    for net in reference.inputs:
        input_name(net)
    # All pairs make one check, since a solver call a flop would take hours on a level.
    pairs = []
    for name in sorted(name for name in reference.flops if re.search(args.same, name)):
        if name not in netlist.flops:
            sys.exit(f"{name} of the reference is not in {args.netlist}")
        new, old = netlist.flops[name].get("D"), reference.flops[name].get("D")
        if new not in net_id:
            input_name(new)
        if old not in set(reference.nets):
            input_name(old)
        pairs.append((new, old))
    if not pairs:
        sys.exit(f"no flop of {args.reference} matches {args.same}")
    checks.append((f"D of the {len(pairs)} flops matching {args.same} as in the reference", "reference", pairs))


# DESIGN FOR THE SIMULATION AND THE PROOFS
def cut_module(name, source, ids):
    ports = [input_name(net) for net in source.inputs] + [ids[net] for net in source.nets]
    lines = [f"module {name} (" + ", ".join(ports) + ");"]
    lines += [f"  input {input_name(net)};" for net in source.inputs]
    lines += [f"  output {ids[net]};" for net in source.nets]
    local = dict(ids)
    local.update({net: input_name(net) for net in source.inputs})
    for index, (master, _, pins) in enumerate(source.cells):
        connections = ", ".join(f".{pin}({local.get(net, net)})" for pin, net in pins.items())
        lines.append(f"  {master} c{index} ({connections});")
    lines.append("endmodule")
    return lines


def cut_instance():
    return "  cut u_cut (" + ", ".join([f".{input_name(net)}({input_name(net)})" for net in netlist.inputs] +
                                      [f".{net_id[net]}(o_{net_id[net]})" for net in netlist.nets]) + ");"


def targets_instance():
    spec_ports = []
    for port, width in target_inputs.items():
        if port in net_inputs:
            spec_ports.append(f".{port}({value_of(net_inputs[port])})")
        else:
            bits = ", ".join(f"~{input_name(register_qn[(port, bit)])}" for bit in reversed(range(width)))
            spec_ports.append(f".{port}({{{bits}}})")
    spec_ports += [f".{name}(t_{name})" for name in target_outputs]
    return "  targets u_targets (" + ", ".join(spec_ports) + ");"


def reference_instance():
    """The reference's cut module, its instance with wires, and the value of each reference net that a check reads."""
    ref_ids = {net: f"r{index}" for index, net in enumerate(reference.nets)}
    ref_value = {}
    olds = {old for _, kind, operands in checks if kind == "reference" for _, old in operands}
    for net in set(reference.inputs) | olds:
        if net not in ref_ids:
            ref_value[net] = f"t_{substitutes[net]}" if net in substitutes else input_name(net)
    lines = [f"  wire r_{ref_id};" for ref_id in ref_ids.values()]
    lines.append("  reference_cut u_reference (" +
                 ", ".join([f".{input_name(net)}({ref_value[net]})" for net in reference.inputs] +
                           [f".{ref_id}(r_{ref_id})" for ref_id in ref_ids.values()]) + ");")
    ref_value.update({net: f"r_{ref_id}" for net, ref_id in ref_ids.items()})
    return cut_module("reference_cut", reference, ref_ids), lines, ref_value


def write_split(folder, index):
    """Check INDEX as two designs for an equivalence check, each with a module 'proof' of all the cut's inputs: the
    candidate holds the netlist's cut and gives the netlist's side of each pair the check holds equal, the golden
    holds the cut, the targets and the reference and gives the wanted side."""
    _, kind, operands = checks[index]
    names = list(input_id.values())
    golden = cut_module("cut", netlist, net_id)
    golden_body = [f"  wire o_{net_id[net]};" for net in netlist.nets] + [f"  wire t_{name};" for name in target_outputs]
    golden_body += [cut_instance(), targets_instance()]
    if kind == "target":
        net, target, inverted = operands
        pairs = [(value_of(net), f"{'~' if inverted else ''}t_{target}")]
    else:
        reference_module, reference_lines, ref_value = reference_instance()
        golden = reference_module + golden
        golden_body += reference_lines
        pairs = [(value_of(new), ref_value[old]) for new, old in operands]
    outputs = [f"x{point}" for point in range(len(pairs))]
    header = ["module proof (" + ", ".join(names + outputs) + ");"] + [f"  input {name};" for name in names]
    header += [f"  output {name};" for name in outputs]
    golden += header + golden_body + [f"  assign x{point} = {wanted};" for point, (_, wanted) in enumerate(pairs)]
    golden += ["endmodule", Path(args.targets).read_text()]
    candidate = cut_module("cut", netlist, net_id) + header + [f"  wire o_{net_id[net]};" for net in netlist.nets]
    candidate += [cut_instance()] + [f"  assign x{point} = {own};" for point, (own, _) in enumerate(pairs)]
    candidate.append("endmodule")
    (folder / "golden.v").write_text("\n".join(golden) + "\n")
    (folder / "candidate.v").write_text("\n".join(candidate) + "\n")


def write_design(path, with_checks):
    lines = cut_module("cut", netlist, net_id)
    names = list(input_id.values())
    outputs = [f"o_{net_id[net]}" for net in netlist.nets] + [f"t_{name}" for name in target_outputs]
    if with_checks:
        outputs += [f"ok_{index}" for index in range(len(checks))]
    lines.append("module analysis (" + ", ".join(names + outputs) + ");")
    lines += [f"  input {name};" for name in names]
    lines += [f"  output {name};" for name in outputs]
    lines.append(cut_instance())
    lines.append(targets_instance())
    if with_checks and reference:
        reference_module, reference_lines, ref_value = reference_instance()
        lines = reference_module + lines + reference_lines
    if with_checks:
        for index, (_, kind, operands) in enumerate(checks):
            if kind == "target":
                net, target, inverted = operands
                expression = f"{value_of(net)} == ({'~' if inverted else ''}t_{target})"
            else:
                expression = " && ".join(f"({value_of(new)} == {ref_value[old]})" for new, old in operands)
            lines.append(f"  assign ok_{index} = {expression};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return names, outputs


def write_models(path):
    """The kit's models of the combinational cells, for each threshold voltage: the LVT and SLVT cells have the
    RVT cells' functions, so their models are copies under the other names."""
    text = ""
    for family in LIB_FAMILIES:
        matches = sorted(Path(args.models).glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if not matches:
            sys.exit(f"no {family} RVT model in {args.models}")
        text += matches[0].read_text() + "\n"
    path.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text) for vt in ("R", "L", "SL")))


def simulate_in_simulator(values, width, inputs, outputs, files):
    """values: input name -> pattern bits. A bench of the simulation hook applies the patterns to the module
    'analysis' one at a time and writes every output's value for each; returns every output's and input's
    pattern bits, as the AIG simulation does. An unknown value, a missing pattern or a hook that fails stops the run."""
    import numpy
    folder = work / f"simulation_{len(list(work.glob('simulation_*')))}"
    folder.mkdir()
    mask = (1 << width) - 1
    padded = len(inputs) + (-len(inputs) % 8)
    matrix = numpy.zeros((width, padded), dtype=numpy.uint8)
    for index, name in enumerate(inputs):
        bits = numpy.frombuffer((values.get(name, 0) & mask).to_bytes((width + 7) // 8, "little"), dtype=numpy.uint8)
        matrix[:, padded - 1 - index] = numpy.unpackbits(bits, bitorder="little")[:width]
    rows = numpy.packbits(matrix, axis=1)
    (folder / "patterns.hex").write_text("".join(row.tobytes().hex() + "\n" for row in rows))
    bench = ["module eco_nets_bench;",
             f"  logic [{padded - 1}:0] patterns [0:{width - 1}];",
             f"  logic [{padded - 1}:0] in;",
             f"  wire [{len(outputs) - 1}:0] out;",
             "  integer fd, p;",
             "  analysis dut (" + ", ".join([f".{name}(in[{index}])" for index, name in enumerate(inputs)] +
                                          [f".{name}(out[{index}])" for index, name in enumerate(outputs)]) + ");",
             "  initial begin",
             f'    $readmemh("{folder.resolve()}/patterns.hex", patterns);',
             f'    fd = $fopen("{folder.resolve()}/values.hex", "w");',
             f"    for (p = 0; p < {width}; p = p + 1) begin",
             "      in = patterns[p];",
             "      #1;",
             '      $fwrite(fd, "%h\\n", out);',
             "    end",
             '    $fwrite(fd, "done\\n");',
             "    $fclose(fd);",
             "    $finish;",
             "  end",
             "endmodule"]
    (folder / "bench.sv").write_text("\n".join(bench) + "\n")
    run = subprocess.run([args.simulator, str(folder), "eco_nets_bench"] + [str(file) for file in files] +
                         [str(folder / "bench.sv")], capture_output=True, text=True)
    (folder / "hook.log").write_text(run.stdout + run.stderr)
    lines = (folder / "values.hex").read_text().split() if (folder / "values.hex").exists() else []
    if run.returncode or len(lines) != width + 1 or lines[-1] != "done":
        sys.exit(f"the simulation did not run to its end (exit {run.returncode}, {max(len(lines) - 1, 0)} of {width} "
                 f"patterns), see {folder}")
    text = "".join(lines[:-1])
    if re.search(r"[^0-9a-f]", text):
        sys.exit(f"the simulation gave unknown values, see {folder / 'values.hex'}")
    digits = len(lines[0])
    if digits % 2:
        text = "".join("0" + line for line in lines[:-1])
        digits += 1
    table = numpy.unpackbits(numpy.frombuffer(bytes.fromhex(text), dtype=numpy.uint8).reshape(width, digits // 2),
                             axis=1)
    result = {}
    for index, name in enumerate(outputs):
        column = numpy.packbits(table[:, table.shape[1] - 1 - index], bitorder="little")
        result[name] = int.from_bytes(column.tobytes(), "little") & mask
    result.update({name: values.get(name, 0) & mask for name in inputs})
    return result


def yosys(script, log):
    return subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True).returncode


read_cells = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in lib_files)
print(f"{args.netlist}: {len(netlist.cells)} logic cells, {len(netlist.inputs)} inputs, {len(netlist.nets)} nets")

# SIMULATION
# Needed to list candidates, not for proofs alone.
if not args.reference and (not args.prove or args.bias or args.cubes):
    design = work / "analysis.v"
    design_inputs, design_outputs = write_design(design, False)
    if args.simulator:
        # The simulator runs the design from the cells' models; inputs and outputs keep the design's port order,
        # which is the AIG's, so that the same seed gives the same patterns.
        models = work / "cell_models.v"
        write_models(models)
        aig_inputs, aig_outputs = design_inputs, design_outputs

        def simulate(values, width):
            return simulate_in_simulator(values, width, design_inputs, design_outputs,
                                         [models, design, Path(args.targets)])
    else:
        aiger = work / "analysis.aag"
        if yosys(f"{read_cells}; read_verilog -sv {design} {args.targets}; hierarchy -top analysis; proc; flatten; "
                 f"techmap; opt_clean; aigmap; write_aiger -ascii -symbols {aiger}", work / "aiger.log"):
            sys.exit(f"the AIG was not written, see {work / 'aiger.log'}")
        lines = aiger.read_text().splitlines()
        inputs_count, latches, outputs_count, ands = (int(value) for value in lines[0].split()[2:6])
        if latches:
            sys.exit("the cut design still holds registers")
        input_literals = [int(line) for line in lines[1:1 + inputs_count]]
        output_literals = [int(line) for line in lines[1 + inputs_count:1 + inputs_count + outputs_count]]
        first_gate = 1 + inputs_count + outputs_count
        gates = [tuple(int(value) for value in line.split()) for line in lines[first_gate:first_gate + ands]]
        symbols = {}
        for line in lines[first_gate + ands:]:
            if found := re.match(r"([io])(\d+) (\S+)", line):
                symbols[(found.group(1), int(found.group(2)))] = found.group(3)
        aig_inputs = [symbols.get(("i", index), "") for index in range(inputs_count)]
        aig_outputs = [symbols.get(("o", index), "") for index in range(outputs_count)]

        def simulate(values, width):
            """values: input name -> pattern bits; returns every output's and input's pattern bits."""
            mask = (1 << width) - 1
            node = {0: 0}
            for index, literal in enumerate(input_literals):
                node[literal >> 1] = values.get(aig_inputs[index], 0) & mask

            def value(literal):
                return node[literal >> 1] ^ mask if literal & 1 else node[literal >> 1]
            for lhs, rhs0, rhs1 in gates:
                node[lhs >> 1] = value(rhs0) & value(rhs1)
            result = {name: value(output_literals[index]) for index, name in enumerate(aig_outputs)}
            result.update({name: values.get(name, 0) & mask for name in aig_inputs})
            return result

    def qn_bits(port):
        return [register_qn[(port, bit)] for bit in range(target_inputs[port])]

    rng = random.Random(args.seed)
    width = args.patterns
    mask = (1 << width) - 1
    values = {name: rng.getrandbits(width) for name in aig_inputs}
    half = rng.getrandbits(width)
    for bias in args.bias:
        base, value = bias.split("=")
        value = int(value, 0)
        for bit, qn in enumerate(qn_bits(base.replace(".", "__"))):
            # QN is the complement of the value, and each bit is flipped in about one pattern of eight.
            flips = rng.getrandbits(width) & rng.getrandbits(width) & rng.getrandbits(width)
            held = (0 if (value >> bit) & 1 else mask) ^ flips
            values[input_name(qn)] = (values[input_name(qn)] & ~half) | (held & half)
    result = simulate(values, width)
    print(f"{width} patterns")

    net_of = {f"o_{net_id[net]}": net for net in netlist.nets}
    net_of.update({input_name(net): net for net in netlist.inputs})
    signatures = {}
    for name, bits in result.items():
        if name in net_of:
            signatures.setdefault(bits, []).append(net_of[name])

    def describe(net):
        source = netlist.driver.get(net)
        where = f"{source[1]}/{source[2]} ({source[0]})" if source else "port"
        return f"{net} from {where}, {netlist.fanout.get(net, 0)} loads"

    print("\nNETS EQUAL TO A TARGET IN EVERY PATTERN")
    for target in target_outputs:
        bits = result[f"t_{target}"]
        ones = bin(bits).count("1")
        print(f"{target} (true in {ones} of {width}):")
        if ones in (0, width):
            print("  constant in every pattern, no candidate")
            continue
        found = [f"  {polarity}{describe(net)}" for polarity, signature in (("", bits), ("~", bits ^ mask))
                 for net in signatures.get(signature, [])]
        print("\n".join(found) if found else "  none")

    # PRODUCTS OF LITERALS
    # A net whose support lies in the named registers is simulated over all their values and listed if it, or
    # its complement, is a product of literals that holds at the named values.
    support = {net: 1 << index for index, net in enumerate(netlist.inputs)}
    cell_of = {net: cell for cell in netlist.cells for pin, net in cell[2].items() if pin in outputs_of[cell[0]]}

    def support_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            if current not in cell_of:
                support[current] = 0
                stack.pop()
                continue
            master, _, pins = cell_of[current]
            inputs = [other for pin, other in pins.items() if pin not in outputs_of[master] and "'b" not in other]
            missing = [other for other in inputs if other not in support]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for other in inputs:
                bits |= support[other]
            for pin, other in pins.items():
                if pin in outputs_of[master]:
                    support[other] = bits
            stack.pop()
        return support[net]

    for cube_request in args.cubes:
        wanted = {}
        for item in cube_request.split(","):
            base, value = item.split("=")
            port = base.replace(".", "__")
            if port not in target_inputs:
                sys.exit(f"{base} is no input of the targets")
            for bit, qn in enumerate(qn_bits(port)):
                label = f"{base}[{bit}]" if target_inputs[port] > 1 else base
                wanted[qn] = (label, (int(value, 0) >> bit) & 1)
        variables = [net for net in wanted if net in support]
        count = 1 << len(variables)
        full = (1 << count) - 1
        patterns = {}
        for index, net in enumerate(variables):
            patterns[input_name(net)] = sum(1 << pattern for pattern in range(count) if (pattern >> index) & 1)
        table_of = simulate(patterns, count)
        allowed = sum(1 << netlist.inputs.index(net) for net in variables)
        point = sum(1 << index for index, net in enumerate(variables) if wanted[net][1] == 0)
        print(f"\nPRODUCTS OF LITERALS OF {cube_request}")
        rows = []
        for name, table in table_of.items():
            if name not in net_of or name in patterns or support_of(net_of[name]) & ~allowed or table in (0, full):
                continue
            for polarity, function in (("", table), ("~", table ^ full)):
                if not (function >> point) & 1:
                    continue
                literals = []
                cube = full
                for net in variables:
                    bits = patterns[input_name(net)]
                    if function & ~bits & full == 0:
                        cube &= bits
                        literals.append(f"{wanted[net][0]}=0")
                    elif function & bits == 0:
                        cube &= ~bits & full
                        literals.append(f"{wanted[net][0]}=1")
                if cube == function:
                    rows.append((len(literals), f"  {polarity}{describe(net_of[name])}: {' & '.join(literals)}"))
        print("\n".join(row for _, row in sorted(rows, key=lambda row: -row[0])) if rows else "  none")

# PROOFS
# With --prover, each check is one equivalence check of the netlist's side against the wanted side (write_split),
# proved only where the hook exits 0; any other exit, no answer among them, fails the run.
if checks and args.prover:
    print(f"\nPROOFS by {args.prover}")
    failed = 0
    for index, (label, _, _) in enumerate(checks):
        folder = work / f"equiv_{index}"
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "in").mkdir(parents=True)
        write_split(folder / "in", index)
        run = subprocess.run([args.prover, str(folder)] + [str(lib) for lib in lib_files], capture_output=True,
                             text=True)
        (folder / "prover.log").write_text(run.stdout + run.stderr)
        failed += run.returncode != 0
        verdict = {0: "proved", 1: "NOT PROVED"}.get(run.returncode,
                                                      f"NOT PROVED (no answer, exit {run.returncode}, see {folder})")
        print(f"  {label}: {verdict}")
    print(f"{len(checks) - failed} of {len(checks)} proved")
    sys.exit(1 if failed else 0)

# Without it, one session reads the cells and the design once and proves every check in turn by SAT. Merging equal
# logic first leaves the solver only what differs, so two copies of a level compare in minutes. A check is proved
# only on the solver's SUCCESS line; a failed, missing or unreadable proof fails the run.
if checks:
    proof_design = work / "proof.v"
    write_design(proof_design, True)
    for stale in work.glob("proof_*.txt"):
        stale.unlink()
    proofs = "; ".join(f"tee -o {work}/proof_{index}.txt sat -prove ok_{index} 1" for index in range(len(checks)))
    yosys(f"{read_cells}; read_verilog -sv {proof_design} {args.targets}; hierarchy -top analysis; proc; flatten; "
          f"opt; {proofs}", work / "proofs.log")
    print("\nPROOFS")
    failed = 0
    for index, (label, _, _) in enumerate(checks):
        result_file = work / f"proof_{index}.txt"
        text = result_file.read_text() if result_file.exists() else ""
        proved = "SUCCESS!" in text and "FAIL!" not in text
        failed += not proved
        print(f"  {label}: {'proved' if proved else 'NOT PROVED'}")
    print(f"{len(checks) - failed} of {len(checks)} proved")
    sys.exit(1 if failed else 0)
