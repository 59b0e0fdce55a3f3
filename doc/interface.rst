=====================
Torrent-ARE interface
=====================

This document gives what is seen at the ports of ``are_top`` and ``are_lane``
and in the register map, fully enough to verify the block from. The behaviour
behind the ports (schedule, arithmetic, resets) is defined in the
Specification, and this document refers to its sections by name.


Conventions
===========

Every port is sampled at the rising edge of its clock. A cycle is the clock
period that ends at a rising edge, and a port's value in a cycle is the value
sampled at that edge. A valid and ready transfer completes at a rising edge at
which both are high.

Every output comes straight from a flop. The only logic between that flop and
the pin is the AND with the domain's synchronized reset on each ready and valid
output of the core domain (gin_ready, gout_valid, sc_out_valid, sc_in_ready,
ltx_valid, lrx_credit). ahb_hreadyout is formed from six flops and
ahb_hresp from three, with the fabric's synchronized reset, as Resets at the
ports gives. No input reaches either through logic alone. The link transmit registers stand in the transmit fence of the
floorplan, so their nets to the pins are buffered wire.

Every input goes into a register at the pin, except these, which feed the
next-state logic of their output registers directly.

* gout_ready and sc_out_ready, so that an output register can keep its beat or
  load the next one in the cycle in which ready changes.
* The AHB address-phase inputs (ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite,
  ahb_hsize, ahb_hready), so that the data phase can start with the right
  response.
* ahb_hwdata, which is checked in the first cycle of a write's data phase and
  also registered.

Data outputs are not defined in a cycle in which their valid is low, and
ahb_hrdata is defined only in the last cycle of a read that ends OKAY.

The budget column gives the delay outside the block, as an input delay or an
output delay measured from the mean clock arrival at the block's registers. The
time left inside the block is derived in the Specification, section Sizes and
margins.


Ports of are_top
================

The supply pins are given in the Integration notes.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 10 12 36 14

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - core_clk
     - in
     - 1
     - none
     - north, centre
     - core clock, 1.25 ns in func
     - none
   * - fab_clk
     - in
     - 1
     - none
     - north, centre
     - fabric clock, 2.0 ns in func, asynchronous to core_clk
     - none
   * - core_rst_n
     - in
     - 1
     - none
     - north, east half
     - core domain reset, active low. Asserts asynchronously, released through
       the core reset synchronizer.
     - asynchronous
   * - fab_rst_n
     - in
     - 1
     - none
     - north, east half
     - fabric domain reset, active low. Asserts asynchronously, released
       through the fabric reset synchronizer.
     - asynchronous
   * - scan_en
     - in
     - 1
     - both
     - north, east half
     - scan shift enable and the test enable of every clock gate. 0 in func,
       1 in shift.
     - 250 ps, against both clocks
   * - scan_mode
     - in
     - 1
     - both
     - north, east half
     - test mode. Passes the reset pins through their synchronizers. 0 in
       func, 1 in shift.
     - static in each mode
   * - scan_in
     - in
     - 39
     - chain's own
     - north, east half
     - scan chain inputs. Index 8k+i is chain i of lane k (0 to 31), 32 to 37
       the top's core_clk chains, 38 its fab_clk chain.
     - 500 ps
   * - scan_out
     - out
     - 39
     - chain's own
     - north, east half
     - scan chain outputs, indexed as scan_in. Tied low in the RTL.
     - 500 ps

Link receive and transmit
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 10 12 36 14

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - lrx_valid
     - in
     - 1
     - core_clk
     - east
     - one beat on lrx_data in this cycle
     - 688 ps in A0, 812 ps in B0
   * - lrx_data
     - in
     - 256
     - core_clk
     - east
     - beat from the upstream engine, element i in bits 16i+15 to 16i
     - as lrx_valid
   * - lrx_credit
     - out
     - 1
     - core_clk
     - east
     - one pulse for every beat that leaves the receive path, to the upstream
       engine's ltx_credit
     - as lrx_valid
   * - ltx_valid
     - out
     - 1
     - core_clk
     - east in A0, north west half in B0
     - one beat on ltx_data in this cycle
     - as lrx_valid
   * - ltx_data
     - out
     - 256
     - core_clk
     - as ltx_valid
     - beat to the downstream engine
     - as lrx_valid
   * - ltx_credit
     - in
     - 1
     - core_clk
     - as ltx_valid
     - one pulse returns one credit, from the downstream engine's lrx_credit
     - as lrx_valid

