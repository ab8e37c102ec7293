Senna-RE specification
======================

Senna-RE estimates the CABAC rate of residual candidates for the mode decision
of an HEVC/VVC encoder. The mode decision streams the quantized levels of each
candidate transform block into the block, and Senna-RE returns the number of
bits that the block would cost, counted with adaptive context states that
follow the encoder's decisions. Four lanes each hold ``SLOTS`` candidate slots
and retire one context-coded bin per cycle, together with that coefficient's
bypass bins. The top holds the dispatcher, the snapshot stack, the APB
registers and the two stages of the reconstruction pass-through.

This document is the specification of the block. Port-level behaviour, field
layouts and the register map are in the interface description
(``interface.rst``). The executable form of the rate rules below is the
reference model in ``model/senna_model.py``, and it agrees with this text bit
for bit.

Bitstream model
---------------

Rates follow VVC residual coding of a regular transform block from 4x4 to
32x32, square or not, with no transform skip, sign hiding or dependent
quantization. Every rule that affects the rate is given here. Where the rules
below differ from the standard, these rules apply.

Blocks, subblocks and scans
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is ``W`` x ``H`` levels, with ``W`` and ``H`` each one of 4, 8, 16
and 32. Level ``(x, y)`` is in column ``x`` and row ``y``. The block is cut
into 4x4 subblocks. Subblock ``(sx, sy)`` holds levels ``(4sx .. 4sx+3,
4sy .. 4sy+3)``, and the subblock grid is ``W/4`` x ``H/4``.

Both the subblocks of the grid and the 16 positions of a subblock are ordered
by the up-right diagonal scan. For a grid of ``w`` x ``h`` the forward scan
visits diagonals ``d = x + y`` from 0 upwards, and on each diagonal goes from
the largest ``y`` to the smallest, skipping positions outside the grid. So
position A comes before B when ``dA < dB``, or ``dA = dB`` and ``yA > yB``.
Coding goes in the reverse order: from the last position back to ``(0, 0)``.
Inside a subblock the forward order is:

.. list-table:: Diagonal scan of a 4x4 subblock
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - (x, y)
     - (0,0)
     - (0,1)
     - (1,0)
     - (0,2)
     - (1,1)
     - (2,0)
     - (0,3)
     - (1,2)
     - (2,1)
     - (3,0)
     - (1,3)
     - (2,2)
     - (3,1)
     - (2,3)
     - (3,2)
     - (3,3)

The candidate names its last significant position ``(lx, ly)``, in block
coordinates. Only the low ``log2 W`` bits of ``lx`` and the low ``log2 H``
bits of ``ly`` are used. The subblock that holds it is the last subblock.
Levels that come after the last position in the forward scan are taken as
zero, whatever the candidate sent. The level at the last position is taken as
``max(|level|, 1)`` for the flags below (its significance is inferred).

A subblock is *sent* when the candidate delivered a beat for it. The first
beat of a candidate is always the last subblock. A subblock that was not sent
reads as sixteen zero levels. A subblock after the last subblock in the
forward scan is never counted as sent.

Template
~~~~~~~~

The template of position ``(x, y)`` is its five neighbours ``(x+1, y)``,
``(x+2, y)``, ``(x, y+1)``, ``(x, y+2)`` and ``(x+1, y+1)``. A neighbour
outside the block, in a subblock that was not sent, or after the last position
counts as level 0. Any other neighbour counts with the value ``v`` it was
coded with (below), so a neighbour whose ``sig`` was inferred counts as
``max(|level|, 1)``. From the template we take:

- ``sum1``, the sum over the neighbours of ``a1(|level|)``, where
  ``a1(v) = v`` for ``v < 4`` and ``a1(v) = 4 + (v mod 2)`` otherwise.
- ``nsig``, the number of neighbours with a nonzero level.
- ``sumabs``, the sum over the neighbours of ``|level|``.
- ``d = x + y``, the position's diagonal in the block.

All neighbours of a position come earlier in the coding order, so a walker
that codes in reverse scan has seen all of them.

Syntax and binarization
~~~~~~~~~~~~~~~~~~~~~~~

A candidate is coded in this order. Every context-coded bin is listed with
its context index, which is an offset into the slot's 256 contexts (table
*Context index map*). ``chroma`` is the descriptor's component bit.

1. ``last_x_prefix``, then ``last_y_prefix``, context coded. For ``last_x``,
   with ``n = log2 W``: the group ``g = GROUP[lx]``, ``cmax = 2n - 1``, and
   the prefix is ``g`` one-bins followed by a zero-bin if ``g < cmax``. Bin
   ``i`` uses context ``LASTX + offset + (i >> shift)``. For luma
   ``offset = 3(n - 2) + ((n - 1) >> 2)`` and ``shift = (n + 1) >> 2``. For
   chroma ``offset = 20`` and ``shift = min(2, W >> 3)``. ``last_y`` is the
   same with ``ly``, ``H`` and base ``LASTY``.
2. The suffixes of ``last_x`` and ``last_y``: ``(g >> 1) - 1`` bypass bits
   for each group ``g > 3``.
3. For each subblock ``i`` from the last subblock down to subblock 0 in
   reverse scan:

   a. ``coded_sub_block_flag``. It is inferred 1 for the last subblock and
      for subblock ``(0, 0)``, and coded for the others with value
      ``sent(i)`` and context ``CSBF + 2 chroma + (c_right | c_below)``,
      where ``c_right`` and ``c_below`` are the flags of subblocks
      ``(sx+1, sy)`` and ``(sx, sy+1)``: 0 outside the grid or after the last
      subblock, else their own flag.
   b. If the flag is 1, each position of the subblock in reverse scan, from
      the last position (in the last subblock) or position 15 (elsewhere)
      down to 0, as below.

Each position with ``v = |level|`` is coded in *pass 1* when the budget
``rem`` is at least 4 at its start, and in *bypass* otherwise. ``rem`` starts
at ``(W * H * 7) >> 2`` and falls by one for each ``sig``, ``gt1``, ``par``
and ``gt3`` bin. It is never refilled, so once a position goes to bypass every
later position of the block does too.

Pass 1:

- ``sig`` (value ``v != 0``) is inferred at the last position, and at
  position 0 of a subblock whose flag was coded (not the last subblock, not
  subblock 0) when no ``sig`` of that subblock so far was 1. An inferred
  position uses ``v = max(v, 1)``. Otherwise ``sig`` is coded with context
  ``SIG + s``: for luma ``s = min((sum1 + 1) >> 1, 3) + (d < 2 ? 8 : d < 5 ?
  4 : 0)``; for chroma ``s = 12 + min((sum1 + 1) >> 1, 3) + (d < 2 ? 4 :
  0)``.
- If ``v > 0``: ``gt1`` (value ``v > 1``). If ``v > 1``: ``par`` (value
  ``(v - 2) mod 2``) and then ``gt3`` (value ``v > 3``). All three use the
  offset ``t``: for luma ``t = min(sum1 - nsig, 4) + (d = 0 ? 15 : d < 3 ? 10
  : d < 10 ? 5 : 0)``; for chroma ``t = 20 + min(sum1 - nsig, 4) + (d = 0 ? 5
  : 0)``. Contexts are ``GT1 + t``, ``PAR + t`` and ``GT3 + t``.
