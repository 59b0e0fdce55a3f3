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
     - sum of the lane partials on one shared FP32 adder, scalar port,
       iterative square root and divide, two scale registers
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
   flush), the sticky status flag nonfinite is set and the scale is 1.0
   (0x3F800000). The remaining steps are skipped.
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

A group is done 2 cycles after the transfer of its last clipped beat on gout.
Every ltx beat of the group has left the engine by then, because no beat of
the group issues after that clipped beat and no path to ltx is longer than
the path to gout. The run is done when its last group is done.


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

The lane takes ``phase`` into its input register with every command and
carries it down the pipeline with the command. A store uses it at its write
stage and a rescale at its read stage. The lane takes ``scale`` at the first
stage of every rescale command into one scale register, which its multipliers
use until the next rescale command replaces it. The top drives phase and the
scale of the read half from registers that move in step with each command, and
changes them in the cycle after the last command of a phase, without draining
the lanes. The issue model (``murphi/issue.m``) shows that a lane that used the
pins' current value at its memory or multiply stage would, at a phase turn,
write a half that still holds a group not yet rescaled, or rescale with
another group's scale.

The scalar unit keeps one scale register and one valid bit for each half,
written from the scalar port by group number. The sum of group g writes
scale[g mod 2] and sets scale_valid[g mod 2]. A nonfinite group is marked only
by its scale of 1.0 and by the sticky flag, and no nonfinite bit is kept for
each half. The release of a half pulses in the cycle after the issue of its
last rescale beat (word 511), and its valid bit clears at the next edge. Two
registers are needed because the global sum of g+1 can return before the
engine has rescaled its shard of g (Design review, R2). A run start clears
both registers, both valid bits and the sticky flag.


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
* In an all-gather, the scale of the group's half has been valid at some
  cycle since the phase began. The wait is taken once at the start of the
  phase and holds every chunk of it, also chunks that need no scale. It stays
  open to the end of the phase, after the last rescale beat has cleared the
  valid bit. The wait is a register, so an all-gather issues nothing in its
  first cycle.
* For ``OP_RESCALE``, the previous rescale command issued at least
  ``RESCALE_BEAT_CYCLES`` = 4 / ``RESCALE_MULS`` cycles earlier.
* For a cut-through beat, the ordering rule below allows it.

No other condition stalls the issue. A command reaches the lane pins 2 cycles
after its issue, through two register stages that also carry phase and the
scale of the read half. Every command with a result leaves the lanes exactly
``LANE_LATENCY`` cycles after it enters them (see Package constants).
``OP_STORE`` has no output beat. The lanes pass the ``to_tx`` and ``to_out``
flags of the command through to their output. The
lanes run in lockstep, so the top takes the output flags and ``sos_valid`` of
lane 0 for all four. Where an operation does not use the peer or local slice
(``OP_START`` and ``OP_RESCALE`` the peer, ``OP_RESCALE`` and ``OP_PASS`` the
local), the top leaves it stale, and the lane supplies the -0 of
``OP_START`` itself.

Receive path
------------

A beat on lrx is taken into the capture register at the pins, which loads in
every cycle, so that no enable sits on the pin path. In the next cycle the
beat bypasses the buffer if the buffer is empty and the issue unit takes the
beat in that cycle. Otherwise it is written into the buffer, and the beats
leave the buffer in arrival order. A beat counts as buffered from the cycle of
its write, so a beat that arrives at an empty buffer is never read from it at
the edge of its write, because the bypass serves that case.

The receive path takes beats whenever the core is out of reset, in or out of a
run, because an upstream engine that software started earlier may send before
this engine's own start. Credits keep the buffer from overflowing. A beat that
arrives while ``RX_DEPTH`` beats are already buffered was sent without a
credit. It is dropped and returns no credit, and what the run does after it is
not specified.

A credit returns on lrx_credit for every beat that leaves the receive path,
from the buffer or by the bypass (Design review, R18). The credit of a
buffered beat returns when the beat is issued, not when it arrives. A beat
that arrives while the core is in reset is dropped and returns no credit.

Local stream
------------

The staging buffer holds ``STAGE_DEPTH`` local beats behind a capture register
at the pins. gin_ready is registered, so the value for the next cycle is
formed in this cycle and counts a transfer that may complete in it. gin_ready
is high in the next cycle only if both of these hold in this cycle.

* The run still expects more local beats than the one in the capture register
  and the one that may transfer in this cycle. A run expects G x N x 512
  local beats from its start.
* The buffered beats, the beat in the capture register and the possible
  transfer of this cycle number at most 127.

gin_ready may therefore drop for one cycle before the last beat of a run, and
it is low outside a run. A beat written into the buffer is read at the
earliest in the next cycle.

Link transmit and credits
-------------------------

The transmit credit counter counts the free entries of the downstream
engine's receive buffer.

* At reset it is ``RX_DEPTH``, the depth of the peer's receive buffer. No
  initial credits are sent on the link.
* It decrements when a beat for ltx is reserved at issue, a lane beat or a
  cut-through beat.
* It increments on each ltx_credit pulse, which is registered at the pin and
  can be used by the issue unit 2 cycles after it was on the pin. A pulse and a
  reservation in the same cycle leave it unchanged.
* It never exceeds ``RX_DEPTH``. A credit that arrives at ``RX_DEPTH`` is a
  fault of the peer and is dropped.

The transmit output register takes at most one beat a cycle, from the lanes
(``out_to_tx``) or from the cut-through. The ordering rule keeps the two from
meeting.

Both ends of a link are reset together, and traffic starts only when software
has started every engine of the ring. Nothing sent before a ring reset may be
taken after it, which the Integration notes turn into a bound on the link's
flight time against the reset length (see Resets, and Protocol models for the
link model that checks both rules).

Cut-through and ordering
------------------------

In an all-gather chunk of the role "any other", each beat leaves the receive
path once. It goes to ltx by the cut-through path and to gout by an
``OP_PASS`` command, and both the credit and the output slot are reserved in
the same cycle.

The cut-through path has ``CUT_THROUGH_CYCLES`` = 4 registers from the lrx
pins to the ltx pins (see Sizes and margins, Cut-through stages). A beat that
finds the path free is on ltx 4 cycles after it was on lrx. A beat finds the
path free when all of these hold in the cycle after its arrival: the receive
buffer is empty, the issue unit is in a cut-through chunk of an all-gather
whose scale wait has opened, a transmit credit and an output slot are free, and
no lane beat bound for ltx remains. Other beats take the buffered path and
leave later.

The lane path to ltx is longer than the cut-through, so a cut-through beat
issued right after lane beats bound for ltx would overtake them. At the turn
from reduce-scatter to all-gather this puts a BF16 all-gather beat into the
downstream engine's FP32 shard (Design review, R3). The rule is therefore this.

   A cut-through beat is issued only in a cycle in which no lane command with
   ``to_tx`` is between the issue unit and the transmit output register.

The issue unit counts these commands, up at issue and down in the cycle in
which the transmit register loads the beat, and a registered copy of the
count being zero allows a cut-through beat. ltx therefore shows at least 2
idle cycles between the last lane beat and the first cut-through beat after
it. A cut-through beat can issue from the 14th cycle after the last lane
command with to_tx, and ltx is idle for exactly 2 cycles between them when
nothing else holds it. The rule applies at every turn from lane traffic to
cut-through. In the schedule that is the turn from a reduce-scatter to an all-gather, because
inside an all-gather the last-hop chunk always separates the rescale chunk
from a later cut-through chunk. A lane beat issued after cut-through beats
takes the longer path and cannot overtake them. The clipped output is fed only
by the lanes, so its order is the issue order.

Clipped output
--------------

The clipped output FIFO and the output register hold beats for gout. A slot
of the FIFO is reserved at issue and released when its beat enters the output
register, directly from the lanes when the FIFO is empty and the register is
free. The sizing rule follows from that loop.

   The FIFO has at least as many entries as there are cycles from the
   reservation of a slot at issue to the first cycle in which the same slot
   can be reserved again, with gout_ready held high.

A shorter FIFO limits gout to depth / loop of full rate (Design review, R8).
The FIFO has ``LANE_LATENCY`` + 3 = 14 entries (``rtl/are_clipped_out.sv``),
derived in Sizes and margins, and the output register holds one beat more.
gout_ready feeds the next state of the output register directly, so a beat is
neither lost nor repeated when gout_ready changes in any cycle (Design review,
C1).

Rescale rate
------------

Each lane has ``RESCALE_MULS`` multipliers of one element a cycle, each a
pipeline of ``RESCALE_MUL_LATENCY`` stages (three 24 x 8 bit partial
products, their exact 48-bit sum, then the rounding and the special cases). A
rescale beat (4 elements a lane) therefore takes ``RESCALE_BEAT_CYCLES`` cycles,
and the issue unit sends ``OP_RESCALE`` commands at least that far apart. The
engine rescales 4 x ``RESCALE_MULS`` elements a cycle.

``RESCALE_MULS`` is supported at 1, 2 and 4. A value of 3 is not supported,
because 3 does not divide the 4-element slice. Beats would then finish in a
repeating pattern of 1 and 2 cycles, with elements of one beat computed beside
elements of the next, and the fixed lane latency from command to output beat
would not hold. How the value is chosen is in Sizes and margins, section Cells
and RESCALE_MULS.


Scalar unit
===========

After the store chunk of group g the four lanes pulse ``sos_valid`` in the
same cycle with their partials, 31 cycles after the store command with
``cmd_last`` reached their pins. The scalar unit forms S_local on one
pipelined FP32 adder of ``FP32_ADD_LATENCY`` cycles, which does all four of
its additions: p0 + p1 in the cycle of the pulse, p2 + p3 in the next, their
sum when p2 + p3 leaves the adder, and later root + eps. The pulse and the
partial sums have priority, and the eps addition takes the adder in the first
cycle that they leave free. sc_out_valid rises 12 cycles after ``sos_valid``,
with the group number g that the issue unit recorded at the chunk's last store
beat. The output register and one entry behind it hold up to two local sums
until sent, and no third can arise, because the store of group g+2 follows the
all-gather of group g.

