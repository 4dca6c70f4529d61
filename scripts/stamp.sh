#!/bin/bash
# Usage: stamp.sh [--check] STAMP INPUT...
# Rewrites STAMP only when the content of the inputs changed, so make reruns a stage on content alone. With
# --check it writes nothing and prints FORCE when the stamp would change or an input is still to be made.
set -euo pipefail

check=0
if [[ ${1-} == --check ]]; then
  check=1
  shift
fi
stamp=$1
shift

for input in "$@"; do
  if [[ ! -f $input ]]; then
    if [[ $check -eq 1 ]]; then
      echo FORCE
      exit 0
    fi
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

if [[ $check -eq 1 ]]; then
  if [[ ! -f $stamp ]] || ! sha256sum "$@" | cmp -s "$stamp" -; then
    echo FORCE
  fi
  exit 0
fi

# Each call hashes into a file of its own, so that two makes in one build folder never mix their sums.
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$new"' EXIT
sha256sum "$@" > "$new"

if [[ -f $stamp ]] && cmp -s "$stamp" "$new"; then
  exit 0
fi
chmod 644 "$new"
mv "$new" "$stamp"
echo "stamp: $stamp changed"
