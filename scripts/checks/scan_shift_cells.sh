#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

out=${1:-build/checks_sim/cells}
libs=(build/kit/lib/typical/asap7sc7p5t_*_LVT_TT_*.lib build/kit/lib/typical/asap7sc7p5t_*_SLVT_TT_*.lib)
for lib in "${libs[@]}"; do
    if [ ! -f "$lib" ]; then
        echo "FAIL no Liberty $lib, run make kit" >&2
        exit 1
    fi
done
mkdir -p "$out"

# The clock gates have no function in the Liberty, so read_liberty is told to
# skip them and tb/scan_shift_cells.v models them.
models=$out/asap7_cells.v
if [ -s "$models" ] && [ -z "$(find "${libs[@]}" -newer "$models")" ]; then
    exit 0
fi
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $models.tmp"
mv "$models.tmp" "$models"
echo "cell models: $(grep -c '^module' "$models") cells in $models"
