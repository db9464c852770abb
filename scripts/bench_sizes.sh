#!/usr/bin/env bash
# ============================================================================
# bench_sizes.sh : partition and top benches at 192 and 320 consumers
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# the RTL under test and the build folder can be set from outside
rtl_root=$(realpath -m "${RTL_ROOT:-rtl}")
out=$(realpath -m "${BENCH_OUT:-build/bench_sizes}")
mkdir -p "$out"

sizes=(192 320)
part_runs=(held_class held_displaced one_subtree six_and_one offer_random tie_order return_wait)
# esch_tb runs named on the command line run at both sizes as well
top_runs=("$@")
status=0

# A run that fails and stands in signoff/pending under bench-sizes/LEVEL/NAME/SIZE
# is a listed miss. A listed run that passes fails the check, so that its row
# is removed.
listed() {
  grep -q "^bench-sizes/$1/$2/$3[[:space:]]" signoff/pending 2> /dev/null
}

# $1 level, $2 run name, $3 size, $4 log
report() {
  local level=$1 name=$2 size=$3 log=$4
  if [[ -f "$log" ]] && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    if listed "$level" "$name" "$size"; then
      echo "$level $name at $size: passes, but stands in signoff/pending: remove its row"
      status=1
    else
      echo "$level $name at $size: passes"
    fi
  elif listed "$level" "$name" "$size"; then
    echo "$level $name at $size: fails, a listed miss (signoff/pending), see $log"
  else
    echo "$level $name at $size: fails, see $log"
    status=1
  fi
}

# $1 size, $2 log, remaining arguments the run names
fail_all() {
  local size=$1 log=$2
  shift 2
  for name in "$@"; do
    echo "$name at $size: fails, see $log"
  done
  status=1
}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "bench_sizes: $tool not found"
    exit 1
  fi
done

# design files by level, with the package replaced by a sized copy
mapfile -t part_sources < <(python3 -c '
import json
d = json.load(open("design.json"))
print("\n".join(f for f in d["files"] if f.startswith(("rtl/lib/", "rtl/macros/", "rtl/part/"))))')
mapfile -t top_sources < <(python3 -c '
import json
d = json.load(open("design.json"))
print("\n".join(f for f in d["files"] if f != "rtl/esch_pkg.sv"))')
mapfile -t top_bench < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [[ ${#part_sources[@]} -eq 0 || ${#top_sources[@]} -eq 0 || ${#top_bench[@]} -eq 0 ]]; then
  echo "bench_sizes: no source list in design.json"
  exit 1
fi
part_sources=("${part_sources[@]/#rtl\//$rtl_root/}")
top_sources=("${top_sources[@]/#rtl\//$rtl_root/}")

# $1 size, $2 folder
sized_package() {
  mkdir -p "$2"
  sed "s/\(CONSUMERS *= *\)[0-9]*/\1$1/" "$rtl_root/esch_pkg.sv" > "$2/esch_pkg.sv"
  grep -q "CONSUMERS *= *$1;" "$2/esch_pkg.sv"
}

# $1 top module, $2 folder, remaining arguments the sources
build() {
  local top=$1 folder=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$folder/obj" -o bench -j 4 \
    -I"$rtl_root" -I"$rtl_root/lib" -I"$rtl_root/macros" -I"$rtl_root/part" -I"$rtl_root/top" -Itb \
    tb/models/icg_asap7.v "$folder/esch_pkg.sv" "$@" > "$folder/build.log" 2>&1
}

# $1 time limit in seconds, $2 folder, $3 log, remaining arguments the plusargs
run() {
  local limit=$1 folder=$2 log=$3
  shift 3
  timeout "$limit" "$folder/obj/bench" +verilator+seed+1 "$@" > "$log" 2>&1 || true
}

# ============================================================================
# Partition bench
# ============================================================================

for size in "${sizes[@]}"; do
  folder=$out/part_$size
  rm -rf "$folder"
  if ! sized_package "$size" "$folder"; then
    fail_all "$size" "$folder/esch_pkg.sv" "${part_runs[@]/#/part }"
    continue
  fi
  if ! build esch_part_tb "$folder" "${part_sources[@]}" tb/esch_part_tb.sv; then
    fail_all "$size" "$folder/build.log" "${part_runs[@]/#/part }"
    continue
  fi
  for name in "${part_runs[@]}"; do
    run 120 "$folder" "$folder/$name.log" "+test=$name"
    report part "$name" "$size" "$folder/$name.log"
  done

  # each bad input must make its run fail with the message that it names
  for case_file in tests/cases/bench_sizes_*.case; do
    [[ -e "$case_file" ]] || { echo "bench_sizes: no bad-input case in tests/cases"; status=1; break; }
    name=$(basename "$case_file" .case)
    plusargs=$(grep '^+' "$case_file" | head -n 1)
    expected=$(sed -n 's/^expect //p' "$case_file")
    log=$folder/$name.log
    if [[ -z "$plusargs" || -z "$expected" ]]; then
      echo "$name at $size: no plusargs or expected message in $case_file"
      status=1
      continue
    fi
    # shellcheck disable=SC2086
    run 120 "$folder" "$log" $plusargs
    if [[ ! -s "$log" ]] || tail -n 5 "$log" | grep -q "^BENCH PASS"; then
      echo "$name at $size: the bench passes a broken input, see $log"
      status=1
    elif ! grep -q "$expected" "$log"; then
      echo "$name at $size: fails, but without '$expected', see $log"
      status=1
    else
      echo "$name at $size: fails as expected"
    fi
  done
done

# ============================================================================
# Top bench
# ============================================================================

for size in "${sizes[@]}"; do
  [[ ${#top_runs[@]} -gt 0 ]] || break
  folder=$out/top_$size
  rm -rf "$folder"
  if ! sized_package "$size" "$folder"; then
    fail_all "$size" "$folder/esch_pkg.sv" "${top_runs[@]/#/top }"
  elif ! build esch_tb "$folder" "${top_sources[@]}" "${top_bench[@]}"; then
    fail_all "$size" "$folder/build.log" "${top_runs[@]/#/top }"
  else
    for name in "${top_runs[@]}"; do
      run 300 "$folder" "$folder/$name.log" "+test=$name" +period_ns=1.25
      report top "$name" "$size" "$folder/$name.log"
    done
  fi
done

exit $status
