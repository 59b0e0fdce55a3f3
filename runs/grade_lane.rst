900 MHz lane
============

The 900 MHz grade's lane (``are_lane_900mhz``) is the 1.0 lane's flow with
the grade's constraints: core_clk at 1,111 ps and every lane port at 667 ps
outside (Specification, 900 MHz speed grade). RTL, outline, pins, macros,
grid, scan and the tree's settings are those of 1.0. Both runs were built
with ``make GRADE=_900mhz lane-abstract`` on 8 threads, in the grade's own
build folder.

Synthesis
---------

Synthesis maps with ABC's speed script and the period as its delay target
(``-D 1111``, against ``-D 1250`` at 1.0). The grade's netlist,
1_2_yosys.v, came out byte for byte the release lane's, so the mapping did
not depend on the target between the two periods and every change of the
grade is made by placement, the tree and repair.

First run
---------

The first run repaired setup with no margin, as the 1.0 lane does. It met
at global route by 0.01 ps in the flow's estimate and missed on the routed
lane by 1.35 ps at SS, in the rescale multiplier's middle stage::

  Startpoint: u_rescale/operands[6]$_DFF_P_
  Endpoint: u_rescale/g_multiplier[0].u_mul/middle_1[27]$_DFF_P_
  wns max -1.35
  tns max -3.20

That is the class in which the release lane misses at 1.111 ns (run record
Grade baseline): the multiplier's middle partial-product stage, 16
endpoints, -41.6 ps. Repair had brought it to the bound and no further, and
the routed wires took the last picoseconds.

Second run
----------

The second run repairs setup with 25 ps of margin (``LANE_GRADE_BACK`` in
the Makefile, applied only to the grade), from the clock tree on. Repair at
the tree stopped at +22.3 ps with 114 buffers and 11 resizes, and the
routed lane kept +41.2 ps, the figure signoff's own extraction gives too.

============== ============== ============== ============== ==============
Stage          First, setup   First, hold    Second, setup  Second, hold
============== ============== ============== ============== ==============
placement      -9.4 ps        +7.3 ps        -9.4 ps        +7.3 ps
global route   +0.01 ps       +15.0 ps       +20.8 ps       +15.0 ps
routed         -1.35 ps       +4.9 ps        +41.2 ps       +6.1 ps
cell area      3,812.6 um2                   3,816.9 um2
============== ============== ============== ============== ==============

Placement has ideal clocks. The margin cost 4.3 um2 of cell area (0.1%).

Signoff
-------

``signoff run signoff/are_lane_900mhz.toml -j 5`` on the second run passed
every check but power, ir and record. Power failed because the workload ran
the bench at its default period of 1.25 ns against the mode's 1.111 ns::

  fail period/core_clk: the workload test=workload runs core_clk at 1.25 ns,
  and the mode func signs it off at 1.111 ns; pass the bench that period in
  power.workload

and ir, which needs that power, could not run. Both grade configurations now
run the workload with ``+period_ns=1.111``, which the locked bench takes.
record fails on a configuration that has no recorded row yet; the release
run records it.

================================ ==================== ====================
Figure                           1.0 (release run)    Grade, second run
================================ ==================== ====================
period                           1.25 ns              1.111 ns
setup WNS at SS, TT, FF          +97.4, +330.1,       +41.2, +232.3,
                                 +361.0 ps            +265.8 ps
hold WNS at SS, TT, FF           +22.9, +14.6,        +22.4, +16.0,
                                 +4.9 ps              +7.4 ps
clock latency, skew              201, 35 ps           203, 51 ps
port-register skew (bound)       pass (62.5 ps)       32.9 ps (55.6 ps)
clock-pin slew at TT             20.4 ps              20.8 ps
placed cells                     29,944               30,157
cell area                                             3,761.9 um2
utilization                      72.9%                73.1%
DRC, LVS                         0, clean             0, clean
================================ ==================== ====================

Every timing and power figure rests on the kit's typical-only SRAM view, so
it is an estimate.
