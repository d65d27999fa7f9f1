Clock tree and routing of the top
=================================

The top's clock tree and routing start from T5's placement, stitched by
``make scan``, and time the partitions by the views of C2's repaired tree
(``5_cts``). Those views stand in for the routed partition, whose views
will replace them, so every figure here is an estimate that rests on them
and on the SRAMs' typical views. Clock latencies are at the slow corner
with placement parasitics and the clock wires estimated on M5.

Scan stage
----------

``make scan`` stitched the top's four chains of 2,079 or 2,080 flops, each
with one lockup latch, in 45 s::

    chain 64 length 2079 lockups 1 wire 5938.2 um
    chain 65 length 2079 lockups 1 wire 5888.4 um
    chain 66 length 2080 lockups 1 wire 5851.2 um
    chain 67 length 2079 lockups 1 wire 6023.2 um

Clock network
-------------

The stage's hook (``flow/broach_sm/cts.tcl``) builds the clock network
before the stage's own tree builder runs. A trunk of BUFx12f repeaters, at
most 100 um apart, runs from the clock mux at the west end along the middle
of the spine to its centre (591 um, six repeaters), then to the centre of
each half (300 um, three) and to each column (150 um, two), whose last
repeater drives the column's two partition clock pins. Every trunk net has
double width and spacing on M4 to M7. The spine's own sinks (1,772
registers and 43 clock gates) move to a net of their own, fed from the
trunk's centre through a delay chain, and the tree builder builds a tree
under it and under every clock gate (``-clk_nets``). Each gate whose
registers are early on average against the ungated registers gets delay
buffers ahead of it, in rounds until none is added. The delay chain is
then set so that the ungated registers are clocked at the partition pins'
mean arrival plus the middle of the partition's own insertion, which its
slow view gives as the clock pin's minimum and maximum clock tree path
(456.1 and 728.1 ps, so 592.1 ps)::

    clock trunk: 21 nets, root at 13.7 um, middle at 605.0 um
    spine round 1: partition pins 594.5 to 597.5 ps, inside 456.1 to 728.1 ps, spine 839.9 ps, short by 348.2 ps, 0 chain buffers
    spine round 2: partition pins 594.5 to 597.5 ps, inside 456.1 to 728.1 ps, spine 1239.4 ps, short by -51.3 ps, 16 chain buffers
    spine round 3: partition pins 594.5 to 597.5 ps, inside 456.1 to 728.1 ps, spine 1189.3 ps, short by -1.2 ps, 14 chain buffers

The eight partition pins lie within 3 ps of each other, against the
specification's 20 ps share, and the spine's ungated registers 1 ps from
their target. The insertion delay is therefore about 1.19 ns to the spine's
registers and 1.05 to 1.32 ns to the partitions' registers, against the
450 ps that the integration notes give as a target. The partition's own
tree (456 to 728 ps) is more than twice the plan's 200 ps, and its spread
of 272 ps is far above its 50 ps share.

The hook also moves 124 column-stop registers of the narrow control groups
(``op0_valid``, ``op1_valid``, ``bist_*``, ``cfg_launch_*``,
``cfg_quiesce``, ``tbar_release_*``, ``rst_n``), which global placement had
left more than 50 um from their partition pins, beside those pins, and
takes out the 204 buffers that carried them along the spine. The wide
groups (operands, load data) stay where placement put them.

Runs C3a to C3g
---------------

Each run is ``make cts`` on the same scan database; the hook grew with
each.

C3a stopped in the stage's own ``clock_tree_synthesis``, after the hook's
call::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The tree builder keeps the wire segment unit that it derives in one call
and multiplies it by the database unit again in the next. The hook clears
the unit after its call (``cts::set_wire_segment_distance_unit 0``), and
the stage's call then finds every net built and builds nothing::

    [WARNING CTS-0083] No clock nets have been found.

The tree builder also reads ``-clk_nets`` as one string split at spaces, so
a net name with escaped brackets is not found (CTS-0056); the hook renames
the gated nets without them.

C3b ran through. Before repair, setup read -1,370 ps and hold -584 ps::

    Clock cfg_clk
    1446.23 source latency u_config_registers.write_word[2]$_DFFE_PP_/CLK ^
    axi_rvalid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1380.24  796.54 -583.70 (VIOLATED)

About 1,200 of the 8,883 hold endpoints were cfg_clk registers fed from
core_clk, 400 to 600 ps short. With both corners in one session, OpenSTA
gives cfg_clk the slow corner's latency up to its gate at the fast corner
too (1,365.8 ps for cfg_clk against 716.4 ps for the core_clk register that
launches). Hold repair spent its whole budget of 5% on them (3,338 buffers,
worst hold from -621.8 to -601.4 ps), and legalization then failed on 187
cells at the east end::

    [ERROR DPL-0036] Detailed placement failed.

Hold repair is therefore left out of the clock tree and global route
stages (``HOLD_BUFFER_PERCENT=0``) and judged in sessions of one corner
(``make top-timing``). The lockup latches' paths into the first cfg_clk
flop of each chain (-1,370 ps, a negative-level latch against the next
rising cfg_clk edge, and never captured in mode ``func``) got a setup false
path in that mode, with its proof in the SDC.

C3c, without hold repair, still left 46 cells unplaced at the west and east
ends with the stage's default reach of about 27 um. From C3d on, the hook
legalizes the trees and the moved registers itself, with placement's reach
of 300 by 60 um where the default fails.

C3d legalized, but cfg_clk reached its registers 2 ns after core_clk
(3,255 ps at the slow corner in a session of one corner), and setup read
-1,733 ps and hold -1,264 ps at FF. The divider's gate, an ICGx1 fenced at
the west end beside its enable register, drove the configuration
registers' tree 550 um away at the mid-spine::

    1   101.16 1598.30 1164.16 2361.10 ^ u_cfg_clock_divider.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

C3e put a BUFx12f beside every gate whose net reaches more than 20 um, but
the divider's driver ended 570 um from the gate, beside the tree it drives,
so the gate still drove the whole distance. C3f added that clock cells
landing in the west-end fence join its group, and that a gate outside the
fence lying more than 100 um from the centre of its loads moves there (ten
gates, 131 to 331 um); the divider's driver still ended at the mid-spine.

