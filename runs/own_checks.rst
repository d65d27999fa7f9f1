Own checks of the targets that signoff does not measure
=======================================================

The ``signoff`` command judges each level on its own: the top is timed with
the partition's Liberty view, and its skew figure counts only the top's
registers. Four short checks of the project cover what lies across the two
levels or outside the command: a four-state reset simulation, the SLVT share
over both levels, flat timing across the hierarchy and ``core_clk`` skew
across the hierarchy. The channel widths have their own check
(``make check-channels``). Each check is a make target in
``tests/checks.mk`` that writes a short report to ``build/checks/`` and prints
one line per figure, and exits non-zero on any miss, a missing input or a
tool fault. Each has a ``-fault`` target that feeds it one bad input and
passes only when the check fails with the expected message.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
     - bad input of the fault target
     - run time
   * - ``check-reset``
     - ``tests/reset_check.sh``, ``tests/reset_check_tb.sv``
     - no control output unknown after reset
     - ``config_registers.v`` without the reset of ``aw_held``
     - 50 s on the RTL; with netlists 15 min and 13 GB
   * - ``check-slvt``
     - ``tests/slvt_check.tcl``
     - 28% of cells
     - every partition cell swapped to its SLVT twin
     - 10 s
   * - ``check-flat-timing``
     - ``tests/flat_timing.tcl``, ``tests/flat_design.tcl``
     - setup at SS and hold at FF met in ``func`` and ``shift``
     - 1.2 ns of setup uncertainty on ``core_clk``
     - four sessions of 2.5 min each without parasitics, 5.5 min with
       the placement's estimated SPEF
   * - ``check-skew``
     - ``tests/clock_skew.tcl``, ``tests/flat_design.tcl``
     - 100 ps, shared as 50, 20 and 30 ps
     - a total limit of 1 ps
     - two sessions, of the same length as the flat timing's

The inputs default to each level's final files under ``build/`` (netlist,
database, ``final_slow.spef`` and ``final_fast.spef``), else to those that
``signoff`` writes under ``build/signoff/``. Each can be named on the make
command line (``TOP_NETLIST``, ``SLICE_NETLIST``, ``TOP_SPEF``,
``SLICE_SPEF``, ``TOP_DIR``, ``SLICE_DIR``, ``CHECKS``). ``make
check-netlists NETLIST_STAGE=4_place`` writes both levels' netlists from a
stage's databases for the flat checks before the final ones exist.

Four-state reset simulation
---------------------------

