#!/usr/bin/env bash
# Four-state reset check in Icarus: make four-state, or tests/fourstate/run.sh [DESIGN_JSON].
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_OUT:-$root/build/fourstate}
rtl=${FOURSTATE_RTL:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
design=${1:-design.json}
files=$(python3 -c "import json,sys; print('\\n'.join(json.load(open('$root/$design'))['files']))" \
  | sed -e "s#^rtl/#$rtl/#" -e "s#^release/#$root/release/#" | tr '\n' ' ')
iverilog -g2012 -DFUNCTIONAL -o "$out/reset_check.vvp" -s tbs_reset_check \
  $files "$root/tests/fourstate/tbs_reset_check.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  2> >(grep -v "sorry: ifnone" >&2)
vvp -n "$out/reset_check.vvp" | tee "$out/reset_check.log"
grep -qx "FOURSTATE PASS" "$out/reset_check.log"
! grep -q "FOURSTATE FAIL" "$out/reset_check.log"