C3g, the stage as committed, makes such a gate an ICGx5 in place instead of
adding a driver (only the divider's gate qualified, its net reaching
35.1 um right after the tree builder). It wrote ``5_cts.odb`` in 1,360 s::

    clock gate u_cfg_clock_divider.u_gate.u_icg to ICGx5, its net reaching 35.1 um
    clock cells joined to fences: 31
    worst slack max -873.87      (before repair)
    worst slack min -948.63      (before repair)
    worst slack max -420.27      (after setup repair, before legalization)
    worst slack max -1452.27     (after legalization)
    worst slack min -1816.51

The trunk and the spine's ungated registers are as designed, but two
branches at the west end are not. The fenced egress registers behind the
fetch egress gates are clocked 1.15 ns after the column stops, and their
shift hops miss hold by up to 550 ps::

    2246.70 source latency u_fetch_arbiter.u_egress1.skid_data[6]$_DFF_P_/CLK ^
    -1094.14 target latency column_launch_pc[6]$_DFF_P_/CLK ^

The cfg_clk registers at the west end (the AXI4-Lite channel) are clocked
about 1.1 ns after the core_clk registers that feed them, from one cfg_clk
tree whose root sits at the centre of all its sinks, most of which (the
member masks) lie at the mid-spine. Setup went from -420 to -1,452 ps in
the stage's last legalization after repair; which cells it moved, and why
that cost 1 ns, was not measured. One-corner timing of C3g (``make
top-timing TIMING_STAGE=5_cts``)::

    broach_sm 5_cts, mode func, corner slow
    worst slack max -1352.99
    broach_sm 5_cts, mode func, corner fast
    worst slack min -1137.40
    axi_rvalid$_SDFF_PN0_/D (SDFHx4_ASAP7_75t_L) 1950.27  812.87 -1137.40 (VIOLATED)

The next steps are a cfg_clk tree split by location (the west end's
registers apart from the member masks), room in the west end for the
trees' buffers, and the legalization's moves of clock cells measured
before and after it.

.. list-table::
   :header-rows: 1

   * - figure
     - T5, placed
     - C3b, before repair
     - C3g, before repair
     - C3g, final
   * - setup WNS at SS, ``func`` (ps)
     - +3.9 (ideal clocks)
     - -1,370.5
     - -873.9
     - -1,452.3 (-1,353.0 one corner)
   * - hold WNS at FF, ``func`` (ps)
     - +0.7 (ideal clocks)
     - -583.7
     - -948.6
     - -1,816.5 (-1,137.4 one corner)
   * - setup WNS at SS, ``shift`` (ps)
     - +473.6
     - not reported
     - not reported
     - +487.1
   * - hold WNS at FF, ``shift`` (ps)
     - +0.7
     - not reported
     - not reported
     - -1,788.8
   * - partition pins, spread (ps)
     - no tree
     - 594.5 to 597.5
     - 594.5 to 597.5
     - 594.5 to 597.5
   * - spine ungated registers against target (ps)
     - no tree
     - -1.2
     - -1.2
     - -1.2

The two late branches of C3g
----------------------------

A session of one corner on C3g's database (slow corner, placement
parasitics) traced both. Every cfg_clk register lies at the mid-spine
(x 500 to 700 um, 1,163 clock pins at 2,605 to 2,651 ps), the AXI4-Lite
channel's registers among them, while the divider's gate is fenced at the
west end (x 9.3 um) with its enable register, whose output is the
``axi_phase`` port. Its clock comes back from the spine's tree at the
mid-spine, and the gate drives 106 fF to the tree's root 550 um east::

       2  111.9   31.6   48.6 1183.7 ^ wire45013/Y (BUFx16f_ASAP7_75t_SL)
       2  105.7  208.2  823.2 2007.0 ^ u_cfg_clock_divider.u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_R)
       1    2.9   58.4  597.9 2604.9 ^ delaybuf_0_/Y (BUFx12f_ASAP7_75t_L)

``wire45013`` stands at x 634 um, the tree's root ``delaybuf_0_`` at
565 um. The fenced egress gates (x 9.6 um) are fed the same way: their
delay buffer and the root of their register tree ended at x 382 um,
outside the fence, so the ICGx1 drives 66 fF and 373 um back::

       1   66.3  152.0   95.5 1254.2 ^ u_fetch_arbiter.u_egress1.u_skid_gate.u_icg_clock_delay_1_0_buffer/Y (BUFx4_ASAP7_75t_L)
       1   66.1 1045.7  636.2 1890.4 ^ u_fetch_arbiter.u_egress1.u_skid_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       4   12.4   55.1  337.9 2228.2 ^ clkbuf_0_u_fetch_arbiter.u_egress1.skid_clk/Y (BUFx12f_ASAP7_75t_L)

The other core_clk registers are clocked close to the spine's target:
the mean of each 100 um of the spine lies between 1,215 and 1,357 ps. The
fix (C4) is therefore to move the divider's gate out of the fence to the
centre of its loads, since its enable has a whole cycle, and to keep the
clock cells ahead of and behind a fenced gate inside its fence. C4 was not
run: the partition's detailed route held up to 46 GB of the machine's 47
until 03:51 UTC, and the routed pass could not wait for another clock tree
and global route.

Global route
------------

A trial of FastRoute on C3d's database, run by hand with eight passes and
the overflow allowed, took two to five minutes a pass, and after its eighth
dropped the spacing rule of three trunk nets and began its passes again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_west_3

It was stopped there without a congestion report. The stage's settings now
route the first pass to a routed database with five passes and the
overflow handed on, as the partition's do.

``make groute`` on C3g (run G1) behaved the same way: after its fourth pass
FastRoute dropped the spacing rule of the same three trunk nets and began a
second round of five passes, at 1.5 to 5 minutes a pass on four threads::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_west_3
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_west_1
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_middle_4

It was stopped in that round's fourth pass after 38 minutes, again without
a congestion report, so the overflow of the top is not known. The three
nets are the trunk's runs along the west half of the spine, where the
spine's buses and the west end's trees also run.

