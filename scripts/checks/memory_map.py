import argparse
import collections
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import ROOT, Report

MACRO = "fakeram_256x64"
BLOCK = "det_branch"
WORD_BITS = 128
HALF_BITS = 64
ADDRESS_BITS = 8
MAP_HEADER = ["Instance", "Macro", "Word bits", "Read into", "Holds", "Addresses"]
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([(){},;.=:\[\]])")
RANGE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")
INDEXED = re.compile(r"^(.+)\[(\d+)\]$")


# MAP
def read_map(path):
    """Rows of the macro table as dicts, or a reason why it can't be read."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, str(error)
    for start, line in enumerate(lines):
        if not line.startswith(".. csv-table::"):
            continue
        header, rows, body = None, [], False
        for line in lines[start + 1:]:
            text = line.strip()
            if not body:
                if text.startswith(":header:"):
                    header = next(csv.reader([text[len(":header:"):]], skipinitialspace=True))
                elif not text:
                    body = True
                continue
            if not text:
                break
            rows.append(next(csv.reader([text], skipinitialspace=True)))
        if header != MAP_HEADER:
            continue
        bad = [row for row in rows if len(row) != len(header)]
        if bad:
            return None, f"row with {len(bad[0])} fields: {bad[0]}"
        return [dict(zip(header, row)) for row in rows], None
    return None, f"no csv-table with the header {', '.join(MAP_HEADER)}"


def bit_range(text):
    """[(net base, bit), ...] MSB first, from 'a[7:0]' or '{a[127:96], b[95:64]}'."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    bits = []
    for part in parts:
        match = RANGE.match(part)
        if not match:
            return None
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        if high < low:
            return None
        bits.extend((base, bit) for bit in range(high, low - 1, -1))
    return bits


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.aliases = collections.defaultdict(set)
        words = [m.group(1) or m.group(2) or m.group(3) or m.group(4) for m in TOKEN.finditer(text + " ")]
        self._parse(words)
        for name, (cell, pins) in self.cells.items():
            table = directions.get(cell, {})
            for pin, net in pins.items():
                direction = table.get(pin) or table.get(pin.split("[")[0])
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _parse(self, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output"):
                end = words.index(";", index)
                declared = [w for w in words[index + 1:end] if w not in ("[", "]", ":", ",") and not w.isdigit()]
                for name in declared:
                    self.ports[name] = word.upper()
                index = end + 1
            elif word in ("module", "wire", "inout"):
                index = words.index(";", index) + 1
            elif word == "assign":
                self.aliases[words[index + 1]].add(words[index + 3])
                self.aliases[words[index + 3]].add(words[index + 1])
                index += 5
            elif word == "endmodule":
                index += 1
            else:
                cell, name = word, words[index + 1]
                if words[index + 2] != "(":
                    raise ValueError(f"unparsed statement at {cell} {name}")
                index += 3
                pins = {}
                while words[index] != ")":
                    if words[index] == ",":
                        index += 1
                        continue
                    pin = words[index + 1]
                    index += 3
                    if words[index] == "{":
                        end = words.index("}", index)
                        bits = [w for w in words[index + 1:end] if w != ","]
                        for position, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                        index = end + 1
                    elif words[index] != ")":
                        pins[pin] = words[index]
                        index += 1
                    index += 1
                index += 2
                self.cells[name] = (cell, pins)

    def source(self, net):
        """(cell, pin, inverted) of the first cell ahead of net that is not a buffer or an inverter."""
        inverted = False
        for _ in range(1000):
            if net not in self.driver:
                return None, None, inverted
            cell, pin = self.driver[net]
            kind = self.cells[cell][0]
            if not PASS_THROUGH.match(kind):
                return cell, pin, inverted ^ (pin == "QN")
            inverted ^= bool(INVERTING.match(kind))
            net = self.cells[cell][1]["A"]
        return None, None, inverted

    def sinks(self, net):
        """{(cell, pin): inverted} of the cells behind net that are not buffers or inverters."""
        found, stack, seen = {}, [(net, False)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for alias in self.aliases.get(net, ()):
                stack.append((alias, inverted))
            for cell, pin in self.loads.get(net, []):
                kind, pins = self.cells[cell]
                if PASS_THROUGH.match(kind) and "Y" in pins:
                    stack.append((pins["Y"], inverted ^ bool(INVERTING.match(kind))))
                else:
                    found[cell, pin] = inverted
        return found

    def reach(self, net):
        """{net: inverted} of every net that net drives through buffers and inverters."""
        found, stack = {}, [(net, False)]
        while stack:
            net, inverted = stack.pop()
            if net in found:
                continue
            found[net] = inverted
            for alias in self.aliases.get(net, ()):
                stack.append((alias, inverted))
            for cell, pin in self.loads.get(net, []):
                kind, pins = self.cells[cell]
                if PASS_THROUGH.match(kind) and "Y" in pins:
                    stack.append((pins["Y"], inverted ^ bool(INVERTING.match(kind))))
        return found


def lef_directions(paths):
    """{macro: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def kit_lefs(kit):
    """The kit's cell LEFs and the macro's LEF, from kit.tcl."""
    settings = dict(re.findall(r"^set kit\((\S+)\) (\S+)$", Path(kit).read_text(), re.M))
    return [path for key, path in settings.items() if key.startswith("cell_lef,")] + [settings[f"mem_lef,{MACRO}"]]


# CHECKS
def register_bit(name):
    """(register path, bit) of a flop instance such as a/b/rdata_q[5]$_DFF_P_, or None."""
    match = re.match(r"^(.*)\[(\d+)\](\$\S*)?$", name)
    return (match.group(1), int(match.group(2))) if match else None


def check_pair(report, netlist, prefix, pair):
    """Both macros of a pair share clock enable, address and write data, bit for bit; each has its own write enable."""
    low, high = (netlist.cells[f"{pair}/{half}/u_macro"][1] for half in ("u_lo", "u_hi"))
    problems = []
    for pin in ["ce_in"] + [f"addr_in[{bit}]" for bit in range(ADDRESS_BITS)] + [f"wd_in[{bit}]" for bit in range(HALF_BITS)]:
        sources = [netlist.source(pins.get(pin)) for pins in (low, high)]
        if sources[0] != sources[1] or sources[0][0] is None or sources[0][2]:
            problems.append(f"{pin} from {sources[0][0]} and {sources[1][0]}")
    for bus, width in (("addr_in", ADDRESS_BITS), ("wd_in", HALF_BITS)):
        registers = [register_bit(netlist.source(low.get(f"{bus}[{bit}]"))[0] or "") for bit in range(width)]
        if None in registers or len({path for path, _ in registers}) != 1 \
                or [bit - registers[0][1] for _, bit in registers] != list(range(width)):
            problems.append(f"{bus} not from one register in bit order")
    enables = [netlist.source(pins.get("we_in"))[0] for pins in (low, high)]
    if None in enables or enables[0] == enables[1]:
        problems.append(f"we_in from {enables[0]} and {enables[1]}")
    report.item(not problems, f"pair {prefix}{pair}",
                "; ".join(problems[:3]) if problems else
                f"ce_in, addr_in[7:0] and wd_in[63:0] shared, write enables {enables[0]} and {enables[1]}")


def check_read_bits(report, netlist, prefix, instance, row):
    """Every read bit reaches the wrapper's read register of its own bit and then the map's net."""
    path = instance[len(prefix):]
    wrapper = path.rsplit("/", 1)[0]
    pins = netlist.cells[path][1]
    expected = bit_range(row["Read into"])
    word = bit_range(f"w[{row['Word bits']}]")
    if expected is None or len(expected) != HALF_BITS or word is None or len(word) != HALF_BITS:
        report.item(False, f"read bits {instance}", f"map row reads '{row['Read into']}', word bits '{row['Word bits']}'")
        return
    problems = []
    for bit in range(HALF_BITS):
        base, target = expected[HALF_BITS - 1 - bit]
        if prefix and base.startswith(prefix):
            base = base[len(prefix):]
        sinks = [(cell, inverted) for (cell, pin), inverted in netlist.sinks(pins.get(f"rd_out[{bit}]")).items()]
        if len(sinks) != 1 or sinks[0][1] or register_bit(sinks[0][0]) != (f"{wrapper}/rdata_q", bit):
            problems.append(f"rd_out[{bit}] reaches {', '.join(cell for cell, _ in sinks) or 'nothing'}")
            continue
        flop = netlist.cells[sinks[0][0]][1]
        output = flop.get("QN") or flop.get("Q")
        reached = netlist.reach(output)
        polarity = reached.get(f"{base}[{target}]")
        if polarity is None or polarity != ("QN" in flop):
            named = sorted(net for net in reached if INDEXED.match(net) and not re.search(r"(^|/)(net\d+|_\d+_)", net))
            problems.append(f"rd_out[{bit}] reaches {', '.join(named[:2]) or 'no named net'}, map {base}[{target}]")
        elif target % WORD_BITS != word[HALF_BITS - 1 - bit][1]:
            problems.append(f"rd_out[{bit}] is {base}[{target}], word bit {target % WORD_BITS}, map {word[HALF_BITS - 1 - bit][1]}")
    report.item(not problems, f"read bits {instance}",
                "; ".join(problems[:3]) + (f" ({len(problems)} bits)" if len(problems) > 3 else "") if problems else
                f"rd_out[63:0] through {wrapper}/rdata_q to {row['Read into']}, word bits {row['Word bits']}")


def main():
    parser = argparse.ArgumentParser(description="Hold the memory map's macro table to the final netlists of both levels.")
    parser.add_argument("--map", default=str(ROOT / "doc" / "memory_map.rst"))
    parser.add_argument("--top", required=True, help="det_top final netlist")
    parser.add_argument("--branch", required=True, help="det_branch final netlist")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    args = parser.parse_args()
    report = Report("memory map")

    rows, reason = read_map(args.map)
    if rows is None:
        report.item(False, "map", f"{args.map}: {reason}")
        return report.close()
    report.item(len(rows) > 0, "map", f"{len(rows)} macros in {args.map}")

    # NETLISTS
    try:
        directions = lef_directions(kit_lefs(args.kit))
    except (OSError, KeyError) as error:
        report.item(False, "kit", f"no cell or macro LEF from {args.kit}: {error}")
        return report.close()
    netlists = {}
    for level, path in (("det_branch", args.branch), ("det_top", args.top)):
        try:
            netlists[level] = Netlist(path, directions)
        except (OSError, ValueError) as error:
            report.item(False, f"netlist {level}", f"{path}: {error}")
            return report.close()
        if netlists[level].modules != [level]:
            report.item(False, f"netlist {level}", f"{path}: modules {netlists[level].modules}, expected {level} alone")
            return report.close()
        if level == BLOCK:
            directions[BLOCK] = netlists[level].ports
        report.item(True, f"netlist {level}", f"{path}, {len(netlists[level].cells)} cells")
    top, branch = netlists["det_top"], netlists[BLOCK]

    # INSTANCES
    copies = sorted(name for name, (cell, _) in top.cells.items() if cell == BLOCK)
    found = {name for name, (cell, _) in top.cells.items() if cell == MACRO}
    found |= {f"{copy}/{name}" for copy in copies for name, (cell, _) in branch.cells.items() if cell == MACRO}
    listed = [row["Instance"] for row in rows]
    duplicates = sorted(name for name, count in collections.Counter(listed).items() if count > 1)
    missing = sorted(found - set(listed))
    extra = sorted(set(listed) - found)
    report.item(not (duplicates or missing or extra), "instances",
                f"{len(found)} {MACRO} in the netlists ({len(copies)} {BLOCK} copies), {len(listed)} in the map"
                + (f"; not in the map: {', '.join(missing[:4])}" if missing else "")
                + (f"; not in the netlists: {', '.join(extra[:4])}" if extra else "")
                + (f"; listed twice: {', '.join(duplicates[:4])}" if duplicates else ""))
    wrong_macro = [row["Instance"] for row in rows if row["Macro"] != MACRO]
    report.item(not wrong_macro, "macro names", f"every row names {MACRO}" if not wrong_macro else
                f"{len(wrong_macro)} rows name another macro, first {wrong_macro[0]}")

    # PAIRS AND BITS
    pairs = collections.defaultdict(list)
    for row in rows:
        instance = row["Instance"]
        if instance not in found:
            continue
        match = re.match(r"^(u_branch\d+/)?(.+)/(u_lo|u_hi)/u_macro$", instance)
        if not match:
            report.item(False, f"read bits {instance}", "not a u_lo or u_hi macro of a rebank pair")
            continue
        prefix = match.group(1) or ""
        netlist = branch if prefix else top
        pairs[prefix, match.group(2)].append(match.group(3))
        check_read_bits(report, netlist, prefix, instance, row)
    for (prefix, pair), halves in sorted(pairs.items()):
        if sorted(halves) != ["u_hi", "u_lo"]:
            report.item(False, f"pair {prefix}{pair}", f"halves {', '.join(halves)}")
            continue
        check_pair(report, branch if prefix else top, prefix, pair)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
