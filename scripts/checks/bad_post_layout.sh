#!/bin/sh

set -u
if [ $# -lt 5 ]; then
    echo "usage: [OUT=DIR] bad_post_layout.sh BRANCH_DB TOP_DB BRANCH_NETLIST TOP_NETLIST BRANCH_SPEF [PLACED_BRANCH_DB]" >&2
    exit 2
fi
branch_db=$1
top_db=$2
branch_netlist=$3
top_netlist=$4
branch_spef=$5
placed_db=${6:-build/det_branch/place.odb}
out=${OUT:-build/checks_sta/bad}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME LOG STATUS LINE...: the check exited non-zero and printed every LINE.
expect() {
    name=$1
    log=$2
    status=$3
    shift 3
    grep -E "^FAIL|: [0-9]+ passed, [0-9]+ failed$" "$log"
    missing=""
    for line in "$@"; do
        grep -qF "$line" "$log" || missing="$missing [$line]"
    done
    if [ "$status" -eq 0 ]; then
        echo "FAIL  $name: bad input passed the check"
        failed=$((failed + 1))
    elif [ -n "$missing" ]; then
        echo "FAIL  $name: the check failed, but without$missing"
        failed=$((failed + 1))
    else
        echo "PASS  $name: refused"
        passed=$((passed + 1))
    fi
}

# FLAT TIMING WITHOUT THE TOP SPEF
python3 scripts/checks/flat_timing.py --top-netlist "$top_netlist" --branch-netlist "$branch_netlist" \
    --top-spef "$out/absent_{corner}.spef" --branch-spef "$branch_spef" --modes func --corners slow \
    --out "$out/flat" > "$out/flat.log" 2>&1
expect "flat timing, top SPEF missing" "$out/flat.log" $? \
    "FAIL  SPEF det_top slow" "FAIL  parasitics func slow"

# PORT CLOCK ON A DATABASE WITHOUT A CLOCK TREE
python3 scripts/checks/port_clock.py det_branch "$placed_db" --corners slow \
    --out "$out/clock" > "$out/clock.log" 2>&1
expect "port clock, no clock tree" "$out/clock.log" $? \
    "FAIL  clock tree det_clk slow"

# LAYOUT WITH A WIDENED BRANCH CHANNEL
openroad -python -exit -no_splash -threads 1 scripts/checks/mutate_layout.py \
    "$top_db" "$out/det_top.wide.odb" widen u_branch0 4 > "$out/widen.log" 2>&1 || { cat "$out/widen.log"; exit 1; }
openroad -python -exit -no_splash -threads 1 scripts/checks/layout_targets.py --branch "$branch_db" \
    --top "$out/det_top.wide.odb" --netlist "$branch_netlist" > "$out/layout_wide.log" 2>&1
expect "layout targets, channel widened" "$out/layout_wide.log" $? \
    "FAIL  det_top channel u_branch1 u_branch0"

# LAYOUT WITH AN SLVT MAJORITY IN THE BRANCH
openroad -python -exit -no_splash -threads 1 scripts/checks/mutate_layout.py \
    "$branch_db" "$out/det_branch.slvt.odb" slvt 0.6 > "$out/slvt.log" 2>&1 || { cat "$out/slvt.log"; exit 1; }
openroad -python -exit -no_splash -threads 1 scripts/checks/layout_targets.py --branch "$out/det_branch.slvt.odb" \
    --top "$top_db" --netlist "$branch_netlist" > "$out/layout_slvt.log" 2>&1
expect "layout targets, SLVT majority" "$out/layout_slvt.log" $? \
    "FAIL  SLVT share det_branch" "FAIL  SLVT share chip"

# LAYOUT WITH LOGIC IN A BRANCH CHANNEL
# The moved cell is the first logic cell in the block's order, so the check
# names it first among the channel's offenders.
openroad -python -exit -no_splash -threads 1 scripts/checks/mutate_layout.py \
    "$top_db" "$out/det_top.logic.odb" channel_logic u_branch2 u_branch1 > "$out/logic.log" 2>&1 || { cat "$out/logic.log"; exit 1; }
cell=$(sed -n 's/^moved \([^ ]*\) .*/\1/p' "$out/logic.log")
[ -n "$cell" ] || { cat "$out/logic.log"; exit 1; }
openroad -python -exit -no_splash -threads 1 scripts/checks/layout_targets.py --branch "$branch_db" \
    --top "$out/det_top.logic.odb" --netlist "$branch_netlist" > "$out/layout_logic.log" 2>&1
expect "layout targets, logic in a channel" "$out/layout_logic.log" $? \
    "FAIL  det_top channel cells u_branch2 u_branch1: " "($cell "

# LAYOUT WITH AN M2 CROSSING
# The run goes to the first net that crosses the channel, which the check
# names first among the runs off M4 and M6.
openroad -python -exit -no_splash -threads 1 scripts/checks/mutate_layout.py \
    "$top_db" "$out/det_top.m2.odb" crossing_m2 u_branch2 u_branch1 > "$out/m2.log" 2>&1 || { cat "$out/m2.log"; exit 1; }
net=$(sed -n 's/^added to \([^ ]*\) .*/\1/p' "$out/m2.log")
[ -n "$net" ] || { cat "$out/m2.log"; exit 1; }
openroad -python -exit -no_splash -threads 1 scripts/checks/layout_targets.py --branch "$branch_db" \
    --top "$out/det_top.m2.odb" --netlist "$branch_netlist" > "$out/layout_m2.log" 2>&1
expect "layout targets, M2 crossing" "$out/layout_m2.log" $? \
    "FAIL  det_top channel M2 u_branch2 u_branch1: " "FAIL  det_top channel crossings u_branch2 u_branch1: " "($net M2 "

# NETLIST WITH THE WITHDRAWN MACRO
sed 's/^\( *\)fakeram_256x64 /\1fakeram_256x128 /' "$top_netlist" > "$out/det_top.withdrawn.v"
openroad -python -exit -no_splash -threads 1 scripts/checks/layout_targets.py --branch "$branch_db" \
    --top "$top_db" --netlist "$branch_netlist" --netlist "$out/det_top.withdrawn.v" > "$out/layout_withdrawn.log" 2>&1
expect "layout targets, withdrawn macro" "$out/layout_withdrawn.log" $? \
    "FAIL  withdrawn macro $out/det_top.withdrawn.v"

echo "bad post-layout inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