G2: the trunk's rules taken off
-------------------------------

G2 is ``make groute`` on C3g with the clock nets' rules taken off before
routing (``CLOCK_NDR=0``), which released the 21 trunk nets. FastRoute ran
its five passes in 24.5 minutes without starting over (the stage took
1,632 s and 7.3 GB on three threads) and left 1.23 million overflows, two
thirds of them on M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1531974        430447           28.10%            14 /  1 / 93025
    M4             1534524        500191           32.60%            13 /  1 / 120758
    M6             5748045       2007737           34.93%            53 /  1 / 832283
    M7            12269760       1294338           10.55%             2 / 12 / 86586
    Total         24568993       4926362           20.05%            87 / 41 / 1227874

No detailed router clears that. The congestion report puts the horizontal
overflow in two bands over the partitions, 30 to 40 um north and south of
the spine (y 210 to 220 and 290 to 300 um), mostly at the mid-spine
(x 500 to 700 um) and the east end (x 1,050 to 1,150 um), in gcells whose
capacity is 3. The spine's buses leave the 11.6 um channel on M6, the only
horizontal layer over the partitions, and pile up where FastRoute's passes
stop spreading them.

A capacity of 3 is about a third of M6's 8 or 9 tracks in a gcell of
0.57 um. The resources table shows the same loss: M6 has 7.6 million
tracks before adjustment against 15.8 million on M7, which has the same
pitch::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal    7631266       5748045          24.68%
    M7         Vertical     15831704      12269760          22.50%

FastRoute halves a layer whose default via is wider than 0.8 of its pitch
(M6 here) in every gcell above a macro obstruction on the layer below, to
leave room for fat vias from that layer. The partition's
abstract obstructs M1 to M5 over its whole area, so M6 keeps half its
tracks over 91% of the die, where no M5 wire can reach it. Global routes
without passes in a scratch session confirmed it: without the top's M6
straps M6 grew only to 8.2 million, without the M5 to M6 via arrays not at
all, and with M6 doubled by its adjustment the overflow of the first
routes fell from 1.57 to 0.88 million.

G3: M6 given back over the partitions
-------------------------------------

The route stage now gives M6 a negative adjustment of 0.85 (capacity
times 1.85), which leaves 7 tracks a gcell over the partitions, about the
15% derate of the other layers, and overstates M6 in the channels, about a
tenth of the die. ``make groute`` (G3) ran its five passes in 25 minutes
and left 445,417 overflows::

    M2             1531974        335941           21.93%            12 /  1 / 32819
    M3             1976299        341187           17.26%             2 /  9 / 14843
    M4             1534524        375518           24.47%             9 /  1 / 24405
    M5             1508391        295993           19.62%             2 / 10 / 31471
    M6            13357835       2259577           16.92%            38 /  1 / 290818
    M7            12269760       1034563            8.43%             2 / 11 / 51061
    Total         32178783       4642779           14.43%            65 / 33 / 445417

The bands are where they were, now in gcells of capacity 7, so the buses
still reach no further than 40 um from the spine in five passes. On G3's
routes setup is -2,371.9 ps (TNS -301.3 ns, against -1,129.0 ns on G2's),
with the same worst path into the thread-block barrier's ``ready_q``.

.. list-table::
   :header-rows: 1

   * - figure
     - G2
     - G3
   * - M6 resources after adjustment
     - 5,748,045
     - 13,357,835
   * - overflow, M6
     - 832,283
     - 290,818
   * - overflow, all layers
     - 1,227,874
     - 445,417
   * - wire length (um)
     - 3,135,529
     - 2,970,868
   * - setup WNS, TNS at SS (ps, ns; both corners in one session)
     - -2,355.8, -1,129.0
     - -2,371.9, -301.3
   * - hold WNS at FF (ps; corners mixed on cfg_clk)
     - -2,294.8
     - -2,266.6

D1: detailed route of G3
------------------------

``make route`` on G3's guides (D1) started at 03:53 UTC, once the
partition's detailed route had ended, with the router's first pass alone
(``DROUTE_END_ITER=0``) on four threads. The router stops only once its
pass number exceeds that bound, so the partition's ``DROUTE_END_ITER=1``
ran two passes. Pin access took 14.5 minutes and the 1,473,510 guides
another 4.5::

    [INFO DRT-0084]   Complete 18761 groups.
    [INFO DRT-0267] cpu time = 00:57:36, elapsed time = 00:14:27, memory = 1949.16 (MB), peak = 2244.32 (MB)
    [INFO DRT-0157] Number of guides:     1473510
    [INFO DRT-0195] Start 0th optimization iteration.

The first pass began at 04:13 and reported its first tenth after
24 minutes, at 5.9 GB::

    Completing 10% with 37511 violations.
    elapsed time = 00:23:55, memory = 5937.91 (MB).

At that rate the pass takes about four hours. D1 was stopped from outside
the run at 04:47 UTC, 34 minutes into the pass, so the top has no routed
database, final database or GDS.
The overflow that G3 hands on is the likely cause, since the partition's
first pass took 42 minutes on 12 threads with the 1,587 overflows of its
global route.

The next steps, in order: global routing that spreads the spine's buses
over the partitions' M6 before the detailed router sees them (more passes
cost about five minutes each on three threads), and C4.

D2: the first pass to a routed database
---------------------------------------

D2 is ``make route`` on G3's guides again, with the router's first pass
alone and the stage pinned at 12 threads (0f55d29). It started at
07:31 UTC; pin access took 6 minutes and the guides 4, and the pass
reached each tenth in 9 to 25 minutes, at up to 10.7 GB. The violations grew through the pass,
as the guides of the overflowed bands were reached::

    Completing 10% with 37511 violations.
    Completing 50% with 927451 violations.
    Completing 100% with 1171733 violations.
    elapsed time = 02:30:41, memory = 9036.19 (MB).
    [INFO DRT-0199]   Number of violations = 1196245.

The stage took 9,870 s. End-of-line keep-outs (505,000) and shorts
(424,000, 147,000 of them on M6) are most of the violations, then cut
spacing (139,000); M6 and M7 hold 1.83 of the 2.69 million um of wire. The kit's
LEFs carry no antenna rules, so antenna repair found nothing, and
145,901 fillers and decaps were placed after the router.

