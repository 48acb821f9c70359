========================
Dentex-BJP specification
========================

Dentex-BJP is the block-Jacobi preconditioner of one solver tile. It receives a
sparse matrix as a CSR stream, keeps the entries of each diagonal block of 1 to 8
rows, inverts each block by Gauss-Jordan elimination and then, on each solver
iteration, multiplies each stored inverse by the matching segment of the residual.
The block is hardened flat as module ``bjp`` in ASAP7, and each of the 32 tiles
holds one instance. One layout serves two grades: it is closed at 1 GHz and signed
off at both 1 GHz and 850 MHz (see Grades), so the tile takes the same views in
either part.

A set of blocks that is inverted and applied together is a *system*. One system is
applied while the next one is set up, so the inverse store has two halves (pairs)
that swap roles when software asks for it at an iteration boundary.

The ports and registers are specified bit by bit in the Dentex-BJP interface
document. This document gives the behaviour behind them, the arithmetic, the sizes
and the floorplan.


Data flow
=========

::

   CSR stream -> extractor -> working queue (4 x fakeregfile_64x64, 8 block slots)
                                   |     ^
                                   v     | write-back
                                inverter -----> lanes <----- apply <- residual
                                   |                           |
                                   v                           +----> result
                     inverse store (4 x fakeram_256x128, pair 0 and pair 1)

The extractor flushes subnormal values and writes one 256-bit row into the working
queue for each CSR beat that belongs to a block. The inverter takes the oldest
complete block from the queue, eliminates it in place using the shared FMA lanes,
and writes the inverse column by column into the pair being set up. The apply unit
reads the other pair, one column of one inverse per read, and streams the products
out as results. The sequencer keeps the system state and swaps the pairs. A
register port on its own clock gives software control and status. The
pass-through bus crosses the block on two flop stages and touches none of this.

A typical life of one system runs as follows. Its blocks stream in over the CSR
port and are inverted into the setup pair while the previous system is applied.
When the inverter has handled the block marked ``system_end``, the setup is
complete. Software then writes ``CONTROL.switch``, the pairs swap at the next
iteration boundary, and the iterations that follow apply the new system.


Arithmetic
==========

Values are IEEE binary32. The canonical NaN is 0x7FC00000, and all NaNs that the
block produces have this value. The block has one arithmetic operation, the fused
multiply-add in the lanes, and one reciprocal in the inverter. Both are defined
here bit for bit, and the reference model follows these rules literally.

Fused multiply-add
------------------

FMA(a, b, c) computes a*b + c with one rounding, in this order of cases:

1. A subnormal input (exponent field 0, fraction non-zero) is replaced by a zero
   of the same sign.
2. If any input is a NaN, if a*b is infinity times zero, or if a*b is an infinity
   and c is the infinity of the opposite sign, the result is 0x7FC00000.
   Otherwise an infinite a*b or an infinite c gives that infinity.
3. If a*b is zero (a or b is zero) and c is zero, the result is -0 when both the
   product's sign and the sign of c are negative, and +0 otherwise. If a*b is zero
   and c is not, the result is c.
4. Otherwise the exact value v = a*b + c is formed. If v is exactly zero, the
   result is +0.
5. v is rounded to a 24-bit significand, to nearest with ties to even, with an
   unbounded exponent. A rounded magnitude of 2^128 or more gives the infinity
   of the sign of v. A rounded magnitude below 2^-126 gives the zero of the sign
   of v. Anything else is the normal binary32 value.

Note that step 5 rounds first and flushes afterwards, with no subnormal grid in
between. This decides results just below the smallest normal number, where a
model built on a library FMA followed by a flush would round differently.

A plain multiply x*y is FMA(x, y, -0), so a zero product keeps its sign.
Negation flips bit 31 and is exact.

Reciprocal
----------

The reciprocal is correctly rounded. A subnormal x is first flushed to the zero
of its sign. Then +-0 gives +-infinity, +-infinity gives +-0 and a NaN gives
0x7FC00000. Any other x gives 1/x, rounded and flushed as in step 5. For a normal
x no overflow is possible, but the result can fall below 2^-126 and flush.

Arithmetic examples
-------------------

These cases are directed tests of the testbench and of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - operation
     - exact value
     - result
   * - FMA(0x3F7FFFFF, 0x00800000, +0)
     - (1 - 2^-24) x 2^-126, representable in 24 bits with exponent -127
     - 0x00000000 (a model rounding on the subnormal grid gives 0x00800000)
   * - Reciprocal(0x7F000000), that is 1/2^127
     - 2^-127
     - 0x00000000
   * - FMA(-0, x, +0) for normal x > 0
     - zero product with negative sign, c = +0
     - 0x00000000
   * - FMA(x, -y, x*y) for normal x, y with x*y exact
     - exactly 0
     - 0x00000000

The flush rule also reaches the results of apply. Take the 2x2 block
[[1, -c], [0, 1]] with c = 24929 x 2^-70 (0x23C2C200, exact because
24929 = 97 x 257). It inverts to [[1, c], [+0, 1]] with perm = [0, 1]. With the
residual x0 = 2^-125 (0x01000000) and x1 = -673 x 2^-80 (0x9C284000), row 0 of
apply computes FMA(c, x1, FMA(1, x0, +0)). Since 24929 x 673 = 2^24 + 1, the exact
value is 2^-125 - 2^-126 - 2^-150 = (1 - 2^-24) x 2^-126, which rounds to itself
and is then flushed to 0x00000000. With the signs of x0 and x1 flipped, the
result is 0x80000000.


CSR stream and extraction
=========================

A CSR beat carries four entries, each an FP32 value with a 24-bit global column
index, and a 32-bit tag. The tag holds the global row index and four flags:
``block_start`` on the first beat of a block, ``rows_minus_one`` (the block has
1 to 8 rows, read only on a ``block_start`` beat), ``row_end`` on the last beat
of each row and ``system_end`` on the last beat of a system. Two tag bits are
reserved and ignored. The bit layout is given in the Dentex-BJP interface,
section CSR stream, together with the sender's ordering rules.

