#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
MARGIN = 8                        # cycles of each window past the longest chain

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.X)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}           # name -> (direction, msb, lsb), msb None for a scalar
        self.widths = {}          # declared buses: name -> (msb, lsb)
        self.instances = []       # (name, master, connections), then pin bits to nets
        self.aliases = {}

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.canonical(first), self.canonical(second)
        if first != second:
            self.aliases[first] = second


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Net bits of one connection, MSB first."""
        if self.peek() == "{":
            self.take("{")
            found = []
            while self.peek() != "}":
                found += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return found
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits.lstrip("sS")[0].lower()]
            number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(value)


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(pathlib.Path(path).read_text())
        while reader.peek() is not None:
            reader.take("module")
            module = Module(reader.take())
            modules[module.name] = module
            read_module(reader, module)
    return modules


def read_module(reader, module):
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            value = reader.take()
            if value != ",":
                module.port_order.append(value)
        reader.take(")")
    reader.take(";")
    pending = []
    while True:
        word = reader.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            width = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if width is not None:
                    module.widths[name] = width
                if word in ("input", "output", "inout"):
                    module.ports[name] = (word, *(width or (None, None)))
                if reader.take() == ";":
                    break
        elif word == "assign":
            pending.append((reader.expression(module), None))
            reader.take("=")
            pending[-1] = (pending[-1][0], reader.expression(module))
            reader.take(";")
        else:
            name = reader.take()
            reader.take("(")
            connections = []
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                nets = [] if reader.peek() == ")" else reader.expression(module)
                reader.take(")")
                connections.append((pin, nets))
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((name, word, connections))
    for left, right in pending:
        for first, second in zip(reversed(left), reversed(right)):
            module.join(first, second)


# CONNECTIVITY
def connect(modules):
    """Gives each module its pin bits, and the instance pins on each net."""
    for module in modules.values():
        module.pins_on = {}
        resolved = []
        for name, master, connections in module.instances:
            pins = {}
            for pin, nets in connections:
                if master in modules and pin in modules[master].widths:
                    names = modules[master].bits(pin)
                elif len(nets) > 1:
                    names = [f"{pin}[{index}]" for index in reversed(range(len(nets)))]
                else:
                    names = [pin]
                for pin_bit, net in zip(reversed(names), reversed(nets)):
                    net = module.canonical(net)
                    pins[pin_bit] = net
                    module.pins_on.setdefault(net, []).append((len(resolved), pin_bit))
            resolved.append((name, master, pins))
        module.instances = resolved
        module.port_of = {}
        for port, (direction, _, _) in module.ports.items():
            for bit in module.bits(port):
                module.port_of.setdefault(module.canonical(bit), []).append((bit, direction))


def scan_flops(modules, module, path=()):
    found = []
    for name, master, _ in module.instances:
        if SCAN_FLOP.match(master):
            found.append(path + (name,))
        elif master in modules:
            found += scan_flops(modules, modules[master], path + (name,))
    return found


# CHAIN TRACE
class Trace:
    def __init__(self, modules, top, scan_outputs):
        self.modules = modules
        self.top = modules[top]
        self.scan_outputs = set(scan_outputs)

    def reached(self, context, net, parity, seen):
        """Scan inputs of flops and scan output ports that a net reaches through buffers,
        inverters and hierarchy, each with the inversions on the way."""
        key = (tuple(entry[1] for entry in context), net)
        if key in seen:
            return []
        seen.add(key)
        module = context[-1][0] if context else self.top
        found = []
        for port_bit, direction in module.port_of.get(net, []):
            if direction != "output":
                continue
            if not context:
                if port_bit in self.scan_outputs:
                    found.append(("port", port_bit, parity))
                continue
            parent = context[-2][0] if len(context) > 1 else self.top
            instance_pins = parent.instances[context[-1][2]][2]
            if port_bit in instance_pins:
                found += self.reached(context[:-1], instance_pins[port_bit], parity, seen)
        for index, pin in module.pins_on.get(net, []):
            name, master, pins = module.instances[index]
            if master in self.modules:
                inner = self.modules[master]
                if inner.ports.get(re.sub(r"\[\d+\]$", "", pin), ("",))[0] == "input":
                    entry = (inner, name, index)
                    found += self.reached(context + (entry,), inner.canonical(pin), parity, seen)
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", (context, index), parity))
            elif PASS_THROUGH.match(master) and pin == "A" and "Y" in pins:
                step = 1 if INVERTING.match(master) else 0
                found += self.reached(context, pins["Y"], parity ^ step, seen)
        return found

    def chain(self, scan_in):
        """Flops from a scan input to the end it reaches, the inversions and the end."""
        flops = []
        parity = 0
        context = ()
        net = self.top.canonical(scan_in)
        while True:
            ends = self.reached(context, net, parity, set())
            if len(ends) != 1:
                return flops, parity, None, ends
            kind, where, parity = ends[0]
            if kind == "port":
                return flops, parity, where, ends
            context, index = where
            module = context[-1][0] if context else self.top
            name, master, pins = module.instances[index]
            flops.append(tuple(entry[1] for entry in context) + (name,))
            if "QN" in pins:
                net, parity = pins["QN"], parity ^ 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                return flops, parity, None, []


def chain_ports(text, scan_in, scan_out, top):
    """Port bits of each chain: a count N names bits 0 to N-1, A-B a range, or a list."""
    if re.fullmatch(r"\d+", text):
        indexes = list(range(int(text)))
    elif re.fullmatch(r"\d+-\d+", text):
        first, last = (int(value) for value in text.split("-"))
        indexes = list(range(first, last + 1))
    else:
        indexes = [int(value) for value in text.split(",")]
    if scan_in not in top.widths and indexes == [0]:
        return [(scan_in, scan_out)]
    return [(f"{scan_in}[{index}]", f"{scan_out}[{index}]") for index in indexes]


# TESTBENCH
def testbench(top, chains, options):
    """A bench that shifts a walking 1 through zeros, then a walking 0 through ones, into each
    chain in turn, and compares every scan output each cycle with its own chain's input."""
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(f"1'b{chain['parity']}" for chain in chains)
    longest = max(chain["length"] for chain in chains)
    holds = dict(options.hold)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
        f"  localparam int WINDOW = {longest + MARGIN};",
        "  localparam int BLOCKS = CHAINS + 1;",
        "  localparam int CYCLES = 2 * BLOCKS * WINDOW;",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] chain_in = '0;",
        "  logic [CHAINS-1:0] chain_out;",
        "  int errors = 0;",
        "  int arrival [CHAINS][2];",
        "",
        f"  always #{options.period_ns / 2:g} clock = ~clock;",
        "",
    ]
    scan_in_name = re.sub(r"\[\d+\]$", "", chains[0]["in"])
    scan_out_name = re.sub(r"\[\d+\]$", "", chains[0]["out"])
    for name in (scan_in_name, scan_out_name):
        width = len(top.bits(name))
        lines.append(f"  wire [{width - 1}:0] {name}_bits;")
    for index, chain in enumerate(chains):
        lines.append(f"  assign {chain['in'].replace(scan_in_name, scan_in_name + '_bits', 1)}"
                     f" = chain_in[{index}];")
        lines.append(f"  assign chain_out[{index}] = "
                     f"{chain['out'].replace(scan_out_name, scan_out_name + '_bits', 1)};")
    driven = {chain["in"] for chain in chains}
    for bit in top.bits(scan_in_name):
        if bit not in driven:
            lines.append(f"  assign {bit.replace(scan_in_name, scan_in_name + '_bits', 1)} = 1'b0;")
    lines += ["", f"  {top.name} dut ("]
    connections = []
    for port in top.port_order:
        direction = top.ports[port][0]
        if port in (scan_in_name, scan_out_name):
            connections.append(f"    .{port}({port}_bits)")
        elif direction != "input":
            connections.append(f"    .{port}()")
        elif port in options.clock:
            connections.append(f"    .{port}(clock)")
        elif port in (options.scan_enable, options.scan_mode):
            connections.append(f"    .{port}(1'b1)")
        else:
            value = holds.get(port, "'0")
            connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines += [
        "  // PATTERN",
        "  // Block 0 of each half is the background alone, and block k + 1 puts one bit of the",
        "  // other value into chain k.",
        "  function automatic bit pattern(int chain, int cycle);",
        "    int block = (cycle / WINDOW) % BLOCKS;",
        "    bit background = (cycle / (BLOCKS * WINDOW)) != 0;",
        "    if (block == chain + 1 && cycle % WINDOW == 0) return !background;",
        "    return background;",
        "  endfunction",
        "",
        "  // SHIFT AND COMPARE",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) arrival[chain] = '{-1, -1};",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) chain_in[chain] = pattern(chain, cycle);",
        f"      #{options.period_ns / 4:g};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int half = cycle / (BLOCKS * WINDOW);",
        "        automatic bit background = half != 0;",
        "        if ((cycle / WINDOW) % BLOCKS == chain + 1 && arrival[chain][half] < 0"
        " && chain_out[chain] === (!background ^ PARITY[chain]))",
        "          arrival[chain][half] = cycle % WINDOW;",
        "        if (cycle >= LENGTH[chain]"
        " && chain_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ PARITY[chain])) begin",
        "          errors++;",
        "          if (errors <= 10)",
        "            $display(\"chain %0d: cycle %0d, scan output %b where %b was due\", chain, cycle,",
        "                     chain_out[chain], pattern(chain, cycle - LENGTH[chain]) ^ PARITY[chain]);",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"chain %0d: length %0d, parity %0d, walking 1 out after %0d cycles,"
        " walking 0 after %0d\",",
        "               chain, LENGTH[chain], PARITY[chain], arrival[chain][0], arrival[chain][1]);",
        "    if (errors == 0) begin",
        "      $display(\"SCAN PASS %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    end else begin",
        "      $display(\"SCAN FAIL %0d mismatches\", errors);",
        "      $fatal(1, \"scan shift mismatches\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# FAULT COPY
