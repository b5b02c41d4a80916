#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"

# A step runs even after an earlier one failed. It leaves its log and its
# result in build/ci, and the closing lines list the steps in order.
step() {
  local name=$1
  shift
  echo "=== $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo PASS > "$out/$name.status"
  else
    echo FAIL > "$out/$name.status"
  fi
  echo "=== $name $(cat "$out/$name.status")"
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN too, so read the verdict line itself.
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log" && [ $status -eq 0 ]
}

# LANES
# The steps run in four lanes side by side, each lane in order: the top's
# function checks, the model and the branch's function and simulation
# checks, the branch's flow to its stitched netlist with the checks on it,
# and the top's synthesis. The kit is built first, so that the two makes
# do not both build it, and the steps that read both levels come last.
# Threads: 6 for the top's function checks, 3 for the branch's, 6 for the
# branch's placement and 1 for the top's synthesis.

# FLOORPLAN AND SCAN TARGETS
# A miss passes CI only while signoff/pending lists it as floorplan_targets/LEVEL/ITEM.
targets() {
  local level=$1
  local database=$2
  local log=$out/${level}_targets.txt
  openroad -python -exit -no_splash -threads 1 scripts/checks/floorplan_targets.py "$level" "$database" > "$log" 2>&1
  cat "$log"
  grep -q "^floorplan targets: [0-9]* passed" "$log" || return 1
  local unlisted=0
  local item
  for item in $(sed -n 's/^FAIL  \([a-z-]*\).*/\1/p' "$log" | sort -u); do
    if grep -q "^floorplan_targets/$level/$item " signoff/pending; then
      echo "listed in signoff/pending: $level $item"
    else
      echo "not listed in signoff/pending: $level $item"
      unlisted=1
    fi
  done
  [ "$unlisted" -eq 0 ]
}

lane_top_function() {
  step top_function verdict "$out/top_function.txt" run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/so_top_function"
}

lane_branch_function() {
  step model python3 -m pytest -q -p no:cacheprovider model
  step branch_function verdict "$out/branch_function.txt" run signoff/det_branch.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/so_branch_function"
  # Short runs of the post-layout simulation checks, each also shown to
  # refuse a bad input. The full runs on the final netlists belong to make
  # signoff.
  step four_state_rtl bash scripts/checks/four_state.sh --out build/ci/four_state rtl
  step four_state_bad bash scripts/checks/four_state_bad.sh
  # Counter copy in a det_clk reset
  step copy_xfer bash scripts/checks/copy_xfer.sh --out build/ci/copy_xfer
  step copy_xfer_bad bash scripts/checks/copy_xfer_bad.sh
  step scan_shift_small bash scripts/checks/scan_shift.sh --sim icarus --out build/ci/scan_shift_small det_branch tests/cases/scan_shift_branch.v
  step scan_shift_gate_bad bash scripts/checks/scan_shift_gate_bad.sh
  # The proof behind the test-mode reset exceptions of det_top's shift and
  # capture SDCs, and its refusal of a synchronizer without the bypass.
  step reset_bypass bash scripts/checks/reset_bypass_proof.sh --out build/ci/reset_bypass
  step reset_bypass_bad bash scripts/checks/reset_bypass_proof_bad.sh
  # Line-end gaps on M2 to M7, refusing a small GDS with one gap under
  # each limit and passing the same pairs at the limits.
  step short_edge_gaps_bad bash scripts/checks/short_edge_gaps_bad.sh
}

lane_branch_flow() {
  step branch_place make THREADS=6 branch-stitch
  step branch_early verdict "$out/branch_early.txt" run signoff/det_branch.toml --early build/det_branch/stitch.odb -j 4 --out "$out/so_branch_early"
  step branch_targets targets det_branch build/det_branch/stitch.odb
}

lane_top_flow() {
  step top_synth make THREADS=1 top-synth
}

steps="kit model top_function branch_function four_state_rtl four_state_bad copy_xfer copy_xfer_bad scan_shift_small scan_shift_gate_bad reset_bypass reset_bypass_bad short_edge_gaps_bad branch_place branch_early branch_targets top_synth withdrawn_macro top_early"
for name in $steps; do
  rm -f "$out/$name.status"
done

step kit make kit
lane_top_function &
lane_branch_function &
lane_branch_flow &
lane_top_flow &
wait
step withdrawn_macro make check-withdrawn
step top_early verdict "$out/top_early.txt" run signoff/det_top.toml --early build/det_top/synth/det_top.synth.v -j 6 --out "$out/so_top_early"

# RESULT
# A step without a result counts as failed.
passed=0
failed=0
failed_steps=""
for name in $steps; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo MISSING)
  echo "$status $name"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    tail -n 30 "$out/$name.log" 2>/dev/null
  fi
done

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