- If ``v >= 4``: the remainder ``(v - 4) >> 1`` in Golomb-Rice bypass bits
  with ``k = RICE[min(max(sumabs - 20, 0), 31)]``.
- If ``v > 0``: one sign bit.

Bypass: the whole of ``v`` in Golomb-Rice bits with
``k = RICE[min(sumabs, 31)]``, and one sign bit if ``v > 0``. Note that the
inferences of ``sig`` do not apply here.

The Golomb-Rice length of value ``u`` with parameter ``k`` is, for
``q = u >> k``: ``q + 1 + k`` when ``q < 5``, and otherwise
``5 + 2 floor(log2(q - 4)) + 1 + k``.

.. list-table:: Tables of the binarization
   :header-rows: 1

   * - Table
     - Entries
   * - ``GROUP[0..31]``
     - 0 1 2 3 4 4 5 5 6 6 6 6 7 7 7 7 8 8 8 8 8 8 8 8 9 9 9 9 9 9 9 9
   * - ``RICE[0..31]``
     - 0 0 0 0 0 0 0 1 1 1 1 1 1 1 2 2 2 2 2 2 2 2 2 2 2 2 2 2 3 3 3 3

.. list-table:: Context index map
   :header-rows: 1

   * - Base
     - Value
     - Used
     - Syntax element
   * - ``LASTX``
     - 0
     - 0-14, 20-22
     - last_x_prefix
   * - ``LASTY``
     - 24
     - 24-38, 44-46
     - last_y_prefix
   * - ``CSBF``
     - 48
     - 48-51
     - coded_sub_block_flag
   * - ``SIG``
     - 52
     - 52-71
     - sig_coeff_flag
   * - ``GT1``
     - 72
     - 72-101
     - abs_level_gtx_flag, first
   * - ``PAR``
     - 102
     - 102-131
     - par_level_flag
   * - ``GT3``
     - 132
     - 132-161
     - abs_level_gtx_flag, second

Contexts 162 to 255 are stored, initialized and copied like the others, and
no bin of this model uses them.

Context states and costs
~~~~~~~~~~~~~~~~~~~~~~~~

A context state is 32 bits: ``p0`` in bits 14:0, ``p1`` in bits 29:15, and
bits 31:30 zero. Both are estimates of the probability that the bin is 1, in
units of ``2^-15``. Each context ``c`` has a rate index ``r(c)`` of 4 bits,
from which ``s0 = 2 + (r >> 2)`` and ``s1 = s0 + 3 + (r mod 4)``.

The cost of a bin with value ``b`` in state ``(p0, p1)`` is read from the
state before the update:

- ``p = (p0 + p1) >> 1``
- ``q = p`` if ``b = 1``, else ``32767 - p``
- ``cost = ENT[q >> 8]``, in units of ``2^-15`` bit.

Then each estimate moves toward the bin with its own shift:
``p = p + ((32768 - p) >> s)`` for ``b = 1`` and ``p = p - (p >> s)`` for
``b = 0``. The result always stays within 15 bits.

``ENT[i] = min(262143, floor(32768 * -log2((i + 0.5) / 128) + 0.5))`` for
``i`` from 0 to 127. For example ``ENT[0] = 262143``, ``ENT[64] = 32400``
and ``ENT[127] = 185``. The full table is generated into
``rtl/senna_tables_pkg.sv`` by ``model/gen_tables.py``.

The rate of a candidate is the sum of the costs of its context-coded bins
plus ``32768`` times the number of its bypass bits, modulo ``2^32``. The
result also reports the number of context-coded bins.

Initialization from QP
~~~~~~~~~~~~~~~~~~~~~~

``INIT qp`` gives every context of every depth the state ``p0 = p1 =
pre << 8``, with the context's 6-bit init value ``iv(c)``:

- ``m = (iv >> 3) - 4`` and ``n = (iv mod 8) * 18 + 1``
- ``pre = clip(1, 127, floor(m * (min(qp, 63) - 16) / 2) + n)``

The division rounds toward minus infinity (an arithmetic shift).
The per-context tables are fixed by formula: ``iv(c) = (37c + 13) mod 64``
and ``r(c) = (5c + 4) mod 16``.

Lane
----

A lane has ``SLOTS`` slots (4 in this implementation). Each slot owns one
level RAM (64 words of 256 bits, one subblock per word at address
``8 sy + sx``), one private context RAM (128 words of 64 bits, contexts
``2k`` and ``2k + 1`` in word ``k``, low half first) and 256 dirty bits. The
lane has one snapshot RAM with the same layout as a private RAM.

Load port
~~~~~~~~~

Beats reach the lane one per cycle, each for one slot, and are written into
the slot's level RAM. Writes take priority over walker reads of the same RAM,
which wait a cycle. A candidate's first beat starts the slot: the slot's dirty
bits are cleared in that cycle, its walker state is loaded from the
descriptor, and the mask of sent subblocks is cleared except for the first
beat's subblock. The top never starts a slot whose previous candidate is still
running.

Scan walker
~~~~~~~~~~~

Each slot has a walker. The walker follows the syntax order above and
produces, for each context-coded bin, its context index and value. It adds up
the candidate's bypass bits. It works on one subblock at a time and holds the
current subblock and the parts of the right, lower and lower-right subblocks
that the template reaches (columns 0 and 1, rows 0 and 1, and level (0,0)).

A walker moves on from subblock ``i`` only when it knows whether ``i`` was
sent: when the candidate's last beat has arrived, or when a beat for ``i`` or
a subblock before ``i`` in the forward scan has arrived. Beats after the first
must come in reverse scan order. A candidate that breaks this gets an
unspecified rate, but its slot still finishes.

The walker reads the level RAM through the slot's read port in the cycles
that the load port leaves free. For each coded subblock it first reads the
right, lower and lower-right subblocks that were sent and keeps their
template parts, and then reads the subblock itself. Levels after the last
position are dropped as the words arrive. The last position counts at least
1 for its neighbours. A sent neighbour whose sixteen levels are zero counts 1
at its level (0,0) when its position 0 was still in pass 1, since that
``sig`` was inferred.

A position is put in pass 1 or in bypass as it enters the walker's pipeline,
so the budget is settled in coding order before any later template is
formed. Three more stages form the position's bins and bypass bits, and an
emitter offers the bins one at a time. The first bin is offered two cycles
after the start. Once the beats it waits for are in, the walker has a bin
ready at every fourth cycle, also across subblock changes. A position in
bypass gives no bin and takes one or two cycles.

After reset and before its first start a walker reads nothing, offers no bin
and holds ``walk_done`` low. ``walk_done`` rises once every bin has been taken
and stays high until the next start, and the bypass bit count is final while
it is high. The walker takes ``beat_last`` only together with ``beat_valid``,
so a candidate is always closed by a beat for its slot.

.. list-table:: State of one walker
   :header-rows: 1

   * - Part
     - Bits
   * - Current subblock, as written by the beats
     - 256
   * - Staging of a neighbour's template part
     - 144
   * - Template edges of the right, lower and lower-right subblocks
     - 102
   * - Sent mask
     - 64
   * - Pipeline of four stages and the emitter
     - 206
   * - Schedule, reads, budget, beats and the descriptor
     - 134

