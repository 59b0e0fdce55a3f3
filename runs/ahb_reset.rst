AHB slave in a fabric reset
===========================

Cause
-----

AMBA AHB-Lite, section Reset, wants every slave's HREADYOUT high during a
reset. The released slave drove ``ahb_hreadyout = hreadyout_q && rst_n``,
low in every cycle of a fabric reset. A reset that struck the data phase of
an IDLE to this slave therefore held the bus HREADY low, and with it every
master and slave on the bus, for as long as fab_rst_n was held. With
nothing selected the output was low all the same.

The address-phase record (pending_q) has no reset and samples the bus only
while ahb_hready is high. On a bus where this slave alone drives HREADY it
keeps its power-up value through the reset, and where that value is set the
slave answered the first cycles after the reset with the two-cycle ERROR for
a transfer that was never made.

Change
------

In reset the output is ``!pending_q``, high unless a NONSEQ or SEQ transfer
of this slave is held. An IDLE or BUSY to this slave seen in reset with the
record set ends the recorded data phase with the two-cycle ERROR at once,
through two flops without reset (refuse_first_q, refuse_second_q) that settle
within two cycles. A real transfer whose master shows an IDLE or BUSY to this
slave during the reset is refused then, not after the reset, since no state
tells it from a record that powered up set (Design review, C6). The change is
in rtl/are_ahb_regs.sv alone and adds two flops to the top.

Testbench
---------

The bench checks ahb_hreadyout and ahb_hresp from the ports in every cycle
of every fabric reset and the first cycle after it, and every run's power-up
reset ends on a single-slave bus with the record set. ahb_errors adds an
IDLE struck by the reset, another slave's data phase struck, held transfers
refused by an IDLE and by a BUSY, a NONSEQ behind a held write, and reads
behind refusals that run past the release edge. On the released
rtl/are_ahb_regs.sv every one of the 12 runs fails first at the same check
of the power-up reset::

    ERROR at 8.940 ns (core cycle 7): fabric reset, edge 4 after fab_rst_n fell: ahb_hreadyout 0 ahb_hresp 0, expected 1 0 (nothing of this slave held)

On the new RTL all 12 pass.

Hand mutants
------------

31 hand mutants, one for each term and branch of the change (each term of
the refusal's start dropped and inverted, the two flops' chain, the terms
of address_open, the branches of the resume state, and the output
expressions), were run through all 12 runs with signoff's own Verilator
build and run command lines.

============================================== ======= =========
Bench                                          Killed  Survived
============================================== ======= =========
with the change                                28      3
with the STATUS reads behind a refusal         29      2
============================================== ======= =========

The mutant that sent the refusal's hold in the resume state to the idle state
read STATUS busy 0 at the second edge after the release, where the design
reads 1. Two STATUS reads behind refusals that run past the release edge
were added to ahb_errors for it, and the specification and interface now
state that such a read sees busy as at the first edge after the release.

Two mutants survive, and both are listed as weaknesses. One drops
``!refuse_first_q`` from address_open, the other replaces ``!pending_q`` by 1
there. Each differs from the design only in cycles in which the data phase is
this slave's and its ahb_hreadyout is 0, so on a legal bus no address phase
completes in them and no port output changes. The mutant that drops
ahb_hsel from the refusal's start is killed only by the random bus of the
reset_fab and reset_both runs, with no directed case aimed at it.

