#!/usr/bin/env python3
import hashlib
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
ANONYMOUS = re.compile(r"^_\d+_$")


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.buses = set()
        self.functions = {}
        self.sequential = False
        self.controls = set()
        self.block = False


def read_liberty(path, cells):
    cell = None
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    stack.append(("cell", [name]))
                elif kind in ("pin", "bus") and cell is not None:
                    names = [n.strip() for n in name.split(",")]
                    if kind == "bus":
                        cell.buses.update(names)
                    # a pin inside a bus takes the bus's direction
                    if stack and stack[-1][0] == "bus":
                        names = []
                    stack.append((kind, names))
                else:
                    if kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    stack.append((kind, []))
                text = text[group.end():]
            if cell is not None and stack:
                kind, names = stack[-1]
                direction = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if direction and kind in ("pin", "bus"):
                    for name in names:
                        if direction.group(1) == "output":
                            cell.outputs.append(name)
                        elif direction.group(1) in ("input", "inout"):
                            cell.inputs.append(name)
                function = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if function and kind == "pin":
                    for name in names:
                        cell.functions[name] = function.group(1)
                if re.match(r"(pad_cell|is_macro_cell)\s*:\s*true", text) and kind == "cell":
                    cell.block = True
                if re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell.sequential = True
                control = re.match(r"(clocked_on|clear|preset|enable)\s*:\s*\"([^\"]*)\"", text)
                if control and kind in ("ff", "latch"):
                    cell.controls.update(re.findall(r"[A-Za-z_]\w*", control.group(2)))
            for char in text:
                if char == "{":
                    stack.append(("", []))
                elif char == "}" and stack:
                    kind, names = stack.pop()
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        for pin, function in cell.functions.items():
            if re.search(r"\bI?QN?\b|int_", function):
                cell.sequential = True
    return cells


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "v[%r]" % pin, expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


