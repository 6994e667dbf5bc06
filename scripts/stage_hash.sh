#!/usr/bin/env bash
# ============================================================================
# stage_hash.sh : rewrite a stage stamp when its inputs change
# ============================================================================
# Usage: stage_hash.sh STAMP SETTINGS FILE...
set -euo pipefail

stamp=$1
settings=$2
shift 2

if [ $# -eq 0 ]; then
  echo "stage_hash.sh: no input files for $stamp" >&2
  exit 1
fi

# The stamp keeps its date unless the hash moves, so make compares contents.
# Only the contents are hashed, not the file names, so that a build folder
# can move without its stages being redone.
mkdir -p "$(dirname "$stamp")"
hash=$( { printf '%s\n' "$settings"; sha256sum -- "$@" | cut -d ' ' -f 1; } | sha256sum | cut -d ' ' -f 1 )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
