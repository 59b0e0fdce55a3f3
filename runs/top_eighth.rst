Top eighth run and the release run
==================================

The seventh run left three items open at the top: clock-pin slew at 18
registers, hold at one lane scan input in flat timing, and skew through the
hierarchy. This record traces each to its cause, gives the fix judged on the
seventh run's placement at global route, and then the release run, one
``make signoff`` from a clean checkout that builds every level with these
fixes and signs off are_lane, are_top and are_top_b0.

Clock-pin slew: a leaf round the west register files
----------------------------------------------------

signoff's clocks check on the seventh run's A0 (TT, func and shift)::

  slew/func/TT  fail  91.043 ps (at most 60), u_staging/capture_data_q[46]$_DFF_P_/CLK; 18 of 7110 pins over

OpenSTA on the same database and SPEF at TT gives the same 91.04 ps; the 18
pins over 60 ps all hang on one net, clknet_leaf_13_core_clk_regs. Its
driver, a BUFx12 at x = 23.4 um, y = 188.7 um, stands in the 9 um gap
between the register files u_stage_rf0 (x 11.9 to 20.2 um) and u_stage_rf1
(x 29.4 to 37.8 um), whose rows span y 172.6 to 206.2 um. Its 30 registers
stand in three gaps: 12 beside the driver, 15 at x 2 to 7 um beyond
u_stage_rf0 (88.3 to 91.0 ps at TT), and 3 at x 50 um beyond u_stage_rf2
(61.4 ps). The tree builder clusters registers by distance (40 um), not by
what lies between them, and the wire to the western group finds its way
round a register file whose upper layers carry the dense M5 to M7 straps of
its grid. Of the seventh run's 1,166 clock nets, 14 leaves had registers on
both sides of a register file.

The fix (flow/are_top/cts.tcl, after repair_clock_nets and ahead of the
balancing): the registers of each leaf are grouped by the gap between macros
that they stand in, within the macros' rows. The driver keeps the group of
its own gap, and registers outside the rows, which reach any gap without
crossing a macro; every other group gets a buffer of the driver's kind at
its centre, fed from the driver's input; a driver standing in a gap with
none of its registers moves to the centre of its largest group. The first
version took the tree builder's dummy loads (clkload*, an INVx1 with no
output) for a load that is not a register and left their leaves alone; the
second left a repeater of repair_clock_nets standing 44 um west of its 10
registers with three register files between them (73.1 ps at SS).

