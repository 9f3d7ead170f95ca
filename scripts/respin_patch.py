#!/usr/bin/env python3
# Respin patch from the resynthesised netlist

import argparse
import math
import os
import random
import re
import subprocess
import sys
import tempfile

BLOCK = 1024
BLOCKS = 16
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def say(message):
    print(message, flush=True)


def fail(message):
    print(f"PATCH FAIL: {message}", flush=True)
    sys.exit(1)


# Liberty cells: pin directions, output functions and whether the cell holds state

def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(M ^ {atom()})"
        if token == "(":
            inner = disjunction()
            take()
            return f"({inner})"
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"p['{token}']"

    def exclusive():
        left = atom()
        while peek() == "^":
            take()
            left = f"({left} ^ {atom()})"
        return left

    def conjunction():
        left = exclusive()
        while peek() in ("*", "&"):
            take()
            left = f"({left} & {exclusive()})"
        return left

    def disjunction():
        left = conjunction()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {conjunction()})"
        return left

    expression = disjunction()
    return expression, sorted(set(t for t in tokens if re.match(r"[A-Za-z_]", t)))


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = found.group(1)
        depth = 0
        index = found.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[found.end():index]
        cell = {"pins": {}, "functions": {}, "state": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("pin(")[0])
            cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
            if direction and direction.group(1) == "output" and function:
                cell["functions"][pin.group(1)] = function.group(1)
        cells[name] = cell
    for cell in cells.values():
        compiled = {}
        for pin, function in cell["functions"].items():
            expression, inputs = liberty_expression(function)
            if any(name not in cell["pins"] for name in inputs):
                cell["state"] = True
                continue
            compiled[pin] = (eval(f"lambda p, M: {expression}"), inputs, function)
        cell["compiled"] = compiled
    return cells


# Netlists as leaf cells on numbered nets, with names and places

class Netlist:
    def __init__(self):
        self.parent = []
        self.names = []
        self.cells = []
        self.ports = {}
        self.modules = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append([name])
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def settle(self):
        for cell in self.cells:
            cell["pins"] = {pin: (self.find(net), direction) for pin, (net, direction) in cell["pins"].items()}
        self.ports = {name: (self.find(net), direction) for name, (net, direction) in self.ports.items()}
        for module in self.modules.values():
            for direction in module:
                module[direction] = {self.find(net) for net in module[direction]}
        self.roots = sorted(set(self.find(net) for net in range(len(self.parent))))


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    netlist = Netlist()
    by_name = {}

    def net(name):
        if name not in by_name:
            by_name[name] = netlist.new_net(name)
        return by_name[name]

    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            cell = {"name": fields[1], "type": fields[2], "x": float(fields[3]), "y": float(fields[4]), "pins": {}}
            for index in range(5, len(fields), 3):
                cell["pins"][fields[index]] = (net(fields[index + 2]), fields[index + 1])
            netlist.cells.append(cell)
        elif fields[0] == "B":
            netlist.ports[fields[1]] = (net(fields[3]), fields[2])
    netlist.by_name = by_name
    netlist.settle()
    return netlist


IDENTIFIER = r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*"


def parse_verilog(path):
    modules = {}
    module = None
    statement = ""
    for line in open(path):
        line = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//.*", "", line).strip()
        if not line:
            continue
        statement += " " + line
        if not (statement.rstrip().endswith(";") or statement.strip() == "endmodule"):
            continue
        text = statement.strip()
        statement = ""
        if text == "endmodule":
            module = None
            continue
        header = re.match(r"module\s+(" + IDENTIFIER + r")", text)
        if header:
            module = {"widths": {}, "ports": [], "directions": {}, "instances": []}
            modules[header.group(1).strip().lstrip("\\")] = module
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*;", text)
        if declaration:
            name = declaration.group(5).strip().lstrip("\\")
            if declaration.group(2):
                module["widths"][name] = (int(declaration.group(3)), int(declaration.group(4)))
            else:
                module["widths"].setdefault(name, None)
            if declaration.group(1) != "wire":
                module["directions"][name] = declaration.group(1)
            continue
        instance = re.match(r"(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*;$", text)
        if instance:
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                connections[pin] = expression.strip()
            module["instances"].append((instance.group(1).strip().lstrip("\\"),
                                        instance.group(2).strip().lstrip("\\"), connections))
            continue
        if text.startswith("assign"):
            fail(f"unexpected assign in {path}: {text[:80]}")
    return modules


