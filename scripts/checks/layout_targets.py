import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import ROOT, Report

# TARGETS
SLVT_SHARE = 0.25
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")      # fill, decap and taps
WITHDRAWN_CHECK = ROOT / "scripts" / "tech" / "check_withdrawn_macro"
CHANNEL_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL|DECAP|FILLER)")
CROSSING_LAYERS = ("M4", "M6")
CROSSING_RUN_UM = 20.0
# M2 in a channel may only reach the pins of the channel's own repeaters.
# The widest of them (BUFx24) is 1.62 um, so a run of over 3 um is routing.
CHANNEL_M2_UM = 3.0
NAMED = 3                                            # offenders named in a figure

import floorplan_targets as plan


class Level:
    """Items named after their level, for the shared floorplan items."""

    def __init__(self, report, level):
        self.report = report
        self.level = level

    def item(self, good, name, figure):
        return self.report.item(good, f"{self.level} {name}", figure)


def read_block(report, level, path):
    if not path or not Path(path).is_file():
        report.item(False, f"{level} database", f"{path} not found")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != level:
        report.item(False, f"{level} database", f"{path} holds {block.getName() if block else 'no block'}, not {level}")
        return None
    report.item(True, f"{level} database", f"{path}, {len(block.getInsts())} instances")
    return block


def cell_counts(block):
    """(cells, SLVT cells): standard cells without fill, decap, taps and macros."""
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        cells += 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    return cells, slvt


def share_item(report, name, cells, slvt):
    share = slvt / cells if cells else None
    report.item(share is not None and share <= SLVT_SHARE, f"SLVT share {name}",
                (f"{100 * share:.1f}%" if share is not None else "no cells") +
                f" ({slvt} of {cells} cells, at most {100 * SLVT_SHARE:.0f}%)")


def check_channels(report, block):
    micron = block.getDbUnitsPerMicron()
    limit = plan.PARTITION_CHANNEL_UM * micron
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == plan.PARTITION]
    expected = plan.LEVELS[block.getName()]["partitions"]
    report.item(len(partitions) == expected, "det_top partitions",
                f"{len(partitions)} {plan.PARTITION} ({', '.join(inst.getName() for inst in partitions)}, plan {expected})")
    if len(partitions) < 2:
        return partitions
    boxes = {inst.getName(): plan.Box.of(inst.getBBox()) for inst in partitions}
    column = sorted(partitions, key=lambda inst: boxes[inst.getName()].y0)
    lefts = sorted({boxes[inst.getName()].x0 for inst in column})
    report.item(len(lefts) == 1, "det_top partition column",
                f"left edges at {', '.join(f'{x / micron:.3f}' for x in lefts)} um")
    for lower, upper in zip(column, column[1:]):
        width = boxes[upper.getName()].y0 - boxes[lower.getName()].y1
        report.item(0 <= width <= limit, f"det_top channel {lower.getName()} {upper.getName()}",
                    f"{width / micron:.2f} um (at most {plan.PARTITION_CHANNEL_UM:g})")
    return partitions


# BRANCH CHANNELS
def channel_boxes(partitions):
    """(lower, upper, box) for each band between stacked partitions, over the lower one's width."""
    column = sorted(partitions, key=lambda inst: inst.getBBox().yMin())
    channels = []
    for lower, upper in zip(column, column[1:]):
        low, high = lower.getBBox(), upper.getBBox()
        channels.append((lower.getName(), upper.getName(), plan.Box(low.xMin(), low.yMax(), low.xMax(), high.yMin())))
    return channels


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def listed(items):
    return f" ({', '.join(items[:NAMED])}{', ...' if len(items) > NAMED else ''})" if items else ""


def check_channel_cells(report, block, channels):
    cells = [0] * len(channels)
    logic = [[] for _ in channels]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        for index, (_, _, channel) in enumerate(channels):
            if channel.x0 < x < channel.x1 and channel.y0 < y < channel.y1:
                cells[index] += 1
                if not CHANNEL_CELLS.match(master.getName()):
                    logic[index].append(f"{inst.getName()} {master.getName()}")
    for (lower, upper, _), count, found in zip(channels, cells, logic):
        report.item(not found, f"det_top channel cells {lower} {upper}",
                    f"{counted(count, 'cell')}, {len(found)} of them logic" + listed(found))


def merged(spans):
    runs = []
    for low, high in sorted(spans):
        if runs and low <= runs[-1][1]:
            runs[-1][1] = max(runs[-1][1], high)
        else:
            runs.append([low, high])
    return [high - low for low, high in runs]


