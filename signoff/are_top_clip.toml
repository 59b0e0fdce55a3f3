# A0 with the clipped-group count: a functional ECO on A0's routed top
# after its hold ECO (flow variant clip, make top-clip), judged against the
# patched RTL and its resynthesized netlist
include = ["signoff/are_top_clip.limits.toml", "signoff/are_top_power.toml"]
design = "designs/are_top_clip.json"
# the top holds four lanes of about 30,000 cells each, which the layout
# checks read flat
patience = 4

[vars]
results = "build/flow/results/asap7/are_top/clip"
a0 = "build/flow/results/asap7/are_top/a0"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# the ECO keeps A0's ports, pins and their order, outline and clock tree; the
# 24 new flops are the tree's only new sinks
[frozen]
start = "$a0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# the netlist names a register after the port that it drives, and * is the
# only wildcard; status_word bits 0 to 16 are A0's and stay frozen
except = ["u_scalar/clipped*", "u_run_control/status_word[17]*", "u_run_control/status_word[18]*", "u_run_control/status_word[19]*", "u_run_control/status_word[20]*", "u_run_control/status_word[21]*", "u_run_control/status_word[22]*", "u_run_control/status_word[23]*", "u_run_control/status_word[24]*", "u_ahb_regs/status_clipped_q*"]
reason = "a functional ECO on the routed A0 top: the clipped-group count's 24 flops join existing leaf nets of their clocks as the only new sinks of the frozen tree"

# at most 500 top cells added, resized or moved
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 500

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "are_lane"
lef = "build/flow/results/asap7/are_lane/base/are_lane.lef"
gds = "build/flow/results/asap7/are_lane/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/are_lane/base/are_lane_slow.lib", typical = "build/flow/results/asap7/are_lane/base/are_lane_typ.lib", fast = "build/flow/results/asap7/are_lane/base/are_lane_fast.lib" }

# budgets of the ports that the locked limits leave open: scan in the
# functional mode (scan_en has 250 ps outside, scan_in and scan_out 500), the
# clocks' and resets' drivers, and every port in scan shift, whose delays stay
# those of the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/are_top.sdc", "constraints/func_scan_held.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through are_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs/start_req*", "u_ahb_regs/status_ack*", "u_run_control/start_ack*", "u_run_control/status_req*", "u_run_control/core_busy*", "u_core_reset_sync/u_second"]
reason = "request, acknowledge, busy and core-in-reset levels of the start and status handshakes, each taken by an are_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs/fab_ring*", "u_ahb_regs/fab_groups*", "u_ahb_regs/fab_max_norm*", "u_ahb_regs/fab_eps*", "u_run_control/status_word*"]
reason = "the configuration is held while the start request is up and the status word while the status request is up; each is taken under its synchronized request"

# the scalar word's bits 63 to 48 are zero when sent and not read when
# received (Interface, Scalar port protocol)
[[allow]]
what = "constant_output"
names = ["sc_out_data[48]", "sc_out_data[49]", "sc_out_data[50]", "sc_out_data[51]", "sc_out_data[52]", "sc_out_data[53]", "sc_out_data[54]", "sc_out_data[55]", "sc_out_data[56]", "sc_out_data[57]", "sc_out_data[58]", "sc_out_data[59]", "sc_out_data[60]", "sc_out_data[61]", "sc_out_data[62]", "sc_out_data[63]"]
reason = "bits 63 to 48 of sc_out_data are zero by the scalar port protocol"

[[allow]]
what = "unread_input"
names = ["sc_in_data[48]", "sc_in_data[49]", "sc_in_data[50]", "sc_in_data[51]", "sc_in_data[52]", "sc_in_data[53]", "sc_in_data[54]", "sc_in_data[55]", "sc_in_data[56]", "sc_in_data[57]", "sc_in_data[58]", "sc_in_data[59]", "sc_in_data[60]", "sc_in_data[61]", "sc_in_data[62]", "sc_in_data[63]"]
reason = "bits 63 to 48 of sc_in_data are not read by the scalar port protocol"

# NONSEQ and SEQ are told from IDLE and BUSY by ahb_htrans[1] alone
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on NONSEQ or SEQ, which differ from IDLE and BUSY in bit 1 only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after synthesis and stitches the top's chains by location"
