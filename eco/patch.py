#!/usr/bin/env python3
"""Functional patch of one module, from the release's synthesis to the new one.

Registers are matched by instance name, without the suffix that Yosys gives
a flip-flop's type (line_count[0]$_DFFE_PN0P_ is line_count[0]). A register
whose next-state function differs on random values of the leaves (inputs,
register outputs and submodule outputs), and every new register, is
changed. The patch is the new netlist's fan-in cones of the changed
registers, with their leaves tied to the nets of the routed database. A
cone's net whose random values equal those of a net of the release's module
(with at least MIXED ones and zeros) is taken from the release's gate that
drives it instead of being copied. The random comparison only picks what to
copy and what to share: sign-off's equivalence check proves the result.
Registers are matched by instance name, without the suffix that Yosys gives
a flip-flop's type (line_count[0]$_DFFE_PN0P_ is line_count[0]). A register
whose next-state function differs on random values of the leaves (inputs,
register outputs and submodule outputs), and every new register, is
changed. The patch is the new netlist's fan-in cones of the changed
registers, with their leaves tied to the nets of the routed database. A
cone's net whose random values equal those of a net of the release's module
(with at least MIXED ones and zeros) is taken from the release's gate that
drives it instead of being copied. The random comparison only picks what to
copy and what to share: sign-off's equivalence check proves the result.
"""

import argparse
import json
import random
import re
import sys

WIDTH = 4096
MIXED = 32


# Netlists
def parse_modules(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        modules[name] = parse_body(match.group(3))
    return modules


def net_name(expr):
    expr = expr.strip()
    if expr.startswith("\\"):
        expr = expr[1:].strip()
    return expr


def expand(width, name):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{i}]" for i in range(low, high + step, step)] if low <= high else \
        [f"{name}[{i}]" for i in range(high, low + 1)]


def parse_body(body):
    module = {"inputs": [], "outputs": [], "cells": {}, "assigns": [], "ports": {}}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            width = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else None
            for name in declaration.group(4).split(","):
                bits = expand(width, net_name(name))
                if kind in ("input", "output"):
                    module["ports"][net_name(name)] = bits
                if kind == "input":
                    module["inputs"] += bits
                elif kind == "output":
                    module["outputs"] += bits
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            module["assigns"].append((net_name(left), net_name(right)))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"eco_patch: cannot read statement: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3))}
        module["cells"][net_name(instance.group(2))] = {"type": instance.group(1).lstrip("\\"), "pins": pins}
    return module


# Liberty functions
def parse_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
        sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
        cells[match.group(1)] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b(\w+)'", r"(~\1)", python)
    python = re.sub(r"\b1'b0\b|\b0\b", "ZERO", python)
    python = re.sub(r"\b1'b1\b|\b1\b", "ONE", python)
    return compile(python, expression, "eval")


def connection_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(bit) for bit in reversed(expression.strip("{} ").split(","))]
    return [net_name(expression)]


class Hierarchy:
    """Finds the cell pin that drives a net, through the module hierarchy."""

    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = top

    def port_bits(self, module, port, expression):
        bits = self.modules[module]["ports"].get(port, [port])
        connected = connection_bits(expression)
        if len(connected) == 1 and len(bits) > 1:
            connected = [f"{connected[0]}[{i}]" for i in range(len(bits))]
        return dict(zip(bits, connected))

    def instance_module(self, path):
        module = self.top
        for name in path:
            module = self.modules[module]["cells"][name]["type"]
        return module

    def driver(self, path, net):
        module = self.instance_module(path)
        body = self.modules[module]
        aliases = {left: right for left, right in body["assigns"]}
        while net in aliases:
            net = aliases[net]
        for name, cell in body["cells"].items():
            kind = self.library.get(cell["type"])
            if kind is not None:
                for pin in kind["outputs"]:
                    if cell["pins"].get(pin) == net:
                        return path + [name], pin
                continue
            if cell["type"] not in self.modules:
                continue
            for port, expression in cell["pins"].items():
                if port not in self.modules[cell["type"]]["outputs"] and \
                        not any(b in self.modules[cell["type"]]["outputs"] for b in self.modules[cell["type"]]["ports"].get(port, [])):
                    continue
                for inner, outer in self.port_bits(cell["type"], port, expression).items():
                    if outer == net:
                        return self.driver(path + [name], inner)
        if net in body["inputs"] and path:
            parent = path[:-1]
            instance = self.modules[self.instance_module(parent)]["cells"][path[-1]]
            for port, expression in instance["pins"].items():
                for inner, outer in self.port_bits(module, port, expression).items():
                    if inner == net:
                        return self.driver(parent, outer)
        sys.exit(f"eco_patch: no driver for {'/'.join(path)} {net}")


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


