Runs
====

Every run is at SS (0.63 V, 100 C) with the flow's SDC, 5% OCV, 10% on the
typical-only macro views and 37 ps of setup uncertainty. Slack is in ps, area
is placed standard-cell area in um2, and overflow is that of a global route of
the placed database. Placement rows have ideal clocks. From the clock tree on,
clocks are propagated, hold is the worst of the SS and FF corners, global
route rows use its parasitics, routed rows the extracted SPEF, and DRC is the
detailed router's violation count.

========= ============ ================ ======== ======= ======= ========== ===== ======= ==============================
Level     Outline (um) Stage reached    WNS      TNS     Hold    Overflow   DRC   Area    Record
========= ============ ================ ======== ======= ======= ========== ===== ======= ==============================
are_lane  (netlist)    synthesis        .        .       .       .          .     3,588   trial_synthesis.rst
are_top   (netlist)    synthesis        .        .       .       .          .     3,242   trial_synthesis.rst
are_lane  106.4x170.1  placement        +111.8   0       +7.4    0          .     3,896   lane_trial_place.rst
are_top   445.0x222.5  placement        -27.4    -320.5  +9.1    27,346     .     4,008   top_trial_place.rst
are_lane  112.1x161.2  placement        +98.7    0       +7.6    0          .     3,895   lane_trial_place.rst
are_top   466.6x233.3  placement        +41.2    0       +10.0   0          .     4,024   top_trial_place.rst
are_lane  112.1x161.2  placement        +95.5    0       +7.4    0          .     3,413   trial_synthesis.rst
are_top   466.6x233.3  placement        -17.1    -395.3  +7.8    0          .     4,311   trial_synthesis.rst
are_lane  112.1x161.2  global route     -0.3     -0.3    +15.0   0          .     3,807   lane_cts_route.rst
are_lane  112.1x161.2  global route     +3.4     0       +14.8   0          .     3,796   lane_cts_route.rst
are_lane  112.1x161.2  global route     +1.2     0       +14.8   0          .     3,796   lane_cts_route.rst
are_lane  112.1x161.2  routed, GDS      +37.0    0       +2.8    0          0     3,796   lane_cts_route.rst
are_top   466.6x233.3  clock tree       .        .       -85.7   .          .     .       top_clock_tree.rst
are_lane  99.4x135.0   placement        +103.0   0       +7.3    0          .     3,461   lane_frozen.rst
are_lane  99.4x135.0   global route     +0.5     0       +14.6   0          .     3,792   lane_frozen.rst
are_lane  99.4x135.0   routed, GDS      +20.5    0       +5.4    0          0     3,792   lane_frozen.rst
are_top   414.7x207.4  clock tree       .        .       .       .          .     .       top_clock_tree.rst
are_top   414.7x207.4  global route     +1.2     0       +4.1    0          .     5,157   top_clock_tree.rst
are_top   414.7x207.4  routed, GDS      -30.4    -419.9  -36.5   0          0     5,157   top_signoff.rst
are_top   414.7x207.4  global route     +0.2     0       +4.4    0          .     5,237   top_signoff.rst
are_top   414.7x207.4  routed, GDS      -47.5    -2107   -6.1    0          0     5,128   top_signoff.rst
are_top   414.7x207.4  global route     -3.2     .       +0.2    0          .     .       top_signoff.rst
are_top   414.7x207.4  routed, GDS      +2.4     0       -9.5    0          .     .       top_signoff.rst
are_top   414.7x207.4  global route     failed   .       .       .          .     .       top_closure.rst
are_top   414.7x207.4  global route     -14.2    -24.9   +5.0    0          .     .       top_closure.rst
are_top   414.7x207.4  global route     0        0       +5.0    0          .     .       top_closure.rst
are_top   414.7x207.4  routed, GDS      -16.7    -121    -4.3    0          0     .       top_closure.rst
are_top   414.7x207.4  global route     0        0       +10.0   0          .     .       top_closure.rst
are_top   414.7x207.4  routed, GDS      +12.0    0       -1.25   0          0     5,111   top_closure.rst
are_top   414.7x207.4  hold ECO         +12.0    0       +0.3    .          fail  .       top_closure.rst
are_top   414.7x207.4  hold ECO         +13.6    0       +4.0    .          0     5,112   top_closure.rst
are_top   414.7x207.4  global route     +10.2    0       +10.0   0          .     .       top_seventh.rst
are_top   414.7x207.4  routed, GDS      +19.6    0       +1.4    0          0     5,114   top_seventh.rst
are_top   414.7x207.4  hold ECO         failed   .       .       .          .     .       top_seventh.rst
are_top   414.7x207.4  hold ECO         +17.4    0       +4.4    .          0     5,118   top_seventh.rst
are_top   414.7x207.4  B0 ECO           +20.7    0       +4.9    .          0     5,118   top_seventh.rst
are_top   414.7x207.4  global route     +5.1     .       +10.0   .          .     .       top_eighth.rst
are_top   414.7x207.4  hold ECO         +20.0    0       +4.4    .          0     5,116   top_eighth.rst
are_top   414.7x207.4  B0 ECO           +24.6    0       -1.1    .          0     5,116   top_eighth.rst
are_top   414.7x207.4  hold ECO         +20.0    0       +4.4    .          0     5,116   release.rst
are_top   414.7x207.4  B0 ECO           +24.6    0       +4.6    .          0     5,117   release.rst
are_lane  99.4x135.0   routed, GDS      +22.1    0       +5.3    0          0     3,792   deck_windows.rst
are_top   414.7x207.4  global route     +11.2    0       +9.5    0          .     .       deck_windows.rst
are_top   414.7x207.4  hold ECO         +32.7    0       +5.5    .          0     5,144   deck_windows.rst
are_top   414.7x207.4  B0 ECO           +34.1    0       +5.9    .          0     5,144   deck_windows.rst
========= ============ ================ ======== ======= ======= ========== ===== ======= ==============================