The picture of the routed top (``runs/broach_sm_routed.png``, the final
database drawn by ``make top-routed-picture``) shows the
cause: the wires stay within about 60 um of the spine over the
partitions, on M6 and M7, and the rest of each partition's area carries
none.

Final database and GDS
----------------------

``make final`` on D2's database took 10 minutes: 56,738 nets extracted,
the netlist and SPEF written, and the GDS merged with the partition's own
final GDS (R7's, 229 cells, the partition's layout under each of the eight
instances). The flow's reports of the final database, with both corners in
one session and the partitions timed by C2's views (estimate)::

    broach_sm final, mode func
    worst slack max -2892.42
    tns max -5002896.50
    worst slack min -2109.87
    broach_sm final, mode shift
    worst slack max 512.48
    worst slack min -1431.11

The worst setup paths are the AXI4-Lite read data into the cfg_clk
registers (-941 ps), behind the late cfg_clk branch of C3g.

The top is routed with C2's abstract of the partition, whose obstructions
end 0.56 um short of the routed partition's on the east edge (287.388
against 287.951 um), so wires of the top may lie over that strip of the
routed partition; the sign-off run reads the routed partition's views.

G4: more passes of the global router
------------------------------------

G4 repeats G3 in a build of its own with twenty passes and a congestion
report every five, to learn whether the bands spread with more passes.
The reports list at most 20,000 gcells each, so their sums are those of
the 20,000 worst, not totals::

    after  5 passes: overflow 101,795 in the worst 20,000 gcells, at most 52 in one
    after 10 passes: overflow  58,632, at most 18
    after 15 passes: overflow  49,797, at most 14

Each pass took 4 minutes at first and 10 by the fifteenth, on one core.
The bands narrow but do not clear, so more passes alone will not give the
detailed router a routable set of guides.

G4 was in its eighteenth pass when the machine was shut down at about
12:05 UTC on 2026-12-21, so its total after twenty passes is not known,
and its build went with the machine.

Not run or not checked
----------------------

- Hold repair, in every stage after the tree. Hold figures of the flow's
  reports mix the corners on cfg_clk; the one-corner reports were run on
  C3d and C3g in mode ``func`` only.
- The trunk's doubled width and spacing, which the specification asks for:
  G2, G3, D1 and D2 route the trunk at the default rule.
- C4, the clock tree with the divider's gate at its loads.
- Timing repair of any kind after the tree, and a second pass of the
  detailed router: D2's database goes to sign-off as the router left it.
- Routing with the routed partition's abstract: D2 used C2's.

G5: the CUGR router, and the nets across the spine
--------------------------------------------------

G5 routed M2's clock-tree database (``5_cts.odb``, built at 6c4a840 on the
routed partition's views) globally with OpenROAD's other global router
(``global_route -use_cugr -allow_congestion``) in a scratch session, with
the stage's layer adjustments and the clock nets' rules taken off, on four
threads. It took 8.3 minutes and 3.7 GB::

    Stage 1: Pattern routing.
    Nets with overflow: 36662.
    Stage 2: Pattern routing with detours.
    Nets with overflow: 31545.
    Stage 3: Maze routing on sparsified graph.
    Nets with overflow: 34508.
    Total wire overflow:   175208
    [INFO GRT-0018] Total wirelength: 2955731 um

CUGR counts overflow in its own units, so its total is not set against
FastRoute's 371,724; a third of the top's 57,241 nets still overflow, so
the other router is no cure and the flow keeps FastRoute.

The demand behind the bands was counted on the same database: the signal
nets whose pins lie on both sides of a vertical cut across the die
(scratch script on the placed pins, power and clock nets left out):

.. list-table::
   :header-rows: 1

   * - cut
     - nets across it
   * - x = 300 um (west half)
     - 1,388
   * - x = 640 um (middle of the spine)
     - 2,469
   * - x = 900 um (east half)
     - 1,191

The architecture plans about 1,200 spine wires. Traced back through
their repeaters to the cell that drives them, and for unnamed gates
forward to the first named cell that they feed, the nets across the
middle belong to these groups:

.. list-table::
   :header-rows: 1

   * - group
     - nets across x = 640 um
   * - gates of the thread-block barrier's ready terms (into ``ready_q``,
       ``waiting``, ``waiting_id``, ``any_arrived``)
     - 734
   * - load-return middle entry registers (``u_load_return.mid_entry``)
     - 549
   * - barrier member registers (``members``)
     - 236
   * - the partitions' status outputs and their gates
     - about 200
   * - math-pipe column data and the AXI read data
     - 275
   * - fetch arbiter's middle stage
     - 76
   * - ``scan_en`` and ``scan_in``
     - 56

The barrier's ready term for each of its 16 barriers is an AND over the
64 warps of (arrived, done or not a member), so 1,024 member registers and
about as many gates feed ``ready_q``. Global placement packs them where
the spine crosses the middle channel, at a density of 1.0, and
legalization spreads them up to 300 um along the spine, so about 970 of
the nets across the middle are the barrier's and its members'. The same
cone is the top's worst setup path (``ready_q[7]``, -2,363.3 ps in S4). After the layer adjustments,
M2 and M4 give about 420 tracks across the 11.6 um spine and M6 about 12
a micron over the partitions (7 a gcell of 0.57 um), so 2,469 wires need
M6 over about 170 um of the partitions' height, while FastRoute's passes
spread them no further than 40 um on either side of the spine. The next step is
the barrier: its ready terms computed by partition column beside each
column's status pins, with each column's member bits kept there, so that
only a partial term a barrier and column crosses the spine. That is an
RTL change after the freeze, whose reason is this count and S4's worst
path, and it is to be judged by these cut counts and a global route.

G6: the barrier by column at global route
-----------------------------------------

G6 takes the barrier's ready term by column (9e0b891) and the member masks
read a cycle later (81c89a4) through the clock tree and five global-route
passes. G6-base takes 4f9a79e, the commit before the barrier change, through
the same stages with the clock tree stage's legalization of 9e0b891 applied
by hand, since without it that stage stops in DPL-0036. Both use one set
of partition views, written from C5's clock tree database (P7 with its
tree and repair, ``VIEW_SOURCE=5_cts``) on this machine, and are placed
afresh on them: T8 and T8-base.

