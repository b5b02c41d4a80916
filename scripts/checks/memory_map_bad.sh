#!/bin/sh

set -u
if [ $# -lt 2 ]; then
    echo "usage: memory_map_bad.sh TOP_NETLIST BRANCH_NETLIST [OUT]" >&2
    exit 2
fi
top_netlist=$1
branch_netlist=$2
out=${3:-build/checks/memory_map_bad}
map=doc/memory_map.rst
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# swap_bits NETLIST COPY INSTANCE PIN A B: exchange the nets on PIN[A] and PIN[B] of INSTANCE.
swap_bits() {
    python3 - "$@" <<'EOF'
import re, sys
source, copy, instance, pin, first, second = sys.argv[1:]
text = open(source).read()
start = text.index(f"\\{instance} ")
head = text.index(f".{pin}({{", start)
end = text.index("})", head)
nets = [net.strip() for net in text[head + len(pin) + 3:end].split(",")]
width = len(nets)
a, b = width - 1 - int(first), width - 1 - int(second)
nets[a], nets[b] = nets[b], nets[a]
body = ",\n    ".join(f"{net} " if net.startswith("\\") else net for net in nets)
open(copy, "w").write(text[:head] + f".{pin}({{" + body + text[end:])
EOF
}

# expect NAME LOG STATUS LINE: the check exited non-zero and printed LINE.
expect() {
    grep -E "^FAIL|: [0-9]+ passed, [0-9]+ failed$" "$2"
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

# READ BITS SWAPPED IN THE BRANCH
swap_bits "$branch_netlist" "$out/det_branch.swapped.v" "u_store/pair_g[1].u_ram/u_hi/u_macro" rd_out 0 1 || exit 1
python3 scripts/checks/memory_map.py --top "$top_netlist" --branch "$out/det_branch.swapped.v" > "$out/swapped_bits.log" 2>&1
expect "memory map, read bits swapped" "$out/swapped_bits.log" $? \
    "FAIL  read bits u_branch0/u_store/pair_g[1].u_ram/u_hi/u_macro: rd_out[0] reaches u_store/pair_g[1].u_ram/u_hi/rdata_q[1]"

# ADDRESS BITS CROSSED IN ONE MACRO OF A PAIR
swap_bits "$top_netlist" "$out/det_top.crossed.v" "u_prior_buf/u_ram/u_hi/u_macro" addr_in 3 4 || exit 1
python3 scripts/checks/memory_map.py --top "$out/det_top.crossed.v" --branch "$branch_netlist" > "$out/crossed_address.log" 2>&1
expect "memory map, address bits crossed" "$out/crossed_address.log" $? \
    "FAIL  pair u_prior_buf/u_ram: addr_in[3] from"

# HALVES SWAPPED IN THE TABLE
sed -e 's#^   u_bundle/g_pair\[2\]\.u_ram/u_lo/#   SWAP/#' -e 's#^   u_bundle/g_pair\[2\]\.u_ram/u_hi/#   u_bundle/g_pair[2].u_ram/u_lo/#' \
    -e 's#^   SWAP/#   u_bundle/g_pair[2].u_ram/u_hi/#' "$map" > "$out/halves_swapped.rst"
python3 scripts/checks/memory_map.py --map "$out/halves_swapped.rst" --top "$top_netlist" --branch "$branch_netlist" \
    > "$out/halves_swapped.log" 2>&1
expect "memory map, halves swapped in the table" "$out/halves_swapped.log" $? \
    "FAIL  read bits u_bundle/g_pair[2].u_ram/u_lo/u_macro"

# MACRO LEFT OUT OF THE TABLE
grep -vF "u_branch3/u_store/pair_g[1].u_ram/u_hi/u_macro" "$map" > "$out/row_missing.rst"
python3 scripts/checks/memory_map.py --map "$out/row_missing.rst" --top "$top_netlist" --branch "$branch_netlist" \
    > "$out/row_missing.log" 2>&1
expect "memory map, row missing" "$out/row_missing.log" $? \
    "FAIL  instances: 24 fakeram_256x64 in the netlists (4 det_branch copies), 23 in the map; not in the map: u_branch3/u_store/pair_g[1].u_ram/u_hi/u_macro"

echo "bad memory map inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
