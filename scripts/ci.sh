#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failed_steps=""

# A step runs even after an earlier one failed, and the closing line counts them.
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL $name"
    tail -n 30 "$out/$name.log"
  fi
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

# MODEL
step model python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
step top_function verdict "$out/top_function.txt" run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/so_top_function"
step branch_function verdict "$out/branch_function.txt" run signoff/det_branch.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/so_branch_function"

# FLOW
step branch_place make THREADS=8 branch-stitch
step top_synth make THREADS=8 top-synth
step withdrawn_macro make check-withdrawn

# EARLY SIGN-OFF
step branch_early verdict "$out/branch_early.txt" run signoff/det_branch.toml --early build/det_branch/stitch.odb -j 6 --out "$out/so_branch_early"
step top_early verdict "$out/top_early.txt" run signoff/det_top.toml --early build/det_top/synth/det_top.synth.v -j 6 --out "$out/so_top_early"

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

step branch_targets targets det_branch build/det_branch/stitch.odb

# OWN CHECKS
# Short runs of the post-layout simulation checks, each also shown to refuse
# a bad input. The full runs on the final netlists belong to make signoff.
step four_state_rtl bash scripts/checks/four_state.sh --out build/ci/four_state rtl
step four_state_bad bash scripts/checks/four_state_bad.sh
step scan_shift_small bash scripts/checks/scan_shift.sh --sim icarus --out build/ci/scan_shift_small det_branch tests/cases/scan_shift_branch.v

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
