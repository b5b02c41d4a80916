#!/bin/sh

set -u
if [ $# -lt 2 ]; then
    echo "usage: [OUT=DIR] [BRANCH_LIB=LIB] crossing_table_bad.sh TOP_DB BRANCH_DB" >&2
    exit 2
fi
top_db=$1
branch_db=$2
out=${OUT:-build/checks/crossing_table_bad}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# table DATABASE LOG: run the table generator on DATABASE; its status is returned.
table() {
    openroad -python -exit -no_splash -threads 2 scripts/checks/crossing_table.py "$1" \
        ${BRANCH_LIB:+--branch-lib "$BRANCH_LIB"} --out "$out/session" > "$2" 2>&1
}

# expect NAME LOG STATUS LINE...: the generator exited non-zero and printed every LINE.
expect() {
    name=$1
    log=$2
    status=$3
    shift 3
    grep "^crossing table: " "$log"
    missing=""
    for line in "$@"; do
        grep -qF "$line" "$log" || missing="$missing [$line]"
    done
    if [ "$status" -eq 0 ]; then
        echo "FAIL  $name: bad input passed"
        failed=$((failed + 1))
    elif [ -n "$missing" ]; then
        echo "FAIL  $name: refused, but without$missing"
        failed=$((failed + 1))
    else
        echo "PASS  $name: refused"
        passed=$((passed + 1))
    fi
}

# BRANCH DATABASE
table "$branch_db" "$out/branch.log"
expect "crossing table, det_branch database" "$out/branch.log" $? \
    "crossing table: FAILED, database $branch_db holds det_branch, not det_top"

# TRUNCATED DATABASE
head -c 1000000 "$top_db" > "$out/truncated.odb"
table "$out/truncated.odb" "$out/truncated.log"
expect "crossing table, truncated database" "$out/truncated.log" $? \
    "crossing table: FAILED, read_db"

# LOGIC CELL IN A CHANNEL
# The moved cell belongs to no region, so every net on it is unclassified.
openroad -python -exit -no_splash -threads 1 scripts/checks/mutate_layout.py \
    "$top_db" "$out/det_top.logic.odb" channel_logic u_branch2 u_branch1 > "$out/logic_mutate.log" 2>&1 \
    || { cat "$out/logic_mutate.log"; exit 1; }
cell=$(sed -n 's/^moved \([^ ]*\) .*/\1/p' "$out/logic_mutate.log" | tr -d '\\')
[ -n "$cell" ] || { cat "$out/logic_mutate.log"; exit 1; }
table "$out/det_top.logic.odb" "$out/logic.log"
expect "crossing table, logic in a channel" "$out/logic.log" $? \
    "crossing table: FAILED, net " " $cell/" " stands in a channel"

echo "bad crossing table inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
