#!/bin/sh
# Netlist view missing from the hand-off folder

set -e
handoff=$1
target=$2
rm -rf "$target"
mkdir -p "$target"
for file in "$handoff"/*; do
    ln -s "$(realpath "$file")" "$target/$(basename "$file")"
done
rm "$target/rdoq.v"
echo "view_missing: $target has no rdoq.v"
