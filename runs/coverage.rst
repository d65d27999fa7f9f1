Testbench coverage and the bench's known weaknesses
===================================================

Coverage is judged by ``signoff run signoff/broach_sm.toml --only
lock,design,bench,coverage`` over the twelve runs of the top's testbench on
RTL. Line and branch coverage is summed over all runs, every instance of a
module counts as one, and ``coverage/uncovered.txt`` lists what no run
reached. The bar is 90% of lines and 90% of branches. The partition is tested
where it stands, so ``signoff/broach_slice.toml`` judges the same runs over
the slice's modules alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top, lines
     - 99.45% (1,446 of 1,454)
     - 100% (1,458 of 1,458)
   * - top, branches
     - 98.81% (662 of 670)
     - 100% (674 of 674)
   * - partition, lines and branches
     - not run
     - 100% (1,053 of 1,053) and 100% (526 of 526)
   * - simulated core cycles, twelve runs
     - 93,594
     - 105,945
   * - CPU time of the twelve runs, as reported
     - 56.0 s
     - 47.7 s
   * - mutants caught, all modules and control logic
     - 26 of 30 and 16 of 20 (commit d55af43)
     - 27 of 30 and 17 of 20

Before is the run on commit 55942af, after is commit a28ad1f (the partition
on 22bd9b8), all with -j 2 on a shared machine and with the working tree's
RTL of the day. The line and branch counts moved with RTL edits made in
between. The CPU time depends on the machine's load more than on the bench
(the same binaries varied by 30% from one hour to the next), so the
simulated cycles are the fair comparison. The new stimulus adds 13.2% of
cycles, most of it in the relaunch run (the ``alu`` chain four times under
the lag) and the bist run (a fourth pass and a second hold). Both CPU figures
are over the 40 s that the command advises for the sum of the runs, at loads
of 7 to 10 on 15 cores. Scaled from the README's 34.7 s,
measured on a quieter machine, the runs would take about 39.3 s, which was
not measured.

About a third of the simulation time goes into the SRAM models' bench fault
hook, which compares every macro's instance name with the fault's on every
evaluation. A private build without the hook ran the mixed run in 1.56 s
instead of 2.19 s and the virus in 4.46 s instead of 7.14 s. The models are
not part of the testbench, so the hook was left as it is.

The coverage bar was met before this work. No run reached these places::

    rtl/common/clock_mux.v:8             cond_then  assign clk_out = select ? clk1 : clk0;
    rtl/slice/slice_barriers.v:197       cond_then  data_tag <= aborted ? NONE : access_tag;
    rtl/slice/slice_barriers.v:200       cond_then  read_tag <= aborted ? NONE : data_tag;
    rtl/slice/slice_barriers.v:207       if         if ((read_tag == SET_CHECK) & was_set & (|read_data)) begin
    rtl/slice/slice_barriers.v:215       elsif      if (aborted) begin
    rtl/slice/slice_convergence.v:951    elsif      if (check_here & held[w] & ~recheck_released) begin
    rtl/slice/slice_convergence.v:953    if         end else if (late_capture & (late_warp == WARP)) begin
    rtl/top/config_registers.v:217       cond_else  axi_rdata <= read_aligned ? read_value : 32'd0;

Every one of them can be reached from the ports, so there is no
``[[coverage.exclude]]`` entry in either configuration. After the changes
below, ``uncovered.txt`` is empty at both levels.

Added stimulus and checks
-------------------------

Every expected value comes from Broach-SM interface and Broach-SM
specification, or from the reference model through the generated cases.

**Fetch PC outside the program.** The decode model answered a request from
the program image by the PC's low 12 bits, so a fetch PC with a wrong upper
bit got the right op under the wrong PC, and the warp later recovered. A
request is always for a warp's master PC or the op after it (Broach-SM
specification, Instruction buffer and fetch), so every case now gives its
image base in ``config.hex`` (line 36), the generator keeps every op at least
two PCs below the end of the image, the reference model refuses to execute outside
it, and the decode model reports any request outside it. The check fails on
a bad input: ``high_pc`` with its base moved up by 0x1000 gives
``request slice 0 warp 7 for pc 07ffffe0, outside the program image from
08000fc0``. A fetch-PC increment with a wrong carry into bit 28, built
privately, now fails the relaunch run at the first request across
0x0800_0000.

**Scoreboard row that lands last.** Math results returned their four rows
close together, so a scoreboard that forgot one row of a register was seldom
caught. The math-pipe model's ``+mp_lag=N`` holds back one row of every
result by N cycles, the row of quarter (slice + warp + dst + n) mod 4 for the
n-th result of that warp and register, so repeated writes take every quarter
in turn. The ``alu`` case now runs its chain of MATH ops four times, each op
writing a register that the next op reads in all four quarters, so in every
slice every quarter row of every warp's registers lands last once. The
relaunch run uses ``+mp_lag=24``. Private mutants that never set one row's
bit fail with it (warp 1 register 5 quarter 1, warp 6 register 8 quarter 3,
and warp 6 register 7 quarter 1 of slice 1 alone). The first passed the
relaunch run without the lag, and the second with a lag of 12.

**Issue stop under HOLD.** Ops that were at their heads when HOLD arrived
issued within the 32 cycles that the bench allows after the write, so a
slice that ignored ``cfg_quiesce`` in the scheduler was not seen. The bist
run now stops the eight math pipes just after loads leave three slices,
writes HOLD once six or more slices have no op credit left, and restarts the
pipes 64 cycles later. An op issued after that shows on ``mpN_op_valid``
beyond the limit, as a private mutant without the scheduler's stop in every
slice does (74 cycles after the write). The mutant run after 22bd9b8 showed
that this leaves warps whose head is an integer op, which no port shows: the
stop removed from warp 0 or 1 of slice 1 alone survived. The bist run
therefore holds a second time, with case ``math_chain``, where the head of
every warp is a MATH op waiting for the result of the one before while the
pipes are stopped.

