include = "signoff/tbs.limits.toml"
design = "design.json"

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/tbs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tbs/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/tbs/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbs_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement"

[[allow]]
what = "latch"
names = ["tbs_lockup_*"]
reason = "lockup latches on the scan links that pass from one clock tree to the other"

[[fault]]
patch = "tests/faults/unwrapped_commit_compare.patch"
command = "tests/formal/run.sh"
says = "Assert failed"

[[fault]]
patch = "tests/faults/uncleared_response_lane.patch"
command = "tests/fourstate/run.sh"
says = "FOURSTATE FAIL"
