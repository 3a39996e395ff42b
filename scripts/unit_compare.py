#!/usr/bin/env python3
# =============================================================================
# unit_compare.py    Unit-by-unit comparison of two synthesized netlists
# =============================================================================
#
# Usage: unit_compare.py BASE.v NEW.v LIBERTY_GLOB [--patched MODULE ...]
#
# Both netlists are the hierarchical ones that synthesis writes beside the
# flat one, with one module for each unit that it builds within its ports.
# In every module, each cell and each register input is hashed by structure:
# module ports, registers, macros, ties and the outputs of unit instances are
# leaves by name, so generated names of gates and nets do not count, and a
# rebuild that only renumbers passes. Exit 1 on any differing cell or
# register cone outside the patched modules, and on any line that cannot be
# read.

import glob
import gzip
import hashlib
import re
import sys
from collections import Counter

sys.setrecursionlimit(100000)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:16]


# -----------------------------------------------------------------------------
# Liberty pins
# -----------------------------------------------------------------------------

def read_liberty(patterns):
    cells = {}
    files = sorted(path for pattern in patterns.split() for path in glob.glob(pattern))
    if not files:
        fail(f"no Liberty file fits {patterns}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*(\w+)",
                                   body, re.S):
                if pin.group(2) == "output":
                    outputs.add(pin.group(1))
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or "is_macro_cell" in body
            tie = None
            if not sequential and len(outputs) == 1:
                function = re.search(r"function\s*:\s*\"([01])\"", body)
                tie = function.group(1) if function else None
            cells.setdefault(match.group(1), (outputs, sequential, tie))
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(unescape(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = unescape(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        module.widths[name] = (high, low)
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"{path}: unread line in {module.name}: {statement[:120]}")
            connections = {}
            for pin in split_top(instance.group(3)):
                pin = pin.strip()
                if not pin:
                    continue
                named = re.match(r"\.(\w+)\s*\((.*)\)\s*$", pin, re.S)
                if not named:
                    fail(f"{path}: unread connection in {module.name}: {pin[:120]}")
                connections[named.group(1)] = named.group(2).strip()
            module.instances[unescape(instance.group(2))] = (unescape(instance.group(1)), connections)
        modules[module.name] = module
    if not modules:
        fail(f"{path} holds no module")
    headers = len(re.findall(r"^\s*module\b", text, re.M))
    if headers != len(modules):
        fail(f"{path}: unread module, {headers} headers and {len(modules)} whole modules")
    return modules


def bits_of(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unread concatenation in {module.name}: {expression[:80]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(module, part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    expression = unescape(expression)
    ranged = re.fullmatch(r"(.+?)\s*\[(\d+):(\d+)\]", expression)
    if ranged and ranged.group(1) in module.widths:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if expression in module.widths:
        high, low = module.widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [re.sub(r"\s+", "", expression)]


# -----------------------------------------------------------------------------
# Structure of one module
# -----------------------------------------------------------------------------

class Unit:
    def __init__(self, module, modules, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.inputs = {}
        self.kind = {}
        for name, (master, connections) in module.instances.items():
            pins = []
            if master in cells:
                outputs, sequential, tie = cells[master]
                self.kind[name] = "tie" if tie is not None else "reg" if sequential else "gate"
                for pin, expression in connections.items():
                    bits = bits_of(module, expression)
                    if pin in outputs:
                        for index, bit in enumerate(bits):
                            self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
                    else:
                        pins.extend((f"{pin}.{index}", bit) for index, bit in enumerate(bits))
            elif master in modules:
                self.kind[name] = "unit"
                child = modules[master]
                for pin, expression in connections.items():
                    direction = child.ports.get(pin)
                    if direction is None:
                        fail(f"{module.name}: {name} has no port {pin} in {master}")
                    bits = bits_of(module, expression)
                    if direction == "output":
                        for index, bit in enumerate(bits):
                            self.driver[bit] = (name, f"{pin}[{index}]")
                    else:
                        pins.extend((f"{pin}.{index}", bit) for index, bit in enumerate(bits))
            else:
                fail(f"{module.name}: {name} is of {master}, in no Liberty file and no module")
            self.inputs[name] = sorted(pins)
        self.outputs = {}
        for bit, (name, _) in self.driver.items():
            self.outputs.setdefault(name, []).append(bit)
        self.memo = {}

    def port_bit(self, bit):
        base = bit.split("[")[0]
        return self.module.ports.get(bit) or self.module.ports.get(base)

    def shape(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        if bit.startswith("const:"):
            result = bit
        elif bit not in self.driver:
            result = "port:" + bit if self.port_bit(bit) == "input" else "undriven"
        else:
            name, pin = self.driver[bit]
            master = self.module.instances[name][0]
            kind = self.kind[name]
            if kind == "tie":
                result = f"const:{self.cells[master][2]}"
            elif kind in ("reg", "unit"):
                result = f"{kind}:{name}/{pin}"
            else:
                self.memo[bit] = "loop"
                parts = [master, pin] + [f"{input_pin}={self.shape(net)}" for input_pin, net in self.inputs[name]]
                result = digest("|".join(parts))
        self.memo[bit] = result
        return result

    def summary(self):
        cells = Counter()
        registers = {}
        for name, (master, _) in self.module.instances.items():
            kind = self.kind[name]
            inputs = "|".join(f"{pin}={self.shape(net)}" for pin, net in self.inputs[name])
            if kind in ("reg", "unit"):
                registers_shape = digest(f"{master}|{inputs}")
                if kind == "reg":
                    registers[name] = registers_shape
                cells[digest(f"{kind}:{name}|{registers_shape}")] += 1
            elif kind == "tie":
                cells[digest(f"tie:{name}:{master}")] += 1
            else:
                outputs = self.outputs.get(name, [])
                cells[digest(master + "|" + ",".join(sorted(self.shape(bit) for bit in outputs)))] += 1
        for bit in sorted(bit for bit in self.all_output_bits()):
            registers["port:" + bit] = self.shape(bit)
        return cells, registers

    def all_output_bits(self):
        for name, direction in self.module.ports.items():
            if direction != "output":
                continue
            if name in self.module.widths:
                high, low = self.module.widths[name]
                for bit in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{bit}]"
            else:
                yield name


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main(argv):
    if len(argv) < 3:
        fail("usage: unit_compare.py BASE.v NEW.v LIBERTY_GLOB [--patched MODULE ...]")
    base_path, new_path, liberty = argv[:3]
    patched = set()
    rest = argv[3:]
    while rest:
        if rest[0] != "--patched" or len(rest) < 2:
            fail(f"unknown argument {rest[0]}")
        patched.add(rest[1])
        rest = rest[2:]

    cells = read_liberty(liberty)
    base = read_netlist(base_path)
    new = read_netlist(new_path)
    for module in patched:
        if module not in base and module not in new:
            fail(f"patched module {module} is in neither netlist")

    print(f"{'module':20s} {'cells':>7s} {'cells':>7s} {'differ':>7s} {'cones':>6s} {'cones':>6s} {'differ':>6s}")
    print(f"{'':20s} {'base':>7s} {'new':>7s} {'':>7s} {'base':>6s} {'new':>6s} {'':>6s}")
    outside = 0
    for name in sorted(set(base) | set(new)):
        empty = (Counter(), {})
        before = Unit(base[name], base, cells).summary() if name in base else empty
        after = Unit(new[name], new, cells).summary() if name in new else empty
        cells_differ = sum(((before[0] - after[0]) + (after[0] - before[0])).values())
        names = set(before[1]) | set(after[1])
        differing = sorted(cone for cone in names if before[1].get(cone) != after[1].get(cone))
        mark = "patched" if name in patched else ""
        print(f"{name:20s} {sum(before[0].values()):7d} {sum(after[0].values()):7d} {cells_differ:7d} "
              f"{len(before[1]):6d} {len(after[1]):6d} {len(differing):6d} {mark}")
        if name not in patched and (cells_differ or differing):
            outside += 1
            for cone in differing[:5]:
                print(f"  cone differs: {cone}")
    if outside:
        fail(f"{outside} modules outside the patched ones differ")
    print("PASS no cell or register cone differs outside the patched modules")


if __name__ == "__main__":
    main(sys.argv[1:])
