import math
import os
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class Report:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def item(self, good, name, figure):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {figure}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1
        return good

    def close(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def run(command, log, environment=None, timeout=3600):
    """Run a tool session from the project's root with its output in log; (exit code or None on a time-out, seconds)."""
    start = time.monotonic()
    env = dict(os.environ)
    env.update(environment or {})
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.monotonic() - start


def figures(log):
    """{name: [value, ...]} from the 'figure NAME VALUE' lines of a session log."""
    found = {}
    try:
        text = Path(log).read_text(errors="replace")
    except OSError:
        return found
    for line in text.splitlines():
        if line.startswith("figure "):
            _, _, rest = line.partition(" ")
            name, _, value = rest.partition(" ")
            found.setdefault(name, []).append(value.strip())
    return found


def last_error(log, count=3):
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return "no log"
    errors = [line for line in lines if "Error" in line or "ERROR" in line]
    return " | ".join((errors or lines)[-count:]).strip() or "empty log"


def number(text):
    """A finite float, or None for a missing, unparsed or infinite figure."""
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    # OpenSTA reports a slack with no path behind it as about 1e30.
    if not math.isfinite(value) or abs(value) >= 1e29:
        return None
    return value


def last_figure(found, name):
    values = found.get(name)
    return values[-1] if values else None


def absolute(path):
    return str(Path(path).resolve()) if path else ""
