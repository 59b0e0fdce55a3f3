Top trial placement
===================

The top was taken through placement at 1.25 ns and 2.0 ns (``make top-place
top-report``) with the four lanes as hardened blocks from the placed lane's
abstract and slow timing view (ABSTRACT_SOURCE = 3_place, one corner a session).
Timing is at SS with the flow's SDC (constraints/are_top.sdc), ideal clocks,
5% OCV and 10% on the register-file view. Paths inside the lanes are the
lane's own (runs/lane_trial_place.rst) and are not seen here.

Floorplan
---------

The lanes stand R0 in a row, lane 0 west, on a band of 2.7 um of rows along
the south edge, with 5.4 um channels between them that the row halo leaves
without rows. The strip above holds the receive buffer's register files
against the north edge at the east end, the staging buffer's at the west end,
and the transmit registers in a fence at 40 to 55% of the width. Link pins are
on the east edge and stream pins on the west edge, both within the strip; the
scalar and AHB pins are on the south edge; the clocks are at the centre of the
north edge, scan and resets on its east half, and its west half is free.

Runs
----

======================== ==================== ====================
Figure                   444.96 x 222.48 um   466.56 x 233.28 um
======================== ==================== ====================
north strip              45.5 um              65.2 um
scan_en budget outside   500 ps               250 ps
placed cells             23,428               23,747
setup WNS                -27.4 ps             +41.2 ps
setup TNS                -320.5 ps            0
hold (ideal clocks)      +9.1 ps              +10.0 ps
global route overflow    27,346 (5 passes)    0 (30 passes)
flat utilization         not measured         41.1%
======================== ==================== ====================

First run: the strip of the plan
--------------------------------

The strip was 45.5 um, as sized for about 830 nets at its busiest cut. Its
worst paths all started at scan_en::

    -27.4      9      scan_en     u_run_control/groups_done_q[5]$_SDFFE_PP0P_/SE
    tns max -320.51

The tree from scan_en to 6,590 scan flops and the four lanes is nine buffers
deep across the die, and 500 ps outside left it too little. The scan_en budget
was set to 250 ps (20%), and the lane keeps 750 ps outside for its own scan_en
pin, which the top's 250 ps and its tree fit. scan_mode is held low by case
analysis in the functional mode, where it only selects the reset synchronizers'
bypass; its path into ahb_hreadyout missed by 164 ps at the floorplan before.

The placed netlist crosses the strip's busiest east-west cut (x = 260 um) with
1,428 nets, 1.7 times the plan's estimate: the lanes' 256 result nets, the
transmit registers' 256 nets to the east pins, the staging and receive slices,
the cut-through and the scan chains all pass there. At 60% of the M4 and M6
tracks that needs a strip of 65 um. The register-file columns are not the
limit: their cuts carry 551 and 578 nets, and M6 over them with the 11.9 um of
M4 above them carries about 950.

Second run: a strip of 65 um
----------------------------

The lane was made wider and lower at the same 54% (112.05 x 161.19 um) and the
die grown to 466.56 x 233.28 um, 2:1, for a strip of 65.2 um. Every path then
meets::

    worst slack max 41.16
    41.2       8      sc_out_ready  u_scalar/outstanding_group_q[0][10]$_DFFE_PP_/D
    63.7       15     u_scalar/sc_in_data_q[32]$_DFF_P_/QN  u_scalar/u_sqrt/radicand_q[1]$_SDFFCE_PN0P_/D

The worst input path is sc_out_ready from the south edge into the scalar unit's
next-state logic, 160 um up over the lanes on M7; the worst register path is
the start of the square root. The global route with the flow's 30 passes ends
with no overflow at 17% use (M4 30%, M6 28%, M2 22%)::

    Total          5382392        927197           17.23%             0 /  0 /  0

With 5 passes it left 25,575 overflow on M3 and M5, all on the 136 nets from the
south band that cross the lanes, which the first passes lay on layers the
lanes block; the longer search moves them to M7 by the ninth pass. The report
now uses the 30 passes of the flow's own global route.

The layout picture (runs/top_place.png) shows the clipped-output FIFO as the
largest block of the strip, west of the middle, the scalar, issue and register
logic east of the fence, the transmit registers spread thinly in the fence,
and the receive and staging logic around their register files.

Decisions
---------

- Fence: the global placer counts fixed objects from outside a region, such
  as the channels' placement blockages, into the region's area, and a fence of
  10.8 um in the north band made it diverge (GPL-0305). The fence spans the
  strip's height, and the lane channels are kept plain by the row halo
  (3.0 um) instead of blockages.
  Detailed placement and check_placement fail on regions in this OpenROAD
  release (DPL-0017, DPL-0400, a vector range error), so the region is removed
  after global placement; the registers stay where the placer put them, and
  the floorplan script holds them to 40 to 55% of the width.
- South pins: their buffers and registers need rows, so a band of rows runs
  under the lanes. The nets between the band and the strip cross the lanes on
  M7, where no repeater can stand, and are marked dont_touch after global
  placement (159 nets); sign-off judges their slew on the extracted wires.
- Synthesis: yosys-slang gives each black-boxed lane instance the lane's own
  parameters, localparams and genvars, which the netlist reader rejects on a
  macro, so a canonicalize hook removes them.

Open
----

- Flat utilization is 41.1% against the 52% at which the outline is to be
  frozen (``make check-floorplan-top`` misses it). At the counted sizes, a 2:1
  die at 52% with a 65 um strip leaves the lanes about 75% full.
- The lane abstract comes from the placed lane; its clock latency and the
  routed lane's views will differ.
- Not run yet: clock tree, hold repair, routing, the fast corner, the power grid
  against bumps and IR drop.
