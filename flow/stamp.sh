#!/bin/bash
# Stage input stamp

set -eo pipefail
stamp=$1
shift

# Rewrite the stamp only when the inputs' content or names change
hash=$(sha256sum -- "$@" | sha256sum | cut -c1-64)
if [[ ! -f $stamp || $(<"$stamp") != "$hash" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $stamp changed"
fi
