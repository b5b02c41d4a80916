import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


def read_def(path):
    """Units, die box and {pin: (direction, use, layer, x, y, [(layer, box)])} from a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = [(layer, tuple(int(v) for v in box)) for layer, *box in
                  re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not place or not shapes:
            raise ValueError(f"pin {name} has no placement or shape")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                      shapes[0][0], int(place.group(1)), int(place.group(2)), shapes)
    return units, die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def groups(pins, die, units):
    """Rows (edge, name, direction, layer, count, first um, last um), each bus as one row, ordered along each edge."""
    buses = {}
    for name, (direction, use, layer, x, y, _) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        edge = edge_of(die, x, y)
        match = BUS.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        along = (y if edge in ("west", "east") else x) / units
        buses.setdefault((edge, base, direction, layer), []).append((bit, along))
    rows = []
    for (edge, base, direction, layer), bits in buses.items():
        indices = [bit for bit, _ in bits if bit is not None]
        label = f"{base}[{max(indices)}:{min(indices)}]" if indices and len(bits) > 1 else \
            f"{base}[{indices[0]}]" if indices else base
        positions = [along for _, along in bits]
        rows.append((edge, label, direction.lower().replace("put", ""), layer, len(bits), min(positions), max(positions)))
    return sorted(rows, key=lambda row: (EDGES.index(row[0]), row[5], row[1]))


def supplies(pins, die, units):
    """Rows (name, layer, straps, width um, first x um, last x um) of the supply pins."""
    rows = []
    for name, (direction, use, layer, x, y, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        centres = sorted((x + (box[0] + box[2]) / 2) / units for _, box in shapes)
        widths = {round((box[2] - box[0]) / units, 3) for _, box in shapes}
        layers = sorted({layer for layer, _ in shapes})
        rows.append((name, ", ".join(layers), len(shapes), ", ".join(f"{w:g}" for w in sorted(widths)), centres[0], centres[-1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the outline, the pins by edge and the supply straps of a final DEF as RST tables.")
    parser.add_argument("def_file", help="final DEF, e.g. build/det_top/final/det_top.def")
    args = parser.parse_args()
    try:
        units, die, pins = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"pin_table: {args.def_file}: {error}", file=sys.stderr)
        return 1

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    print(f"Outline {width:g} x {height:g} um ({width * height:,.0f} um2), origin at the south-west corner.")
    print()
    print(".. csv-table::")
    print("   :header: Edge, Pins, Dir, Layer, Count, From (um), To (um)")
    print()
    for edge, label, direction, layer, count, first, last in groups(pins, die, units):
        print(f"   {edge}, {label}, {direction}, {layer}, {count}, {first:.3f}, {last:.3f}")
    print()
    print("Positions run along the edge: y on the west and east edges, x on the north and south edges.")
    rows = supplies(pins, die, units)
    if rows:
        print()
        print(".. csv-table::")
        print("   :header: Supply, Layer, Straps, Width (um), First x (um), Last x (um)")
        print()
        for name, layer, count, widths, first, last in rows:
            print(f"   {name}, {layer}, {count}, {widths}, {first:.3f}, {last:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
