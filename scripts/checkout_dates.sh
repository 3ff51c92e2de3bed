#!/usr/bin/env bash
# Sets each committed file's date to that of the last commit that changed it, so that make
# redoes a stage only where an input's content has changed since the build was made.
set -euo pipefail
cd "$(dirname "$0")/.."

changed=$(git status --porcelain | cut -c4-)
git log --format='@%ct' --name-only --no-renames HEAD | awk '
  /^@/ { stamp = substr($0, 2); next }
  NF && !($0 in seen) { seen[$0] = stamp; print stamp "\t" $0 }
' | while IFS=$'\t' read -r stamp file; do
  [ -e "$file" ] || continue
  if grep -qxF "$file" <<<"$changed"; then
    continue
  fi
  touch -h -d "@$stamp" "$file"
done