The row index of the ``block_start`` beat is the block's base row. An entry is
inside the block when its column is not the padding value 0xFFFFFF and
``column - base`` (24-bit unsigned subtraction) is below the block's row count.
Its local column is ``column - base``. When two entries of one beat have the same
local column, the one with the higher entry index wins. The row index of the
other beats is not used, because the local row is counted as the number of
``row_end`` beats seen since ``block_start``.

Extraction
----------

Every value written to the queue is flushed, so a subnormal becomes the zero of
its sign and other values are kept as they are. The first beat of each block row
writes all eight columns of that row, with +0 wherever it has no inside entry,
including the columns at and beyond the row count. Later beats of the same row
write only the columns of their inside entries, through the write mask. An empty
block row arrives as one beat of four padding entries, so every row has a first
beat and no slot keeps data of an earlier block.

A queue row is 256 bits, with column j at bits [32j+31:32j]. Working macro m
(m = 0 to 3) holds columns 2m and 2m+1, and the address is ``slot x 8 + local
row``.

Working queue
-------------

The queue holds up to eight blocks, one per slot. The extractor needs a free slot
at the ``block_start`` beat, and that beat waits in the extractor's write stage
until one is free. When
the ``row_end`` beat of the block's last row has been written, the slot is
committed with its ``rows_minus_one`` and ``system_end``. The inverter works on
the oldest committed slot (the head) and frees it when it is done.

A system holds at most 32 blocks. Blocks 32 and up of one system (counting from 0)
are discarded. Their beats are accepted and dropped, they take no slot, and each
such block sets the sticky ``STATUS.overflow`` flag once. If a discarded block
carries ``system_end``, the extractor commits an end marker in a slot instead
(metadata only, no rows written) so that the inverter still sees the end of the
system, whose block count is then 32.

The extractor and the inverter share the queue's write port, and the inverter has
priority. The extractor holds its beat while the inverter writes, so
``csr_ready`` may fall. Their writes never meet on one slot because the extractor
writes only the uncommitted tail slot and the inverter only the head slot.

A write requested in cycle t lands at the end of t+1, and a read requested in t+1
or later sees it. A read requested in cycle t returns its data in cycle t+3. A
read and a write of one address in the same macro cycle return the old data, and
no unit depends on that case.


Gauss-Jordan inversion
======================

Let n (1 to 8) be the row count and S[r][j] the n x n data of the head slot. The
inverter moves no rows. It keeps a list ``perm`` of pivot rows and a flag
``used[r]``, false for all rows at the start. For each column k = 0 to n-1:

1. Pivot. Among the rows that are not yet used, scanned in ascending original row
   index r, the pivot p is the row whose magnitude bits S[r][k][30:0], compared as
   an unsigned 31-bit integer, are largest. A later row replaces the running
   maximum only when it is strictly larger, so a tie goes to the lowest original
   row index. The magnitude bits put a NaN above infinity and infinity above
   every finite value.
2. Singular test. If S[p][k][30:0] is zero, the block is singular. The inverter
   stops and stores the n x n identity.
3. Reciprocal. inv = Reciprocal(S[p][k]).
4. Pivot row. P[j] = FMA(S[p][j], inv, -0) for j != k and j < n, and P[k] = inv.
   S[p] is replaced by P, ``used[p]`` is set and ``perm[k] = p``.
5. Elimination. Each other row r (r < n, used or not) takes f = S[r][k] as it was
   before this step and, for every j < n, S[r][j] = FMA(-f, P[j], C) with
   C = S[r][j] for j != k and C = +0 for j = k. Here -f is f with bit 31 flipped.
   The rows may be updated in any order, since no row reads another row's new
   values.

After the last column, Inv[k][perm[j]] = S[perm[k]][j] for k, j < n. In-place
elimination without row exchanges leaves both the rows and the columns of S
permuted, and this mapping undoes both.

The inverse store holds one column per address. Column c (c < n) of block b holds
Inv[0..n-1][c] in rows 0 to n-1 and +0 in rows n to 7. Columns c >= n are neither
written nor read. A singular block stores the identity, with 1.0 (0x3F800000) on
the diagonal and +0 everywhere else in its n columns.

Since the extractor has already flushed the data, the candidates of column 0 are
never subnormal, and a later column's candidates are lane results, which are
never subnormal either. A pivot is therefore zero only when its value is +0 or
-0.

Inversion examples
------------------

The 2x2 block [[1, 2], [3, 4]] pivots on row 1 first, so perm = [1, 0]. Step 0
scales row 1 by 1/3 (0x3EAAAAAB) and step 1 pivots on row 0. To seven digits the
result is the exact inverse [[-2, 1], [1.5, -0.5]], but bit for bit it is
[[0xC0000001, 0x3F800001], [0x3FC00001, 0xBF000001]], because 1/3 rounds up and
each entry ends one unit in the last place above the exact magnitude. A write-out
that ignored the column permutation would store [[1, -2], [-0.5, 1.5]] instead.

The tie rule needs the original row index. Take the rows r0 = (1, 3, 5),
r1 = (2, 3, 7) and r2 = (4, 0, 1). Step 0 picks r2 and P = (0.25, 0, 0.25). Then
r0 = (-0.25, 3, 4.75) and r1 = (-0.5, 3, 6.5), so step 1 ties at 3 and picks r0.
A model that swaps rows in the textbook way would hold the order r2, r1, r0 at that
point and pick r1, and the two inverses would differ in their roundings.


Lanes and their sharing
=======================

``LANES`` is 4 (``bjp_pkg::LANES``) and may become 2 or 8 after trial synthesis.
All units work for the three values. A lane is a four-stage FMA, so operands
issued in cycle t give a registered result in cycle t+4. An issue takes a per-lane
operand A, an operand B broadcast to all lanes and a per-lane addend C. A lane
with nothing to issue holds its operand registers, and each pipeline stage is
clock gated by its valid bit, so an idle lane does not toggle.

Apply and the inverter share the lanes cycle by cycle. Apply has priority, except
that the inverter gets a guaranteed issue cycle once it has been refused for seven
consecutive cycles in which it was requesting. A grant to the inverter, or a cycle
in which it does not request, starts the count again. This holds whenever the
inverter has work, with or without a pending switch, so setup always advances.

