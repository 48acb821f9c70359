====================
Dentex-BJP interface
====================

Dentex-BJP has three valid/ready streams and a pass-through bus on ``core_clk``, a
four-phase register port on ``reg_clk``, one active-low reset per clock and the
scan ports. The outputs are driven straight from flops, and the stream inputs
are registered before it is used. Signals are sampled at the rising edge of their
clock. The behaviour behind the ports, the arithmetic and the minimum reset
lengths are given in the Dentex-BJP specification. Inside the block every SRAM
macro's clock is gated by its registered request, the inverse store's as the working
queue's, and most register groups are gated by their load condition. None of this is
seen at the ports: every cycle count and every ordering below holds with the gates.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``csr_valid``, ``csr_ready``
     - in, out
     - 1
     - core
     - CSR handshake
   * - ``csr_value``
     - in
     - 128
     - core
     - value of entry i at [32i+31:32i], i = 0 to 3
   * - ``csr_column``
     - in
     - 96
     - core
     - global column of entry i at [24i+23:24i]
   * - ``csr_tag``
     - in
     - 32
     - core
     - row index and flags, see CSR stream
   * - ``residual_valid``, ``residual_ready``
     - in, out
     - 1
     - core
     - residual handshake
   * - ``residual_data``
     - in
     - 128
     - core
     - four residual values
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1
     - core
     - result handshake
   * - ``result_data``
     - out
     - 128
     - core
     - four result values
   * - ``pass_in_data``, ``pass_in_sideband``
     - in
     - 512, 16
     - core
     - memory return bus, west edge
   * - ``pass_out_data``, ``pass_out_sideband``
     - out
     - 512, 16
     - core
     - the same bus two cycles later, east edge
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - reg
     - request level, 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains, ``scan_out`` tied low until the chains are stitched


Streams
=======

A beat is transferred at a rising ``core_clk`` edge at which valid and ready are
both high. The sender of a beat keeps valid and the data stable until the beat is
taken or ``core_rst_n`` falls. A CSR or residual beat that has not been taken by
then may be withdrawn. The ready outputs are registered, so they never depend on
valid in the same cycle, and each is low only for the reasons that its stream's
section gives. Once ``result_valid`` is high it stays high with ``result_data``
unchanged until the beat is taken, unless a core reset closes the port.

CSR stream
----------

A CSR beat carries four entries. Entry i is the value ``csr_value[32i+31:32i]``
with the global column ``csr_column[24i+23:24i]``. A padding entry has column
0xFFFFFF, and its value is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - tag bits
     - field
     - meaning
   * - 23:0
     - row
     - global row index, used as the block's base row on a ``block_start`` beat
   * - 24
     - ``block_start``
     - first beat of the block's first row
   * - 27:25
     - ``rows_minus_one``
     - the block has ``rows_minus_one`` + 1 rows (1 to 8), read only on a ``block_start`` beat
   * - 28
     - ``row_end``
     - last beat of a row
   * - 29
     - ``system_end``
     - last beat of the last row of a system's last block
   * - 31:30
     - reserved
     - ignored

The sender must keep these rules, and the behaviour is undefined otherwise:

* Blocks arrive in order, and each block sends its rows in ascending order.
* Each row is one or more beats, with ``row_end`` on its last beat. An empty row
  is one beat of four padding entries.
* ``block_start`` is set on the first beat of a block, whose row index is the
  block's base row.
* ``system_end`` is set only on the last beat of a system.
* After a core reset the stream starts again with the first beat of a system.

An accepted beat is used or dropped. Its entries that fall inside the block
are written, and the first beat of each row also clears the rest of that row. The
beats of blocks 32 and up of one system are accepted and dropped. The
Dentex-BJP specification (section CSR stream and extraction) gives the exact
rules.

The port takes beats into a short input pipeline (a skid buffer and the decode
and write stages, four beats at most) ahead of the point where a beat waits, so
``csr_ready`` falls only once that pipeline is full behind the waiting beat. For
example, with eight blocks in the queue the ``block_start`` beat of the next block
and the three beats after it, when they are offered, are taken at the port, and
the rest wait.

