#!/usr/bin/env bash
# Equivalence proofs for the mutants that the sign-off benches cannot catch
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${FORMAL_OUT:-build/formal}
limit=${FORMAL_TIMEOUT:-900}
jobs=${FORMAL_JOBS:-2}
status=0

for tool in sby yosys yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  formal: $tool not found"
    exit 1
  fi
done

# Sources of each miter besides the mutant. The clock gate model is the benches' own.
common="sim/ICGx1_ASAP7_75t_R.v rtl/agu_clock_gate.v rtl/agu_gated_register.v"
declare -A sources
sources[replay_queue]="$common sim/fakeregfile_64x64.v rtl/agu_sram_64x64.v rtl/agu_addr.v rtl/agu_hash.v rtl/agu_utag.v rtl/agu_load_port.v rtl/agu_arbiter.v rtl/agu_replay_queue.v"
sources[verify_buffer]="$common rtl/agu_arbiter.v rtl/agu_replay_queue.v rtl/agu_verify_buffer.v"

# One sby run: prove a stage by induction, or search for a difference with stage 3.
# Every clock gate is turned into a clock enable, so the proofs run on the one clock. The
# script then fails if a latch is left, since a gate that was missed would be read as clk.
run_stage() {
  local dir=$1 proof=$2 stage=$3 mode=$4 depth=$5 parameters=$6 mutant=$7
  local files="${sources[$proof]} $mutant tests/formal/${proof}_miter.sv"
  local options="-G STAGE=$stage"
  local parameter file

  for parameter in $parameters; do
    options="$options -G $parameter"
  done

  {
    printf '[options]\nmode %s\ndepth %s\ntimeout %s\n\n' "$mode" "$depth" "$limit"
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\nread_slang --top %s_miter %s' "$proof" "$options"
    for file in $files; do
      printf ' %s' "$(basename "$file")"
    done
    printf '\nprep -top %s_miter\nformalff -declockgate\nopt_clean\nselect -assert-none t:$dlatch\n' "$proof"
    printf 'memory_map\nsetundef -undriven -anyseq\n\n'
    printf '[files]\n'
    for file in $files; do
      case $file in
        /*) printf '%s\n' "$file" ;;
        *) printf '%s\n' "$root/$file" ;;
      esac
    done
  } > "$dir/stage$stage.sby"

  local start=$(date +%s)
  sby -f "$dir/stage$stage.sby" > "$dir/stage$stage.log" 2>&1
  echo $(( $(date +%s) - start )) > "$dir/stage$stage.seconds"
}

# Mutants and the list of runs
runs=()
names=()
for case_file in tests/cases/formal/*.case; do
  name=$(basename "$case_file" .case)
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  if ! settings=$(python3 tests/formal/mutate.py "$case_file" "$dir" 2> "$dir/mutate.log"); then
    echo "FAIL  $name: $(cat "$dir/mutate.log")"
    status=1
    continue
  fi
  eval "$settings"
  echo "$expect" > "$dir/expect"
  names+=("$name")

  if [ "$expect" = equivalent ]; then
    for stage in 0 1 2; do
      runs+=("$dir $proof $stage prove 1 '$parameters' $mutant")
    done
  else
    runs+=("$dir $proof 3 bmc ${depth:-8} '$parameters' $mutant")
  fi
done

# Every run, at most $jobs at a time
running=0
for run in "${runs[@]}"; do
  eval "run_stage $run" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# One line per case
for name in "${names[@]}"; do
  dir=$out/$name
  expect=$(cat "$dir/expect")
  verdict=PASS
  detail=""
  count=0

  for log in "$dir"/stage*.log; do
    [ -e "$log" ] || continue
    stage=$(basename "$log" .log)
    result=$(awk '{print $1; exit}' "$dir/$stage/status" 2> /dev/null)
    result=${result:-ERROR}
    detail="$detail, stage ${stage#stage} $result in $(cat "$dir/$stage.seconds") s"
    count=$((count + 1))
    if [ "$expect" = equivalent ] && [ "$result" != PASS ]; then
      verdict=FAIL
    fi
    if [ "$expect" = different ] && [ "$result" != FAIL ]; then
      verdict=FAIL
    fi
  done

  if [ "$expect" = equivalent ] && [ "$count" -ne 3 ]; then
    verdict=FAIL
  fi
  if [ "$expect" = different ] && [ "$count" -ne 1 ]; then
    verdict=FAIL
  fi
  if [ "$verdict" = FAIL ]; then
    status=1
  fi

  if [ "$expect" = equivalent ]; then
    echo "$verdict  $name: must be equivalent$detail"
  else
    step=$(grep -m1 -o 'failed assertion .* step [0-9]*' "$dir/stage3.log" | grep -o '[0-9]*$')
    echo "$verdict  $name: must differ${step:+, outputs differ at step $step}$detail"
  fi
done

exit $status