Not run for the hand mutants: signoff's coverage and mutants checks with the
final bench (they run in each level's whole signoff run below).

ERROR response struck by the reset
----------------------------------

The slave's response state, ahb_hreadyout and ahb_hresp flops took their
reset values at the first edge of a fabric reset whatever the state, so a
reset that asserted in the first cycle of an ERROR response never let it
reach its second. Wait states followed through the reset and the first
cycle after it, then a second two-cycle ERROR. Struck in its second cycle,
the response lost ahb_hreadyout at once, because in reset the output was
``!pending_q`` and the record still held the transfer. An IDLE to this slave
behind a write's first ERROR cycle, seen with ahb_hready low, started a
refusal on top of the response, so its first cycle came twice.

A reset now moves a response in its first cycle to its second, with
hreadyout_q and hresp_q set, the output keeps hreadyout_q while the state is
the second ERROR cycle, and no refusal starts while hresp_q is set (Design
review, C7). The change adds no flop.

ahb_errors asserts fab_rst_n in each cycle of the ERROR response of a read
of offset 0x78 and of a write to STATUS, with the next address phase an IDLE
to this slave on a single-slave bus or to another slave, eight cases in
all. A check in every run fails any cycle with ahb_hreadyout 0 and ahb_hresp
1 that is not followed by one with both 1, and a second ERROR cycle without
its first. The reset monitor's two expectations of the old response (a wait
state after a first ERROR cycle in the reset, and a refusal behind it) were
changed with it. On the RTL before this change ahb_errors fails and the
other 11 runs pass::

    fabric reset, edge 2 after fab_rst_n fell: ahb_hreadyout 0 ahb_hresp 0, expected 1 1 (second cycle of an ERROR response that the reset met)

With the bench's error limit raised, each of the eight cases fails on its
own. On the new RTL all 12 runs pass, and five more seeds of ahb_errors,
reset_fab, reset_both, reset_core and random_stalls passed. Ten hand
mutants of the changed lines (the refusal's new term dropped, each reset
value of the three flops taken from the other ERROR state or held at 0, the
output's new term dropped or naming the first ERROR state, and the output's
reset term inverted) were each run through the bench with signoff's
design and bench checks, and all ten were killed, nine of them by the new
cases of ahb_errors.

Layout
------

Every delivered revision is laid out again from the changed RTL, none by an
ECO on a released database. The first layout, on a machine whose run was
cut off in A0's second ECO, gave these results. Both lanes came out as in
release 1.1 to the last digit of every recorded figure but power, which
follows the bench's activity (20.8519 to 20.8423 mW for are_lane, 21.9418
to 21.9453 mW for are_lane_900mhz). A0's hold ECO stopped three times in
its routing rounds, each on violations that the router made again in every
round with every other wire held::

    [ERROR FLW-0976] detailed routing ended with violations on 2 nets
    violation type: Metal Spacing  srcs: net:VDD net:u_staging/_0780_  on Layer M3
    violation type: Metal Spacing  srcs: net:VDD net:u_staging/_0027_  on Layer M6

    [ERROR FLW-0976] detailed routing ended with violations on 1 nets
    violation type: Lef58CutSpacingTable  srcs: net:u_staging/_0027_  on Layer V5

The first is spacing to a supply shape, which the grade's steps already
blocked as they block a short; 1.0's steps now do the same. The second is
an M5 jog of one net between two M6 tracks under the VDD strap, with its
two V5 cuts 64 nm apart. An obstruction over the gap moved the jog one
track along in each round (x = 56.16, 56.45 and 56.74 um), so the steps
now also take the held nets within 0.5 um of a routed net's own violation
that comes back at the same box into the next round, as the grade's steps
did for a repeated short. Every ECO now has 30 rounds and 60 sessions.

Signoff's run on that A0 failed two checks::

    fail setup/func/SS: -0.015454 ns (at least 0), gout_ready to u_clipped_out/gen_entry[12].u_entry_gate/u_icg_copy6/ENA; 3 of 15754 endpoints miss
    fail slew/func/SS: 1 pins over; worst u_staging/_1070_/Y 0.3295 ns (at most 0.32)

The setup path is the class that the grade's ECO repairs with 40 ps of
margin (run record 900 MHz top), and 1.0's ECO repaired no setup. A0's
ECO now runs the grade's hold session, with setup repaired at 40 ps of
margin and slew at 15%. The grade's ECO stopped in its final check of the
held wiring on three nets whose connections setup repair had written in
another order, their wiring as before::

    [ERROR FLW-1016] 3 of 34475 held nets differ from .../a0/6_eco_before.def: net15545 net8572 net8573

The check now compares each net's connections as a set; it passes on that
state and fails on a copy with one held wire moved by 1 nm.