``csr_ready`` is low only for these reasons:

* a ``block_start`` beat waits while the queue holds eight blocks,
* a row write waits while the inverter writes the queue,
* the last beat of a discarded block that carries ``system_end`` waits for a free
  slot for the end marker,
* a core reset has closed the port.

Residual stream
---------------

Each iteration sends, for each block of the active system in block order, one
beat if the block has four rows or fewer and two beats otherwise. Beat 0 carries
x[0] to x[3] and beat 1 carries x[4] to x[7], with x[i] at
``residual_data[32i+31:32i]`` within the beat. Fields with an index at or above
the block's row count are ignored. The next iteration follows directly, starting
again at block 0.

``residual_ready`` is low while no system is active, so a residual beat offered
before the first switch waits and is not lost. It is also low from the end of an
iteration until a pending switch has happened, once the setup is complete, and
it may fall whenever apply has no room.

Result stream
-------------

Results use the residual's layout. For each block, in block order, the block
sends one beat if it has four rows or fewer and two otherwise, with y[i] at
``result_data[32i+31:32i]`` of beat 0 or beat 1. Fields at or above the row count
are +0. ``result_ready`` low holds the stream, and apply pauses without losing a
result.

Pass-through
------------

``pass_out_data`` and ``pass_out_sideband`` repeat ``pass_in_data`` and
``pass_in_sideband`` two ``core_clk`` cycles later, bit for bit, in each cycle.
There is no handshake. Neither reset affects the bus, and its flops are not
gated. In shift mode the flops are part of the scan chains.


Register port
=============

Protocol
--------

The register port uses a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
   ``reg_wdata``, and holds all four stable until it sees ``reg_ack`` high.
2. The block executes the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. For a write it is 0.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The next request may start once ``reg_ack`` is
   low.

The request level crosses into ``core_clk`` through two flops, and the access
runs in the core cycle after its rising edge has been seen. The acknowledge level
returns through two ``reg_clk`` flops, and ``reg_ack`` and ``reg_rdata`` are then
registered together. With both clocks at their rated periods and neither side in
reset, ``reg_ack`` rises at most 8 ``reg_clk`` cycles after ``reg_req`` rises and
falls at most 8 ``reg_clk`` cycles after ``reg_req`` falls. ``reg_rdata`` is
defined only while ``reg_ack`` is high.

An access executes once. A read returns the register values as they were at the
start of the core cycle in which it runs. A write takes effect at the end of the
core cycle after the one in which it runs. Reads of an address that is not in the
register map, including addresses that are not a multiple of 4, return 0. Writes
to such addresses and to read-only registers are acknowledged and ignored.

Resets during an access
-----------------------

A core reset (``core_rst_n``) does not touch the register port. An access that
has not yet run waits while the core is in reset and then runs once, against the
reset state. An access that has already run completes with the data it read, and
a write's effect is then cleared by the reset wherever the register is reset.
The requester sees a longer access in both cases, but never a second execution or
an acknowledge of reset data.

A register-port reset (``reg_rst_n``) resets both halves of the port and
abandons an access in progress. ``reg_ack`` is low from the third or fourth
``reg_clk`` edge after the fall. The requester must drop ``reg_req`` when
``reg_rst_n`` falls, at the latest three ``reg_clk`` cycles later, and keep it low
until ``reg_rst_n`` has risen. An abandoned write has either taken effect or not,
depending on whether the core had run it before its half of the port entered
reset. Either outcome is allowed, and software that needs to know reads the
register back. A request raised in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is executed once and acknowledged. The port first samples
``reg_req`` at the fourth or fifth ``reg_clk`` edge after ``reg_rst_n`` rises.

A register-port reset leaves the registers, the streams and the systems
untouched.

