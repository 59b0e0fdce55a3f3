=============================
Torrent-ARE integration notes
=============================

Torrent-ARE is the fused gradient-norm clipping all-reduce engine of one
scale-up port. The accelerator has 16 such ports with one engine each, and the
engines of a ring of N ports (2 to 64) run the all-reduce together. The block is
delivered as one hard macro, ``are_top``, with its four lane partitions inside.
Its ports, registers and protocols are given in the Interface document, and
its behaviour in the Specification.


Outline and supplies
====================

The macro is 414.72 x 207.36 um, frozen at RTL freeze. It routes signals on
M1 to M7 and carries VDD and VSS on 2.0 um M9 straps, 8 um apart for each
net, which the chip's bumps or grid join from above. Its static IR drop is budgeted at 2% of
the supply at the top and 1% inside the lanes.


Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Edge
     - Ports
     - Pins
     - Layers and placement
   * - north
     - core_clk, fab_clk, core_rst_n, fab_rst_n, scan_en, scan_mode,
       scan_in[38:0], scan_out[38:0]
     - 84
     - M5 and M7. Clocks at the centre, the rest in the east half.
   * - east
     - lrx_valid, lrx_data[255:0], lrx_credit, ltx_valid, ltx_data[255:0],
       ltx_credit
     - 516
     - M4 and M6, within the height of the top's north strip
   * - west
     - gin_valid, gin_ready, gin_data[255:0], gout_valid, gout_ready,
       gout_data[255:0]
     - 516
     - M4 and M6, within the height of the north strip
   * - south
     - sc_out_valid, sc_out_ready, sc_out_data[63:0], sc_in_valid,
       sc_in_ready, sc_in_data[63:0], and the ten ahb_* ports (82 pins)
     - 214
     - M7, near the middle of the edge

In A0 the west half of the north edge carries no pin. The timing of every port
assumes a BUFx4_ASAP7_75t_L driver and a 10 fF load outside the block, with the
budgets of the Interface document.


Clocks and resets
=================

core_clk runs at 800 MHz and fab_clk at 500 MHz, and the two are asynchronous.
In shift mode both run at 100 MHz. The block's own tree starts at the clock
pins, and the chip tree should deliver both clocks to them with sharp edges.
In the release run's A0, core_clk reaches the registers of every level 306.8
to 391.6 ps after its pin at SS, and fab_clk 121.3 to 144.4 ps after its pin
(flat clock script). The port budgets of the Interface document count from
the mean arrival at the top's own registers (360.9 ps for core_clk at SS in
signoff), which the chip must allow for when it times the ports.

core_rst_n and fab_rst_n are active low, may assert at any time without a
clock, and are released through synchronizers inside the block, so their
release needs no timing relation to the clocks. Each must be held for the
minimum length of the Specification, section Resets, with both clocks running.
A reset of the core domain alone drops the run in flight and needs the ring
reset described below. A reset of the fabric domain alone leaves a run in
flight running.


What the block needs from the fabric and the ring
=================================================

Ring wiring
   ltx_valid and ltx_data of position p go to lrx_valid and lrx_data of
   position p+1 (mod N), and lrx_credit of position p+1 goes back to ltx_credit
   of position p. The link layer between them delivers every beat and every
   credit pulse once and in order.

Link timing
   The link keeps full rate while the flight of a beat and of its returned
   credit take at most 110 core cycles together (Specification, section Sizes
   and margins, Credit depth).

Ring reset and link timing
   Both ends of every link are reset together. A core reset of any engine must
   be a core reset of every engine of the ring, because the peers hold credits
   and beats of the dropped run. Nothing sent before a ring reset may arrive
   after it, and the block cannot check this itself. At each end of a link the
   core reset must therefore be released later than the core reset assertion
   at the other end plus the longest one-way flight of a beat or a credit on
   that link. With resets of equal length, the reset must last longer than that
   flight plus the skew between the two ends' resets. The block's own minimum
   of 32 core cycles (Specification, section Resets) does not include the
   flight, and a longer link needs a longer ring reset.

Software start
   Software configures every engine of the ring with the same ring size N,
   group count G, max_norm and eps, and each engine with its own ring position
   p, each position used once. It starts every engine only when every engine is
   out of reset. The engines may be started in any order and at different
   times.

