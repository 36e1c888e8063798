#!/bin/bash
# Stage stamp

set -euo pipefail

stamp=$1
settings=$2
shift 2

hash=$( { echo "$settings"; printf '%s\n' "$@"; cat "$@"; } | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on a change, because make compares its date.
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stamp: $(basename "$stamp" .hash) inputs changed"