Local gradient in and clipped gradient out
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 10 12 36 14

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - gin_valid
     - in
     - 1
     - core_clk
     - west
     - a local gradient beat is offered
     - 560 ps
   * - gin_ready
     - out
     - 1
     - core_clk
     - west
     - the engine takes the beat at the end of this cycle if gin_valid is high.
       Registered.
     - 560 ps
   * - gin_data
     - in
     - 256
     - core_clk
     - west
     - local gradient beat
     - 560 ps
   * - gout_valid
     - out
     - 1
     - core_clk
     - west
     - a clipped gradient beat is offered. Once high it holds, with gout_data,
       until the transfer.
     - 560 ps
   * - gout_ready
     - in
     - 1
     - core_clk
     - west
     - the sink takes the beat. Feeds the output register's next state.
     - 560 ps
   * - gout_data
     - out
     - 256
     - core_clk
     - west
     - clipped gradient beat
     - 560 ps

Scalar port
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 10 12 36 14

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - sc_out_valid
     - out
     - 1
     - core_clk
     - south
     - a local sum is offered. Once high it holds, with sc_out_data, until the
       transfer.
     - 625 ps
   * - sc_out_ready
     - in
     - 1
     - core_clk
     - south
     - the scalar network takes the local sum. Feeds the output register's
       next state.
     - 625 ps
   * - sc_out_data
     - out
     - 64
     - core_clk
     - south
     - local sum and group number (see Scalar port protocol)
     - 625 ps
   * - sc_in_valid
     - in
     - 1
     - core_clk
     - south
     - a global sum is offered
     - 625 ps
   * - sc_in_ready
     - out
     - 1
     - core_clk
     - south
     - the engine takes the sum at the end of this cycle if sc_in_valid is
       high. Registered.
     - 625 ps
   * - sc_in_data
     - in
     - 64
     - core_clk
     - south
     - global sum and group number (see Scalar port protocol)
     - 625 ps

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 10 12 36 14

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - ahb_hsel
     - in
     - 1
     - fab_clk
     - south
     - slave select, address phase. Feeds next-state logic.
     - 800 ps
   * - ahb_haddr
     - in
     - 8
     - fab_clk
     - south
     - byte address, address phase. Feeds next-state logic.
     - 800 ps
   * - ahb_htrans
     - in
     - 2
     - fab_clk
     - south
     - transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3), address phase. Feeds
       next-state logic.
     - 800 ps
   * - ahb_hwrite
     - in
     - 1
     - fab_clk
     - south
     - 1 for a write, address phase. Feeds next-state logic.
     - 800 ps
   * - ahb_hsize
     - in
     - 3
     - fab_clk
     - south
     - transfer size, address phase. Only 2 (word) is served. Feeds next-state
       logic.
     - 800 ps
   * - ahb_hwdata
     - in
     - 32
     - fab_clk
     - south
     - write data, data phase. Feeds the write check and a register.
     - 800 ps
   * - ahb_hready
     - in
     - 1
     - fab_clk
     - south
     - HREADY of the bus, high when the previous data phase ends. Feeds
       next-state logic.
     - 800 ps
   * - ahb_hreadyout
     - out
     - 1
     - fab_clk
     - south
     - this slave's data phase ends in this cycle
     - 800 ps
   * - ahb_hresp
     - out
     - 1
     - fab_clk
     - south
     - 0 OKAY, 1 ERROR
     - 800 ps
   * - ahb_hrdata
     - out
     - 32
     - fab_clk
     - south
     - read data
     - 800 ps

