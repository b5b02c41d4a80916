#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
    echo "usage: four_state.sh [--out DIR] [--rtl-root DIR] rtl" >&2
    echo "       four_state.sh [--out DIR] netlist DET_TOP_NETLIST DET_BRANCH_NETLIST" >&2
    echo "  a netlist may be Verilog or an OpenROAD database (.odb)" >&2
    exit 2
}

out=
rtl_root=$root
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=${2:?}; shift 2 ;;
        --rtl-root) rtl_root=$(cd "${2:?}" && pwd); shift 2 ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || usage
mode=$1
out=${out:-$root/build/checks_sim/four_state/$mode}
mkdir -p "$out"
start=$(date +%s)

fail() {
    echo "FAIL $*"
    echo "four_state: 0 passed, 1 failed"
    exit 1
}

# DESIGN SOURCES
case $mode in
    rtl)
        [ $# -eq 1 ] || usage
        files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
            "$root/designs/det_top.json") || fail "cannot read designs/det_top.json"
        sources=
        for file in $files; do
            [ -f "$rtl_root/$file" ] || fail "no file $rtl_root/$file"
            sources="$sources $rtl_root/$file"
        done
        ;;
    netlist)
        [ $# -eq 3 ] || usage
        sources=
        for pair in "det_top:$2" "det_branch:$3"; do
            name=${pair%%:*}
            netlist=${pair#*:}
            [ -s "$netlist" ] || fail "no file $netlist"
            if [[ $netlist == *.odb ]]; then
                SCAN_SHIFT_DB=$netlist SCAN_SHIFT_NETLIST=$out/$name.v \
                    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/checks/scan_shift_netlist.tcl" \
                    > "$out/$name.write.log" 2>&1 || fail "write_verilog of $netlist, see $out/$name.write.log"
                netlist=$out/$name.v
            fi
            sources="$sources $netlist"
        done
        "$root/scripts/checks/scan_shift_cells.sh" "$root/build/checks_sim/cells" || fail "cell models"
        sources="$sources $root/tb/scan_shift_cells.v $root/build/checks_sim/cells/asap7_cells.v"
        ;;
    *) usage ;;
esac

# SIMULATION
log=$out/sim.log
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "$root/tb/four_state_tb.sv" "$root/tb/fakeram_256x64.v" \
    $sources > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "iverilog build, see $out/build.log"; }
vvp -n "$out/four_state.vvp" > "$log" 2>&1
status=$?

# SUMMARY
# The bench prints one line per output and the closing line. A run that
# stops early or prints fewer lines fails.
grep "^NOTE" "$log"
results=$(grep -cE "^[a-z_]+ +(PASS|FAIL)" "$log")
grep -E "^[a-z_]+ +(PASS|FAIL)|^FAIL" "$log"
echo "$mode run: $(( $(date +%s) - start )) s"
summary=$(grep -E "^four_state: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$results" -lt 11 ]; then
    echo "FAIL the bench did not finish with a result for every output, see $log"
    echo "four_state: 0 passed, 1 failed"
    exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