.. list-table::
   :header-rows: 1

   * - figure
     - G6-base (4f9a79e)
     - G6 (81c89a4)
   * - nets across x = 300 um, placed
     - 1,278
     - 1,351
   * - nets across x = 640 um (middle of the spine), placed
     - 1,932
     - 1,289
   * - nets across x = 900 um, placed
     - 1,120
     - 1,151
   * - setup WNS at SS after placement, ``func`` (ps)
     - -23.65, ``cfg_clk``, a member byte's clock-gate enable (TNS -0.23 ns)
     - +1.87, ``cfg_clk``, ``axi_rdata[18]``; ``core_clk`` +3.93
   * - hold WNS at FF after placement (ps)
     - -7.12
     - +0.69
   * - overflow after five passes, M2 / M3 / M4 / M5
     - 121,427 / 31,060 / 103,206 / 40,141
     - 19,746 / 5,810 / 23,110 / 20,178
   * - overflow, M6 / M7
     - 636,677 / 63,594
     - 382,746 / 37,677
   * - overflow, total
     - 996,105
     - 489,267
   * - wirelength
     - 3,164,801 um
     - 3,112,260 um
   * - global route run time, four threads
     - 839 s
     - 719 s

FastRoute's final report for G6::

    M2             1544287        321530           20.82%            10 /  2 / 19746
    M4             1556790        373082           23.96%             9 /  2 / 23110
    M6            13373349       2398245           17.93%            39 /  1 / 382746
    Total         32245734       4873891           15.11%            63 / 32 / 489267

The change halves the overflow, and takes about 80% of it off M2 and M4,
the layers of the spine. M6 over the partitions still carries four fifths
of what is left, so the top does not route yet. These overflows are not
comparable with M2's 371,724 and G3's 445,417, which were taken on other
views and an older clock tree stage.

Timing after the clock tree is not judged by these runs. In both, the
stage's hold repair stopped at its buffer limit (RSZ-0060), setup after
the stage was -1,494.8 ps in G6 and -1,457.1 ps in G6-base, and the worst
paths are those of ``cfg_clk`` against ``core_clk``. Two faults of the
``cfg_clk`` tree lie behind them, traced in C6, G6's tree:

- The tree builder cloned the divider's gate (``clone_1_u_cfg_clock_divider.u_gate.u_icg``,
  at 758.9 um, fed from a spine leaf at 813.8 um) for the AXI read data
  registers that placement had drawn east to the member masks. The
  constraints declared ``cfg_clk`` on the original gate alone, so the
  registers behind the clone were timed on ``core_clk``: ``axi_rdata[28]``
  at -1,500.9 ps. The constraints now declare ``cfg_clk`` on the copies
  too. With that, the same database reads -607.7 ps (``axi_rdata[28]``,
  ``cfg_clk``) and the G6 report, run with it, -1,432.0 ps at global
  route.
- The original gate stands in the west-end fence at 9.4 um, clocked from
  a spine leaf at 281.1 um, and its tree starts at 263.1 um, so its clock
  runs about 270 um west and its gated clock about 254 um back east. The
  ``cfg_clk`` registers are clocked at about 1,650 ps against 994 ps for
  the spine's ``core_clk`` registers, so the paths between the two clocks
  miss hold by up to 842 ps (``launch_pc[1]``) and setup by up to 536 ps
  (``hold_slices``), and the barrier's ``ready_q``, fed from the member
  masks on ``cfg_clk``, by 475 ps.

The next fix is in the top's clock tree stage: the divider's gate taken
out of the west-end fence and split into one gate a column, each beside
its registers and fed from its column's spine leaf, with the stage's
latency measure taking each register's own copy of the gate as its source.

C7: one cfg_clk gate a column
-----------------------------

C7 is that fix, run on T8's scan database with the stage's script
(``flow/scripts/cts.tcl`` and the hook ``flow/broach_sm/cts.tcl``) by hand
in a build folder of its own. Each ``cfg_clk`` load goes to the copy of
the gate for its nearest partition column, and the stage's latency
measure now takes a register's ``cfg_clk`` source from the copy that
clocks it::

    cfg_clk gate for column 0 at 182.2 um, 104 loads
    cfg_clk gate for column 2 at 756.2 um, 81 loads
    cfg_clk gate for column 1 at 459.5 um, 57 loads
    cfg_clk gate for column 3 at 1035.2 um, 32 loads

The one-corner reports (``flow/broach_sm/timing.tcl``, ``func``) of C6's
database with the constraints of 63c23bc, and of C7's:

.. list-table::
   :header-rows: 1

   * - figure
     - C6
     - C7
   * - setup WNS at SS (ps)
     - -454.3
     - -292.9, ``u_load_return.u_east1.u_main_gate.u_icg/ENA``
   * - setup TNS at SS (ns)
     - -27.6
     - -5.3
   * - worst ``cfg_clk`` setup slack at SS (ps)
     - not kept
     - +83.0 (``axi_rdata[18]``)
   * - hold WNS at FF (ps)
     - -350.0
     - -290.4, ``u_instruction_spine.ingress_op0[47]`` from the west pins
   * - worst ``cfg_clk`` hold slack at FF (ps)
     - not kept
     - -59.4 (``axi_rdata[10]`` from ``status_done[10]``)
   * - setup WNS at SS in the stage's report, both corners (ps)
     - -607.7
     - -310.7

``cfg_clk`` now meets setup at SS and misses hold by 59 ps against the
``core_clk`` status registers, within reach of hold repair, which in both
runs stopped at its buffer limit (RSZ-0060, 102 and 105 buffers). The
worst setup paths left are ``core_clk`` clock-gate enables of the load
return's east gates and the fetch arbiter's egress gates, which the stage
moved to their loads and the tree builder cloned, and the worst hold
paths are the spine's ingress registers from the west pins (input delay
0 ps at its minimum, against about 958 ps of clock latency). Both were
outside this change.

