#!/usr/bin/env python3
# =============================================================================
# testbench.py: netlist testbench data from the ATPG patterns
# =============================================================================

# Usage: testbench.py serial   PATTERNS NETLIST OUTDIR --models FILE... [--patterns N|all]
#        testbench.py parallel PATTERNS NETLIST OUTDIR --models FILE...
#        testbench.py inject   PATTERNS NETLIST OUTDIR --models FILE... --sample SAMPLE --liberty LIB
#                              [--groups N] [--minimum N]
#
# Writes what dft/scan_patterns_tb.sv reads: the pattern data as $readmemb
# files into OUTDIR, and dft_sizes.svh and dft_hookup.svh (the DUT with its
# pins in the order of the patterns file, the force and observe statements
# of every scan flop, names for messages and the fault cases) into OUTDIR,
# or for inject into one folder a group, captureN or chainN, and the
# netlist's SHA-256 as netlist.sha256 for sha256sum --check. Exits 1 on a
# malformed patterns or sample file, on one made on a netlist of another
# SHA-256, on a pin or flop that the netlist lacks, or on a netlist whose
# scan flop count differs from the file's.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_patterns import FormatError, check_netlist, read_patterns, read_sample  # noqa: E402

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")


class SetupError(Exception):
    pass


def escaped(name):
    return name if PLAIN.match(name) else f"\\{name} "


