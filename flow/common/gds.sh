#!/bin/bash
# Streams build/LEVEL/final.def with the kit's cells, and the partitions' own GDS at the top.
set -euo pipefail

kit=$PLATFORM_DIR
lefs="$kit/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in $VT_LIST; do
  lefs="$lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
lefs="$lefs $MACRO_LEF $PARTITION_LEF"
gds="$gds $PARTITION_GDS"

# The SRAMs are black boxes, with no layout in the kit.
export GDS_ALLOW_EMPTY='fake.*'

$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
  --output $BUILD/klayout.lyt --lef-files $lefs --reference-dir $BUILD
# The top's outline is an L, and the notch's placement blockage is no layout.
if [ -n "${GDS_OUTLINE:-}" ]; then
  sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $BUILD/klayout.lyt
fi
klayout -zz -rd design_name=$DESIGN -rd in_def=$BUILD/final.def -rd in_files="$gds" -rd seal_file= \
  -rd out_file=$BUILD/final.tmp.gds -rd tech_file=$BUILD/klayout.lyt -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
if [ -n "${GDS_OUTLINE:-}" ]; then
  $PYTHON_EXE $GDS_OUTLINE $BUILD/final.tmp.gds $DESIGN
fi
mv $BUILD/final.tmp.gds $BUILD/final.gds
