#!/usr/bin/env bash
# Shows that each check fails on a bad input. bad_inputs.py copies the placed
# database and breaks one thing in each copy: a cell moved into the notch, a
# cell put against an SRAM, the lower SRAM of a pair turned upright,
# servo_sample0[0] moved to the west edge, a VDD stripe on TopMetal2, about
# 65% of the core filled with extra buffers, a lockup latch removed (with the
# chain file to match), and every clone of the most cloned register merged
# back into it. It also writes flow/config.mk with MAX_ROUTING_LAYER set to
# TopMetal2, and a chain file that gives chain 0 one flop more than it has,
# which the scan shift simulation must reject. A missing database and a
# missing chain file must fail as well. The stage-balance check gets a report
# with a 0.9 ns spread, one with an unparsed line, one without the lane stage,
# one whose lane stage has no registers and none at all, and the hand-off LEF
# writer an abstract with a pin in the notch.
# Run from the repository root: tests/checks/fail_once.sh [DATABASE [CHAINS]]
set -u

database=${1:-build/flow/results/ihp-sg13g2/tbs/base/3_place.odb}
chains=${2:-build/dft/scan_chains.txt}
out=${BAD_INPUT_DIR:-/tmp/tbs_bad_inputs}
mkdir -p "$out"

python3 tests/checks/bad_inputs.py "$database" --chains "$chains" --config flow/config.mk --out "$out" || {
  echo "FAIL fail_once: bad inputs could not be made"
  exit 1
}

# BASELINE
python3 scripts/checks/floorplan.py "$database" --chains "$chains" > "$out/base_floorplan.log" 2>&1
python3 scripts/checks/fanout.py "$database" > "$out/base_fanout.log" 2>&1

status=0
expect_fail() {
  local case=$1 item=$2 base=$3
  shift 3
  "$@" > "$out/$case.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL $item" "$out/$case.log"; then
    if grep -q "^FAIL $item" "$base" 2>/dev/null; then
      echo "failed   $case: $item (it fails on the unmodified input too)"
    else
      echo "failed   $case: $item, as it should"
    fi
    awk -v item="FAIL $item" 'index($0, item) == 1 { show = 3; print; next }
      show > 0 && /^    / { print; show--; next } { show = 0 }' "$out/$case.log" | sed 's/^/         /'
  else
    echo "PASSED   $case: $item did not fail (exit $code), see $out/$case.log"
    status=1
  fi
}

# FLOORPLAN CHECK
floorplan="python3 scripts/checks/floorplan.py"
expect_fail cell_in_notch notch "$out/base_floorplan.log" $floorplan "$out/cell_in_notch.odb" --chains "$chains"
expect_fail cell_by_sram keepouts "$out/base_floorplan.log" $floorplan "$out/cell_by_sram.odb" --chains "$chains"
expect_fail lower_sram_upright sram_orientation "$out/base_floorplan.log" $floorplan "$out/lower_sram_upright.odb" --chains "$chains"
expect_fail pin_on_west pins "$out/base_floorplan.log" $floorplan "$out/pin_on_west.odb" --chains "$chains"
expect_fail grid_on_top_metal2 layers "$out/base_floorplan.log" $floorplan "$out/grid_on_top_metal2.odb" --chains "$chains"
expect_fail overfull utilization "$out/base_floorplan.log" $floorplan "$out/overfull.odb" --chains "$chains"
expect_fail lockup_removed scan "$out/base_floorplan.log" $floorplan "$out/lockup_removed.odb" --chains "$out/lockup_removed.chains.txt"
expect_fail top_layer layers "$out/base_floorplan.log" $floorplan "$database" --chains "$chains" --config "$out/top_layer.config.mk"
expect_fail no_chain_file scan "$out/base_floorplan.log" $floorplan "$database" --chains "$out/missing.chains.txt"
expect_fail no_database floorplan /dev/null $floorplan "$out/missing.odb" --chains "$chains"

# FANOUT CHECK
expect_fail clones_merged fanout "$out/base_fanout.log" python3 scripts/checks/fanout.py "$out/clones_merged.odb"
expect_fail no_database_fanout fanout /dev/null python3 scripts/checks/fanout.py "$out/missing.odb"

# STAGE BALANCE
# The reports hold every stage of release 1.1's table, the lane stage last.
stage_table=release/1.1/stages.txt
stage_list=$(awk '$1 == "stages" { sub(/#.*/, ""); $1 = ""; print }' "$stage_table")
stage_report() {
  for stage in $stage_list; do
    printf 'FIGURE stage_s%s_setup_wns_ns %s (10 registers)\n' "$stage" "$1"
  done
}
stage_report 0.100 > "$out/balanced.rpt"
python3 scripts/checks/stage_balance.py "$out/balanced.rpt" --table "$stage_table" > "$out/base_stage_balance.log" 2>&1
stage_balance="python3 scripts/checks/stage_balance.py --table $stage_table"
stage_report 0.400 | sed 's/^\(FIGURE stage_s1_setup_wns_ns\) 0.400/\1 -0.500/' > "$out/spread.rpt"
expect_fail stage_spread stage_balance "$out/base_stage_balance.log" $stage_balance "$out/spread.rpt"
printf 'FIGURE stage_s1_setup_wns_ns -0.500\nFIGURE stage_s2_setup_wns_ns -0.400 (10 registers)\n' > "$out/unparsed.rpt"
expect_fail stage_unparsed stage_balance /dev/null $stage_balance "$out/unparsed.rpt"
sed '$d' "$out/balanced.rpt" > "$out/no_lane_stage.rpt"
expect_fail stage_missing stage_balance "$out/base_stage_balance.log" $stage_balance "$out/no_lane_stage.rpt"
sed '$s/ 0.100 (10 registers)$/ none (0 registers)/' "$out/balanced.rpt" > "$out/empty_lane_stage.rpt"
expect_fail stage_empty stage_balance "$out/base_stage_balance.log" $stage_balance "$out/empty_lane_stage.rpt"
expect_fail no_stage_report stage_balance /dev/null $stage_balance "$out/missing.rpt"

# HAND-OFF LEF
printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 2000000 0 ) ( 2000000 1000000 ) ( 1000000 1000000 ) ( 1000000 2000000 ) ( 0 2000000 ) ;\n' > "$out/l_die.def"
printf 'MACRO tbs_top\n  PIN x\n    PORT\n      LAYER Metal2 ;\n        RECT 1500.000 1500.000 1501.000 1501.000 ;\n    END\n  END x\n  OBS\n  END\nEND tbs_top\n' > "$out/notch_pin.lef"
expect_fail lef_shape_in_notch handoff_lef /dev/null python3 flow/handoff_lef.py --def "$out/l_die.def" --lef "$out/notch_pin.lef" --out "$out/notch_pin_out.lef"

# SCAN SHIFT SIMULATION
if [ "${SKIP_SCAN_SHIFT:-0}" != 1 ]; then
  awk '$1 == "chain" && $2 == 0 { $5 = $5 + 1 } { print }' "$chains" > "$out/long_chain.chains.txt"
  SCAN_SHIFT_DIR=$out/scan_shift expect_fail long_chain scan_shift /dev/null scripts/checks/scan_shift.sh "$database" "$out/long_chain.chains.txt"
fi

exit $status
