#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# A gate passes the chain where the shift mode holds each of its other
# inputs at the value that does not decide the output: 1 for AND and NAND,
# 0 for OR and NOR. NAND and NOR invert.
GATE = re.compile(r"^(N?AND|N?OR)\d")
TIE = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}
# Shift mode (the level's shift SDC): scan_en and test_mode at 1.
SHIFT_PORTS = {"scan_en": 1, "test_mode": 1}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SyntaxError(f"cannot read netlist at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise SyntaxError(f"cannot read netlist at offset {position}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise SyntaxError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}' (token {self.index})")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def signal(self, module):
        """One expression of a connection, as a list of bit names, MSB first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.signal(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"const:{value}"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlist(path, modules):
    with open(path) as handle:
        reader = Reader(handle.read())
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek()[1] != ")":
            value = reader.take()
            if value != ",":
                module.ports.append(value)
        reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            keyword = reader.take()
            if keyword in ("input", "output", "inout", "wire"):
                width = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()
                    if width:
                        module.width[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                target = reader.signal(module)
                reader.take("=")
                source = reader.signal(module)
                reader.take(";")
                if len(target) != len(source):
                    raise SyntaxError(f"{module.name}: assign of unequal widths")
                module.assigns += zip(source, target)
            else:
                cell = keyword
                if reader.peek()[1] == "#":
                    raise SyntaxError(f"{module.name}: parameterized instance of {cell}")
                name = reader.take()
                pins = {}
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.signal(module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[name] = (cell, pins)
        reader.take("endmodule")
        modules[module.name] = module


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.sub_chains = {}
        self.constants = {}

    def held(self, module, port_values):
        """Nets that the shift mode holds, with their values, given the
        values at the module's inputs. Values pass buffers, inverters,
        assigns and tie cells."""
        key = (module.name, tuple(sorted(port_values.items())))
        if key in self.constants:
            return self.constants[key]
        loads, drivers = self.index(module)
        values = {}
        pending = list(port_values.items())
        for name, (cell, pins) in module.instances.items():
            for prefix, (pin, value) in TIE.items():
                if cell.startswith(prefix) and len(pins.get(pin, [])) == 1:
                    pending.append((pins[pin][0], value))
        while pending:
            net, value = pending.pop()
            if net in values:
                if values[net] != value:
                    raise ValueError(f"{module.name}: net {net} held at both 0 and 1 in shift")
                continue
            values[net] = value
            for name, pin in loads.get(net, []):
                if name == "assign":
                    pending.append((pin, value))
                    continue
                cell, _ = module.instances[name]
                if self.modules.get(cell) is not None or pin != "A":
                    continue
                output = drivers.get((name, "Y"))
                if output is None:
                    continue
                if BUFFER.match(cell):
                    pending.append((output, value))
                elif INVERTER.match(cell):
                    pending.append((output, 1 - value))
        self.constants[key] = values
        return values

    def child_ports(self, module, instance, held):
        """Values that the shift mode holds at a child module's inputs."""
        cell, pins = module.instances[instance]
        child = self.modules[cell]
        values = {}
        for pin, bits in pins.items():
            if child.direction.get(pin) != "input":
                continue
            for pin_bit, net in zip(child.bits(pin), bits):
                if net.startswith("const:"):
                    literal = net.split("'")[-1][1:] if "'" in net else net[6:]
                    if literal in ("0", "1"):
                        values[pin_bit] = int(literal)
                elif net in held:
                    values[pin_bit] = held[net]
        return values

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name], self.drivers[module.name]
        loads = defaultdict(list)
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    pin_bits = child.bits(pin)
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                if len(pin_bits) != len(bits):
                    raise SyntaxError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, port {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    loads[net].append((name, pin_bit))
                    drivers[(name, pin_bit)] = net
        for source, target in module.assigns:
            loads[source].append(("assign", target))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        return loads, drivers

    def next_stage(self, module, net, held):
        """Chain elements reached from a net through buffers, inverters,
        assigns and gates that the shift mode opens."""
        loads, drivers = self.index(module)
        found = []
        visited = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            port = current.split("[")[0]
            if port == "scan_out" and module.direction.get(port) == "output":
                found.append(("port", current, inversions))
            for name, pin in loads.get(current, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                cell, _ = module.instances[name]
                child = self.modules.get(cell)
                if child is not None:
                    if pin.split("[")[0] == "scan_in":
                        found.append(("macro", (name, pin), inversions))
                elif pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and BUFFER.match(cell):
                    pending.append((drivers.get((name, "Y")), inversions))
                elif pin == "A" and INVERTER.match(cell):
                    pending.append((drivers.get((name, "Y")), inversions + 1))
                elif GATE.match(cell) and pin != "Y":
                    kind = GATE.match(cell).group(1)
                    opens = 1 if kind.endswith("AND") else 0
                    _, gate_pins = module.instances[name]
                    others = [bits for other, bits in gate_pins.items() if other not in (pin, "Y")]
                    if others and all(len(bits) == 1 and held.get(bits[0]) == opens for bits in others):
                        pending.append((drivers.get((name, "Y")), inversions + kind.startswith("N")))
        return found

    def trace(self, module, start, port_values):
        """Follow one chain from an input net. Returns a dict, or raises on a break."""
        held = self.held(module, port_values)
        flops = []
        inversions = 0
        path = []
        net = start
        for _ in range(1000000):
            found = self.next_stage(module, net, held)
            if not found:
                raise ValueError(f"{module.name}: chain breaks after {len(flops)} flops at net {net}")
            if len(found) > 1:
                names = ", ".join(str(entry[1]) for entry in found[:4])
                raise ValueError(f"{module.name}: net {net} reaches {len(found)} chain inputs ({names})")
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                return {"flops": flops, "inversions": inversions, "out": target, "path": path}
            if kind == "flop":
                cell, pins = module.instances[target]
                if "QN" in pins:
                    inversions += 1
                    output = pins["QN"]
                elif "Q" in pins:
                    output = pins["Q"]
                else:
                    raise ValueError(f"{module.name}: scan flop {target} ({cell}) has no output")
                if len(output) != 1:
                    raise ValueError(f"{module.name}: scan flop {target} output is open")
                flops.append(target)
                net = output[0]
                continue
            instance, pin = target
            cell, _ = module.instances[instance]
            inner = self.sub_chain(cell, pin, self.child_ports(module, instance, held))
            flops += [f"{instance}/{name}" for name in inner["flops"]]
            inversions += inner["inversions"]
            path.append(f"{instance} {pin} to {inner['out']}")
            _, drivers = self.index(module)
            net = drivers.get((instance, inner["out"]))
            if net is None:
                raise ValueError(f"{module.name}: {instance} pin {inner['out']} is open")
        raise ValueError(f"{module.name}: chain from {start} does not end")

    def sub_chain(self, cell, pin, port_values):
        key = (cell, pin, tuple(sorted(port_values.items())))
        if key not in self.sub_chains:
            self.sub_chains[key] = self.trace(self.modules[cell], pin, port_values)
        return self.sub_chains[key]


def chain_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        raise ValueError(f"no chain lines in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--chains", required=True, help="table for the shift bench")
    parser.add_argument("--members", help="flop names per chain, in shift order")
    parser.add_argument("--report", help="scan_chains.rpt of the level, for its own chains")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        try:
            read_netlist(path, modules)
        except (OSError, SyntaxError, ValueError) as error:
            sys.exit(f"FAIL {path}: {error}")
    if args.level not in modules:
        sys.exit(f"FAIL no module {args.level} in {' '.join(args.netlists)}")
    top = modules[args.level]
    if "scan_in" not in top.width or "scan_out" not in top.width:
        sys.exit(f"FAIL {args.level} has no scan_in or scan_out bus")
    count = len(top.bits("scan_in"))
    tracer = Tracer(modules)
    shift_ports = {port: value for port, value in SHIFT_PORTS.items() if top.direction.get(port) == "input"}

    expected = chain_report(args.report) if args.report else {}
    table = open(args.chains, "w")
    members = open(args.members, "w") if args.members else None
    broken = 0
    for chain in range(count):
        note = ""
        differs = 0
        try:
            result = tracer.trace(top, f"scan_in[{chain}]", shift_ports)
            if result["out"] != f"scan_out[{chain}]":
                raise ValueError(f"chain ends at {result['out']}")
            length = len(result["flops"])
            inversions = result["inversions"]
            if chain in expected and expected[chain] != length:
                note = f"REPORT MISMATCH, the report gives {expected[chain]} flops"
                differs = 1
                broken += 1
            else:
                note = "; ".join(result["path"])
            first = result["flops"][0] if result["flops"] else "-"
            last = result["flops"][-1] if result["flops"] else "-"
            print(f"trace chain {chain}: {length} flops, {inversions} inversions, "
                  f"{first} / {last}{'  (' + note + ')' if note else ''}")
            if members:
                for name in result["flops"]:
                    members.write(f"{chain} {name}\n")
        except ValueError as error:
            length, inversions = -1, 0
            broken += 1
            print(f"trace chain {chain}: BROKEN {error}")
        table.write(f"{chain} {length} {inversions} {differs}\n")
    table.close()
    if members:
        members.close()
    missing = sorted(set(expected) - set(range(count)))
    print(f"trace: {count} chains, {broken} broken or mismatched")
    if missing:
        sys.exit(f"FAIL the report lists chains {missing}, which have no ports")


if __name__ == "__main__":
    main()