The second layout, on a newly provisioned machine with the ERROR-response
change in (RTL of commit 27be543), ran both lanes, A0 and the grade from an
empty build folder. Both lanes passed signoff's whole run with the present
bench (28 passed each) and left every recorded figure unchanged. A0 routed
with no violation (global route +10.3 ps of setup at SS, no hold miss, no
overflow); its ECO repaired 12 setup endpoints and 12 slew nets (7 buffers,
2 cells resized), found no hold miss, and its routing rounds ended clean
after 7 rounds (30 nets routed again, 14 of them held). Signoff's run of
that A0 passed setup, hold and slew at every corner; its only slack and
electrical failures were the two rows of signoff/pending, under which
nothing failed any more, and the rows were removed. Its workload on the
final netlist failed from the first configuration write on, and so did the
comparison of the final netlist with the RTL::

    the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR at 111.142 ns (core cycle 89): AHB write addr 08 size 2 trans 2 data 00000104: 0 wait states, expected 1
    fail outputs: 1 of 616 outputs differ from the RTL: ahb_hreadyout
    note: 17 registers of the final netlist have no partner: u_ahb_regs.state_q[3], u_ahb_regs.state_q[4], ...

The reset's next state of the bus state register now depends on the
state, so Yosys took the register for an FSM and recoded it one-hot (five
flops). Its next-state logic covers only the five legal codes, and a
power-up code with no bit or two bits set stays through the reset, so the
slave never leaves it. Before the change the reset loaded a constant and no
FSM was extracted. The register now carries ``fsm_encoding = "none"``, and
synthesis keeps its three flops as written (commit 248b3d6). In that run
the RTL bench and signoff's equiv and gatesim checks passed; the workload
on the final netlist and the random comparison of the netlist with the RTL
failed, as above. That layout was stopped, its B0 and clip ECOs and the
grade's detailed route with it, and the top levels were laid out again from
commit 248b3d6.

The third layout, from commit 248b3d6 with the lanes of the second,
routed A0 with no violation. Its ECO found 2 hold and 33 setup endpoints
and 20 slew nets (15 buffers and 5 hold buffers added, 4 cells resized),
left none, and its routing rounds ended clean after 3 rounds (45 nets
routed again, 1 of them held). Signoff's run then failed only its levels
check::

    fail are_lane: build/signoff/are_lane/report.json says PASS, but changed since: rtl/are_ahb_regs.sv

The lane's bench reads rtl/are_ahb_regs.sv, and make ran signoff on the
lane again only where its report was older than the lane's GDS. It now
reruns unless the report's hash of every input matches the file (seen to
rerun on that report and to skip on the new one). The lane's rerun passed
(28 passed), but a second A0 run, started beside it, read the lane's
folder while the rerun was rewriting it, and failed levels again (no run
of the lane had judged its GDS), with a top power of 49.7 mW in place of
the first run's 133.09 mW. B0's ECO on the new A0 ran, and its signoff run,
beside the same lane run, failed only levels as well. In both A0 runs
every other check passed: setup +40.9 ps and hold +4.96 ps in signoff's
slack, DRC, LVS, IR drop, the workload on the final netlist and the random
comparison with the RTL. The project's checks on A0 passed: scan shift
through 39 chains, reset to known outputs (8), flat setup +40.91 ps at SS
and hold +0.77 ps at FF, core_clk insertion at most 418.7 ps with 82.9 ps
of skew at SS, SLVT 0.88% (0.59% for all levels) and 52.51% flat
utilization.

The grade's top detailed route was killed by the kernel (signal 9) at 80%
of its second iteration, after 78 minutes at a peak of 20.6 GB, while the
lane's, A0's and B0's signoff runs and the flat timing script ran beside
it; it was started again. The clip revisions' functional ECO on the new A0
was stopped in its routing rounds to leave the cores to A0's signoff.
A third A0 signoff run, on the lane's finished report with nothing else
beside it but the grade's route, gave SIGNOFF PASS (29 passed) with the
first run's figures:

