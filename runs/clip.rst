Clipped-group count
===================

The clipped-group count (Specification, Clipped-group count) is built as a
functional ECO on A0's routed top after its hold ECO, the database that
``signoff/are_top.toml`` judges, and B0 is then built on the result by
release 1.0's B0 ECO. This record gives the development runs that decided
the ECO's steps, in A0's build folder of the clean ``make signoff`` at
commit 70a6280 (run record Release 1.1), whose A0 database it started from.

Reference netlist and cones
---------------------------

``make clip-netlist`` synthesizes the patched top with 1.0's script and
settings. Its netlist has 7,136 flops against A0's 7,112, the 24 new ones
alone differing in name: ``u_scalar/clipped[0..7]``,
``u_run_control/status_word[17..24]`` and
``u_ahb_regs/status_clipped_q[0..7]``. The changed registers are those 24,
the 17 bits of the status word that were there, its request, refresh and
busy flags (their next state compares the whole word) and bits 15 to 8 of
the AHB read data, 52 in all. Their fan-in cones in the reference netlist
hold 322 cells from 144 starts (register outputs and ports):

============================================ =====
Cone cells                                   Count
============================================ =====
copied into the database                     216
found there, the same function on the same   45
inputs (through buffers)
buffers, taken as wires                      61
============================================ =====

The 28 registers that were there all moved onto new cones, and 110 cells of
their old cones drove nothing any more and were swept. The new flops went
behind u_scalar/nonfinite, u_run_control/status_word[16] and
u_ahb_regs/status_nonfinite_q in their chains, on those registers' leaf
clock nets (clknet_leaf_35_core_clk_regs, clknet_leaf_2_core_clk_regs and
clknet_leaf_4_fab_clk). Setup and hold repair in the ECO's view added one
hold buffer, and the view showed no violation after it.

The released bench and the patch
--------------------------------

The patched bench (``eco/clipped_count_tb.patch``) was run once on the
released RTL with signoff's bench check: every one of the 12 runs failed,
each on a new check of STATUS bits 15 to 8, for example::

    run/test=workload: STATUS 00010001: clipped 0, below the 1 clipped groups among the 1 done
    run/test=ahb_errors: STATUS 00010000 at the end: clipped 0, expected 1

On the patched RTL the design, bench and coverage checks pass (99.8% of
lines and 99.3% of branches), and signoff's mutants check passes. Two hand
mutants of the changed lines survived the first version of the patch, a
STATUS bit 4 stuck at 0 in the fabric register and a count that saturates at
15; the run ``+test=ahb_errors +clip=many``, which drives the field to 130,
was added for them and fails on each.

Routing the ECO
---------------

=========== ============================================== ================================================
Trial       Change                                          Result
=========== ============================================== ================================================
1           1.0's ECO steps, as A0's hold ECO               431 nets routed clean in 8 rounds, then the
                                                            router's checker found 159 markers (50 shorts
                                                            on M2 between held wires and the new cells);
                                                            round 10, the bound, left violations on 5 nets
2           held nets with M1 or M2 wires over the new       896 nets; round 2 to round 10 left the same M3
            cells routed again from the first round          spacing to VDD and one M2 short, which 1.0's
            (553 nets)                                       steps cannot block
3           the grade's ECO steps for the rounds (30        the same short on M6 at the A1 pin of a gate
            rounds, supply spacing blocked, held nets        fed by clipped[7], placed 70 um from the scalar
            beside a repeated short rerouted)                unit towards run control, in rounds 10 to 26
4           each new gate placed among its own unit's       812 nets routed clean in 2 rounds; the checker's
            cells, at the anchors of the scalar unit,        corner spacing markers fell from 96 to 57, 37 and
            run control and the AHB registers                27, and round 30, the grade's bound, left 11
                                                            violations among run control's new gates
5           a free site either side of each copied gate      831 nets; no marker of the checker after 23
                                                            rounds (918 nets routed again, 87 of them held);
                                                            the final check of held wiring then stopped on
                                                            the 110 nets removed with the swept gates
=========== ============================================== ================================================

After trial 5 the check of held wiring leaves out the nets that the ECO
removed (flow/are_top_clip), and trial 5 was taken on from its last routing
round with that check, then through the hold step on its own extraction, the
final report and the GDS. That run had not ended when this record was
written, so signoff's runs of are_top_clip and are_top_b0_clip, the own
checks on them and B0's ECO are still to be made. The ECO on the A0 of
the AHB slave's reset change is recorded in run record AHB slave in a
fabric reset.

