Top B0 ECO
==========

B0 moves the link transmit pins (ltx_valid, ltx_data, ltx_credit) to the west
half of the north edge and raises every link budget to 812 ps, as an ECO on
the routed A0 top (Specification, Provision for B0). This trial ran the ECO
(``flow/are_top/eco_b0.tcl`` and ``flow/are_top/eco_route.tcl``, with the
constraints that ``eco/b0_link_budgets.patch`` gives) on a copy of the third
routed top, without the A0 hold ECO under it, on three threads.

Cause and method
----------------

At the B0 budgets the A0 layout misses setup on the link transmit outputs,
whose registers stand 190 to 250 um from the east pins:

::

    ltx_data[106] (output)                794.35  896.89 -102.54 (VIOLATED)
    ltx_data[0] (output)                  794.35  870.18  -75.84 (VIOLATED)
    ltx_data[135] (output)                794.35  834.10  -39.75 (VIOLATED)
    [INFO FLW-0971] before: 13 setup and 95 hold violations

The ECO places the 258 pins on M7 from x = 133.5 to 199.3 um and moves each
port's own cells (port buffer, inverter or gate, repair buffers) onto the line
from its register to its pin. That alone leaves the transmit paths with 86 ps
of setup slack at SS in the ECO's estimate, so the setup repair found nothing
to do. The hold repair then works on the free link cells only:

::

    [INFO FLW-0985] 258 link transmit pins placed on M7 from 133.52 to 199.312 um
    [INFO FLW-0981] 2107 cells and 2365 nets of the link paths free for repair
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 417 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 196 hold buffers.
    [INFO FLW-0972] cells added: 196
    [INFO FLW-0972] cells moved: 796
    [INFO FLW-0982] 992 top cells added, resized or moved
    [INFO FLW-0974] 1445 nets to route again

The 196 buffers went on the link receive inputs, whose capture registers miss
hold at FF by up to 10.1 ps in the third run (the A0 hold ECO repairs them
first in the chain that make builds, so B0 does not see them there). The hold
misses left are on scan inputs behind held nets, whose wires the repair may not
touch; their figures after routing are in Results.

Detailed routing on a routed database rips up and routes again every wire that
it finds, with or without guides: the first trials of the hold ECO rerouted
the whole top (780,000 violations in the first, and the first tenth of the
first pass taking as long as a whole route in the second). The ECO therefore
routes in a session of its own in which every net that it did not touch is
marked special, with its wire detached and copied into a special wire of the
same shapes, so that the router sees it only as an obstacle. The router's
own pin access then crashed writing access points back for the pins of
special nets (``dbITerm::setAccessPoint`` in ``updateDbAccessPoints``), and
run beforehand in the same session it kept every net for routing, so the pin
access runs at the end of the global route session and the detailed route
takes its access points from the database. A held wire over the pin of a new
or moved cell cannot move, so a round stops after four passes, and the nets in
its remaining violations, held or not, lose their wires and are routed in the
next round. Each round runs in a session of its own, because a second
detailed route in one session stopped with ``DRT-0053 updateGCWorker cannot
find frNet in DRWorker``. The first round of this trial:

::

    [INFO FLW-0979] 1445 nets to route, 34950 held as special wires
    [INFO DRT-0157] Number of guides:     12527
    [INFO DRT-0199]   Number of violations = 208.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO FLW-0975] 17 detailed routing violations

Results
-------

