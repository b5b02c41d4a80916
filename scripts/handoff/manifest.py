import argparse
import collections
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SUMMARY = re.compile(r"^([a-z ]+): (\d+) passed, (\d+) failed$")
RUN = re.compile(r'"pending": "((?:top|branch)-[a-z]+-\d+):')


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_runs(build):
    """{level: (run, verdict, matched inputs, changed inputs)} from each level's sign-off report."""
    runs = {}
    for level in ("det_branch", "det_top"):
        path = Path(build) / "signoff" / level / "report.json"
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            runs[level] = (None, None, [], [f"{path} not readable"])
            continue
        matched, changed = [], []
        for name, recorded in report.get("inputs", {}).items():
            if not name.startswith("build/"):
                continue
            local = Path(build) / name[len("build/"):]
            try:
                (matched if digest(local) == recorded else changed).append(name)
            except OSError:
                changed.append(name)
        named = collections.Counter(RUN.findall(path.read_text())).most_common(1)
        runs[level] = (named[0][0] if named else None, report.get("verdict"), matched, changed)
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest: every file with the run and commit that made it, and the checks.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    checks = out / "checks"

    # RUNS
    runs = level_runs(args.build)
    layout_files = {level: {f"build/{level}/final/{level}.odb", f"build/{level}/final/{level}.gds"} for level in runs}

    def run_of(level):
        run, verdict, matched, changed = runs[level]
        own = layout_files[level]
        if run and own <= set(matched):
            return run
        return "unknown"

    # FILES
    made_from = {}
    for line in (checks / "sources.txt").read_text().splitlines():
        destination, source, how = line.split("\t")
        made_from[destination] = (source, how)
    rows = []
    for path in sorted(p for p in out.rglob("*") if p.is_file() and checks not in p.parents and p.name != "MANIFEST.rst"):
        relative = str(path.relative_to(out))
        source, how = made_from.get(relative, ("", "unlisted"))
        level = relative.split("/")[0]
        is_build = source.startswith(args.build.rstrip("/") + "/")
        stamp = Path(source).stat().st_mtime if source and Path(source).exists() else None
        if source.startswith("constraints/"):
            commit = git("log", "-1", "--format=%h", "--", source) or "not committed"
            run = ""
        else:
            when = time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(stamp)) if stamp else None
            commit = git("log", "-1", "--format=%h", f"--before={when}Z") if when else ""
            run = run_of(level) if level in runs and is_build else ""
        rows.append((relative, path.stat().st_size, digest(path)[:16], source + ("" if how == "copy" else f" by {how}"),
                     run, commit))

    # CHECKS
    results = []
    failed = 0
    for log in sorted(checks.glob("*.txt")):
        if log.name == "sources.txt":
            continue
        lines = log.read_text(errors="replace").splitlines()
        summaries = [line for line in lines if SUMMARY.match(line)]
        misses = [line for line in lines if line.startswith("FAIL")]
        notes = [line for line in lines if line.startswith("note")]
        if not summaries and not misses:
            misses = [f"FAIL  {log.name}: no summary line"]
        counted = int(SUMMARY.match(summaries[-1]).group(3)) if summaries else len(misses)
        failed += counted if summaries else len(misses)
        results.append((log.name, summaries[-1] if summaries else "no summary", misses, notes))

    # MANIFEST
    describe = git("describe", "--always", "--dirty")
    head = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    lines = ["det_top and det_branch hand-off", "===============================", "",
             f"Written by scripts/handoff/build_handoff.sh from {args.build} at commit {describe} ({head}), "
             f"with {len(changed)} tracked files changed in the working tree.", "",
             "Runs", "----", "",
             ".. csv-table::", "   :header: Level, Run, Sign-off verdict, Build files as in its report, Changed since", ""]
    for level, (run, verdict, matched, changed_inputs) in runs.items():
        lines.append(f'   {level}, {run or "unknown"}, {verdict or "none"}, {len(matched)}, "{"; ".join(changed_inputs) or "none"}"')
    lines += ["", "Checks", "------", ""]
    for name, summary, misses, notes in results:
        lines.append(f"- {name}: {summary}")
        lines.extend(f"  - {miss}" for miss in misses)
        lines.extend(f"  - {note}" for note in notes)
    lines += ["", "Files", "-----", "",
              "Commit is the last one before the file was written, or the file's own last commit for the constraint sources.", "",
              ".. csv-table::", "   :header: File, Bytes, SHA-256 (first 16), Made from, Run, Commit", ""]
    for relative, size, short, source, run, commit in rows:
        lines.append(f'   {relative}, {size}, {short}, "{source}", {run}, {commit}')
    (out / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, {failed} failed check items, {out / 'MANIFEST.rst'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
