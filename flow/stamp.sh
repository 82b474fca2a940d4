#!/bin/sh
# Input stamp of a flow stage
#
# flow/stamp.sh STAMP [NAME=VALUE ...] -- FILE ...
# Writes the settings and a hash of each file's content, and replaces STAMP only when that changes,
# so that make redoes a stage when what it reads changes, whatever the dates say.
set -e
stamp=$1
shift
new=$stamp.new
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "$1" >> "$new"
    shift
done
[ "$1" = "--" ] && shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        rm -f "$new"
        exit 1
    fi
    sha256sum "$file" >> "$new"
done
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
fi
