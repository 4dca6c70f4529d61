#!/bin/bash
# Usage: stamp.sh STAMP INPUT...
# Rewrites STAMP only when the content of the inputs changed, so make reruns a stage on content alone.
set -euo pipefail

stamp=$1
shift

for input in "$@"; do
  if [[ ! -f $input ]]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"

if [[ -f $stamp ]] && cmp -s "$stamp" "$stamp.new"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $stamp changed"
fi
