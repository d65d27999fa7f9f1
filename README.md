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

![The top level broach_sm after placement, run T19](runs/broach_sm_placed.png)

The picture is the placed top (run T19 on e5a0251, its `4_place` database
drawn by the placement stage's `flow/scripts/image.tcl`): eight placements
of the partition in two rows of four on either side of the spine, the
north row R0 and the south row mirrored, with the fences on the spine
and at its ends: the west end's port registers, the thread-block
barrier's four column fences, the load return's west stage at the
middle channel and its ingress, head select and broadcast stage at the
east end, set out by bit beside pins that span the east band. The placed partition itself
is in `runs/broach_slice_placed.png` (run P12, with the sparse band over the bank row and the entry PC registers' block south-east of the banks), the
routed partition in `runs/broach_slice_routed.png` (the final database of D8's routes after E7d's threshold swaps), and the routed top
in `runs/broach_sm_routed.png` (D9, the router's first pass on G18,
drawn from its route database by `flow/broach_sm/picture.tcl`), whose
wires crowd within about 60 um of the spine over the partitions.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review of its plan in
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

Figures name the commit and the run that made them; runs are recorded in
`runs/`. Figures that rest on the SRAMs' typical-only views, on a
partition's timing view or on estimated parasitics are estimates. Nothing
is signed off. Both levels have been routed to GDS on the current RTL,
dirty and with no repair after routing (the partition's E9, the top's
E10). The partition's whole `signoff run` on it, S8, was ended before
its audits, routing, IR and clock checks had reported; before it, S1 and
S3 (on M1, OPEN with every miss pending). The top's whole runs have not
finished: S2 was cut off when its machine was shut down, S4 on M2 was
stopped out of memory after 27 checks, its `lvs` and `drc` twice, and S9
on E10 was stopped after seven checks to let S8 end. Their misses, and
the top's checks that did not report, are listed in `signoff/pending`.

| target | limit | measured | commit, run |
|---|---|---|---|
| sustained warp instructions per cycle, mixed workload | at least 1.6 | 1.93 (`FIGURE mixed_warp_ipc`) | 80f7e25, `signoff --only bench` |
| power virus length | under 50,000 cycles | 8,995 cycles | a4668ba, `signoff --only bench` |
| testbench runs on RTL | all pass, under 40 s together | all twelve runs pass at both levels with the recheck-without-release case (16 of 16 items at the top, 15 of 15 at the partition); not under 40 s: 55.8 s together at the top on an otherwise idle machine and 58.7 s at the partition (52.0 s at the top before the case, with two bench builds beside it); before, all twelve runs passed at both levels with the late-answered op after a BSYNC (15 of 15 items at the partition, 16 of 16 at the top), a case that failed on 02aaf53's RTL; 138 s together at the partition and 90 s at the top at a load average of 8 to 12 (not measured alone; about 40 s by simulated time scaled from the quiet-machine figure, an estimate); with the release, LAUNCH-in-reset and DONE cases (each failed on c8cfcda's RTL) 133 s and 120 s on a shared machine; 39.8 s together on aa2afe1's RTL and 34.2 s on 2d1d29a's before these cases | e1292ef, `signoff --only lock,design,bench` at both levels (record Test for an exit's recheck that releases nothing); 7c38a25 with 328c017's mend, `signoff --only design,bench` at both levels (record Test for the late-answered op after a BSYNC); b55b427 (record Tests for the release, LAUNCH and DONE faults); aa2afe1 and 2d1d29a |
| coverage, lines and branches | at least 90% | top: 100% of lines (1,533) and 98.5% of branches (732 of 743) with the recheck-without-release case, as on 328c017's RTL with the late-answer case and on 9dbb150's; the 11 missed are the early-release branch of the partition's assertion reset counters (29fc2f3), taken only when `rst_n` rises before 16 low cycles, which no run does | 76eb80a and 94778b0, CI rehearsals (`signoff --only coverage`); 9dbb150; 81c89a4 (record Coverage after the reset counters); a28ad1f, record Testbench coverage (partition) |
| mutants caught | 85% of 30, 70% of 20 in control | the recheck decision's tag compare inverted in the barrier sequencer, a fault that passed every run, fails the barriers run's recheck-without-release case in each of the eight slices alone (scratch copies of the RTL); top's draw over every module 30 of 30 and 20 of 20 with that case; partition's own draw in the whole run S8: 26 of 30 (two more proved equivalent) and 19 of 20 in control, over both bars; top's draw over every module 30 of 30 and 20 of 20 on 328c017's RTL, with the cases for survivors 17, 27, 90 and 106 (record Survivors 17, 27, 90 and 106) and the late-answer case; 28 of 30 and 18 of 20 before those cases (9dbb150); 27 of 30 and 18 of 20 on aa2afe1 and 2d1d29a; the partition's own draw on aa2afe1's RTL 25 of 30 (one more proved equivalent) and 19 of 20, below the bar (26 of 30 and 19 of 20 on 74bbe92's), not drawn again since | e1292ef, and 76eb80a's CI rehearsal (`signoff --only mutants`, 946 s) (record Test for an exit's recheck that releases nothing); db72603, S8 (`runs/signoff.rst`); 94778b0, CI rehearsal (`signoff --only mutants`, 2,428 s on a machine shared with a global route); 9dbb150; aa2afe1 and 2d1d29a; partition: aa2afe1, `signoff --only mutants` (record Partition draw after the BIST port registers) |
| four-state reset simulation | no control output unknown | 0 unknown samples in all three release orders, on the RTL and on the final netlists of both levels | bb451c9 on R7 and D2, `make check-reset` |
| scan shift through every chain | every bit through | 68 chains, 170,149 flops, on the final netlists of both levels | 02fb50c on R7 and D2, the steps of `make check-scan SCAN_STAGE=final` (record Scan chains) |
| partition cells at synthesis | at most 90,000 (1.5 x 60,000) | 82,583 with the BIST port registers; 80,662 (P7), 80,770 (P2) | aa2afe1, synthesis of P8; b09faf3, P7; 7655928, P2 |
| partition utilization at the floorplan | 53%, 1.2:1 | 40.0%, 285.2 x 237.1 um core (53% does not route on M1 to M5) | 30050ee, P6 |
| partition global route, M2 to M5 | no overflow | none on the first route of dbbc3d3's partition, made again on a new machine (R16 and R17 on C23, 1.87 million um of wire); after the repair on those routes R16's second route left two overflows at bank 3's write data after ten passes and stopped the stage, and R17's, with thirty passes, left none after nine (1,877,296 um of wire); none on 328c017's RTL from P12's placement (R15's first route on C21, 1.87 million um of wire); none from P11's (R14's first route on C20, 1.89 million um); none on 4887c4c's with the sparse band over the bank row (R12, 321127a); none after ten passes with layer reserves of 0.1 on M2 and 0.05 on M3 to M5 (R11); 2,075 after five passes with the BIST port registers (R9; M2 1,130, M4 581, at the register files' pins); 723 and 224 after ten and twenty passes at -194.5 and -886.7 ps of setup (scratch); 1,219 with bank channels of 22 um, at -184.5 ps (R10, not kept); 2,353 on b09faf3's flow (R8); 203 after twenty passes on 40f3b4a, whose detours cost over 500 ps of setup (R4) | dbbc3d3 and c057b1a on C23, R16 and R17 (record P13, C23, R16 and R17); 52fc002 on C21, R15 (record C21 and R15); 8962048 on C20, R14 (record R14 in Routing the partition); 67efd78, R11; aa2afe1, R9 and R10 (record P9, C15 and R10); b09faf3, R8; 40f3b4a, R4 and R5; 321127a, R12 |
| partition slack on the global routes | met | on dbbc3d3 from C23: setup -226.9 ps and hold -70.9 ps on the first routes, setup -115.5 ps after repair on them (8 endpoints, bank 3's write-queue entries) and hold -34.7 ps after its repair; on the second routes setup -144.45 ps (TNS -8.02 ns) and hold -69.01 ps, both worst at bank 3's write-queue entries behind their clock gates (R17, estimate); on 328c017's RTL from P12's placement, setup -280.3 ps and hold -119.4 ps on R15's first routes, setup -112.4 ps after its repair on them (18 endpoints, bank 0's write-queue entries; estimate); its hold repair had not ended when the session's results were landed, so R15 has no database; from P11's placement, setup -381.8 ps and hold -74.7 ps on R14's first routes and -224.6 ps after repair (20 endpoints, all the PC minimum's prefetch hit; R14 was stopped in hold repair); setup -199.3 ps (TNS -35.3 ns) and hold -226.8 ps on 4887c4c's, both from the clock gates' skew into the write queues, not repaired in the stage (R12, estimate); setup -74.3 ps (TNS -5.0 ns), hold -70.6 ps without overflow (R11, estimate); setup -81.8 ps (TNS -7.6 ns), hold -75.8 ps, no repair in the stage (R9, estimate); R8 -137.9 and -221.7 ps; repair on the routes (R8a) took setup from -261.9 to -512.0 ps in its session | c057b1a on C23, R17 (record P13, C23, R16 and R17); 52fc002 on C21, R15 (record C21 and R15); 8962048 on C20, R14 (record R14 in Routing the partition); 67efd78, R11; aa2afe1, R9; b09faf3, R8 and R8a; 321127a, R12 |
| partition slack after routing, every mode and corner | met | on the current RTL, the final database on D8's routes with no repair after routing (E9), in the whole sign-off run S8: setup -191.96 ps at SS in `func` (2,575 endpoints, TNS -75.36 ns), worst `result_target[3]` into bank 3's write-queue `entry[296]` behind its clock gate; hold -40.6 ps at SS, -54.8 ps at TT and -71.5 ps at FF (923 endpoints), both modes (estimate: SRAM paths); `fetch_valid` and `fetch_req` meet their 400 ps output budget by +375.4 ps at SS (+471.6 ps at TT, +525.8 ps at FF); before, on the mended RTL, D6's detailed routes with no repair after routing (the ECO stage E2 stopped in its setup repair), in sign-off: setup -335.4 ps at SS in `func` (2,302 endpoints, TNS -106.2 ns) and -80.5 ps at TT, worst `result_target[3]` into bank 3's write queue behind its clock gates; hold -214.8 ps at SS, -146.0 ps at TT and -126.9 ps at FF, both modes (estimate: SRAM paths); `fetch_valid` and `fetch_req` meet their 400 ps output budget by +425.5 ps at SS; before the mends, on D4's detailed routes, extracted, `func`: setup -193.4 ps at SS (TNS -33.8 ns, the lanes' carry blocks), hold -68.5 ps at FF; the ECO stage's repair then read -9.75 ps and +8.0 ps by its own count with 941 hold buffers (E1, estimate, stopped before its route); setup -219.7 ps at SS (2,333 endpoints) and -55.5 ps at TT, `func`; hold -256.7 ps at SS and -134.8 ps at FF, both modes; no repair after routing (estimate: SRAM paths); R7 and S1 read -293.2 and -200.2 ps | db72603 on D8, E9 and S8 (`runs/signoff.rst`); 4887c4c, D6 and S5 (`signoff --only` on a final database written from D6 in scratch); 5d8d7ba, D4 and E1; 3360981, M1 and `signoff --only slack` (record Sign-off runs) |
| partition slew | the specification's | on E9's final database in S8, 2,695 pins over at SS (1,386 at TT, 1,159 at FF), worst bank 3's write-queue entries' `D` at 0.901 ns, no repair after routing; before, on D6's routes in sign-off, 2,966 pins over at SS (1,757 at TT, 1,521 at FF), worst the clock gates' `SE` at 0.853 ns; before, 9,299 pins over at SS, most of them scan flops' `SE` at up to 2.8 ns behind the scan-enable tree's unsized leaves; with `scan_en` free in `repair_design`, 92 shift-mode violators at placement, worst 543 ps (4,283 and 2,291 ps in M1's placement); not yet through sign-off | db72603, S8; 4887c4c, D6 and S5; 3360981, M1 and `signoff --only electrical`; b09faf3, P7 |
| partition routing | no violation, no short | on the current RTL, R17's routes without overflow: 1,966 router violations after the fifth pass (650 shorts; D8); in S8, 152 shorts traced from the GDS (VDD and VSS among them), no open net, 14 database shapes missing from the GDS and 12 of 14 DRC items failing (V1 enclosure by M2 23,446, M3 corner spacing 4,456, M2 corner spacing 1,006, M4 bends 34); before, on the mended RTL, R12's routes without overflow and the sparse band over the bank row: 1,192 router violations after the fifth pass (D4 3,167), 39 of them in the band; in sign-off 1,173 violations of the LEF's rules, 333 shorted net pairs and no open net, 119 shorts traced from the GDS (VDD and VSS among them) and five DRC rules broken in 145 of 725 windows (M4 bends 26); before, on R11's routes, without overflow, the router left 3,167 violations after its fifth pass (D4; 3,133 in the rows north of the first three banks) and 629 after its fifteenth, falling 5 to 12% a pass, and was stopped there (D3); 19,641 router violations after two passes (R7 left 19,953); in sign-off 18,759 violations of the LEF's rules, 744 shorts traced from the GDS (VDD to VSS among them) and nine DRC rules broken in 145 of 725 windows | c057b1a, D8; db72603, S8; 4887c4c, D6 and S5 (`signoff --only routing`, `lvs` and `drc`); 5d8d7ba, D4; 67efd78, D3; 3360981, M1 and `signoff --only routing,lvs,drc` (record M1's other partition checks) |
| partition setup slack at SS after placement, `func` | no worse than -55 ps | +0.09 ps and hold -0.70 ps on dbbc3d3, made again from synthesis on a new machine, as P12 to the hundredth (P13); +0.09 ps on 328c017's RTL with the instruction buffer's entry PC registers set out between the scheduler and the PC minimum (P12, estimate; -0.63 ps at the end of the stage's repair; hold -0.70 ps); -162.5 ps without them set out, worst the PC minimum's prefetch hit through those registers' select at the west edge (P11); -68.6 ps on 4887c4c's (P10); +1.1 ps on 30050ee's (P6) | dbbc3d3, P13; 69a97d6 on 328c017, P12 (record P12: the entry PC registers set out); 02aaf53's flow, P11; 4887c4c, P10; 30050ee, P6 |
| partition slack after the clock tree | met | on dbbc3d3 from P13's placement, with the delay cells for hold repair: setup -62.75 ps, hold -44.6 ps (-60.2 ps in the stage's report), as C21h (C23, estimate); on 328c017's RTL from P12's placement: setup -62.75 ps (TNS -2.34 ns; +10.45 ps after setup repair, lost in legalization), hold -66.3 ps after repair with 10,751 hold buffers, setup skew 253.5 ps (C21, estimate); with the delay cells free for hold repair, 4,901 of them and hold -44.6 ps, setup -62.75 ps (C21h, scratch, estimate); from P11's placement -153.7 and -56.9 ps (C20); -43.6 and -120.1 ps on 4887c4c's (C18); -29.6 and -24.6 ps on aa2afe1's (C13) | dbbc3d3, C23; 69a97d6 on 328c017, C21; c777a55's tree stage, C21h (record C21 and R15: the tree and global route of P12); 7733da4, C20; 4887c4c, C18; aa2afe1, C13 |
| top setup slack at SS after placement, `func` | no worse than -55 ps | +13.72 ps on e5a0251 with C23's views and the east end by bit (T19; hold -51.20 ps); +27.25 ps on dbbc3d3 with P13's placed views (T18) and +22.68 ps with the east end by bit (T18d, scratch); +20.72 ps on 328c017's RTL with C21's views and the signal wires estimated on M6 and M7 (T17; -186.6 ps after the tree in the stage's report, both corners loaded, C22); +3.47 ps on the mended RTL with C18's views (T15; -326.2 ps at SS after the tree, one corner, C19); before, -1.2 ps on the routed partition's views (worst `axi_rdata[17]` on `cfg_clk`); +3.9 ps on views of the partition's repaired tree in T5; with the barrier's ready term by column, on P7's placed views: -196.9 ps, the member read-back on `cfg_clk` (`core_clk` +6.5 ps), against -28.2 ps for 4f9a79e on the same views; with the member masks read a cycle later, +2.79 ps on P7's placed views (T7) and +1.87 ps on C5's views (T8, `cfg_clk` `axi_rdata[18]`, `core_clk` +3.93 ps); with the load return fenced at the east end and its idle flag registered, +4.01 ps (T10), with its mid-spine stage fenced at the middle, +2.99 ps (T11), with the west stage +2.79 ps (T12), and with the west end's gated registers fenced, on C13's views, +3.87 ps (T14) | e5a0251, T19; dbbc3d3, T18; 7530a4d's hook, T18d (record T18 to T18d); 4b124a3, T17 and C22 (record T17, C22 and G16); 4887c4c, T15 and C19; 6c4a840, M2; 24cc1e7, T5; 9e0b891, T6 and T6-base; 81c89a4, T7 and T8; 1067620, T10 and T11; 2d1d29a, T12; b7e019d, T14 |
| top hold at FF after placement | met after the clock tree | -51.21 ps at placement and -751.3 ps after the tree in the stage's report, both corners loaded, with hold repair stopped at its buffer limit (T17, C22; the one-corner figure was not taken); +2.31 ps at placement and -152.8 ps at FF after the tree, one corner, on the mended RTL (T15, C19; a scan hop into `op0_column_data[23]`, then the load return's east skid data); before, +0.7 ps at placement (T5), +0.69 ps (T8); after the top's tree -1,137 ps in a session of one corner (C3g), -350.0 ps in C6 (one corner a session) with the `cfg_clk` registers about 650 ps late, -290.4 ps in C7 with one `cfg_clk` gate a column (`cfg_clk` -59.4 ps); hold repair stops at its buffer limit in both; one corner a session after the tree: -188.8 ps (C8), -379.1 ps (C9), -289.9 ps (C10), -214.1 ps with every gate that drives a tree made ICGx5 (C11), worst scan hops into the fetch arbiter's egress; -371.1 ps with the west stage (C12), the egress skid registers 230 to 370 um from their gates; -175.9 ps with them fenced beside their gates (C16), worst the ingress registers from the west pins; setup after the tree -349.8, -238.9, -130.1, -105.0, -402.7 and -376.8 ps (TNS -8.7, -33.1, -1.7, -1.8, -368.4 and -6.9 ns) | 4b124a3, T17 and C22; 4887c4c, T15 and C19; 24cc1e7, T5; 97dfce1, C3g; 81c89a4 and 63c23bc, T8 and C6; 6031621, C7; 1067620, C8 to C10; e94122e, C11; 2d1d29a, C12; b7e019d, C16 |
| channels between partitions, spine included | at most 12 um | 10.0 um in a row, 11.6 um spine | bc707f4, top floorplan of T5 |
| register-file pin channels | about 12 um | 18.0 um (12 um did not route) | 30050ee, P6 |
| SLVT share over both levels, eight placements | at most 28% | 1.52% (14,205 of 935,080 cells, final databases) | bb451c9 on R7 and D2, `make check-slvt` |
| static IR drop, flat, 1.25 x virus power | at most 3% on VDD and VSS | 1.219% on VDD and 1.213% on VSS on the final databases; the partition's own share 0.342% on VDD missed its 0.3% on R7's grid, and is 0.138% on VDD and 0.119% on VSS on the grid whose straps reach over the bank channels (I4 on C5, before routing; estimate: typical SRAM views); sign-off's drop of the partition alone 1.540% on VDD, at one rail that the grid leaves without vias over the bank channels; sign-off's drop of the top with each partition at its run's 48.25 mW (397.0 mW in all), fed at the specification's bumps: 1.541% on VDD and 1.501% on VSS against the top's 2.1%, a pass (estimate: SRAM views, partitions as current sinks at their pins) | bb451c9 on R7 and D2, `make ir` (record Own checks, On the final databases); 81c89a4, I4; 2038fea, S3 on M1; 2038fea, S4b on M2 |
| top global route, M2 to M7 | no overflow | 12,696 on bd5e5f2 with the tree stage's register and gate moves left out (G18; M5 3,683, M7 7,366; 3.17 million um of wire; setup -1,258.4 ps and hold -694.7 ps on the global routes, both corners loaded); before, 15,580 on e5a0251 with C23's views and the east end by bit, after the tree (G17; M5 4,602, M7 8,820; 3.35 million um of wire; setup -1,285.8 ps and hold -803.9 ps on the global routes, both corners loaded), against 2,741 and 2.67 million um on the same placement before the tree (scratch route of T19's placement); on placements without the tree, 3,000 with the east end by bit (T18d) against 10,544 (T18), whose overflow stood at the east end; 19,368 on 328c017's RTL with C21's views and the top's signal wires estimated on M6 and M7, so that repair spaces its repeaters for them (G16; M5 4,296, M6 1,822, M7 8,455; 3.36 million um of wire; setup -1,550.1 ps and hold -1,320.0 ps on the global routes, both corners loaded); 19,651 with that estimate on C18's views (G15j, scratch); 51,719 on the mended RTL with C18's views (G14; M5 13,525, M7 23,624; 3.76 million um of wire; setup -1,153.6 ps on the global routes, both corners loaded); before, 42,475 after five passes on gcells of 1.84 um with the load return's west stage (G11; M5 11,183, M7 20,580; 3.61 million um of wire), against 97,657 before it (G10) and 70,225 with the load stops fenced beside the barrier (G12, not kept); 51,460 on the committed flow of b7e019d (G13), with the west end's gated registers fenced and C13's partition views; on the kit's 0.57 um gcells 506,063 (G7); overflow counts tracks over gcell edges, so 1.84 um gcells count about a third as many for the same shortfall | bd5e5f2, C25 and G18 (record C25 and G18); e5a0251, T19, C24 and G17 (record T19, C24 and G17); T18 and T18d (record T18 to T18d); 4b124a3, G16 (record T17, C22 and G16); e362d23, G15j (record G15a to G15k); 4887c4c, G14; 2d1d29a, G11; b7e019d, G13; b7e019d's work tree, G12; e94122e, G10; 6031621, G7 (record T12, C12 and G11 and those after it) |
| top routing | no violation, no short | 38,285 router violations after its first pass on G18's routes (9,524 shorts, 4,421 of them on M7; 2.90 million um of wire), and no ECO or final database, since the ECO stage's legalization failed (D9, E6); before, 1,206,150 router violations after its first pass (411,691 shorts) on the routed partition's views; D2 left 1,196,245 | bd5e5f2, D9 and E6 (records D9 and E6); 6c4a840, M2; 0f55d29, D2 |
| top slack after routing | met | on D9's first-pass routes, extracted, in the ECO stage's report with both corners loaded: setup -1,799.6 ps (TNS -2,340.6 ns), worst the thread-block barrier's `waiting_id`, and hold -715.4 ps, worst the `cfg_clk` launch registers (estimate: C23's partition views; no repair landed, E6); the last sign-off figures, S4 on M2: setup -2,363.3 ps at SS in `func` (4,195 endpoints), worst into the thread-block barrier's `ready_q`; hold -1,684.7 ps at SS and -1,405.8 ps at FF, worst `axi_rvalid` on `cfg_clk`; the flow's report read -2,489.6 ps; timed on the partition's views (estimate) | bd5e5f2, E6's report (record E6); 6c4a840 and 2038fea, M2 and S4 (`runs/signoff.rst`) |
| top cells at synthesis | at most 45,000 (1.5 x 30,000) | 26,512 on the mended RTL; 26,545 with the load return's west stage; 25,424 with the registered idle flag; 24,850 before the barrier by column and the member read register | 4887c4c, synthesis of T15; 2d1d29a, synthesis of T12; 1067620, T10; bc0f50d, T5 |
| core_clk skew across the hierarchy | at most 100 ps | 2,115.9 ps at SS, flat over every register and SRAM clock pin of both levels, the latest the `cfg_clk` registers behind a divider gate legalized 572.9 um from its tree; 378.8 ps inside a partition (share 50), 79.2 ps between partition pins (share 20), the spine 1,960.2 ps off the partitions (share 30); mean arrival 1,676.2 ps at the partitions' registers and 2,158.2 ps at the spine's, against the integration notes' 450 ps (not met; TT not measured, FF not recorded) | 6c4a840 on M1 and M2, `tests/clock_skew.tcl` (record M2's checks) |
| flat timing across the hierarchy | met in both modes | `func`: setup -2,363.3 ps at SS (TNS -6,351.6 ns), worst into the thread-block barrier's `ready_q`; hold -1,405.8 ps at FF, worst the `cfg_clk` registers of the AXI port; `shift`: setup -254.5 ps at SS (TNS -1,862.2 ps), worst `scan_en` into the partitions' clock gates' `SE` pins behind the unsized scan-enable tree; hold -1,350.8 ps at FF (TNS -3,939.1 ns), worst the `cfg_clk` registers (`axi_rdata`) behind the displaced divider gate; all fail | 6c4a840 on M1 and M2 with the flow's extracted parasitics, `tests/flat_timing.tcl` (records M2's checks and, in Sign-off runs, Own checks after S4) |
| antennas | no violation | no rule to check: the kit's LEFs carry no antenna rules | S1, S3, S4 |
| gate-level simulation, synthesized and final netlists | every run from three random starts and all ones | synthesized netlists on aa2afe1's RTL: partition 12 of 12 runs and top 12 of 12 (partitions as RTL), each from three random starts and all ones; the final netlists of this RTL have not been built, so the check's final item stops on the missing database; partition 24 of 24 on S3's netlists and top 24 of 24 on M2's before the freeze's changes | aa2afe1, `signoff --only gatesim` on both levels; 2038fea, S3; 29fc2f3 on M2 |
| power on the virus | recorded | partition 48.2 mW (internal 37.3, switching 9.5, leakage 1.5; SRAMs 27.0); top 397.0 mW with its partitions (estimate: SRAM views, partitions at their run's figure) | 2038fea, S3 on M1 and S4b on M2 |
| whole sign-off run | SIGNOFF PASS at both levels | on the current RTL neither level has a complete whole run: the partition's S8 on E9 (D8's routes, no repair after routing) was ended after 45 minutes of exception audits, before `routing`, `ir`, `clocks`, `sdc`, `exceptions`, `constrained` and `levels` had reported, with 16 checks passed, `slack`, `electrical`, `lvs` and `drc` open and `mutants` failing only on its stale pending row (the draw passes, 26 of 30 and 19 of 20); the top's S9 on E10 was ended after seven checks had passed; before, on the mended RTL neither level has a whole run: the partition's checks on D6 by `--only` (S5) leave `slack`, `electrical`, `routing`, `lvs` and `drc` open (`clocks` did not report in the session), and neither level was routed in detail on it (the partition's R17 on c057b1a and the top's G17 on e5a0251 are the latest runs); before, partition: SIGNOFF OPEN in S3 on M1, 19 passed, `slack`, `electrical`, `clocks`, `routing`, `lvs`, `drc`, `ir` and `mutants` open, each in `signoff/pending` (S1: FAIL); top: S4 on M2 was stopped by the kernel out of memory after 27 checks had reported, of which `slack`, `electrical`, `clocks` and `gatesim` failed and the rest passed; `lvs`, `drc` and `levels` run again alone (S4a) ran out of memory too after 74 minutes (88.7 GB of virtual memory); `levels` alone is open on S3; `routing` on M2 by `--only` fails with 273,791 violations; so the top has no complete whole run | db72603, S8 and S9 (`runs/signoff.rst`); 4887c4c, S5; c057b1a, R17; e5a0251, G17; 2038fea, S3 and S4; 764d169, S1; 6c4a840 and 27c2a52, M2 (`runs/signoff.rst`) |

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
their final databases and GDS (R7, D2; again from a clean clone in M1 and
M2), the scan shift simulation, the
four-state reset simulation, the SLVT count and the flat IR drop on those,
and the partition's whole sign-off runs (S1, S3); the RTL freeze.

Open:
- The RTL now carries four mends after the freeze (the thread-block
  release during a choice, LAUNCH's held response in a core reset and
  until its warps show in DONE, and, from 328c017, the instruction
  buffer's head entry kept when a capture takes it as its prefetch hit in
  the cycle of its late answer), each with a test that failed before it,
  and the fetch request's 400 ps output budget. Both levels have been laid
  out on it to final databases and GDS, with no repair after routing:
  - The partition (dbbc3d3 and c057b1a): placement P13 (setup +0.09 ps),
    tree C23 (setup -62.75 ps, hold -44.6 ps), global route R17 without
    overflow, and the detailed route D8, which leaves 1,966 router
    violations (650 shorts) after its fifth pass. Its final database (E9)
    reads setup -191.96 ps and hold -70.83 ps in the flow's report, worst
    at bank 3's write-queue entries behind their clock gates. Its whole
    sign-off run S8 was ended before its exception audits, `routing`,
    `ir`, `clocks` and `sdc` had reported; the checks that did report
    give the figures in the table and in `signoff/pending`.
  - The ECO stage does not repair yet (ECO_MODE=none). The full repair's
    route of its 10,611 changed nets ran to 4.2 million violations in its
    first pass (E5), and the repair by threshold swaps took the wires of
    the swapped cells' nets at both levels (E7d, E8b), by a path not
    traced. By their own counts those repairs reached setup -95.2 ps and
    hold -51.6 ps (E4) and -154.5 ps by swaps alone (E7d).
  - The top (bd5e5f2): T19's placement on C23's partition views, the tree
    without the hook's register and gate moves (C25), 12,696 global-route
    overflows (G18), the router's first pass alone with 38,285 violations
    (D9), and a final database (E10) at setup -1,799.59 ps and hold
    -715.41 ps in the flow's report (both corners loaded, C23's views).
    The full ECO's 4,501 slew buffers could not be legalized on the spine
    with the other cells held (E6). Its whole sign-off run (S9) was
    stopped after seven checks had passed, to let the partition's run
    end, so the top's sign-off figures in `signoff/pending` are still
    M2's.
- The top has had no complete whole sign-off run. S2 was cut off when the
  machine that held every build was shut down on 2026-12-21. M1 rebuilt
  the partition from a clean clone; M2 built the top on the routed
  partition's views to its final database and GDS (placed at -1.2 ps,
  371,724 global-route overflows, 1,206,150 violations after the router's
  first pass). S3, the partition's whole run on M1, ends OPEN with 19
  checks passed. S4, the top's whole run on M2, was stopped by the kernel
  out of memory after 27 checks: `slack` (setup -2,363.3 ps at SS into
  the thread-block barrier's `ready_q`), `electrical` and `clocks` fail,
  `gatesim` failed on the partitions' assertions (fixed in 29fc2f3, then
  24 of 24), and the others passed; the top's `ir` passes at 1.541% with
  each partition at its own run's power (S4b). The top's `lvs` and `drc`
  ran out of memory a second time on their own (S4a) and have never
  reported; `routing` fails on M2 with 273,791 violations. `make
  signoff` from a clean clone takes about nine hours and has not been run
  to its end in one session.
- The top's congestion: the nets across the middle of the spine were
  2,469 on M2 against the plan's 1,200, about 970 of them the
  thread-block barrier's ready cone and member registers (G5). From
  9e0b891 the ready term is formed by slice column and fenced in front of
  each column, and from 81c89a4 the member masks are read a cycle later,
  which mends the read-back that T6 missed by 196.9 ps. On C5's views the
  middle cut falls from 1,932 to 1,289, placement meets setup (+1.87 ps,
  T8), and five global-route passes leave 489,267 overflows against
  996,105 before the change (G6, G6-base). M6 over the partitions holds
  382,746 of them. That overflow stood in two bands about 35 um from the
  spine, the reach of FastRoute's maze router after five passes on its
  0.57 um gcells. From 2325909 the route stage gives the horizontal
  layers tracks three times the kit's pitch for the global router alone,
  which triples the gcells and the reach: on C7's tree the overflow falls
  from 506,063 to 70,491 and M6's from 397,442 to 12,522 (G7e). The same
  commit fences the load return's east ingress beside its pins and its
  mid-spine stage at the middle; G9 leaves 98,072 overflows, mostly
  vertical on M5 and M7 beside the spine where the buses climb to M6,
  with 4.64 million um of wire and setup -1,737.2 ps on the global
  routes. Traced back to their drivers, 59% of a sample of G10's
  overflowing nets were the load return's skid heads and broadcast
  entries, which ran from the east end to the middle and back, so from
  2d1d29a the broadcast stage feeds the east columns directly and the
  west columns through a west stage at the middle (an RTL change after
  the freeze). G11 on that RTL leaves 42,475 overflows and 3.61 million
  um of wire, with setup -1,249.1 ps on the global routes. What is left
  stands in front of columns 1 and 2 and at the east end; fencing the
  column stops beside the barrier's fences concentrated it (G12, 70,225)
  and was not kept. On the committed flow (b7e019d, G13) 51,460 are
  left, with 13% fewer M2 and M4 resources counted than in G11, which
  was not traced, so the top still does not route. The partition's flow
  of aa2afe1 (P8, C13, R9) gives 2,075 overflows and setup -81.8 ps on
  the routes, against R8's 2,353 and -137.9 ps, and none from 67efd78
  (R11).
- The top's clock tree. In C6 the tree builder cloned the `cfg_clk`
  divider's gate while the constraints declared `cfg_clk` on the original
  only (now on the copies too), and the original gate stood in the
  west-end fence about 270 um from the spine leaf that clocked it, so the
  `cfg_clk` registers were clocked about 650 ps after the spine's. From
  6031621 the stage puts one copy of the gate in front of each column.
  In C7, on the same placement, setup at SS after the tree is -292.9 ps
  (C6 -454.3 ps) and hold at FF -290.4 ps (C6 -350.0 ps), one corner a
  session; `cfg_clk` meets setup (+83.0 ps) and misses hold by 59.4 ps.
  The worst setup paths left are `core_clk` clock-gate enables in the
  load return and fetch arbiter, the worst hold paths the spine's ingress
  registers from the west pins, and hold repair stops at its buffer
  limit. C7's global route leaves 506,063 overflows (G7). C7 and G7 were
  first run by hand on T8's database; `make groute LEVEL=broach_sm
  VIEW_SOURCE=5_cts` at f75efcc, from the floorplan on, gave the same
  placement, tree and global route, with the same figures. With the load
  return's fences and its registered idle flag (1067620, C10), setup at
  SS after the tree is -130.1 ps (TNS -1.7 ns), worst the load return's
  column clock gate enables, and hold at FF -289.9 ps; with every gate
  that drives a tree made ICGx5 (e94122e, C11) they are -105.0 ps and
  -214.1 ps. The worst hold paths are scan hops
  into the fetch arbiter's egress, with hold repair still stopping at its
  buffer limit. Those hops cross about 380 ps of skew at FF between the
  status block's BIST fail registers (clock at 632 ps) and the fetch
  arbiter's egress skid data (1,011 ps) in C10, whose gate in the west
  end's fence was an ICGx1 with 152 ps to its gated clock, the reason for
  e94122e (record H1 and H2, C11 and G10). Hold repair outside the flow
  (H1 with the fast corner alone, H2 with both and `cfg_clk` left out)
  spent 7,188 buffers and took hold at FF to -208.2 and -170.2 ps, but
  setup at SS to -1,043.3 and -426.9 ps, so neither went into the flow.
  In C12 the egress skid registers stood 230 to 370 um from their gates
  in the west end's fence and clocked about 420 ps after the spine's mean;
  from b7e019d the registers behind a fenced gate join its fence, and in
  C14 the egress hold misses are gone. The worst hold paths are then the
  ingress registers from the west pins (-175.9 ps at FF in C16). The
  port budgets count from the register that `at_mean_arrival`
  picks when the constraints are read, which the flow does before it
  estimates the parasitics, and in C12 that register clocked at 1,566.0
  ps against a mean of 1,145.5 ps once the wires were counted; reading the
  constraints again after the estimate left C16's worst hold at -203.2 ps
  (scratch session), so the ingress misses have another cause. Traced
  at FF, the ingress register's clock leaves its leaf buffer at 789.9 ps
  and passes three long-wire buffers on the leaf net into the west end's
  fence (137.4 ps), against a reference register at 748.7 ps; they do not
  come from the repair after the tree (record C17).
- The partition's IR drop in sign-off (1.540% on VDD against 0.3%) was one
  rail: the grid script trimmed the M5 straps over the bank channels'
  placement blockages, and the row just above the channels, where the
  clock root buffers stand, kept no via stack over them (record M1's
  other partition checks). From b09faf3 the straps reach 0.6 um into each
  channel, and the partition's own drop on C5 is 0.138% on VDD (I4);
  sign-off's drop has not been run on that grid, which needs a routed
  partition.
- The partition does not route at 53% utilization on M1 to M5. At 40%,
  with its clock tree, five global-route passes leave 1,587 overflows
  (R5). The router's first two passes on those routes took 90 minutes at
  12 threads, peaked at 47.8 GB (the 47 GB machine needs a swap file for
  it) and left 19,953 violations (R7). Its misses stand in
  `signoff/pending`: timing with no repair after routing, the unbuffered
  `scan_en`, the router's violations and shorts, and what follows from
  them. From 67efd78 the global route leaves no overflow (R11, ten passes
  with smaller layer reserves), and the detailed router on those routes
  fell to 629 violations in fifteen passes, too slowly to end clean, and
  was stopped (D3). From 5d8d7ba the route stage stops after its fifth
  pass and leaves 3,167 violations, nearly all in the rows north of the
  first three banks (D4). The ECO stage (141fee2) reads -193.4 ps of setup
  and -68.5 ps of hold on those routes and repairs them to -9.75 and +8.0
  ps by its own count; it was stopped in its detailed route (E1).
- After the partition's tree and its repair, setup misses by 62 ps and
  hold by 113 ps (run C2). The remaining setup skew is that of each clock
  gate against its enable register, and the worst hold paths are scan
  hops into the SRAM wrappers' BIST fail flops.
- The top's placement meets setup on the routed partition's views
  (-1.2 ps, M2). Its tree balances the trunk and puts the spine behind a
  delay chain at the partitions' insertion, but its stage's legalization
  put the `cfg_clk` divider's gate, a member of the west-end fence, back
  into the fence 572.9 um from the tree built for it, and hold is not
  repaired. Its global route leaves 371,724 overflows in five passes
  (M2; G3 445,417), the wires crowding within about 60 um of the spine,
  and the router's first pass on them took 8,433 s on twelve threads and
  left 1,206,150 violations, 411,691 of them shorts. Setup misses by
  2,489.6 ps in the flow's report and by 2,363.3 ps flat at SS, into the
  thread-block barrier's `ready_q`; flat `core_clk` skew is 2,115.9 ps at
  SS, led by the `cfg_clk` registers.
- The top's GDS placed the four flipped partitions their own height below
  their rows until 27c2a52 (the abstract's path was relative), D2's and
  M2's first GDS among them.
- RTL changes after the freeze are listed in the specification (RTL
  freeze): the partition's assertions now wait for a reset, since S2's
  gate-level runs of the top failed on them before the first reset
  (3360981), and now wait for 16 low cycles of `rst_n` in a row, since
  S4's runs of the top's final netlist failed from one random start on a
  low bit of the reset pipeline (29fc2f3). The thread-block barrier
  forms its ready term by slice column, for the nets across the middle
  of the spine (9e0b891, record G5), the member masks are read and
  written a cycle later, for T6's read-back path (81c89a4), and the load
  return's idle flag is registered, for T9's path to `hold_slices`
  (1067620). The load return's broadcast reaches the west columns through
  a west stage at the middle, for G10's overflow (2d1d29a), and the
  partition registers its BIST commands at its pins, for the paths from
  `bist_active` that led S3's and C5's setup misses (aa2afe1). On
  aa2afe1 the synthesized netlists of both levels pass their 12
  gate-level runs; the final netlists of this RTL have not been built.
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
failed`. Rehearsals on fresh clones with an empty HOME passed all 16
steps on 97c3ce1 in 45 minutes, on f75efcc in 46, on 1067620 in 42, on 329177c in 49 and on b7e019d in 37 (the top's function
step about 10 minutes, the partition's placement 15, its floorplan check
14), beside placement and clock tree runs of the top on four threads.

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
