Grade baseline
==============

Before the grade's flow was run, release 1.0's final databases were timed at
the grade's period, with no optimization, to find what a 1.111 ns clock
breaks and where. The databases are those of a clean ``make signoff`` of the
1.0 configurations at commit 5c39fc5, whose flow inputs are the release's
(39f4002), so its lane and A0 are the release's. That run, from a fresh
clone with an empty build folder on a newly provisioned machine (5 h 10 min
beside the grade's runs), gave SIGNOFF PASS for are_lane, are_top and
are_top_b0, every project script passed on A0 and B0, and its ``--record``
left runs/signoff.csv unchanged, so every recorded figure of the three came
out the same to the last digit. Both were timed in OpenSTA
at SS with the grade's SDC (constraints/900mhz), its 5% derates, and the
final netlists and SPEF:

* the lane alone, in a session that reads the lane's 6_final.v and
  6_final.spef and constraints/900mhz/are_lane.sdc with
  constraints/func_scan_held.sdc;
* A0 flat through the lanes with the project's flat timing script
  (``FLAT_SDC=constraints/900mhz/are_top.sdc FLAT_MODE=func
  FLAT_CORNER=slow sta ... scripts/flat_timing.tcl``), each lane's SPEF
  read with ``-path``. That script times the functional mode with scan_en
  free, where signoff's functional mode holds it low.

Lane
----

::

  worst slack max -41.59
  tns max -387.15
  worst slack min 22.86

Of the 16 failing endpoints, 14 are in the rescale multiplier, from the
operand and scale registers into the middle, high and low partial-product
registers of its first stage (u_rescale/g_multiplier[0].u_mul/middle_1[26..31],
high_1[28..31], low_1[28..31]), and two in the add stage's alignment shift
(-3.2 and -2.0 ps). Hold keeps +22.9 ps at SS.

A0, flat
--------

Setup WNS -71.2 ps and TNS -15,610.7 ps; hold +16.2 ps. The 2,000 worst
endpoints sort into these classes:

====================================== ========= ========= ============
Class                                  Endpoints WNS (ps)  TNS (ps)
====================================== ========= ========= ============
scan_en to scan enables (SE)           534       -71.2     -13,520.8
gout_ready to clipped-output gates     42        -57.0     -1,074.0
lane multiplier, first stage           56        -41.6     -1,512.2
lane 0's out_valid to link transmit    9         -29.5     -105.9
lane add stage, alignment shift        8         -3.2      -20.6
sum-of-squares loop                    0
SRAM read                              0
link receive fan-out to the lanes      0
crossings to the south pins            0
other port paths                       0
====================================== ========= ========= ============

* scan_en: the tree to the scan enables of the clipped output's gates
  (224), the AHB registers (207), link transmit, scalar and staging. At 1.0
  it had 250 ps outside and met; at the grade it has 222 ps and 139 ps less
  period. signoff holds scan_en at 0 in the functional mode and at 1 in
  shift, so it times the tree in neither, but the flow repairs the functional
  mode with scan_en free and the flat script times it, so the grade's tree
  must meet 1.111 ns.
* gout_ready: every endpoint is the enable (ENA) of a copy of a clipped
  output entry's clock gate. The path runs from the west pin through the
  FIFO's output_free, pop and push terms into the entry gates, each copied
  for its local group of registers, so it carries the pin's wire, the
  logic and the fan-out, and ends at a gate whose clock arrives ahead of
  the registers it drives. It was A0's critical class at 1.0 too.
* lane multiplier: the lane's one class, 14 endpoints in each lane.
* out_valid to transmit: lane 0's output valid feeds the transmit data
  select of the cut-through path, across the strip to the transmit fence.

Both the lane's and A0's failures are setup alone; hold, which does not
depend on the period, keeps 1.0's margins. The classes that the
requirements name as risks, the sum-of-squares loop and the SRAM read, and
the link receive fan-out to the lanes, still meet at 1.111 ns.

Plan
----

Synthesis mapped the same netlist at 1,111 ps as at 1,250 (run record 900
MHz lane), so every fix is placement, the tree and repair, each at its
class. The lane's multiplier is left to repair with more setup margin. The
top's classes are left to the flow's repair at the grade's period, which
sizes and moves the gout_ready and out_valid paths and buffers the scan_en
tree, with the clock-tree plan of 1.0 rebuilt on the grade's lane views.
SLVT is allowed where repair needs it. The share was 0.51% in the lane and
0.89% at the top at 1.0, against the 28% cap, so no class needs a budget of
its own. What each class came to is in run record 900 MHz top.