Scalar network
   For each group the network adds the local sums that all N engines send on
   sc_out and returns the global sum, with the same group number, to every
   engine on sc_in. The order of its additions is its own. The engine holds at
   most two local sums, so the network must take them and return the sums in
   time for the ring to proceed. The engine takes at most one sum every other
   cycle, and none while it computes a scale. A round trip from the sc_out
   transfer to the sc_in transfer that is shorter than N x 512 - 159 cycles is
   hidden in runs of more than one group (Specification, section Sizes and
   margins).

Local gradient and clipped output
   The local gradient source offers, for each group, its N chunks in order on
   gin. The clipped output sink takes the clipped gradient on gout. Both may
   stall for any number of cycles, but the two streams depend on each other
   through the group schedule. The first clipped beat of group g comes only
   after the whole local gradient of group g+1 has been taken, and with gout
   stalled the engine takes no more of group g+2 than the staging buffer holds
   (128 beats). A host that offers a group's gradient only after taking the
   clipped output of the group before therefore hangs any run of two or more
   groups. The host must serve gin and gout independently, and neither may
   wait for the other.

AHB-Lite fabric
   The slave serves 32-bit word accesses at offsets 0x00 to 0x14. ahb_hready
   is the bus HREADY, not this slave's own ahb_hreadyout. A fabric reset holds
   ahb_hreadyout low only for a NONSEQ or SEQ transfer of this slave in its
   data phase, so the bus keeps running through it. A bus on which this slave
   alone drives HREADY may see one two-cycle ERROR during a fabric reset from
   power-up, while its master is in reset and drives IDLE (Interface, Resets
   at the ports).


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - scan_en
     - 1 in shift, 0 in func. Also the test enable of every clock gate.
   * - scan_mode
     - 1 in shift, 0 in func. Passes core_rst_n and fab_rst_n straight to the
       reset nets.
   * - scan_in, scan_out
     - 39 chains. Index 8k+i is chain i of lane k (0 to 31) on core_clk,
       32 to 37 the top's own chains on core_clk, 38 the top's chain on
       fab_clk.

Each chain has at most about 1,500 flops and one clock. Every flop of a chain inverts the
shifted data, because the ASAP7 scan flop has only an inverted output. The
chain order and length of each chain follow from the hand-off netlist.


Power
=====

The supply nets are VDD and VSS. Their pins are the M9 straps of the block,
and the chip's bumps or grid should land on them along their length. Inside,
M8 and M9 meshes feed M7 straps that join the lanes' M6 supply pins and the top
strip's own M5 and M6 straps. M8 and M9 carry no signal.

The block keeps its static IR drop within the limits of the Specification,
section Power grid and IR drop, measured from its M9 pins under the bump
plan given there (16 um bumps, 40 um apart in x, in rows 20 um apart that
alternate between VDD and VSS). A chip whose bumps lie further apart should
repeat the analysis with its own plan. The drop of the
chip's grid and package up to those pins comes on top.


Hand-off views
==============

