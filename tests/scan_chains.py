#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan output back to its scan input."""

import argparse
import itertools
import re
import sys

SHIFT_CONSTANTS = {"test_mode": 1, "scan_en": 1}


class NetlistError(Exception):
    pass


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for line in text.splitlines():
            opens, closes = line.count("{"), line.count("}")
            group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                opens -= 1
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False, "clock_gate": False})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {})
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
            else:
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                    elif pin is not None and key in ("direction", "function", "clock_gate_clock_pin"):
                        pin[key] = value
            stack.extend(["other"] * opens)
            for _ in range(closes):
                if not stack:
                    raise NetlistError(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise NetlistError(f"cannot read function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}
        self.module = None
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r} near token {self.position}, found {token!r}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        modules = 0
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            modules += 1
            if modules > 1:
                raise NetlistError("the netlist holds more than one module; a flat netlist is needed")
            self.module = self.take()
            self.skip_to(";")
            self.parse_body()

    def skip_to(self, end):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == end and depth == 0:
                return

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if self.peek() == "wire":
                    self.take()
                bits = self.parse_range()
                while True:
                    name = self.take()
                    if bits is not None:
                        self.ranges[name] = bits
                    if token in ("input", "output", "inout"):
                        self.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.join(target, source)
            else:
                self.parse_instance(token)

    def parse_instance(self, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((master, name, connections))

    def parse_expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"unknown constant {token}")
            number = int(digits, base)
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(count))]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if token in self.ranges:
            high, low = self.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep a port or a constant as the name of the joined net
        if self.is_port_bit(second) or second.startswith("1'b"):
            first, second = second, first
        self.aliases[second] = first

    def is_port_bit(self, net):
        return net.split("[")[0] in self.directions

    def port_bits(self, name):
        if name not in self.directions:
            raise NetlistError(f"no port {name}")
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name]


