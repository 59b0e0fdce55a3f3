=========================
Torrent-ARE specification
=========================

Torrent-ARE is the all-reduce engine of one scale-up port of the training
accelerator. It runs the ring all-reduce of the gradients with global-norm
clipping fused into it, in ASAP7 at 800 MHz. Each of the accelerator's 16
scale-up ports has one engine. The block is a top level, ``are_top``, that
contains four copies of one hardened lane partition, ``are_lane`` (instances
``u_lane0`` to ``u_lane3``).

What is seen at the ports and registers is specified in the Interface
document. The review findings that shaped this design are kept in the Design
review document, and the notes for chip integration in the Integration notes.


Design and data flow
====================

A ring of N engines (N from 2 to 64) reduces a stream of clipping groups. In
each group every engine contributes one local gradient chunk for each ring
position, and every engine owns one shard of the result. A group passes
through three steps at every engine.

Reduce-scatter
   Each lane takes 4 BF16 elements a cycle from the peer stream (link receive)
   and 4 from the local gradient stream, adds them in FP32 and forwards the
   sum rounded to BF16 on link transmit. On the ring's last step the engine
   instead stores its own shard in FP32 and accumulates the sum of squares of
   the stored values rounded to BF16.

Scalar all-reduce
   The top adds the four lanes' partial sums, sends the engine's local sum on
   the scalar port and takes back the global sum S of the group. It then forms
   ``scale = min(1, max_norm / (sqrt(S) + eps))``. A non-finite sum sets a
   status flag and leaves the group unscaled.

Rescale and all-gather
   The lanes read the shard, multiply it by the scale, round it to BF16 and
   send it to link transmit and to the clipped gradient output. The other
   engines' shards arrive on link receive. They cut through to link transmit
   and reach the clipped output through the lanes.

The paths through the engine are these.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - Path
     - From
     - Through
     - To
   * - start
     - gin
     - staging buffer, issue, lane add with zero
     - ltx
   * - forward
     - lrx and gin
     - receive and staging buffers, issue, lane add
     - ltx
   * - store
     - lrx and gin
     - receive and staging buffers, issue, lane add, lane memory, sum of squares
     - scalar unit
   * - rescale
     - lane memory
     - lane multiply and round
     - ltx and gout
   * - cut-through
     - lrx
     - capture register, bypass or receive buffer, transmit register
     - ltx
   * - pass
     - lrx
     - receive buffer or bypass, issue, lane pass
     - gout

All flow control is at the top. The issue unit sends a command to the lanes
only when the space that its result needs downstream (a link transmit credit,
a slot of the clipped output) is already reserved. The lanes are stall-free
pipelines of fixed latency, so no ready signal crosses a partition boundary.
The clipped output is fed only by the lanes, and link transmit by the lanes
and the cut-through.

The engine runs the reduce-scatter of group g+1 before the all-gather of
group g. Each lane memory holds two halves, so the next group's reduce-scatter
fills one half while the shard of the previous group waits in the other for
its global sum. This hides the scalar round trip.


Hierarchy and units
===================

The top contains its own units, the four lanes and eight register-file macros.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Function
   * - link receive
     - ``are_link_rx``
     - capture register at the pins, receive buffer of ``RX_DEPTH`` beats
       (4 x fakeregfile_128x64, macro k holds slice k), bypass for
       cut-through, credit return
   * - staging
     - ``are_staging``
     - capture of the local gradient stream, staging buffer of
       ``STAGE_DEPTH`` beats (4 x fakeregfile_128x64), registered ready
   * - issue
     - ``are_issue``
     - group schedule, phase bit, issue of commands to the lanes, reservation
       of transmit credits and output slots, ordering at the turn to
       cut-through, group done
   * - transmit
     - ``are_transmit``
     - cut-through stages, transmit output register, transmit credit counter
   * - clipped out
     - ``are_clipped_out``
     - output FIFO sized to its reservation loop, output register
   * - scalar
     - ``are_scalar``, ``are_fp32_sqrt``, ``are_fp32_div``
     - sum of the lane partials, scalar port, iterative square root and
       divide, two scale registers
   * - run control
     - ``are_run_control``
     - core side of the start and status handshakes, configuration snapshot,
       group count
   * - registers
     - ``are_ahb_regs``
     - AHB-Lite slave on fab_clk, fabric side of the handshakes

.. list-table:: Lane units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - add
     - four BF16 plus BF16 additions in FP32 and their rounding to BF16
   * - store
     - half select and the write of one 128-bit word (4 FP32) a cycle
   * - sum of squares
     - rounding of each stored value to BF16, four squares, the FP32 adder
       tree and ``SOS_ACCUMULATORS`` interleaved FP32 accumulators
   * - rescale
     - ``RESCALE_MULS`` FP32 multipliers of one element a cycle each, rounding
       to BF16, packing to the 64-bit slice
   * - pass
     - forwarded all-gather beats from the peer slice to the output slice

Every macro, clock gate and synchronizer sits behind a wrapper.

.. list-table:: Wrappers
   :header-rows: 1
   :widths: 20 30 50

   * - Wrapper
     - Contains
     - Use
   * - ``are_lane_ram``
     - fakeram_256x128 (16.72 x 84 um)
     - 4 in each lane, ``u_ram0`` to ``u_ram3``. The macro clock is gated by
       its enable.
   * - ``are_rf``
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 8 at the top, ``u_rx_rf0`` to ``u_rx_rf3`` and ``u_stage_rf0`` to
       ``u_stage_rf3``. Each of its two clocks is gated by its enable. The
       write mask is tied high because every write is a whole row.
   * - ``are_clock_gate``
     - ICG cell of the library
     - every wide register bank with one enable, and the macro wrappers. The
       test enable is ``scan_en``.
   * - ``are_sync``
     - two flops
     - every single-bit level crossing between the clocks
   * - ``are_reset_sync``
     - two flops with asynchronous reset
     - ``core_rst_n`` and ``fab_rst_n``

The kit ships no correct simulation model of the register file, so the
project keeps its own (``tb/models/fakeregfile_128x64.sv``). In that model a
read of a row in the cycle in which the row is written returns an unknown
value. The receive and staging buffers never do this (see Receive path and
Local stream).


Data formats
============

A beat is 256 bits, that is 16 BF16 elements, with element i in bits
16i+15 to 16i. Lane k owns elements 4k to 4k+3 of every beat, which are beat
bits 64k+63 to 64k and form its slice. Slice element j (0 to 3) is in slice
bits 16j+15 to 16j, so it is beat element 4k+j.

