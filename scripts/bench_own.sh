#!/usr/bin/env bash
# ============================================================================
# bench_own.sh : clock gate runs and bad-input runs of the testbench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/bench_own
mkdir -p "$out"

# RTL and bench from the design description
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')

# $1 build folder, $2 model of the kit clock gate
build_bench() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module esch_tb --Mdir "$out/$1" -o bench -j 4 \
    -Itb -Irtl -Irtl/lib -Irtl/macros -Irtl/part -Irtl/top \
    "$2" "${sources[@]}" tb/models/esch_gate_watch.sv > "$out/$1.build.log" 2>&1
}

# $1 build folder, $2 log name, remaining arguments the plusargs
run_bench() {
  local folder=$1 name=$2
  shift 2
  timeout 300 "$out/$folder/bench" +verilator+seed+1 "$@" +period_ns=1.25 > "$out/$name.log" 2>&1 || true
}

passed() {
  tail -n 5 "$out/$1.log" | grep -q "^BENCH PASS"
}

status=0
build_bench good tb/models/icg_asap7.v
build_bench open tests/cases/bench_icg_always_open.v
build_bench never_open tests/cases/bench_icg_never_open.v

# clock gates: open in reset, closed while idle, on the edges of their clocks
for run in smoke reset_fabric; do
  run_bench good "gates_$run" +test=$run +gate_watch
  if passed "gates_$run" && grep -q "clock gates closed" "$out/gates_$run.log"; then
    echo "gates_$run: passes"
  else
    echo "gates_$run: fails, see $out/gates_$run.log" >&2
    status=1
  fi
done

# Gates that ignore their enable must fail the idle and the reset check. The
# design misbehaves with them as well, so the error limit is lifted.
check_bad_gate() {
  local model=$1 expected=$2
  run_bench "$model" "gates_$model" +test=reset_fabric +gate_watch +error_limit=1000000
  if passed "gates_$model" || ! grep -q "$expected" "$out/gates_$model.log"; then
    echo "gates_$model: a gate that ignores its enable is not caught" >&2
    status=1
  else
    echo "gates_$model: fails as expected"
  fi
}

check_bad_gate open "idle core cycles"
check_bad_gate never_open "with every reset asserted"

# each case names its plusargs and the message that the bench must print
for case_file in tests/cases/bench_*.args; do
  name=$(basename "$case_file" .args)
  plusargs=$(grep '^+' "$case_file" | head -n 1)
  expected=$(sed -n 's/^expect //p' "$case_file")
  if [[ -z "$plusargs" || -z "$expected" ]]; then
    echo "$name: no plusargs or expected message in $case_file" >&2
    status=1
    continue
  fi
  # shellcheck disable=SC2086
  run_bench good "$name" $plusargs
  if passed "$name"; then
    echo "$name: the bench passes a broken input" >&2
    status=1
  elif ! grep -q "$expected" "$out/$name.log"; then
    echo "$name: the bench fails, but without '$expected'" >&2
    status=1
  else
    echo "$name: fails as expected"
  fi
done

exit $status