Group g is outstanding from its sc_out transfer until its global sum is taken
on sc_in. A sum taken on sc_in whose group number is outstanding sets the
scale of that group's half. A sum whose group number is not outstanding (a
duplicate, a group not yet sent, or any sum outside a run) is discarded and has
no effect. A group's sum cannot find its half still in use, because the store
of group g+2 comes after the all-gather of group g ends. A run start clears
the outstanding groups, both local sum entries and the adder's work in flight.

One scale engine serves both halves and takes one sum at a time. sc_in is
registered at the pin, so sc_in_ready is high only in every other cycle while
the engine is idle, and a second sum can never transfer in the cycle after the
first. The steps take these times, counted in edges from the sc_in transfer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - sum taken from the pin register, group matched and checked
     - 1
   * - square root (``are_fp32_sqrt``), one bit every two cycles
     - 52, or 1 for a zero operand
   * - root + eps on the shared adder
     - 1 + ``FP32_ADD_LATENCY``, plus at most 2 while the adder serves a lane
       pulse
   * - divide (``are_fp32_div``), one bit every two cycles
     - 53, or 2 for a quotient that is a NaN, an infinity or a zero
   * - minNum and write of the scale register
     - 1

With ordinary operands the scale register is written at the 112th edge after
the transfer. A NaN, infinite or negative sum writes the scale 1.0 at the
first edge, and a discarded sum writes nothing. Sums are processed in the order
taken.


Run control and clock-domain crossings
======================================

The AHB slave and the register map are in the fab_clk domain, and everything
else is in the core_clk domain. The clocks are asynchronous. Every single-bit
crossing goes through ``are_sync``. Multi-bit values cross only as qualified
buses that are held stable while their request is high. The two fabric to core
synchronizers reset with the core. The four core to fabric synchronizers have
their reset tied inactive and keep sampling through a fabric reset, so the
fabric side knows the core's state in the first cycle after its own reset.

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
     - copied at the start write into start registers that have no reset, and
       sampled by the core qualified by the synchronized start_req. Neither a
       configuration write (refused while busy) nor a fabric reset changes
       them.
   * - start_ack
     - core to fab
     - level, synchronized. Raised with the snapshot, lowered when start_req
       is seen low.
   * - status_req, status_ack
     - core to fab, fab to core
     - four-phase handshake for each new status word
   * - status_word (groups done, nonfinite; and clipped in the revisions
       with the count, section Clipped-group count)
     - core to fab
     - qualified by status_req. Changes only while status_req and the
       synchronized status_ack are both low. Has no reset.
   * - core_busy
     - core to fab
     - level, synchronized. High from the run start until the final status
       word is acknowledged.
   * - core_in_reset
     - core to fab
     - level, synchronized. The inverted output of the core reset
       synchronizer.

A start write copies the configuration into the start registers and raises
start_req at the same edge. The core sees start_req through its synchronizer,
takes the snapshot from the start registers, raises start_ack and starts the
run. The fabric side lowers start_req when it sees start_ack, and the core
lowers start_ack when it sees start_req low. A run therefore starts with the
configuration written before its start, or not at all.

Each run start forces one status handshake, raised once start_ack has fallen.
After that the core raises a handshake whenever its status word (groups done
and nonfinite) differs from the last word sent and the previous handshake is
complete, so the run never waits for the fabric. The word changes only after
the fabric's acknowledge has fallen. The final word of a run stays up, with
status_req high, until the next start, and core_busy falls only once the
fabric has acknowledged that final word. The fabric side takes the word in
every cycle in which it sees status_req high, except that after a start it
waits for a word raised for the new run.

STATUS.busy on the fabric side is start_req OR the synchronized start_ack OR
the synchronized core_busy. It reads 1 from the start write until the run's
final status has been taken, with no gap.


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
scan_en, so every gated clock runs in shift.

The func constraints, which the flow also uses, hold scan_mode at 0 by case
analysis, because in func it only selects the reset synchronizers' bypass.
Left free in the flow, its path through the bypass into ahb_hreadyout missed
by 164 ps at the floorplan. scan_en is left free in the flow, so that the
gated registers and the scan enable tree are timed and repaired. Every signoff
configuration builds its func mode with the case analysis that holds scan_en
at 0, and shift holds it at 1. The scan enable tree is therefore timed with
scan_en free only by the project's flat timing script, in func at SS and FF
through both levels (Design review, R15). The budgets of the scan ports are
in Sizes and margins, section Port budgets.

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
whose contents never reach an output before they are written. The top drives
the lanes' rst_n from one register after the core reset synchronizer, and
each lane retimes it once more, so the lanes enter and leave reset 2 cycles
after the top's core logic. The lanes' outputs in those 2 cycles reach only
registers that are still in reset, or idle ones that no run has started.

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
(2 cycles), the 2 register stages of the lanes' reset, the crossing of
core_in_reset into the fabric domain (2 fabric cycles, which must clear
start_req before the core leaves reset), the settling of the unreset
synchronizers from any start state, and the 3 cycles in which the
address-phase record is refreshed or refused from any start state. A shorter
reset is not supported.

The block's minimum does not cover the link. A ring reset must in addition
outlast the one-way flight of any beat or credit on a link plus the skew
between the two ends' resets, which is a requirement on the system (see the
Integration notes, Ring reset and link timing).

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
and STATUS.nonfinite (and STATUS.clipped, where the revision has it; section
Clipped-group count) keep the last values taken from the core, because the
fabric stops taking the word when status_req falls and the core's word has no
reset (Design review, C2).

The peers of an engine hold credits and beats that belong to the dropped run,
so a core reset alone needs the ring reset. Software resets every engine's
core together, with both ends of each link in reset at the same time, and then
starts every engine. The testbench resets its neighbour models with the engine.

Fabric reset alone
------------------

A fabric reset returns the AHB slave and the registers to their reset values.
A run in flight continues with its snapshot and completes. The core to fabric
synchronizers keep sampling through the reset, so STATUS.busy never reads 0
during the run after it, and a start or configuration write while the run is
in flight still gets ERROR (Design review, C2). STATUS.groups done and
STATUS.nonfinite (and STATUS.clipped, where the revision has it) read 0 after
the reset until the core raises its next status
word. The word that the core holds up (status_req high) across the reset is
acknowledged but not taken, because it can belong to the run before a start
that the reset cut short. During a run the next word comes when the next group
is done, and its last word at the run's end. After a finished run the fields
therefore stay 0 until the next start. A STATUS read whose address phase
completes at the first edge after the release edge sees busy 1 if the core
holds a word up, and so does one that completes at the last edge of a refusal
that runs past the release edge, since the slave leaves the reset only at the
refusal's end. A status handshake that the reset interrupted completes after
it.

An address phase that completes while the slave is in reset, whether it began
before the reset or during it, is recorded in a flop that has no reset. Its D
input samples the bus (hsel and htrans) in every cycle in which hready is high.
During the reset ahb_hreadyout is low only while this record holds a NONSEQ or
SEQ transfer, so a reset that strikes an IDLE, another slave's data phase or an
idle bus leaves the bus running (Design review, C5). Once the reset ends, the
recorded transfer is answered with the two-cycle ERROR response and writes
nothing (Design review, C3). An ERROR response that the reset strikes in its
first cycle goes on to its second, and one struck in its second keeps
ahb_hreadyout high, so the response always ends with its second cycle and no
refusal starts while it runs (Design review, C7).

The record can power up set with no transfer behind it, and on a bus where
this slave alone drives HREADY, hready then stays low and nothing refreshes the
record. So an IDLE or BUSY address phase to this slave, seen with hready low
while the domain is in reset and the record is set, ends the recorded data
phase at once with the two-cycle ERROR, inside the reset. Two flops without
reset run this refusal and settle within two cycles from any start state. No
state of the slave tells a transfer struck by the reset from a record that
powered up set, so a real transfer of this slave whose master shows an IDLE or
BUSY to this slave during the reset is refused inside the reset, not after it
(Design review, C6). A refusal whose second cycle falls in the first cycle
after the release edge ends the recorded data phase there, and an address
phase completing at that edge is served normally.

A fabric reset during the start handshake either lets the run start with the
configuration written before the start, or starts nothing, because the start
registers have no reset. STATUS.busy shows which once the handshake has
crossed (see Run control and clock-domain crossings).

Both resets together
--------------------

With both resets asserted, every register of both domains returns to its reset
value. They may be released in either order. Once both domains are out of
reset and the crossings have settled (a few cycles of each clock), the engine
is idle, STATUS.busy is 0, and the transmit credit counter is ``RX_DEPTH``.

The flops without reset (the AHB address-phase record, the start registers,
the core's status word, the four core to fabric synchronizers, datapath
registers and the macros) may start in any state. The address-phase record is
defined from the first edge at which the bus shows hready high, or at the end
of a refusal (see Fabric reset alone), which the IDLE that a master in reset
drives brings about within 3 fabric cycles. The two refusal flops settle within
2 fabric cycles. The synchronizers settle within 2 fabric cycles of the
core's reset values. The others never reach an output before they are
written. The reset therefore gives the same result from any start state.


Floorplan
=========

The floorplan follows the data flow. The top's own logic lies in a strip along
the north edge, and the four lanes stand in a row below it along the south
edge.

Outline
-------

The top outline is a 2:1 rectangle with its long edge east to west, 414.72 x
207.36 um. It was set at RTL freeze from 52% utilization of all cells and
macros of every level over the die area, as Sizes and margins, section Die,
derives. The project's own utilization script measures this on the final
layout, because signoff's figure at the top counts each lane by its outline.

