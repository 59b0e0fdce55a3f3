Trial synthesis
===============

Both levels were synthesized at full size with RESCALE_MULS = 2, hierarchically
(SYNTH_HIERARCHICAL = 1, every module kept), for the SS corner (CORNER = WC), with
LVT cells only, an empty ADDER_MAP_FILE, SYNTH_ARGS = -noabc and DFFHQx4 barred
(``make lane-synth``, ``make top-netlist``). The lane was synthesized from the
commit that added its RTL, the top from the commits that added the top level,
the scalar unit and the registers. Counts are of the netlist 1_2_yosys.v; the
lane is a black box at the top, and the SRAMs and register files are macros.

Counts
------

============================== ========= ========== ========= ============
Level                          Cells     Flops      Clock     Cell area
                                                    gates     (um2)
============================== ========= ========== ========= ============
are_lane                       30,607    3,213      19        3,588
are_top, own cells             20,768    6,596      33        3,242
all levels (4 lanes and top)   143,196   19,448     109       17,594
planned                        126,000
============================== ========= ========== ========= ============

The lane holds 4 fakeram_256x128 (5,618 um2 by their LEF) and the top 8
fakeregfile_128x64 (2,247 um2). Of the top's flops, 4 are the reset
synchronizers' DFFASRHQNx1, which stay plain flops.

Where the cells are
-------------------

=================================================== =========
Module                                              Cells
=================================================== =========
lane: eight FP32 adders (4 add, 4 sum of squares)   15,070
lane: two rescale multipliers                       8,905
lane: memory, pass, output, input and the rest      6,632
top: clipped output FIFO                            6,510
top: link receive                                   2,001
top: scalar unit with its adder, root and divider   6,278
top: staging, issue, transmit, AHB, run control     5,979
=================================================== =========

One rescale multiplier is 4,450 cells (534 um2), so each step of RESCALE_MULS
moves a lane by about that much and the whole engine by about 17,800.

Placed count and RESCALE_MULS
-----------------------------

The placed lane (runs/lane_trial_place.rst) has 30,349 cells: port buffering and
the resizer add about what timing-driven placement removes. Clock tree, hold and
timing repair come later, so the placed total is projected from the kit's notes:
about five hold buffers on each of the 556 SRAM inputs of a lane and the 1,152
register-file inputs of the top, 0.28 hold buffers a scan flop, one clock buffer
for 20 sinks, and 3% for timing repair.

============== ================ ================ ================
RESCALE_MULS   lane, placed     top, placed      all levels
============== ================ ================ ================
1              about 30,700     about 29,300     about 152,000
2              about 35,200     about 29,300     about 170,000
4              about 44,100     about 29,300     about 206,000
============== ================ ================ ================

RESCALE_MULS = 1 comes nearest the planned 126,000, and is still about 20% over
it, mostly at the top (its own cells are 15% over the planned 18,000 before
repair). These figures are estimates until the clock tree and hold repair have
run.

Choice
------

RESCALE_MULS was set to 1 in rtl/are_pkg.sv. The engine then rescales 4
elements a cycle, 4 for each multiplier, and LANE_LATENCY is 11. Both levels
were synthesized and placed again at that setting (``make lane-report
lane-abstract top-report``):

============================== ========= ========== =========================
Level                          Cells,    Cells,     Setup WNS at SS, placed
                               synthesis placed
============================== ========= ========== =========================
are_lane                       26,283    26,364     +95.5 ps
are_top, own cells             21,866    24,950     -17.1 ps
all levels (4 lanes and top)   127,000   130,406
============================== ========= ========== =========================

The top's own cells grew by 1,100 over the first count because the clipped
output FIFO follows LANE_LATENCY (14 entries in place of 12). The projection
above, with the clock tree and hold buffers still to come, puts the placed
total near 152,000.
