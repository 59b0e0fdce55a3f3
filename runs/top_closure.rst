Top closure
===========

The third routed top (run record Top first signoff) left three classes of
violation: slew on the nets that cross the lanes, clock and port-register
skew, and hold on the link capture registers. This record follows the runs
that took each class at its cause. Every figure below is from the flow's own
reports unless it names signoff.

Nets across the lanes
---------------------

The 173 nets between the south pins and the strip were about 140 um long.
A BUFx16f beside each driver gave, at SS::

    slew/func/SS fail 179 pins over; worst output1801/A 0.722 ns (at most 0.32)

The south pins then sat at x = 225 to 290 um, over lane 2, so the nets ran
straight up on M7 where no cell can stand. The fix puts a BUFx12f repeater at
mid-span of each net. Channels 1 and 2 hold the only M5 straps of both
supplies inside a channel, so they get 60 repeater rows each at the lanes'
mid-height (flow/are_top/channel_rows.tcl), and the scalar pins move under
channel 2 and the AHB pins under channel 1 (flow/are_top/pins.tcl).

Fourth run
----------

The first trial of the fourth run stopped at global route::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'wire6713/Y'.

With the pins under channel 2, the placer put the scalar unit's input
registers in the band under the lanes, so scan_in[34] crossed the lanes to
the first flop of its chain, and hold repair tried to buffer the short net
between a driver and its held BUFx16f. Those band registers also hung on a
clock branch down channel 2: sc_in_data_q missed hold by 70 ps at global
route. The fixes: the band is blocked during global placement and any cell
left over the lanes or in the band goes to the strip before legalization, so
the band holds only pin buffers and crossing drivers; the short nets into the
BUFx16f are held as well. A second trial (fourth run b) then reached global
route with no overflow, no hold miss and 3 slew violations, against 73 at the
same stage of the third run; its only setup misses were scan_en paths, which
signoff's functional mode holds.

Clock tree
----------

After the tree the top's registers spread from 312 to 418 ps at SS (flow
estimate after placement), the gated branches later than the free ones. The
fixes, in flow/are_top/cts_prepare.tcl and cts.tcl:

* clock gates are copied per group of at most 40 registers and 40 um;
* repair_clock_nets runs before balancing, whose delay chains take up its
  buffers' delay;
* every branch gets a chain of BUFx2 at its input until its sinks reach the
  98th percentile of the registers' arrivals; registers that take an input
  port through buffers alone aim 30 ps earlier, since their hold counts from
  the mean arrival;
* the lanes' branch is balanced to the lanes' mid internal latency;
* the scan chains are restitched leaf net by leaf net
  (flow/scripts/scan_restitch.tcl).

::

    [INFO FLW-0956] 6811 registers at 291.6 to 416.9 ps, target 373.5 ps, 576 input capture registers 30 ps earlier
    [INFO FLW-0957] pass 2: 178 delay buffers, registers at 338.3 to 407.7 ps, mean 373.5 ps
    [INFO FLW-0926] chain 32 on core_clk: 1134 flops over 180 leaves

The design review's findings R23 to R31 came from the fourth run's databases
and shaped these fixes (Design review).

=============================== ============ ============ ============
Figure, flow estimate at SS      Third run    Fourth b     Fifth
=============================== ============ ============ ============
register arrivals after tree    not recorded 311 to 410   338 to 408
hold endpoints at the tree      3,414        1,620        1,734
hold buffers at the tree        7,178        4,551        4,813
global route overflow           0            0            0
slew violations, global route   73           3            2
setup misses, global route      -3.2 ps      scan_en only none
=============================== ============ ============ ============

Of the hold buffers at the tree in the fifth run, the first buffers of
chains serve 532 scan inputs, 241 staging and 206 link receive registers.
The link capture registers stand 12 ps before to 28 ps after the mean at FF
(flow estimate): balancing only adds delay, so the latest of them keep their
arrival, and their inputs take hold buffers.

Fifth run
---------

The fifth run routed in
seven passes of the detailed router (10,609, 2,102, 1,520, 40, 2, 2 and 0
violations) and 89 minutes. signoff's whole run on it
(``signoff run signoff/are_top.toml -j 8``) found a fault of the flow::

    FAIL  equiv        5 of 6 items passed
            fail registers: 3 of 7126 registers' next states differ from the synthesised netlist:
            u_ahb_regs.fab_max_norm[26], u_clipped_out.gout_data[109], u_run_control.cfg_max_norm[26]

The restitch had traced each chain's tail back from its scan_out port
through every repeater, and one of those repeaters also drove logic: moved
to the new last flop, it fed fab_max_norm[8] where fab_max_norm[26] belonged,
and the gate-level simulation then failed on every test that reads the
staged gradient (``gout mismatch``). The tail now stops at the last net with
another load. The other findings of that run:

=========================== ======================= ==========================================
Check                       Third run               Fifth run
=========================== ======================= ==========================================
setup, func, SS             +2.4 ps                 -16.7 ps (gout_ready to 14 clock-gate enables)
hold, func, FF              -9.5 ps, 83 endpoints   -4.3 ps, 12 endpoints (link capture to register-file inputs)
clock skew, port skew       130 ps, 82 ps           pass
clock-pin slew, TT          55.6 ps                 72.7 ps at 49 pins behind one BUFx2
slew over 320 ps, SS        179 pins, 722 ps        64 pins, 448 ps, none on the nets across the lanes
IR drop, VDD and VSS        not counted             3.98% and 4.35% at the north-east register files
flat skew, SS and FF        137.8 ps, pass          86.8 ps, 68.8 ps
flat insertion, SS          457.8 ps                406.5 ps
=========================== ======================= ==========================================

The flow's own estimates at global route had found no setup, hold or clock
miss and two slew violations, so the sixth run repairs with 10 ps of setup
and hold margin and 30% of slew margin, and the delay chains that drive
sinks end on a BUFx12. The IR drop is set by the bump plan (Integration
notes, Power): the last VDD bump column stands 40 um from the east edge and
the highest VSS bump row 47 um below the north edge, where the register files
and the link logic draw most current, across M9 straps 1.6 um wide. The grid
over that corner needs wider or more straps; that change is not made yet.

Sixth run
---------

The sixth run took the fifth run's placement again from the clock tree with
the restitch fixed, the delayed sinks driven by a BUFx12, and 10 ps of setup
and hold margin and 30% of slew margin in repair (flow at commit 46f595c).
Repair at the tree added 5,780 hold buffers, global route ended with no
overflow and no setup or hold miss in the flow's estimate, and detailed
routing took eight passes (15,054, 2,190, 1,670, 40, 8, 8, 8 and 0
violations) and 72 minutes. signoff's whole run
(``signoff run signoff/are_top.toml -j 8 --record``):

=========================== ============================ ==========================================
Check                       Fifth run                    Sixth run
=========================== ============================ ==========================================
equiv, rtl, gatesim         fail (restitch)              pass
setup, SS, TT, FF           -16.7 ps at SS               met; +12.1 ps flat at SS
hold, func and shift        -4.3 ps at FF, 12 endpoints  -1.25 ps at FF, -1.1 at SS, one scan input
clocks (skew, port skew,    clock-pin slew 72.7 ps       pass
clock-pin slew)
slew over 320 ps, SS        64 pins, 448 ps              2 pins, 326 ps
IR drop, VDD and VSS        3.98%, 4.35%                 3.99%, 4.36%
DRC, LVS                    pass                         pass (DRC 0 violations)
clock skew, port skew, SS   .                            79.5 ps, 41.8 ps
placed cells at the top     .                            32,592
=========================== ============================ ==========================================

The project's own scripts on the same databases: flat setup +12.1 ps at SS,
flat hold -1.1 ps at SS and -1.25 ps at FF on the same scan input
(u_scalar/u_adder/subtract_2 to total_2[27]), in both modes; flat insertion at
most 406.2 ps and skew 89.1 ps at SS, 71.0 ps at FF; SLVT 0.57% of 152,368
cells; flat utilization 52.46%; scan shift through all 39 chains and the
four-state reset simulation pass.

The verdict was SIGNOFF FAIL only because the pending row for the clocks
check had nothing left under it; with the row removed, the run's open items
are hold (one scan input), slew (two pins) and IR drop, each in
signoff/pending. The hold ECO on the routed database (make top-eco) takes
the first; its routing rounds now reroute only the nets that the router names
in a violation, since widening a round to every net within a micron of one
turned 9 violations into 648 rerouted nets on the third run's copy.

Hold ECO on the sixth run
-------------------------

``make top-eco`` on the sixth run's routed database found 6 hold endpoints in
its own extraction, added 6 hold buffers and rerouted 13 nets in two rounds
with no violation left::

    [INFO FLW-0971] before: 0 setup and 1 hold violations
    [INFO FLW-0980] 13 nets routed again in 2 rounds

The flat timing script on the result (flow variant a0) passed in both modes
and corners, with hold +10.7 ps at SS and +0.29 ps at FF. signoff's routing
check on it failed across the whole layout, not only on the rerouted nets::

    fail rules/Min_Area/M2: 15581 in .../routing/violations.txt: ahb_haddr[1] at 122.949 1.125 um, ...
    fail rules/Corner_Spacing/M3: 2467 in .../routing/violations.txt: ...

and its LVS found 3 M2 shapes of the database missing from the GDS. The
routing rounds hold every other net as special wires copied from its wire,
detach the wire, and attach it again after the round. The nets do not come
back as they were: ahb_haddr[1], which the ECO did not route, has one path and
no patch rectangle in the ECO's database, against 13 paths and 2 patches in
the sixth run's, so the minimum-area patches of the held nets are lost. The sixth run's own layout, which the ECO did not touch,
therefore stays the A0 layout, and make signoff reads it. The B0 ECO, which
starts from the hold ECO's database, stopped in its sixth routing round with
violations on 2 nets (FLW-0976). Both wait for routing rounds that keep the
held nets' patches.

IR drop
-------

