#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: copy_xfer.sh [--out DIR] [--rtl-root DIR]" >&2
    exit 2
}

out=$root/build/checks_sim/copy_xfer
rtl_root=$root
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=${2:?}; shift 2 ;;
        --rtl-root) rtl_root=$(cd "${2:?}" && pwd) || exit 1; shift 2 ;;
        *) usage ;;
    esac
done
mkdir -p "$out"
start=$(date +%s)
phases=10

fail() {
    echo "FAIL $*"
    echo "copy_xfer: 0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# DESIGN SOURCES
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    "$root/designs/det_top.json") || fail "cannot read designs/det_top.json"
sources=
for file in $files; do
    [ -f "$rtl_root/$file" ] || fail "no file $rtl_root/$file"
    sources="$sources $rtl_root/$file"
done

# SIMULATION
# The bench has its own watchdog. The timeout covers a simulator that hangs outside it.
log=$out/sim.log
iverilog -g2012 -s copy_xfer_tb -o "$out/copy_xfer.vvp" "$root/tb/copy_xfer_tb.sv" "$root/tb/fakeram_256x64.v" \
    $sources > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "iverilog build, see $out/build.log"; }
timeout 300 vvp -n "$out/copy_xfer.vvp" > "$log" 2>&1
status=$?

# SUMMARY
# The bench prints one line per phase and the closing line. A run that stops early or
# prints fewer lines fails.
results=$(grep -cE "^phase_[0-9]+ +(PASS|FAIL)" "$log")
grep -E "^phase_[0-9]+ +(PASS|FAIL)|^FAIL" "$log"
echo "run: $(( $(date +%s) - start )) s"
summary=$(grep -E "^copy_xfer: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$results" -ne "$phases" ] || grep -q "^FAIL watchdog" "$log"; then
    echo "FAIL the bench did not finish with a result for every phase (exit status $status), see $log"
    echo "copy_xfer: 0 passed, 1 failed"
    exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
