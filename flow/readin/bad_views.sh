#!/usr/bin/env bash
set -u

handoff=${1:?hand-off folder}
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d /tmp/tbs-readin-bad.XXXXXX)

fail() {
  echo "FAIL readin-bad: $*"
  exit 1
}

[ -s "$handoff/tbs_top.lef" ] || fail "$handoff/tbs_top.lef not found"

# BAD LEFS

# fab_in_data[0] is moved 50 um east, off the west edge, and a Metal3
# obstruction is put 100 um inside the notch.
python3 - "$handoff/tbs_top.lef" "$work" <<'EOF' || fail "the bad LEFs were not written"
import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()
work = pathlib.Path(sys.argv[2])

pin = re.search(r"(  PIN fab_in_data\[0\]\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text, re.S)
if not pin or float(pin.group(2)) != 0.0:
    sys.exit("fab_in_data[0] is not on the west edge of the LEF")
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
moved = f"{pin.group(1)}{x0 + 50:g} {y0:g} {x1 + 50:g} {y1:g}"
(work / "pin_off_edge.lef").write_text(text[:pin.start()] + moved + text[pin.end():])

size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
obs = text.rfind("\n  END\nEND tbs_top")
if not size or obs < 0:
    sys.exit("no SIZE or OBS section in the LEF")
width, height = (float(value) for value in size.groups())
x, y = width - 100.0, height - 100.0
shape = f"\n    LAYER Metal3 ;\n     RECT  {x - 10:.3f} {y - 10:.3f} {x:.3f} {y:.3f} ;"
(work / "shape_in_notch.lef").write_text(text[:obs] + shape + text[obs:])
EOF

# TRIALS
status=0
for case in pin_off_edge shape_in_notch; do
  echo "== $case"
  if "$here/run.sh" "$handoff" "$work/$case" "$work/$case.lef" > "$work/$case.log" 2>&1; then
    echo "FAIL readin-bad: the trial passed $work/$case.lef"
    status=1
  else
    grep -E '^FAIL|^    in the notch|^Total ' "$work/$case.log"
  fi
done
[ $status -eq 0 ] || exit 1
echo "PASS readin-bad: the trial failed on both bad LEFs (in $work)"