Issue and the context loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin pipeline is shared by the slots in rotation. A slot issues at most
once every four cycles. With four or more busy slots the lane retires one
context-coded bin per cycle. The issue stage picks, among the slots with a
bin ready and no bin in the pipeline, the first after the last slot that
issued.

The issue logic picks the slot in the cycle before the read, and drives the
context's word address straight to the RAMs' read address pins, so the read
is captured on the edge that starts stage 1. The pipeline then has four
stages of one cycle each:

1. Read. The slot's private RAM and the snapshot RAM return word ``c >> 1``,
   which is registered.
2. Select. The half word ``c mod 2`` is taken, from the private word if the
   context's dirty bit is set, else from the snapshot word. The dirty bit is
   picked during the Read stage, in each slot and each quarter of its 256
   dirty bits by a copy of the read context's low six bits, and then by a
   copy of its two high bits.
3. Update. The cost and both new estimates are computed, and the cost is
   added to the slot's accumulator.
4. Write. The new state is written into the private RAM with the half-word
   mask on the edge that ends the stage, and the dirty bit is set on the same
   edge.

A slot that issues every fourth cycle has its next read captured on the same
edge as the write of its previous bin, and the RAM then returns the old word.
The pipeline keeps the last write (slot, word, half and state) for one cycle
and, when the read in stage 1 is for the same slot and word, replaces that
half of the private word with the written state. The other half comes from
the RAM, which the masked write left unchanged. No path in the loop is a
multicycle path.

Results
~~~~~~~

When the last context-coded bin of a candidate has been written back, the
accumulator adds the bypass bits and puts ``{rate, bins}`` with the slot
number into the lane's result queue, which holds one entry per slot. The
slot then stops running.

Readout and snapshot writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout port reads one word of a finished slot's private RAM with its two
dirty bits. The snapshot port writes one word of the snapshot RAM. The top
uses it only while no slot of the lane is running.

Top
---

Dispatcher
~~~~~~~~~~

The dispatcher keeps the state of all slots (free, running, held), the tag,
the hold flag, the start depth and the stale flag of each. It marks a slot
running on the candidate's first beat. A first beat is accepted when all of
these hold:

- the configuration has been captured since the last reset of either domain,
- a depth has been loaded by a ``SELECT`` since reset, and no ``SELECT`` is
  loading,
- the beat is of the current epoch (as judged below),
- an enabled lane has a free slot.

It then takes the enabled lane with the most free slots (the lowest lane
number on a tie) and the lowest free slot in it. The following beats of the
candidate go to the same slot. A first beat that cannot be accepted waits with
``coef_ready`` low. A beat with a start bit while a candidate is open starts
a new candidate, and the open one is closed as if its last beat had come.
The open one is closed in the first cycle the new first beat is presented,
even while that beat waits, since a pending ``SELECT`` could otherwise wait
for the open candidate's slot forever. A beat for subblock 0 also ends its
candidate, since subblock 0 comes last in coding order, so a later beat with
bit 31 clear is dropped.

A beat is placed in the cycle the port takes it, and the lanes' load
registers are the port's registers. A lane reads its load registers only in a
cycle in which its ``load_valid`` is set, so they load, and their clock gate
opens, whenever a beat may go to the lane: a coefficient on the port while the
lane holds the registered slot choice or the open candidate, or a pending
close into the lane. ``load_valid`` alone follows the exact placement. A
closing beat's zero data is applied behind the data registers, from a flag
taken on the same clock. ``coef_ready`` comes from a flop, so the
dispatcher decides it a cycle ahead from the beat on the port, which the
sender holds until it is taken. A beat that waits on the port is judged
exactly. In the cycle after a transfer the next beat has not been seen yet,
and ``coef_ready`` is high when a first beat of the current epoch could be
placed. A sender therefore leaves at least one cycle without ``coef_valid``
before the first beat of a new epoch, or else that beat is taken as if its
epoch were current. After a cycle without ``coef_valid`` the port looks at
the new beat for one cycle before it takes it.

A ``SELECT`` ends the current epoch. Until it has finished, the current epoch
is the one before it, so a first beat of that epoch is still accepted whenever
a slot is free. Its slot runs like any other, and the ``SELECT`` waits for it.
A first beat of the next epoch waits until the ``SELECT`` has finished. The
load of a ``SELECT`` starts in the first cycle in which no slot is running,
``coef_ready`` is low, and no first beat of the current epoch has waited on
the port since the cycle before while an enabled lane has a free slot. No
first beat is accepted from that cycle until the ``SELECT`` has finished. A
``SELECT`` also stays in the command queue while such a beat waits and an
enabled lane has a free or running slot, so that one with nothing to load
cannot end the epoch under the beat. So a first beat of the current epoch
that is on the port by the cycle in which the command port takes the
``SELECT`` is accepted in that epoch, unless every slot of the enabled lanes
is held. An APB reset that closes the ports meanwhile does not release the
``SELECT``, so the beat is accepted in its epoch once the ports have reopened
and a slot is free, and the ``SELECT`` finishes after it. A first beat of
that epoch presented after the load has started waits until a later
``SELECT`` makes its epoch bit current again.

For example, with the epoch at 0 and slot B running, the command port takes
``SELECT 1`` while a first beat X with epoch 0 waits for a slot. X takes the
next slot that becomes free, even if B has finished by then, and the
``SELECT`` loads depth 1 only once X's slot has finished too. A first beat
with epoch 1 is accepted only after that.

The epoch bit tells only two epochs apart, but up to three ``SELECT`` commands
can be pending at once (one that has left the command queue and two in it).
The dispatcher therefore judges the epoch of a first beat in the cycle in
which the beat is first presented, from the ``SELECT`` commands pending in
that cycle. A ``SELECT`` that the command port takes in that same cycle is not
yet pending and does not count, and neither does a later one. Behind none or
one pending ``SELECT`` the rules above apply. Behind two or more, the beat
belongs to the latest epoch whose bit equals the beat's epoch bit, among the
current epoch and the epochs that those ``SELECT`` commands start, and it
waits until that epoch is current. For example, with ``SELECT 1`` pending and
``SELECT 2`` taken after it, a first beat with the current epoch's bit belongs
to the epoch of ``SELECT 2`` and waits until ``SELECT 2`` has finished, and a
first beat with the other bit belongs to the epoch of ``SELECT 1``. A sender
must not present a first beat of an epoch after the command port has taken the
``SELECT`` that starts the epoch two later, because the beat would then be
judged to be of that later epoch. Only a first beat of the current epoch holds
a ``SELECT`` back as described above, and a first beat of a later epoch holds
none.

The result collector looks at one lane per cycle, in rotation, and passes its
oldest result to the rate port with the tag, lane and slot. When the result
is accepted the slot becomes free, or held if the candidate had the hold
flag.

Snapshot stack and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack holds four depths of 256 contexts. Context ``c`` of depth ``d`` is
word ``64 d + (c >> 2)`` of stack RAM ``c mod 4``, so a pass over a depth
moves four contexts per cycle. The top also remembers which depth the lanes'
snapshot copies hold (the loaded depth, none after reset) and which of its
128 words have changed since it was loaded. A word counts as changed when a
write reaches it, whether or not its value differs.

