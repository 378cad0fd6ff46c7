#!/bin/sh
# Build and check the replay models with rumur
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/murphi"
mkdir -p "$out"

for tool in rumur gcc timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

status=0
for model in replay_messages replay_pipeline; do
  # Unpacked states cost memory but save about a tenth of the run time.
  rumur --threads 4 --pack-state off --output "$out/$model.c" "$root/model/murphi/$model.m"
  gcc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # A run past five minutes counts as a failure, as does any error or uncovered cover.
  set +e
  timeout 300 "$out/$model" >"$out/$model.log" 2>&1
  code=$?
  set -e
  grep -v -e '^	 thread [0-9]*:' -e 'further liveness constraints' "$out/$model.log" \
    | sed -n '/^Status:/,$p;/^	cover/p'
  if [ "$code" -eq 124 ]; then
    echo "$model: FAIL (over five minutes)"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
    echo "$model: FAIL (see $out/$model.log)"
    status=1
  else
    echo "$model: PASS"
  fi
done
exit $status