The same external delays are set in func and in shift.


Ports of are_lane
=================

Every lane pin is on the lane's north edge on M5, with core_clk at its centre.
Every lane input goes straight into a lane input register, and every lane
output comes straight from a register. The lane budget is 750 ps outside the
lane for inputs and outputs alike (60% of the period), measured from the lane's
mean clock arrival. The top's part of these paths carries the wire from the
strip, and the lane's part only the short run from the pin to its register.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 10 12 36 14

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - core_clk
     - in
     - 1
     - none
     - north, centre
     - core clock
     - none
   * - rst_n
     - in
     - 1
     - core_clk
     - north
     - synchronous reset, active low, from a register after the top's core
       reset synchronizer. Retimed once inside the lane.
     - 750 ps
   * - scan_en
     - in
     - 1
     - core_clk
     - north
     - scan shift enable and clock gate test enable
     - 750 ps
   * - scan_in
     - in
     - 8
     - core_clk
     - north
     - scan chain inputs (``LANE_SCAN_CHAINS``). Unused in the RTL, stitched
       by the flow.
     - 750 ps
   * - scan_out
     - out
     - 8
     - core_clk
     - north
     - scan chain outputs. Tied low in the RTL.
     - 750 ps
   * - cmd_valid
     - in
     - 1
     - core_clk
     - north
     - a command is present
     - 750 ps
   * - cmd_op
     - in
     - 3
     - core_clk
     - north
     - operation (``OP_START`` 0, ``OP_FORWARD`` 1, ``OP_STORE`` 2,
       ``OP_RESCALE`` 3, ``OP_PASS`` 4). Codes 5 to 7 are reserved, never
       sent, and their result is not defined.
     - 750 ps
   * - cmd_to_tx
     - in
     - 1
     - core_clk
     - north
     - the result goes to link transmit, passed to out_to_tx
     - 750 ps
   * - cmd_to_out
     - in
     - 1
     - core_clk
     - north
     - the result goes to the clipped output, passed to out_to_out
     - 750 ps
   * - cmd_word
     - in
     - 9
     - core_clk
     - north
     - word index (0 to 511) in the half, for ``OP_STORE`` and ``OP_RESCALE``
     - 750 ps
   * - cmd_last
     - in
     - 1
     - core_clk
     - north
     - last store beat of the chunk, which finishes the partial sum. Used
       with ``OP_STORE`` only.
     - 750 ps
   * - cmd_peer
     - in
     - 64
     - core_clk
     - north
     - peer slice, 4 BF16. Not used by ``OP_START`` and ``OP_RESCALE``, for
       which the top leaves it stale.
     - 750 ps
   * - cmd_local
     - in
     - 64
     - core_clk
     - north
     - local slice, 4 BF16. Not used by ``OP_RESCALE`` and ``OP_PASS``.
     - 750 ps
   * - phase
     - in
     - 1
     - core_clk
     - north
     - a store writes half phase, a rescale reads half ~phase. Taken with each
       command and carried with it.
     - 750 ps
   * - scale
     - in
     - 32
     - core_clk
     - north
     - FP32 scale of the read half. Taken at the first stage of each
       ``OP_RESCALE`` command.
     - 750 ps
   * - out_valid
     - out
     - 1
     - core_clk
     - north
     - a result beat, ``LANE_LATENCY`` cycles after its command
     - 750 ps
   * - out_to_tx
     - out
     - 1
     - core_clk
     - north
     - cmd_to_tx of the command
     - 750 ps
   * - out_to_out
     - out
     - 1
     - core_clk
     - north
     - cmd_to_out of the command
     - 750 ps
   * - out_data
     - out
     - 64
     - core_clk
     - north
     - result slice, 4 BF16
     - 750 ps
   * - sos_valid
     - out
     - 1
     - core_clk
     - north
     - one-cycle pulse with the partial sum of squares of the chunk just stored
     - 750 ps
   * - sos_sum
     - out
     - 32
     - core_clk
     - north
     - FP32 partial sum of squares
     - 750 ps