G7 takes C7's database through the same five global-route passes, again
by hand. It leaves 506,063 overflows (M2 20,291, M3 6,041, M4 23,352, M5
20,948, M6 397,442, M7 37,989; G6 489,267) over 3,133,130 um of wire in
703 s. The stage's report on the global routes, both corners loaded, reads
setup -838.9 ps (TNS -934.9 ns) and hold -957.0 ps, against G6's -1,432.0
and -1,269.4 ps. The one-corner session of ``flow/broach_sm/timing.tcl``
estimates parasitics from placement at this stage too, so its figures
for G7 (-292.5 ps at SS) are not those of the global routes.

``make groute LEVEL=broach_sm VIEW_SOURCE=5_cts`` at f75efcc, with the
hook committed, rebuilt the top from its floorplan and reproduced T8's
placement (+1.87 ps), C7's tree (the same four gates, the stage's report
at -310.65 ps) and G7's global route (506,063 overflows, -838.87 ps)
exactly.

G7a to G7e: coarser gcells on C7's database
-------------------------------------------

The overflow of G3 to G7 stands in two bands over the partitions, about
35 um north and south of the spine, with little between them and the
spine. FastRoute's maze router routes each net within its box enlarged by
a margin that starts at 15 gcells and grows by about ten a pass, so after
five passes on gcells of 0.57 um it reaches about 37 um, and the buses
pile up at the edge of that reach. G7a to G7e route C7's database again
in scratch sessions with the stage's script, five passes each, on
coarser gcells. FastRoute's gcell is 15 pitches of the finest horizontal
layer (inferred from these runs: 0.57 um with the kit's M2, 0.72 um, 15
pitches of M4, once M2 alone was made coarser), so the stage now gives
the horizontal layers tracks of a coarser pitch for the global router
alone (``GROUTE_TRACKS``) and makes the kit's tracks again before the
detailed router. The coarse tracks keep less than their share of
capacity beside the rails and obstructions: at a pitch of 0.270 um
FastRoute kept 14,578 M2 resources where the kit's tracks scaled to the
gcell would give about 309,000. The adjustments of G7c and of the stage
therefore give each layer the resources of the kit's tracks on the fine
grid (G7's table), divided by the gcells' area ratio read off M3, whose
tracks stay as they are.

Overflow counts tracks over gcell edges, so the table also gives it
times the gcell's size, the length of track that is short.

.. list-table::
   :header-rows: 1

   * - run
     - horizontal tracks for the global router (um)
     - gcell (um)
     - overflow, M6
     - overflow, all layers
     - overflow x gcell (um)
     - global route time, four threads
   * - G7
     - the kit's
     - 0.57
     - 397,442
     - 506,063
     - 293,000
     - 741 s
   * - G7a
     - M2 0.144
     - 0.72
     - 251,975
     - 329,366
     - 237,000
     - 610 s
   * - G7d
     - M2 0.077, M4 0.096, M6 0.128
     - 1.16
     - 39,254
     - 126,464
     - 147,000
     - 516 s
   * - G7e
     - M2 0.1158, M4 0.144, M6 0.192
     - 1.84
     - 12,522
     - 70,491
     - 130,000
     - 382 s
   * - G7b
     - M2 0.270, M4 0.192, M6 0.256, adjustments from the pitches alone
     - 2.88
     - 8,400
     - 43,456 (M2 11,338)
     - 125,000
     - 119 s
   * - G7c
     - as G7b, adjustments from G7's resources
     - 2.88
     - 6,856
     - 36,668 (M2 6,868)
     - 106,000
     - 143 s

M6 over the partitions, 80% of G7's overflow, falls by a factor of ten
once the gcells are three times as wide, and the bands spread to 45 um
at 0.72 um and out of sight beyond. At 2.88 um M2 kept no coarse track
in many gcells of the spine, which no adjustment can give back (the M2
overflow of G7c is there), so the stage uses G7e's tracks, with its
adjustments set from G7's resources as G7c's were. What is left at 1.84
um is vertical, on M5 and M7 (19,408 and 25,143), where the buses climb
from the spine, and on the horizontal layers of the spine itself at its
east end, where the load return's 554 ingress registers stood on the
spine.

The partition's global route was tried the same way on C5's database
(R8's settings and G7e's tracks): it left 43,326 overflows with the top's
adjustments and 25,099 with adjustments from R8's resources (M2 -3.46, M4
-2.11), against R8's 2,353 on the kit's gcells. Its overflow is local, at
the register files' pins and in the bank channels, where coarse gcells
only blur the capacity, so the partition keeps the kit's gcells.

A first pass of the detailed router on G7b's guides, in a scratch session
on eight threads, reached a fifth of the pass after 29 minutes with no
violations counted (D2 counted 37,511 at its first tenth) and was stopped
after 62 minutes, since those guides are not the stage's and the top does
not yet meet the rule for detailed routing (no overflow, timing nearly
met). It decided nothing.

T9 and C8: the load return's ingress at the east end
----------------------------------------------------

In C7 the worst setup path ran from the east pin ``ld_valid1`` through
about 500 ps of buffered wire to the enable of ``u_load_return.u_east1``'s
main clock gate (-292.9 ps), and in G7b the east end of the spine
asked for five times the tracks that it has (G7b). Both come from the load return's two
ingress skid buffers, whose 1,108 registers placement spread along the
spine's last 30 um, while their 554 pins stand on the east edge in a
band of 240 um about the spine. From the work tree after 7f38b5c, the
floorplan fences them into the east end over the band of their pins, as
the west end's registers are fenced beside theirs: the registers within
two buffers or inverters of each ``ld`` port and the logic from each
``ld`` input to the registers and clock gate enables it reaches (1,690
cells)::

    west end: 388 cells fenced
    east end: 1690 cells fenced

T9 is ``make groute LEVEL=broach_sm VIEW_SOURCE=5_cts`` with the fence,
on 81c89a4's RTL, through placement and the clock tree (C8); its global
route stopped on a settings fault and is not recorded. The west end's
cells and the barrier's columns are fenced as before (388 cells; 1,097,
1,140, 1,102 and 1,095).