The last two placement rows and every later row are at RESCALE_MULS = 1, the
others at 2. The top's worst placed path at one multiplier is the scan_en tree
into the scalar unit's adder (nine buffers deep), 17 ps short; its worst
register path has +40.6 ps.

The overflow of the first top run is from a 5-pass global route; the second
top run's figure is from the flow's 30 passes, after which the first run was
not routed again.

The top rows from the frozen outline on use the lanes' routed timing views.
The first routed top row is the flow's final report, whose lanes' clock nets
were read without parasitics; the second is signoff's whole run (setup and
hold at SS and FF, DRC from signoff's deck).

The third, fifth and sixth top runs' routed rows are signoff's figures (the
third from its timing groups alone); the hold ECO row is the flat timing
script's, and its DRC column stands for signoff's routing check, which failed
(run record Top closure). The second hold ECO row is signoff's, on the ECO
with the held nets kept and the router's checker after the read-back, and
its DRC column is signoff's routing check, which passed. The fifth run's
routed row also failed signoff's equivalence check on three registers (run
record Top closure). The fourth
run's first trial stopped in global route with RSZ-3009, and its second
trial's setup misses at global route are scan_en paths only, which signoff's
functional mode holds. Area was not recorded for these runs.

The seventh run's rows are the flow's estimate at global route and
signoff's whole run on the routed layout; its first hold ECO stopped on
corner-spacing markers after six routing rounds, and the second, with
obstructions at the markers, ended clean. The B0 row is signoff's whole run
of B0 on that A0 (run record Top seventh run).