================================== ======================= =======================
Figure                             A0 layout, B0 budgets   after the B0 ECO
================================== ======================= =======================
link setup, SS (ECO's own timing)  -102.5 ps (ltx_data)    +86.1 ps, before routing
link setup, FF (ECO's own timing)  +128.6 ps               +238.4 ps, before routing
link hold, FF (ECO's own timing)   -10.1 ps (lrx capture)  +5.1 ps, before routing
pins moved                                                 258
cells added, resized, moved                                196, 0, 796 (992 in all)
nets routed in the first round                             1,445
================================== ======================= =======================

The figures after the ECO are the ECO's own, on extracted wires for every net
that it did not touch and a placement estimate for the others. Routing took
rounds of four passes each, every round in a session of its own:

====== ============== ===================== =================
Round  Nets routed    Violations left       Time, 2 threads
====== ============== ===================== =================
1      1,445          17 on 25 nets         10 min
2      25             on 4 nets             5 min
3      4              1 on 2 nets           2 min
4      2              1 on 2 nets           2 min
5      2              none                  4 min
====== ============== ===================== =================

::

    [INFO FLW-0987] round 1 left 25 nets for the next
    [INFO FLW-0987] round 2 left 4 nets for the next
    [INFO FLW-0987] round 3 left 2 nets for the next
    violation type: Short
            srcs: net:u_transmit/_0064_ net:u_transmit/_0252_
            bbox = (210.8110, 170.8200) - (210.9110, 170.8380) on Layer M2
    [ERROR FLW-0976] detailed routing ended with violations on 2 nets
    [INFO FLW-0975] 0 detailed routing violations
    [INFO FLW-0980] 1457 nets routed again in 5 rounds
    [INFO FLW-0978] 84894 of 85826 fillers restored

In rounds 3 and 4 the violation was one M2 short at x = 210.8 um, y = 170.8
um, between u_transmit/_0064_ and whichever neighbour held the next track.
The first run stopped at its limit of four rounds; with the limit raised to
six, the fifth round routed the two nets clean. The ECO now also routes again
every held net with wires within a micron of a violation, not only the nets
that it names; that change had not yet run when this record was written. Of
the 36,199 nets, 1,457 were routed again and every other wire is A0's. The
final report and the GDS then followed. signoff's checks on that result
(``signoff run signoff/are_top_b0.toml -D results=... -D a0=... --only
parasitics,corners,slack,clocks,electrical,frozen,goals``, the frozen table
started from the third routed top that the trial began from) gave:

::

    PASS  frozen       4 of 4 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  corners      11 of 11 items passed, 177 s
    FAIL  slack        36 of 39 items passed, 177 s
            fail output_setup/func/SS: -0.026447 ns (at least 0), u_core_reset_sync/u_second/QN to sc_out_valid; 1 of 639 endpoints miss, by 0.02645 ns in all
            fail hold/func/FF: -0.004538 ns (at least 0), u_transmit/ltx_data[196]$_DFF_P_/QN to u_transmit/ltx_data[185]$_DFF_P_/SI; 21 of 15743 endpoints miss, by 0.02668 ns in all
    FAIL  electrical   7 of 13 items passed, 176 s
            fail slew/func/SS: 164 pins over; worst output1801/A 0.7194 ns (at most 0.32), output1209/A 0.6838 ns (at most 0.32)

::

    frozen: logic 0 changes, ports 0 changes, clock_tree 0 changes, outline 0 changes
    cells_added 196, cells_removed 0, cells_resized 0, cells_moved 796, cells_changed 992
    nets_rerouted 23970
    FAIL  clocks       14 of 16 items passed, 687 s
            fail port_skew/func/SS/core_clk: 0.086922 ns (at most 0.0625), u_clipped_out/read_select_q[4]$_SDFFE_PN0P_/CLK at 0.4544, mean 0.3675; 50 of 1264 port registers over

The frozen check (logic, ports, clock tree and outline against the start
database) passes, the changed cells are 992 of the 1,500 allowed, and no
link path is among the misses. signoff counts 23,970 nets rerouted where the
ECO routed 1,457 again; the difference has not been traced yet (the detached
and attached wires, or the restored guides, are the first suspects). The goals
check failed only on the bench figures, which this run did not measure. The
port skew miss is the third run's (82 ps there). Two misses are the
ECO's own. The ltx_valid gate that moved to the new pins also takes the core
reset, so the reset net was routed again, and its new wire costs sc_out_valid
26.4 ps of setup at SS (it had +2.9 ps before). The scan inputs of 21
transmit registers miss hold by up to 4.5 ps at FF, because the register
outputs that feed them are held from repair and their new wires to the moved
inverters are shorter. Both need the next version of the ECO: the reset input
of the moved gate kept on its old net through a buffer at the gate's old
place, and the registers' output nets free for hold buffers. The slew misses
are those of the nets across the lanes in the third run (179 pins, 722 ps),
which the ECO does not touch. Routing, antenna, DRC, LVS, equivalence and the
bench were not run on B0.

Second trial, on the sixth run
------------------------------

The ECO ran again on a copy of the sixth routed top, without the A0 hold ECO
under it, on three threads, with the routing rounds of the ECO steps that
read the touched nets' routing from a scratch session. At the B0 budgets that
layout misses setup only on the transmit outputs, by 15.4 ps at SS
(ltx_data[33]), and hold only at its own open scan input
(u_scalar/u_adder/total_2[27], -1.25 ps at FF).

Three changes answer the first trial. The gates that the ECO moves onto the
line to the new pins include two with a core reset input: the reset gate of
ltx_valid (on net7879, six loads) and the reset gate in front of the
ltx_credit register (on net7876, 19 loads). Each reset input now stays on its
net through a BUFx6f at the gate's old place, so neither reset net gets a pin
at the gate's new place. A BUFx2 there left ltx_valid with -4.6 ps at SS
before repair, since the buffer drives about 160 um of wire to the moved gate
of ltx_valid, and the repair reached its 10 ps margin only by swapping a cell
to SLVT (+11.3 ps). The transmit registers' output nets,
which also feed the next register's scan input, are now free for hold
buffers, while the registers stay held.

The third change is in the ECO's own timing. read_spef drops every estimate
made before it, so the touched nets had been timed at their pin capacitance,
in the first trial too. The moved ltx_credit path at FF showed it::

    0.47    5.03   11.63  211.15 v wire3643/Y (BUFx10_ASAP7_75t_L)
    0.33    4.03    9.33  220.47 v u_transmit/place8433/Y (BUFx2_ASAP7_75t_L)
                          -9.02   slack (VIOLATED)

with 3.9 and 3.7 fF and +7.3 ps once the touched nets are estimated one by
one after the SPEF is read, as the ECO now does. The first trial's figures
before routing above therefore leave the moved nets' wires out.

::

    [INFO FLW-0971] before: 5 setup and 1 hold violations
    [INFO FLW-0993] u_transmit/_1840_/A kept on net7876 through u_transmit/eco_b0_side14938
    [INFO FLW-0993] u_transmit/_1839_/B kept on net7879 through u_transmit/eco_b0_side14939
    [INFO FLW-0981] 1910 cells and 2425 nets of the link paths free for repair
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0971] repaired: 0 setup and 1 hold violations
    [INFO FLW-0982] 870 top cells added, resized or moved
    [INFO FLW-0974] 1130 nets to route again

The ECO's own timing before routing in the two trials:

=============================== ======================= =======================
Figure before routing            First trial, third run  Second trial, sixth run
=============================== ======================= =======================
touched nets timed with          pin capacitance only    placement estimate
link setup, SS                   +86.1 ps                +37.1 ps (ltx_valid), +56.7 ps (ltx_data)
link setup, FF                   +238.4 ps               +166.2 ps
link hold, FF                    +5.1 ps                 +7.3 ps (ltx_credit register)
transmit scan inputs, hold, FF   -18.1 ps before repair  +10.2 ps
cells added, resized, moved      196, 0, 796 (992)       2, 0, 868 (870)
nets routed in the first round   1,445                   1,130
=============================== ======================= =======================

The link inputs have +160.3 ps of setup at SS and +7.7 ps of hold at FF, and
the hold repair added no buffer. The only hold miss left is the sixth run's
own scan input, which the A0 hold ECO repairs before B0 in the chain that make
builds. The worst setup outside the link paths is +10.9 ps, at a clipped
output clock gate's enable, as in A0.

Routing did not finish. The rounds took the touched nets from 231 violations
to one short, which then stayed for four rounds::

    [INFO FLW-0979] 1130 nets to route, 32666 held as special wires
    [INFO FLW-0975] 6 detailed routing violations
    [INFO FLW-0987] round 1 left 12 nets for the next
    violation type: Short
            srcs: net:ltx_data[133] net:net8178
            bbox = (168.0430, 205.2360) - (168.1070, 205.2540) on Layer M2
    [ERROR FLW-0976] detailed routing ended with violations on 2 nets

net8178 is an A0 scan net (place8186 to scan_out[0]'s port buffer) that runs
92 um on M2 at y = 205.245 um, from x = 111.3 to 203.1 um, along the row in
which the port buffer of ltx_data[133] (output1535) was legalized, right over
its output pin. From the second round on both nets were routed again. net8178
then stepped over the pin on M4, but its via down to M2 at x = 168.057 um
still met the M2 landing of ltx_data[133] at the pin's access point (168.093
um), in rounds 2 to 6. The first round took 8 minutes and each of the others at
most 3. A second run with the scratch session limited to the flow's routing
layers (M2 to M7) gave the same ECO figures and stopped on the same short
after six rounds. No final database, GDS or sign-off run came out of this
trial, so setup, hold, the frozen checks and the changed-cell goal after
routing are unchecked. The shift mode was not timed on its own before
routing. The ECO's SDC leaves scan_en free, which times the scan paths' hold
on the functional clock tree, and their setup at 10 ns is not at risk.

Third trial, moved cells kept clear of held wires
-------------------------------------------------

The short of the second trial came from the placement. Pin access is found
from the cells alone and takes no account of other nets' wires, so the
output pin of output1535, legalized in the second row from the top, got its
access point under the M2 run of net8178, and a held net released into a
round keeps its old guides. A probe of that trial's database found 373 of the
870 changed cells with a signal pin under a held wire on M1 to M3, among them
many port buffers of the top row, which lie under the M2 run of net1198. Only
one of them shorted, but nothing in the flow decides which pin gets its
access point under a wire.

The ECO now checks the changed cells after each legalization. It collects the
M1 to M3 shapes of the held wires around them, and moves every changed cell
with a signal pin under one of those shapes to the nearest free sites where
none of its signal pins is covered, within 8 rows and 40 sites and then
within 30 rows and 200 sites, before it legalizes again. A first version that
moved each covered cell one row south converged slowly (373, 250, 183 and
still 87 cells after eight passes), because the rows of the strip carry long
M2 runs. The run, again on a copy of the sixth routed top without the A0 hold
ECO under it and on three threads, with the routing procs as committed before
the router's checker after the read-back::

    [INFO FLW-0994] pass 1: 373 of 870 changed cells with a pin under a held wire
    [INFO FLW-0996] 373 cells moved clear of held wires
    [INFO FLW-0994] pass 2: 0 of 870 changed cells with a pin under a held wire
    [INFO FLW-0982] 870 top cells added, resized or moved
    [INFO FLW-0979] 1130 nets to route, 32666 held as special wires
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0980] 1130 nets routed again in 1 rounds
    [INFO FLW-1017] 32695 held nets and the supply nets' wiring as in .../6_eco_before.def, 1130 routed nets as in .../6_eco_groute.def

output1535 stands one row lower (y = 204.93 um), and the link figures before
routing are within 0.5 ps of the second trial's. The ECO took 3 minutes, the one
routing round 7, and the read-back, final report and GDS 4. signoff on the
result (``signoff run signoff/are_top_b0.toml --only
timing,frozen,routing,lvs -D results=... -D a0=... -j 3``, the frozen table
started from the sixth run's database, 12 minutes)::

    PASS  frozen       4 of 4 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 243 s
    FAIL  routing      5 of 7 items passed, 483 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_scalar/net7809 and u_transmit/_0049_ at 228.125 164.367 um
            fail rules/Corner_Spacing/M3: 18 in .../routing/violations.txt: lane_crossing_136_segment and u_transmit/_0122_ at 222.435 145.915 um, ...
    FAIL  slack        33 of 39 items passed, 178 s
            fail hold/func/SS: -0.004225 ns (at least 0), u_scalar/u_adder/subtract_2$_DFF_P_/QN to u_scalar/u_adder/total_2[27]$_DFF_P_/SI; 1 of 15744 endpoints miss
            fail hold/func/FF: -0.003235 ns (at least 0), ... to u_scalar/u_adder/total_2[27]$_DFF_P_/SI; 1 of 15744 endpoints miss
    FAIL  electrical   11 of 13 items passed, 178 s
            fail slew/func/SS: 2 pins over; worst u_staging/local_beat[248]$_DFF_P_/D 0.3261 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 723 s

Parasitics, corners, sdc, constrained and exceptions passed. The frozen
check's items in the report::

    logic        pass  0 changes
    ports        pass  0 changes
    clock_tree   pass  0 changes
    outline      pass  0 changes
    cells_added 2, cells_removed 0, cells_resized 0, cells_moved 868, nets_rerouted 1130

signoff now counts the same 1,130 rerouted nets as the ECO. The link paths
were read from the final SPEF of the flow's report with the B0 SDC of the
functional mode, since signoff's reports list only the worst paths:

===================================== ======================= =========================
Figure                                Second trial            Third trial
===================================== ======================= =========================
cells added, resized, moved           2, 0, 868 (870)         2, 0, 868 (870)
cells moved clear of held wires       .                       373
link setup, SS, before routing        +37.1 ps (ltx_valid)    +37.1 ps (ltx_valid)
link hold, FF, before routing         +7.3 ps                 +7.3 ps
routing rounds                        one M2 short after 6    clean after 1
link setup, SS, routed                .                       +76.8 ps (ltx_data[117])
link setup, FF, routed                .                       +231.6 ps
link hold, FF, routed (flow SDC)      .                       -1.0 ps (ltx_credit register)
signoff hold                          .                       -4.2 ps SS, only total_2[27]
frozen, clocks, LVS                   not run                 pass
signoff routing check                 not run                 19 Corner_Spacing markers
===================================== ======================= =========================

The estimate before routing times ltx_valid through the core reset
synchronizer with scan_en free, and the functional mode, with scan_en held
at 0, gives it +131.2 ps at SS after routing. The ltx_credit register's hold
at FF reads -1.0 ps with the flow's SDC and passes in signoff, whose port
model differs, so its margin is thin either way. The hold miss at
total_2[27] and the two slew pins are the sixth run's own, which the A0 hold
ECO repairs before B0 in the chain that make builds.

Every one of the 19 routing markers lies between a net that the round routed
and a held net, most of them around the transmit registers (x = 220 to 228
um). The router reported none of them in its round. A second run with the
routing procs as committed after it, which run the router's checker after
the read-back, gave the same ECO figures and a clean first round, but the
kernel stopped its read-back session at about 28 GB, while another flow held most
of the rest of the machine's 47 GB, so that run has no result. Equivalence,
DRC, antenna in signoff, the goals check and the bench were not run on this
result, and the ECO did not start from the A0 hold ECO's database.
