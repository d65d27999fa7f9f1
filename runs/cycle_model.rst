Cycle model of the collectors and banks
=======================================

The cycle model (``model/cycle_model.py``) runs one slice of eight warps on
the mixed workload and scales the rate by eight for the cluster. It models
the scheduler's eligibility rule (row counts, a free collector, the
write-after-read rule, eight math-pipe op credits, a warp blocked after its
loop branch until the target op is back, 16 cycles after the branch's last
quarter issued), the collector path from S0 to S3,
the four banks with their arbiter and write queues, a math latency of 8
cycles, a result buffer of 8 entries, and load rows returning 20 to 40 cycles
after the op leaves, through a load buffer of 4 entries on two east ports. It
was run to set the arbiter's priority and the range of ``NUM_COLLECTORS``.

The loop has the mix of the testbench's mixed workload (8 integer ops, 4
MATH, 2 LD, 1 ST and the loop branch) with every source written at least four
ops earlier. Two register assignments were run, because the testbench owns
the exact program. In ``spread`` the sources of each op lie in
different banks. In ``paired`` five of the sixteen ops have two sources in
one bank, about as many as a random choice of registers gives.

Commands and output (each set takes under 3 seconds, seed 1)::

   $ python3 model/cycle_model.py
   collectors=2 warp_ipc=1.33
   collectors=3 warp_ipc=2.00
   collectors=4 warp_ipc=2.00
   $ python3 model/cycle_model.py --writes-first
   collectors=2 warp_ipc=1.21
   collectors=3 warp_ipc=1.73
   collectors=4 warp_ipc=1.92
   $ python3 model/cycle_model.py --program paired
   collectors=2 warp_ipc=1.21
   collectors=3 warp_ipc=1.75
   collectors=4 warp_ipc=2.00
   $ python3 model/cycle_model.py --program paired --writes-first
   collectors=2 warp_ipc=1.11
   collectors=3 warp_ipc=1.58
   collectors=4 warp_ipc=1.84

Sustained warp instructions per cycle of the cluster (goal 1.6):

.. list-table::
   :header-rows: 1

   * - arbiter
     - program
     - 2 collectors
     - 3 collectors
     - 4 collectors
   * - writes first
     - spread
     - 1.21
     - 1.73
     - 1.92
   * - writes first
     - paired
     - 1.11
     - 1.58
     - 1.84
   * - reads first, writes forced at four
     - spread
     - 1.33
     - 2.00
     - 2.00
   * - reads first, writes forced at four
     - paired
     - 1.21
     - 1.75
     - 2.00

With writes first, every queued write takes its bank ahead of a collector's
read, and the collector whose read is pushed back is held a cycle longer. At
three collectors on the paired program the scheduler then finds no free
collector in 21% of the cycles, against 12% with reads first, and the rate
stays under the goal (1.58). With reads first a write waits for a free
bank cycle and is forced only when four are queued on its bank, which
happened in under 0.5% of the cycles. The verbose lines show the difference
at three collectors on the paired program (rates per cycle, ``forced`` in
forced writes a cycle, ``stall_collector`` the share of cycles with no free
collector)::

   $ python3 model/cycle_model.py --program paired --writes-first --collectors 3 --verbose
   collectors=3 warp_ipc=1.58
     bank_busy=0.59 reads=1.68 writes=0.69 forced=0.000 queue_max=3 stall_collector=0.21 stall_credit=0.000 idle=0.00
   $ python3 model/cycle_model.py --program paired --collectors 3 --verbose
   collectors=3 warp_ipc=1.75
     bank_busy=0.66 reads=1.86 writes=0.77 forced=0.001 queue_max=5 stall_collector=0.12 stall_credit=0.000 idle=0.00

Two collectors never reach the goal, because a collector is held for at least
three cycles (1.33 for the cluster). Three and four collectors sustain 1.6
with reads first on both programs, so ``NUM_COLLECTORS`` is chosen from 3 and
4 at the first synthesis. Four gives the full issue rate even with paired
sources, and three leaves 0.15 of margin on the paired program.

The model leaves out the fetch arbiter shared by the eight slices (each
slice's fetch request is taken in the cycle after it is made), assumes one
cycle of decode latency, and has no partial writes, since every thread is
active in this workload. The PC memory port and the scan are not modelled.
A bad loop is refused: the check that every source was written at least four
ops earlier stopped the first version of the loop (``loop op 0 reads r17 2
ops after its write``). The figure that counts is ``FIGURE mixed_warp_ipc``
of the RTL testbench, which has not run yet.
