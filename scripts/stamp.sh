#!/bin/sh
# Write the content hash of a stage's inputs to STAMP, touching it only when the hash changes
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new="$stamp.new"
: > "$new"
for path in "$@"; do
    if [ ! -f "$path" ]; then
        echo "stamp: input $path is missing" >&2
        rm -f "$new"
        exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$path" | cut -d' ' -f1)" "$path" >> "$new"
done
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