==================== ================ ================
Figure               Release 1.0      Present RTL
==================== ================ ================
setup slack at SS    +20.0 ps         +40.9 ps
hold slack           +4.41 ps         +4.96 ps
cell area            5,115.61 um2     5,153.74 um2
synthesized cells    21,876           21,835
wire length          530,457 um       534,583 um
power at TT          132.82 mW        133.09 mW
==================== ================ ================

The grade's lane, run again alone on the present bench, gave SIGNOFF PASS
(28 passed) with every recorded figure unchanged. B0's ECO on the present
A0 moved 849 cells and added 3; signoff's run of it, with the lane's
finished report and no lane run beside it, gave SIGNOFF PASS (30 passed):
setup +44.7 ps at SS, hold +5.23 ps at FF, clock-pin slew 57.4 ps at TT,
DRC 0, 132.70 mW. The project's checks on that B0 passed: scan shift
through 39 chains, reset to known outputs (8), flat setup +44.69 ps at SS
and hold +5.23 ps at FF, core_clk insertion at most 419.3 ps with 82.4 ps
of skew at SS, SLVT 0.88% (0.59% for all levels) and 52.51% flat
utilization. runs/top_b0_route.png now pictures this B0.

The grade's top, routed again alone, took 1 h 42 min at a peak of 20.9 GB
and ended with no violation and no antenna. Its hold ECO (setup repaired
with 40 ps of margin, 11 hold buffers, 19 cells added and 7 resized) sent
55 nets to routing, and the rounds then stuck twice, each time on a
violation that came back in every round with every wire around it held:

* round 1 left a short between a rerouted net and the held net
  u_scalar/_0016_ (48 pins, from u_scalar/slot_valid_q), and from round 2
  to round 12 the router left that net within the M3 spacing of a VDD via
  landing at (239.18, 174.17) um, under the M5 strap, beside the OA211 and
  NAND2 pins that it serves there, or ran it into the obstruction over the
  landing, which was added and dropped in turn::

      violation type: Metal Spacing  srcs: net:VDD net:u_scalar/_0016_  bbox = (239.1840, 174.1670) - (239.2020, 174.1810) on Layer M3

  The routing sessions of the grade and of the clip revisions now also
  send the held nets within 0.5 um of a violation of one net with a supply
  shape that comes back at the same box into the next round, as they did
  for a repeated short between signal nets (flow/are_top_900mhz,
  eco_route_repeats.tcl). In the next run round 3 sent 45 held nets, and
  the violation did not come back;
* u_run_control/net6709, an 88 um net from a placement buffer to an AO21,
  which rounds 4 and 6 had taken in beside other repeats, jogged between
  two M6 tracks over M5 under the M7 VDD strap at x = 176.8 um with its two
  V5 cuts 64 nm apart, in rounds 4 and 5 and again in 6 and 7. The
  obstruction over the second pair then held one of its V5 cuts from round
  8 to round 21, which the router reports as a Cut Short with the
  obstruction, and the steps dropped an obstruction only on a Short. They
  now drop it on a Cut Short too.

In the third run the obstruction dropped on the Cut Short, and the net's
V5 cut spacing then came back every third round (rounds 6, 7, 9, 10, 12
and 13) with the same 14 held nets routed beside it. The held nets taken
beside a repeated violation now lie 0.5 um further from it for each
earlier round with the same violation, up to 3 um. In the fourth run 91
held nets within 3 um went with the net from round 24, and it still
jogged between two adjacent M6 tracks under the M7 VDD strap at x =
176.84 um with its V5 cuts 64 nm apart. A round whose last report has a
violation that came back in three or more earlier rounds now runs the
router for 12 passes, not 3. Each of these runs was stopped once its
violation had come back for ten rounds or more, and the ECO was started
again from the routed top.

The fifth run (commit e60fccc) took round 10 with 12 passes, and the
router's reports were clean from then on (163 nets routed again, 108 of
them held). The router's checker then found corner spacing markers on 1
to 4 nets of u_scalar in nearly every check, each sent to one more round
with an obstruction over the marker (67 obstructions in the end), and the
ECO stopped after round 30, its bound::

    [ERROR FLW-1027] 3 markers of the router's checker left after the last round on 3 nets: u_scalar/net6702 u_scalar/net7991 u_scalar/_1392_

