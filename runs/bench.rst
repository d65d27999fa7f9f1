Testbench run time and the R5 and R8 reports
============================================

The top's testbench has twelve runs, and ``signoff`` advises that they take
under 40 s of CPU time together, because gate-level simulation and mutants
repeat them. The figure is the sum of the runs' CPU times in the bench logs
of ``signoff run signoff/broach_sm.toml --only lock,design,bench,coverage
-j 2``, which runs two simulations at a time while the coverage build runs
beside them. The machine has 15 cores, shared with place-and-route runs.

Where the time goes
-------------------

A profile (``perf``) of the barriers and divergence runs put 68% to 70% of
the time in the code of the eight slices and about 18% in the top's RTL and
the testbench together. The enable check of the RTL's immediate assertions
took 6.6% to 7.9% (barriers, virus and divergence runs), and the formatting
and copying of instance names for the SRAM models' BIST fault hook about 3%
of the virus run. A cycle with the block idle costs about as much as a
cycle of the virus (0.31 against 0.35 ms, one run alone), so the run time
follows the number of simulated cycles, which is also the figure that does
not move with the machine's load.

The build is not part of the figure. Verilator takes 40 to 50 s to write
80 MB of C++, which then compiles in 4 to 5 minutes at two jobs, once for
all runs. The testbench sets no waveform, coverage or trace option of its
own, and it prints a few lines a run. The cycles went into repeated work.

* The virus ran 320 branches a warp in 13,155 cycles, of which the power
  analysis uses 2,000.
* The credit, core reset and bist runs each ran the full mixed workload
  (about 3,800 cycles) only as traffic.
* Every program's setup wrote all 33 configuration words over AXI4-Lite
  (265 cycles), most of them zero just after a reset.
* The bist run made a clean pass before its four fault passes, though each
  fault pass already expects the other 79 memories to pass.
* The divergence run held every warp but one for 200 of each 300 cycles.
* The loads run stalled east port 1 for 150 of each 400 cycles.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what the run keeps
   * - ``+test=virus``
     - 200 branches a warp (case ``virus``)
     - every slice issuing every cycle, all threads active and the scan
       never idle. JLT ops are on the west pins from cycle 1,007 to 7,406,
       which holds the IR window (5,000 to 7,222 ns).
   * - ``+test=credits``, ``+test=core_reset``, ``+test=bist``
     - case ``traffic``, the mixed program with two trips of its loop
     - results, loads and fetches outstanding at the reset and at HOLD,
       back-pressure on every link, a run to completion after each
   * - all
     - ``configure()`` writes only the words that differ from those last
       written, counting every register as 0 after a reset of both domains,
       and writes them all after the axi run's own writes
     - every configuration value. The axi run still writes and reads every
       register.
   * - ``+test=bist``
     - no clean pass before the four fault passes
     - every pass checks all 96 fail bits, so each memory passes in three
       passes and fails in its own. The first pass follows the HOLD in
       traffic.
   * - ``+test=divergence``
     - ``+decode_focus=220,380`` instead of ``200,300``
     - 20 west-path and 9 branch-path checks, against 15 and 7 before
   * - ``+test=loads``
     - ``+ld_stall=1,150,800`` instead of ``1,150,400``
     - stalls of 150 cycles on port 1, 1,477 stalled cycles against 3,577
   * - all
     - the AXI4-Lite master drives its outputs at the falling edge after the
       sampling edge instead of 0.1 ns after it
     - the same cycle for each transfer, without a time step of its own (no
       gain could be measured from this alone)

Results
-------

Before is the bench of commit 3e495f9, run at a load average of 3.1 to 4.6.
After is the bench of commit a4668ba, run at a load average of 5.1 to 5.7.
Both used the command above with ``-j 2``.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - CPU s before
     - CPU s after
   * - ``mixed``
     - 4,137
     - 3,873
     - 2.12
     - 2.03
   * - ``virus``
     - 13,155
     - 9,051
     - 7.56
     - 3.46
   * - ``divergence``
     - 11,979
     - 9,807
     - 4.85
     - 3.92
   * - ``barriers``
     - 7,353
     - 7,193
     - 5.85
     - 3.08
   * - ``banks``
     - 7,509
     - 7,245
     - 3.44
     - 2.48
   * - ``loads``
     - 9,585
     - 7,707
     - 5.10
     - 3.79
   * - ``credits``
     - 4,953
     - 2,119
     - 2.57
     - 1.56
   * - ``relaunch``
     - 15,291
     - 14,507
     - 6.41
     - 6.25
   * - ``core_reset``
     - 5,629
     - 3,295
     - 2.81
     - 1.38
   * - ``cfg_reset``
     - 5,169
     - 5,065
     - 2.84
     - 3.05
   * - ``axi``
     - 2,215
     - 2,216
     - 1.00
     - 1.15
   * - ``bist``
     - 18,869
     - 13,349
     - 6.35
     - 4.08
   * - all twelve
     - 105,844
     - 85,427
     - 50.9
     - 36.2

``signoff`` printed ``note: the runs took 51 s in all`` before and no note
after. The cycles fell by 19%. The CPU time per cycle moves with the load
and with what runs beside the bench. The binary of the before column took
35.4 s for the twelve runs one at a time at a load of 2.9, against 50.9 s
under the command. The margin under 40 s is therefore about 10%, not more.
The partition's configuration (``signoff run signoff/broach_slice.toml
--only lock,design,bench -j 2``), which runs the same twelve runs with no
coverage build beside them, passed them in 28.1 s at a load average of 2.3
to 3.5.
Line and branch coverage stayed at 100% (1,458 of 1,458 lines, 674 of 674
branches). ``FIGURE mixed_warp_ipc`` is 1.93 as before, and the virus now
prints ``FIGURE virus_cycles 8995`` and a PC port busy fraction of 0.718 a
slice (0.802 before, with a larger share of branches). The credits run's
back-pressure fell with its shorter program, to 2,890 slice cycles without
an op credit, 2,575 with results withheld and 2 fetch stalls across a branch,
against 7,518, 8,337 and 7.

