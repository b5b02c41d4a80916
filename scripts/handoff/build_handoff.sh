#!/bin/sh

set -u
if [ $# -gt 2 ]; then
    echo "usage: build_handoff.sh [BUILD] [OUT]" >&2
    exit 2
fi
build=${1:-build}
out=${2:-$build/handoff}
jobs=${THREADS:-2}
kit=$build/kit/kit.tcl
corners="slow typical fast"
modes="func shift capture"
rm -rf "$out"
mkdir -p "$out/checks"
sources=$out/checks/sources.txt
: > "$sources"

# take SOURCE DEST: copy a file into the hand-off and note where it came from.
take() {
    if [ ! -s "$1" ]; then
        echo "FAIL  file $2: $1 missing or empty" | tee -a "$out/checks/files.txt"
        return 1
    fi
    mkdir -p "$(dirname "$out/$2")"
    cp "$1" "$out/$2" && printf '%s\t%s\tcopy\n' "$2" "$1" >> "$sources"
}

# made SOURCE DEST TOOL: note a file that a session wrote from SOURCE.
made() {
    if [ -s "$out/$2" ]; then
        printf '%s\t%s\t%s\n' "$2" "$1" "$3" >> "$sources"
    else
        echo "FAIL  file $2: $3 wrote nothing" | tee -a "$out/checks/files.txt"
    fi
}

# LAYOUT, ABSTRACTS AND TIMING VIEWS
for level in det_branch det_top; do
    final=$build/$level/final
    views=$build/$level/views
    take "$final/$level.gds" "$level/gds/$level.gds"
    take "$final/$level.def" "$level/def/$level.def"
    take "$views/${level}_final.lef" "$level/lef/$level.lef"
    for corner in $corners; do
        take "$views/${level}_final_$corner.lib" "$level/lib/${level}_$corner.lib"
    done
done

# NETLISTS
# The final stage writes them without fill, decap and taps; the physical
# ones are written here from the same database.
for level in det_branch det_top; do
    final=$build/$level/final
    take "$final/$level.v" "$level/netlist/$level.v"
    take "$final/$level.pg.v" "$level/netlist/$level.pg.v"
    HANDOFF_DB=$final/$level.odb HANDOFF_OUT=$out/$level/netlist \
        openroad -no_init -no_splash -exit -threads 1 scripts/handoff/netlists.tcl > "$out/checks/netlists_$level.log" 2>&1
    made "$final/$level.odb" "$level/netlist/$level.physical.v" scripts/handoff/netlists.tcl
    made "$final/$level.odb" "$level/netlist/$level.physical.pg.v" scripts/handoff/netlists.tcl
done

# PARASITICS
for level in det_branch det_top; do
    for corner in $corners; do
        take "$build/$level/final/${level}_$corner.spef" "$level/spef/${level}_$corner.spef"
    done
done

# CONSTRAINTS
# The sources need the sign-off tool's SDC procs, so each mode is also
# written out resolved, on the routed netlist at SS. Both levels of a mode
# run side by side.
for level in det_branch det_top; do
    for file in constraints/$level/*.sdc constraints/$level/*.tcl; do
        take "$file" "$level/sdc/source/$(basename "$file")"
    done
done
for mode in $modes; do
    for level in det_branch det_top; do
        block_libs=""
        if [ "$level" = det_top ]; then
            block_libs=$build/det_branch/views/det_branch_final_slow.lib
        fi
        HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_KIT=$kit HANDOFF_BLOCK_LIBS=$block_libs \
            HANDOFF_NETLIST=$build/$level/final/$level.v HANDOFF_SPEF=$build/$level/final/${level}_slow.spef \
            HANDOFF_OUT=$out/$level/sdc/${level}_$mode.sdc \
            sta -no_init -no_splash -exit -threads 1 scripts/handoff/resolved_sdc.tcl > "$out/checks/sdc_${level}_$mode.log" 2>&1 &
    done
    wait
    for level in det_branch det_top; do
        made "constraints/$level/$mode.sdc" "$level/sdc/${level}_$mode.sdc" scripts/handoff/resolved_sdc.tcl
    done
done

# CHECKS
$PYTHON_EXE scripts/handoff/gds_check.py "$out/det_branch/gds/det_branch.gds" --top det_branch \
    --cells fakeram_256x64 > "$out/checks/gds_det_branch.txt" 2>&1
$PYTHON_EXE scripts/handoff/gds_check.py "$out/det_top/gds/det_top.gds" --top det_top \
    --cells det_branch fakeram_256x64 > "$out/checks/gds_det_top.txt" 2>&1
openroad -python -exit -no_splash -threads 1 scripts/handoff/abstract_check.py --kit "$kit" \
    --lef "$out/det_branch/lef/det_branch.lef" --top "$build/det_top/final/det_top.odb" > "$out/checks/abstract.txt" 2>&1
python3 scripts/handoff/compare_views.py --kit "$kit" --netlist "$out/det_branch/netlist/det_branch.v" \
    --spef "$out/det_branch/spef/det_branch_{corner}.spef" --views "$out/det_branch/lib/det_branch_{corner}.lib" \
    --out "$out/checks/boundary" --table "$out/checks/boundary_arcs.csv" --jobs "$jobs" > "$out/checks/boundary.txt" 2>&1
python3 scripts/handoff/view_check.py --out "$out" > "$out/checks/views.txt" 2>&1

# MANIFEST
python3 scripts/handoff/manifest.py --build "$build" --out "$out"
