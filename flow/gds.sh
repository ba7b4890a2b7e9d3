#!/usr/bin/env bash
# GDS of one level from its final DEF: the platform's layer map and cell layouts, and the layouts
# of hardened blocks. The run-time technology file finds its LEFs relative to the DEF's folder.
set -euo pipefail
build=$1
design=$2
shift 2
extra_lefs=()
extra_gds=()
for view in "$@"; do
    case $view in
        *.lef) extra_lefs+=("$view") ;;
        *.gds) extra_gds+=("$view") ;;
        *) extra_lefs+=("$FLOW_HOME/platforms/asap7/lef/$view.lef") ;;
    esac
done

platform=$FLOW_HOME/platforms/asap7
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "${extra_lefs[@]}" \
    --reference-dir "$build"

# The memory models have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$build/6_final.def" \
    -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds "${extra_gds[@]}")" \
    -rd seal_file= \
    -rd out_file="$build/6_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/6_final_gds.log"
grep -q "ERROR" "$build/6_final_gds.log" && { echo "gds: errors in the merge" >&2; exit 1; }
[ -s "$build/6_final.gds" ]
