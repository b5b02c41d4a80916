import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from compare_views import numbers, parse_liberty
from tool_session import Report

LEVELS = ("det_branch", "det_top")
CORNERS = {"slow": ("0.63", "100.0"), "typical": ("0.70", "25.0"), "fast": ("0.77", "0.0")}
MODES = ("func", "shift", "capture")
CLOCKS = {"det_branch": ["det_clk"], "det_top": ["det_clk", "apb_clk"]}


def lef_pins(path, macro):
    """{pin: direction} of a macro in a LEF, supplies aside."""
    pins, current, inside = {}, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            current = words[1]
        elif inside and current and words[:1] == ["DIRECTION"]:
            pins[current] = words[1].lower()
        elif inside and current and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins.pop(current, None)
            current = None
    return pins


def liberty_view(path, cell):
    """(library attributes, {pin: direction}, {(pin, kind): (rise, fall)}) of the view's cell."""
    library = parse_liberty(Path(path).read_text())[3][0]
    found = [child for child in library[3] if child[0] == "cell" and child[1] == cell]
    if not found:
        raise ValueError(f"no cell {cell}")
    pins, trees = {}, {}
    stack = list(found[0][3])
    while stack:
        group = stack.pop()
        if group[0] == "bus":
            stack.extend(group[3])
        elif group[0] == "pin":
            pins[group[1]] = group[2].get("direction", [""])[0]
            for timing in (child for child in group[3] if child[0] == "timing"):
                kind = timing[2].get("timing_type", [""])[0]
                if kind.endswith("clock_tree_path"):
                    values = {table[0]: numbers(table[2]["values"][0])[0] for table in timing[3]}
                    trees[group[1], kind] = (values.get("cell_rise"), values.get("cell_fall"))
    return library, pins, trees


def physical_counts(path, masters):
    """Instances of the physical-only masters in a netlist, and all instances."""
    pattern = re.compile(r"^ (\S+) \\?\S+ *\(", re.M)
    kinds = pattern.findall(Path(path).read_text())
    return sum(1 for kind in kinds if kind in masters), len(kinds)


def def_counts(path, masters):
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    kinds = re.findall(r"^ *- \S+ (\S+)", section, re.M)
    return sum(1 for kind in kinds if kind in masters)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off's timing views, netlists, parasitics and constraints.")
    parser.add_argument("--out", required=True, help="the hand-off folder")
    args = parser.parse_args()
    out = Path(args.out)
    report = Report("views")

    for level in LEVELS:
        # TIMING VIEWS
        lef = out / level / "lef" / f"{level}.lef"
        try:
            abstract = lef_pins(lef, level)
        except OSError as error:
            report.item(False, f"abstract {level}", str(error))
            abstract = {}
        for corner, (voltage, temperature) in CORNERS.items():
            path = out / level / "lib" / f"{level}_{corner}.lib"
            try:
                library, pins, trees = liberty_view(path, level)
            except (OSError, ValueError, IndexError, KeyError) as error:
                report.item(False, f"view {level} {corner}", f"{path}: {error}")
                continue
            name = library[1]
            conditions = (library[2].get("nom_voltage", ["?"])[0], library[2].get("nom_temperature", ["?"])[0])
            report.item(name == f"{level}_final_{corner}" and conditions == (voltage, temperature),
                        f"view {level} {corner}", f"library {name}, {conditions[0]} V, {conditions[1]} C")
            supplies = sorted(pin for pin in pins if pin in ("VDD", "VSS"))
            if supplies:
                print(f"note  view {level} {corner}: {' and '.join(supplies)} are plain input pins without arcs, not pg_pin groups")
            signals = {pin: direction for pin, direction in pins.items() if pin not in supplies}
            differ = sorted(pin for pin in set(signals) | set(abstract) if signals.get(pin) != abstract.get(pin))
            report.item(not differ, f"view pins {level} {corner}", f"{len(signals)} pins as in the abstract" if not differ else
                        f"{len(differ)} differ from the abstract, first {differ[0]}")
            for clock in CLOCKS[level]:
                low = trees.get((clock, "min_clock_tree_path"))
                high = trees.get((clock, "max_clock_tree_path"))
                report.item(low is not None and high is not None, f"insertion {level} {corner} {clock}",
                            f"min {low[0]:.1f}/{low[1]:.1f} ps, max {high[0]:.1f}/{high[1]:.1f} ps (rise/fall)"
                            if low and high else "no clock tree path in the view")

        # NETLISTS
        setup = Path("flow") / level / "setup.tcl"
        masters = set(re.search(r"^set design\(physical_cells\) \{([^}]*)\}", setup.read_text(), re.M).group(1).split())
        placed = def_counts(out / level / "def" / f"{level}.def", masters)
        for name, expect in ((f"{level}.v", 0), (f"{level}.pg.v", 0), (f"{level}.physical.v", placed),
                             (f"{level}.physical.pg.v", placed)):
            path = out / level / "netlist" / name
            try:
                text_head = path.read_text()[:4096]
                count, total = physical_counts(path, masters)
            except OSError as error:
                report.item(False, f"netlist {name}", str(error))
                continue
            module = re.search(r"^module (\S+)", text_head, re.M)
            report.item(module is not None and module.group(1) == level and count == expect, f"netlist {name}",
                        f"module {module.group(1) if module else 'none'}, {total} instances, {count} fill, decap and tap "
                        f"(the DEF places {placed})")

        # PARASITICS
        sums = {}
        for corner in CORNERS:
            path = out / level / "spef" / f"{level}_{corner}.spef"
            try:
                with open(path) as handle:
                    head = handle.read(2048)
                sums[corner] = digest(path)
            except OSError as error:
                report.item(False, f"spef {level} {corner}", str(error))
                continue
            design = re.search(r'^\*DESIGN "([^"]*)"', head, re.M)
            report.item(design is not None and design.group(1) == level, f"spef {level} {corner}",
                        f"*DESIGN {design.group(1) if design else 'missing'}")
        if len(set(sums.values())) == 1 and len(sums) == len(CORNERS):
            print(f"note  spef {level}: the three corners are the same extraction (the kit has one rule set)")

        # CONSTRAINTS
        for mode in MODES:
            path = out / level / "sdc" / f"{level}_{mode}.sdc"
            try:
                text = path.read_text()
            except OSError as error:
                report.item(False, f"sdc {level} {mode}", str(error))
                continue
            clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
            delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
            report.item(sorted(clocks) == sorted(CLOCKS[level]) and delays > 0 and "source " not in text,
                        f"sdc {level} {mode}", f"clocks {', '.join(clocks) or 'none'}, {delays} port delays, no sourced file")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
