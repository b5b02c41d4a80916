import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import ROOT, absolute

import odb
from openroad import Design, Tech

LEVEL = "det_top"
PARTITION = "det_branch"
REGIONS = ("west", "north", "east")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_IN = "SI"
NAMED = 3                                            # names shown in a table cell
STAGE_LIMIT = 64
# A wire or pin-to-pin line counts in an area once it runs 1 um inside, so
# that the last stretch into a branch pin on the stack's edge does not count
# as a run over the branch.
AREA_RUN_UM = 1.0
PATHS_PER_ROW = 500


class Refused(Exception):
    pass


def placed(region):
    return {"channel": "in a channel", "over a branch": "over a branch",
            "below the stack": "below the stack"}.get(region, f"in the {region} region")


# TOOL SESSION
class Session:
    def __init__(self, args):
        os.environ.update({
            "LEVEL": LEVEL,
            "BUILD_DIR": absolute(args.out),
            "KIT_DIR": absolute(args.kit),
            "THREADS": str(args.threads),
            "SDC": absolute(args.sdc),
        })
        # setup.tcl takes the routed branch's views from the clock tree on, so
        # a routed database with its SPEF gets them.
        if args.spef:
            os.environ["STAGE"] = "route"
        else:
            os.environ.pop("STAGE", None)
        os.chdir(ROOT)
        # The design holds no reference to its tech, so the session keeps one.
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, command):
        status = self.design.evalTclString(f"catch {{{command}}} ::crossing_result")
        result = self.design.evalTclString("set ::crossing_result")
        if status != "0":
            raise Refused(f"{command.split()[0]}: {result}")
        return result

    def load(self, args):
        self.tcl("source flow/lib/common.tcl")
        if args.branch_lib:
            self.tcl(f"set design(block_libs) [list [dict create slow {{{absolute(args.branch_lib)}}}]]")
        self.tcl("load_libraries slow")
        if not Path(args.database).is_file():
            raise Refused(f"database {args.database} not found")
        self.tcl(f"read_db {{{absolute(args.database)}}}")
        block = self.design.getBlock()
        if block is None or block.getName() != LEVEL:
            name = block.getName() if block else "no block"
            raise Refused(f"database {args.database} holds {name}, not {LEVEL}")
        return block

    def constrain(self, args, tree_built):
        if tree_built:
            self.tcl("set ::clock_tree_built 1")
        self.tcl("load_constraints")
        if args.spef:
            self.tcl(f"read_spef {{{absolute(args.spef)}}}")
            return "SPEF"
        self.tcl("estimate_parasitics -placement")
        return "placement estimate"


PATHS_PROC = r"""
proc crossing_paths {pins ports count propagated} {
    set through {}
    set loads {}
    if {[llength $pins]} {
        set through [get_pins $pins]
        set loads $through
    }
    if {[llength $ports]} {
        foreach port [get_ports $ports] {
            lappend through $port
            lappend loads [sta::get_port_pin $port]
        }
    }
    if {[llength $through] != [llength $pins] + [llength $ports]} {
        error "[llength $through] of [expr {[llength $pins] + [llength $ports]}] pins and ports found"
    }
    set path_ends [find_timing_paths -through $through -path_delay max -group_path_count $count \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $path_ends]} {
        set values [lmap load $loads {sta::pin_sim_logic_value $load}]
        if {"X" ni $values} {
            return "constant"
        }
        if {[llength [find_timing_paths -through $through -unconstrained -group_path_count 1]]} {
            return "false path"
        }
        return "no setup check"
    }

    # Path ends go stale once a pin property updates the search, so they are
    # read out in full before any clock pin is asked for its arrival.
    set ends {}
    foreach end $path_ends {
        set start [[$end path] start_path]
        lappend ends [list [$start pin] [sta::time_sta_ui [$start arrival]] [get_full_name [$end pin]] \
                          [sta::time_sta_ui [$end data_arrival_time]]]
    }
    set found {}
    foreach end $ends {
        lassign $end pin origin name arrival
        # An ideal clock reaches every register at the edge itself, while the
        # arrival property reads the delay of the unbuffered clock net.
        if {![$pin is_top_level_port] && !$propagated} {
            set origin 0.0
        } elseif {![$pin is_top_level_port]} {
            foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
                if {[get_property $input is_clock]} {
                    set origin [get_property $input arrival_max_rise]
                }
            }
        }
        lappend found [list [get_full_name $pin] $name [expr {$arrival - $origin}]]
    }
    return $found
}

proc clock_arrivals {pins} {
    set found {}
    set objects [get_pins $pins]
    if {[llength $objects] != [llength $pins]} {
        error "[llength $objects] of [llength $pins] clock pins found"
    }
    foreach pin $objects {
        lappend found [get_property $pin arrival_max_rise]
    }
    return $found
}
"""