The cost falls on apply while both have work. An 8x8 block needs 64/4 = 16 issue
cycles at four lanes, and apply keeps only seven cycles in eight, so it takes
16 x 8/7 = 18.3 cycles per block during setup and 16 without. The inverter, for
its part, needs 128 issues for an 8x8 block, so at one cycle in eight it takes at
least 1,024 cycles per block while apply requests the lanes in every cycle. The
lane arithmetic is the same in both cases, and only the timing changes.


Apply
=====

For each block of the active system, apply computes y = Inv x. Row i of a block
with n rows is summed in ascending column order from +0:

  y[i] = FMA(Inv[i][n-1], x[n-1], ... FMA(Inv[i][1], x[1], FMA(Inv[i][0], x[0], +0)) ...)

Fields of the result with index n or more are +0. One read of the active pair
returns column j of a block for all eight rows, and in that cycle each lane gets
x[j] as B and the element of its row as A.

There are four contexts (ctx = 0 to 3). ``APPLY_SLOTS = LANES/2`` blocks are in
flight, each split into ``GROUPS = 8/LANES`` row groups, and ctx = slot x GROUPS
+ group. Lane l of group g owns row g x LANES + l. Each lane keeps a partial-sum
file of four entries, one per context. An issue marked ``apply_first`` uses C = +0,
and any other issue uses the context's partial sum, taken from the lane output
when that context's previous result leaves in the same cycle and from the file
otherwise. Because the sums live in the file, apply can pause in any cycle (a
lost grant, a late residual beat or ``result_ready`` low) without losing one.

Block b of an iteration goes to apply slot b mod ``APPLY_SLOTS``. Blocks of
different sizes finish out of order, so each slot has a two-beat result buffer,
results leave in block order, and a slot does not issue the last column of its
next block while its buffer still holds the previous result.


Systems and the pair switch
===========================

Pair p of the inverse store is macros 2p (rows 0 to 3) and 2p+1 (rows 4 to 7),
with address ``block x 8 + column``. At any time one pair is the setup pair,
written only by the inverter, and the other is the active pair, read only by
apply, so the two never meet on a macro. Each pair keeps the ``rows_minus_one``
of its 32 blocks, and the sequencer keeps the block count.

After reset no system is active and pair 0 is the setup pair. The inverter
inverts the blocks of the system being set up as blocks 0, 1 and so on. When it
has handled the block or marker with ``system_end``, the setup is complete, and
it starts no further block until the switch. Blocks of the next system wait in
the queue meanwhile.

Software requests a switch by writing 1 to ``CONTROL.switch``. The switch
happens at an iteration boundary (no iteration started and unfinished, nothing in
flight, every result delivered) once a switch is pending and the setup is
complete. When no system is active yet, the boundary is immediate. At the switch
the pairs swap roles, the setup side's block count and singular bitmap become the
active ones, the setup side is cleared, the request clears, ``ITERATIONS`` clears
and a system is active from then on. Once a switch is pending and the setup is
complete, apply starts no new iteration until the switch has happened. A request
made while the setup is not complete stays pending.

The switch always follows the inverter's last store write by at least one cycle,
and a store read and a store write pass through equally deep pipelines, so the
first read after a switch sees all writes of the setup.


Registers
=========

The registers sit in the core clock domain behind the register port. Fields,
reset values and the outcome of simultaneous events are given in the Dentex-BJP
interface, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - address
     - name
     - access
     - purpose
   * - 0x00
     - ID
     - RO
     - 0x424A5000 + ``LANES``
   * - 0x04
     - CONTROL
     - RW
     - switch request and flag clear
   * - 0x08
     - STATUS
     - RO
     - system state, overflow, block counts, queue level
   * - 0x0C
     - SINGULAR_ACTIVE
     - RO
     - singular blocks of the active system
   * - 0x10
     - SINGULAR_SETUP
     - RO
     - singular blocks of the system being set up
   * - 0x14
     - ITERATIONS
     - RO
     - iterations completed on the active system
   * - 0x18
     - INVERT_CYCLES
     - RO
     - cycles of the last inverted block and the largest so far
   * - 0x1C
     - SCRATCH
     - RW
     - 32 bits for software


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1.0 ns (1 GHz grade) or 1.176 ns (850 MHz grade)
     - everything except the register-clock half of the register port
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - register port front end, asynchronous to ``core_clk``

The register port is the only data crossing between the clocks. Its request level crosses into
``core_clk`` and its acknowledge level back into ``reg_clk``, each through two
flops, and the address and data are sampled only after the request has crossed,
so they are stable by then. The four-phase protocol is specified in the
Dentex-BJP interface.

Resets
------

Each clock has its own active-low reset, asserted asynchronously at the port.
ASAP7's scan flops have no reset pin, so all flops reset synchronously, and each
reset enters its domain through a three-flop synchroniser (``bjp_reset``). The
second stage resets the port flops (``csr_ready``, ``residual_ready``,
``result_valid`` and ``reg_ack``) and the third stage resets everything else. The
first stage may go metastable and drives nothing but the second.

Because a port flop is registered, taking its reset one stage earlier makes it
close one cycle before the logic behind it enters reset and open in the first
cycle in which that logic is out of reset. No port therefore accepts or offers a
transfer while the logic behind it is in reset.

Synchronous reset reaches a register only through a clock edge, and most
registers are clock gated. While ``reset`` is high every functional clock-gate
enable is forced on (``enable | reset``), so gated registers see the reset too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - state
     - ``core_rst_n``
     - ``reg_rst_n``
   * - stream ports
     - closed (ready and valid low)
     - unchanged
   * - queue, extractor, inverter, lanes, apply
     - emptied and idle, queue and store contents kept but unused
     - unchanged
   * - systems
     - no system active, pair 0 is the setup pair, counts cleared
     - unchanged
   * - registers other than SCRATCH
     - reset values
     - unchanged
   * - SCRATCH
     - kept
     - kept
   * - register port, ``reg_clk`` half
     - unchanged
     - reset
   * - register port, ``core_clk`` half
     - unchanged (an access waits until the core is out of reset)
     - reset through its own synchroniser in ``core_clk``
   * - pass-through
     - unchanged, never reset
     - unchanged, never reset

