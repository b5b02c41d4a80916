import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import ROOT, Report

import klayout.db as db

LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
ROUTED = {"det_branch": ["M2", "M3", "M4", "M5", "M6"], "det_top": list(LAYERS)}  # design(min_layer) to design(max_layer)

# Vertical layers are measured turned a quarter, with their wires along x.
# KLayout merges and scans long vertical shapes many times slower than
# horizontal ones (M3 of a full die: minutes instead of seconds).
VERTICAL = {"M3", "M5", "M7"}
QUARTER = db.Trans(db.Trans.R90)

# Design rule manual, M1-M3 design rules
SHORT_EDGE = 36
TIP_EDGE = 24
TIP_RULES = [
    ("S.2", "tip-to-side", 25),
    ("S.3", "tip-to-tip", 27),
    ("S.4", "tip-to-tip", 31),
    ("S.5", "tip-to-tip", 31),
]

# Design rule manual, M4-M5 and M6-M7 design rules
TRACKS = {"M4": (48, 24), "M5": (48, 24), "M6": (64, 32), "M7": (64, 32)}
LINE_END_SPACE = 40
LINE_END_RULES = [("S.2", "same-track line ends"), ("S.3", "adjacent-track line ends")]

NOT_MEASURED = ("not measured: M1, M8, M9, M4-M7 S.4 and S.5 (line ends with a parallel run on adjacent tracks), "
                "corner-to-corner spacing, gaps to SRAM pins (the SRAMs are empty cells in the GDS), "
                "and the rules the sign-off DRC deck reports")


class Units:
    def __init__(self, dbu):
        self.nm_per_dbu = dbu * 1000.0
        self.um_per_dbu = dbu

    def dbu(self, nm):
        return int(round(nm / self.nm_per_dbu))

    def nm(self, value):
        text = f"{value * self.nm_per_dbu:.2f}"
        return text[:-1] if text.endswith("0") else text

    def point(self, point):
        return f"{point.x * self.um_per_dbu:.4f},{point.y * self.um_per_dbu:.4f}"

    def edge(self, edge):
        return f"({self.point(edge.p1)};{self.point(edge.p2)})"


class Gap:
    def __init__(self, layer, rule, distance, first, second):
        self.layer = layer
        self.rule = rule
        self.distance = distance
        self.first = first
        self.second = second

    def centre(self):
        return (self.first.bbox() + self.second.bbox()).center()


class Measure:
    """Facing pairs of one rule that are under twice its limit, screened pairs left out."""

    def __init__(self, rule, name, limit, pairs, original=None):
        self.rule = rule
        self.name = name
        self.limit = limit
        self.pairs = pairs
        self.original = original or (lambda edge: edge)


# INPUT
def read_layout(path, top_name, report):
    if not path.is_file():
        report.item(False, "GDS", f"{path} not found")
        return None, None
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(LAYERS.values()):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except Exception as error:
        report.item(False, "GDS", f"{path} unreadable: {str(error).splitlines()[0]}")
        return None, None
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        report.item(False, "top cell", f"{top_name} not in {path} (top cells: {tops})")
        return None, None
    return layout, layout.cell(top_name)