The trial outline was 466.56 x 233.28 um, at 41.1% flat utilization, with
lanes at 54% (Design review, R20). At the frozen outline the lanes take the
width that four lanes and three channels leave in the top core and the height
that the 65 um north strip leaves, so they are about 70% full.

Lanes
-----

The lanes stand in one row along the south edge, above the band of rows for
the south pins (see Pins), lane 0 at the west to lane 3 at the east, all in
orientation R0. The channels between them are 5.04 um wide at the frozen
outline, within the requirement of at most 12 um for a plain channel.
Channels 1 and 2 (east of lanes 0 and 1) carry the repeater rows of the nets
across the lanes (see Routing layers) and nothing else, and channel 3 is
plain. Each lane has its pins on its north edge, on M5, with its clock pin at
the centre of that edge.

Inside a lane the four SRAMs stand in a row along its south edge as two
mirrored pairs, half 0 at the west and half 1 at the east. In each pair the
west macro is MY and the east macro R0, so their pins face a shared channel
inside the pair. The lane's logic lies between the SRAMs and its pins. Lanes started at 54%
utilization in the trial floorplan (112.05 x 161.19 um). At the frozen outline
a lane is 99.36 x 135.00 um and 72.9% full, of which the standard cells fill
about half of the area that the SRAMs leave.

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
       fence (see Provision for B0)
   * - west end
     - staging buffer (4 register files), clipped output FIFO and output
       register, gin and gout pins

At each end the four register files stand against the north edge of the strip
as two mirrored pairs, with their pins facing a shared channel inside each
pair (MY for the west macro of a pair, R0 for the east). The free band below
them carries M2 and M4 across the macro columns. The lane slices carry no
transport register of their own. The peer beat register at the east end and
the local beat register at the west end each drive the input registers of all
four lanes across the strip, and the issue unit's second command stage drives
the command pins, so each of these nets has one cycle of buffered wire.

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
     - sc_* within 25 um of channel 2's centre, ahb_* within 20 um of
       channel 1's centre
     - M7

A band of rows 2.7 um tall runs along the south edge under the lanes and holds
the buffers of the south pins and the drivers of the nets that cross the
lanes. It holds no register. The band is blocked during global placement, and
any cell that the placer leaves over the lanes or in the band is moved to the
strip before legalization, because a register in the band needs a clock
branch down a channel. In the fourth top run the scalar unit's input
registers, placed in the band, were clocked about 60 ps after the mean and
missed hold by 70 ps at global route (run record Top closure). Every
scalar and AHB path therefore runs from a pin across the lanes to a register
in the strip, or back.

Routing layers
--------------

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. Over the lanes the top has only M7, which runs north to south, so every
east-west net of the top runs in the strip.

The nets between the south pins and the strip cross the lanes, about 140 um
of wire where no cell can stand over the lanes. Each is driven by a BUFx16f
beside its driver and repeated at mid-span by a BUFx12f in the repeater rows
of the channel nearest its pin. Timing repair leaves both buffers and the
three parts of the net alone. The repeater rows are 60 rows in each of
channels 1 and 2, at the lanes' mid-height, 2.81 um wide and 1.08 um clear of
the lanes, so that the core grid's M1 and M2 rails reach them and join the M5
straps that run through those two channels. Each row holds a tap at each end
and two repeater slots. A placement blockage keeps every other cell out of the
rows. Routing obstructions on M1 to M4 in the channels, open over the repeater
rows, keep the crossing nets on M5 in the channels and on M7 over the lanes,
whose resistance is about half of M3's (run record Top first signoff).
With one buffer at the driver alone the third top run reached 722 ps of slew
at SS against the 320 ps limit (run record Top first signoff).

Provision for B0
----------------

In the B0 stepping the link transmit pins (ltx_valid, ltx_data, ltx_credit)
move to the west half of the north edge, and the link budgets of lrx and ltx
alike tighten to 812 ps outside, 401 ps inside (see Sizes and margins, Port
budgets). B0 is an ECO on A0's routed top. It adds no flop, touches no clock
cell and changes at most 1,500 top cells, and it must be equivalent to the
frozen RTL.

A0 is built for it now. The 267 registers of the transmit unit
(``u_transmit``) are held in the strip at 40 to 55% of the die width. They are
the transmit output registers (ltx_valid and ltx_data), the ltx_credit input
register and the credit counter. An exclusive region over the strip's height
fences them during global placement only, because OpenROAD's detailed
placement rejects regions in this release. The region is then removed, the
registers stay where the placer put them, and the floorplan check holds them
to 40 to 55% of the width. At the frozen outline the A0 east pins are about
190 to 250 um from there. In A0 the nets from the fence to the east pins load
the east half of the strip. In B0 the new nets load the west half by the same
amount, and the strip there keeps placement room for their buffers. The
cut-through already uses its four stages in A0, so B0 cannot add a stage.

The B0 pins stand on M7 at a pitch of four tracks (0.256 um), in the order of
the registers behind them, and end 8 um west of the centre of the north edge,
clear of the clock pins. The 258 pins then span x = 133.5 to 199.3 um, so no
register of the fence (x = 164.6 to 228.5 um, y = 143.4 to 182.8 um in the
third routed top) is more than about 160 um of Manhattan distance from its
pin, against up to 250 um to the A0 east pins.

The ECO (``flow/are_top/eco_b0.tcl``, ``make top-b0``) works in this order.

1. It places the pins, and moves the cells that serve one link port alone
   (the port buffer, the inverter or gate after the register, and the repair
   buffers between them) onto the straight line from the register to the new
   pin, the port buffer into the top row beside its pin. A moved gate whose
   other input comes from outside its chain keeps that input on the old net
   through a BUFx6f at the gate's old place. These are the core reset gating
   of ltx_valid and of the ltx_credit register, so the reset nets keep their
   pins and wires, and their loads elsewhere keep their timing.
2. Every other cell is locked while the moved and added cells are legalized.
   No moved or added cell may then have a signal pin under a held wire on
   M1, M2 or M3. Such a cell is moved to the nearest free sites where none
   of its signal pins is covered, looked for within 8 rows and 40 sites and
   then within 30 rows and 200 sites, and legalized again. The rule is
   needed because pin access does not see the wires of other nets, so an
   access point can fall under a held wire that no routing round moves.
3. It repairs the link paths with 10 ps of setup margin and 5 ps of hold
   margin, against its own extraction of the unchanged nets and a placement
   estimate of the moved ones. Only the cells of the ports' own chains, the
   nets between them, the BUFx6f of step 1 and the output nets of the
   transmit registers are free. Each of those output nets also feeds the
   next register's scan input, whose hold changes with the new wire. The
   registers, every other cell and net and the clock tree are held, so the
   repair can only size and buffer the link paths, and no flop or clock cell
   changes. The cells that the repair adds or moves are kept clear of held
   wires as in step 2.
4. It stops if more than 1,500 top cells were added, resized or moved. It
   routes again the nets whose pins changed, and then, in further rounds,
   only the nets left in detailed-routing violations or in the markers of
   the router's checker after the read-back. A corner-spacing marker
   between a routed and a held wire sends only the routed net back, with an
   obstruction over the gap and the held wire's end for the later rounds,
   because the router keeps plain spacing to held wires but not the corner
   rule. A short or a spacing violation with a supply shape obstructs that
   shape in later rounds, and an obstruction that a routed net runs into is
   dropped, its marker then sending every net in it. A violation that comes
   back at the same box in the next round, a short between routed nets or
   one routed net's own, sends the held nets within 0.5 um of it too, and
   one net's own is also obstructed. The rounds stop with an error after
   the 30th. Every other wire stays as A0 has it.
5. On B0's routed database, the A0 ECO's slew and hold step runs once more
   with B0's SDC, timed on a fresh extraction of B0's own wires, and its
   routing sessions route the nets it touched. Steps 1 to 4 time every net
   they do not touch with A0's extraction, which misses what B0's rerouted
   nets change on the nets beside them: in the release run of commit
   0d86255, made without this step, a receive link input's wire lost 5 fF of
   coupling when the transmit nets on the M4 tracks beside it went to the
   north edge, and signoff found hold at FF -1.10 ps there (run record Top
   eighth run and the release run). The receive paths stay in the strip's
   east half, where their pins are, so the buffers of this step stand there.

