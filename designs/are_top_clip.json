{
 "top": "are_top",
 "files": [
  "rtl/are_pkg.sv",
  "build/clip/rtl/are_ahb_regs.sv",
  "rtl/are_bf16_round.sv",
  "rtl/are_bf16_square.sv",
  "rtl/are_clipped_out.sv",
  "rtl/are_clock_gate.sv",
  "rtl/are_fp32_add.sv",
  "rtl/are_fp32_div.sv",
  "rtl/are_fp32_sqrt.sv",
  "rtl/are_issue.sv",
  "rtl/are_lane.sv",
  "rtl/are_lane_add.sv",
  "rtl/are_lane_input.sv",
  "rtl/are_lane_memory.sv",
  "rtl/are_lane_output.sv",
  "rtl/are_lane_pass.sv",
  "rtl/are_lane_ram.sv",
  "rtl/are_lane_rescale.sv",
  "rtl/are_lane_sum_squares.sv",
  "rtl/are_link_rx.sv",
  "rtl/are_rescale_mul.sv",
  "rtl/are_reset_sync.sv",
  "rtl/are_rf.sv",
  "build/clip/rtl/are_run_control.sv",
  "build/clip/rtl/are_scalar.sv",
  "rtl/are_staging.sv",
  "rtl/are_sync.sv",
  "build/clip/rtl/are_top.sv",
  "rtl/are_transmit.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "fab_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "are_tb",
  "files": [
   "build/clip/tb/are_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ring2",
   "+test=ring3_turn",
   "+test=ring4_short_scalar",
   "+test=groups1",
   "+test=groups2 +clip=ahead",
   "+test=nonfinite +clip=counts",
   "+test=ahb_errors +clip=many",
   "+test=reset_core +clip=core_reset",
   "+test=reset_fab +clip=fab_reset",
   "+test=reset_both",
   "+test=random_stalls"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/are_model.py",
 "macros": [
  "are_lane",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/are_top/config.mk",
  "sdc": [
   "constraints/are_top.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