The SRAM models' fault hook tests the row before the instance name, but
Verilator evaluates the ``&&`` as a bitwise and, so ``$sformatf("%m")`` still
runs on every access of every macro. Nesting the name compare under the row
compare should remove that cost. The models are not part of the testbench
and were left as they are, so this was not tried.

Finding R5: PC port conflicts
-----------------------------

The design review asked for a count of PC port conflicts in the virus run.
Broach-SM specification, Convergence optimizer, names the users of the PC
memory's single port (row writes from the lanes, row reads for a control op's
quarters outside its group, and the four reads of a scan after a release) and
the port cycles of a fully active branch, but gives no rule for two users in
one cycle and nothing that such a meeting shows at the block's ports. The
testbench sees the block only at its ports, so that it runs unchanged on the
netlists, where the partition's inside is gates. No conflict is therefore
defined that the bench could count, and no counter was built.

What the virus run checks at the ports is the effect that finding R5 was
about. Every slice must receive its ops at one quarter-warp a cycle, its first
to last op within its 8,928 quarter-warps plus 64 cycles (8,940 cycles
measured). The printed ``pc_port_busy`` and ``scan_busy`` fractions are
derived from the program's branch rows by the specification's rule (four row
writes for a fully active control op), not counted in the RTL.

Finding R8: stalls from write bursts
------------------------------------

A write forced ahead of a read (four writes waiting on a bank) and a dispatch
held back for room in a write queue are defined by Broach-SM specification,
Register file and bank arbiter, but neither shows at the block's ports, so
the banks run cannot count them. The specification promises no bound on
them beyond the depth of four at which a write is forced. The run passes, and
it prints no stall figure.

The cycle model of the collectors and banks (run record Cycle model of the
collectors and banks) applies the same arbiter rules, and now counts the
cycles in which a forced write took a bank that a collector was waiting to
read. ``--no-quarter`` gives the bank function before the finding, (register
+ warp) mod 4. The runs were made at 3 collectors, seed 1, over 56,000 cycles
after a warm-up of 4,000::

   $ python3 model/cycle_model.py --collectors 3 --verbose
   collectors=3 warp_ipc=2.00
     bank_busy=0.75 reads=2.12 writes=0.87 forced=0.002 held_reads=24/56000 queue_max=4 stall_collector=0.00 stall_credit=0.000 idle=0.00
   $ python3 model/cycle_model.py --collectors 3 --verbose --no-quarter
   collectors=3 warp_ipc=1.72
     bank_busy=0.64 reads=1.82 writes=0.75 forced=0.206 held_reads=9118/56000 queue_max=6 stall_collector=0.14 stall_credit=0.000 idle=0.00

.. list-table::
   :header-rows: 1

   * - loop, bank function
     - warp instructions per cycle
     - forced writes per cycle
     - forced writes holding a read
   * - ``spread``, with the quarter
     - 2.00
     - 0.002
     - 24
   * - ``spread``, without
     - 1.72
     - 0.206
     - 9,118
   * - ``paired``, with the quarter
     - 1.75
     - 0.001
     - 19
   * - ``paired``, without
     - 1.53
     - 0.125
     - 4,479

The ``paired`` rows add ``--program paired``. The model has no limit on a
write queue, so it does not count dispatches held for room.

Mutants
-------

``signoff run signoff/broach_sm.toml --only mutants -j 2`` on the bench of
a4668ba took 24.5 minutes at a load average of about 5 and caught::

    all | 90 % (at least 85), 27 of 30 caught
    control | 85 % (at least 70), 17 of 20 caught

The survivors are the six of the record Testbench coverage and the bench's
known weaknesses (5, 17, 29, 90, 93 and 107), so the shorter runs lost no
catch in this draw.

Survivors of the partition's own draw
-------------------------------------

The partition's configuration draws its own 30 and 20 mutants over the
partition's modules, and the top's bench catches them where the partition
stands. On 3360981 it caught 21 of 30 (bar 26) and 17 of 20. The bench of
98a4edc adds the ``pressure`` case ahead of ``banks``, a lane left alone
at each thread-block barrier at the end of ``lone_lane``, a BSET error in
every slice on a warp and barrier of its own (ERROR must read 0xFF), and,
in the bist run, the fetches of slice 0 warp 0 held back until the rest of
the block has drained under HOLD::

    partition draw   all 24 of 30 (80%, at least 85)   control 18 of 20 (90%)
    top draw         all 27 of 30 (90%)                control 18 of 20 (90%)

