import argparse
import csv
import math
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

SWAPPED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise InputError("no MACRO with a SIZE in " + ", ".join(map(str, lef_paths)))
    return sizes


def read_def(path, sizes):
    """Die outline and the outline of every instance of a sized macro."""
    units = None
    die = None
    blocks = {}
    with open(path) as stream:
        in_components = False
        statement = []
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(value) for value in fields if value.lstrip("-").isdigit()]
                die = [value / units for value in numbers]
            elif fields[0] == "COMPONENTS":
                in_components = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += fields
                if statement[-1] != ";":
                    continue
                name, master = statement[1], statement[2]
                if master in sizes:
                    if "(" not in statement:
                        raise InputError(f"{path}: {name} has no placement")
                    at = statement.index("(")
                    x, y = float(statement[at + 1]) / units, float(statement[at + 2]) / units
                    width, height = sizes[master]
                    if statement[at + 4] in SWAPPED:
                        width, height = height, width
                    blocks[name.replace("\\", "")] = (x, y, x + width, y + height)
                statement = []
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA rectangle")
    if not blocks:
        raise InputError(f"{path}: no instance of " + ", ".join(sorted(sizes)))
    return die, blocks


def read_drops(path, supply):
    """Drop in mV at each instance terminal, and the net's name."""
    points = []
    nets = set()
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or len(header) != 6:
            raise InputError(f"{path}: not a voltage file of analyze_power_grid")
        for number, row in enumerate(rows, 2):
            try:
                name, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {row!r}")
            nets.add(terminal)
            points.append((name.replace("\\", ""), x, y, volts))
    if len(nets) != 1 or not points:
        raise InputError(f"{path}: expected the terminals of one supply net, found {sorted(nets)}")
    net = nets.pop()
    ground = net.upper().startswith(("VSS", "GND"))
    drops = [(name, x, y, 1000 * (volts if ground else supply - volts)) for name, x, y, volts in points]
    return net, drops


def read_bumps(path):
    bumps = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: not a bump line: {line!r}")
        bumps.setdefault(fields[0], []).append((float(fields[1]), float(fields[2])))
    return bumps


def raster(drops, blocks, die, step):
    columns = math.ceil((die[2] - die[0]) / step)
    rows = math.ceil((die[3] - die[1]) / step)
    image = np.full((rows, columns), np.nan)
    block_drops = {}
    for name, x, y, drop in drops:
        if name in blocks:
            block_drops[name] = drop
            continue
        column = min(int((x - die[0]) / step), columns - 1)
        row = min(int((y - die[1]) / step), rows - 1)
        if not drop <= image[row, column]:
            image[row, column] = drop
    missing = sorted(set(blocks) - set(block_drops))
    if missing:
        raise InputError("no voltage for " + ", ".join(missing))
    return image, block_drops


def main():
    parser = argparse.ArgumentParser(description="Render static IR drop per instance to a PNG.")
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files of analyze_power_grid")
    parser.add_argument("--def", dest="def_path", required=True, help="the analysed layout's DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro to outline")
    parser.add_argument("--bumps", help="NET X Y per line, drawn as landing centres")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, help="drop limit in mV, drawn on the colour bar")
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", default="", help="line of small print under the maps")
    parser.add_argument("--step", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        die, blocks = read_def(args.def_path, read_sizes(args.lef))
        maps = [read_drops(path, args.supply) for path in args.voltages]
        bumps = read_bumps(args.bumps) if args.bumps else {}
    except (InputError, OSError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    # FIGURE
    dpi = 100
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    panel = args.width / dpi / len(maps)
    figure, axes = plt.subplots(1, len(maps), figsize=(args.width / dpi, 0.85 * panel * aspect + 1.0), dpi=dpi,
                                squeeze=False, layout="constrained")
    highest = max(drop for _, drops in maps for *_, drop in drops)
    norm = matplotlib.colors.Normalize(0, highest)
    colours = matplotlib.colormaps["inferno_r"]
    for axis, (net, drops) in zip(axes[0], maps):
        try:
            image, block_drops = raster(drops, blocks, die, args.step)
        except InputError as error:
            print(f"ir_map: {net}: {error}", file=sys.stderr)
            return 1
        for name, (x0, y0, x1, y1) in blocks.items():
            axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=colours(norm(block_drops[name])),
                                     edgecolor="white", linewidth=0.6))
        axis.imshow(image, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap=colours, norm=norm,
                    interpolation="nearest")
        for x, y in bumps.get(net, []):
            axis.plot(x, y, marker="s", markersize=2.5, markerfacecolor="none", markeredgecolor="deepskyblue",
                      markeredgewidth=0.6, zorder=3)
        name, x, y, drop = max(drops, key=lambda point: point[3])
        axis.plot(x, y, marker="x", color="cyan", markersize=7, zorder=4)
        axis.set_title(f"{net}: worst {drop:.1f} mV ({100 * drop / 1000 / args.supply:.2f}%)", fontsize=9)
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_aspect("equal")
        axis.tick_params(labelsize=7)
        axis.set_xlabel("x (um)", fontsize=7)
    axes[0][0].set_ylabel("y (um)", fontsize=7)
    bar = figure.colorbar(matplotlib.cm.ScalarMappable(norm=norm, cmap=colours), ax=axes[0].tolist(),
                          fraction=0.04, pad=0.01)
    bar.set_label("static drop (mV)", fontsize=7)
    bar.ax.tick_params(labelsize=7)
    if args.limit is not None and args.limit <= highest:
        bar.ax.axhline(args.limit, color="cyan", linewidth=1.2)
    figure.suptitle(args.title, fontsize=10)
    if args.note:
        figure.supxlabel(args.note, fontsize=6, color="dimgray")
    figure.savefig(args.output, dpi=dpi)
    print(f"{args.output}: " + ", ".join(f"{net} worst {max(d for *_, d in drops):.2f} mV" for net, drops in maps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
