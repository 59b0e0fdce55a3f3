==========================
Torrent-ARE design review
==========================

The plan was reviewed against the requirements by readers who had no part in
it, each working concrete cases through it. Findings R1 to R18 come from that
review, and cases C1 to C4 from a second reading of the plan. Findings R19 and
R20 come from the trial placement of the top and change the floorplan, and R21
and R22 from the top's first clock trees. Findings R23 to R31 come from a
review of the repeater rows in the lane channels, the south pins under them and
the balanced top clock tree. Their figures were read on the placed and
clock-tree databases of the fourth top run with placement parasitics, so they
are estimates until that run is routed and extracted. Rows G1 to G10 concern
the 900 MHz speed grade and how it is built beside release 1.0. Rows CC1 to
CC5 come from a reading of the plan for the clipped-group count, its locked
limits, the specification, interface and RTL of the scalar unit, run control
and AHB registers, and the B0 ECO, with the count worked through ordinary
runs, starts, each reset alone, a read in the capture cycle and discarded,
duplicate and nonfinite sums. That reading found no fault in the count's
logic. Cases C5 and C6 come from a reading of the AHB slave's reset behaviour
against AMBA AHB-Lite, section Reset, on a bus with other slaves and on one
where this slave alone drives HREADY, and case C7 from a reading of its ERROR
response against AMBA AHB-Lite, section ERROR response, with a fabric reset
asserted in each of its cycles. Each
row gives the failing case, its severity, the change that it made to the
design or the reason for none, and the test or run that covers it. Testbench
runs are named by their plusarg, directed cases by their identifier in the
Specification, section Directed cases, and signoff checks by their name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four lanes of 100 x 178 um fill 400 of the 410 um die width before the
       channels, the 33.6 um register files do not fit a 27 um strip, and the
       strip's busiest cut has about 714 nets for about 684 usable M4 and M6
       tracks.
     - high
     - SRAMs in a row along each lane's south edge, so lane height is free.
       Strip sized from its busiest cut. Forwarded all-gather beats reach gout
       through the lanes, which removes 256 crossing nets. Counting each lane
       at its outline for the 52% was not taken, because the requirement counts
       cells and macros and the top would be left at about 7%.
     - trial floorplan and global route records of both levels,
       the utilization script, signoff placement and routing
   * - R2
     - With N = 2 the global sum of g+1 can return near cycle 1,300 while engine 0
       rescales g from about cycle 3,080 to 5,130, so one scale register
       clips part of g with the scale of g+1. N = 4 at p = 2 fails the same way.
     - high
     - one scale register for each half, written by group number, and a
       wait of the whole all-gather for its own half's scale
     - ``+test=ring4_short_scalar`` with case I2, ``murphi/issue.m`` (the
       variant with one scale register fails)
   * - R3
     - With N = 3 at p = 0, gin stalls near the end of the last reduce-scatter chunk.
       The last lane beat issues at t and the first all-gather beat cuts
       through at t+1, reaches ltx first, and engine 1 stores a BF16 beat in
       its FP32 shard.
     - high
     - a cut-through beat issues only while no lane beat for ltx is between
       the issue unit and the transmit register, counted from issue to the
       transmit register
     - ``murphi/issue.m`` (the variant without the wait fails),
       ``+test=ring3_turn`` with case I1
   * - R4
     - A transmit counter that starts at 0 and waits for initial credits hangs
       RS0 when the upstream engine leaves reset 200 cycles late. A lone core
       reset leaves the upstream engine with 256 credits for 128 entries, or 0
       if the counter wraps.
     - high
     - counter reset to ``RX_DEPTH`` with no initial credits. Both ends of a
       link reset together, software starts every engine after all are out of
       reset, a lone core reset needs the ring reset, and a credit returns for
       every beat that leaves the receive path.
     - ``murphi/link.m`` (the lone reset, short reset and early drop variants
       fail), ``+test=reset_core`` and ``+test=reset_both`` with cases L3 and
       L4, case L5
   * - R5
     - With the phase flipped only at a reduce-scatter start, G = 2 rescales
       AG1 from half 0 again and G = 1 reads half 1, which was never written.
     - medium
     - the phase flips at every group boundary and before the last all-gather
     - ``+test=groups1``, ``+test=groups2`` with case I3, ``+test=workload``
       (G of at least 3), ``murphi/issue.m`` (the variant fails)
   * - R6
     - After a lone core reset the core's configuration copies return to reset
       values while AHB reads the written ones. A status read right after a
       start sees busy at 0 for three or four fabric cycles.
     - medium
     - snapshot of the configuration at each start, busy from the start write,
       ERROR for a configuration write while busy
     - ``+test=reset_core`` (core reset between configuration and start),
       ``+test=ahb_errors`` (status read right after a start)
   * - R7
     - core_rst_n falls in a cycle with gin_valid and gin_ready high. The
       registered ready holds 1 until the next edge, so the source counts a
       beat that the reset drops. HREADYOUT under fab_rst_n does the same.
     - medium
     - every ready and valid output ANDed with its domain's synchronized reset
     - ``+test=reset_core``, ``+test=reset_fab``, ``+test=reset_both`` (no
       transfer at or after the first edge after the assertion)
   * - R8
     - A clipped output FIFO as deep as the issue-to-output latency L runs at
       L / (L+1) of full rate, 14.5 elements a cycle for L = 10 at four
       multipliers.
     - medium
     - the clipped output FIFO holds the whole reservation loop, issue to
       release, ``LANE_LATENCY`` + 3 = 14 entries before the output register
     - ``+test=workload`` figures with gout_ready high, signoff goals
   * - R9
     - Handling chunks in increasing q leaves each link idle for one chunk time
       in each phase. With N = 2 the reduce-scatter takes about 1,030 cycles
       rather than 512.
     - medium
     - none. The proposed order, each engine first taking its own chunk,
       deadlocks with a 128-beat receive buffer. The idle time is kept and
       stated, and the per-chunk rates still meet their targets.
     - ``murphi/link.m`` (the own chunk first variant fails), case L1,
       ``+test=workload`` figures
   * - R10
     - Signoff adds 3 mW a macro to the Liberty power. Each register file
       clock pin takes about 4.3 mW at 800 MHz, and each lane SRAM about
       2.15 mW from its clock whether accessed or not.
     - medium
     - each macro clock gated by its enable inside its wrapper, and the IR
       split held against the power that signoff measures
     - signoff power and ir at both levels
   * - R11
     - Sizing RESCALE_MULS from synthesis counts misses the 2 to 5 hold
       buffers on each of the 2,208 lane and 640 register-file macro inputs,
       5,700 cells or more.
     - medium
     - the parameter is set from the expected placed count, about 152,000
       cells at 1, 170,000 at 2 and 206,000 at 4, so it is 1. Fixing it at 2
       was not taken, because the requirements name it as the sizing parameter.
     - trial synthesis and placement records, signoff size
   * - R12
     - max_norm = eps = 0 with an all-zero group gives 0/0.
     - lesser
     - minNum, so a NaN quotient gives a scale of 1
     - ``+test=nonfinite``, reference model
   * - R13
     - A ring size of 1 puts chunk 0 on the start and store rows and hangs.
     - lesser
     - N from 2 to 64 and p below N, other values get ERROR
     - ``+test=ahb_errors``
   * - R14
     - The link transmit registers stand 185 to 246 um from the A0 pins, so
       they are not registered at the pin as stated.
     - lesser
     - the wire is stated and the budgets are given after uncertainty, 525 ps
       in A0 and 401 ps in B0
     - signoff slack at the slow corner for A0 and B0
   * - R15
     - With scan_mode and scan_en both opening the clock gates, OpenSTA passes
       no edge through an ICG whose test enable is held at 1.
     - lesser
     - scan_en alone drives the test enable, left free in the flow
     - signoff slack in shift mode, signoff sdc
   * - R16
     - Feeding the top's grid at one point a bump reads about twice the drop
       of feeding it along the straps under the bump.
     - lesser
     - sources along the M9 straps under each bump
     - signoff ir at the top
   * - R17
     - Signoff holds port registers within 62.5 ps of the level's mean clock
       arrival, tighter than the skew target, and the east capture registers
       and the transmit registers lie far apart.
     - lesser
     - stated as a target of the clock tree
     - signoff clocks at the top
   * - R18
     - A bypassed beat never takes a buffer entry, so a credit for each freed
       entry strands the peer's credits after 128 bypassed beats.
     - lesser
     - a credit for every beat that leaves the receive path
     - ``murphi/link.m`` (the variant fails), ``+test=workload`` with case L2
   * - C1
     - gout_ready registered at the pin is known a cycle late, so the output
       register either takes beat A twice or loses it. sc_out has the same
       fault, and HREADYOUT after an IDLE needs the address-phase pins.
     - high
     - gout_ready, sc_out_ready and the AHB address-phase inputs feed the
       output registers' next state directly, timed within their port budgets
     - ``+test=random_stalls``, ``+test=ahb_errors``, signoff slack on the
       gout, sc and ahb port budgets
   * - C2
     - After a core reset in mid-group the done never returns, so busy stays
       set and every configuration write gets ERROR. A fabric reset alone
       clears busy while the core runs, and a new start then meets the old run.
     - medium
     - core_in_reset crosses into the fabric domain, aborts the start
       handshake and clears busy. The core to fabric synchronizers keep
       sampling through a fabric reset, so busy follows the core at once, and
       the status fields are taken again from the word that the core holds.
     - ``+test=reset_core``, ``+test=reset_fab``
   * - C3
     - The first write after fab_rst_n ends completes its address phase while
       another slave owns the data phase, but this slave's synchronizer still
       holds it in reset. The write is lost and then answered OKAY.
     - medium
     - a flop without reset records the address phase, and the slave answers
       it with ERROR once the reset ends
     - ``+test=reset_fab`` with ahb_hready driven as by another slave,
       ``+test=reset_both``
   * - C4
     - The register files block M1 to M4. In a 38 um strip about 410 nets can
       cross a macro column, against 512 link nets at the east end and as
       many gin and gout nets at the west end.
     - high
     - the strip is checked at the macro columns as well, counting only M6
       over the macros and M4 beside them, before the lanes' outline is
       frozen. The columns need about 45 um, less than the plain cut (R19).
     - run record Top trial placement (551 and 578 nets
       across the columns), the floorplan check script
   * - R19
     - The placed top's busiest east-west cut, at x = 260 um, carries 1,428
       nets, 1.7 times the plan's estimate of about 830. A 45 um strip carries
       about 985 at 60% of its M4 and M6 tracks.
     - high
     - a strip of about 65 um, with the lanes made wider and lower at the same
       54% and the die grown to 466.56 x 233.28 um
     - run record Top trial placement
   * - R20
     - With lanes at 54%, a 2:1 die and a 65 um strip, the trial outline of
       466.56 x 233.28 um is at 41.1% flat utilization. A 2:1 die at 52%
       would leave the lanes about 75% full.
     - high
     - at RTL freeze the die is 2:1 at 52% (414.72 x 207.36 um) and keeps the
       65 um strip, so the lanes shrink to 99.36 x 135.00 um at 72.9%. The
       standard cells then fill about half of the lane's area outside the
       SRAMs, which routed with no overflow and signed off
     - run record Lane at the frozen outline, the floorplan check script's
       utilization targets, the flat utilization script
   * - R21
     - The first clock tree of the top put the clipped-output registers up to
       296 ps after the nearest registers. Each of the FIFO's 15 clock gates
       drives about 280 registers spread over the strip, and the tree builder
       gives each gated net a tree of its own three levels deep.
     - high
     - every clock gate with more than 40 registers is copied once for each
       local group of about 40, placed at the group's centre, before the tree
       is built. The RTL keeps one gate a register bank.
     - run record Top clock tree
   * - R22
     - With the lanes on the clock net, the tree builder put their clock
       pins on one branch with the clock gates and balanced the gates to the
       lanes' internal latency of about 210 ps at SS, so the gated registers
       were 304 ps later than the others.
     - high
     - the lanes' clock pins leave the net before the tree is built and get a
       branch of their own from the port afterwards, balanced by buffers to
       the mean arrival at the top's registers
     - run record Top clock tree, the flat insertion and skew script
   * - R23
     - With the scalar pins at 182 to 232 um, global placement put 51 core_clk
       registers of the scalar unit (31 sc_in_data_q and 20 square-root
       radicand_q) in the band under lane 2. The tree builder centred the
       register tree between band and strip, and its root and first level
       (clkbuf_regs_0_core_clk, clkbuf_0 and clkbuf_1_*_0 of core_clk_regs)
       were legalized into channel 2's rows at y = 80.5 to 81.0 um, so every
       register's clock runs down the channel and back. The mean arrival at SS
       is 509.7 ps against 407.0 ps at the same stage of the third run, which
       also costs every port path about 10 ps more of the 5% derate. The
       latest register is at 572.9 ps (limit 595), the band registers are 60.0
       to 63.2 ps after the mean (port-register limit 62.5 ps), flat skew is
       about 124 ps (limit 100), and sc_in_data misses hold at FF by 17.3 ps
       after nine hold buffers on each input.
     - high
     - the band holds only the port buffers and the crossing drivers. A
       placement blockage covers it during global placement (channel_rows.tcl),
       every cell left under the strip is moved to the strip's lowest row
       before legalization (global_placed.tcl), and the floorplan check fails
       on any register or clock gate below the lanes. A region was not used,
       since legalization rejects regions in this release.
     - the fourth top run, signoff clocks at the top, the flat insertion and
       skew script, the floorplan check script
   * - R24
     - The fourth top run stopped at global route, where repair_design ended
       with [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'wire6713/Y'
       (insertBufferBeforeLoads: no loads specified). wire6713 drives only
       lane_crossing_128, a held BUFx16f, on the net from scan_in[34] to
       sc_in_data_q[11] in the band. Both buffers and both parts of the long
       net are held, but the driver's short net is not, and repair found no
       load on it that it may move.
     - high
     - the short net into each BUFx16f is held with the rest. No scan chain
       crosses the lanes once the fix of R23 is in, and the scan stitching
       keeps each chain on one side of them.
     - the fourth top run, taken again from placement
   * - R25
     - global_placed.tcl sorts a net's terminals by their height at the end of
       global placement, when nine cells still stood over the lanes (three
       sc_in_data_q registers at y = 6.3 to 10.9 um and six buffers at y = 5.8
       to 79.8 um). Their nets joined neither side and got no repeater. 169
       nets were split against 173 in the third run, and 12 nets of the placed
       database join the band, the rows and the strip outside the scheme, for
       example net3791 (band to y = 199 um, 263 ps of slew at SS) and net8837
       (259 ps).
     - medium
     - the cells left over the lanes are moved to the strip before the nets
       are sorted (the fix of R23), so every terminal is either in the band or
       in the strip; 197 nets are split in the fifth top run
     - the fourth top run, signoff electrical at SS
   * - R26
     - Once the placement blockage is removed, the 12 free sites in the middle
       of each row take any cell that was placed over the lanes. In the placed
       database three BUFx3 of timing repair stand there, and the floorplan
       check misses on it (plain_channels 3 cells, macro_halos 5 cells). After
       the clock tree nine cells stand in the rows, among them the four root
       buffers of R23 and two buffers of repair_clock_nets, which the check
       does not see because it reads the placed database only, and which B0
       may not move.
     - medium
     - placement blockages are put back over the sites of each row that no
       tap or repeater takes, once the repeaters are placed FIRM (a blockage
       over the whole row failed the legalizer's check, DPL-0004). The
       floorplan check still reads the placed database only
     - the floorplan check script on the placed and routed top, the fourth
       top run
   * - R27
     - The fourth top run holds 35,029 cells after the clock tree against
       33,872 at that stage of the third run. The change adds 169 repeaters,
       110 delay BUFx2, three more lane balancing buffers and 545 more hold
       buffers (8,560 against 8,015), besides 240 taps. The third run grew by
       1,087 cells from there to its final database, so the fourth projects to
       about 36,100, over the 36,000 ceiling and about 3,100 above the 33,000
       that leave B0 its 1,500.
     - medium
     - the fix of R23 removes the band registers' hold buffers, and the scan
       chains are restitched by clock leaf after the tree; the fifth top run
       held 31,604 cells at global route
     - the fourth top run's cell count at each stage
   * - R28
     - The balancing is done at SS only, and a register that was already later
       than its aim stays late. The link capture registers lie -18.6 to +15.7
       ps from the mean at SS but -3.7 to +21.8 ps at FF (+28.8 ps at most at
       FF in the third run), and the gin capture registers average -16.4 ps at
       SS but +3.2 ps at FF. Hold at FF on the inputs still needs buffers, and
       those on the capture D pins rose from 1,048 to 1,158 (link) and from 791
       to 1,099 (gin).
     - medium
     - the capture registers aim 30 ps before the target at SS, about 20 ps
       at FF. A branch of their own from an earlier node, for those later
       than their aim, is not built; their inputs keep hold buffers
     - the fourth top run, signoff slack (hold at FF) and clocks at the top
   * - R29
     - Clock gate copies are formed by k-means into as many groups as 40
       registers or 40 um require, which bounds neither the size nor the span
       of a group. After the clock tree 32 gated groups hold more than 40
       registers (63 at u_transmit/u_data_gate/u_icg_copy1) and 4 span more
       than 40 um (52.6 um at copy 3 of the gen_entry[2] gate).
     - lesser
     - the bound is stated in the specification (Clock tree) as one group
       for each 40 registers and each 40 um of spread, with k-means groups
       that can exceed either somewhat
     - the fourth top run
   * - R30
     - The lanes' branch is balanced so that a lane's slowest internal latency
       (207.8 ps at SS) meets the top's mean. The lane registers then lie at
       about 449 to 496 ps against 484.6 to 542.5 ps for the top's registers
       in the strip, and flat skew is about 93 ps at SS even without the band
       registers of R23, against the 100 ps limit.
     - lesser
     - the lanes' mid internal latency is brought to the mean instead; the
       fifth top run reads 86.8 ps of flat skew at SS and 68.8 ps at FF
     - the flat insertion and skew script
   * - R31
     - The Specification, section Floorplan, still says that the channels are
       plain and that the nets across the lanes carry no repeater, while the
       floorplan check now passes cells in the channels by their names.
       Channels 1 and 2 hold 60 rows, 120 taps and up to 120 repeaters each,
       and the requirement of plain channels of at most 12 um has no written
       reading for them.
     - lesser
     - the specification (Floorplan, Lanes and Routing layers) states which
       channels carry repeater rows, that they are within the 12 um limit,
       and what may stand in the rows
     - the floorplan check script (plain_channels, lane_channels)
   * - G1
     - A grade SDC with its budgets written as shares of the period in the 1.0
       files turns the literal budget lines that the B0 patch in eco/ edits
       into expressions, so the patch is rejected and B0 no longer rebuilds.
       55% of 1,250 ps also gives 687.5 ps in place of the 688 ps that 1.0
       signed off.
     - high
     - the grade's SDC is written by ``scripts/grade_sdc.py`` from the 1.0
       files, which stay as they are. Each replaced text must stand in its
       file as often as the generator expects, so a change to the 1.0
       constraints stops the generator rather than drifting from the grade.
     - ``scripts/grade_sdc.py --check``, run first by ``make test-900mhz``
       and ``make signoff-900mhz`` (CI's ``make test`` does not run it);
       ``make -n`` of signoff, handoff and test for 1.0, compared with
       release 1.0's when the grade was added (commit 5f52d98); the 1.0
       rebuild of G2
   * - G2
     - Not every file that the 1.0 flow reads can stay byte-identical. The
       grade adds to the Makefile and to mk/eco.mk, whose hold ECO now takes
       its SDC from the selected constraint folder, and the fix of G3 changes
       the scripts that build 1.0's hand-off views. A fault there would change
       the 1.0 build while every check of the grade passes.
     - medium
     - 1.0's constraints, eco/ and flow configurations stay byte-identical,
       and with ``GRADE`` empty the Makefile gives the commands of release
       1.0. The three 1.0 configurations are rebuilt by one ``make signoff``
       from an empty build folder at release 1.1's commit, which must give
       SIGNOFF PASS for are_lane, are_top and are_top_b0, and ``signoff run
       --release`` PASS.
     - the release run of 1.1 at commit 70a6280: a clean ``make signoff``
       gave SIGNOFF PASS at the three with every own script passing and
       runs/signoff.csv unchanged, and ``signoff run --release`` passed at
       the three (run record Release 1.1); earlier, the same at commits
       5c39fc5 (run record Grade baseline) and f072f93
   * - G3
     - In every hand-off model the core_clk pin's max_clock_tree_path for a
       rising edge is below its min_clock_tree_path (233.7 against 300.3 ps
       at SS in the third run), which is no latency range. Matching the pair
       to the flat clock script would take the wrong origin, because that
       script measures from the top's core_clk through the lanes (391.6 ps at
       most in the release run of 1.0), while a lane model counts from the
       lane's own clock pin (201 ps mean at the lane's registers).
     - medium
     - each model's clock-tree paths are measured on the hand-off netlists
       and parasitics from its own block's clock pin, the top's through its
       lanes and the lane's from the lane's pin, at that view's corner, and
       written into the model. The read-back holds every model against the
       same measurement.
     - the read-back of ``make handoff`` for A0, B0 and the grade, and a bad
       input of ``make handoff-bad-inputs`` with the two paths of core_clk
       swapped in the slow model, on which the read-back must fail
   * - G4
     - The locked pending list holds one row, ``*``, so it accepts a row for
       any configuration and check, the 1.0 levels included. A row such as
       ``are_top:slack`` would turn a 1.0 regression into SIGNOFF OPEN.
     - medium
     - rows of ``signoff/pending`` name only are_lane_900mhz and
       are_top_900mhz, or the project's own checks of the grade under keys
       that end in _900mhz. The 1.0 levels have no row and must reach
       SIGNOFF PASS.
     - the release run of 1.1, whose ``signoff run --release`` at the three
       1.0 levels fails on any open item: SIGNOFF PASS at each, with
       ``signoff/pending`` empty (run record Release 1.1)
   * - G5
     - The link rate and the credit loop are counted in cycles. At 900 MHz 16
       elements a cycle are 230.4 Gb/s of payload in each direction, and the
       loop's 110 cycles of flight are 122.2 ns in place of 137.5 ns. A link
       partner built for 137.5 ns, about 124 cycles at the grade, leaves 128
       credits for a loop of about 142 cycles, so the link carries about 14.4
       elements a cycle.
     - medium
     - the Specification and the Integration notes (900 MHz speed grade)
       state the rate and the flight time in ns that the link partner must
       meet at the grade
     - documents only. The testbench counts cycles, so no run checks a figure
       in ns.
   * - G6
     - The grade keeps 1.0's frozen outline, which the die-area goal binds, so
       every cell that synthesis, repair and hold fixing add at 1,111 ps
       raises the flat utilization. The release run of 1.0 read 52.47%, and
       the utilization script fails more than 1 point from 52%, so about
       456 um2 more cell area, 2.2% of 1.0's standard-cell area over all
       levels, would fail it.
     - lesser
     - none to the outline, which is frozen. For the grade the script
       (FLAT_UTILIZATION_FROZEN) reports the figure against the frozen
       outline with its rise over 52%, and fails where the die is not that
       outline, never against a larger die; the Specification (900 MHz
       speed grade) states the margin.
     - the flat utilization script on the grade's development top: 52.61%,
       0.14 points over 1.0 (run record 900 MHz top); in the release run of
       1.1, 52.64% at the frozen outline, passing (run record Release 1.1)
   * - G7
     - The grade's development top came out with core_clk skew of 102.9 ps
       at SS through the hierarchy against 100. One top register,
       u_scalar/u_divide/low_borrow_q, hung on a leaf buffer 123 um away
       behind three repair buffers (417.0 ps, 21 ps after every other top
       register), and the lanes, balanced against the top's registers on
       placement parasitics, came out about 25 ps later than the top on the
       routed layout.
     - high
     - the grade's tree step (flow/are_top_900mhz/cts.tcl) runs 1.0's
       script with two changes: a register more than 60 um from its leaf
       buffer moves to the nearest leaf of its own tree within 12 um first
       (13 moved without the 12 um bound, one of them 18 um onto a leaf
       whose six clock pins then came to 71.5 ps of slew at TT against 60,
       so the bound came in at 9fb9fbf; 10 move with it), and the lanes are aimed 20 ps before the top's registers, from the
       drift that the routed tops of release 1.0 and of the grade showed
       (18 and 21 ps). One buffer ahead of the top's tree then moved its
       registers 24 ps later.
     - the flat clock script on the grade's top: 75.2 ps at SS and 69.9 ps
       at FF on the clean run's routed top at 4c92e12, before its ECO (run
       record 900 MHz top), and 75.2 ps at SS after its ECO at 4f6f5ce;
       signoff's clocks check for the slew; a routed trial of the 12 um
       bound (82.6 ps at SS; the leaf of u_clipped_out at 58.0 ps, but a
       leaf of u_scalar at 67.7 ps, open); the release run of 1.1: 85.7 ps
       at SS and 72.9 ps at FF through the hierarchy (run record Release
       1.1)
   * - G8
     - The grade's hold ECO stopped twice in routing. At 4c92e12 one M2
       short between the input and output nets of a new hold buffer
       (hold15226) came back in each of rounds 2 to 10, with every wire
       around it held. With that cleared, the router's checker found corner
       spacing markers around u_scalar/net6683 in the scalar unit round after
       round (23, 10, 5, 5 and 3), and the ECO stopped at its bound of 10
       rounds.
     - medium
     - in the grade's ECO step (flow/are_top_900mhz/eco_steps.tcl) a short
       that comes back at the same box takes the held nets within 0.5 um
       of it into the next round, and the bound is 30 rounds (60 sessions
       in mk/eco.mk). 1.0's step and bound are unchanged. The run at
       4f6f5ce ended with no marker after round 19, one round inside its
       bound of 20, which was then raised to 30; a different placement
       could need more still, and this is listed as a weakness. After
       release 1.1 the scratch rounds left corner spacing markers of the
       router's checker round after round beside u_scalar (30 rounds), and
       the grade's and the clip revisions' routing sessions now route the
       ECO's nets on the whole block from round 1, in the router's single
       steps (flow/are_top_900mhz/eco_route_repeats.tcl). On the grade's
       top of the tree after 1.1 its hold ECO's 160 nets routed that way
       with no violation in six passes (run record 900 MHz top); open
       until the grade's signoff run on that ECO has passed.
     - the grade's ECO of the run at 4f6f5ce, continued in the clean run's
       build folder from the routed top (run record 900 MHz top); the
       release run of 1.1, whose ECO ended with no marker after round 3 of
       30 (run record Release 1.1)
   * - G9
     - The grade's top broke the clock-pin slew limit (60 ps at TT) on one
       leaf or another from run to run: 71.5 ps on clkbuf_leaf_0 at
       4f6f5ce, and 67.7 ps on clkbuf_leaf_55 in the routed trial of the
       12 um bound. The tree builder's leaves spread their registers over
       up to 81 um (half-perimeter) in spite of its 40 um cluster diameter,
       and every leaf over 55 ps spread over 47 um or more.
     - high
     - the grade's tree step cuts a leaf whose registers spread over more
       than 40 um into parts that fit, each on a leaf buffer at its centre,
       ahead of 1.0's split at the register files and its balancing
       (15a0c02): 24 leaves and 39 buffers on the grade's placement.
     - the CTS and global-route trial of 15a0c02 (75.0 to 40.8 ps on
       global-route parasitics) and signoff's clocks check in the clean run
       at f072f93: 35.8 ps at TT, passing (run record 900 MHz top), and the
       same 35.8 ps in the release run of 1.1 (run record Release 1.1)
   * - G10
     - In the clean run at f072f93 the grade's top missed setup at SS by
       16.3 ps at four clock-gate enables of u_clipped_out reached from
       gout_ready. A repair buffer of the tree step drives a 130 um net to
       the gates of gen_entry[11] with no repeater (72 ps of wire, 216 ps
       of slew at the gates), and those gates' clock arrives 114 ps before
       the mean of the top's registers, from which the port budgets count.
       At global route the same gate had +27.4 ps.
     - high
     - the grade's ECO repairs setup on the routed top ahead of hold
       (7614588), with 40 ps of margin (6566f28), because its view takes
       the nets at the cells that it changes from placement and came out
       25 to 43 ps above the routed extraction on this path. 1.0's ECO is
       unchanged. The margin covers the error seen on this top; another
       top could err by more, which is listed as a weakness.
     - two ECO trials on the clean run's routed top (10 ps: -1.6 ps in
       signoff's slack and the flat timing script; 40 ps: +4.8 ps, signoff
       passing every check but record, which a run without --record
       cannot fill, and every own script passing; run record 900 MHz top);
       the release run of 1.1 at 70a6280, which rebuilt that trial's top to
       the last digit: +4.8 ps at SS in signoff's slack and +4.76 ps in the
       flat timing script, SIGNOFF PASS (run record Release 1.1)
   * - CC1
     - Saturation cannot be reached in the testbench. 256 clipped groups at
       N = 2 with one multiplier take at least 3,584 cycles each, 917,504
       in all, against the bench's limits of 600,000 cycles a test, 16
       groups a run and 32,768 vector words.
     - medium
     - saturation at 255, and the clearing of a saturated count by a start
       or a core reset, proved on the patched scalar unit with SymbiYosys.
       The bench still drives the field to 130 in one run of zero gradients
       that all clip, so every bit of it is seen at 1 on its whole path.
     - ``make clip-proof`` (any_state and from_reset PASS by induction, and
       FAIL with a counterexample on a copy whose count wraps); CI;
       ``+test=ahb_errors +clip=many``
   * - CC2
     - The locked limits hold neither B0's 812 ps link budgets nor the
       changed-cell bounds, so a loosened budget in the B0 configuration
       would pass the lock, which holds 688 ps.
     - medium
     - none in the lock, since both are targets of the late change and stay
       in the configurations, as they did for B0 in release 1.0. The
       configurations state 812 ps, 500 and 1,500, the values of the plan.
     - signoff's sdc and goals checks on are_top_clip and are_top_b0_clip
   * - CC3
     - signoff's clock_tree item fails on the new flops as new sinks, and its
       placement item on the gates that the ECO sweeps.
     - medium
     - the new flops are listed under except for the frozen tree with their
       reason, and placement is not kept, because the changed-cell bound
       covers moves. The ECO stage itself stops if a lane, a register file
       or a clock-tree cell is moved, resized or removed.
     - signoff's frozen check on are_top_clip, and the ECO's own check
   * - CC4
     - During a run the field can read above groups done. With N = 2, every
       group clipped and gout_ready held low from the last beat of the
       all-gather of group 0, the scales of groups 0, 1 and 2 are written
       while groups done reads 0, so STATUS reads clipped 3 with groups done
       0.
     - low
     - the interface states that during a run the field counts the groups
       whose scale has been written, up to three ahead of groups done
       (Specification, section Clipped-group count). The bench checks every
       read against the sums that it has returned, and the final value
       against the model.
     - the patched bench's case with gout_ready held low across a turn
   * - CC5
     - The bench change is a patch in eco/, which the lock does not hold, so
       a patch that drops a failing check would still pass the lock, design
       and bench checks.
     - medium
     - the new checks are written from the specification apart from the RTL
       change and are seen to fail on the unpatched RTL, and the patched
       bench must kill the mutants of the changed RTL lines
     - the patched bench run once on the released RTL (run record
       Clipped-group count), and signoff's mutants check on are_top_clip
   * - C5
     - A fabric reset strikes the data phase of an IDLE to this slave, or
       comes with nothing selected. ahb_hreadyout falls at once and stays low
       through the reset, and since it is the bus HREADY in that data phase,
       every master and slave on the bus waits for as long as fab_rst_n is
       held.
     - high
     - in reset, ahb_hreadyout is low only while the address-phase record
       holds a NONSEQ or SEQ transfer of this slave
     - the bench's ``+test=reset_fab`` and ``+test=ahb_errors`` with
       ahb_hreadyout checked in every cycle of each fabric reset
   * - C6
     - On a bus where this slave alone drives HREADY, the record powers up set
       and the master drives IDLE through the reset. HREADY stays low for the
       whole reset, nothing refreshes the record, and the slave answers the
       first cycles after the reset with an ERROR for no transfer.
     - medium
     - an IDLE or BUSY to this slave seen in reset with the record set ends
       the recorded data phase with the two-cycle ERROR inside the reset. No
       state tells a transfer struck by the reset from a record that powered
       up set, so a real one whose master shows an IDLE or BUSY to this slave
       in the reset is refused then, not after the reset.
     - the bench's single-slave run from power-up with the record set
   * - C7
     - A fabric reset asserts in the first cycle of an ERROR response. The
       slave's state takes its reset value at the next edge, so the second
       ERROR cycle never comes. Wait states follow through the reset and a
       second two-cycle ERROR ends the transfer after it. Struck in the second
       cycle, the response loses ahb_hreadyout at once, and an IDLE to this
       slave behind it starts a refusal on top of the response.
     - medium
     - a reset in the first ERROR cycle moves the response to its second, the
       second cycle keeps ahb_hreadyout high in the reset, and no refusal
       starts while ahb_hresp is high
     - the bench's ``+test=ahb_errors`` with fab_rst_n asserted in each cycle
       of a read and a write ERROR response, and its check at every edge of
       every run that a first ERROR cycle is followed by the second
