Placement of the top
====================

T1: first placement
-------------------

T1 floorplanned ``broach_sm`` with the abstract of the placed partition
(P3) and placed it globally with P3's slow and fast timing views. The
outline follows from the partition, the 10 um gaps in a row, the spine and
the margins::

    outline: die 1062.720 x 441.990 um, partition 252.180 x 210.060 um, spine 11.610 um

The channel check measured every gap between partitions on the floorplan:
10.044 um within a row and 11.610 um across the spine, against 12 um.

The flow's placement stage stopped at its own check after global placement::

    Warning: There are 2 input ports missing set_input_delay.
      cfg_rst_n
      core_rst_n
    Warning: There are 6842 unconstrained endpoints.
      mp0_op_a[0]

The cause of both findings is given under T2. To measure the placement, the
global placement was run by hand outside make and timed at SS and FF with
ideal clocks and estimated parasitics::

    worst slack max -231.66
    tns max -969.85
    worst slack min 3.42
    u_instruction_spine.ingress_op0[4]$_DFF_P_/D   -231.66 (VIOLATED)
    axi_phase (output)                             -190.88 (VIOLATED)
    u_slice7/bist_active (broach_slice)            -162.17 (VIOLATED)
    inst_ready1 (output)                            -76.23 (VIOLATED)

The worst paths ran from the west pins to the ingress registers and from
the west end's registers to ``axi_phase`` and into the slices' BIST inputs.
Global placement spread the west end's logic along the 442 um west edge,
and the pin-to-register wire took about 300 ps of buffers, against the
390 ps that the 720 ps input budget leaves. The top's cell count at
synthesis is 24,485 (8,142 flip-flops), against the plan's estimate of
about 10,000.

The picture ``broach_sm_global.png`` beside this record is T1.

T2: the committed flow on the placed partition's views
------------------------------------------------------

T2 ran ``make place`` on commit 55942af with the views of the placed
partition taken at 12:38 (a copy kept outside the build folder, from P4's flow at
55942af). Global placement took 1,408 s and the stage stopped where T1 had,
with the same count::

    Error: report.tcl, 14 check_setup in mode func:
    Warning: There are 2 input ports missing set_input_delay.
      cfg_rst_n
      core_rst_n
    Warning: There are 6842 unconstrained endpoints.
      mp0_op_a[0]

So the 6,842 endpoints are reproduced by make. They are every endpoint fed
only by a partition output: the 6,144 operand and 184 tag bits of the
math-pipe ports, ``mpN_op_valid`` and ``mpN_res_credit``, the 64 partition
scan outputs, and 432 of the top's registers (the mid-spine fetch request
buffers, and the column-stop registers of the BIST fail bits and barrier
arrivals). The timing report sessions of ``4_1_global`` and ``4_place`` were
given only their stage and mode, not the level's settings, so they read no
timing view of the partition and timed its eight placements as black boxes.
A session of the same database with the views loaded finds 66 unconstrained
endpoints: the 64 scan outputs and the first stages of the two reset
synchronizers. A placement run by hand in one session reads the views, which
is why such a run does not see the 6,842.

