#!/usr/bin/env python3
import argparse
import ast
import fnmatch
import glob
import gzip
import hashlib
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBRARY_GLOBS = [f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"
                 for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
                 for flavour in ("RVT", "LVT", "SLVT")]
MACRO_LIBRARIES = ["fakeregfile_64x64.lib", "fakeram_256x64.lib", "fakeram7_64x256.lib"]
LIBRARY_WORKERS = 4

SCAN_PORTS = ["scan_in", "scan_out", "scan_en", "test_mode"]
HELD_PORTS = ["scan_en=0", "test_mode=0"]
SCAN_ENABLE_PINS = ("SE", "SCE", "TE")
DEFAULT_PATTERNS = 16384
SEGMENT = 256                   # patterns that share one density choice
DENSITIES = (2, 2, 2, 1, 3, 4, 5)   # codes of random_bits(); the fair coin twice as often
SHOWN = 20
STATE = "<state>"

EXPRESSION_HELP = """\
compared items
  The next state of every flop and latch (its data input, with scan enable
  pins at 0), the enable of every clock gate, every input pin of a macro,
  every output port, and the source of every clock pin (a port, a clock gate
  or the first cell that is not a buffer or inverter). Items and variables
  are matched by name: ports by port name, registers and clock gates by
  instance name (the $ suffix of synthesis is dropped where the rest is
  unique), macro outputs by instance and pin.

variables
  Input ports, the stored value of every register and clock gate, and macro
  outputs take random values, the same for the same name in both netlists.
  A stored value is the value that was loaded, so a QN pin is its complement
  in either netlist. Random simulation finds differences; it does not prove
  that two netlists are equal. Use --focus to exercise a rare condition.

expressions (find, eval, --focus)
  A Python expression evaluated once per pattern; bits are 0 or 1, so and,
  or, not, ==, &, >> and the like all work.
    r(NAME)      stored value of a register or clock gate, by instance name
                 (the $ suffix of synthesis may be left out)
    rbus(BASE)   integer from the registers BASE[0], BASE[1], ...
    n(NAME)      next state of a register or clock gate, nbus(BASE) likewise
    p(NAME)      port bit, pbus(BASE) the integer of a port bus
    m(NAME)      macro output bit, e.g. 'u_fifo.g_slice[0].u_ram.u_macro/rdata_out[3]'
    w(NAME)      any net of the netlist
  find makes the expression true on every second pattern by drawing the
  variables it reads again (not possible with n() or w()), so that a net
  has to agree on many patterns of both values.
  examples
    find final.v --expr "rbus('u_regs.araddr_q') == 0x2C"
    find final.v --expr "r('u_regs.araddr_q[2]') and not r('u_regs.araddr_q[3]')"
    eval final.v --by "rbus('u_regs.state')" --expr "nbus('u_regs.state')"
    same synth.v final.v --focus "rbus('u_regs.araddr_q') == 0x2C"

exit status
  0  the run went to the end (for same: and found no difference)
  1  same: a difference or an item on one side only
  2  the check could not run: parse failure, unknown cell or pin, multiple
     drivers, combinational loop, undriven net feeding a compared item,
     unresolved name in an expression
"""


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# LIBERTY SCANNER
# Only the groups and attributes that carry cell functions are picked out;
# braces between them are counted to know the nesting.

LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|bus|ff|latch|statetable|type|ff_bank|latch_bank|test_cell)\s*\(\s*([^)]*?)\s*\)\s*\{"
    r"|(direction|function|state_function|next_state|clocked_on|data_in|enable|clear|preset"
    r"|clear_preset_var1|clear_preset_var2|bus_type|bit_from|bit_to|clock|three_state|table)"
    r"\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;)", re.M)


def read_liberty(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise CheckError(f"cannot read Liberty file {path}: {error}")
    if "/*" in text:
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    types = {}
    cells = {}
    stack = []
    depth = 0
    last = 0
    for match in LIBERTY_ITEM.finditer(text):
        depth += text.count("{", last, match.start()) - text.count("}", last, match.start())
        last = match.end()
        while stack and stack[-1][1] > depth:
            stack.pop()
        kind = match.group(1)
        if kind:
            depth += 1
            names = [name.strip().strip('"') for name in match.group(2).split(",")]
            top = stack[-1][0] if stack else None
            data = {"kind": kind, "attrs": {}}
            skipped = any(entry[0]["kind"] == "skip" for entry in stack)
            if skipped:
                data["kind"] = "skip"
            elif kind == "type" and top is None:
                types[names[0]] = data
            elif kind == "cell" and top is None:
                data.update(name=names[0], pins={}, buses={}, sequential=[], unsupported=[])
                cells.setdefault(names[0], data)
            elif kind in ("pin", "bus") and top is not None and top["kind"] == "cell":
                for name in names:
                    top["buses" if kind == "bus" else "pins"][name] = data
            elif kind in ("ff", "latch", "statetable") and top is not None and top["kind"] == "cell":
                data["args"] = names
                top["sequential"].append(data)
            elif kind in ("ff_bank", "latch_bank", "test_cell") and top is not None and top["kind"] == "cell":
                top["unsupported"].append(kind)
                data["kind"] = "skip"
            else:
                data["kind"] = "skip"
            stack.append((data, depth))
        elif stack and stack[-1][1] == depth:
            value = match.group(4)
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1][0]["attrs"][match.group(3)] = value.strip()
    if depth + text.count("{", last) - text.count("}", last) != 0:
        raise CheckError(f"unbalanced braces in Liberty file {path}")
    return finish_liberty(path, cells, types)


def finish_liberty(path, cells, types):
    result = {}
    for name, cell in cells.items():
        pins = {}
        buses = {}
        for pin_name, pin in cell["pins"].items():
            pins[pin_name] = dict(pin["attrs"])
        for bus_name, bus in cell["buses"].items():
            attrs = bus["attrs"]
            bus_type = types.get(attrs.get("bus_type", ""))
            if bus_type is None:
                raise CheckError(f"{path}: bus {bus_name} of cell {name} has no known bus_type")
            try:
                first = int(bus_type["attrs"]["bit_from"])
                final = int(bus_type["attrs"]["bit_to"])
            except (KeyError, ValueError):
                raise CheckError(f"{path}: bus type of {name}/{bus_name} has no bit_from and bit_to")
            step = 1 if final >= first else -1
            bits = [f"{bus_name}[{index}]" for index in range(first, final + step, step)]
            buses[bus_name] = bits
            for bit in bits:
                pins[bit] = dict(attrs)
        sequential = [{"kind": group["kind"], "args": group["args"], **group["attrs"]}
                      for group in cell["sequential"]]
        result[name] = {"pins": pins, "buses": buses, "sequential": sequential,
                        "unsupported": cell["unsupported"], "source": path}
    return result