The crossings give these edge counts, which a test of the cases above may use.
``reg_req`` is registered on ``reg_clk`` and its level then passes two
``core_clk`` flops, so an access runs in the core cycle that ends at the fourth or
fifth ``core_clk`` edge after the ``reg_clk`` edge that sampled ``reg_req`` high. A
core reset holds off every access that would run in a core cycle starting at the
third or fourth ``core_clk`` edge after ``core_rst_n`` falls, or later, until the
reset has been released. A register-port reset stops the core half of the port
from the core cycle starting at the fourth or fifth ``core_clk`` edge after
``reg_rst_n`` falls; an access that runs before that cycle has taken effect.


Registers
=========

The registers are 32 bits wide at byte addresses. Reserved bits read 0 and ignore
writes. The reset values are those after ``core_rst_n``. ``reg_rst_n`` changes no
register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 16 46

   * - address
     - register
     - access
     - reset value
     - contents
   * - 0x00
     - ID
     - RO
     - 0x424A5004
     - 0x424A5000 + ``LANES``, shown for four lanes
   * - 0x04
     - CONTROL
     - RW
     - 0x00000000
     - switch request and flag clear
   * - 0x08
     - STATUS
     - RO
     - 0x00000010
     - system state and counts
   * - 0x0C
     - SINGULAR_ACTIVE
     - RO
     - 0x00000000
     - bit b set when block b of the active system is singular
   * - 0x10
     - SINGULAR_SETUP
     - RO
     - 0x00000000
     - bit b set when block b of the setup system is singular
   * - 0x14
     - ITERATIONS
     - RO
     - 0x00000000
     - iterations completed on the active system
   * - 0x18
     - INVERT_CYCLES
     - RO
     - 0x00000000
     - inversion cycles, last and largest
   * - 0x1C
     - SCRATCH
     - RW
     - not reset
     - 32 bits for software

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - bits
     - field
     - behaviour
   * - 0
     - switch
     - Writing 1 requests a pair switch. Reads 1 while the request is pending. Writing 0 has no effect.
   * - 1
     - clear
     - Writing 1 clears ``STATUS.overflow`` and ``INVERT_CYCLES.max``. Reads 0.
   * - 31:2
     - reserved
     -

A write with both bits set requests a switch and clears the flags. A pending
request clears at the switch and on a core reset.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - active
     - 0
     - A system is active. Set by the first switch and cleared only by a core reset.
   * - 1
     - setup_complete
     - 0
     - The inverter has handled the setup system's last block or end marker. Cleared at the switch.
   * - 2
     - switch_pending
     - 0
     - Same as ``CONTROL.switch``.
   * - 3
     - overflow
     - 0
     - Sticky. Set once for each block discarded because its system has more than 32 blocks, when its ``block_start`` beat leaves the port's input pipeline.
   * - 4
     - active_pair
     - 1
     - The pair read by apply. Pair 0 is the setup pair after reset.
   * - 13:8
     - active_blocks
     - 0
     - Block count of the active system, 0 to 32.
   * - 21:16
     - setup_blocks
     - 0
     - Blocks of the setup system inverted so far, 0 to 32. An end marker does not count. Cleared at the switch.
   * - 27:24
     - queue_level
     - 0
     - Blocks held in the working queue, 0 to 8, counting end markers and the block being inverted. A block counts from the commit of its last row until the inverter frees its slot.

Bits 7:5, 15:14, 23:22 and 31:28 are reserved.

SINGULAR_ACTIVE and SINGULAR_SETUP
----------------------------------

Bit b of SINGULAR_SETUP is set when block b of the system being set up turns out
singular, which is when the inverter stores the identity for it. At the switch
the word moves to SINGULAR_ACTIVE and SINGULAR_SETUP clears. Bits at or above the
system's block count read 0.

ITERATIONS
----------

ITERATIONS counts the iterations completed on the active system. It increments
at the second ``core_clk`` edge after the edge at which the last result beat of an
iteration is taken, wraps from 2^32 - 1 to 0 and clears at the switch. A switch
that was waiting for that iteration takes effect at the same edge and clears it
first, so that iteration is not counted.

INVERT_CYCLES
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - bits
     - field
     - meaning
   * - 15:0
     - last
     - Cycles of the last inverted block, saturating at 0xFFFF.
   * - 31:16
     - max
     - Largest ``last`` since reset or since the last ``CONTROL.clear``.

