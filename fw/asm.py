#!/usr/bin/env python3
import argparse
import ast
import os
import re
import sys

PROGRAM_DEPTH = 1024
TASKS = 32

# operand shapes
#   rrr  rd, ra, rb        rr   rd, ra           ri   rd, ra, imm
#   ru   rd, imm20         rm   rd, imm(ra)      sm   rs, imm(ra)
#   bb   ra, rb, target    t    target           rt   rd/ra, target
#   a    ra (bits 25:20)   d    rd               dn   rd, n
#   dac  rd, ra, cat       n    imm              -    none
OPCODES = {
    "nop": (0x00, "-", False),
    "add": (0x01, "rrr", False),
    "sub": (0x02, "rrr", False),
    "and": (0x03, "rrr", False),
    "or": (0x04, "rrr", False),
    "xor": (0x05, "rrr", False),
    "sll": (0x06, "rrr", False),
    "srl": (0x07, "rrr", False),
    "sra": (0x08, "rrr", False),
    "slt": (0x09, "rrr", False),
    "sltu": (0x0A, "rrr", False),
    "min": (0x0B, "rrr", False),
    "max": (0x0C, "rrr", False),
    "clip": (0x0D, "rrr", False),
    "abs": (0x0E, "rr", False),
    "seq": (0x0F, "rrr", False),
    "addi": (0x10, "ri", False),
    "andi": (0x11, "ri", False),
    "ori": (0x12, "ri", False),
    "xori": (0x13, "ri", False),
    "slli": (0x14, "ri", False),
    "srli": (0x15, "ri", False),
    "srai": (0x16, "ri", False),
    "slti": (0x17, "ri", False),
    "seqi": (0x18, "ri", False),
    "lui": (0x19, "ru", False),
    "ldp": (0x20, "rm", False),
    "stp": (0x21, "sm", False),
    "ldnl": (0x22, "rm", False),
    "ldnh": (0x23, "rm", False),
    "stnl": (0x24, "sm", False),
    "stnh": (0x25, "sm", False),
    "beq": (0x28, "bb", True),
    "bne": (0x29, "bb", True),
    "blt": (0x2A, "bb", True),
    "bge": (0x2B, "bb", True),
    "jmp": (0x2C, "t", True),
    "jal": (0x2D, "rt", True),
    "jr": (0x2E, "a", True),
    "task": (0x2F, "a", True),
    "loop": (0x30, "rt", True),
    "sync": (0x31, "-", True),
    "halt": (0x32, "-", True),
    "hdr": (0x33, "a", True),
    "ue": (0x34, "d", True),
    "se": (0x35, "d", True),
    "getb": (0x36, "dn", True),
    "getbr": (0x37, "rr", True),
    "clz": (0x38, "d", True),
    "mrbsp": (0x39, "d", True),
    "ctok": (0x3A, "dac", True),
    "lvl": (0x3B, "-", True),
    "tzero": (0x3C, "-", True),
    "runb": (0x3D, "-", True),
    "bput": (0x3E, "n", True),
    "cmb": (0x3F, "-", True),
}

UNSIGNED_IMMEDIATE = {"andi", "ori", "xori"}
SHIFT_IMMEDIATE = {"slli", "srli", "srai"}

REGISTER = re.compile(r"^r(\d+)$")
MEMORY = re.compile(r"^(.*)\((.+)\)$")
LABEL = re.compile(r"^([A-Za-z_.][\w.]*)\s*:(.*)$")
NAME = re.compile(r"^[A-Za-z_][\w.]*$")


class AsmError(Exception):
    pass


