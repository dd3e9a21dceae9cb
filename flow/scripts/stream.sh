#!/bin/sh
# GDS of a finished stage
set -eu
folder=$1
top=$2
platform=$FLOW_HOME/platforms/asap7

# LEF paths count from the DEF's folder, or the GDS loses its vias
lyt=$folder/$top.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$lyt" \
  --reference-dir "$folder" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/fakeram_256x128.lef" \
    "$platform/lef/fakeram7_256x256.lef" \
    "$platform/lef/fakeram_256x64.lef"

# The memories ship no layout and stay empty cells
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
messages=$folder/$top.stream_messages.txt
if ! GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$top" \
  -rd in_def="$folder/$top.def" \
  -rd in_files="$cells" \
  -rd layer_map= \
  -rd seal_file= \
  -rd out_file="$folder/$top.gds" \
  -rd tech_file="$lyt" \
  -r "$FLOW_HOME/util/def2stream.py" > "$messages" 2>&1; then
  cat "$messages"
  exit 1
fi
cat "$messages"

# KLayout's DEF reader joins a very short end segment of a path (a 3 nm stub) into its
# neighbour, and the stub is lost from the GDS. The router writes such stubs as paths of
# their own, which stream whole, but wires re-encoded by an extraction in the writing
# session end longer paths with them (5 wires lost on final-04's Vt-swap stage).
if grep -q "Joining path" "$messages"; then
  grep "Joining path" "$messages" | head -n 5
  rm -f "$folder/$top.gds"
  echo "stream: the DEF has paths that KLayout shortens, $folder/$top.gds removed" >&2
  exit 1
fi