def merged_layer(layout, top, name):
    layer, datatype = LAYERS[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None, 0
    region = db.Region(top.begin_shapes_rec(index))
    shapes = region.count()
    if name in VERTICAL:
        region.transform(QUARTER)
    region.merge()
    return region, shapes


# EDGES
# Edge collections here stay unmerged: the layer's outline is clean
# already, merging it again costs more than the checks, and merging grown
# line ends would fuse collinear ends of different wires.
def unmerged(edges):
    edges.merged_semantics = False
    return edges


def by_direction(edges):
    return (unmerged(edges.with_abs_angle(0, False)), unmerged(edges.with_abs_angle(90, False)),
            unmerged(edges.with_angle(db.Edges.OrthoEdges, True)))


def facing_pairs(first, second, window):
    # Only parallel edges overlap in projection, so each direction is checked
    # on its own. Done together, the scan wades through every wire's
    # perpendicular neighbours and takes twice as long on a full die.
    def check(one, other):
        if other is None:
            return one.space_check(window, False, db.Edges.Projection)
        return one.separation_check(other, window, False, db.Edges.Projection)

    horizontal, vertical, slanted = by_direction(first)
    straight = unmerged(horizontal + vertical)
    if second is None:
        return check(horizontal, None) + check(vertical, None) + check(slanted, None) + check(slanted, straight)
    other_horizontal, other_vertical, other_slanted = by_direction(second)
    return (check(horizontal, other_horizontal) + check(vertical, other_vertical) + check(slanted, second)
            + check(straight, other_slanted))


# M2 AND M3
def tip_gaps(region, units):
    short_end = units.dbu(SHORT_EDGE) + 1
    tip_end = units.dbu(TIP_EDGE)
    edges = unmerged(region.edges())
    short = unmerged(edges.with_length(0, short_end, False))
    long = unmerged(edges.with_length(short_end, None, False))
    tips = unmerged(short.with_length(0, tip_end, False))
    middles = unmerged(short.with_length(tip_end, short_end, False))

    # Metal inside the gap screens a pair. The layer is shrunk by one
    # database unit so that the two shapes bounding the gap do not count.
    screen = region.sized(-1)
    facing = {"S.2": (short, long), "S.3": (middles, None), "S.4": (tips, None), "S.5": (tips, middles)}
    measures = []
    for rule, name, limit in TIP_RULES:
        first, second = facing[rule]
        pairs = facing_pairs(first, second, units.dbu(2 * limit))
        measures.append(Measure(rule, name, limit, pairs.not_interacting(screen)))
    return measures


# M4 TO M7
def line_end_gaps(layer, region, units):
    pitch, width = TRACKS[layer]
    across = units.dbu(pitch - width)
    reach = across // 2 + 1
    window = units.dbu(2 * LINE_END_SPACE)
    ends = unmerged(unmerged(region.edges()).with_abs_angle(90, False))
    screen = region.sized(-1)

    # Same track
    same = ends.space_check(window, False, db.Edges.Projection)

    # Adjacent tracks
    # Each end is grown along its line by half the track gap and one
    # database unit: a strip one unit deep into the metal is drawn on it and
    # the strip side lying on the end is kept, so the grown end faces the
    # same way. Grown ends of adjacent tracks overlap by 2 to 2 * reach
    # units; more means the ends overlap themselves and are on the same
    # track.
    strips = ends.extended(reach, reach, 0, 1, False)
    strips.merged_semantics = False
    sides = unmerged(unmerged(strips.edges()).with_abs_angle(90, False))
    grown = unmerged(sides.interacting(ends))
    adjacent = grown.space_check(window, True, db.Edges.Projection, None, 2, 2 * reach + 1,
                                 db.ZeroDistanceMode.IncludeZeroDistanceWhenOverlapping)

    def original(edge):
        box = edge.bbox()
        return db.Edge(box.left, box.bottom + reach, box.left, box.top - reach)

    first, second = LINE_END_RULES
    return [
        Measure(*first, LINE_END_SPACE, same.not_interacting(screen)),
        Measure(*second, LINE_END_SPACE, adjacent.not_interacting(screen), original),
    ]


# REPORT
def counted(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


def judge(report, layer, measures, units, violations):
    back = QUARTER.inverted() if layer in VERTICAL else db.Trans()
    for measure in measures:
        item = f"{layer} {measure.rule} {measure.name}"
        window = 2 * measure.limit
        count = measure.pairs.count()
        failing = []
        for pair in measure.pairs.with_distance(0, units.dbu(measure.limit), False).each():
            first = measure.original(pair.first).transformed(back)
            second = measure.original(pair.second).transformed(back)
            failing.append(Gap(layer, measure.rule, pair.distance(), first, second))
        failing.sort(key=lambda gap: gap.distance)
        violations.extend(failing)
        if failing:
            worst = failing[0]
            centre = worst.centre()
            report.item(False, item,
                        f"{counted(len(failing), 'gap')} under {measure.limit} nm, worst {units.nm(worst.distance)} nm "
                        f"at ({centre.x * units.um_per_dbu:.3f}, {centre.y * units.um_per_dbu:.3f}) um")
        elif count:
            smallest = min(pair.distance() for pair in measure.pairs.each())
            report.item(True, item, f"{counted(count, 'pair')} under {window} nm measured, "
                                    f"smallest gap {units.nm(smallest)} nm")
        else:
            report.item(True, item, f"0 pairs under {window} nm measured, no gap under {window} nm")


def write_violations(path, violations, units):
    lines = ["layer rule gap_nm first_edge_um second_edge_um"]
    for gap in violations:
        lines.append(f"{gap.layer} {gap.rule} {units.nm(gap.distance)} {units.edge(gap.first)} {units.edge(gap.second)}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["det_top", "det_branch"])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the level")
    parser.add_argument("--out", help="folder for violations.txt, by default build/checks/short_edge_gaps_LEVEL")
    args = parser.parse_args()
    top_name = args.top or args.level
    out = Path(args.out) if args.out else ROOT / "build" / "checks" / f"short_edge_gaps_{args.level}"
    report = Report(f"short_edge_gaps {args.level}")
    print(NOT_MEASURED, flush=True)

    try:
        start = time.monotonic()
        layout, top = read_layout(Path(args.gds), top_name, report)
        if layout is None:
            return report.close()
        units = Units(layout.dbu)
        print(f"read {top_name} from {args.gds} in {time.monotonic() - start:.1f} s, "
              f"database unit {units.nm(1)} nm", flush=True)

        violations = []
        for layer in ROUTED[args.level]:
            begin = time.monotonic()
            try:
                region, shapes = merged_layer(layout, top, layer)
                if not shapes:
                    number, datatype = LAYERS[layer]
                    report.item(False, f"{layer} shapes", f"no shapes on {number}/{datatype} under {top_name}")
                    continue
                if layer in TRACKS:
                    measures = line_end_gaps(layer, region, units)
                else:
                    measures = tip_gaps(region, units)
                polygons = region.count()
                region = None
                judge(report, layer, measures, units, violations)
                print(f"{layer}: {shapes:,} shapes merged into {polygons:,} polygons, "
                      f"measured in {time.monotonic() - begin:.1f} s", flush=True)
            except Exception as error:
                report.item(False, f"{layer} measurement", f"{type(error).__name__}: {error}")

        out.mkdir(parents=True, exist_ok=True)
        write_violations(out / "violations.txt", violations, units)
        print(f"{len(violations):,} violations in {out / 'violations.txt'}, "
              f"{time.monotonic() - start:.1f} s in all", flush=True)
    except Exception as error:
        report.item(False, "short_edge_gaps", f"{type(error).__name__}: {error}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