def unescape(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def sv_bit(char):
    return {"0": "0", "1": "1", "X": "x"}[char]


# =============================================================================
# Netlist and cell models
# =============================================================================

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def module_text(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SetupError(f"no module {name}")
    return match.group(1)


def declared_ports(body):
    ports = {}
    for match in re.finditer(r"(?<![\w.$\\])(input|output|inout)\s([^;]*);", body):
        declaration = match.group(2)
        width = None
        bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
        if bounds:
            width = (int(bounds.group(1)), int(bounds.group(2)))
            declaration = declaration[bounds.end():]
        declaration = re.sub(r"\b(wire|reg|logic)\b", " ", declaration)
        for name in declaration.split(","):
            name = name.strip()
            if name:
                ports[unescape(name)] = (match.group(1), width)
    return ports


class Netlist:
    def __init__(self, path, top):
        body = module_text(strip_comments(open(path).read()), top)
        self.ports = declared_ports(body)
        self.instances = {}
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [unescape(part) for part in expression.strip("{}").split(",")]
                else:
                    nets = [unescape(expression)] if expression else []
                connections[pin] = nets
            self.instances[unescape(match.group(2))] = (match.group(1), connections)

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                step = -1 if width[0] >= width[1] else 1
                bits.extend(f"{name}[{index}]" for index in range(width[0], width[1] + step, step))
        return bits

    def load_counts(self, models):
        # Antenna diodes have no output and are no load of the test model
        counts = {}
        for cell, connections in self.instances.values():
            model = models.get(cell)
            if model is None or not model.outputs():
                continue
            for pin, nets in connections.items():
                if model.ports.get(pin, ("",))[0] == "input":
                    for net in nets:
                        if not re.match(r"\d+'[bh]", net):
                            counts[net] = counts.get(net, 0) + 1
        return counts


class CellModel:
    def __init__(self, name, body):
        self.name = name
        self.ports = declared_ports(body)
        self.delayed = set(re.findall(r"\bdelayed_(\w+)\b", body))
        self.wires = set(re.findall(r"\b(int_fwire_\w+)\b", body))
        self.function = {}

    def outputs(self):
        return [pin for pin, (kind, _) in self.ports.items() if kind == "output"]


def read_models(paths):
    models = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            models[match.group(1)] = CellModel(match.group(1), match.group(2))
    return models


def read_liberty_functions(path, models):
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell in models and pin:
                models[cell].function[pin] = match.group(1)


# =============================================================================
# Liberty function to a Verilog expression
# =============================================================================

def liberty_to_verilog(function, operand):
    """Inversion first, then XOR, AND and OR, as Liberty orders them."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()^*&+|]", function)
    rest = re.sub(r"[A-Za-z_]\w*|[01]|[!'()^*&+|]|\s", "", function)
    if rest:
        raise SetupError(f"unreadable Liberty function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise SetupError(f"unbalanced Liberty function {function!r}")
            return value
        if token == "!":
            return f"(~{primary()})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if token and re.match(r"[A-Za-z_]", token):
            return operand(token)
        raise SetupError(f"unreadable Liberty function {function!r}")

    def unary():
        value = primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value} ^ {unary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(tokens):
        raise SetupError(f"unreadable Liberty function {function!r}")
    return result


# =============================================================================
# Generated files
# =============================================================================

def flop_list(scan):
    return [(chain.index, position, cell) for chain in scan.chains for position, cell in enumerate(chain.cells)]


def check_pins(scan, netlist):
    inputs = set(netlist.port_bits("input"))
    outputs = set(netlist.port_bits("output"))
    driven = [scan.clock, scan.scan_enable] + [name for name, _ in scan.fixed] + scan.inputs
    for name in driven:
        if name not in inputs:
            raise SetupError(f"{name} is not an input of {scan.design}")
    undriven = sorted(inputs - set(driven))
    if undriven:
        raise SetupError(f"inputs of {scan.design} that the patterns leave undriven: {' '.join(undriven)}")
    for name in scan.outputs:
        if name not in outputs:
            raise SetupError(f"{name} is not an output of {scan.design}")


def check_flops(scan, netlist, models):
    for _, _, cell in flop_list(scan):
        instance = netlist.instances.get(cell)
        if instance is None:
            raise SetupError(f"scan cell {cell} is not in the netlist")
        model = models.get(instance[0])
        if model is None or not {"int_fwire_d", "int_fwire_IQ"} <= model.wires:
            raise SetupError(f"scan cell {cell} is a {instance[0]}, whose model has no int_fwire_d and int_fwire_IQ")
    scan_flops = sum(1 for cell, _ in netlist.instances.values()
                     if cell in models and {"int_fwire_d", "int_fwire_IQ"} <= models[cell].wires)
    if scan_flops != scan.flop_count():
        raise SetupError(f"the netlist holds {scan_flops} scan flops, the patterns file {scan.flop_count()}: "
                         "the patterns belong to another netlist")


def dut_instance(scan, netlist):
    index_in = {name: index for index, name in enumerate(scan.inputs)}
    index_out = {name: index for index, name in enumerate(scan.outputs)}
    fixed = dict(scan.fixed)
    connections = []
    unused = 0
    for name, (kind, width) in netlist.ports.items():
        if width is None:
            bits = [name]
        else:
            step = -1 if width[0] >= width[1] else 1
            bits = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
        terms = []
        for bit in bits:
            if kind != "input":
                if bit in index_out:
                    terms.append(f"pin_out[{index_out[bit]}]")
                else:
                    terms.append(f"unused_outputs[{unused}]")
                    unused += 1
            elif bit == scan.clock:
                terms.append("core_clk")
            elif bit == scan.scan_enable:
                terms.append("scan_en")
            elif bit in fixed:
                terms.append(f"1'b{fixed[bit]}")
            else:
                terms.append(f"pin_in[{index_in[bit]}]")
        expression = terms[0] if len(terms) == 1 else "{" + ", ".join(terms) + "}"
        connections.append(f"    .{name}({expression})")
    lines = [f"  wire [0:{max(unused, 1) - 1}] unused_outputs;", f"  {scan.design} dut ("]
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def write_sizes(path, scan, vector_cycles, serial_patterns, faults):
    offsets = scan.flop_offsets()
    output_chain = []
    for name in scan.outputs:
        chain = next((chain.index for chain in scan.chains if chain.scan_out == name), -1)
        output_chain.append(str(chain))
    with open(path, "w") as out:
        out.write(f"// Generated by dft/testbench.py from {scan.path}, netlist SHA-256 {scan.netlist_sha256}\n")
        out.write(f"localparam int CHAINS            = {len(scan.chains)};\n")
        out.write(f"localparam int LONGEST           = {scan.longest};\n")
        out.write(f"localparam int FLOPS             = {scan.flop_count()};\n")
        out.write(f"localparam int INPUTS            = {len(scan.inputs)};\n")
        out.write(f"localparam int OUTPUTS           = {len(scan.outputs)};\n")
        out.write(f"localparam int PATTERNS          = {len(scan.patterns)};\n")
        out.write(f"localparam int CHAIN_TEST_CYCLES = {scan.chain_test_cycles};\n")
        out.write(f"localparam int SERIAL_PATTERNS   = {serial_patterns};\n")
        out.write(f"localparam int VECTOR_CYCLES     = {vector_cycles};\n")
        out.write(f"localparam int FAULTS            = {max(faults, 1)};\n")
        out.write(f"localparam int FAULTS_GIVEN      = {faults};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                  + ", ".join(str(chain.length) for chain in scan.chains) + "};\n")
        out.write("localparam int CHAIN_OFFSET [CHAINS] = '{" + ", ".join(map(str, offsets)) + "};\n")
        out.write("localparam int OUTPUT_CHAIN [OUTPUTS] = '{" + ", ".join(output_chain) + "};\n")


def write_hookup(path, scan, netlist, cases, flop_access):
    flops = flop_list(scan)
    with open(path, "w") as out:
        out.write(f"// Generated by dft/testbench.py from {scan.path}\n\n")
        out.write(dut_instance(scan, netlist) + "\n\n")

        # A reference into a cell keeps the simulator from flattening it,
        # which makes every clock edge about a hundred times slower, so runs
        # that only shift get empty flop tasks.
        if not flop_access:
            out.write("  task force_flops(); endtask\n  task release_flops(); endtask\n"
                      "  task observe_flops(); endtask\n")
        else:
            out.write("  task force_flops();\n")
            for index, (_, _, cell) in enumerate(flops):
                out.write(f"    force dut.{escaped(cell)}.int_fwire_d = load_word[{index}];\n")
            out.write("  endtask\n\n  task release_flops();\n")
            for _, _, cell in flops:
                out.write(f"    release dut.{escaped(cell)}.int_fwire_d;\n")
            out.write("  endtask\n\n  task observe_flops();\n")
            for index, (_, _, cell) in enumerate(flops):
                out.write(f"    flop_q[{index}] = dut.{escaped(cell)}.Q;\n")
                out.write(f"    flop_state[{index}] = dut.{escaped(cell)}.int_fwire_IQ;\n")
            out.write("  endtask\n")
        out.write("\n  function automatic string flop_name(int index);\n    case (index)\n")
        for index, (chain, position, cell) in enumerate(flops):
            out.write(f'      {index}: return "{cell} (chain {chain} position {position})";\n')
        out.write('      default: return "?";\n    endcase\n  endfunction\n\n')

        out.write("  function automatic string output_name(int index);\n    case (index)\n")
        for index, name in enumerate(scan.outputs):
            out.write(f'      {index}: return "{name}";\n')
        out.write('      default: return "?";\n    endcase\n  endfunction\n\n')

        cases = cases or []
        out.write("  task force_fault(int index);\n    case (index)\n")
        for index, case in enumerate(cases):
            if case["target"]:
                out.write(f"      {index}: force {case['target']} = {case['value']};\n")
        out.write("      default: ;\n    endcase\n  endtask\n\n")
        out.write("  task release_fault(int index);\n    case (index)\n")
        for index, case in enumerate(cases):
            if case["target"]:
                out.write(f"      {index}: release {case['target']};\n")
        out.write("      default: ;\n    endcase\n  endtask\n\n")
        out.write("  function automatic int fault_pattern(int index);\n    case (index)\n")
        for index, case in enumerate(cases):
            out.write(f"      {index}: return {case['pattern']};\n")
        out.write("      default: return -2;\n    endcase\n  endfunction\n\n")
        out.write("  function automatic string fault_name(int index);\n    case (index)\n")
        for index, case in enumerate(cases):
            out.write(f'      {index}: return "{case["name"]}";\n')
        out.write('      default: return "?";\n    endcase\n  endfunction\n')


def write_pattern_data(outdir, scan):
    with open(os.path.join(outdir, "loads.mem"), "w") as loads, \
            open(os.path.join(outdir, "unloads.mem"), "w") as unloads, \
            open(os.path.join(outdir, "forces.mem"), "w") as forces, \
            open(os.path.join(outdir, "strobes.mem"), "w") as strobes:
        for pattern in scan.patterns:
            loads.write("".join(pattern.loads) + "\n")
            unloads.write("".join(pattern.unloads).replace("X", "x") + "\n")
            forces.write(pattern.force + "\n")
            strobes.write(pattern.strobe.replace("X", "x") + "\n")


def write_vectors(path, scan, serial_patterns, start_blocks=False):
    """One line a tester cycle: scan_en, the inputs, then the expected outputs.

    With start_blocks, the chain test is followed by three fault-free loads
    of the longest chain's length that set every flop unknown, 0 and 1.
    """
    chains = scan.chains
    input_index = {name: index for index, name in enumerate(scan.inputs)}
    output_index = {name: index for index, name in enumerate(scan.outputs)}
    idle_in = ["0"] * len(scan.inputs)
    idle_out = ["x"] * len(scan.outputs)
    count = 0

    with open(path, "w") as out:
        def cycle(scan_enable, inputs, outputs):
            nonlocal count
            out.write(scan_enable + "".join(inputs) + "".join(outputs) + "\n")
            count += 1

        for step in range(scan.chain_test_cycles):
            inputs, outputs = list(idle_in), list(idle_out)
            for chain in chains:
                inputs[input_index[chain.scan_in]] = scan.chain_test_in[chain.index][step]
                outputs[output_index[chain.scan_out]] = sv_bit(scan.chain_test_out[chain.index][step])
            cycle("1", inputs, outputs)

        previous = None
        for pattern in scan.patterns[:serial_patterns] + [None]:
            if pattern is None and previous is None:
                break
            scan_ins = [scan.scan_in_bits(chain, pattern.loads[chain.index]) if pattern else "0" * scan.longest
                        for chain in chains]
            scan_outs = [scan.scan_out_bits(chain, previous.unloads[chain.index]) if previous else "X" * scan.longest
                         for chain in chains]
            for step in range(scan.longest):
                inputs, outputs = list(idle_in), list(idle_out)
                for chain in chains:
                    inputs[input_index[chain.scan_in]] = scan_ins[chain.index][step]
                    outputs[output_index[chain.scan_out]] = sv_bit(scan_outs[chain.index][step])
                cycle("1", inputs, outputs)
            if pattern is None:
                break
            cycle("0", list(pattern.force), [sv_bit(bit) for bit in pattern.strobe])
            previous = pattern

        if start_blocks:
            for start in ("x", "0", "1"):
                scan_ins = ["x" * scan.longest if start == "x" else scan.scan_in_bits(chain, start * chain.length)
                            for chain in chains]
                for step in range(scan.longest):
                    inputs = list(idle_in)
                    for chain in chains:
                        inputs[input_index[chain.scan_in]] = scan_ins[chain.index][step]
                    cycle("1", inputs, idle_out)
    return count


# =============================================================================
# Fault cases
# =============================================================================

def fault_case(fault, netlist, models, loads):
    """The force target of one fault, or None with the reason."""
    name = f"{fault.describe()} {fault.fault_class}"
    case = {"name": name, "pattern": -1 if fault.pattern is None else fault.pattern, "target": None,
            "value": f"1'b{fault.stuck}", "method": None, "note": None}
    instance = netlist.instances.get(fault.instance)
    if instance is None:
        case["method"] = "not injected: no such instance in the netlist"
        return case
    cell, connections = instance
    model = models.get(cell)
    if model is None:
        case["method"] = f"not injected: no model of {cell}"
        return case
    kind = model.ports.get(fault.pin, (None,))[0]
    if kind != ("input" if fault.direction == "in" else "output"):
        case["method"] = f"not injected: {cell} has no {fault.direction}put pin {fault.pin}"
        return case
    path = f"dut.{escaped(fault.instance)}"
    if fault.direction == "out":
        case["target"], case["method"] = f"{path}.{fault.pin}", "at the output net"
        return case

    nets = connections.get(fault.pin, [])
    count = loads.get(nets[0], 0) if len(nets) == 1 else 0
    if fault.branch != (count > 1):
        case["note"] = f"branch flag {fault.branch} but the net {nets[0] if nets else '(none)'} has {count} loads"
    if count == 1 and not fault.branch:
        case["target"], case["method"] = f"{path}.{fault.pin}", "at the input net, which has one load"
        return case

    # The port and its net are one object in the simulator, so a branch is
    # cut inside the cell: the model's delayed copy of the pin where it has
    # one, else the output forced to the cell's function of the stuck pin.
    if fault.pin in model.delayed:
        case["target"], case["method"] = f"{path}.delayed_{fault.pin}", f"inside the cell on delayed_{fault.pin}"
        return case
    outputs = model.outputs()
    if len(outputs) == 1 and outputs[0] in model.function:
        pins = [pin for pin, (kind, _) in model.ports.items() if kind == "input"]

        def operand(pin):
            if pin == fault.pin:
                return f"1'b{fault.stuck}"
            if pin not in pins:
                raise SetupError(f"{cell}: function names {pin}, not an input")
            return f"{path}.{pin}"

        case["target"] = f"{path}.{outputs[0]}"
        case["value"] = liberty_to_verilog(model.function[outputs[0]], operand)
        case["method"] = f"inside the cell, {outputs[0]} given the function with {fault.pin} stuck"
        return case
    case["method"] = f"not injected: {cell} has no delayed pin or single-output function"
    return case


def fault_cases(faults, netlist, models):
    loads = netlist.load_counts(models)
    cases = []
    for fault in faults:
        case = fault_case(fault, netlist, models, loads)
        if case["target"] is None:
            case["name"] += f" ({case['method']})"
        cases.append(case)
    return cases


# =============================================================================
# Commands
# =============================================================================

def prepare(options, scan):
    digest = check_netlist(scan.path, scan.netlist_sha256, options.netlist)
    netlist = Netlist(options.netlist, scan.design)
    models = read_models(options.models)
    check_pins(scan, netlist)
    check_flops(scan, netlist, models)
    os.makedirs(options.outdir, exist_ok=True)
    with open(os.path.join(options.outdir, "netlist.sha256"), "w") as out:
        out.write(f"{digest}  {options.netlist}\n")
    return netlist, models


def command_serial(options):
    scan = read_patterns(options.patterns_file)
    netlist, _ = prepare(options, scan)
    count = len(scan.patterns) if options.patterns == "all" else int(options.patterns)
    if count < 0 or count > len(scan.patterns):
        raise SetupError(f"{count} serial patterns asked, the file has {len(scan.patterns)}")
    cycles = write_vectors(os.path.join(options.outdir, "vectors.mem"), scan, count)
    write_pattern_data(options.outdir, scan)
    write_sizes(os.path.join(options.outdir, "dft_sizes.svh"), scan, cycles, count, 0)
    write_hookup(os.path.join(options.outdir, "dft_hookup.svh"), scan, netlist, None, False)
    print(f"serial: chain test and {count} patterns, {cycles} tester cycles")


def command_parallel(options):
    scan = read_patterns(options.patterns_file)
    netlist, _ = prepare(options, scan)
    write_pattern_data(options.outdir, scan)
    cycles = write_vectors(os.path.join(options.outdir, "vectors.mem"), scan, 0)
    write_sizes(os.path.join(options.outdir, "dft_sizes.svh"), scan, cycles, 0, 0)
    write_hookup(os.path.join(options.outdir, "dft_hookup.svh"), scan, netlist, None, True)
    print(f"parallel: {len(scan.patterns)} patterns, {scan.flop_count()} flops")


def command_inject(options):
    scan = read_patterns(options.patterns_file)
    netlist, models = prepare(options, scan)
    faults = read_sample(options.sample, len(scan.patterns))
    check_netlist(options.sample, faults.netlist_sha256, options.netlist)
    if len(faults) < options.minimum:
        raise SetupError(f"{options.sample} holds {len(faults)} faults, at least {options.minimum} are needed")
    read_liberty_functions(options.liberty, models)
    write_pattern_data(options.outdir, scan)
    cycles = write_vectors(os.path.join(options.outdir, "vectors.mem"), scan, 0, start_blocks=True)

    cases = fault_cases(faults, netlist, models)
    methods = {}
    for case in cases:
        methods[case["method"]] = methods.get(case["method"], 0) + 1
        if case["note"]:
            print(f"NOTE {case['name']}: {case['note']}")
    for method, count in sorted(methods.items(), key=lambda item: -item[1]):
        print(f"inject: {count:5d} faults {'' if method.startswith('not') else 'forced '}{method}")

    # Capture faults and chain faults run apart, the latter without the
    # flop tasks, and each kind is dealt round to the groups
    for kind in ("capture", "chain"):
        members = [case for case in cases if (case["pattern"] >= 0) == (kind == "capture")]
        for group in range(options.groups):
            folder = os.path.join(options.outdir, f"{kind}{group}")
            chosen = members[group::options.groups]
            if not chosen:
                continue
            os.makedirs(folder, exist_ok=True)
            write_sizes(os.path.join(folder, "dft_sizes.svh"), scan, cycles, 0, len(chosen))
            write_hookup(os.path.join(folder, "dft_hookup.svh"), scan, netlist, chosen, kind == "capture")
            print(f"inject: {kind}{group} holds {len(chosen)} faults")
    with open(os.path.join(options.outdir, "faults.count"), "w") as out:
        out.write(f"{len(cases)}\n")


def main(arguments):
    parser = argparse.ArgumentParser(prog="testbench.py")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("serial", "parallel", "inject"):
        command = commands.add_parser(name)
        command.add_argument("patterns_file")
        command.add_argument("netlist")
        command.add_argument("outdir")
        command.add_argument("--models", nargs="+", required=True)
        if name == "serial":
            command.add_argument("--patterns", default="2")
        if name == "inject":
            command.add_argument("--sample", required=True)
            command.add_argument("--liberty", required=True)
            command.add_argument("--groups", type=int, default=3)
            command.add_argument("--minimum", type=int, default=1000)
    options = parser.parse_args(arguments)
    try:
        {"serial": command_serial, "parallel": command_parallel, "inject": command_inject}[options.command](options)
    except (FormatError, SetupError, OSError, ValueError) as error:
        print(f"{options.command.upper()} FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
