#!/bin/sh
# Final database rebuilt after the views were written
# The copy of the results folder takes an older database as its final one,
# the routed database unless a fourth argument names another.

set -e
results=$1
target=$2
stage=${3:-6_final}
older=${4:-$results/5_route.odb}
rm -rf "$target"
mkdir -p "$target"
for file in "$results"/"$stage".*; do
    ln -s "$(realpath "$file")" "$target/$(basename "$file")"
done
ln -sf "$(realpath "$older")" "$target/$stage.odb"
echo "stale_database: $target/$stage.odb is $older"