Lane command rules
------------------

The top sends at most one command a cycle. If cmd_valid is high in cycle c at
the lane pins, out_valid is high in cycle c + ``LANE_LATENCY`` at the lane
pins for every operation but ``OP_STORE``, which has no result. out_to_tx and
out_to_out carry the command's cmd_to_tx and cmd_to_out and are low while
out_valid is low. All four lanes receive the same commands in the same cycle,
so their outputs and their sos_valid pulses come in the same cycle. The top
keeps these rules.

* ``OP_RESCALE`` commands are at least ``RESCALE_BEAT_CYCLES`` cycles apart.
* A store uses the phase of its own cycle. A rescale reads half ~phase of its
  own cycle, and is multiplied by the scale taken with it as long as no
  ``OP_RESCALE`` with another scale follows within ``RESCALE_BEAT_CYCLES`` + 1
  cycles. The top changes the scale only between rescale chunks, which are at
  least 512 cycles apart.
* After the ``OP_STORE`` command with cmd_last in cycle c, sos_valid pulses for
  one cycle in cycle c + 31 with sos_sum. No ``OP_STORE`` command may come in
  cycles c + 1 to c + 15, because the final sum reuses the accumulator adder.
* Accumulator k starts from +0 at the store of word k (0 to 3), and word w
  adds to accumulator w mod 4, so the partial covers the chunk's stores from
  word 0 to the one with cmd_last, grouped as in the Specification, section
  Sum of squares.


Link protocol
=============

lrx_valid high in a cycle is one beat on lrx_data, and ltx_valid high one beat
on ltx_data, so the link carries at most one beat a cycle in each direction. The
upstream engine sends a beat only with a credit. lrx_credit and ltx_credit
pulse for one cycle per credit and may pulse in consecutive cycles.

* The transmit credit counter starts at ``RX_DEPTH`` at reset. No initial
  credits are sent. ltx_valid rises only when a credit was free at the beat's
  reservation, so the number of beats on ltx less the pulses on ltx_credit
  since reset never exceeds ``RX_DEPTH``.
* The counter never exceeds ``RX_DEPTH``. A pulse on ltx_credit with the
  counter at ``RX_DEPTH`` is dropped.
* lrx_credit pulses once for every beat that leaves the receive path, taken
  from the buffer or bypassed, in the cycle after it leaves. It pulses only for
  beats taken since the last core reset.
* Beats are taken on lrx whenever the core is out of reset, in or out of a run.
  Beats and credit pulses that arrive while the core is in reset are dropped,
  and no credit returns for them. A beat that arrives while ``RX_DEPTH`` beats
  are buffered was sent without a credit and is dropped with no credit, and
  what the run does after it is not specified.
* The beats on ltx come in the order of the group schedule (Specification,
  section Group schedule). In a run, each of lrx and ltx carries
  G x 2 x (N-1) x 512 beats.
* A beat on lrx that finds the cut-through path free is on ltx
  ``CUT_THROUGH_CYCLES`` cycles later. The Specification, section Cut-through and
  ordering, says when a beat finds the path free.
* Between the last beat on ltx that came through the lanes and the first
  cut-through beat after it, ltx is idle for at least 2 cycles.

Both ends of a link must be in reset together, and software starts traffic only
when every engine of the ring is out of reset. Nothing sent before a ring reset
may arrive after it, which bounds the link's flight time against the reset
length as the Integration notes state.


Local gradient and clipped output
=================================

gin and gout are valid and ready streams of one beat a cycle at most.

* gin_ready is high only during a run, while the run still expects local beats
  and the staging buffer can take a beat. A run takes G x N x 512 local beats,
  in the order of the group schedule (for each group, chunks q = 0 to N-1), and
  no transfer beyond them completes. The exact rule is in the Specification,
  section Local stream. gin_ready may drop for one cycle before the last beat
  of a run.
* gout_valid, once high, stays high with gout_data unchanged until the
  transfer. The engine never withdraws a beat. A run gives G x N x 512 clipped
  beats, for each group its chunks q = 0 to N-1 in order.
