#!/bin/sh
# Streams a level's final DEF to GDS with the kit's cell layouts and, at det_top, the branch's GDS.
# gds.sh LEVEL BUILD_DIR [BLOCK_LEF BLOCK_GDS]...
set -eu
level=$1
build_dir=$2
shift 2
final_dir=$build_dir/final
platform=$FLOW_HOME/platforms/asap7

# TECHNOLOGY FILE
# klayout finds the LEFs relative to the DEF's folder, so the file is written
# there. The SRAMs and the branch come in by LEF, the branch's layout by GDS.
# The ECO stage's Vt swap can leave RVT and SLVT cells beside the LVT ones.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $KIT_DIR/mem/lef/fakeram_256x64.lef"
gds_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
# Blocks come as pairs of abstract and layout.
while [ $# -ge 2 ]; do
    lefs="$lefs $1"
    gds_files="$gds_files $2"
    shift 2
done
if [ $# -ne 0 ]; then
    echo "gds.sh: block $1 has no layout" >&2
    exit 1
fi
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $final_dir/klayout.lyt \
    --lef-files $lefs --reference-dir $final_dir

# STREAM
# The fakeram macros have no layout in the kit and stay empty cells.
rm -f $final_dir/$level.gds
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level \
    -rd in_def=$final_dir/$level.def -rd in_files="$gds_files" -rd seal_file="" \
    -rd out_file=$final_dir/$level.tmp.gds -rd tech_file=$final_dir/klayout.lyt -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
mv $final_dir/$level.tmp.gds $final_dir/$level.gds
