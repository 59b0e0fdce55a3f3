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

Second run
----------

With those fixes the top was taken again from placement at commit ad81f22.
Global route ended with no overflow, +0.15 ps of setup and +4.4 ps of hold;
detailed routing needed eight passes again (14,326 violations after the
first) and 75 minutes. signoff's whole run (``signoff run
signoff/are_top.toml --record``) then gave:

============== ============================================================================
Check          Result
============== ============================================================================
lock, design,  pass
bench,
coverage,
mutants, equiv
placement,     pass
routing, LVS,
macros
DRC            pass: no violation in the 177 of 882 windows that the deck ran on
parasitics,    pass: the lanes' clock branch is read in full
corners
slack          setup -47.5 ps at SS (sc_out_ready into u_scalar, 80 endpoints); hold -2.7 ps at SS (1 endpoint) and -6.1 ps at FF (18 scan inputs between clipped-output entries)
clocks         149 ps of clock slew at TT at 30 of 7,110 clock pins
electrical     slew over 320 ps at 194 pins at SS, the worst 835 ps at output1211/A
structure      16 constant and 17 unread bits of the scalar and AHB ports, not yet
               allowed; 20 ports whose nets were split from their names
grid, IR       the 173 BUFx16f crossing buffers on no supply net (346 pins), so IR
               drop could not be counted
crossings      the shift-mode entry for the reset ports matched nothing once shift
               held them
============== ============================================================================

The functional timing inside the top and across the lanes now holds: flat
timing (scripts/flat_timing.tcl) reads +32.6 ps of setup at SS, and signoff's
clocks check 355 ps of mean latency and 88 ps of skew at the top's registers.
Four causes remain, each with a change in the flow that has not yet run to
GDS:

* The crossing nets still run down the channels between the lanes on M2 to M5,
  about 140 um of wire at up to 36 ohm/um, so a BUFx16f gives 835 ps of slew
  at the far end and sc_out_ready arrives 290 ps after its buffer.
  global_placed.tcl now puts routing obstructions on M1 to M6 in the channels,
  so that the nets take M7 over the lanes.
* An input port moved onto a new net loses its name in the netlist and the
  SPEF (the structure check's undriven and fighting nets, and 40 SPEF warnings
  in the flat timing). The port now keeps its net, and the loads move.
* global_connect leaves dont-touch cells alone, so the crossing buffers had
  no supply. They are connected before they are held.
* A leaf of the tree served registers 165 um apart (the clipped output's read
  select registers at x = 94 um on a leaf at x = 219 um). cts.tcl now runs
  repair_clock_nets after timing repair.

The ports' constant and unread bits are listed under [[allow]] with the
interface's reasons, and the shift-mode crossing entry is removed.

The changes were judged at global route. With M1 to M6 obstructed in the
channels, global route overflowed (19 edges on M4, M6 and M7, GRT-0116) where
the nets met the band under the lanes. With M1 to M4 obstructed it ended with
no overflow, +2.0 ps of setup and +4.8 ps of hold, M7 at 2.0% and M5 at 10.3%
of their tracks, and 73 slew violations in the flow's estimate, against 107 in
the second run at the same stage. repair_clock_nets found no wire over its
default bound of 151 um there, so cts.tcl now gives it 50 um; that has not yet
run.

Third run
---------

The top was taken again from the clock tree with those changes (commit
a305413). repair_clock_nets buffered 30 leaf wires over 50 um (62 buffers),
global route ended with no overflow, -3.2 ps of setup and +0.2 ps of hold, and
detailed routing took seven passes (14,071, 1,903, 1,537, 57, 1, 1 and 0
violations). Only signoff's structure, grid, parasitics, corners, crossings,
slack, clocks and electrical checks have run on it so far:

=================== ==================== ============================
Figure              Second run           Third run
=================== ==================== ============================
setup WNS, SS       -47.5 ps             +2.4 ps
hold WNS, SS / FF   -2.7 / -6.1 ps       +4.2 / -9.5 ps (-0.3 at TT)
clock-pin slew, TT  148.6 ps             55.6 ps
clock skew          99 ps                130 ps
port-register skew  56 ps                82 ps
slew over 320 ps    194 pins, 835 ps     179 pins, 722 ps
structure, grid     fail                 pass
=================== ==================== ============================

Setup (+2.4 ps at SS, on sc_out_valid), clock slew, structure and grid now
pass. The hold misses are the link
capture registers behind lrx_data, whose clocks come later than the mean
arrival that the input budget counts from. The buffers on the long leaves
added skew, and the read-select registers of the clipped output stand 82 ps
after the mean. The crossing nets still miss the slew limit by up to 400 ps,
because the channel obstructions moved most of them to M5 and M7 but not the
length of the wire. Those three are the next work, with the whole signoff run
of this layout and the rest of the project's own checks on it.

The flat scripts ran on the third run in the functional mode. Flat timing at
SS passes with +2.4 ps of setup and +4.2 ps of hold and no SPEF warning, and
at FF misses hold by 9.5 ps on the same link capture registers. The flat
clock check passes at FF and reads 137.8 ps of skew at SS, with insertion at
most 457.8 ps.
