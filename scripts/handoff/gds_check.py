import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from tool_session import Report


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Check that a hand-off GDS holds a layout for every block and macro it places.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--cells", nargs="*", default=[], help="cells that must hold shapes of their own")
    args = parser.parse_args()
    report = Report("gds")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        report.item(False, "stream", f"{args.gds}: {error}")
        return report.close()
    tops = [cell.name for cell in layout.top_cells()]
    report.item(tops == [args.top], "top cell", f"{', '.join(tops)} in {args.gds}, {layout.cells()} cells")

    # Every cell that is placed but holds nothing is a stub, whose layout
    # integration must merge from elsewhere.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if shape_count(layout, cell) == 0 and cell.child_cells() == 0)
    for name in args.cells:
        if not layout.has_cell(name):
            report.item(False, f"layout {name}", "not in the stream")
            continue
        cell = layout.cell(layout.cell_by_name(name))
        count = shape_count(layout, cell)
        box = cell.dbbox()
        report.item(count > 0, f"layout {name}", f"{count} shapes, {box.width():g} x {box.height():g} um"
                    if count else "empty cell: the kit provides no layout, only the abstract")
    others = [name for name in empty if name not in args.cells]
    report.item(not others, "empty cells", "none besides those named" if not others else ", ".join(others[:6]))
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
