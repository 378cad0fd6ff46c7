#!/usr/bin/env bash
# The revision check on copies of the base: it must pass the good ones and fail each bad one
set -u
cd "$(dirname "$0")/../.."

base=${BASE_DB:-build/ventnor_agu/6_final.odb}
if [ ! -f "$base" ]; then
  echo "REVISION CASES FAIL no base database at $base"
  exit 1
fi
cases=build/revision_cases
rm -rf "$cases"
mkdir -p "$cases"

if ! BASE_DB=$base CASE_DIR=$cases openroad -no_init -exit tests/revision/make_cases.tcl \
    > "$cases/make_cases.log" 2>&1 || [ ! -f "$cases/new_clock_flop.odb" ]; then
  tail -n 20 "$cases/make_cases.log"
  echo "REVISION CASES FAIL could not write the cases"
  exit 1
fi

status=0

# expect CASE REVISION VERDICT: VERDICT is the exact last line of the check
expect() {
  local label=$1 revision=$2 want=$3
  local log=$cases/$label.log
  BASE_DB=$base REVISION_DB=$revision openroad -no_init -exit scripts/check_revision.tcl > "$log" 2>&1
  local code=$?
  local got
  got=$(tail -n 1 "$log")
  local passed=no wanted=no
  [ $code -eq 0 ] && passed=yes
  [ "$want" = "REVISION PASS" ] && wanted=yes
  if [ "$got" != "$want" ]; then
    echo "MISS $label: expected '$want', got '$got' (see $log)"
    status=1
  elif [ "$passed" != "$wanted" ]; then
    echo "MISS $label: '$got' with exit code $code"
    status=1
  else
    echo "ok   $label: $got"
  fi
}

expect moved_300 "$cases/moved_300.odb" "REVISION PASS"
expect moved_301 "$cases/moved_301.odb" "REVISION FAIL 301 base instances moved, more than 300"
expect unbalanced "$cases/unbalanced.odb" "REVISION FAIL revision clk chains 549 to 630 flops, not within 5%"
expect macro_moved "$cases/macro_moved.odb" \
  'REVISION FAIL 1 macro moved or changed: load\[0\].port.utag.high_ways.macro fakeregfile_64x64 39096 2160 MY, base fakeregfile_64x64 39042 2160 MY'
expect strap_cut "$cases/strap_cut.odb" \
  "REVISION FAIL VDD special wiring differs: 1 base shape (M5 STRIPE 2592 2407 2712 102893) and 1 revision shape (M5 STRIPE 2592 2407 2712 52650) unmatched"
expect clock_wire "$cases/clock_wire.odb" \
  "REVISION FAIL 1 clock-path net rerouted: axi_clk_root_delay11100"
expect leaf_flop "$cases/leaf_flop.odb" "REVISION PASS"
expect new_clock_flop "$cases/new_clock_flop.odb" \
  "REVISION FAIL new flop selftest_new_clock_flop: net not in base"
expect missing "$cases/missing.odb" "REVISION FAIL no revision database at $cases/missing.odb"

if [ $status -eq 0 ]; then
  rm -f "$cases"/*.odb
  echo "REVISION CASES PASS"
else
  echo "REVISION CASES FAIL"
fi
exit $status
