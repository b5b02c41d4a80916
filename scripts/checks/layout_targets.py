import argparse
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import ROOT, Report

# TARGETS
SLVT_SHARE = 0.25
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")      # fill, decap and taps
WITHDRAWN_CHECK = ROOT / "scripts" / "tech" / "check_withdrawn_macro"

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
                counts["copies"] = len(check_channels(report, block))
            plan.check_pins(named, block, plan.LEVELS[level], block.getDbUnitsPerMicron())
            counts[level] = cell_counts(block)
            share_item(report, level, *counts[level])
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