* With gout_ready held high the clipped output runs at the rate at which the
  beats are produced, with no gap of its own. With gout_ready low the engine
  holds up to 14 beats in its FIFO beyond the one shown, and then stops
  issuing commands bound for gout.
* gout_ready may change in any cycle, and every beat is transferred exactly
  once.


Scalar port protocol
====================

sc_out and sc_in are valid and ready streams of one 64-bit word a transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits 31 to 0
     - Bits 47 to 32
     - Bits 63 to 48
   * - sc_out_data
     - local sum S_local, FP32
     - group number g of the run
     - zero
   * - sc_in_data
     - global sum S, FP32
     - group number g
     - not read

* The engine sends one local sum for each group of the run, in group order,
  once the group's store chunk is done. sc_out_valid, once high, holds with
  sc_out_data until the transfer. At most two groups' sums wait to be sent.
* A group is outstanding from its sc_out transfer until its global sum is
  taken. A sum taken on sc_in for an outstanding group sets the scale of that
  group. A sum for a group that is not outstanding is taken and discarded. A
  run start clears every outstanding group.
* sc_in_ready is registered and low while the core is in reset. While the
  scale engine is idle it is high in every other cycle, so two sums never
  transfer in consecutive cycles. After a transfer in cycle t it is low in
  cycles t+1 and t+2 if the sum is discarded or is a NaN, an infinity or
  negative. Otherwise it is low in cycles t+1 to t+113 with ordinary operands,
  51 cycles fewer for a zero sum (after the flush) and 51 fewer for a quotient
  that is a NaN, an infinity or a zero, and up to 2 cycles longer when the eps
  addition waits for the adder. With max_norm 1.0 and eps 1e-6, a sum of 0
  transferred in cycle t brings sc_in_ready back in cycle t+63, and with eps 0
  in cycle t+12. Every sum transferred is taken, and sums are processed in the
  order taken.
* The all-gather of group g waits until the global sum of g has been taken and
  its scale computed. A long scalar round trip therefore stalls the engine but
  loses nothing.

The scale computed from S is defined in the Specification, section Local sum
and scale.


Latencies at the ports
======================

The table gives the cycles from an event at the pins to its first effect at
the pins, with L = ``LANE_LATENCY`` = 11, when nothing else holds the engine
back (the buffers empty, credits and output slots free, the other input of the
command already staged). An event in cycle t has its effect in cycle t + n.

.. list-table::
   :header-rows: 1
   :widths: 62 20 18

   * - From, to
     - Cycles
     - At L = 11
   * - beat on lrx, to the same beat on ltx by the cut-through
     - ``CUT_THROUGH_CYCLES``
     - 4
   * - beat on lrx, to its lrx_credit pulse
     - 2
     - 2
   * - beat on lrx, to its partial or rescaled result on ltx through the lanes
     - L + 4
     - 15
   * - beat on lrx, to the same beat on gout (all-gather)
     - L + 4
     - 15
   * - transfer on gin, to its result on ltx (start chunk)
     - L + 5
     - 16
   * - ltx_credit pulse with no credit left, to the beat that waited on ltx
     - 5 by the cut-through, L + 5 through the lanes
     - 5, 16
   * - last store beat of a chunk on lrx, to sc_out_valid
     - 46
     - 46
   * - sc_in transfer of a finite sum while the all-gather waits, to its
       first beat on ltx by the cut-through, or on ltx or gout through the
       lanes
     - 117 by the cut-through, 114 + L + 3 through the lanes
     - 117, 128
   * - sc_in transfer of a NaN, infinite or negative sum while the all-gather
       waits, to its first beat out, as above
     - 6 by the cut-through, 3 + L + 3 through the lanes
     - 6, 17

A beat that finds the cut-through path free takes exactly
``CUT_THROUGH_CYCLES``, and the testbench reports the most over such beats as
``cut_through_cycles``. The other figures are least values, and stalls only
add to them. The rows 117 and 128 hold for ordinary operands. A zero sum and a
quotient that is a NaN, an infinity or a zero each take 51 cycles fewer
(Scalar port protocol).


