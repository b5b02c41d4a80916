#!/bin/sh

set -u
if [ $# -lt 2 ]; then
    echo "usage: bad_handoff.sh HANDOFF TOP_DB [OUT]" >&2
    exit 2
fi
handoff=$1
top_db=$2
out=${3:-build/checks/handoff_bad}
kit=${KIT_DIR:-build/kit}/kit.tcl
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME LOG STATUS LINE: the check exited non-zero and printed LINE.
expect() {
    grep -E "^FAIL|: [0-9]+ passed, [0-9]+ failed$" "$2" | head -5
    if [ "$3" -eq 0 ]; then
        echo "FAIL  $1: bad input passed the check"
        failed=$((failed + 1))
    elif ! grep -qF "$4" "$2"; then
        echo "FAIL  $1: the check failed, but without [$4]"
        failed=$((failed + 1))
    else
        echo "PASS  $1: refused"
        passed=$((passed + 1))
    fi
}

# GDS WITHOUT THE BRANCH LAYOUT
$PYTHON_EXE scripts/handoff/gds_check.py "$handoff/det_branch/gds/det_branch.gds" --top det_top \
    --cells det_branch > "$out/gds.log" 2>&1
expect "gds, branch layout missing" "$out/gds.log" $? "FAIL  top cell: det_branch"

# ABSTRACT WITH ONE PIN MOVED
sed '/^  PIN cand_metric\[0\]$/,/^  END cand_metric\[0\]$/s/RECT  0 44.544 0.084 44.568/RECT  0 45.544 0.084 45.568/' \
    "$handoff/det_branch/lef/det_branch.lef" > "$out/det_branch.moved.lef"
if cmp -s "$out/det_branch.moved.lef" "$handoff/det_branch/lef/det_branch.lef"; then
    echo "FAIL  abstract, pin moved: the pin was not found to move"
    failed=$((failed + 1))
else
    openroad -python -exit -no_splash -threads 1 scripts/handoff/abstract_check.py --kit "$kit" \
        --lef "$out/det_branch.moved.lef" --top "$top_db" > "$out/abstract.log" 2>&1
    expect "abstract, pin moved" "$out/abstract.log" $? "FAIL  signal pins: 490 pins; 1 differ from the top's, first cand_metric[0]"
fi

# FAST VIEW COMPARED AT SS
python3 scripts/handoff/compare_views.py --kit "$kit" --netlist "$handoff/det_branch/netlist/det_branch.v" \
    --spef "$handoff/det_branch/spef/det_branch_{corner}.spef" --views "$handoff/det_branch/lib/det_branch_fast.lib" \
    --corners slow --out "$out/boundary" > "$out/boundary.log" 2>&1
expect "boundary arcs, fast view at SS" "$out/boundary.log" $? "FAIL  setup slow elem_valid rise"

# FUNCTIONAL NETLIST WITH THE FILL LEFT IN
mkdir -p "$out/views"
cp -rs "$(cd "$handoff" && pwd)/." "$out/views/"
rm "$out/views/det_branch/netlist/det_branch.v"
ln -s "$(cd "$handoff" && pwd)/det_branch/netlist/det_branch.physical.v" "$out/views/det_branch/netlist/det_branch.v"
python3 scripts/handoff/view_check.py --out "$out/views" > "$out/views.log" 2>&1
expect "views, fill in the functional netlist" "$out/views.log" $? "FAIL  netlist det_branch.v"

echo "bad hand-off inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
