#!/bin/sh
# ============================================================================
# compare_cases.sh
# Committed cases against freshly generated ones
# ============================================================================
set -eu

committed=$1
generated=$2

count=0
status=0
for folder in "$generated"/*/; do
    name=$(basename "$folder")
    count=$((count + 1))
    if [ ! -d "$committed/$name" ]; then
        echo "$name: generated, but not in $committed"
        status=1
    elif ! diff -r -q "$committed/$name" "$generated/$name"; then
        echo "$name: differs from the generator's output"
        status=1
    fi
done

if [ $count -eq 0 ]; then
    echo "no generated case in $generated"
    exit 1
fi
if [ $status -eq 0 ]; then
    echo "$count cases equal the generator's output"
fi
exit $status
