Broach-SM specification
=======================

Broach-SM is the SIMT issue and register cluster of one compute core. It
holds eight slices. Each slice keeps eight warps of 32 threads, schedules
them, collects their operands from a banked register file and sends them to
its integer lanes or to the math pipe beside it. The math pipes and the
load/store unit are neighbor blocks. Loads and stores leave through the math
pipe, and load data returns on the east edge.

The cluster issues at most one quarter-warp (8 threads) per slice and cycle,
which is 2 warp instructions per cycle for the eight slices. It must sustain
1.6 on the mixed workload of the testbench.

A warp's threads may diverge. The next group of a warp starts at the lowest
PC among its threads that are neither parked at a barrier nor exited, and
every such thread at that PC is active (the minimum-PC policy of N. Brunie,
S. Collange and G. Diamos, Simultaneous Branch and Warp Interweaving for
Sustained GPU Performance, ISCA 2012). Ports, op format, opcodes and
registers are given in Broach-SM interface.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - partition, hardened once and placed eight times
     - ``broach_slice``, instances ``u_slice0`` to ``u_slice7``
     - about 30,000 cells and 10 SRAMs
   * - top
     - ``broach_sm``
     - about 10,000 cells of its own at synthesis, 20,000 to 25,000 placed
       with its port buffers, 80 SRAMs in all
   * - functional clock
     - ``core_clk``, port of both levels
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C
   * - configuration clock
     - ``cfg_clk``, generated in the top
     - ``core_clk`` divided by 2, synchronous
   * - shift clock
     - ``scan_clk``, port of the top
     - 5.0 ns, asynchronous to ``core_clk``
   * - modes
     - ``func``, ``shift``
     - ``scan_en`` and ``test_mode`` are 1 by case analysis in ``shift``

Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock in both
modes. Cells and nets are derated by 5%, and the SRAMs, which have a typical
view only, by 10%. Figures that rest on the SRAM views are estimates.

The top muxes ``scan_clk`` onto the clock tree while ``test_mode`` is 1, so
the partition has one clock port. The partition's shift-mode constraints name
the clock on that port ``scan_clk``.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - instruction buffer and fetch
     - two entries per warp with two write ports, fetch requests, PC and
       generation check at the head
   * - scheduler and scoreboard
     - eligibility, oldest first, one quarter-warp per cycle
   * - operand collectors
     - ``NUM_COLLECTORS`` (2 to 4, default 3), each one quarter-warp op with
       three 256-bit operands
   * - bank arbiter and crossbar
     - one access per bank and cycle, write queues, a 4-to-12 crossbar into
       the collectors' operand slots
   * - register file
     - four banks of two ``sram_256x128``
   * - integer and branch lanes
     - eight 32-bit lanes, next PC at a branch
   * - math-pipe interface
     - op register under credits, result buffer of 8 entries
   * - load-return interface
     - load buffer of 4 entries
   * - convergence optimizer
     - PC memory (``sram_64x256``), master PC, active, parked and exited
       masks per warp, minimum search
   * - convergence barriers
     - barrier memory (``sram_256x32``), 16 barriers per warp
   * - thread-block barrier
     - parking, arrival and release of the warp's threads

Instruction buffer and fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each warp has two instruction-buffer entries. A fetch request is sent only
for a free entry, which it reserves, so an op from the spine is never
refused. The request carries the entry number and the warp's fetch
generation, and the op returns both. The op is written into its entry,
whatever the port or order of its arrival, and a warp's entries are read in
the order of their requests. Both ops of a cycle can be for one slice, so the
buffer has two write ports.

The generation changes only when the warp is launched. An op at the head of
the buffer whose PC differs from the warp's master PC, or whose generation
differs from the warp's, is dropped and its entry freed. Each request asks
for the PC after the warp's previous one. When a new group is chosen, the
warp requests the master PC and the PCs after it, except one that its other
entry already holds or awaits.

Scheduler and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard holds, for each warp and register, the quarter-warp rows
still to be written, one bit a row, so the count is the number of bits set.
A row's bit is set when its quarter issues with a write to the register and
cleared when the row is written into the banks, by the lanes, the math pipe
or a load. Each bank's write names one quarter of its register, so a bit
is never set twice. A register is clear when no bit is set. Loads and math results
return their rows in any order.

A warp is eligible when the op at its head has clear sources and a clear
destination, its destination is no unread source of the warp's own ops in a
collector or in the issue register, a collector is free and, for MATH, LD
and ST, a math-pipe op credit is held. Of the eligible ops, the one that
reached the head of its buffer first issues. Its quarters issue in
consecutive cycles, and quarters with no active thread are skipped.

After a control op (BNZ, BLT, JLT, EXIT, BWAIT, BSYNC) the warp issues
nothing and sends no fetch until the convergence optimizer has chosen its
next group. Its other entry may hold a prefetched op, which the PC rule then
keeps or drops.

