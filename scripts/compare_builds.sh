#!/usr/bin/env bash
# Compares two build folders stage by stage: every database, DEF, netlist, parasitics file, segment
# list and stage list of synthesis, the lane views and both levels, in the order the first build wrote
# them, by SHA-256 (a SPEF without its *DATE line). Prints one row a file and, for each folder, the
# first file that differs.
# usage: scripts/compare_builds.sh BUILD_A BUILD_B
# Exits 1 when a file differs or is missing from one build, 2 when a folder is missing.
set -uo pipefail
digest() {
    case $1 in
        *.spef) grep -v '^\*DATE ' "$1" | sha256sum | cut -c1-64 ;;
        *) sha256sum < "$1" | cut -c1-64 ;;
    esac
}
a=${1:?usage: compare_builds.sh BUILD_A BUILD_B}
b=${2:?usage: compare_builds.sh BUILD_A BUILD_B}
status=0
for folder in synth sfc_lane lane_views sfc_top top_views; do
    [ -d "$a/$folder" ] || { echo "missing $a/$folder"; status=2; continue; }
    [ -d "$b/$folder" ] || { echo "missing $b/$folder"; status=2; continue; }
    first=
    equal=0
    while read -r file; do
        name=${file#"$a/"}
        if [ ! -f "$b/$name" ]; then
            echo "only-in-A $name"
            row=missing
        else
            sum_a=$(digest "$file")
            sum_b=$(digest "$b/$name")
            if [ "$sum_a" = "$sum_b" ]; then
                echo "equal     $name $sum_a"
                equal=$((equal + 1))
                continue
            fi
            echo "differs   $name A $sum_a B $sum_b"
            row=differs
        fi
        [ -n "$first" ] || first="$name ($row)"
    done < <(find "$a/$folder" -maxdepth 1 -type f \( -name '*.odb' -o -name '*.def' -o -name '*.v' -o -name '*.spef' \
        -o -name '*.segs' -o -name '*.lib' -o -name '*.lef' -o -name '*_chains.txt' -o -name '*moves.txt' -o -name '*skews.txt' \) \
        -printf '%T@ %p\n' | sort -n | cut -d' ' -f2-)
    if [ -n "$first" ]; then
        echo "FIRST DIFFERENCE in $folder: $first; $equal files before and after it equal"
        status=1
    else
        echo "SAME $folder: $equal files equal"
    fi
done
exit $status
