import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SUMMARY = re.compile(r"^([a-z_ ]+?)(?: (det_top|det_branch))?: (\d+) passed, (\d+) failed$")


def checks(build):
    branch = f"{build}/det_branch/final"
    top = f"{build}/det_top/final"
    views = f"{build}/det_branch/views"
    openroad = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1"]
    return [
        ("flat_timing", "det_top", ["python3", "scripts/checks/flat_timing.py",
            "--top-netlist", f"{top}/det_top.v", "--branch-netlist", f"{branch}/det_branch.v",
            "--top-spef", f"{top}/det_top_{{corner}}.spef", "--branch-spef", f"{branch}/det_branch_{{corner}}.spef",
            "--out", f"{build}/checks/flat_timing", "--jobs", "3"]),
        ("port_clock", "det_branch", ["python3", "scripts/checks/port_clock.py", "det_branch", f"{branch}/det_branch.odb",
            "--spef", f"{branch}/det_branch_{{corner}}.spef", "--out", f"{build}/checks/port_clock_branch", "--jobs", "2"]),
        ("port_clock", "det_top", ["python3", "scripts/checks/port_clock.py", "det_top", f"{top}/det_top.odb",
            "--spef", f"{top}/det_top_{{corner}}.spef",
            "--lib", f"slow={views}/det_branch_final_slow.lib", "--lib", f"fast={views}/det_branch_final_fast.lib",
            "--out", f"{build}/checks/port_clock_top", "--jobs", "2"]),
        ("layout_targets", "det_top", openroad + ["scripts/checks/layout_targets.py",
            "--branch", f"{branch}/det_branch.odb", "--top", f"{top}/det_top.odb",
            "--netlist", f"{build}/det_branch/synth/det_branch.synth.v", "--netlist", f"{build}/det_top/synth/det_top.synth.v",
            "--netlist", f"{branch}/det_branch.v", "--netlist", f"{top}/det_top.v"]),
        ("scan_shift", "det_branch", ["bash", "scripts/checks/scan_shift.sh", "--out", f"{build}/checks/scan_shift_branch",
            "det_branch", f"{branch}/det_branch.v"]),
        ("scan_shift", "det_top", ["bash", "scripts/checks/scan_shift.sh", "--out", f"{build}/checks/scan_shift_top",
            "--branch", f"{branch}/det_branch.v", "det_top", f"{top}/det_top.v"]),
        ("four_state", "det_top", ["bash", "scripts/checks/four_state.sh", "--out", f"{build}/checks/four_state_rtl", "rtl"]),
        ("four_state", "det_top", ["bash", "scripts/checks/four_state.sh", "--out", f"{build}/checks/four_state_netlist",
            "netlist", f"{top}/det_top.v", f"{branch}/det_branch.v"]),
        ("memory_map", "det_top", ["python3", "scripts/checks/memory_map.py", "--top", f"{top}/det_top.v",
            "--branch", f"{branch}/det_branch.v", "--kit", f"{build}/kit/kit.tcl"]),
        ("short_edge_gaps", "det_branch", ["python3", "scripts/checks/short_edge_gaps.py", "det_branch",
            f"{branch}/det_branch.gds", "--out", f"{build}/checks/short_edge_gaps_det_branch"]),
        ("short_edge_gaps", "det_top", ["python3", "scripts/checks/short_edge_gaps.py", "det_top",
            f"{top}/det_top.gds", "--out", f"{build}/checks/short_edge_gaps_det_top"]),
    ]


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and ":" not in fields[0]:
            keys.append(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--only", help="one check name")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    out = ROOT / args.build / "checks"
    out.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for index, (name, level, command) in enumerate(checks(args.build)):
        if args.only and args.only != name:
            continue
        log = out / f"{index:02d}_{name}_{level}.txt"
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log.read_text().splitlines()
        summaries = [line for line in text if SUMMARY.match(line.strip())]
        # Checks print "FAIL  ITEM: figures" or "ITEM FAIL figures".
        misses = []
        for line in text:
            if line.startswith("FAIL"):
                misses.append(line[len("FAIL"):].strip())
            elif " FAIL " in line and not SUMMARY.match(line.strip()):
                misses.append(line.split(" FAIL ")[0].strip() + ": " + line.split(" FAIL ", 1)[1].strip())
        # A miss passes only while the pending list names it as CHECK/LEVEL/ITEM,
        # the item with dashes for spaces, as the start of the failing item.
        unlisted = []
        for miss in misses:
            item = miss.split(":")[0].replace(" ", "-")
            if not any(item.startswith(key.split("/", 2)[2]) for key in keys
                       if key.startswith(f"{name}/{level}/") and key.count("/") >= 2):
                unlisted.append(miss)
        if not summaries:
            verdict = "FAIL"
            reason = f"no summary line (exit {status}), see {log}"
        elif status != 0 and not misses:
            verdict = "FAIL"
            reason = f"exit {status} with no failing item, see {log}"
        elif unlisted:
            verdict = "FAIL"
            reason = f"{len(unlisted)} misses not in the pending list, first: {unlisted[0]}"
        else:
            verdict = "PASS"
            reason = f"{summaries[-1].strip()}, {len(misses)} listed misses"
        print(f"{verdict}  {name} {level}: {reason}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"post-layout checks: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
