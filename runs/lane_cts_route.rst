Lane clock tree and routing
===========================

The placed lane (runs/lane_trial_place.rst, RESCALE_MULS = 1) was taken
through the clock tree, timing repair, global and detailed routing, fill and
GDS with ``make lane-cts lane-route lane-final``. Synthesis, floorplan and
placement were rebuilt by the stamps after the configuration gained its clock
tree settings, and gave the same netlist and databases as before (the MD5 sums
of 1_2_yosys.v, 2_floorplan.odb and 3_place.odb are unchanged).

Settings
--------

The tree is built from BUFx12_ASAP7_75t_L with the clock wires estimated on
M5 (set_wire_rc -clock -layer M5). Timing repair runs after the tree in
flow/are_lane/cts.tcl, with the constraints read again so that the port
budgets count from the mean arrival of the built tree. Repair works at the
slow and fast corners together with 15 ps of hold margin, and keeps every
buffer (SKIP_BUFFER_REMOVAL = 1). These three go on make's command line
(LANE_BACK in the Makefile), because the floorplan's repair would read them
from the configuration too.

The tree builder puts the 21 clock gates on one branch of core_clk (which it
calls the macro branch) and the 2,223 ungated flops on another
(core_clk_regs), builds a tree below each gate, and balances the branches with
delay buffers. Each SRAM clock pin hangs alone on the clock gate inside its
wrapper, which the builder skips (CTS-0041). The SRAMs are therefore clocked
like a gated register bank and balanced with the registers (u_ram0's clock
pin at 129 ps at FF, within the registers' 100 to 146 ps).

Run 1: SRAM clock slew
----------------------

With the wrapper's ICGx1 driving each SRAM clock pin, global route reported::

    u_memory/u_ram1/u_clock_gate/u_icg/GCLK  320.00  344.49  -24.49 (VIOLATED)
    u_memory/u_ram0/u_clock_gate/u_icg/GCLK  320.00  337.91  -17.91 (VIOLATED)
    u_memory/u_ram2/u_clock_gate/u_icg/GCLK  320.00  321.42   -1.42 (VIOLATED)
    u_memory/u_ram3/u_clock_gate/u_icg/GCLK  320.00  320.58   -0.58 (VIOLATED)

That is about 260 ps at the SRAM clock pin after the tree at SS, against the
60 ps limit at typical. The gate stands 4 to 14 um from the pin, but an ICGx1
is too weak for the pin's 25 fF and the wire, and the tree builder buffers no
net with one sink. The fix: cts_prepare.tcl sizes the four SRAM clock gates to
ICGx5_ASAP7_75t_L before the tree is built, finding them as the drivers of
each fakeram_256x128 clock pin.

Run 2: scan enable slew
-----------------------

With the larger gates the SRAM clock pins read 65 ps at the slow corner after
the tree, but repair at global route took out a buffer to speed up a clock
gate's SE pin (``RSZ-0059 Removed 1 buffers``) and left::

    u_sum_squares/final_step[6]$_SDFF_PN0_/SE  320.00  436.58 -116.58 (VIOLATED)
    u_sum_squares/g_accumulator[1].value[25]$_DFF_P_/SE  320.00  436.49 -116.49 (VIOLATED)

and 52 more scan flops of the sum of squares on the same net (70 sinks on one
BUFx12f). The flow's repair_design runs ahead of repair_timing at global
route, so nothing repaired the slew again. The fix: repair keeps every buffer
(SKIP_BUFFER_REMOVAL = 1), after which the same gate was met by sizing.

Run 3
-----

Global route closed with no overflow, no slew or capacitance violation and
+1.2 ps of setup, so detailed routing was started from it. The router ended
clean after five passes (7,208, 736, 493, 16 and 0 violations) in 16 minutes
on 8 threads, with 131,380 um of wire and 266,493 vias. Repair found no
antenna violation, since the kit has no antenna rules. Fill placed 48,695
filler and decap cells after routing, and the final step wrote the database
and the DEF before it extracted the parasitics with OpenRCX. The routed lane
is pictured in runs/lane_route.png, without the supply grid.

Figures
-------

The routed lane, timed with the extracted SPEF at each corner
(build/flow/results/asap7/are_lane/base/6_final.spef):

============================== =====================================
Figure                         Routed (run 3)
============================== =====================================
setup WNS, TNS (SS)            +37.0 ps, 0
hold WNS (FF)                  +2.8 ps (TNS 0)
hold WNS (SS)                  +27.9 ps
insertion, skew (SS)           176 to 242 ps, 66 ps
insertion, skew (typical)      127 to 180 ps, 53 ps
insertion, skew (FF)           100 to 146 ps, 46 ps
worst clock pin slew           45.7 ps typical, 62.8 ps SS (u_ram0)
router violations              0
cells (no fill, decap or tap)  29,800
SLVT share                     147 cells, 0.5%
============================== =====================================

The three runs up to global route are below. Slack is the worst of the slow
and fast corners with placement parasitics
after the tree and global-route parasitics after global route. Latency and
skew are the rising edge at the register and SRAM clock pins, at SS.

============================== ============ ============ ============
Figure                         Run 1        Run 2        Run 3
============================== ============ ============ ============
tree: setup WNS (SS)           +3.5 ps      +12.9 ps     +12.9 ps
tree: hold WNS (FF)            +15.0 ps     +14.2 ps     +14.2 ps
tree: hold buffers             2,835        2,686        2,686
tree: insertion (SS)           246-321 ps   199-276 ps   199-276 ps
tree: skew (SS, typ)           75 ps, .     77, 60 ps    77, 60 ps
SRAM clock pin slew (SS)       260 ps       65 ps        65 ps
global route: setup WNS        -0.3 ps      +3.4 ps      +1.2 ps
global route: setup TNS        -0.3 ps      0            0
global route: hold WNS         +15.0 ps     +14.8 ps     +14.8 ps
global route: overflow         0            0            0
global route: slew violations  4            54           0
cells after global route       32,286       32,158       32,160
============================== ============ ============ ============

At the tree, the clock gates' own clock pins arrive at about 123 ps at SS,
ahead of their registers, so report_clock_skew gives 174 ps when it counts
the gating checks. The hold buffers serve mostly the scan paths: of the 2,380
that the repair after the tree named hold*, 1,111 end at an SI pin and 186 at
a D pin. SLVT is 0.5% of the cells after the tree.

Sign-off
--------

``signoff run signoff/are_lane.toml --out build/signoff/are_lane`` on the
routed lane took 6 minutes and ended::

    SIGNOFF FAIL are_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for are_lane: run once with --record, and commit it

Every check of the design passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals. The one failure is the record check,
because runs/signoff.csv holds no figures for the lane yet. Its figures:

============================== =========================== ==========
Figure                         Sign-off                    Limit
============================== =========================== ==========
setup slack (SS, FF, TT)       +35.4, +182.3, +129.5 ps    0
hold slack (FF, TT, SS)        +6.9, +16.7, +27.9 ps       0
clock latency (mean, SS)       208 ps                      .
clock skew                     34 ps                       .
port skew                      17.5 ps                     62.5 ps
clock pin slew (typical)       21.5 ps                     60 ps
static IR drop                 0.22% (1.6 mV)              1.0%
power (workload)               20.8 mW                     .
router violations, DRC         0, 0                        0
placed cells                   29,800                      54,000
utilization                    53.9%                       .
============================== =========================== ==========

The DRC deck ran on 41 of the die's 204 windows, and 13,056 markers of 16
rules that stock blocks also break were not judged. The flow's own session
reads 45.7 ps at typical at the SRAM clock pins, more than sign-off's figure,
and still within the limit. The worst hold path, the same in both modes, runs
from the adder's result register (u_add/g_element[3].u_add/sum[24]) into the
write data of u_ram0, whose Liberty hold time is 50 ps. Its clock pin sits
behind four delay buffers that the tree builder added to balance the gate's
branch, and arrives at 129 ps at FF.

Open
----

* Hold at FF is +6.9 ps at sign-off and +2.8 ps in the flow's own final
  report, from 15 ps at global route. Flat timing of a block inside the top
  has read 4 to 6 ps worse, so the margin is thin. A larger HOLD_SLACK_MARGIN
  or a hold repair on the extracted parasitics has not been tried.
* The record check needs ``signoff run signoff/are_lane.toml --record`` and
  the file committed.
* The lane's timing views and abstract are still written from 3_place
  (LANE_VIEW_SOURCE in the Makefile), so the top is not yet balanced to the
  routed lane's latency.