A lane memory word is 128 bits, four FP32 values with element j in bits
32j+31 to 32j.

A chunk is ``CHUNK_BEATS`` = 512 beats, 8,192 elements. A group is one
clipping group of N chunks, numbered q = 0 to N-1 in the order of the local
gradient stream. The shard of an engine is the one chunk of the group that it
owns. A lane holds its slice of the shard as 512 words (2,048 FP32 values) in
one memory half, word w holding beat w of the chunk.

The scalar port carries 64-bit words whose fields are given in the Interface
document, section Scalar port.


Arithmetic
==========

Every operation is defined bit for bit by the rules below, and the reference
model (``model/are_model.py``) and the RTL follow them.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Format
     - Sign
     - Exponent
     - Fraction
     - Bias
     - Significant bits
   * - BF16
     - 15
     - 14 to 7
     - 6 to 0
     - 127
     - 8
   * - FP32
     - 31
     - 30 to 23
     - 22 to 0
     - 127
     - 24

An exponent field of 0 with a fraction of 0 is a zero, and with a nonzero
fraction a subnormal. An exponent field of all ones is an infinity with a
fraction of 0 and a NaN otherwise.

Common rules
------------

These rules hold for every operation (addition, multiplication, square root,
division and the narrowing to BF16).

1. A subnormal input is taken as a zero of the same sign.
2. An operation with a NaN input gives a NaN. Every NaN result is the
   canonical quiet NaN, 0x7FC0 in BF16 and 0x7FC00000 in FP32.
3. The exact result r is rounded to the significant bits of the destination
   (24 for FP32, 8 for BF16) to nearest, ties to even, with an unbounded
   exponent.
4. If the rounded magnitude is 2^128 or more, the result is an infinity with
   the sign of the exact result.
5. If the rounded magnitude is below 2^-126, the result is a zero with the
   sign of the exact result. Tininess is judged after rounding, and no
   subnormal result is ever produced.
6. A sum of two operands of opposite sign that is exactly zero is +0. Also
   (+0) + (-0) = +0 and (-0) + (-0) = -0. An exact zero product has the XOR of
   the operand signs. The sum of infinities of opposite sign and the product of
   a zero and an infinity are NaN.

Addition and multiplication are commutative under these rules, so only the
grouping of operands is fixed below, never their order inside one operation.

Widening a BF16 value to FP32 appends 16 zero fraction bits after the input
flush. It is exact, and a NaN stays a NaN. Narrowing, ``round_bf16``, follows
the common rules with 8 significant bits.

The examples below are part of the specification, and the reference model
gives the same results.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Operation
     - Result
     - Rule shown
   * - round_bf16(0x3F808000)
     - 0x3F80
     - tie to even, down
   * - round_bf16(0x3F818000)
     - 0x3F82
     - tie to even, up
   * - round_bf16(0x7F7F8000)
     - 0x7F80
     - overflow after rounding
   * - round_bf16(0x7F7FFFFF)
     - 0x7F80
     - overflow after rounding
   * - round_bf16(0x807FFFFF)
     - 0x8000
     - subnormal input flushed, sign kept
   * - round_bf16(0xFFC00001)
     - 0x7FC0
     - canonical NaN
   * - fp32_add(0x3F800000, 0xBF800000)
     - 0x00000000
     - exact zero sum is +0
   * - fp32_add(0x80000001, 0x80000000)
     - 0x80000000
     - (-0) + (-0) after the flush
   * - fp32_add(0x00FFFFFF, 0x80800001)
     - 0x00000000
     - tiny result flushed
   * - fp32_add(0x7F7FFFFF, 0x73000000)
     - 0x7F800000
     - tie rounds to 2^128, overflow
   * - v = 0x00800000, scale = 0x3F7FC000
     - 0x0080
     - rescale, tininess after rounding keeps 2^-126
   * - v = 0x00800000, scale = 0x3F7F0000
     - 0x0000
     - rescale, tiny result flushed
   * - v = 0x3F808001, scale = 0x3F7FFFFF
     - 0x3F81
     - rescale, single rounding (0x3F80 if rounded through FP32)

Lane operations
---------------

The lane applies one of five operations to each element j of its slice. Here
``peer`` and ``local`` are the BF16 elements of the command's peer and local
slices, and ``widen`` is the exact widening.

``OP_START``
   As ``OP_FORWARD`` with peer = -0 (0x8000). Since -0 is the additive
   identity, the result is the local element with a subnormal flushed (sign
   kept) and a NaN made canonical.

``OP_FORWARD``
   ``out = round_bf16(fp32_add(widen(peer), widen(local)))``.

``OP_STORE``
   ``s[j] = fp32_add(widen(peer), widen(local))``. The four FP32 values are
   written as one word (element j in bits 32j+31 to 32j) at word w of the write
   half. The operation has no output beat. The sum of squares below takes the
   same four values.

``OP_RESCALE``
   ``out = round_bf16(v[j] * scale)``, the exact product of the stored FP32
   value v[j] of word w of the read half and the FP32 scale, rounded once to
   BF16 by the common rules. No FP32 product is rounded on the way.

``OP_PASS``
   ``out = peer``, unchanged (no flush, no NaN change).

Sum of squares
--------------

For the store chunk, with w the word index (0 to 511) of each store beat, each
lane computes its partial sum in this grouping.

::

   acc[k]  = +0.0, for k = 0 to 3, at the first store beat of the chunk
   b[j]    = round_bf16(s[j]), for j = 0 to 3
   sq[j]   = fp32_mul(widen(b[j]), widen(b[j]))
   t[w]    = fp32_add(fp32_add(sq[0], sq[1]), fp32_add(sq[2], sq[3]))
   acc[w mod 4] = fp32_add(acc[w mod 4], t[w]), for w = 0 to 511 in order
   partial = fp32_add(fp32_add(acc[0], acc[1]), fp32_add(acc[2], acc[3]))

The square of a BF16 value is exact in FP32 unless it overflows or underflows.
The grouping depends only on w, so stalls between store beats never change the
result. The number of accumulators, ``SOS_ACCUMULATORS``, is 4 (see Sizes and
margins).

Local sum and scale
-------------------

The scalar unit adds the partials p0 to p3 of lanes 0 to 3.