Not yet tried: the cause of the checker's markers that each round's
routing of the marker's net leaves or makes anew beside u_scalar, which
the router's own report does not see; the grade's top is open.

The clip revisions' functional ECO on the present A0 added 258 cells (24
flops) and removed 100, and sent 865 nets to routing. The router's reports
came clean after 25 rounds (951 nets routed again, 86 of them held), most
rounds spent on 11 to 14 nets among the count's new flops beside the
scalar unit at about (237, 169) um, with shorts and end-of-line spacing on
M2 to M4 that moved from round to round. The router's checker then found
92 corner spacing markers on 101 nets across the top's strip; round 26
left 57 nets and round 27 left 4, three rounds short of the bound of 30.
The clip ECO now allows 50 rounds and 100 sessions, since its gates stand
in the densest part of the strip (the fifth trial needed 23 rounds), and
runs again from its start with the grade's routing
sessions. The clip ECO was started again with each change to the routing
sessions above; its run with those of commit e60fccc came clean in the
router's reports after 25 rounds again and was in the checker's rounds
when this was written. B0's ECO on it, signoff's runs of both revisions
and the project's checks on them are open.

On a second newly provisioned machine, whose build folder started empty,
every level was built again from commit ebd78f8, whose flow inputs are
those of the runs above, and the grade's ECO ran with the routing sessions
of commit e1cdcd8 below. signoff's runs of are_lane and are_lane_900mhz gave SIGNOFF
PASS (28 passed each) and left `runs/signoff.csv` unchanged. This machine's
cores are slower: the grade's top routed with no violation and no antenna
in 3 h 19 min at a peak of 21.4 GB (1 h 42 min before), alone on the route
lock, and its hold ECO repeated the fifth run's edits exactly (setup with
40 ps of margin, 16 slew misses mended by 7 buffers, 11 hold buffers; 19
cells added, 7 resized, 3 moved; 55 nets to route).

The scratch router, which holds every other net as special wires, keeps
plain spacing to them but not the 20 nm corner rule of M2 and M3, so a
check of the router's checker can keep finding corner spacing markers
against held line ends, as it did beside u_scalar from round 10 to 30 of
the fifth run, each round's obstruction moving the marker's net against
another one. The routing sessions of the grade and of the clip revisions
(flow/are_top_900mhz, eco_route.tcl and eco_route_repeats.tcl) now route
the whole block once in the ECO's database, with the nets left unrouted
and every other wire where the rounds left it, in place of a scratch round
from round 3 on or of a second check that finds markers. The router on
the whole block keeps every rule between every pair of nets; its report
must be empty and every net routed, or the ECO stops (FLW-1125, FLW-1126),
and the check of the held wiring gives way to one of the supply nets'
wiring, since the router may move held wires. The session takes the
top's route lock while the router runs. A probe on a copy of the grade's
routed lane, with 30 nets' wires destroyed and the router run on the whole
block on four threads, took every net into track assignment and its first
pass, and left 211 violations after that pass (7,306 in the lane's own
route), in about 20 minutes; it was stopped in its second pass to leave
the cores to the top's route, so whether the wires of the untouched nets
came back unchanged was not measured. How far the whole block's route
moves the held nets, and with them the timing that the hold ECO repaired
against, is for the final report and signoff's run to show.

In the grade's ECO with these sessions, round 1 left 4 nets (2 held nets
routed again) and round 2 left 2, and round 3 went to the whole block's
route, which took the route lock at once. Its log line (FLW-1123) calls
the 2 nets left by round 2 nets of the checker's markers, which they are
not. The whole block's route left 1,095 violations after its first pass
(about 45 min) and 1,069 after its second (about 40 min), against 15,158
and 2,226 in the top's own route, and was in its third pass at the commit
of this text. It routes with the 86,450 restored fillers in place, which
the top's own route did not have; whether they or the held wiring as the
rounds left it cause the violations that the second pass did not clear
has not been looked at, since the router writes its report only at its
end. The whole block's route, the final report, signoff's run and the
project's checks of the grade's top are open.