def channel_wires(block, channels):
    """For each channel, {net: {layer: [run, ...]}} of the routed wire inside it, in the block's net order."""
    found = [{} for _ in channels]
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pieces = [defaultdict(list) for _ in channels]
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                segment = shape.shape
                if not segment.isSegment():
                    continue
                x0, y0, x1, y1 = segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax()
                along = x1 - x0 >= y1 - y0
                for index, (_, _, channel) in enumerate(channels):
                    if along:
                        track = (y0 + y1) / 2
                        inside = channel.y0 < track < channel.y1
                        low, high = max(x0, channel.x0), min(x1, channel.x1)
                    else:
                        track = (x0 + x1) / 2
                        inside = channel.x0 < track < channel.x1
                        low, high = max(y0, channel.y0), min(y1, channel.y1)
                    if inside and low < high:
                        pieces[index][(segment.getTechLayer().getName(), along, track)].append((low, high))

        # Collinear segments are joined first, because the router splits a
        # run at every junction and a long run would pass as short pieces.
        for index, tracks in enumerate(pieces):
            if not tracks:
                continue
            layers = found[index].setdefault(net.getName(), defaultdict(list))
            for (layer, _, _), spans in tracks.items():
                layers[layer] += merged(spans)
    return found


def check_channel_wires(report, block, channels):
    micron = block.getDbUnitsPerMicron()
    crossing_run = CROSSING_RUN_UM * micron
    m2_run = CHANNEL_M2_UM * micron
    for (lower, upper, _), nets in zip(channels, channel_wires(block, channels)):
        totals = defaultdict(float)
        crossings = 0
        astray = []
        m2 = []
        for net, layers in nets.items():
            longest = {layer: max(runs) for layer, runs in layers.items()}
            for layer, runs in layers.items():
                totals[layer] += sum(runs)
            crossings += any(length > crossing_run for length in longest.values())
            off = [f"{layer} {length / micron:.1f} um" for layer, length in sorted(longest.items())
                   if length > crossing_run and layer not in CROSSING_LAYERS]
            if off:
                astray.append(f"{net} {', '.join(off)}")
            if longest.get("M2", 0) > m2_run:
                m2.append(f"{net} {sum(layers['M2']) / micron:.1f} um")
        lengths = ", ".join(f"{layer} {totals[layer] / micron:.1f}" for layer in sorted(totals)) or "none"
        report.item(not astray, f"det_top channel crossings {lower} {upper}",
                    f"{counted(len(nets), 'net')}, {crossings} with a run over {CROSSING_RUN_UM:g} um, "
                    f"{len(astray)} of them off {' and '.join(CROSSING_LAYERS)}" + listed(astray) +
                    f", wire by layer in um {lengths}")
        report.item(not m2, f"det_top channel M2 {lower} {upper}",
                    f"{len(m2)} of {counted(len(nets), 'net')} with an M2 run over {CHANNEL_M2_UM:g} um" + listed(m2) +
                    f", {totals['M2'] / micron:.1f} um of M2 in all")


def check_channel_use(report, block, partitions):
    channels = channel_boxes(partitions)
    if not channels:
        report.item(False, "det_top channel use", f"no channel between {len(partitions)} {plan.PARTITION}")
        return
    check_channel_cells(report, block, channels)
    check_channel_wires(report, block, channels)


def check_withdrawn(report, netlist):
    try:
        result = subprocess.run([str(WITHDRAWN_CHECK), netlist], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.SubprocessError) as error:
        report.item(False, f"withdrawn macro {netlist}", f"{type(error).__name__}: {error}")
        return
    lines = (result.stdout + result.stderr).strip().splitlines()
    figure = lines[0].split(": ", 1)[-1] if lines else "no output"
    if result.returncode == 2:
        figure = f"unreadable ({figure})"
    report.item(result.returncode == 0 and bool(lines), f"withdrawn macro {netlist}", figure)


def main():
    parser = argparse.ArgumentParser(description="Hold the final databases and netlists to the layout targets.")
    parser.add_argument("--branch", required=True, help="det_branch database")
    parser.add_argument("--top", required=True, help="det_top database")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist to search for the withdrawn macro")
    args = parser.parse_args()
    report = Report("layout targets")

    blocks = {}
    for level, path in (("det_branch", args.branch), ("det_top", args.top)):
        blocks[level] = read_block(report, level, path)

    counts = {}
    for level, block in blocks.items():
        if block is None:
            continue
        named = Level(report, level)
        try:
            if level == plan.PARTITION:
                plan.check_utilization(named, block)
            else:
                partitions = check_channels(report, block)
                counts["copies"] = len(partitions)
            plan.check_pins(named, block, plan.LEVELS[level], block.getDbUnitsPerMicron())
            counts[level] = cell_counts(block)
            share_item(report, level, *counts[level])
            if level != plan.PARTITION:
                check_channel_use(report, block, partitions)
        except Exception as error:
            report.item(False, f"{level} unreadable item", f"{type(error).__name__}: {error}")

    if "det_branch" in counts and "det_top" in counts:
        copies = counts["copies"]
        cells = counts["det_top"][0] + copies * counts["det_branch"][0]
        slvt = counts["det_top"][1] + copies * counts["det_branch"][1]
        share_item(report, f"chip ({copies} branch copies)", cells, slvt)
    else:
        report.item(False, "SLVT share chip", "a level could not be read")

    if not args.netlist:
        report.item(False, "withdrawn macro", "no netlist given")
    for netlist in args.netlist:
        check_withdrawn(report, netlist)
    return report.close()


sys.exit(main())
