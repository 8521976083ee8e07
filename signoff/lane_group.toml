# Lane group partition
include = "signoff/lane_group.limits.toml"
design = "designs/lane_group.json"
patience = 3

[files]
synth = "build/lane_group/1_synth.v"
def = "build/lane_group/final.def"
gds = "build/lane_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_group_shift.sdc"]

# group ports, the spine registers take the wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top bench judges bytes at the chip's ports and cannot see the history owner's reply order and timing, which
# this bench holds at the group's own ports.
[[extra_bench]]
top = "group_history_tb"
files = ["tb/unit/group_history_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=records", "+test=bank_turns", "+test=void_timing"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["er_fail"]
reason = "the CRC mismatch flag is driven only in the CRC revision; the pin stays so that the outline and pins never change"

[[allow]]
what = "unread_input"
names = ["hw_in_word", "hr_req_in_word[0]", "hr_req_in_word[1]", "hr_req_in_word[2]", "hw_rec_in_word[0]", "hw_rec_in_word[1]", "hw_rec_in_word[2]"]
reason = "the crossbar delivers only the group's own words, whose index ends in the group number, and the write window is direct-mapped on the bits below its size, since no two live words share a slot"

[[allow]]
what = "unread_input"
names = ["ro_base[15]"]
reason = "a round offset of 32768 can only carry end-of-block codes, which write nothing, since any byte there would be output past the tile size and stop the tile first"