class Assembler:
    def __init__(self):
        self.labels = {}
        self.constants = {}
        self.registers = {}
        self.bundles = []
        self.tasks = {}
        self.entry = None

    # expressions

    def value(self, text, line):
        text = text.strip()
        try:
            tree = ast.parse(text, mode="eval")
        except SyntaxError:
            raise AsmError(f"line {line}: cannot read '{text}'")
        return self.evaluate(tree.body, text, line)

    def evaluate(self, node, text, line):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in self.constants:
                return self.constants[node.id]
            if node.id in self.labels:
                return self.labels[node.id]
            raise AsmError(f"line {line}: unknown label or constant '{node.id}'")
        if isinstance(node, ast.UnaryOp):
            operand = self.evaluate(node.operand, text, line)
            if isinstance(node.op, ast.USub):
                return -operand
            if isinstance(node.op, ast.UAdd):
                return operand
            if isinstance(node.op, ast.Invert):
                return ~operand
        if isinstance(node, ast.BinOp):
            left = self.evaluate(node.left, text, line)
            right = self.evaluate(node.right, text, line)
            operations = {
                ast.Add: lambda a, b: a + b,
                ast.Sub: lambda a, b: a - b,
                ast.Mult: lambda a, b: a * b,
                ast.LShift: lambda a, b: a << b,
                ast.RShift: lambda a, b: a >> b,
                ast.BitOr: lambda a, b: a | b,
                ast.BitAnd: lambda a, b: a & b,
                ast.BitXor: lambda a, b: a ^ b,
            }
            for kind, operation in operations.items():
                if isinstance(node.op, kind):
                    return operation(left, right)
        raise AsmError(f"line {line}: unsupported expression '{text}'")

    def register(self, text, line):
        text = text.strip()
        text = self.registers.get(text, text)
        match = REGISTER.match(text)
        if not match or int(match.group(1)) > 63:
            raise AsmError(f"line {line}: '{text}' is not a register r0 to r63")
        return int(match.group(1))

    def immediate(self, text, low, high, line, what="immediate"):
        number = self.value(text, line)
        if not low <= number <= high:
            raise AsmError(f"line {line}: {what} {number} out of range {low} to {high}")
        return number

    # slots

    def encode(self, text, slot, line):
        text = text.strip()
        if not text:
            return 0
        parts = text.split(None, 1)
        mnemonic = parts[0].lower()
        operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []
        if mnemonic not in OPCODES:
            raise AsmError(f"line {line}: unknown mnemonic '{parts[0]}'")
        op, shape, slot0_only = OPCODES[mnemonic]
        if slot0_only and slot == 1:
            raise AsmError(f"line {line}: '{mnemonic}' is legal only in slot 0")

        counts = {"-": 0, "rrr": 3, "rr": 2, "ri": 3, "ru": 2, "rm": 2, "sm": 2,
                  "bb": 3, "t": 1, "rt": 2, "a": 1, "d": 1, "dn": 2, "dac": 3, "n": 1}
        if len(operands) != counts[shape]:
            raise AsmError(f"line {line}: '{mnemonic}' takes {counts[shape]} operands")

        word = op << 26
        if shape == "rrr":
            rd, ra, rb = (self.register(item, line) for item in operands)
            word |= rd << 20 | ra << 14 | rb << 8
        elif shape == "rr":
            rd, ra = (self.register(item, line) for item in operands)
            word |= rd << 20 | ra << 14
        elif shape == "ri":
            rd = self.register(operands[0], line)
            ra = self.register(operands[1], line)
            if mnemonic in UNSIGNED_IMMEDIATE:
                imm = self.immediate(operands[2], 0, 0x3FFF, line)
            elif mnemonic in SHIFT_IMMEDIATE:
                imm = self.immediate(operands[2], 0, 31, line, "shift")
            else:
                imm = self.immediate(operands[2], -0x2000, 0x1FFF, line)
            word |= rd << 20 | ra << 14 | (imm & 0x3FFF)
        elif shape == "ru":
            rd = self.register(operands[0], line)
            imm = self.immediate(operands[1], 0, 0xFFFFF, line)
            word |= rd << 20 | imm
        elif shape in ("rm", "sm"):
            first = self.register(operands[0], line)
            match = MEMORY.match(operands[1])
            if not match:
                raise AsmError(f"line {line}: expected imm(ra), got '{operands[1]}'")
            offset = match.group(1).strip() or "0"
            imm = self.immediate(offset, -0x2000, 0x1FFF, line, "offset")
            ra = self.register(match.group(2), line)
            word |= first << 20 | ra << 14 | (imm & 0x3FFF)
        elif shape == "bb":
            ra = self.register(operands[0], line)
            rb = self.register(operands[1], line)
            target = self.immediate(operands[2], 0, PROGRAM_DEPTH - 1, line, "target")
            word |= ra << 20 | rb << 14 | target
        elif shape == "t":
            word |= self.immediate(operands[0], 0, PROGRAM_DEPTH - 1, line, "target")
        elif shape == "rt":
            reg = self.register(operands[0], line)
            target = self.immediate(operands[1], 0, PROGRAM_DEPTH - 1, line, "target")
            word |= reg << 20 | target
        elif shape in ("a", "d"):
            word |= self.register(operands[0], line) << 20
        elif shape == "dn":
            rd = self.register(operands[0], line)
            word |= rd << 20 | self.immediate(operands[1], 0, 32, line, "bit count")
        elif shape == "dac":
            rd = self.register(operands[0], line)
            ra = self.register(operands[1], line)
            cat = self.immediate(operands[2], 0, 4, line, "block category")
            word |= rd << 20 | ra << 14 | cat
        elif shape == "n":
            word |= self.immediate(operands[0], 0, 31, line, "block tag")
        return word

    # passes

    def lines(self, source):
        return self.expanded

    def expand(self, source):
        """Expands macros. Lines keep the number of the line that invoked them."""
        macros = {}
        plain = []
        current = None
        for number, raw in enumerate(source.splitlines(), 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 1)
            if words[0] == ".macro":
                if current is not None or len(words) < 2:
                    raise AsmError(f"line {number}: bad .macro")
                head = words[1].split(None, 1)
                parameters = [item.strip() for item in head[1].split(",")] if len(head) > 1 else []
                current = (head[0], parameters, [])
                if head[0] in macros or head[0] in OPCODES:
                    raise AsmError(f"line {number}: macro '{head[0]}' defined twice")
                continue
            if words[0] == ".endm":
                if current is None:
                    raise AsmError(f"line {number}: .endm without .macro")
                macros[current[0]] = (current[1], current[2])
                current = None
                continue
            if current is not None:
                current[2].append(text)
                continue
            plain.append((number, text))
        if current is not None:
            raise AsmError(f"macro '{current[0]}' has no .endm")

        count = 0

        def substitute(number, text, depth):
            nonlocal count
            label = ""
            match = LABEL.match(text)
            while match and not match.group(1).startswith("."):
                label += match.group(1) + ": "
                text = match.group(2).strip()
                match = LABEL.match(text)
            words = text.split(None, 1)
            if not words or words[0] not in macros:
                return [(number, label + text)]
            if depth > 8:
                raise AsmError(f"line {number}: macros nested too deeply")
            parameters, body = macros[words[0]]
            arguments = [item.strip() for item in words[1].split(",")] if len(words) > 1 else []
            if len(arguments) != len(parameters):
                raise AsmError(f"line {number}: macro '{words[0]}' takes {len(parameters)} arguments")
            count += 1
            unique = str(count)
            out = [(number, label.strip())] if label else []
            for line in body:
                for name, value in sorted(zip(parameters, arguments), key=lambda pair: -len(pair[0])):
                    line = line.replace("\\" + name, value)
                line = line.replace("\\@", unique)
                out += substitute(number, line, depth + 1)
            return out

        expanded = []
        for number, text in plain:
            expanded += substitute(number, text, 0)
        return [(number, text) for number, text in expanded if text]

    def directive(self, text, number, first_pass):
        words = text.split(None, 2)
        name = words[0]
        if name == ".equ":
            if len(words) != 3 or not NAME.match(words[1]):
                raise AsmError(f"line {number}: expected .equ NAME value")
            if not first_pass:
                return
            if words[1] in self.constants or words[1] in self.registers:
                raise AsmError(f"line {number}: '{words[1]}' defined twice")
            if REGISTER.match(words[2].strip()):
                self.register(words[2], number)
                self.registers[words[1]] = words[2].strip()
            else:
                self.constants[words[1]] = self.value(words[2], number)
        elif name == ".task":
            if len(words) != 3:
                raise AsmError(f"line {number}: expected .task N label")
            if first_pass:
                return
            index = self.immediate(words[1], 0, TASKS - 1, number, "task entry")
            if index in self.tasks:
                raise AsmError(f"line {number}: task entry {index} set twice")
            self.tasks[index] = self.immediate(words[2], 0, PROGRAM_DEPTH - 1, number, "address")
        elif name == ".entry":
            if len(words) != 2:
                raise AsmError(f"line {number}: expected .entry label")
            if first_pass:
                return
            if self.entry is not None:
                raise AsmError(f"line {number}: second .entry")
            self.entry = self.immediate(words[1], 0, PROGRAM_DEPTH - 1, number, "address")
        else:
            raise AsmError(f"line {number}: unknown directive '{name}'")

    def assemble(self, source):
        self.expanded = self.expand(source)
        address = 0
        for number, text in self.lines(source):
            while True:
                match = LABEL.match(text)
                if not match or match.group(1).startswith("."):
                    break
                label = match.group(1)
                if label in self.labels or label in self.constants:
                    raise AsmError(f"line {number}: duplicate label '{label}'")
                self.labels[label] = address
                text = match.group(2).strip()
            if not text:
                continue
            if text.startswith("."):
                self.directive(text, number, True)
                continue
            address += 1
            if address > PROGRAM_DEPTH:
                raise AsmError(f"line {number}: program exceeds {PROGRAM_DEPTH} bundles")

        for number, text in self.lines(source):
            while True:
                match = LABEL.match(text)
                if not match or match.group(1).startswith("."):
                    break
                text = match.group(2).strip()
            if not text:
                continue
            if text.startswith("."):
                self.directive(text, number, False)
                continue
            slots = text.split(";;")
            if len(slots) > 2:
                raise AsmError(f"line {number}: a bundle has two slots")
            first = self.encode(slots[0], 0, number)
            second = self.encode(slots[1], 1, number) if len(slots) == 2 else 0
            self.bundles.append(first << 32 | second)

        if self.entry is None:
            self.entry = 0
        return self.bundles


def write(path, lines, source):
    with open(path, "w") as handle:
        handle.write(f"// generated by fw/asm.py from {source}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Jambolan-VLD assembler")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("source", nargs="?", default=os.path.join(here, "decode.s"))
    parser.add_argument("-o", "--output", default=here, help="directory for the hex files")
    parser.add_argument("--name", default="decode", help="base name of the program file")
    args = parser.parse_args()

    assembler = Assembler()
    try:
        with open(args.source) as handle:
            source = handle.read()
        bundles = assembler.assemble(source)
    except (AsmError, OSError) as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1

    shown = os.path.relpath(os.path.abspath(args.source), os.path.dirname(here))
    if shown.startswith(".."):
        shown = args.source
    os.makedirs(args.output, exist_ok=True)
    write(os.path.join(args.output, f"{args.name}.hex"),
          [f"{bundle:016x}" for bundle in bundles], shown)
    write(os.path.join(args.output, "tasks.hex"),
          [f"{assembler.tasks.get(index, 0):03x}" for index in range(TASKS)], shown)
    write(os.path.join(args.output, "entry.hex"), [f"{assembler.entry:03x}"], shown)
    print(f"{shown}: {len(bundles)} bundles, {len(assembler.tasks)} task entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
