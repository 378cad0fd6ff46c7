#!/usr/bin/env bash
# The metal-only check on a metal-only change and on bad copies of it: it must
# pass the change and fail each bad copy, the base itself and a missing file
set -u
cd "$(dirname "$0")/../.."

base=${BASE_DB:-build/ventnor_agu/6_final.odb}
metal=${METAL_DB:-build/ventnor_agu_metal/5_5_metal.odb}
for file in "$base" "$metal"; do
  if [ ! -f "$file" ]; then
    echo "METAL-ONLY CASES FAIL no database at $file"
    exit 1
  fi
done
cases=build/metal_cases
rm -rf "$cases"
mkdir -p "$cases"

if ! METAL_DB=$metal CASE_DIR=$cases openroad -no_init -exit tests/metal/make_cases.tcl \
    > "$cases/make_cases.log" 2>&1 || [ ! -f "$cases/flavour.odb" ]; then
  tail -n 20 "$cases/make_cases.log"
  echo "METAL-ONLY CASES FAIL could not write the cases"
  exit 1
fi

status=0

# expect LABEL DATABASE PATTERN VERDICT: VERDICT is the exact last line of the
# check, and PATTERN a line that its log must hold
expect() {
  local label=$1 changed=$2 pattern=$3 want=$4
  local log=$cases/$label.log
  BASE_DB=$base METAL_DB=$changed openroad -no_init -exit scripts/check_metal_only.tcl > "$log" 2>&1
  local code=$?
  local got
  got=$(tail -n 1 "$log")
  local wanted=1
  [ "$want" = "METAL-ONLY PASS" ] && wanted=0
  if [ "$got" != "$want" ] || [ $code -ne $wanted ]; then
    echo "MISS $label: expected '$want' with exit $wanted, got '$got' with exit $code (see $log)"
    status=1
  elif ! grep -q -- "$pattern" "$log"; then
    echo "MISS $label: '$got', but no line '$pattern' (see $log)"
    status=1
  else
    echo "ok   $label: $got"
  fi
}

expect change "$metal" "added, removed or changed  *0$" "METAL-ONLY PASS"
expect filler_moved "$cases/filler_moved.odb" "FAIL: 1 instances added, removed, moved or changed" "METAL-ONLY FAIL"
expect flavour "$cases/flavour.odb" "FAIL: 1 instances added, removed, moved or changed" "METAL-ONLY FAIL"
expect unchanged "$base" "FAIL: no connection changed" "METAL-ONLY FAIL"
expect missing "$cases/missing.odb" "FAIL: no database" "METAL-ONLY FAIL"

if [ $status -eq 0 ]; then
  rm -f "$cases"/*.odb
  echo "METAL-ONLY CASES PASS"
else
  echo "METAL-ONLY CASES FAIL"
fi
exit $status