::

   S_local = fp32_add(fp32_add(p0, p1), fp32_add(p2, p3))

The global sum S comes back on the scalar port. Its addition over the ring is
done by the scalar network, and the engine takes S as given. The scale of the
group is formed in these steps, each in FP32 by the common rules. The values
max_norm and eps come from the run's configuration snapshot.

1. S gets the input flush, so a subnormal S is a zero.
2. If S is a NaN, an infinity, or negative (sign 1 and nonzero after the
   flush), the group's nonfinite bit and the sticky status flag nonfinite are
   set, and the scale is 1.0 (0x3F800000). The remaining steps are skipped.
3. ``r = fp32_sqrt(S)``, correctly rounded to nearest even, with
   sqrt(+0) = +0 and sqrt(-0) = -0.
4. ``d = fp32_add(r, eps)``.
5. ``q = fp32_div(max_norm, d)``, correctly rounded to nearest even. A nonzero
   finite value divided by a zero is an infinity with the XOR of the signs.
   0/0 and inf/inf are NaN. A finite value divided by an infinity is a zero
   with the XOR of the signs.
6. ``scale = minNum(1.0, q)``. If q is a NaN the scale is 1.0. Otherwise it is
   the smaller of 1.0 and q, so q = 1.0 gives 1.0 and both zeros and every
   negative q give q itself.

For example max_norm = eps = 0 with an all-zero group gives q = 0/0, a NaN,
and so a scale of 1.0. Software choices such as a negative max_norm are not
checked and give the scale that these steps produce.


Group schedule
==============

The ring size N (2 to 64), the ring position p (0 to N-1) and the group count
G (1 to 65535) come from the configuration snapshot of the run. Chunk numbers
and positions are taken modulo N. Chunk q of a group is started by position q
and owned by position q-1. Every engine transmits to position p+1 and receives
from position p-1.

Roles of the chunks
-------------------

In the reduce-scatter of a group, chunk q at position p has this role.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Lane operation
     - Takes lrx
     - Takes gin
     - To ltx
     - To gout
   * - q = p
     - ``OP_START``
     - no
     - yes
     - yes
     - no
   * - q = p+1
     - ``OP_STORE`` to the write half
     - yes
     - yes
     - no
     - no
   * - any other
     - ``OP_FORWARD``
     - yes
     - yes
     - yes
     - no

In the all-gather of a group, chunk q at position p has this role.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Action
     - Takes lrx
     - To ltx
     - To gout
   * - q = p+1
     - ``OP_RESCALE`` from the read half with the group's scale
     - no
     - yes, from the lanes
     - yes
   * - q = p+2
     - ``OP_PASS`` only (the last hop)
     - yes
     - no
     - yes
   * - any other
     - cut-through to ltx and ``OP_PASS`` to gout
     - yes
     - yes, by the cut-through
     - yes

For N = 2 the chunks q = p and q = p+2 are the same chunk. The reduce-scatter
gives it the row q = p, and the all-gather the row q = p+2. For N = 3 the roles
are as follows.

.. list-table:: Roles for N = 3
   :header-rows: 1

   * - Position
     - Reduce-scatter of chunks 0, 1, 2
     - All-gather of chunks 0, 1, 2
   * - p = 0
     - start, store, forward
     - cut-through, rescale, last hop
   * - p = 1
     - forward, start, store
     - last hop, cut-through, rescale
   * - p = 2
     - store, forward, start
     - rescale, last hop, cut-through

Order of chunks and phases
--------------------------

Every engine handles the chunks of each phase in increasing q and skips none.
A chunk whose role takes nothing from lrx (the start chunk, the rescale chunk)
is handled in its turn like any other. Per group, each link therefore carries
N-1 chunks in the reduce-scatter and N-1 in the all-gather, in increasing q.

The phases of a run come in this order.

::

   G = 1:   RS0, AG0
   G >= 2:  RS0, RS1, AG0, RS2, AG1, ..., RS(G-1), AG(G-2), AG(G-1)

Every engine of a ring runs the same order with the same N and G, so every
link carries its beats in the order in which its receiver handles them. The
local gradient stream carries, for each group in order, its N chunks in order
q = 0 to N-1 (G x N x 512 beats a run). The clipped output carries, for each
group in order, the whole group in chunk order (G x N x 512 beats a run).

This order is free of deadlock with a receive buffer shorter than a chunk.
Because every link carries the chunks in the order in which its receiver
handles them, the chunk that is earliest in that order can always move. An
order in which every engine starts with its own chunk deadlocks with a
128-beat buffer, because each receive buffer fills while its engine's transmit
is still busy with its own chunk (Design review, R9).

The cost of the order is that each link idles for one chunk time in each phase
while its sender stores or rescales. A group therefore takes N chunk times of
reduce-scatter and N shard times of all-gather at every engine. With N = 2 the
reduce-scatter takes about 1,030 cycles rather than 512.

A group is done when its all-gather has issued its last beat and no beat of it
is left in the engine (lanes, transmit path and clipped output included). The
run is done when its last group is done.


Memories, phase bit and scale registers
=======================================

Each lane holds four fakeram_256x128. Half 0 is the west pair (``u_ram0``,
``u_ram1``) and half 1 the east pair (``u_ram2``, ``u_ram3``). Word w (0 to 511)
of half h is in macro 2h + w[8] at address w[7:0]. As in the bittide
double-buffered RAM change, a select bit steers writes to one half and reads to
the other, and flips at the group boundary. The bittide design keeps both
halves in one RAM of twice the depth and takes the select as an address bit.
Here the halves are separate macro pairs, so a write to one half and a read of
the other never meet on one macro.

The top holds the phase bit and sends it to the lanes with every command. A
store writes half ``phase``, and a rescale reads half ``~phase``.

* At the start of a run, phase is 0, so RS0 writes half 0.
* Phase flips at the start of every later reduce-scatter (RS1 to RS(G-1)) and
  at the start of the last all-gather AG(G-1).

During RS g+1 and the AG g that follows it, phase is (g+1) mod 2. So RS g
writes half g mod 2, and AG g reads half g mod 2. With G = 2 the halves are
RS0 to 0, RS1 to 1, AG0 from 0, AG1 from 1. With G = 1, RS0 writes half 0 and
AG0 reads half 0 (Design review, R5).