def default_libraries():
    paths = []
    for pattern in LIBRARY_GLOBS:
        paths.extend(sorted(glob.glob(os.path.join(LIBRARY_DIR, pattern))))
    paths.extend(os.path.join(LIBRARY_DIR, name) for name in MACRO_LIBRARIES)
    return paths


def load_libraries(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing Liberty files: {', '.join(missing)}")
    if not paths:
        raise CheckError("no Liberty file given")
    with ProcessPoolExecutor(max_workers=min(LIBRARY_WORKERS, len(paths))) as pool:
        parts = list(pool.map(read_liberty, paths))
    library = {}
    for part in parts:
        for name, cell in part.items():
            library.setdefault(name, cell)
    return library


# BOOLEAN FUNCTIONS
# Liberty precedence: ' and ! bind tightest, then ^, then AND (*, & or a
# space), then OR (+ or |).

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w]*(?:\[\d+\])?)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", [node, parse_unary()])
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "var":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if peek() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in function '{text}'")
            take()
            return node
        raise CheckError(f"cannot parse function '{text}'")

    node = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot parse function '{text}'")
    return node


def variables_of(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] == "not":
        variables_of(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            variables_of(term, found)
    return found


def substitute(node, table):
    if node[0] == "var":
        return table.get(node[1], node)
    if node[0] == "not":
        return ("not", substitute(node[1], table))
    if node[0] in ("and", "or", "xor"):
        return (node[0], [substitute(term, table) for term in node[1]])
    return node


def negate(node):
    return node[1] if node[0] == "not" else ("not", node)


def python_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"({python_source(node[1], names)} ^ M)"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(python_source(term, names) for term in node[1]) + ")"


class Compiler:
    """Turns function trees into Python functions over integers of `width` bits."""

    def __init__(self, width):
        self.mask = (1 << width) - 1
        self.cache = {}

    def compile(self, node, arguments):
        names = {argument: f"a{index}" for index, argument in enumerate(arguments)}
        source = f"lambda {', '.join(names.values())}: {python_source(node, names)}"
        function = self.cache.get(source)
        if function is None:
            function = eval(source, {"M": self.mask})
            self.cache[source] = function
        return function


def truth_table(node, arguments):
    function = eval(f"lambda {', '.join(f'a{i}' for i in range(len(arguments)))}: "
                    f"{python_source(node, {a: f'a{i}' for i, a in enumerate(arguments)})}", {"M": 1})
    rows = []
    for code in range(1 << len(arguments)):
        values = [(code >> index) & 1 for index in range(len(arguments))]
        rows.append((values, function(*values) & 1))
    return rows


def literal_of(node, arguments):
    """Returns (argument, inverted) when the function is one argument or its complement."""
    rows = truth_table(node, arguments)
    for index, argument in enumerate(arguments):
        if all(result == values[index] for values, result in rows):
            return argument, False
        if all(result != values[index] for values, result in rows):
            return argument, True
    return None


# CELL MODELS

class CellModel:
    def __init__(self, name, cell, compiler):
        self.name = name
        self.inputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "input"]
        self.outputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "output"]
        self.pins = cell["pins"]
        self.buses = cell["buses"]
        self.clock_pins = [pin for pin in self.inputs if self.pins[pin].get("clock") == "true"]
        self.kind = None
        self.problem = None
        self.outputs_of = []        # (pin, function, argument pins)
        self.next_state = None      # (function, argument pins)
        self.extra_items = []       # (label, function, argument pins)
        self.clock = None           # (pin, inverted)
        try:
            self.build(cell, compiler)
        except CheckError as error:
            self.kind = "unsupported"
            self.problem = str(error)

    def build(self, cell, compiler):
        if cell["unsupported"]:
            raise CheckError(f"cell {self.name} has {', '.join(cell['unsupported'])} groups")
        if any(attrs.get("direction") == "inout" or "three_state" in attrs for attrs in self.pins.values()):
            raise CheckError(f"cell {self.name} has three-state or inout pins")
        sequential = cell["sequential"]
        if len(sequential) > 1:
            raise CheckError(f"cell {self.name} has {len(sequential)} state groups")
        if not sequential:
            if all("function" in self.pins[pin] for pin in self.outputs):
                self.kind = "comb"
                for pin in self.outputs:
                    node = parse_function(self.pins[pin]["function"])
                    arguments = self.arguments(node, pin)
                    self.outputs_of.append((pin, compiler.compile(node, arguments), arguments))
            else:
                self.kind = "box"
            return
        group = sequential[0]
        if group["kind"] == "statetable":
            self.build_gate(group, compiler)
        else:
            self.build_storage(group, compiler)

    def arguments(self, node, owner):
        arguments = variables_of(node)
        for argument in arguments:
            if argument != STATE and self.pins.get(argument, {}).get("direction") != "input":
                raise CheckError(f"function of {self.name}/{owner} reads {argument}, not an input pin")
        return arguments

    def build_storage(self, group, compiler):
        kind = group["kind"]
        state, complement = (group["args"] + [None])[:2]
        data_key = "next_state" if kind == "ff" else "data_in"
        clock_key = "clocked_on" if kind == "ff" else "enable"
        if data_key not in group or clock_key not in group:
            raise CheckError(f"{kind} group of {self.name} lacks {data_key} or {clock_key}")
        data = parse_function(group[data_key])
        arguments = self.arguments(data, kind)
        held = {pin: ("const", 0) for pin in arguments if pin in SCAN_ENABLE_PINS}
        functional = substitute(data, held)
        free = [pin for pin in arguments if pin not in held]
        literal = literal_of(functional, free) if free else None
        if literal is None:
            raise CheckError(f"cannot find the data pin of {self.name} in '{group[data_key]}'")
        inverted = literal[1]
        stored_next = negate(data) if inverted else data
        self.next_state = (compiler.compile(stored_next, arguments), arguments)
        clock = parse_function(group[clock_key])
        clock_arguments = self.arguments(clock, kind)
        clock_literal = literal_of(clock, clock_arguments) if len(clock_arguments) == 1 else None
        if clock_literal is None:
            raise CheckError(f"clock of {self.name} is not a single pin: '{group[clock_key]}'")
        self.clock = clock_literal
        for label in ("clear", "preset"):
            if label in group:
                node = parse_function(group[label])
                arguments = self.arguments(node, label)
                self.extra_items.append((label, compiler.compile(node, arguments), arguments))
        state_node = ("not", ("var", STATE)) if inverted else ("var", STATE)
        table = {state: state_node}
        if complement:
            table[complement] = negate(state_node)
        for pin in self.outputs:
            if "function" not in self.pins[pin]:
                raise CheckError(f"output {self.name}/{pin} has no function")
            node = substitute(parse_function(self.pins[pin]["function"]), table)
            arguments = self.arguments(node, pin)
            self.outputs_of.append((pin, compiler.compile(node, arguments), arguments))
        self.kind = "ff" if kind == "ff" else "latch"

    def build_gate(self, group, compiler):
        # A clock gate: its latch is transparent while the clock pin is low,
        # so the state it takes is the table's output for clock low.
        inputs = group["args"][0].split()
        internal = group["args"][1].split() if len(group["args"]) > 1 else []
        if len(internal) != 1 or "table" not in group:
            raise CheckError(f"statetable of {self.name} is not a single-state table")
        clocks = [pin for pin in inputs if pin in self.clock_pins]
        if len(clocks) != 1:
            raise CheckError(f"statetable of {self.name} has no single clock pin")
        clock = clocks[0]
        others = [pin for pin in inputs if pin != clock]
        rows = []
        for row in group["table"].replace("\\", " ").split(","):
            fields = [part.split() for part in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise CheckError(f"cannot read statetable row '{row.strip()}' of {self.name}")
            rows.append((fields[0], fields[2][0]))
        minterms = []
        for code in range(1 << len(others)):
            values = {pin: "H" if (code >> index) & 1 else "L" for index, pin in enumerate(others)}
            values[clock] = "L"
            result = None
            for pattern, output in rows:
                if all(level in ("-", values[pin]) for pin, level in zip(inputs, pattern)):
                    result = output
                    break
            if result not in ("L", "H"):
                raise CheckError(f"statetable of {self.name} does not set the state while the clock is low")
            if result == "H":
                minterms.append(("and", [("var", pin) if values[pin] == "H" else ("not", ("var", pin))
                                         for pin in others]))
        enable = ("or", minterms) if minterms else ("const", 0)
        self.next_state = (compiler.compile(enable, others), others)
        self.clock = (clock, False)
        for pin in self.outputs:
            text = self.pins[pin].get("state_function") or self.pins[pin].get("function")
            if text is None:
                raise CheckError(f"output {self.name}/{pin} has no function")
            node = substitute(parse_function(text), {internal[0]: ("var", STATE)})
            arguments = self.arguments(node, pin)
            self.outputs_of.append((pin, compiler.compile(node, arguments), arguments))
        self.kind = "gate"

    def single_literal(self):
        """For a buffer or inverter: (input pin, inverted), else None."""
        if self.kind != "comb" or len(self.outputs_of) != 1 or len(self.inputs) != 1:
            return None
        function = self.outputs_of[0][1]
        if function(0) == 0 and function(1) == 1:
            return self.inputs[0], False
        if function(0) & 1 == 1 and function(1) & 1 == 0:
            return self.inputs[0], True
        return None


# VERILOG READER

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*|\*\)|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.declared = {}          # name: (direction or None, msb, lsb)
        self.directions = {}
        self.supplies = {}
        self.instances = []         # (cell, name, [(pin, expression)])
        self.assigns = []           # (left expression, right expression)
        self.read()

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read netlist {self.path}: {error}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.parse_module()
        if self.position < len(self.tokens):
            raise CheckError(f"{self.path}: text after endmodule (only one flat module is read)")
        del self.tokens

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 4])
        raise CheckError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        if self.take() != token:
            self.position -= 1
            self.error(f"expected '{token}'")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.position -= 1
            self.error("expected a name")
        return token

    def skip_attributes(self):
        while self.peek() == "(*":
            while self.take() != "*)":
                pass

    def parse_module(self):
        self.skip_attributes()
        self.expect("module")
        self.module = self.identifier()
        if self.peek() == "#":
            self.error("parameterized module")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DECLARATIONS:
                    self.error("ANSI port declarations are not read")
                self.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            self.skip_attributes()
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token == "":
                self.error("missing endmodule")
            if token in DECLARATIONS:
                self.parse_declaration()
            elif token == "assign":
                self.take()
                self.parse_assignments()
            elif token in ("parameter", "localparam", "defparam"):
                while self.take() != ";":
                    pass
            elif token in ("module", "always", "initial", "generate", "function", "task"):
                self.error(f"'{token}' is not expected in a flat gate-level netlist")
            else:
                self.parse_instances()

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def parse_declaration(self):
        kind = self.take()
        while self.peek() in ("wire", "reg", "signed", "logic"):
            self.take()
        bits = self.parse_range()
        while True:
            name = self.identifier()
            direction = kind if kind in ("input", "output", "inout") else None
            previous = self.declared.get(name)
            if bits is None and previous is not None:
                bits = previous[1:]
            self.declared[name] = (direction or (previous[0] if previous else None),) + (bits or (None, None))
            if direction:
                self.directions[name] = direction
            if kind in ("supply0", "supply1"):
                self.supplies[name] = int(kind[-1])
            if self.peek() == "=":
                self.take()
                self.assigns.append((("id", name), self.parse_expression()))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.error("expected ',' or ';' in a declaration")

    def parse_assignments(self):
        while True:
            left = self.parse_expression()
            self.expect("=")
            self.assigns.append((left, self.parse_expression()))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.error("expected ',' or ';' in an assignment")

    def parse_instances(self):
        cell = self.identifier()
        if self.peek() == "#":
            self.take()
            self.expect("(")
            level = 1
            while level:
                token = self.take()
                level += {"(": 1, ")": -1}.get(token, 0)
        while True:
            name = self.identifier()
            if self.peek() == "[":
                self.error("instance arrays are not read")
            self.expect("(")
            connections = []
            while self.peek() != ")":
                if self.take() != ".":
                    self.position -= 1
                    self.error(f"instance {name} has a connection by position")
                pin = self.identifier()
                self.expect("(")
                expression = None if self.peek() == ")" else self.parse_expression()
                self.expect(")")
                connections.append((pin, expression))
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.error(f"expected ',' or ')' in the connections of {name}")
            self.take()
            self.instances.append((cell, name, connections))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.error("expected ';' after an instance")

    def parse_expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.parse_expression()
                self.expect("}")
                return ("repeat", count, inner)
            parts = [self.parse_expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.parse_expression())
            self.expect("}")
            return ("concat", parts)
        if "'" in token or re.fullmatch(r"\d+", token):
            self.take()
            return ("const", constant_bits(token))
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.expect("]")
                return ("range", name, first, second)
            self.expect("]")
            return ("bit", name, first)
        return ("id", name)

    def bits(self, expression):
        """Net keys of an expression, most significant first."""
        kind = expression[0]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "repeat":
            return self.bits(expression[2]) * expression[1]
        name = expression[1]
        declared = self.declared.get(name)
        if name in self.supplies:
            return ["<%d>" % self.supplies[name]]
        if kind == "id":
            if declared is None or declared[1] is None:
                return [name]
            return bus_bits(name, declared[1], declared[2])
        if declared is None or declared[1] is None:
            raise CheckError(f"{self.path}: bit select of {name}, which is not declared as a bus")
        if kind == "bit":
            return [f"{name}[{expression[2]}]"]
        return bus_bits(name, expression[2], expression[3])

    def ports(self):
        result = []
        for name in self.port_order:
            if name not in self.directions:
                raise CheckError(f"{self.path}: port {name} has no direction")
            declared = self.declared[name]
            bits = [name] if declared[1] is None else bus_bits(name, declared[1], declared[2])
            result.append((name, self.directions[name], bits))
        return result


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    if "'" not in token:
        width, digits, base = 32, token, 10
    else:
        size, rest = token.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["<x>"] * width
    value = int(digits, base)
    return ["<%d>" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]