Judged from the tree to global route on the seventh run's placement, at SS
with global-route parasitics (signoff's limit is at TT, and the seventh
run's worst pin read 106.6 ps there against 91.0 ps routed at TT):

===================== ========== ========== ============ ============ ========= =========
Tree                  Worst pin  Pins over  Lane pins,   Lane pins,   Setup     Hold,
                      SS         60 ps, SS  arrival      slew         SS        worst
===================== ========== ========== ============ ============ ========= =========
seventh run           106.6 ps   57         190.9-237.4  68.9-98.3    +5.80     +7.64
eighth run (branch)   100.1 ps   77         188.9-195.7  19.6-20.5    +12.81    +0.29
split, first version  71.0 ps    61         200.8-207.0  19.7-20.6    +11.15    +10.01
split, second         73.1 ps    34         200.5-213.0  19.7-20.4    -3.56     +5.71
split, final          65.2 ps    23         190.8-195.9  19.6-20.6    +5.14     +9.96
===================== ========== ========== ============ ============ ========= =========

The final version split 16 leaves, added 22 buffers and moved 2 drivers.
Its worst pins are now on a repeater-driven net of u_scalar's adder in the
open strip, with no macro near. The second version's setup miss at global
route was a scan_en path under its 1,250 ps max delay, which the tree change
moved; the final version has none.

Flat hold at a lane scan input: the lane's clock pin slew
----------------------------------------------------------

The flat script's worst hold on the seventh run's A0 is scan_in[15] to
u_lane1/u_sum_squares/u_accumulate/larger_significand_1[22] SI, -0.46 ps at
FF. OpenSTA with the lane's fast timing view gives the same path +16.56 ps
at the lane's pin u_lane1/scan_in[7]; flat timing loses 17 ps, well beyond
the model's usual few. In the flat path, the lane's clock pin sees 87.3 ps
of slew at FF (98.3 ps at SS at global route): lane_clock_west drove the
pins of lanes 0 and 1 over long wires, and the lane's first clock buffer,
slowed by that edge, clocks the lane's registers later than the view, which
is written with a sharp edge at the lane's clock pin. The lane branch of
flow/are_top/cts.tcl (a buffer 3 um above each lane's pin, commit 5df1110)
gives each pin about 20 ps at global route, as in the table above.

The A0 ECO (flow/are_top/eco_hold.tcl) now also repairs hold at the lanes'
inputs to 5 ps more than the rest (ECO_LANE_HOLD_MARGIN), set as extra hold
uncertainty on the lanes' clock pins in its own session and removed before
its SDC is written, for what the view still leaves out at a 20 ps edge.

Skew through the hierarchy
--------------------------

In the seventh run, lanes 0 and 1 were clocked 19 and 32 ps later than lanes
2 and 3 (routed), which took flat skew to 111.1 ps at SS. With the branch,
the four lanes' pins come within 5.1 ps of each other at global route, and
the balancing loop puts the lanes' registers at 378.3 ps against the top's
389.3 ps on the placement estimate.

The release run
---------------

``make signoff`` from a clean checkout at commit b6147af (build/ an empty
folder) built the lane, signed it off (SIGNOFF PASS, recorded), and built
the top through detailed routing. The placement and the tree came out as
on the seventh run's placement above (16 leaves split, 22 buffers added, 2
moved). OpenSTA on that routed top with OpenRCX's extraction at TT puts the
worst clock pin at 52.9 ps (u_issue/lane_scale[2]; limit 60).

The A0 ECO then stopped (FLW-0976) after six routing rounds on one net:

================ ========================================================
Round            Result
================ ========================================================
1                218 nets, 11 violations on 19 nets
2 to 6           net14831 (hold14839 to hold10817, 0.5 um from the east
                 edge): Short with VDD on M3 at (411.927, 174.133) -
                 (411.930, 174.167) in every round
================ ========================================================

The router put the net's M3 wire on the track at x = 411.921 um, 3 nm into
the M3 landing (411.927 to 412.017 um) of a VDD via stack that joins the
supply rails to the strap above, and did the same in each round, its input
being the same. ECO routing (flow/are_top/eco_steps.tcl, commit f5cdc5e)
now turns such a short into an obstruction over the supply's shape, grown
by the layer's spacing, in the scratch sessions of later rounds (FLW-1038).
Replayed from the second round on a copy of the stopped ECO, the net routed
clean in the third; the router's checker after the read-back then found 30
markers, whose corner-spacing obstructions (commit 3b5114b) brought them to
4, and one hold buffer's net ran its M3 wire 4 nm into the obstruction over
its own earlier marker in the next round. Such an obstruction is now
dropped (FLW-1039) and a later marker there sends every net in it; the
checker's markers went 30, 4, 1, 1 and 0, and the ECO ended after seven
rounds, against the six that it allowed. It now allows ten rounds in up to
20 sessions.

``make signoff`` was then run again in the same folder at commit f5cdc5e.
The stamps, which hash each stage's inputs, kept the lane and the top
through routing, whose inputs had not changed, and the ECO and everything
after it ran again. The A0 ECO added 109 cells (10 slew buffers, 99 hold
buffers; its own timing went from -3.33 ps of hold, the lanes' inputs
counted with their extra 5 ps, to +5.03 ps, with +19.08 ps of setup), and
its rounds ran as in the replay: the supply short obstructed after round 1,
30, 4, 1 and 0 markers, 232 nets routed again (14 of them held nets) in six
rounds and ten sessions. signoff's run of A0 gave SIGNOFF PASS.

The B0 ECO then stopped in its repair (RSZ-3009): moving the transmit
registers left u_scalar/sc_in_data_q[31] SI, fed by u_transmit/ltx_data[219],
at -0.92 ps of hold, and the resizer, sent to buffer that free net ahead of
a held register's pin, found no load that it might move. The B0 ECO
(flow/are_top/eco_b0.tcl, commit 0d86255) now gives such a scan input hold
buffers of its own ahead of the resizer. ``make signoff`` was run a third
time in the same folder at commit 0d86255; it ran the B0 ECO, every signoff
run and every project script again, and its ``runs/signoff.csv`` is
committed.

Verdicts of the third invocation (commit 0d86255):

=============== ============================================================
Level           Verdict
=============== ============================================================
are_lane        SIGNOFF PASS (28 passed), recorded
are_top (A0)    SIGNOFF PASS (29 passed), recorded; the same figures as the
                second invocation's run
are_top_b0      SIGNOFF FAIL on slack alone: hold/func/FF and hold/shift/FF
                -1.097 ps at lrx_data[27] to u_link_rx/capture_data_q[27] D,
                1 of 15,744 endpoints; 29 checks pass, frozen logic, ports,
                clock_tree and outline among them (0 changes each); recorded
A0 own scripts  scan shift (39 chains), reset (8 outputs), flat timing in
                both modes at SS and FF, flat clock, SLVT share and
                utilization: all pass
B0 own scripts  scan shift and reset pass; flat timing at FF fails in both
                modes (-1.10 ps, the same endpoint); the rest pass
=============== ============================================================

signoff's frozen check of B0, as its report gives it::

  frozen logic pass 0 changes
  frozen ports pass 0 changes
  frozen clock_tree pass 0 changes
  frozen outline pass 0 changes

Figures (signoff's whole runs and the project's scripts on the same
databases; timing in ps):

=========================== ======================== ========================
Check                       A0                       B0
=========================== ======================== ========================
setup func SS, TT, FF       +20.0, +171.6, +259.1    +24.6, +139.5, +184.6
setup shift SS              +914.6                   +914.5
hold func SS, TT, FF        +16.2, +9.0, +4.4        +15.4, +7.8, -1.1
clock latency, skew         360.9, 84.6              362.3, 85.6
port-register skew          53.8 (limit 62.5)        52.8
clock-pin slew, TT          52.9 (limit 60)          49.2
signal slew at most, SS     296.6                    294.5
IR drop VDD, VSS            0.89%, 0.95%             0.89%, 0.95%
DRC, LVS, routing           0, clean, pass           0, clean, pass
placed cells at the top     32,560                   32,565
cells changed               109 added by the ECO     5 added, 1 resized,
                                                     860 moved (866)
power                       132.8 mW                 132.4 mW
flat setup SS, hold FF      +20.0, +4.41             +24.6, -1.10
flat skew SS, FF            84.9, 67.9               85.6, 64.2
flat insertion at most      391.6                    394.7
SLVT top, all levels        0.89%, 0.59%             0.89%, 0.59%
flat utilization            52.47%                   52.47%
=========================== ======================== ========================

B0's link paths, in OpenSTA on B0's layout with B0's SDC, one corner a
session: the link inputs' worst setup is +169.5 ps at SS and +285.0 ps at
FF, their worst hold +20.6 ps and -1.10 ps; the link transmit outputs' worst
setup is +59.5 ps at SS and +184.6 ps at FF, their hold +162.0 and +83.1 ps.

B0's hold miss. OpenSTA on both layouts at FF with their own SDC gives the
path lrx_data[27] (input external delay at 201.4 and 202.1 ps) through
hold11657 and input1032 to u_link_rx/capture_data_q[27] D, clocked at 222.9
and 223.2 ps, +8.4 ps in A0 and -1.1 ps in B0. The cells stand where A0 has
them, and the wire of net1031 (input1032 to the register, 51 um of M4 along
y = 157.02 um) is the same in both final DEFs; its extracted load is not:
8.2 fF and a 7.3 ps wire delay in B0, against 13.4 fF and 15.2 ps in A0,
and the sharper edge takes 1.5 ps off the register's hold time. A
comparison of the two DEFs' M4 wires within 0.33 um of it gives the cause:
in A0, u_transmit/net7394 ran on the next M4 track above it (y = 157.068
um, x 354.0 to 412.3 um) and u_transmit/net7402 on the next one below (y =
156.972 um, x 309.5 to 411.7 um), with eight more transmit nets nearby;
B0, whose transmit pins moved to the north edge, routed all of them
elsewhere, and the coupling went with them. The B0 ECO times every net that it does
not touch with A0's extraction, so it saw +8.4 ps here, and it has no hold
pass on a fresh extraction of its routed database. B0 is therefore not
signed off, and release 1.0 has not been made.

The layout pictures runs/top_route.png and runs/top_b0_route.png are of the
release run's A0 and B0 (flow/scripts/picture.tcl on their final
databases), and the hand-off views of both were built from them and read
back (``make handoff-A0`` and ``make handoff-B0`` in the release run's
build folder; Integration notes, Hand-off views). The lane's release bars
(``signoff run signoff/are_lane.toml --release``) gave SIGNOFF PASS at
commit 0d86255 (29 passed, its record compared), and A0's
(``signoff run signoff/are_top.toml --release``) SIGNOFF PASS (30 passed,
its record compared). B0's was not run, its whole run having failed. CI's
command (``.ci/run``) passed on a clean clone with an empty HOME at
commits b6147af and 6ddd9e9, in 12 minutes each.

A trial of the fix, by hand after the release run
--------------------------------------------------

The A0 ECO's hold step (flow/are_top/eco_hold.tcl, with TOP_ECO's margins)
was run by hand on a copy of the release run's B0 database, with B0's SDC,
in a flow variant of its own, followed by the ECO's routing sessions and
the final report. Its fresh extraction found the miss (-1.03 ps before),
and it added 11 hold buffers, routed 22 nets in one round, and after the
checker's 2 markers 24 in two (2 of them held nets), with no marker left.
signoff's slack, clocks and frozen checks on the result (``--only``, so no
sign-off): every slack item passes, hold at FF +4.6 ps (lrx_data[29]),
setup +24.6 / +176.3 / +264.1 ps at SS / TT / FF, clock-pin slew 49.2 ps,
frozen logic, ports, clock tree and outline 0 changes each, 877 cells
changed of 1,500; the only failures are the two pending rows of the miss,
which then have nothing under them. This step is not yet part of
``make top-b0``, and B0's whole run and release have not been made with it.
The miss's path, a receive link input, lies in the strip's east half (its
cells stand at x = 361.7 to 413.2 um), so its repair is outside the west
half where the B0 ECO's other repair stands; where the resizer put each of
the 11 buffers was not listed in this trial.
