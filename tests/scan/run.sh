#!/usr/bin/env bash
# Scan shift through the 16 chains of a stitched netlist (Verilog, or an .odb from place on)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${FLOW_HOME:?FLOW_HOME must point at the flow directory that holds platforms/asap7}"
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"

design=${1:-build/ventnor_agu/3_place.odb}
if [ ! -f "$design" ]; then
  echo "scan: FAIL no design at $design"
  exit 1
fi

# Netlist
case "$design" in
  *.odb)
    netlist=$out/$(basename "$design" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    if ! openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1; then
      cat "$out/write_netlist.log"
      echo "scan: FAIL could not write a netlist from $design"
      exit 1
    fi
    ;;
  *)
    netlist=$design
    ;;
esac
echo "scan: netlist $netlist"

# Cell models from the SS Liberty of each Vt.
# read_liberty leaves out the clock gates, whose function is a state table, so
# the gate's model comes from sim/.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$(ls "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib*)
commands=""
for file in $liberty; do
  commands+="read_liberty -ignore_miss_func $file; "
done
if ! yosys -q -l "$out/cells.log" -p "${commands}write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  tail -n 20 "$out/cells.log"
  echo "scan: FAIL could not write cell models"
  exit 1
fi

models="$out/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_64x64.v"

# Chains traced through the netlist
python3 tests/scan/chains.py "$netlist" "$out" $models

# Bench. The generated C++ is about 40 MB, and at -O0 it builds in a third of
# the time that the default -Os takes, while the shift itself runs in a second.
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -fno-dfg --x-initial fast -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/obj" --top-module tb_scan -o tb_scan \
    tests/scan/tb_scan.sv "$netlist" $models "$out/physical_cells.v" \
    > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "scan: FAIL bench build, see $out/build.log"
  exit 1
fi

# Shift
"$out/obj/tb_scan" $(cat "$out/chains.args") > "$out/sim.log" 2>&1 || true
grep -E '^(scan|SCAN)' "$out/sim.log"
grep -q '^SCAN PASS' "$out/sim.log"
