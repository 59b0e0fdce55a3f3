Release 1.1
===========

Release 1.1 adds the 900 MHz grade of A0 (are_lane_900mhz and
are_top_900mhz, Specification, 900 MHz speed grade) beside the three
configurations of release 1.0. This record gives its release runs, all at
commit 70a6280: one clean ``make signoff-900mhz`` for the grade and one
clean ``make signoff`` for the 1.0 configurations, each followed by
``signoff run --release`` at its levels in the same folder.

The two runs
------------

Two fresh clones of commit 70a6280 on the 15-core machine, each with an
empty build folder under /var/cache and an empty HOME: ``make signoff``
(1.0) started at 01:08 and ``make signoff-900mhz`` at 01:19. So that the
two detailed routes of the tops (about 20 GB each) never ran together, a
guard stopped the grade top's router process (SIGSTOP) while the 1.0 top's
was running and let it go on once that one ended: it was held 65 minutes
(01:58 to 03:03), which the grade's elapsed time below includes; nothing
else was touched. This is the arrangement of the clean runs at f072f93
(run record 900 MHz top).

1.0, ``make signoff``: exit 0 after 12,413 s (3 h 27 min). SIGNOFF PASS at
are_lane (28 passed), are_top (29) and are_top_b0 (30), each recorded;
every project script passed on A0 and on B0 (scan shift through 39 chains,
the reset simulation with 8 control outputs, flat timing in both modes at
SS and FF, the flat clock script at SS and FF, SLVT share and flat
utilization); and ``runs/signoff.csv`` came out unchanged by the three
records, so every recorded figure of the 1.0 levels is that of release 1.0
to the last digit. No figure of the 1.0 configurations moved: their flow
inputs are release 1.0's, and with ``GRADE`` empty the Makefile gives
release 1.0's commands (Design review, G2).

The grade, ``make signoff-900mhz``: exit 0 after 14,836 s (4 h 7 min, the
65 minutes of the guard included). SIGNOFF PASS at are_lane_900mhz (28
passed) and are_top_900mhz (29), each recorded, which wrote the grade's 34
rows into ``runs/signoff.csv``; every project script passed on the grade,
and the folder of failed own checks stayed empty. The top's tree step,
routing and ECO gave the figures of the ECO trial with 40 ps of setup
margin (run record 900 MHz top, Setup repair in the ECO) to the last
digit: the ECO found 4 setup and no hold violation, added 11 cells, resized
5 and moved 1, and its routing ended with no marker after 3 rounds (41
nets routed again, 5 of them held nets),
and left 0 setup and 0 hold violations in its view.

Release checks
--------------

``signoff run --release`` in each clone after its run, each with its own
``--out`` (build/signoff/<level>.release), the 1.0 tops with 4 threads
each side by side and then the lane with 6; the grade's two levels with 4
threads each side by side:

=================== ===================================================
Level               Verdict
=================== ===================================================
are_lane            SIGNOFF PASS (29 passed, record compared), 9 min
are_top (A0)        SIGNOFF PASS (30 passed, record compared), 42 min
are_top_b0          SIGNOFF PASS (31 passed, record compared), 42 min
are_lane_900mhz     SIGNOFF PASS (29 passed, record compared), 13 min
are_top_900mhz      SIGNOFF PASS (30 passed, record compared), 41 min
=================== ===================================================

Release 1.1 is therefore commit 70a6280, named by its commit (the
repository carries no tag). Its record, ``runs/signoff.csv`` with the
grade's rows, and these documents were committed after that commit.

The grade's figures
-------------------

From the grade's ``make signoff-900mhz`` above (signoff's report of each
level, and the project's scripts on the grade's final databases). Every
timing and power figure rests on the kit's typical-only SRAM and
register-file views, so it is an estimate.

================================  ======================  ==========================
Figure                            are_lane_900mhz         are_top_900mhz
================================  ======================  ==========================
setup at SS, TT, FF (func)        +41.2, +232.3, +265.8   +4.8, +125.5, +190.4 ps
                                  ps
