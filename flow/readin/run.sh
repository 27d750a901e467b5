#!/usr/bin/env bash
set -u

handoff=${1:?hand-off folder}
out=${2:?output folder}
lef=${3:-$handoff/tbs_top.lef}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2

fail() {
  echo "FAIL readin: $*"
  exit 1
}

libs=()
for model in tbs_top_slow tbs_top_fast tbs_top_shift_slow tbs_top_shift_fast; do
  libs+=("$handoff/$model.lib")
done
for file in "$lef" "${libs[@]}" "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$root/design.json" "$root/constraints/tbs_shift.sdc"; do
  [ -s "$file" ] || fail "$file not found or empty"
done
for tool in openroad sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"
status=0

# VIEWS
python3 "$here/prepare.py" --lef "$lef" $(printf -- "--lib %s " "${libs[@]}") \
  --design "$root/design.json" --shift-sdc "$root/constraints/tbs_shift.sdc" --out "$out" \
  || fail "the LEF and the Liberty views do not agree"

# LAYOUT
start=$SECONDS
READIN_PLATFORM=$platform READIN_OUT=$out READIN_LEF=$lef READIN_NETLIST=$out/tbs_chip.v \
  openroad -exit -no_init -no_splash "$here/chip.tcl" > "$out/layout.log" 2>&1
grep -E '^(FIGURE|FAIL|NOTE|PASS)|^    in the notch|^\[ERROR|^Error|^Total ' "$out/layout.log"
grep -q '^PASS readin layout' "$out/layout.log" || status=1
echo "FIGURE readin_layout_seconds $((SECONDS - start))"

# TIMING
# One model, so one corner, in each session.
for mode in func shift; do
  for corner in slow fast; do
    model=$handoff/tbs_top_$corner.lib
    [ "$mode" = shift ] && model=$handoff/tbs_top_shift_$corner.lib
    log=$out/${mode}_$corner.log
    READIN_MODE=$mode READIN_CORNER=$corner READIN_LIB=$model READIN_OUT=$out \
      READIN_SDC=$here/chip_$mode.sdc sta -no_init -no_splash -exit "$here/sta.tcl" > "$log" 2>&1
    grep -E '^(FIGURE|FAIL|NOTE|PASS)|^Error|^Warning' "$log"
    grep -q "^PASS readin timing $mode $corner" "$log" || status=1
  done
done

if [ $status -ne 0 ]; then
  echo "FAIL readin: the views cannot be used as delivered, see $out"
  exit 1
fi
echo "PASS readin: $lef and the four timing models read in, placed, joined, routed and timed"