The lane registers ``phase`` and ``scale`` at its inputs in the cycle of each
command and carries the values down its pipeline with the command. Each
command therefore uses the values that the lane pins had in its own cycle, and
the top may change phase in the cycle of the first command of a new phase
without draining the lanes. The issue model (``murphi/issue.m``) shows that a
lane that used the pins' current value at its memory or multiply stage would,
at a phase turn, write a half that still holds a group not yet rescaled, or
rescale with another group's scale.

The scalar unit keeps one scale register and one nonfinite bit for each half,
written from the scalar port by group number. The sum of group g writes
scale[g mod 2] and nonfinite[g mod 2] and sets scale_valid[g mod 2]. The
all-gather of group g starts only when scale_valid[g mod 2] is set, and the
issue of its last rescale beat clears it. Two registers are needed because the
global sum of g+1 can return before the engine has rescaled its shard of g
(Design review, R2). A run start clears both registers, both valid bits and
the sticky flag.


Issue and flow control
======================

The issue unit sends at most one command to the lanes each cycle. A command
issues only when all of these hold.

* Its inputs are present. Where the role takes gin, that is the local beat in
  the staging buffer, and where it takes lrx, the peer beat in the receive
  buffer or the capture register.
* A transmit credit is free where the result goes to ltx, and the credit is
  taken at issue.
* A slot of the clipped output is free where the result goes to gout, and the
  slot is reserved at issue.
* For ``OP_RESCALE``, the group's scale is valid and the previous rescale
  command issued at least 4 / ``RESCALE_MULS`` cycles earlier.
* For a cut-through beat, the ordering rule below allows it.

Every command with a result leaves the lanes exactly ``LANE_LATENCY`` cycles
after it enters them (the value is set in ``rtl/are_pkg.sv``). ``OP_STORE`` has
no output beat. The lanes pass the ``to_tx`` and ``to_out`` flags of the command
through to their output.

Receive path
------------

A beat on lrx is taken into the capture register at the pins. If the receive
buffer is empty and the issue unit takes the beat in that cycle, it bypasses
the buffer. Otherwise it is written into the buffer, and the beats leave the
buffer in arrival order. A beat that arrives at an empty buffer is never read
from it in the cycle of its write, because the bypass serves that case.

The receive path takes beats whenever the core is out of reset, in or out of a
run, because an upstream engine that software started earlier may send before
this engine's own start. Credits keep the buffer from overflowing.

A credit returns on lrx_credit for every beat that leaves the receive path,
from the buffer or by the bypass (Design review, R18). A beat that arrives
while the core is in reset is dropped and returns no credit.

Local stream
------------

The staging buffer holds ``STAGE_DEPTH`` local beats. gin_ready is registered
and is high only while a run still expects local beats and the buffer can take
a beat at the end of that cycle. A beat written into the buffer is read at the
earliest in the next cycle.

Link transmit and credits
-------------------------

The transmit credit counter counts the free entries of the downstream
engine's receive buffer.

* At reset it is ``RX_DEPTH``, the depth of the peer's receive buffer. No
  initial credits are sent on the link.
* It decrements when a beat for ltx is reserved at issue, a lane beat or a
  cut-through beat.
* It increments on each ltx_credit pulse. A pulse and a reservation in the same
  cycle leave it unchanged.
* It never exceeds ``RX_DEPTH``. A credit that arrives at ``RX_DEPTH`` is a
  fault of the peer and is dropped.

The transmit output register takes at most one beat a cycle, from the lanes
(``out_to_tx``) or from the cut-through. The ordering rule keeps the two from
meeting.

Both ends of a link are reset together, and traffic starts only when software
has started every engine of the ring. A reset lasts at least as long as any
beat or credit sent before it takes to arrive, so nothing sent before a ring
reset is taken after it (see Resets, and Protocol models for the link model
that checks both rules).

Cut-through and ordering
------------------------

In an all-gather chunk of the role "any other", each beat leaves the receive
path once. It goes to ltx by the cut-through path and to gout by an
``OP_PASS`` command, and both the credit and the output slot are reserved in
the same cycle.

The cut-through path has ``CUT_THROUGH_CYCLES`` = 4 registers from the lrx
pins to the ltx pins, which are the capture register, the bypass select, one
transport register and the transmit output register. A beat that finds the
path free is on ltx 4 cycles after it was on lrx. A beat finds the path
free when it arrives at an empty receive buffer during a cut-through chunk with
a transmit credit and an output slot free and no ordering wait pending. Other
beats take the buffered path and leave later.

The lane path to ltx is longer than the cut-through, so a cut-through beat
issued right after lane beats bound for ltx would overtake them. At the turn
from reduce-scatter to all-gather this puts a BF16 all-gather beat into the
downstream engine's FP32 shard (Design review, R3). The rule is therefore this.

   A cut-through beat is issued only in a cycle in which no lane command with
   ``to_tx`` is between the issue unit and the transmit output register.

The rule applies at every turn from lane traffic to cut-through, which is the
turn from a reduce-scatter to an all-gather and the turn from a rescale chunk
to a later cut-through chunk. A lane beat issued after cut-through beats takes
the longer path and cannot overtake them. The clipped output is fed only by the
lanes, so its order is the issue order.

Clipped output
--------------

The clipped output FIFO and the output register hold beats for gout. A slot is
reserved at issue and released when its beat leaves on gout. The sizing rule
follows from that loop.

   The clipped output holds at least as many beats as there are cycles from
   the reservation of a slot at issue to the first cycle in which the same slot
   can be reserved again, with gout_ready held high.

A shorter FIFO limits gout to depth / loop of full rate (Design review, R8).
The depth is set in ``rtl/are_pkg.sv`` from this rule, and the derivation is in
Sizes and margins. gout_ready feeds the next state of the output register
directly, so a beat is neither lost nor repeated when gout_ready changes in
any cycle (Design review, C1).

Rescale rate
------------

Each lane has ``RESCALE_MULS`` multipliers of one element a cycle. A rescale
beat (4 elements a lane) therefore takes 4 / ``RESCALE_MULS`` cycles, and the
issue unit sends ``OP_RESCALE`` commands at least that far apart. The engine
rescales 4 x ``RESCALE_MULS`` elements a cycle.

``RESCALE_MULS`` is supported at 1, 2 and 4. A value of 3 is not supported,
because 3 does not divide the 4-element slice. Beats would then finish in a
repeating pattern of 1 and 2 cycles, with elements of one beat computed beside
elements of the next, and the fixed lane latency from command to output beat
would not hold. How the value is chosen is in Sizes and margins, section Cells
and RESCALE_MULS.


