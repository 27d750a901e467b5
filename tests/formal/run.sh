#!/usr/bin/env bash
# Runs the formal checks of tests/formal from the repository root: make formal.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
rtl=${FORMAL_RTL:-$root/rtl}
mkdir -p "$out"
sed -e "s#^rtl/#$rtl/#" -e "s#^tests/#$root/tests/#" "$root/tests/formal/commit_timer.sby" > "$out/commit_timer.sby"
cd "$out"
rm -rf commit_timer_prove_bounded commit_timer_reach
sby -f commit_timer.sby
grep -qx "PASS .*" commit_timer_prove_bounded/status
grep -qx "PASS .*" commit_timer_reach/status
echo "formal: commit timer landing rule holds for 40 cycles from any start index and commit index"
