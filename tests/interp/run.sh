#!/usr/bin/env bash
# Interpolation check of the peak detector in Verilator: make interp.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${INTERP_OUT:-$root/build/interp}
rtl=${INTERP_RTL:-$root/rtl}
mkdir -p "$out"
verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module tbs_interp_check --Mdir "$out/obj" -o interp_check \
  "$rtl/tbs_interp_divider.sv" "$rtl/tbs_peak_detector.sv" "$root/tests/interp/tbs_interp_check.sv" > "$out/build.log"
"$out/obj/interp_check" | tee "$out/interp_check.log"
grep -q "^INTERP PASS" "$out/interp_check.log"
