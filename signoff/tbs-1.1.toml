include = "signoff/tbs.limits.toml"
design = "release/1.1/design.json"
# About 90,000 cells and six SRAMs: every tool gets three times its usual time.
patience = 3

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/tbs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tbs/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/tbs/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells.
# Two of them ran for over an hour on run 013c's GDS without finishing.
[decks]
extra_rules = false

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

[[crossing]]
scheme = "synchroniser"
from = ["u_inbound.write_gray", "u_inbound.read_gray", "u_response_lane.write_gray", "u_response_lane.read_gray", "u_channel*.u_lane.write_gray", "u_channel*.u_lane.read_gray", "u_channel*.u_lane.write_binary", "u_channel*.u_lane.read_binary"]
to = ["*.u_sync_write_ptr.stage*", "*.u_sync_read_ptr.stage*"]
gated_by = ["u_crossing_ctrl.servo_clear*", "u_crossing_ctrl.fabric_clear*", "u_crossing_ctrl.fabric_discard*", "u_crossing_ctrl.u_sync_fabric_halt.stage2*"]
reason = "Gray pointers of the crossing FIFOs; synthesis merges the top bit of each binary count with the Gray count's, which is the same value. The inbound FIFO's clears also take the discard flag of a fabric reset, on each side in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_ctrl.fabric_halt", "u_crossing_ctrl.fabric_discard", "u_crossing_ctrl.servo_clean", "u_crossing_ctrl.servo_halt"]
reason = "halt and clear handshake of the crossings, each flag held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["rst_servo_n"]
to = ["u_reset_servo.stage0"]
modes = ["func"]
reason = "servo reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_reset_fabric.stage0"]
modes = ["func"]
reason = "fabric reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_fabric.stage2"]
modes = ["func"]
reason = "servo-side copy of the fabric reset for the packet parser and response sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_inbound.storage", "u_response_lane.storage", "u_channel*.u_lane.storage"]
to = ["u_decoder.*", "u_arbiter.*"]
reason = "FIFO words, read only from a slot that the synchronized write pointer shows written"

[[allow]]
what = "unread_input"
names = ["fab_in_data[48]", "fab_in_data[49]", "fab_in_data[50]", "fab_in_data[51]", "fab_in_data[52]", "fab_in_data[53]", "fab_in_data[54]", "fab_in_data[55]"]
reason = "bits 55:48 of an inbound word are ignored by the packet decoder, so synthesis removes them from the inbound FIFO"

[[allow]]
what = "latch"
names = ["tbs_lockup_*"]
reason = "lockup latches on the scan links that pass from one clock tree to the other"

[[fault]]
patch = "tests/faults/unwrapped_commit_compare.patch"
command = "tests/formal/run.sh"
says = "Assert failed"

[[fault]]
patch = "tests/faults/1.1/uncleared_response_lane.patch"
command = "tests/fourstate/run.sh release/1.1/design.json"
says = "FOURSTATE FAIL"