Trial 1's shorts come from the held wires: the router holds every wire that
the ECO leaves as a special wire, so a held M2 wire across a new cell's pins
is not reported until the checker reads the whole window. Routing those
nets again from the start removed every short from the checker's markers.
Trial 3's gate (an AOI21 fed by clipped[7]) had been placed at the
mean place of all cells on its nets, which lay half-way between the scalar
unit and run control, by the transmit fence; placed by its own
unit's cells, every gate of the count stands beside the unit that its
source names.

The ECO on the A0 with the strap fix and the tip rule
-----------------------------------------------------

``make signoff-clip`` on the A0 of run record Faults beyond signoff's
windows, in the same build folder, with the flow inputs of commit e769559.
The run started in the session before was ended by its stop, and this one
began again from the functional ECO; at nice 19, beside the grade's top
route, which had the cores first.

The functional ECO copied 332 cone cells (225 copied, 51 found in the
database, the rest buffers taken as wires), added the 24 registers and
moved 28 existing ones onto new cones, swept 100 cells and nets, and added
263 cells in all, with no setup or hold miss in its view (+34.32 and +5.49
ps). Its scratch rounds 1 and 2 left 19 and 16 nets, as in the run before;
round 2 added five obstructions over supply shapes in shorts (15 in all).
Round 3 went to the whole block's route with the 16 nets unrouted:

=====  ==================  ===========================================
Pass   Violations after    Time
=====  ==================  ===========================================
1      1,235               1 h 1 min
2      1,130               1 h 32 min
3      stopped at 90%      DRT-1231: pin u_clipped_out/gen_entry[3].
                           entry_q[230] SE has no access point
=====  ==================  ===========================================

The first pass's violations were metal spacing on M1 (346), M2 (600), M3
(39), M4 (92), M5 (17) and M6 (8), EOL on M2 and M3 (39), shorts (58),
eolKeepOut (22), cut spacing (6) and corner spacing (2).

Two diagnostic first passes, with the scripts in flow/probes, each stopped
once it had answered:

* on the round-3 database without the fillers (the ECO's database holds
  none before it restores them), the first pass stood at 481 violations at
  20%, as with them; the fillers are not the cause;
* on A0's routed top as the flow wrote it (5_route.odb, no ECO and no
  DEF read-back), with 11 of the same nets unrouted, the first pass stood
  at 436 violations at 20% and 490 at 30%.

A third, from the round-3 database's guides with the wires of all 34,305
signal nets destroyed (flow/probes/whole_destroy_all.tcl, 7 threads), left
19,290 violations after its first pass, about as many as the top's own
route (18,823), and had not ended when this section was written.

The router on a routed top thus routes the whole die again from its first
pass, with hundreds of violations to clear, as in the top's own route
(18,823 after its first pass and 2 h 52 min on 12 threads for A0 of that
record). The whole-block route of the grade's and the clip's ECO sessions
is a full detailed route in time, and it needs a way past DRT-1231 before
it can end. Neither clip revision has a finished layout; B0's ECO on it,
signoff's runs with the frozen checks and the project's checks have not
been made.

On the third machine
--------------------

The diagnostic from the guides alone (flow/probes/whole_destroy_all.tcl)
was ended by the stop of the session in its second pass, at 30% with
14,306 violations, so whether that route ends without DRT-1231 is not
known. On the third machine, whose build folder started empty, the probe
of run record 900 MHz top (section The grade on a third machine, its ECO
routed in single steps) showed that a pass of the router works through
every window of the die whether or not it routes there, and that in the
router's single steps a first pass in rip-up mode 3 routed the unrouted
nets and a second in mode 0 cleared its violations, with the rest of the
wiring nearly as it was (115 of 30,561 nets with other wiring on the
grade's lane), where the router's own
schedule follows it with passes that took 1 h 32 min on the whole top. The
clip revisions' routing sessions run the grade's (mk/eco_clip.mk), so they
now route the ECO's nets on the whole block from round 1 in those single
steps, on 14 threads, and send the net of a DRT-1231 pin into the next
session.

A0's lane and top were built there beside the grade at nice 19 with the
flow inputs of commit c91c091: the lane to its views, the top through its
global route. The top's detailed route was stopped in its first pass to
give the grade's route the cores, so neither A0's ECO nor the clip ECO ran
on that machine, and neither clip revision has a finished layout.
