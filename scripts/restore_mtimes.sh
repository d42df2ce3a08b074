#!/usr/bin/env bash
# Dates every tracked file that matches HEAD by the commit that last changed it.
# A new checkout then leaves the flow's results in build/ current unless a
# file's content changed; a file edited in the work tree keeps its own date.
set -euo pipefail
cd "$(dirname "$0")/.."

git rev-parse --is-inside-work-tree > /dev/null
changed=$(git status --porcelain --untracked-files=no | cut -c4-)

git log --format='#%ct' --name-only --no-renames HEAD | awk '
  /^#/ { time = substr($0, 2); next }
  NF && !($0 in seen) { seen[$0] = 1; print time "\t" $0 }
' | while IFS=$'\t' read -r time file; do
  [ -f "$file" ] || continue
  if grep -qxF -- "$file" <<< "$changed"; then
    continue
  fi
  touch -m -d "@$time" -- "$file"
done