Icarus simulates ``broach_sm`` from the RTL of ``rtl/common``, ``rtl/top``
and ``rtl/slice`` with the project's SRAM models, every register starting
unknown. Both resets are held for 20 core cycles and released together, cfg
first or core first (24 cycles apart), while every neighbor idles: valids
and credits 0, readies 1, data 0, ``scan_en`` and ``test_mode`` 0. Once the
last stage of the reset pipeline (each partition's ``rst_n``) has released,
86 control outputs are sampled on 64 falling edges and each must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - outputs checked
     - where
   * - ``inst_ready0/1``, ``fetch_valid0/1``, ``ld_ready0/1``
     - top, west and east
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rresp``, ``axi_phase``
     - top, west
   * - ``mp0_op_valid`` to ``mp7_op_valid``, ``mp0_res_credit`` to
       ``mp7_res_credit``
     - top, north and south
   * - ``fetch_valid``, ``ld_credit``, ``tbar_arrive_valid``, ``cfg_idle``,
       ``cfg_done``, ``cfg_error``, ``bist_fail``
     - each partition's ports

Data outputs are left out because they are read only under their valid or
in shift: ``fetch_req*``, ``mp*_op_tag``, ``mp*_op_a/b/c``, ``axi_rdata``,
``scan_out``, and the partition's ``fetch_req``, ``tbar_arrive_warp`` and
``tbar_arrive_id``. A failed assertion of the RTL counts as a miss too. The
same bench runs on the final netlists of both levels, with the kit's cell
models (the RVT models renamed for LVT and SLVT), when both exist.

The memory models first compared ``$sformatf("%m")`` in a continuous
assignment for the BIST fault hook, which crashed ``vvp`` of Icarus 13, so
the check simulated copies with that hook tied off. The models now match the
fault inside the read (commit 80f7e25), and the check simulates them as
they are.

The RTL fails in every order. ``cfg_idle`` of all eight partitions stays
unknown from the release on, and the scoreboard's assertions fail with it::

    reset rtl together: 496 unknown samples of control outputs, 260096 failed assertions  FAIL
      unknown: dut.u_slice0.cfg_idle at cycle 27, 2 after the partition resets released
    reset rtl core_first: 512 unknown samples of control outputs, 337920 failed assertions  FAIL

The cause is in ``slice_scoreboard``, which decodes a row's warp by a shift,
``{7'd0, wr_done[b]} << wr_done_warp[3*b +: 3]`` (and ``count_up`` by
``count_up_warp`` alike). The warp and destination numbers are data
registers without a reset, and a shift by an unknown amount is unknown in
every bit even when the value shifted is 0. The pending rows, their busy
bits, ``clear`` and ``cfg_idle`` take the unknown and keep it through their
own feedback. Gates have no such pessimism: with the two decoders written
as ``wr_done[b] ? 8'd1 << wr_done_warp[3*b +: 3] : 8'd0`` (and the same for
``count_up``) in a copy outside the repository, every order passes with 0
unknown samples. The fix belongs in the RTL, and the check stands failed
until it is made.

No final netlist exists yet. The netlist path was run on the partition
after detailed placement (``4_place``, written by ``write_verilog``) and
the top's synthesized netlist: all three orders pass with 0 unknown samples
of the 86 outputs. ``write_verilog`` gives each buffer of the scan-enable
tree the name of its output net (``scan_en_tree_0_0``), which Icarus refuses
(``'scan_en_tree_0_0' has already been declared in this scope``), so those
buffers were renamed in the copy simulated. A final netlist with the same
names fails the check until the flow names them apart.

The fault target replaces ``rtl/top/config_registers.v`` by a copy without
``aw_held <= 1'b0;``. The check fails in all three orders and names the
output::

    unknown: axi_awready at cycle 25, 0 after the partition resets released

SLVT share
----------

The check counts the standard cells of each level by the flavor in the cell
name (``_SL`` SLVT, ``_L`` LVT, ``_R`` RVT) in the final database, else in
the latest stage database that exists, and names the database it read. The
top's own cells and eight times the partition's are added, eight being the
number of ``broach_slice`` instances found in the top. Macros (the SRAMs and
the partition instances), fill, decap and tap cells are not counted. Tie
cells and every cell of the netlist are. A cell of no known flavor fails the
check.

On the build's latest databases, the partition after scan stitching
(``4_scan``) and the top's floorplan, the share is 0.24%, far under the
limit, since the partition's timing repair has used few SLVT cells so far
and the top has not been placed::

    slvt broach_slice: 233 of 93681 cells SLVT (0.25%), LVT 92999, RVT 449; left out 5705 fill, decap and tap, 10 macros
    slvt broach_sm: 0 of 24842 cells SLVT (0.00%), LVT 24671, RVT 171; left out 19926 fill, decap and tap, 8 macros
    slvt both levels, 8 placements: 1864 of 774290 cells SLVT (0.24%), limit 28.0%  pass

The fault target swaps every cell of the latest partition database for its
SLVT twin, and the check fails::

    slvt both levels, 8 placements: 724000 of 748842 cells SLVT (96.68%), limit 28.0%  FAIL, over 28.0%

Flat timing
-----------

OpenSTA reads both final netlists and links ``broach_sm`` with ``broach_slice``
as a module, so the partition's own paths and the paths across its pins are
timed in one graph. It reads the kit Liberty of the corner in all three
flavors, the SRAMs' typical views, the top's SDC of the mode (which sets the
5% derates and 10% on the SRAMs and, after the clock tree, places the port
budgets at the mean arrival of both levels' registers) and each level's
SPEF, the partition's once for each placement with ``read_spef -path``.
Clocks are propagated. Setup is reported at SS and hold at FF, in both
modes, with the 20 worst endpoints and paths of each group. In ``shift``
the case analysis on ``scan_en`` moves to the scan flops' SE pins, as in the
flow's own reports, so that the clock gates pass the shift clock.

Some inputs are faults even where the slack is met. Without a clock tree
(a net that drives more than 100 clock pins) the clocks stay ideal, and
without both SPEF files every wire is left out. A SPEF name that matches no
object of the netlists, and a driver with loads whose wires are missing in
whole or in part (``report_parasitic_annotation``, listed in
``build/checks/parasitics_MODE_CORNER.txt``), fail the check too. The check
then still prints its figures, marked, and fails.

No final netlist, clock tree or SPEF exists yet. On netlists written from
the partition after scan stitching and from a globally placed top, each
session fails on both faults, as it must, and gives these figures for
information only (ideal clocks, no wires)::

    flat timing func slow: worst setup slack 78.3 ps, total negative slack 0.0 ps, ideal clocks, no parasitics  FAIL
    flat timing func fast: worst hold slack -19.8 ps, total negative slack -59495.1 ps, ideal clocks, no parasitics  FAIL
    flat timing shift slow: worst setup slack 976.1 ps, total negative slack 0.0 ps, ideal clocks, no parasitics  FAIL
    flat timing shift fast: worst hold slack -19.8 ps, total negative slack -59363.8 ps, ideal clocks, no parasitics  FAIL

To test the SPEF path, parasitics were estimated from placement on the
same two databases (``estimate_parasitics -placement -spef_file``) and read
as if they were the final ones. The nets that cross a partition pin were
annotated in full from the two files. The check failed on the rest::

    fault: parasitics: 926003 SPEF names not found in the netlists, such as
      Warning 1652: broach_sm_slow.spef line 382616, pin scan_en_tree_0_0:0 not found.
    parasitics: 0 loaded drivers without wires, 4502 with part of them
    flat timing func slow: worst setup slack -180.1 ps, total negative slack -77758.7 ps, ideal clocks, parasitics  FAIL

Every one of the unmatched names and partly annotated drivers belongs to
the buffer trees of ``scan_en`` and ``test_mode``, whose buffers carry the
names of their output nets. A SPEF node ``scan_en_tree_0_0:0`` then reads as
pin ``0`` of the buffer instead of a node of the net, so those nets lose
their wires. Final files with the same names will fail in the same way.

The fault target reads the functional mode with 1.2 ns of setup
uncertainty on ``core_clk`` after the SDC and requires a worst setup slack
below -1,000 ps. On the synthesized netlists it failed as required.

Core clock skew
---------------

In the same flat session (mode ``func``) at SS and FF, the clock arrival is
taken at every register of ``core_clk`` and every SRAM clock pin of both
levels, midway between the early and late arrival so that the 5% derates
cancel. ``cfg_clk`` registers are left out. The figures against the
specification's shares:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured as
   * - total
     - 100 ps
     - latest minus earliest over every pin
   * - inside a partition
     - 50 ps
     - the same within each partition, worst of the eight
   * - between partition pins
     - 20 ps
     - spread of the arrival at the loads of the eight ``core_clk`` pins
   * - spine against partitions
     - 30 ps
     - largest distance of a top register from the mean over every
       register and SRAM clock pin of the partitions

The report also gives the mean arrival of the partitions and of the spine,
which the integration notes' insertion delays are to be replaced by.

Before the clock trees the figures mean nothing, since single nets reach
thousands of clock pins (4,546 on the partition's widest), and the check
fails on that first. With a partition netlist given a trial clock tree
outside the build, the check found the partition's tree and still failed on
the untreed top (5,773 clock pins on nets of more than 100, the widest the
top's ``core_clock`` with 1,780). The fault target sets the total limit to
1 ps and requires the total's line to fail, which it did on the synthesized
netlists.

On the final databases
----------------------

The partition's final database and netlist are R7's and the top's are
D2's (the router's first pass, 1,196,245 violations left). The flat
checks read the SPEF that the sign-off runs extracted (S1 for the
partition, S2 for the top, at SS and FF), named by links outside the
repository as ``make`` expects them (``TOP_SPEF``, ``SLICE_SPEF``).

- ``make check-slvt``: 14,205 of 935,080 cells SLVT (1.52%), the partition
  1.49% of 111,019 cells and the top 2.11% of 46,928; pass::

    slvt both levels, 8 placements: 14205 of 935080 cells SLVT (1.52%), limit 28.0%  pass

- ``make check-reset``: every release order passes on the RTL and on both
  final netlists, with 0 unknown samples of the control outputs.
- The scan shift simulation passes on both final netlists (record Scan
  chains).
- ``make ir`` with ``IR_SLICE_DB`` and ``IR_TOP_DB`` set to the final
  databases, in a folder of its own (the virus trace run again), at 1.25
  times the virus power, with pad-sized sources on 120 bumps a rail. The
  flat drop is at most 1.219% on VDD (``u_slice0``) and 1.213% on VSS
  (``u_slice3``) against 3%, and the top's own cells 0.625% and 0.591%;
  the check fails on the partition's own share on VDD, 0.342% against
  its 0.3% at every placement (VSS 0.108%). The partition draws 52.4 mW
  on the virus, 25.5 mW of it in the SRAM views (the specification gives
  26.8 mW for its ten SRAMs), and the top's own logic 7.6 mW (estimate:
  typical SRAM views)::

    u_slice0   VDD      0.342%     0.958%     1.219%
    u_slice3   VSS      0.108%     0.971%     1.213%
    miss: u_slice7 VDD partition 0.342% over 0.3%
    ir: 8 limits missed

- ``make check-flat-timing`` with ``TOP_SPEF`` and ``SLICE_SPEF`` naming
  S2's and S1's SS and FF parasitics: in mode ``func`` at SS the flat
  setup slack is -2,763.8 ps (TNS -7,833.8 ns), which fails, against
  S2's -2,764 ps on the partition's timing view. The other modes and
  corners, and ``make check-skew`` in the same way, were running when the
  machine was shut down at about 12:05 UTC, and their reports went with
  it, so the flat hold and skew figures are not known.

Not run
-------

On final databases, the flat timing check has reported mode ``func`` at
SS only, and the skew check has not reported: both were cut off with the
machine, and the databases they read went with it. ``make check-channels``
was not run on D2's database, whose partitions stand where the floorplan
put them (T5's figures). The SRAMs have typical views only, so every flat
slack that reaches an SRAM pin is an estimate.