def expression_bits(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"(?:\\\S+\s*|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\d+(?::\d+)?\])?", expression[1:-1]):
            bits.extend(expression_bits(module, part))
        return bits
    found = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[(\d+)(?::(\d+))?\])?$", expression)
    if not found:
        fail(f"cannot read the connection {expression}")
    name = found.group(1).lstrip("\\")
    width = module["widths"].get(name)
    if found.group(2):
        high = int(found.group(3))
        low = int(found.group(4)) if found.group(4) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if width:
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_synthesis(path, top, liberty):
    modules = parse_verilog(path)
    netlist = Netlist()

    def expand(module_name, prefix, bindings):
        module = modules[module_name]
        local = {}

        def net(bit):
            if bit not in local:
                local[bit] = bindings.get(bit)
                if local[bit] is None:
                    local[bit] = netlist.new_net(prefix + bit)
                else:
                    netlist.names[netlist.find(local[bit])].append(prefix + bit)
            return local[bit]

        for cell_type, name, connections in module["instances"]:
            path_name = prefix + name
            if cell_type in modules:
                child = modules[cell_type]
                child_bindings = {}
                for pin, expression in connections.items():
                    bits = expression_bits(module, expression)
                    port_bits = expression_bits(child, pin)
                    if len(bits) != len(port_bits):
                        fail(f"{path_name}.{pin}: {len(bits)} bits for a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = net(bit)
                    if child["directions"].get(pin) in ("input", "output"):
                        netlist.modules.setdefault(path_name, {"input": [], "output": []})
                        netlist.modules[path_name][child["directions"][pin]].extend(net(bit) for bit in bits)
                expand(cell_type, path_name + "/", child_bindings)
                continue
            pins = {}
            library = liberty.get(cell_type)
            for pin, expression in connections.items():
                bits = expression_bits(module, expression)
                if library:
                    direction = {"output": "O", "input": "I"}.get(library["pins"].get(pin, "input"), "B")
                else:
                    direction = None
                if len(bits) == 1 and library:
                    pins[pin] = (net(bits[0]), direction)
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = (net(bit), direction)
            netlist.cells.append({"name": path_name, "type": cell_type, "pins": pins, "x": 0.0, "y": 0.0})
        return local

    top_module = modules[top]
    bindings = {}
    for name, direction in top_module["directions"].items():
        for bit in expression_bits(top_module, name):
            bindings[bit] = netlist.new_net(bit)
            netlist.ports[bit] = (bindings[bit], {"input": "INPUT", "output": "OUTPUT"}.get(direction, "INOUT"))
    expand(top, "", bindings)
    netlist.settle()
    return netlist


# Random simulation with registers, ports and macro outputs as shared free variables

def register_key(name):
    return unescape(name).split("$")[0]


def free_variables(netlist, liberty, macro_outputs):
    variables = {}
    for name, (net, direction) in netlist.ports.items():
        if direction == "INPUT":
            variables[net] = ("port", name, False)
    for cell in netlist.cells:
        library = liberty.get(cell["type"])
        if library and not library["state"]:
            continue
        for pin, (net, direction) in cell["pins"].items():
            if library:
                if library["pins"].get(pin) != "output":
                    continue
                inverted = pin.endswith("_N") or pin == "QN"
                variables[net] = ("cell", register_key(cell["name"]) if pin in ("Q", "Q_N", "QN") else
                                  unescape(cell["name"]) + "/" + pin, inverted)
            elif pin.split("[")[0] in macro_outputs:
                variables[net] = ("cell", unescape(cell["name"]) + "/" + pin, False)
    return variables


# Each block of a variable's bits has its own chance of a one (1/16 to 15/16), so that wide AND and OR
# conditions are met in some blocks
def random_value():
    value = 0
    for _ in range(BLOCKS):
        level = random.choice((-3, -1, 0, 1, 3))
        bits = random.getrandbits(BLOCK)
        for _ in range(abs(level)):
            bits = (bits & random.getrandbits(BLOCK)) if level < 0 else (bits | random.getrandbits(BLOCK))
        value = (value << BLOCK) | bits
    return value


def simulate(netlist, liberty, variables, values, overrides=None):
    overrides = overrides or {}
    signature = {}
    for net, (kind, key, inverted) in variables.items():
        if (kind, key) not in values:
            values[(kind, key)] = random_value()
        value = values[(kind, key)]
        signature[net] = (value ^ MASK) if inverted else value
    gates = []
    for cell in netlist.cells:
        library = liberty.get(cell["type"])
        if not library or library["state"]:
            continue
        for pin, (function, inputs, _) in library["compiled"].items():
            if pin not in cell["pins"]:
                continue
            output = cell["pins"][pin][0]
            nets = [cell["pins"][name][0] if name in cell["pins"] else None for name in inputs]
            gates.append((output, function, inputs, nets))
    for net, value in overrides.items():
        signature[net] = value
    ready = []
    fanout = {}
    pending = []
    for index, (output, function, inputs, nets) in enumerate(gates):
        missing = sum(1 for net in set(nets) if net is not None and net not in signature)
        pending.append(missing)
        for net in set(nets):
            if net is not None and net not in signature:
                fanout.setdefault(net, []).append(index)
        if missing == 0:
            ready.append(index)
    while ready:
        index = ready.pop()
        output, function, inputs, nets = gates[index]
        if output in signature:
            continue
        pins = {name: (signature[net] if net is not None else 0) for name, net in zip(inputs, nets)}
        signature[output] = function(pins, MASK) & MASK
        for follower in fanout.get(output, []):
            pending[follower] -= 1
            if pending[follower] == 0:
                ready.append(follower)
    return signature


# Observation points: inputs of registers, clock gates and macros, and output ports

def observation_points(netlist, liberty, macro_outputs, ignored_ports):
    points = {}
    for name, (net, direction) in netlist.ports.items():
        if direction == "OUTPUT" and not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in ignored_ports):
            points[("port", name)] = net
    for cell in netlist.cells:
        library = liberty.get(cell["type"])
        if library and not library["state"]:
            continue
        key = register_key(cell["name"]) if library and any(pin in cell["pins"] for pin in ("Q", "Q_N")) \
            else unescape(cell["name"])
        for pin, (net, direction) in cell["pins"].items():
            if not library and pin.split("[")[0] in macro_outputs:
                continue
            is_input = (library["pins"].get(pin) == "input") if library else direction in ("I", None)
            if is_input and pin not in ("SCD", "SCE"):
                points[("pin", key, pin)] = net
    return points


GENERATED = re.compile(r"(^|/)(_\d+_|net\d+|clone\d+|split\d+|rebuffer\d+|hold\d+|place\d+|spare_.*|.*\$.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--spares", default="")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--macro-outputs", default="A_DOUT")
    parser.add_argument("--hold-low", default="scan_en")
    parser.add_argument("--ignore-ports", default="scan_out*")
    parser.add_argument("--last", action="store_true")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    say(f"Reading {arguments.liberty}")
    liberty = read_liberty(arguments.liberty)
    say(f"Reading {arguments.layout}")
    layout = read_layout(arguments.layout)
    say(f"Reading {arguments.synthesis}")
    respin = read_synthesis(arguments.synthesis, arguments.top, liberty)
    say(f"Layout: {len(layout.cells)} cells, respin netlist: {len(respin.cells)} cells")

    macro_outputs = arguments.macro_outputs.split(",")
    layout_variables = free_variables(layout, liberty, macro_outputs)
    respin_variables = free_variables(respin, liberty, macro_outputs)
    values = {("port", name): 0 for name in arguments.hold_low.split(",")}
    respin_signature = simulate(respin, liberty, respin_variables, values)
    layout_signature = simulate(layout, liberty, layout_variables, values)

    ignored_ports = arguments.ignore_ports.split(",")
    layout_points = observation_points(layout, liberty, macro_outputs, ignored_ports)
    respin_points = observation_points(respin, liberty, macro_outputs, ignored_ports)
    shared = sorted(set(layout_points) & set(respin_points))
    say(f"Observation points: {len(shared)} shared, {len(respin_points) - len(shared)} only in the respin netlist, "
        f"{len(layout_points) - len(shared)} only in the layout")

    # Registers of the respin netlist that the layout lacks
    layout_registers = {register_key(c["name"]) for c in layout.cells
                        if liberty.get(c["type"], {}).get("state") and "Q" in c["pins"]}
    new_registers = [c for c in respin.cells if liberty.get(c["type"], {}).get("state") and "Q" in c["pins"]
                     and register_key(c["name"]) not in layout_registers]
    for key in sorted(set(respin_points) - set(layout_points))[:5]:
        say(f"  only in the respin netlist: {' '.join(key[1:])}")
    for key in sorted(set(layout_points) - set(respin_points))[:5]:
        say(f"  only in the layout: {' '.join(key[1:])}")
    all_new_keys = {register_key(c["name"]) for c in new_registers}
    new_registers = [c for c in new_registers if register_key(c["name"]).startswith(arguments.scope)]
    say(f"New registers in {arguments.scope}: {' '.join(register_key(c['name']) for c in new_registers) or 'none'}")

    patch = Patch(arguments, liberty, layout, respin, layout_signature, respin_signature, layout_variables,
                  respin_variables, values, new_registers, all_new_keys)
    patch.rectify(layout_points, respin_points, shared)
    patch.extract()

    # Map again without a kind that runs short near the patch
    kinds = arguments.spares.split(",") if arguments.spares else sorted(
        {cell["type"] for cell in layout.cells if unescape(cell["name"]).startswith("spare_")
         and liberty.get(cell["type"]) and liberty[cell["type"]]["compiled"]
         and not liberty[cell["type"]]["state"] and not cell["type"].startswith("sg13g2_tie")})
    say(f"Spare kinds: {', '.join(kinds)}")
    while True:
        patch.map_cells(kinds)
        short = patch.assign_spares()
        if short is None:
            break
        if len(kinds) <= 3:
            fail(f"the spares near the patch are too few: {short} ran short with only {', '.join(kinds)} left")
        kinds.remove(short)
        say(f"Mapping again without {short}")
    patch.write()


