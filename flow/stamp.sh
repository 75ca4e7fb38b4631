#!/bin/sh
# Content stamp for a flow stage

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Rewrite the stamp only when the hash of its inputs changes, so that make reruns a stage on content, not dates
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp") changed"
fi