AHB-Lite registers
==================

The slave serves 32-bit word accesses on fab_clk. An address phase completes
at a rising edge with ahb_hsel high, ahb_htrans NONSEQ or SEQ and ahb_hready
high. An IDLE or BUSY transfer, or a cycle without ahb_hsel, is no transfer and
gets OKAY with no wait state.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - W
     - 0x00000000
     - bit 0 start. Writing 1 starts a run. Reads 0.
   * - 0x04
     - STATUS
     - R
     - 0x00000000
     - bit 0 busy, bit 1 nonfinite, bits 15 to 8 clipped (are_top_clip and
       are_top_b0_clip only), bits 31 to 16 groups done
   * - 0x08
     - RING
     - RW
     - 0x00000002
     - bits 6 to 0 ring size N (2 to 64), bits 13 to 8 ring position p
       (0 to N-1)
   * - 0x0C
     - GROUPS
     - RW
     - 0x00000001
     - bits 15 to 0 group count G (1 to 65535)
   * - 0x10
     - MAX_NORM
     - RW
     - 0x3F800000
     - FP32 max_norm (1.0)
   * - 0x14
     - EPS
     - RW
     - 0x358637BD
     - FP32 eps (1e-6)

Bits that no field names read 0, and writes to them are ignored. Offsets 0x18
to 0xFC are not mapped.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Name
     - Meaning
   * - 0
     - busy
     - 1 from the start write until the run's final status has been taken from
       the core, with no gap. After a fabric reset it reads 1 while a run is in
       flight.
   * - 1
     - nonfinite
     - sticky. Set when the global sum of a group of the run is a NaN, an
       infinity or negative. Cleared by a start.
   * - 15 to 8
     - clipped
     - revisions are_top_clip and are_top_b0_clip only; 0 in are_top,
       are_top_b0 and are_top_900mhz. Groups of the run whose scale was
       written below 1.0, saturating at 255. Cleared by a start.
   * - 31 to 16
     - groups done
     - groups of the run that are done, G at its end. Cleared by a start.

When busy reads 0 after a run, groups done, nonfinite and clipped hold the
run's final values. They keep them through a later core reset alone. After a
fabric reset alone they read 0 until the core raises its next status word
(Specification, section Resets). The status word crosses from the core
clock, so a read during a run shows the count of the last word taken, which may
lag the core by a few cycles. Each group is counted by the core 2 cycles after
the transfer of its last clipped beat on gout.

Where the revision has it, clipped counts a group when the scale engine writes
a quotient below 1.0 as the group's scale. A NaN, infinite or negative global
sum (scale 1.0), a quotient of 1.0 or more and a discarded or duplicate sum do
not count. The scale is written about 112 cycles after the group's sc_in
transfer, before the group's rescale, so during a run clipped counts the
groups whose scale has been written and can be up to three ahead of groups
done: with N = 2 and gout_ready held low from the last beat of the all-gather
of group 0, STATUS can read clipped 3 with groups done 0. All three fields come
from one status word, and a change of clipped raises a status word like a
change of the other two (Specification, section Clipped-group count).

Wait states and responses
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Transfer
     - Data phase
   * - read, OKAY
     - one cycle, ahb_hreadyout 1, ahb_hresp 0, ahb_hrdata valid. The read
       data is registered from the address phase.
   * - write, OKAY
     - a wait state (ahb_hreadyout 0, ahb_hresp 0) in which ahb_hwdata is
       checked, then one cycle with ahb_hreadyout 1 and ahb_hresp 0. The
       register takes the new value at the edge that ends this cycle.
   * - read, ERROR
     - two cycles, ahb_hresp 1 in both, ahb_hreadyout 0 then 1
   * - write, ERROR
     - the wait state, then the two ERROR cycles. No register changes.

ERROR cases
-----------

A transfer gets the two-cycle ERROR response in each of these cases, and
changes no register.

