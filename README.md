# Broach-SM

Broach-SM is the SIMT issue and register cluster of a compute GPU core, built
in ASAP7 for 900 MHz at the slow corner. A slice holds eight warps of 32
threads, schedules them a quarter-warp per cycle, collects their operands
from a four-bank register file and sends them to eight integer and branch
lanes or to the math pipe beside it. A convergence optimizer picks each
warp's next group at the lowest PC among its runnable threads. The slice is
hardened once as the partition `broach_slice` (10 SRAMs) and placed eight
times in the top level `broach_sm`, whose spine carries the instruction,
fetch, load-return, barrier, configuration and memory BIST traffic.

![The top level broach_sm after placement, run T5](runs/broach_sm_placed.png)

The picture is the placed top (run T5, its `4_place` database drawn by
`flow/scripts/picture.tcl`): eight placements of the partition in two rows
of four on either side of the spine, the north row R0 and the south row
mirrored, each showing its register-file row. The placed partition itself
is in `runs/broach_slice_placed.png` (run P3, before the outline grew), the
routed partition in `runs/broach_slice_routed.png` (R7), and the routed top
in `runs/broach_sm_routed.png` (D2), whose wires crowd within about 60 um of
the spine.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review of its plan in
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

Figures name the commit and the run that made them; runs are recorded in
`runs/`. Figures that rest on the SRAMs' typical-only views, on a
partition's timing view or on estimated parasitics are estimates. Nothing
is signed off. Both levels have been routed to GDS, dirty. The partition
has had one whole `signoff run` (S1); the top's (S2) was cut off after 20
of its checks when its machine was shut down. Their misses, and the top's
checks that did not report, are listed in `signoff/pending`.