Collector path
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle without conflict
     - work
   * - S0
     - X
     - issue register loaded
   * - S1
     - X+1
     - collector taken, bank arbitration, addresses registered at the macros
   * - S2
     - X+2
     - macro read, crossbar output registered in the collector
   * - S3
     - X+3
     - dispatch into the lane input register or the math-pipe op register,
       collector freed
   * -
     - X+4
     - lane output register, or the op on ``mp_op_valid``

A collector is held from S1 to S3, and longer when a read waits for its
bank. A quarter can issue in the cycle in which a collector dispatches. At
most one quarter is dispatched a cycle, the oldest first. Two collectors
therefore carry at most two quarter-warps in three cycles, 1.33 warp
instructions per cycle for the cluster.

The cycle model of the collectors and banks gives, with reads first, 1.21 to
1.33 warp instructions per cycle at 2 collectors, 1.75 to 2.00 at 3 and 2.00
at 4 on the mixed workload (run record Cycle model of the collectors and
banks). ``NUM_COLLECTORS`` is therefore 3 or 4. The first synthesis counted
far more cells than the plan's estimate at either setting (run record Sizing
of the partition), so the partition uses 3, the setting nearest the planned
size that sustains 1.6.

Register file and bank arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is two macros side by side. Half 0 holds threads 0 to 3 of a
quarter-warp and half 1 threads 4 to 7. The row of register ``r`` of warp
``w`` and quarter ``q`` is ``{w, q, r[4:2]}`` in bank
``(r[1:0] + w[1:0] + q) mod 4``, so the four rows of one result lie in four
banks and the map is one to one.

Each bank serves one read or one write a cycle. Reads go first, the oldest
collector first. Writes wait in a queue per bank and take a cycle in which
the bank has no read, except that a write is forced ahead of the reads when
four writes wait on that bank. The datapath never refuses a lane result, so
dispatch is held back when a lane result would find no room.

A write whose half has all threads of the write mask set is written
directly. A half with a mixed mask is read, merged and written, which takes
two bank cycles. A half with no active thread is not touched. A row counts as
written in the scoreboard when its last macro write is done.

Lanes, math pipe and load return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight lanes compute every op that writes a register except MATH and LD,
and the next PC of each thread at a control op. EXIT, BWAIT and BSYNC give
``pc + 1``. A lane result enters its bank's write queue in the cycle after
the lane output register.

MATH, LD and ST leave from the math-pipe op register, one quarter-warp a
cycle, each under an op credit. Their quarters leave on ``mp_op`` in the
order in which they issued. Math results enter the result buffer under
credit and loads enter the load buffer under the top's credit. Both are
written into the banks like lane results. The depths are given in Broach-SM
interface.

Convergence optimizer
~~~~~~~~~~~~~~~~~~~~~

The PC memory holds every thread's PC, one quarter-warp per row (row
``4 * warp + quarter``, rows 32 to 63 unused in ``func`` mode). It is
authoritative only for threads outside the active group. The active group
shares the warp's master PC, which advances by one after each op that is not
a control op.

A control op reads the PC row of a quarter only where that quarter holds a
thread outside the group, while the op issues. The lanes then write back
whole rows, new PCs for the active threads and the old PCs for the others,
so the PC memory needs no read-modify-write. A fully active branch uses the
PC port for its four row writes alone.

The minimum is folded into the write-back. As each row leaves the lanes, or
is read for a skipped quarter, its parked and exited threads are forced to
all ones, its 8-way 32-bit minimum is taken in two stages, and the result is
folded into the warp's running minimum. The 32 compares with the final
minimum give the new active mask, every eligible thread at that PC. When no
thread is eligible no fetch is sent, and a warp with no thread left is
reported done.

A release found after the rows have left the lanes, by an exit's recheck or
by the thread-block barrier, starts a scan with all four rows read once the
warp has no running group. A choice is open from the claim of its control
op (or the op's first quarter, or a scan's start) to its capture. A
thread-block release that lands while it is open, the capture cycle
included, drops the choice for a scan with all four rows read, since rows
folded before and after the release would see different parked masks.

Branch path
~~~~~~~~~~~

From a warp's last next-PC result to its next group's operands leaving the
banks takes 14 cycles without contention, against a limit of 15. Every cycle
of the block counts, slice and spine, in both directions. Only the cycles
that the decode neighbor holds the request are left out.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - B
     - last quarter's next PCs registered at the lane output, as a whole row
   * - B+1, B+2
     - row written, its minimum taken in two stages and folded in
   * - B+3
     - 32 compares, master PC and active mask registered
   * - B+4
     - fetch request registered at the slice's south edge
   * - B+5
     - mid-spine register with the fetch arbiter
   * - B+6
     - west egress register
   * - B+7
     - request on the west pins
   * - P
     - decoded op on the west pins, west ingress register
   * - P+1 to P+3
     - mid-spine register, column stop, instruction buffer written
   * - P+4 to P+6
     - S0, S1, S2, operands leave the banks

The count is (B+7 - B) + (P+6 - P) + 1 = 14. A control op in S0 in cycle X
reaches the lane output in X+4. The 14 cycles hold for branches, waits,
BSYNC and for an exit of a warp that has no convergence barrier set. An exit
with k barriers set takes up to 2k + 2 cycles more for the recheck, and a
scan with all four rows read if a barrier is released.