setup at SS (shift)               +8,930.2 ps             +817.3 ps
hold at SS, TT, FF                +22.4, +16.0, +7.4 ps   +24.3, +12.8, +4.9 ps
flat timing, func                 .                       setup +4.76 ps at SS
                                                          (TNS 0), hold +4.91 ps at
                                                          FF
core_clk insertion, level         203 ps mean at SS,      415.8 ps mean at SS, skew
                                  skew 50.9 ps            85.7 ps
port-register skew                32.9 ps (55.55)         43.7 ps (55.55)
clock-pin slew at TT              20.8 ps                 35.8 ps
core_clk through the hierarchy    .                       373.7 to 459.5 ps at SS,
                                                          skew 85.7 ps; 226.0 to
                                                          298.9 ps at FF, skew 72.9
                                                          ps
SLVT share                        0.95% (285 of 30,157)   0.88% (292 of 33,294);
                                                          0.93% over all levels
placed cells                      30,157                  33,294
static IR drop                    0.37%                   1.00% (limit 2.0%)
flat utilization                  .                       52.64% at the frozen
                                                          outline
power at TT                       21.9 mW                 140.5 mW
DRC, LVS                          0, clean                0, clean
================================  ======================  ==========================

Figures that moved against the 1.0 A0 and lane of release 1.0, and why:
setup at SS is +4.8 ps against +20.0 ps at the top and +41.2 ps against
+97.4 ps in the lane, since the period is 139 ps shorter and the port
budgets shrink with it (Specification, 900 MHz speed grade); the top's mean
insertion at SS is 415.8 ps against 361 ps, from the grade's tree step,
whose balancing put three buffers ahead of the trees in this build (run
record 900 MHz top, Leaf spans bounded; Design review, G7 and G9); the
clock-pin slew at the top is 35.8 ps against 52.9 ps, from the leaves' spans
bounded at 40 um (G9); the top's placed cells are 33,294 against 32,560,
the lane's 30,157 against 29,944, and flat utilization 52.64% against
52.47%, from the repair and hold buffers at the shorter period (G6); IR
drop is 1.00% against 0.95% and power 140.5 mW against 132.8 mW at the top
(21.9 against 20.9 mW in the lane), from the higher clock rate; the lane's
SLVT share is 0.95% against 0.51%, from its repair at 1.111 ns.

Hand-off views
--------------

``make handoff-G900`` in the grade's release folder after its run (11
min 27 s, 2 threads) built the grade's views from its final databases (GDS,
LEF abstract, Liberty models at SS, TT and FF, netlists, SPEF by corner and
SDC by mode) and read every one back with no failure (Integration notes,
Hand-off views). core_clk's clock-tree paths written into the top's
models, measured on the views' netlists and parasitics from the top's
core_clk pin through the lanes without derates: 349.6 to 447.0 ps rising at
SS, 264.1 to 349.9 ps at TT and 215.0 to 295.3 ps at FF; fab_clk 107.3 to
147.2 ps at SS. The lane's models were held to the lane's own layout at
each corner and passed (161.4 to 222.9 ps rising at SS). As for A0,
``write_timing_model`` had written an inverted range at TT and FF (170.0
and 142.1 ps as the maximum), which the measured figures replaced.

``make handoff-A0 handoff-B0`` in the 1.0 release folder (22 min 46 s)
built and read back A0's and B0's views with no failure; core_clk's flat
range at SS came out as in the clean rebuild of release 1.0 (280.6 to
377.1 ps in A0, 282.9 to 377.9 ps in B0; Integration notes, Clock tree
latency).

The layout picture runs/top_900mhz_a0_route.png is the grade's routed top
after its ECO in this run (flow/scripts/picture.tcl on its final database,
the command of ``make GRADE=_900mhz a0-picture``, which was added after
the run and run by hand with that command's arguments).

CI's command (``.ci/run``) passed on a clean clone of commit 9650128 (this
record and the picture on release 1.1) with an empty HOME, in 8 min 33 s.