Scalar unit
===========

After the store chunk of group g the four lanes pulse ``sos_valid`` in the
same cycle with their partials. The pulse comes a fixed number of cycles after
the store command with ``cmd_last`` and always before the next store chunk can
start. The scalar unit forms S_local and sends it on sc_out with the group
number g. It holds each half's local sum until sent, so at most two groups
are outstanding, one per half.

Group g is outstanding from its sc_out transfer until its global sum is taken
on sc_in. A sum taken on sc_in whose group number is outstanding sets the
scale of that group's half. A sum whose group number is not outstanding (a
duplicate, a group not yet sent, or any sum outside a run) is discarded and has
no effect. A group's sum cannot find its half still in use, because the store
of group g+2 comes after the all-gather of group g ends.

The square root and the divide are iterative and share one unit for both
halves, so sc_in_ready is low while a scale is computed. Their latencies are
fixed by the RTL (``rtl/are_fp32_sqrt.sv``, ``rtl/are_fp32_div.sv``). Sums
taken on sc_in are processed in the order taken.


Run control and clock-domain crossings
======================================

The AHB slave and the register map are in the fab_clk domain, and everything
else is in the core_clk domain. The clocks are asynchronous. Every single-bit
crossing goes through ``are_sync``. Multi-bit values cross only as qualified
buses that are held stable while their request is high.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - Direction
     - Scheme
   * - start_req
     - fab to core
     - level, synchronized. Set by a start write, cleared when start_ack is
       seen or while core_in_reset is seen.
   * - configuration (ring, groups, max_norm, eps)
     - fab to core
     - qualified by start_req. Held stable because configuration writes are
       refused while busy.
   * - start_ack
     - core to fab
     - level, synchronized. Raised with the snapshot, lowered when start_req
       is seen low.
   * - status_req, status_ack
     - core to fab, fab to core
     - four-phase handshake for each change of the status word
   * - status_word (groups done, nonfinite)
     - core to fab
     - qualified by status_req, held while status_req is high
   * - core_busy
     - core to fab
     - level, synchronized. High from the run start until the final status
       word is acknowledged.
   * - core_in_reset
     - core to fab
     - level, synchronized. The inverted output of the core reset
       synchronizer.

A start write raises start_req. The core sees it through its synchronizer,
takes the snapshot of the configuration, raises start_ack and starts the run.
The fabric side lowers start_req when it sees start_ack, and the core lowers
start_ack when it sees start_req low. The core then runs the groups and raises a
status handshake whenever its status word (groups done and nonfinite) has
changed and the previous handshake is complete, so the run never waits for the
fabric. It keeps core_busy high until the final word is acknowledged.

STATUS.busy on the fabric side is start_req OR the synchronized start_ack OR
the synchronized core_busy. It reads 1 from the start write until the run's
final status has been taken, with no gap.

A fabric reset clears start_req and the configuration registers at one edge.
The core must not take a snapshot from registers that change at that edge, so
it starts the run only if the synchronized start_req is still high two core
cycles after the snapshot. Otherwise it drops the snapshot and starts nothing.


Clocks, modes and scan
======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - core_clk
     - 1.25 ns
     - 10 ns
     - everything but the AHB slave
   * - fab_clk
     - 2.0 ns
     - 10 ns
     - AHB slave and its side of the crossings

The modes are ``func`` and ``shift``. In func, scan_en and scan_mode are 0. In
shift both clocks run at 100 MHz, scan_en is 1 and scan_mode is 1. scan_mode
passes each reset pin straight through its synchronizer, so the tester drives
the reset nets directly.

Clock gates are ICG cells behind ``are_clock_gate``, with their test enable on
scan_en, so every gated clock runs in shift. The flow leaves scan_en free, so
that the gated registers are timed and repaired in func. Signoff's modes then
hold it by case analysis (Design review, R15).

The flow replaces the flops by scan flops and stitches the chains by location.
The scan ports are declared in the RTL with the outputs tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top scan port index
   * - 8 in each lane (``LANE_SCAN_CHAINS``)
     - core_clk
     - lane k chain i at 8k+i (0 to 31)
   * - 6 of the top (``TOP_CORE_SCAN_CHAINS``)
     - core_clk
     - 32 to 37
   * - 1 of the top (``TOP_FAB_SCAN_CHAINS``)
     - fab_clk
     - 38

A chain holds at most about 1,500 flops, never mixes clocks and never ends on
the first stage of a synchronizer. The reset synchronizer flops have an
asynchronous reset, for which ASAP7 has no scan flop, so they are on no chain.
The ASAP7 scan flop has only an inverted output, so each flop of a chain
inverts the shifted data.


Resets
======

Each domain has its own reset pin, ``core_rst_n`` and ``fab_rst_n``, active
low. It asserts asynchronously and is released through ``are_reset_sync``.
Every other flop has a synchronous reset, or none for pure datapath registers
whose contents never reach an output before they are written. The lane retimes
its reset once more internally, so the lanes leave reset one cycle after the
top's core logic.

A domain is in reset from the assertion of its pin until the second rising
edge of its clock at which the pin is sampled high. At that edge its registers
still reset, and they take their first transfer at the third. Each ready and
valid output is ANDed with its domain's synchronized reset, so it falls as soon
as the reset asserts. No port completes a transfer at the first rising edge
after the assertion or at any edge while the logic behind it is in reset
(Design review, R7).

Minimum length
--------------

Each reset must be held for at least 32 cycles of its own clock, with both
clocks running. This covers, with margin, the synchronizer of the reset itself
(2 cycles), the lane's retimed reset (1 cycle), the crossing of its effect into
the other domain and back (about 3 cycles of each clock), and the flight time
of beats and credits on the links, so that nothing sent before a ring reset
arrives after it. A shorter reset is not supported.

Core reset alone
----------------

A core reset drops the run in flight. Every core register returns to its reset
value, the transmit credit counter to ``RX_DEPTH``, and the receive, staging
and clipped output buffers empty. Beats and credits that arrive during the
reset are dropped. The configuration registers on the fabric side keep the
values that software wrote, and the next start takes a new snapshot of them
(Design review, R6).

