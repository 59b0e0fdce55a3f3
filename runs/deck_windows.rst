Faults beyond signoff's windows
===============================

What was found
--------------

signoff's drc runs the flow's KLayout deck on the die's 10 um windows, and
on a die of more than 36 windows on 36 of them or a fifth, whichever is
more; ``--seed`` draws other windows. The layouts of A0 and B0 laid out from
commit 248b3d6, at SIGNOFF PASS with the default draw, break the deck's
M6.W.5 (44 nm along M6) at (413.608, 141.993) um, a place that the draw of
``--only drc --seed 4`` takes in. The deck also reports none of the design
rule manual's tip-to-side and tip-to-tip rules on M1 to M3. Those
databases are not on the machine of the runs below, so neither fault was
measured on them again; both come from the grid script and router rules
that every layout of the tree used until now, releases 1.0 and 1.1
included.

The strap piece on M6
---------------------

The top's floorplan of this tree, before any change, has one M6 shape
under 44 nm along its layer: a piece of the VSS strap at y 141.849 to
142.137 um that runs from x 413.608 to 413.640 um, the core's east edge, with
one V6 array to the M7 VSS strap over it (x 413.208 to 413.752 um). pdngen
cuts that strap, which runs 69 nm above the lanes' macro grid, over each
lane and keeps the pieces between the cuts (x 100.008 to 104.040, 206.520
to 208.552 and 309.120 to 312.416 um); the last cut ends 32 nm short of
the core's edge. The ASAP7 design rule manual (M6-M7 design rules) gives
32 nm for M6.W.5, the deck 44 nm; signoff judges the deck.

The piece joins nothing that the M7 strap over it does not join already.
``flow/are_top/pdn_stubs.tcl`` runs after pdngen (POST_PDN_TCL of the
top's floorplan) and removes every strap piece of M4 to M7 shorter than
44 nm along its layer's direction, with the vias of its net on it, and
stops the flow if one is left. In the top's floorplan of this tree it
removed that piece and its V6 array, and no other (FLW-1210, FLW-1211); a
scan of the floorplan database then found no M6 shape under 44 nm in x.

Gaps at short edges
-------------------

The design rule manual (M1-M3 Design Rules, M1.S.2 to M1.S.5, for M2 and M3
as well) asks 25 nm from an edge of 36 nm or less to a longer one (tip to
side), 27 nm between two edges of 24 to 36 nm and 31 nm between two edges of
which one is under 24 nm (tip to tip). The deck codes each as a spacing
check whose markers it drops where they touch an edge of the other length
class, and a line end's marker always touches the long edges that meet it
at its corners. On the own check's bad input below, which breaks each of
these rules once on M2 and M3 (and M1.S.3), the deck reported no marker.

``scripts/tip_gaps.py`` (with ``scripts/tip_gaps.drc``) measures the four
rules on M1, M2 and M3 over the whole GDS, by projection between edges
classed by their whole length on the merged layer, and fails on any
marker of M2, M3 or M1.S.3. M1.S.2, M1.S.4 and M1.S.5 are counted and not
judged, as signoff's deck leaves them out: each cell of the kit's three
libraries alone has none of them, and in the lane below, of the first 400
markers of each rule, 370, 400 and 400 touch a via of the router on a
cell's pin, and the other 30 of M1.S.2 lie between the shapes of two
cells. Its bad input
(``tests/cases/tip_gaps_bad.py``: one gap under each judged rule and one at
it, on each layer) fails with each of the nine judged rules named once, and
a missing GDS fails as a check that can't run (``make tip-gaps-bad-inputs``,
in CI).