Ops that are not control ops issue in P+4. A control op that needs the PC
memory's port for rows outside its group, or the barrier sequencer, is
claimed from the registered buffer state and issues one cycle later, which
keeps the decoded op off the claim logic in the cycle it arrives. This adds
nothing to the 14 cycles, which start at the lane output.

Convergence barriers
~~~~~~~~~~~~~~~~~~~~

The barrier memory holds a participation mask and an arrived mask for each
warp and barrier, 8 x 16 x 2 = 256 rows of 32 bits. Each warp also has a
vector of the barriers that are set.

BSET writes the active mask as participation, clears the arrived mask and
sets the barrier's bit. BSET on a barrier that has parked threads is an
error, which sets the slice's ``cfg_error``. BWAIT reads the barrier's two
rows before it issues, and the read data is registered before the decision. Its waiting threads that participate are added to the
arrived mask and parked, and threads that do not participate continue. The
barrier is released when the arrived mask covers the participation mask
less the exited threads. A release unparks the arrived threads, those of the
wait that completes the barrier included, and clears the barrier's bit. A
BWAIT on a barrier that is not set parks no thread.

An EXIT rechecks every set barrier of its warp, two reads each, because its
threads may have been the last ones a barrier waited for. The warp chooses
its next group only after the last recheck and any release it finds. A group
chosen earlier could run on while its threads' rows in the PC memory still
held its old PC, and the release's scan would make it execute that op again.

Thread-block barrier
~~~~~~~~~~~~~~~~~~~~

BSYNC parks only the issuing group at the named thread-block barrier, and the
scan goes on with the warp's other groups. Once every thread of the warp that
has not exited is parked there, the slice sends the warp's arrival to the
top. A warp parks its threads at one thread-block barrier at a time.

A release from the top unparks the warp's threads parked at that barrier. A
warp that has no running group then starts a scan with all four rows read.
A warp that is still running a group (possible only when it is not a member
of the barrier) does not rescan, because the running group's rows in the PC
memory are stale. The unparked threads join the choice at that group's next
control op, whose scan reads every row holding a thread outside the group,
or at the scan that replaces it (Convergence optimizer). A BSYNC that takes
effect in the cycle of a release of its own barrier stays parked there.

The top releases a barrier by its 64-bit member mask, with warps that have
no thread left counted as arrived, by the rule given in Broach-SM interface,
Thread-block barrier.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - instruction spine
     - west ingress registers, a mid-spine stage and one column stop per
       slice column
   * - fetch arbiter
     - at mid-spine, merges the eight slices' requests onto the two west
       egress registers, round robin
   * - load-return crossbar
     - east skid buffers, a credit counter per slice, both ports broadcast
       along the spine with a west stage at the middle channel for columns
       0 and 1, each column stop selects its slices' rows
   * - thread-block barrier
     - 16 barriers with 64-bit arrival vectors, the ready term of each
       formed by slice column beside the column, release broadcast to
       every slice
   * - configuration registers
     - AXI4-Lite on ``cfg_clk`` at the west end, copies retimed on
       ``core_clk`` along the spine
   * - hold sequencer and memory BIST controller
     - on ``core_clk`` at the west end
   * - clock and reset
     - ``cfg_clk`` gate and divider, scan clock mux, reset synchronizers,
       reset pipeline

West path
~~~~~~~~~

The input budget of 720 ps leaves 361 ps of the first cycle after setup
uncertainty, so the ingress registers sit at the west edge. Two further
stages cross about 850 um of spine.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - P
     - op on the west pins, captured by the west ingress register
   * - P+1
     - mid-spine register
   * - P+2
     - column stop register
   * - P+3
     - written into the slice's instruction buffer
   * - P+4
     - S0, first issue

The block's share is the 4 cycles from P to P+3. A MATH op's first quarter is
on ``mpN_op_valid`` in P+8. Every ready and credit output comes from a
register near its port. Every signal between the spine and a partition is
registered at the column stop, in both directions, except the fetch request
and its ready, which run between the partition and the mid-spine arbiter.

Signals broadcast to every slice (launch, release, quiesce, the memory BIST
commands and the last stage of the reset pipeline) leave the mid-spine
register for a register of their own at each column stop, or at each
partition for ``rst_n``. These copies hold equal values, and synthesis keeps
them apart (``keep``), because merged into one register they would drive
the whole spine.

Memory BIST and hold
~~~~~~~~~~~~~~~~~~~~

Setting CTRL.HOLD first stops fetch and issue in every slice
(``cfg_quiesce``). The hold sequencer then waits until nothing is
outstanding: every slice reports ``cfg_idle``, the spine and fetch arbiter
are empty, the east skid buffers are empty and every slice's load credits are
back. Only then does it hold the slices in reset and set STATUS.HELD. Every
math-pipe credit is back at that point, so the neighbors lose none. A core
reset while HOLD is 1 returns the slices to the held state once it ends.
Clearing HOLD releases the slices, and warps must be launched again.