The fabric side sees core_in_reset through its synchronizer. While it is seen,
start_req is cleared and a start write gets an ERROR response. STATUS.busy falls
once start_req, the synchronized start_ack and the synchronized core_busy are
all low, which takes a few fabric cycles after the assertion. STATUS.groups done
and STATUS.nonfinite are not defined after a core reset alone until the next
start clears them (Design review, C2).

The peers of an engine hold credits and beats that belong to the dropped run,
so a core reset alone needs the ring reset. Software resets every engine's
core together, with both ends of each link in reset at the same time, and then
starts every engine. The testbench resets its neighbour models with the engine.

Fabric reset alone
------------------

A fabric reset returns the AHB slave and the registers to their reset values.
A run in flight continues with its snapshot and completes. After the reset
STATUS.busy reads 1 until the core reports idle, so a start or configuration
write while the run is in flight still gets ERROR (Design review, C2).
STATUS.groups done and STATUS.nonfinite read 0 after the reset and show the
run's status again from the next status word that the core sends. A status
handshake that the reset cut short is repeated after it.

An address phase that completes while the slave is in reset, whether it began
before the reset or during it, is recorded in a flop that has no reset. Its D
input samples the bus (hsel and htrans) in every cycle in which hready is high.
Once the reset ends, the recorded transfer is answered with the two-cycle ERROR
response and writes nothing (Design review, C3).

A fabric reset during the start handshake either lets the run start with the
configuration written before the start, or starts nothing. STATUS.busy shows
which once the handshake has crossed (see Run control and clock-domain
crossings).

Both resets together
--------------------

With both resets asserted, every register of both domains returns to its reset
value. They may be released in either order. Once both domains are out of
reset and the crossings have settled (a few cycles of each clock), the engine
is idle, STATUS.busy is 0, and the transmit credit counter is ``RX_DEPTH``.

The flops without reset (the AHB address-phase record, datapath registers and
the macros) may start in any state. The address-phase record is defined from
the first cycle in which the bus shows hready high, which the fabric must give
at least once while fab_rst_n is asserted (see the Integration notes). The
others never reach an output before they are written. The reset therefore
gives the same result from any start state.


Floorplan
=========

The floorplan follows the data flow. The top's own logic lies in a strip along
the north edge, and the four lanes stand in a row below it along the south
edge.

Outline
-------

The top outline is a 2:1 rectangle with its long edge east to west. It is set
at RTL freeze from 52% utilization of all cells and macros of every level over
the die area. The project's own utilization script measures this, because
signoff's figure at the top counts each lane by its outline. Sizes and
margins gives the estimate.

Lanes
-----

The lanes stand in one row along the south edge, lane 0 at the west to lane 3
at the east, all in orientation R0. The channels between them are plain, about
5 um and at most 12 um. Each lane has its pins on its north edge, on M5, with
its clock pin at the centre of that edge.

Inside a lane the four SRAMs stand in a row along its south edge as two
mirrored pairs, half 0 at the west and half 1 at the east. In each pair the
west macro is MY and the east macro R0, so their pins face a shared channel
inside the pair. The lane's logic lies between the SRAMs and its pins. Lanes
start at 54% utilization for the trial floorplan and take the height that the
north strip leaves at RTL freeze.

North strip
-----------

The top's own region is a strip along the north edge, whose height is
derived in Sizes and margins. Its units are placed by the data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part of the strip
     - Contents
   * - east end
     - link capture registers, receive buffer (4 register files), link pins
   * - middle
     - issue logic, scalar unit, AHB registers and run control, the transmit
       region (see Provision for B0)
   * - west end
     - staging buffer (4 register files), clipped output FIFO and output
       register, gin and gout pins

At each end the four register files stand against the north edge of the strip
as two mirrored pairs, with their pins facing a shared channel inside each
pair (MY for the west macro of a pair, R0 for the east). The free band below
them carries M2 and M4 across the macro columns. A transport register is placed
on a lane slice wherever it runs farther than about 300 um from its source.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Pins
     - Placement
   * - north
     - core_clk, fab_clk at the centre. core_rst_n, fab_rst_n, scan_en,
       scan_mode, scan_in, scan_out in the east half.
     - M5 and M7. The west half carries no A0 pin.
   * - east
     - lrx_*, ltx_*
     - M4 and M6, within the strip's height
   * - west
     - gin_*, gout_*
     - M4 and M6, within the strip's height
   * - south
     - sc_*, ahb_*
     - M7, near the middle of the edge

The south pins reach their registers in the strip on M7 over the lanes. The
top places no cell over a lane, so these nets have no buffer. Their budgets
leave time for the wire (see Sizes and margins).

Routing layers
--------------

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. Over the lanes the top has only M7, which runs north to south, so every
east-west net of the top runs in the strip.

Provision for B0
----------------

In the B0 stepping the link transmit pins (ltx_valid, ltx_data, ltx_credit)
move to the west half of the north edge, and the link budgets of lrx and ltx
alike tighten (see Sizes and margins, Port budgets). B0 is an ECO on A0's
routed top. It adds no flop, touches no clock cell and changes at most 1,500
top cells, and it must be equivalent to the frozen RTL.

A0 is built for it now. The transmit output registers (ltx_valid and
ltx_data), the ltx_credit input register and the credit counter are fenced in
a placement region at 40 to 55% of the die width in the strip. The region is not
exclusive, so other cells may share it. From there the A0 east pins are about
185 to 246 um away and any B0 pin in the west half of the north edge is at
most about 250 um away, both within reach of buffered wire in their budgets. In
A0 the nets from the region to the east pins load the east half of the strip.
In B0 the new nets load the west half by the same amount, and the strip there
keeps placement room for their buffers. The cut-through already uses its four
stages in A0, so B0 cannot add a stage.


Clock tree
==========

The top's tree runs along the north strip to the lanes' clock pins and the
top's own registers. It is balanced against the lanes' internal latency, which
it takes from their timing views. At the registers of every level together the
insertion delay is at most 595 ps and the skew at most 100 ps. Registers on
port paths also stay within 62.5 ps of their level's mean clock arrival, which
signoff's clocks check requires (Design review, R17). The SRAM clock pins of
the lanes hang on the register tree, after the tree is built, not on a tree of
their own.


Power grid and IR drop
======================

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
     - IR drop limit
   * - ``are_lane``
     - M1 and M2 rails, M5 and M6 straps. The SRAMs' M4 supply rails are
       joined by the M5 straps over them.
     - M6
     - 1.0% of the supply
   * - ``are_top``
     - the same in the strip, M7 straps that join the lanes' M6 pins, M8 and
       M9 meshes
     - M9
     - 2.0% of the supply