# DESIGN MODEL

class Model:
    CONSTANT = ("<0>", "<1>")

    def __init__(self, netlist, library, models, compiler, scan_ports, held):
        self.netlist = netlist
        self.path = netlist.path
        self.compiler = compiler
        self.net_ids = {}
        self.net_names = []
        for name in self.CONSTANT:
            self.net(name)
        self.driver = {}            # net: (instance or None, pin or port description)
        self.loads = Counter()
        self.steps = []             # (function, input nets, output net, instance)
        self.variables = {}         # net: key
        self.held = {}              # net: value
        self.items = {}             # (kind, name): (function, input nets) or a string for clocks
        self.excluded = defaultdict(list)
        self.unknown = []
        self.physical = []
        self.undriven_inputs = []
        self.storage = {}           # instance: (kind, state net, model, pin nets)
        self.cell_count = Counter()
        self.instance_cells = {}
        self.clock_trees = set()
        self.build(library, models, scan_ports, held)

    def net(self, key):
        identifier = self.net_ids.get(key)
        if identifier is None:
            identifier = len(self.net_names)
            self.net_ids[key] = identifier
            self.net_names.append(key)
        return identifier

    def drive(self, net, instance, pin):
        if net < 2:
            raise CheckError(f"{self.path}: {instance}/{pin} drives a constant")
        if net in self.driver:
            other = self.driver[net]
            raise CheckError(f"{self.path}: net {self.net_names[net]} has two drivers, "
                             f"{other[0] or 'port'}/{other[1]} and {instance or 'port'}/{pin}")
        self.driver[net] = (instance, pin)

    def build(self, library, models, scan_ports, held):
        netlist = self.netlist
        self.ports = netlist.ports()
        self.port_bits = {}
        for name, direction, bits in self.ports:
            for bit in bits:
                self.port_bits[bit] = direction
                if direction == "input":
                    net = self.net(bit)
                    self.drive(net, None, f"input {bit}")
                    if bit in held:
                        self.held[net] = held[bit]
                    else:
                        self.variables[net] = "port:" + bit
                elif direction != "output":
                    raise CheckError(f"{self.path}: port {name} is {direction}, which is not read")

        # ASSIGNMENTS AS BUFFERS
        self.assigned = {}
        identity = self.compiler.compile(("var", "A"), ["A"])
        for left, right in netlist.assigns:
            targets = netlist.bits(left)
            sources = netlist.bits(right)
            sources = (["<0>"] * max(0, len(targets) - len(sources)) + sources)[-len(targets):]
            for target, source in zip(targets, sources):
                output = self.net(target)
                self.drive(output, "assign", target)
                self.steps.append((identity, [self.net(source)], output, "assign"))
                self.loads[self.net(source)] += 1
                self.assigned[output] = self.net(source)

        # INSTANCES
        for cell_name, name, connections in netlist.instances:
            cell = library.get(cell_name)
            if cell is None:
                if all(expression is None for _, expression in connections):
                    self.physical.append((name, cell_name))
                else:
                    self.unknown.append((name, cell_name))
                continue
            if name in self.instance_cells:
                raise CheckError(f"{self.path}: two instances named {name}")
            model = models.get(cell_name)
            if model is None:
                model = models[cell_name] = CellModel(cell_name, cell, self.compiler)
            if model.kind == "unsupported":
                raise CheckError(f"{self.path}: instance {name}: {model.problem}")
            self.cell_count[cell_name] += 1
            self.instance_cells[name] = model
            self.add_instance(name, model, connections)

        if self.unknown:
            listed = ", ".join(f"{name} ({cell})" for name, cell in self.unknown[:SHOWN])
            raise CheckError(f"{self.path}: {len(self.unknown)} instances of cells not in the Liberty files: {listed}")

        # OUTPUT PORTS
        for name, direction, bits in self.ports:
            if direction != "output":
                continue
            for bit in bits:
                net = self.net(bit)
                self.loads[net] += 1
                key = ("output", bit)
                if matches_any(bit, scan_ports):
                    self.excluded["scan ports"].append(bit)
                else:
                    self.items[key] = (self.compiler.compile(("var", "A"), ["A"]), [net])
        for name, direction, bits in self.ports:
            if direction == "input":
                for bit in bits:
                    if matches_any(bit, scan_ports) and bit not in held:
                        self.excluded["scan ports"].append(bit)
        for net, value in self.held.items():
            self.excluded["held ports"].append(f"{self.net_names[net]}={value}")

        self.order()
        self.find_spares()
        self.name_storage()
        self.trace_clocks()

    def add_instance(self, name, model, connections):
        pins = {}
        for pin, expression in connections:
            if expression is None:
                continue
            bits = self.netlist.bits(expression)
            if pin in model.buses:
                targets = model.buses[pin]
            elif pin in model.pins:
                targets = [pin]
            else:
                raise CheckError(f"{self.path}: instance {name} of {model.name} has no pin {pin}")
            if len(bits) != len(targets):
                raise CheckError(f"{self.path}: {name}/{pin} is {len(targets)} bits wide, "
                                 f"connected to {len(bits)}")
            for target, bit in zip(targets, bits):
                pins[target] = self.net(bit)
        for pin in model.inputs:
            if pin not in pins:
                net = self.net(f"<open {name}/{pin}>")
                pins[pin] = net
                self.undriven_inputs.append(f"{name}/{pin}")
            self.loads[pins[pin]] += 1

        def arguments(names, state=None):
            return [state if argument == STATE else pins[argument] for argument in names]

        if model.kind == "comb":
            for pin, function, names in model.outputs_of:
                if pin in pins:
                    self.drive(pins[pin], name, pin)
                    self.steps.append((function, arguments(names), pins[pin], name))
            return
        if model.kind == "box":
            for pin in model.outputs:
                if pin in pins:
                    self.drive(pins[pin], name, pin)
                    self.variables[pins[pin]] = f"macro:{name}/{pin}"
            for pin in model.inputs:
                if pin in model.clock_pins:
                    self.items[("clock", f"{name}/{pin}")] = ("clock", pins[pin], False)
                else:
                    self.items[("macro input", f"{name}/{pin}")] = (self.compiler.compile(("var", "A"), ["A"]),
                                                                    [pins[pin]])
            return
        if model.kind in ("ff", "latch", "gate"):
            state = self.net(f"<state {name}>")
            self.storage[name] = (model.kind, state, model, pins)
            for pin, function, names in model.outputs_of:
                if pin in pins:
                    self.drive(pins[pin], name, pin)
                    self.steps.append((function, arguments(names, state), pins[pin], name))

    def name_storage(self):
        # Register names drop the suffix that synthesis adds ($_DFF_P_ and
        # such) where that leaves them unique, so that a change of reset or
        # enable style does not hide a register from its partner.
        bases = Counter(name.split("$", 1)[0] for name in self.storage)
        self.storage_names = {}
        for name, (kind, state, model, pins) in self.storage.items():
            base = name.split("$", 1)[0]
            key = base if bases[base] == 1 else name
            self.storage_names[key] = name
            if name in self.spares:
                self.excluded["spare cells"].append(name)
                continue
            label = "enable" if kind == "gate" else "next state"
            self.variables[state] = "state:" + key
            function, names = model.next_state
            self.items[(label, key)] = (function, [pins[pin] for pin in names])
            for extra, function, names in model.extra_items:
                self.items[(extra, key)] = (function, [pins[pin] for pin in names])
            pin, inverted = model.clock
            self.items[("clock", key)] = ("clock", pins[pin], inverted)

    def order(self):
        producers = {}
        for index, step in enumerate(self.steps):
            producers[step[2]] = index
        waiting = [0] * len(self.steps)
        consumers = defaultdict(list)
        for index, (function, inputs, output, instance) in enumerate(self.steps):
            for net in set(inputs):
                if net in producers:
                    waiting[index] += 1
                    consumers[producers[net]].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for consumer in consumers[index]:
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
        if len(ordered) != len(self.steps):
            stuck = sorted({self.steps[index][3] for index, count in enumerate(waiting) if count})
            raise CheckError(f"{self.path}: combinational loop through {len(stuck)} instances, "
                             f"among them {', '.join(stuck[:SHOWN])}")
        self.steps = [self.steps[index] for index in ordered]

        # STRUCTURAL CONSTANTS AND UNDRIVEN NETS
        self.constant = {0, 1}
        self.tainted = set()
        for net in range(2, len(self.net_names)):
            if net not in self.driver and not self.net_names[net].startswith("<state "):
                self.tainted.add(net)
        for function, inputs, output, instance in self.steps:
            if all(net in self.constant for net in inputs):
                self.constant.add(output)
            if any(net in self.tainted for net in inputs):
                self.tainted.add(output)

    def find_spares(self):
        # A spare is a storage cell whose inputs are all tied (or open) and
        # whose outputs reach nothing. It stays out of the comparison.
        self.spares = set()
        for name, (kind, state, model, pins) in self.storage.items():
            inputs = [pins[pin] for pin in model.inputs]
            outputs = [pins[pin] for pin in model.outputs if pin in pins]
            tied = all(net in self.constant or net not in self.driver for net in inputs)
            if tied and not any(self.loads[net] for net in outputs):
                self.spares.add(name)

    def trace_clocks(self):
        # The clock of a storage cell or macro is named by its source: a port,
        # a clock gate or the first cell that is not a buffer or inverter.
        buffer_inputs = {}
        for function, inputs, output, instance in self.steps:
            model = self.instance_cells.get(instance)
            if model is not None and model.single_literal() is not None:
                buffer_inputs[instance] = inputs[0]
        for key, item in list(self.items.items()):
            if item[0] != "clock":
                continue
            net, inverted = item[1], item[2]
            while True:
                if net < 2:
                    source = f"constant {net}"
                    break
                driver = self.driver.get(net)
                if driver is None:
                    source = f"undriven net {self.net_names[net]}"
                    break
                instance, pin = driver
                if instance == "assign":
                    net = self.assigned[net]
                    continue
                if instance is None:
                    source = f"port {pin.split(' ', 1)[1]}"
                    break
                model = self.instance_cells.get(instance)
                literal = model.single_literal() if model is not None else None
                if literal is None:
                    kind = "gate" if model is not None and model.kind == "gate" else "cell"
                    source = f"{kind} {instance}/{pin}"
                    break
                self.clock_trees.add(instance)
                inverted ^= literal[1]
                net = buffer_inputs[instance]
            self.items[key] = "inverted " + source if inverted else source

    def check_undriven(self):
        bad = []
        for key, item in self.items.items():
            if isinstance(item, str):
                if item.startswith("undriven") or item.startswith("inverted undriven"):
                    bad.append(key)
            elif any(net in self.tainted for net in item[1]):
                bad.append(key)
        if bad:
            nets = sorted(self.net_names[net] for net in self.tainted if net not in self.driver)
            listed = ", ".join(f"{kind} {name}" for kind, name in bad[:SHOWN])
            raise CheckError(f"{self.path}: {len(bad)} compared items depend on undriven nets "
                             f"({', '.join(nets[:SHOWN])}): {listed}")

    def summary(self):
        kinds = Counter()
        for name, model in self.instance_cells.items():
            kinds[model.kind] += 1
        ties = sum(count for cell, count in self.cell_count.items() if cell.startswith("TIE"))
        return (f"{len(self.instance_cells)} cells ({kinds['ff']} flops, {kinds['latch']} latches, "
                f"{kinds['gate']} clock gates, {kinds['box']} macros, {kinds['comb']} combinational "
                f"of which {ties} tie cells and {len(self.clock_trees)} clock buffers and inverters), "
                f"{len(self.physical)} physical-only cells")

    # SIMULATION

    def simulate(self, values_of, width):
        values = [0] * len(self.net_names)
        mask = (1 << width) - 1
        values[1] = mask
        for net, key in self.variables.items():
            values[net] = values_of(key)
        for net, value in self.held.items():
            values[net] = mask if value else 0
        for function, inputs, output, instance in self.steps:
            values[output] = function(*[values[net] for net in inputs])
        self.values = values
        results = {}
        for key, item in self.items.items():
            if isinstance(item, str):
                results[key] = item
            else:
                results[key] = item[0](*[values[net] for net in item[1]])
        return results


