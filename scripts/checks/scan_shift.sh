#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: scan_shift.sh [--sim verilator|icarus] [--out DIR] [--report scan_chains.rpt] [--branch NETLIST] LEVEL NETLIST" >&2
    echo "  NETLIST and the det_branch netlist may be Verilog or an OpenROAD database (.odb)" >&2
    exit 2
}

simulator=verilator
out=
report=
branch=
while [ $# -gt 0 ]; do
    case $1 in
        --sim) simulator=${2:?}; shift 2 ;;
        --out) out=${2:?}; shift 2 ;;
        --report) report=${2:?}; shift 2 ;;
        --branch) branch=${2:?}; shift 2 ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -eq 2 ] || usage
level=$1
netlist=$2
out=${out:-$root/build/checks_sim/scan_shift/$level}
mkdir -p "$out"
start=$(date +%s)

fail() {
    echo "FAIL $*"
    echo "scan_shift: 0 passed, 1 failed"
    exit 1
}

case $level in
    det_branch) define= ;;
    det_top)
        define=-DSCAN_SHIFT_DET_TOP
        [ -n "$branch" ] || fail "det_top needs the det_branch netlist (--branch)"
        ;;
    *) fail "unknown level $level" ;;
esac
case $simulator in
    verilator|icarus) ;;
    *) fail "unknown simulator $simulator" ;;
esac
for input in "$netlist" $branch $report; do
    [ -s "$input" ] || fail "no file $input"
done

# NETLISTS
# A database is written out as Verilog first.
verilog() {
    local source=$1 name=$2
    case $source in
        *.odb)
            SCAN_SHIFT_DB=$source SCAN_SHIFT_NETLIST=$out/$name.v \
                openroad -no_init -no_splash -exit -threads 1 "$root/scripts/checks/scan_shift_netlist.tcl" \
                > "$out/$name.write.log" 2>&1 || fail "write_verilog of $source, see $out/$name.write.log"
            echo "$out/$name.v"
            ;;
        *) echo "$source" ;;
    esac
}
netlists=$(verilog "$netlist" "$level") || { echo "$netlists"; exit 1; }
if [ -n "$branch" ]; then
    branch_netlist=$(verilog "$branch" det_branch) || { echo "$branch_netlist"; exit 1; }
    netlists="$netlists $branch_netlist"
fi
echo "netlists: $netlists"

"$root/scripts/checks/scan_shift_cells.sh" "$root/build/checks_sim/cells" || fail "cell models"
models="$root/tb/scan_shift_cells.v $root/build/checks_sim/cells/asap7_cells.v $root/tb/fakeram_256x64.v"

# TRACE
trace_args=(--chains "$out/chains.txt" --members "$out/members.txt")
[ -n "$report" ] && trace_args+=(--report "$report")
python3 "$root/scripts/checks/scan_shift_trace.py" "$level" $netlists "${trace_args[@]}" > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
[ $status -eq 0 ] || fail "netlist trace stopped"

# SIMULATION
# Verilator builds with 3 jobs and runs on one thread. The C++ is compiled
# without optimization because the build, not the short run, is the cost.
sources="$root/tb/scan_shift_tb.sv $models $netlists"
log=$out/sim.log
if [ $simulator = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --build-jobs 3 \
        $define --top-module scan_shift_tb -Mdir "$out/obj" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        $sources > "$out/build.log" 2>&1 || fail "verilator build, see $out/build.log"
    "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" > "$log" 2>&1
else
    iverilog -g2012 $define -s scan_shift_tb -o "$out/scan_shift.vvp" $sources \
        > "$out/build.log" 2>&1 || fail "iverilog build, see $out/build.log"
    vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$log" 2>&1
fi

# SUMMARY
# Every chain of the table must report, and the bench must reach its end.
chains=$(wc -l < "$out/chains.txt")
[ "$chains" -gt 0 ] || fail "the trace found no chain"
passed=0
failed=0
for ((chain = 0; chain < chains; chain++)); do
    line=$(grep -E "^chain $chain length " "$log" | head -n 1)
    if [ -z "$line" ]; then
        echo "chain $chain FAIL no result from the bench"
        failed=$((failed + 1))
    elif [[ $line == *" PASS" ]]; then
        echo "$line"
        passed=$((passed + 1))
    else
        echo "$line"
        failed=$((failed + 1))
    fi
done
if ! grep -q "^scan_shift bench done" "$log"; then
    echo "FAIL the bench did not finish, see $log"
    grep -E "^(FAIL|%Error|ERROR)" "$log" | head -n 5
    [ $failed -eq 0 ] && failed=1
fi
echo "$level $simulator run: $(( $(date +%s) - start )) s"
echo "scan_shift: $passed passed, $failed failed"
[ $failed -eq 0 ]