The limit of 3% a rail is shared between the levels because their drops add.
It holds at the power that signoff measures, which is the workload's Liberty
power with 3 mW added for every SRAM and register file. Each macro's clock is
gated by its enable inside its wrapper, so an idle macro draws little clock
power (Design review, R10). The top's grid is fed along the M9 straps under
each bump, not at one point a bump (Design review, R16).


Sizes and margins
=================

The figures in this section are estimates until trial synthesis and placement
replace them. The records in ``runs/`` give the measured values.

North strip height
------------------

The strip's height is set by its busiest east-west cut, because the lanes
block M1 to M6 below it and M7 runs north to south. The usable share of a
layer's tracks is taken as 60%, which leaves room for power straps, vias and
detours. M4 has a track every 48 nm and M6 every 64 nm.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cut
     - Nets
     - Capacity of a strip H um tall
   * - plain logic, middle of the strip
     - 256 slice nets to the lanes, 256 lane output nets, 256 link transmit
       nets, about 60 control nets, about 830 in all
     - 0.6 x (H / 0.048 + H / 0.064) = 21.9 H
   * - register-file columns at each end
     - 512 link (or gin and gout) nets and about 50 control, clock, reset and
       scan nets, about 560 in all
     - 0.6 x (H / 0.064 + (H - 33.6) / 0.048) = 21.9 H - 420

At the plain cut, 830 nets need H of about 38 um. The register files are 33.6
um tall and block M1 to M4, so over a macro column only M6 crosses, and M4
only in the band beside the macros (Design review, C4). There 560 nets need H
of about 45 um. The strip is therefore about 45 um tall, which also gives the
plain cut about 18% of spare capacity. The height is taken from the lanes
before their outline is frozen.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Count
     - Area
   * - lane SRAMs
     - 16 x 16.72 x 84 um
     - 22,472 um2
   * - register files
     - 8 x 8.36 x 33.6 um
     - 2,247 um2
   * - cells, at about 0.15 um2 a placed cell
     - 126,000
     - 18,900 um2
   * - all cells and macros
     -
     - 43,619 um2
   * - die at 52%, 2:1
     -
     - 83,882 um2, about 410 x 205 um

With a 45 um strip, the lanes are about 98 x 158 um each after three channels
and the margins. A lane holds 5,618 um2 of SRAM and about 4,050 um2 of cells,
about 62% of its outline. The strip holds about 4,950 um2 in 18,450 um2, about
27%, which leaves the room for the B0 buffers.

Cut-through stages
------------------

The ring's per-hop budget allows at most 4 cycles from lrx to ltx, so the top's
wire cannot be absorbed by extra stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Placement
   * - 1
     - capture
     - at the east pins
   * - 2
     - bypass select between the capture register and the buffer output
     - east end of the strip
   * - 3
     - transport
     - between the east end and the transmit region
   * - 4
     - transmit output
     - transmit region

The capture and output registers are set by the port rule. The select needs a
stage because it waits on the issue decision, and the wire from the east end to
the transmit region, as long as the one from there back to the east pins, needs
the transport stage. The count is ``CUT_THROUGH_CYCLES``.

Port budgets
------------

A port's budget is the part of the period that its external delay leaves inside
the block, after the setup uncertainty of 37 ps. The internal path is derated
by a further 5% for on-chip variation.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External delay
     - Left inside
   * - lrx_*, ltx_* in A0
     - 1,250 ps
     - 688 ps
     - 525 ps
   * - lrx_*, ltx_* in B0
     - 1,250 ps
     - 812 ps
     - 401 ps
   * - gin_*, gout_*
     - 1,250 ps
     - 560 ps
     - 653 ps
   * - sc_*
     - 1,250 ps
     - 625 ps
     - 588 ps
   * - ahb_*
     - 2,000 ps
     - 800 ps
     - 1,163 ps

The link transmit registers stand in the transmit region (see Provision for
B0), so the ltx paths carry the wire to their pins within these budgets, less
the register's clock to output (Design review, R14). gout_ready, sc_out_ready,
the AHB address-phase inputs and hwdata feed next-state logic inside their
budgets.

Credit depth
------------

