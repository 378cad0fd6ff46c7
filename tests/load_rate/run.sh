#!/bin/sh
# Workload load rate at the smallest and largest replay-queue depths
set -u
cd "$(dirname "$0")/../.."

files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/ventnor_agu.v")))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0

for depth in 16 48; do
  dir=build/load_rate/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir"

  # The bench may not override parameters, so we build a copy of the top
  # whose default depth is changed.
  sed -E "s/(parameter +RQ_DEPTH *= *)[0-9]+/\1$depth/" rtl/ventnor_agu.v > "$dir/ventnor_agu.v"
  if ! grep -Eq "parameter +RQ_DEPTH *= *$depth\b" "$dir/ventnor_agu.v"; then
    echo "RQ_DEPTH $depth: no RQ_DEPTH default found in rtl/ventnor_agu.v"
    status=1
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -j 4 --Mdir "$dir/obj" --top-module ventnor_agu_tb \
      tb/ventnor_agu_tb.sv $files "$dir/ventnor_agu.v" sim/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_R.v \
      -o tb > "$dir/build.log" 2>&1; then
    echo "RQ_DEPTH $depth: build failed, see $dir/build.log"
    status=1
    continue
  fi

  "$dir/obj/tb" +test=workload +period_ns="$period" > "$dir/run.log" 2>&1
  rate=$(awk '$1 == "FIGURE" && $2 == "load_rate" { print $3 }' "$dir/run.log")
  # Verilator's own report lines start with "- " and follow the bench's last line
  verdict=$(grep -v '^- ' "$dir/run.log" | tail -n 1 | grep -c '^BENCH PASS$')
  if [ -z "$rate" ]; then
    echo "RQ_DEPTH $depth: no load rate printed, see $dir/run.log"
    status=1
  elif awk -v rate="$rate" 'BEGIN { exit !(rate < 3.0) }'; then
    echo "RQ_DEPTH $depth: load rate $rate, below 3.0"
    status=1
  elif [ "$verdict" -ne 1 ]; then
    echo "RQ_DEPTH $depth: load rate $rate, but the run failed, see $dir/run.log"
    status=1
  else
    echo "RQ_DEPTH $depth: load rate $rate"
  fi
done

exit $status
