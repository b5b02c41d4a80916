import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
from tool_session import Report, absolute, figures, last_error, number, run

SESSION = "scripts/handoff/boundary_timing.tcl"
CORNERS = ("slow", "typical", "fast")
INPUTS = ["elem_valid", "elem_first", "rst_n", "store_we", "elem_addr[0]", "elem_data[0]", "elem_data[255]",
          "cand_metric[15]", "cfg_mod[1]", "store_data[63]"]
OUTPUTS = ["res_valid", "res_data[0]", "res_data[79]"]
TOLERANCE_PS = 2.0
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!*]+|[(){};:,]')


# LIBERTY
def parse_liberty(text):
    """Nested groups as (kind, name, attributes, children); attributes map to lists of values."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    words = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(words) and words[position] != "}":
            key = words[position]
            if words[position + 1] == ":":
                end = words.index(";", position)
                attributes.setdefault(key, []).append(" ".join(words[position + 2:end]).strip('"'))
                position = end + 1
                continue
            close = words.index(")", position)
            arguments = [word.strip('"') for word in words[position + 2:close] if word != ","]
            position = close + 1
            if position < len(words) and words[position] == "{":
                position += 1
                children.append(group(key, arguments[0] if arguments else ""))
                position += 1
            else:
                attributes.setdefault(key, []).append(arguments)
                if position < len(words) and words[position] == ";":
                    position += 1
        return kind, name, attributes, children

    return group("file", "")


def numbers(value):
    return [float(part) for entry in value for part in entry.split(",") if part.strip()]


def table_value(group, load):
    """A scalar, or a one-index table interpolated at load (linear, extrapolated at the ends)."""
    values = numbers(group[2]["values"][0])
    if "index_1" not in group[2]:
        return values[0]
    index = numbers(group[2]["index_1"][0])
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def view_arcs(path, cell, load_of):
    """{(kind, port, edge): ps} for setup, hold and output arcs of the cell's pins, and the pin capacitances."""
    top = parse_liberty(Path(path).read_text())
    library = top[3][0]
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == cell]
    if not cells:
        raise ValueError(f"no cell {cell}")
    arcs, capacitance = {}, {}
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grand for grand in child[3] if grand[0] == "pin")
    for pin in pins:
        name = pin[1]
        if "capacitance" in pin[2]:
            capacitance[name] = float(pin[2]["capacitance"][0])
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", [""])[0]
            for table in timing[3]:
                edge = "rise" if table[0].startswith(("rise_constraint", "cell_rise")) else \
                    "fall" if table[0].startswith(("fall_constraint", "cell_fall")) else None
                if edge is None:
                    continue
                if kind == "setup_rising" and table[0].endswith("constraint"):
                    arcs["setup", name, edge] = table_value(table, 0)
                elif kind == "hold_rising" and table[0].endswith("constraint"):
                    arcs["hold", name, edge] = table_value(table, 0)
                elif kind == "rising_edge" and table[0].startswith("cell_"):
                    arcs["output", name, edge] = (table, capacitance.get(name, 0.0))
    for key, value in list(arcs.items()):
        if key[0] == "output":
            table, pin_load = value
            load = load_of(key[1])
            arcs[key] = table_value(table, load + pin_load) if load is not None else None
    return arcs


# SESSIONS
def session(args, corner):
    out = Path(args.out) / f"boundary_{corner}"
    environment = {
        "BOUNDARY_CORNER": corner,
        "BOUNDARY_KIT": absolute(args.kit),
        "BOUNDARY_NETLIST": absolute(args.netlist),
        "BOUNDARY_SPEF": absolute(args.spef.format(corner=corner)),
        "BOUNDARY_SDC": absolute(args.sdc),
        "BOUNDARY_INPUTS": " ".join(INPUTS),
        "BOUNDARY_OUTPUTS": " ".join(OUTPUTS),
    }
    code, seconds = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION],
                        f"{out}.log", environment, args.timeout)
    return corner, out, code, seconds


def session_figures(log):
    """period, loads and {(kind, basis, port, edge): ps} from the session's figure lines."""
    found = figures(log)
    period = number((found.get("period") or [None])[-1])
    loads = {}
    for line in found.get("load", []):
        port, value = line.split()
        loads[port] = number(value)
    measured = {}
    for kind in ("setup", "hold", "output"):
        for line in found.get(kind, []):
            words = line.split()
            basis, port, edge, value = words[:4]
            value = number(value)
            if value is not None and kind == "setup":
                value = period - value
            elif value is not None and kind == "hold":
                value = -value
            measured[kind, basis, port, edge] = value
    return period, loads, measured, (found.get("session") or [""])[-1] == "done"


def judge(report, args, corner, out, code, seconds, rows):
    log = f"{out}.log"
    period, loads, measured, done = session_figures(log)
    if code != 0 or not done or period is None:
        report.item(False, f"session {corner}", f"exit {code}, {last_error(log)}")
        return
    report.item(True, f"session {corner}", f"{seconds:.0f} s, period {period:g} ps, {log}")
    view = Path(args.views.format(corner=corner))
    try:
        arcs = view_arcs(view, args.cell, lambda port: loads.get(port))
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.item(False, f"view {corner}", f"{view}: {error}")
        return
    for kind, ports in (("setup", INPUTS), ("hold", INPUTS), ("output", OUTPUTS)):
        for port in ports:
            for edge in ("rise", "fall"):
                model = arcs.get((kind, port, edge))
                plain = measured.get((kind, "plain", port, edge))
                derated = measured.get((kind, "derated", port, edge))
                name = f"{kind} {corner} {port} {edge}"
                if model is None or plain is None:
                    report.item(False, name, f"view {model}, netlist {plain}: an arc or a path is missing")
                    continue
                difference = model - plain
                rows.append((corner, kind, port, edge, model, plain, derated))
                report.item(abs(difference) <= TOLERANCE_PS, name,
                            f"view {model:.1f} ps, netlist {plain:.1f} ps ({difference:+.1f}), "
                            f"with the SDC's derates {derated:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Compare boundary arcs of the branch's timing views with sta on the routed netlist.")
    parser.add_argument("--netlist", default="build/det_branch/final/det_branch.v")
    parser.add_argument("--spef", default="build/det_branch/final/det_branch_{corner}.spef", help="path with {corner}")
    parser.add_argument("--views", default="build/det_branch/views/det_branch_final_{corner}.lib", help="path with {corner}")
    parser.add_argument("--sdc", default="constraints/det_branch/func.sdc")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--cell", default="det_branch")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="write the compared arcs as CSV")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    report = Report("boundary arcs")

    rows = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for result in pool.map(lambda corner: session(args, corner), args.corners):
            judge(report, args, *result, rows)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("corner,arc,port,edge,view_ps,netlist_ps,netlist_derated_ps\n")
            for row in rows:
                handle.write(",".join(str(round(v, 2)) if isinstance(v, float) else str(v) for v in row) + "\n")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