BIST_START is taken only while HELD is 1. The controller clears the fail
bits, broadcasts March C- commands over rows 0 to 255 on ``core_clk`` to
every SRAM of every slice at once, and each wrapper compares its own reads.
A slice registers the commands at its pins before they fan out to its
memories.
A wrapper enables its macro and comparator only for rows below its depth.
March C- takes 10 operations a row, so a run takes about 2,560 core cycles
plus the spine's latency. The 80 fail bits are then held in the top for
BIST_FAIL0 to 2, and BIST_DONE is set. Memory BIST is simulated on the final
netlist.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - wrapper
     - use
     - per slice
     - in all
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``sram_256x128``
     - register file, two per bank
     - 8
     - 64
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - ``sram_64x256``
     - thread PCs
     - 1
     - 8
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``sram_256x32``
     - convergence barrier masks
     - 1
     - 8

The macros are single-port, with no write mask. The kit's models are stubs or
OR their writes, so the project has its own simulation models. Memory BIST
covers all 80 macros, and the BIST numbering within a slice is given in
Broach-SM interface, Registers.

Clocking
--------

``core_clk`` enters at the west end of the spine. A balanced trunk with
doubled width and spacing drives the eight partition clock pins and the
spine's local trees. The spine's registers are delayed to match the
partitions' insertion delay. In each partition the SRAM clock pins are
balanced with the registers. Wide registers that load rarely (operand and
buffer registers) are clock-gated, with ``scan_en`` on the gate's test
enable.

``core_clk`` skew is at most 100 ps, measured flat over every register and
SRAM clock pin of both levels at each corner. It is shared out as follows.

.. list-table::
   :header-rows: 1

   * - share
     - skew
     - measured
   * - spread inside a partition
     - 50 ps
     - over its registers and SRAM clock pins
   * - between the partition clock pins
     - 20 ps
     - over the eight pins
   * - spine against the partitions
     - 30 ps
     - the spine's registers against the partitions' mean arrival

The shares add in the worst case, so 50 + 20 + 30 = 100 ps.

