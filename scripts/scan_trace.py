#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in to scan_out."""

import os
import re
import sys
from collections import Counter, defaultdict, deque
from fnmatch import fnmatchcase

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread

# Cell classes of ASAP7
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
FALLING_FLOP = re.compile(r"^(SDFL|DFFL)")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

CONST0, CONST1, CONSTX = 0, 1, 2

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision"}


def tokens_of(path):
    if not os.path.isfile(path):
        raise defread.ReadError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise defread.ReadError(f"{path}: unexpected text {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "number":
            value = re.sub(r"\s+", "", value)
        yield value


def constant_bits(text):
    """Bits of a Verilog number, most significant first; x and z both read as unknown."""
    if "'" not in text:
        value = int(text)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if width is None:
        value = int(digits)
        bits = [CONST1 if value >> bit & 1 else CONST0 for bit in range(63, -1, -1)]
    else:
        for digit in digits:
            if digit in "xz?":
                bits += [CONSTX] * width
            else:
                value = int(digit, 16)
                bits += [CONST1 if value >> bit & 1 else CONST0 for bit in range(width - 1, -1, -1)]
    if size:
        size = int(size)
        bits = [CONST0] * max(0, size - len(bits)) + bits[-size:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise defread.ReadError(f"{self.path}: text ends early")
        if expected is not None and token != expected:
            raise defread.ReadError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A connection as a list of bits, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            bits = self.expression_list("}")
            self.take("}")
            return bits
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return [("const", bit) for bit in constant_bits(token)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(token, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(token, high)]
        return [(token, None)]

    def expression_list(self, end):
        bits = []
        while self.peek() != end:
            bits += self.expression()
            if self.peek() == ",":
                self.take(",")
        return bits

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                modules[module.name] = module
            elif token in ("primitive", "package", "interface", "class"):
                while self.take() != "end" + token:
                    pass
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        if self.peek() == "(":
            self.take("(")
            direction, span = None, None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction, span = token, None
                elif token in ("wire", "logic", "reg", "signed"):
                    continue
                elif token == "[":
                    self.position -= 1
                    span = self.range_()
                elif token == ",":
                    continue
                else:
                    module.ports.append(token)
                    if direction:
                        module.directions[token] = direction
                        module.ranges[token] = span
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif token in SKIPPED:
                self.skip_statement()
            elif token == "specify":
                while self.take() != "endspecify":
                    pass
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        names = []
        while True:
            token = self.take()
            if token == ";":
                break
            if token in ("wire", "reg", "logic", "signed"):
                continue
            if token == "[":
                self.position -= 1
                span = self.range_()
            elif token != ",":
                names.append(token)
        for name in names:
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("const", CONST1 if kind == "supply1" else CONST0)]))

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        if self.peek() == "[":
            raise defread.ReadError(f"{self.path}: instance array {name} of {master} is not read")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                raise defread.ReadError(f"{self.path}: instance {name} of {master} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Design:
    """The netlist flattened to kit cells and macros, with nets as integers."""

    def __init__(self, modules, top, library):
        if top not in modules:
            raise defread.ReadError(f"module {top} is not defined in the netlist")
        self.modules = modules
        self.library = library
        self.parent = [CONST0, CONST1, CONSTX]
        self.net_names = ["1'b0", "1'b1", "1'bx"]
        self.cells = []
        self.port_bits = {}
        self.port_direction = {}
        self.bus_pins = {}
        module = modules[top]
        bindings = {}
        for port in module.ports:
            for bit in self.bits_of(module, port):
                net = self.new_net(self.bit_name(bit))
                bindings[bit] = net
                self.port_bits[self.bit_name(bit)] = net
                self.port_direction[self.bit_name(bit)] = module.directions.get(port, "input")
        self.elaborate(module, "", bindings)
        self.port_bits = {name: self.find(net) for name, net in self.port_bits.items()}
        for cell in self.cells:
            cell.pins = {pin: self.find(net) for pin, net in cell.pins.items()}

    @staticmethod
    def bit_name(bit):
        name, index = bit
        return name if index is None else f"{name}[{index}]"

    @staticmethod
    def bits_of(module, name):
        span = module.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.net_names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second < first:
            first, second = second, first
        self.parent[second] = first

    def master_pins(self, master):
        """Pins of a kit cell or macro, with buses as lists of bit names, most significant first."""
        if master in self.bus_pins:
            return self.bus_pins[master]
        macro = self.library.macros.get(master)
        if macro is None:
            raise defread.ReadError(f"{master} is neither a module of the netlist nor a cell of the LEFs")
        buses = defaultdict(list)
        for pin in macro.pins:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
            else:
                buses[pin] = None
        pins = {}
        for name, indices in buses.items():
            pins[name] = [name] if indices is None else [f"{name}[{index}]" for index in sorted(indices, reverse=True)]
        self.bus_pins[master] = pins
        return pins

    def elaborate(self, module, prefix, bindings):
        local = dict(bindings)

        def net_of(bit):
            if bit[0] == "const":
                return bit[1]
            key = bit
            if key not in local:
                span = module.ranges.get(bit[0])
                if bit[1] is None and span is not None:
                    raise defread.ReadError(f"bus {bit[0]} of {module.name} used as one bit")
                local[key] = self.new_net(prefix + self.bit_name(bit))
            return local[key]

        def expand(bits):
            whole = []
            for bit in bits:
                if bit[0] != "const" and bit[1] is None and module.ranges.get(bit[0]) is not None:
                    whole += self.bits_of(module, bit[0])
                else:
                    whole.append(bit)
            return whole

        for left, right in module.assigns:
            left, right = expand(left), expand(right)
            for index in range(1, min(len(left), len(right)) + 1):
                self.union(net_of(left[-index]), net_of(right[-index]))

        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_bindings = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise defread.ReadError(f"{path}: {master} has no port {pin}")
                    bits = expand(bits)
                    targets = self.bits_of(child, pin)
                    for index in range(1, min(len(bits), len(targets)) + 1):
                        child_bindings[targets[-index]] = net_of(bits[-index])
                self.elaborate(child, path + "/", child_bindings)
                continue
            pins = self.master_pins(master)
            cell = Cell(path, master)
            for pin, bits in connections.items():
                if pin not in pins:
                    raise defread.ReadError(f"{path}: {master} has no pin {pin}")
                bits = expand(bits)
                targets = pins[pin]
                for index in range(1, min(len(bits), len(targets)) + 1):
                    cell.pins[targets[-index]] = net_of(bits[-index])
            self.cells.append(cell)


class Connectivity:
    def __init__(self, design):
        self.design = design
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_of_net = defaultdict(list)
        for cell in design.cells:
            macro = design.library.macros[cell.master]
            for pin, net in cell.pins.items():
                direction = macro.pins[pin].direction
                if direction == "OUTPUT":
                    self.drivers[net].append((cell, pin))
                elif direction == "INPUT":
                    self.loads[net].append((cell, pin))
        for name, net in design.port_bits.items():
            self.port_of_net[net].append(name)

    def driver(self, net):
        """The one source of a net: a cell pin, an input port or a constant."""
        if net in (CONST0, CONST1, CONSTX):
            return ("const", net)
        cells = self.drivers.get(net, [])
        ports = [name for name in self.port_of_net.get(net, []) if self.design.port_direction[name] == "input"]
        if len(cells) + len(ports) != 1:
            return ("none" if not cells and not ports else "several", None)
        return ("port", ports[0]) if ports else ("cell", cells[0])


def pin_named(cell, *names):
    for name in names:
        if name in cell.pins:
            return name
    return None


class Tracer:
    def __init__(self, connectivity, scan_out):
        self.net = connectivity
        self.scan_out = scan_out
        self.sources = {}

    def source(self, net):
        """Where a clock or enable net comes from, through buffers, inverters and clock gates."""
        if net in self.sources:
            return self.sources[net]
        start = net
        inverted = False
        seen = set()
        path = []
        while True:
            if net in seen:
                result = ("loop", None, inverted, path)
                break
            seen.add(net)
            kind, what = self.net.driver(net)
            if kind == "port":
                result = ("port", what, inverted, path)
                break
            if kind != "cell":
                result = (kind, what, inverted, path)
                break
            cell, pin = what
            if BUFFER.match(cell.master) or INVERTER.match(cell.master):
                inverted ^= bool(INVERTER.match(cell.master))
                net = cell.pins.get("A")
            elif CLOCK_GATE.match(cell.master) and pin == "GCLK":
                path = path + [cell.name]
                net = cell.pins.get("CLK")
            else:
                result = ("cell", f"{cell.master} {cell.name}/{pin}", inverted, path)
                break
            if net is None:
                result = ("none", None, inverted, path)
                break
        self.sources[start] = result
        return result

    def clock_of(self, cell):
        kind, what, inverted, gates = self.source(cell.pins.get("CLK", CONSTX))
        if kind != "port":
            return f"unclocked ({kind} {what or ''})".rstrip()
        falling = inverted ^ bool(FALLING_FLOP.match(cell.master))
        if LATCH.match(cell.master):
            opens_high = cell.master.startswith("DHL") ^ inverted
            text = f"{what} latch open {'high' if opens_high else 'low'}"
        else:
            text = f"{what} {'falling' if falling else 'rising'}"
        return text + (" gated" if gates else "")

    def next_elements(self, net):
        """Chain loads of a net, found through buffers and inverters: scan inputs, lockup latches and
        scan_out ports, each with the number of inversions on the way."""
        found = []
        queue = deque([(net, 0, [])])
        seen = {net}
        while queue:
            current, inversions, via = queue.popleft()
            for port in self.net.port_of_net.get(current, []):
                if re.match(rf"^{re.escape(self.scan_out)}(\[\d+\])?$", port):
                    found.append(("port", port, inversions, via))
            for cell, pin in self.net.loads.get(current, []):
                if SCAN_FLOP.match(cell.master) and pin == "SI":
                    found.append(("flop", cell, inversions, via))
                elif LATCH.match(cell.master) and pin == "D":
                    found.append(("latch", cell, inversions, via))
                elif (BUFFER.match(cell.master) or INVERTER.match(cell.master)) and pin == "A":
                    output = cell.pins.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + bool(INVERTER.match(cell.master)), via + [cell]))
        return found

    def chain(self, start_port):
        """Follow one chain; gives its elements and the fault that stopped it, if any."""
        elements = []
        inversions = 0
        net = self.net.design.port_bits[start_port]
        visited = set()
        while True:
            found = self.next_elements(net)
            if not found:
                last = f" after {elements[-1][1].name}" if elements else ""
                return elements, inversions, None, f"ends at net {self.net.design.net_names[net]}{last}"
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                return elements, inversions, None, f"forks into {names}"
            kind, target, passed, via = found[0]
            inversions += passed
            for cell in via:
                elements.append(("buffer" if BUFFER.match(cell.master) else "inverter", cell))
            if kind == "port":
                return elements, inversions, target, None
            if target.name in visited:
                return elements, inversions, None, f"loops back to {target.name}"
            visited.add(target.name)
            elements.append((kind, target))
            output = pin_named(target, "QN", "Q") if kind == "flop" else "Q"
            if output not in target.pins:
                return elements, inversions, None, f"{target.name} has no {output} connection"
            inversions += output == "QN"
            net = target.pins[output]