# NAMES
def plain(name):
    return name.replace("\\", "")


def base(name):
    """A register or pin name without its cell suffix and bit index."""
    name = re.sub(r"\$.*$", "", plain(name))
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    name = plain(name)
    return name.rsplit("/", 1)[0] if "/" in name else LEVEL


def listed(names, limit=NAMED):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def tcl_list(names):
    """Names for a Tcl list, without the database's escapes, which a list lookup does not take."""
    return " ".join("{" + plain(name) + "}" for name in names)


# FLOORPLAN
class Floorplan:
    def __init__(self, block):
        partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                            key=lambda inst: -inst.getBBox().yMin())
        if len(partitions) != 4:
            raise Refused(f"{len(partitions)} {PARTITION} instances, the floorplan has 4")
        self.micron = block.getDbUnitsPerMicron()
        self.partitions = [(inst.getName(), inst.getBBox()) for inst in partitions]
        self.x0 = min(box.xMin() for _, box in self.partitions)
        self.x1 = max(box.xMax() for _, box in self.partitions)
        self.top = max(box.yMax() for _, box in self.partitions)
        self.bottom = min(box.yMin() for _, box in self.partitions)
        self.least = AREA_RUN_UM * self.micron
        die = block.getDieArea()

        # Areas that a crossing can run through, north first
        self.areas = [("north band", (die.xMin(), self.top, die.xMax(), die.yMax()))]
        for (upper, high), (lower, low) in zip(self.partitions, self.partitions[1:]):
            first, second = upper[-1], lower[-1]
            self.areas.append((f"channel {first}-{second}", (self.x0, low.yMax(), self.x1, high.yMin())))
        for name, box in self.partitions:
            self.areas.append((f"over {name}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    def region(self, x, y):
        if y > self.top:
            return "north"
        if x < self.x0:
            return "west"
        if x > self.x1:
            return "east"
        for (upper, high), (_, low) in zip(self.partitions, self.partitions[1:]):
            if low.yMax() <= y <= high.yMin():
                return "channel"
        return "over a branch" if y >= self.bottom else "below the stack"

    def crossed(self, x0, y0, x1, y1):
        """Areas that the segment from (x0, y0) to (x1, y1) runs through."""
        found = set()
        for name, box in self.areas:
            if clipped(x0, y0, x1, y1, box) > self.least:
                found.add(name)
        return found


def clipped(x0, y0, x1, y1, box):
    """Length of the segment inside the open box (Liang-Barsky)."""
    low, high = 0.0, 1.0
    dx, dy = x1 - x0, y1 - y0
    for p, q in ((-dx, x0 - box[0]), (dx, box[2] - x0), (-dy, y0 - box[1]), (dy, box[3] - y0)):
        if p == 0:
            if q <= 0:
                return 0.0
            continue
        t = q / p
        if p < 0:
            low = max(low, t)
        else:
            high = min(high, t)
        if low >= high:
            return 0.0
    return (high - low) * (dx * dx + dy * dy) ** 0.5


# NETLIST
class Netlist:
    def __init__(self, design, block, floorplan):
        self.design = design
        self.block = block
        self.floorplan = floorplan
        self.kinds = {}
        self.trees = {}

    def kind(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if name not in self.kinds:
            if name == PARTITION:
                kind = "block"
            elif master.isBlock():
                kind = "macro"
            elif master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
                kind = "tie"
            elif CLOCK_GATE.match(name):
                kind = "gate"
            elif self.design.isBuffer(master) or self.design.isInverter(master):
                kind = "repeater"
            elif self.design.isSequential(master):
                kind = "flop"
            else:
                kind = "logic"
            self.kinds[name] = kind
        return self.kinds[name]

    def inst_region(self, inst):
        box = inst.getBBox()
        return self.floorplan.region((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def region(self, term):
        if isinstance(term, odb.dbBTerm):
            box = term.getBBox()
            return self.floorplan.region((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        inst = term.getInst()
        if self.kind(inst) == "block":
            # A branch pin belongs to the side of the stack that it faces.
            _, x, _ = term.getAvgXY()
            box = inst.getBBox()
            return "west" if x - box.xMin() < box.xMax() - x else "east"
        return self.inst_region(inst)

    def location(self, term):
        if isinstance(term, odb.dbBTerm):
            box = term.getBBox()
        else:
            found, x, y = term.getAvgXY()
            if found:
                return x, y
            box = term.getInst().getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    def drivers(self, net):
        found = [term for term in net.getITerms() if term.isOutputSignal()]
        found += [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        return found

    def root(self, net):
        """The first cell output or input port behind a net, through repeaters."""
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            driver = drivers[0]
            if isinstance(driver, odb.dbBTerm) or self.kind(driver.getInst()) != "repeater":
                return driver
            net = input_net(driver.getInst())
        return None

    def tree(self, net):
        """Everything that a root net reaches through repeaters."""
        key = net.getId()
        if key not in self.trees:
            self.trees[key] = Tree(self, net)
        return self.trees[key]


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def term_name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


class Tree:
    def __init__(self, netlist, net):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            raise Refused(f"net {plain(net.getName())} has {len(drivers)} drivers")
        self.root = drivers[0]
        self.terminals = []                  # (term, depth, repeater above or None)
        self.parent = {}                     # repeater name: repeater above or None
        self.repeaters = {}
        self.driving = {None: net}
        waiting = [(net, None, 0)]
        seen = set()
        while waiting:
            current, above, depth = waiting.pop()
            if current.getId() in seen:
                raise Refused(f"net {plain(current.getName())} closes a loop of repeaters")
            seen.add(current.getId())
            for term in current.getITerms():
                if term.isOutputSignal():
                    continue
                inst = term.getInst()
                if netlist.kind(inst) == "repeater":
                    self.repeaters[inst.getName()] = inst
                    for out in output_nets(inst):
                        self.parent[inst.getName()] = above
                        self.driving[inst.getName()] = out
                        waiting.append((out, inst.getName(), depth + 1))
                else:
                    self.terminals.append((term, depth, above))
            for term in current.getBTerms():
                if term.getIoType() == "OUTPUT":
                    self.terminals.append((term, depth, above))

    def repeaters_above(self, above):
        chain = []
        while above is not None:
            chain.append(above)
            above = self.parent[above]
        return chain


# CROSSINGS
class Row:
    def __init__(self, launch, category):
        self.launch = launch
        self.category = category
        self.origins = set()
        self.targets = set()
        self.captures = set()
        self.logic = set()                   # units whose logic stands between the crossing and a register
        self.nets = 0
        self.areas = defaultdict(set)        # area: routed layers in it
        self.stages = set()
        self.repeaters = 0
        self.pins = set()
        self.ports = set()
        self.registered = True
        self.delay = None
        self.note = ""
        self.starts = set()
        self.ends = set()


def capture_label(netlist, term):
    if isinstance(term, odb.dbBTerm):
        return f"port {base(term.getName())}", False
    inst = term.getInst()
    kind = netlist.kind(inst)
    pin = term.getMTerm().getName()
    if kind == "flop":
        return (base(inst.getName()) if pin == "D" else f"{base(inst.getName())}/{pin}"), True
    if kind == "gate":
        return f"{base(unit_of(inst.getName()))} {'enable' if pin == 'ENA' else pin}", True
    if kind == "block":
        return f"{inst.getName()}/{base(pin)}", True
    if kind == "macro":
        return f"{base(unit_of(inst.getName()))} {base(pin)}", True
    return f"logic in {base(unit_of(inst.getName()))}", False


def launch_label(netlist, root):
    if isinstance(root, odb.dbBTerm):
        return f"port {base(root.getName())}", "port", False
    inst = root.getInst()
    kind = netlist.kind(inst)
    if kind == "flop":
        return base(inst.getName()), "register", True
    if kind == "block":
        return f"{inst.getName()}/{base(root.getMTerm().getName())}", "register", True
    if kind == "macro":
        return f"{base(unit_of(inst.getName()))} {base(root.getMTerm().getName())}", "register", True
    if kind == "tie":
        return f"tie cell in {base(unit_of(inst.getName()))}", "constant", False
    return f"logic in {base(unit_of(inst.getName()))}", "logic", False


def scan_chain(netlist, inst, chains):
    """The chain of a scan flop, named by the scan input port found walking back over SI pins."""
    walked = []
    label = None
    while label is None:
        name = inst.getName()
        if name in chains:
            label = chains[name]
            break
        if name in walked:
            raise Refused(f"scan chain through {plain(name)} closes a loop")
        walked.append(name)
        term = inst.findITerm(SCAN_IN)
        root = netlist.root(term.getNet()) if term is not None and term.getNet() is not None else None
        if root is None:
            raise Refused(f"scan input of {plain(name)} has no single driver")
        if isinstance(root, odb.dbBTerm):
            index = re.search(r"\[(\d+)\]", plain(root.getName()))
            label = f"scan chain {index.group(1) if index else plain(root.getName())}"
            break
        inst = root.getInst()
        if netlist.kind(inst) != "flop":
            raise Refused(f"scan input of {plain(name)} comes from {plain(inst.getName())}, not a flop")
    for name in walked:
        chains[name] = label
    return label


def data_source(netlist, inst):
    term = inst.findITerm("D")
    if term is None or term.getNet() is None:
        return None
    root = netlist.root(term.getNet())
    if root is None or isinstance(root, odb.dbBTerm) or netlist.kind(root.getInst()) != "flop":
        return None
    return root.getInst()


def data_sink(netlist, inst):
    loads = []
    for net in output_nets(inst):
        for term, _, _ in netlist.tree(net).terminals:
            if isinstance(term, odb.dbITerm) and term.getMTerm().getName() == SCAN_IN:
                continue
            loads.append(term)
    if len(loads) != 1 or isinstance(loads[0], odb.dbBTerm):
        return None
    term = loads[0]
    if netlist.kind(term.getInst()) != "flop" or term.getMTerm().getName() != "D":
        return None
    return term.getInst()


def stage_count(netlist, launch, capture):
    """Registers of the plain register run that carries the crossing, both ends included."""
    names = {launch.getName(), capture.getName()}
    inst = launch
    while len(names) < STAGE_LIMIT:
        inst = data_source(netlist, inst)
        if inst is None or inst.getName() in names:
            break
        names.add(inst.getName())
    inst = capture
    while len(names) < STAGE_LIMIT:
        inst = data_sink(netlist, inst)
        if inst is None or inst.getName() in names:
            break
        names.add(inst.getName())
    return len(names)


def wire_areas(floorplan, net):
    """Areas of a routed net's segments, each with its layers."""
    areas = defaultdict(set)
    wire = net.getWire()
    if wire is None:
        return areas
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            segment = shape.shape
            if not segment.isSegment():
                continue
            x0, y0, x1, y1 = segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax()
            if x1 - x0 >= y1 - y0:
                y0 = y1 = (y0 + y1) / 2
            else:
                x0 = x1 = (x0 + x1) / 2
            for name, box in floorplan.areas:
                if segment_inside(x0, y0, x1, y1, box, floorplan.least):
                    areas[name].add(segment.getTechLayer().getName())
    return areas


def segment_inside(x0, y0, x1, y1, box, least):
    if y0 == y1:
        return box[1] < y0 < box[3] and min(x1, box[2]) - max(x0, box[0]) > least
    return box[0] < x0 < box[2] and min(y1, box[3]) - max(y0, box[1]) > least


def merge_areas(row, areas):
    for name, layers in areas.items():
        row.areas[name] |= layers


def collect(netlist, clock_ports, routed):
    floorplan = netlist.floorplan
    rows = {}
    chains = {}
    for net in netlist.block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers = netlist.drivers(net)
        loads = len(net.getITerms()) + len(net.getBTerms()) - len(drivers)
        if not drivers:
            if loads:
                raise Refused(f"net {plain(net.getName())} has loads but no driver")
            continue
        if len(drivers) > 1:
            raise Refused(f"net {plain(net.getName())} has {len(drivers)} drivers")
        root = drivers[0]
        if isinstance(root, odb.dbBTerm):
            if root.getName() in clock_ports:
                continue
        else:
            kind = netlist.kind(root.getInst())
            if kind in ("repeater", "gate"):
                continue
        tree = netlist.tree(net)

        # Every end of the tree stands in one of the three regions, and a
        # repeater may also stand in a channel.
        origin = netlist.region(root)
        if origin not in REGIONS:
            raise Refused(f"net {plain(net.getName())}: driver {plain(term_name(root))} stands {placed(origin)}")
        for name, inst in tree.repeaters.items():
            region = netlist.inst_region(inst)
            if region not in REGIONS + ("channel",):
                raise Refused(f"net {plain(net.getName())}: repeater {plain(name)} stands {placed(region)}")
        crossing = []
        for term, depth, above in tree.terminals:
            region = netlist.region(term)
            if region not in REGIONS:
                raise Refused(f"net {plain(net.getName())}: load {plain(term_name(term))} stands {placed(region)}")
            if region != origin:
                crossing.append((term, depth, above, region))
        if not crossing:
            continue

        launch, category, registered = launch_label(netlist, root)
        groups = defaultdict(list)
        for item in crossing:
            term = item[0]
            if isinstance(term, odb.dbITerm) and term.getMTerm().getName() == SCAN_IN \
                    and netlist.kind(term.getInst()) == "flop":
                groups[(scan_chain(netlist, term.getInst(), chains), origin, "scan")].append(item)
            else:
                groups[(launch, origin, category)].append(item)

        for (label, _, kind), items in groups.items():
            # A scan chain takes one row whatever the direction of its hops.
            key = (label, None if kind == "scan" else origin)
            row = rows.setdefault(key, Row(label, kind))
            row.origins.add(origin)
            row.nets += 1
            row.registered &= registered or kind == "scan"
            on_path = set()
            for term, depth, above, region in items:
                row.targets.add(region)
                row.repeaters = max(row.repeaters, depth)
                text, captured = capture_label(netlist, term)
                row.registered &= captured
                if kind == "scan":
                    pass
                elif text.startswith("logic in "):
                    row.logic.add(text[len("logic in "):])
                else:
                    row.captures.add(text)
                if isinstance(term, odb.dbBTerm):
                    row.ports.add(term.getName())
                else:
                    row.pins.add(term_name(term))
                chain = tree.repeaters_above(above)
                on_path.update(chain)
                on_path.add(term_name(term))
                if captured and kind != "scan" and not isinstance(root, odb.dbBTerm) \
                        and netlist.kind(root.getInst()) == "flop" and netlist.kind(term.getInst()) == "flop" \
                        and term.getMTerm().getName() == "D":
                    row.stages.add(stage_count(netlist, root.getInst(), term.getInst()))
            route(netlist, tree, on_path, row, routed)
    return list(rows.values())


def route(netlist, tree, on_path, row, routed):
    """Areas (and routed layers) of the tree's nets that lead to the crossing loads."""
    floorplan = netlist.floorplan
    for driver, net in tree.driving.items():
        if driver is not None and driver not in on_path:
            continue
        if routed:
            merge_areas(row, wire_areas(floorplan, net))
            continue
        source = tree.root if driver is None else net_driver(net)
        x0, y0 = netlist.location(source)
        for term in list(net.getITerms()) + list(net.getBTerms()):
            if term_name(term) == term_name(source):
                continue
            load = term.getInst().getName() if isinstance(term, odb.dbITerm) else None
            if load not in on_path and term_name(term) not in on_path:
                continue
            x1, y1 = netlist.location(term)
            for name in floorplan.crossed(x0, y0, x1, y1):
                row.areas.setdefault(name, set())


def net_driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    raise Refused(f"net {plain(net.getName())} lost its driver")


def clock_rows(netlist, session, clock_ports, routed, tree_built):
    rows = []
    for port in clock_ports.values():
        net = port.getNet()
        if net is None:
            raise Refused(f"clock port {port.getName()} is unconnected")
        sinks = []
        nets = []
        buffers = 0
        depth = {net.getId(): 0}
        waiting = [net]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            nets.append(current)
            for term in current.getITerms():
                if term.isOutputSignal():
                    continue
                inst = term.getInst()
                kind = netlist.kind(inst)
                if kind == "repeater" or (kind == "gate" and term.getMTerm().getName() == "CLK"):
                    buffers += kind == "repeater"
                    for out in output_nets(inst):
                        depth[out.getId()] = depth[current.getId()] + (kind == "repeater")
                        waiting.append(out)
                else:
                    region = netlist.region(term)
                    if region not in REGIONS:
                        raise Refused(f"clock {port.getName()}: sink {plain(term_name(term))} stands {placed(region)}")
                    sinks.append((term, region, depth[current.getId()]))
        origin = netlist.region(port)
        targets = {region for _, region, _ in sinks} - {origin}
        if not targets:
            continue
        row = Row(f"port {port.getName()} (clock)", "clock")
        row.origins.add(origin)
        row.targets = targets
        row.nets = 1
        row.repeaters = max(level for _, _, level in sinks)
        counts = defaultdict(int)
        for _, region, _ in sinks:
            counts[region] += 1
        row.captures = {", ".join(f"{counts[region]} {region}" for region in REGIONS if counts[region]) + " clock pins"}
        if buffers == 0:
            row.note = "no tree"
        else:
            for current in nets:
                if routed:
                    merge_areas(row, wire_areas(netlist.floorplan, current))
                else:
                    source = netlist.location(net_driver(current)) if current is not net else netlist.location(port)
                    for term in current.getITerms():
                        if not term.isOutputSignal():
                            for name in netlist.floorplan.crossed(*source, *netlist.location(term)):
                                row.areas.setdefault(name, set())
        if tree_built:
            means = []
            for region in REGIONS:
                pins = [term_name(term) for term, where, _ in sinks if where == region]
                if pins:
                    arrivals = [float(value) for value in session.tcl(f"clock_arrivals {{{tcl_list(pins)}}}").split()]
                    means.append(f"{region} {sum(arrivals) / len(arrivals):.1f}")
            row.delay = "mean " + ", ".join(means)
        else:
            row.delay = "ideal"
        rows.append(row)
    return rows


# TIMING
def time_rows(session, rows, propagated):
    for row in rows:
        if row.category == "clock":
            continue
        pins, ports = tcl_list(sorted(row.pins)), tcl_list(sorted(row.ports))
        text = session.tcl(f"crossing_paths {{{pins}}} {{{ports}}} {PATHS_PER_ROW} {int(propagated)}")
        if text in ("false path", "constant", "no setup check"):
            row.delay = text
            continue
        found = parse_paths(text)
        if not found:
            raise Refused(f"{row.launch}: no path read from the session")
        row.delay = f"{max(delay for _, _, delay in found):.1f}"
        row.starts = {base(item[0].rsplit("/", 1)[0]) if "/" in item[0] else f"port {base(item[0])}" for item in found}
        row.ends = {base(item[1].rsplit("/", 1)[0]) if "/" in item[1] else f"port {base(item[1])}" for item in found}


def parse_paths(text):
    found = []
    words = session_split(text)
    for item in words:
        parts = session_split(item)
        if len(parts) != 3:
            raise Refused(f"unparsed path {item}")
        found.append((parts[0], parts[1], float(parts[2])))
    return found


def session_split(text):
    """Split one level of a Tcl list whose items may be braced."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise Refused(f"unbalanced Tcl list {text[:80]}")
    if current:
        items.append(current)
    return items


# TABLE
CATEGORY_ORDER = {"clock": 0, "port": 1, "register": 2, "logic": 3, "constant": 4, "scan": 5}


def cells(row, routed):
    launch = row.launch
    if row.category == "logic" and row.starts:
        launch += f" (from {listed(row.starts, 2)})"
    if row.category == "scan":
        launch += f" ({row.nets} {'hop' if row.nets == 1 else 'hops'})"
    capture = listed(row.captures) if row.captures else ""
    if row.logic:
        behind = sorted(row.ends - row.captures)
        through = f"through logic in {listed(row.logic, 2)}" + (f" to {listed(behind, 2)}" if behind else "")
        capture = f"{capture}, {through}" if capture else through
    if len(row.origins) == 1:
        origin = next(iter(row.origins))
        regions = f"{origin} to {', '.join(region for region in REGIONS if region in row.targets)}"
    else:
        regions = "between " + ", ".join(region for region in REGIONS if region in row.origins | row.targets)
    areas = sorted(row.areas, key=area_order)
    if routed:
        areas = [f"{name} ({', '.join(sorted(row.areas[name]))})" for name in areas]
    route_text = row.note or ", ".join(areas) or "region edge"
    if row.stages:
        low, high = min(row.stages), max(row.stages)
        stages = str(low) if low == high else f"{low} to {high}"
    else:
        stages = "-"
    return [launch, regions, str(row.nets), capture or "-", route_text, stages, str(row.repeaters), row.delay or "-"]


def area_order(name):
    return (0 if name == "north band" else 1 if name.startswith("channel") else 2, name)


def table(rows, routed, title):
    header = ["Signal (launch)", "Regions", "Nets", "Capture", "Route (layers when routed)", "Stages", "Repeaters",
              "Delay at SS (ps)"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for values in [header] + [cells(row, routed) for row in rows]:
        for index, value in enumerate(values):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Signals between det_top's west region, north band and east strip.")
    parser.add_argument("database", help="placed or routed det_top database")
    parser.add_argument("--spef", help="slow-corner parasitics of the routed database; default: placement estimate")
    parser.add_argument("--branch-lib", help="det_branch slow view; default: the flow's view for the stage")
    parser.add_argument("--sdc", default="constraints/det_top/func.sdc")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--run", default="", help="run name for the table title")
    parser.add_argument("--out", default="build/checks/crossing_table", help="folder for the session's files")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        session = Session(args)
        block = session.load(args)
        floorplan = Floorplan(block)
        netlist = Netlist(session.design, block, floorplan)
        routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
        tree_built = any(netlist.kind(inst) == "repeater" and any(
            term.getNet() is not None and term.getNet().getSigType() == "CLOCK" for term in inst.getITerms())
            for inst in block.getInsts())
        parasitics = session.constrain(args, tree_built)
        session.tcl(PATHS_PROC)

        clock_names = session.tcl("lmap clock [all_clocks] {get_full_name [get_property $clock sources]}")
        clock_ports = {}
        for name in session_split(clock_names):
            port = block.findBTerm(name)
            if port is None:
                raise Refused(f"clock source {name} is not a port")
            clock_ports[name] = port

        rows = collect(netlist, clock_ports, routed)
        functional = [row for row in rows if row.category != "scan"]
        time_rows(session, functional, tree_built)

        # Scan hops are timed with scan_en and test_mode left free, as hold
        # repair sees them. Held at 1, scan_en takes the rising clock off every
        # ICGx1 output, which leaves the hops behind a clock gate untimed.
        session.tcl("unset_case_analysis [get_ports scan_en]; unset_case_analysis [get_ports test_mode]")
        time_rows(session, [row for row in rows if row.category == "scan"], tree_built)
        rows += clock_rows(netlist, session, clock_ports, routed, tree_built)
    except Refused as error:
        print(f"crossing table: FAILED, {error}", flush=True)
        return 1
    except Exception as error:
        print(f"crossing table: FAILED, {type(error).__name__}: {error}", flush=True)
        return 1

    if not rows:
        print(f"crossing table: FAILED, no crossing found in {args.database}", flush=True)
        return 1
    rows.sort(key=lambda row: (CATEGORY_ORDER[row.category], row.launch, sorted(row.origins)))
    state = "routed" if routed else "placed"
    title = f"Crossings in {args.run} ({state})" if args.run else f"Crossings ({state})"
    print(table(rows, routed, title))
    print()
    unregistered = [row.launch for row in rows if not row.registered and row.category != "clock"]
    print(f"crossing table: {len(rows)} rows, {sum(row.nets for row in rows)} nets, "
          f"{len(unregistered)} rows not launched and captured by registers, {state} database {args.database}, "
          f"parasitics {parasitics}", flush=True)
    return 0


sys.exit(main())