``cfg_clk`` is the output of a clock gate whose enable, from a divider flop
at the west end, toggles every core cycle. It is a generated clock on the
gate's output, and the gate's test enable passes every shift pulse. The
clock tree stage places one copy of the gate in front of each partition
column, beside that column's ``cfg_clk`` registers (the member masks among
them) and clocked from the column's stretch of the spine, and ``cfg_clk`` is
declared on every copy. The
divider's registered enable leaves the block as ``axi_phase``, so that the
AXI4-Lite master knows which ``core_clk`` edges are ``cfg_clk`` edges.
Crossings between ``cfg_clk`` and ``core_clk`` are synchronous.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` each pass a synchronizer on ``core_clk`` at
the west end. Every register resets synchronously, since the scan flops have
no asynchronous reset. The core reset reaches each partition's ``rst_n``
through a register pipeline along the spine. The pipeline is shorter than
the 16 cycles for which ``core_rst_n`` is held, so every register sees the
reset. The decode, math-pipe and load/store neighbors share ``core_rst_n``.

While both synchronized resets are asserted, the configuration registers
and the ``cfg_clk`` divider are reset and the gate is held open, so that
``cfg_clk`` runs at the core rate and the configuration registers see edges.
No AXI4-Lite access can arrive then, because the master is reset with
``cfg_rst_n``.

.. list-table::
   :header-rows: 1

   * - state
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - slices, spine, fetch arbiter, load-return crossbar and credits,
       thread-block arrivals, hold sequencer, BIST controller
     - reset
     - run on
   * - configuration registers (CTRL, LAUNCH_PC, member masks)
     - kept
     - kept
   * - AXI4-Lite channel state
     - kept
     - reset on ``cfg_clk`` edges
   * - ``cfg_clk`` divider, gate and ``axi_phase``
     - untouched
     - keep dividing by 2
   * - SRAM contents
     - kept, but warps must be launched again
     - kept

A cfg reset alone never opens the gate. With the gate open, ``cfg_clk`` would
run at 900 MHz on paths timed for 450 MHz, and a configuration register
could be corrupted in mid-write. What is seen at the ports under each reset
is given in Broach-SM interface, Clocks and resets.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 1.2:1 wide and started at 53% utilization, counted as
cells and macros over the core on the scan netlist. The floorplan script
computes the core from the synthesized netlist, so the outline follows the
logic. The plan's estimate, the size that the first synthesis gave and the
outline that routes are below.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - eight ``fakeram_256x128``, 16.72 x 84.0 each
     - 11,236
   * - one ``fakeram7_64x256``, 33.25 x 46.8
     - 1,556
   * - one ``fakeram7_256x32``, 8.36 x 42.0
     - 351
   * - cells, the plan's estimate for about 30,000 cells at 4 collectors
     - 5,500
   * - core at 53%, (13,143 + 5,500) / 0.53
     - 35,180
   * - core at 1.2:1, from the estimate
     - about 206 x 171 um
   * - cells of the first synthesis at 3 collectors, scan flops swapped in
     - 13,894
   * - core at 53% and 1.2:1, from that synthesis
     - 247.9 x 205.7 um (partition 252.2 x 210.1 um)
   * - core at 40% and 1.2:1, the outline in use
     - 285.2 x 237.1 um (partition 289.5 x 241.4 um)

At 53% the placed partition does not route on M1 to M5. Its global route
needs about 65% of the tracks on average, and the bank channels and the
crossbar north of the register file overflow (runs, Routing the
partition). At 40%, with bank channels of 18 um and routability-driven
placement, the same netlist needs 38% of the tracks and its global route
leaves a few hundred overflows after five passes, which further passes
remove. The outline is therefore the 40% one. The area grows by 32%, which
the top's outline carries as well.

The register file lies across the partition as a row of four banks. Each
bank's two macros face each other across a pin channel of 18 um, so a bank
is 2 x 16.72 + 18 = 51.4 um wide and the row 206 x 84 um. The macros are
flipped so that read data (the lower 39 um of each pin edge as drawn) leaves
north toward the collectors, while write data, address and controls enter
from the south.

A channel of 18 um has 500 vertical M3 tracks and 375 vertical M5 tracks
(pitches 36 and 48 nm), 875 in all. Its two macros have 256 read data pins,
which leave by the north mouth, and 278 write data, address and control
pins, which enter by the south mouth. At 12 um (583 tracks) each mouth
carried about half its tracks on paper, but the global route found the
channels among the most crowded places of the partition, because the pins
sit on M4 and every wire turns in the channel. The partition's M5 straps
stay out of the channels.

The row's centre lies at 46% of the core height, so its south edge is about
67 um above the core's. That leaves a north band of about 86 um, which holds
the 46.8 um PC memory in the north-east corner, and a south band of about
67 um. The barrier memory stands below the PC memory at the east end of the
row, and both face their pins west toward the logic. North of the row lie
the math-pipe registers along the edge, the collectors and crossbar, the
lanes and the convergence optimizer. South of the row lie the bank arbiter
and write-back, the spine interface, the instruction buffers, scheduler,
scoreboard and load buffer. Lane and math results cross the row on M5 over
the macros, which block only M1 to M4 (about 350 tracks a macro). The
``core_clk`` pin is at the middle of the south edge. Signals route on M1 to
M5, and the M5 straps are the supply pins.

Top outline
~~~~~~~~~~~

The partitions stand in two rows of four on either side of the spine. The
north row is placed R0 and the south row MX, so every math-pipe edge lies on
the block's edge and every south edge faces the spine. The spine is a
channel between partitions, so it is at most 12 um high, and the gaps within
a row are 10 um.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - plan
     - partitions at 53%
     - outline in use
   * - width
     - 12 um west end, four partitions, three gaps of 10 um, 12 um east end
     - about 880 um (partitions of 206 um)
     - about 1,063 um (partitions of 252.2 um)
     - 1,212.2 um (partitions of 289.5 um)
   * - height
     - 5 um north margin, partition, spine, partition, 5 um south margin
     - 364 um (partitions of 171 um)
     - about 443 um (partitions of 210.1 um)
     - 505.7 um (partitions of 241.4 um, spine 11.6 um)

The outline follows the partition's abstract, so it grew with the
partition's 40% outline. The outlines that 53% utilization gives, 252.2 x
210.1 um for the partition and about 1,063 x 443 um for the top, are the
die areas that closure aims back at.

The west end holds the ingress and egress registers, the configuration
registers, the memory BIST controller and the clock and reset cells. The
east end holds the load return's two ingress skid buffers, beside the band
of their pins, and the load return's west stage stands at the spine's
middle channel. The north and south margins hold the port buffers. The spine's long buses (about
1,200 wires) run on M6 over the partitions, which have no metal above M5.
The top routes signals on M1 to M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Bumps stand on a 50 um grid over the whole block, alternating VDD and VSS,
so each rail's bumps are 70 to 100 um apart. They are the power sources. The
top's grid has straps on M6 and M7 joined to the partitions' M5 straps, and
wide straps on M8 and M9, close to solid per rail under the bumps. The top
grid is sized from a first IR run with bump sources the size of the pad.

Static IR drop may be at most 3% on VDD and on VSS at 1.25 times the
power-virus power. Drop is linear in current, so that is 2.4% at the virus
power, which the levels share because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - path
   * - partition
     - 0.3%
     - its M5 supply pins to its cells and macros
   * - top
     - 2.1%
     - the bumps to the partitions' M5 pins
   * - both, flat, at every placement
     - 2.4%
     - the bumps to every cell

Most of the drop lies in the top, because M9 is thin and every rail's bumps
are far apart. The virus power is 0.6 to 0.8 W at the typical corner, so
the IR target is met at 0.75 to 1.0 W over 0.32 mm2 (2.3 to 3.1 W/mm2). SRAM
power for IR is 3.0 mW per ``fakeram_256x128``, 2.0 mW per
``fakeram7_64x256`` and 0.8 mW per ``fakeram7_256x32``, 214 mW in all. The
SRAM views carry about 2.5 mW of clock power each (200 mW in all), which is
reported beside that figure and never added to it unnoticed.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers. At the top
the time left for the block is the period less the budget and the 30 ps of
setup uncertainty. Counted from the clock pin instead, an insertion delay of
about 450 ps at the slow corner would take more than the time left for
``axi_phase`` and the fetch requests.

.. list-table::
   :header-rows: 1

   * - top ports
     - edge
     - clock
     - budget, in and out
     - left for the block
   * - ``inst*``, ``fetch*``
     - west
     - ``core_clk``
     - 720 ps
     - 361 ps
   * - ``axi_*`` except ``axi_phase``
     - west
     - ``cfg_clk``
     - 890 ps
     - 1,302 ps
   * - ``axi_phase``
     - west
     - ``core_clk``
     - 890 ps
     - 191 ps
   * - ``mp0_*`` to ``mp7_*``
     - north, south
     - ``core_clk``
     - 500 ps
     - 581 ps
   * - ``ld_*``
     - east
     - ``core_clk``
     - 550 ps
     - 531 ps
   * - ``scan_in``, ``scan_out``
     - west
     - ``scan_clk``, shift mode
     - 1.5 ns
     - 3.47 ns

The partition's budgets follow from the top's. For a group that reaches a
top port, the partition's budget is the top's plus the top's own wire and
buffer delay to that port. For a group that ends in a top register, it is
the top's delay between that register and the partition pin. The top's
delays are estimates at the slow corner (a register's clock to output 50 ps,
a port buffer 25 ps, a repeated M6 wire 0.5 ps per um) until the first
placement of the top replaces them.

.. list-table::
   :header-rows: 1

   * - partition ports
     - top budget
     - top's own delay, estimate
     - partition budget
   * - ``mp_*`` outputs
     - 500 ps output at ``mpN_*``
     - 30 ps, 10 um and a port buffer
     - 530 ps output
   * - ``mp_*`` inputs
     - 500 ps input at ``mpN_*``
     - 30 ps
     - 530 ps input
   * - ``op*``, ``ld_valid``, ``ld_tag``, ``ld_data``, ``tbar_release_*``,
       ``cfg_*`` inputs, ``bist_*`` inputs, ``rst_n``
     - one cycle from the column stop register
     - 90 ps, clock to output and buffers to both slices of the column
     - 200 ps input
   * - ``ld_credit``, ``tbar_arrive_*``, ``cfg_idle``, ``cfg_done``,
       ``cfg_error``, ``bist_fail``
     - one cycle to the column stop register
     - 60 ps, buffers and setup
     - 200 ps output
   * - ``fetch_valid``, ``fetch_req``
     - one cycle to the mid-spine register
     - 340 ps, up to 325 um of spine, the arbiter and setup
     - 400 ps output
   * - ``fetch_ready``
     - one cycle from the mid-spine register
     - 240 ps, clock to output and 325 um of spine
     - 300 ps input
   * - ``scan_in``, ``scan_out``
     - 1.5 ns at the top's scan pins, shift mode
     - 0.3 ns, up to 780 um of spine
     - 1.8 ns, in and out

SLVT
~~~~

At most 28% of the cells may be SLVT, counted over both levels with all
eight placements. The partition's cells, eight times over, dominate the
count, so the partition is held to 26% of its own cells and the top to 40%
of its own, which the west and spine paths need most. With 30,000 cells a
partition and 25,000 placed in the top that gives
(8 x 30,000 x 0.26 + 25,000 x 0.40) / 265,000 = 27.3%.

Scan
~~~~

The partition has 8 scan chains and the top 4 chains of its own, on 68
chains at the top's pins. The plan's chains of about 1,250 flops assumed the
30,000-cell partition. The partition holds 20,229 scan flops, so its chains
are 2,528 or 2,529 long and a load takes 12.6 us at 200 MHz. The top's own
8,317 flops make chains of about 2,080, with a lockup latch where a chain
passes from ``core_clk`` to the ``cfg_clk`` branch. Chains are stitched by
placement, shift at 200 MHz, and never end on a synchronizer's first stage.
The partition's chains are walked again by clock leaf once its tree is
built, which keeps most shift paths inside one leaf.

Integration notes
-----------------

The port budgets count from the mean clock arrival at the block's
registers, so the neighbors' port registers must be clocked at the same
time. The clock tree is built to the mean insertion delays below, measured
from the top's ``core_clk`` pin to the registers of both levels. The skew
script measures every arrival flat over both levels. On the last routed
block (sign-off run M2) the slow target is not met, and the other corners'
means were not recorded. A neighbor whose port registers are clocked more
than 30 ps from the block's mean must take the difference out of its own
side of the budget.

.. list-table::
   :header-rows: 1

   * - corner
     - target insertion delay
     - measured mean arrival, run M2
   * - slow (SS, 0.63 V, 100 C)
     - 450 ps
     - 1,676 ps at the partitions' registers, 2,158 ps at the spine's;
       not met
   * - typical (TT, 0.70 V, 25 C)
     - 300 ps
     - not measured
   * - fast (FF, 0.77 V, 0 C)
     - 220 ps
     - not recorded

The slow figure is the trunk along the spine (about 760 um to the farthest
partition pin, about 250 ps) and a partition's own tree (about 200 ps).

The decode, math-pipe and load/store neighbors must be reset by
``core_rst_n``, and the AXI4-Lite master by ``cfg_rst_n``. The master
samples and drives ``axi_*`` only on the ``core_clk`` edges that
``axi_phase`` marks. The decode neighbor answers every fetch request exactly
once, on either port and in any order. Software sets CTRL.HOLD and waits for
STATUS.HELD before memory BIST, and launches its warps again afterwards.

Verification
------------

The top's testbench drives all eight slices with models of the decode,
math-pipe, load/store and AXI4-Lite neighbors, and checks memory against the
reference model. Its runs are listed below. The review findings that each run
covers are given in Broach-SM design review.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=mixed``
     - prints ``FIGURE mixed_warp_ipc``, at least 1.6
   * - ``+test=virus``
     - every slice issuing every cycle, all threads active, the scan never
       idle, under 50,000 cycles, PC port busy fraction
   * - ``+test=divergence``
     - divergence and reconvergence, the 15-cycle and 4-cycle paths
       asserted, ops answered out of order on both ports
   * - ``+test=barriers``
     - convergence and thread-block barriers, exits inside barrier regions,
       a release swept over a non-member warp's control ops, an arrival
       in the cycle of another barrier's release, the op after a BSYNC
       answered late, with the release or the answer swept across the
       scan that follows the release, an exit's recheck that must release
       nothing while one group is parked at the barrier and another still
       runs towards it
   * - ``+test=banks``
     - bank conflicts, partial writes, write bursts, a write to the
       register of a one-quarter op still in the issue register
   * - ``+test=loads``
     - load rows out of order and split over both east ports
   * - ``+test=credits``
     - credit and ready back-pressure on every port
   * - ``+test=core_reset``, ``+test=cfg_reset``
     - each reset alone in mid-traffic, an access in the first cycle after
       it, a LAUNCH written during a core reset alone
   * - ``+test=axi``
     - every register, ``SLVERR``, a read and write meeting on one register,
       DONE read right after a LAUNCH's response
   * - ``+test=relaunch``
     - the exit recheck case (a release found by an exit's recheck), random
       operands through every integer op, LAUNCH writes into running warps,
       among them while a wait is decided and while a control op's last PC
       row is written, and a program that runs across PC 0x0800_0000
   * - ``+test=bist``
     - hold in mid-traffic, memory BIST over all 80 SRAMs, then one fault
       each in a PC memory, a barrier memory and a register-file macro, each
       failing that memory alone

RTL freeze
----------

The RTL of both levels is frozen at revision 38c908d, with line and branch
coverage at 100%, the partition's first pass through routing and a whole
sign-off run of it, and the top's first pass through global routing. From
then on, every RTL change must carry its reason from a report, a review
finding or a failing test, named in its commit. The partition's first
routed netlist was synthesized just before that revision, from RTL that
differs only in the scoreboard's reset behaviour (a four-state difference,
which the sign-off tool's two-state proof of the netlist against the RTL
does not see).

Changes after the freeze:

- The partition's assertions wait for a reset to have acted. Each module
  that checks its invariants holds a register, ``reset_seen``, that starts
  low in simulation and is set while ``rst_n`` is low, and checks only
  while it is set and ``rst_n`` is high. Reason: the top's gate-level
  simulation in its first whole sign-off run failed every run, since
  simulation starts with every register at random, the top's reset
  pipeline then gives the partitions ``rst_n`` high for the cycles before
  the first reset comes down it, and the assertions judged that state.
  Synthesis ignores assertions, so the registers have no load and are
  removed, and the design's function is unchanged; the synthesized
  netlist's structure still changes, since the mapper sees its input in
  another order.

- The partition's assertions wait for a reset of the specification's
  length. The register of each checking module is now ``reset_cycles``,
  which counts the cycles for which ``rst_n`` has been low in a row and
  stops at 16; the checks run while it stands at 16 and ``rst_n`` is high.
  Reason: in the top's gate-level simulation of its final netlist (whole
  sign-off run S4), every run from the first random start failed at 2 ns,
  in the instruction buffer of ``u_slice1``. That is before the reset,
  held at the pins from time zero, can pass the synchronizer and the reset
  pipeline, whose registers start at random: a low bit among them set
  ``reset_seen``, and the spine's registers, not yet reset, wrote into the
  buffer (inferred from the time of the failure; no waveform was drawn).
  With the change, all 24 gate-level runs of the top pass on the same
  netlist. The function is unchanged, as with the previous change.

- The thread-block barrier forms its ready term by slice column. For each
  barrier, the term over the 64 warps (arrived, done or not a member) is
  now the AND of four partial terms, one a column (the warps of slices c
  and c + 4), held as a kept net, ``column_ready``, so that synthesis
  leaves them as they are written; the top's floorplan fences each
  column's part, with its member bits, on the spine in front of that
  column. Reason: on the top's routed database of run M2 (global route G5),
  2,469 signal nets cross the middle of the spine, against the plan's
  1,200, and about 970 of them are the barrier's 1,024-term ready cone and
  its member registers, which placement packed at mid-spine; the same cone
  is the top's worst setup path in whole sign-off run S4 (``ready_q[7]``,
  -2,363.3 ps). The function and the cycle timing are unchanged: the
  release is the same AND, registered in ``ready_q`` as before.

- The AXI4-Lite read of a member mask samples the masks one ``cfg_clk``
  cycle after the read is accepted, from a registered word number, and
  its response comes one cycle later. A member write takes effect at the
  ``cfg_clk`` edge at which ``axi_bvalid`` rises, as every write does, and
  reaches the thread-block barrier one cycle later (Broach-SM interface,
  AXI4-Lite). Reason: with the member registers
  fenced in front of their columns, the read mux spans about 1,000 um of
  the spine, and in placement run T6 the path from ``axi_araddr`` (890 ps
  of input delay) through it to ``axi_rdata`` missed setup by 196.9 ps.

- The load return's idle flag is registered in the load return before it
  joins the hold control's idle term. Reason: with the load return's east
  ingress fenced into the east end beside its pins (placement run T9), the
  path from the east skid buffers' valid registers through the idle term
  to ``hold_slices`` at the west end crosses the whole spine and missed
  setup by 128.6 ps. Under HOLD the idle term can only rise, since fetch
  and issue are stopped and every slice's own idle already reaches the
  hold control three registers late, so the flag's extra cycle only delays
  STATUS.HELD by one cycle.

- The load return broadcasts each port's entries from its broadcast stage
  straight to the column stops of columns 2 and 3, and through a west
  stage at the middle channel to those of columns 0 and 1, whose loads
  therefore reach their slices one cycle later. Reason: with the broadcast
  stage fenced at the middle channel (global route G9), its 554 entries
  ran from the east end to the middle and back out to the east columns,
  and 59% of a sample of 600 nets in G10's vertical overflow beside the
  spine were the load return's skid heads and broadcast entries. Left
  free (G8), the broadcast stage stood at the east end, and the column
  stops of column 0 then missed setup by 131.9 ps after the tree (run C9).
  Credits are taken when an entry leaves the skid buffer and come back
  from the slice as before, so the extra cycle only lengthens the credit
  loop of the west columns, and rows of one slice keep their order. On
  the same flow, global route G11 leaves 42,475 overflows against G10's
  97,657.

- The partition registers its six BIST command inputs (``bist_active``,
  ``bist_addr``, ``bist_write``, ``bist_read``, ``bist_data`` and
  ``bist_clear``) at its pins, and its memories take the registered
  copies. Reason: in the partition's whole sign-off run S3 and after its
  clock tree (C5) the worst setup paths ran from ``bist_active``, whose
  input delay of 350 ps leaves the rest of the cycle for its fan-out to
  the write data muxes of every SRAM (-219.7 ps at SS in S3, -45.5 ps
  after C5's repair), and on C5's placement every other path to the
  SRAMs' write data met setup by 159 ps or more.
  Every command moves by the same cycle, so a memory sees the same
  sequence, and its fail bit settles one cycle later, well inside the
  controller's 31-cycle drain before BIST_DONE.

- A thread-block release that lands while a warp's choice is open drops
  the choice for a scan with all four rows read, and a BSYNC that takes
  effect in the cycle of a release of its own barrier stays parked
  (Convergence optimizer, Thread-block barrier). Reason: failing test. A
  warp that is no member of the barrier split the released threads over
  two groups when the release met its control op's fold, and lost them
  and hung when the release met the capture or the warp's own BSYNC; the
  release sweep of ``+test=barriers`` fails without the change.

- A LAUNCH is answered once its warps have started and show in DONE0 and
  DONE1, and a LAUNCH written during a core reset, or while the slices
  stay held for BIST, starts its warps once the slices run again
  (Broach-SM interface, Registers). Reason: failing tests. A LAUNCH written
  during a core reset alone was answered OKAY and lost, and reads of DONE0
  accepted up to 10 core cycles after a LAUNCH's response still showed
  some launched warps as done;
  ``+test=core_reset`` and ``+test=axi`` fail without the change.

- A head entry of the instruction buffer whose live bit a capture sets in
  the same cycle is not dropped, and its op issues as the warp's next op
  (Instruction buffer and fetch, Convergence optimizer). An entry's live bit
  is set when its request is sent, and each capture writes it for the warp's
  prefetch entry: set when the capture takes that entry as its prefetch hit,
  and cleared otherwise, as when the capture finds no eligible thread. A
  full head entry that is not live is dropped by the PC rule. Reason:
  failing test. The op after a BSYNC, answered late by the decode neighbor,
  was dropped when the scan after a thread-block release took it as the next
  op: the buffer freed the entry in the cycle of the capture while the fetch
  unit counted the op as present, so the op at the master PC was never
  requested again and the scheduler granted the op after it. The late-answer
  case of ``+test=barriers`` (the op after a BSYNC answered late, with the
  release or the answer swept across the scan that follows the release)
  fails without the change.
