#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state Icarus run, no unknown control output
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"

# sources from the design description
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s esch_xcheck_tb \
  "${sources[@]}" tb/models/icg_asap7.v tb/esch_xcheck_tb.sv

# normal run: every control output known after reset
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"

# the check must fail when the reset never acts
vvp -n "$out/xcheck.vvp" +skip_reset > "$out/xcheck_bad.log" || true
if grep -q "^XCHECK PASS" "$out/xcheck_bad.log"; then
  echo "xcheck passed without a reset: the check is broken" >&2
  exit 1
fi
grep -q "^XCHECK FAIL" "$out/xcheck_bad.log"
echo "xcheck: unknown outputs are caught when the reset never acts"
