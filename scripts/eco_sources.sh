#!/usr/bin/env bash
# ===========================================================================
# eco_sources.sh -- patched copy of the RTL and testbench
# ===========================================================================

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: eco_sources.sh DEST PATCH.." >&2
  exit 2
fi
dest=$1
shift

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb models "$dest"/

for patch_file in "$@"; do
  patch --batch --forward --no-backup-if-mismatch -p1 -d "$dest" < "$patch_file"
done

# A hunk that did not apply leaves a reject file
if find "$dest" -name '*.rej' | grep -q .; then
  echo "eco_sources.sh: a patch did not apply cleanly" >&2
  exit 1
fi
