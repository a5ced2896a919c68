#!/usr/bin/env bash
# ======================================================================
# stream_gds.sh            Merge a routed DEF with its cells' GDS
# ======================================================================

set -euo pipefail

def=$1
gds=$2
design=$3
lefs=$4
cell_gds=$5

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
python=${PYTHON_EXE:-python3}
technology=$(dirname "$gds")/$(basename "$gds" .gds).lyt

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is generated against that folder. Without it the signal vias are
# lost with only a warning.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template   "$platform/KLayout/asap7.lyt" \
  --output     "$technology" \
  --lef-files  $platform/lef/asap7_tech_1x_201209.lef $lefs \
  --reference-dir "$(dirname "$def")"

klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$technology" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

test -s "$gds"
