Sizing of the partition
=======================

The plan estimated about 30,000 cells for ``broach_slice`` at four
collectors, a collector being about 3,200. The first synthesis of the full
partition counted far more, because the plan's estimate left out most of the
state that its own units hold: the write queues (four banks of four 256-bit
entries), the result and load buffers (twelve 256-bit entries), the three
256-bit operand registers of each collector and of the math-pipe and lane
input registers, the instruction buffer (16 entries of about 100 bits), and
each warp's master PC, masks and running minimum.

.. list-table::
   :header-rows: 1

   * - synthesis
     - RTL
     - ``NUM_COLLECTORS``
     - cells
     - cells without buffers and ties
     - flip-flops
     - cell area (um2)
   * - first, flow ``1_synth``
     - work tree of the first complete slice, before commit e204cc5
     - 4
     - 95,479
     - 84,401
     - 20,667
     - 13,421
   * - after the timing changes, flow ``1_synth``
     - 7655928, with control edits of 1394ce4 in progress
     - 3
     - 80,770
     - 80,751
     - 20,026
     - 12,069

The cell figures are Yosys's ``stat`` on the mapped netlist
(``build/broach_slice/reports/synth_stat.txt``); cell area excludes the ten
SRAMs (13,143 um2). A collector costs about 2,500 to 3,400 mapped cells, so
the setting moves the count by under 4%, and none of the accepted settings
brings the partition near 30,000.

The cycle model (run record Cycle model of the collectors and banks) shows
that two collectors cannot sustain 1.6 warp instructions per cycle (1.21 to
1.33), while three sustain 1.75 to 2.00 and four 2.00. Of the settings that
sustain 1.6, three is the nearest to the planned 30,000 cells, so
``NUM_COLLECTORS`` is 3. The bench's mixed workload gives
``FIGURE mixed_warp_ipc`` 1.93 at three collectors and 1.94 at four.

The specification's limit on the synthesized netlist is 1.5 times the
planned 60,000 cells, 90,000 without buffers and ties, which the partition
meets at three collectors.
