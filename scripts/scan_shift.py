#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  scan chain trace and cell models for shift simulation
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MACRO_PREFIXES = ("fakeram_",)
PHYSICAL_PREFIXES = ("TAPCELL_", "FILLER", "DECAP")


SPARE_PREFIX = "spare_"


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.latch = False
        self.gating = None
        self.gate_roles = {}


def liberty_files(cell_names):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    thresholds = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", name)
        if match:
            thresholds.add(THRESHOLDS[match.group(1)])
    files = []
    for vt in sorted(thresholds):
        for group in LIBERTY_GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")
            if not found:
                fail(f"no {group} {vt} Liberty under {platform}")
            files.extend(found)
    return files


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            text = line.strip()
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument) if argument in wanted else None
                    if cell:
                        cells[argument] = cell
                elif cell and kind == "pin" and len(stack) == 3:
                    pin = argument
                elif cell and kind == "ff" and len(stack) == 3:
                    cell.flop = {"vars": [name.strip() for name in argument.split(",")]}
                elif cell and kind in ("latch", "statetable") and len(stack) == 3:
                    cell.latch = cell.latch or kind == "latch"
                continue
            closes = text.count("}")
            if closes and not text.startswith(("table", "\\")):
                for _ in range(closes):
                    kind = stack.pop() if stack else None
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin":
                        pin = None
                continue
            if not cell:
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.gating = value
            elif pin and key == "direction":
                cell.pins[pin] = value
            elif pin and key in ("function", "state_function"):
                cell.functions[pin] = value
            elif pin and key.startswith("clock_gate_") and value == "true":
                cell.gate_roles[key] = pin
            elif cell.flop is not None and stack[-1] == "ff":
                cell.flop[key] = value


def to_verilog(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", expression)
    words = []
    previous_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"\w", token)
        if previous_operand and starts_operand:
            words.append("&")
        if token == "'":
            fail(f"postfix negation in '{expression}' is not handled")
        words.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous_operand = token == ")" or bool(re.match(r"\w", token))
    return " ".join(words).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def evaluate(expression, values):
    text = to_verilog(expression).replace("1'b0", "0").replace("1'b1", "1")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


# ============================================================================
# Cell models
# ============================================================================

