#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks: model, bench, mutants, coverage, placement
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Reference model
python3 -m pytest -q model

# Four-state reset check of the RTL
python3 scripts/check_reset_x.py

# Proofs behind the surviving mutants' reasons
FORMAL_OUT="$out/formal" bash tests/formal/run.sh

# Bench, mutants and coverage, beside the flow
function_status=0
signoff run signoff/poseidon_engine.toml --only lock,design,bench,mutants,coverage -j 6 \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_job=$!

# Flow through placement, early sign-off, floorplan targets and band cuts
flow_status=0
{
  make place THREADS=8 &&
  make early &&
  make check &&
  make band-cut
} > "$out/flow.log" 2>&1 || flow_status=$?

wait "$function_job" || function_status=$?

echo "---- bench, mutants and coverage"
cat "$out/function.log"
echo "---- flow, early sign-off and floorplan checks (last lines)"
grep -E "^(PASS|FAIL|SIGNOFF|note:)|Error|ERROR" "$out/flow.log" | tail -60

if [ "$function_status" -ne 0 ] || [ "$flow_status" -ne 0 ]; then
  echo "ci: bench, mutants and coverage exit $function_status, flow exit $flow_status"
  exit 1
fi
echo "ci: all checks passed"