class Netlist:
    def __init__(self, path, library, prefix=""):
        self.prefix = prefix
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        self.position = 0
        self.library = library
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.parent = {}
        self.names = {}
        self.parse()
        self.index()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError("expected %s, found %s at token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits_of(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        self.take()
        constant = re.match(r"(\d+)'([bhdo])(.+)", token)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            digits = re.sub(r"[xXzZ]", "0", digits)
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return ["1'%d" % ((value >> i) & 1) for i in range(size - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits_of(token, (msb, lsb))
            self.take("]")
            return ["%s[%d]" % (token, msb)]
        if token in self.vectors:
            return self.bits_of(token, self.vectors[token])
        return [token]

    def parse(self):
        self.take("module")
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()
                    if span is not None:
                        self.vectors[name] = span
                    bits = self.bits_of(name, span)
                    if token == "input":
                        self.inputs += bits
                    elif token == "output":
                        self.outputs += bits
                    if self.take() == ";":
                        break
            elif token == "assign":
                self.ports = set(self.inputs + self.outputs)
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    connections[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.cells[name] = (token, connections)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant or a port names the net
        if b.startswith("1'") or (b in self.ports and not a.startswith("1'")):
            a, b = b, a
        self.parent[b] = a

    def pin_bits(self, cell_type, pin, bits):
        cell = self.library.get(cell_type)
        if len(bits) == 1 and (cell is None or pin not in cell.buses):
            return [(pin, bits[0])]
        return [("%s[%d]" % (pin, len(bits) - 1 - i), bit) for i, bit in enumerate(bits)]

    def index(self):
        self.driver = {}
        self.loads = {}
        self.pins = {}
        for name, (cell_type, connections) in self.cells.items():
            cell = self.library.get(cell_type)
            if cell is None:
                raise SystemExit("netlist_patch: no Liberty view for %s (%s)" % (cell_type, name))
            pins = {}
            for pin, bits in connections.items():
                for pin_bit, bit in self.pin_bits(cell_type, pin, bits):
                    net = self.find(bit)
                    pins[pin_bit] = net
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = pins

    def kind(self, name):
        cell = self.library[self.cells[name][0]]
        if cell.block:
            return "block"
        if cell.functions and not cell.sequential and cell.outputs and \
                all(pin in cell.functions for pin in cell.outputs):
            return "gate"
        if cell.sequential and any(re.search(r"\bI?QN?\b", f) for f in cell.functions.values()):
            return "register"
        return "block"

    def key(self, name):
        return self.names.get(name, self.prefix + name)

    def output_nets(self, name):
        cell = self.library[self.cells[name][0]]
        return [self.pins[name][pin] for pin in cell.outputs if pin in self.pins[name]]


# SIMULATION
# Every register, block output and input port takes a random word named after it, the gates
# are evaluated, and pins whose words differ between the netlists carry changed logic. A quarter
# of the bits lean to 0 and a quarter to 1, so that wide decodes and compares are exercised too.

def random_word(label):
    words = []
    for part in range(6):
        digest = b""
        counter = 0
        while len(digest) * 8 < WIDTH:
            digest += hashlib.sha256(("%s/%d/%d" % (label, part, counter)).encode()).digest()
            counter += 1
        words.append(int.from_bytes(digest, "little") & MASK)
    quarter = WIDTH // 4
    low = (1 << quarter) - 1
    lean_0 = words[1] & words[2] & words[3] & (low << quarter)
    lean_1 = (words[3] | words[4] | words[5]) & (low << 2 * quarter)
    return (words[0] & (MASK ^ (low << quarter) ^ (low << 2 * quarter))) | lean_0 | lean_1


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.functions = {}

    def value(self, net):
        netlist = self.netlist
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            if current == "1'0":
                self.values[current] = 0
            elif current == "1'1":
                self.values[current] = MASK
            elif current not in netlist.driver:
                self.values[current] = random_word("port " + current)
            else:
                name, pin = netlist.driver[current]
                if netlist.kind(name) != "gate":
                    self.values[current] = random_word("%s/%s" % (netlist.key(name), pin))
                else:
                    cell_type, _ = netlist.cells[name]
                    cell = netlist.library[cell_type]
                    missing = [n for p, n in netlist.pins[name].items()
                               if p in cell.inputs and n not in self.values]
                    if missing:
                        pending += missing
                        continue
                    function = self.functions.get((cell_type, pin))
                    if function is None:
                        function = compile_function(cell.functions[pin], cell.inputs)
                        self.functions[(cell_type, pin)] = function
                    inputs = {p: self.values[n] for p, n in netlist.pins[name].items() if p in cell.inputs}
                    for p in cell.inputs:
                        inputs.setdefault(p, 0)
                    self.values[current] = function(inputs)
            pending.pop()
        return self.values[net]


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    return "{%s}" % text


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: netlist_patch.py FROZEN.v PATCHED.v PATCH.tcl LIBERTY...")
    frozen_path, patched_path, output_path = sys.argv[1:4]
    library = {}
    for path in sys.argv[4:]:
        read_liberty(path, library)
    frozen = Netlist(frozen_path, library)
    patched = Netlist(patched_path, library, "patched ")

    # REGISTER MATCHING
    # Registers and blocks pair by instance name, then by output net, then by the logic at their
    # inputs. The last also pairs a new register with the frozen one that synthesis merged it with.
    frozen_cells = {n for n in frozen.cells if frozen.kind(n) != "gate"}
    patched_cells = {n for n in patched.cells if patched.kind(n) != "gate"}
    for name in patched_cells & frozen_cells:
        if not ANONYMOUS.match(name):
            patched.names[name] = name
    by_output = {}
    for name in frozen_cells - set(patched.names.values()):
        for net in frozen.output_nets(name):
            if not ANONYMOUS.match(net):
                by_output[net] = name
    for name in patched_cells - set(patched.names):
        for net in patched.output_nets(name):
            if net in by_output and frozen.cells[by_output[net]][0] == patched.cells[name][0]:
                patched.names[name] = by_output.pop(net)
                break

    def signature(netlist, simulation, name):
        cell_type, _ = netlist.cells[name]
        cell = library[cell_type]
        return (cell_type,) + tuple(sorted((pin, simulation.value(net)) for pin, net in netlist.pins[name].items()
                                           if pin in cell.inputs))

    while True:
        frozen_sim = Simulation(frozen)
        patched_sim = Simulation(patched)
        signatures = {}
        for name in frozen_cells:
            if frozen.kind(name) == "register":
                signatures.setdefault(signature(frozen, frozen_sim, name), []).append(name)
        found = 0
        for name in sorted(patched_cells - set(patched.names)):
            if patched.kind(name) != "register":
                continue
            match = signatures.get(signature(patched, patched_sim, name), [])
            if len(match) == 1:
                patched.names[name] = match[0]
                found += 1
        if not found:
            break

    patched_keys = {patched.key(name): name for name in patched_cells}
    report = []
    for name, frozen_name in sorted(patched.names.items()):
        if name != frozen_name:
            report.append("register %s is the frozen %s" % (name, frozen_name))

    # SINKS
    # Register and block inputs and output ports of the patched netlist whose logic is new or
    # differs from the frozen netlist's
    changed = []
    new_registers = []
    for key, name in sorted(patched_keys.items()):
        kind = patched.kind(name)
        cell_type, _ = patched.cells[name]
        cell = library[cell_type]
        if key not in frozen_cells:
            if kind != "register":
                raise SystemExit("netlist_patch: new block %s (%s) is not handled" % (name, cell_type))
            new_registers.append(name)
            continue
        frozen_name = key
        for pin, net in sorted(patched.pins[name].items()):
            if pin in cell.outputs:
                continue
            frozen_net = frozen.pins[frozen_name].get(pin)
            if frozen_net is None:
                changed.append((frozen_name, pin, net))
                continue
            if patched_sim.value(net) != frozen_sim.value(frozen_net):
                changed.append((frozen_name, pin, net))
    for name in sorted(frozen_cells):
        if name not in patched_keys:
            report.append("register or block %s is gone from the patched netlist and stays" % name)
    for port in patched.outputs:
        net = patched.find(port)
        if port in frozen.outputs and patched_sim.value(net) != frozen_sim.value(frozen.find(port)):
            report.append("output port %s changed, which is not handled" % port)

    # EQUIVALENT PINS
    # A net of the patched netlist that drives register or block pins of the frozen netlist
    # directly, with the same logic, reaches those pins in the layout too, through its buffer or
    # clock tree. The script takes the nearest copy of the signal that has a free load.
    def equivalents(net, kinds=("register", "block")):
        pins = []
        for name, pin in patched.loads.get(net, []):
            if patched.kind(name) not in kinds:
                continue
            frozen_name = patched.key(name)
            if frozen_name not in frozen_cells:
                continue
            frozen_net = frozen.pins[frozen_name].get(pin)
            if frozen_net is not None and frozen_sim.value(frozen_net) == patched_sim.value(net):
                pins.append((db_name(frozen_name), pin))
        return pins

    taps = []
    tapped = {}
    def tap(driver, net, kinds=("register", "block")):
        if (driver, net) not in tapped:
            taps.append((driver, equivalents(net, kinds)))
            tapped[(driver, net)] = "tap %d" % (len(taps) - 1)
        return tapped[(driver, net)]

    # CONE COPY
    # A cone ends at a register, block output or input port of the frozen netlist, or at a
    # constant. Buffers are passed through.
    def source_of(net):
        while net in patched.driver:
            name, pin = patched.driver[net]
            cell_type, _ = patched.cells[name]
            if patched.kind(name) == "gate" and re.match(r"^sg13g2_buf_\d+$", cell_type):
                net = patched.pins[name]["A"]
                continue
            break
        return net

    gates = []
    nets = {}
    def realize(net):
        net = source_of(net)
        if net in nets:
            return nets[net]
        if net in ("1'0", "1'1"):
            reference = "constant %s" % net[-1]
        elif net not in patched.driver:
            if net not in frozen.inputs:
                raise SystemExit("netlist_patch: undriven net %s in a cone" % net)
            reference = "port %s" % tcl(net)
        else:
            name, pin = patched.driver[net]
            kind = patched.kind(name)
            key = patched.key(name)
            if kind != "gate" and key in frozen_cells:
                reference = tap((db_name(key), pin), net)
            elif kind == "register":
                reference = "register %s %s" % (tcl(db_name(name)), pin)
            else:
                index = len(gates)
                nets[net] = "new %d" % index
                cell_type, _ = patched.cells[name]
                cell = library[cell_type]
                gates.append(None)
                inputs = [(p, realize(n)) for p, n in sorted(patched.pins[name].items()) if p in cell.inputs]
                gates[index] = (cell_type, pin, inputs, net)
                return nets[net]
        nets[net] = reference
        return reference

    sinks = []
    for name, pin, net in changed:
        sinks.append((db_name(name), pin, realize(net)))
        report.append("pin %s/%s takes new logic" % (name, pin))

    # NEW REGISTERS
    # Clock, clear and preset come from the copies of those nets that the frozen registers
    # already use, so no clock tree or reset logic is copied.
    registers = []
    for name in new_registers:
        cell_type, _ = patched.cells[name]
        cell = library[cell_type]
        connections = []
        for pin, net in sorted(patched.pins[name].items()):
            if pin in cell.outputs:
                connections.append((pin, "output", net))
            elif pin in cell.controls and equivalents(net, ("register",)):
                connections.append((pin, tap(None, net, ("register",)), net))
            else:
                connections.append((pin, realize(net), net))
        registers.append((name, cell_type, connections))

    # OUTPUT
    with open(output_path, "w") as out:
        out.write("set ::patch_gates {\n")
        for index, (cell_type, pin, inputs, net) in enumerate(gates):
            out.write("  {%d %s %s {%s} %s}\n" % (index, cell_type, pin,
                      " ".join("{%s {%s}}" % (p, r) for p, r in inputs), tcl(db_name(net))))
        out.write("}\n")
        out.write("set ::patch_registers {\n")
        for name, cell_type, connections in registers:
            out.write("  {%s %s {%s}}\n" % (tcl(db_name(name)), cell_type,
                      " ".join("{%s {%s} %s}" % (p, r, tcl(db_name(n))) for p, r, n in connections)))
        out.write("}\n")
        out.write("set ::patch_sinks {\n")
        for name, pin, reference in sinks:
            out.write("  {%s %s {%s}}\n" % (tcl(name), tcl(pin), reference))
        out.write("}\n")
        out.write("set ::patch_taps {\n")
        for driver, pins in taps:
            driver_text = "{%s %s}" % (tcl(driver[0]), driver[1]) if driver else "{}"
            out.write("  {%s {%s}}\n" % (driver_text, " ".join("{%s %s}" % (tcl(n), p) for n, p in pins)))
        out.write("}\n")
        out.write("set ::patch_report {\n")
        for line in report:
            out.write("  %s\n" % tcl(line))
        out.write("}\n")
    print("netlist patch: %d new registers, %d new gates, %d changed pins of frozen cells, %d taps"
          % (len(registers), len(gates), len(sinks), len(taps)))
    for line in report:
        print("netlist patch: " + line)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
