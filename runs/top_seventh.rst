Top seventh run
===============

The seventh top run took the grid and bump plan of the IR drop section of
the run record Top closure from the floorplan on (flow at commit 1a88132,
with the register files' own M7 straps after the first attempt stopped on
them). Placement and the clock tree took 11 minutes, global route 6 with no
overflow, and detailed routing 82 minutes in eight passes (15,789, 2,256,
1,688, 65, 3, 2, 2 and 0 violations). Repair at the tree added 5,594 hold
buffers, against 5,780 in the sixth run.

signoff's whole run on the flow's own results
(``signoff run signoff/are_top.toml -D results=build/flow/results/asap7/are_top/base``,
four threads, 55 minutes) and the project's own scripts on the same
databases:

=========================== ============================ ============================================
Check                       Sixth run                    Seventh run
=========================== ============================ ============================================
setup, func, SS, TT, FF     +12.0, +165.6, +247.9 ps     +19.6, +171.4, +257.2 ps
hold, SS, TT, FF            -1.1, -1.0, -1.25 ps         +16.0, +6.7, +1.4 ps
IR drop, VDD and VSS        3.99%, 4.36%                 0.89%, 0.95%
slew over 320 ps, SS        2 pins, 326 ps               4 pins, 392.5 ps
clock skew, port skew       79.5 ps, 41.8 ps             86.7 ps, 50.4 ps
clock-pin slew, TT          49.6 ps                      91.0 ps, 18 of 7,110 pins over 60 ps
DRC, LVS, equiv, gatesim    pass                         pass
placed cells at the top     32,592                       32,611
flat setup, SS              +12.1 ps                     +19.6 ps
flat hold, FF               -1.25 ps                     -1.45 ps (scan_in[15] to u_lane1)
flat skew, SS and FF        89.1 ps, 71.0 ps             111.4 ps, 93.5 ps
flat insertion, SS          406.2 ps                     422.5 ps
SLVT share, top and all     0.81%, 0.57%                 0.85%, 0.58%
flat utilization            52.46%                       52.46%
scan shift, reset           pass                         pass
=========================== ============================ ============================================

The grid closed the IR drop with room to spare, and signoff found no hold
miss at the top. Four findings are left.

Slew. The four D pins of u_staging/local_beat are each driven by a BUFx3
about 185 um to the west (net7639 from place7647 at x = 109.6 um to the
register at x = 297.5 um), which the flow's estimate kept under its margin.
The A0 ECO's repair_design buffers all nine nets that its own extraction
finds near the limit.

Flat hold. The flat script reads hold -1.45 ps at FF from scan_in[15] to a
scan input inside lane 1, which signoff, timing the lane by its view, passes
at +1.4 ps. The A0 ECO repairs hold to 5 ps of margin at the lanes' pins for
this reason.

Flat skew. Lanes 0 and 1, on the west buffer of the lanes' clock branch,
are clocked 19 and 32 ps later than lanes 2 and 3 (mean register arrival
389.3, 402.4, 369.5 and 370.5 ps at SS), against 16 ps of spread in the
sixth run with the same buffers at the same places. The arrival at each
lane's clock pin at SS, read on this run's databases after the tree
(placement estimate), after global route and on the final SPEF:

================= ============ ============ ============
Pin               After tree   Global route Final
================= ============ ============ ============
lane_clock_west/Y 202.2 ps     208.8 ps     187.0 ps
lane_clock_east/Y 201.2 ps     175.0 ps     163.4 ps
u_lane0/core_clk  223.6 ps     224.9 ps     201.9 ps
u_lane1/core_clk  223.1 ps     237.4 ps     212.2 ps
u_lane2/core_clk  222.5 ps     190.9 ps     180.0 ps
u_lane3/core_clk  222.0 ps     191.0 ps     180.8 ps
================= ============ ============ ============

The branch is balanced on the placement estimate, where the two halves are
equal; the routed wires then differ by 24 to 32 ps. The west buffer stands
at the north mouth of channel 1 and the root at that of channel 2, where the
nets across the lanes come up, and the branch's nets, which carry no
non-default rule, share M4 to M7 there with them; the east buffer stands at
channel 3, which no such net uses.

The branch now has a buffer over each lane's clock pin, fed by the pair
buffers, and the root and pair buffers stand 12 um into the strip, off the
channel mouths (flow/are_top/cts.tcl). Judged on the seventh run's
placement from the tree to global route (flow variant c8), the four lanes'
clock pins came within 6.8 ps of each other, against 46.5 ps, and the
balancing loop needed no buffer:

================= ============ ============
Pin, SS           After tree   Global route
================= ============ ============
u_lane0/core_clk  229.8 ps     191.5 ps
u_lane1/core_clk  229.2 ps     188.9 ps
u_lane2/core_clk  228.9 ps     195.7 ps
u_lane3/core_clk  228.2 ps     195.2 ps
================= ============ ============

The eighth run takes this change from the tree on. The clock-pin slew at
the leaf over the west register files is not changed by it.

Clock-pin slew. Eighteen registers of u_staging behind one leaf reach 91 ps
at TT. The tree script is the sixth run's, on a placement that the new grid
changed; which driver is short was not traced in this run.

The A0 ECO (``make top-eco``) on this run found no setup or hold miss in its
own extraction, added 9 slew buffers and 20 hold buffers (5 ps of margin),
and routed the 58 nets it touched clean in its first round. The router's
checker after the read-back then found 18 corner-spacing markers against
held wires; without obstructions the markers fell to 9, 4, 2 and 2 over the
next rounds and the ECO stopped after its sixth round (FLW-1027). With an
obstruction over each marker's gap and the held wire's end in the scratch
session of later rounds (commit 3b5114b; run record Top closure), the ECO
ended with no marker after its second round, 64 nets routed again (6 of
them held nets near pins) and 33,788 held nets unchanged, in 26 minutes on
six threads in a copy of the build folder. This is the A0 top.

signoff's whole run on it (``signoff run signoff/are_top.toml -D
results=...``) and the own scripts:

=========================== ============================ ============================================
Check                       Seventh run                  After the A0 ECO
=========================== ============================ ============================================
setup, func, SS             +19.6 ps                     +17.4 ps
hold, SS and FF             +16.0, +1.4 ps               +16.1, +4.4 ps
slew over 320 ps, SS        4 pins, 392.5 ps             none (301.8 ps at most)
clock-pin slew, TT          91.0 ps, 18 pins             91.0 ps, 18 pins
IR drop, gatesim, LVS,      pass                         pass
routing, equiv
flat hold, FF               -1.45 ps                     -0.46 ps (same endpoint)
flat skew, SS and FF        111.4 ps, 93.5 ps            111.1 ps, 93.4 ps
SLVT share, utilization     0.58%, 52.46%                0.58%, 52.47%
=========================== ============================ ============================================

The B0 ECO on this A0 (run by hand with make's commands in a copy of the
build folder, eight threads) placed the 258 transmit pins, added 3 cells and
moved 852 (855 changed of 1,500), and routed its 1,115 nets in one round;
the checker found 22 corner-spacing markers, and two more rounds with
obstructions left none (1,118 nets routed, 3 of them held nets).

signoff's whole run of B0 (``signoff run signoff/are_top_b0.toml -D
results=... -D a0=...``, six threads, 40 minutes) passed every check but
clocks, on the clock-pin slew that B0 inherits from A0's frozen tree, and
record, as no whole B0 run has been recorded with ``--record``. Its frozen
check, which compares B0's database with A0's::

    PASS  frozen       4 of 4 items passed, 96 s
      logic       0 changes
      ports       0 changes
      clock_tree  0 changes
      outline     0 changes
    cells_added 3, cells_removed 0, cells_resized 0, cells_moved 852, nets_rerouted 1118

============================== ============== ==============
Figure                         A0 after ECO   B0
============================== ============== ==============
setup, func, SS, TT, FF        +17.4, +171.6, +20.7, +148.6,
                               +258.6 ps      +194.9 ps
hold, func, SS, TT, FF         +16.1, +9.9,   +15.3, +8.8,
                               +4.4 ps        +4.9 ps
flat hold, FF                  -0.46 ps       +1.36 ps
flat skew, SS                  111.1 ps       109.2 ps
clock skew, port skew          86.6, 50.2 ps  87.3, 49.5 ps
IR drop, DRC, LVS, routing     pass           pass
placed top cells               32,640         32,643
============================== ============== ==============

The hand-off views of both were built and read back (``make handoff-A0``
and ``make handoff-B0`` with the results folders named, Integration notes,
Hand-off views). The layout pictures of that session, runs/top_route.png
and runs/top_b0_route.png, now show the release run's A0 and B0 (run record
Top eighth run and the release run).
