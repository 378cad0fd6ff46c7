#!/usr/bin/env bash
# Four-state reset check of ventnor_agu in Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${FLOW_HOME:?FLOW_HOME must point at the flow directory that holds platforms/asap7}"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=build/xcheck
mkdir -p "$out"

# The kit model draws "sorry" notes about ifnone paths, which are harmless, so
# we keep the compile log and print it only on failure.
if ! iverilog -g2012 -s tb_xcheck -o "$out/xcheck.vvp" \
    tests/xcheck/tb_xcheck.v rtl/*.v sim/fakeregfile_64x64.v "$cell_models" \
    > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "xcheck: compile failed"
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
grep '^XCHECK' "$out/sim.log"

if ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  exit 1
fi