def matches_any(bit, patterns):
    base = bit.split("[", 1)[0]
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


# PATTERNS

class Patterns:
    """Random values by variable name, so that both netlists see the same ones."""

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.forced = {}
        chooser = random.Random(f"{seed}:segments")
        self.segments = []
        for start in range(0, width, SEGMENT):
            shared = chooser.choice(DENSITIES) if chooser.random() < 0.5 else None
            self.segments.append((start, min(SEGMENT, width - start), shared))
        self.cache = {}

    def __call__(self, key):
        value = self.cache.get(key)
        if value is None:
            value = self.draw(key)
            self.cache[key] = value
        forced = self.forced.get(key)
        if forced is not None:
            keep, bits = forced
            value = (value & ~keep) | bits
        return value

    def draw(self, key):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
        generator = random.Random(int.from_bytes(digest, "little"))
        masks = defaultdict(int)
        for start, length, shared in self.segments:
            density = shared if shared is not None else generator.choice(DENSITIES)
            masks[density] |= ((1 << length) - 1) << start
        value = 0
        for density, mask in masks.items():
            value |= random_bits(generator, self.width, density) & mask
        return value


def random_bits(generator, width, density):
    draw = generator.getrandbits
    if density == 2:
        return draw(width)
    if density == 1:
        return draw(width) & draw(width)
    if density == 3:
        return draw(width) | draw(width)
    if density == 4:
        return draw(width) & draw(width) & draw(width) & draw(width)
    return draw(width) | draw(width) | draw(width) | draw(width)


