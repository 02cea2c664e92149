#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Trial synthesis and timing of the core modules
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/core
mkdir -p "$out/lib" "$out/tmp"

# SS libraries, unpacked into the build folder
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  if [ ! -f "$out/lib/asap7sc7p5t_$name.lib" ]; then
    zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$out/lib/asap7sc7p5t_$name.lib"
  fi
done
cp -f "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/lib/"

# Synthesis, one module per job
export TMPDIR=$out/tmp
for top in round_sequencer state_unit; do
  CORE_TOP=$top CORE_ROOT=$root CORE_OUT=$out yosys -q -c "$root/tests/unit/core/synth.tcl" > "$out/synth_$top.log" 2>&1 &
done
wait

# Timing
for top in round_sequencer state_unit; do
  CORE_TOP=$top CORE_OUT=$out sta -no_splash -exit "$root/tests/unit/core/sta.tcl" 2>&1 | grep -v '^Warning' > "$out/sta_$top.log"
  echo "$top"
  grep -E 'cells$|DFFHQN|ICGx1' "$out/${top}_stat.txt"
  grep -E '^wns|^tns' "$out/sta_$top.log"
done
