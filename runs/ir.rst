Static IR drop of both levels
=============================

The Broach-SM specification (Power grid and IR drop) limits the static drop
to 3% on VDD and on VSS at every placement of the partition, on the flat
grid of both levels, at 1.25 times the power of the testbench's power virus.
At the virus power that is 2.4%, shared as 0.3% inside the partition from
its M5 pins and 2.1% from the bumps to those pins. ``make ir``
(``tests/ir.mk``) checks all three at every placement and net, and fails on
any miss.

Method
------

OpenROAD cannot read a hardened block's grid into the top, and its drop
analysis (PSM) joins all supply pins of a block instance in one node through
1 mOhm links, which would make each partition an ideal plane. The flat drop
is therefore taken as the sum of two analyses of the real grids, one a
level:

1. The partition alone (``tests/ir_partition.tcl``), with every M5 node of
   the net held at the supply. This gives each cell's drop from its M5 pins,
   and, from the via currents between M4 and M5, the current that each piece
   of M5 strap (cut into segments of about 5.4 um) passes down.
2. The top (``tests/ir_flat.tcl``), with the partition instances' supply
   pins taken off the net. In their place, each placement's M5 straps are
   put back as the pins of current sinks, one a segment, each drawing the
   current that the partition's own analysis gives that segment. The M5
   straps' resistance is counted here, and the partitions stay apart.
3. At each cell of each placement, the flat drop is the top's drop at the
   cell's segment plus the cell's own drop in the partition, times 1.25.
   A segment with no cell counts with the top's drop alone.

This is a superposition with the partition's current held at the spread of
its own analysis. In the real flat grid some current would shift toward the
better fed straps through the M1 and M2 rails, so the sum is slightly
pessimistic. Drop is linear in current, so the analyses run at the virus
power and the flat figure is scaled by 1.25.

Power comes from the virus run of the testbench (``+test=virus``), traced
from 5,000 to 7,222 ns (2,000 cycles, well inside the 12,780 cycles in which
every slice issued each cycle in the virus of these runs; the virus was
later cut to 8,995 cycles, whose branch stream still covers the window) with ``tests/ir_dump.sv`` and
``tests/ir_trace.vlt``. ``tests/ir_activity.py`` turns the VCD of slice 0
and of the top's own logic into toggle rates, which are set on every
register by its synthesized name and on the driver of every net that kept
its RTL name. The rest follows by propagation in OpenSTA. All eight slices
run the same program in step, so slice 0 stands for every placement. Cells
are at the typical corner (0.7 V), with parasitics estimated from placement.
The SRAMs draw the specification's power (3.0, 2.0 and 0.8 mW), and their
views are left out of the drop analysis. Their views' own share is reported
beside it by ``tests/ir_power.tcl``.

