#!/bin/sh
# Arguments: output file, then the Liberty files.
out=$1
shift
args=""
for lib in "$@"; do
    args="$args --lib $lib"
done
exec gatesyn models $args -o "$out"