In the release run of 1.0 (run record Release run), on A0 after its ECO,
steps 1 to 4 changed 866 cells (5 added, 1 resized, 860 moved): two
side-input buffers, one hold buffer at the scan input that a moved
transmit register feeds (the resizer cannot buffer ahead of a held
register's pin, and stopped there in an earlier attempt), and two hold
buffers of the resizer. Their own timing went from -31.8 ps of setup with
A0's cells at B0's budgets to +16.6 ps, with +5.0 ps of hold. They routed
1,126 nets in one round; the checker then found 19 markers and two more
rounds left none. Step 5 then found one hold violation on its fresh
extraction (-1.03 ps at lrx_data[27]) and ten endpoints inside its 5 ps
margin, added 11 hold buffers (ten at lrx_data inputs by the east edge,
one at a scan input of u_link_rx at x = 299 um), and routed 24 nets in two
rounds with no marker left: 877 cells changed in all (16 added, 1 resized,
860 moved), hold at FF +4.6 ps in signoff, every frozen check with 0
changes. The link inputs then leave +169.5 ps of setup at SS and +4.6 ps
of hold at FF, and the link transmit outputs +59.5 ps of setup at SS and
+83.1 ps of hold at FF (Integration notes, B0 pin move; estimates, as they
rest on the typical-only register-file views).

The 401 ps inside carry the registers' clock-to-output and the wire to the
pin. The transmit registers are clocked up to about 80 ps after the mean
arrival that the budget counts from, which the path has to absorb as well.


Clock tree
==========

The top's tree runs along the north strip to the top's own registers, clock
gates and register files. The lanes' clock pins are taken off the clock net
before the tree is built, because the tree builder would put them on one
branch with the clock gates and delay the gates by the lanes' internal
latency. After the tree is built they get a branch of their own from the
clock port: a BUFx12 over the middle of the lanes' row drives one BUFx12 for
each pair of lanes. Buffers are then added ahead of the lanes' branch or ahead
of the tree, until a lane's registers, at the arrival on its clock pin plus
the internal latency of its slow timing view midway between its earliest and
latest register, are within 15 ps of the mean arrival at the top's
registers.

A clock gate whose registers are spread over the strip is copied once for
each local group of them, with at least one group for each 40 registers and
for each 40 um of their spread, and each copy is placed at its group's centre
before the tree is built, so that every gated net is short (Design review,
R21). The groups come from k-means on the registers' places, so a group can
hold somewhat more than 40 registers or span somewhat more than 40 um. The
register files hang on their wrappers' clock gates, which are sized to ICGx5
as the lane's SRAM gates are.

The tree builder balances gated branches against free ones coarsely, and left
the top's registers between 312 and 418 ps at SS after placement in the
fourth top run. After the tree is built, clock wires over 50 um get buffers,
and then every branch gets a chain of BUFx2 at its input until its sinks
reach a common target: the 98th percentile of the registers' arrivals at SS,
and 30 ps earlier for the registers that take an input port through buffers
alone (at most four registers a port). Those registers see the input's early
data at the mean arrival that the port budgets count from, so an earlier
clock gives their hold the margin. Sinks that are already later than their
target keep their arrival. The lanes' branch is balanced after the top's
tree.

The scan chains are restitched after the tree: each keeps its flops and its
ports and visits them leaf net by leaf net, the nearest leaf next, so that a
shift path between two leaves occurs once a leaf. Stitched by place alone,
1,303 of the top's hold misses at FF were scan inputs between branches (run
record Top clock tree).

At the registers of every level together the insertion delay is at most 595
ps and the skew at most 100 ps. Registers on port paths also stay within 62.5
ps of their level's mean clock arrival, which signoff's clocks check requires
(Design review, R17). The SRAM clock pins of the lanes hang on the register
tree, not on a tree of their own.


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
     - the same in the strip, with M5 and M6 straps at three times that
       density over the register files, M7 straps that join the lanes' M6
       pins, and M8 and M9 meshes of 2.0 um straps at 8 um a net
     - M9
     - 2.0% of the supply

The limit of 3% a rail is shared between the levels because their drops add.
It holds at the power that signoff measures, which is the workload's Liberty
power with 3 mW added for every SRAM and register file. Each macro's clock is
gated by its enable inside its wrapper, so an idle macro draws little clock
power (Design review, R10). The top's grid is fed along the M9 straps under
each bump, not at one point a bump (Design review, R16).

The bump plan that signoff's IR drop analysis takes is an array of 16 um
bumps, 40 um apart in x and centred on the die, in rows 20 um apart that
alternate between VDD and VSS. Each bump lies between two M9 straps of its
net and feeds both at points 2 um apart along them. M9 has 0.4 ohm a square,
so the meshes are as wide as the grid generator allows (2.0 um). Each
register file draws its 3 mW from a footprint 8.4 um wide, so the strip's
M5 and M6 straps are three times denser over them.


Sizes and margins
=================

The strip and cell figures below are taken from the trial synthesis and
placement records. The die was set from them at RTL freeze, and the final
figures are in the run records of the frozen outline.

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
     - Nets in the trial placement
     - Capacity of a strip H um tall
   * - plain logic, x = 260 um
     - 1,428
     - 0.6 x (H / 0.048 + H / 0.064) = 21.9 H
   * - register-file columns at each end
     - 551 and 578
     - 0.6 x (H / 0.064 + (H - 33.6) / 0.048) = 21.9 H - 420

The nets are those that the run record Top trial placement counts on the
placed top. The plan estimated
about 830 at the plain cut, from the slice nets to the lanes, the lane
outputs, the link transmit nets and the control nets. The placed cut carries
1.7 times that, because the lanes' 256 result nets, the transmit registers'
256 nets to the east pins, the staging and receive slices, the cut-through
and the scan chains all pass there. It needs H of about 65 um (Design review,
R19).

The register files are 33.6 um tall and block M1 to M4, so over a macro column
only M6 crosses, and M4 only in the band beside the macros (Design review, C4).
At H = 65 um a column carries about 1,000 nets, so the columns are not the
limit. The strip is therefore about 65 um tall: 65.2 um in the trial
floorplan, and 65.5 um from the lanes' north edge to the core's at the frozen
outline.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - lane SRAMs, 16 x 16.72 x 84 um
     - 22,472 um2
   * - register files, 8 x 8.36 x 33.6 um
     - 2,247 um2
   * - lane cells, routed at the trial outline, 4 x 3,796 um2
     - 15,185 um2
   * - top cells, placed, 4,311 um2, with the lane's 11% of growth from
       placement to routing
     - 4,785 um2
   * - all cells and macros at RTL freeze
     - 44,689 um2
   * - die at 52%, 2:1
     - 85,941 um2, 414.6 x 207.3 um
   * - frozen outline, on the placement grid
     - 414.72 x 207.36 um, 85,996 um2

The frozen core is 7,640 sites by 760 rows, with 1.08 um from the die edge on
every side. Four lanes of 99.36 um and three channels of 5.04 um fill its
width, and a lane of 135.00 um leaves a north strip of 63.5 um above the
lanes' row halo. The strip holds the top's cells and register files at about
a quarter of its area, which leaves room for the B0 buffers.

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
     - register-file read port for a buffered beat, or a copy of the capture
       register for a bypassed beat
     - east end of the strip
   * - 3
     - peer beat register, which also drives every lane's cmd_peer
     - east end of the strip
   * - 4
     - transmit output
     - transmit fence

The capture and output registers are set by the port rule. The register file
gives its data 218 ps after its clock, so a buffered beat needs stage 2, and
the bypass copy keeps a bypassed beat level with it. The peer beat register
selects between the two by the issue decision of the cycle before, and its
output has a whole cycle for the wire to the transmit fence and to the
farthest lane. The count is ``CUT_THROUGH_CYCLES``.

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
   * - scan_in, scan_out of chains 0 to 37
     - 1,250 ps
     - 500 ps
     - 713 ps
   * - scan_in, scan_out of chain 38 (fab_clk)
     - 2,000 ps
     - 500 ps
     - 1,463 ps
   * - scan_en, against both clocks
     - 1,250 ps and 2,000 ps
     - 250 ps
     - 963 ps and 1,713 ps
   * - every port of ``are_lane``, at the lane
     - 1,250 ps
     - 750 ps
     - 463 ps

The link transmit registers stand in the transmit fence (see Provision for
B0), so the ltx paths carry the wire to their pins within these budgets, less
the register's clock to output (Design review, R14). gout_ready, sc_out_ready,
the AHB address-phase inputs and hwdata feed next-state logic inside their
budgets.

scan_en drives a tree to the 6,590 scan flops of the top and to the four
lanes, nine buffers deep across the die. With 500 ps outside, the first top
placement missed by 27.4 ps on it, so scan_en has 250 ps. The lane leaves 60%
of the period (750 ps) outside on every port, scan_en included. The other lane
ports are registered inside the lane and at the top, so the 750 ps carries the
top's clock to output and its wire. For scan_en it carries the top's 250 ps
and its tree.

Credit depth
------------

The credits must cover the loop from a beat's reservation at the sender's issue
to the first cycle in which the sender can reserve the same credit again, or
the link runs below full rate. Inside the two engines the loop is
``LANE_LATENCY`` + 7 = 18 cycles on the lane path: 3 + ``LANE_LATENCY`` from the
sender's issue to its ltx pins, 2 from the receiver's lrx pins to its
lrx_credit pin for a beat taken at once, and 2 from the sender's ltx_credit
pin until the credit can be reserved. ``RX_DEPTH`` = 128 is the row count of
the register files, one beat across the four, so the link keeps full rate while
the flight of a beat and of its credit take 110 cycles together. The receive
buffer also absorbs up to ``RX_DEPTH`` beats of skew between the peer stream
and the local stream.

Clipped output depth
--------------------

A slot reserved by an issue in cycle I is seen as taken by the issue from
cycle I+1. Its command is at the lane pins in cycle I+2 and its beat at the lane
outputs in cycle I+2+``LANE_LATENCY``. The beat enters the output register at
the end of that cycle, which releases the slot, and the issue can reserve the
slot again in cycle I+3+``LANE_LATENCY``. The loop is therefore ``LANE_LATENCY``
+ 3 cycles, and a FIFO of that many entries lets the issue reserve a slot in
every cycle with gout_ready high. The output register holds one beat beyond
the FIFO, so a stall of gout_ready costs no slot until the FIFO fills.

Accumulators
------------

At one store beat a cycle, each of the ``SOS_ACCUMULATORS`` = 4 accumulators
takes a term every fourth cycle. The FP32 add with its feedback to the
accumulator may therefore take up to 4 cycles, which lets LVT cells meet the
loop at the slow corner. The adder takes ``FP32_ADD_LATENCY`` = 4 cycles, so
the sum of a slot leaves the adder in the cycle in which the next term of that
slot arrives, and a bypass from the adder output serves that cycle. The RTL
stops elaboration if ``FP32_ADD_LATENCY`` exceeds ``SOS_ACCUMULATORS``.

After the chunk's last store beat the final sum reuses the same adder for 15
cycles (acc[0] + acc[1], acc[2] + acc[3], then their sum). No store beat may
reach the lanes in that window, and the schedule keeps store chunks at least
512 cycles apart.

Rescale time and scalar round trip
----------------------------------

At ``RESCALE_MULS`` = 1 the engine rescales 4 elements a cycle, so the
all-gather chunk of its own shard (8,192 elements) takes 2,048 cycles, against
512 for a reduce-scatter chunk at the link rate of 16 elements a cycle. The
requirement is 4 elements a cycle for each multiplier.