Commands are taken from the command port one at a time. ``INIT``, ``COPY``,
``COMMIT`` and ``SELECT`` use the stack and run one at a time in the order
received, with one exception: a ``SELECT`` that is waiting for running slots
lets later ``RELEASE`` commands, and later ``COMMIT`` commands into other
depths, run ahead of it and of a second ``SELECT`` queued behind it. A
``COMMIT`` into the depth of an earlier ``SELECT`` waits until that ``SELECT``
has finished, so what a ``SELECT`` loads follows from the order of the
commands alone and never from how long the running slots take. ``RELEASE``
never waits for the stack.

Commands wait in a two-entry queue and leave it one per cycle. The older
entry goes first. The younger one may pass it only when it is malformed (an
unknown opcode or a nonzero unused field), since it is refused whatever runs
ahead of it, when it is a ``RELEASE`` that does not name the slot of a
``COMMIT`` ahead of it, or when it is a ``COMMIT`` behind a ``SELECT`` that
waits for an earlier pending ``SELECT`` and selects a depth other than the
``COMMIT``'s destination. So a ``COMMIT`` never passes an ``INIT`` or a
``COPY``, and a ``SELECT`` that a waiting first beat keeps in the command
queue is passed only by ``RELEASE`` and malformed commands. A ``SELECT``
counts as pending from the cycle after the port takes it until it has
finished.

- ``INIT qp`` writes every context of all four depths.
- ``COPY src dst`` copies depth ``src`` into depth ``dst``.
- ``COMMIT lane slot tag dst`` writes the final state of a held slot into
  depth ``dst``: each context's private state if its dirty bit is set, else
  its state in the slot's start depth. When ``dst`` is the start depth only
  the dirty contexts are written. The slot is then free.
- ``RELEASE lane slot tag`` frees a held slot.
- ``SELECT d`` toggles the epoch and loads depth ``d`` into every lane's
  snapshot copy. When ``d`` is the loaded depth and none of its words has
  changed, there is nothing to load and the ``SELECT`` finishes as it leaves
  the queue. Otherwise it waits until no slot is running, stops dispatch,
  and writes the words of ``d`` into all lanes' snapshot copies: every word
  when ``d`` was not loaded, else only the changed words. Beats of the next
  epoch are then accepted. Section *Dispatcher* gives the cycle in which the
  load starts.

Any write to depth ``d`` (by ``INIT``, ``COPY`` or ``COMMIT``) marks stale
every running or held slot whose start depth is ``d``, except the slot being
committed. The write counts from the start of its pass. A slot that starts
after a write into the loaded depth has begun, and before the next ``SELECT``
has loaded that depth again, starts stale: its lane's snapshot copy is older
than the depth, so the depth can no longer supply its clean contexts. A stale
slot can be released but not committed. A ``COMMIT`` or
``RELEASE`` whose slot is not held with that tag, and a ``COMMIT`` of a stale
slot, is refused: it has no effect, counts in the refused-command counter and
sets the sticky error bit. So do a command with an unknown opcode and one with
a reserved bit set.

Reconstruction pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``recon_in_valid`` and ``recon_in_data`` are registered twice, so
``recon_out_*`` follow the inputs by exactly two cycles. The data registers
of each stage are clock gated by the valid bit of that stage, so the data
output holds its last valid value while valid is low.

APB registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``apb_pclk`` domain. The configuration (lane enables
and the error clear) crosses to the core as a held value with a toggle that
is synchronized by two flops; the core captures the held value when it sees
the toggle and returns an acknowledge toggle. The core raises a request for
the configuration while it has not captured one since its reset ended, and
the APB side answers by sending its configuration again. So after either
reset the core gets the current configuration, and it holds ``coef_ready``
and ``cmd_ready`` low until then.

The counters cross the other way. A write to ``COUNTER_SNAPSHOT`` toggles a
request, and the core copies its counters into held registers and toggles an
acknowledge. APB reads of the counters come from the held registers. Only
this handshake changes the held registers, and a counter read waits while a
snapshot is in flight, so a read does not see them change. Both toggles are
compared against the other side's synchronized copy, so a reset of either
side alone never hangs the handshake, and neither reset makes a copy of its
own. While the APB side is in reset the core lets its acknowledge follow the
request without copying, and the APB side clears the request only from the
second cycle of its reset, once the core has seen the reset. So
``apb_presetn`` keeps the last snapshot however many were taken before it. A
snapshot whose write to ``COUNTER_SNAPSHOT`` has finished before
``apb_presetn`` falls is still copied, because the core sees the request at
least a cycle of ``apb_pclk`` before the reset.

The core's reset does not clear the held registers. Instead the core sets a
stale flag when its reset begins and clears it when it next copies its
counters out of reset. The flag crosses to the APB side through a two-flop
synchronizer, and counter reads return 0 while it is set. So after ``rst_n``
the counters read 0 until the next snapshot, however soon one reset follows
another, and a snapshot that the core copies after its reset is returned, as
it is for every write to ``COUNTER_SNAPSHOT`` that ends after ``rst_n`` rises.
A read that finishes before the reset has crossed (a few cycles of
``apb_pclk``) still returns the last snapshot. The core sends its acknowledge
two cycles after the copy, so the APB side never sees the acknowledge before
the flag. A counter read waits while the APB side's registered copy of the
flag differs from the synchronizer's output, so the copy is steady when the
read takes its data. A read therefore returns the last snapshot or 0, whole.
Status bits and the sticky error bit cross through two-flop synchronizers.

Resets
------

Both resets are synchronous and active low. The top registers ``rst_n`` once
before it reaches the lanes, and each lane registers it again, so the lanes
leave reset two cycles after the top's logic. ``rst_n`` must stay low for at
least four cycles of ``clk``. After a shorter reset the counters can count
bins that the lanes retired for candidates that the reset dropped.
``apb_presetn`` must stay low for at least two cycles of ``apb_pclk``, since
the snapshot request is cleared only in its second cycle.

- ``rst_n`` alone: every slot becomes free, the epoch is 0, no depth is
  loaded, the pass-through valid bits and ``rate_valid`` go low, pending
  commands and results are dropped, and the core's counters and error bit are
  cleared (section *APB registers and crossings* gives what counter reads
  return). The stack RAMs keep their contents but are treated as unknown, so
  an ``INIT`` is needed.
  ``coef_ready`` and ``cmd_ready`` stay low until the configuration has been
  captured again.
- ``apb_presetn`` alone: the APB registers take their reset values, and the
  reset configuration (all lanes enabled) is sent to the core. The core keeps running and finishes its
  candidates and queued commands, but ``coef_ready`` and ``cmd_ready`` stay
  low until the configuration has arrived. A ``SELECT`` that a waiting first
  beat of the current epoch holds back stays held (section *Dispatcher*). The
  sticky error bit is kept, so ``ERROR`` still reads it. The last counter
  snapshot is kept (section *APB registers and crossings* gives what happens
  to one in progress).