# chains

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}
        self.drivers = {}
        self.pins = {}
        self.scan_flops = []
        for master, name, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell["pins"] or len(bits) != 1:
                    continue
                net = netlist.find(bits[0])
                pins[pin] = net
                if cell["pins"][pin].get("direction") == "output":
                    if net in self.drivers and not net.startswith("1'b"):
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
            self.pins[name] = (master, pins)
            if cell["sequential"] and "SCD" in cell["pins"] and not cell["clock_gate"]:
                self.scan_flops.append(name)
        for name, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drivers[netlist.find(bit)] = ("port", bit)
        self.constants = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["pins"][pin].get("function")
            self.functions[key] = parse_function(text) if text else None
        return self.functions[key]

    def constant(self, net, depth=0):
        if net.startswith("1'b"):
            return int(net[-1])
        if net in self.constants:
            return self.constants[net]
        value = None
        driver = self.drivers.get(net)
        if driver and driver[0] == "port":
            value = SHIFT_CONSTANTS.get(driver[1])
        elif driver and depth < 64:
            master, pins = self.pins[driver[0]]
            tree = None if self.cells[master]["sequential"] else self.function(master, driver[1])
            if tree is not None:
                inputs = {pin: self.constant(pins.get(pin, "?"), depth + 1) for pin in pins_of(tree)}
                free = [pin for pin, known in inputs.items() if known is None]
                results = set()
                for choice in itertools.product((0, 1), repeat=len(free)):
                    inputs.update(zip(free, choice))
                    results.add(evaluate(tree, inputs))
                if len(results) == 1:
                    value = results.pop()
        self.constants[net] = value
        return value

    def passes(self, instance, output):
        """The input pin whose value the output follows in shift, and whether inverted."""
        master, pins = self.pins[instance]
        cell = self.cells[master]
        if cell["clock_gate"]:
            clock = [pin for pin, info in cell["pins"].items() if info.get("clock_gate_clock_pin") == "true"]
            return (clock[0], 0) if clock else None
        if cell["sequential"]:
            return None
        tree = self.function(master, output)
        if tree is None:
            return None
        inputs = {pin: self.constant(pins.get(pin, "?")) for pin in pins_of(tree)}
        free = [pin for pin, known in inputs.items() if known is None]
        if len(free) > 8:
            return None
        for candidate in free:
            for invert in (0, 1):
                follows = True
                for choice in itertools.product((0, 1), repeat=len(free)):
                    inputs.update(zip(free, choice))
                    if evaluate(tree, inputs) != inputs[candidate] ^ invert:
                        follows = False
                        break
                if follows:
                    return candidate, invert
        return None

    def clock_root(self, net):
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            step = self.passes(*driver)
            if step is None:
                return None
            net = self.pins[driver[0]][1].get(step[0])
            if net is None:
                return None
        return None

    def trace(self, output_bit):
        """Follow one scan output back to a scan input: (flops, inversion, source, fault)."""
        net = self.netlist.find(output_bit)
        flops = []
        invert = 0
        seen = set()
        while True:
            if net in seen:
                return flops, invert, None, f"loops back at net {net}"
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return flops, invert, None, f"net {net} has no driver"
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if match is None:
                    return flops, invert, None, f"reaches input {driver[1]}"
                return flops, invert, int(match.group(1)), None
            instance, pin = driver
            master, pins = self.pins[instance]
            if instance in self.flop_set:
                if pin != "Q":
                    return flops, invert, None, f"reaches {instance}/{pin}"
                flops.append(instance)
                net = pins.get("SCD")
                if net is None:
                    return flops, invert, None, f"{instance} has no SCD net"
                continue
            step = self.passes(instance, pin)
            if step is None:
                return flops, invert, None, f"stops at {instance} ({master})"
            invert ^= step[1]
            net = pins.get(step[0])
            if net is None:
                return flops, invert, None, f"{instance}/{step[0]} is open"

    def chains(self):
        self.flop_set = set(self.scan_flops)
        outputs = self.netlist.port_bits("scan_out")
        inputs = self.netlist.port_bits("scan_in")
        if len(outputs) != len(inputs):
            raise NetlistError(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
        results = []
        for index, bit in enumerate(outputs):
            flops, invert, source, fault = self.trace(bit)
            flops.reverse()
            results.append({"index": index, "flops": flops, "invert": invert, "source": source, "faults": [fault] if fault else []})
        return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    parser.add_argument("--order", help="file for the flops of each chain, scan input first")
    parser.add_argument("--domains", required=True,
                        help="clock port of each chain in order, the last one standing for the chains after it")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
        design = Design(netlist, cells)
        chains = design.chains()
    except Exception as error:
        print(f"scan trace: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    domains = arguments.domains.split()
    if not domains or len(domains) > len(chains):
        print(f"scan trace: {len(domains)} domains given for {len(chains)} chains", file=sys.stderr)
        return 2
    domains += domains[-1:] * (len(chains) - len(domains))
    if not design.scan_flops:
        print("scan trace: the netlist has no scan flip-flops", file=sys.stderr)
        return 2

    # coverage and domains
    owner = {}
    for chain in chains:
        if chain["source"] is not None and chain["source"] != chain["index"]:
            chain["faults"].append(f"starts at scan_in[{chain['source']}]")
        for flop in chain["flops"]:
            if flop in owner:
                chain["faults"].append(f"shares {flop} with chain {owner[flop]}")
            owner.setdefault(flop, chain["index"])
        roots = {}
        for flop in chain["flops"]:
            root = design.clock_root(design.pins[flop][1].get("CLK", "?"))
            roots.setdefault(root, []).append(flop)
        for root, members in roots.items():
            if root != domains[chain["index"]]:
                chain["faults"].append(f"{len(members)} flops clocked from {root or 'no port'}, such as {members[0]}")
    # spare flip-flops stay off the chains until a metal change uses one
    spares = [flop for flop in design.scan_flops if flop not in owner and flop.startswith("spare_")]
    stranded = [flop for flop in design.scan_flops if flop not in owner and not flop.startswith("spare_")]

    failed = bool(stranded)
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for chain in chains:
                handle.writelines(f"{chain['index']} {flop}\n" for flop in chain["flops"])
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for chain in chains:
            length = len(chain["flops"]) if chain["source"] is not None else -1
            handle.write(f"+length{chain['index']}={length}\n+invert{chain['index']}={chain['invert']}\n")
            state = "; ".join(chain["faults"]) if chain["faults"] else "ok"
            print(f"trace chain {chain['index']}: {len(chain['flops'])} flops, "
                  f"{'inverted' if chain['invert'] else 'true'} polarity, {state}")
            failed |= bool(chain["faults"])
    print(f"trace: {len(design.scan_flops)} scan flops, {len(owner)} on chains, {len(spares)} spares off the chains, "
          f"{len(stranded)} others on none" + (f" (such as {', '.join(stranded[:3])})" if stranded else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