signoff's ir check on the sixth run read 3.99% on VDD and 4.36% on VSS,
worst at the register files in the two north corners::

    u_link_rx/u_rx_rf3/u_regfile,VDD,M1,398.6600,189.5520,0.672053
    u_link_rx/u_rx_rf1/u_regfile,VSS,M1,372.7600,189.1680,0.030532

The analysis was repeated outside signoff on that run's database, with
signoff's own solver script and resistances, the VDD net only, and the
grid changed in place: a strap widened by a factor stands for a denser grid
of the same metal, as no new via was added. The bump plan with an eleventh
column at the east edge and eight feed points along each bump is marked
"points" below.

================================================== ===========
Change to the sixth run's grid (estimate, VDD)     Drop
================================================== ===========
none (signoff's figure)                            3.99%
M7 straps 3 times wider                            3.53%
points                                             3.67%
M8 and M9 3 times wider                            2.36%
points, M8 and M9 3 times wider                    2.06%
as above, and M5 and M6 2 times wider everywhere   1.63%
as above, M5 to M7 3 times wider everywhere        1.51%
points, M8 and M9 3 times, M5 and M6 3 times over  1.47%
the two register-file groups only
================================================== ===========

With the meshes fixed, the drop left was local: 10 to 14 mV within 40 um of
the register files, whose 3 mW each (the figure that signoff adds for every
macro) enters through M5 straps 0.12 um wide, one or two of each net across
an 8.4 um footprint. The seventh run takes three changes from this
(flow/are_top/pdn.tcl, scripts/power_sources.tcl): M8 and M9 straps 2.0 um wide
at 8 um a net in place of 1.6 um at 20 um, the widest that pdngen allows
(PDN-0107 above 2.0 um); M5 and M6 straps over each register file at three
times the strip's density, in its own macro grid joined to M7; and a bump
array centred on the die (10 columns from x = 27 um, rows from y = 13.7 um),
each bump midway between two M9 straps of its net and feeding both at points
2 um apart. The estimates above rest on widened straps, not on the new grid,
and signoff's check on the seventh run is the figure that counts.

Hold ECO with the held nets kept
--------------------------------

Two things lost the held nets' patches. The ECO's own extraction, which
times the repair on the routed wires, re-encodes every wire of the database
it runs in and drops the router's patch rectangles, and the routing rounds
then detached and attached each held wire around the router. In the ECO's
own database after its extraction, ahb_haddr[1] is one path with no patch.
Both causes are gone from the result now:

* The ECO writes the routed database as a DEF before it extracts anything
  (``6_eco_before.def``). After its edits and the incremental global route it
  writes its own DEF, in which every net that it did not touch keeps its entry
  of the routed database, with the guides and its database beside it.
* Each routing round runs in a scratch session read from that DEF. Every
  other net is made special there, with special wires of its exact shapes
  (the wire's segments and vias, and the patches from its DEF entry), the
  nets to route get their guides, and ``detailed_route`` runs with the flow's
  arguments and four passes. The routed nets' entries of the scratch DEF
  then replace theirs in the ECO's DEF. Nets left in a violation lose their
  wiring there and go to the next round, as before.
* The last session reads the ECO's database, encodes every net's wire anew
  from its entry in the spliced DEF, restores the fillers, and writes
  ``6_1_fill.odb`` for the final report and the GDS. It first writes the
  database as a DEF and stops (FLW-1016) unless every net that was not routed
  again has exactly its entry of the routed database, the supply nets their
  wiring, and every routed net its spliced entry.

A first version read the spliced DEF into a new database. That database
lost the module hierarchy, the final report's SPEF then named nets that its
timing could not find (STA-1650, past its limit of 1,000 messages), and the
flow read -31.8 ps of hold at FF. Reading back into the ECO's own database keeps the hierarchy.
The encoding was tried first on the sixth run's routed database alone: all
33,794 routed nets, encoded from the run's own DEF and written again, gave the
same entries, in 12 s.

The ECO now also repairs slew before hold, with 5% of margin
(``repair_design``). The scratch session also gets the flow's routing layers
(M2 to M7), which a database read from a DEF lacks: without them the slew
buffer's output net took M8, and signoff's routing check failed on it
(``top_layer``). On the sixth run's routed database, on four threads
(``make BUILD=... ECO_ROUTED= top-eco``, 9 minutes 14 s in all)::

    [INFO FLW-0971] before: 0 setup and 1 hold violations
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0971] after: 0 setup and 0 hold violations
    [INFO FLW-0974] 16 nets to route again
    [INFO FLW-0979] 16 nets to route, 33786 held as special wires
    [INFO FLW-0975] 1 detailed routing violations
    [INFO FLW-0987] round 1 left 2 nets for the next
    [INFO FLW-0979] 2 nets to route, 33800 held as special wires
    [INFO FLW-0975] 0 detailed routing violations
    [INFO FLW-0980] 17 nets routed again in 2 rounds
    [INFO FLW-1021] 33831 nets wired from .../a0/6_eco_groute.def
    [INFO FLW-0978] 85609 of 85622 fillers restored
    [INFO FLW-1017] 33814 held nets and the supply nets' wiring as in .../a0/6_eco_before.def, 17 routed nets as in .../a0/6_eco_groute.def

The two slew buffers drive the D pins of u_staging/local_beat[248] and [255].
The violation left after the first round was an M2 short between
u_scalar/u_divide/_0193_, which the ECO routed, and the held net
u_scalar/u_divide/_0832_, so the second round routed both. The final
report's DEF of the ECO and the sixth run's own share 33,814 identical net
entries. The 9 that differ are the nets that the ECO routed again, and 8
nets are new. The held net ahb_haddr[1] keeps its 13 paths and 2 patches.
With the M4 patch of ahb_haddr[1] taken out of a copy of the spliced DEF,
the last session stopped as it should::

    [ERROR FLW-1016] 1 of 33814 held nets differ from .../a0bad/6_eco_before.def: {ahb_haddr[1]}

Each session's time on four threads: the ECO with its extraction and
repair 1 min 34 s, the first round 3 min 17 s, the second 28 s, the read-back
27 s, the final report 3 min 15 s and the GDS about 25 s.

signoff's routing, LVS and timing groups on the result (``signoff run
signoff/are_top.toml --only routing,lvs,timing -D results=... -j 4``, 7
minutes)::

    PASS  lvs          7 of 7 items passed, 215 s
    FAIL  routing      5 of 6 items passed, 384 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_issue/_0087_ and u_issue/_0507_ at 234.858 171.927 um
    figures: ... setup_slack_ns=0.01359 hold_slack_ns=0.004045 ...