| target | limit | measured | commit, run |
|---|---|---|---|
| sustained warp instructions per cycle, mixed workload | at least 1.6 | 1.93 (`FIGURE mixed_warp_ipc`) | 80f7e25, `signoff --only bench` |
| power virus length | under 50,000 cycles | 8,995 cycles | a4668ba, `signoff --only bench` |
| testbench runs on RTL | all pass, under 40 s together | 16 of 16 items; 36.2 s together at a load average of 5.1 to 5.7 on 15 cores (51 s before) | a4668ba, `signoff --only bench` (record Testbench run time and the R5 and R8 reports) |
| coverage, lines and branches | at least 90% | 100% and 100% (top); 100% and 100% (partition) | 2500174, CI rehearsal (top); a28ad1f, record Testbench coverage (partition) |
| mutants caught | 85% of 30, 70% of 20 in control | top's draw over every module 27 of 30, 18 of 20; the partition's own draw 24 of 30 (misses), 18 of 20 | 98a4edc, `signoff --only mutants` at both levels (record Testbench run time, Survivors of the partition's own draw) |
| four-state reset simulation | no control output unknown | 0 unknown samples in all three release orders, on the RTL and on the final netlists of both levels | bb451c9 on R7 and D2, `make check-reset` |
| scan shift through every chain | every bit through | 68 chains, 170,149 flops, on the final netlists of both levels | 02fb50c on R7 and D2, the steps of `make check-scan SCAN_STAGE=final` (record Scan chains) |
| partition cells at synthesis | at most 90,000 (1.5 x 60,000) | 80,770 | 7655928, synthesis of P2 |
| partition utilization at the floorplan | 53%, 1.2:1 | 40.0%, 285.2 x 237.1 um core (53% does not route on M1 to M5) | 30050ee, P6 |
| partition global route, M2 to M5 | no overflow | with the clock tree and hold buffers: 1,587 after five passes (43.2% of the tracks); 203 after twenty, whose detours cost over 500 ps of setup (R4) | 40f3b4a, R5 |
| partition slack on the global routes | met | setup -244.8 ps, hold -169.0 ps, no repair in the stage (estimate) | 40f3b4a, R5 |
| partition slack after routing, every mode and corner | met | setup -219.7 ps at SS (2,333 endpoints) and -55.5 ps at TT, `func`; hold -256.7 ps at SS and -134.8 ps at FF, both modes; no repair after routing (estimate: SRAM paths); R7 and S1 read -293.2 and -200.2 ps | 3360981, M1 and `signoff --only slack` (record Sign-off runs) |
| partition slew | the specification's | 9,299 pins over at SS, most of them scan flops' `SE` at up to 2.8 ns behind the scan-enable tree's unsized leaves | 3360981, M1 and `signoff --only electrical` |
| partition routing | no violation, no short | 19,641 router violations after two passes (M1; R7 left 19,953); 748 shorts traced from R7's GDS in S1, VDD to VSS among them | 3360981, M1; 764d169, R7 and S1 |
| partition setup slack at SS after placement, `func` | no worse than -55 ps | +1.1 ps (estimate) | 30050ee, P6 |
| partition slack after the clock tree | met | setup -62.2 ps, hold -113.1 ps after repair (-122.4 and -138.6 before) | 9bc03a8, C2 |
| top setup slack at SS after placement, `func` | no worse than -55 ps | +3.9 ps on views of the partition's repaired tree (op valids into the east column +54 ps); -110.2 ps on views of its tree before repair | 24cc1e7, T5 |
| top hold at FF after placement | met after the clock tree | +0.7 ps at placement; after the top's tree -1,137 ps in a session of one corner, hold not repaired | 24cc1e7, T5; 97dfce1, C3g |
| channels between partitions, spine included | at most 12 um | 10.0 um in a row, 11.6 um spine | bc707f4, top floorplan of T5 |
| register-file pin channels | about 12 um | 18.0 um (12 um did not route) | 30050ee, P6 |
| SLVT share over both levels, eight placements | at most 28% | 1.52% (14,205 of 935,080 cells, final databases) | bb451c9 on R7 and D2, `make check-slvt` |
| static IR drop, flat, 1.25 x virus power | at most 3% on VDD and VSS | 1.219% on VDD and 1.213% on VSS on the final databases; the partition's own share 0.342% on VDD misses its 0.3% (estimate: typical SRAM views) | bb451c9 on R7 and D2, `make ir` (record Own checks, On the final databases) |
| top global route, M2 to M7 | no overflow | 445,417 after five passes with M6 given back over the partitions, 1,227,874 without; with twenty passes the worst 20,000 gcells fall from 101,795 to 49,797 by the fifteenth | cabe9fc, G3 and G2; 0f55d29, G4 |
| top routing | no violation, no short | 1,196,245 router violations after its first pass (424,482 shorts) | 0f55d29, D2 |
| top slack after routing | met | setup -2,892 ps at SS, hold -2,110 ps (flow report, partitions on C2's views, corners mixed on cfg_clk); sign-off S2: setup -2,764 ps at SS, hold -1,476 ps | 0f55d29, D2 and S2 |
| top cells at synthesis | at most 45,000 (1.5 x 30,000) | 24,850 | bc0f50d, synthesis of T5 |
| core_clk skew across the hierarchy | at most 100 ps | not measured flat (the check on R7 and D2 was cut off with the machine); the routed partition's port registers spread 114.1 ps at SS against its 55.6 ps (S1); the top's tree puts the partition pins within 3 ps and the spine's registers 1 ps from the pins' mean plus the partition's 592 ps, but its cfg_clk branch, whose gate is fenced at the west end 550 um from its registers, and the fenced egress branch are about 1.1 ns late (estimate) | 97dfce1, C3g |
| flat timing across the hierarchy | met in both modes | setup -2,763.8 ps at SS in `func` (TNS -7,833.8 ns), fails; the other modes and corners were cut off with the machine | b7e9718 on R7 and D2 with S1's and S2's parasitics, `make check-flat-timing` (record Own checks, On the final databases) |
| antennas | no violation | no rule to check: the kit's LEFs carry no antenna rules | S1 |
| whole sign-off run | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL, 16 checks passed and 11 failed (mutants, gatesim, structure, routing, ir, drc, lvs, slack, clocks, electrical, sdc), each in `signoff/pending`; top: cut off after 14 checks passed and 6 failed (structure, gatesim, macros, slack, electrical, ir), with routing, drc, lvs, clocks, sdc, exceptions, constrained and levels not reported | 764d169, S1; 0f55d29, S2 (`runs/signoff.rst`) |

## State

Closed: the specification, interface and review table; the cycle model and
the reference model; the full RTL of both levels at three collectors; the
testbench with twelve runs, passing on RTL at both levels, at 100% line and
branch coverage and over the mutant bars; constraints for both levels and
modes; scan stitching of both levels with lockup latches and the shift
simulation; the flow through placement of both levels, meeting setup at SS
on the placed views; the clock tree stage with balanced clock-gate branches
and scan chains walked by clock leaf; the project's own checks (four-state
reset, SLVT, flat timing, skew, flat IR, channels, floorplan), each with a
fault case; the first pass of both levels through detailed routing to
their final databases and GDS (R7, D2), the scan shift simulation, the
four-state reset simulation, the SLVT count and the flat IR drop on those,
and the partition's whole sign-off run (S1); the RTL freeze.

Open:
- The top's sign-off run (S2) was cut off after 20 of its checks, and the
  flat timing and skew checks after one mode and corner, when the machine
  that held every build was shut down at about 12:05 UTC on 2026-12-21.
  The databases of R7, D2 and G4 and the runs' reports went with it. The
  checks of S2 that did not report, and the two fixed since (the top's
  constant AXI response bits, now allowed, and its supply sources, now the
  bumps), stand in `signoff/pending`. `make signoff` was then started from
  a clean clone of 3360981 (M1). It rebuilt the partition (setup
  -219.7 ps and hold -256.7 ps at SS in sign-off, 19,641 router
  violations) and placed the top on its final views (setup -7.6 ps), and
  was stopped in the top's clock-tree stage, before routing.
- The partition does not route at 53% utilization on M1 to M5. At 40%,
  with its clock tree, five global-route passes leave 1,587 overflows
  (R5). The router's first two passes on those routes took 90 minutes at
  12 threads, peaked at 47.8 GB (the 47 GB machine needs a swap file for
  it) and left 19,953 violations (R7). Its misses stand in
  `signoff/pending`: timing with no repair after routing, the unbuffered
  `scan_en`, the router's violations and shorts, and what follows from
  them.
- After the partition's tree and its repair, setup misses by 62 ps and
  hold by 113 ps (run C2). The remaining setup skew is that of each clock
  gate against its enable register, and the worst hold paths are scan
  hops into the SRAM wrappers' BIST fail flops.
- The top's placement meets setup on views of the partition's repaired
  tree (T5). Its clock tree (C3g) balances the trunk and the spine, but
  the cfg_clk branch, whose gate is fenced at the west end 550 um from its
  registers, and the fenced egress branch come out about 1.1 ns late,
  and hold is not repaired. Its global route leaves 445,417 overflows in
  five passes, even with M6 given back over the partitions (G3, 1.23
  million before); twenty passes bring the worst 20,000 gcells from
  101,795 to 49,797 by the fifteenth (G4). The wires crowd within about
  60 um of the spine. The router's first pass on G3's routes took 9,870 s
  on twelve threads and left 1,196,245 violations, 424,482 of them shorts
  (D2), and the top was routed with the abstract of the partition's
  clock-tree stage (C2), which differs from the final one. Setup misses
  by 2,764 ps and hold by 1,476 ps at SS (S2).
- RTL changes after the freeze are listed in the specification (RTL
  freeze): the partition's assertions now wait for a reset, since S2's
  gate-level runs of the top failed on them before the first reset
  (3360981).
- The partition's chains are about 2,530 flops, twice the plan's 1,250,
  because the partition is about three times the plan's 30,000 cells.
- RTL freeze is declared at 38c908d (Broach-SM specification, RTL freeze).
  The partition's routed netlist was synthesized just before it, and the
  two differ only in the scoreboard's four-state reset behaviour.
- Findings R5 and R8 have no counter in the testbench, which sees only the
  block's ports. The specification defines no PC port conflict, and the
  bank stalls of R8 show at no port, so the cycle model reports them instead.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test and the case generator's check, the
cycle model, `signoff run --only lock,design,bench,coverage,mutants` on the
top and `--only lock,design,bench` on the partition (tested where it stands,
so the top's mutants, drawn over every module, cover it), the four-state
reset simulation and its fault, the partition's flow through placement with
its gates (an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply pin stops it), the floorplan check
and its fault, `signoff run --early` on the placed partition and on the
top's synthesized netlist, and the top's floorplan with the channel check
and its fault. It prints one line a step and ends with `ci: N passed, M
failed`. A rehearsal on a fresh clone of e14fb22 passed all 16 steps in 65 minutes
with an empty HOME, beside `make signoff` and the partition's sign-off
checks (the top's function step 14 minutes, the partition's placement
27).

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and
then the own checks. It has not yet run to its end. On a new machine, from
a fresh clone of 3360981 (run M1, record Sign-off runs), it rebuilt the
partition to its final database, GDS and views in 3 hours 55 minutes and
went on into the top's stages, which took about five hours before (the
router's first pass alone 9,870 s in D2), so the whole target needs about
nine hours before its two sign-off runs.

Other targets: `make` builds both levels through placement, `make place
LEVEL=broach_slice` one level, `make scan`, `make cts`, `make groute`,
`make route` and `make final` the later stages, `make views` the partition's
abstract and timing views for the top, and `python3 model/make_cases.py`
rewrites the test cases in `tests/cases/` from the reference model. The own
checks are `make check-reset`, `check-scan`, `check-slvt`,
`check-flat-timing`, `check-skew`, `ir`, `check-floorplan` and
`check-channels`, each with a `-fault` target. Each flow stage is redone
only when the content of its inputs changes. The partition pins its thread
count per stage (four; eight for global and twelve for detailed routing)
so that its runs repeat exactly;
`FREEZE_STAGES` holds named stages as built while later ones are worked on.

## Tools

The project needs the tools of an ASAP7 digital flow as installed on the
build machine: Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose
files are read where they lie. Sign-off is the machine's `signoff` command,
configured in `signoff/`; its limits, in `signoff/*.limits.toml`, are the
specification's and are not edited here.

The partition's detailed route peaks at 47.8 GB, more than the build
machine's 47 GB of memory, so that machine needs a swap file of about
32 GB (`fallocate`, `mkswap`, `swapon`) before `make route` or `make
signoff`.