The bumps stand on a 50 um grid centred on the die, VDD and VSS alternating
in both directions (84 of each rail on I1's die). The specification gives no
pad size. The check takes a 25 um pad, half the pitch, and every M9 node of
the rail under it is a source. ``make ir-point`` repeats the top with one
source point a bump. M8 and M9 take the extraction rules' 8.4e-3 and 8.9e-3
(``flow/broach_sm/layer_rc.tcl``), and the other layers the platform's
figures.

``make ir-fault`` feeds VDD from the west column of bumps alone, and passes
only when the check reports the flat limit missed at a placement.

Run I1, first grid
------------------

The partition is the placement at 53% utilization (the floorplan of P4,
before scan and the clock tree, and before 30050ee), and the top
``broach_sm`` is at ``3_pdn.odb`` of the same flow, built with that
placement's abstract. The top grid is the first one of
``flow/broach_sm/pdn.tcl``: M6 and M7 over the die, and M8 and M9 straps of
1.6 um at 1.0 um spacing, the rails alternating every 2.6 um.

.. list-table:: Virus power at the typical corner
   :header-rows: 1

   * - level
     - logic (mW)
     - SRAMs by their views (mW)
     - SRAMs by the specification (mW)
     - power of the drop analysis (mW)
   * - partition, each placement
     - 19.7
     - 25.5 (2.55 each, all three sizes)
     - 26.8
     - 47.5
   * - top's own cells
     - 4.6
     - none
     - none
     - 4.6
   * - block
     - 162.3
     - 204.4
     - 214.4
     - 384.4 (480.5 at 1.25 times)

With the views' share in place of the specification's figures the block
draws 366.8 mW. Added on top of the views, the specification's figures
would count the SRAMs twice and give 581 mW. The session of the drop
analysis, which reads no SRAM view, gives the partition's logic 20.7 mW,
1.0 mW more than the power session, and uses that (47.5 mW a placement).
The trace reached 10,981 of the partition's 20,229 registers and 7,819 of
the top's 8,317 by name. Most of the others hold unpacked arrays of the RTL,
whose bits synthesis names apart, and take their activity by propagation.

.. list-table:: Drop, pad sources (the flat column is at 1.25 times the virus power)
   :header-rows: 1

   * - placement
     - VDD partition
     - VDD top
     - VDD flat
     - VSS partition
     - VSS top
     - VSS flat
   * - ``u_slice0``
     - 0.273%
     - 0.924%
     - 1.155%
     - 0.322%
     - 0.917%
     - 1.146%
   * - ``u_slice1``
     - 0.273%
     - 0.989%
     - 1.236%
     - 0.322%
     - 0.973%
     - 1.217%
   * - ``u_slice2``
     - 0.273%
     - 0.986%
     - 1.232%
     - 0.322%
     - 1.006%
     - 1.258%
   * - ``u_slice3``
     - 0.273%
     - 1.058%
     - 1.322%
     - 0.322%
     - 0.938%
     - 1.233%
   * - ``u_slice4``
     - 0.273%
     - 0.873%
     - 1.091%
     - 0.322%
     - 0.946%
     - 1.182%
   * - ``u_slice5``
     - 0.273%
     - 0.995%
     - 1.243%
     - 0.322%
     - 1.008%
     - 1.260%
   * - ``u_slice6``
     - 0.273%
     - 1.027%
     - 1.284%
     - 0.322%
     - 0.995%
     - 1.244%
   * - ``u_slice7``
     - 0.273%
     - 0.939%
     - 1.242%
     - 0.322%
     - 1.033%
     - 1.291%
   * - top's own cells
     -
     - 0.790%
     - 0.987%
     -
     - 0.867%
     - 1.084%
   * - limit
     - 0.3%
     - 2.1%
     - 3.0%
     - 0.3%
     - 2.1%
     - 3.0%

With one source point a bump the top's share rises to 1.736% on VDD
(``u_slice3``) and 1.612% on VSS (``u_slice7``), and the flat drop to
2.171% and 2.015%, still inside the limits. The pads spread each bump's
current over several straps, which takes about 40% off the top's share.

The top's grid meets its share with about half of it to spare, so it was
not reinforced, and the maps of this run are the grid's only ones:
``ir_before_vdd.png`` and ``ir_before_vss.png`` (flat, at 1.25 times, 2 um a
pixel, red at 3%, white above it), and ``ir_partition_vdd.png`` and
``ir_partition_vss.png`` (the partition's own drop, 1 um a pixel, red at
0.3%). The hottest part of each placement lies at the east end of the
register file row. The top's share is the binding one: with pads the grid
holds up to about twice this power (0.76 W at the virus), and with point
sources 1.2 times (0.46 W). The plan expected 0.6 to 0.8 W, so the grid
must be measured again on the routed design with its clock tree.

The partition misses its 0.3% on VSS by 0.022 points, and comes within
0.027 of it on VDD::

    partition VSS: worst drop 2.254 mV (0.322% of 0.7 V) at u_datapath.u_lanes.u_output_gate.u_icg (204.9300, 38.3400)
    u_datapath.u_lanes.u_input_gate.u_icg,VSS,M1,203.8500,38.3400,0.002249
    u_control.u_convergence.u_min.u_value_gate.u_icg,VSS,M1,210.1140,43.2000,0.001462

The worst cells are the lanes' two clock gates and the register beside them,
at the east end of the south band. Before the clock tree each gate drives
its whole branch directly (about 950 and 310 clock pins), and draws 46 and
44 uW at one site. The next site, another clock gate, is 35% lower. A cell
reaches the M5 straps only through the rails and the via stacks from M2 to
M5 at the strap crossings, whose cuts the platform gives 12 to 17 ohm each,
so a few tens of uW at one site take most of the 2.1 mV.

The clock tree will move that load onto its buffers, so the partition is to
be measured again from ``5_cts.odb`` before its grid is changed. Should the
miss remain, closer M5 straps are the remedy. On the same placement, with
the grid of ``flow/broach_slice/pdn.tcl`` rebuilt at half the strap pitch
(1.488 um in place of 2.976 um, nothing else changed), the partition's drop
is 0.147% on VDD and 0.205% on VSS. That doubles the M5 tracks taken by
power, from about 10% to 21%, which the results crossing the register file
row on M5 also need, so a closer pitch over the south band's east end alone
is the smaller change.

Run I2, partition at 40% utilization
------------------------------------

The partition was then floorplanned at 40% utilization with 18 um bank
channels (30050ee), which makes it 289.5 x 241.4 um and the die
1,212.2 x 505.7 um, with 120 bumps a rail. I2 repeats the check on that
placement (before scan and the clock tree) and on a top at ``3_pdn.odb``
built with its abstract, with the same grids. The slice's activity comes
from a new trace of the current testbench, and the top's own activity from
I1's trace. A placement draws 48.4 mW (21.6 mW of logic and the SRAMs'
26.8 mW), and the block 391.8 mW, 0.64 W/mm2.