The core-side half of the register port (request synchroniser, edge detector,
acknowledge level and read-data hold) is reset by ``reg_rst_n``, never by
``core_rst_n``. A core reset can then neither acknowledge reset data nor repeat an
access that has already run.

Minimum reset lengths
---------------------

A reset must stay low until every register it covers has taken it. For
``core_rst_n`` we count ``core_clk`` edges after the fall. The first edge may be
lost to a metastable first stage, the second, third and fourth edges move the low
level through the three stages, and at the fifth edge the forced-open clock gates
pass a clock to every register while ``reset`` is high. The FMA, memory and
reciprocal pipelines clear at that same edge, because their valid bits and state
machines reset directly. The stream handshakes are closed from the fourth edge by
the port flops.

For ``reg_rst_n`` the same count of five edges applies in each clock, to the
``reg_clk`` flops and to the core-side half of the port. The acknowledge level
also has to leave the ``reg_clk`` synchroniser before ``reg_reset`` falls. It is
low five core edges (5.9 ns at 850 MHz, 5.0 ns at 1 GHz) after the fall and clears the two
``reg_clk`` stages, with one edge for metastability, within three ``reg_clk``
edges after that, which is about 21 ns in all, or five ``reg_clk`` cycles.
Both counts must hold on their own clock, so that the figure stays right when
either clock is slowed. The specified minimums leave eleven ``core_clk`` cycles
and three ``reg_clk`` cycles of margin over what is needed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 18 18

   * - reset
     - stages to clear
     - needed
     - minimum ``core_clk`` cycles
     - minimum ``reg_clk`` cycles
   * - ``core_rst_n``
     - synchroniser, gate opening, core pipelines
     - 5 core edges
     - 16
     - none
   * - ``reg_rst_n``
     - synchronisers in both clocks, acknowledge crossing
     - 5 edges of each clock
     - 16
     - 8

At the functional clocks the eight ``reg_clk`` cycles (40 ns) are the longer of
the two and cover both. The testbench applies the resets at these lengths, alone
and together.

Modes and scan
--------------

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns from the tester, ``scan_en`` is 1 and the clock gates are open through their
test pins. Full scan uses eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, inserted by the flow and
balanced by length. The ``reg_clk`` flops sit at the end of one chain behind a
lockup latch. The pass-through flops are scanned. The RTL declares the scan
ports and ties ``scan_out`` low until the chains are stitched. Each stitched
chain then leaves through an AND with ``scan_en``, so ``scan_out`` stays low and
known in functional mode, where the last flop of a chain is often a datapath flop
without reset.


Clock gating and power
======================

Each register group with a load enable is clocked through ``bjp_clock_gate``,
which instantiates the kit's ``ICGx1_ASAP7_75t_R``. Its enable is the group's load
condition or ``reset``, and its test enable is ``scan_en``. Enables that travel
far, such as the sequencer's pair and system state, are registered in the
receiving unit one cycle early, beside its gates, so no such net crosses the
block in the cycle it is used. Point-to-point request signals between neighbouring
units open the gates of the registers that capture them in the same cycle, where
the memory latencies leave no cycle to spare: the working queue's macro request
registers (the inverter's and extractor's write and read requests), the lanes'
operand registers (the grant) and the reciprocal's operand register (its start).
These sources are flop outputs or a gate or two behind them. Three more groups open
in the cycle of their condition: the apply unit's slot registers, on the lane grant
that starts or ends a slot (a cone that reaches back into the inverter's request
queue), and two groups at the stream ports, the residual beat registers on
``residual_valid`` and ``residual_ready`` and the result output registers on
``result_ready``. A gate stands high in the tree and sees its clock up to about
200 ps before the registers at the slow corner, so these enables have that much less
of the period than a register's data input; the port-driven ones keep about 250 ps
from the pin at 1 GHz. Sign-off times every gate's enable at each corner.

Every SRAM macro has its clocks gated, each clock through its own gate beside the
macro, opened by the registered request that the macro samples on that edge
(``ren_in`` and ``wen_in`` of a working-queue macro, ``ce_in`` of an inverse-store
macro), so a macro sees a clock edge only in a cycle in which it reads or writes.
These twelve gates are the kit's ICGx4, to which the clock-tree stage changes them,
because the smallest gate gives the macro's 25 fF clock pin about 390 ps of slew at
the slow corner. The macro model draws its clock pins' energy on every edge, enabled
or not. At full load the queue reads in about 12% of the cycles and each macro
writes in about 7%, and the store's active pair is read in about 45% of the cycles
while the setup pair is written in under 1% (activity of the workload run). Without the gates the four store macros alone drew
10.8 of the block's 15.5 mW at idle at 1 GHz (release 2.0.1).

The lanes idle together, so their stage, track and partial-sum gates hang below one
lane gate. It opens while apply or the inverter requests the lanes, or while an
issue is still in flight (a track valid bit or a partial-sum write enable is set).
Every gate below it opens only on an issue, a track valid bit or a write enable,
and an issue needs a request, so the lane gate is open in every cycle in which a
gate below it is. Its enable comes from flops or a few gates behind them, and it
sees its clock about 260 ps before the registers at the slow corner, which leaves
it most of the period. At idle the ungated tree reaches one lane gate in place of
36. Staged fields that are read only with
their event's registered copy (the register file's write data and cycle count, and
the finished-block and commit fields of the store, the sequencer and the working
queue) load through a gate on that event. Apply's issue window stands still while
no slot holds a block, because it selects the operand multiplexers over every slot's
buffered columns, and a slot's first issue takes no partial sum. The lanes add operand
isolation as described above. The pass-through flops and the synchronisers are never gated.

