# Writes the bad and good GDS cases of scripts/checks/short_edge_gaps.py into a folder.
import sys
from pathlib import Path

import klayout.db as db

DBU = 0.00025
SITE = 3000
LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
TRACKS = {"M4": (48, 24), "M5": (48, 24), "M6": (64, 32), "M7": (64, 32)}
VERTICAL = {"M3", "M5", "M7"}
PLACEMENT = db.Trans(db.Trans.M45, 4000, -8000)

# Gaps in nm, (bad, good); the good gap is the limit
# M7's bad adjacent-track ends stand in line, with no gap at all.
TIP_CASES = {
    "M2": {"S.2": (23, 25), "S.3": (25, 27), "S.4": (29, 31), "S.5": (28, 31)},
    "M3": {"S.2": (22, 25), "S.3": (26, 27), "S.4": (30, 31), "S.5": (27, 31)},
}
LINE_END_CASES = {
    "M4": {"S.2": (36, 40), "S.3": (30, 40)},
    "M5": {"S.2": (37, 40), "S.3": (28, 40)},
    "M6": {"S.2": (38, 40), "S.3": (24, 40)},
    "M7": {"S.2": (39, 40), "S.3": (0, 40)},
}


class Sheet:
    """Boxes in nm along the x axis of a case, turned by 90 degrees for vertical layers."""

    def __init__(self, layout, top, child):
        self.layout = layout
        self.top = top
        self.child = child
        self.site = 0

    def next_site(self, layer):
        self.layer = layer
        self.origin = (self.site % 8) * SITE, (self.site // 8) * SITE
        self.site += 1

    def box(self, left, bottom, right, top, in_child=False):
        scale = 1 / (DBU * 1000)
        if self.layer in VERTICAL:
            left, bottom, right, top = -top, left, -bottom, right
        shape = db.Box(round((self.origin[0] + left) * scale), round((self.origin[1] + bottom) * scale),
                       round((self.origin[0] + right) * scale), round((self.origin[1] + top) * scale))
        index = self.layout.layer(*LAYERS[self.layer])
        if in_child:
            # The child is placed mirrored and shifted, so its shapes are
            # drawn back through the placement to land where asked.
            self.child.shapes(index).insert(shape.transformed(PLACEMENT.inverted()))
        else:
            self.top.shapes(index).insert(shape)


# M2 AND M3
def tip_pair(sheet, first_width, second_width, gap, in_child=False):
    sheet.box(-200, 0, 0, first_width, in_child)
    sheet.box(gap, 0, gap + 200, second_width)


def tip_cases(sheet, layer, pick):
    gaps = {rule: pick(values) for rule, values in TIP_CASES[layer].items()}

    # Tip against the side of a bar
    sheet.next_site(layer)
    sheet.box(-200, 0, 0, 18)
    sheet.box(gaps["S.2"], -91, gaps["S.2"] + 18, 109, in_child=True)

    sheet.next_site(layer)
    tip_pair(sheet, 36, 24, gaps["S.3"])
    sheet.next_site(layer)
    tip_pair(sheet, 18, 18, gaps["S.4"], in_child=True)
    sheet.next_site(layer)
    tip_pair(sheet, 24, 18, gaps["S.5"])

    # Just outside the definitions
    # Two 37 nm edges are long, so 20 nm is left to S.1. Two 24 nm edges
    # fall under S.3, where 28 nm passes and S.4 would not. A 37 nm edge
    # against an 18 nm tip is tip-to-side, where 28 nm passes and S.5
    # would not.
    sheet.next_site(layer)
    tip_pair(sheet, 37, 37, 20)
    sheet.next_site(layer)
    tip_pair(sheet, 24, 24, 28)
    sheet.next_site(layer)
    tip_pair(sheet, 37, 18, 28)

    # One wire drawn as three pieces beside a wire on the next track
    # Unmerged, the middle piece would have 30 nm sides, tip-to-side at
    # 18 nm from the next wire.
    sheet.next_site(layer)
    sheet.box(0, 0, 100, 18)
    sheet.box(100, 0, 130, 18, in_child=True)
    sheet.box(130, 0, 230, 18)
    sheet.box(-50, 36, 280, 54)


# M4 TO M7
def line_end_cases(sheet, layer, pick):
    pitch, width = TRACKS[layer]
    gaps = {rule: pick(values) for rule, values in LINE_END_CASES[layer].items()}

    sheet.next_site(layer)
    sheet.box(-200, 0, 0, width, in_child=True)
    sheet.box(gaps["S.2"], 0, gaps["S.2"] + 200, width)
    sheet.next_site(layer)
    sheet.box(-200, 0, 0, width)
    sheet.box(gaps["S.3"], pitch, gaps["S.3"] + 200, pitch + width)

    # Just outside the definitions
    # Ends 10 nm apart two tracks away, and ends that share a 30 nm
    # parallel run on adjacent tracks.
    sheet.next_site(layer)
    sheet.box(-200, 0, 0, width)
    sheet.box(10, 2 * pitch, 210, 2 * pitch + width)
    sheet.next_site(layer)
    sheet.box(-200, 0, 0, width)
    sheet.box(-30, pitch, 170, pitch + width)

    # One wire drawn as two pieces that meet
    sheet.next_site(layer)
    sheet.box(0, 0, 100, width, in_child=True)
    sheet.box(100, 0, 300, width)


def write(path, name, pick):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(name)
    child = layout.create_cell(f"{name}_piece")
    top.insert(db.CellInstArray(child.cell_index(), PLACEMENT))
    sheet = Sheet(layout, top, child)
    for layer in TIP_CASES:
        tip_cases(sheet, layer, pick)
    for layer in LINE_END_CASES:
        line_end_cases(sheet, layer, pick)
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        print("usage: short_edge_gaps_case.py FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "short_edge_gaps_bad.gds", "short_edge_gaps_bad", lambda gaps: gaps[0])
    write(folder / "short_edge_gaps_good.gds", "short_edge_gaps_good", lambda gaps: gaps[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