A block's count is the number of ``core_clk`` edges from its first queue read to
its last inverse-store write. Both fields update once for each inverted block,
singular blocks included, and never for an end marker.

SCRATCH
-------

SCRATCH holds whatever was last written to it. It is not reset and keeps its
value through either reset, so its value after power-up is unknown until the
first write.


Resets at the ports
===================

Each reset is asserted asynchronously and released through a three-flop
synchroniser in each clock it covers. The minimum lengths are given in the
Dentex-BJP specification, section Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - after the fall of its reset
     - after the rise of its reset
   * - ``csr_ready``, ``residual_ready``, ``result_valid``
     - low from the third or fourth ``core_clk`` edge after ``core_rst_n`` falls
     - may rise from the third or fourth ``core_clk`` edge after ``core_rst_n`` rises
   * - ``reg_ack``
     - low from the third or fourth ``reg_clk`` edge after ``reg_rst_n`` falls
     - follows the next access
   * - ``pass_out_data``, ``pass_out_sideband``
     - unaffected
     - unaffected

A port closes no later than the logic behind it enters reset and opens no earlier
than that logic leaves it, so no transfer is accepted or offered while the logic
is in reset. After a core reset ``csr_ready`` rises, since the queue is empty,
while ``residual_ready`` and ``result_valid`` stay low because no system is
active. A beat offered in the first cycle after ``core_rst_n`` rises is taken
once ``csr_ready`` is high. A result beat that was offered and not taken when the
port closed is withdrawn, and the blocks, queue entries and systems held before the
reset is lost, so software sets up a system again.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free. The order that the table leaves free
never changes a value, only the timing.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - extractor and inverter write the queue in one cycle
     - The inverter writes, and the extractor's beat waits (``csr_ready`` may fall). They always write different slots, so their order is free.
   * - apply and inverter request the lanes in one cycle
     - Apply is granted, unless the inverter has been refused in seven consecutive requesting cycles, in which case the inverter is granted. Results are the same bit for bit in both orders.
   * - setup writes and apply reads of the inverse store
     - They never meet, because the inverter writes only the setup pair and apply reads only the active pair.
   * - ``CONTROL.switch`` written during an iteration, setup complete
     - The iteration finishes and no new one starts. The switch happens at the boundary, and the next residual beat starts an iteration on the new system.
   * - ``CONTROL.switch`` written during an iteration, setup not complete
     - The request stays pending and iterations go on. The switch happens at the first boundary after the setup completes.
   * - ``CONTROL.switch`` written before any system is active
     - The switch happens as soon as the setup is complete.
   * - ``CONTROL.switch`` written while a request is pending
     - No further effect. A write that lands in the cycle of the switch leaves a new request pending for the next setup.
   * - ``CONTROL.clear`` in the cycle of an overflow event
     - ``STATUS.overflow`` is 1 afterwards, since setting wins over clearing.
   * - ``CONTROL.clear`` in the cycle of a new block count
     - ``INVERT_CYCLES.max`` equals that block's count afterwards.
   * - a read in the cycle of the switch or of any other register update
     - The read returns the values before the update, for example ``switch_pending`` still 1 and the old ``active_pair``.
   * - the last result of an iteration and the switch
     - They never fall in one cycle, because the boundary needs all results taken. A switch that was waiting for the iteration clears ``ITERATIONS`` at the second edge after the last result is taken, before it counts that iteration.
   * - ``block_start`` beat with eight blocks in the queue
     - Taken into the port's input pipeline, where it waits until the inverter frees the head slot. Three later beats, when offered, are taken behind it before ``csr_ready`` falls. When the setup is complete and the queue is full of the next system's blocks, the stream waits until after the switch.
   * - residual beats before any system is active
     - Not accepted (``residual_ready`` low) until the first switch. The first accepted beat is beat 0 of block 0 of the first iteration.
   * - two entries of one CSR beat with the same local column
     - The entry with the higher index is written.
   * - register access during a core reset
     - The access waits and then runs once against the reset state.
