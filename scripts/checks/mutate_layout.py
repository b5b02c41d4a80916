import argparse
import re
import sys

import odb

SUFFIX_LVT = "_ASAP7_75t_L"
SUFFIX_SLVT = "_ASAP7_75t_SL"
CHANNEL_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL|DECAP|FILLER)")
CROSSING_RUN_UM = 20.0


def widen(block, name, microns):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name}")
    status = inst.getPlacementStatus()
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + round(microns * block.getDbUnitsPerMicron()))
    inst.setPlacementStatus(status)
    print(f"moved {name} up by {microns:g} um")


def swap_to_slvt(block, share):
    database = block.getDataBase()
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
    wanted = int(share * len(cells)) + 1
    swapped = 0
    for inst in cells:
        if swapped == wanted:
            break
        name = inst.getMaster().getName()
        if not name.endswith(SUFFIX_LVT):
            continue
        twin = database.findMaster(name[: -len(SUFFIX_LVT)] + SUFFIX_SLVT)
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"swapped {swapped} of {len(cells)} cells to SLVT")
    if swapped < wanted:
        sys.exit(f"only {swapped} cells have an SLVT twin, {wanted} wanted")


def channel_box(block, lower, upper):
    partitions = [block.findInst(name) for name in (lower, upper)]
    if None in partitions:
        sys.exit(f"no instance {lower} or {upper}")
    low, high = (inst.getBBox() for inst in partitions)
    return low.xMin(), low.yMax(), low.xMax(), high.yMin()


def channel_logic(block, lower, upper):
    x0, y0, x1, y1 = channel_box(block, lower, upper)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or CHANNEL_CELLS.match(master.getName()):
            continue
        inst.setPlacementStatus("PLACED")
        inst.setLocation((x0 + x1 - master.getWidth()) // 2, (y0 + y1 - master.getHeight()) // 2)
        print(f"moved {inst.getName()} ({master.getName()}) into the channel {lower} {upper}")
        return
    sys.exit("no logic cell found")


def crossing_net(block, x0, y0, x1, y1):
    """The first signal net with a horizontal run of over CROSSING_RUN_UM inside the box."""
    least = CROSSING_RUN_UM * block.getDbUnitsPerMicron()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                segment = shape.shape
                track = (segment.yMin() + segment.yMax()) / 2
                if (segment.isSegment() and y0 < track < y1
                        and min(segment.xMax(), x1) - max(segment.xMin(), x0) > least):
                    return net
    return None


def crossing_m2(block, lower, upper):
    x0, y0, x1, y1 = channel_box(block, lower, upper)
    net = crossing_net(block, x0, y0, x1, y1)
    if net is None:
        sys.exit(f"no net crosses the channel {lower} {upper}")
    layer = block.getDataBase().getTech().findLayer("M2")
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x0, (y0 + y1) // 2)
    encoder.addPoint(x1, (y0 + y1) // 2)
    encoder.end()
    print(f"added to {net.getName()} an M2 run across the channel {lower} {upper}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a database with one layout defect.")
    parser.add_argument("source")
    parser.add_argument("target")
    commands = parser.add_subparsers(dest="defect", required=True)
    channel = commands.add_parser("widen", help="move a partition up")
    channel.add_argument("instance")
    channel.add_argument("microns", type=float)
    slvt = commands.add_parser("slvt", help="swap a share of the cells to their SLVT twins")
    slvt.add_argument("share", type=float)
    for name, text in (("channel_logic", "move the first logic cell into a channel"),
                       ("crossing_m2", "add an M2 run across a channel to the first net that crosses it")):
        channel = commands.add_parser(name, help=text)
        channel.add_argument("lower", help="the partition below the channel")
        channel.add_argument("upper", help="the partition above it")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.source)
    block = database.getChip().getBlock()
    if args.defect == "widen":
        widen(block, args.instance, args.microns)
    elif args.defect == "slvt":
        swap_to_slvt(block, args.share)
    elif args.defect == "channel_logic":
        channel_logic(block, args.lower, args.upper)
    else:
        crossing_m2(block, args.lower, args.upper)
    odb.write_db(database, args.target)


sys.exit(main())
