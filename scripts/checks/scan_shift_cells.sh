#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

out=${1:-build/checks_sim/cells}
# Every flavor that the ECO stage's threshold-voltage swap may leave in a
# final netlist: LVT, SLVT and RVT (branch-eco-14 made 8 cells RVT, and the
# first post-layout run on it stopped on SDFHx1_ASAP7_75t_R).
libs=(build/kit/lib/typical/asap7sc7p5t_*_LVT_TT_*.lib build/kit/lib/typical/asap7sc7p5t_*_SLVT_TT_*.lib \
    build/kit/lib/typical/asap7sc7p5t_*_RVT_TT_*.lib)
for lib in "${libs[@]}"; do
    if [ ! -f "$lib" ]; then
        echo "FAIL no Liberty $lib, run make kit" >&2
        exit 1
    fi
done
mkdir -p "$out"

# The clock gates have no function in the Liberty, so read_liberty is told to
# skip them and tb/scan_shift_cells.v models them.
# The models are made again when a Liberty is newer or the list changes.
models=$out/asap7_cells.v
if [ -s "$models" ] && [ -z "$(find "${libs[@]}" -newer "$models")" ] \
    && [ "$(cat "$models.libs" 2>/dev/null)" = "${libs[*]}" ]; then
    exit 0
fi
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $models.tmp"
mv "$models.tmp" "$models"
echo "${libs[*]}" > "$models.libs"
echo "cell models: $(grep -c '^module' "$models") cells in $models"