# Register view of a module
class Module:
    def __init__(self, module, modules, library):
        self.cells = module["cells"]
        self.inputs = set(module["inputs"])
        self.outputs = set(module["outputs"])
        self.library = library
        self.alias = {left: right for left, right in module["assigns"]}
        self.driver = {}
        self.registers = {}
        self.register_of = {}
        self.shared = {}
        self.support_memo = {}
        self.leaves = set(self.inputs)
        for name, cell in self.cells.items():
            kind = library.get(cell["type"])
            if kind is None:
                definition = modules.get(cell["type"])
                if definition is None:
                    sys.exit(f"eco_patch: {name} is of unknown type {cell['type']}")
                for pin, net in cell["pins"].items():
                    if pin in definition["outputs"] or any(o.startswith(pin + "[") for o in definition["outputs"]):
                        self.leaves.add(net)
                continue
            if kind["sequential"]:
                self.registers[register_name(name)] = name
                self.register_of[cell["pins"]["Q"]] = register_name(name)
                self.leaves.add(cell["pins"]["Q"])
                continue
            for pin in kind["outputs"]:
                if pin in cell["pins"]:
                    self.driver[cell["pins"][pin]] = (name, pin)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cone(self, net, cells):
        net = self.resolve(net)
        if net in self.leaves or net.startswith(("1'h", "1'b")) or net in self.shared:
            return {net}
        if net not in self.driver:
            sys.exit(f"eco_patch: net {net} has no driver")
        name, _ = self.driver[net]
        leaves = set()
        if name not in cells:
            cells.add(name)
            for pin, input_net in self.cells[name]["pins"].items():
                if pin in self.library[self.cells[name]["type"]]["inputs"]:
                    leaves |= self.cone(input_net, cells)
        else:
            for pin, input_net in self.cells[name]["pins"].items():
                if pin in self.library[self.cells[name]["type"]]["inputs"]:
                    leaves |= self.cone(input_net, set(cells))
        return leaves

    def value(self, net, leaves, memo, width=WIDTH):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return (1 << width) - 1
        if net in self.register_of:
            return leaves["register " + self.register_of[net]]
        if net in self.leaves:
            return leaves[net]
        name, pin = self.driver[net]
        cell = self.cells[name]
        kind = self.library[cell["type"]]
        scope = {p: self.value(n, leaves, memo, width) for p, n in cell["pins"].items() if p in kind["inputs"]}
        scope.update(ZERO=0, ONE=(1 << width) - 1)
        result = eval(kind["compiled"][pin], {}, scope) & ((1 << width) - 1)
        memo[net] = result
        return result


SUPPORT = 16


def support(module, net, memo):
    net = module.resolve(net)
    if net in memo:
        return memo[net]
    if net in module.register_of:
        result = {"register " + module.register_of[net]}
    elif net in module.leaves:
        result = {net}
    elif net.startswith(("1'h", "1'b")):
        result = set()
    else:
        name, _ = module.driver[net]
        cell = module.cells[name]
        kind = module.library[cell["type"]]
        result = set()
        for pin, input_net in cell["pins"].items():
            if pin in kind["inputs"]:
                result |= support(module, input_net, memo)
    memo[net] = result
    return result