The scalar round trip is hidden when the whole loop, the engine's own part
included, is shorter than the time from the end of a group's store chunk to
the start of its all-gather. That time is at least N chunk times, 1,024 cycles
at N = 2, because the next group's reduce-scatter lies between them, or for the
last group the all-gather of the group before. In a run of one group only the
rest of RS0 lies between them, and the round trip is not hidden. The engine's
own part is 45 cycles from the issue of the last store beat to sc_out_valid (2
to the lane pins, 31 in the lanes, 12 in the scalar unit), and 114 cycles from
the sc_in transfer to the first issue of the all-gather (the scale register is
written at the 112th edge, and the issue's registered wait opens at the next),
159 cycles in all.

Cells and RESCALE_MULS
----------------------

The cell budget is 4 x 27,000 + 18,000 = 126,000 placed cells.
``RESCALE_MULS`` is the sizing parameter. It is set to the supported value (1,
2 or 4) whose expected placed total, with the buffers that clock tree, hold
and timing repair add, comes nearest to 126,000 (Design review, R11).

The run record Trial synthesis counts 30,607 cells
in a lane with two multipliers, of which one multiplier is about 4,450, and
20,768 cells of the top's own against the 18,000 planned. It projects the
placed totals from about five hold buffers on each macro input, 0.28 hold
buffers a scan flop, one clock buffer for 20 sinks and 3% for timing repair.

.. list-table::
   :header-rows: 1

   * - ``RESCALE_MULS``
     - Placed total, projected
   * - 1
     - about 152,000
   * - 2
     - about 170,000
   * - 4
     - about 206,000

``RESCALE_MULS`` is therefore 1, the value nearest to the budget, which is
still about 20% over it. The projection is an estimate until the clock tree
and hold repair have run.

Trial placement
---------------

Both levels were taken through global placement at 1.25 ns on the trial
outlines (table of runs). Timing is at SS with the flow's constraints, 5%
OCV and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Setup WNS
     - Worst paths
   * - ``are_lane``
     - +98.7 ps
     - the scan_en tree to the scan flops. The worst register path, into the
       accumulation loop, has +145.9 ps.
   * - ``are_top``
     - +41.2 ps
     - sc_out_ready into the scalar unit

The global route of each level ends with no overflow. Both runs were made
with ``RESCALE_MULS`` = 2, before the value was set to 1. The placements at 1,
and the runs at the frozen outline, are in the table of runs.


900 MHz speed grade
===================

The 900 MHz speed grade is A0 built a second time with core_clk at 1.111 ns,
beside the 800 MHz design of release 1.0, and is part of release 1.1. Its
configurations are ``are_lane_900mhz`` and ``are_top_900mhz``. It keeps the
frozen RTL, the frozen outline of 414.72 x 207.36 um and the A0 pins. Every
port budget keeps its share of the core period, because the link partner, the
gradient source and sink and the scalar network run at the same grade. B0 has
no 900 MHz grade.

Its runs are in run records Grade baseline, 900 MHz lane and 900 MHz top,
and its measured figures in the README's table of the grade. They come from
the grade's release run of 1.1 (run record Release 1.1).

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.0
     - Grade
   * - core_clk in func
     - 1.25 ns (800 MHz)
     - 1.111 ns (900 MHz)
   * - fab_clk in func
     - 2.0 ns
     - 2.0 ns
   * - both clocks in shift
     - 10 ns
     - 10 ns

The uncertainty stays at 37 ps for setup and 8 ps for hold, on both clocks in
both modes.

Each budget below is an external delay, counted from the mean clock arrival at
the level's registers as at 1.0 (Sizes and margins, Port budgets). It is the
1.0 share of the period, rounded to the nearest picosecond with halves up, as
1.0 rounded 55% of 1,250 ps (687.5 ps) to 688 ps. The locked limits of the
grade give the link, stream, scalar and AHB figures, and the grade's signoff
configurations those of the lane and the scan ports. What is left inside is
the period less the external delay and the 37 ps of setup uncertainty, derated
by a further 5% for on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 26 16 10 14 10 24

   * - Ports
     - Share
     - 1.0
     - Exact share
     - Grade
     - Left inside at the grade
   * - lrx_*, ltx_*
     - 55% of core_clk
     - 688 ps
     - 611.05 ps
     - 611 ps
     - 463 ps
   * - gin_*, gout_*
     - 44.8% of core_clk
     - 560 ps
     - 497.73 ps
     - 498 ps
     - 576 ps
   * - sc_*
     - 50% of core_clk
     - 625 ps
     - 555.5 ps
     - 556 ps
     - 518 ps
   * - ahb_*
     - 40% of fab_clk
     - 800 ps
     - 800 ps
     - 800 ps
     - 1,163 ps
   * - scan_in, scan_out of chains 0 to 37
     - 40% of core_clk
     - 500 ps
     - 444.4 ps
     - 444 ps
     - 630 ps
   * - scan_in, scan_out of chain 38 (fab_clk)
     - 40% of core_clk
     - 500 ps
     - 444.4 ps
     - 444 ps
     - 1,519 ps
   * - scan_en, against both clocks
     - 20% of core_clk
     - 250 ps
     - 222.2 ps
     - 222 ps
     - 852 ps and 1,741 ps
   * - every port of ``are_lane``, at the lane
     - 60% of core_clk
     - 750 ps
     - 666.6 ps
     - 667 ps
     - 407 ps

The 1.0 constraints give every scan port a share of the core period, the
fabric chain included, so chain 38 also moves to 444 ps although fab_clk keeps
its period. In the shift mode every port keeps the delays of the functional
mode, as at 1.0.

The paths from the reset pins and the paths between core_clk and fab_clk, in
either direction, keep a bound of one core period with no hold check. That
bound is 1,111 ps at the grade in both modes, against 1,250 ps at 1.0.

Clock tree, skew and slew
-------------------------

The grade uses the clock-tree scripts of Clock tree unchanged. Its tree is
built again and balanced to the internal latency of the grade's lane views.
The insertion and skew targets are set in picoseconds, not as shares, so they
stay those of 1.0: at most 595 ps of insertion and 100 ps of skew at the
registers of every level together, at SS and FF.

Signoff's clocks check holds every register on a port path within 5% of the
period of its level's mean clock arrival in ASAP7, at every corner. That bound
was 62.5 ps at 1.0 and is 55.6 ps at the grade. In the release run of 1.0,
A0's port registers were within 53.8 ps, which is 1.8 ps inside the grade's
bound.

The clock-pin slew limit is not a share of the period. Signoff's clocks check
holds the slew at the registers' clock pins to 60 ps at the typical corner in
ASAP7, at 1.0 and at the grade alike. The 1.0 SDC sets no slew limit, on clock
paths (set_max_transition -clock_path) or on data, so the grade's SDC sets none
either, and the grade has no clock-slew script of its own. The 320 ps limit on
signal slew is the library's max_transition, which does not depend on the
period.

Link rate and credit flight
---------------------------

The engine's rates are counted in cycles and stay so at the grade. The link
carries 16 elements of 16 bits a cycle in each direction, which is 230.4 Gb/s
of payload at 900 MHz against 204.8 Gb/s at 800 MHz. The rescale rate of 4
elements a cycle, the cut-through of 4 cycles and the scalar round trip that
the schedule hides (Sizes and margins, Rescale time and scalar round trip)
are unchanged in cycles.

The credit loop is also counted in cycles (Sizes and margins, Credit depth).
The link keeps full rate while the flight of a beat and of its credit take at
most 110 cycles together, which is 137.5 ns at 1.0 and 122.2 ns at the grade
(137.5 ns x 1.111 / 1.25). The link partner must therefore return credits
within 122.2 ns at the grade. A link whose flight takes 137.5 ns needs about
124 cycles at the grade, so its credit loop takes about 142 cycles for 128
credits, and the link carries about 14.4 elements a cycle.

Shared and rebuilt
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Part
     - At the grade
   * - RTL, ``RESCALE_MULS`` = 1 and every package constant
     - the RTL of A0, with the AHB slave's reset change made after release
       1.1
   * - outlines of the top and the lanes, pins, floorplan, power grid, scan
       chains, macros
     - the 1.0 scripts and settings, through the grade's flow configurations,
       which include the 1.0 ones
   * - clock-tree plan
     - the 1.0 scripts. The tree is built again for the grade's lane views.
   * - constraints
     - ``constraints/900mhz/``, written from the 1.0 files
   * - synthesis, placement, timing and hold repair, the hold ECO, routing
     - run again at 1,111 ps, so their netlists, layouts and figures are the
       grade's own
   * - limits
     - the grade's locked limits, with 1.0's cell ceilings, IR-drop shares
       (1.0% in a lane, 2.0% at the top), routing layers, macro power, bench
       goals and die-area goal, and the grade's period and port budgets

The outline is 1.0's and the die-area goal binds it, so every cell that
synthesis and repair add at 1,111 ps raises the flat utilization, which is
reported against the frozen outline. For 1.0 the utilization script allows
1 point either side of 52%, which at 1.0's 52.47% (release run) leaves about
456 um2, 2.2% of the standard-cell area of all levels. For the grade it
reports the figure and its rise over 52%, and fails only where the die is
not the frozen outline (Design review, G6). The grade's development top
reads 52.61%, 0.14 points over 1.0 (run record 900 MHz top).

Build
-----

The grade's SDC is written by ``scripts/grade_sdc.py`` from the 1.0 constraint
files into ``constraints/900mhz/`` and committed with it. The generator
replaces the period, each budget and the one-period bounds as literal text,
and stops if a replaced text does not stand in its file exactly as often as
it expects, so a change to the 1.0 constraints cannot reach the grade unseen.
``scripts/grade_sdc.py --check`` fails where a committed file differs from
what the generator writes.

Two other ways were not taken. Budgets written in the 1.0 files as
expressions of the period would break the B0 patch in ``eco/``, which edits
literal budget lines, and would move 1.0's signed-off 688 ps to 687.5 ps.
Constraint files of the grade's own, kept by hand, could drift from 1.0's
without notice (Design review, G1).

The flow configurations ``flow/are_lane_900mhz`` and ``flow/are_top_900mhz``
include the 1.0 ones and replace only the constraints and the synthesis clock
period. The Makefile's ``GRADE`` variable selects the grade. Left empty it
gives the commands of release 1.0, and ``GRADE=_900mhz`` names the grade's
flow configurations, constraints, signoff configurations and build folder
(``build/flow_900mhz``).

``make signoff-900mhz`` runs the generator check, builds the grade's lane to
its views and A0 through its hold ECO, runs signoff on ``are_lane_900mhz`` and
``are_top_900mhz``, and runs the project's own checks with the grade's
constraints: flat setup and hold at SS and FF in both modes, core_clk
insertion and skew through the hierarchy at SS and FF, the SLVT share of each
level and of all levels against 28%, flat utilization at the frozen outline,
the scan shift through every chain and the four-state reset simulation.
``make test-900mhz`` runs the generator check, signoff's lock, design and bench
checks at both grade levels, the grade's lane through global placement with
its floorplan and scan targets, and signoff's early checks. CI's ``make test``
runs neither.

An open item of the grade stands in ``signoff/pending`` under
``are_lane_900mhz`` or ``are_top_900mhz``, or under a key ending in ``_900mhz``
for the project's own checks. The 1.0 levels have no row, and must reach
SIGNOFF PASS (Design review, G4).


Clipped-group count
===================

Training software logs how many clipping groups of a step were clipped, so
STATUS gains a field for it, ``clipped`` in bits 15 to 8. The field is made
as a late functional change of A0's routed top, and B0 is then built on that
result by its own ECO. Two revisions have the field; every other one reads 0
in bits 15 to 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revision (signoff configuration)
     - STATUS bits 15 to 8
   * - ``are_top`` (A0) and ``are_top_b0`` (B0), release 1.0
     - 0
   * - ``are_top_900mhz`` (900 MHz grade of A0), release 1.1
     - 0
   * - ``are_top_clip`` (A0 with the count)
     - clipped
   * - ``are_top_b0_clip`` (B0 with the count)
     - clipped

The RTL of the change is ``eco/clipped_count.patch``, which the build applies
to a copy of ``rtl/``; ``rtl/`` itself stays the RTL of A0, which differs
from releases 1.0 and 1.1 only in the AHB slave's reset behaviour. The lanes
do not change.

Count
-----

The count is an 8-bit register in the scalar unit, beside the sticky flag
nonfinite. A group counts when the scale engine's divide step writes a
quotient below 1.0 into the group's scale register (step 6 of Local sum and
scale, with q below 1.0, so q itself is written). These do not count:

* a NaN, infinite or negative global sum, whose scale 1.0 is written at the
  first edge after the sc_in transfer (step 2);
* a quotient of 1.0 or more, or a NaN quotient, whose scale is 1.0;
* a sum taken on sc_in and discarded (a duplicate, a group not yet sent, or
  any sum outside a run), which writes no scale.

A zero-sum group (S = +0) has q = max_norm / eps and counts only if that
quotient is below 1.0. A negative quotient (a negative max_norm) is written
and counts. The count rises by one at the edge at which the scale is written,
and saturates at 255: a count of 255 stays 255 until it is cleared. A core
reset clears it, and so does a run start, at the same edge as nonfinite.

Status word
-----------

The core's status word becomes {clipped, nonfinite, groups done}, 25 bits, in
bits 24 to 17, 16 and 15 to 0. It is held and qualified by status_req as
before (Run control and clock-domain crossings), and a change of any field,
the count included, raises a status handshake like any change of the word. The
fabric side takes the whole word at once into STATUS, so the three fields it
shows always come from one word.

On the fabric side the field has the resets of groups done and nonfinite: a
start write clears it, it keeps its value through a core reset alone (the
fabric stops taking the word when status_req falls), and after a fabric reset
alone it reads 0 until the core raises its next status word (Resets, Core
reset alone and Fabric reset alone).

Timing against groups done
--------------------------

A group's scale is written about 112 cycles after its sc_in transfer, before
the group's own rescale, so when busy reads 0 after a run the field holds the
run's final count: the number of groups of the run whose quotient was below
1.0, at most 255. During a run the field counts the groups whose scale has
been written, which is ahead of groups done, since a group is done only when
its last clipped beat has left on gout. It can be up to three groups ahead:
with N = 2 and gout_ready held low from the last beat of the all-gather of
group 0, the scales of groups 0, 1 and 2 are written while groups done reads 0,
so STATUS can read clipped 3 with groups done 0 (Design review, CC4). A STATUS
read during a run therefore gives no relation between the two fields other
than that both count the run's groups in order.

Implementation
--------------

The change adds 24 flops: 8 for the count in the scalar unit, 8 in the core's
status word register and 8 in the fabric's STATUS register. Each is a scan
flop on an existing chain of its own clock, so full scan holds and the scan
ports stay as they are. A new register's enable is a multiplexer in its data
path, since a new clock gate would be a clock cell added to the frozen tree.
No lane, pin, port, outline or clock-tree cell changes, and the new flops'
clock pins join existing leaf nets of their clock.

The patched top is synthesized with release 1.0's synthesis script, which
gives the reference netlist. The ECO copies the fan-in cones of the changed
registers from that netlist into A0's routed database, sweeps the gates that
drive nothing any more, places the new cells in free sites next to the scalar
unit, run control and AHB registers with every other cell locked, stitches the
new flops into their chains and routes only the nets that it touched. Setup
and hold are then repaired on the ECO database with its own extraction, and
release 1.0's B0 ECO runs unchanged on the result.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Configuration
     - Starts from
     - Kept
     - Changed at most
   * - ``are_top_clip``
     - A0's routed top after its hold ECO
     - ports, pins, pin order, outline, the lanes and their places, every
       clock-tree cell and its place; the 24 new flops are the only new sinks
     - 500 top cells added, resized or moved
   * - ``are_top_b0_clip``
     - ``are_top_clip``'s routed top
     - logic, ports, clock tree and outline, as B0 keeps them against A0, with
       B0's pins and its 812 ps link budgets
     - 1,500 top cells

Every other target of A0 and B0 applies unchanged to the two revisions. Their
locked limits are A0's; the changed-cell bounds and B0's 812 ps budgets are
targets of the late change and stand in the configurations themselves, as in
release 1.0 (Design review, CC2).


Verification of the count
-------------------------

The released bench stays as it is, and the bench of the revisions with the
count is ``eco/clipped_count_tb.patch`` applied to a copy of it. The patched
bench checks bits 15 to 8 at every STATUS read of every run: they never fall
during a run, lie between the clipped groups among those done and the
clipped sums taken on sc_in, and equal the model's count once busy falls.
Bits 7 to 2 are reserved. signoff allows twelve bench runs, so the tests of
the count run as a second plusarg after a released test.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it adds
   * - ``+test=groups2 +clip=ahead``
     - N = 2 with gout_ready held low from the last beat of the all-gather
       of group 0, sums returned one at a time, and bursts of back-to-back
       reads across each scale write: STATUS reads clipped 3 with groups
       done 0, then the final 8
   * - ``+test=nonfinite +clip=counts``
     - case ``clip_mixed`` (clipped and unclipped groups, NaN and -inf sums,
       a zero sum with eps = 0, q of exactly 1.0 and just below it, reordered
       and duplicate sums), a start read at every edge from the start write,
       then case ``clip_zero_sum``
   * - ``+test=ahb_errors +clip=many``
     - 130 groups of zero gradients with max_norm 0.5 and eps 1.0, every one
       clipped, streams made by the bench, every count from 0 to 130 read,
       and a start that clears 130
   * - ``+test=reset_core +clip=core_reset``
     - a core reset alone with a count held up: the field keeps it, and the
       next start clears it
   * - ``+test=reset_fab +clip=fab_reset``
     - a fabric reset alone with a count held up: the field reads 0 until
       the core's next word, which then shows all three fields at once

The bench's runs stay within its 600,000-cycle limit, and 256 clipped groups
take more than 900,000 cycles, so saturation at 255 and the clearing of a
saturated count are proved on the patched scalar unit with SymbiYosys
(``make clip-proof``, Design review, CC1). The same proof runs on a copy
whose count wraps and must fail there. The patched bench was run once on the
released RTL, where every run fails on the new checks (run record
Clipped-group count).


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
     - 1
     - multipliers in each lane (1, 2 or 4), set from the trial synthesis (see
       Sizes and margins, Cells and RESCALE_MULS)
   * - ``FP32_ADD_LATENCY``
     - 4
     - cycles of the pipelined FP32 adder (order and exponent difference,
       align and add, normalize, round and special cases), at most
       ``SOS_ACCUMULATORS``
   * - ``RESCALE_MUL_LATENCY``
     - 3
     - cycles of a rescale multiplier
   * - ``RESCALE_BEAT_CYCLES``
     - 4 / ``RESCALE_MULS``, so 4
     - cycles of one rescale beat, the least spacing of ``OP_RESCALE``
       commands
   * - ``LANE_LATENCY``
     - 4 + ``RESCALE_MUL_LATENCY`` + ``RESCALE_BEAT_CYCLES``, so 11 (9 at 2
       multipliers, 8 at 4)
     - cycles from cmd_valid at the lane pins to out_valid at the lane pins,
       for every operation with a result. Every lane path is padded to it.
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


RTL freeze
==========

The RTL is frozen from the commit that adds this section, with
``RESCALE_MULS`` = 1 and the outline of Floorplan, section Outline. The first
full pass of both levels to GDS called for no RTL change: the top's clock-tree
findings (Design review, R21 and R22) were met in the flow. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
which its commit names.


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