.. list-table::
   :header-rows: 1

   * - figure
     - T8, C7
     - T9, C8
   * - setup WNS at SS after placement (ps)
     - +1.87
     - -128.55, ``hold_slices`` from ``u_load_return.u_east1.skid_valid``
   * - hold WNS at FF after placement (ps)
     - +0.69
     - +1.03
   * - setup WNS at SS after the tree, one corner (ps)
     - -292.9, ``ld_valid1`` into ``u_east1``'s main gate
     - -349.8, the fetch arbiter's ``egress1`` skid gate (a copy of the
       tree builder's), from mid stage 6
   * - worst load return gate enable after the tree (ps)
     - -292.9
     - -175.5 (``u_east0``'s skid gate)
   * - setup TNS at SS after the tree (ns)
     - -5.3
     - -8.7
   * - hold WNS at FF after the tree, one corner (ps)
     - -290.4, ``ingress_op0[47]``
     - -188.8, a scan hop into the fetch arbiter's ``egress0``
   * - ``cfg_clk`` setup and hold after the tree (ps)
     - +83.0, -59.4
     - +124.4, -37.1

With the skid buffers at the east end, the path from their valid
registers through the load return's idle flag and the hold control's
idle term to ``hold_slices`` at the west end crosses the whole spine in
one cycle and misses by 128.6 ps at placement. The load return's idle flag
is therefore registered before it leaves the load return, an RTL change
after the freeze (Broach-SM specification, RTL freeze), which T10 takes.

T10, C9 and G8: the registered idle flag and the stage's coarse gcells
----------------------------------------------------------------------

T10 is ``make groute LEVEL=broach_sm VIEW_SOURCE=5_cts`` from synthesis
on the work tree of 2325909 and 1067620 without the middle fence below,
with the east fence, the load return's registered idle flag and the route
stage's coarse tracks (G7e's, with its adjustments set from G7's
resources: M2 -1.66, M4 -1.95, M6 -1.49). Synthesis gives 25,424 cells
(25,393 before). Placement meets setup and hold again, +4.01 ps at SS
(worst the enable of the fetch arbiter's mid stage 7 skid gate) and
+1.09 ps at FF, with 41,063 cells placed.

After the tree (C9, one corner a session) setup is -238.9 ps at SS, worst
``hold_slices`` again, now from the instruction spine's ``op1_valid[7]``
through the spine's empty term, with the capture clock 150 ps ahead of
the launch. TNS is -33.1 ns against C7's -5.3 ns. Split by endpoint, 463
of the load return's column stop registers (``slice_ld_data``) carry
-20.1 ns of it, those of column 0 worst (-131.9 ps): the mid-spine stage
that feeds them stood at the east end, its 554 entry registers between
x = 1,077 and 1,185 um (C7: 675 to 1,185 um, median 1,124 um), pulled
there by the skid buffers that feed them. Hold at FF is -379.1 ps, worst
the scan hops into the fetch arbiter's ``egress1`` skid data, and
``cfg_clk`` misses hold by 65.4 ps.

G8, the stage's five passes on the coarse gcells, leaves 59,355
overflows on gcells of 1.84 um in 325 s, against G7e's 70,491 on the same
gcells without the east fence::

    M2              472735         37479            7.93%            21 /  1 / 2759
    M3              628981         88798           14.12%             2 / 25 / 5212
    M4              478280         79576           16.64%            28 /  1 / 4557
    M5              478019         97758           20.45%             3 / 25 / 13661
    M6             4106413        878238           21.39%            30 /  2 / 7434
    M7             4224102        803443           19.02%             3 / 38 / 25732
    Total          10388530      1985292           19.11%            87 / 92 / 59355

Three quarters of what is left is vertical, on M5 and M7 within 30 um of
the spine, and most of it in front of column 1 (x = 300 to 600 um), where
the buses climb from the spine to M6 over the partitions, which leave
only M7 for vertical wires. The wire grows to 3,822,519 um (G7
3,133,130 um, G7e 3,661,701 um), and setup on the global routes, both
corners in one session, reads -1,633.6 ps (TNS -3,260.8 ns) against
G7's -838.9 ps (G7e -979.0 ps), worst the fetch arbiter's mid stage 3
skid gate enable and the column launch PCs. The buses' detours over the
partitions cost wire and time, and the load return's column stops add to
it from the east end.

T11, C10 and G9: the mid-spine stage at the middle
--------------------------------------------------

From 2325909 the floorplan also fences the load return's mid-spine stage
(both entry registers, their valid bits and clock gates, 558 cells in
43.0 x 9.4 um) at the spine's middle channel. ``make groute
LEVEL=broach_sm VIEW_SOURCE=5_cts`` on the files of 1067620 rebuilt the
top from its floorplan on T10's netlist (42,492 cells placed).

.. list-table::
   :header-rows: 1

   * - figure
     - T10, C9, G8
     - T11, C10, G9
   * - setup and hold WNS after placement (ps)
     - +4.01, +1.09
     - +2.99, +1.00
   * - setup WNS at SS after the tree, one corner (ps)
     - -238.9, ``hold_slices``
     - -130.1, the load return's column 4 clock gate enable
   * - setup TNS at SS after the tree (ns)
     - -33.1
     - -1.7
   * - hold WNS at FF after the tree, one corner (ps)
     - -379.1
     - -289.9, scan hops into the fetch arbiter's ``egress1``
   * - ``cfg_clk`` hold at FF after the tree (ps)
     - -65.4
     - -53.1
   * - overflow after five passes (gcells of 1.84 um)
     - 59,355 (M5 13,661, M6 7,434, M7 25,732)
     - 98,072 (M5 26,751, M6 11,883, M7 42,383)
   * - wire of the global routes (um)
     - 3,822,519
     - 4,642,807
   * - setup WNS and TNS on the global routes, both corners (ps, ns)
     - -1,633.6, -3,260.8
     - -1,737.2, -1,492.3

The stage at the middle takes the column stops' misses away (TNS -1.7 ns
after the tree, the best of any run of the top), but its 554 entries now
run from the east end to the middle and back out to every column, which
adds 820,000 um of wire and 65% to the overflow, again mostly vertical
beside the spine. The floorplan keeps the fence, since timing after the
tree is what the top is furthest from, and the overflow is to be taken
down by the buses' own layout: neither G8 nor G9 meets the rule for
detailed routing, so no detailed route was started.

