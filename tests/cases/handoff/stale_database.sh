#!/bin/sh
# Final database rebuilt after the views were written
# The copy of the results folder takes the routed database as its final one.

set -e
results=$1
target=$2
rm -rf "$target"
mkdir -p "$target"
for file in "$results"/6_final.*; do
    ln -s "$(realpath "$file")" "$target/$(basename "$file")"
done
ln -sf "$(realpath "$results/5_route.odb")" "$target/6_final.odb"
echo "stale_database: $target/6_final.odb is the routed database"