``make handoff`` builds the views of each revision into ``build/handoff/A0``,
``build/handoff/B0`` and ``build/handoff/G900`` (the 900 MHz grade's A0) from
that revision's final database, netlist and GDS. The views are built, never
committed. The target rebuilds no flow stage, so the revision's layout must
be built first, and it builds a revision again only when the content of a
source, a view script or a tool version changes. One revision takes about 18
minutes on two threads, 12 of them in the sta sessions of the clock tree
latency.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - Files
     - How it is made
   * - GDS
     - ``are_top.gds``
     - The flow's merged layout as written: the standard cells, the lane's
       layout placed four times, and one top cell ``are_top``. The cells
       ``fakeram_256x128`` and ``fakeregfile_128x64`` hold no shapes, because
       the kit ships no layout of them.
   * - LEF
     - ``are_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database: a
       BLOCK of the frozen outline with every signal pin on its own shapes,
       VDD and VSS on their M9 straps, and M1 to M9 obstructed over the whole
       outline.
   * - Liberty
     - ``are_top_slow.lib``, ``are_top_typ.lib``, ``are_top_fast.lib``
     - ``write_timing_model`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each corner in a session of its own with only its
       libraries and the lane's view of that corner loaded, on the final
       database and its extracted parasitics. The clock tree paths of
       core_clk and fab_clk are then written again from sta (Clock tree
       latency).
   * - netlist
     - ``are_top.v``, ``are_lane.v``
     - The final Verilog netlist of each level as the flow wrote it, without
       physical-only cells and supply pins.
   * - SPEF
     - ``are_top_slow.spef``, ``_typ``, ``_fast``; ``are_lane_slow.spef``,
       ``_typ``, ``_fast``
     - ``extract_parasitics`` with the platform's RCX rules on the final
       database in a session of its own. The lane's files are its own final
       extraction with the same rules. The rules hold a single process
       corner, so the three files of a level carry one extraction.
   * - SDC
     - ``are_top_func.sdc``, ``are_top_shift.sdc``
     - The files of each mode in the revision's signoff configuration, read
       in OpenROAD on the final database with its parasitics and all three
       corners loaded, and written out by ``write_sdc``.

The timing models are written from ``constraints/are_top.sdc``, the flow's
constraints, with the clocks propagated and no source latency, so every arc
counts from the block's clock pins and carries the latency of its tree.
scan_en is left free, and the models hold the scan arcs beside the
functional ones. ``write_timing_model`` leaves the constraints' derates out
of every arc: the lane's view written with the 5% derates for on-chip
variation and the 10% on the SRAMs is the same, byte for byte, as one written
with no derate at all. The arcs are the corner's own delays, and a chip
applies its derates to them as to its own cells. The
constraints give every input a BUFx4_ASAP7_75t_L driver, and
``write_timing_model`` would add the clock driver's delay to every arc (16 ps
on ltx_data[0] at SS), so the clock ports are left without one while the
models are written. A chip must time the models with propagated clocks,
because with an ideal clock OpenSTA takes the model's clock tree path off
every arc from the clock.

Clock tree latency
------------------

Each model gives core_clk and fab_clk a ``min_clock_tree_path`` and a
``max_clock_tree_path``, which a chip's clock tree balances against: the
least and the most arrival of each clock edge at the clock pins of the
registers and macros behind the pin, from a sharp edge at the pin, at the
model's corner. They are without derates, as the arcs are. At the top they
count the registers of every level, the lanes' as well as the top's own.

``write_timing_model`` cannot give these figures at the top, where the lanes
are Liberty cells. It takes a lane's clock pin for one register whose latency
is the arrival at that pin plus the lane view's own ``max_clock_tree_path``,
as ``report_clock_latency -include_internal_latency`` does, but where that
pin is the latest it writes the arrival at the pin alone as the maximum, so
the maximum can fall below the minimum. In A0 of the clean rebuild of release
1.0 at commit 5c39fc5, the latest pin was u_lane2/core_clk at TT and FF, and
the models carried 128.3 and 107.6 ps as their maximum against minimums of
211.4 and 171.7 ps, while the lanes' registers are reached at up to 293.0 and
246.7 ps. At SS a top register came out latest (374.6 ps), still 2.5 ps short
of the latest lane register (377.1 ps). The third top run's models showed the
same inverted range at SS (233.7 against 300.3 ps).

After each model, ``flow/scripts/handoff_clock_tree.tcl`` therefore measures
the arrivals in sta, one corner a session, and writes them into both groups
of each clock pin; the model's comment says so. It reads the hand-off
netlists and SPEF of both levels flat, each lane's SPEF with ``read_spef
-path``, as the flat clock script does, with the model's SDC, but without a
driver on the clocks and without derates, as the models are written. The
lane's own views, which the flow writes (``make lane-abstract``), come from
``write_timing_model`` on the lane alone, which counts every lane register,
and they agree with sta on the lane's final layout to within 0.01 ps at
every corner, so the hand-off reads them as written.

In that rebuild, the rising edge of core_clk reached the registers behind
each clock pin at these times (ps), the least and the most at each corner.
The lane's figures are its views' and sta's, which agree; the top's models
carry sta's figures, which the read-back found within 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - Corner
     - Lane
     - A0, as ``write_timing_model`` wrote it
     - A0, flat
     - B0, flat
   * - SS
     - 161.6 to 207.8
     - 280.6 to 374.6
     - 280.6 to 377.1
     - 282.9 to 377.9
   * - TT
     - 121.6 to 161.5
     - 211.4 to 128.3
     - 211.4 to 293.0
     - 212.8 to 289.8
   * - FF
     - 99.0 to 137.0
     - 171.7 to 107.6
     - 171.7 to 246.7
     - 172.7 to 243.9

B0's models as ``write_timing_model`` wrote them had the same fault at TT
and FF (125.1 and 104.9 ps as their maximum). ``make handoff-A0
handoff-B0`` on the release run of 1.1 (commit 70a6280) gave A0's and B0's
flat figures at SS of this table again (280.6 to 377.1 and 282.9 to 377.9
ps) and read every view back.

The 900 MHz grade's views of the release run of 1.1 (``make
handoff-G900``) carry, for the rising edge of core_clk: the lane 161.4 to
222.9 ps at SS, 121.3 to 176.9 ps at TT and 98.5 to 151.2 ps at FF; the
top, flat, 349.6 to 447.0, 264.1 to 349.9 and 215.0 to 295.3 ps. There,
too, ``write_timing_model`` wrote an inverted range at TT and FF (170.0 and
142.1 ps as the maximum), which the measured figures replaced; the
read-back found the models and sta equal to 0.01 ps. The falling edge and fab_clk
are written the same way. fab_clk reaches only the top's own registers, so
``write_timing_model`` already gave sta's figures for it: 102.6 to 131.5 ps
at SS, 79.0 to 100.4 ps at TT and 65.8 to 83.2 ps at FF in A0. Like every
delay in the views, these rest on the kit's typical-only SRAM and
register-file views, so they are estimates.

The port budgets in the SDC views count from the mean clock arrival at the
top's registers. ``write_sdc`` resolves each of them to a ``-reference_pin``
on the register nearest that mean at all three corners, so the files can be
read without the repository or the sign-off command. Their times are in ps and
their loads in fF, the units of the kit's libraries, and they set no units of
their own.

Variables
---------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_A0_RESULTS``
     - ``build/flow/results/asap7/are_top/a0``
     - folder with A0's ``6_final.odb``, ``6_final.v`` and ``6_final.gds``
   * - ``HANDOFF_B0_RESULTS``
     - ``build/flow/results/asap7/are_top/b0``
     - the same for B0
   * - ``HANDOFF_A0_SIGNOFF``, ``HANDOFF_B0_SIGNOFF``
     - ``signoff/are_top.toml``, ``signoff/are_top_b0.toml``
     - configuration whose modes give the SDC views, read with its
       ``results`` set to the revision's folder
   * - ``HANDOFF_A0_MODEL_SDC``, ``HANDOFF_B0_MODEL_SDC``
     - ``constraints/are_top.sdc``, B0's copy in its results folder
     - constraints that the timing models are written from, whose clock
       periods the read-back also takes
   * - ``HANDOFF_A0_LANE``, ``HANDOFF_B0_LANE``
     - ``HANDOFF_LANE``, which is ``build/flow/results/asap7/are_lane/base``
     - the lane's netlist, parasitics, abstract and timing views
   * - ``HANDOFF_A0_LANE_SDC``, ``HANDOFF_B0_LANE_SDC``
     - ``constraints/are_lane.sdc``
     - the lane's constraints, with which its views are read back
   * - ``HANDOFF_A0_CONFIG``, ``HANDOFF_B0_CONFIG``
     - ``flow/are_top/config.mk``
     - the flow configuration of the revision's OpenROAD sessions
   * - ``HANDOFF_G900_RESULTS``, ``_LANE``, ``_SIGNOFF``, ``_MODEL_SDC``,
       ``_LANE_SDC``, ``_CONFIG``
     - ``build/flow_900mhz/results/asap7/are_top/a0`` and
       ``.../are_lane/base``, ``signoff/are_top_900mhz.toml``,
       ``constraints/900mhz/are_top.sdc`` and ``are_lane.sdc``,
       ``flow/are_top_900mhz/config.mk``
     - the same for the 900 MHz grade, from its own build folder whatever
       ``GRADE`` is

``make handoff-A0``, ``make handoff-B0`` and ``make handoff-G900`` build one
revision each, from the results of ``make top-eco``, ``make top-b0`` and
``make GRADE=_900mhz top-eco``.

Reading the views back
----------------------

Every build ends by reading each view back, and fails if a read fails. The
reads show that a view is complete, readable and consistent with the layout
that it came from. They are not a sign-off of the views.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Read
     - Fails on
   * - LEF
     - ``read_lef`` in OpenROAD beside the final database
     - an outline other than the die, a port without its pin or a pin
       without its port, a pin of another direction or use, or a signal pin
       on other shapes than its port's
   * - Liberty
     - ``read_lef`` of the abstract and ``read_liberty`` of the three models
       in OpenROAD, and a wrapper holding one ``are_top`` linked and timed
       against a small SDC (both clocks at the periods of the revision's
       model SDC, zero external delays, clocks propagated); at every corner,
       sta on the hand-off netlists and SPEF, the top flat and the lane
       alone
     - a port of the netlist missing from a model, an interface without a
       setup path at some corner, worst output slacks not ordered SS, TT,
       FF, as they would not be if a view carried another corner's delays,
       or a clock tree path of a top model or of the lane's view that is
       missing, more than 1 ps from sta's arrival, or a maximum below its
       minimum
   * - SPEF, SDC
     - each level's netlist, with the top's lanes as their abstract and
       views, ``read_spef`` of each corner's file, then at the top
       ``read_sdc`` of the func view at each corner and of the shift view at
       SS
     - a warning while reading, or a driver of a load with none or part of
       its parasitics
   * - GDS
     - KLayout
     - another top cell than ``are_top``, or a bounding box other than the
       abstract's outline

``make handoff-bad-inputs`` shows each read failing on a bad input made from
A0's views: a pin moved by 1 um and an outline 1 um wider in the LEF, the fast
model replaced by the slow one, a model without ltx_credit, the slow model
with core_clk's two clock tree paths swapped, one net left out of the SPEF, a
reference pin that the netlist does not hold, and a shape outside the outline
in the GDS.

The views of release 1.0 were built and read back from its release run's
A0 and B0 databases (run record Release run) with ``make handoff`` in that
run's build folder, at commit 39f4002. The reads gave:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - A0
     - B0
   * - LEF
     - 414.72 x 207.36 um, 1,332 pins, each of the 1,330 signal pins on its
       port's shapes, VDD on 51 and VSS on 52 shapes
     - the same outline, pins and supply shapes; the link transmit pins on
       M7 on the north edge
   * - Liberty
     - all ports in every model; every interface has setup paths at every
       corner; worst output setup slack 447.6, 654.7 and 768.9 ps at SS,
       TT and FF; 34 ports without an arc (scan_mode, which the
       constraints hold, ahb_htrans[0], sc_in_data[63:48] and
       sc_out_data[63:48])
     - the same ports and ports without an arc; worst output setup slack
       445.3, 653.0 and 767.4 ps
   * - SPEF
     - 33,772 nets at the top and 30,356 in the lane, no driver of a load
       without parasitics, no warning
     - 33,788 nets at the top, the lane's as for A0, no driver of a load
       without parasitics, no warning
   * - SDC
     - func at SS: setup +19.1 ps, hold +15.7 ps; at TT +170.7 and +9.0 ps;
       at FF +258.6 and +4.2 ps. Shift at SS reads without a warning and
       leaves 6,144 endpoints unconstrained (see below).
     - func at SS: setup +25.3 ps, hold +19.3 ps; at TT +139.0 and +9.8
       ps; at FF +184.0 and +4.7 ps. Shift at SS: setup +914.5 ps, hold
       +21.8 ps, the same 6,144 endpoints unconstrained as in A0.
   * - GDS
     - top cell ``are_top``, box (0, 0) to (414.72, 207.36) um, 146 cells,
       ``are_lane`` placed four times
     - the same, 147 cells

The func figures agree with signoff's on the same layouts within 1 ps (A0:
+20.0 and +16.2 ps at SS, +171.6 and +9.0 ps at TT, +259.1 and +4.4 ps at
FF; B0: +24.6 and +19.3 ps, +139.5 and +9.8 ps, +184.6 and +4.6 ps). The
difference is the reference pin of the port budgets, which signoff chooses
for each corner alone.

Every delay in the models and every slack above rests on the kit's
typical-only views of ``fakeram_256x128`` (inside the lane's views) and
``fakeregfile_128x64``, derated by 10% at every corner, so they are
estimates.

Known limits of the views
-------------------------

* Read with the kit's sequential library as shipped, the shift view leaves
  6,144 endpoints unconstrained: the scan inputs of the gated registers, the
  outputs and lane inputs that those registers drive, and 256 D pins that
  scan_en blocks. The clock gate's arc carries a condition on its SE pin that
  OpenSTA reads as blocking the clock while scan_en is held at 1. With that
  condition taken out of a copy of the library, as sign-off does, no endpoint
  is left unconstrained and the shift view gives signoff's figures at SS
  (+1,055.0 ps setup, +4.2 ps hold). A chip-level shift analysis needs the
  same copy.
* The three SPEF files of a level are one extraction, because the platform
  has no rules for other corners.
* The GDS holds no layout of the 24 SRAMs and register files, whose cells are
  empty in the kit.

A0 and B0 at the boundary
-------------------------

The two revisions differ at the boundary in the link ports alone. The link
transmit ports (ltx_valid, ltx_data[255:0], ltx_credit) are on the east edge
in A0 and on the west half of the north edge in B0, so the abstracts differ in
the places of those pins, and the models in the arcs of the ports whose paths
the ECO changed. In the SDC views the input and output delays of lrx_* and
ltx_* are 688 ps in A0 and 812 ps in B0, which leave 525 ps and 401 ps inside
the block after the setup uncertainty. Every other pin and budget is the same.
A budget is in the SDC views alone, since a timing model holds the block's
own delays.


B0 pin move
===========

In the B0 stepping the link transmit ports (ltx_valid, ltx_data[255:0],
ltx_credit) move from the east edge to the west half of the north edge, and the
link budgets of lrx and ltx rise to the B0 values of the Interface document.
Link receive stays on the east edge, and every other pin stays where A0 has
it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Ports
     - Edge, layer
     - Placement in B0
   * - ltx_valid, ltx_data[255:0], ltx_credit
     - north, M7
     - 258 pins at a pitch of 0.256 um (four M7 tracks), from x = 133.52 um to
       199.31 um, that is up to 8 um west of the centre of the edge, where the
       clock pins stand. They are ordered by the x of the registers behind
       them, so the order follows the layout and not the bit index.
   * - lrx_valid, lrx_data[255:0], lrx_credit
     - east, M4 and M6
     - as in A0

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input and output delay
     - Left inside
     - Counted from
   * - lrx_*, ltx_* in A0
     - 688 ps
     - 525 ps
     - the mean clock arrival at the top's registers
   * - lrx_*, ltx_* in B0
     - 812 ps
     - 401 ps
     - the same

The pin coordinates above come from the B0 ECO script, which places the pins
by query on the routed A0 top, so they hold for any A0 layout that keeps the
transmit registers in their fence. The order of the ltx_data pins is the one
that run gave and must be read from the B0 LEF abstract.

B0 is an ECO on A0's routed top. Its RTL, lanes and clock tree are those of A0,
with its clock cells, their placement and connections identical, and at most
1,500 top cells added, resized or moved. B0 is equivalent to the frozen RTL and
has its own sign-off with its own pins and budgets. Both revisions ship until
the move is approved, so the chip can take either set of views. Their LEF
abstracts differ in the places of the ltx pins, and their Liberty models in
the arcs of the link ports.

In release 1.0 (run record Release run) B0 changed 877 top cells (16
added, 1 resized, 860 moved), and signoff's frozen check found 0 changes
to its logic, ports, clock tree and outline. Its link paths, timed with
B0's SDC at the 812 ps budgets, leave these margins inside the block:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - SS
     - FF
   * - lrx_valid, lrx_data, ltx_credit inputs, setup and hold
     - +169.5 ps, +28.0 ps
     - +285.0 ps, +4.6 ps
   * - ltx_valid, ltx_data, lrx_credit outputs, setup and hold
     - +59.5 ps, +162.0 ps
     - +184.6 ps, +83.1 ps

The figures are OpenSTA's on B0's final database and SPEF with the lane's
view of each corner, one corner a session; they rest on the kit's
typical-only register-file views, so they are estimates.


900 MHz speed grade
===================

The 900 MHz speed grade is A0 with core_clk at 1.111 ns (Specification,
900 MHz speed grade). Its macro has A0's outline, pins and pin places, layers,
supply straps, scan chains and protocols, so Outline and supplies, Pins and
sides, Scan and Power apply to it unchanged, and a chip can take either
grade's views in the same place. fab_clk stays at 500 MHz, and both clocks run
at 100 MHz in shift. The grade is built for A0 alone.

Its budgets keep the share of the core period that each port has at 800 MHz,
so the link partner, the local gradient source and sink and the scalar network
must run at the same grade. They count, as for A0, from the mean clock arrival
at the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Ports
     - Input and output delay
     - Left inside
   * - lrx_*, ltx_*
     - 611 ps
     - 463 ps
   * - gin_*, gout_*
     - 498 ps
     - 576 ps
   * - sc_*
     - 556 ps
     - 518 ps
   * - ahb_*
     - 800 ps
     - 1,163 ps
   * - scan_in, scan_out
     - 444 ps
     - 630 ps on core_clk, 1,519 ps on fab_clk (chain 38)
   * - scan_en, against both clocks
     - 222 ps
     - 852 ps and 1,741 ps

The link keeps full rate at the grade while the flight of a beat and of its
returned credit take at most 110 core cycles together, as at 800 MHz. That is
122.2 ns at 1.111 ns, against 137.5 ns at 800 MHz, so the link partner must
return credits within 122.2 ns for the link to carry 16 elements a cycle,
which is 230.4 Gb/s of payload in each direction. A link whose flight takes
137.5 ns carries about 14.4 elements a cycle at the grade. The other
requirements of these notes that are given in cycles stay in cycles, among
them the minimum reset of 32 core cycles (35.6 ns) and the scalar round trip
of N x 512 - 159 cycles. A ring reset must still outlast the flight of every
link in nanoseconds (Ring reset and link timing).

The block's clock tree is built again for the grade, so core_clk's arrival at
the registers and the mean arrival that the budgets count from are the grade's
own, not A0's figures in Clocks and resets. In the grade's release run
(run record Release 1.1), core_clk reaches the registers of every level
373.7 to 459.5 ps after its pin at SS (226.0 to 298.9 ps at FF), and
fab_clk 126.0 to 159.5 ps after its pin at SS (flat clock script). The port
budgets count from the mean arrival at the top's own registers, 415.8 ps
for core_clk at SS in signoff, which the chip must allow for when it times
the ports; that is 54.9 ps later than A0's.

``make handoff`` builds the grade's views beside those of A0 and B0, from the
grade's final database in its own build folder. They are the same set as
A0's (GDS, LEF abstract, Liberty models at SS, TT and FF, netlists, SPEF by
corner and SDC by mode), made and read back as Hand-off views describes. The
SDC views carry the grade's period and budgets, and the timing models the
grade's own delays.


Revisions with the clipped-group count
======================================

are_top_clip is A0 with the clipped-group count in STATUS bits 15 to 8, and
are_top_b0_clip is B0 with it (Specification, Clipped-group count). Both are
late functional ECOs of the routed tops, so they keep the outline, pins, pin
places, layers, supply straps, clock trees, scan ports and protocols of A0
and B0, and Outline and supplies, Pins and sides, Clocks and resets, Scan
and Power apply to them unchanged. are_top_clip has A0's pins and budgets,
are_top_b0_clip B0's (A0 and B0 at the boundary). A chip takes the views of
a revision with the count in the place of A0's or B0's, and its software
reads bits 15 to 8 of STATUS, which read 0 in A0, B0 and the 900 MHz grade.

Inside, the 24 new flops stand on existing chains of their clocks, so the
chains keep their number and their ports, and three of them are 8 flops
longer: the two core_clk chains through the scalar unit and run control, and
the fab_clk chain 38. A tester's patterns of A0 or B0 do not serve the
revisions with the count, whose chains are traced from their own netlists.

``make handoff`` builds and reads back the views of both revisions beside
those of A0, B0 and the grade, in ``build/handoff/CLIP`` and
``build/handoff/B0CLIP``: the same set (GDS, LEF abstract, Liberty models at
SS, TT and FF, netlists, SPEF by corner and SDC by mode), made and read back
as Hand-off views describes, with the clock tree paths of the models written
from the revision's own tree as measured flat through the lanes. The models
hold the new STATUS paths and the netlists the new flops, so a chip's own
equivalence check of the block compares them with the patched RTL, which is
``eco/clipped_count.patch`` applied to ``rtl/``.

