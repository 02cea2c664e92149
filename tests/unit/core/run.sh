#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the core unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
lane=${1:-model}
shift || true
build=$root/build/core/$lane
mkdir -p "$build"

# Test inputs
cases=$root/tests/cases
for file in constant_image.hex leaves.hex digests.hex; do
  if [ ! -f "$cases/$file" ]; then
    echo "missing $cases/$file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

sources=(
  "$root/rtl/poseidon_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/modular_adder.sv"
  "$root/rtl/state_unit.sv"
  "$root/rtl/round_sequencer.sv"
  "$root/tests/unit/core/icg_model.sv"
  "$root/tests/unit/core/bank_model.sv"
  "$root/tests/unit/core/tb_core.sv"
)
defines=()
if [ "$lane" = real ]; then
  sources+=("$root/rtl/multiplier_32x32.sv" "$root/rtl/montgomery_lane.sv")
  defines+=(+define+REAL_LANE)
else
  sources+=("$root/tests/unit/core/lane_model.sv")
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_core -Mdir "$build/obj" -o tb_core \
  -CFLAGS -O1 "${defines[@]}" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

cd "$root"
"$build/obj/tb_core" +cases="$cases" +image="$cases/constant_image.hex" "$@" | tee "$build/run.log"
grep -qE '^[0-9]+ passed, 0 failed$' "$build/run.log"