# EXPRESSIONS

class Expression:
    def __init__(self, text, model, width):
        self.text = text
        self.model = model
        self.width = width
        try:
            self.code = compile(text, "<expr>", "eval")
        except SyntaxError as error:
            raise CheckError(f"cannot parse expression '{text}': {error.msg}")
        self.keys = {}
        for key, instance in model.storage_names.items():
            self.keys[key] = key
            self.keys[instance] = key
        self.buses = {}
        self.read = None
        self.namespace = self.build_namespace()

    def state_key(self, name):
        key = self.keys.get(plain(name))
        if key is None:
            raise CheckError(f"{self.model.path}: no register or clock gate named {name}")
        return key

    def bus(self, base, kind):
        names = self.buses.get((base, kind))
        if names is None:
            known = self.model.storage_names if kind == "state" else self.model.port_bits
            pattern = re.compile(re.escape(base) + r"\[(\d+)\]")
            names = {}
            for name in known:
                match = pattern.fullmatch(name)
                if match:
                    names[int(match.group(1))] = name
            if not names:
                raise CheckError(f"{self.model.path}: no bits of {base}")
            self.buses[(base, kind)] = names
        return names

    def build_namespace(self):
        expression = self

        def r(name):
            return expression.read("state", expression.state_key(name))

        def n(name):
            return expression.read("next", expression.state_key(name))

        def p(name):
            if name not in expression.model.port_bits:
                raise CheckError(f"{expression.model.path}: no port bit {name}")
            return expression.read("port", name)

        def m(name):
            return expression.read("macro", name)

        def w(name):
            return expression.read("net", name)

        def rbus(base):
            return sum(r(name) << index for index, name in expression.bus(base, "state").items())

        def nbus(base):
            return sum(n(name) << index for index, name in expression.bus(base, "state").items())

        def pbus(base):
            return sum(p(name) << index for index, name in expression.bus(base, "port").items())

        return {"r": r, "n": n, "p": p, "m": m, "w": w, "rbus": rbus, "nbus": nbus, "pbus": pbus,
                "__builtins__": {"int": int, "bool": bool, "abs": abs, "min": min, "max": max,
                                 "sum": sum, "all": all, "any": any, "range": range}}

    def value_once(self, read):
        self.read = read
        try:
            return eval(self.code, self.namespace)
        except CheckError:
            raise
        except Exception as error:
            raise CheckError(f"expression '{self.text}' failed: {error}")

    def find_references(self):
        # The variables are read off the calls in the expression, since a
        # trial run skips the calls behind a false "and".
        found = set()
        derived = False
        for node in ast.walk(ast.parse(self.text, mode="eval")):
            if not isinstance(node, ast.Call) or not isinstance(node.func, ast.Name):
                continue
            function = node.func.id
            if function not in self.namespace or function == "__builtins__":
                continue
            if len(node.args) != 1 or not isinstance(node.args[0], ast.Constant) \
                    or not isinstance(node.args[0].value, str):
                raise CheckError(f"expression '{self.text}': {function}() takes one quoted name")
            name = node.args[0].value
            if function in ("n", "nbus", "w"):
                derived = True
            elif function == "r":
                found.add(("state", self.state_key(name)))
            elif function == "rbus":
                found.update(("state", key) for key in self.bus(name, "state").values())
            elif function == "p":
                found.add(("port", name))
            elif function == "pbus":
                found.update(("port", key) for key in self.bus(name, "port").values())
            elif function == "m":
                found.add(("macro", name))
        return sorted(found), derived

    def force(self, patterns, every):
        """Makes the expression true on every `every`-th pattern by drawing its inputs again."""
        keys, derived = self.find_references()
        if derived or not keys:
            return 0
        generator = random.Random(f"{patterns.seed}:force:{self.text}")
        if len(keys) <= 16:
            choices = []
            for code in range(1 << len(keys)):
                trial = {key: (code >> index) & 1 for index, key in enumerate(keys)}
                if self.value_once(lambda kind, name: trial.get((kind, name), 0)):
                    choices.append(trial)
            if not choices:
                raise CheckError(f"the expression '{self.text}' is never true")

            def draw():
                return generator.choice(choices)
        else:
            def draw():
                for _ in range(4096):
                    trial = {key: generator.getrandbits(1) for key in keys}
                    if self.value_once(lambda kind, name: trial.get((kind, name), 0)):
                        return trial
                return None
        bits = {key: 0 for key in keys}
        keep = 0
        forced = 0
        for pattern in range(0, self.width, every):
            trial = draw()
            if trial is None:
                continue
            keep |= 1 << pattern
            forced += 1
            for key, bit in trial.items():
                if bit:
                    bits[key] |= 1 << pattern
        prefix = {"state": "state:", "port": "port:", "macro": "macro:"}
        for kind, name in keys:
            patterns.forced[prefix[kind] + name] = (keep, bits[(kind, name)])
        return forced

    def column(self, results, values):
        """Evaluates the expression on every pattern of a simulated model."""
        model = self.model
        nets = model.net_ids
        cache = {}

        def word(kind, name):
            value = cache.get((kind, name))
            if value is not None:
                return value
            if kind == "state":
                value = values[nets[f"<state {model.storage_names[name]}>"]]
            elif kind == "next":
                instance = model.storage_names[name]
                label = "enable" if model.storage[instance][0] == "gate" else "next state"
                if (label, name) not in results:
                    raise CheckError(f"{model.path}: {name} is not compared, so it has no next state")
                value = results[(label, name)]
            elif kind == "macro":
                net = next((net for net, key in model.variables.items() if key == "macro:" + name), None)
                if net is None:
                    raise CheckError(f"{model.path}: no macro output {name}")
                value = values[net]
            else:
                if name not in nets:
                    raise CheckError(f"{model.path}: no net {name}")
                value = values[nets[name]]
            cache[(kind, name)] = value
            return value

        column = []
        for pattern in range(self.width):
            column.append(self.value_once(lambda kind, name: (word(kind, name) >> pattern) & 1))
        return column