.. list-table:: Run I2, drop with pad sources (partition 0.250% on VDD and 0.210% on VSS at every placement)
   :header-rows: 1

   * - placement
     - VDD top
     - VDD flat
     - VSS top
     - VSS flat
   * - ``u_slice0``
     - 0.947%
     - 1.205%
     - 0.892%
     - 1.152%
   * - ``u_slice1``
     - 0.934%
     - 1.188%
     - 0.892%
     - 1.152%
   * - ``u_slice2``
     - 0.872%
     - 1.110%
     - 0.823%
     - 1.062%
   * - ``u_slice3``
     - 0.844%
     - 1.097%
     - 0.966%
     - 1.208%
   * - ``u_slice4``
     - 0.939%
     - 1.208%
     - 0.893%
     - 1.150%
   * - ``u_slice5``
     - 0.943%
     - 1.212%
     - 0.901%
     - 1.159%
   * - ``u_slice6``
     - 0.859%
     - 1.107%
     - 0.815%
     - 1.052%
   * - ``u_slice7``
     - 0.935%
     - 1.169%
     - 0.896%
     - 1.120%
   * - top's own cells
     - 0.882%
     - 1.102%
     - 0.753%
     - 0.941%

The partition now meets its 0.3% on both nets. Its worst sites are still
the lanes' two clock gates, at 1.75 mV on VDD and 1.47 mV on VSS. The top's
share fell to 0.947% on VDD and
0.966% on VSS, and the flat drop to 1.212% and 1.208%, so every limit is met
on I2, and ``tests/ir_check.tcl`` ends with ``ir: every placement within
the limits on VDD and VSS``. With one source point a bump the top's share
is 1.390% on VDD (``u_slice5``) and 1.342% on VSS (``u_slice0``), and the
flat drop 1.772% and 1.714%. At the pads' figures the grid holds up to
about 2.2 times I2's power before the top's share is reached.

Not checked
-----------

- The clock tree's own power and spread, since neither level had one.
- The top's own activity in I2, which is I1's trace of the top RTL of that
  time (4.6 mW of 391.8 mW).
- The top's cells at their real places: at ``3_pdn`` they stand at the
  floorplan's seed positions along the spine's rows, and the 365 cells of
  the west-end fence, which have none, are spread over the top's M5 straps
  (0.19 mW).
- Activity at the slow corner, dynamic drop and decoupling, and current
  density on the straps and vias.
- ``signoff``'s own ``ir`` check, which needs routed databases. It feeds
  the partition at its pins and counts each SRAM at its view's 2.55 mW, and
  at the top it needs the bumps of ``bumps_VDD.vsrc`` and
  ``bumps_VSS.vsrc`` as ``power.sources``.
- Resistance and power from any other extraction: every figure rests on the
  SRAMs' typical-only views for their pins and on estimated parasitics, so
  all are estimates.

Run I3: the routed partition
----------------------------

The partition's own drop was computed again on its final database of R7
(764d169), with its clock tree, at 1.25 times the virus power of slice 0 in
a fresh trace (``make ir`` targets with ``IR_SLICE_DB`` set to
``final.odb``)::

    power_w 0.05465433642566206
    drop_pct 0.34171428571427853
    worst_at clkbuf_4_1__f_u_datapath.g_collector\[0\].u_collector.info_clk_(119.9880,_155.2500)

VSS drops 0.108%, worst at a hold buffer on the south edge. VDD misses the
partition's 0.3% share by 0.042 points, at the root of a collector's
clock-gate branch, which the placed grid of I2 had no tree to show. The
flat drop was not computed, since the top has no routed database. The
figures rest on the typical SRAM views and are estimates.

Run I4: the partition's grid with the straps over the channels
--------------------------------------------------------------

Sign-off's drop of the partition alone on M1's final database (1.540% on
VDD) stood at one rail, the row just above the bank channels, which the
grid left without via stacks because the M5 straps were trimmed at the
channels' placement blockages. From b09faf3 the straps reach 0.6 um into
each channel, over the rails of the rows on either side. I4 measures the
partition's own drop on that grid, on the clock tree database of C5
(P7's placement with its tree and hold repair, rebuilt at 81c89a4 with the
partition unchanged), at 1.25 times the virus power of slice 0 from a
fresh trace::

    make build/ir_cts/partition_VDD.txt build/ir_cts/partition_VSS.txt \
      IR_DIR=build/ir_cts IR_SLICE_DB=build/broach_slice/5_cts.odb

    power_w 0.05381321803033354
    VDD drop_pct 0.1381428571428486  worst_at hold31166_(249.6690,_130.9500)
    VSS drop_pct 0.11885714285714286 worst_at clkbuf_leaf_38_core_clk_regs_(276.1560,_149.0400)

.. list-table::
   :header-rows: 1

   * - figure
     - I3 (R7's final database, old grid)
     - I4 (C5, straps over the channels)
   * - partition's own drop, VDD
     - 0.342%
     - 0.138%
   * - partition's own drop, VSS
     - 0.108%
     - 0.119%
   * - share
     - 0.3%
     - 0.3%

The partition now meets its share on both nets. I4 has no detailed routes,
so the rails are as the grid script draws them and the signal wires take
no tracks from it. Sign-off's own drop of the partition has not been run
on this grid, since that needs a routed database. The maps are
``ir_partition_c5_vdd.png`` and ``ir_partition_c5_vss.png``, drawn by
``tests/ir_partition.tcl`` in the run above (1 um a pixel, red at 0.3%).
The figures rest on the typical SRAM views and are estimates.