The eighth run's rows are the release run's. Its global route row is the
estimate for the same tree on the same placement, judged in a trial before
the release run (the release run's placement and tree came out the same);
its hold ECO and B0 ECO rows are signoff's whole runs of A0 and B0, whose
DRC column is signoff's DRC deck.

The last two rows are the release run of 1.0's, one ``make signoff`` at
commit 39f4002 from an empty build folder (run record Release run): signoff's
whole runs of A0 and B0, B0 with the A0 ECO's hold step on its own
extraction; the DRC column is signoff's DRC deck.

The rows after them are the tree with the supply grid's strap pieces
removed and the detailed router's tip rule (run record Faults beyond
signoff's windows), from an empty build folder: the lane's flow report
after routing, whose DRC column is the router's, and the top's global
route (the flow's estimate).

900 MHz grade
-------------

The grade's runs, at its 1.111 ns period and with its SDC, as above. The
hold ECO rows are signoff's whole runs, whose DRC column is signoff's DRC
deck; the first ECO's was finished by hand (run record 900 MHz top).

=============== ================ ======== ======= ======= ========== ===== ======= ==================
Level           Stage reached    WNS      TNS     Hold    Overflow   DRC   Area    Record
=============== ================ ======== ======= ======= ========== ===== ======= ==================
are_lane        (1.0, timed)     -41.6    -387.2  +22.9   .          .     .       grade_baseline.rst
are_top (A0)    (1.0, flat)      -71.2    -15,611 +16.2   .          .     .       grade_baseline.rst
lane, grade     global route     +0.01    0       +15.0   0          .     3,813   grade_lane.rst
lane, grade     routed, GDS      -1.35    -3.2    +4.9    0          0     3,813   grade_lane.rst
lane, grade     global route     +20.8    0       +15.0   0          .     3,817   grade_lane.rst
lane, grade     routed, GDS      +41.2    0       +7.4    0          0     3,762   grade_lane.rst
top, grade      global route     +10.6    0       +3.5    0          .     5,267   grade_top.rst
top, grade      placement        -31.0    .       +8.4    .          .     4,476   grade_top.rst
top, grade      global route     +0.19    0       +8.0    0          .     5,245   grade_top.rst
top, grade      hold ECO         +19.6    0       +5.0    0          0     5,134   grade_top.rst
top, grade      hold ECO         +20.8    0       +5.0    0          0     5,137   grade_top.rst
top, grade      global route     -10.4    -110.4  +6.6    0          .     5,247   grade_top.rst
top, grade      hold ECO         failed   .       .       .          .     .       grade_top.rst
top, grade      hold ECO         +10.1    0       +4.2    0          0     5,134   grade_top.rst
top, grade      global route     +20.8    0       +9.5    0          .     .       grade_top.rst
top, grade      hold ECO         -16.3    -42.5   +4.9    0          0     5,170   grade_top.rst
top, grade      setup+hold ECO   -1.6     -1.6    +4.9    0          0     .       grade_top.rst
top, grade      setup+hold ECO   +4.8     0       +4.9    0          0     .       grade_top.rst
lane, grade     routed, GDS      +41.2    0       +7.4    0          0     3,762   release_1p1.rst
top, grade      setup+hold ECO   +4.8     0       +4.9    0          0     5,170   release_1p1.rst
lane, grade     routed, GDS      +42.6    0       +7.2    0          0     3,762   grade_top.rst
top, grade      global route     -4.6     -47.4   +7.3    0          .     5,310   grade_top.rst
lane, grade     routed, GDS      +42.6    0       +7.2    0          0     3,762   grade_top.rst
top, grade      global route     -4.6     -47.4   +7.3    0          .     5,310   grade_top.rst
top, grade      routed           +23.9    .       -4.0    0          0     .       grade_top.rst
=============== ================ ======== ======= ======= ========== ===== ======= ==================

The first two rows time release 1.0's databases at the grade's SDC with no
optimization. The first top row is the trial on the first grade lane. The
grade lane's routed rows are the flow's report, and the second one's
signoff run gave the same setup; its hold is signoff's worst (FF) and its
area signoff's cell area.

The last three top rows are the grade's tree rebuilt (commit 4c92e12): its
global route in the trial and the clean run alike (the flow's estimate;
the worst path is scan_en into an AHB register on fab_clk); the clean run's
hold ECO, stopped in routing; and signoff's whole run on the ECO continued
at 4f6f5ce, which failed only clock-pin slew (71.5 ps at TT against 60).

The four rows after them: the tree step with the leaf spans bounded
(15a0c02) at global route in a copy of the development folder (OpenSTA on
global-route parasitics, setup at SS and hold at FF of core_clk); signoff's
whole run of the clean run at f072f93, which failed only setup at SS; and
the two ECO trials with setup repair on that clean run's routed top, with
10 ps of margin (signoff's run) and 40 ps (signoff's run, every check but
record passing).

The last two rows are the release run of 1.1, one clean ``make
signoff-900mhz`` at commit 70a6280 (run record Release 1.1): signoff's
whole runs of the grade's lane and top, both at SIGNOFF PASS.

The two rows after them are the grade laid out again with the supply grid's
strap pieces removed and the detailed router's tip rule, from an empty grade
build folder (run record 900 MHz top, section The grade with the strap fix
and the tip rule): signoff's whole run of the lane, and the top's global
route (the flow's estimate). The top's hold ECO on it had not ended when
these rows were written.

The last three rows are the grade laid out again on a third machine from an
empty build folder (run record 900 MHz top, section The grade on a third
machine, its ECO routed in single steps): signoff's whole run of the lane,
the top's global route (the flow's estimate), both as in the two rows
before, and the routed top in the hold ECO's view before its edits (its
hold column counts the lanes' 10 ps margin).