Slack and electrical failed only on their pending rows, under which nothing
fails any more.

=========================== ============================ ==============================
Check                       Sixth run                    Hold ECO, held nets kept
=========================== ============================ ==============================
hold, func and shift        -1.25 ps at FF, -1.1 at SS   +4.0 ps at FF, +10.7 at SS
setup, SS                   +12.0 ps                     +13.6 ps
slew over 320 ps, SS        2 pins, 326 ps               none; worst 292.9 ps
routing check               pass                         1 Corner_Spacing marker on M2
LVS                         pass                         pass
cells added                 .                            8 (2 slew, 6 hold buffers)
nets routed again           .                            17 of 33,831
held nets unchanged         .                            33,814
=========================== ============================ ==============================

The one routing marker lies between u_issue/_0087_, which the ECO routed,
and the held u_issue/_0507_: the router's patch at the end of _0087_'s M2
wire ends 8 nm in x and 18 nm in y from the corner of _0507_'s wire. The
router in the scratch session did not report it, so no round took the two
nets again. Whether it checks corner spacing against special wires has not
been traced. The earlier trial that read the DEF into a new database had
the same marker.

Checker after the read-back
---------------------------

The read-back session now runs the router's own checker
(``drt::check_drc``) on the layout that it has just wired, in windows around
the routed nets. Each window is a routed net's wire box grown by 1 um, and
overlapping windows are joined. A bare check reports false markers at the
edges of its tiles, which are seven gcells (3.99 um) wide: in the windows of
this ECO it found 88 markers, and 87 of them lay on a tile edge. A marker
therefore counts only if a second check, with the gcell grid shifted by half
a tile and a window around the marker, finds it again. Every signal net in
a marker that counts, held or not, loses its wire in the ECO's DEF and goes
to one more routing round, and a held net routed again is named in the log
and counted with the routed nets. The ECO stops (FLW-1027) if such markers
are left after the sixth round, and ``make top-eco`` allows twelve sessions
for rounds and read-backs.

On the same copy of the sixth run, on four threads (``make
BUILD=build/eco_route/flow NUM_CORES=4 ECO_ROUTED= top-eco``, 13 min 18 s
with the final report and the GDS)::

    [INFO FLW-0980] 17 nets routed again in 2 rounds, 1 of them held nets
    [INFO FLW-1024] 1 markers of the router's checker around 17 routed nets in 3 windows (88 found, 87 only at a tile's edge)
    [INFO FLW-1029] held net u_issue/_0507_ routed again
    [INFO FLW-1028] 2 nets in markers of the router's checker go to round 3
    [INFO FLW-0979] 2 nets to route, 33800 held as special wires
    [INFO FLW-0975] 0 detailed routing violations
    [INFO FLW-0980] 18 nets routed again in 3 rounds, 2 of them held nets
    [INFO FLW-1024] 0 markers of the router's checker around 18 routed nets in 3 windows (87 found, 87 only at a tile's edge)
    [INFO FLW-1017] 33813 held nets and the supply nets' wiring as in .../a0/6_eco_before.def, 18 routed nets as in .../a0/6_eco_groute.def

The marker that counted was signoff's (``Corner Spacing on M2 at 234.856
171.918 234.859 171.936: net:u_issue/_0087_ net:u_issue/_0507_``). In the
third round _0087_ took another path and _0507_ came back with its old
wiring, so the final DEF shares 33,814 net entries with the sixth run's
own, as before, and differs in the 9 nets that the first two rounds routed.
Each read-back with its check took about 1 min 45 s, of which the check
took about 100 s, and the third round 40 s.

