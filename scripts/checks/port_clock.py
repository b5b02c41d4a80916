import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tool_session import Report, absolute, figures, last_error, number, last_figure, run

SESSION = "scripts/checks/port_clock.tcl"
LEVELS = ("det_branch", "det_top")

# TARGETS
# A port register may stand off the mean arrival by the share of the period
# or by the floor, whichever is larger.
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0
# Each corner has its own lead range, the low end from the macro input hold
# and the high end from the read data hold of that corner. A lead made of
# wire keeps its delay at FF, so the SS range says nothing about FF.
LEAD_PS = {"slow": (15.0, 140.0), "fast": (40.0, 150.0)}


def read_session(log):
    """Registers, port register pins and macro clock pins from a session log."""
    registers, ports, macros = {}, set(), []
    for line in Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 6:
            clock, pin, arrival, buffers, root = words[1:]
            registers[pin] = (clock, float(arrival), int(buffers), root)
        elif words[0] == "port_register" and len(words) == 3:
            ports.add(words[2])
        elif words[0] == "macro" and len(words) in (5, 7):
            macros.append(words[1:])
    return registers, ports, macros


def session(args, corner):
    out = Path(args.out) / f"{args.level}_{corner}"
    libs = [absolute(path) for lib_corner, path in args.libs if lib_corner == corner]
    spef = args.spef.format(corner=corner) if args.spef else ""
    environment = {
        "LEVEL": args.level,
        "BUILD_DIR": absolute(args.out),
        "KIT_DIR": absolute(args.kit),
        "THREADS": "1",
        "SDC": absolute(args.sdc),
        "CLOCK_CORNER": corner,
        "CLOCK_DB": absolute(args.database),
        "CLOCK_SPEF": absolute(spef),
        "CLOCK_LIBS": " ".join(libs),
    }
    code, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", SESSION],
                        f"{out}.log", environment, args.timeout)
    return corner, out, code, seconds


def judge(report, args, corner, out, code, seconds):
    log = f"{out}.log"
    found = figures(log)
    done = last_figure(found, "session") == "done"
    if code is None:
        report.item(False, f"session {corner}", f"time-out after {args.timeout} s ({log})")
        return
    if code != 0 or not done:
        report.item(False, f"session {corner}", f"exit {code}, {last_error(log)} ({log})")
        return
    report.item(True, f"session {corner}", f"{seconds:.0f} s, parasitics from {last_figure(found, 'parasitics')}, {log}")

    registers, ports, macros = read_session(log)
    unclocked = (last_figure(found, "unclocked") or "?").split()
    no_edge = (last_figure(found, "no_edge") or "?").split()
    good = bool(registers) and unclocked[:1] == ["0"] and no_edge[:1] == ["0"]
    report.item(good, f"registers {corner}",
                f"{len(registers)} clocked, {' '.join(unclocked)} without one clock, "
                f"{' '.join(no_edge)} without a clock-to-output arc")

    periods = {}
    for value in found.get("period", []):
        name, _, period = value.partition(" ")
        periods[name] = number(period)
    means = {}
    for clock in sorted({entry[0] for entry in registers.values()}):
        pins = {pin: entry for pin, entry in registers.items() if entry[0] == clock}
        arrivals = [entry[1] for entry in pins.values()]
        mean = sum(arrivals) / len(arrivals)
        means[clock] = mean

        # Tree
        bare = [pin for pin, entry in pins.items() if entry[2] == 0]
        roots = sorted({entry[3] for entry in pins.values()})
        good = not bare and all(not root.startswith(("logic:", "undriven", "loop")) for root in roots)
        report.item(good, f"clock tree {clock} {corner}",
                    f"{len(pins) - len(bare)} of {len(pins)} registers behind a tree buffer, from {', '.join(roots[:3])}"
                    + (f" ({', '.join(bare[:2])} without)" if bare else ""))

        # Port registers
        period = periods.get(clock)
        staged = {pin: pins[pin][1] for pin in ports if pin in pins}
        if period is None or not staged:
            report.item(False, f"port registers {clock} {corner}",
                        f"{len(staged)} port registers, period {period}, mean insertion {mean:.1f} ps over {len(pins)} registers")
            continue
        limit = max(PORT_SHARE * period, PORT_FLOOR_PS)
        worst = max(staged, key=lambda pin: abs(staged[pin] - mean))
        offset = staged[worst] - mean
        low, high = min(staged.values()), max(staged.values())
        report.item(abs(offset) <= limit, f"port registers {clock} {corner}",
                    f"{len(staged)} from {low:.1f} to {high:.1f} ps (spread {high - low:.1f}), "
                    f"mean insertion {mean:.1f} ps over {len(pins)} registers, "
                    f"worst {offset:+.1f} ps at {worst} (limit {limit:.1f})")

    # Macro clock lead
    low, high = LEAD_PS[corner]
    target = f"{low:g} to {high:g}" if high is not None else f"at least {low:g}"
    if not macros:
        report.item(False, f"macro clock lead {corner}", "no fakeram clock pin found")
    for words in macros:
        inst, cell, clock = words[:3]
        if len(words) != 6 or clock not in means:
            report.item(False, f"clock lead {inst} {corner}", f"{cell} clock pin not found or not on a register clock ({' '.join(words[2:])})")
            continue
        lead = means[clock] - float(words[3])
        good = low <= lead and (high is None or lead <= high)
        report.item(good, f"clock lead {inst} {corner}",
                    f"{lead:.1f} ps ahead of the mean {clock} arrival of {means[clock]:.1f} ps (target {target})")


def corner_path(text):
    corner, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError(f"{text}: expected CORNER=PATH")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers and macro clock pins of one level.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("database")
    parser.add_argument("--sdc", help="default constraints/LEVEL/func.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(LEAD_PS))
    parser.add_argument("--spef", help="extracted parasitics, a path with {corner}; default: estimated from placement")
    parser.add_argument("--lib", dest="libs", action="append", type=corner_path, default=[],
                        help="CORNER=PATH, a block's timing view")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.sdc = args.sdc or f"constraints/{args.level}/func.sdc"
    report = Report(f"port clock {args.level}")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # INPUTS
    paths = [("database", args.database), ("SDC", args.sdc), ("kit", f"{args.kit}/kit.tcl")]
    paths += [(f"view {corner}", path) for corner, path in args.libs]
    if args.spef:
        paths += [(f"SPEF {corner}", args.spef.format(corner=corner)) for corner in args.corners]
    runnable = True
    for kind, path in paths:
        present = Path(path).is_file() and Path(path).stat().st_size > 0
        runnable &= present
        report.item(present, kind, f"{path}{'' if present else ' missing or empty'}")
    if not runnable:
        return report.close()

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda corner: session(args, corner), args.corners))
    for result in results:
        judge(report, args, *result)
    return report.close()


sys.exit(main())
