#!/bin/sh
# Rewrite a stamp only when the content hash of its inputs changes
# usage: flow/stamp.sh STAMP FILE...
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.list"
sha256sum < "$stamp.list" > "$stamp.new"
rm "$stamp.list"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
