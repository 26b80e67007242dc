#!/bin/bash
# crg GDS stream
set -euo pipefail

run_dir=$1
platform=$FLOW_HOME/platforms/asap7
work=$run_dir/gds
mkdir -p "$work"

# Copy the platform's technology, LEFs and cell layouts for this run
echo "gds: copying the platform views to $work"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/"
lefs="asap7_tech_1x_201209.lef"
gds_files=""
for flavour in $(echo $ASAP7_USE_VT | sed 's/SLVT/SL/g; s/LVT/L/g; s/RVT/R/g'); do
    cp "$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" "$work/"
    cp "$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds" "$work/"
    lefs="$lefs asap7sc7p5t_28_${flavour}_1x_220121a.lef"
    gds_files="$gds_files $work/asap7sc7p5t_28_${flavour}_220121a.gds"
done
for macro in fakeram7_128x64 fakeram_256x64 fakeregfile_128x64; do
    cp "$platform/lef/$macro.lef" "$work/"
    lefs="$lefs $macro.lef"
done

# Point the layer map's LEF list at the copies
# klayout reads LEF paths relative to the DEF, so the DEF sits beside them.
cp "$run_dir/final.def" "$work/final.def"
lef_entries=$(for lef in $lefs; do printf '<lef-files>%s</lef-files>' "$lef"; done)
sed "s|<lef-files>.*</lef-files>|$lef_entries|" "$platform/KLayout/asap7.lyt" > "$work/crg.lyt"

# Stream the DEF and merge the cell layouts
# The platform ships no layout for the SRAMs, so their cells stay empty boxes.
echo "gds: streaming $run_dir/final.def"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=crg \
    -rd in_def="$work/final.def" \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file="$run_dir/final.gds" \
    -rd tech_file="$work/crg.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
echo "gds: wrote $run_dir/final.gds"
