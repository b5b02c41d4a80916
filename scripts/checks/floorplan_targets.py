import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
FLUSH_TOLERANCE_UM = 0.3        # one row height, for macros snapped to the row grid
SHORT_ROW_UM = 14.0
PARTITION_CHANNEL_UM = 12.0
PIN_CHANNEL_UM = 12.0
PIN_CHANNEL_TOLERANCE_UM = 0.5
LOW_LAYERS = ("M1", "M2")       # M1 holds the cell pins, so signal routing may start on M2
GOOD_ORIENTATIONS = ("R0", "MX", "MY", "R180")
MEMORY = "fakeram_256x64"
PARTITION = "det_branch"

LEVELS = {
    "det_branch": {
        "sides": {
            "west": ["elem_*", "cand_*", "cfg_*", "store_*", "rst_n"],
            "east": ["res_*"],
        },
        "top_layer": "M6",
        "memories": 4,
        "memory_row": "north",
        "partitions": 0,
        "chains": {index: ("det_clk", None) for index in range(4)},
        "non_scan_flops": 0,
    },
    "det_top": {
        "sides": {
            "west": ["smp_*", "bw_*", "det_clk", "det_rst_n"],
            "east": ["prior_*", "llr_*"],
            "north": ["apb_*", "scan_*", "test_mode"],
        },
        "top_layer": "M7",
        "memories": 8,
        "memory_row": "west column",
        "partitions": 4,
        "chains": {index: ("det_clk", f"u_branch{index // 4}") for index in range(16)}
        | {index: ("det_clk", None) for index in range(16, 20)}
        | {20: ("apb_clk", None)},
        "non_scan_flops": 4,
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, good, name, figure):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {figure}")
        if good:
            self.passed += 1
        else:
            self.failed += 1
        return good


# GEOMETRY
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
TURNS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y), "MYR90": lambda x, y: (-y, -x), "MXR90": lambda x, y: (y, x),
}


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, rect):
        return cls(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    def area(self):
        return max(0, self.x1 - self.x0) * max(0, self.y1 - self.y0)

    def clip(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))

    def overlaps(self, other):
        return self.clip(other).area() > 0

    def grown(self, left, bottom, right, top):
        return Box(self.x0 - left, self.y0 - bottom, self.x1 + right, self.y1 + top)


def union_area(boxes):
    boxes = [box for box in boxes if box.area() > 0]
    xs = sorted({x for box in boxes for x in (box.x0, box.x1)})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box.y0, box.y1) for box in boxes if box.x0 <= left and box.x1 >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def open_rows(block, region, covers):
    """Row area inside the region that no blockage or halo covers."""
    rows = [Box.of(row.getBBox()).clip(region) for row in block.getRows()]
    rows = [row for row in rows if row.area() > 0]
    return union_area(rows) - union_area([row.clip(cover) for row in rows for cover in covers])


