Placement of the partition
==========================

P1: first placement
-------------------

The first synthesis of the full partition (four collectors) gave 95,479
cells, three times the plan's estimate (run record Sizing of the partition).
The floorplan sized the core at 53% to 247.9 x 205.7 um. Placement without
``repair_timing`` left most of the partition late::

    worst slack max -269.18
    tns max -521139.91
    Startpoint: op0_data[92] (input port clocked by core_clk)
    Endpoint: _170082_ (rising edge-triggered flip-flop clocked by core_clk)
         27   24.57   54.65   55.11 1237.89 v place17716/Y (BUFx5_ASAP7_75t_L)
                               -269.18   slack (VIOLATED)

The worst paths ran 25 cells from the decoded op ports, through the claim
logic that chose in the op's arrival cycle which op takes the PC memory's
port or the barrier sequencer. Before placement, at SS, the datapath's lane
adder reached 1,809 ps and the control's claim paths 1,381 ps.

Fixes in the RTL, each checked by the bench and, for the datapath, by
equivalence with the earlier units (commits 9cd5e52, 15bb8d8, 1394ce4): the
lane adder's group carries moved into the dispatch cycle, pc + 1 held in the
collector, each op's bank registered one-hot, queue counts in thermometer
code, claims taken from the registered instruction buffer a cycle after the
op arrives (control ops that need a claim issue a cycle later), the barrier
memory's read data registered, the fetch PC increment split with a
registered carry, and four copies of the instruction buffer's head pointer.
``NUM_COLLECTORS`` became 3 (commit 7655928).

P2 and P3: with repair_timing
-----------------------------

P2 ran with ``repair_timing`` after detailed placement, on the datapath
fixes and part of the control fixes. P3 ran on commit 1394ce4 with all of
them::

    P3, before repair_timing:   worst slack max -82.62    tns max -8305.33
    P3, after repair_timing:    worst slack max 0.02      tns max 0.00
    P3 report, mode func:       worst slack max 1.89      worst slack min -12.76

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
     - P3
   * - setup WNS before repair (ps)
     - -269.2
     - -264.6
     - -82.6
   * - setup TNS before repair (ns)
     - -521.1
     - -51.0
     - -8.3
   * - setup WNS after repair (ps)
     - not run
     - +2.9
     - +1.9
   * - repair buffers
     - 0
     - 9,731
     - 9,065

The worst endpoints of P3 are the register-file macros' write data
(``wd_in``, +1.9 ps), whose setup carries the 10% derate of their typical-only
view, so the figure is an estimate. SLVT cells are 54 of 94,523 (0.06%).

Not met or not checked in P3: hold at FF is -12.8 ps with ideal clocks
(repaired after the clock tree). In mode ``shift`` the run had a single
buffer driving ``scan_en`` to 20,310 scan flops, which gave -144.7 ns; the
flow now builds a buffer tree for ``scan_en`` at placement, which P3 did
not have. The top level was not placed on these views.

P4: the committed flow
----------------------

P4 reran the committed flow from a clean build folder (``make place
LEVEL=broach_slice``, four threads) on commit 7626674, whose RTL is that of
1394ce4. It adds the ``scan_en`` buffer tree that P3 lacked::

    before repair_timing:   worst slack max -43.29    tns max -1953.99
    after repair_timing:    worst slack max 0.91      tns max 0.00
    report, mode func:      worst slack max 2.69      worst slack min -13.76
    report, mode shift:     worst slack max 3328.76   worst slack min -13.76

Stage times on four threads with the machine shared: synthesis 101 s,
floorplan 8 s, grid 124 s, global placement 649 s, repair and detailed
placement 383 s.

The picture ``broach_slice_placed.png`` beside this record is P3's placed
partition (``make picture LEVEL=broach_slice``): the register-file row
south of the middle with its blocked channels, the PC and barrier memories
in the north-east corner.