1. The offset is not mapped.
2. ahb_haddr bits 1 and 0 are not 0.
3. ahb_hsize is not 2 (word).
4. A write to STATUS.
5. A write to RING, GROUPS, MAX_NORM or EPS while busy.
6. A write to CONTROL with bit 0 set while busy, or while the fabric side sees
   the core domain in reset.
7. A write to RING with N below 2 or above 64, or with p not below N.
8. A write to GROUPS with bits 15 to 0 all 0.
9. A transfer whose address phase completed while the slave was in reset (see
   Resets at the ports).

Cases 1 to 3 and 9 apply to reads too. A write to CONTROL with bit 0 clear gets
OKAY and has no effect, also while busy.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
buffer, counter or handshake, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - configuration write (RING, GROUPS, MAX_NORM, EPS) while busy
     - ERROR, the register keeps its value, the run is not affected
   * - start while busy
     - ERROR, the run in flight is not affected
   * - start while the core domain is in reset
     - ERROR, nothing starts
   * - STATUS read whose address phase completes at the edge that ends a
       start write
     - busy 1, nonfinite 0, clipped 0, groups done 0
   * - read in the data phase of a write to the same register
     - the old value. The read's data is registered at the edge at which the
       write takes effect.
   * - STATUS read at the edge at which a new status word is taken
     - the value before that edge
   * - configuration write right after a run ends
     - OKAY once busy reads 0. The next start takes the new value.
   * - ltx_credit pulse and a beat reservation in the same cycle
     - both count, and the credit counter is unchanged
   * - ltx_credit pulse with the counter at ``RX_DEPTH``
     - a fault of the downstream engine. The pulse is dropped.
   * - beat on lrx with ``RX_DEPTH`` beats buffered (sent without a credit)
     - a fault of the upstream engine. The beat is dropped and returns no
       credit, and what the run does after it is not specified.
   * - beat on lrx before this engine's own start
     - buffered. Its credit returns when it leaves the receive path in the run.
   * - beat on lrx and a pulse on lrx_credit in the same cycle
     - independent
   * - cut-through beat due while lane beats for ltx are in the lanes
     - the cut-through beat waits until they have reached the transmit
       register, so no beat overtakes another on ltx
   * - gout_ready low for any number of cycles
     - gout_valid and gout_data hold. The output FIFO fills, the issue unit
       stops, the receive buffer fills and the upstream engine stops on
       credits. Nothing is lost, and traffic resumes when gout_ready returns.
       The host must not hold gout_ready low while it waits for gin_ready
       (Integration notes, Local gradient and clipped output).
   * - gin_valid low for any number of cycles
     - the reduce-scatter waits, and the upstream engine stops on credits.
       Nothing is lost. The host must not hold gin_valid low while it waits
       for gout_valid (Integration notes, Local gradient and clipped output).
   * - sc_out_ready low for any number of cycles
     - sc_out holds its word. With two sums waiting, the engine stops at the
       all-gather of the older group. Nothing is lost.
   * - global sum of g+1 before the rescale of g
     - taken and kept in the other half's scale register, and used by the
       all-gather of g+1
   * - sum on sc_in for a group whose half is still in use by an earlier group
     - cannot be outstanding, because a group's store follows the all-gather
       that last used its half. It is taken and discarded.
   * - sum on sc_in for a group not outstanding (duplicate, not yet sent, or
       outside a run)
     - taken and discarded
   * - two sums offered on sc_in in consecutive cycles
     - cannot both transfer, because sc_in_ready is never high in two
       consecutive cycles. The second waits for the next cycle with
       sc_in_ready high.
   * - local sum of g+1 ready while the scale of g is computed
     - independent. The order is free.
   * - beat or credit on the link while the core is in reset
     - dropped, no credit returns
   * - core reset asserted in a cycle in which a transfer would complete on
       gin, gout, sc_out or sc_in
     - no transfer completes at that edge or later. Transfers completed at
       earlier edges stand, and their beats are dropped with the run.
   * - fabric reset asserted during the data phase of a NONSEQ or SEQ transfer
       of this slave
     - ahb_hreadyout stays low until after the reset, then the two-cycle ERROR.
       If the bus shows an IDLE or BUSY to this slave during the reset, the
       two-cycle ERROR comes at once, inside the reset. An ERROR response
       already begun ends with its second cycle. No register is written.
   * - fabric reset asserted during the data phase of an IDLE or BUSY to this
       slave, or of another slave's transfer, or with the bus idle
     - ahb_hreadyout stays 1 and ahb_hresp 0 through the reset
   * - address phase to this slave during a fabric reset or at the first two
       rising edges after fab_rst_n rises
     - ERROR after the reset ends
   * - core reset during the start handshake
     - nothing starts, busy falls
   * - core reset during a status handshake
     - busy falls. groups done, nonfinite and clipped keep the last values
       taken.
   * - fabric reset during the start handshake
     - the run starts with the configuration written before the start, or
       nothing starts. busy shows which.
   * - STATUS read whose address phase completes at the first edge after the
       fabric release edge, or at the last edge of a refusal that runs past
       the release edge
     - busy 1 if the core holds a status word up (a run in flight or a
       finished one), groups done 0, nonfinite 0 and clipped 0
   * - fabric reset during a status handshake
     - the handshake completes after the reset. The held word is acknowledged
       and not taken, and the fields read 0 until the core's next word
   * - both resets released, in either order
     - the engine is idle and busy reads 0 once both crossings have settled


