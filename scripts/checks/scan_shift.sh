#!/usr/bin/env bash
set -u

database=${1:-build/flow/results/ihp-sg13g2/tbs/base/3_place.odb}
chains=${2:-build/dft/scan_chains.txt}
out=${SCAN_SHIFT_DIR:-build/dft/scan_shift}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$(dirname "$0")

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for file in "$database" "$chains" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file not found"
done
command -v iverilog > /dev/null || fail "iverilog not found"
mkdir -p "$out"

# NETLIST
cat > "$out/write_netlist.tcl" <<EOF
read_db $(realpath "$database")
write_verilog $(realpath "$out")/netlist.v
EOF
openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || fail "netlist not written, see $out/write_netlist.log"

# CELL MODELS
# The kit's flops and latches switch in zero time, so a flop behind a clock
# gate, one delta later, would take its neighbour's new bit. A copy of the
# models gives every sequential primitive 1 ns.
sed -E 's/^(\s*)(ihp_dff\w*|ihp_latch\w*) \(/\1\2 #1 (/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
grep -q 'ihp_dff_r #1 (' "$out/sg13g2_stdcell_delayed.v" || fail "flop models not found in $cells/sg13g2_stdcell.v"

# CHAIN LENGTHS
lengths=$(awk '$1 == "chain" { print $5 }' "$chains")
[ "$(echo "$lengths" | wc -w)" -eq 8 ] || fail "$chains does not list 8 chains"
defines=""
index=0
longest=0
for length in $lengths; do
  defines="$defines -DLENGTH$index=$length"
  index=$((index + 1))
  [ "$length" -gt "$longest" ] && longest=$length
done
defines="$defines -DCYCLES=$((2 * longest + 32))"

# SIMULATION
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb $defines \
  "$here/scan_shift_tb.sv" "$out/netlist.v" "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log" | head -20; fail "compilation failed, see $out/compile.log"; }
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1
code=$?
grep -v '^VCD' "$out/simulation.log" | tail -12
[ $code -eq 0 ] || fail "simulation stopped with exit $code"
grep -q '^PASS scan_shift' "$out/simulation.log" || exit 1
