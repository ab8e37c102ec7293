Senna-RE interface
==================

This is what is seen at the ports and registers of Senna-RE (module
``senna_re``) and of its lane partition (module ``senna_lane``). The rate
rules themselves are in the specification.

Every valid/ready port transfers a word on a rising edge of its clock when
both ``valid`` and ``ready`` are high. A sender keeps ``valid`` and the data
steady until the transfer. Ready may depend on valid.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1
     - ``clk``
     - coefficient beat handshake
   * - ``coef_data``
     - in
     - 256
     - ``clk``
     - one 4x4 subblock of 16-bit signed levels
   * - ``coef_desc``
     - in
     - 32
     - ``clk``
     - beat descriptor
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - ``clk``
     - command handshake
   * - ``cmd_data``
     - in
     - 32
     - ``clk``
     - command
   * - ``rate_valid``, ``rate_ready``
     - out, in
     - 1
     - ``clk``
     - result handshake
   * - ``rate_data``
     - out
     - 64
     - ``clk``
     - result
   * - ``recon_in_valid``, ``recon_in_data``
     - in
     - 1, 512
     - ``clk``
     - pass-through input
   * - ``recon_out_valid``, ``recon_out_data``
     - out
     - 1, 512
     - ``clk``
     - pass-through output, two cycles after the input
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - ``apb_pclk``
     - APB reset, active low, synchronous, at least two cycles
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``apb_pclk``
     - write and read data
   * - ``apb_pstrb``, ``apb_pprot``
     - in
     - 4, 3
     - ``apb_pclk``
     - byte strobes, protection
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer end, error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains (0 to 15 through the lanes)

Coefficient port
----------------

A candidate is one or more beats. Each beat carries one subblock in
``coef_data``: level ``(x, y)`` of the subblock is bits ``16(4y + x) + 15 ..
16(4y + x)``, two's complement. The descriptor depends on the beat:

.. list-table:: ``coef_desc`` of the first beat (bit 31 set)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``first``
     - 1: this beat starts a candidate
   * - 30
     - ``last``
     - 1: this beat ends the candidate
   * - 29:17
     - ``tag``
     - returned with the result and named by slot commands
   * - 16
     - ``epoch``
     - the candidate's epoch bit (table *Where requests meet*)
   * - 15
     - ``hold``
     - keep the slot's contexts after the result
   * - 14:10
     - ``last_y``
     - row of the last significant level
   * - 9:5
     - ``last_x``
     - column of the last significant level
   * - 4
     - ``chroma``
     - 0 luma, 1 chroma
   * - 3:2
     - ``log2_height``
     - ``log2 H - 2``
   * - 1:0
     - ``log2_width``
     - ``log2 W - 2``

The first beat's subblock is the last subblock, ``(last_x >> 2, last_y >> 2)``,
taken from the low ``log2 W`` bits of ``last_x`` and the low ``log2 H`` bits of
``last_y`` as the specification's *Blocks, subblocks and scans* says.

.. list-table:: ``coef_desc`` of the other beats (bit 31 clear)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``first``
     - 0
   * - 30
     - ``last``
     - 1: this beat ends the candidate
   * - 29:6
     - ignored
     -
   * - 5:3
     - ``sub_y``
     - subblock row
   * - 2:0
     - ``sub_x``
     - subblock column

Beats after the first come in reverse scan order, and each names a subblock
inside the block and before the previous beat's. A beat with bit 31 clear and
no candidate open is dropped. A first beat waits with ``coef_ready`` low while
it can't be placed (specification, *Dispatcher*). Other beats are accepted one
per cycle while a first beat could also be placed, and every second cycle
otherwise. The first beat of a new epoch comes after at least one cycle
without ``coef_valid``, and a beat after such a cycle waits one cycle before
it is taken.

Command port
------------

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Command
     - Opcode (31:29)
     - Fields
   * - ``INIT``
     - 0
     - 5:0 ``qp``
   * - ``COPY``
     - 1
     - 1:0 ``src``, 3:2 ``dst``
   * - ``COMMIT``
     - 2
     - 1:0 ``lane``, 4:2 ``slot``, 17:5 ``tag``, 19:18 ``dst``
   * - ``RELEASE``
     - 3
     - 1:0 ``lane``, 4:2 ``slot``, 17:5 ``tag``
   * - ``SELECT``
     - 4
     - 1:0 ``depth``