Resets at the ports
===================

The minimum length of each reset and the effect of each reset alone are given
in the Specification, section Resets. At the ports they look as follows.

A domain is in reset from the assertion of its reset pin until the second
rising edge of its clock at which the pin is sampled high, called the release
edge here. (If the pin rises within a flop's setup window of an edge, the
release may come one edge later.)

* While the core domain is in reset, gin_ready, gout_valid, sc_out_valid,
  sc_in_ready, ltx_valid and lrx_credit are low. They fall as soon as the reset
  asserts, before the next rising edge. Inputs sampled at the release edge or
  earlier are dropped.
* In the first cycle after the core release edge the ready and valid outputs
  are still low. A beat on lrx or a pulse on ltx_credit is taken from the
  first edge after the release edge.
* While the fabric domain is in reset, ahb_hreadyout is low only while a
  NONSEQ or SEQ transfer of this slave is held in its data phase: one whose
  data phase the reset struck before its response began, or whose address
  phase completed during the reset. Apart from the cycles of an ERROR
  response, ahb_hreadyout is 1 and ahb_hresp 0 in every other cycle of the
  reset. In the first cycle after the fabric release edge ahb_hreadyout is 0,
  except in the second cycle of a refusal (below).
* An ERROR response already begun when the reset asserts ends with its second
  cycle (ahb_hreadyout 1, ahb_hresp 1), in the cycle after its first. Neither
  a wait state nor a refusal follows its first cycle.
* A held transfer shows wait states through the first cycle after the release
  edge and ends with the two-cycle ERROR response. An address phase that
  completes at the first edge after the release edge is served normally.
* If the bus shows an IDLE or BUSY to this slave (ahb_hsel 1, ahb_htrans[1] 0)
  with ahb_hready low while a transfer is held during the reset, the held
  transfer ends at once with the two-cycle ERROR, in the next two cycles.
* The recording flop has no reset and samples the bus whenever ahb_hready is
  high. From power-up it may hold a transfer that was never made. Where other
  slaves drive HREADY high during the reset, the first such edge clears it.
  Where this slave alone drives HREADY, the IDLE that a master in reset drives
  to it ends that data phase with one two-cycle ERROR inside the reset, after
  which ahb_hreadyout is 1 for the rest of the reset.
* The fabric side sees the core's reset through a synchronizer. A start
  written within a few fabric cycles after core_rst_n asserts may therefore get
  OKAY and then be dropped, and one written within a few cycles after the core
  release edge may get ERROR. STATUS.busy shows whether a run started.