No port accepts a transfer while the logic behind it is in reset. The valid
and ready flops of the core's ports also take ``rst_n`` before it is
registered, so the ports go quiet on the first edge that sees ``rst_n`` low.
The pass-through takes only the raw ``rst_n``, so it also passes inputs again
from the first edge that sees ``rst_n`` high.

Clocks and modes
----------------

``clk`` runs the lanes, the dispatcher, the stack and the pass-through at
943 ps. ``apb_pclk`` runs the APB registers at 5 ns and is asynchronous to
``clk``. In scan shift mode (``scan_en`` = 1) both run at 10 ns. Every flop is
a scan flop with no asynchronous reset. Clock gates are ``senna_clock_gate``,
with the test enable on ``scan_en``. Scan has 20 chains: four per lane on the
lane's own ports (top ports 0 to 15), three on ``clk`` at the top (16 to 18)
and one on ``apb_pclk`` (19). The kit's scan flop has only an inverted output,
so a chain inverts the shifted data once per flop. Within a lane the flops are
split into four chains by placement, from south to north. The flop count need
not divide by four, so the lengths of a lane's chains may differ by one flop.

Size and floorplan
------------------

Size and ``SLOTS``
~~~~~~~~~~~~~~~~~~

The first synthesis of the lane, at ``SLOTS`` = 4, gave 36,170 cells with
5,437 flops. The netlist of this release has 5,903 flops and, once the
buffers that synthesis inserts are removed at the floorplan, about 33,600
cells; placement and repair bring it to about 35,900 standard cells and 1,899
taps. That is about 40% over the planned 25,000 instances. ``SLOTS`` may be 4
to 6 and every slot adds a walker, a level RAM and a context RAM, so 4, the
smallest value, is the one nearest the plan. The lane therefore has nine
macros and the block forty.

Lane outline
~~~~~~~~~~~~

The lane is as tall as its east column: four context RAMs of 33.6 um and the
snapshot RAM of 21.6 um make 156.0 um, and the interface window adds 40 um and
two rows, which rounds up to 196.56 um on the 2.16 um grid. The west column of
level RAMs is 187.2 um, 190.08 um with the 0.96 um between them, and fits
beside it. The width then follows from 52% utilization of the core outside
the macros. With the synthesized cell area of 4,918 um2 (the netlist of
commit c3630b8), 8.4% of growth in placement repair (measured on the first
placed lane), 121 um2 of taps and 7,709 um2 of macros, the lane is 92.88 um
wide on the 0.432 um grid (92.448 um with the 4,878 um2 of commit 4036a78).
The routed lane (build 5 of ``runs/lane_rebuild.rst``) comes out at 55.1%,
since repair at the tree and at global route adds buffers.

Die
~~~

The die is set by the row of lanes. Four lanes of 92.88 um, two channels of
11.448 um and a spine of 44.55 um make 439.02 um, so the 2:1 outline is
439.02 um by 219.51 um (437.4 um by 218.7 um with the lane of commit
4036a78), and the lanes sit 10.8 um in from the south edge. The spine holds the stack RAMs (8.36 um wide with their
halos) and about 2,500 um2 of cells, taken with 15% growth at 50% use over
its height. The channels stay under the 12 um limit and hold only repeaters.

Stack RAMs in the spine
~~~~~~~~~~~~~~~~~~~~~~~

The plan stacked the four stack RAMs in one column in the middle of the
spine. There they cover 168 um of the spine's height, and over them M6 is
the only layer that runs east to west (the RAMs block M1 to M4, and M8 and
M9 carry no signals). On the top's runs C and D of that floorplan the
router left 322 and 194 markers, all over and beside that column, and 142
of the 196 signal nets at run C's markers had pins on both sides of it:
coefficient port nets to the dispatcher's load registers of both lane
pairs, snapshot and readout data between lanes 1 and 2, and RAM outputs
read east of the column. Global routing overflowed by 111 and 146, mostly on
M6 there.

The RAMs therefore stand as two pairs, one at each end of the spine, each
pair back to back on the spine's centre line with the pins facing outwards:
the west RAM of a pair in R0 (pins west), the east one mirrored (MY, pins
east), 2.224 um apart once both snap to the sites. The south pair's lower edge is at 6.48 um and the north
pair's at 170.64 um, both on the 2.16 um grid that puts the RAMs' M4 pins
on tracks, 4.32 um clear of the core's edge for the port buffers. The
spine's middle, from 48.5 um to 170.6 um, where lanes 1 and 2 have their
pins (70.8 um to 120.8 um), then has every layer free east to west. The
ports of the north and south edges reach their logic over a pair on M5.
With this floorplan (run E of the fourth pass) the global-route stage had
no overflow and the route stage's global route an overflow of 1, where run
D had 62 and 146, and six routing rounds left 7 markers, against run D's
194.

Beside each RAM's pin edge the rows stop 4.32 um short of the RAM, along
its height, so that this band holds no cell and, since the rails follow the
rows, none of the power grid's M2-to-M5 via stacks either. The router reaches
the RAMs' M4 pins on M3 and M4 there: six of run E's seven markers lay at
such stacks' M3 landings. Runs F to H took the stacks out of a 7 um band but
kept its cells, whose rails were then fed from one end only and dropped up
to 1.82%. The RAMs' own grid ends 0.54 um short of the rows' cut at the
RAMs' ends, so that the last row under or over a pair keeps its stacks, and
a 0.5 um VSS strap on M8 runs along the south edge, since the first VSS
strap above the rows under the south pair crosses the RAMs.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at commit c3630b8, whose RTL lane build 5 and the
top's runs C to I are built from. With 52% lane utilization and the 2:1
outline as derived above, the outlines at freeze are:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
   * - Lane (each of the four placements)
     - 92.88 um
     - 196.56 um
   * - Die
     - 439.02 um
     - 219.51 um

The lanes sit 10.8 um in from the die's south edge; the channels are
11.448 um and the spine 44.55 um wide. A later RTL change needs a reason
from a report, a review or a failing test, and the outlines are derived
again from its synthesis.

Budgets
~~~~~~~

The RAMs' clock-to-output is 218 ps, or 240 ps with the 10% derate of a
typical-only view. After 28 ps of uncertainty, about 25 ps of setup and the 5%
derate on the rest, the stage after a RAM has about 600 ps of logic and wire,
and each other stage of the context loop about 840 ps. A lane port is given
60% of the period outside the lane (566 ps): the top's flop, up to 200 um of
buffered wire and the top's buffering take about 330 ps of it, and the lane
keeps 377 ps for one input buffer and its wire, or for an output flop and its
buffer to the pin.

The lane's clock pin is an M5 shape inside its outline, behind the interface
window, so the top's trunk reaches it from M6 through one via. The top's tree
balances the four lane clock pins so that the lanes' flops see the clock
within 100 ps of each other. The static drop limit of 2% per rail is shared as
0.5% inside the lane and 1.5% at the top. The lane's M5 straps are 4.32 um
apart; the top has M5 straps 1.92 um apart in the spine and channels, and an
M8 and M9 mesh of 1.8 um straps (10.8 um and 8.0 um pitches) fed from bumps
40 um apart.

Workload and throughput
-----------------------

