import json
import re
import sys
from collections import Counter
from pathlib import Path

# Units are the instances of the level's top module. The branch's layer chain
# is split further into its lanes, reciprocal units and demapper.
SPLIT = {"det_branch": {"u_chain": re.compile(r"(^|\.)(u_lane|u_recip1|u_recip2|u_demap)$")}}
FIGURES = ("cells", "flops", "area")


def fail(message):
    print(f"unit_sizes: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def module_name(kind):
    return kind.split("\\")[1] if kind.startswith("$paramod") else kind


def read_netlist(path):
    """Instances of every module, {module: [(instance, type)]}."""
    modules, current = {}, None
    header = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
    instance = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\($")
    for line in Path(path).read_text().splitlines():
        found = header.match(line)
        if found:
            current = plain(found.group(1))
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            found = instance.match(line)
            if found:
                modules[current].append((plain(found.group(2)), plain(found.group(1))))
    if not modules:
        fail(f"no module in {path}")
    return modules


def read_liberty(paths):
    """Area of every cell and the set of flops."""
    area, flops, name = {}, set(), None
    cell = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            found = cell.match(line)
            if found:
                name = found.group(1)
                continue
            words = line.split()
            if name and words[:2] == ["area", ":"]:
                area[name] = float(words[2].rstrip(";"))
            elif name and re.match(r"^\s*ff\s*\(", line):
                flops.add(name)
    if not area or not flops:
        fail(f"no cell areas or flops in {' '.join(paths)}")
    return area, flops


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_sizes.py LEVEL OUT_DIR")
    level, out = sys.argv[1], Path(sys.argv[2])
    stat = json.loads((out / "unit_stat.json").read_text())
    area, flops = read_liberty((out / "unit_libs.txt").read_text().split())
    netlist = read_netlist(out / f"{level}.synth.v")

    # OWN CELLS OF EACH MODULE
    # Macros and black boxes are counted apart, not as cells.
    own = {}
    for module, entry in stat["modules"].items():
        counts = {"cells": 0, "flops": 0, "area": 0.0, "outside": Counter()}
        for kind, number in entry["num_cells_by_type"].items():
            kind = plain(kind)
            if kind in area:
                counts["cells"] += number
                counts["flops"] += number if kind in flops else 0
                counts["area"] += number * area[kind]
            elif kind in netlist:
                continue
            elif kind.startswith("$"):
                fail(f"unmapped cell {kind} in {plain(module)}")
            else:
                counts["outside"][kind] += number
        own[plain(module)] = counts

    def total(module, skip=None):
        if module not in own or module not in netlist:
            fail(f"module {module} is missing from the netlist or the statistics")
        result = dict(own[module], outside=Counter(own[module]["outside"]))
        for name, kind in netlist[module]:
            if kind in netlist and not (skip and skip.search(name)):
                below = total(kind)
                for key in FIGURES:
                    result[key] += below[key]
                result["outside"] += below["outside"]
        return result

    # UNITS
    if level not in netlist:
        fail(f"no module {level} in the netlist")
    rows = []
    split = SPLIT.get(level, {})
    for name, kind in sorted(netlist[level]):
        if kind not in netlist:
            continue
        if name in split:
            for part, part_kind in sorted(netlist[kind]):
                if split[name].search(part):
                    rows.append((f"{name}/{part}", part_kind, total(part_kind)))
            rows.append((f"{name}, rest", kind, total(kind, split[name])))
        else:
            rows.append((name, kind, total(kind)))
    rows.append((f"{level}, glue", level, dict(own[level], outside=Counter(own[level]["outside"]))))

    # CONSISTENCY
    whole = total(level)
    for key in FIGURES:
        summed = sum(row[2][key] for row in rows)
        if abs(summed - whole[key]) > 0.01:
            fail(f"units sum to {summed} {key} against {whole[key]} for {level}")
    reported = stat.get("design", {}).get("area")
    if reported is None or abs(float(reported) - whole["area"]) > 0.5:
        fail(f"liberty area {whole['area']:.1f} against {reported} in the synthesis statistics")

    print(f"{'unit':<30} {'module':<20} {'cells':>7} {'flops':>6} {'area_um2':>9}  macros and blocks")
    for name, kind, counts in rows + [(level, "all", whole)]:
        outside = ", ".join(f"{number} {kind}" for kind, number in sorted(counts["outside"].items()))
        print(f"{name:<30} {module_name(kind):<20} {counts['cells']:>7} {counts['flops']:>6} "
              f"{counts['area']:>9.1f}  {outside}")


main()
