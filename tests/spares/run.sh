#!/usr/bin/env bash
# The spare check on bad copies of a database: it must pass the database and fail each copy
set -u
cd "$(dirname "$0")/../.."

base=${SPARE_DB:-build/ventnor_agu/6_final.odb}
list=${SPARE_LIST:-eco/spares.tsv}
cases=build/spare_cases
rm -rf "$cases"
mkdir -p "$cases"
if [ ! -f "$base" ]; then
  echo "SPARE CASES FAIL no database at $base"
  exit 1
fi
if ! SPARE_DB=$base CASE_DIR=$cases openroad -no_init -exit tests/spares/make_cases.tcl \
    > "$cases/make_cases.log" 2>&1 || [ ! -f "$cases/touchable.odb" ]; then
  tail -n 20 "$cases/make_cases.log"
  echo "SPARE CASES FAIL could not write the cases"
  exit 1
fi
sed '/^spare_utag3_1\t/d' "$list" > "$cases/short.tsv"

status=0

# expect LABEL DATABASE LIST VERDICT: VERDICT is the exact last line of the check
expect() {
  local label=$1 database=$2 spare_list=$3 want=$4
  local log=$cases/$label.log
  SPARE_DB=$database SPARE_LIST=$spare_list openroad -no_init -exit scripts/check_spares.tcl > "$log" 2>&1
  local code=$?
  local got
  got=$(tail -n 1 "$log")
  if [ "$got" != "$want" ]; then
    echo "MISS $label: expected '$want', got '$got' (see $log)"
    status=1
  elif { [ $code -eq 0 ] && [ "$want" != "SPARES PASS" ]; } || { [ $code -ne 0 ] && [ "$want" = "SPARES PASS" ]; }; then
    echo "MISS $label: '$got' with exit code $code"
    status=1
  else
    echo "ok   $label: $got"
  fi
}

expect database "$base" "$list" "SPARES PASS"
expect input_used "$cases/input_used.odb" "$list" \
  "SPARES FAIL spare_arbiter_1/A is on $(grep -o 'to .*' "$cases/make_cases.log" | head -1 | cut -c4-), not on the net of $(awk -F'\t' '$1 == "spare_arbiter_1" {print $7}' "$list")"
expect output_loaded "$cases/output_loaded.odb" "$list" \
  "SPARES FAIL spare_replay_1/Y drives 1 loads on spare_case_output; spare_replay_2/A is on spare_case_output, not on the net of $(awk -F'\t' '$1 == "spare_replay_2" {print $7}' "$list")"
expect removed "$cases/removed.odb" "$list" "SPARES FAIL spare_utag0_10 is missing"
expect moved "$cases/moved.odb" "$list" \
  "SPARES FAIL spare_control_20 is at $(awk -F'\t' '$1 == "spare_control_20" {printf "%.3f %.3f %s, listed at %s %s %s", $3 + 0.054, $4, $5, $3, $4, $5}' "$list")"
expect movable "$cases/movable.odb" "$list" "SPARES FAIL spare_lane2_7 is PLACED, not fixed"
expect touchable "$cases/touchable.odb" "$list" "SPARES FAIL spare_verify_5 is not dont_touch"
tie=$(awk -F'\t' '$1 == "spare_utag3_1" {print $7}' "$list")
expect short_list "$base" "$cases/short.tsv" \
  "SPARES FAIL spare_utag3_1 is not in the list; tie net ${tie}_net of $tie reaches spare_utag3_1/A"
expect no_list "$base" "$cases/none.tsv" "SPARES FAIL no spare list at $cases/none.tsv"

if [ $status -eq 0 ]; then
  rm -f "$cases"/*.odb
  echo "SPARE CASES PASS"
else
  echo "SPARE CASES FAIL"
fi
exit $status
