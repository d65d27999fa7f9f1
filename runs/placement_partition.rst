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

P3's placed partition was drawn in ``broach_slice_placed.png``, which now
holds P10's (record Routing the partition, P10).

P7: the scan enable repaired and the straps over the channels' ends
-------------------------------------------------------------------

Two causes that the whole sign-off run S3 left open were put right in the
flow, and P7 reran the partition from synthesis through placement in the
main build folder (``make place LEVEL=broach_slice``, four threads, commit
after 68f00ba with these two changes):

- The scan-enable tree is clustered after the first, quick placement; the
  timing-driven placement then spread the loads of its leaves, so that a
  BUFx4 leaf drove 40 ``SE`` pins from y = 24 to 196 um and S3 read slews
  of up to 2.76 ns on them (9,299 pins over 0.32 ns). ``repair_design`` in
  the placement stage now sees ``scan_en`` and ``test_mode`` free
  (``REPAIR_TEST_INPUTS=1``, as the top already had), and inserted 487
  buffers on 209 nets::

      [INFO RSZ-0034] Found 209 slew violations.
      [INFO RSZ-0038] Inserted 487 buffers in 209 nets.

- The grid script trims the M5 straps over each bank channel's placement
  blockage; they ended 0.058 um short of the VDD rail of the first row
  above the channels (y = 155.25 um in M1), which then had no via stack
  there, and S3's drop of 1.540% sat on that rail under the clock root
  buffers. The obstruction now stops 0.6 um short of each end of the
  channel (``CHANNEL_STRAP_REACH``). Counted on the grid databases, the
  VDD stacks up to M5 nearest the upper end of the first channel stood at
  y = 155.79 um in M1 and stand at y = 155.25 um in P7, on the first rail
  above the channel (six straps a channel, at each of the four channels).

The figures of the placement stage, mode ``shift`` with ``scan_en`` held at
1 on the scan flops, and mode ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - M1 (3360981)
     - P7
   * - max-slew violators, ``shift``
     - 4,283
     - 92
   * - worst slew (ps)
     - 2,291 (``SE`` in the instruction buffer)
     - 543 (``SE`` of the collectors' immediates)
   * - setup WNS at SS, ``func`` (ps)
     - +2.2
     - -0.5
   * - hold WNS at FF, ideal clocks (ps)
     - -19.2
     - -16.5

The synthesis of P7 gave 80,662 cells (M1's read 82,089 before the
partition's assertions changed in 29fc2f3), die 289.3 x 241.1 um at 40.0%.
The 92 pins still over are the leaves that repair left at about 540 ps.
