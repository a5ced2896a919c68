#!/usr/bin/env bash
# ======================================================================
# content_stamp.sh         Rewrites a stage stamp when its inputs change
# ======================================================================

set -euo pipefail

stamp=$1
settings=$2
shift 2

# A missing input stops the build here rather than stamping it as empty.
for input in "$@"; do
  if [[ ! -f $input ]]; then
    echo "content_stamp: missing input $input" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
{
  echo "settings: $settings"
  sha256sum "$@"
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