The platform's technology LEF makes an edge a line end for the router only
under 25 nm and then asks 18 nm in front of it. The platform's own stock
block, routed by the platform's flow on this machine, has 8 M3.S.2 markers
of 21 nm, each an M3 wire beside the 34 nm edge of a via pad of the supply
grid, and M1 markers of the kinds above (84, 19 and 10). The detailed
router now gets one more end-of-line rule on M2 and on M3 from
``flow/scripts/tip_spacing.tcl`` (PRE_DETAIL_ROUTE_TCL of the lane's and
the top's route, and every ECO routing round): an edge under 37 nm is a
line end, with 25 nm in front of it to any metal and 31 nm to another line
end, within 1 nm to either side. The stock block routed with it had no
marker of M2 or M3, and M1 markers of 78, 18 and 10.

Layouts of this tree
--------------------

All on one newly provisioned machine (15 cores of 2.0 GHz, 47 GB), with a
build folder that started empty, from commit 8f1dfbe and later, whose flow
inputs differ from those of commit 248b3d6 only by the three scripts above.

The lane routed with the tip rule with no violation and no antenna in
50 min 35 s on 8 threads at a peak of 10.2 GB (9,245 violations after the
first pass, then 1,623, 1,348, 58, 3, 3 and 0). ``scripts/tip_gaps.py`` on
its GDS, in 61 s: no marker of M2, M3 or M1.S.3; M1.S.2 5,424 markers
(least 18 nm), M1.S.4 2,216 (least 19 nm), M1.S.5 1,124 (least 18 nm), not
judged. signoff's whole run of this lane gave SIGNOFF PASS (28 passed) and
wrote its figures to ``runs/signoff.csv``: setup +98.1 ps (+97.4 before),
hold +4.61 ps (+4.95), 20.84 mW, 129,940 um of wire (130,004), DRC 0 with
12,219 markers of stock rules on its windows.

The flow's KLayout deck was also run over the lane's whole GDS, from a copy
made at run time outside the repository with its rules from M1 up (its
front-end rules left out, which the kit's cells alone draw) and in flat
mode in 25 um tiles in place of its deep mode, which had not passed the
front-end rules after 40 minutes. It took 1 h 54 min and found 23,928
markers, every one in a rule that signoff counts as stock: V4.M5.AUX.2
14,512, V2.M3.AUX.2 4,408, M1.S.2 3,557, V1.S.4 642, M4.S.5 592, M1.S.6
143, M5.S.5 40, M4.S.3 19, M1.S.4-5 7, M4.S.4 5, V5.M6.AUX.2 3. The same
run over a top's die was not made in this session.

The top's floorplan, with the strap piece removed, placement and clock tree
reached global route with no overflow, setup +11.2 ps and hold +9.5 ps
(the flow's estimate, TNS 0). Its detailed route with the tip rule, on 12
threads, ended with no violation and no antenna in 2 h 51 min 47 s at a
peak of 21.9 GB (18,823 violations after the first pass, 3,300 after the
second and 2,684 after the third, then 107, 8, 2, 2 and 0). The hold ECO
(``make signoff``) repaired setup with 40 ps of margin, found no setup and
one hold violation, and added 14 cells and resized one. Its routing rounds
left one violation from round 3 to round 12, each time at the same box::

    violation type: Lef58SpacingEndOfLine
        srcs: net:VSS net:u_clipped_out/net8305
        bbox = (292.9140, 148.4830) - (292.9350, 148.5170) on Layer M3

an M3 wire 21 nm from the 34 nm edge of a VSS via landing, which the tip
rule forbids. The rounds put an obstruction over the supply's shape only on
a short or a plain spacing violation, so every round routed the net the
same way; the run was stopped in round 12. The rounds now treat an
end-of-line spacing violation with a supply shape like those two, and
``make signoff`` was started again from the hold ECO. It made the same
edits (14 cells added, 1 resized), and its first round left the router's
report clean (30 nets). The router's checker then sent 10 nets with corner
spacing markers to round 2, which put the obstruction over the VSS landing
(FLW-1038, box 292.917 to 293.043 by 148.465 to 148.535 um) and left 2 nets;
round 3 was clean (35 nets routed again, 5 of them held); the checker sent
6 nets to round 4, which left 4. The checker's corner spacing markers
sent 2 to 11 nets back in later rounds, and its check after round 15 found
none (45 nets routed again over the rounds, 15 of them held); the ECO took
1 h 56 min.

Sign-off of the first ECO
-------------------------

signoff's whole run of that A0 passed every check but one (28 passed):
setup +32.7 ps at SS, hold +5.49 ps at FF, DRC 0 on the default draw of
windows, and its workload on the final netlist (gatesim). The comparison
with the RTL proved every output, clock, reset and macro input, and failed
its registers item::

    fail registers: 314 of 7113 registers' next states differ from the RTL: scale_valid, u_issue.scale_ready_q, u_scalar.adder_a_q[0], ...
    note: 16 registers of the RTL have no partner: u_scalar.tag_kind_q[3][0], u_scalar.tag_kind_q[4][0], u_scalar.tag_kind_q[0][0], u_scalar.tag_kind_q[1][0], u_scalar.engine_state_q[1] and 11 more
    note: 17 registers of the final netlist have no partner: u_scalar.engine_state_q[0], ..., u_scalar.engine_state_q[4] and 12 more

Synthesis recodes the scalar unit's state register (three bits in the RTL)
one-hot in five flops, and names the five two-bit entries of
``tag_kind_q`` as one ten-bit register; the 314 registers are those of the
scalar unit whose next state reads them. A netlist synthesized from the
same RTL and synthesis inputs, with the same count of 21,835 cells, passed
this check in the run of commit 248b3d6. signoff's help says that recoded
state machines and renamed registers are handled, so the item is listed as
a tool row in ``signoff/pending``.

The project's checks passed on that A0 but one: scan shift through 39
chains, reset to known outputs (8), flat setup +32.70 ps at SS, flat
clock, SLVT share, utilization and the tip gaps (no marker of M2, M3 or
M1.S.3 over the whole GDS; M1.S.2 10,703, M1.S.4 6,856 and M1.S.5 2,914
markers, not judged). Flat timing at FF found one hold miss in both
modes::

    hold  top  to lane     -1.26  scan_in[28] -> u_lane3/u_sum_squares/squares[64]$_DFF_P_/SI

The ECO had kept 5 ps of hold margin at the lanes' inputs on the lane's
view, and the grade met the same class of miss (-0.35 ps from scan_in[23]
into lane 2) and keeps 10. A0 now keeps 10 as well, and its ECO was run
again.

B0's ECO on that A0 stopped in its hold repair::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_transmit/ltx_data\[245\]$_DFF_P_/QN'.

After the transmit registers move, u_issue/issue_op_q[2] SI read -1.94 ps
of hold at FF. It is fed from that register's output through A0's hold
buffer hold11098, which the ECO holds, and the ECO's own hold buffers went
only to scan inputs on the register's output net. They now also go to
scan inputs behind the top's buffers on that net (up to four levels). The
ECO then put one hold buffer at each of the two scan inputs (-1.94 and
-2.91 ps), its repair found no violation, 863 top cells were added or
moved, and its routing rounds ended clean. signoff's run of that B0, on
the first A0, failed only the same registers item (29 passed), and every
project check passed on it, flat hold +3.45 ps at FF and the tip gaps
included.

Sign-off of the second ECO
--------------------------

The A0 ECO with 10 ps of hold margin at the lanes' inputs added 16 cells
and resized one (14 and one before), found no setup or hold violation
after its repair, and its routing rounds ended clean in the router's
checker after round 15 (49 nets routed again, 15 of them held). signoff's
whole run of it, with the tool row of ``signoff/pending`` for the rtl
registers item, gave SIGNOFF OPEN (28 passed; open: rtl, with the same 314
registers) and wrote its figures to ``runs/signoff.csv``:

========================= ============= =============
Figure                    First ECO     Second ECO
========================= ============= =============
setup at SS (ps)          +32.7         +32.7
hold at FF (ps)           +5.49         +5.49
flat hold at FF (ps)      -1.26         +3.21
flat setup at SS (ps)     +32.70        +32.70
power (mW, estimate)      133.04        133.04
DRC, default windows      0             0
========================= ============= =============

``signoff run signoff/are_top.toml --only drc --seed 4``, the draw that
found M6.W.5, passed on this A0 (4,266 s at four threads), with 149,286
markers in 19 stock rules, which signoff does not judge. Every project
check passed on it: scan shift through 39 chains, reset to known outputs
(8), flat timing in both modes at SS and FF, core_clk insertion at most
421.0 ps with 78.7 ps of skew at SS, SLVT 0.80% (0.57% for all levels),
52.50% flat utilization, the tip gaps (no marker of M2, M3 or M1.S.3;
M1.S.2 10,703, M1.S.4 6,856 and M1.S.5 2,914, not judged) and
``scripts/scalar_equiv.py`` (1,109 of 1,109 points in 71 s).

B0's ECO on this A0 made the same two scan-input hold buffers, added 5
cells and moved 859 in all, and ended clean. signoff's whole run of B0 gave
SIGNOFF OPEN (29 passed; open: rtl, the same 314 registers): setup +34.1 ps
at SS, hold +5.93 ps at FF, port skew 34.6 ps at SS, DRC 0 on its windows,
132.64 mW. Every project check passed on it: flat setup +34.12 ps at SS and
hold +5.93 ps at FF in both modes, core_clk insertion at most 414.7 ps with
71.5 ps of skew at SS, SLVT 0.80%, 52.50% flat utilization, the tip gaps
(no marker of M2, M3 or M1.S.3; M1.S.2 10,855, M1.S.4 6,856 and M1.S.5
2,914, not judged) and ``scripts/scalar_equiv.py`` on its netlist (1,109 of
1,109 points).

``signoff run signoff/are_top_b0.toml --only drc --seed 4`` passed on this
B0 too (4,142 s at four threads), with 148,342 markers in 19 stock rules.