Four survivors are now caught: collector 1's lane write stuck at 0 (banks
run, a hang), the release of a lone lane at its barrier (barriers run),
the set bit of barrier 15 for warp 6 and the sequencer's ``set_op`` (axi
run, ERROR), and the instruction buffer's ``pending_any`` (bist run,
STATUS.HELD rises while a fetch's op is owed). Of the partition draw's six
left, five cannot be seen at the block's ports in a zero-delay simulation:
the ibuf entry's clock gate on the inverted edge loads the same bits half
a cycle early; the thread-block barrier's queued id always equals the
warp's current one; the PC memory's BIST row bit 6 maps rows 64 to 127 onto
the same 64 rows in the same order; ``datapath_idle`` stuck at 1 uncovers
only a store held two or three cycles in a collector, shorter than the
path from the idle flag to the slice reset; and the convergence unit's
``held`` bit is covered by the sequencer's busy state. The sixth, the
scheduler's write-after-read hazard, needs a read held off five to nine
cycles by forced writes on its bank, and lane results alone never fill a
write queue, since reservations throttle dispatch first; bursts of loads
or math results aimed at one bank would be needed. ``select_first`` stuck
at 1 and the barrier's ``launch_valid`` inverted (control) survive too.

The runs took 66.4 s against 64.2 s for the bench before, both at a load
of 11 to 15, so the added work is about 0.9 s of the four changed runs.

Not run
-------

The runs as changed in 98a4edc were not simulated on a netlist, and no
other mutant draw was tried.

Survivor 92
-----------

With the member masks read a cycle later (81c89a4), the top's draw of
``signoff run signoff/broach_sm.toml --only mutants -j 3`` caught 27 of 30
and 17 of 20. The draw changed with the code, and one new survivor had a
test gap behind it: survivor 92, the delayed member write enable stuck at 1
in the load of member word 13, byte 2, which lets any write whose word
number ends in 13 load that byte. The axi run wrote no such address. It
now writes the unmapped words 0x060 to 0x07f, whose low five bits take
every value, each with the inverse of the member word that shares them,
and reads all 32 member masks back. On a copy of the RTL with the survivor
put in by hand, the axi run failed with::

    BENCH FAIL axi after unmapped writes: register 0b4 reads f9ff434f, expected f959434f

