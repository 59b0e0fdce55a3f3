Top first signoff
=================

The first routed top (run 4 of the run record Top clock tree) went through
detailed routing in 62 minutes on 8 threads: 13,952 violations after the first
pass, then 1,872, 1,469, and none after the eighth. The flow's final report
read -30.4 ps of setup and -36.5 ps of hold. signoff's timing, clock and
electrical checks on that layout
(``signoff run signoff/are_top.toml --only parasitics,corners,slack,clocks,electrical``)
failed on five counts.

Parasitics of the lanes' clock branch
-------------------------------------

::

    fail SS: 5 of 34569 loaded nets have no or partial parasitics (unrouted or open?):
      lane_clock_root, lane_clock_west, lane_clock_east, clock_balance_0, clock_balance_1

The five nets are routed. Each was created by cts.tcl with the name of the
buffer that drives it, so the SPEF's name map holds two entries for one name
and the nets' parasitics were not found. The lanes' clock arrival, and with it
every path into and out of a lane, was then timed without those wires, which
is the likely cause of the hold misses below. The fix: the nets take the
buffer's name with ``_clk``.

Slew on the nets across the lanes
---------------------------------

::

    fail slew/func/SS: 222 pins over; worst output1205/A 0.8797 ns (at most 0.32),
      u_ahb_regs/_1389_/C 0.8383 ns (at most 0.32)

The scalar and AHB pins on the south edge connect to logic in the north strip
across the lanes, on M7, where no buffer can stand. The flow held these nets
from repair and left them to their own drivers. The fix: global_placed.tcl
puts a BUFx16f beside each such net's driver and holds the net and the buffer
from repair. The output setup misses on sc_out_valid (-36 ps) run through the
same nets.

Timing
------

=========================== =========== ============================================================
Check                       Worst       Path
=========================== =========== ============================================================
setup, func, SS             -18.1 ps    scan_en to a clock gate's SE pin, 58 endpoints
output setup, func, SS      -35.9 ps    u_core_reset_sync/u_second/QN to sc_out_valid
output setup, shift, SS     -90.6 ps    fab_rst_n to ahb_hreadyout
hold, func, SS              -36.5 ps    u_lane2/out_data[50] to a clipped-output entry, 570 endpoints
hold, func, FF              -33.3 ps    u_lane2/sos_sum[22] to u_scalar/high_pair_q[22], 1,218 endpoints
clock slew, TT              69.1 ps     u_issue/cmd_word[6] clock pin, 1 of 7,110 pins
=========================== =========== ============================================================

The scan_en path is not a functional path: signoff's functional mode now
holds scan_en low by case analysis (constraints/func_scan_held.sdc), at both
levels, while the flow leaves it free so that repair sees the shift paths. In
shift the reset pins pass straight through the synchronizers to the logic,
and the path from fab_rst_n to ahb_hreadyout missed the one-period bound on the
reset ports. The shift constraints now hold both resets released, as a
tester does during shift.

The clock pin with 69 ps of slew hangs on a leaf buffer whose five registers
span 139 um. The top's tree now limits leaf clusters to 40 um
(CTS_CLUSTER_DIAMETER).

The second top run, with these fixes, starts again from placement.
