#!/bin/sh
# Liberty copies that ABC can read, since it takes no gzip
set -e
out=$1
shift
rm -rf "$out"
mkdir -p "$out"
for lib in "$@"; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$out/$name" ;;
    *) cp "$lib" "$out/$name" ;;
  esac
done