Senna-RE must retire at least 3.5 context-coded bins per cycle on average
over the workload below. The workload is a stream of candidate sets of the
kind a mode decision sends, and the testbench runs it as ``test=workload``.
The figures in this section come from the cycle model
``model/cycle_model.py`` and are reproduced by ``make cycle-model``, which
writes its report to ``build/model/cycle_model.txt``.

Sequence
~~~~~~~~

After reset the configuration enables all four lanes and ``INIT 32`` is
sent. The first ``SELECT 0`` is sent once ``STATUS`` shows the stack idle.
The workload is then 24 sets of 64 candidates. Set ``k`` (counted from 0)
begins with ``SELECT 0``. Depth 0 holds the state of ``INIT 32`` and the
workload never writes it, so after the first set every ``SELECT 0`` finds
depth 0 loaded and unchanged and finishes at once. The ``SELECT`` of set
``k + 1`` is sent in the cycle after the last beat of set ``k`` was
accepted, and the beats of set ``k + 1`` follow without waiting for results,
after the one cycle without ``coef_valid`` that the *Dispatcher* section asks
for before the first beat of a new epoch.
Candidate ``j`` of set ``k`` has tag ``64k + j + 1``, hold 0 and epoch
``(k + 1) mod 2``.

When all 64 results of set ``k`` are in, the candidate with the lowest rate
is the winner, and the lowest tag wins a tie. From the next cycle on it is
sent again ahead of the next candidate that has not started, with tag
``4096 + k``, hold 1 and the epoch of the last ``SELECT`` sent. In the cycle
after its result is accepted, ``COMMIT lane slot tag dst`` is sent with
``dst = 1 + (k mod 3)``. ``rate_ready`` stays high throughout.

The count runs from the cycle in which the first ``SELECT`` is accepted to
the cycle in which the last ``COMMIT`` has finished. The bench sees the end
through the stack busy bit of ``STATUS``, which adds a few cycles of
synchronizer lag. The figure is the number of context-coded bins retired in
that time, winners included, divided by the count.

Candidates
~~~~~~~~~~

Set ``k`` takes size class ``k mod 12`` of the table below, so the 24 sets go
through the mix twice and end on the smallest class. Levels come from a
32-bit xorshift generator with the seed ``0x2545F491``. Each draw updates the
state ``s`` by ``s ^= s << 13``, then ``s ^= s >> 17``, then ``s ^= s << 5``
(all modulo ``2^32``) and returns the new state. Every candidate takes one
draw per position in raster order, row by row from the top and left to right
in each row, and the candidates take their draws in the order they are sent.
The second send of a winner takes no draws. From the seed the first two draws
are ``0xE124B63A`` and ``0x8B9A74AB``. The first candidate of set 0 then has
its last position at ``(12, 1)``, 84 context-coded bins and a rate of
3827220, and the winner of set 0 is tag 55 with a rate of 1920635.

Level ``(x, y)`` is nonzero when bits 31:16 of its draw are below
``45000 >> (floor((x + y) / 2) + chroma)``. Its magnitude is one plus the
number of consecutive one bits of the draw from bit 0 upwards, at most 16,
and it is negative when bit 15 is set. A level is thus nonzero with
probability 0.69 at the lowest frequencies, and the probability halves every
two diagonals and once more for chroma. Half of the nonzero levels are 1 and
the magnitudes fall off geometrically, as in the sparse residuals that QP 32
leaves. A block whose draws give no nonzero level gets level 1 at
``(0, 0)``. The last position is the last nonzero level in the scan. The
candidate sends the last subblock and every earlier subblock that holds a
nonzero level, in reverse scan order and with no gaps between beats.

.. list-table:: Size classes of the workload, averages per candidate
   :header-rows: 1

   * - Class
     - Block
     - Component
     - Context-coded bins
     - Beats
     - Nonzero levels
   * - 0
     - 16x16
     - luma
     - 80.3
     - 3.70
     - 9.5
   * - 1
     - 8x8
     - luma
     - 61.2
     - 2.88
     - 8.0
   * - 2
     - 32x32
     - luma
     - 82.1
     - 3.77
     - 9.3
   * - 3
     - 16x8
     - chroma
     - 46.3
     - 2.36
     - 4.5
   * - 4
     - 4x4
     - luma
     - 26.0
     - 1.00
     - 5.2
   * - 5
     - 8x16
     - luma
     - 66.8
     - 3.08
     - 8.7
   * - 6
     - 32x16
     - luma
     - 83.5
     - 3.84
     - 9.4
   * - 7
     - 8x8
     - chroma
     - 38.0
     - 2.00
     - 3.8
   * - 8
     - 4x8
     - luma
     - 40.2
     - 1.75
     - 7.0
   * - 9
     - 16x4
     - luma
     - 48.2
     - 2.12
     - 7.3
   * - 10
     - 8x32
     - luma
     - 71.5
     - 3.30
     - 9.0
   * - 11
     - 4x4
     - chroma
     - 18.6
     - 1.00
     - 2.7

Latencies and figure
~~~~~~~~~~~~~~~~~~~~

The cycle model follows slots, beats, issue, results, the dispatcher rules
and the stack passes cycle by cycle, with the bin counts of the reference
model for each candidate. A slot issues at most once every four cycles and a
lane issues one bin per cycle, as the *Lane* section says. The other
latencies are parameters. The table gives the values we expect from the RTL
and the budget that the RTL must meet.

.. list-table:: Latencies of the cycle model
   :header-rows: 1

   * - Parameter
     - Measured from, to
     - Expected
     - Budget
   * - ``beat_to_start``
     - first beat accepted at the port, first pick of its slot
     - 4
     - 6
   * - ``walker_bin``
     - pick of a bin, next bin of the slot ready in the same subblock
     - 1
     - 1
   * - ``walker_subblock``
     - extra cycles when the next bin is in another subblock
     - 2
     - 2
   * - ``result_to_port``
     - pick of the last bin, ``rate_valid`` (plus 0 to 3 cycles of rotation)
     - 8
     - 12
   * - ``port_to_free``
     - result accepted, first cycle in which a first beat can take the slot
     - 1
     - 2
   * - ``command_to_stack``
     - command accepted, start of its stack pass on an idle stack
     - 2
     - 4
   * - ``select_load``
     - start of a ``SELECT`` that loads all 128 words, next epoch accepted
     - 132
     - 140
   * - ``commit_pass``
     - start of a ``COMMIT`` into another depth, slot free and stack idle
     - 140
     - 160

A ``SELECT`` that has nothing to load lets the next epoch's first beats in
from the cycle its stack pass would start.

.. list-table:: Workload figures from the cycle model
   :header-rows: 1

   * - Workload
     - Latencies
     - Cycles
     - Context-coded bins
     - Bins per cycle
   * - 24 sets
     - expected
     - 23,424
     - 85,938
     - 3.669
   * - 24 sets
     - budget
     - 24,189
     - 85,938
     - 3.553
   * - quadtree
     - expected
     - 36,592
     - 90,402
     - 2.471