class Patch:
    def __init__(self, arguments, liberty, layout, respin, layout_signature, respin_signature, layout_variables,
                 respin_variables, values, new_registers, all_new_keys):
        self.arguments = arguments
        self.all_new_keys = all_new_keys
        self.liberty = liberty
        self.layout = layout
        self.respin = respin
        self.layout_signature = layout_signature
        self.respin_signature = respin_signature
        self.layout_variables = layout_variables
        self.respin_variables = respin_variables
        self.values = values
        self.new_registers = new_registers
        self.scope = arguments.scope
        self.layout_driver = {}
        self.layout_loads = {}
        for cell in layout.cells:
            for pin, (net, direction) in cell["pins"].items():
                if direction == "O":
                    self.layout_driver[net] = (cell, pin)
                else:
                    self.layout_loads.setdefault(net, []).append((cell, pin))
        self.respin_driver = {}
        for cell in respin.cells:
            for pin, (net, direction) in cell["pins"].items():
                if direction == "O":
                    self.respin_driver[net] = (cell, pin)
        self.layout_net_by_name = {}
        for root in layout.roots:
            for name in layout.names[root]:
                self.layout_net_by_name[unescape(name)] = root
        self.layout_cells = {cell["name"]: cell for cell in layout.cells}
        self.layout_net_named = {layout.names[root][0]: root for root in layout.roots}
        self.output_ports = {}
        for name, (net, direction) in layout.ports.items():
            if direction == "OUTPUT":
                self.output_ports.setdefault(net, []).append(name)

    # Value of a net from a module's inputs, which carry the values given in cut, and the shared free variables
    def cone_value(self, netlist, drivers, variables, signature, cut, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in cut:
                memo[current] = cut[current]
            elif current in variables or current not in drivers:
                memo[current] = signature.get(current, 0)
            else:
                cell, pin = drivers[current]
                library = self.liberty.get(cell["type"])
                if not library or library["state"] or pin not in library["compiled"]:
                    memo[current] = signature.get(current, 0)
                else:
                    function, inputs, _ = library["compiled"][pin]
                    nets = [cell["pins"][name][0] for name in inputs if name in cell["pins"]]
                    waiting = [n for n in nets if n not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    values = {name: memo[cell["pins"][name][0]] if name in cell["pins"] else 0 for name in inputs}
                    memo[current] = function(values, MASK) & MASK
            stack.pop()
        return memo[net]

    # Cut values of a module: its inputs and the outputs of the modules inside it. A net that the layout lacks by
    # name is not cut, so that both designs compute it from what drives it.
    def frame(self, path, layout_name, cut_values):
        nets = set(self.respin.modules.get(path, {}).get("input", ()))
        for inner, module in self.respin.modules.items():
            if not path or inner.startswith(path + "/"):
                nets |= module["output"]
        cut = {}
        layout_cut = {}
        missing = 0
        for net in nets:
            if net in self.respin_variables:
                continue
            if net not in layout_name:
                missing += 1
                continue
            # Nets of one function share a value, so that no cone sees two values for one signal
            signature = self.respin_signature.get(net)
            value = cut_values.setdefault(signature if signature not in (None, 0, MASK) else net, random_value())
            cut[net] = value
            layout_cut[layout_name[net]] = value
        if missing:
            say(f"  {missing} inputs of {path or 'the top level'} are not cut, since the layout has no net of their name")
        return (cut, layout_cut, {}, {})

    def module_of(self, name):
        best = ""
        for path in self.respin.modules:
            if name.startswith(path + "/") and len(path) > len(best):
                best = path
        return best

    # Find where the logic changed. Each module output and register input in scope is compared with the layout as
    # a function of that module's own inputs, which get the same random values in both designs. Within a module
    # the cones are small, so that rare conditions (a load, the east stream and an open bank at once) are met.
    def rectify(self, layout_points, respin_points, shared):
        self.targets = []
        layout_name = {}
        for root in self.respin.roots:
            for name in self.respin.names[root]:
                if name in self.layout_net_by_name and not GENERATED.search(name):
                    layout_name[root] = self.layout_net_by_name[name]
                    break
        checks = []
        for path, module in sorted(self.respin.modules.items()):
            if not path.startswith(self.scope.rstrip("/")) and not self.scope.startswith(path + "/"):
                continue
            for root in module["output"]:
                names = [name for name in self.respin.names[root] if not GENERATED.search(name)]
                driver = self.respin_driver.get(root)
                if root in layout_name and names and driver and driver[0]["name"].startswith(self.scope) \
                        and root not in self.respin_variables:
                    checks.append(("net", names[0], root, layout_name[root]))
        for key in shared:
            if key[0] == "pin" and key[1].startswith(self.scope) and key[2] != "CLK":
                checks.append(("pin", key, respin_points[key], layout_points[key]))
        say(f"Module outputs and register inputs to compare in {self.scope}: {len(checks)}")

        by_signature = {}
        for root in self.layout.roots:
            value = self.layout_signature.get(root)
            if value is not None and value not in (0, MASK):
                by_signature.setdefault(value, []).append(root)
        cut_values = {}
        seen = set()
        # Compare the module outputs first, then the register inputs with the new module outputs in place
        self.frames = {}
        for phase in ("net", "pin"):
            if phase == "pin":
                for path, (cut, layout_cut, respin_memo, layout_memo) in self.frames.items():
                    forced = dict(layout_cut)
                    for target in self.targets:
                        if target["frame"] == path:
                            forced[target["layout"]] = target["new"]
                    self.frames[path] = (cut, forced, respin_memo, {})
            for kind, name, root, layout_net in checks:
                if kind != phase:
                    continue
                driver = self.respin_driver.get(root)
                path = self.module_of(driver[0]["name"]) if driver else ""
                if path not in self.frames:
                    self.frames[path] = self.frame(path, layout_name, cut_values)
                cut, layout_cut, respin_memo, layout_memo = self.frames[path]
                respin_value = self.cone_value(self.respin, self.respin_driver, self.respin_variables,
                                               self.respin_signature, cut, root, respin_memo)
                layout_value = self.cone_value(self.layout, self.layout_driver, self.layout_variables,
                                               self.layout_signature, layout_cut, layout_net, layout_memo)
                if respin_value == layout_value or (root, layout_net) in seen:
                    continue
                seen.add((root, layout_net))
                target = {"kind": kind, "respin": root, "layout": layout_net, "frame": path, "new": respin_value,
                          "old": layout_value}
                if kind == "net":
                    target["name"] = name
                else:
                    target["cell"] = [c for c in self.layout.cells if name[2] in c["pins"] and
                                      (register_key(c["name"]) == name[1] or unescape(c["name"]) == name[1])][0]
                    target.update({"name": f"{name[1]}/{name[2]}", "pin": name[2], "key": name})
                self.targets.append(target)
                say(f"  target {kind} {target['name']} (in {path or 'the top level'})")

        # Check the whole design with the targets given their new logic
        overrides = {target["layout"]: self.respin_signature[target["respin"]]
                     for target in self.targets if target["kind"] == "net"}
        pin_overrides = {target["key"]: self.respin_signature[target["respin"]]
                         for target in self.targets if target["kind"] == "pin"}
        signature = simulate(self.layout, self.liberty, self.layout_variables, self.values, overrides)
        mismatched = [key for key in shared
                      if pin_overrides.get(key, signature.get(layout_points[key]))
                      != self.respin_signature.get(respin_points[key])]
        say(f"With {len(self.targets)} targets patched, {len(mismatched)} observation points differ")
        for key in mismatched[:8]:
            say(f"  {' '.join(key[1:])}")
        if mismatched and self.arguments.last:
            fail(f"{len(mismatched)} observation points still differ, first {' '.join(mismatched[0][1:])}")
        if mismatched:
            say("They are left to a later change")
        if not self.targets and not self.new_registers:
            fail(f"nothing in {self.scope} differs")

    # Cut each target's respin cone at nets that the layout already carries
    def extract(self):
        changed = set()
        stack = [target["layout"] for target in self.targets if target["kind"] == "net"]
        while stack:
            net = stack.pop()
            if net in changed:
                continue
            changed.add(net)
            for cell, pin in self.layout_loads.get(net, []):
                library = self.liberty.get(cell["type"])
                if not library or library["state"]:
                    continue
                for output, (output_net, direction) in cell["pins"].items():
                    if direction == "O":
                        stack.append(output_net)
        by_signature = {}
        for root in self.layout.roots:
            value = self.layout_signature.get(root)
            if value is None or value in (0, MASK) or root in changed or root not in self.layout_driver:
                continue
            by_signature.setdefault(value, []).append(root)
        for target in self.targets:
            anchor = self.layout_driver.get(target["layout"]) if target["kind"] == "net" else (target["cell"], None)
            target["anchor"] = (anchor[0]["x"], anchor[0]["y"]) if anchor else None

        self.by_signature = by_signature
        self.new_keys = {register_key(c["name"]): c for c in self.new_registers}
        anchors = [target["anchor"] for target in self.targets if target["anchor"]]
        self.centre = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors)) \
            if anchors else None

        # Keep each target's old logic where the new value is the old one with terms added or removed
        for target in self.targets:
            self.compose(target)

        self.gates = {}
        self.inputs = {}
        self.inverted = {}
        self.constants = {}
        self.registers = {}
        starts = []
        for target in self.targets:
            if "terms" in target:
                starts.extend((net, target["anchor"]) for kind, nets, inversions in target["terms"] for net in nets)
            else:
                starts.append((target["respin"], target["anchor"]))
        starts.extend((cell["pins"]["Q"][0], self.centre) for cell in self.new_registers)
        for net, anchor in starts:
            self.walk_cone(net, anchor, True)
        say(f"Patch cone: {len(self.gates)} respin gates, {len(self.inputs)} layout nets as inputs "
            f"and {len(self.inverted)} more inverted, "
            f"{len(self.registers)} new registers, {len(self.constants)} constants")

        # Reset and clock of each new register
        by_signature = self.by_signature
        for net, cell in self.registers.items():
            clock = self.respin_clock(cell["pins"]["CLK"][0])
            reset = cell["pins"].get("RESET_B")
            reset_net = None
            if reset:
                driver = self.respin_driver.get(reset[0])
                if not (driver and driver[0]["type"] == "sg13g2_tiehi"):
                    value = self.respin_signature.get(reset[0])
                    if value not in by_signature:
                        fail(f"no layout net carries the reset of {cell['name']}")
                    reset_net = by_signature[value]
            self.registers[net] = {"cell": cell, "clock": clock, "reset": reset_net}

    # Collect the respin gates that build a net, stopping where the layout already has the value or its inverse.
    # With keep false only the gates are counted, and nothing is recorded.
    def walk_cone(self, start, anchor, keep):
        gates = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if keep and (net in self.gates or net in self.inputs or net in self.inverted or net in self.constants
                         or net in self.registers):
                continue
            variable = self.respin_variables.get(net)
            if variable and variable[1] in self.new_keys:
                if keep:
                    self.registers[net] = self.new_keys[variable[1]]
                    stack.append(self.new_keys[variable[1]]["pins"]["D"][0])
                continue
            value = self.respin_signature.get(net)
            driver = self.respin_driver.get(net)
            if driver and driver[0]["type"] in ("sg13g2_tielo", "sg13g2_tiehi"):
                if keep:
                    self.constants[net] = 1 if driver[0]["type"] == "sg13g2_tiehi" else 0
                continue
            if net != start or not any(net == t["respin"] and "terms" not in t for t in self.targets):
                if value not in (None, 0, MASK) and value in self.by_signature:
                    if keep:
                        self.inputs[net] = self.nearest(self.by_signature[value], anchor)
                    continue
                if value not in (None, 0, MASK) and value ^ MASK in self.by_signature:
                    if keep:
                        self.inverted[net] = self.nearest(self.by_signature[value ^ MASK], anchor)
                    continue
            if variable:
                if keep:
                    fail(f"the respin's {variable[1]} has no net in the layout")
                return None
            if not driver:
                if keep:
                    fail(f"respin net {self.respin.names[net][0]} has no driver and no partner in the layout")
                return None
            cell, pin = driver
            library = self.liberty[cell["type"]]
            function, inputs, text = library["compiled"][pin]
            gates.add(net)
            if keep:
                self.gates[net] = (cell, pin, [cell["pins"][name][0] for name in inputs], inputs, text)
            stack.extend(cell["pins"][name][0] for name in inputs)
        return gates

    # Express a target's new value as its old one, ANDed with nets that keep every new one and ORed with nets
    # that add no wrong one. The nets come from the target's respin cone, valued as in its module's comparison.
    def compose(self, target):
        cut, layout_cut, respin_memo, layout_memo = self.frames[target["frame"]]
        new = target["new"]
        old = target["old"]
        replace = self.walk_cone(target["respin"], target["anchor"], False)
        pool = []
        stack = [target["respin"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net != target["respin"]:
                value = self.cone_value(self.respin, self.respin_driver, self.respin_variables,
                                        self.respin_signature, cut, net, respin_memo)
                if value not in (0, MASK):
                    pool.append((net, value))
            if net in cut or net in self.respin_variables or net not in self.respin_driver:
                continue
            cell, pin = self.respin_driver[net]
            stack.extend(n for p, (n, d) in cell["pins"].items() if d != "O")
        costs = {}

        def cost(net):
            if net not in costs:
                gates = self.walk_cone(net, target["anchor"], False)
                costs[net] = math.inf if gates is None else len(gates)
            return costs[net]

        # A term is one net of the pool or its inverse, or two of them joined by AND (to add ones) or OR (to
        # remove them)
        singles = [((net,), (inverted,), value ^ MASK if inverted else value)
                   for net, value in pool for inverted in (False, True)]
        terms = []
        for kind, missing in (("and", old & ~new & MASK), ("or", new & ~old & MASK)):
            useful = [(nets, inversions, term) for nets, inversions, term in singles
                      if (kind == "and" and not new & ~term) or (kind == "or" and not term & ~new)]
            pairs = []
            if kind == "or":
                # Pairs of nets that each hold some of the missing ones
                partial = [single for single in singles if single[2] & missing]
                for index, first in enumerate(partial):
                    for second in partial[index + 1:]:
                        term = first[2] & second[2]
                        if term & missing and not term & ~new:
                            pairs.append((first[0] + second[0], first[1] + second[1], term))
            else:
                partial = [single for single in singles if missing & ~single[2] & MASK]
                for index, first in enumerate(partial):
                    for second in partial[index + 1:]:
                        term = first[2] | second[2]
                        if missing & ~term & MASK and not new & ~term:
                            pairs.append((first[0] + second[0], first[1] + second[1], term))
            while missing:
                best = None
                for nets, inversions, term in useful + pairs:
                    hit = missing & ~term & MASK if kind == "and" else missing & term
                    if not hit:
                        continue
                    score = (-bin(hit).count("1"), sum(cost(net) for net in nets) + sum(inversions) + len(nets) - 1)
                    if best is None or score < best[0]:
                        best = (score, nets, inversions, term)
                if best is None or len(terms) == 4:
                    say(f"  {target['name']}: replaced whole, {len(replace or ())} gates")
                    return
                terms.append((kind, best[1], best[2]))
                missing &= (best[3] if kind == "and" else ~best[3]) & MASK
        total = sum(cost(net) + inverted for kind, nets, inversions in terms for net, inverted in zip(nets, inversions)) \
            + sum(len(nets) for kind, nets, inversions in terms)
        if replace is not None and total >= len(replace):
            say(f"  {target['name']}: replaced whole, {len(replace)} gates against {total} for terms")
            return
        target["terms"] = terms
        say(f"  {target['name']}: old value kept, {total} gates against {len(replace or ())}, " + ", ".join(
            f"{kind} " + f" {'and' if kind == 'or' else 'or'} ".join(
                f"{'not ' if inverted else ''}{self.respin.names[net][0]}" for net, inverted in zip(nets, inversions))
            for kind, nets, inversions in terms))

    def respin_clock(self, net):
        for _ in range(200):
            for name, (port_net, direction) in self.respin.ports.items():
                if port_net == net:
                    return name
            driver = self.respin_driver.get(net)
            if not driver:
                break
            inputs = [n for p, (n, d) in driver[0]["pins"].items() if d != "O" and p in ("A", "CLK")]
            if not inputs:
                break
            net = inputs[0]
        fail("cannot trace a new register's clock to a port")

    def nearest(self, nets, anchor):
        if anchor is None or len(nets) == 1:
            return nets[0]

        def distance(net):
            cell = self.layout_driver[net][0]
            return abs(cell["x"] - anchor[0]) + abs(cell["y"] - anchor[1])
        return min(nets, key=distance)

    # Map the cone onto the spare kinds with ABC
    def map_cells(self, kinds):
        names = {}

        def name(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        outputs = [target["respin"] for target in self.targets] + \
                  [self.registers[net]["cell"]["pins"]["D"][0] for net in self.registers]
        self.output_targets = list(self.targets) + [{"kind": "register", "register": net} for net in self.registers]
        self.port_source = {}
        lines = []
        ports = []
        for net, layout_net in self.inputs.items():
            ports.append(f"input {name(net)}")
            self.port_source[name(net)] = ("net", layout_net)
        for index, (net, layout_net) in enumerate(self.inverted.items()):
            ports.append(f"input c{index}")
            self.port_source[f"c{index}"] = ("net", layout_net)
            lines.append(f"  assign {name(net)} = ~c{index};")
        for net in self.registers:
            ports.append(f"input {name(net)}")
            self.port_source[name(net)] = ("register", net)
        for net, (cell, pin, input_nets, input_names, text) in self.gates.items():
            expression = text
            for input_name, input_net in sorted(zip(input_names, input_nets), key=lambda x: -len(x[0])):
                expression = re.sub(rf"\b{input_name}\b", name(input_net), expression)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {name(net)} = {expression};")
        for net, value in self.constants.items():
            lines.append(f"  assign {name(net)} = 1'b{value};")
        for index, target in enumerate(self.output_targets):
            ports.append(f"output o{index}")
            if "terms" in target:
                ports.append(f"input f{index}")
                self.port_source[f"f{index}"] = ("old", index)
                expression = f"f{index}"
                for kind, nets, inversions in target["terms"]:
                    inner = " | " if kind == "and" else " & "
                    term = inner.join(f"{'~' if inverted else ''}{name(net)}" for net, inverted in zip(nets, inversions))
                    expression = f"({expression} {'&' if kind == 'and' else '|'} ({term}))"
                lines.append(f"  assign o{index} = {expression};")
            else:
                lines.append(f"  assign o{index} = {name(outputs[index])};")
        wires = {f"  wire {name(net)};" for net in list(self.gates) + list(self.constants) + list(self.inverted)}
        directory = tempfile.mkdtemp(prefix="respin_patch_", dir="/tmp")
        source = os.path.join(directory, "cone.v")
        with open(source, "w") as file:
            file.write("module cone(" + ", ".join(ports) + ");\n" + "\n".join(sorted(wires)) + "\n" +
                       "\n".join(lines) + "\nendmodule\n")

        # ABC needs a buffer in its library; a buffer that it uses becomes a plain connection
        dont_use = " ".join(f"-dont_use {cell}" for cell in self.liberty if cell not in kinds + ["sg13g2_buf_1"])
        mapped = os.path.join(directory, "mapped.v")
        script = (f"read_verilog {source}; hierarchy -top cone; proc; opt; techmap; opt; "
                  f"abc -liberty {self.arguments.liberty} {dont_use} -script +strash;dc2;dch,-f;amap;topo; "
                  f"opt_clean; write_verilog -noattr {mapped}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"))
        if run.returncode != 0:
            fail(f"yosys could not map the cone in {directory}: {run.stderr[-2000:]}")
        modules = parse_verilog_with_assigns(mapped)
        self.cells = []
        self.aliases = {}
        for cell_type, instance, connections in modules["instances"]:
            if cell_type == "sg13g2_buf_1":
                modules["assigns"].append((connections["X"], connections["A"]))
                continue
            if cell_type not in kinds:
                fail(f"ABC used {cell_type}, which is no spare kind")
            self.cells.append({"type": cell_type, "pins": connections})
        for left, right in modules["assigns"]:
            self.aliases[left] = right
        counts = {}
        for cell in self.cells:
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        say(f"Mapped onto {len(self.cells)} gates of the spare kinds {', '.join(kinds)}: " +
            ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    def free_spares(self):
        free = {}
        tie_nets = set()
        for cell in self.layout.cells:
            if cell["type"] in ("sg13g2_tielo", "sg13g2_tiehi"):
                tie_nets.update(net for net, direction in cell["pins"].values())
        for cell in self.layout.cells:
            if not unescape(cell["name"]).startswith("spare_"):
                continue
            library = self.liberty.get(cell["type"])
            if not library or cell["type"] in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            if library["state"]:
                if cell["pins"].get("D", (None,))[0] not in tie_nets:
                    continue
            elif any(direction == "O" for net, direction in cell["pins"].values()):
                continue
            free.setdefault(cell["type"], []).append(cell)

        # The old driver of a target net is free once it is disconnected
        for target in self.targets:
            if target["kind"] == "net" and "terms" not in target:
                cell = self.layout_driver[target["layout"]][0]
                if cell["type"] in self.liberty and not self.liberty[cell["type"]]["state"]:
                    cell["reused"] = True
                    free.setdefault(cell["type"], []).append(cell)
        return free

    # Give each register and gate a free spare near what it connects to. Returns the kind that ran short.
    def assign_spares(self):
        free = self.free_spares()
        position = {}
        for net, source in self.port_source.items():
            if source[0] == "net" and source[1] in self.layout_driver:
                driver = self.layout_driver[source[1]][0]
                position[net] = (driver["x"], driver["y"])
            elif source[0] == "old":
                position[net] = self.output_targets[source[1]]["anchor"]

        # Registers first, beside the mean of the targets
        self.register_spares = {}
        anchors = [target["anchor"] for target in self.targets if target["anchor"]]
        centre = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors)) \
            if anchors else None
        for net, register in self.registers.items():
            label = register_key(register["cell"]["name"])
            candidates = [cell for cell in free.get("sg13g2_sdfrbp_1", [])
                          if self.layout_clock(cell["pins"]["CLK"][0]) == register["clock"]]
            if not candidates:
                fail(f"no free spare flop on {register['clock']} is left for {label}")
            anchor = centre or (candidates[0]["x"], candidates[0]["y"])
            best = min(candidates, key=lambda cell: math.hypot(cell["x"] - anchor[0], cell["y"] - anchor[1]))
            best["distance"] = math.hypot(best["x"] - anchor[0], best["y"] - anchor[1])
            best["anchor"] = anchor
            if best["distance"] > self.arguments.reach:
                fail(f"the nearest free spare flop on {register['clock']} for {label} is {unescape(best['name'])}, "
                     f"{best['distance']:.1f} um from ({anchor[0]:.1f}, {anchor[1]:.1f}), beyond "
                     f"{self.arguments.reach} um")
            free["sg13g2_sdfrbp_1"].remove(best)
            self.register_spares[net] = best
            for port, source in self.port_source.items():
                if source == ("register", net):
                    position[port] = (best["x"], best["y"])
        for index, target in enumerate(self.output_targets):
            if target["kind"] == "register":
                spare = self.register_spares[target["register"]]
                position[f"o{index}"] = (spare["x"], spare["y"])
            else:
                position[f"o{index}"] = target["anchor"]
        for left, right in self.aliases.items():
            if left in position and right not in position:
                position[right] = position[left]

        def function_key(kind):
            library = self.liberty[kind]
            return tuple(sorted((pin, function) for pin, (_, _, function) in library["compiled"].items())), \
                tuple(sorted(pin for pin, direction in library["pins"].items() if direction == "input"))

        def outputs_of(gate):
            nets = {net for pin, net in gate["pins"].items() if self.liberty[gate["type"]]["pins"].get(pin) == "output"}
            return nets | {left for left, right in self.aliases.items() if right in nets}

        # Number the gates by their distance in gates from the targets
        level = {}
        for gate in self.cells:
            if any(net in position for net in outputs_of(gate)):
                level[id(gate)] = 0
        for _ in range(len(self.cells)):
            for gate in self.cells:
                for other in self.cells:
                    if id(other) in level and outputs_of(gate) & set(other["pins"].values()):
                        level[id(gate)] = min(level.get(id(gate), 99), level[id(other)] + 1)
        spares = [spare for cells in free.values() for spare in cells if not self.liberty[spare["type"]]["state"]]
        taken = set()

        # The gate that drives a target net takes that net's old driver first, which sits among the net's loads
        # and may be stronger than a spare
        old_driver = {}
        for index, target in enumerate(self.output_targets):
            if target["kind"] == "net" and "terms" not in target:
                old_driver[f"o{index}"] = self.layout_driver[target["layout"]][0]["name"]

        # Work back from the targets, one level at a time. Each gate is put at the mean of what it connects to,
        # with the gates already on spares at their spares, and takes the nearest free spare. A spare of the
        # same function and another drive serves too, and a NAND or NOR with both inputs joined serves as an
        # inverter when the inverters run short.
        for wave in sorted(set(level.values()) | ({99} if len(level) < len(self.cells) else set())):
            members = [gate for gate in self.cells if level.get(id(gate), 99) == wave]
            for _ in range(30):
                for gate in members:
                    points = []
                    outputs = outputs_of(gate)
                    for net in set(gate["pins"].values()) | outputs:
                        # What a gate drives counts three times, so that a chain stays beside its target
                        weight = 3 if net in outputs else 1
                        if net in position:
                            points.append((position[net], weight))
                        for other in self.cells:
                            if other is not gate and net in other["pins"].values():
                                if "spare" in other:
                                    points.append(((other["spare"]["x"], other["spare"]["y"]), weight))
                                elif "at" in other:
                                    points.append((other["at"], weight))
                    if points:
                        total = sum(weight for point, weight in points)
                        gate["at"] = (sum(point[0] * weight for point, weight in points) / total,
                                      sum(point[1] * weight for point, weight in points) / total)
            pairs = []
            for gate in members:
                key = function_key(gate["type"])
                drives = {old_driver[net] for net in outputs_of(gate) if net in old_driver}
                for number, spare in enumerate(spares):
                    if number in taken:
                        continue
                    distance = math.hypot(spare["x"] - gate["at"][0], spare["y"] - gate["at"][1])
                    if spare["name"] in drives and function_key(spare["type"]) == key:
                        distance = -1.0
                    if distance > self.arguments.reach:
                        continue
                    if function_key(spare["type"]) == key:
                        pairs.append((distance, id(gate), number, gate, {pin: pin for pin in gate["pins"]}))
                    elif gate["type"].startswith("sg13g2_inv_") and re.match(r"sg13g2_n(and|or)2_\d+$", spare["type"]):
                        pairs.append((distance + 2 * self.arguments.reach / 3, id(gate), number, gate,
                                      {"A": "A", "B": "A", "Y": "Y"}))
            pairs.sort(key=lambda pair: pair[:3])
            for distance, _, number, gate, pins in pairs:
                if "spare" in gate or number in taken:
                    continue
                gate["spare"] = spares[number]
                gate["pin_map"] = pins
                gate["distance"] = math.hypot(spares[number]["x"] - gate["at"][0], spares[number]["y"] - gate["at"][1])
                taken.add(number)
            short = [gate for gate in members if "spare" not in gate]
            if short:
                gate = short[0]
                say(f"  {len(short)} of {len(self.cells)} gates find no free spare within {self.arguments.reach} um, "
                    f"first a {gate['type']} at ({gate['at'][0]:.1f}, {gate['at'][1]:.1f})")
                for cell in self.cells:
                    cell.pop("spare", None)
                return gate["type"]
        return None

    def layout_clock(self, net):
        for _ in range(200):
            for name, (port_net, direction) in self.layout.ports.items():
                if port_net == net:
                    return name
            driver = self.layout_driver.get(net)
            if not driver:
                return None
            inputs = [n for p, (n, d) in driver[0]["pins"].items() if d == "I" and p in ("A", "CLK")]
            if not inputs:
                return None
            net = inputs[0]
        return None

    # Each edited pin's net as the edits leave it, None where it is left open
    def placed(self, edits):
        return {(instance, pin): reference or None for action, instance, pin, reference in edits}

    def direction(self, key):
        cell = self.layout_cells[key[0]]
        library = self.liberty.get(cell["type"])
        if library:
            return library["pins"].get(key[1])
        return {"I": "input", "O": "output"}.get(cell["pins"].get(key[1], (None, None))[1])

    # Loads are counted as sign-off counts them, input pins and output ports. An antenna diode has no output and is
    # no load.
    def is_load(self, key):
        if key[0] is None:
            return True
        library = self.liberty.get(self.layout_cells[key[0]]["type"])
        return self.direction(key) == "input" and (not library or "output" in library["pins"].values())

    # Loads of a net, named "old:NAME" or "new:NAME", with the edited pins as in placed
    def loads_of(self, reference, placed):
        loads = [key for key, value in placed.items() if value == reference and self.is_load(key)]
        kind, name = reference.split(":", 1)
        if kind == "old":
            net = self.layout_net_named[name]
            loads += [(cell["name"], pin) for cell, pin in self.layout_loads.get(net, [])
                      if (cell["name"], pin) not in placed and self.is_load((cell["name"], pin))]
            loads += [(None, port) for port in self.output_ports.get(net, [])]
        return loads

    def driver_of(self, reference, placed):
        for key, value in placed.items():
            if value == reference and self.direction(key) == "output":
                return self.layout_cells[key[0]], key[1]
        kind, name = reference.split(":", 1)
        driver = self.layout_driver.get(self.layout_net_named[name]) if kind == "old" else None
        if driver and (driver[0]["name"], driver[1]) not in placed:
            return driver
        return None

    def driver_name(self, reference, placed):
        driver = self.driver_of(reference, placed)
        return f"{unescape(driver[0]['name'])}/{driver[1]}" if driver else "a port"

    def mean_place(self, keys):
        cells = [self.layout_cells[instance] for instance, pin in keys]
        return (sum(cell["x"] for cell in cells) / len(cells), sum(cell["y"] for cell in cells) / len(cells))

    # Loads that may move, the patch's own first, and within each group the farthest from the driver first
    def movable(self, reference, loads, placed):
        driver = self.driver_of(reference, placed)

        def distance(key):
            if not driver:
                return 0.0
            cell = self.layout_cells[key[0]]
            return -math.hypot(cell["x"] - driver[0]["x"], cell["y"] - driver[0]["y"])
        return sorted((key for key in loads if key[0] is not None), key=lambda key: (key not in placed, distance(key)))

    # Put a load pin on another net, through the patch's own edit of that pin where it has one
    def move_load(self, edits, key, reference):
        for index in range(len(edits) - 1, -1, -1):
            action, instance, pin, _ = edits[index]
            if (instance, pin) == key:
                if action == "connect":
                    edits[index] = ("connect", instance, pin, reference)
                    return
                break
        edits.append(("disconnect", key[0], key[1], ""))
        edits.append(("connect", key[0], key[1], reference))

    # What a cell does with all its inputs joined, "buffer" or "inverter", with those inputs and its output
    def repeats(self, kind):
        library = self.liberty.get(kind)
        if not library or library["state"] or len(library["compiled"]) != 1:
            return None
        output, (function, inputs, _) = next(iter(library["compiled"].items()))
        if not inputs:
            return None
        values = (function({name: 0 for name in inputs}, 1) & 1, function({name: 1 for name in inputs}, 1) & 1)
        use = {(0, 1): "buffer", (1, 0): "inverter"}.get(values)
        return (use, inputs, output) if use else None

    # Keep every net that the patch loads within the fanout limit. The excess loads move to a layout net of the same
    # value that has room, or else behind a free spare buffer or a pair of free spare inverters near them.
    def limit_fanout(self, edits):
        taken = {id(cell["spare"]) for cell in self.cells} | {id(spare) for spare in self.register_spares.values()}
        pool = [cell for cells in self.free_spares().values() for cell in cells
                if id(cell) not in taken and not cell.get("reused") and self.repeats(cell["type"])]
        self.fanout_nets = 0
        report = []
        for _ in range(len(edits)):
            placed = self.placed(edits)
            over = []
            for reference in sorted(set(placed.values()) - {None}):
                loads = self.loads_of(reference, placed)
                if len(loads) > self.arguments.max_fanout:
                    over.append((reference, loads))
            if not over:
                break
            reference, loads = over[0]
            line = self.share_equivalent(edits, reference, loads, placed) or \
                self.insert_repeater(edits, reference, loads, placed, pool)
            if not line:
                break
            report.append(line)
        return report

    # Move the excess loads to another layout net of the same value that has room for them
    def share_equivalent(self, edits, reference, loads, placed):
        kind, name = reference.split(":", 1)
        if kind != "old":
            return None

        # A net that a target changes has its old value in the layout's simulation, so it has no equivalent
        net = self.layout_net_named[name]
        equivalent = self.by_signature.get(self.layout_signature.get(net), [])
        if net not in equivalent:
            return None
        need = len(loads) - self.arguments.max_fanout
        moving = self.movable(reference, loads, placed)[:need]
        if len(moving) < need:
            return None
        centre = self.mean_place(moving)
        choices = []
        for other in equivalent:
            other_reference = f"old:{self.layout.names[other][0]}"
            driver = self.driver_of(other_reference, placed)
            if other == net or not driver:
                continue
            count = len(self.loads_of(other_reference, placed))
            distance = math.hypot(driver[0]["x"] - centre[0], driver[0]["y"] - centre[1])
            if count + need <= self.arguments.max_fanout and distance <= self.arguments.reach:
                choices.append((distance, other_reference, count))
        if not choices:
            return None
        distance, other_reference, count = min(choices)
        for key in moving:
            self.move_load(edits, key, other_reference)
        return (f"fanout of {name}: {len(loads)} loads, {need} moved to {other_reference.split(':', 1)[1]}, "
                f"which carries the same value, had {count} loads and is driven {distance:.1f} um from them")

    # Drive the excess loads through a free spare buffer, or through two inverters, near them
    def insert_repeater(self, edits, reference, loads, placed, pool):
        limit = self.arguments.max_fanout
        movable = self.movable(reference, loads, placed)
        if len(movable) < len(loads) - limit + 1:
            return None
        centre = self.mean_place(movable[:len(loads) - limit + 1])
        nearby = {"buffer": [], "inverter": []}
        for spare in pool:
            use, inputs, output = self.repeats(spare["type"])
            distance = math.hypot(spare["x"] - centre[0], spare["y"] - centre[1])
            if distance <= self.arguments.reach:
                nearby[use].append({"spare": spare, "joined": len(inputs), "distance": distance})
        for stages in nearby.values():
            stages.sort(key=lambda stage: (stage["joined"], stage["distance"], stage["spare"]["name"]))
        firsts = nearby["inverter"][:1]

        # An inverter that the patch already hangs on the net can be the first of the pair, and adds no load
        for key in movable:
            cell = self.layout_cells[key[0]]
            use, inputs, output = self.repeats(cell["type"]) or (None, (), None)
            if key in placed and use == "inverter" and all(placed.get((key[0], pin)) == reference for pin in inputs):
                inverted = placed.get((key[0], output))
                if inverted:
                    distance = math.hypot(cell["x"] - centre[0], cell["y"] - centre[1])
                    firsts.insert(0, {"spare": cell, "joined": 0, "distance": distance, "output": inverted})
                    break

        # Fewest inputs joined on the loaded net first, then one stage before two, then the nearest
        options = [(stage["joined"], 1, stage["distance"], [stage]) for stage in nearby["buffer"][:1]]
        for first in firsts:
            room = limit - len(self.loads_of(first["output"], placed)) if "output" in first else limit
            seconds = [stage for stage in nearby["inverter"] if stage["spare"] is not first["spare"]
                       and stage["joined"] <= room]
            if seconds:
                second = min(seconds, key=lambda stage: (stage["distance"], stage["joined"], stage["spare"]["name"]))
                options.append((first["joined"], 2, max(first["distance"], second["distance"]), [first, second]))
        if not options:
            say(f"  no free spare buffer or inverter pair lies within {self.arguments.reach} um of "
                f"({centre[0]:.1f}, {centre[1]:.1f})")
            return None
        joined, count, distance, stages = min(options, key=lambda option: option[:3])
        need = len(loads) - limit + joined
        moving = [key for key in movable if key[0] != stages[0]["spare"]["name"]][:need]
        if len(moving) < need:
            return None
        source = reference
        for stage in stages:
            if "output" in stage:
                source = stage["output"]
                continue
            use, inputs, output = self.repeats(stage["spare"]["type"])
            target = f"new:{self.arguments.prefix}_fanout{self.fanout_nets}"
            self.fanout_nets += 1
            for pin in inputs:
                edits.append(("disconnect", stage["spare"]["name"], pin, ""))
                edits.append(("connect", stage["spare"]["name"], pin, source))
            edits.append(("connect", stage["spare"]["name"], output, target))
            pool.remove(stage["spare"])
            source = target
        for key in moving:
            self.move_load(edits, key, source)
        return (f"fanout of {reference.split(':', 1)[1]}: {len(loads)} loads, {need} moved behind " +
                " and ".join(f"{unescape(stage['spare']['name'])} ({stage['spare']['type']}"
                             f"{', already in the patch' if 'output' in stage else ''}) at "
                             f"({stage['spare']['x']:.1f}, {stage['spare']['y']:.1f})" for stage in stages) +
                f", within {distance:.1f} um of ({centre[0]:.1f}, {centre[1]:.1f}), onto {source.split(':', 1)[1]}")

    # Write the edits as Tcl lists for the ECO script
    def write(self):
        prefix = self.arguments.prefix
        layout_name = lambda net: self.layout.names[net][0]
        nets = {}

        def patch_net(name):
            name = self.aliases.get(name, name)
            if name in self.port_source:
                kind, source = self.port_source[name]
                if kind == "old":
                    target = self.output_targets[source]
                    if target["kind"] == "pin":
                        return ("old", layout_name(target["layout"]))
                    return ("new", f"{prefix}_old{source}")
                if kind == "register":
                    spare = self.register_spares[source]
                    if "Q" in spare["pins"]:
                        return ("old", layout_name(spare["pins"]["Q"][0]))
                    return ("new", f"{prefix}_{register_key(self.registers[source]['cell']['name']).split('/')[-1]}")
                return ("old", layout_name(source))
            for index, target in enumerate(self.output_targets):
                if name == f"o{index}" and target["kind"] == "net":
                    return ("old", layout_name(target["layout"]))
            if name not in nets:
                nets[name] = f"{prefix}_{len(nets)}"
            return ("new", nets[name])

        edits = []
        for index, target in enumerate(self.output_targets):
            output = f"o{index}"
            if target["kind"] == "net":
                driver, pin = self.layout_driver[target["layout"]]
                edits.append(("disconnect", driver["name"], pin, ""))
                if "terms" in target:
                    edits.append(("connect", driver["name"], pin, f"new:{prefix}_old{index}"))
                if self.aliases.get(output, output) != output:
                    fail(f"target {target['name']} would be a wire from another net")
            elif target["kind"] == "pin":
                kind, name = patch_net(output)
                edits.append(("disconnect", target["cell"]["name"], target["pin"], ""))
                edits.append(("connect", target["cell"]["name"], target["pin"], f"{kind}:{name}"))
            else:
                spare = self.register_spares[target["register"]]
                register = self.registers[target["register"]]
                kind, name = patch_net(output)
                edits.append(("disconnect", spare["name"], "D", ""))
                edits.append(("connect", spare["name"], "D", f"{kind}:{name}"))

                # A spare flop outside the scan chains has no net on Q yet
                if "Q" not in spare["pins"]:
                    source = [port for port, value in self.port_source.items()
                              if value == ("register", target["register"])]
                    if source:
                        q_kind, q_name = patch_net(source[0])
                        edits.append(("connect", spare["name"], "Q", f"{q_kind}:{q_name}"))
                if register["reset"] is not None:
                    reset = layout_name(self.nearest(register["reset"], (spare["x"], spare["y"])))
                    edits.append(("disconnect", spare["name"], "RESET_B", ""))
                    edits.append(("connect", spare["name"], "RESET_B", f"old:{reset}"))
        for cell in self.cells:
            spare = cell["spare"]
            library = self.liberty[spare["type"]]
            for spare_pin, pin in sorted(cell["pin_map"].items()):
                kind, name = patch_net(cell["pins"][pin])
                if library["pins"].get(spare_pin) != "output":
                    edits.append(("disconnect", spare["name"], spare_pin, ""))
                edits.append(("connect", spare["name"], spare_pin, f"{kind}:{name}"))

        # Hold every net that the patch loads to the fanout limit
        fanout_report = self.limit_fanout(edits)
        placed = self.placed(edits)
        loads = {reference: self.loads_of(reference, placed) for reference in sorted(set(placed.values()) - {None})}
        for reference, pins in loads.items():
            kind, name = reference.split(":", 1)
            was = f"{len(self.loads_of(reference, {}))} before, " if kind == "old" else ""
            say(f"  loads on {name}: {was}{len(pins)} after")
        limit = self.arguments.max_fanout
        over = [(reference, pins) for reference, pins in loads.items() if len(pins) > limit]
        if over:
            fail(f"{len(over)} of the patch's nets would have more than {limit} loads: " + ", ".join(
                f"{reference.split(':', 1)[1]} from {self.driver_name(reference, placed)} with {len(pins)}"
                for reference, pins in over))
        say(f"Fanout: {len(loads)} nets loaded by the patch, at most {max(map(len, loads.values()), default=0)} "
            f"loads each, limit {limit}")

        # Describe the edits with the nets that each pin ends on
        final = {key: reference.split(":", 1)[1] for key, reference in placed.items() if reference}
        report = []
        for index, target in enumerate(self.output_targets):
            if target["kind"] == "net":
                driver, pin = self.layout_driver[target["layout"]]
                if "terms" in target:
                    report.append(f"target {target['name']}: old driver {unescape(driver['name'])} ({driver['type']}) "
                                  f"moved to {prefix}_old{index}")
                else:
                    report.append(f"target {target['name']}: old driver {unescape(driver['name'])} "
                                  f"({driver['type']}) disconnected")
            elif target["kind"] == "pin":
                report.append(f"target {target['name']}: now on {final[(target['cell']['name'], target['pin'])]}")
            else:
                spare = self.register_spares[target["register"]]
                register = self.registers[target["register"]]
                reset = final[(spare["name"], "RESET_B")] if register["reset"] is not None else "none"
                report.append(f"register {register_key(register['cell']['name'])} on {unescape(spare['name'])} "
                              f"at ({spare['x']:.1f}, {spare['y']:.1f}), {spare['distance']:.1f} um from "
                              f"({spare['anchor'][0]:.1f}, {spare['anchor'][1]:.1f}), clock {register['clock']}, "
                              f"reset {reset}, D={final[(spare['name'], 'D')]}")
        for cell in self.cells:
            spare = cell["spare"]
            use = f"{cell['type']} on {spare['type']}" if spare["type"] != cell["type"] else cell["type"]
            origin = ", the old driver of a target" if spare.get("reused") else ""
            report.append(f"gate {unescape(spare['name'])} ({use}{origin}) at ({spare['x']:.1f}, {spare['y']:.1f}), "
                          f"{cell['distance']:.1f} um from ({cell['at'][0]:.1f}, {cell['at'][1]:.1f}): " +
                          " ".join(f"{spare_pin}={final[(spare['name'], spare_pin)]}"
                                   for spare_pin in sorted(cell["pin_map"])))
        report.extend(fanout_report)
        with open(self.arguments.out, "w") as file:
            file.write("# Generated by scripts/respin_patch.py\n")
            file.write("set patch_edits {\n")
            for edit in edits:
                file.write("  {" + " ".join("{" + field + "}" for field in edit) + "}\n")
            file.write("}\nset patch_report {\n")
            for line in report:
                file.write("  {" + line.replace("{", "(").replace("}", ")") + "}\n")
            file.write("}\n")
        for line in report:
            say(line)
        distances = [cell["distance"] for cell in self.cells] + [s["distance"] for s in self.register_spares.values()]
        say(f"PATCH DONE: {len(self.cells)} gates and {len(self.registers)} registers on spares, "
            f"farthest {max(distances, default=0):.1f} um, {len(edits)} edits")


def parse_verilog_with_assigns(path):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    result = {"instances": [], "assigns": []}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        result["assigns"].append((left.lstrip("\\"), right.lstrip("\\")))
    body = text.split(";", 1)[1] if ";" in text else text
    for cell_type, instance, connections in re.findall(r"(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        result["instances"].append((cell_type, instance, pins))
    return result


if __name__ == "__main__":
    main()
