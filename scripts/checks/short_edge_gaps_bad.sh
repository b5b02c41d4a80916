#!/bin/sh

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/short_edge_gaps_cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

python3 "$root/tests/cases/short_edge_gaps_case.py" "$out" || exit 1

# check NAME GDS [OPTION...]: run the check on GDS at det_top, its log in NAME.log; its status is returned.
check() {
    name=$1
    gds=$2
    shift 2
    python3 "$root/scripts/checks/short_edge_gaps.py" det_top "$gds" --out "$out/$name" "$@" > "$out/$name.log" 2>&1
}

# verdict NAME PROBLEM MISSING: count one case, good when PROBLEM and MISSING are empty.
verdict() {
    if [ -n "$2" ]; then
        echo "FAIL  $1: $2"
        failed=$((failed + 1))
    elif [ -n "$3" ]; then
        echo "FAIL  $1: without$3"
        failed=$((failed + 1))
    else
        echo "PASS  $1"
        passed=$((passed + 1))
    fi
}

# expect NAME LOG STATUS LINE...: the check exited non-zero and printed every LINE.
expect() {
    name=$1
    log=$2
    status=$3
    shift 3
    grep -E "^FAIL|^short_edge_gaps" "$log" | sed "s/^/    /"
    missing=""
    for line in "$@"; do
        grep -qF -- "$line" "$log" || missing="$missing [$line]"
    done
    problem=""
    [ "$status" -ne 0 ] || problem="bad input passed the check"
    verdict "$name: refused" "$problem" "$missing"
}

# BAD CASE
# One gap under the limit for each rule and layer. The same file holds
# pairs just outside each definition, which must add nothing.
check bad "$out/short_edge_gaps_bad.gds" --top short_edge_gaps_bad
status=$?
expect "short edge gaps, one gap under each limit" "$out/bad.log" $status \
    "FAIL  M2 S.2 tip-to-side: 1 gap under 25 nm, worst 23.0 nm at" \
    "FAIL  M2 S.3 tip-to-tip: 1 gap under 27 nm, worst 25.0 nm at" \
    "FAIL  M2 S.4 tip-to-tip: 1 gap under 31 nm, worst 29.0 nm at" \
    "FAIL  M2 S.5 tip-to-tip: 1 gap under 31 nm, worst 28.0 nm at" \
    "FAIL  M3 S.2 tip-to-side: 1 gap under 25 nm, worst 22.0 nm at" \
    "FAIL  M3 S.3 tip-to-tip: 1 gap under 27 nm, worst 26.0 nm at" \
    "FAIL  M3 S.4 tip-to-tip: 1 gap under 31 nm, worst 30.0 nm at" \
    "FAIL  M3 S.5 tip-to-tip: 1 gap under 31 nm, worst 27.0 nm at" \
    "FAIL  M4 S.2 same-track line ends: 1 gap under 40 nm, worst 36.0 nm at" \
    "FAIL  M4 S.3 adjacent-track line ends: 1 gap under 40 nm, worst 30.0 nm at" \
    "FAIL  M5 S.2 same-track line ends: 1 gap under 40 nm, worst 37.0 nm at" \
    "FAIL  M5 S.3 adjacent-track line ends: 1 gap under 40 nm, worst 28.0 nm at" \
    "FAIL  M6 S.2 same-track line ends: 1 gap under 40 nm, worst 38.0 nm at" \
    "FAIL  M6 S.3 adjacent-track line ends: 1 gap under 40 nm, worst 24.0 nm at" \
    "FAIL  M7 S.2 same-track line ends: 1 gap under 40 nm, worst 39.0 nm at" \
    "FAIL  M7 S.3 adjacent-track line ends: 1 gap under 40 nm, worst 0.0 nm at" \
    "short_edge_gaps det_top: 0 passed, 16 failed"
rows=$(($(wc -l < "$out/bad/violations.txt") - 1))
problem=""
[ "$rows" -eq 16 ] || problem="$rows violations listed, not 16"
verdict "short edge gaps, one violation listed for each rule" "$problem" ""

# GOOD CASE
# The same pairs at exactly the limit.
check good "$out/short_edge_gaps_good.gds" --top short_edge_gaps_good
status=$?
grep -E "^(PASS|FAIL)|^short_edge_gaps" "$out/good.log" | sed "s/^/    /"
missing=""
for limit in "M2 S.2 25" "M2 S.3 27" "M2 S.4 31" "M2 S.5 31" "M3 S.2 25" "M3 S.3 27" "M3 S.4 31" "M3 S.5 31" \
    "M4 S.2 40" "M4 S.3 40" "M5 S.2 40" "M5 S.3 40" "M6 S.2 40" "M6 S.3 40" "M7 S.2 40" "M7 S.3 40"; do
    set -- $limit
    grep -qE "^PASS  $1 $2 .*, smallest gap $3\.0 nm$" "$out/good.log" || missing="$missing [$1 $2 at $3 nm]"
done
grep -qF "short_edge_gaps det_top: 16 passed, 0 failed" "$out/good.log" || missing="$missing [16 passed]"
problem=""
[ "$status" -eq 0 ] || problem="good input failed the check"
verdict "short edge gaps, every gap at its limit passes" "$problem" "$missing"

# INPUTS THAT CANNOT BE MEASURED
check missing "$out/absent.gds"
expect "short edge gaps, missing GDS" "$out/missing.log" $? \
    "FAIL  GDS: $out/absent.gds not found"

head -c 3000 "$out/short_edge_gaps_good.gds" > "$out/truncated.gds"
check truncated "$out/truncated.gds" --top short_edge_gaps_good
expect "short edge gaps, truncated GDS" "$out/truncated.log" $? \
    "FAIL  GDS: $out/truncated.gds unreadable"

check no_top "$out/short_edge_gaps_good.gds"
expect "short edge gaps, top cell not in the GDS" "$out/no_top.log" $? \
    "FAIL  top cell: det_top not in"

python3 - "$out/short_edge_gaps_good.gds" "$out/no_m7.gds" <<'EOF' || exit 1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.clear_layer(layout.find_layer(70, 0))
layout.write(sys.argv[2])
EOF
check no_m7 "$out/no_m7.gds" --top short_edge_gaps_good
expect "short edge gaps, no M7 shapes" "$out/no_m7.log" $? \
    "FAIL  M7 shapes: no shapes on 70/0 under short_edge_gaps_good"

echo "bad short edge gap inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
