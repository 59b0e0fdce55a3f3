include = "signoff/are_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/are_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/are_top/base/6_final.odb"
gds = "build/flow/results/asap7/are_top/base/6_final.gds"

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
sdc = ["constraints/are_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through are_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in test, scan_mode passes the reset pins straight past the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs/start_req*", "u_ahb_regs/status_ack*", "u_run_control/start_ack*", "u_run_control/status_req*", "u_run_control/core_busy*", "u_core_reset_sync/u_second"]
reason = "request, acknowledge, busy and core-in-reset levels of the start and status handshakes, each taken by an are_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs/fab_ring*", "u_ahb_regs/fab_groups*", "u_ahb_regs/fab_max_norm*", "u_ahb_regs/fab_eps*", "u_run_control/status_word*"]
reason = "the configuration is held while the start request is up and the status word while the status request is up; each is taken under its synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after synthesis and stitches the top's chains by location"

# bumps 16 um wide on a 40 um pitch for each net, centred on every second
# M9 strap of the net and 40 um apart along it; each is fed at three points
# along the strap under it
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.08, 12.0], ["M9", 15.08, 20.0], ["M9", 15.08, 28.0], ["M9", 15.08, 52.0], ["M9", 15.08, 60.0], ["M9", 15.08, 68.0],
  ["M9", 15.08, 92.0], ["M9", 15.08, 100.0], ["M9", 15.08, 108.0], ["M9", 15.08, 132.0], ["M9", 15.08, 140.0], ["M9", 15.08, 148.0],
  ["M9", 15.08, 172.0], ["M9", 15.08, 180.0], ["M9", 15.08, 188.0], ["M9", 15.08, 212.0], ["M9", 15.08, 220.0], ["M9", 15.08, 228.0],
  ["M9", 55.08, 12.0], ["M9", 55.08, 20.0], ["M9", 55.08, 28.0], ["M9", 55.08, 52.0], ["M9", 55.08, 60.0], ["M9", 55.08, 68.0],
  ["M9", 55.08, 92.0], ["M9", 55.08, 100.0], ["M9", 55.08, 108.0], ["M9", 55.08, 132.0], ["M9", 55.08, 140.0], ["M9", 55.08, 148.0],
  ["M9", 55.08, 172.0], ["M9", 55.08, 180.0], ["M9", 55.08, 188.0], ["M9", 55.08, 212.0], ["M9", 55.08, 220.0], ["M9", 55.08, 228.0],
  ["M9", 95.08, 12.0], ["M9", 95.08, 20.0], ["M9", 95.08, 28.0], ["M9", 95.08, 52.0], ["M9", 95.08, 60.0], ["M9", 95.08, 68.0],
  ["M9", 95.08, 92.0], ["M9", 95.08, 100.0], ["M9", 95.08, 108.0], ["M9", 95.08, 132.0], ["M9", 95.08, 140.0], ["M9", 95.08, 148.0],
  ["M9", 95.08, 172.0], ["M9", 95.08, 180.0], ["M9", 95.08, 188.0], ["M9", 95.08, 212.0], ["M9", 95.08, 220.0], ["M9", 95.08, 228.0],
  ["M9", 135.08, 12.0], ["M9", 135.08, 20.0], ["M9", 135.08, 28.0], ["M9", 135.08, 52.0], ["M9", 135.08, 60.0], ["M9", 135.08, 68.0],
  ["M9", 135.08, 92.0], ["M9", 135.08, 100.0], ["M9", 135.08, 108.0], ["M9", 135.08, 132.0], ["M9", 135.08, 140.0], ["M9", 135.08, 148.0],
  ["M9", 135.08, 172.0], ["M9", 135.08, 180.0], ["M9", 135.08, 188.0], ["M9", 135.08, 212.0], ["M9", 135.08, 220.0], ["M9", 135.08, 228.0],
  ["M9", 175.08, 12.0], ["M9", 175.08, 20.0], ["M9", 175.08, 28.0], ["M9", 175.08, 52.0], ["M9", 175.08, 60.0], ["M9", 175.08, 68.0],
  ["M9", 175.08, 92.0], ["M9", 175.08, 100.0], ["M9", 175.08, 108.0], ["M9", 175.08, 132.0], ["M9", 175.08, 140.0], ["M9", 175.08, 148.0],
  ["M9", 175.08, 172.0], ["M9", 175.08, 180.0], ["M9", 175.08, 188.0], ["M9", 175.08, 212.0], ["M9", 175.08, 220.0], ["M9", 175.08, 228.0],
  ["M9", 215.08, 12.0], ["M9", 215.08, 20.0], ["M9", 215.08, 28.0], ["M9", 215.08, 52.0], ["M9", 215.08, 60.0], ["M9", 215.08, 68.0],
  ["M9", 215.08, 92.0], ["M9", 215.08, 100.0], ["M9", 215.08, 108.0], ["M9", 215.08, 132.0], ["M9", 215.08, 140.0], ["M9", 215.08, 148.0],
  ["M9", 215.08, 172.0], ["M9", 215.08, 180.0], ["M9", 215.08, 188.0], ["M9", 215.08, 212.0], ["M9", 215.08, 220.0], ["M9", 215.08, 228.0],
  ["M9", 255.08, 12.0], ["M9", 255.08, 20.0], ["M9", 255.08, 28.0], ["M9", 255.08, 52.0], ["M9", 255.08, 60.0], ["M9", 255.08, 68.0],
  ["M9", 255.08, 92.0], ["M9", 255.08, 100.0], ["M9", 255.08, 108.0], ["M9", 255.08, 132.0], ["M9", 255.08, 140.0], ["M9", 255.08, 148.0],
  ["M9", 255.08, 172.0], ["M9", 255.08, 180.0], ["M9", 255.08, 188.0], ["M9", 255.08, 212.0], ["M9", 255.08, 220.0], ["M9", 255.08, 228.0],
  ["M9", 295.08, 12.0], ["M9", 295.08, 20.0], ["M9", 295.08, 28.0], ["M9", 295.08, 52.0], ["M9", 295.08, 60.0], ["M9", 295.08, 68.0],
  ["M9", 295.08, 92.0], ["M9", 295.08, 100.0], ["M9", 295.08, 108.0], ["M9", 295.08, 132.0], ["M9", 295.08, 140.0], ["M9", 295.08, 148.0],
  ["M9", 295.08, 172.0], ["M9", 295.08, 180.0], ["M9", 295.08, 188.0], ["M9", 295.08, 212.0], ["M9", 295.08, 220.0], ["M9", 295.08, 228.0],
  ["M9", 335.08, 12.0], ["M9", 335.08, 20.0], ["M9", 335.08, 28.0], ["M9", 335.08, 52.0], ["M9", 335.08, 60.0], ["M9", 335.08, 68.0],
  ["M9", 335.08, 92.0], ["M9", 335.08, 100.0], ["M9", 335.08, 108.0], ["M9", 335.08, 132.0], ["M9", 335.08, 140.0], ["M9", 335.08, 148.0],
  ["M9", 335.08, 172.0], ["M9", 335.08, 180.0], ["M9", 335.08, 188.0], ["M9", 335.08, 212.0], ["M9", 335.08, 220.0], ["M9", 335.08, 228.0],
  ["M9", 375.08, 12.0], ["M9", 375.08, 20.0], ["M9", 375.08, 28.0], ["M9", 375.08, 52.0], ["M9", 375.08, 60.0], ["M9", 375.08, 68.0],
  ["M9", 375.08, 92.0], ["M9", 375.08, 100.0], ["M9", 375.08, 108.0], ["M9", 375.08, 132.0], ["M9", 375.08, 140.0], ["M9", 375.08, 148.0],
  ["M9", 375.08, 172.0], ["M9", 375.08, 180.0], ["M9", 375.08, 188.0], ["M9", 375.08, 212.0], ["M9", 375.08, 220.0], ["M9", 375.08, 228.0],
  ["M9", 415.08, 12.0], ["M9", 415.08, 20.0], ["M9", 415.08, 28.0], ["M9", 415.08, 52.0], ["M9", 415.08, 60.0], ["M9", 415.08, 68.0],
  ["M9", 415.08, 92.0], ["M9", 415.08, 100.0], ["M9", 415.08, 108.0], ["M9", 415.08, 132.0], ["M9", 415.08, 140.0], ["M9", 415.08, 148.0],
  ["M9", 415.08, 172.0], ["M9", 415.08, 180.0], ["M9", 415.08, 188.0], ["M9", 415.08, 212.0], ["M9", 415.08, 220.0], ["M9", 415.08, 228.0],
  ["M9", 455.08, 12.0], ["M9", 455.08, 20.0], ["M9", 455.08, 28.0], ["M9", 455.08, 52.0], ["M9", 455.08, 60.0], ["M9", 455.08, 68.0],
  ["M9", 455.08, 92.0], ["M9", 455.08, 100.0], ["M9", 455.08, 108.0], ["M9", 455.08, 132.0], ["M9", 455.08, 140.0], ["M9", 455.08, 148.0],
  ["M9", 455.08, 172.0], ["M9", 455.08, 180.0], ["M9", 455.08, 188.0], ["M9", 455.08, 212.0], ["M9", 455.08, 220.0], ["M9", 455.08, 228.0],
]
sources.VSS = [
  ["M9", 35.08, 12.0], ["M9", 35.08, 20.0], ["M9", 35.08, 28.0], ["M9", 35.08, 52.0], ["M9", 35.08, 60.0], ["M9", 35.08, 68.0],
  ["M9", 35.08, 92.0], ["M9", 35.08, 100.0], ["M9", 35.08, 108.0], ["M9", 35.08, 132.0], ["M9", 35.08, 140.0], ["M9", 35.08, 148.0],
  ["M9", 35.08, 172.0], ["M9", 35.08, 180.0], ["M9", 35.08, 188.0], ["M9", 35.08, 212.0], ["M9", 35.08, 220.0], ["M9", 35.08, 228.0],
  ["M9", 75.08, 12.0], ["M9", 75.08, 20.0], ["M9", 75.08, 28.0], ["M9", 75.08, 52.0], ["M9", 75.08, 60.0], ["M9", 75.08, 68.0],
  ["M9", 75.08, 92.0], ["M9", 75.08, 100.0], ["M9", 75.08, 108.0], ["M9", 75.08, 132.0], ["M9", 75.08, 140.0], ["M9", 75.08, 148.0],
  ["M9", 75.08, 172.0], ["M9", 75.08, 180.0], ["M9", 75.08, 188.0], ["M9", 75.08, 212.0], ["M9", 75.08, 220.0], ["M9", 75.08, 228.0],
  ["M9", 115.08, 12.0], ["M9", 115.08, 20.0], ["M9", 115.08, 28.0], ["M9", 115.08, 52.0], ["M9", 115.08, 60.0], ["M9", 115.08, 68.0],
  ["M9", 115.08, 92.0], ["M9", 115.08, 100.0], ["M9", 115.08, 108.0], ["M9", 115.08, 132.0], ["M9", 115.08, 140.0], ["M9", 115.08, 148.0],
  ["M9", 115.08, 172.0], ["M9", 115.08, 180.0], ["M9", 115.08, 188.0], ["M9", 115.08, 212.0], ["M9", 115.08, 220.0], ["M9", 115.08, 228.0],
  ["M9", 155.08, 12.0], ["M9", 155.08, 20.0], ["M9", 155.08, 28.0], ["M9", 155.08, 52.0], ["M9", 155.08, 60.0], ["M9", 155.08, 68.0],
  ["M9", 155.08, 92.0], ["M9", 155.08, 100.0], ["M9", 155.08, 108.0], ["M9", 155.08, 132.0], ["M9", 155.08, 140.0], ["M9", 155.08, 148.0],
  ["M9", 155.08, 172.0], ["M9", 155.08, 180.0], ["M9", 155.08, 188.0], ["M9", 155.08, 212.0], ["M9", 155.08, 220.0], ["M9", 155.08, 228.0],
  ["M9", 195.08, 12.0], ["M9", 195.08, 20.0], ["M9", 195.08, 28.0], ["M9", 195.08, 52.0], ["M9", 195.08, 60.0], ["M9", 195.08, 68.0],
  ["M9", 195.08, 92.0], ["M9", 195.08, 100.0], ["M9", 195.08, 108.0], ["M9", 195.08, 132.0], ["M9", 195.08, 140.0], ["M9", 195.08, 148.0],
  ["M9", 195.08, 172.0], ["M9", 195.08, 180.0], ["M9", 195.08, 188.0], ["M9", 195.08, 212.0], ["M9", 195.08, 220.0], ["M9", 195.08, 228.0],
  ["M9", 235.08, 12.0], ["M9", 235.08, 20.0], ["M9", 235.08, 28.0], ["M9", 235.08, 52.0], ["M9", 235.08, 60.0], ["M9", 235.08, 68.0],
  ["M9", 235.08, 92.0], ["M9", 235.08, 100.0], ["M9", 235.08, 108.0], ["M9", 235.08, 132.0], ["M9", 235.08, 140.0], ["M9", 235.08, 148.0],
  ["M9", 235.08, 172.0], ["M9", 235.08, 180.0], ["M9", 235.08, 188.0], ["M9", 235.08, 212.0], ["M9", 235.08, 220.0], ["M9", 235.08, 228.0],
  ["M9", 275.08, 12.0], ["M9", 275.08, 20.0], ["M9", 275.08, 28.0], ["M9", 275.08, 52.0], ["M9", 275.08, 60.0], ["M9", 275.08, 68.0],
  ["M9", 275.08, 92.0], ["M9", 275.08, 100.0], ["M9", 275.08, 108.0], ["M9", 275.08, 132.0], ["M9", 275.08, 140.0], ["M9", 275.08, 148.0],
  ["M9", 275.08, 172.0], ["M9", 275.08, 180.0], ["M9", 275.08, 188.0], ["M9", 275.08, 212.0], ["M9", 275.08, 220.0], ["M9", 275.08, 228.0],
  ["M9", 315.08, 12.0], ["M9", 315.08, 20.0], ["M9", 315.08, 28.0], ["M9", 315.08, 52.0], ["M9", 315.08, 60.0], ["M9", 315.08, 68.0],
  ["M9", 315.08, 92.0], ["M9", 315.08, 100.0], ["M9", 315.08, 108.0], ["M9", 315.08, 132.0], ["M9", 315.08, 140.0], ["M9", 315.08, 148.0],
  ["M9", 315.08, 172.0], ["M9", 315.08, 180.0], ["M9", 315.08, 188.0], ["M9", 315.08, 212.0], ["M9", 315.08, 220.0], ["M9", 315.08, 228.0],
  ["M9", 355.08, 12.0], ["M9", 355.08, 20.0], ["M9", 355.08, 28.0], ["M9", 355.08, 52.0], ["M9", 355.08, 60.0], ["M9", 355.08, 68.0],
  ["M9", 355.08, 92.0], ["M9", 355.08, 100.0], ["M9", 355.08, 108.0], ["M9", 355.08, 132.0], ["M9", 355.08, 140.0], ["M9", 355.08, 148.0],
  ["M9", 355.08, 172.0], ["M9", 355.08, 180.0], ["M9", 355.08, 188.0], ["M9", 355.08, 212.0], ["M9", 355.08, 220.0], ["M9", 355.08, 228.0],
  ["M9", 395.08, 12.0], ["M9", 395.08, 20.0], ["M9", 395.08, 28.0], ["M9", 395.08, 52.0], ["M9", 395.08, 60.0], ["M9", 395.08, 68.0],
  ["M9", 395.08, 92.0], ["M9", 395.08, 100.0], ["M9", 395.08, 108.0], ["M9", 395.08, 132.0], ["M9", 395.08, 140.0], ["M9", 395.08, 148.0],
  ["M9", 395.08, 172.0], ["M9", 395.08, 180.0], ["M9", 395.08, 188.0], ["M9", 395.08, 212.0], ["M9", 395.08, 220.0], ["M9", 395.08, 228.0],
  ["M9", 435.08, 12.0], ["M9", 435.08, 20.0], ["M9", 435.08, 28.0], ["M9", 435.08, 52.0], ["M9", 435.08, 60.0], ["M9", 435.08, 68.0],
  ["M9", 435.08, 92.0], ["M9", 435.08, 100.0], ["M9", 435.08, 108.0], ["M9", 435.08, 132.0], ["M9", 435.08, 140.0], ["M9", 435.08, 148.0],
  ["M9", 435.08, 172.0], ["M9", 435.08, 180.0], ["M9", 435.08, 188.0], ["M9", 435.08, 212.0], ["M9", 435.08, 220.0], ["M9", 435.08, 228.0],
]