The credits must cover the loop from a beat's reservation at the sender's issue
to the return of its credit there, or the link runs below full rate. Inside the
two engines the loop is about ``LANE_LATENCY`` + 10 cycles (the lane path, the
sender's transmit stages, the receiver's capture, buffer and credit registers,
and the sender's credit input register). ``RX_DEPTH`` = 128 is the row count of
the register files, one beat across the four. The link layer may therefore take
about 100 cycles for the flight of a beat and of its credit together before the
rate drops. The receive buffer also absorbs up to ``RX_DEPTH`` beats of skew
between the peer stream and the local stream.

Clipped output depth
--------------------

The loop of a gout slot is the issue register, the top's stages to the lane
pins, ``LANE_LATENCY``, the stages from the lane outputs to the FIFO, the FIFO
and the output register, and the release back to the issue unit. The depth is
set in ``rtl/are_pkg.sv`` to at least the loop's length in cycles, which the
RTL fixes.

Accumulators
------------

At one store beat a cycle, each of the ``SOS_ACCUMULATORS`` = 4 accumulators
takes a term every fourth cycle. The FP32 add with its feedback to the
accumulator may therefore take up to 4 cycles, which lets LVT cells meet the
loop at the slow corner.

Rescale time and scalar round trip
----------------------------------

At the planned ``RESCALE_MULS`` = 2 the engine rescales 8 elements a cycle, so
a shard of 8,192 elements takes 1,024 cycles, against 512 for a reduce-scatter
chunk at the link rate of 16 elements a cycle. The requirement is 4 elements a
cycle for each multiplier.

The scalar round trip is hidden when it is shorter than the time from the end
of a group's store chunk to the start of its all-gather. That is at least the
N chunk times of the next group's reduce-scatter, 1,024 cycles at N = 2, less
the engine's own scalar latency (sum, square root, add and divide).

Cells and RESCALE_MULS
----------------------

The cell budget is 4 x 27,000 + 18,000 = 126,000 placed cells. The placed
count is the synthesized count with the buffers that repair and hold fixing
add, about five on each macro input. That is about 2,760 a lane (4 x 138
inputs) and 3,200 at the top (8 x 80 inputs, with the write masks tied).
``RESCALE_MULS`` is the sizing parameter. It is set after trial synthesis and
placement to the supported value (1, 2 or 4) whose expected placed total comes
nearest to 126,000 (Design review, R11). The planned value is 2, and the
trial synthesis record in ``runs/`` sets it.


Package constants
=================

The constants are in ``rtl/are_pkg.sv`` (package ``are_pkg``), and every unit
takes them from there. No instance overrides a parameter.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Name
     - Value
     - Meaning
   * - ``RESCALE_MULS``
     - 2, planned
     - multipliers in each lane (1, 2 or 4)
   * - ``LANE_LATENCY``
     - set in the package
     - cycles from cmd_valid at the lane pins to out_valid at the lane pins,
       for every operation with a result
   * - ``FP32_ADD_LATENCY``
     - set in the package
     - cycles of the pipelined FP32 adder, at most 4
   * - ``SOS_ACCUMULATORS``
     - 4
     - interleaved accumulators
   * - ``CHUNK_BEATS``
     - 512
     - beats of a chunk
   * - ``RX_DEPTH``
     - 128
     - receive buffer beats, the initial transmit credits
   * - ``STAGE_DEPTH``
     - 128
     - staging buffer beats
   * - ``CUT_THROUGH_CYCLES``
     - 4
     - lrx pins to ltx pins
   * - ``LANE_SCAN_CHAINS``, ``TOP_CORE_SCAN_CHAINS``,
       ``TOP_FAB_SCAN_CHAINS``, ``SCAN_CHAINS``
     - 8, 6, 1, 39
     - scan chains
   * - ``OP_START`` to ``OP_PASS``
     - 0 to 4
     - lane operation codes


Verification
============

The Python reference model (``model/are_model.py``) computes every stream of a
run bit for bit from these rules, and its generator writes the test vectors
into ``tests/cases/``. The self-checking testbench plays the two ring
neighbours, the local gradient source, the clipped output sink, the scalar
network and the AHB master, and compares every port against the model.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``+test=workload``
     - three or more groups at full rate with gout_ready high. Prints the
       figures below and gives the activity for power.
   * - ``+test=ring2``
     - N = 2 at both positions
   * - ``+test=ring3_turn``
     - N = 3 with gin stalls at every turn from reduce-scatter to all-gather
   * - ``+test=ring4_short_scalar``
     - N = 4, p = 2, with a scalar round trip short enough that the sum of
       g+1 returns before the rescale of g
   * - ``+test=groups1``
     - G = 1
   * - ``+test=groups2``
     - G = 2
   * - ``+test=nonfinite``
     - NaN, infinite, negative and zero global sums, max_norm = eps = 0
   * - ``+test=ahb_errors``
     - every ERROR case of the register map, writes while busy, a status read
       right after a start, a read in the data phase of a write, with the bus
       HREADY driven as by another slave
   * - ``+test=reset_core``
     - core reset alone in mid-traffic at the minimum length, in each cycle of
       the start and status handshakes, a core reset between configuration and
       start, and an access in the first cycle after it
   * - ``+test=reset_fab``
     - fabric reset alone in mid-run at the minimum length, in each cycle of
       the handshakes, an address phase during and just after the reset, and an
       access in the first cycle after it
   * - ``+test=reset_both``
     - both resets together from a random start state, released in either
       order
   * - ``+test=random_stalls``
     - random stalls on gin, gout_ready, sc_out_ready, sc_in and the returned
       credits

In every reset run the testbench checks that no transfer completes at or after
the first edge after the assertion, and it resets its neighbour models with the
core.

.. list-table:: Figures of the workload run
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Meaning
   * - ``rs_elements_per_cycle``
     - 16 x 511 / (cycles from the first to the last beat) of the slowest
       reduce-scatter chunk on ltx
   * - ``rescale_elements_per_cycle``
     - the same for the engine's own rescaled shard
   * - ``rescale_muls``
     - ``RESCALE_MULS``
   * - ``cut_through_cycles``
     - the most cycles from a beat on lrx to the same beat on ltx, over beats
       that found the path free

Protocol models
---------------

``make model`` runs two Murphi models outside CI, each within five minutes, at
the smallest sizes at which requests collide. Each model file states its sizes,
which are chunks of a few beats and buffers of two beats.

``murphi/link.m`` models the link messages of a ring of engines and is checked
at N = 2, 3 and 4. It covers credits, bypassed and buffered beats, chunk order
and the ring reset. A beat or credit that a state does not expect is an error.
It checks that no credit is lost or doubled, that every beat arrives in order
at the chunk that expects it, that no beat is left after a run, that the
earliest chunk can always move, and that every engine completes the run. It
leaves out data values (a beat carries only its run, phase, chunk and index),
the lane latency, the scalar arithmetic and stalls of the local and clipped
streams, which it lets happen at any time.

``murphi/issue.m`` models the issue pipeline of one engine cycle by cycle and
is checked at N = 2 and 3. It holds the schedule tables, the lane stages, the
cut-through stages, the phase bit and the two scale registers, and only the
stalls and bypasses of this specification. It checks the order on ltx and gout,
that a rescale reads only its own group's store with its own group's scale, and
that a half is never written while it holds a group not yet rescaled. It leaves
out data values, the arithmetic, the AHB side, the crossings and the real
pipeline lengths, and it takes the neighbours, the local stream and the scalar
network as inputs free to act in any cycle.

Each model is also run with one rule of this specification removed, and each
such variant must fail with its own error. Each counterexample is a case for
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Model
     - Rule removed
     - Error expected
   * - link
     - chunks in increasing q at every engine (own chunk first instead)
     - deadlock
   * - link
     - a credit for every beat that leaves the receive path (only buffered
       beats instead)
     - credit lost or doubled
   * - link
     - the ring reset (one engine reset alone instead)
     - credit lost or doubled
   * - link
     - the minimum reset length (shorter than the flight time instead)
     - credit lost or doubled
   * - issue
     - the wait at the turn to cut-through
     - beat overtaken on link transmit
   * - issue
     - the second scale register
     - rescale with another group's scale
   * - issue
     - the flip before the last all-gather
     - rescale reads a word never stored
   * - issue
     - phase taken with each command (the pin's current value instead)
     - half written while it holds a group not yet rescaled
   * - issue
     - scale taken with each command (the pin's current value instead)
     - rescale with another group's scale