def exhaustively_equal(new, new_net, old, old_net):
    leaves = sorted(support(new, new_net, new.support_memo) | support(old, old_net, old.support_memo))
    if len(leaves) > SUPPORT:
        return False
    width = 1 << len(leaves)
    values = {}
    for index, leaf in enumerate(leaves):
        period = 1 << index
        pattern = 0
        for start in range(period, width, 2 * period):
            pattern |= ((1 << period) - 1) << start
        values[leaf] = pattern
    mask = (1 << width) - 1
    return (new.value(new_net, values, {}, width) ^ old.value(old_net, values, {}, width)) & mask == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release synthesis netlist")
    parser.add_argument("--new", required=True, help="patched synthesis netlist")
    parser.add_argument("--module", required=True, help="module name in both netlists")
    parser.add_argument("--instance", required=True, help="its instance path in the flat database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="ingoda_chip")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: compile_function(f) for pin, f in cell["outputs"].items() if f}
    old_modules = parse_modules(args.old)
    hierarchy = Hierarchy(old_modules, library, args.top)
    instance_path = args.instance.split("/")
    new_modules = parse_modules(args.new)
    old = Module(old_modules[args.module], old_modules, library)
    new = Module(new_modules[args.module], new_modules, library)

    # random values on every leaf of both modules
    generator = random.Random(args.seed)
    names = {"register " + r for r in list(old.registers) + list(new.registers)}
    names |= (old.leaves - set(old.register_of)) | (new.leaves - set(new.register_of))
    leaf_values = {name: generator.getrandbits(WIDTH) for name in sorted(names)}

    changed = []
    added = []
    for name in sorted(new.registers):
        d_net = new.cells[new.registers[name]]["pins"]["D"]
        if name not in old.registers:
            added.append(name)
            continue
        old_d = old.cells[old.registers[name]]["pins"]["D"]
        if new.value(d_net, leaf_values, {}) != old.value(old_d, leaf_values, {}):
            changed.append(name)

    # combinational outputs of the module must not change
    for net in sorted(new.outputs):
        if new.resolve(net) in new.driver:
            if old.resolve(net) not in old.driver or \
               new.value(net, leaf_values, {}) != old.value(net, leaf_values, {}):
                sys.exit(f"eco_patch: output {net} changes without a register; not handled")

    # nets that the release's module already has
    old_values = {}
    for net in old.driver:
        old.value(net, leaf_values, old_values)
    release_nets = {}
    for net, (name, pin) in sorted(old.driver.items()):
        ones = bin(old_values[net]).count("1")
        if old.cells[name]["type"].startswith("sg13g2_buf") or min(ones, WIDTH - ones) < MIXED:
            continue
        release_nets.setdefault(old_values[net], []).append(net)

    # Random values miss a difference that needs a rare input, such as two
    # 16-bit words being equal, so a candidate is shared only where both
    # nets depend on at most SUPPORT leaves and agree on all their values.
    new_values = {}
    for net in sorted(new.driver):
        new.value(net, leaf_values, new_values)
        for old_net in release_nets.get(new_values[net], []):
            if exhaustively_equal(new, net, old, old_net):
                new.shared[net] = old.driver[old_net]
                break

    # fan-in cones
    cells = set()
    leaves = set()
    for name in changed + added:
        leaves |= new.cone(new.cells[new.registers[name]]["pins"]["D"], cells)
    prefix = args.instance + "/"

    # the database keeps brackets in instance names escaped
    def placed(name):
        return (prefix + name).replace("[", "\\[").replace("]", "\\]")

    def local(net):
        return "eco_" + re.sub(r"[^\w]", "_", net).strip("_")

    # Leaf nets: a register's output, a shared gate's output, or the
    # driver of an input found through the hierarchy. Readers of a net are
    # used only for the new registers' resets, on RESET_B pins, because the
    # resizer swaps like pins of a gate (A and B of a NAND).
    reset_readers = {}
    for name, cell in old.cells.items():
        if "RESET_B" in cell["pins"]:
            reset_readers.setdefault(old.resolve(cell["pins"]["RESET_B"]), []).append([placed(name), "RESET_B"])
    leaf_map = {}
    for net in sorted(leaves):
        register = new.register_of.get(net)
        if register in added:
            leaf_map[net] = {"new": prefix + local(net)}
        elif register in old.registers:
            leaf_map[net] = {"pins": [[placed(old.registers[register]), "Q"]]}
        elif register:
            sys.exit(f"eco_patch: register {register} is neither old nor new")
        elif net in new.shared:
            name, pin = new.shared[net]
            leaf_map[net] = {"pins": [[placed(name), pin]], "driver": True}
        elif net.startswith(("1'h", "1'b")):
            sys.exit(f"eco_patch: constant {net} in a cone; not handled")
        elif net in old.leaves:
            path, pin = hierarchy.driver(instance_path, net)
            flat = "/".join(path).replace("[", "\\[").replace("]", "\\]")
            leaf_map[net] = {"pins": [[flat, pin]]}
        else:
            sys.exit(f"eco_patch: leaf {net} has no reader in the release's {args.module}")

    def net_ref(net):
        net = new.resolve(net)
        if net in leaf_map:
            return leaf_map[net]
        return {"new": prefix + local(net)}

    instances = []
    for name in sorted(cells):
        cell = new.cells[name]
        instances.append({
            "name": prefix + local(name),
            "master": cell["type"],
            "pins": {pin: net_ref(net) for pin, net in sorted(cell["pins"].items())},
        })

    registers = []
    for name in added:
        pins = new.cells[new.registers[name]]["pins"]
        registers.append({
            "name": placed(new.registers[name]),
            "q": prefix + local(pins["Q"]),
            "d": net_ref(pins["D"]),
            "reset": {"pins": reset_readers[new.resolve(pins["RESET_B"])]},
            "clock": new.resolve(pins["CLK"]),
        })
    rewired = [{"name": placed(old.registers[name]), "d": net_ref(new.cells[new.registers[name]]["pins"]["D"])}
               for name in changed]

    patch = {
        "module": args.module,
        "instance": args.instance,
        "changed": changed,
        "added": added,
        "cells": instances,
        "registers": registers,
        "rewired": rewired,
    }
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
    print(f"eco_patch: {len(changed)} changed registers, {len(added)} new registers, "
          f"{len(instances)} cone cells, {len(leaf_map)} leaf nets")
    print("changed: " + " ".join(changed))
    print("added: " + " ".join(added))


if __name__ == "__main__":
    main()