Bits 28:0 outside a command's fields are reserved and must be zero. Opcodes 5 to 7, and a command with any bit set outside its
fields, are refused. The command port takes one command per cycle while its
two-entry queue has room. Commands are carried out as the specification
describes; their completion is not signalled at the port, and the status
register shows when the stack is idle.

Rate port
---------

.. list-table:: ``rate_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``epoch``
     - the candidate's epoch bit
   * - 62
     - ``hold``
     - the candidate's hold flag; the slot is now held
   * - 61:50
     - ``bins``
     - number of context-coded bins
   * - 49:47
     - ``slot``
     - slot in the lane
   * - 46:45
     - ``lane``
     - lane
   * - 44:32
     - ``tag``
     - the candidate's tag
   * - 31:0
     - ``rate``
     - rate in units of ``2^-15`` bit

The order of results between candidates is free. A result is held at the port
until ``rate_ready``. Later results wait in the lanes' queues, which hold one
entry per slot, and a slot stays running (not free) until its result has left
the port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two first beats in consecutive cycles
     - They get different slots; the second sees the first's slot as running.
   * - ``COMMIT`` or ``RELEASE`` in the cycle a slot's result leaves
     - The command sees the slot as it is after the result (held or free).
   * - ``RELEASE`` behind a pending ``SELECT``
     - Runs at once.
   * - ``COMMIT`` into the depth of an earlier pending ``SELECT``
     - Waits until the ``SELECT`` has finished, so the ``SELECT`` loads the
       depth as the commands before it left it.
   * - ``COMMIT`` into another depth behind a ``SELECT`` that waits for
       running slots
     - Runs ahead of it, and ahead of a second ``SELECT`` of another depth
       queued behind it, but not ahead of an ``INIT`` or ``COPY``. A
       ``SELECT`` that a waiting first beat keeps in the command queue is
       passed only by ``RELEASE`` and malformed commands.
   * - Two ``COMMIT`` of slots with the same start depth into that depth
     - The first writes; the second is refused, since the first made its slot
       stale.
   * - ``COMMIT`` into depth ``d`` while slots that started from ``d`` run
     - Those slots finish normally and become stale.
   * - First beat of the next epoch before the ``SELECT``
     - Waits until the ``SELECT`` has finished.
   * - First beat of the current epoch while a ``SELECT`` is pending
     - Accepted when a slot is free, until the ``SELECT`` starts its load,
       and the ``SELECT`` then waits for its slot too. While such a beat waits
       and an enabled lane has a free or running slot, the ``SELECT`` does
       not start, also while an APB reset keeps the ports closed
       (specification, *Dispatcher*).
   * - First beat presented while two or more ``SELECT`` commands have
       been taken and not finished
     - Belongs to the latest epoch whose bit it carries, among the current
       epoch and the epochs that those ``SELECT`` commands start, and waits
       until that epoch is current. A ``SELECT`` taken in the cycle in which
       the beat is first presented does not count. A sender must not present
       a first beat of an epoch after the command port has taken the
       ``SELECT`` that starts the epoch two later.
   * - APB write to ``LANE_ENABLE`` while a candidate is open
     - The open candidate finishes in its lane; later first beats use the new
       enables.
   * - Stack RAM read and write of one RAM in one cycle
     - Never happens; stack passes alternate reads and writes.

APB registers
-------------

Every access takes two cycles of ``apb_pclk`` with ``apb_pready`` high in the
second, or more while a crossing is busy (below). An access is refused with
``apb_pslverr`` and has no effect when ``apb_pprot[0]`` is 0 (unprivileged),
``apb_pprot[2]`` is 1 (instruction), ``apb_paddr[1:0]`` is not 0, the address
is not in the table, a write has ``apb_pstrb`` other than ``4'b1111``, or a
write goes to a read-only register. ``apb_pprot[1]`` (non-secure) refuses
writes only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53524501
     - block identification
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - 0xF
     - 3:0 one enable per lane
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 0 stack busy, 1 select pending, 2 epoch, 3 configuration captured,
       7:4 lanes with a running slot, 8 counter snapshot busy
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - 0 sticky refused-command bit
   * - 0x010
     - ``COUNTER_SNAPSHOT``
     - WO
     -
     - 0 write 1 to copy the counters
   * - 0x020
     - ``CANDIDATES``
     - RO
     - 0
     - results returned
   * - 0x024
     - ``CONTEXT_BINS``
     - RO
     - 0
     - context-coded bins retired
   * - 0x028
     - ``BYPASS_BITS``
     - RO
     - 0
     - bypass bits counted
   * - 0x02C
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles with ``coef_valid`` high and ``coef_ready`` low
   * - 0x030
     - ``REFUSED``
     - RO
     - 0
     - refused commands