def plan_text(netlist, chains):
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b1" if chain["inversions"] % 2 else "1'b0" for chain in chains)
    return "\n".join([
        f"// Scan chains of {netlist}, written by scripts/scan_trace.py",
        "package scan_plan;",
        f"  localparam int SCAN_CHAINS = {len(chains)};",
        f"  localparam int SCAN_LONGEST = {longest};",
        f"  localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};",
        f"  localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};",
        "endpackage",
        "",
    ])


def run():
    parser = defread.Arguments(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (the kit's and views/ by default)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--unscanned", nargs="*", default=[],
                        help="instance patterns of flip-flops that may stay off the chains")
    parser.add_argument("--plan", help="SystemVerilog package with the lengths and inversions, for the simulation")
    parser.add_argument("--listing", help="tab-separated list of every chain element and its clock")
    args = parser.parse_args()

    for path in (args.plan, args.listing):
        if path and os.path.exists(path):
            os.remove(path)

    library = defread.read_lef(args.lef or defread.default_lefs())
    modules = {}
    for path in args.netlists:
        for name, module in Parser(list(tokens_of(path)), path).modules().items():
            modules.setdefault(name, module)
    design = Design(modules, args.top, library)
    connectivity = Connectivity(design)
    tracer = Tracer(connectivity, args.scan_out)
    print(f"read {', '.join(args.netlists)}: top {args.top}, {len(design.cells)} cells")

    starts = sorted((name for name in design.port_bits if re.match(rf"^{re.escape(args.scan_in)}(\[\d+\])?$", name)),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not starts:
        raise defread.ReadError(f"{args.top} has no {args.scan_in} port")

    failures = []
    chains = []
    on_chain = set()
    listing = ["chain\tposition\tinstance\tmaster\tclock"]
    for start in starts:
        index = int(re.sub(r"\D", "", start) or 0)
        elements, inversions, end, fault = tracer.chain(start)
        kinds = Counter(kind for kind, _ in elements)
        clocks = Counter()
        position = 0
        for kind, cell in elements:
            on_chain.add(cell.name)
            clock = ""
            if kind in ("flop", "latch"):
                clock = tracer.clock_of(cell)
                if kind == "flop":
                    clocks[clock.replace(" gated", "")] += 1
                    position += 1
            listing.append(f"{index}\t{position if kind == 'flop' else ''}\t{cell.name}\t{cell.master}\t{clock}")
        expected_end = f"{args.scan_out}[{index}]" if "[" in start else args.scan_out
        if fault is None and end != expected_end:
            fault = f"ends at {end}, not {expected_end}"
        if fault is None and kinds["flop"] == 0:
            fault = "holds no flip-flop"
        latches = [cell for kind, cell in elements if kind == "latch"]
        print(f"chain {index}: {start} -> {end or '?'}, {kinds['flop']} flip-flops, {kinds['latch']} lockup latches, "
              f"{kinds['buffer']} buffers, {kinds['inverter']} inverters, "
              f"{'inverts' if inversions % 2 else 'does not invert'}; clocks "
              + ", ".join(f"{clock} ({count})" for clock, count in sorted(clocks.items())))
        for latch in latches:
            print(f"  lockup {latch.name} ({latch.master}): {tracer.clock_of(latch)}")
        if fault:
            print(f"  broken: {fault}")
            failures.append(f"chain {index} {fault}")
        if len(clocks) > 1:
            failures.append(f"chain {index} mixes clocks")
        if any(clock.startswith("unclocked") for clock in clocks):
            failures.append(f"chain {index} has a flip-flop with no clock from a port")
        chains.append({"index": index, "length": kinds["flop"], "inversions": inversions})

    # Enables and flip-flops off the chains
    unreached = []
    unscanned = []
    allowed = []
    bad_enables = []
    for cell in design.cells:
        if SCAN_FLOP.match(cell.master):
            kind, what, inverted, _ = tracer.source(cell.pins.get("SE", CONSTX))
            if kind != "port" or what != args.scan_enable or inverted:
                bad_enables.append(f"{cell.name} ({kind} {what or ''})")
            if cell.name not in on_chain:
                unreached.append(cell)
        elif PLAIN_FLOP.match(cell.master):
            if any(fnmatchcase(cell.name, pattern) for pattern in args.unscanned):
                allowed.append(cell)
            else:
                unscanned.append(cell)
    if allowed:
        print(f"flip-flops left off the chains as allowed ({' '.join(args.unscanned)}): {len(allowed)}")
    for title, cells in (("scan flip-flops on no chain", unreached), ("flip-flops without scan", unscanned)):
        if cells:
            print(f"{title}: {len(cells)}")
            for cell in cells[:20]:
                print(f"  {cell.name} ({cell.master}), {tracer.clock_of(cell)}")
            failures.append(f"{len(cells)} {title}")
    if bad_enables:
        print(f"scan enables not driven from {args.scan_enable} through buffers: {len(bad_enables)}")
        for text in bad_enables[:20]:
            print(f"  {text}")
        failures.append(f"{len(bad_enables)} scan enables not from {args.scan_enable}")

    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    if args.plan and not failures:
        with open(args.plan, "w") as handle:
            handle.write(plan_text(args.netlists[0], chains))

    lengths = [chain["length"] for chain in chains]
    figures = [f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, {sum(lengths)} in all"]
    return defread.finish("scan_trace", failures, figures)


if __name__ == "__main__":
    defread.main_guard("scan_trace", run)
