#!/usr/bin/env bash
# Bench run in poppy
set -uo pipefail

# compile and run at once, four-state, from the project's root
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads 1 --build-threads 1 "$@"