Signoff's mutation check leaves four survivors at the top (its lock, design,
bench and mutants checks at commit 9489483: 29 of 30 mutants caught over all
modules, 17 of 20 in control logic). None changes a behaviour that the
Interface document specifies at a port, so no test can catch one without
checking what the interface leaves free. Each survivor is instead proved
equivalent to the design by an SBY miter over the unit that contains it,
under the assumptions that the table below gives.

``make mutant-proofs`` runs the proofs from ``formal/mutants/``, one at a time,
with at most two threads, in a few minutes. Each mutant is written from a
patch of its RTL file. A miter holds the design's unit and the mutant's, with
the same inputs, and asserts their outputs equal in every cycle, except where
the table says otherwise. Unless the table gives another start, both copies
start in one arbitrary common state, every register of the design equal to
its twin (the ``same_start`` pass of ``twins.py``), and every input is free in
every cycle, the resets included. scan_en is held at 0, as in func. Register
files and SRAMs are cut: both copies read the same data, and their pins are
asserted equal whenever they are enabled. Where the table says that the
mutant reads a register of the design, every reader of the mutant's register
reads the design's, and the mutant's own value is asserted equal to it in
every cycle, which gives the same runs while that assertion holds. The engine
is abc with scorr ahead of pdr, and aigsmt z3 replays the traces. Each
``.sby`` also runs a variant that must fail, so that the miter is seen to
catch a difference. sby fails the target on any other verdict and after 30
minutes.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 24 56 20

   * - Mutant
     - Proof
     - Failing variant
   * - ``u_lane3.u_sum_squares.u_accumulate.inf_3`` stuck at 0 (``are_fp32_add``,
       lane 3's sum-of-squares accumulator)
     - ``make mutant-proof-sum_squares_inf``. The lane's sum-of-squares unit
       (``are_lane_sum_squares``), which is the same in all four lanes, with
       its accumulator adder mutated. Both copies start from zeros, so the
       proof covers every state that the unit reaches from there, and the
       mutant reads the design's accumulator sum. Every value that the unit
       then holds is +0, a square or a sum of these, so no addition meets an
       infinity and an operand of the other sign, which the lost flag needs.
       Not proved: a start with a negative value in an accumulator, as power-up
       can leave, for which the mutant differs if that value is read. The lane
       command rules keep it from being read, because words 0 to 3 of every
       store chunk overwrite the accumulators first (Interface, Lane command
       rules).
     - ``inf_3`` stuck at 1 fails at step 1
   * - reset value of the staging unit's next group number, bit 10 inverted
       (``u_staging.next_group_q``)
     - ``make mutant-proof-staging_group_reset``. The staging unit
       (``are_staging``), with no assumption. The reset also sets the finished
       flag, which only a run start clears, and the start loads the group
       number to 0.
     - finished flag reset to 0 fails at step 2 (gin_ready)
   * - the scalar unit loads its local group number when the lanes' sum is
       not valid (``u_scalar.local_group_q``)
     - ``make mutant-proof-scalar_group_load``. The scalar unit
       (``are_scalar``). Assumed: a core reset in the first cycle, as at
       power-up, and a group number on sos_group that holds for 16 cycles after
       each sos_valid pulse. The issue unit records it at the last store beat
       of a chunk, 33 cycles before the pulse, and next at the last store beat
       of the next store chunk, at least 512 cycles later (see Scalar unit).
       sc_out_data is compared only while sc_out_valid is high, because the
       interface leaves it undefined otherwise (Interface, Conventions). The
       mutant reads the design's outstanding group registers.
     - a group number that changes in any cycle fails at step 13, on
       sc_out_data with sc_out_valid high
   * - the issue unit's start register loses its reset (``u_issue.start_q``)
     - ``make mutant-proof-issue_start_reset``. The issue unit
       (``are_issue``), whose cmd_op and cmd_to_tx are compared only in cycles
       with cmd_valid, because the mutant changes them in the cycles around a
       core reset, while cmd_valid is low. That the lanes ignore both fields
       in such cycles is not proved. ``make mutant-proof-lane_idle_fields``
       compares two lanes (``are_lane``) whose cmd_op and cmd_to_tx differ
       only without cmd_valid. The second lane reads the first one's add
       result register and decoded command enables, whose own values are
       asserted equal. Within 25 minutes pdr proves every assertion but
       out_data, which it leaves undecided, so the target ends in a time-out
       after 30 minutes and ``make mutant-proofs`` leaves it out.
     - cmd_op and cmd_to_tx compared in every cycle fail at step 3. Lanes
       whose fields differ in cycles with cmd_valid fail at step 2.

Directed cases
--------------

Each counterexample of the protocol models (see Protocol models) is a directed
case at full size, carried by the run named. L1 to L6 come from the link model
and I1 to I5 from the issue model.

.. list-table::
   :header-rows: 1
   :widths: 22 30 34 14

   * - Case
     - Stimulus
     - Check
     - Run
   * - L1 ``chunk_order_full_buffer`` (R9)
     - N = 3 at p = 0, 1 and 2. The upstream model sends chunk p-1 at full
       rate from the start, so the receive buffer holds 128 beats while the
       engine still sends its own chunk. The downstream model returns its
       first credits 200 cycles late.
     - ltx carries the chunks in increasing q, the own chunk finishes before
       the buffered chunk is taken, at most 128 lrx beats are ever without
       their credit, and the run completes.
     - ``+test=random_stalls``
   * - L2 ``bypass_credit`` (R18)
     - N = 3, p = 1, RS0 chunk 0 sent one beat at a time, each only when the
       buffer is empty and gin and a transmit credit are ready, so that every
       beat bypasses. More than 128 beats.
     - exactly one lrx_credit pulse for each beat, the upstream model's count
       never below 0 and back at 128 at the end, all 512 beats on ltx
     - ``+test=workload``
   * - L3 ``lone_core_reset`` (R4)
     - core reset alone in mid-traffic with ltx credits outstanding, the
       neighbour models reset with it. ltx_credit pulses during the reset and
       at a full counter.
     - after the reset exactly 128 beats on ltx before the first ltx_credit,
       and no 129th beat from a pulse during the reset or at a full counter
     - ``+test=reset_core``
   * - L4 ``lrx_during_reset`` (R4)
     - reset at the minimum length, lrx_valid high in every cycle of it,
       including the last cycle before the release edge
     - none of these beats is buffered or credited, no lrx_credit pulse for
       them after the release, and the first beat taken is the first beat of
       the new run
     - ``+test=reset_core``, ``+test=reset_both``
   * - L5 ``beats_before_start`` (R4)
     - any N and p. The upstream model is started 300 cycles before the
       engine and sends up to 128 beats before the engine's start.
     - every early beat is kept, its credit returns only when the engine takes
       it, and the streams match the model
     - ``+test=ring2``, ``+test=random_stalls``
   * - L6 ``bypass_after_buffered_beat``
     - N = 3, p = 1, RS0 chunk 0. gin_valid low while one beat arrives on lrx,
       then high in the cycle in which the next beat arrives. Repeated at
       offsets of 0 to 3 cycles between the gin restart and the lrx arrival.
     - ltx order and data (beat k before beat k+1), including the offset in
       the cycle right after the buffer write
     - ``+test=ring3_turn``
   * - I1 ``turn_wait`` (R3)
     - N = 3, p = 0, G = 1 and 3, short scalar round trip. The downstream
       model withholds credits near the end of RS chunk 2 and returns one for
       its last beat, after the first all-gather beats have reached the empty
       buffer. Repeated with gin_valid low for 20 cycles near the end of
       chunk 2, and at N = 4 with p = 0 and p = 1.
     - RS chunk 2 beat 511 on ltx before AG chunk 0 beat 0, at most one beat
       a cycle, and at least 2 idle cycles between them
     - ``+test=ring3_turn``
   * - I2 ``two_scales`` (R2)
     - N = 4, p = 2 with a short round trip, and N = 3, p = 2, G = 2 with the
       sums of groups 0 and 1 returned back to back before AG0, with different
       values, also in the order group 1 then group 0
     - AG0's shard rescaled with group 0's scale and AG1's with group 1's
     - ``+test=ring4_short_scalar``
   * - I3 ``last_all_gather_half`` (R5)
     - G = 1, 2 and 3 at every position of N = 3
     - the clipped output of every group, the last one especially, matches the
       model
     - ``+test=groups1``, ``+test=groups2``
   * - I4 ``store_at_phase_turn``
     - N = 3, p = 1, G = 2 and G = 1, with gin and lrx kept full so that the
       next phase's first command issues in the cycle after the last store
       beat
     - the last words of the shard (word 511 of every lane) in AG0's output
     - ``+test=groups2``
   * - I5 ``rescale_at_phase_turn``
     - N = 3, p = 1, G = 2, with group 1's sum held back until after AG0's
       last rescale beat and different from group 0's
     - beats 510 and 511 of AG0's rescaled chunk use group 0's scale
     - ``+test=groups2``

.. list-table:: Figures of the workload run
   :header-rows: 1
   :widths: 30 46 24

   * - Figure
     - Meaning
     - Expected
   * - ``rs_elements_per_cycle``
     - 16 x 511 / (cycles from the first to the last beat) of the slowest
       reduce-scatter chunk on ltx
     - 16
   * - ``rescale_elements_per_cycle``
     - the same for the engine's own rescaled shard
     - 4 x ``RESCALE_MULS``, so 4, which is 4 for each multiplier
   * - ``rescale_muls``
     - ``RESCALE_MULS``
     - 1
   * - ``cut_through_cycles``
     - the most cycles from a beat on lrx to the same beat on ltx, over beats
       that found the path free
     - 4

Protocol models
---------------

The link protocol and the issue pipeline were model-checked in Murphi before
their RTL was written. ``make model`` runs both models outside CI with rumur.
It compiles each verifier with ``cc -O2 -mcx16``, runs the checked
configurations on four threads and the variants on one, and stops any run at
300 s. It passes when every checked configuration reports no error and every
variant in the table of rejected rules fails with its own error.

Link model
~~~~~~~~~~

``murphi/link.m`` holds a ring of engines that act independently, one event at
a time. Engine e transmits to engine e+1 and returns credits to engine e-1.
Each engine has a receive buffer, a transmit credit counter that starts at the
buffer depth, and the chunk order of the group schedule for three groups
(RS0, RS1, AG0, RS2, AG1, AG2). A beat carries its run, phase, chunk and index.
A beat that arrives bypasses the buffer when the buffer is empty and the
engine can take the beat at once. Otherwise it enters the buffer. It may also
enter the buffer when it could have bypassed it, which stands for a stall of
the local stream or of the clipped output. Every beat that leaves the receive
path returns a credit. The all-gather of group g waits until every engine has
stored its shard of g, which stands for the scalar round trip.

A ring reset can happen once, in any state, and resets every engine together.
An engine leaves reset only when nothing sent before the reset is still on its
way to it, and beats and credits that arrive in reset are dropped. Software
starts an engine only when every engine is out of reset, and an engine that
has finished a run may start the next one while others still finish theirs.
The state after a reset is the state at power-up, so every state is also
reached with no reset left, and the deadlock and liveness checks see every
state without the reset as a way out.

A beat that a state does not expect is an error. So are a beat sent with no
credit, a beat written into a full buffer and a credit that would take the
counter past the depth.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Checked as
   * - no credit lost or doubled
     - invariant. For every link whose two ends are out of reset, the
       sender's credits, the beats on the link, the beats in the receive
       buffer and the credits on their way back add up to the depth.
   * - no buffer overflow
     - assertion at every write into a receive buffer
   * - beats in order
     - assertion that every beat taken is the next beat (run, phase, chunk
       and index) of the chunk that its engine is in
   * - no beat left after a run
     - invariant
   * - the earliest chunk can always move
     - invariant. Among the engines in the earliest chunk of the ring, one
       can issue at once, or a beat or credit that it waits for is on its way.
   * - every engine completes the run
     - liveness (from every state, a state in which every engine is done can
       be reached) and the deadlock check

Issue pipeline model
~~~~~~~~~~~~~~~~~~~~

``murphi/issue.m`` holds one engine at ring position p, with one rule firing
per core clock cycle. Its start state chooses p, the group count (1, 2 or 3),
the cut-through latency (1 or 2 cycles) and the rescale interval (1, 2 or 4
cycles, for 4, 2 or 1 multipliers). The model holds these parts:

* the issue stage with the tables of the group schedule, the phase bit and
  the all-gather's wait for its scale
* the lane pipeline with the two memory halves, and the cut-through stages
* the transmit register, which takes one beat a cycle
* the receive capture register, the bypass and the receive buffer
* the staging buffer and the clipped output reservation
* the transmit credit counter and the two scale registers

In every cycle the inputs choose freely whether a beat arrives on lrx (when
the upstream engine holds a credit) and on gin, whether a credit returns on
ltx_credit, whether gout takes a beat, and whether a global sum returns. A sum
may return for any outstanding group and in any order. The stalls are those of
Issue and flow control and no others.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Size
     - Model
     - Design
   * - ring size
     - 2 and 3 (link model also 4)
     - 2 to 64
   * - group count
     - 1 to 3 (link model 3)
     - 1 to 65,535
   * - beats in a chunk, words in a shard
     - 3
     - 512
   * - receive buffer and initial credits
     - 2
     - 128
   * - staging buffer
     - 2
     - 128
   * - clipped output slots
     - 2
     - 14 and the output register
   * - issue to the transmit register through the lanes
     - 4 cycles
     - ``LANE_LATENCY`` + 2 = 13 cycles
   * - issue to the transmit register by cut-through
     - 1 or 2 cycles
     - 2 cycles
   * - lane stage of the rescale read, the multiply and the store write
     - 1, 2 and 3
     - half chosen at stage 1 for a read and at stage 4 for a write, scale
       taken at stage 1
   * - cycles between rescale commands
     - 1, 2 or 4
     - ``RESCALE_BEAT_CYCLES``

The model checks the following by assertion, in the cycle in which the fault
would occur.

* Every beat written to the transmit register is the next one in the engine's
  transmit order, and at most one beat is written in a cycle (Design review,
  R3).
* Every beat into the clipped output is the next one in chunk order.
* Every beat taken from the receive path or the staging buffer is the one that
  the schedule expects.
* A store never writes a word that holds a group not yet rescaled. A rescale
  reads the word that its own group stored, and reads it once.
* A rescale multiplies by its own group's scale (Design review, R2 and R5).
* No half is read and written in the same cycle.
* No half holds two groups in flight, so the scalar unit's two registers
  suffice.

Invariants check that transmit credits are conserved, that the clipped output
stays within its reservation, and that at the end of a run every stream is
complete. Within a run every count only grows and every pipeline only drains,
so the only cycles in the state graph are steps that change nothing. The
deadlock check therefore reports any state from which the run cannot finish,
and no liveness property is needed.

Both models also carry cover properties, each of which must be reached or the
run fails. They show that the checks meet the cases that they are about: a
full receive buffer, a transmit that waits on a full downstream buffer, a run
after a ring reset, two runs at once on the ring, a cut-through beat held by
lane beats, a bypassed beat, both scales valid at once, and a change of phase
or of the read half while a store or rescale is in the lanes.

Rules that the models settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Chunks are handled in increasing q at every engine. Own chunk first
  deadlocks with a buffer shorter than a chunk (Design review, R9).
* A credit returns for every beat that leaves the receive path, bypassed or
  buffered (Design review, R18).
* A beat bypasses the receive buffer only when the buffer holds no beat. A
  beat counts as buffered from the cycle of its write, before it can be read.
* The receive path takes beats whenever the core is out of reset, before the
  engine's own start and after its run has ended. The next run's beats from an
  engine that was started early wait behind the previous run's last beats.
* Nothing sent before a ring reset may arrive after it, so each end of a link
  must stay in reset until every beat and credit that the other end sent
  before its own reset has arrived. A reset of one engine alone is not
  supported (Design review, R4).
* A cut-through beat is issued only when no lane command with ``to_tx`` is
  between issue and the transmit register. The rule holds for any difference
  between the two path lengths, because it counts every command in flight.
* The lane takes phase and scale with its commands, so the top may change both
  pins in any cycle.
* The all-gather of group g opens once the scale of g is valid and stays open
  to its end. The issue of its last rescale beat clears the valid bit. Global
  sums may return in any order, and each one goes to the register of its
  group's half.
* The two halves need no interlock. At every ring position, at least N chunk
  times lie between the rescale of a word in AG g and the store to the same
  word in RS g+2.
* The scalar round trip never holds up the ring. When any engine reaches the
  all-gather of g, every engine has already stored its shard of g. The state
  count of the link model is the same with and without that wait.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link model leaves out data values, since a beat carries only its labels.
It also leaves out the lane latency: a beat is on the link when it issues, and
the link's delay stands for the lanes and the wire. The local stream and the
clipped output are free, and the scalar values are not modelled. Credits are
single messages in any number rather than one pulse a cycle. A reset of one
engine alone appears only as a rejected variant. The fabric reset, the AHB
registers and the configuration are left out.

The issue model has one engine, and its neighbours are abstract. The upstream
engine sends the beats of its schedule whenever it holds a credit, and a
credit returns to it in the cycle that its beat leaves the receive path. The
downstream engine returns credits in any cycle. The model leaves out data
values, the arithmetic, the scale unit's busy time (only a round trip per
group is modelled), the sc_out and sc_in handshakes, the nonfinite flag, the
receive buffer's read latency (a buffered beat can be taken in the next
cycle), and the lanes' single scale register (each command carries its own
scale). Resets, which the link model covers, the AHB side and the clock
crossings are also left out. Both models run only at the sizes in the table
above.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Configuration
     - States
     - Time on 4 threads
   * - link, ring of 2
     - 5,658
     - under 1 s
   * - link, ring of 3
     - 70,282
     - 1 s
   * - link, ring of 4
     - 742,662
     - 22 s
   * - issue, ring of 2
     - 529,832
     - 9 s
   * - issue, ring of 3
     - 1,203,002
     - 22 s