In mode ``shift``, C10 misses setup at SS by 308.5 ps (TNS -0.45 ns) at
``scan_en`` into the ``SE`` pins of the ``cfg_clk`` divider gate's copies
of columns 3 and 2, and hold at FF by the same 289.9 ps as in ``func``.

H1 and H2: hold repair outside the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold paths of C10 are scan hops into the fetch arbiter's
``egress1`` skid data from the status block's BIST fail registers, whose
clock arrives at 632 ps against 1,011 ps at the skid data, and the stage's
hold repair does not run at the top (``HOLD_BUFFER_PERCENT=0``, since with
both corners loaded ``cfg_clk`` gets the slow corner's latency at the fast
one too). H1 repaired hold on C10's database in a scratch session with the
fast corner alone loaded (the kit's FF views and the partition's fast
view), the kit's HB delay cells freed, a margin of 5 ps and a budget of
10%, then legalized as the tree's stage does::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7188 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    delta HPWL                    8 %

In sessions of one corner afterwards, hold at FF is -208.2 ps (TNS -56.2
ns, against -289.9 ps and -519.2 ns), and setup at SS is -1,043.3 ps (TNS
-462.5 ns, against -130.1 ps and -1.7 ns), worst the fetch requests'
egress registers. Repair that sees only the fast corner puts its buffers
on paths that are critical at SS, and the legalization of 7,188 buffers on
the spine moves the rest, so hold at the top is to be repaired with the
slow corner's setup checked in the same step. H1 is not part of the flow.

H2 repeats it with both corners loaded, as the tree's stage does, and with
``cfg_clk``'s hold left out of the repair session alone (a false path
there, not in the constraints), since with both corners ``cfg_clk`` gets
the slow corner's latency at the fast one. With both corners the worst
hold is at SS, -519.0 ps on the same scan hops, since the skew between
the two register groups grows with the slow corner's delays. The repair
again stopped at 7,188 buffers (RSZ-0060), and legalization moved the
placement by 6% of its wire. In sessions of one corner afterwards:

.. list-table::
   :header-rows: 1

   * - figure
     - C10
     - H1 (fast corner alone)
     - H2 (both corners)
   * - hold WNS and TNS at FF (ps, ns)
     - -289.9, -519.2
     - -208.2, -56.2
     - -170.2, -177.5
   * - hold WNS and TNS at SS (ps, ns)
     - -519.0, -379.0
     - -358.0, -12.4
     - -283.3, -13.3
   * - setup WNS and TNS at SS (ps, ns)
     - -130.1, -1.7
     - -1,043.3, -462.5
     - -426.9, -36.7

H2 keeps setup within reach but still loses 300 ps on the fetch
arbiter's gate enables, whose cells legalization moved to make room for
the buffers on the spine. The scan hops' misses come from a skew of about
380 ps between the status block's registers and the fetch arbiter's
egress on the spine, which the tree has to remove before buffers can
cover what is left. Neither H1 nor H2 is part of the flow.

The clock paths of the worst hop at FF on C10 (``report_checks
-format full_clock_expanded``) share the trunk, the spine's delay chain
and ``spine_clock_buffer`` (433.6 ps at the capture). The status register
then takes five more levels of its own branch to 632.3 ps at the launch,
while the skid data goes through two buffers that repair put on the
spine's clock net (``max_length51135``, ``wire51134``, 48.6 ps for the
second), the skid gate, an ICGx1 with 152.4 ps from its clock to its
gated clock, and the first buffer of its tree, 174.2 ps for four loads,
to 1,010.6 ps. The gate and its tree stand in the west end's fence, which
the gate sizing of the stage leaves alone, and the fix belongs there.

C11 and G10: gates that drive a tree become ICGx5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree's stage made a clock gate ICGx5 only where its gated net reached
more than 20 um, which the egress skid gate's short net to its tree's
first buffer never did. From e94122e every gate whose
gated clock drives a buffer of a tree becomes ICGx5 as well (178 gates).
``make groute LEVEL=broach_sm VIEW_SOURCE=5_cts`` redid the tree (C11)
and the global route (G10) on T11's placement.

.. list-table::
   :header-rows: 1

   * - figure
     - C10, G9
     - C11, G10
   * - setup WNS and TNS at SS after the tree, one corner (ps, ns)
     - -130.1, -1.7
     - -105.0, -1.8, worst the fetch arbiter's mid stage 7 main gate
   * - hold WNS and TNS at FF after the tree, one corner (ps, ns)
     - -289.9, -519.2
     - -214.1, -514.2, the same scan hop into ``egress1``
   * - hold WNS at SS after the tree, one corner (ps)
     - -519.0
     - -267.1, the load return's ``head1`` data
   * - ``cfg_clk`` hold at FF (ps)
     - -53.1
     - -55.3
   * - overflow after five passes
     - 98,072
     - 97,657
   * - setup WNS and TNS on the global routes, both corners (ps, ns)
     - -1,737.2, -1,492.3
     - -1,617.1, -1,555.7

The scan hop gains 76 ps at FF and hold at SS gains 252 ps, with setup a
little better and the routes about as before; what is left of the hop's
skew lies in the skid gate's tree itself. Hold repair in the stage still
stopped at its budget (102 buffers, RSZ-0060).

More passes do not clear G8's overflow. C9's database routed again in a
scratch session with twenty passes and a congestion report every five
gave, summed over each report's gcells (before layer assignment, so not
the final table's figures)::

    after  5 passes: 65,992 in 8,733 gcells
    after 10 passes: 48,635 in 6,723 gcells
    after 15 passes: 47,845 in 7,452 gcells

It was stopped in its seventeenth pass, after 78 minutes on four threads.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Detailed routing, timing repair after the tree's hold repair stopped at
  its buffer limit (H1 and H2 tried it outside the flow), and the shift mode's
  one-corner timing on C8 and C9.
- The coarse gcells' effect on the detailed router: the guides are
  coarser, which no finished pass has measured.