At the expected latencies the lanes lose the equivalent of 1,941 cycles out
of 23,424. Slot turnaround takes most of it (1,026 cycles). A slot that has
finished waits for its result to pass the port and for its next first beat,
and a lane with fewer than four busy slots cannot issue in every cycle. The
start of each candidate costs 412 cycles, the tail after the last beat costs
359 (the last candidates, the last winner alone in its slot and the final
``COMMIT``), and the first ``SELECT`` with the filling of the slots costs
139. The coefficient port is not a limit. It carries 3,963 beats, and first
beats spend 18,756 cycles waiting for a free slot. The restart gap between
sets is three cycles of the port, since every ``SELECT 0`` after the first
finishes at once, and the lanes do not see it.

.. list-table:: Sensitivity of the 24 sets to one latency, the others expected
   :header-rows: 1

   * - Parameter
     - Values
     - Bins per cycle
   * - ``beat_to_start``
     - 2, 4, 6, 8, 12, 16
     - 3.691, 3.669, 3.633, 3.612, 3.557, 3.503
   * - ``walker_bin``
     - 1, 2, 3, 4, 5, 6
     - 3.669, 3.669, 3.549, 3.543, 2.923, 2.484
   * - ``walker_subblock``
     - 0, 2, 3, 4, 6, 8
     - 3.669, 3.669, 3.669, 3.549, 3.529, 3.427
   * - ``result_to_port``
     - 4, 8, 12, 16, 20, 24
     - 3.728, 3.669, 3.612, 3.557, 3.503, 3.450
   * - ``port_to_free``
     - 0, 1, 4, 8, 12, 16
     - 3.675, 3.669, 3.621, 3.568, 3.518, 3.465
   * - ``command_to_stack``
     - 1, 2, 8, 32, 128, 512
     - 3.670, 3.669, 3.665, 3.639, 3.450, 2.516
   * - ``select_load``
     - 132, 260, 520, 1040
     - 3.669, 3.649, 3.609, 3.532
   * - ``commit_pass``
     - 70, 140, 280, 560, 1120
     - 3.712, 3.669, 3.545, 3.259, 2.532

The RTL must meet the budget column, which gives 3.553. Taken together,
``beat_to_start``, ``result_to_port`` and ``port_to_free`` make up the slot
turnaround, and their sum must stay at 20 cycles or less. The walker must have
the next bin of a slot ready within four cycles of the previous pick, also
across a subblock change, so ``walker_bin + walker_subblock`` must not exceed
4. The ``COMMIT`` pass needs care for another reason. A ``SELECT`` that has
nothing to load still waits behind a running ``COMMIT`` on the stack, and so
a long ``COMMIT`` holds back the first beat of the next set. Beyond about 280
cycles this gap takes the figure below 3.5.

Quadtree
~~~~~~~~

For information, the cycle model also runs a quadtree of dependent sets of 64
luma candidates: one set of 32x32, four sets of 16x16 and sixteen sets of
8x8, with levels from the same generator. The first set of each size starts
from depth 0. Every other set starts from the previous set's committed
winner, with a ``SELECT`` of the depth that the previous ``COMMIT`` wrote,
sent right after that ``COMMIT``. The 32x32 set commits into depth 1, and the
sets of each size commit alternately into depths 2 and 3. Every set after the
first waits for the previous winner. That winner runs alone in its slot at
one bin every four cycles, and its ``COMMIT`` and a ``SELECT`` that loads all
128 words come before the next first beat. At the expected latencies the
quadtree reaches 2.471 bins per cycle in 36,592 cycles. The bench does not
run it.

Protocol models
---------------

Two models for the Rumur model checker explore the context protocol of the
block and the lane's context loop at small sizes. They are in
``model/rumur/``. ``make model`` runs every configuration below and fails when
one finds an error or runs longer than five minutes. ``make model-faults``
runs the models with planted errors, and the messages model also without the
decisions below and without the two rules of a pending ``SELECT`` (sections
*Dispatcher* and *Snapshot stack and commands*). Each of those runs must fail
with the error that ``model/rumur.mk`` names for it. The times are for four
threads on the development machine while other jobs shared it, where ``make
model`` took 13 minutes and ``make model-faults`` three. In that run the
unchanged pipeline model took 127 s, against 115 s when it ran alone.

Messages model
~~~~~~~~~~~~~~

``messages.m`` follows what the dispatcher keeps for each slot (state, tag,
hold flag, start depth and stale flag), and the lanes' own view of each slot
as open, closed or finished, with their result queues. It also follows the
two-entry command queue with its passing rules, the stack commands, the
loaded depth with its changed words, the epoch and the rate port. The mode
decision is the environment. It presents first beats of its current or next
epoch, sends later beats, takes results, disables and enables the last lane,
and sends any command naming any slot, also a ``SELECT`` while a first beat
of its current epoch waits. Such a beat is marked, so that the current-epoch
check below can follow it. After reset the first ``SELECT`` sets the epoch to
1, so the first candidates carry epoch 1.

A message that a state does not expect stops the run. This covers a beat, a
close or a readout for a slot in the wrong state, a result for a slot that is
not running, a snapshot write while a slot of the lane runs, and a result
queue that overflows. The checks are these.

.. list-table:: Checks of the messages model
   :header-rows: 1

   * - Check
     - Meaning
   * - Ownership
     - A slot runs in its lane only while the dispatcher has it running. A
       first beat never takes a slot that is running, has a queued result or
       is being committed. A ``COMMIT`` reads only a finished slot that it
       holds.
   * - Data
     - Every clean context that a ``COMMIT`` takes from the start depth still
       has the state that the candidate started from.
   * - Order
     - A candidate of epoch ``e`` starts from the contents that the ``SELECT``
       which began ``e`` loaded into its lane.
   * - Command order
     - A ``COMMIT`` that is not refused never leaves the queue while an
       earlier ``SELECT`` of its destination depth has not finished.
   * - Refusal
     - A ``COMMIT`` or ``RELEASE`` is refused when, as it leaves the queue,
       its slot is not held with its tag, and a ``COMMIT`` also when the slot
       is stale. A refused command changes no slot, no snapshot copy and no
       changed word, and starts no ``COMMIT`` pass. Any other one is carried
       out.
   * - Current epoch
     - A ``SELECT`` never loads past a first beat of the epoch it ends that
       was waiting when the mode decision sent it, while an enabled lane has
       a free slot for that beat. A ``SELECT`` with nothing to load never
       finishes past it while an enabled lane has a free or running slot.
   * - Progress
     - From every state the block can drain, with no first beat waiting, no
       command left and every result returned.

The data and order checks do not use the stale flags and changed words that
they check. Each snapshot word instead records the depth that last wrote it
and whether that depth has been written since, and each held slot records
whether its start depth has been written since the candidate started.

Each depth has two context words. Word 0 stands for the contexts that a held
candidate surely writes, since every candidate codes at least one bin, and
word 1 for the others, which the candidate may leave clean. Two lanes of two
slots did not finish in five minutes even with one tag, so the sizes are
split as below.

.. list-table:: Configurations of the messages model
   :header-rows: 1

   * - Run
     - Lanes x slots
     - Tags
     - Word 1 of a held candidate
     - Last lane disabled
     - Progress checked
     - States
     - Time
   * - ``messages_slots``
     - 1 x 2
     - 1
     - clean or dirty
     - no
     - no
     - 26,079,196
     - 126 s
   * - ``messages_lanes``
     - 2 x 1
     - 1
     - dirty
     - yes
     - no
     - 13,634,040
     - 78 s
   * - ``messages_tags``
     - 1 x 1
     - 2
     - clean or dirty
     - yes
     - yes
     - 8,966,552
     - 227 s
   * - ``messages_drain``
     - 1 x 2
     - 1
     - dirty
     - no
     - yes
     - 6,041,660
     - 151 s

