Broach-SM design review
=======================

The plan was reviewed before design work, from the requirements and the plan
alone, and the revised plan was reviewed again. Each row gives a failing
case, its severity, the fix now in Broach-SM specification, and the run
that covers it. Runs named ``+test=`` are runs of the top's testbench. The
status gives what has run: the bench on RTL at every landing, the cycle
model, and the partition's placement. A row stays open until every run it
names has passed.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A younger op of a warp writes r9 while an older op of the same warp
       (``fma r12, r1, r5, r9``) still waits in a collector to read it,
       for example behind a load burst on r9's bank, and reads the new value.
     - serious
     - A warp does not issue an op whose destination is an unread source of
       one of its own ops in a collector or in the issue register.
     - ``+test=banks`` with that sequence against the reference model, and an
       assertion in every run that no write is granted to a row that an
       older collector of the same warp has still to read
     - ``+test=banks`` passes on RTL; the assertion is in the datapath and did not fire
   * - R2
     - A load's four rows return in any order over both east ports. One
       pending bit per register lets a dependent op read stale rows, and a
       late row overwrites a newer write.
     - serious
     - A count of rows still to be written per warp and register, for loads
       and math results alike.
     - ``+test=loads``, rows reversed and split over both ports with one
       port stalled, then a dependent read and a dependent write
     - ``+test=loads`` passes on RTL
   * - R3
     - The 15-cycle path was counted without the spine and the fetch. With
       them it took 18 cycles or more.
     - serious
     - Every cycle of the block counts in both directions, and the minimum
       is folded into the write-back, which gives 14 cycles.
     - ``+test=divergence`` asserts the path on every divergent branch
       without contention, less the decode model's latency
     - ``+test=divergence`` passes on RTL with the path asserted
   * - R4
     - The fall-through op, fetched before the branch resolved, arrives and
       issues under the mask of a group at another PC, for example after a
       wait parks the first group at a join.
     - serious
     - Every op carries its PC and generation, and one whose PC is not the
       master PC at the head of the buffer is dropped.
     - ``+test=divergence``, a join whose wait parks the first group and
       then an op with a visible write, one fetch port's ready held low for
       40 cycles across a branch, and an assertion that every issued op's PC
       is its warp's master PC
     - ``+test=divergence`` and ``+test=credits`` pass on RTL; the PC assertion is in the control and did not fire
   * - R5
     - A fully active branch took 12 cycles of the single PC port, so the
       scan could not run every cycle as the power virus needs.
     - serious
     - Rows are read only for quarters that hold a thread outside the group,
       and the minimum is taken as rows are written, which leaves 4 port
       cycles.
     - ``+test=virus`` reports each slice's PC port and scan busy fractions,
       and a count of PC port conflicts that stays at zero
     - ``+test=virus`` passes on RTL and prints each slice's busy fractions
       from the program's branch rows (0.718). No conflict counter is
       built, because the specification gives no rule for two users of the
       PC port in one cycle and nothing of the port shows at the block's
       ports, which are all the testbench sees (run record Testbench run
       time and the R5 and R8 reports)
   * - R6
     - Threads excluded after the minimum let a group parked at 0x308 win
       over runnable threads at 0x800, so the new mask was empty.
     - minor
     - Parked and exited threads are forced to all ones at the minimum's
       inputs.
     - ``+test=divergence`` with that layout
     - ``+test=divergence`` passes on RTL
   * - R7
     - A barrier reused in a loop released at once, because its arrived
       mask was never cleared. Waits by non-participants and exits that
       completed a barrier left warps hung.
     - serious
     - BSET clears the arrived mask, and BSET over parked threads is an
       error. Only participating waiters arrive. Release when arrived covers
       participation less exited threads. An exit rechecks every set
       barrier.
     - ``+test=barriers``, a set and wait in a divergent loop, a wait by
       non-participants, and an early return in a convergence region
       scheduled last, each with a watchdog per warp
     - ``+test=barriers`` passes on RTL
   * - R8
     - With bank = (register + warp) mod 4, the four rows of a result fell
       in one bank, and two rows arriving together always conflicted.
     - minor
     - The quarter is added into the bank function, which keeps the map one
       to one.
     - ``+test=banks`` reports the stalls caused by write bursts
     - ``+test=banks`` passes on RTL and reports no stalls, because forced
       writes and held dispatches show at no port of the block. The cycle
       model counts forced writes that held a read, 24 in 56,000 cycles with
       the quarter in the bank function and 9,118 without (run record
       Testbench run time and the R5 and R8 reports)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - A core reset alone, with results outstanding in the math pipe, either
       takes results while in reset or loses their credits. Credits sent
       after reset reach a slice still in reset, and loads and ops fetched
       before the reset return after it.
     - serious
     - The neighbors share ``core_rst_n``, held for at least 16 cycles.
       Every credit counter resets to the far side's depth, and no ready or
       credit output rises before the last reset stage releases.
     - ``+test=core_reset`` in mid-traffic with results, loads and fetches
       outstanding, an op, a result and a load in the first cycle after
       the reset, and no counter above the far side's depth
     - ``+test=core_reset`` passes on RTL
   * - L2
     - A cfg reset alone cleared a thread-block barrier's setup at 40 of 64
       arrivals, so it never released or released 23 warps early.
     - serious
     - A cfg reset alone clears only the AXI4-Lite channel state. The
       configuration registers reset only while both resets are asserted,
       and the AXI4-Lite master is reset with ``cfg_rst_n``.
     - ``+test=cfg_reset``, a barrier of 64 members at 40 arrivals, a cfg
       reset, the other 24 arrivals, exactly one release, and a read in the
       first ``cfg_clk`` cycle after the reset
     - ``+test=cfg_reset`` passes on RTL, with one of the 64 warps done early (39 arrivals and one done member)
   * - L3
     - Reset to a closed gate by the core reset, ``cfg_clk`` had no edges and
       the configuration registers stayed unknown. Held open during a core
       reset, it ran at 900 MHz while AXI4-Lite writes went on.
     - serious
     - A core reset alone never touches the divider, ``cfg_clk`` or
       ``axi_phase``. The plan's fix (gate open during a cfg reset) failed in
       S2 and was replaced by S2's.
     - the four-state reset simulation, with both resets released together,
       cfg first and core first, and every ``axi_*`` output and
       ``axi_phase`` known from the first ``cfg_clk`` edge; an AXI4-Lite
       write during a core reset alone, read back, in ``+test=core_reset``
     - ``+test=cfg_reset`` and ``+test=core_reset`` pass on RTL; the four-state simulation is not run
   * - L4
     - A warp whose first group reached the thread-block barrier while its
       second lagged was counted as arrived, or waited for a group that
       could no longer issue. Exited warps never arrived.
     - serious
     - Only the arriving group parks, and the warp arrives once every thread
       that has not exited is parked there. Warps with no thread left count
       as arrived (see S4).
     - ``+test=barriers``, that pattern in every warp and warps that exit
       early, with a watchdog and a memory check
     - ``+test=barriers`` passes on RTL
   * - L5
     - Memory BIST started in traffic let returning results write the banks
       and fail. The 8-bit BIST address aliased on the 64-row PC memory and
       failed all eight.
     - minor
     - BIST runs only while the slices are held (see S3), and each wrapper
       enables its macro and comparator only below its depth.
     - ``+test=bist`` on the final netlist, all 80 SRAMs passing, and a
       fault in row 40 of one PC memory failing that memory alone
     - ``+test=bist`` passes on RTL; not run on a netlist

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - With the write sources north of the register-file row, the north
       mouth of a 12 um pin channel carried 512 to 534 of its 583 vertical
       tracks before any strap.
     - serious
     - The arbiter and write-back lie south of the row, reads leave north
       and writes enter south. Results cross on M5 over the macros, and the
       M5 straps stay out of the channels.
     - the partition's global route, with channel congestion under 70% in
       every gcell; the CI floorplan check holds the write-back side
     - not closed: at 12 um the placed partition's global route overflowed
       in the channels and north of the row (runs, Routing the partition,
       R0). With 18 um channels at 40% and the clock tree in, five passes
       leave 1,587 overflows, most of them on M4 at the SRAM pins and north
       of the row (R5), and the detailed route has not finished (R6)
   * - B2
     - The SRAM views' own clock power (about 200 mW) comes on top of the
       per-macro figures, the virus is nearer 0.8 W than 0.6 W, and with
       point sources 70 to 100 um apart the top's drop read 4 to 6%.
     - serious
     - IR uses the specification's SRAM power with the views' share shown.
       The drop is split 0.3% in a partition and 2.1% in the top at virus
       power, and the top grid is sized from a first IR run with
       pad-sized bump sources.
     - the IR run on the first placed top with the virus activity, point
       and pad sources both reported, and the flat check of both grids at a
       corner placement
     - estimate on the placed grids (runs, Static IR drop, I2): the SRAMs
       drawn at the specification's power, their views' 2.55 mW each
       reported beside it; flat drop at most 1.21% with pad-sized bump
       sources and 1.77% with one point a bump, at 1.25 times a virus power
       of 392 mW; not yet on routed levels with clock trees
   * - B3
     - An arbiter that gives queued writes the bank ahead of reads holds
       collectors longer. On the mixed workload the cycle model gives 1.58
       at 3 collectors when five ops in sixteen have two sources in one
       bank.
     - serious
     - Reads go first, and writes are forced only when four wait on a bank.
       The cycle model then gives 1.75 to 2.00 at 3 collectors and 2.00 at
       4. ``NUM_COLLECTORS`` is chosen from 3 and 4 at the first synthesis.
     - the cycle model at 2, 3 and 4 collectors, then ``+test=mixed``
       printing ``FIGURE mixed_warp_ipc``
     - cycle model run; ``+test=mixed`` gives 1.93 at three collectors
   * - B4
     - A 30 um spine is a 30 um channel between the two rows, against the
       12 um limit.
     - serious
     - The spine is at most 12 um high, its buses run on M6 over the
       partitions, and the die is about 880 x 364 um.
     - the channel-width script over every gap between partitions, the
       spine included
     - not run
   * - B5
     - The PC memory did not fit the north band of a centred row. The top's
       9,700 port buffers were not counted. The skew limit was not shared
       out. Both ops of a cycle can be for one slice. Configuration and BIST
       paths crossed the spine untimed.
     - minor
     - The row moves south with the small SRAMs at a north corner. The top
       is planned at 20,000 to 25,000 placed cells. Skew is shared as 50,
       20 and 30 ps. The instruction buffer has two write ports, and
       configuration and BIST signals are retimed on ``core_clk`` along the
       spine.
     - the CI floorplan check, the top's first synthesis and placement
       counts, the skew script, and the 4-cycle assertion with two ops for
       one slice in a cycle in ``+test=divergence``
     - floorplan check and first counts run (run record Sizing of the partition); skew script not run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A warp has all 16 convergence barriers set, and group A exits. Its
       scan chooses group B at PC 100 while the recheck (32 reads) goes on.
       B runs PC 100, then barrier 15 is found complete, and the release's
       scan reads rows that still hold 100, so B runs it again.
     - serious
     - After an exit the next group is chosen only once every set barrier
       has been rechecked and any release applied. A thread-block release
       to a warp that is still running a group only unparks its threads.
     - ``+test=relaunch`` runs the exit recheck case: an exit with all 16
       barriers set that completes the last one, followed by an op whose
       repetition changes memory
     - ``+test=relaunch`` (the exit recheck case) passes on RTL
   * - S2
     - A cfg reset alone held the ``cfg_clk`` gate open, so configuration
       registers timed for 450 MHz saw 900 MHz edges and could be corrupted
       in mid-write.
     - serious
     - The divider is reset and its gate held open only while both resets
       are asserted. During a cfg reset alone ``cfg_clk`` keeps dividing by
       2.
     - ``+test=cfg_reset``, ``axi_phase`` toggling throughout the reset and
       every configuration register read back unchanged; the four-state
       reset simulation
     - ``+test=cfg_reset`` passes on RTL; the four-state simulation is not run
   * - S3
     - Resetting the slices for memory BIST while the math pipe and the
       load/store unit still held results, loads or credits for them lost
       those credits, since the neighbors are not reset.
     - serious
     - CTRL.HOLD first stops fetch and issue, waits until nothing is
       outstanding and only then holds the slices in reset. BIST_START is
       taken only while STATUS.HELD is 1.
     - ``+test=bist``, HOLD set with loads and math results outstanding,
       then BIST, HOLD cleared and warps launched again to completion with
       every credit counter at its depth
     - ``+test=bist`` passes on RTL
   * - S4
     - With an expected count per barrier, a warp that exited counted as
       arrived, but nothing said at which barrier, so it was counted at
       none or at every one.
     - serious
     - Each barrier has a 64-bit member mask, and a warp with no thread
       left counts as arrived at the barriers it is a member of.
     - ``+test=barriers``, warps exiting before and after the others reach
       two barriers with different members
     - ``+test=barriers`` passes on RTL
   * - S5
     - The two west ports answer independently, so a warp's op for PC M+1
       can arrive before the op for M. Dropped by the PC rule, it was never
       fetched again and the warp hung.
     - serious
     - The entry number travels with the request and the op, and a warp's
       entries are read in request order.
     - ``+test=divergence``, the decode model answering a warp's two
       requests in reverse order on the two ports, with a watchdog
     - ``+test=divergence`` passes on RTL
   * - S6
     - Counted from the clock pin, the west outputs left no room for clock
       insertion delay (361 ps for ``fetch_*`` and 191 ps for ``axi_phase``,
       against about 450 ps of insertion).
     - serious
     - Budgets count from the mean clock arrival at the registers. The
       integration notes state the insertion delay, per corner, that the
       neighbors' clocks must match.
     - sign-off timing of the top at every corner, and the skew script
     - fails on run M2: the mean arrival at SS is 1,676 ps at the
       partitions' registers and 2,158 ps at the spine's, against 450 ps,
       and flat timing misses setup by 2,363.3 ps at SS and hold by
       1,405.8 ps at FF; the constraints count budgets from the mean
       arrival