The counters are 32 bits, wrap, and are cleared by ``rst_n``. A read returns
the last snapshot, whole. After ``rst_n`` the counters read 0 until the next
snapshot that the core copies after its reset, as it does for every write to
``COUNTER_SNAPSHOT`` that ends after ``rst_n`` rises. ``apb_presetn`` makes
no copy and keeps the last snapshot, however many were taken before it, and a
write to ``COUNTER_SNAPSHOT`` that ended before ``apb_presetn`` fell is still
copied. A read that finishes within a few cycles of ``rst_n``
falling, before the core's reset has reached the APB side, still returns the
last snapshot. An access to a counter while a snapshot or the news of a core
reset is in flight, and a write to ``LANE_ENABLE`` or ``ERROR`` while the
previous configuration is still crossing, waits with ``apb_pready`` low. So
does a write to ``COUNTER_SNAPSHOT`` while a snapshot is in flight. A refused
access never waits. Bits outside a register's fields read as 0 and are ignored
by writes, and a read of ``COUNTER_SNAPSHOT`` is not refused and returns 0.
``STATUS`` and ``ERROR`` bits are read through synchronizers, so they lag the
core by up to three cycles of ``apb_pclk``. ``STATUS`` bit 2 toggles when a
``SELECT`` leaves the command queue, so it shows the next epoch while that
``SELECT`` still waits for running slots. ``STATUS`` bit 0 is set while a
stack command waits in the command queue or runs, or a ``SELECT`` is pending,
and bits 7:4 follow the lanes' ``slot_running`` outputs.

Lane partition ports
--------------------

Every lane input is registered inside the lane, and every lane output comes
from a flop. The top drives the inputs and samples the outputs with flops, so
a request made in cycle ``t`` acts in the lane in ``t + 1`` and a lane output
changed in ``t`` is seen in the top's flops in ``t + 1``. ``SLOTS`` is 4 and
slot numbers are 3 bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, reset (registered again inside)
   * - ``load_valid``
     - in
     - 1
     - a beat for slot ``load_slot``
   * - ``load_slot``
     - in
     - 3
     - slot
   * - ``load_first``, ``load_last``
     - in
     - 1
     - first and last beat of the candidate
   * - ``load_addr``
     - in
     - 6
     - subblock address ``8 sy + sx``
   * - ``load_info``
     - in
     - 15
     - first beat: descriptor bits 14:0 (``last_y``, ``last_x``,
       ``chroma``, ``log2_height``, ``log2_width``)
   * - ``load_data``
     - in
     - 256
     - levels
   * - ``res_valid``
     - out
     - 1
     - the result queue is not empty
   * - ``res_data``
     - out
     - 47
     - oldest result: 46:44 slot, 43:32 bins, 31:0 rate
   * - ``res_take``
     - in
     - 1
     - remove the oldest result; at most once in four cycles
   * - ``rdo_valid``, ``rdo_slot``, ``rdo_addr``
     - in
     - 1, 3, 7
     - read word ``rdo_addr`` of a finished slot's private RAM
   * - ``rdo_rvalid``, ``rdo_data``, ``rdo_dirty``
     - out
     - 1, 64, 2
     - the word and its two dirty bits, three cycles after the request
   * - ``snap_valid``, ``snap_addr``, ``snap_data``
     - in
     - 1, 7, 64
     - write one word of the snapshot RAM
   * - ``slot_running``
     - out
     - ``SLOTS``
     - one bit per slot, from its first beat until its result is queued
   * - ``cfg_enable``
     - in
     - 1
     - lane enable; a disabled lane with no running slot stops the clock of
       its walkers and context loop
   * - ``evt_bin``
     - out
     - 1
     - one context-coded bin retired
   * - ``evt_done``, ``evt_bypass``
     - out
     - 1, 16
     - a result was queued, with its bypass bit count
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

``rdo_rvalid`` goes high exactly three cycles after
``rdo_valid`` as seen at the lane's pins.

A disabled lane stops the clock of its walkers and context loop once no slot
runs. Its result queue, readout port and snapshot port stay on the free clock,
so the top can still take results, read out held slots and write the snapshot
copy of a disabled lane.
