#!/bin/sh
# GDS of a finished block: its DEF merged with the cells' layouts
# usage: flow/gds.sh BUILD DESIGN "LEF..." "GDS..."
set -e
build=$1
design=$2
lefs=$3
layouts=$4
platform=$FLOW_HOME/platforms/asap7

# The technology file names the LEFs by absolute path, so the DEF may lie anywhere
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $platform/lef/asap7_tech_1x_201209.lef $lefs \
  --reference-dir $build

# The kit ships no layout of its fake SRAMs, so their cells stay empty
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files="$layouts" -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
