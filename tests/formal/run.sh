#!/usr/bin/env bash
# ============================================================================
# run.sh
# Run the formal proofs under tests/formal
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FORMAL_OUT:-build/formal}
mkdir -p "$out"

proofs=${*:-"bist_sequence lane_gate product_longest round_constant_reset bank_read_reload bank_read_gate bank_read_compare constant_done"}
status=0
for proof in $proofs; do
  if [ ! -f "tests/formal/$proof.sby" ]; then
    echo "FAIL $proof: no tests/formal/$proof.sby"
    status=1
    continue
  fi
  sby -f -d "$out/$proof" "tests/formal/$proof.sby" > "$out/$proof.log" 2>&1
  result=$?
  if [ "$result" -eq 0 ] && grep -q "DONE (PASS" "$out/$proof.log"; then
    echo "PASS $proof"
  else
    echo "FAIL $proof: sby exit $result (see $out/$proof.log)"
    status=1
  fi
done
exit $status