Standard-cell power is measured on the final netlist from three testbench runs.
The sustained ``workload`` run is full load, and it runs apply and setup together
so that full load includes the inverter's activity. The ``idle`` run keeps a
system active with no stream traffic, and the ``quarter`` run is the workload
slowed to a quarter of its rate: residual beats and result acceptance at a quarter
of apply's full rate, and the next system's blocks offered over CSR at a quarter of
the block rate at which the workload's setup takes them in. A CSR stream merely
offered a quarter of the time would keep the inverter busier than at full load,
because an 8x8 block needs about ten CSR beats but hundreds of inverter cycles,
while at full load the inverter gets only apply's idle lane cycles. The pass-through flops and their own clock
buffers are left out of all three figures. SLVT cells are used only on paths that
need them, because their leakage counts against the idle ratio.


Units
=====

Each unit is one module in ``rtl/NAME.sv``. The registers are counted in the flat
synthesis of commit ``cfc3923`` at four lanes. Flat synthesis does not keep the
names of logic cells, so the cell counts come from synthesizing each unit alone at
the slow corner and 1,176 ps. They add up to about the flat figure of 42,187 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - module
     - function
     - registers
     - cells (unit alone)
   * - ``bjp_lanes``, ``bjp_fma``
     - ``LANES`` four-stage FMA lanes, arbiter, partial-sum files
     - 2,287
     - 18,391
   * - ``bjp_invert``, ``bjp_reciprocal``
     - Gauss-Jordan schedule, pivot search, permutation, write-out, 1/x
     - 2,824
     - 7,600
   * - ``bjp_apply``
     - residual buffer, broadcast, row-sum schedule, result buffers
     - 3,228
     - 6,124
   * - ``bjp_extract``
     - in-block test, flush, row writes with mask, commit, overflow
     - 986
     - 3,141
   * - ``bjp_inverse_store``, ``bjp_inverse_ram``
     - two pairs, pair roles, block metadata, macro registers
     - 1,014
     - 2,591
   * - ``bjp_work_queue``, ``bjp_work_ram``
     - eight slots, head and tail, write-port priority, macro registers
     - 613
     - 1,619
   * - ``bjp_pass``
     - 528 bits, two flop stages, no reset, never gated
     - 1,056
     - 1,056
   * - ``bjp_sequencer``
     - system state, pair switch, status words
     - 124
     - 565
   * - ``bjp_registers``
     - register file
     - 116
     - 366
   * - ``bjp_reg_port``
     - four-phase front end and crossing
     - 155
     - 358
   * - ``bjp_reset``, ``bjp_sync``
     - three-flop reset synchronisers, plain flop chain
     - 9
     - 9
   * - ``bjp_clock_gate``
     - wrapper of the library clock gate
     - 0
     - one cell each
   * - ``bjp``, ``bjp_pkg``
     - top level, ports, package of sizes and field positions
     - 0
     - 0

The lanes take most of the cells, about 4,600 a lane, so ``LANES`` moves the size
most. A trial synthesis at 2, 4 and 8 lanes gave 31,104, 42,187 and 66,255 cells,
and four lanes, nearest the planned 50,000 after scan, port buffers and repair, was
kept (record ``runs/lane_count.rst``). The count must divide 8 because every lane in
a cycle works on a row of the same block with one broadcast operand.


Sizes and margins
=================

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 34 18

   * - use
     - macro
     - count
     - organisation
     - size (um)
   * - working queue
     - ``fakeregfile_64x64`` (1R1W, bit mask)
     - 4
     - 64 words = 8 slots x 8 rows, macro m holds columns 2m and 2m+1
     - 8.36 x 28.0
   * - inverse store
     - ``fakeram_256x128`` (1RW)
     - 4
     - 256 words = 32 blocks x 8 columns, 128 bits = four rows of a column
     - 16.72 x 84.0

The queue's eight slots come from the macro depth of 64 words at eight rows a
block. Eight blocks let the next system's first blocks stream in while the
current setup waits for its switch. The store's 256 words hold one system
of 32 blocks per pair, and two pairs give one system in use and one being set up.

Both macros have only a typical Liberty view. They are timed with a 10% derate,
which makes the 218 ps clock-to-output 240 ps, with 50 ps setup and hold at all
corners. Timing figures that rest on these views are estimates.

Inversion cycle budget
----------------------

An 8x8 block must invert in at most 400 ``core_clk`` cycles at four lanes without
apply contention. The figure ``invert_block_cycles`` counts from the block's first
queue read to its last inverse-store write. We redo the budget of the
architecture plan with the latencies of this specification (queue read 3, FMA 4,
reciprocal at most 16) and with both spare cycles of the pivot loop used. Cycle 0
of step k is the cycle in which the last candidate of column k leaves a lane.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle of a step
     - event
   * - 0
     - last candidate of column k compared into the running maximum
   * - 6
     - pivot row word available after the loop with both spare cycles, reciprocal started
   * - 22
     - reciprocal done, pivot row issued in cycles 22 and 23
   * - 26
     - first scaled pivot chunk out of the lanes, seven other rows issued in cycles 26 to 39
   * - 43
     - last result out of the lanes, which is cycle 0 of step k+1

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - first pivot search (eight reads from cycle 0, last candidate in cycle 10)
     - 10
   * - eight steps of 43 cycles
     - 344
   * - last write-back, then two halves of four row reads, three cycles of read latency and eight column-half writes
     - 32
   * - total
     - 386

The budget leaves 14 cycles of margin. It is conservative, because the reciprocal
can start from the running maximum in cycle 1 without waiting for the pivot row,
which saves five cycles a step. At two lanes the 400-cycle figure does not apply,
because every step needs twice the issues. It holds at eight lanes as well, where the
``invert`` run of ``make test-lanes`` counts 290 cycles for an 8x8 block.

Pivot loop
----------

The last element of a new pivot column must reach the pivot row's first word,
registered out of the working macros, within six cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - 0
     - element on the lane output, compare and select into the running maximum
   * - 1
     - pivot row read requested, registered beside the working macros
   * - 2
     - macro read
   * - 3
     - read data registered
   * - 4
     - pivot row word at the reciprocal and the lanes
   * - 5, 6
     - spare, for merging a write-back of the pivot row that is still in flight

The spare cycles are needed when the pivot row's second chunk leaves the lanes in
cycle 1, because a read that reaches the macro in the same cycle as a write
returns the old data.