signoff on the result (``signoff run signoff/are_top.toml --only
routing,lvs,timing,equiv,placement,grid,antenna -D results=... --out
build/signoff/eco_route2 -j 4``, 6 min 29 s)::

    PASS  routing      6 of 6 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    FAIL  slack        39 of 40 items passed, 160 s
            fail pending/*: nothing fails under the pending row are_top:slack: remove the row
    FAIL  electrical   13 of 14 items passed, 160 s
            fail pending/*: nothing fails under the pending row are_top:electrical: remove the row

Parasitics, corners, clocks, constrained, exceptions and sdc passed. signoff's
drc alone on the same result (``--only drc --out build/signoff/eco_route2_drc
-j 4``, 28 min)::

    PASS  drc          3 of 3 items passed, 1695 s
            note: the deck ran on 177 of the die's 882 windows; --seed draws others

Whether those windows hold the routed nets was not looked up.

=========================== ============== ======================== ========================
Check                       Sixth run      Held nets kept           With the checker
=========================== ============== ======================== ========================
hold, func, FF              -1.25 ps       +4.0 ps                  +4.0 ps
hold, func, SS              -1.1 ps        +10.7 ps                 +10.7 ps
setup, func, SS             +12.0 ps       +13.6 ps                 +13.6 ps
slew over 320 ps, SS        2 pins, 326 ps none, worst 292.9 ps     none, worst 292.9 ps
routing check               pass           1 Corner_Spacing on M2   pass
LVS                         pass           pass                     pass
equivalence                 pass           not run                  pass
DRC (177 of 882 windows)    pass           not run                  pass
placement, grid             pass           not run                  pass
nets routed again           .              17 of 33,831             18 of 33,831
held nets routed again      .              1                        2
held nets unchanged         .              33,814                   33,813
=========================== ============== ======================== ========================

The check was seen to fail on a bad input. In a copy of the ECO's spliced
DEF, one M2 segment of u_issue/_0087_ was moved up one track (y = 171.945
to 171.981 um), and the state was set past the sixth round. The read-back
stopped::

    [INFO FLW-1024] 1 markers of the router's checker around 18 routed nets in 3 windows (88 found, 87 only at a tile's edge)
    [ERROR FLW-1027] 1 markers of the router's checker left after the last round on 1 nets: u_issue/_0087_

with ``Short on M2 at 234.324 171.981 234.666 171.99: net:VDD net:u_issue/_0087_``
in its report. The supply net is left out of the nets to route again.

The check covers only the windows of the routed nets. A marker between
two held nets elsewhere is not looked for, since those wires are the routed
database's, which passed signoff's routing check. The shifted second check
rests on the tile width seen in the markers (false markers lie on multiples
of 3.99 um), not on the router's source. The gate-level simulation, the
flat timing scripts and the B0 ECO have not run with the check yet.

The first attempt of the seventh run routed (detailed routing took 88
minutes, to 0 violations) and then stopped in its final report::

    [WARNING PSM-0039] Unconnected instance u_staging/u_stage_rf1/u_regfile/VDD at location (33.600um, 189.552um).
    [WARNING PSM-0039] Unconnected instance u_link_rx/u_rx_rf0/u_regfile/VDD at location (355.220um, 189.552um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

A register file's macro grid replaces the strip's M5 and M6 straps over the
macro, and four of the eight had no VDD strap of the 10.8 um M7 grid across
their 8.4 um, so their straps reached nothing. The macro grid now has its
own M7 straps every 3.6 um, joined to the M8 mesh. The grid was built again
on that attempt's placement (a scratch session, with the channels' M1 to M4
obstructions taken out first, as they come after the grid in the flow):
no unconnected instance, and signoff's solver with the new bump plan and the
sixth run's instance power read 0.89% on VDD and 0.95% on VSS. The grid's
connectivity had not been checked before the first attempt: check_power_grid
on the floorplan fails on the unplaced cells, and the flow checks it first in
its final report.

Checker at the B0 ECO's size
----------------------------

The B0 ECO routes 1,130 nets, and their wire boxes, grown by 1 um, join into
a single window of 205.6 by 66.2 um over the north strip, about 870 of the
checker's tiles. The read-back checked that window in one ``drt::check_drc``
call, and the kernel stopped the session at about 28 GB. Calls on the
B0 ECO's routed layout (the third trial's ``6_1_fill.odb``) on three threads
show where the memory goes:

=============================== ========== ===============
Box of one call                 Time       Peak memory
=============================== ========== ===============
a point (the design read in)    2.4 s      0.73 GB
1 tile                          3.5 s      1.06 GB
4 x 4 tiles                     11 to 13 s 2.5 GB
6 x 6 tiles, four in turn       7 to 25 s  4.0 to 4.36 GB
8 x 8 tiles                     32 s       5.8 GB
11 x 11 tiles (40 x 40 um)      43 s       7.5 GB
=============================== ========== ===============

The design and its guides take under 1 GB. The rest grows with the tiles of
the call, at roughly 55 to 110 MB a tile, and is held until the call ends; the
next call reuses it, since four calls of 36 tiles in one session peaked within
0.4 GB of the first. A call of 870 tiles would need far more than the
machine's free memory. The thread count was not varied.

Each window is now cut along the checker's tile lines into pieces of at most
6 by 6 tiles, and each piece is a call of its own. The pieces cover the
window exactly, with the same tiles, and the read-back logs the pieces and
the session's peak memory. The B0 ECO was run again on a copy of the sixth
run with make's rules (``make BUILD=build/eco_route3/flow NUM_CORES=3
ECO_ROUTED= top-b0``, A0 taken as the sixth run's database, as in the B0
trials). The first round routed the 1,130 nets clean, as before, and the
read-back then found exactly the 19 markers of signoff's routing check on the
third trial, 18 on M3 and 1 on M2::

    [INFO FLW-1031] 1 windows checked in 40 pieces
    [INFO FLW-1031] 65 windows checked in 71 pieces
    [INFO FLW-1024] 19 markers of the router's checker around 1130 routed nets in 1 windows (242 found, 223 only at a tile's edge)
    [INFO FLW-1030] peak memory 4863 MB after the router's checker
    [INFO FLW-1028] 36 nets in markers of the router's checker go to round 2

The 18 held nets among them are named in the log. Round 2 left one M2
spacing violation against the held u_issue/_0014_, and round 3 routed both
nets clean. The second read-back found 6 new Corner_Spacing markers (5 on
M3, 1 on M2), all between nets of rounds 2 and 3 and held neighbours::

    [INFO FLW-1031] 1 windows checked in 77 pieces
    [INFO FLW-1024] 6 markers of the router's checker around 1149 routed nets in 1 windows (260 found, 254 only at a tile's edge)
    [INFO FLW-1030] peak memory 4762 MB after the router's checker
    [INFO FLW-1028] 10 nets in markers of the router's checker go to round 4

Round 4 routed the 10 nets clean, and the third read-back found 4 markers,
again all new, which sent 7 nets to round 5::

    [INFO FLW-1024] 4 markers of the router's checker around 1154 routed nets in 1 windows (258 found, 254 only at a tile's edge)
    [INFO FLW-1030] peak memory 4731 MB after the router's checker
    [INFO FLW-1028] 7 nets in markers of the router's checker go to round 5

Round 5 left 2 nets, one of them the held net8261, round 6 routed them
clean, and the last read-back stopped the ECO after 64 minutes in all::

    [INFO FLW-0980] 1157 nets routed again in 6 rounds, 27 of them held nets
    [INFO FLW-1024] 4 markers of the router's checker around 1157 routed nets in 1 windows (258 found, 254 only at a tile's edge)
    [INFO FLW-1030] peak memory 4759 MB after the router's checker
    [ERROR FLW-1027] 4 markers of the router's checker left after the last round on 7 nets: net8260 net8261 net1500 net8259 u_issue/_0014_ u_issue/_0647_ u_issue/_0902_

All four are Corner_Spacing markers around x = 149 to 157 um, y = 188 to
191 um, near the u_issue nets of rounds 2 to 6. The ECO wrote no result, so
signoff was not run on it.

=============================== ============================ ============================
Session, three threads          Before (one call a window)   Pieces of 6 x 6 tiles
=============================== ============================ ============================
read-back peak memory           over 28 GB, stopped          4.73 to 4.86 GB (four)
read-back time                  .                            8 min 22 s to 9 min 40 s
markers found on round 1        .                            19 of signoff's 19
ECO result                      none                         none, FLW-1027 after round 6
=============================== ============================ ============================

The ECO session took 3 min 15 s, the first round 8 min, later rounds 1 to
8 min, and each of the four read-backs 8 to 10 min, almost all of it in the
check, since its window covers every net routed so far.

The memory is bounded, but the B0 ECO does not finish. The scratch router
does not see corner spacing against the held wires, so each round leaves new
markers of that rule for the next read-back (19, 6, 4 and 4 after rounds 1, 3,
4 and 6), and the ECO stops (FLW-1027) when any remain after round 6. The
markers gather in one congested patch of the u_issue nets. A later read-back
could check only around the nets routed since the last check, which would
cut its time, but that has not been tried. The piece and whole-window
checks were not compared marker by marker on one box; the match with
signoff's 19 markers is the evidence that nothing is lost at the pieces'
edges.

Corner spacing against held wires
---------------------------------

Every marker that the read-backs found in the last B0 run is a corner spacing
marker between line ends on neighbouring tracks of M2 or M3, 18 nm apart and
offset by 0 to 8 nm along the track. The technology LEF gives those layers
18 nm of spacing and 20 nm between convex corners, and the scratch router
keeps the first against the held special wires but not the second. Two
ways around it were weighed and not taken:

* Growing every held special wire by the 2 nm between the two rules. At the
  36 nm pitch of M2 and M3 a wire on the next track lies exactly 18 nm from
  a held wire, so every such wire would violate plain spacing to the grown
  shape, and the router would lose the tracks beside every held wire.
  No shape added to a held wire can catch a line end within 8.7 nm of the
  corner without also catching a wire that runs past it on the next track.
* Writing the held nets as ordinary nets with FIXED wiring. On a copy of
  the sixth run's DEF with every other net FIXED and two nets to route,
  the router took every net into track assignment (148,954 vertical wires,
  against 292 in a B0 round with special wires), so it routes them all
  anew. The probe was stopped there.

The third way was tried: the read-back sent every signal net within 0.5 um
of a marker, held or not, with the marker's own nets to the next round, so
that the router would see every rule between the nets around the marker
(clock nets left out). Measured on the sixth run's wiring, the first check's
19 markers have 119 nets within 0.1 um, 494 within 0.5 um and 863 within
1 um. A held net that a round left in a violation got its held wiring back.
Each read-back after the first checked only the windows of the nets routed
since the last check, which the state now names.

The B0 ECO on the same copy of the sixth run as before, three threads
(``make BUILD=build/eco_route4/flow NUM_CORES=3 ECO_ROUTED= top-b0``, from a
copy of the repository)::

    [INFO FLW-0980] 1130 nets routed again in 1 rounds, 0 of them held nets
    [INFO FLW-1024] 19 markers of the router's checker around 1130 routed nets in 1 windows (242 found, 223 only at a tile's edge)
    [INFO FLW-1030] peak memory 4691 MB after the router's checker
    [INFO FLW-1032] 490 more nets within 0.5 um of the markers
    [INFO FLW-1028] 526 nets in markers of the router's checker go to round 2
    [INFO FLW-0979] 526 nets to route, 33270 held as special wires
    [INFO FLW-0975] 9 detailed routing violations
    [INFO FLW-0987] round 2 left 7 nets for the next
    [INFO FLW-0975] 1 detailed routing violations
    [INFO FLW-0987] round 3 left 1 nets for the next

The first read-back found signoff's 19 markers again, in 9 minutes. Round 2
routed the 526 nets in 20 min 40 s, with a peak of 12.3 GB, against 7 min for
the 1,130 nets of round 1. The one net left after round 3 was net7103, a held
net of the ring, with a cut spacing violation of its own on V5
(``Lef58CutSpacingTable`` at 120.96 157.73 um). Rounds 4 to 6 routed it to
the same violation, and round 6 stopped the ECO (FLW-976). The session of
round 6 was run again by hand with net7103's held wiring given back, and the
second read-back then stopped the ECO::

    [INFO FLW-1033] held net net7103 left in a violation keeps its held wiring
    [INFO FLW-0980] 1545 nets routed again in 6 rounds, 415 of them held nets
    [INFO FLW-1031] 1 windows checked in 119 pieces
    [INFO FLW-1031] 112 windows checked in 133 pieces
    [INFO FLW-1024] 119 markers of the router's checker around 529 routed nets in 1 windows (473 found, 354 only at a tile's edge)
    [ERROR FLW-1027] 119 markers of the router's checker left after the last round on 167 nets: ...

Of the 119 markers, 97 are corner spacing markers (74 on M3, 23 on M2)
between nets of rounds 2 to 6 and held wires, and the other 22 are shorts
and spacing markers of net7103's held wiring, whose place rounds 2 to 6 had
given to other nets. Releasing the neighbours multiplied the nets routed
against held wires, and five times as many markers came back as went in.
Giving a released net its wiring back is unsafe once others have been
routed through its place. Both changes were taken back. The check of the
fresh nets' windows stays, but the ring's long held nets joined their
windows into one box of 119 pieces, so the second read-back took 16 minutes
and saved nothing in this run. With only the marker's own nets in a round,
as in the run before, the fresh windows are small, but that has not been
run again.

================================ ========================== ==========================
B0 ECO, sixth run, three threads Marker nets only (before)  With the 0.5 um ring
================================ ========================== ==========================
markers at the first read-back   19                         19
nets in round 2                  36                         526
round 2 time                     .                          20 min 40 s, 12.3 GB
markers at the second read-back  6                          119 (97 corner spacing)
second read-back time            8 min 22 s to 9 min 40 s   16 min (fresh nets only)
ECO result                       FLW-1027 after round 6     FLW-1027 after round 6
================================ ========================== ==========================

The B0 ECO has no routed result yet, so signoff was not run on it, and the
corner spacing rule against held wires is still not kept in a round. Not
tried: a tighter ring (0.1 um, 119 nets for the 19 markers), windows built
from the routed wires' shapes rather than their boxes, and rounds of the
marker nets alone with the check of the fresh nets' windows.

Obstructions over corner spacing markers
----------------------------------------

On the seventh run the A0 ECO routed its 58 touched nets clean in the first
round, and the read-back's checker then found 18 Corner_Spacing markers, 13
on M3 and 5 on M2. In each one the line end of a routed wire lies 18 nm
beside the line end of a held wire on the next track, offset 0 to 8 nm
along it. Sending both nets of every marker to the next round left 9, 4, 2
and 2 markers after the later rounds, and the ECO stopped with FLW-1027.

The router has no setting that applies the corner rule to special or fixed
shapes (the options that ``help detailed_route`` lists set passes, layers
and pin access, not rules), so the rule is now brought to it as plain
spacing. A corner spacing marker with a routed net in it sends only that
net to the next round. An obstruction on the marker's layer covers the gap,
the held wire's end beside it and the gap beyond that end, grown by 4 nm,
in the scratch session of every later round. The router keeps 18 nm from
the obstruction, so the routed line end moves clear of both corners of the
held wire, and the held wire stays as it is. Obstructions are made after
the scratch session has read the ECO's DEF and are destroyed before it
writes its own, so neither the ECO's database nor its DEF contains them
(the final DEF's blockages are the routed run's). A marker whose
obstruction would come within 54 nm of a pin of its routed nets on the
marker's layer or the layers next to it, and every marker of another kind,
still sends every signal net in it, held or not.

A first version blocked the gap alone. Round 2 routed clean, but the second
read-back found 9 markers, three of them with the same held wires, whose
routed nets had moved to the track beyond the held wire's end and met its
other corner. The other six lay around u_clipped_out/net8363, a held net
routed again because its marker's routed net had a pin 36 nm away, on M1
under an M3 marker. That run was stopped in round 3. The version kept
blocks the gap beyond the held end as well, and looks only at pins on the
marker's layer and the layers next to it.

The A0 ECO on a copy of the seventh run's routed database, six threads
(``make BUILD=build/eco_route5/flow NUM_CORES=6 ECO_ROUTED= top-eco``)::

    [INFO FLW-0974] 58 nets to route again
    [INFO FLW-0975] 0 detailed routing violations
    [INFO FLW-1024] 18 markers of the router's checker around 58 routed nets in 5 windows (198 found, 180 only at a tile's edge)
    [INFO FLW-1035] Corner Spacing on M2 at 256276 163476 256279 163494 sends every net in it: u_clipped_out/_00667_ u_clipped_out/net14971
    [INFO FLW-1036] 12 obstructions over corner spacing markers added, 12 in all
    [INFO FLW-1028] 16 nets in markers of the router's checker go to round 2
    [INFO FLW-1034] 12 of 12 obstructions over corner spacing markers
    [INFO FLW-0975] 0 detailed routing violations
    [INFO FLW-0980] 64 nets routed again in 2 rounds, 6 of them held nets
    [INFO FLW-1024] 0 markers of the router's checker around 16 routed nets in 4 windows (167 found, 167 only at a tile's edge)
    [INFO FLW-1017] 33788 held nets and the supply nets' wiring as in .../a0/6_eco_before.def, 64 routed nets as in .../a0/6_eco_groute.def

Six markers sent their held nets as before: the five on M2, each within
28 nm of a routed net's pin, and one on M3 near net14976's pins. None of
the six held nets met a new marker. The ECO added 29 cells, 9 of them slew buffers.
It took 26 min 13 s in all: the ECO session 1 min 37 s, round 1 5 min 7 s,
the first read-back 6 min 2 s, round 2 4 min 6 s, the second read-back with
the held-net check 5 min 10 s, the final report 3 min 56 s and the GDS 15 s.
The read-backs peaked at 4.8 and 4.9 GB.

signoff on the result (``signoff run signoff/are_top.toml --only
routing,lvs,timing,electrical,equiv -D results=build/eco_route5/flow/results/asap7/are_top/a0
--out build/signoff/eco_route5 -j 6``, 5 min 14 s)::

    PASS  equiv        6 of 6 items passed, 62 s
    FAIL  electrical   13 of 14 items passed, 67 s
            fail pending/*: nothing fails under the pending row are_top:electrical: remove the row
    PASS  slack        39 of 39 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 236 s
    OPEN  clocks       14 of 16 items passed, 299 s
    PASS  routing      6 of 6 items passed, 313 s
    figures: wire_length_um=5.3284e+05 period_ns=1.25 setup_slack_ns=0.01741 hold_slack_ns=0.004363 ...

Parasitics, corners, exceptions, constrained and sdc passed. Clocks stays
open on its pending row, the clock-pin slew of 91.0 ps at TT at 18
registers, which the ECO does not touch.

=========================== ============================ ==============================
Check                       Seventh run                  A0 ECO with obstructions
=========================== ============================ ==============================
setup, func, SS             +19.6 ps                     +17.4 ps
hold, func, SS and FF       +16.0, +1.4 ps               +16.1, +4.4 ps
slew over 320 ps, SS        4 pins, 392.5 ps             none, worst 301.8 ps
clock-pin slew, TT          91.0 ps, 18 pins over        91.0 ps, 18 pins over
routing check               pass                         pass
LVS, equivalence            pass                         pass
markers after each round    .                            18, 0
nets routed again           .                            64 of 33,852
held nets routed again      .                            6
held nets unchanged         .                            33,788
=========================== ============================ ==============================

Not run on this result: signoff's drc, placement, grid and the rest of its
groups, the gate-level simulation and the flat timing scripts, so the flat
hold at scan_in[15] is not known here. The B0 ECO has not run with the
obstructions. The 4 nm margin and the 54 nm reach around pins were not
varied, and whether an obstruction nearer a pin would still leave the
router an access point was not tried. A marker whose held wire end is not
found next to its gap gets an obstruction over the gap alone.