(that copy's run wrote all ones, before the data became the inverse). On
ee69f50 the bench passes 16 of 16 and the draw catches::

    all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The messages of commits 81c89a4 and ee69f50 give the control figures as 18
and 19 of 20, one too many each; the reports read 17 and 18. The survivors
left are 5, 17, 29, 90 and 108. Survivor 108 (``iss_dst == dst`` inverted in
the scheduler of slice 0, warp 1) names the same change as survivor 107 of
the earlier draws, and the reasons for all five are given in Testbench
coverage. The inverse data was not tried again on the broken copy, since
the draw's catch of 92 on ee69f50 shows it.

Partition draw after the stopped BIST pass and the late launch
--------------------------------------------------------------

On 7f38b5c, ``signoff run signoff/broach_slice.toml --only mutants -j 3``
took 631 s. Its log and ``report.json`` read::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

It names seven survivors, every one of them in all eight slices, since the
partition is mutated as one module.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 3
     - the op register of instruction-buffer entry 3 (warp 1, entry 1)
       clocked by its gate on the inverted ``core_clk``
     - survives
   * - 7
     - ``|unread_hit | staged_hit`` stuck at 0 in the scheduler's hazard
       term for warp 6, which removes the write-after-read check
     - survives
   * - 24
     - ``bist_addr[6]`` inverted in the PC memory's range check, so that
       the memory takes BIST rows 64 to 127 as its rows 0 to 63
     - caught by the bist run
   * - 26
     - ``~|col_valid & (&queue_empty)`` stuck at 1 in ``datapath_idle``
     - survives
   * - 29
     - ``held[4]`` stuck at 0 in the convergence unit's ``idle``
     - survives
   * - 90 (control)
     - ``select_first`` stuck at 1 in ``first_here`` of warp 6
     - survives
   * - 105 (control)
     - ``launch_valid`` inverted in ``launch_here`` of warp 0's barrier set
       vector
     - caught by the axi run

Two runs gained a check.

**Memory BIST stopped by a core reset.** After its four fault passes, the
bist run starts memory BIST once more with the stuck bit in row 40 of the PC
memory of slice 3 (memory 38), and asserts ``core_rst_n`` 928 cycles after
the BIST_START write, when the controller is near row 80 of the third
element, up (r1, w0). A memory takes only the rows below its depth
(Broach-SM interface, Memory BIST), so the PC memory has read row 40 in that
element and failed by then, and the result bits keep their values through a
core reset alone (Broach-SM interface, Registers). HOLD is still 1, so the
slices are held again after the reset (Broach-SM specification, Memory BIST
and hold), and BIST_FAIL0 to 2 must then read memory 38 alone. Mutant 24
reads that row at BIST row 104, after the reset.

**Warp 0 launched last in bset_error.** The axi run launches warps 1 to 7
of case ``bset_error`` with one LAUNCH and warp 0 with a second one, so that
the last launch every slice has seen names warp 0, the warp that sets and
waits at barrier 13 in slice 2. Mutant 105 then clears warp 0's set vector in
every cycle without a launch, so the wait parks no thread, the second BSET
finds none parked, and ERROR reads 0xFB.

Every survivor was also put by hand into a copy of the RTL outside the
repository, each switched on by a plusarg of its own, so that one build
serves them all. With mutant 24 or 105 on, the bench of this record fails
with::

    BENCH FAIL bist, stopped by a core reset near row 80 of the third element: register 104 reads 00000000, expected 00000040
    BENCH FAIL axi: ERROR reads 000000fb after the BSET over parked threads, expected 000000ff

and with none on it passes all twelve runs. The bist run gives the same
outcome with seeds 1 to 3, with mutant 24 on and off. The same command on the
work tree with these changes took 555 s, and its ``report.json`` and log
read::

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    fail pending/*: nothing fails under the pending row broach_slice:mutants: remove the row

The check fails on that row alone, so the row of ``signoff/pending`` is to
be removed.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)

Survivors left, with the reason no test was added:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run shows it
   * - 3
     - The entry's op register takes the same inputs on the falling edge
       instead of the next rising edge. The entry is still PENDING in that
       half cycle, and nothing uses its fields before it reads FULL, so a
       zero-delay simulation shows no difference.
   * - 7
     - At three collectors no sequence at the ports shows it. The younger
       op's row is written from the tail of its bank's write queue, and
       while the older op's read waits there, the queue writes only when it
       is forced with four rows. No row is pushed while four are claimed, so
       every forced write leaves the bank to a read in the next cycle. From
       the cycle in which the younger op's dispatch reserves its entry to its
       write, the bank passes at least five such turns, and each would have
       to go to an older collector. The younger op needs a collector of its
       own, so at most one older collector, with at most three reads, can
       still be waiting then. With the check removed in every warp of the
       copy, the partition's assertion that no write reaches a row a
       collector has still to read fired in none of the twelve runs, nor in
       26 runs of the banks, loads and mixed programs with results held
       back, loads stalled and, in a model change that was not kept, results
       returned one bank at a time.
   * - 26
     - ``cfg_idle`` then rises while a collector holds an op or a write
       queue holds a row. A queued row keeps its scoreboard bit until it is
       written, so only a store can make the difference, and a store leaves
       its collector a few cycles after it issues, within the 12 cycles
       that the hold sequencer waits after quiesce. Several stores in a row
       whose sources share a bank, issued just as HOLD reaches the slice,
       would be needed, and no generated case has two stores in a row.
   * - 29
     - ``held`` is set at the last fold of an exit whose barrier recheck is
       still running, while the barrier sequencer is busy. In the cycle in
       which the recheck ends, the warp's ``scan_pending`` or
       ``capture_pending`` is set, and either holds ``idle`` low, so
       ``idle`` never differs.
   * - 90
     - For a control op of warp 6 with more than one quarter, every later
       quarter repeats the first quarter's steps a cycle later: waiting is
       set and the claim flag cleared again, and an exit or thread-block
       wait is applied again with the same active mask and barrier. These
       values have not changed since the first quarter, and no run shows a
       difference.

The write-after-read check of finding R1 therefore has no run that fails
without it at three collectors, and only the partition's assertion guards
it. The collector and write-queue terms of ``datapath_idle`` have no
failing run either.

Bench run time was measured with ``signoff run signoff/broach_sm.toml
--only bench -j 3`` on two clones of 7f38b5c, one with the testbench of this
record, run in turn twice at a load average of 13 to 15 from other runs on
the machine. Every run passed 16 of 16 items.

.. list-table::
   :header-rows: 1

   * - bench
     - simulation, twelve runs
     - bist run
     - axi run
   * - 7f38b5c, first
     - 33.5 s
     - 8.3 s, 15 us simulated
     - 0.93 s
   * - with the changes, first
     - 32.6 s
     - 8.6 s, 16 us simulated
     - 0.87 s
   * - 7f38b5c, second
     - 37.8 s
     - 8.9 s, 15 us simulated
     - 1.20 s
   * - with the changes, second
     - 36.6 s
     - 9.9 s, 16 us simulated
     - 0.96 s

The stopped pass adds about 1,000 cycles to the bist run, the slowest of the
twelve per cycle because every macro is accessed in every BIST cycle, and so
adds 0.3 to 1 s. The second LAUNCH of the axi run adds a few
cycles. The load moves the sum by more than that, in both directions. On the
work tree, ``--only bench -j 3`` read 35.1 s, and ``signoff run
signoff/broach_slice.toml --only bench -j 3`` passed 15 of 15 items in
36.7 s. A later run on the work tree, which by then also held the load return's
registered idle flag (Broach-SM specification, RTL freeze), passed 16 of 16
items but printed
``note: the runs took 42 s in all; over 40 s makes gatesim and mutants
slow``, with every run about 30% slower than before. Under such a load the sum can
pass 40 s, so the margin stays as small as Results above gives it.

The changed runs were not simulated on a netlist, and the top's own draw
and coverage were not run.

Gate-level runs after the freeze's changes
------------------------------------------

The RTL changes after the freeze (the barrier by column of 9e0b891, the
member masks a cycle later of 81c89a4 and the load return's registered
idle flag) had not been simulated on a netlist. On the top's synthesized
netlist of the work tree that adds the idle register (25,424 cells,
``make synth LEVEL=broach_sm``), with the testbench of 74bbe92,
``signoff run signoff/broach_sm.toml --only gatesim -j 3`` took 207 s::

    ERROR gatesim      12 of 13 items passed, 207 s
            error final/build: files.odb: there is no file build/broach_sm/final.odb

Every run on the synthesized netlist passes from three random starts and
from all ones, with the partitions simulated from their RTL. The final
netlist's half cannot run, since the top has no final database on this
machine, and the partition's netlists were not simulated.

The top's own draw on the same work tree
(``signoff run signoff/broach_sm.toml --only mutants -j 3``, 924 s) still
catches 27 of 30 and 18 of 20, with the survivors 5, 17, 29, 90 and 108
of the record Survivor 92.

Partition draw after the BIST port registers
--------------------------------------------

With the six BIST command inputs registered at the partition's pins
(Broach-SM specification, RTL freeze), the partition's own draw
(``signoff run signoff/broach_slice.toml --only mutants -j 3``, 563 s) on
the work tree that became aa2afe1 read::

    all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are the five of the record Partition draw after the stopped
BIST pass and the late launch under new numbers, and one more, 18, which
the draw of 98a4edc had already left.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run shows it
   * - 3
     - the op register of instruction-buffer entry 3 clocked on the
       inverted ``core_clk``
     - as before: the register loads the same inputs half a cycle early,
       while the entry is still pending and unread
   * - 7
     - the write-after-read term of warp 6's hazard removed
     - the younger op can never write first at three collectors, below
   * - 18
     - warp 4's queued thread-block arrival takes the warp's barrier id in
       every cycle, not only at the arrival
     - the warp's barrier id changes only when one of its groups issues
       BSYNC, and no group can issue while every thread that has not
       exited is parked, which is the condition for the arrival. The
       arrival leaves within eight cycles, and a LAUNCH drops it.
   * - 27
     - ``datapath_idle`` blind to the collectors and write queues
     - a queued row keeps its scoreboard bit, so only stores differ, and
       under HOLD no store can be the last work outstanding, below
   * - 30
     - ``held[4]`` left out of the convergence unit's idle term
     - as before: the barrier sequencer is busy for as long as ``held``
       is set
   * - 90 (control)
     - ``select_first`` stuck at 1 for warp 6
     - as before: each later quarter repeats the first quarter's steps
       with the same mask, barrier and entry

The write-after-read check (finding R1) needs the younger op's row written
before the older op reads it. The younger op needs a collector of its own,
so when it takes one in cycle b, at most two older collectors hold reads,
six reads at most, and the older op's read comes by b + 5 if the bank
serves a read every cycle. The younger op's row reaches the write queue in b + 4
(S1 to S3, the lane output register and the queue), so it is written in
b + 6 at the earliest, once the bank has no read. A forced write takes the
row at the head of the queue, and every forced write that passes a row
ahead of the younger one is followed by a cycle for reads, because no row
is pushed while four are claimed. The older read wins by at least one
cycle in every case, so the term is redundant at three collectors.

For ``datapath_idle``, every op in a collector except a store keeps another
term of ``cfg_idle`` low (its scoreboard bit, the control ops in flight or
the math-pipe interface's credits). Quiesce reaches the scheduler three
cycles after the hold control registers it, and the hold control first
judges the slices as they stood nine cycles after that register, so a
store must still wait in its collector seven cycles after it could last
issue. Only older collectors' reads hold it there. An older store's op
credit comes back from the testbench's math pipe two cycles after the store
is on ``mp_op_valid``, which is no sooner than the younger store, whose two
reads follow the older one's, is dispatched. An older op that writes keeps
its scoreboard bit about as long.

These reasons were tested on a copy of the RTL outside the repository,
with monitors that compare each mutant's changed signal with the RTL's in
every cycle, in the twelve runs of the bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - cycles in which the mutant's signal differs
   * - 18, queued id against the warp's barrier id while an arrival waits
     - none
   * - 27, ``cfg_idle`` with and without the collector term
     - 12 (banks run 4, relaunch run 8), each just after an issue with all
       three collectors holding stores and quiesce low
   * - 30, the convergence unit's idle term
     - 1,407 in the relaunch run (warps 0, 2 and 5 of ``exit_recheck``,
       during their rechecks), none with the sequencer idle, so
       ``cfg_idle`` never differs
   * - 90, the state that a repeated first quarter would change
     - none

No new check was added, since none of the six can be made to fail at the
block's ports from the specification's stated behaviour. The checks worked
through were a HOLD that meets a store still waiting in a collector, the
barrier id of a queued arrival, and a younger write racing an older read
on one bank. The first and the third cannot be reached at three
collectors, and the second cannot differ, for the reasons above.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - survivors caught
     -
     - none
   * - all modules
     - 25 of 30 (83.3%)
     - 25 of 30, not run again
   * - control logic
     - 19 of 20 (95%)
     - 19 of 20, not run again
   * - bench
     -
     - 16 of 16 items on aa2afe1, twelve runs in 33.8 s of simulation

The bench was run on aa2afe1, whose RTL is that of the draw, with
``signoff run signoff/broach_sm.toml --only bench`` (90.5 s with the build,
at a load average of about 7). The draw was not repeated, since neither
the testbench nor the RTL changed. The partition's draw therefore stays one
catch below its bar of 26. No netlist simulation was made.

Tests for the release, LAUNCH and DONE faults
---------------------------------------------

Three faults had no test: a thread-block release meeting a control op of a
warp that is no member of the barrier, a LAUNCH written during a core reset
alone, and DONE read right after a LAUNCH's response. Each now has a case
in an existing run, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks
   * - ``+test=barriers``
     - barrier 4 with one member (slice 1, warp 5); slice 0's warp 5 parks
       group A at BSYNC 4 and runs group B through a branch, then a
       branch, an EXIT or a BSYNC 4; the member's BSYNC is swept so that
       the release lands across B's control ops (offsets -7 to -5, 19 to
       21 and 26 to 32 from B's first MATH, 20 launches)
     - each warp instruction of slice 0's warp 5 in one group of all four
       quarters (A 0xf0, B 0x0f), B's last MATH after A's store in the
       BSYNC case, both warps' results, DONE within 1,000 cycles, and a
       failure if an offset cannot be reached
   * - ``+test=core_reset``
     - LAUNCH_PC 0x900, then LAUNCH 0x0481 offered 6 to 10 core cycles into
       a core reset alone, core_rst_n released 20 cycles later
     - either OKAY after the reset and slice 2's warps 0 and 7 run and
       store, or SLVERR with nothing started
   * - ``+test=axi``
     - slice 1's eight warps on a 202-op program, LAUNCH 0x02FF, six DONE0
       reads from the response on
     - DONE0 bits 15:8 read 0 until the warps finish, then the stores

On the RTL before the mends (c8cfcda) with these tests, ``signoff run
--only design,bench`` failed exactly these three runs at both levels, each
at its new check, and passed the other nine::

    fail run/test=barriers,decode_reorder: BENCH FAIL release, case (a), member's BSYNC on the pins -7 cycles after slice 0 warp 5's first MATH func 1: MATH func 5 with mask f0 left in quarters 1100 alone, where a group holds lanes of all four
    fail run/test=core_reset: BENCH FAIL core_reset, LAUNCH written 6 cycles into a core reset alone: answered OKAY 5 cycles after the write, while core_rst_n was still low
    fail run/test=axi: BENCH FAIL axi: DONE0 read 3 cycles after the LAUNCH of slice 1's eight warps was answered reads ffffffff, expected bits 15:8 clear

While mapping the windows, the same sweep on that RTL also split the
groups at offsets -6, 27, 28 and 29 and hung the warp at 20 (BSYNC case)
and 31 (EXIT and BSYNC cases). On b55b427, with both mends, all twelve runs
pass at both levels (``--only lock,design,bench``); every offset was
reached at its first launch, and the LAUNCH in the core reset was held and
answered OKAY 17 cycles after core_rst_n rose, at each of the five
offsets. The cases add about 8.4 us of simulated time to the bench's
99.5 us (barriers 5.7, axi 2.1, core_reset 0.6). The runs took 133 s of
CPU time at the top and 120 s at the partition, on a machine shared with
a place-and-route run and other simulations, so the 40 s advice was not
measured on a quiet machine.

The sweep's offsets were chosen on today's RTL, so a change that moves a
control op's timeline by more than a cycle can leave a window uncovered
with the run still passing. Case (a)'s second branch and its EXIT window
are not swept; the split they would show is that of the second control
op, which is.

Survivors 17, 27, 90 and 106
----------------------------

The top's draw (``signoff run signoff/broach_sm.toml --only mutants``, in
CI) left four survivors. None of them is equivalent: each changes what the
ports show, but only in one cycle that no run reached. Each now has a
directed case in an existing run, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what the ports show
   * - 17
     - ``launch_warp == warp`` stuck at 0 in ``aborted`` of the barrier
       sequencer (slice 3)
     - a LAUNCH no longer stops a wait that is being decided, so the wait
       parks its group's lanes in the newly launched warp, which then never
       finishes. A recheck that runs on only unparks threads that are not
       parked, which is why the exit_recheck relaunches of the record
       Testbench coverage did not show it.
   * - 27
     - ``arrive_id == release_id`` inverted in ``absorbed`` of the
       thread-block barrier, for slice 7's arrival port (top)
     - an arrival from slice 7 at one barrier in the cycle in which another
       barrier is released is taken as absorbed by that release and
       dropped, so its own barrier is never released
   * - 90 (control)
     - ``inflight[w] == 3'd0`` stuck at 0 in ``flush`` (slice 5)
     - a LAUNCH in the cycle in which the warp's last control-op row in
       flight is written leaves the flush set with nothing left to write,
       so the warp's first control op after the launch is never issued
   * - 106 (control)
     - ``iss_dst == dst`` inverted in ``dst_busy`` of warp 1 (slice 0)
     - an op that writes the register of a one-quarter op still in the
       issue register issues in the one cycle before the scoreboard counts
       that op's row, so the older op's result lands last

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks
   * - ``+test=relaunch``
     - relaunch in a wait: warp w of slices 3 and 5 sets barrier 1, and
       lanes 0 to 15 wait at it while lanes 16 to 31 have not arrived. The
       decode model holds that BWAIT, and a second LAUNCH of the warp
       follows -2, -1 and 0 cycles (warp 0) and 3 cycles (every warp) after
       the BWAIT is on the pins. 11 launches.
     - both warps finish within 600 cycles; a failure if an offset cannot
       be reached
   * - ``+test=barriers``
     - arrival in a release: barrier 5 has warp 2 of an odd slice as its
       only member, barrier 6 warp 2 of the even slice below it; the even
       slice's BSYNC 6 is put 3 cycles before and 3 cycles after the odd
       slice's BSYNC 5, for each of the four pairs of slices. 9 launches.
     - both warps finish within 600 cycles; a failure if an offset cannot
       be reached
   * - ``+test=banks``
     - write after write: warp 1 of every slice runs lanes 0 to 7 alone, a
       MATH to r5 that waits for r3, then MOVI r5, 7, and a store of r5
       that waits for two more MATH results
     - the store writes 7 for lanes 0 to 7, and the other lanes store
       nothing

Offset 3 of the relaunch case is the cycle of the BWAIT's last row, and
offsets -2 to 0 land while group A's wait is decided. In the barriers case
offset -3 puts the odd slice's arrival in the cycle of barrier 6's release,
and offset 3 puts the even slice's arrival in that of barrier 5, in each
pair, so every slice's arrival port meets a release of the other barrier. As with the release
sweep, these offsets were found on today's RTL with probes in a copy of it,
so a change that moves these timelines can leave a window uncovered while
the run still passes.

Each mutant was put into a copy of the RTL with that one change made in
the source text, which changes the expression in every instance of the
module. The bench was built on each copy with the command that ``signoff``
uses (``-O0`` and two jobs instead of ``-O1`` and four, to save build time
on a loaded machine) and run with the plusargs of the run that should fail.
``signoff`` itself was not run on the copies::

    17, relaunch run:  BENCH FAIL relaunch in a wait: warp 0 of slices 3 and 5 launched again -2 cycles after its BWAIT was on the pins, DONE reads fffffefffeffffff 600 cycles later
    90, relaunch run:  BENCH FAIL relaunch in a wait: warp 0 of slices 3 and 5 launched again 3 cycles after its BWAIT was on the pins, DONE reads fffffefffeffffff 600 cycles later
    106, banks run:    %Error: slice_scoreboard.v:85: Assertion failed in broach_sm_tb.dut.u_slice0.u_control.u_scoreboard.g_register[37]: 'assert' failed.
    106, banks run, +verilator+error+limit+1000:
                       BENCH FAIL banks, write after write: slice 0 warp 1 thread 0 stored r5 = 00000c00, expected 00000007
    27, barriers run:  BENCH FAIL watchdog: 17288 cycles after launch, DONE0 c6c6c6ce DONE1 c6c6c6c6

Survivor 106 first fails the scoreboard's assertion that no row is counted
twice. The draw simulates the RTL as Yosys reads it, without assertions, so
the run was repeated with ``+verilator+error+limit+1000``, which lets the
simulation go on past the assertion, and it then fails at the new check.
0xc00 is the MATH's result (3 x 32 x 32 for thread 32).

The text change of 27 inverts the compare of all eight arrival ports, and
the first program of the barriers run already hangs on it. The draw's
mutant inverts slice 7's compare alone (``arrive_id[31:28]`` in the
draw's mutated netlist), which no earlier case meets. It was checked with
a second copy of the RTL in which each mutant can be switched on in one
instance alone by a plusarg, built the same way. With only slice 7's
compare inverted, the barriers run passes its earlier cases and fails at
the new one::

    BENCH FAIL arrival in a release: slice 6 warp 2's BSYNC 6 on the pins -3 cycles after slice 7 warp 2's BSYNC 5, DONE reads fbffffffffffffff 600 cycles later

In the same copy, 90 in any one of slice 5's eight warps fails the
relaunch run at offset 3 of that warp, 17 in slice 3 alone fails it at
offset -2 of warp 0, and 106 in slice 0's warp 1 alone fails the banks
run as above. The draw's number 90 does not say which warp it mutates,
hence the offset 3 launch of every warp.

On the work tree with these cases, ``signoff run signoff/broach_sm.toml
--only design,bench`` passed 16 of 16 items and ``signoff run
signoff/broach_slice.toml --only design,bench`` 15 of 15, twelve of twelve
runs at each level, with ``FIGURE mixed_warp_ipc`` at 1.93 as before. The
cases add about 5 us of simulated time (barriers from 14 to 16 us,
relaunch from 17 to 20 us, banks under 1 us), about 5% of the bench's
108 us. At the top the runs took 65 s of CPU time at a load average of 4
to 6 (barriers 8.4 s, relaunch 7.0 s, banks 4.9 s); the bench before these
cases took 103 s earlier the same day at a load of 11 to 12, and the
partition's runs took 149 s as the load rose again. None was measured on a
quiet machine, so the 40 s advice stands unchecked. The
mutant draw was not run again, and no netlist was simulated.

Test for the late-answered op after a BSYNC
-------------------------------------------

The op after a BSYNC, requested as the one prefetch past it and answered
late, was lost when the scan after a thread-block release took it as the
warp's next op in the cycle of its answer. The case sits at the end of
the ``+test=barriers`` run, so the bench keeps its twelve runs. Both
sweeps run one program, launched at a new PC each time: TID, MOVI, ADDI,
MATH func 2, BSYNC at P, MATH func 1 at P+1, MATH func 3, ST, EXIT, all 32
threads together. The decode model answers the first request for a given
warp and PC a set number of cycles after it is taken; every other fetch is
answered as before.

.. list-table::
   :header-rows: 1

   * - sweep
     - case
     - checks
   * - release
     - warps 6 of slices 0 and 1 are the members of barrier 3; slice 0's
       request for P+1 is answered 70 cycles late, and slice 1's BSYNC is
       held so that it is on the pins 0 to 55 cycles after slice 0's (56
       launches)
     - on ``mp_op_valid`` MATH func 2, MATH func 1, MATH func 3 and ST,
       each in all four quarters with all lanes; every thread's stored
       func 1 result; DONE0 within 1,000 cycles; the late op on the pins
       exactly the set number of cycles after its request
   * - answer
     - slice 3 warp 2 alone in barrier 6, so the top releases it a few
       cycles after its arrival; P+1 answered 19 to 35 cycles late (17
       launches)
     - the same

An answer that comes before the release's scan is dropped and requested
again, and one that comes after it is kept, so each sweep must show both,
or it fails as having missed the cycle between them. That window is seen
through the refetch on the fetch pins, which the interface allows but
does not require.

On 02aaf53, before the instruction buffer's mend, ``signoff run --only
design,bench`` failed the barriers run at both levels and passed the
other eleven::

    fail run/test=barriers,decode_reorder: %Error: slice_scheduler.v:270: Assertion failed in broach_sm_tb.dut.u_slice0.u_control.u_scheduler: 'assert' failed.

That is the release sweep at offset 43. With the simulation let past the
assertion (``+verilator+error+limit+1000``) the bench's own check fails::

    BENCH FAIL late answer, member's BSYNC on the pins 43 cycles after the subject's, slice 0 warp 6, BSYNC at 2740: mp0_op_valid carried MATH func 2, MATH func 3, ST, expected MATH func 2, MATH func 1, MATH func 3, ST

The answer sweep does not run there, since the release sweep stops the
run first; with the two sweeps swapped in a scratch copy of the bench it
failed on the same RTL at 27 cycles late, in slice 3, at the same
assertion and then at its own check (``mp3_op_valid carried MATH func 2,
MATH func 3, ST``).

With the mend (328c017) all twelve runs pass at both levels: 15 of 15
items at the partition and 16 of 16 at the top. The release sweep was
refetched at offsets 44 to 55 and the answer sweep up to 26 cycles late,
so the cycle between is offset 43 and 27 cycles late. ``FIGURE
mixed_warp_ipc`` stays 1.93. The case adds about 13 us of simulated time
(the barriers run from 16 to 29 us, the bench from 113 to 126 us).
Signoff gave 138 s for the runs at the partition and 90 s at the top at a
load average of 8 to 12, so the 40 s advice was not measured alone; scaled
from the earlier quiet-machine figure by simulated time it comes to about
40 s (an estimate), with no margin left. Lock, coverage, mutants and gate-level
simulation were not run on this RTL.

A CI rehearsal of 94778b0 on a fresh clone (beside the partition's
global route) ran the top's ``--only lock,design,bench,coverage,mutants``:
the bench passed 16 of 16 items (the runs 186 s in all under that load),
coverage 100% of lines and 98.52% of branches (732 of 743, the eleven
missed as before), and the top's draw caught 30 of 30 mutants and 20 of
20 in control, survivors 17, 27, 90 and 106 included.

Test for an exit's recheck that releases nothing
------------------------------------------------

One fault in the barrier sequencer passed every run at both levels: the
recheck's decision (``check_decide`` in ``slice_barriers.v``) with its tag
compare inverted, ``read_tag != ARRIVED`` for ``read_tag == ARRIVED``. By
the RTL, the recheck then decides in every cycle but the one that returns a
barrier's arrived mask. In the cycle that returns the participation mask,
the participation register still holds the mask that the sequencer read
last, which is the same barrier's when the warp's wait at it came last,
so the release rule finds every participant arrived or exited and the
barrier is released with all its participants unparked, whether or not
they have arrived. The runs had no recheck that must release nothing
while a thread of the barrier is parked and another still runs towards
it. In the ``exit_recheck`` case the barrier that the first recheck
releases has no participant left running, so the fault moves that
release by a cycle, and the other barriers it can release early have no
thread parked at them, which at most changes how later ops are grouped,
and no stored value.

The new case sits at the end of the ``+test=barriers`` run, after the late
answer, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks
   * - ``+test=barriers``
     - recheck without release: warp 3 of every slice sets convergence
       barrier 7 with all 32 lanes. Lanes 0 to 7 (group A) wait at it
       and park, lanes 8 to 15 exit, and lanes 16 to 31 (group B) branch
       to ops that the decode model holds until 200 cycles after the
       LAUNCH. B then stores its TID at the word of the lane 16 below it
       and waits at barrier 7, which releases A and B together; every
       lane of A and B loads its own word of that region and stores it
       in the next region
     - each of A's lanes stores the TID that its partner in B stored
       (TID + 16), and every other word of both regions is as expected;
       the EXIT on the pins between the LAUNCH and 60 cycles before B is
       let go, in every slice, or the run fails as having missed the
       window; DONE within 1,000 cycles

The lowest-PC rule puts A's wait (PC 0x908) before the exit (0x911) and
the exit before B's held ops (0x920), so the exit's recheck reads a
barrier at which A is parked and B has neither arrived nor exited.

The fault was put into a copy of the RTL by that one change of the source
text, which changes every slice's sequencer, and the bench was built on
it with the command that ``signoff`` uses. Its barriers run passed every
earlier case and failed at the new one; on the committed RTL the same
build's run passes::

    fault, all slices:  BENCH FAIL recheck without release: slice 0 warp 3 thread 0 stored 5eedd060 after barrier 7, expected 00000070
    committed RTL:      recheck without release: warp 3 of every slice, EXIT of lanes 8 to 15 on the pins 96 to 99 cycles after the LAUNCH, group B let go at 200
                        BENCH PASS

0x5eedd060 is the word's initial value, so A loaded it before B stored.
A second copy switched the fault on in one instance alone, named by a
plusarg, and the run failed in each of the eight slices at that slice's
warp 3 (``slice 1 warp 3 thread 0 stored 5eedd160 ...`` through
``slice 7 ... 5eedd760``).

On the committed RTL with the case, ``signoff run signoff/broach_sm.toml
--only lock,design,bench`` passed 16 of 16 items and ``signoff run
signoff/broach_slice.toml --only lock,design,bench`` 15 of 15, with
``FIGURE mixed_warp_ipc`` at 1.93. The case adds about 1 us of simulated
time (the barriers run from 29 to 30 us, the bench from 126 to 127 us).
At the top the runs took 55.8 s of CPU time together (barriers 10.4 s)
on a machine otherwise idle, and at the partition 58.7 s (barriers
10.5 s), against 52.0 s at the top for the bench before the case
(barriers 9.2 s) while two bench builds ran beside it, so all are over
the 40 s advice.

A CI rehearsal of 76eb80a on a fresh clone (``.ci/run``, 3,230 s on an
otherwise idle machine) passed 16 of 16 steps. In it the top's
``--only lock,design,bench,coverage,mutants`` passed its bench (the runs
55 s in all), coverage with 100% of lines (1,533) and 98.52% of branches
(732 of 743, the eleven missed as before), and the draw with 30 of 30
mutants and 20 of 20 in control caught. The partition's own draw and
gate-level simulation were not run for this record.