Apply cycles
------------

Without lane contention and with streams that do not stall, back-to-back 8x8
blocks take 64/``LANES`` cycles each in steady state, which is the figure
``apply_block_cycles``. At four lanes that is 16 cycles, with one store read every
two cycles and two blocks in flight. The four contexts issue in turn, so each
context's next issue falls four cycles after its previous one, when its
sum leaves the lane. Each slot takes 32 cycles for an 8x8 block, and every
iteration starts again in slot 0, so an iteration of B such blocks takes about
32 x ceil(B / ``APPLY_SLOTS``) cycles. The figure 64/``LANES`` holds when B is a
multiple of ``APPLY_SLOTS``. While the inverter has work the figure is 18.3 (see
Lanes and their sharing), so the ``workload`` run measures ``apply_block_cycles``
in a window in which no setup is in progress and takes power over a window in
which both run.

Port budgets
------------

Each budget is the part of the clock period left inside the block after the
external delay, 35 ps of setup uncertainty and, for an RVT flop at the slow
corner, about 35 ps of setup or 80 ps of clock-to-output. The interface
registers sit next to their pins, because the minimum external delay is 0 ps.
The table gives the 850 MHz grade; the 1 GHz grade's budgets follow in Grades.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - interface
     - edge
     - external delay (ps)
     - inside, inputs (ps)
     - inside, outputs (ps)
   * - CSR, residual and result
     - north
     - 530 in, 470 out
     - 576
     - 591
   * - pass-through
     - west in, east out
     - 645 each way
     - 461
     - 416
   * - register port (5.0 ns)
     - south
     - 2,000 each way
     - 2,930
     - 2,885
   * - scan (10 ns)
     - south
     - 30% of the period
     - 6,930
     - 6,885

Each port is driven by ``BUFx2_ASAP7_75t_R`` and each output carries 4 fF. The
clocks and resets enter on the south edge.

Pass-through
------------

The 512 data and 16 sideband bits cross from the west edge to the east edge on two
flop stages, so ``pass_out_data`` and ``pass_out_sideband`` repeat
``pass_in_data`` and ``pass_in_sideband`` two ``core_clk`` cycles later.
The stage-1 flops stand in a fenced column at the west edge (x 0 to 8 um) and the
stage-2 flops in one at the east edge (x 192.9 to 200.9 um), both over y 5 to
65 um, so that each edge segment keeps its whole port budget and the cycle between
the stages takes the crossing. A fence is closed to every other cell, so the
hold cells and buffers of the pass nets stand just inside the fences.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - segment
     - length (um)
     - time available (ps)
   * - west pin to stage 1
     - at most 8, plus the way to hold cells outside the fence
     - 461 (381 at 1 GHz)
   * - stage 1 to stage 2
     - about 185
     - one cycle, about 1,026 (850 at 1 GHz)
   * - stage 2 to east pin
     - at most 8
     - 416 (336 at 1 GHz)

The pins alternate between M4 and M6 over 60 um of each side edge (y 5 to 65).
At two-track spacing the 264 pins on M4 need 25.3 um (pitch 48 nm) and the 264
on M6 need 33.8 um (pitch 64 nm). Over the macro field M4 and M2 are blocked, so
only M6 carries the bus, and its 528 nets take 56% of the 937 M6 tracks in the
60 um band before the pads of the macro grid's stacks are counted. Those pads took
a further share of M6 over the store, where the store's wires between its two pin
channels also run, and global routing overflowed there; the stacks over the store
banks are therefore thinned (see Power grid and clock).

Grades
------

The tile's next part runs at 1 GHz. Both parts take the same layout, so the block
is closed once, at 1 GHz at SS 0.63 V 100 C with hold at FF, and signed off at both
periods. The grade is one setting of the constraints (``BJP_GRADE``, ``1ghz`` or
``850mhz``), which gives the core period and the core-clock port budgets in one
place; everything else in the constraints is shared.

Every core-clock port keeps its 850 MHz share of the period, rounded to the
stricter picosecond.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - item
     - 850 MHz
     - 1 GHz
     - inside at 1 GHz, inputs (ps)
     - inside at 1 GHz, outputs (ps)
   * - core period
     - 1,176 ps
     - 1,000 ps
     -
     -
   * - CSR and residual input delay
     - 530 ps (45.1%)
     - 451 ps
     - 479
     -
   * - result output delay
     - 470 ps (40.0%)
     - 400 ps
     -
     - 485
   * - pass-through, each way
     - 645 ps (54.8%)
     - 549 ps
     - 381
     - 336
   * - uncertainty, setup and hold
     - 35 and 8 ps
     - 35 and 8 ps
     -
     -
   * - register port, 200 MHz
     - 2.0 ns
     - 2.0 ns
     - 2,930
     - 2,885
   * - scan ports in functional mode
     - 352.8 ps (30%)
     - 300 ps (30%)
     - 630
     - 585
   * - scan shift, 100 MHz
     - 30% of the period
     - 30% of the period
     - 6,930
     - 6,885
   * - SRAM power for the drop
     - 3.0 mW a macro
     - 3.53 mW a macro
     -
     -

The inside figures take 35 ps of setup and 80 ps of clock-to-output as in Port
budgets. The scan flops that stand at the ports are slower at the slow corner (up to
about 145 ps from clock to QN and 52 ps of setup in the first trial's reports), which
the sign-off timing counts in full.

Unchanged between the grades, and so unchanged for the tile: the die, the core
inset, every signal pin and the supply pins, the supply contract, the
pass-through's two stages, and every cycle count seen at a port (the pivot
column's six-cycle loop, inversion of an 8x8 block in at most 400 cycles at four
lanes, apply in 64/``LANES`` cycles a block). The register clock and scan shift
keep their periods. The netlist, GDS, timing models, constraints, power figures
and the clock insertion delays that the tile balances against are new.

