# the lane of the 900 MHz speed grade: the frozen RTL and lane outline, the
# grade's constraints (written by scripts/grade_sdc.py) and build folder
include = "signoff/are_lane_900mhz.limits.toml"
design = "designs/are_lane.json"

[files]
synth = "build/flow_900mhz/results/asap7/are_lane/base/1_2_yosys.v"
odb = "build/flow_900mhz/results/asap7/are_lane/base/6_final.odb"
gds = "build/flow_900mhz/results/asap7/are_lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# the top's register files, for the top-level bench that tests the lane where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/900mhz/are_lane.sdc", "constraints/func_scan_held.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/900mhz/are_lane_shift.sdc"]

# the lane's own port budgets: every port is registered inside the lane and
# at the top, and 60% of the period is left to the top (0.667 of 1.111 ns)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after synthesis and stitches the chains by location"

# the workload at the grade's period
[power]
mode = "func"
workload = "test=workload +period_ns=1.111"
