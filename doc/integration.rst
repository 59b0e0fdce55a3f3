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
M1 to M7 and carries VDD and VSS on M9 straps at a 20 um pitch, which the
chip's bumps or grid join from above. Its static IR drop is budgeted at 2% of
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
In the second routed run core_clk reached the registers of every level 323 to
432 ps after its pin at SS, and fab_clk 124 to 133 ps after its pin. The port
budgets of the Interface document count from the mean arrival at the top's own
registers (374 ps for core_clk at SS), which the chip must allow for when it
times the ports.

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
   stall for any number of cycles.

AHB-Lite fabric
   The slave serves 32-bit word accesses at offsets 0x00 to 0x14. ahb_hready
   is the bus HREADY, not this slave's own ahb_hreadyout. The bus must show
   HREADY high at one rising edge of fab_clk at least while fab_rst_n is
   asserted, because the flop that records an address phase taken during reset
   has no reset of its own.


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
section Power grid and IR drop, measured from its M9 pins. The drop of the
chip's grid and package up to those pins comes on top.


Views handed off
================

The Makefile builds every view from a clean checkout, for A0 and for B0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block with its lanes, merged with the standard cells
   * - LEF
     - the abstract of ``are_top``, with its pins, obstructions and supply
       pins
   * - Liberty
     - timing model of ``are_top``, one file for each corner (slow and fast),
       each written in a session with only that corner loaded
   * - netlist
     - the final Verilog netlists of ``are_top`` and ``are_lane``
   * - SPEF
     - parasitics of each level for each corner
   * - SDC
     - the constraints of the modes func and shift

The figures that rest on the kit's typical-only SRAM and register file models
are estimates, and the run records say which ones.


B0 pin move
===========

In the B0 stepping the link transmit ports (ltx_valid, ltx_data[255:0],
ltx_credit) move from the east edge to the west half of the north edge, and the
link budgets of lrx and ltx rise to the B0 values of the Interface document.
Link receive stays on the east edge.

B0 is an ECO on A0's routed top. Its RTL, lanes and clock tree are those of A0,
with its clock cells, their placement and connections identical, and at most
1,500 top cells added, resized or moved. B0 is equivalent to the frozen RTL and
has its own sign-off with its own pins and budgets. Both revisions ship until
the move is approved, so the chip can take either set of views. Their LEF
abstracts differ only in the places of the ltx pins, and their Liberty models
in the arcs of the ltx ports.