Threshold voltages. Flops are RVT scan flops, which repair may size to LVT on a few
late paths; the clock tree is built of LVT buffers and most clock gates end as LVT
after repair, as in 1.2; logic is RVT or LVT as synthesis and repair choose. SLVT is
used only where a path needs it: the flow prints the cells of each flavour after
every stage that can change flavours (synthesis, detailed placement, the tree's
repair, global route's repair, the ECO stage, fill) and stops a stage whose SLVT
share passes 35% of cells. A trial that allowed SLVT everywhere gained nothing at
global route and about 16 ps of setup after detailed routing, for about 7% SLVT
cells, while RVT and LVT alone close 1 GHz, so the layout has no SLVT cell. LVT
costs leakage, which counts against the idle ratio; the ratios are measured at both
grades.

Power at 1 GHz. The testbench takes the core period as ``+period_ns``, so the
1 GHz grade's bench runs at 1.0 ns and its activity, the power of its three runs
(full load, idle and quarter rate, as in Clock gating and power) and their ratios
are those of 1 GHz. The same runs at 1.176 ns give the 850 MHz figures, on the
same netlist. The static drop analysis takes each SRAM at 3.53 mW at 1 GHz.

Floorplan
=========

Outline
-------

The outline is 1.6 wide to 1 high, with the long axis west to east, sized for a
starting utilisation of 54% with the macros counted. The floorplan script computes
it from the synthesized netlist, counting every flop at the area of its scan twin
because the swap follows right after the floorplan. It is frozen at RTL freeze.
The figures below are those of commit ``cfc3923``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - standard cells with scan twins, from synthesis
     - 7,036 um2
   * - macros, 4 x 234.1 + 4 x 1,404.5
     - 6,554 um2
   * - core area, (7,036 + 6,554) / 0.54
     - 25,167 um2
   * - height, sqrt(25,167 / 1.6), rounded up to 465 rows of 0.27 um
     - 125.55 um
   * - width, 1.6 x height on the 0.054 um site grid
     - 200.93 um

The core is one row smaller than the die at the north and south edges (463 rows,
y 0.27 to 125.28 um, 25,119 um2), so that the rails of its first and last rows, the via
stacks on them and the cells' shapes over those rows stay inside the die. The strips
of 0.27 um that this leaves hold no rows. The west and east edges of the core are those
of the die. The inverse-store macros are 84 um tall, so the north row keeps 41 um for
the lanes and apply.

Placement
---------

::

     north:  CSR pins (x 0-86)              residual and result pins (x 114-201)
   +------------------------------------------------------------------------+
   | queue 0, 1   | CSR input registers, lanes, apply, x and result buffers  |  y 84-125.3
   | (y 97-125.3) |                                                          |
   |--------------+-------------------------------------------+-------------|
   | extractor,   | inverse store, y 0.3-84.3                 | inverter,   |
   | sequencer    | [M0 | channel | M1]  [M2 | channel | M3]  | reciprocal, |
   |              |      pair 0                pair 1         | transpose,  |
   |--------------| pass-through on M6 over the macros        | store       |
   | pass stage 1 | (y 5-65)                                  | control,    |
   | register     |                                           | pass        |
   | port, CDC    |                                           | stage 2     |
   | queue 2, 3   |                                           |             |
   | (y 0.3-28.3) |                                           |             |
   +------------------------------------------------------------------------+
    south: register port, scan, clocks and resets

The inverse store stands on the core's south edge in the middle of the block,
18 nm above it, where its pins meet the M4 tracks. Its
macros are 84 um tall, two thirds of the height, and block M1 to M4 only. All
their signal pins lie on one long edge on M4, so they stand upright and are never
turned. Each pair's two macros face one shared 15 um pin channel, the west macro
in MY (pins facing east) and the east macro in R0 (pins facing west). The
working-queue macros stand in the west column beside the field as two facing
pairs, macros 2 and 3 on the core's south edge and macros 0 and 1 on its north edge
(within one M4 track), each pair around its own 6 um pin channel. A queue macro draws more
current per area than any other part of the block (3.6 mW, about 5.1 mA, at full
load with its clocks gated, its own power and the 3 mW for IR analysis, in
8.4 x 28 um), and the grid is fed only at the die edges, so each pair stands at an
edge of its own and no strap carries the current of two queue macros (see Power
grid and clock). The extractor reaches both pairs from the west column and the
north row's west end. The inverter, in the east column, reaches them over 110 to
190 um. Those paths are timed at the slow corner like any other, and the cycle
counts of the inversion budget are fixed by the RTL's registers, not by the
distance. The queue's read data goes to the lanes, which sit beside the north
pair. The lanes sit in the north row directly above the macro
field, so the lane-to-bank wires run down on M5 and M7 into a pin channel.

Regions
-------

The regions follow the inverse-store macros, which the floorplan script finds by
query: the north row lies above them, the macro field spans them, and the west and
east columns lie beside them. The first synthesis gave about 6,000 um2 of standard
cells (12,554 um2 with the macros) at four lanes, against the plan's 8,500 um2, so
the outline came out at 200.93 x 125.55 um instead of 211 x 132 um. The densities
below are the area of standard cells in each region (taps, clock-tree and hold
buffers included, fill and decaps not) over the area of its rows, after detailed
placement and in the final layout. No region may start above 60%, because the clock
tree, hold buffers and repair add 7 to 16 points.

.. list-table::
   :header-rows: 1
   :widths: 13 18 33 9 9 9 9

   * - region
     - place (um)
     - contents
     - rows (um2)
     - placed cells (um2)
     - placed
     - final
   * - north row
     - x 0-200.9, y 84.3-125.3
     - lanes, apply, stream port registers, queue macros 0 and 1 (468 um2, on the north core edge at the west end)
     - 7,310
     - 3,868
     - 52.9%
     - 55.2%
   * - macro field
     - x 50.0-150.9, y 0.3-84.3
     - inverse store, two 15 um pin channels
     - 1,837
     - 1,065
     - 57.9%
     - 61.3%
   * - west column
     - x 0-50.0, y 0.3-84.3
     - extractor, queue macros 2 and 3 (468 um2, on the south core edge), pass stage 1, register port, crossing, sequencer
     - 3,279
     - 1,451
     - 44.2%
     - 47.5%
   * - east column
     - x 150.9-200.9, y 0.3-84.3
     - inverter, reciprocal, transpose buffer, store control, pass stage 2
     - 4,033
     - 1,353
     - 33.5%
     - 33.2%

The figures are those of the layout of release 1.2 (the clean sign-off run of
commit ``1aca527``), measured by
``scripts/region_density.py`` (``make report-region-density``). The macro field's
density is that of its two pin channels, where the store's address and data
registers sit beside the macros. The 4 um gap between the pairs is all halo and
holds no rows. The field ends above 60% once the clock tree, hold buffers and
repair are in, and it still routed without a violation.

Power grid and clock
--------------------

Signals route on M1 to M7. Power uses the M1 rails with M2 followpins and M9 straps,
2.0 um wide every 6.0 um for each net (centres of VDD from x 3.5 um, of VSS from x 6.5 um), with
via stacks down to the rails at each crossing and onto the macros' M4 supply pins.
Static IR drop must stay within 3% per rail, with 3 mW (3.53 mW at 1 GHz) for each of the eight SRAM
macros. The tile feeds the block only at the ends of its straps on the die edges.

The drop budget at full load is set by the working queue. Its current reaches it
only along the M9 straps over it, from the die edge. With 2.0 um straps every
6.0 um, an 8.36 um macro lies under one strap of one net and under one or two of
the other, and stacks land only where a strap covers the macro's M4 supply pins by
about the width of a stack's pad (1.4 um). A 2.0 um strap has 0.2 ohm for each um,
and a macro's current leaves it spread over the macro's 28 um, so a macro on one
strap, flush with the edge, drops about I x 0.2 x 28 / 2 along it, 2.8 mV for each
mA, plus its stacks (about 20 ohm each, the single V5 cut dominating, some 18 in
parallel per strap).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - arrangement (estimate on the placed layout, own solver)
     - queue macro
     - worst drop
     - sign-off
     - record
   * - pairs stacked at the south edge, clocks free
     - 7.7 mW, 11 mA
     - 10.4%
     - 8.0% / 8.1%
     - grid trial t1
   * - one pair at each edge, clocks free
     - 7.7 mW, 11 mA
     - 5.1%
     - not run
     - grid trial t3
   * - one pair at each edge, macros aligned for two straps of one net
     - 7.7 mW, 11 mA
     - 5.5% to 5.7%
     - not run
     - grid trials t4, t5
   * - one pair at each edge, queue clocks gated
     - 3.6 mW, 5.1 mA
     - 2.3% / 2.4%
     - 1.53% / 1.56%
     - grid trials t3 (estimate) and t8 (sign-off)

Stacked pairs put two macros' current on the straps over the lower pair, and the
upper pair saw about twice the drop of a pair on its own edge. With one pair at
each edge the drop falls by half but stays near 4%, because the clock pins of the
macro model draw 4.6 mW at every edge. The queue's clocks are therefore gated by
its read and write requests (see Clock gating and power), which takes each macro
to about 3.6 mW, and sign-off reads 1.53% on VDD (10.7 mV) and 1.56% on VSS at
the north pair on the routed trial layout. Aligning the macros to the straps gained
nothing: a strap that covers a macro by less than a stack's pad lands no stacks,
so one net stays on one strap whatever the offset. The store banks, 5.5 mW each
over 84 um, drop about 10 mV, and the rows under 5 mV.

A lateral path on M8 would spread the queue's current over more straps, but a V7
must be exactly as wide as the M8 it lands on, and a long M8 edge needs 1.0 um to
every other M8 shape, so M8 bands over the macros take away the stacks under them
(grid trial t2: 18.5%), and M8 over the rows cuts the other net's rails off from
M9. The grid therefore has no M8. The own solver reads about 1.3 times sign-off's
drop on the same layout (10.4% against 8.0% on trial t1); the difference was not
traced, so its figures rank arrangements and do not replace sign-off's.

Over the inverse store the macro grid keeps one stack on each of the macros' M4
supply pins, under a different strap from pin to pin, in place of one at every
crossing of a strap with a pin. The stacks' M6 and M7 pads took a share of the
only horizontal layer over the store, which the pass-through and the store's own
wires between its channels need, and global routing overflowed there (5,286
tracks over capacity on trial t9, 800 with the thinned stacks on trial t10). Each
strap keeps a third or half of its stacks over a bank, which adds a few mV to the
bank's 8 mA path.

The core clock enters at the middle of the south edge. The macros' clock pins are
balanced early on the tree, before hold buffers are added, because their 50 ps
hold applies at all corners: each macro gets its own buffer at its pin edge, fed
from the ungated tree, and the macro's clock gates stand beside that buffer. The
other clock gates are placed with their registers, and the lane gate at the centre
of the gates it feeds. The leaves of the tree aim at a slew of 55 ps at the slow
corner. The libraries' own pace of 38 ps gave 26 ps at the typical corner, against
the clock pins' limit of 60 ps there, and it took larger and more buffers, most of
them in the ungated trunk that runs in every cycle. The tree's skew bound is 40 ps,
inside the 50 ps in which registers on port paths must stay of the mean arrival at
1 GHz. The builder keeps about 52 ps back for what legalizing and routing may add, and a
bound of 30 ps left it nothing, so it balanced every gate and ungated register exactly
with chains of delay buffers: 1,176 buffers against 927 with 40 ps, and a tree 30 ps
later.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - limit
   * - core clock
     - 1 GHz at SS, 0.63 V, 100 C, hold met at FF; the same layout signed off at 850 MHz
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - register clock
     - 200 MHz, asynchronous
   * - scan shift
     - 100 MHz, eight chains, full scan
   * - ``apply_block_cycles`` x ``LANES``
     - at most 64
   * - ``invert_block_cycles`` (8x8, four lanes)
     - at most 400
   * - idle power / full-load power
     - at most 15%, at each grade
   * - quarter-rate power / full-load power
     - at most 40%, at each grade
   * - SLVT share of cells
     - at most 35%
   * - static IR drop
     - at most 3% per rail, at 3.53 mW a macro
   * - outline
     - 1.6:1, 54% starting utilisation