# SETTINGS
def read_settings(path):
    script = (f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
              "foreach key [lsort [array names design]] { puts \"$key\\t$design($key)\" }\nexit 0\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value
    return settings


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# CELLS
def signal_terms(inst, direction):
    return [term for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getIoType() == direction]


def single_stage(master):
    """A buffer, inverter or hold buffer: one signal input, one signal output, no state."""
    name = master.getName()
    if master.isBlock() or master.isSequential() or LATCH.match(name) or CLOCK_GATE.match(name):
        return False
    terms = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL"]
    inputs = [term for term in terms if term.getIoType() == "INPUT"]
    outputs = [term for term in terms if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def output_net(inst):
    outputs = signal_terms(inst, "OUTPUT")
    if len(outputs) != 1:
        raise RuntimeError(f"{inst.getName()} has {len(outputs)} signal outputs")
    return outputs[0].getNet()


def clock_root(term):
    """The input port that clocks a pin, through buffers, inverters and clock gates."""
    net = term.getNet()
    for _ in range(200):
        if net is None:
            return "unconnected"
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [driver for driver in net.getITerms() if driver.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net.getName()}"
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if CLOCK_GATE.match(master.getName()):
            net = inst.findITerm("CLK").getNet()
        elif single_stage(master):
            net = signal_terms(inst, "INPUT")[0].getNet()
        else:
            return f"logic ({inst.getName()})"
    return "too deep"


def scan_sinks(net):
    """Scan inputs and scan output ports that a net reaches through buffers, inverters and lockup latches."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
                found.append(("port", port))
        for term in net.getITerms():
            if term.getIoType() != "INPUT":
                continue
            inst = term.getInst()
            master = inst.getMaster()
            pin = term.getMTerm().getName()
            if SCAN_FLOP.match(master.getName()) and pin == "SI":
                found.append(("flop", inst))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", term))
            elif LATCH.match(master.getName()) and pin == "D":
                waiting.append(output_net(inst))
            elif single_stage(master):
                waiting.append(output_net(inst))
    return found


def trace_chain(port):
    """(flops, partition pins, end port name, error) from a scan_in port."""
    flops, blocks, seen = [], [], set()
    sinks = scan_sinks(port.getNet())
    while True:
        if len(sinks) != 1:
            where = flops[-1].getName() if flops else port.getName()
            return flops, blocks, None, f"{len(sinks)} scan sinks after {where}"
        kind, target = sinks[0]
        if kind == "port":
            return flops, blocks, target.getName(), None
        if kind == "flop":
            if target.getId() in seen:
                return flops, blocks, None, f"loop at {target.getName()}"
            seen.add(target.getId())
            flops.append(target)
            sinks = scan_sinks(output_net(target))
        else:
            inst = target.getInst()
            pin = target.getMTerm().getName()
            blocks.append((inst.getName(), pin))
            out = inst.findITerm(pin.replace("scan_in", "scan_out"))
            if out is None:
                return flops, blocks, None, f"{inst.getName()} has no {pin.replace('scan_in', 'scan_out')}"
            sinks = scan_sinks(out.getNet())


# ITEMS
def check_settings(report, plan, settings):
    target = settings.get("utilization")
    try:
        good = abs(float(target) - UTILIZATION) < 1e-6
    except (TypeError, ValueError):
        good = False
    report.item(good, "setting utilization", f"{target} (plan {UTILIZATION})")
    low, high = settings.get("min_layer"), settings.get("max_layer")
    report.item(low in LOW_LAYERS, "setting min_layer", f"{low} (M1 or M2)")
    report.item(high == plan["top_layer"], "setting max_layer", f"{high} (plan {plan['top_layer']})")


def check_layers(report, block, plan):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(plan["top_layer"])
    if top is None:
        report.item(False, "routing layers", f"{plan['top_layer']} not in the technology")
        return
    level = top.getRoutingLevel()
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        report.item(stored == level, "database max routing layer", f"level {stored} ({plan['top_layer']} is level {level})")
    high = []
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > level:
                    high.append(f"{port.getName()} on {layer.getName()}")
    report.item(not high, "pin layers", f"{len(high)} pins above {plan['top_layer']}" + (f" ({', '.join(high[:5])})" if high else ""))


def check_utilization(report, block):
    core = Box.of(block.getCoreArea())
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    figure = used / core.area()
    report.item(abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{100 * figure:.1f}% of the core (plan {100 * UTILIZATION:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} points)")


def pin_side(inst, micron):
    """The side of the placed macro along which all its signal pins lie."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    sides = set(SIDES)
    for term in master.getMTerms():
        if term.getSigType() != "SIGNAL":
            continue
        for mpin in term.getMPins():
            for shape in mpin.getGeometry():
                for side, distance in (("west", shape.xMin()), ("east", width - shape.xMax()),
                                       ("south", shape.yMin()), ("north", height - shape.yMax())):
                    if distance > micron // 10:
                        sides.discard(side)
    turn = TURNS[inst.getOrient()]
    placed = {turn(*SIDES[side]) for side in sides}
    return "/".join(sorted(side for side, vector in SIDES.items() if vector in placed)) or "none"


def keepout(inst):
    halo = inst.getHalo()
    if halo is None:
        return None
    return halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()


def check_macros(report, block, plan, settings, micron):
    core = Box.of(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    memories = [inst for inst in macros if inst.getMaster().getName() == MEMORY]
    partitions = [inst for inst in macros if inst.getMaster().getName() == PARTITION]
    others = [inst.getName() for inst in macros if inst not in memories and inst not in partitions]
    report.item(len(memories) == plan["memories"], "memory macros", f"{len(memories)} {MEMORY} (plan {plan['memories']})")
    report.item(len(partitions) == plan["partitions"], "partitions", f"{len(partitions)} {PARTITION} (plan {plan['partitions']})")
    report.item(not others, "other blocks", f"{len(others)}" + (f" ({', '.join(others[:4])})" if others else ""))

    for inst in macros:
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        good = orient in GOOD_ORIENTATIONS and status in ("FIRM", "LOCKED", "COVER")
        report.item(good, f"placement {inst.getName()}", f"{orient}, {status}")

    def um(value):
        return value / micron

    # Memory arrangement
    outlines = {inst.getName(): Box.of(inst.getBBox()) for inst in macros}
    if memories and plan["memory_row"] == "north":
        row = sorted(memories, key=lambda inst: outlines[inst.getName()].x0)
        for inst in row:
            gap = core.y1 - outlines[inst.getName()].y1
            report.item(0 <= gap <= FLUSH_TOLERANCE_UM * micron, f"north edge {inst.getName()}", f"{um(gap):.3f} um below the core edge")
        for index in range(0, len(row) - 1, 2):
            left, right = row[index], row[index + 1]
            gap = outlines[right.getName()].x0 - outlines[left.getName()].x1
            sides = (pin_side(left, micron), pin_side(right, micron))
            good = abs(gap - PIN_CHANNEL_UM * micron) <= PIN_CHANNEL_TOLERANCE_UM * micron and sides == ("east", "west")
            report.item(good, f"facing pair {left.getName()} {right.getName()}",
                        f"{um(gap):.2f} um pin channel (plan {PIN_CHANNEL_UM:g}), pins {sides[0]} and {sides[1]}")
        for left, right in zip(row[1::2], row[2::2]):
            gap = outlines[right.getName()].x0 - outlines[left.getName()].x1
            report.item(0 <= gap <= FLUSH_TOLERANCE_UM * micron, f"back to back {left.getName()} {right.getName()}", f"{um(gap):.3f} um apart")
    elif memories:
        column = sorted(memories, key=lambda inst: outlines[inst.getName()].y0)
        lefts = {outlines[inst.getName()].x0 for inst in column}
        report.item(max(lefts) - min(lefts) <= FLUSH_TOLERANCE_UM * micron, "memory column",
                    f"left edges from {um(min(lefts)):.3f} to {um(max(lefts)):.3f} um")
        sides = {inst.getName(): pin_side(inst, micron) for inst in column}
        wrong = [f"{name} {side}" for name, side in sides.items() if side != "east"]
        report.item(not wrong, "memory pins face east", f"{len(column) - len(wrong)} of {len(column)}" + (f" ({', '.join(wrong[:4])})" if wrong else ""))

    # Flush with the core edge where rows beside a macro would be short
    hard = [Box.of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in macros:
        own = outlines[inst.getName()]
        for side in ("west", "east"):
            if side == "west":
                strip = Box(core.x0, own.y0, own.x0, own.y1)
            else:
                strip = Box(own.x1, own.y0, core.x1, own.y1)
            if any(outlines[other].overlaps(strip) for other in outlines if other != inst.getName()):
                continue
            gap = strip.x1 - strip.x0
            blocked = open_rows(block, strip, hard + [own]) == 0
            good = gap <= FLUSH_TOLERANCE_UM * micron or gap >= SHORT_ROW_UM * micron or blocked
            report.item(good, f"{side} edge {inst.getName()}",
                        f"{um(gap):.2f} um to the core edge (flush, at least {SHORT_ROW_UM:g}, or blocked)" + (", blocked" if blocked and gap > 0 else ""))

    # Keep-outs
    # The flow cuts the rows around each macro by the halo of its settings,
    # so the ring around a macro must hold no open row and no cell.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    try:
        halo = round(float(settings["macro_halo"]) * micron)
    except (KeyError, TypeError, ValueError):
        report.item(False, "keep-outs", "no macro_halo setting")
        halo = None
    for inst in macros if halo is not None else []:
        own = outlines[inst.getName()]
        zone = own.grown(halo, halo, halo, halo).clip(core)
        covers = hard + list(outlines.values()) + [own.grown(*(keepout(inst) or (0, 0, 0, 0)))]
        open_area = open_rows(block, zone, covers)
        inside = [cell.getName() for cell in cells if Box.of(cell.getBBox()).overlaps(zone)]
        report.item(halo > 0 and open_area == 0 and not inside, f"keep-out {inst.getName()}",
                    f"{um(halo):g} um halo, {open_area / micron / micron:.2f} um2 of open rows, {len(inside)} cells inside"
                    + (f" ({', '.join(inside[:3])})" if inside else ""))

    # Partition channels
    if partitions:
        column = sorted(partitions, key=lambda inst: outlines[inst.getName()].y0)
        lefts = {outlines[inst.getName()].x0 for inst in column}
        report.item(len(lefts) == 1, "partition column", f"left edges at {', '.join(f'{um(x):.3f}' for x in sorted(lefts))} um")
        for lower, upper in zip(column, column[1:]):
            low, high = outlines[lower.getName()], outlines[upper.getName()]
            channel = Box(max(low.x0, high.x0), low.y1, min(low.x1, high.x1), high.y0)
            width = channel.y1 - channel.y0
            halos = [outlines[inst.getName()].grown(*(keepout(inst) or (0, 0, 0, 0))) for inst in (lower, upper)]
            open_area = open_rows(block, channel, hard + halos)
            inside = [cell.getName() for cell in cells if Box.of(cell.getBBox()).overlaps(channel)]
            good = 0 <= width <= PARTITION_CHANNEL_UM * micron and open_area == 0 and not inside
            report.item(good, f"channel {lower.getName()} {upper.getName()}",
                        f"{um(width):.2f} um (at most {PARTITION_CHANNEL_UM:g}), {open_area / micron / micron:.1f} um2 of open rows, {len(inside)} cells")


def check_pins(report, block, plan, micron):
    die = Box.of(block.getDieArea())
    sides = {}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        found = set()
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shape = Box.of(box)
                if shape.x0 <= die.x0:
                    found.add("west")
                if shape.x1 >= die.x1:
                    found.add("east")
                if shape.y0 <= die.y0:
                    found.add("south")
                if shape.y1 >= die.y1:
                    found.add("north")
        sides[port.getName()] = found
    claimed = set()
    for side, patterns in plan["sides"].items():
        group = sorted(name for name in sides if matches(name, patterns))
        claimed.update(group)
        wrong = [f"{name} {'/'.join(sorted(sides[name])) or 'unplaced'}" for name in group if sides[name] != {side}]
        report.item(group and not wrong, f"{side} pins {' '.join(patterns)}",
                    f"{len(group) - len(wrong)} of {len(group)} on the {side} edge" + (f" ({', '.join(wrong[:4])})" if wrong else ""))
    free = sorted(name for name in sides if name not in claimed)
    unplaced = [name for name in free if not sides[name]]
    report.item(not unplaced, "other pins placed", f"{len(free) - len(unplaced)} of {len(free)} ({' '.join(free[:6])}{' ...' if len(free) > 6 else ''})")


def check_scan(report, block, plan):
    ports = {port.getName(): port for port in block.getBTerms()}
    starts = sorted((name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda name: int(name[8:-1]))
    report.item(len(starts) == len(plan["chains"]), "scan ports", f"{len(starts)} scan_in ports (plan {len(plan['chains'])} chains)")
    on_chains = set()
    for name in starts:
        index = int(name[8:-1])
        domain, partition = plan["chains"].get(index, (None, None))
        flops, blocks, end, error = trace_chain(ports[name])
        on_chains.update(flop.getId() for flop in flops)
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        roots |= {clock_root(block.findInst(inst).findITerm("det_clk")) for inst, _ in blocks}
        expected_blocks = [(partition, f"scan_in[{index % 4}]")] if partition else []
        problems = []
        if error:
            problems.append(error)
        elif end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        if blocks != expected_blocks:
            problems.append("through " + (", ".join(f"{inst}/{pin}" for inst, pin in blocks) or "no partition"))
        if partition and flops:
            problems.append(f"{len(flops)} det_top flops on a partition chain")
        if not partition and not flops:
            problems.append("no flops")
        if roots and roots != {domain}:
            problems.append("clocked by " + ", ".join(sorted(roots)))
        through = f", through {partition}" if partition else ""
        report.item(not problems, f"scan chain {index}",
                    f"{len(flops)} flops on {'/'.join(sorted(roots)) or 'no clock'}{through}" + (f" ({'; '.join(problems)})" if problems else ""))
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    loose = [inst.getName() for inst in scan_flops if inst.getId() not in on_chains]
    report.item(not loose, "scan flops on chains", f"{len(scan_flops) - len(loose)} of {len(scan_flops)}" + (f" ({', '.join(loose[:4])})" if loose else ""))
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not SCAN_FLOP.match(inst.getMaster().getName()) and not CLOCK_GATE.match(inst.getMaster().getName())]
    report.item(len(plain) == plan["non_scan_flops"], "non-scan flops",
                f"{len(plain)} (plan {plan['non_scan_flops']})" + (f" ({', '.join(plain[:6])})" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("database")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/setup.tcl)")
    args = parser.parse_args()
    plan = LEVELS[args.level]
    report = Report()

    settings_path = Path(args.settings or ROOT / "flow" / args.level / "setup.tcl")
    try:
        settings = read_settings(settings_path)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        report.item(False, "settings", str(error))
        settings = None
    if settings is not None:
        check_settings(report, plan, settings)

    path = Path(args.database)
    if not path.is_file():
        report.item(False, "database", f"{path} not found")
        print(f"floorplan targets: {report.passed} passed, {report.failed} failed")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != args.level:
        report.item(False, "database", f"{path} holds {block.getName() if block else 'no block'}, not {args.level}")
    else:
        micron = block.getDbUnitsPerMicron()
        report.item(True, "database", f"{path}, {len(block.getInsts())} instances")
        for step in (lambda: check_layers(report, block, plan),
                     lambda: check_utilization(report, block) if args.level == PARTITION else None,
                     lambda: check_macros(report, block, plan, settings or {}, micron),
                     lambda: check_pins(report, block, plan, micron),
                     lambda: check_scan(report, block, plan)):
            try:
                step()
            except Exception as error:
                report.item(False, "unreadable item", f"{type(error).__name__}: {error}")
    print(f"floorplan targets: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
