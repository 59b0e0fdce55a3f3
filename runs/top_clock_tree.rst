Top clock tree
==============

The top's clock tree took four runs. The first was on the trial outline, the
others on the frozen outline with the lanes' routed timing views. Each used
BUFx12 buffers with the clock wires estimated on M5, and timing repair after
the constraints were read again on the built tree, at the slow and fast
corners together.

Run 1: wide clock gates
-----------------------

The tree builder's log showed each of the clipped-output FIFO's 15 gated
nets with about 280 sinks, 120 um of average sink wire and a subtree three
levels deep::

    [INFO CTS-0098] Clock net "u_clipped_out\/gen_entry\[3\].entry_clk"
    [INFO CTS-0099]  Sinks 282
    [INFO CTS-0101]  Average sink wire length 119.42 um
    [INFO CTS-0102]  Path depth 2 - 3

Its latency report gave 211 to 507 ps, the latest at the FIFO's registers.
Hold repair then stopped at its buffer limit on the FIFO's scan inputs::

    final |  0 |  6101 |  0 |  +0.6% | -85.689 | -48813.758 | u_clipped_out/gen_entry[8].entry_q[253]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Every register of one FIFO entry hangs on one gate, but the placer puts the
registers of each bit next to that bit's output path, so one gate's registers
span the strip. The fix (Design review, R21): before the tree is built,
cts_prepare.tcl copies every clock gate with more than 40 registers once for
each group of about 40, found by k-means on the registers' places and seeded
along the longer side, and places each copy at its group's centre. It made
114 copies.

Run 2: lanes on the gates' branch
---------------------------------

With short gated nets the latency report still gave 223 to 527 ps, and hold
repair again stopped at its limit. The builder had put the four lanes' clock
pins and the 149 clock gates on one branch ("Clock net core_clk for macros has
153 sinks") and balanced that branch by the lanes' internal latency of about
210 ps from their timing views. A session that built the tree without the
lanes showed the top's own core_clk registers at 293.5 to 379.4 ps at SS, a
spread of 86 ps about a mean of 335 ps.

The fix (Design review, R22): cts_prepare.tcl takes the lanes' clock pins off
the net, and cts.tcl gives them a branch of their own from the port after the
tree is built (a BUFx12 over the middle of the lanes' row driving one for each
pair), then adds buffers until a lane's registers, at its pin's arrival plus
the internal latency of its slow view, lie within 15 ps of the mean at the
top's registers::

    [INFO FLW-0955] top registers 332.6 ps, lane registers 382.0 ps after 0 balancing buffers
    [INFO FLW-0955] top registers 352.5 ps, lane registers 378.8 ps after 1 balancing buffers
    [INFO FLW-0955] top registers 371.9 ps, lane registers 378.8 ps after 2 balancing buffers

The lanes' branch is slower than the tree's first levels, so both buffers went
ahead of the tree.

Run 3: hold margin
------------------

With the tree balanced, hold repair at 15 ps of margin found 5,574 endpoints
and again reached its limit. Counted at no margin, 1,272 endpoints missed hold
at SS and 2,406 at FF: scan inputs between registers on different branches
(665 and 1,303), input ports into their capture registers (506 and 512), and
register-file write data. A scan input sees only a clock-to-output delay and a
short wire, so any later capture clock needs a buffer.

The fix: the top repairs with 5 ps of hold margin (TOP_BACK in the Makefile),
and repair may add buffers up to 40% of the cells in place of 20%.

Run 4
-----

Repair found 3,414 endpoints and inserted 7,178 hold buffers (+0.9% area), and
left +5.0 ps of hold. Global route then ended with no overflow, +1.2 ps of
setup and +4.1 ps of hold after its own repair of 172 setup and 465 hold
endpoints, with 5,157 um2 of standard cells.

==================== ============ ============ =========== ======================
Run                  Skew         Hold WNS     Hold bufs   Outcome
==================== ============ ============ =========== ======================
1, trial outline     296 ps       -85.7 ps     6,101       RSZ-0060
2, gate copies       304 ps       not reached  5,938       RSZ-0060
3, lanes' branch     86 ps alone  not reached  5,921       RSZ-0060
4, 5 ps margin       86 ps alone  +5.0 ps      7,178       routed
==================== ============ ============ =========== ======================

The skews of runs 1 and 2 are the tree's latency report, which takes its
minimum and maximum over both corners. Runs 3 and 4 give the spread of the top's
own registers at SS from the session without the lanes. The flat insertion
and skew through the hierarchy are measured on the final layout by the
project's own script.
