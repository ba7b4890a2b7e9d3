#!/usr/bin/env bash
# Writes a checksum of the named files' names and content to the stamp, and rewrites the stamp only
# when the checksum changes, so that make redoes a stage when its inputs' content changes and not
# when only their dates do. Arguments after -- are settings that count as inputs too.
set -euo pipefail
stamp=$1
shift
files=()
settings=()
while [ $# -gt 0 ]; do
    if [ "$1" = -- ]; then
        shift
        settings=("$@")
        break
    fi
    files+=("$1")
    shift
done
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
done
sum=$({ for file in "${files[@]}"; do echo "$file"; sha256sum < "$file"; done; printf '%s\n' "${settings[@]}"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
