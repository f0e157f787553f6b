#!/usr/bin/env bash
# ===========================================================================
# test_check_placed.sh -- the placement checks fail on their bad cases
# ===========================================================================

set -u
if [ $# -lt 4 ] || [ "$3" != "--" ]; then
  echo "usage: test_check_placed.sh PLACED.odb OUT -- LAYOUT_COMMAND.."
  exit 2
fi
placed=$1
out=$2
shift 3
cases=tests/cases/check_placed
mkdir -p "$out"

for layout in macro_overlap open_supply; do
  if ! env PLACED_DB="$placed" CASE_DB="$out/$layout.odb" "$@" $cases/$layout.tcl > "$out/$layout.build.log" 2>&1; then
    echo "could not build the case $layout, see $out/$layout.build.log"
    exit 1
  fi
done

missed=0
expect() {
  local name=$1 database=$2 sdc=$3 check=$4
  env PLACED_DB="$database" CHECK_OUT="$out/$name" CHECK_SDC="$sdc" "${@:5}" \
    scripts/check_placed.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^check $check: FAIL" "$out/$name.log"; then
    echo "case $name: check $check fails, as it must"
  else
    echo "case $name: check $check did not fail (exit $status), see $out/$name.log"
    missed=1
  fi
}

expect unmatched     "$placed"                $cases/unmatched.sdc constraints_match "$@"
expect unconstrained "$placed"                $cases/unconstrained.sdc constrained "$@"
expect macro_overlap "$out/macro_overlap.odb" constraints/func.sdc macros "$@"
expect open_supply   "$out/open_supply.odb"   constraints/func.sdc supplies "$@"
exit $missed
