Release run
===========

The release run of the last record (run record Top eighth run and the
release run) signed off the lane and A0, and left B0 one hold miss at FF,
-1.10 ps at lrx_data[27], that the B0 ECO could not see: it times every net
that it does not touch with A0's extraction, and that net had lost 5 fF of
coupling when the transmit nets beside it went to the north edge. This
record gives the step that closes it and the release run made with it:
one ``make signoff`` from a fresh clone with an empty build folder, at
commit 39f4002, in one invocation.

B0's hold step on its own extraction
------------------------------------

``make top-b0`` (mk/eco.mk) now runs, after the B0 ECO's routing, the A0
ECO's slew and hold step (flow/are_top/eco_hold.tcl, with the A0 ECO's
margins: 5 ps of slew margin, 5 ps of hold margin, 5 ps more at the lanes'
clock pins in that session alone) once more on B0's routed database, with
B0's SDC and a fresh extraction of B0's own wires, and then the ECO's
routing sessions for the nets it touched. It legalizes the cells it adds
among held cells, as in the A0 ECO; in this run it resized and moved no
cell, and added no flop or clock cell.

The step was first tried by hand on the last release run's B0 database, in
a flow variant of its own (the last record's final section). At commit
39f4002, ``make top-b0`` was then run in the last release run's folder,
which rebuilt B0 alone from that run's A0, and signoff's slack, clocks,
frozen and size checks (``--only``, so no sign-off) passed on the result.
The release run below gave the same step figures.

In the release run (log of the step, 6_0_eco_b0_hold)::

  worst slack max 25.29
  worst slack min -1.03
  [INFO FLW-0971] before: 0 setup and 1 hold violations
  [INFO RSZ-0046] Found 11 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  worst slack max 25.29
  worst slack min 5.04
  [INFO FLW-0971] after: 0 setup and 0 hold violations

The one violation is the miss that signoff found (-1.03 ps in the step's
own timing, -1.10 ps in signoff's); the other ten endpoints stood inside
the 5 ps margin on the fresh extraction. The routing sessions then routed
22 nets in one round, and after the checker's 2 markers 24 in two, 2 of
them held nets, with no marker left.

Where the 11 buffers stand (read from B0's final database; BUFx2 each):

============== ============== ================================================
Buffer         Place (um)     Between
============== ============== ================================================
hold14896      413.3, 172.0   lrx_data[27] and hold11657 (the miss)
hold14897-905  411.9 to 413.3 lrx_data[100], [105], [22], [65], [4], [52],
               169.8 to 184.9 [154], [31] and [41] and their first hold
                              buffers
hold14906      299.4, 171.7   u_staging/_0108_ and the scan input of
                              u_link_rx/peer_beat[40]
============== ============== ================================================

All 11 stand in the strip's east half, not in the west half where the B0
ECO's link repair stands: the receive link pins stay on the east edge in
B0, and a hold buffer can only stand on the path it delays, whose cells
are all in the east half (x = 299 to 414 um of 414.72). The step added 11
cells, so B0 changed 877 top cells (16 added, 1 resized, 860 moved) of its
1,500.

The release run
---------------

``make signoff`` at commit 39f4002 in a fresh clone of the repository, its
build folder empty, 3 h 48 min in one invocation (stage stamps): the lane
to its timing views in 26 minutes, the top's synthesis, floorplan,
placement, tree and global route in 13, its detailed routing in 89, the A0
ECO in 35, the B0 ECO with its hold step in 31; the lane's signoff run
beside the top's build, A0's beside the B0 ECO, then B0's, each with
``--record``, and the project's own scripts on A0 and B0. No stage failed,
and nothing was left in the run's list of failures.

=============== ============================================================
Level           Verdict
=============== ============================================================
are_lane        SIGNOFF PASS (28 passed), recorded
are_top (A0)    SIGNOFF PASS (29 passed), recorded
are_top_b0      SIGNOFF PASS (30 passed), recorded; frozen logic, ports,
                clock_tree and outline 0 changes each
A0 own scripts  scan shift (39 chains, 1,199 cycles), reset (8 control
                outputs), flat timing in both modes at SS and FF, flat
                clock at SS and FF, SLVT share and utilization: all pass
B0 own scripts  the same scripts on B0: all pass
=============== ============================================================

The lane's and A0's recorded figures in runs/signoff.csv are those of the
last release run to the last digit; the lane and the top through its A0
ECO come from unchanged inputs at a fixed thread count, and came out the
same.

signoff's frozen check of B0, as its report gives it::

  frozen logic pass 0 changes
  frozen ports pass 0 changes
  frozen clock_tree pass 0 changes
  frozen outline pass 0 changes

with cells_added 16, cells_removed 0, cells_resized 1, cells_moved 860 and
nets_rerouted 1,153 among its figures.

Figures (signoff's whole runs and the project's scripts on the same
databases; timing in ps; every timing and power figure rests on the kit's
typical-only SRAM and register-file views and is an estimate):

=========================== ======================== ========================
Check                       A0                       B0
=========================== ======================== ========================
setup func SS, TT, FF       +20.0, +171.6, +259.1    +24.6, +139.5, +184.6
setup shift SS, TT, FF      +914.6, +1,021.7,        +914.5, +1,021.5,
                            +1,081.1                 +1,081.1
TNS, every mode and corner  0                        0
hold func SS, TT, FF        +16.2, +9.0, +4.4        +19.3, +9.8, +4.6
hold shift FF               +4.4                     +4.6
clock latency, skew         360.9, 84.6              362.3, 85.6
port-register skew, SS      53.8 (limit 62.5)        52.8
clock-pin slew, TT          52.9 (limit 60)          49.2
signal slew at most, SS     296.6                    294.5
IR drop VDD, VSS            0.89%, 0.95%             0.89%, 0.95%
DRC, LVS, routing           0, clean, pass           0, clean, pass
placed cells at the top     32,560                   32,576
cells changed               109 added by the ECO     16 added, 1 resized,
                                                     860 moved (877)
power, TT                   132.8 mW                 132.4 mW
flat setup SS, hold FF      +20.0, +4.41             +24.6, +4.64
flat skew SS, FF            84.9, 67.9               85.6, 64.2
flat insertion at most      391.6                    394.7
SLVT top, all levels        0.89%, 0.59%             0.89%, 0.59%
flat utilization            52.47%                   52.47%
=========================== ======================== ========================

Setup is the worse of signoff's register and output items: B0's worst at
SS is the gout_ready path into a clipped output entry's clock gate enable,
which is A0's worst too (+20.0 ps there), and at TT and FF its ltx_valid
output (+139.5 and +184.6 ps; the gout_ready path has +176.3 and +264.1 ps).
B0's worst hold at FF is now lrx_data[29] to u_link_rx/capture_data_q[29]
D (+4.6 ps), and at SS the transmit data register's scan input from
u_issue (+19.3 ps); the scan input of u_link_rx/peer_beat[40], B0's worst
at SS in the last release run (+15.4 ps), now has the step's buffer.

B0's link paths, in OpenSTA on B0's final database and SPEF with B0's SDC
and the lane's view of the corner, one corner a session: the link inputs'
worst setup is +169.5 ps at SS and +285.0 ps at FF, their worst hold +28.0
ps and +4.6 ps; the link transmit outputs' worst setup is +59.5 ps at SS
and +184.6 ps at FF, their hold +162.0 and +83.1 ps.

The lane: setup +97.4 ps, hold +4.9 ps at FF, IR 0.41%, skew 35 ps,
clock-pin slew 20.4 ps, 29,944 placed cells, 72.9% utilization at the
frozen outline (54% at the trial floorplan, Design review R20), SLVT 0.51%.

Release bars, after the run, in the same folder at commit 39f4002, each in
an output folder of its own (``signoff run signoff/NAME.toml --release``):

=============== ============================================================
Level           Verdict
=============== ============================================================
are_lane        SIGNOFF PASS (29 passed, record compared)
are_top (A0)    SIGNOFF PASS (30 passed, record compared)
are_top_b0      SIGNOFF PASS (31 passed, record compared)
=============== ============================================================

Release 1.0 is therefore commit 39f4002, named by its commit (the
repository carries no tag).

Hand-off views: ``make handoff`` in the release run's build folder, after
the run, built and read back every view of A0 and B0 (Integration notes,
Hand-off views). The layout pictures runs/top_route.png and
runs/top_b0_route.png are of this run's A0 and B0 (flow/scripts/picture.tcl
on their final databases); A0's is the same file as the last release
run's.

CI's command (``.ci/run``) passed on a clean clone at commit 39f4002 with an
empty HOME, in 12 min 55 s, and at commit 48fe42e (the README after the
release) in 11 min 16 s.
