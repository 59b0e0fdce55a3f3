Lane trial placement
====================

The lane was taken through placement at 1.25 ns (``make lane-place lane-report``)
from its trial synthesis, with scan flops swapped in after the floorplan and
the chains stitched after the first global placement. Timing is at SS with the
flow's SDC (constraints/are_lane.sdc): 5% OCV, 10% on the SRAM view, 37 ps of
setup uncertainty and ideal clocks.

Floorplan
---------

The four SRAMs stand in a row on the south edge as two mirrored pairs (MY, R0,
MY, R0), so that each pair's pins face a shared channel. The logic sits north of
them and in the two channels, and every signal pin is on the north edge with
core_clk at its centre. The outline is set so that the synthesized cells and
the SRAMs fill 54% of the core.

Two outlines were run. The first (106.38 x 170.10 um) fitted a 2:1 top with a
45 um strip; the second (112.05 x 161.19 um) is wider and lower, because the top
run showed that its strip must be 65 um (runs/top_trial_place.rst).

Results
-------

The tool's own lines from the second outline::

    placed cells 30320, flops 3213, SLVT 0.0%, cell area 3895 um2
    wns max 0.00
    worst slack max 98.69
    worst slack min 7.57
    Total          1741838        244684           14.05%             0 /  0 /  0

==================== ================= =================
Figure               106.38 x 170.10   112.05 x 161.19
==================== ================= =================
placed cells         30,349            30,320
utilization          54.8%             54.8%
setup WNS            +111.8 ps         +98.7 ps
setup TNS            0                 0
worst reg to reg     not listed        +145.9 ps, depth 20
hold (ideal clock)   +7.4 ps           +7.6 ps
global route         0 overflow        0 overflow, 14% used
SLVT share           0%                0%
==================== ================= =================

The worst endpoints are the SE pins of scan flops, reached from scan_en through
a four-deep buffer tree with 750 ps of the period outside the lane. The worst
register paths run from the sum-of-squares adder tree into the accumulation
loop (u_sum_squares/u_accumulate), 20 cells deep, with 146 ps to spare. The
floorplan repair before placement found no setup miss, so the lane closes at
800 MHz in LVT without SLVT.

The layout picture (runs/lane_place.png) shows the cells packed north of the
SRAM row and down both pin channels, densest where the SRAM write and read
buses meet the adders and multipliers. The global route uses M2 and M3 most
(22% and 30%), and M4 to M6 at about 5%.

The placed lane passes ``make ci-flow`` (every constraint matches, no
unconstrained endpoint, macros legal, every supply pin on its net and both
grids whole) and ``make check-floorplan-lane``. Not run yet: clock tree, hold
repair, routing, and timing at the fast corner.
