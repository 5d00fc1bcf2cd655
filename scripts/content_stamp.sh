#!/usr/bin/env bash
# Rewrites STAMP only when the content of FILES differs from what it records,
# so make redoes a stage after an edit and not after a fresh checkout. A new
# stamp is dated at the epoch, so it never makes existing results look old.
#   content_stamp.sh STAMP FILE...
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do
  if [ -f "$file" ]; then
    echo "$(sha256sum < "$file" | cut -d' ' -f1) $(basename "$file")"
  else
    echo "missing $(basename "$file")"
  fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ]; then
  echo "$sum" > "$stamp"
  touch -d @0 "$stamp"
elif [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
