import argparse
import sys

import odb

SUFFIX_LVT = "_ASAP7_75t_L"
SUFFIX_SLVT = "_ASAP7_75t_SL"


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
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.source)
    block = database.getChip().getBlock()
    if args.defect == "widen":
        widen(block, args.instance, args.microns)
    else:
        swap_to_slvt(block, args.share)
    odb.write_db(database, args.target)


sys.exit(main())
