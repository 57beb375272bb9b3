#!/bin/sh
# usage: flow/llr_top/tile_abstract.sh TILE_RESULTS_DIR [STAGE]
set -e
tile_results=$1
stage=${2:-3_place}
work=$PWD/build/flow_top/tile_abstract
results=$work/results/asap7/llr_tile/base
views=${TILE_VIEWS:-$PWD/build/flow_top/tile}

mkdir -p "$results" "$views"
cp "$tile_results/$stage.odb" "$results/"

# write_timing_model counts the clock port's driving cell into every arc, so the views are written without drivers.
grep -v '^set_driving_cell' "$tile_results/$stage.sdc" > "$results/$stage.sdc"

# one corner a session, so that each view keeps its own clock-to-output
for corner in slow fast typ; do
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/llr_tile/config.mk" WORK_HOME="$work" NUM_CORES=4 \
    ABSTRACT_SOURCE="$stage" CORNERS="$corner" TYP_LIB_FILES='$(TC_NLDM_LIB_FILES)' do-generate_abstract
done

# Before the tile's tree is built, its clock-tree-path arcs hold the bare clock net's delay, which the top's
# ideal-clock timing would take off every tile output.
case $stage in
  1_*|2_*|3_*)
    for corner in slow fast typ; do
      python3 "$PWD/flow/llr_top/strip_tree_arcs.py" "$results/llr_tile_$corner.lib"
    done
    ;;
esac

cp "$results/llr_tile.lef" "$results/llr_tile_slow.lib" "$results/llr_tile_fast.lib" "$results/llr_tile_typ.lib" "$views/"
