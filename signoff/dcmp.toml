# Top level with eight lane groups
# the bump array's feed points are generated from the routed top (make bump-sources)
include = ["signoff/dcmp.limits.toml", "signoff/dcmp.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dcmp/1_synth.v"
def = "build/dcmp/final.def"
gds = "build/dcmp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_shift.sdc"]

# reset and scan enable from the SoC's controllers
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]

# the chain ports carry no data in functional mode, but stay timed there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of the SoC side
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lane_group"
lef = "build/lane_group/views/lane_group.lef"
gds = "build/lane_group/final.gds"
lib = { slow = "build/lane_group/views/lane_group_slow.lib", typical = "build/lane_group/views/lane_group_typical.lib", fast = "build/lane_group/views/lane_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The group ties er_fail low in the base revision, so its timing model has no arc to it and the pin reads as unclocked.
[[crossing]]
scheme = "static"
from = ["u_group*.er_fail"]
to = ["u_control.group_failed"]
reason = "er_fail is the CRC mismatch flag, held at 0 in the base revision; in the CRC revision a group register drives it and the model times it"