def write_models(cells, physical, path):
    lines = ["// Generated from the kit's Liberty functions, zero delay", ""]
    for name in sorted(cells):
        cell = cells[name]
        pins = sorted(cell.pins, key=lambda pin: (cell.pins[pin] != "output", pin))
        pins = [pin for pin in pins if cell.pins[pin] in ("input", "output")]
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"    {cell.pins[pin]} {pin};")

        if cell.gating:
            if not cell.gating.startswith("latch_posedge"):
                fail(f"{name} gates with {cell.gating}, which is not modelled")
            clock = cell.gate_roles["clock_gate_clock_pin"]
            enables = [cell.gate_roles[role] for role in
                       ("clock_gate_enable_pin", "clock_gate_test_pin") if role in cell.gate_roles]
            output = cell.gate_roles["clock_gate_out_pin"]
            lines += [
                "    reg enable_latched;",
                "    /* verilator lint_off LATCH */",
                f"    always @(*) if (!{clock}) enable_latched = {' | '.join(enables)};",
                "    /* verilator lint_on LATCH */",
                f"    assign {output} = {clock} & enable_latched;",
            ]
        elif cell.latch:
            fail(f"{name} is a latch, which is not modelled")
        else:
            if cell.flop:
                if "clear" in cell.flop or "preset" in cell.flop:
                    fail(f"{name} has an asynchronous clear or preset, which is not modelled")
                state, complement = cell.flop["vars"]
                clocked = cell.flop["clocked_on"]
                edge = "negedge" if clocked.startswith("!") else "posedge"
                lines += [
                    f"    reg {state};",
                    f"    wire {complement} = ~{state};",
                    f"    always @({edge} {clocked.lstrip('!')}) {state} <= {to_verilog(cell.flop['next_state'])};",
                ]
            for pin in pins:
                if cell.pins[pin] == "output":
                    if pin not in cell.functions:
                        fail(f"{name} output {pin} has no function")
                    lines.append(f"    assign {pin} = {to_verilog(cell.functions[pin])};")
        lines += ["endmodule", ""]

    for name in sorted(physical):
        lines += [f"module {name} ();", "endmodule", ""]

    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},.:;=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bit_keys(tokens, ranges):
    """Bits of one connection expression, most significant first."""
    keys = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        constant = re.match(r"(\d+)'([bB])([01xzXZ_]+)", token)
        if constant:
            keys.extend(bit for bit in constant.group(3).replace("_", "").lower())
            index += 1
            continue
        name = token.rstrip()
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            select = "".join(tokens[index + 2:close])
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
                step = -1 if high >= low else 1
                keys.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                keys.append(f"{name}[{select}]")
            index = close + 1
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            keys.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            keys.append(name)
        index += 1
    return keys


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    module = None
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif module is None:
            pass
        elif head in ("input", "output", "inout", "wire"):
            body = statement[1:]
            width = None
            if body and body[0] == "[":
                close = body.index("]")
                high, low = int(body[1]), int(body[3])
                width = (high, low)
                body = body[close + 1:]
            for name in (token for token in body if token != ","):
                name = name.rstrip()
                if width:
                    module.ranges[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((bit_keys(statement[1:equal], module.ranges),
                                   bit_keys(statement[equal + 1:], module.ranges)))
        else:
            cell, name = head, statement[1].rstrip()
            connections = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = bit_keys(statement[start:end], module.ranges)
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell, name, connections))
        statement = []
    return modules


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)

        self.drivers = {}
        self.loads = {}
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                if cell in cells:
                    direction = cells[cell].pins.get(pin)
                elif cell in partitions:
                    direction = partitions[cell].ports.get(pin)
                else:
                    direction = None
                for position, bit in enumerate(bits):
                    width = len(bits)
                    key = (name, cell, pin if width == 1 else f"{pin}[{width - 1 - position}]")
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers[net] = key
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(key)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def port_nets(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            return [self.find(f"{port}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]
        return [self.find(port)]


def classify(cells):
    """Role of each cell on a scan or clock path."""
    roles = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.gating:
            roles[name] = ("gate", cell.gate_roles["clock_gate_clock_pin"], outputs[0], 0)
        elif cell.flop and "SI" in inputs and len(outputs) == 1:
            # Inversion from SI to the output in shift mode, from the Liberty
            output = outputs[0]
            results = set()
            for si in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update({"SE": 1, "SI": si, "D": data})
                    state = evaluate(cell.flop["next_state"], values)
                    values[cell.flop["vars"][0]] = state
                    values[cell.flop["vars"][1]] = 1 - state
                    results.add((si, evaluate(cell.functions[output], values)))
            if results == {(0, 0), (1, 1)}:
                roles[name] = ("scan", "SI", output, 0)
            elif results == {(0, 1), (1, 0)}:
                roles[name] = ("scan", "SI", output, 1)
            else:
                fail(f"{name} does not shift SI in scan mode")
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace(" ", "")
            if function == inputs[0]:
                roles[name] = ("buffer", inputs[0], outputs[0], 0)
            elif function == f"!{inputs[0]}":
                roles[name] = ("buffer", inputs[0], outputs[0], 1)
    return roles


class Tracer:
    def __init__(self, graph, roles, partition_chains, out_ports):
        self.graph = graph
        self.roles = roles
        self.partition_chains = partition_chains
        self.out_ports = out_ports
        self.pins = {}
        for cell, name, connections in graph.module.instances:
            for pin, bits in connections.items():
                if len(bits) == 1:
                    self.pins[(name, pin)] = graph.find(bits[0])
                else:
                    for position, bit in enumerate(bits):
                        self.pins[(name, f"{pin}[{len(bits) - 1 - position}]")] = graph.find(bit)

    def successors(self, net, inversions=0, depth=0):
        """Chain elements fed by the net, through buffers and inverters."""
        found = []
        for bit, port in self.out_ports.items():
            if bit == net:
                found.append((("port", port), inversions))
        for name, cell, pin in self.graph.loads.get(net, []):
            role = self.roles.get(cell)
            if role and role[0] == "scan" and pin == role[1]:
                found.append((("flop", name, cell), inversions))
            elif cell in self.partition_chains and pin.startswith("scan_in["):
                found.append((("partition", name, cell, int(pin[8:-1])), inversions))
            elif role and role[0] == "buffer" and pin == role[1] and depth < 32:
                following = self.pins.get((name, role[2]))
                if following is not None:
                    found.extend(self.successors(following, inversions + role[3], depth + 1))
        return found

    def trace(self, start):
        net = start
        flops = []
        segments = []
        inversions = 0
        length = 0
        while True:
            following = self.successors(net)
            if len(following) != 1:
                where = f"after {flops[-1]}" if flops else "at its input"
                kinds = ", ".join(str(item[0][1]) for item in following[:4])
                return None, f"{len(following)} successors {where} ({kinds})"
            element, inverted = following[0]
            inversions += inverted
            if element[0] == "port":
                return {"port": element[1], "length": length, "inverted": inversions % 2,
                        "flops": flops, "segments": segments}, None
            if element[0] == "flop":
                name, cell = element[1], element[2]
                if name in flops:
                    return None, f"loop at {name}"
                flops.append(name)
                length += 1
                inversions += self.roles[cell][3]
                net = self.pins[(name, self.roles[cell][2])]
            else:
                name, cell, index = element[1], element[2], element[3]
                chain = self.partition_chains[cell][index]
                segments.append((name, index))
                length += chain["length"]
                inversions += chain["inverted"]
                net = self.pins.get((name, f"scan_out[{index}]"))
                if net is None:
                    return None, f"{name} scan_out[{index}] is open"


def clock_source(graph, roles, pins, net, memo):
    """Input port that clocks the net, through buffers and clock gates."""
    path = []
    while True:
        if net in memo:
            source = memo[net]
            break
        path.append(net)
        driver = graph.drivers.get(net)
        if driver is None:
            ports = [port for port, kind in graph.module.ports.items()
                     if kind == "input" and net in graph.port_nets(port)]
            source = ports[0] if ports else None
            break
        name, cell, pin = driver
        role = roles.get(cell)
        if not role or role[0] not in ("buffer", "gate"):
            source = None
            break
        net = pins.get((name, role[1]))
    for item in path:
        memo[item] = source
    return source


# ============================================================================
# Chains of one level
# ============================================================================

def trace_level(module, cells, roles, partitions, partition_chains):
    graph = Graph(module, cells, partitions)
    out_ports = {}
    for index, net in enumerate(graph.port_nets("scan_out")):
        out_ports[net] = f"scan_out[{index}]"
    tracer = Tracer(graph, roles, partition_chains, out_ports)

    memo = {}
    chains = []
    errors = []
    for index, net in enumerate(graph.port_nets("scan_in")):
        chain, error = tracer.trace(net)
        if error:
            errors.append(f"chain {index}: {error}")
            chains.append(None)
            continue
        if chain["port"] != f"scan_out[{index}]":
            errors.append(f"chain {index}: scan_in[{index}] reaches {chain['port']}")

        # Clock of every element
        clocks = set()
        for name in chain["flops"]:
            clocks.add(clock_source(graph, roles, tracer.pins, tracer.pins.get((name, "CLK")), memo))
        for name, segment in chain["segments"]:
            clocks.add(clock_source(graph, roles, tracer.pins, tracer.pins.get((name, "clk")), memo))
        chain["clocks"] = sorted(str(clock) for clock in clocks)
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {index}: clocked by {', '.join(chain['clocks'])}")
        chains.append(chain)

    # Every scan flop on exactly one chain
    stitched = set()
    for chain in chains:
        if chain:
            stitched.update(chain["flops"])
    scan_flops = [name for cell, name, connections in module.instances
                  if roles.get(cell, ("",))[0] == "scan"]
    missing = [name for name in scan_flops if name not in stitched]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    used = [segment for chain in chains if chain for segment in chain["segments"]]
    instances = [name for cell, name, connections in module.instances if cell in partition_chains]
    for name in instances:
        for index in range(len(next(iter(partition_chains.values())))):
            if used.count((name, index)) != 1:
                errors.append(f"{name} chain {index} is stitched {used.count((name, index))} times")
    return chains, errors, len(scan_flops)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["beam_group", "bif_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="partition netlist, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models-only", action="store_true", help="write the cell models alone")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlists = [arguments.netlist]
    if arguments.level == "bif_top":
        if not arguments.partition:
            fail("the top needs the partition netlist")
        netlists.append(arguments.partition)
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    for name in (arguments.level, "beam_group"):
        if name not in modules:
            fail(f"module {name} is not in {', '.join(netlists)}")

    # Cells and their models
    used = set()
    for module in modules.values():
        used.update(cell for cell, name, connections in module.instances)
    wanted = {cell for cell in used if cell not in modules and not cell.startswith(MACRO_PREFIXES)
              and not cell.startswith(PHYSICAL_PREFIXES)}
    physical = {cell for cell in used if cell.startswith(PHYSICAL_PREFIXES)}
    cells = {}
    for path in liberty_files(wanted):
        read_liberty(path, wanted, cells)
    unknown = sorted(wanted - set(cells))
    if unknown:
        fail(f"no Liberty cell for {', '.join(unknown[:5])}")
    write_models(cells, physical, os.path.join(arguments.out, "cells.v"))
    if arguments.models_only:
        print(f"models of {len(cells) + len(physical)} cells written")
        return
    roles = classify(cells)

    # Partition chains, then the top through them
    partition = modules["beam_group"]
    partition_chains, errors, partition_flops = trace_level(partition, cells, roles, {}, {})
    for chain in partition_chains:
        if chain:
            chain["spares"] = sum(1 for name in chain["flops"] if name.startswith(SPARE_PREFIX))
    total_flops = partition_flops
    chains = partition_chains
    if arguments.level == "bif_top":
        if errors:
            fail("partition: " + "; ".join(errors))
        chains, errors, top_flops = trace_level(modules["bif_top"], cells, roles,
                                                {"beam_group": partition},
                                                {"beam_group": partition_chains})
        total_flops = top_flops + partition_flops * 4
    # Spare flops on each chain, those of its partition segments included,
    # and the members of each chain as stitched at this level
    for chain in chains:
        if chain:
            chain["spares"] = sum(1 for name in chain["flops"] if name.startswith(SPARE_PREFIX))
            for name, index in chain["segments"]:
                chain["spares"] += partition_chains[index]["spares"]
    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        for chain_index, chain in enumerate(chains):
            if chain:
                for name in chain["flops"]:
                    stream.write(f"{chain_index} {name}\n")
                for name, index in chain["segments"]:
                    stream.write(f"{chain_index} {name}/scan_in[{index}]..scan_out[{index}]\n")
    for chain_index, chain in enumerate(chains):
        if chain:
            print(f"chain {chain_index}  length {chain['length']:6d}  "
                  f"inverted {chain['inverted']}  clock {','.join(chain['clocks'])}  "
                  f"partition segments {len(chain['segments'])}  spare flops {chain['spares']}")
    if errors:
        fail("; ".join(errors))

    # Bench parameters
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    on_pclk = ", ".join("1" if chain["clocks"] == ["pclk"] else "0" for chain in chains)
    with open(os.path.join(arguments.out, "chains.svh"), "w") as stream:
        stream.write(f"localparam int CHAINS = {count};\n")
        stream.write(f"localparam int SCAN_FLOPS = {total_flops};\n")
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        stream.write(f"localparam bit ON_PCLK [CHAINS] = '{{{on_pclk}}};\n")

    with open(os.path.join(arguments.out, "design.f"), "w") as stream:
        stream.write(f"+incdir+{arguments.out}\n")
        if arguments.level == "bif_top":
            stream.write("+define+SCAN_TOP\n")
        stream.write(os.path.join(arguments.out, "cells.v") + "\n")
        for path in netlists:
            stream.write(path + "\n")
    print(f"traced {count} chains, {total_flops} scan flops, "
          f"{sum(chain['length'] for chain in chains)} on chains")


if __name__ == "__main__":
    main()
