import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import Report, absolute, figures, last_error, number, last_figure, run

SESSION = "scripts/checks/flat_timing.tcl"
BLOCK = "det_branch"
TOP = "det_top"


def annotation(path):
    """(unannotated drivers, partially annotated drivers, first names), or None when the report can't be read."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError:
        return None
    whole = re.search(r"^Found (\d+) unannotated drivers\.", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", text, re.M)
    if not whole or not partial:
        return None
    names = re.findall(r"^ (\S+)$", text[whole.end():partial.start()], re.M)
    return int(whole.group(1)), int(partial.group(1)), names


def session(args, mode, corner, spefs):
    out = Path(args.out) / f"{mode}_{corner}"
    environment = {
        "FLAT_CORNER": corner,
        "FLAT_KIT": absolute(args.kit),
        "FLAT_TOP_NETLIST": absolute(args.top_netlist),
        "FLAT_BLOCK_NETLIST": absolute(args.branch_netlist),
        "FLAT_TOP_SPEF": spefs[TOP, corner] or "",
        "FLAT_BLOCK_SPEF": spefs[BLOCK, corner] or "",
        "FLAT_SDC": absolute(args.sdc.format(mode=mode)),
        "FLAT_OUT": absolute(out),
    }
    code, seconds = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION],
                        f"{out}.log", environment, args.timeout)
    return mode, corner, out, code, seconds


def judge(report, args, mode, corner, out, code, seconds, spefs):
    name = f"{mode} {corner}"
    log = f"{out}.log"
    found = figures(log)
    done = last_figure(found, "session") == "done"
    if code is None:
        report.item(False, f"session {name}", f"time-out after {args.timeout} s ({log})")
    elif code != 0 or not done:
        report.item(False, f"session {name}", f"exit {code}, {last_error(log)} ({log})")
    else:
        report.item(True, f"session {name}", f"{seconds:.0f} s, reports {out}.*.rpt")
    if not done:
        return

    copies = [value.split() for value in found.get("copy", [])]
    modules = [copy[0] for copy in copies if len(copy) == 2 and copy[1] == "1"]
    liberty = last_figure(found, "block_liberty")
    good = bool(copies) and len(modules) == len(copies) and liberty == "0"
    report.item(good, f"{BLOCK} copies {name}",
                f"{len(modules)} of {len(copies)} linked as modules ({', '.join(copy[0] for copy in copies) or 'none'})"
                + (f", {liberty} Liberty cells named {BLOCK}" if liberty != "0" else ""))

    missing = [f"{level} {corner}" for level in (TOP, BLOCK) if not spefs[level, corner]]
    counts = annotation(f"{out}.annotation.rpt")
    if counts is None:
        report.item(False, f"parasitics {name}", f"{out}.annotation.rpt unreadable")
    else:
        whole, partial, names = counts
        figure = f"{whole} unannotated and {partial} partially annotated drivers"
        if names:
            figure += f" ({', '.join(names[:4])}{' ...' if len(names) > 4 else ''})"
        if missing:
            figure += f", no SPEF for {', '.join(missing)}"
        report.item(whole == 0 and partial == 0 and not missing, f"parasitics {name}", figure)

    for check in ("setup", "hold"):
        wns = number(last_figure(found, f"{check}_wns"))
        tns = number(last_figure(found, f"{check}_tns"))
        failing = last_figure(found, f"{check}_violations")
        if wns is None or tns is None:
            report.item(False, f"{check} {name}", f"no {check} slack (WNS {last_figure(found, f'{check}_wns')}, TNS {last_figure(found, f'{check}_tns')})")
            continue
        report.item(wns >= 0, f"{check} {name}", f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} failing endpoints")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of det_top with every det_branch copy as a module.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--branch-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--branch-spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", default="constraints/det_top/{mode}.sdc", help="path with {mode}")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    report = Report("flat timing")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # INPUTS
    inputs = [("netlist", TOP, args.top_netlist), ("netlist", BLOCK, args.branch_netlist), ("kit", "", args.kit)]
    inputs += [("SDC", mode, args.sdc.format(mode=mode)) for mode in args.modes]
    runnable = True
    for kind, owner, path in inputs:
        present = Path(path).is_file() and Path(path).stat().st_size > 0
        runnable &= present
        report.item(present, f"{kind} {owner}".strip(), f"{path}{'' if present else ' missing or empty'}")
    spefs = {}
    for level, template in ((TOP, args.top_spef), (BLOCK, args.branch_spef)):
        for corner in args.corners:
            path = template.format(corner=corner)
            present = Path(path).is_file() and Path(path).stat().st_size > 0
            spefs[level, corner] = absolute(path) if present else None
            report.item(present, f"SPEF {level} {corner}", f"{path}{'' if present else ' missing or empty'}")
    if not runnable:
        return report.close()

    # SESSIONS
    # Each mode and corner has a session of its own. A missing SPEF leaves its
    # nets unannotated there, and the session still reports the rest.
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda pair: session(args, *pair, spefs), pairs))
    for result in results:
        judge(report, args, *result, spefs)
    return report.close()


sys.exit(main())