def swap_scan_inputs(text, first, second):
    """The netlist with the scan inputs of two flops exchanged."""
    spans = {}
    for name in (first, second):
        written = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"
        match = re.search(written + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"instance {name} is not in the netlist")
        scan_input = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        spans[name] = (match.start(1) + scan_input.start(1), match.start(1) + scan_input.end(1))
    (start_a, end_a), (start_b, end_b) = sorted(spans.values())
    return (text[:start_a] + text[start_b:end_b] + text[end_a:start_b]
            + text[start_a:end_a] + text[end_b:])


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="N (bits 0 to N-1), A-B or a list A,B,..")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports, all driven alike")
    parser.add_argument("--hold", nargs="*", default=[], type=lambda text: text.split("=", 1),
                        help="PORT=VALUE for other inputs, which are 0 otherwise")
    parser.add_argument("--period-ns", type=float, default=2.0)
    parser.add_argument("--out", help="folder for chains.txt and scan_shift_tb.sv")
    parser.add_argument("--swap-into", help="write a copy of the top's netlist with the scan inputs of "
                        "the middle flops of the first two chains exchanged, and stop")
    options = parser.parse_args()
    if not options.out and not options.swap_into:
        parser.error("--out or --swap-into is needed")

    modules = read_netlists(options.netlist)
    if options.top not in modules:
        sys.exit(f"module {options.top} is not in {' '.join(options.netlist)}")
    connect(modules)
    top = modules[options.top]
    ports = chain_ports(options.chains, options.scan_in, options.scan_out, top)
    for scan_in, scan_out in ports:
        for bit in (scan_in, scan_out):
            if bit not in (name for name, _ in top.port_of.get(top.canonical(bit), [])):
                sys.exit(f"{options.top} has no port {bit}")

    trace = Trace(modules, options.top, [scan_out for _, scan_out in ports])
    faults = []
    chains = []
    on_chain = {}
    for index, (scan_in, scan_out) in enumerate(ports):
        flops, parity, end, ends = trace.chain(scan_in)
        chains.append({"in": scan_in, "out": scan_out, "length": len(flops), "parity": parity,
                       "end": end, "flops": flops})
        if end is None and len(ends) > 1:
            faults.append(f"chain {index} forks after {len(flops)} flops")
        elif end is None:
            faults.append(f"chain {index} breaks after {len(flops)} flops")
        elif end != scan_out:
            faults.append(f"chain {index} from {scan_in} ends at {end}, not {scan_out}")
        for flop in flops:
            if flop in on_chain:
                faults.append(f"{'/'.join(flop)} lies on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
    every = scan_flops(modules, top)
    missing = [flop for flop in every if flop not in on_chain]
    if missing:
        faults.append(f"{len(missing)} of {len(every)} scan flops lie on no chain, "
                      f"such as {'/'.join(missing[0])}")

    if options.swap_into:
        if len(chains) < 2 or any(len(chain["flops"][0]) != 1 for chain in chains[:2]):
            sys.exit("a swap needs two chains of the top's own flops")
        first = chains[0]["flops"][len(chains[0]["flops"]) // 2][0]
        second = chains[1]["flops"][len(chains[1]["flops"]) // 2][0]
        text = pathlib.Path(options.netlist[0]).read_text()
        pathlib.Path(options.swap_into).write_text(swap_scan_inputs(text, first, second))
        print(f"scan inputs of {first} and {second} exchanged in {options.swap_into}")
        return 0

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as report:
        report.write("# chain in out end flops parity\n")
        for index, chain in enumerate(chains):
            report.write(f"{index} {chain['in']} {chain['out']} {chain['end']} "
                         f"{chain['length']} {chain['parity']}\n")
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                report.write(f"# {index} {position} {'/'.join(flop)}\n")
    (out / "scan_shift_tb.sv").write_text(testbench(top, chains, options))
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['in']} to {chain['end']}, {chain['length']} flops, "
              f"parity {chain['parity']}")
    print(f"{sum(chain['length'] for chain in chains)} of {len(every)} scan flops on "
          f"{len(chains)} chains")
    for fault in faults:
        print(f"TRACE FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