Three fixes followed. The report sessions of every stage now get the level's
report settings, and ``broach_sm_report`` names the partition's views. The
two reset inputs are asynchronous, are bounded by ``set_max_delay`` to their
synchronizers and have no input delay, which is what sign-off asks of an
asynchronous input. The flow's check now passes such an input, and the
synchronizer stage it reaches, only when every path from the input is a
``set_max_delay`` path, and lists them in its report. The 64 scan outputs
have no driver until the chains are stitched after placement (the
partition's scan outputs are tied low before its own scan stage), so the
check passes an unconstrained ``scan_out`` port at ``4_1_global`` and
``4_place`` only, and lists it. From the scan stage on, any unconstrained
endpoint stops the run. The top's own four scan outputs are tied low in the
RTL and are constants, so they are not reported at all.

The synthesized netlist showed why the BIST broadcast was long in the run by
hand of the last session: Yosys had merged the four column-stop copies of
the launch, release, quiesce and BIST registers, and every copy of the reset
pipeline's last stage, into single registers that drove the whole spine::

    13 column_bist        (one set for four columns)
    32 column_launch_pc   (one set for four columns)
     1 column_quiesce
    east_reset_n, column_reset_n[3:0]              one register
    slice_rst_n[7:0], east and west slices_running one register

The copies now stand in generate blocks with ``keep`` on their always
blocks (commit bc0f50d), and synthesis gives 8,317 flip-flops instead of
8,142.

T3: copies kept, the check's two cases
--------------------------------------

T3 ran ``make place`` on those fixes. The check passed at ``4_1_global`` in
both modes, listing the two resets, their synchronizer stages and the 64
scan outputs. Global placement, before any repair, gave::

    worst slack max -147.73
    tns max -208.89
    worst slack min -0.73
    fetch_valid1$_SDFF_PN0_/D                        -147.73 (VIOLATED)
    u_fetch_arbiter.u_egress0.u_skid_gate.u_icg/ENA   -29.14 (VIOLATED)
    u_fetch_arbiter.u_egress1.u_skid_gate.u_icg/ENA   -19.65 (VIOLATED)
    u_slice7/op0_valid (broach_slice)                  39.72 (MET)

The BIST and launch broadcasts had left the list. The worst paths all start
at ``fetch_ready0`` or ``fetch_ready1`` (720 ps of input delay, 361 ps left)
and run through the egress buffers' handshake logic, which global placement
had pulled toward the arbiter, 200 to 300 ps of buffered wire away from the
fenced egress registers. Detailed placement then failed::

    [WARNING GPL-0999] Revert to iter:  590 overflow: 0.195 HPWL: 1261402195
    [INFO DPL-0034] Detailed placement failed on the following 199 instances:
    [ERROR DPL-0036] Detailed placement failed.

Global placement had diverged after its routability phase ("could not
reach target") and fell back to an iteration at 19.5% overflow. 155 of the
199 cells lay where the spine crosses the middle channel (x 450 to 550 um),
where the mid-spine logic, the thread-block barrier and the member mask
registers gather, and 44 lay over partitions. T2's global placement had
diverged the same way (reverted at 13.1% overflow). The legalizer's default
reach is 27 um.

T4: fenced egress handshake, timing-driven only
-----------------------------------------------

T4 ran ``make place`` from an empty build folder with three placement
changes. The west-end fence takes, besides the west pins' registers, the
logic between each west input and the registers and clock gates it reaches
(389 cells, 27 more), so the egress handshake stays beside its pins. Global
placement is timing-driven without the routability phase. Legalization may
move a cell up to 300 um along a channel and 60 um across.

The stage ran through make. Global placement still diverged once but fell
back to 11.1% overflow, and detailed placement moved cells 2.0 um on
average and 63.4 um at most. ``repair_design`` inserted 698 buffers,
``repair_timing`` closed setup in the placement session, and the reports
of both modes passed the check::

    worst slack max -226.61      (detailed placement, before repair_timing)
    worst slack max -2.75        (after repair_timing)
    broach_sm 4_place, mode func
    worst slack max -0.98
    worst slack min 0.70
    axi_rdata[16]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  -0.98 (VIOLATED)
    broach_sm 4_place, mode shift
    worst slack max -525.40
    u_load_return.g_column[6].u_gate.u_icg/SE (ICGx1_ASAP7_75t_R)  -525.40 (VIOLATED)
        32   24.44  315.01 3393.69 5020.66 v scan_en_tree_1_6/Y (BUFx4_ASAP7_75t_L)

The functional mode met its placement target. The west and spine paths that
had led T1 to T3 now have slack (``fetch_ready`` and ``op0_valid`` into
slice 7 +4.1 and +6.0 ps, ``axi_phase`` +7.1 ps, ``fetch_valid1`` +15.1 ps,
the egress clock gates +22.9 ps), and the cfg_clk gate enables are not among
the worst paths. The shift mode failed on the scan enable: its tree by
location is built before the last global placement, and ``repair_design``,
which sees ``scan_en`` held by case analysis, left its die-wide nets
unbuffered. Every slew violation of the report (2,148 pins) lies on that
tree, with slews up to 7.1 ns.

T5: the scan enable tree repaired
---------------------------------

T5 repeats T4 with ``scan_en`` and ``test_mode`` freed for the placement
stage's ``repair_design``, as the clock tree stage already frees them for
its repair.

T5 ran the placement stage of T4 again with that change (its global
placement, unchanged, was reused; a first attempt of its detailed placement
was terminated from outside before it wrote its database). ``repair_design``
inserted 989 buffers instead of 698, and every report passed::

    worst slack max -229.73      (detailed placement, before repair_timing)
    worst slack max 1.34         (after repair_timing)
    broach_sm 4_place, mode func
    worst slack max 3.87
    worst slack min 0.70
    hold_slices$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  3.87 (MET)
    broach_sm 4_place, mode shift
    worst slack max 473.59
    u_load_return.g_column[6].u_gate.u_icg/SE (ICGx1_ASAP7_75t_R)  2072.82 (MET)

Setup at SS, hold at FF and the shift mode are met at placement. 53 pins
still exceed the 320 ps slew limit, by up to 118 ps (``place43599/A``,
438 ps), on repair buffers of functional nets; the clock tree stage's repair
is the next to see them. The placed top has 64,529 instances, 19,454 of
them repair buffers.

T5 timed again with views of the partition's clock tree
--------------------------------------------------------

The partition's views were written again from C2's database (its clock
tree before repair, ``make views VIEW_SOURCE=5_1_tree``), whose clock pin
carries the tree's real insertion delay, and T5's database was timed with
them in ``func`` at each corner (``flow/broach_sm/timing.tcl``, one corner a
session)::

    broach_sm 4_place, mode func, corner slow
    worst slack max -110.19
    tns max -201.02
    u_slice7/op0_valid (broach_slice)     434.90  545.09 -110.19 (VIOLATED)
    u_slice3/op0_valid (broach_slice)     434.90  503.62  -68.72 (VIOLATED)
    u_slice7/op1_valid (broach_slice)     662.24  684.36  -22.12 (VIOLATED)
    broach_sm 4_place, mode func, corner fast
    worst slack min 0.70

Three endpoints miss, all op valids into the partitions of the east
column, whose column-stop registers launch into a partition input that is
itself not yet repaired (C2 stopped before repair). Every other path of the
top, those the partitions launch included, meets setup at SS, and hold is
met at FF. The top's placement is therefore not within the -55 ps target
when judged with these views; the fix lies on both sides of the
``op*_valid`` pins and is open.

T5 timed with views of the repaired tree
----------------------------------------

The partition's views were written once more from C2 after its setup and
hold repair (``5_cts``), each corner in a session of its own and from an
SDC without a driving cell. T5's database, unchanged, was timed with them
by ``make top-timing`` in both modes at both corners::

    broach_sm 4_place, mode func, corner slow
    worst slack max 3.87
    worst slack min 15.11
    broach_sm 4_place, mode func, corner fast
    worst slack max 96.71
    worst slack min 0.70
    broach_sm 4_place, mode shift, corner slow
    worst slack max 473.59

The paths into the east column meet setup again::

    u_slice7/op0_valid (broach_slice)     599.38  545.11   54.28 (MET)
    u_slice7/op1_valid (broach_slice)     751.07  684.36   66.71 (MET)
    u_slice7/fetch_ready (broach_slice)   650.86  577.71   73.15 (MET)
    u_slice3/op0_valid (broach_slice)     599.38  503.66   95.72 (MET)

The top did not change: the arrival at ``u_slice7/op0_valid`` is 545 ps in
both runs. The partition's repair shortened the path behind the pin, so
its setup arc (25 ps) and minimum clock tree path (456 ps) now ask for
481 ps of the cycle, against 646 ps (149 and 497 ps) before the repair.
No placement or constraint change was made for this, and the shift mode
and hold at FF are met as before.

With ideal clocks, OpenSTA takes a partition's registers as clocked with
the top's: it takes the minimum clock tree path off a capture at a
partition pin and the maximum off a launch. C2's slow view gives 456 and
728 ps, 272 ps apart, because the partition's own skew is still far above
its 50 ps share. Once the top's clock is propagated and the spine's
registers are clocked at the partitions' pin arrival plus a latency ``M``,
a path into a partition loses ``M - 456`` ps against the figures above and
a path out loses ``728 - M`` ps. The clock tree aims ``M`` at the middle,
592 ps, which takes 136 ps from both sides: the three paths above then
miss by up to 82 ps, while the worst paths out of the partitions (the
math-pipe op tags to their ports, +210 ps) keep +74 ps. The op valid
registers of the column stops were placed at the mid-spine (x 427 to
562 um), 530 to 570 um from the pins of slice 7, so their paths are the
ones to shorten.

What the figures leave out
--------------------------

The partition's views used by T2 to T5 were written from placed databases
(P4's for T2 and T3, P6's at 40% for T4 and T5, as the top's outline of
1,212.2 x 505.7 um shows), whose clock net has no tree yet. Their ``core_clk`` pin carries a clock tree path
of 2,815 ps at the slow corner and 1,344 ps at the fast one (max; the min
is 0). With ideal clocks OpenSTA takes the max path off every clock-to-output
arc of the view, so every path that a partition launches reaches the top
about 2.7 ns early at SS::

    0.00    0.00 ^ u_slice0/core_clk (broach_slice)
    -2698.21 -2698.21 ^ u_slice0/mp_op_a[0] (broach_slice)

The setup slack of the math-pipe outputs, the fetch requests into the
mid-spine buffers and the status registers is therefore not judged by T4 or
T5. Hold, which takes the min path, and every path into a partition (its
setup arcs carry no clock path) are judged. The next views, written after
the partition's clock tree, carry its real insertion delay.

Not run: the four partition chains and the top's own chains at the top
(they are stitched at the scan stage), the clock tree, routing and any
sign-off check of the placed top. Every figure rests on the partition's
views and so on the SRAMs' typical views, and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - T1 (by hand)
     - T3
     - T4
     - T5
   * - flip-flops at synthesis
     - 8,142
     - 8,317
     - 8,317
     - 8,317
   * - the flow's check
     - stopped (6,842)
     - passed
     - passed
     - passed
   * - global placement, final overflow
     - not recorded
     - 19.5% (reverted)
     - 11.1% (reverted)
     - 11.1% (T4's)
   * - setup WNS at SS, global placement (ps)
     - -231.7
     - -147.7
     - -150.8
     - -150.8 (T4's)
   * - setup WNS at SS after repair, ``func`` (ps)
     - not run
     - detailed placement failed
     - -1.0
     - +3.9
   * - hold WNS at FF, ``func`` (ps)
     - +3.4
     - -0.7 (global)
     - +0.7
     - +0.7
   * - setup WNS, ``shift`` (ps)
     - not run
     - not run
     - -525.4
     - +473.6

T6: the thread-block barrier's ready term by column
---------------------------------------------------

T6 placed the top with the barrier's ready term formed by slice column
(``column_ready``, kept through synthesis) and each column's part, with
its 256 member registers, their 32 clock gates, the column's waiting
warps and its mid-spine done bits, fenced on the spine in front of the
column at a density of 0.5 (specification, RTL freeze). Its floorplan::

    barrier column 0: 1087 cells, 200.6 um2, fenced in 42.5 x 9.4 um
    barrier column 3: 1120 cells, 202.0 um2, fenced in 42.8 x 9.4 um

The partition's views for both runs below come from P7's placement
(``VIEW_SOURCE=4_place``), built on the same machine; T6-base is the
commit before the change (4f9a79e) placed on the same views. The nets
across vertical cuts were counted on each ``4_place`` database by a
scratch script, as in G5 (signal nets whose pins lie on both sides):

.. list-table::
   :header-rows: 1

   * - figure
     - T6-base (4f9a79e)
     - T6
   * - nets across x = 300 um
     - 1,260
     - not kept
   * - nets across x = 640 um (middle of the spine)
     - 1,779
     - 1,281
   * - nets across x = 900 um
     - 1,091
     - 1,172
   * - setup WNS at SS, ``func`` (ps)
     - -28.2, ``cfg_clk``, a member byte's clock-gate enable
     - -196.9, ``cfg_clk``, ``axi_rdata[28]``
   * - worst ``core_clk`` setup slack (ps)
     - +3.3 (``axi_phase``)
     - +6.5 (``fetch_req1[23]``); ``ready_q[2]`` +12.2
   * - hold WNS at FF (ps)
     - +0.6
     - +1.1

The middle cut loses 498 nets (28%), and ``core_clk`` meets. The new
worst path is the AXI read of the member masks: the read address enters
at the west pins with its 890 ps input delay, runs about 1,000 um east to
the read multiplexer of byte lane 3, whose registers now stand at column
3, and its data comes back to ``axi_rdata``; the run east alone takes
956 ps through 13 placement buffers. The fix is in the configuration
registers' read path (a registered read address, with a write deferred
when a read is accepted in the same cycle so that the read still returns
the value before the write), an RTL change not yet made. A variant with
the member registers left out of the fences was started and had not
reported when this record was written.

Both databases were taken on towards global route; the clock tree stage
first stopped in both on legalization after hold repair (DPL-0036, 54
cells beyond the default displacement on the spine), which the stage now
avoids by taking the level's ``CTS_DISPLACEMENT``. Neither global route had
finished when this record was written, so the change is judged at
placement only.

T7: the member masks read a cycle later
---------------------------------------

T7 is T6 with the configuration registers' change of 81c89a4: a member
mask read is answered from a registered word number one ``cfg_clk`` cycle
after it is accepted, and a member write takes effect one cycle after it
fires, so the order of reads and writes is unchanged (specification, RTL
freeze). It was placed on P7's placed views, rebuilt from a clean build
folder on this machine (P7 reproduced exactly: 80,662 cells, setup
-0.50 ps). The top synthesized to 25,393 cells (T6 24,716), the difference
being the read register and its 32 multiplexers.

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
   * - nets across x = 300 um
     - not kept
     - 1,354
   * - nets across x = 640 um (middle of the spine)
     - 1,281
     - 1,293
   * - nets across x = 900 um
     - 1,172
     - 1,148
   * - setup WNS at SS, ``func`` (ps)
     - -196.9, ``cfg_clk``, ``axi_rdata[28]``
     - +2.79, ``core_clk``, ``u_slice7/fetch_ready``
   * - worst ``cfg_clk`` setup slack (ps)
     - -196.9
     - +18.28, ``axi_rdata[18]``; the member registers' own inputs +75.0
   * - hold WNS at FF (ps)
     - +1.1
     - +0.63

The flow's report (``reports/4_place_func.rpt``)::

    worst slack max 2.79
    tns max 0.00
    worst slack min 0.63
    axi_rdata[18]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 2163.16 2144.88   18.28 (MET)
    u_slice7/fetch_ready (broach_slice)   617.18  614.39    2.79 (MET)

The cut counts were taken by the same scratch script as T6's, rewritten on
this machine, which counts a partition's pin at the pin and not at the
partition's centre. The top's placement meets setup and hold at the
placement stage with the barrier fenced by column, so both are carried to
global route (record Clock tree and routing of the top, G6).