# COMMANDS

def build_models(arguments, paths):
    started = time.time()
    library = load_libraries(arguments.liberty or default_libraries())
    timings = [("Liberty", time.time() - started)]
    compiler = Compiler(arguments.patterns)
    held = {}
    for text in arguments.hold or HELD_PORTS:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold takes PORT=0 or PORT=1, not '{text}'")
        held[name] = int(value)
    scan_ports = arguments.scan_port or SCAN_PORTS
    models = {}
    result = []
    for path in paths:
        started = time.time()
        netlist = Netlist(path)
        model = Model(netlist, library, models, compiler, scan_ports, held)
        model.check_undriven()
        result.append(model)
        timings.append((f"read {path}", time.time() - started))
    return result, timings


def describe(kind, name):
    labels = {"next state": "register", "enable": "clock gate", "clear": "register clear",
              "preset": "register preset", "clock": "clock of", "macro input": "macro input",
              "output": "output"}
    return f"{labels.get(kind, kind)} {name}"


def compare(arguments, report):
    (left, right), timings = build_models(arguments, [arguments.left, arguments.right])
    started = time.time()
    patterns = Patterns(arguments.patterns, arguments.seed)
    forced = 0
    if arguments.focus:
        forced = Expression(arguments.focus, left, arguments.patterns).force(patterns, 2)
        if not forced:
            raise CheckError("--focus takes an expression of stored values, ports and macro outputs only")
    left_results = left.simulate(patterns, arguments.patterns)
    right_results = right.simulate(patterns, arguments.patterns)
    timings.append(("simulate both", time.time() - started))

    differing = []
    for key in sorted(set(left_results) & set(right_results)):
        first, second = left_results[key], right_results[key]
        if isinstance(first, str) or isinstance(second, str):
            if first != second:
                differing.append((key, f"{first} against {second}"))
        elif first != second:
            count = (first ^ second).bit_count()
            differing.append((key, f"differs on {count} of {arguments.patterns} patterns"))
    left_only = sorted(set(left_results) - set(right_results))
    right_only = sorted(set(right_results) - set(left_results))
    left_inputs = {bit for bit, direction in left.port_bits.items() if direction == "input"}
    right_inputs = {bit for bit, direction in right.port_bits.items() if direction == "input"}
    scan_ports = arguments.scan_port or SCAN_PORTS
    left_only += [("input", bit) for bit in sorted(left_inputs - right_inputs) if not matches_any(bit, scan_ports)]
    right_only += [("input", bit) for bit in sorted(right_inputs - left_inputs) if not matches_any(bit, scan_ports)]

    counts = Counter(kind for kind, name in set(left_results) & set(right_results))
    write = report.append
    write(f"netlist comparison ({arguments.command})")
    write(f"left:  {left.path}")
    write(f"       {left.summary()}")
    write(f"right: {right.path}")
    write(f"       {right.summary()}")
    write(f"patterns: {arguments.patterns} random, seed {arguments.seed}, same values for variables of the same name")
    if arguments.focus:
        write(f"focus: {arguments.focus} (made true on {forced} patterns)")
    write("")
    write("EXCLUDED BY RULE")
    write("  Scan ports are not compared. The held ports below are constant, so scan flops load D and the")
    write("  scan chain has no effect. Spare cells (storage cells with every input tied and no load) have no")
    write("  partner by design. Tie cells, buffers and inverters (clock tree and hold buffers among them)")
    write("  and physical-only cells yield no item of their own: they are simulated where they carry logic,")
    write("  and a clock is compared by its source, found through buffers and inverters.")
    for side, model in (("left", left), ("right", right)):
        for group in ("held ports", "scan ports", "spare cells"):
            names = model.excluded.get(group, [])
            if names:
                write(f"  {side} {group} ({len(names)}): {compact(names)}")
        physical = Counter(cell for name, cell in model.physical)
        if physical:
            write(f"  {side} physical-only cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(physical.items())))
        if model.undriven_inputs:
            write(f"  {side} open input pins outside compared logic ({len(model.undriven_inputs)}): "
                  f"{compact(model.undriven_inputs)}")
    write("")
    write("COMPARED ITEMS")
    for kind in ("next state", "enable", "macro input", "output", "clock", "clear", "preset"):
        if counts[kind]:
            write(f"  {counts[kind]:6d} {kind}")
    write("")
    write(f"DIFFERENCES ({len(differing)})")
    for (kind, name), text in differing:
        write(f"  {describe(kind, name)}: {text}")
    write("")
    write(f"ON ONE SIDE ONLY ({len(left_only) + len(right_only)})")
    for key in left_only:
        write(f"  left only:  {describe(*key)}")
    for key in right_only:
        write(f"  right only: {describe(*key)}")
    write("")
    write("RUN TIME")
    for label, seconds in timings:
        write(f"  {seconds:6.1f} s  {label}")
    problems = len(differing) + len(left_only) + len(right_only)
    if arguments.command == "same":
        verdict = "SAME" if problems == 0 else "DIFFERENT"
        write(f"RESULT {verdict}: {len(differing)} differences, {len(left_only) + len(right_only)} items on one side only, "
              f"{arguments.patterns} patterns")
        return 0 if problems == 0 else 1
    write(f"RESULT: {len(differing)} differences, {len(left_only) + len(right_only)} items on one side only, "
          f"{arguments.patterns} patterns")
    return 0


def compact(names, limit=60):
    shown = ", ".join(names[:limit])
    return shown + (f", and {len(names) - limit} more" if len(names) > limit else "")


def find(arguments, report):
    (model,), timings = build_models(arguments, [arguments.netlist])
    started = time.time()
    patterns = Patterns(arguments.patterns, arguments.seed)
    expression = Expression(arguments.expr, model, arguments.patterns)
    forced = expression.force(patterns, 2)
    results = model.simulate(patterns, arguments.patterns)
    column = expression.column(results, model.values)
    target = sum(int(bool(bit)) << index for index, bit in enumerate(column))
    ones = target.bit_count()
    mask = (1 << arguments.patterns) - 1
    write = report.append
    write(f"nets equal to an expression")
    write(f"netlist: {model.path}")
    write(f"         {model.summary()}")
    write(f"expression: {arguments.expr}")
    write(f"patterns: {arguments.patterns}, seed {arguments.seed}; the expression is true on {ones}"
          + (f" ({forced} patterns drawn to make it true)" if forced else ""))
    if ones in (0, arguments.patterns):
        raise CheckError(f"the expression is constant {int(bool(ones))} on every pattern, so no net can be told apart")
    found = []
    for net, value in enumerate(model.values):
        name = model.net_names[net]
        if name.startswith("<"):
            continue
        if value == target:
            found.append((name, "equal", net))
        elif value == target ^ mask:
            found.append((name, "complement", net))
    write(f"MATCHING NETS ({len(found)})")
    for name, relation, net in sorted(found):
        driver = model.driver.get(net)
        if driver is None:
            source = "undriven"
        elif driver[0] is None:
            source = driver[1]
        else:
            cell = model.instance_cells.get(driver[0])
            source = f"{driver[0]}/{driver[1]} ({cell.name if cell else driver[0]})"
        write(f"  {relation:10s} {name}  driven by {source}, {model.loads[net]} loads")
    timings.append(("simulate and search", time.time() - started))
    write("RUN TIME")
    for label, seconds in timings:
        write(f"  {seconds:6.1f} s  {label}")
    write(f"RESULT: {sum(1 for item in found if item[1] == 'equal')} nets equal and "
          f"{sum(1 for item in found if item[1] == 'complement')} complementary to the expression")
    return 0


def evaluate(arguments, report):
    (model,), timings = build_models(arguments, [arguments.netlist])
    started = time.time()
    patterns = Patterns(arguments.patterns, arguments.seed)
    results = model.simulate(patterns, arguments.patterns)
    values = Expression(arguments.expr, model, arguments.patterns).column(results, model.values)
    groups = [None] * arguments.patterns
    if arguments.by:
        groups = Expression(arguments.by, model, arguments.patterns).column(results, model.values)
    table = defaultdict(Counter)
    for group, value in zip(groups, values):
        table[group][value] += 1
    write = report.append
    write(f"expression values over random patterns")
    write(f"netlist: {model.path}")
    write(f"expression: {arguments.expr}")
    if arguments.by:
        write(f"grouped by: {arguments.by}")
    write(f"patterns: {arguments.patterns}, seed {arguments.seed}")
    for group in sorted(table, key=lambda item: (item is None, item)):
        counts = ", ".join(f"{format_value(value)}: {count}" for value, count in sorted(table[group].items()))
        write(f"  {'' if group is None else format_value(group) + ' -> '}{counts}")
    timings.append(("simulate and evaluate", time.time() - started))
    write("RUN TIME")
    for label, seconds in timings:
        write(f"  {seconds:6.1f} s  {label}")
    write(f"RESULT: {len(table)} groups, {len({value for counts in table.values() for value in counts})} distinct values")
    return 0


def format_value(value):
    if isinstance(value, bool):
        return str(int(value))
    if isinstance(value, int) and value > 9:
        return f"{value} (0x{value:X})"
    return str(value)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the next-state functions of two flat gate-level netlists by random "
                    "simulation, or finds nets that carry a given function.",
        epilog=EXPRESSION_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("-o", "--output", help="report file (the report goes to standard output without it)")
    common.add_argument("--patterns", type=int, default=DEFAULT_PATTERNS, help="random patterns (default %(default)s)")
    common.add_argument("--seed", type=int, default=1)
    common.add_argument("--liberty", action="append",
                        help="Liberty file, repeatable (default: the SS libraries of the kit, R, L and SL, and the SRAM macros)")
    common.add_argument("--hold", action="append", metavar="PORT=VALUE",
                        help=f"input held constant, repeatable (default: {' '.join(HELD_PORTS)})")
    common.add_argument("--scan-port", action="append", metavar="PATTERN",
                        help=f"port name (glob, without bit index) left out of the comparison, repeatable "
                             f"(default: {' '.join(SCAN_PORTS)})")
    for name, text in (("diff", "list the differences between two netlists"),
                       ("same", "exit 1 when two netlists differ")):
        command = commands.add_parser(name, parents=[common], help=text, epilog=EXPRESSION_HELP,
                                      formatter_class=argparse.RawDescriptionHelpFormatter)
        command.add_argument("left")
        command.add_argument("right")
        command.add_argument("--focus", metavar="EXPR",
                             help="make EXPR true on every second pattern, to exercise a rare condition")
    command = commands.add_parser("find", parents=[common], help="nets equal to an expression or its complement",
                                  epilog=EXPRESSION_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    command.add_argument("netlist")
    command.add_argument("--expr", required=True)
    command = commands.add_parser("eval", parents=[common], help="value counts of an expression",
                                  epilog=EXPRESSION_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    command.add_argument("netlist")
    command.add_argument("--expr", required=True)
    command.add_argument("--by", help="expression whose values group the counts")
    arguments = parser.parse_args()
    if arguments.patterns < 64:
        parser.error("--patterns must be at least 64")

    report = []
    started = time.time()
    try:
        action = {"diff": compare, "same": compare, "find": find, "eval": evaluate}[arguments.command]
        status = action(arguments, report)
    except CheckError as error:
        report.append(f"NETLIST CHECK ERROR: {error}")
        status = 2
    report.append(f"total {time.time() - started:.1f} s, exit {status}")
    text = "\n".join(report) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
        for line in report:
            if line.startswith(("RESULT", "NETLIST CHECK ERROR", "total")):
                print(line)
    else:
        sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