**Launch during a barrier step.** No LAUNCH had met a warp's own barrier
step. Case ``exit_recheck`` now ends with an exit of lanes 0 to 7 at PC 200
while barriers 1 to 14 are set and lanes 16 to 31 still run, so its recheck
releases nothing and ends after the exit's rows are folded. The relaunch run
launches the exiting warp of the EXIT at PC 30 again 14 to 27 cycles after
the op is on the pins, which lands inside its 16-barrier recheck (four
aborts in four launches, seen with a private probe), and the warp runs the
program again from PC 0. It also launches warps 2 and 5 ten times while
warp 0 of their slice sets its first 15 barriers, which met another warp's
pending or running SET step 30 times in that probe.

**One lane lagging at BSYNC.** Case ``lone_lane``, run after ``barriers`` in
the barriers run, has thread-block barrier b shared by warp b mod 8 of four
slices. In two rounds, lane b + 16r of each member loads, computes and
stores alone while the rest of its warp waits at the barrier and then reads
that word, so every lane of the warp is once the last to arrive. The lagging
lane passes a branch before its store, where an early release would let the
others run first and read the old word.

**Memory BIST per column.** The BIST commands reach each slice column
through its own register stage, and the three fault passes sat in columns
1, 2 and 3. A fourth pass puts a stuck bit in row 77 of bank 1, half 0 of
slice 4 (memory 42), so that a command bit lost in column 0 fails the run.

**Configuration corners.** The axi run adds four misaligned addresses to the
unmapped ones (SLVERR, reads 0, writes change nothing), runs case
``bset_error``, where a BSET names a barrier with parked threads in slices 2
and 6, and expects ERROR to read 0x44 and 0 after a core reset, and ends with
``test_mode`` at 1 for 16 cycles of ``scan_clk`` at 5.0 ns, in which
``axi_phase`` must step on every ``scan_clk`` edge and on no ``core_clk``
edge. ``scan_clk`` now has ``period_ns`` 5.0 in ``designs/broach_sm.json``.

Mutants
-------

``signoff run signoff/broach_sm.toml --only mutants`` ran three times, with
the same draw each time. On 5a06853 it caught 25 of 30 over all modules,
below the bar of 26, and 16 of 20 in control logic. Two of the survivors had
a test gap behind them: a scoreboard row (``u_slice1``, register 199, quarter
1) that the lag of one quarter in (slice + warp + dst) mod 4 never made
last, and a BIST read bit of slice column 0, where no fault pass sat. On
22bd9b8 it caught 27 of 30 and 16 of 20, and the issue stop of one warp in
slice 1 still survived. On a28ad1f, the last commit of the bench, it caught::

    all | 90 % (at least 85), 27 of 30 caught
    control | 85 % (at least 70), 17 of 20 caught

Survivors of that run, with the reason no test was added:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run shows it
   * - 5, a thread-block parked bit of lane 5 kept after a release (slice 4,
       warp 7)
     - the stale bit matters only when lane 5 waits at a convergence
       barrier while the rest of the warp waits at BSYNC, which is a
       deadlock of the program itself
   * - 17, no abort of a running barrier step when its warp is launched
       again (slice 3)
     - after the launch the convergence optimizer ignores the step's
       results; with a private probe four launches were seen to land in a
       recheck, and a private mutant that never aborts passes the relaunch
       run
   * - 29, the hold sequencer's settle count never stops (top)
     - STATUS.HELD comes up to 16 cycles later, and the specification gives
       no time for it
   * - 90, a launch's flush of control ops in flight held longer (slice 5)
     - not investigated
   * - 93, a BSET that never claims the barrier sequencer (slice 2, warp 0)
     - a convergence barrier only groups threads, so a lost BSET changes no
       result; case ``bset_error`` would show it only in that warp
   * - 107, the write-after-write check against the issue register
       inverted (slice 0, warp 1)
     - not investigated

What stays open
---------------

Survivors 93 and 17 are the known weak spots of the barrier tests. A BSET
over parked threads in every warp of every slice, one warp a slice at a
time, would show survivor 93 and its kind, at about eight short launches.

The runs were not checked on a quiet machine against the 40 s of the
command's advice, and gate-level simulation of the new stimulus was not run.
The run time was later brought under 40 s (run record Testbench run time and
the R5 and R8 reports).

Coverage after the reset counters
---------------------------------

The partition's assertions wait for 16 low cycles of ``rst_n`` in a row
from 29fc2f3, each checking module counting them in ``reset_cycles``. From
then on the top's coverage is 100% of lines and about 98.5% of branches:
on 1376c7f (CI rehearsal) 707 of 718 branches, and on 81c89a4
(``signoff run signoff/broach_sm.toml --only lock,design,bench,coverage``)
1,489 of 1,489 lines and 710 of 721 branches. The 11 branches missed are
one in each of the 11 counting modules::

    rtl/slice/slice_barriers.v:344	slice_barriers	cond_then	if (reset_cycles != 5'd16) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;

that is, ``rst_n`` rising again before the count reaches 16. Every run
holds its resets longer than that, so no run takes the branch. The
figure stays above the 90% bar, and no test was added for it.

