Scan chains and shift simulation
================================

Every flop is an SDFH scan flop from the floorplan on, with SI tied to its
own QN until the chains are stitched. The scan stage (``make scan``,
``flow/scripts/scan.tcl``) stitches them on the placed database. It cuts the
scan flops into one strip per chain, of equal flop count, across the edge
that holds the scan ports. Each strip is walked out from that edge on one
half and back on the other, in a serpentine over bands 2.7 um deep, so that
a chain starts and ends near its ports. A chain starts behind its
``scan_in`` port buffer and ends on the ``scan_out`` port buffer, whose tie
from the RTL is removed. Flops of one functional clock are kept together,
and a DLLx1 lockup latch on the launching clock joins the two runs where a
chain changes clock. A synchronizer's first stage is always followed by its
second stage, so no chain ends on a first stage. Only the new cells are
legalized, and every other cell is held in place. The stage then traces
each chain from port to port and stops on a fork, a break, an empty chain,
a flop in two chains or a flop left out.

Chains
------

The partition was stitched on a copy of an earlier placed database. The
``scan_in`` ports had no port buffer, since they had no load when the ports
were buffered, so one was added to each. Eight cells were legalized, by at
most 2.5 um.

.. list-table::
   :header-rows: 1

   * - partition chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 2,529
     - 2,529
     - 2,528
     - 2,528
     - 2,529
     - 2,528
     - 2,529
     - 2,529
   * - wire estimate (um)
     - 4,069
     - 3,796
     - 3,890
     - 3,834
     - 3,898
     - 4,299
     - 3,668
     - 4,446

The wire estimate adds the Manhattan distances between cell centres along
the chain, ports included. The partition's scan ports were placed before
they had any load and lie together near the south-west corner, so every
chain returns there. The specification's chains of about 1,250 flops assume
the planned partition of about 30,000 cells. This one holds 20,229 scan
flops, so its chains are about 2,530 long, and a load takes 12.6 us at
200 MHz.

The top was stitched on a copy of its placed database. Its 8,317 scan
flops, 2,079 or 2,080 to a chain, include 1,163 on ``cfg_clk``. Each chain
has one lockup latch, where it passes from ``core_clk`` to ``cfg_clk``, and
both reset synchronizers are stitched first stage then second stage. Four
port buffers on ``scan_in[67:64]`` and the four latches were legalized, by
at most 7.6 um. The wire estimates are 5,938, 5,888, 5,851 and 6,023 um for
chains 64 to 67, since every chain runs the length of the spine and back.

In shift mode with ideal clocks, the stitched partition has a setup slack of
+3,328.76 ps and a hold slack of -13.60 ps. The 20 worst hold endpoints are
SRAM write-data pins, as before stitching (-13.76 ps), and no scan input is
among them. With propagated clocks the hops see the full skew between
neighbours, and 13,079 of the partition's 20,221 hops join flops on
different clock nets (81 clock gates and the ungated tree). Keeping each
chain's flops of one clock net together tripled the partition's chain wire
(32,000 to 95,000 um in a trial), so the order stays geometric and the
shift hold paths are left to hold repair after the tree.

Shift simulation
----------------

``make check-scan`` writes the netlists of both levels from their
databases, models the kit's cells from its slow Liberty (Yosys
``read_liberty``) with a model of its own for the ICG cell, and simulates
them in Verilator 5.046 with ``scan_en`` and ``test_mode`` high. The top is
simulated whole, with all eight partitions as the partition's netlist. Every
chain shifts a pseudo-random pattern of twice the longest chain plus four
bits at once, and every bit is compared at ``scan_out`` after as many
cycles as the chain has flops, inverted once per flop. The chain lengths
come from the stitch and must add up to the netlist's count of scan flops.
Because the simulation has no delays, it checks the order, polarity and
clocking of the chains, not their timing.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - flops
     - bits compared
     - result
     - build
   * - partition, ``4_scan``
     - 8
     - 20,229
     - 20,275
     - pass
     - 219 s
   * - top with eight copies of the partition above, ``4_scan``
     - 68
     - 170,149
     - 174,135
     - pass
     - 550 s, 9.2 GB
   * - partition after the clock tree, ``5_1_tree``
     - 8
     - 20,229
     - 20,275
     - pass
     - 198 s
   * - partition with chain 3 broken
     - 8
     - 20,229
     - 20,275
     - fails on chain 3 alone, as required
     - 227 s

``make check-scan-fault`` writes a copy of the partition's netlist in which
the second flop of chain 3 is left out (the third flop's SI takes the
first flop's output) and requires the simulation to fail on that chain::

   chain 3: length 2528, 1294 of 2535 bits wrong, first at bit 1
   scan shift: FAIL, 1 of 8 chains wrong

The ``5_1_tree`` netlist comes from a later build of the partition, whose
chains are 2,528 or 2,529 flops and 4,183 to 5,235 um long. Given the
lengths of the earlier stitch above, it failed on the four chains whose
lengths differ (1, 3, 5 and 6), and it passed with its own.

The passing runs end with::

   scan shift: PASS, 8 chains, 20229 flops, 20275 bits over 5062 cycles
   scan shift: PASS, 68 chains, 170149 flops, 174135 bits over 5062 cycles

The stitch was run on the copied databases as ``make scan`` runs it, and
the simulations by their make rules with the databases held by ``-o``, on
two threads. In a full build the commands are::

   make scan LEVEL=broach_slice
   make scan LEVEL=broach_sm
   make check-scan
   make check-scan-fault

Verilator does not accept a net and an instance of one name, which the
flow's buffer trees for ``scan_en`` and ``test_mode`` create, so the
simulated copy renames such nets.

Final netlists
--------------

The partition's final netlist (R7) passed alone in the last session. The
top's run on the final netlists of both levels (the top's from D2, with
every partition as R7's netlist) first stopped in Verilator's build::

   %Error-MODMISSING: build/scan_sim/broach_sm_final.v:334363:2: Cannot find file containing module: 'ICGx5_ASAP7_75t_R'

The top's clock tree stage makes the cfg_clk divider's gate an ICGx5, and
the simulation's clock-gate models (``tests/scan_clock_gate.v``) had only
the ICGx1. With the ICGx5 added as the same gate, the run passed::

   scan shift: PASS, 68 chains, 170149 flops, 174135 bits over 5062 cycles

The steps were those of ``make check-scan SCAN_STAGE=final``, run one by
one on the final databases, since make would otherwise have started the
partition's synthesis again: its synthesis stamp is newer than its
netlist. The build took 13 minutes and 10 GB on three threads.

Not run
-------

- Shift timing with propagated clocks after the clock tree, which is left to
  the clock tree stage's hold repair and its reports.
