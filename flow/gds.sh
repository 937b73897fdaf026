#!/bin/sh
# streams the final database's DEF with the kit's cell layouts into final.gds
# the fakeram macros have no layout in the kit and stay empty cells
set -e
build=$1
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram7_256x256 fakeram_256x64 fakeram7_64x256; do
  lefs="$lefs $platform/lef/$macro.lef"
done

# the LEF paths in the technology file count from the DEF's folder
$python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build --map-files
gds_files=""
for vt in L R SL; do
  gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=recon_tile -rd in_def=$build/final.def \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file=$build/final.tmp.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
mv $build/final.tmp.gds $build/final.gds