A whole ``make model``, compiling included, takes about 3 minutes. Each variant
below is the checked model with one rule replaced by the rejected one. It fails
with the error shown, the link variants within a second and the issue variants
within 35 s, and its counterexample is the directed case named.

.. list-table::
   :header-rows: 1
   :widths: 10 44 30 16

   * - Model
     - Rule replaced
     - Error
     - Case
   * - link
     - chunks in increasing q, by own chunk first
     - deadlock
     - L1
   * - link
     - a credit for every beat that leaves the receive path, by a credit for
       buffered beats only
     - no credit lost or doubled
     - L2
   * - link
     - the ring reset, by a reset of one engine alone
     - no credit lost or doubled
     - L3
   * - link
     - a reset longer than the flight, by a shorter one
     - no credit lost or doubled
     - L4
   * - link
     - beats taken whenever out of reset, by beats dropped before the start
     - no credit lost or doubled
     - L5
   * - link
     - bypass only with the buffer empty, by bypass with beats buffered
     - beat out of order
     - L6
   * - issue
     - the wait at the turn to cut-through, removed
     - beat overtaken on link transmit
     - I1
   * - issue
     - two scale registers, by one
     - rescale with another group's scale
     - I2
   * - issue
     - the flip before the last all-gather, removed
     - rescale reads a word never stored
     - I3
   * - issue
     - phase taken with each command, by the lane's current phase
     - half written while it holds a group not yet rescaled
     - I4
   * - issue
     - scale taken with each command, by the lane's current scale
     - rescale with another group's scale
     - I5