The model leaves out resets, the capture of the configuration, the counters
and the sticky error bit, so the refusal check stands in for the
refused-command counter. Unknown opcodes and reserved bits are left out too.
No command therefore passes the older entry of the queue for being refused,
and a ``COMMIT`` or ``RELEASE`` that its slot refuses leaves the queue in its
turn, as in the block. Cycle timing is not modeled. The lane partition's
registers, the collector's rotation and the spacing of
``res_take`` are left out, and the model assumes the cycle without
``coef_valid`` that section *Dispatcher* asks for before a first beat of a new
epoch. ``INIT``, ``COPY`` and the load of a ``SELECT`` are single steps, and a
``COMMIT`` takes one step per word. The dispatcher sees a beat on the port at
once, so the model does not cover a first beat that reaches the port in the
very cycle in which a load starts. The mode decision sends ``INIT`` and
``COPY`` only into an empty queue, since behind another command they can
neither pass it nor act, and it never copies a depth onto itself. A candidate
without the hold flag is not followed after its result.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` is cycle accurate, and one rule firing is one clock edge. It
has two slots, each with two context words of two halves. In every cycle one
ready slot may issue a bin for any of its contexts, as the candidate's last
bin or not, and one slot that is not running may take a first beat. The model
has the issue rule below, the Read, Select, Update and Write stages, the
private RAM that returns the old word when it is read and written on the
same edge, the half-word write mask, the dirty bits set on the write edge,
the one-cycle bypass, the first beat that clears the dirty bits, the end of a
slot on the write of its last bin, and the readout of a finished slot.

An abstract context array is updated at issue, and each bin carries the
state that the array held for its context before it. A state is the snapshot
state or a private version, counted modulo 2 and marked with the candidate's
generation bit. At a first beat the states that earlier candidates left in
the private RAM are marked as old.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Meaning
   * - Latest state
     - The Select stage takes exactly the state that the abstract array held
       for the context when the bin issued.
   * - Private states
     - A candidate never takes a state left by an earlier candidate.
   * - No lost write
     - A readout of a finished slot returns the last state issued for each
       context, with the dirty bit set exactly when a bin wrote it.

The run ``pipeline`` explores 11,223,808 states in 115 s. Three slots did not
finish in five minutes. The walker and the level RAMs are left out, so a
running slot has a bin ready in any cycle. Since the ready slots are chosen
freely, the rotation pointer is left out as well. Costs, the accumulator and
the result queue are not modeled. The snapshot copy does not change, as the
top writes it only while no slot of the lane runs. The readout's three-cycle
path is a single step, since a finished slot's RAM does not change until its
next first beat, which the top does not send while it reads the slot.

Decisions
~~~~~~~~~

Where the specification was silent or contradicted itself, the models follow
the rules below.

1. A slot counts as having a bin in the pipeline from the bin's issue until
   the bin reaches Write. It may therefore issue again in the cycle in which
   its previous bin is in Write, four cycles after the previous issue. This
   settles section *Issue and the context loop*, which asks for no bin in the
   pipeline and also has a slot issue every fourth cycle, with its read on
   the edge of its previous write. The bypass covers exactly that case.
2. A slot's start depth is the loaded depth in the cycle its first beat is
   accepted.
3. A ``COMMIT`` checks its slot, tag and stale flag when it leaves the queue.
   From then on the slot is committing, which is neither held nor free, and
   a ``RELEASE`` or ``COMMIT`` that names it is refused. The slot is free when
   the ``COMMIT`` ends.
4. A slot whose first beat is accepted while words of the loaded depth have
   changed since its ``SELECT`` starts stale. Its candidate computes from the
   snapshot copy, which no longer matches the depth that a ``COMMIT`` of it
   would read.
5. A disabled lane with no running slot stops only the clock of its walkers
   and its context loop. The load, readout and snapshot ports and the result
   queue stay on ``clk``, so no request from the top to a disabled lane is
   lost.

Findings
~~~~~~~~

The messages model found three counterexamples against the specification as
it stood, which decisions 3 to 5 remove. It also confirms the rule of section
*Dispatcher* that a waiting first beat closes the open candidate. Each case
is written as a test description in ``tests/cases``, with one step per line
for the beats, commands, register writes, waits and expected results.

.. list-table:: Counterexamples of the messages model
   :header-rows: 1

   * - Test
     - Without the rule
     - Rule
   * - ``protocol_release_during_commit.txt``
     - A ``RELEASE`` behind a running ``COMMIT`` of the same slot frees the
       slot. The next first beat takes it and clears its dirty bits while the
       ``COMMIT`` still reads it.
     - Decision 3
   * - ``protocol_start_after_write.txt``
     - After a ``COMMIT`` into the loaded depth, a held candidate of the same
       epoch starts from the older snapshot copy but is not stale. Its
       ``COMMIT`` then writes the committed states of the other candidate for
       the contexts that it left clean.
     - Decision 4
   * - ``protocol_lane_clock_stopped.txt``
     - A lane that stops its whole clock loses the snapshot writes of a
       ``SELECT``, so a later candidate in it starts from old contents. A
       result that the collector takes stays in its queue and leaves twice,
       and a ``COMMIT`` of one of its slots never gets its readout.
     - Decision 5
   * - ``protocol_open_candidate_select.txt``
     - If the open candidate were closed only when the next first beat is
       accepted, a ``SELECT`` that loads words would wait for the open slot
       and the first beat for the ``SELECT``, for good.
     - Section *Dispatcher*

The model did not find the cases behind the two rules of a pending
``SELECT``, since its mode decision then never sent a ``SELECT`` while a
first beat of its current epoch waited, and no check compared a ``COMMIT``
with an earlier ``SELECT``. The model now checks both. Without the rule of
section *Dispatcher* it reports a first beat left behind by a ``SELECT`` with
nothing to load, and without the rule of section *Snapshot stack and
commands* a ``COMMIT`` that runs ahead of a ``SELECT`` of its depth. The test
descriptions are ``protocol_current_epoch_select.txt`` and
``protocol_commit_behind_select.txt``.

Every planted error is found, as the table shows.

.. list-table:: Planted errors
   :header-rows: 1

   * - Model
     - Planted error
     - Error reported
   * - messages
     - ``COMMIT`` of a stale slot
     - ``COMMIT`` from a changed start depth
   * - messages
     - A ``SELECT`` skips a changed word
     - Candidate does not start from the depth its epoch loaded
   * - messages
     - A ``RELEASE`` frees a held slot whatever tag it names (two tags)
     - Refused command changes a slot or the stack
   * - pipeline
     - No bypass
     - Read does not see the latest state of its context
   * - pipeline
     - Dirty bits kept at a first beat
     - New candidate sees the previous candidate's state
   * - pipeline
     - Result queued when the last bin issues
     - Readout dirty bit wrong
