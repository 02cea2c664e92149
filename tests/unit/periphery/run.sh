#!/bin/sh
# ============================================================================
# run.sh
# Periphery unit benches under Verilator
# ============================================================================
# run.sh [bench ...] runs the named benches, all of them by default.
set -e
cd "$(dirname "$0")/../../.."
out=build/periphery/sim
mkdir -p "$out"
benches=${*:-"tb_sram tb_leaf_ingress tb_digest_egress tb_control_regs tb_bist"}
models="tests/unit/periphery/icg_model.sv tests/unit/periphery/fakeram_models.sv"
rtl="rtl/poseidon_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_256x32.sv rtl/sram_256x64.sv rtl/leaf_ingress.sv rtl/digest_egress.sv rtl/control_regs.sv rtl/bist_controller.sv"
status=0
for bench in $benches; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
    $rtl $models "tests/unit/periphery/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { echo "BUILD FAIL $bench (see $out/$bench.build.log)"; status=1; continue; }
  "$out/$bench/$bench" > "$out/$bench.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR|FIGURE|INFO)" "$out/$bench.log" | head -n 40
  grep -q "^PASS $bench" "$out/$bench.log" || status=1
done
exit $status
