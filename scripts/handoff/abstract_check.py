import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from tool_session import Report

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def shapes(master):
    """Size, {pin: (direction, use, {(layer, box)})} and {layer: {box}} of a master, in database units."""
    pins = {}
    for term in master.getMTerms():
        boxes = set()
        for pin in term.getMPins():
            for box in pin.getGeometry():
                boxes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[term.getName()] = (term.getIoType(), term.getSigType(), boxes)
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName() if box.getTechLayer() else "cut"
        obstructions.setdefault(layer, set()).add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return (master.getWidth(), master.getHeight()), pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Hold the branch abstract to the det_branch master that the routed top was built with.")
    parser.add_argument("--lef", required=True, help="the branch abstract for hand-off")
    parser.add_argument("--top", required=True, help="the top's final database")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--block", default="det_branch")
    args = parser.parse_args()
    report = Report("abstract")

    # ABSTRACT
    settings = dict(re.findall(r"^set kit\((\S+)\) (\S+)$", Path(args.kit).read_text(), re.M))
    handoff = odb.dbDatabase.create()
    odb.read_lef(handoff, settings["tech_lef"])
    library = odb.read_lef(handoff, args.lef)
    master = library.findMaster(args.block) if library else None
    if master is None:
        report.item(False, "abstract", f"{args.lef} has no macro {args.block}")
        return report.close()
    size, pins, obstructions = shapes(master)
    micron = handoff.getTech().getDbUnitsPerMicron()
    report.item(master.getType() == "BLOCK", "abstract", f"{args.lef}: {master.getType()} {size[0] / micron:g} x {size[1] / micron:g} um, "
                f"{len(pins)} pins, obstructions on {', '.join(sorted(obstructions))}")

    # SUPPLY STRAPS
    for name, use in SUPPLIES.items():
        found = pins.get(name)
        layers = sorted({layer for layer, _ in found[2]}) if found else []
        report.item(found is not None and found[1] == use and len(found[2]) > 0, f"supply {name}",
                    f"{use if found else 'missing'}, {len(found[2]) if found else 0} straps on {', '.join(layers) or 'no layer'}")

    # THE TOP'S MASTER
    top = odb.dbDatabase.create()
    odb.read_db(top, args.top)
    used = top.findMaster(args.block)
    if used is None:
        report.item(False, "top master", f"{args.top} has no master {args.block}")
        return report.close()
    used_size, used_pins, used_obstructions = shapes(used)
    if top.getTech().getDbUnitsPerMicron() != micron:
        report.item(False, "units", f"{micron} and {top.getTech().getDbUnitsPerMicron()} database units per um")
        return report.close()
    instances = [inst.getName() for inst in top.getChip().getBlock().getInsts() if inst.getMaster().getName() == args.block]
    report.item(True, "top master", f"{args.top}: {len(instances)} instances ({', '.join(sorted(instances))})")
    report.item(size == used_size, "size", f"abstract {size[0] / micron:g} x {size[1] / micron:g} um, "
                f"top built with {used_size[0] / micron:g} x {used_size[1] / micron:g} um")

    moved = sorted(name for name in pins if name in used_pins and pins[name][::2] != used_pins[name][::2])
    missing = sorted(set(used_pins) - set(pins))
    extra = sorted(set(pins) - set(used_pins))
    signal = [name for name in moved if name not in SUPPLIES]
    report.item(not (signal or missing or extra), "signal pins",
                f"{len(pins) - len(SUPPLIES)} pins" + (f"; {len(signal)} differ from the top's, first {signal[0]}" if signal else "")
                + (f"; missing {', '.join(missing[:3])}" if missing else "") + (f"; new {', '.join(extra[:3])}" if extra else "")
                + ("" if signal or missing or extra else ", each with the top's layer, box and direction"))
    uses = sorted(f"{name} {pins[name][1]} (top {used_pins[name][1]})" for name in pins
                  if name in used_pins and pins[name][1] != used_pins[name][1])
    report.item(not uses, "pin use", "as in the top's master" if not uses else ", ".join(uses[:4]))
    for name in SUPPLIES:
        report.item(name not in moved, f"straps {name}", "as in the top's master" if name not in moved else
                    f"{len(pins[name][2])} straps against the top's {len(used_pins[name][2])}")
    differ = sorted(layer for layer in set(obstructions) | set(used_obstructions)
                    if obstructions.get(layer) != used_obstructions.get(layer))
    report.item(not differ, "obstructions", "as in the top's master on every layer" if not differ else
                f"differ on {', '.join(differ)}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
