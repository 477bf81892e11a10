# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed top of the repaired design, T22, is shown in `runs/tag_checker_t22_routed.png` (M5 to M7, drawn from its GDS
by `flow/common/gds_picture.py`; T22g has the same routing), and its routed partition, P26, in
`runs/stream_checker_p26_routed.png` (P26g differs only by the 96 vias that its ECO removed). The other
pictures under `runs/` are of earlier runs, T18 and P23b among them, on the RTL before its repairs (below).

**Status: not signed off.** The RTL is frozen at commit 3cde18d. Since the sign-off before it, it has four repairs,
each with a bench run that failed before it and passes after it (`runs/rtl_changes.rst`): an APB read cut by a core
reset now ends with an error or with the register's value (`core_reset`); beats enter the retire buffer on arrival,
so a descriptor that arrives with its data no longer stalls the input (`descriptor_lag`); and the tag reader leaves a
descriptor at the beat that ends its check and holds a second cancel in a spare register, so the first beat behind an
early end is read ahead (`fills`). The flow sets the clock layers where the global router reads them and gives double
spacing to every clock net above the leaf drivers, the rule report has a clock-net row at each level, and the shift
SDCs leave `scan_en` free, so that sign-off times it in the shift mode.

**Layout and sign-off of the repaired design.** Both levels are laid out on the RTL of 3cde18d and
signed off by `signoff run`; neither is signed off.

- **stream_checker (P26g): SIGNOFF OPEN.** P26g is P26, made by `make stream_checker-views` with the partition flow
  of commit cd23ebc, with a metal ECO on its routed database: `make stream_checker-strap-ends` (commit d7f0faa,
  `flow/stream_checker/strap_end_vias.tcl`) removed the 96 VIA56 cuts whose M5 box reached 11 nm past the north
  end of a macro strap, and `make -o stream_checker-route stream_checker-views` finished it again. Its views are
  byte for byte P26's. Recorded by `make -o stream_checker-route -j2 signoff SIGNOFF_FLAGS=--record` at commit
  d7f0faa: 27 checks pass, slew, clocks, IR (0.28%), DRC, LVS, equivalence, gate-level simulation and the shift mode
  with `scan_en` timed (setup +1,998 ps at SS) among them. Open: setup -29.8 ps at SS (168 endpoints,
  `m_axis_tready` into the output register through three hold buffers and a chain of three buffers), `scan_out[21]`
  -4.2 ps, and hold -2.4 ps at FF (5 scan inputs of the retire buffer).
- **tag_checker (T22g): SIGNOFF OPEN**, T22 (made by `make -o stream_checker-views tag_checker-route` at commit
  eea22d6, a trunk buffer above each partition's clock pin) whose final stage (ECO stage, finishing and GDS) ran
  again on P26g's GDS, and recorded by `make -o stream_checker-route -o signoff-stream_checker signoff-tag_checker
  SIGNOFF_FLAGS=--record` at commit 3952cba. 25 checks pass, DRC (0 markers in the 430 of 2,150 windows drawn),
  crossings (with shift-mode entries for the reset bypass), constraints, exceptions, routing, IR (1.60% and 1.50%
  with the bump map of the new outline), power (519.2 mW), LVS, equivalence, gate-level simulation, mutants and
  port-register skew among them. Open: setup -17.9 ps at SS (8 endpoints, `m3_axis_tready` into `u_port3`, whose
  Liberty setup carries P26's own miss), hold -0.9 ps at FF (2 endpoints, `tr_req_ready`), the shift mode's
  `scan_en` paths into the `pclk` registers (-2,288.4 ps at SS, 113 endpoints: crossings whose one-core-period bound
  counts the pin's 2,000 ps shift budget), clock-pin slew 79.2 ps at TT (8 of 9,302 pins, limit 60 ps), 2 pins over
  the slew limit at SS (344.0 ps), and the partition's OPEN verdict.
- **Own checks** (in the `make -o stream_checker-route -j2 signoff` run at d7f0faa, on P26g and T22g): scan shift at
  both levels (27 chains, 93,330 flops at the top), the reset simulations, the bump feed points and the IR sum
  (1.875% and 1.761% against 2% per rail) pass. They fail, each listed in `signoff/pending` with its figure: the
  rule report (clock-net layers: 607 of 649 nets in the partition and 776 of 913 at the top have wire off their two
  layers; double spacing and every other row 0), flat timing (setup -56.0 ps in func SS at `m3_axis_tready` into
  `u_port3`'s output register, hold -2.4 ps at FF, shift -2,287.9 ps at `scan_en`), clock insertion and skew (639.1
  ps and 145.6 ps at SS, of which 133.8 ps inside each partition), the layout figures (420,177 cells against
  205,000) and the early-end pairs (13 cycles). **SUMMARY PASS** (`make signoff-summary` at commit 3952cba): both
  recorded verdicts are OPEN and every miss is listed in `signoff/pending`.
- Excerpts are in `runs/signoff_excerpts.txt`, the record in section 27 of `runs/clock_tree_routing.rst`.

T22's own sign-off (commit c65fd64) failed DRC on the same 96 vias inside P26 (M5.AUX.3, M5 may not bend: each
two-cut VIA56 at a strap's north end made a step in the merged M5 shape); P26's own run had drawn none of them in
its 38 of 189 windows. The partition's grid script draws no such via since commit 634076b.

**The next partition layout, P27**, ran at commit 1835f50's flow in a build folder of its own: the grid of 634076b,
the dummy-load leaf-net rule of 9410b5c, and hold repair that keeps 20 ps of setup slack (`SETUP_SLACK_MARGIN` 5 to
20), so that no hold buffer goes on `m_axis_tready`'s net. It routed to 0 violations in eight passes (1 h 50 min on
14 threads; P26 took 25 passes and 3 h 49 min), and a sign-off run on it, not recorded, read setup met at every
corner (+1.9 ps at SS, where P26 missed by 29.8 ps), hold -5.0 ps at FF (5 retire-buffer scan inputs), and
SIGNOFF FAIL on slew: 41 pins over the 320 ps limit (353.8 ps at SS) on the 98-load last stage of `m_axis_tready`'s
enable tree, and one clock pin at 63.7 ps at TT. P27 is not used by the top; the top on its views would be laid out
again from synthesis (section 27 of `runs/clock_tree_routing.rst`).

T21, the top at commit 9ad713d's flow, was stopped in its global-route hold repair: the global router took the
trunk's last nets, which reached the partitions' clock pins, for leaf nets and routed them on M2 to M5, so the
partitions' clock pins arrived 90 ps apart at FF. Commit eea22d6 gives each pin a buffer of its own; in T22 the pins
arrive within 12 ps of each other (SS, extracted).

**Sign-off before the repairs (RTL of 91ae5c8)**, at commit 99ea461: P24e and T18 on its views, both SIGNOFF OPEN.
The partition missed only the slew of two keep bit nets (323.7 ps against 320 ps); the top missed setup by 37.3 ps,
the chains' return outputs by 369.5 ps, hold by 8.4 ps at FF and clock-pin slew (69.5 ps), and its shift mode's
`test_mode` paths into the `pclk` registers by 2,094.4 ps; its IR drop was 1.36% and 1.47%. The figures are in
`runs/signoff_excerpts.txt` and section 24 of `runs/clock_tree_routing.rst`.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. P21 was made
by `make stream_checker-views` from the sources of commit f8df7c9 (the RTL of 91ae5c8); the figures marked "P21
signoff" come from `signoff run signoff/stream_checker.toml --record` on it (whose figures in `runs/signoff.csv` P23b's
have since replaced), and the own checks
marked P21 (`make scan-shift-partition reset-sim-gates flat-timing-partition clock-tree-partition` and
`checks/layout/rule_report.py` on the partition alone) ran on the same result. T15 is the top by make on P21's views,
placed from commit 3a94af9 and routed from commit 29107bb, whose flow inputs are the same; the figures marked "T15
signoff" come from `signoff run signoff/tag_checker.toml --record` on it, and the own checks marked T15 (`make
scan-shift-top flat-timing clock-tree rule-report layout-figures ir-sum bumps-check`) ran on T15 with P21. P23b is
the partition by `make stream_checker-views` at commit 2ec5664's flow; "P23b signoff" is `signoff run
signoff/stream_checker.toml --record` on it. T16 is the top by make on P23b's views; "T16 signoff" and the own checks
marked T16 or "in `make signoff` at 2ec5664" come from `make -j2 signoff SIGNOFF_FLAGS=--record` at commit 2ec5664.
P24e is the partition by `make stream_checker-views` at commit f86a5e5, whose partition flow equals this commit's
(its stamps are current here); "P24e signoff" is `make signoff-stream_checker SIGNOFF_FLAGS=--record` there, and the
own checks marked P24e ran on it. T17 is the top by `make tag_checker-route` on P24e's views at commit f86a5e5; "T17
signoff" and the own checks marked T17 or "in the sign-off at f86a5e5" come from `make -j2 signoff -o
signoff-stream_checker SIGNOFF_FLAGS=--record` there. T18 is the top by `make tag_checker-route` on P24e's views at
commit 9187374's top flow (commit 922c108's tree); "T18 signoff" is `make signoff-tag_checker -o signoff-stream_checker
SIGNOFF_FLAGS=--record` at commit 99ea461, and the own checks marked T18 or "in the sign-off at 99ea461" come from `make
signoff-layout-checks` and `make ir-sum` there. T22 is the top by `make -o stream_checker-views tag_checker-route` on P26's views at commit eea22d6's top flow; "T22
signoff" is `make -o stream_checker-views -o signoff-stream_checker signoff-tag_checker SIGNOFF_FLAGS=--record` at
commit c65fd64, and the own checks marked T22 come from `make -o stream_checker-views signoff-layout-checks` and `make
ir-sum` there. P26g is P26 with the metal ECO of commit d7f0faa and T22g is T22 finished again on P26g's GDS; "T22g
signoff" is `make -o stream_checker-route -o signoff-stream_checker signoff-tag_checker SIGNOFF_FLAGS=--record` at
commit 3952cba, and the own checks and P26g's sign-off of `make -o stream_checker-route -j2 signoff
SIGNOFF_FLAGS=--record` at commit d7f0faa read the slack, slew, clock, IR, power and own-check figures that the rows
give for P26 and T22 again, in every digit (`runs/signoff.csv` is unchanged by both recorded runs); only the top's DRC
changed. The layout figures of P21 to T18 are of the RTL of 91ae5c8, before its repairs; P26's and
T22's are of the RTL of 3cde18d. Bench, coverage and mutants were measured on the
RTL of 3cde18d (coverage and mutants on its last two changes, 3133ff6 and 722255d). Timing at placement uses ideal clocks and placement parasitics
at SS with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s; with each descriptor presented with its first beat, no stall | bench `workload`, `descriptor_lag` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles (`workload`); every beat behind two packets in a row that end early or fault 5 cycles, behind three 7 cycles, with and without fills (`fills`); by the descriptor's lead L, max(5, 13 + k - L) cycles on port k, so 9 cycles at a lead of 4 + k (`descriptor_lag` leads, on the RTL of 722255d) | bench on the RTL of 150970b, the lead figure on that of 722255d |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +22.0 ps, TNS 0 | P21 placement |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +81.2 ps, TNS 0 | T15 placement |
| Placed cells, partition | about 24,000 | P26: 38,536 placed, 47,695 routed (with clock and hold buffers); P21: 37,769 and 44,712 | P26 placement and signoff, P21 |
| Placed cells, top | about 13,000 | 32,758 (T20, whose placement T21 and T22 keep), 32,938 (T15) | T20 and T15 placement |
| Placed cells, all | about 205,000 | 420,177 (T22 with P26's partition, routed); 403,423 (T18 with P24e's) | `layout-figures` on T22, on T18 |
| SLVT share | at most 25% of cells a level | 4.1% (partition, routed, P26), 4.0% (partition, placed, P26), 11.5% (partition, routed, P24e), 0.0% (top) | `layout-figures` on T22 with P26, P26 placement, `layout-figures` on T18 with P24e |
| Partition starting utilization | 53% | 54.0% placed (P26); 53.9% placed, 58.4% routed (P21) | P26 placement, P21 placement and signoff |
| Partition aspect | 1:2.4 | 84.510 x 202.770 um (2.40, P26); 84.132 x 201.960 um (P21 to P24e) | P26, P21 |
| Top aspect | 3.5:1 | 850.554 x 243.000 um (3.50, T20 on P26's views); 847.692 x 242.190 um (T15 to T18) | T20, T15 |
| Channels between partitions | at most 12 um | 10.098 um (T20), 10.044 um (T15 to T18) | T20 and T15 placement |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` at 150970b |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run --only coverage` at 150970b |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none (32.5% of all resources used) | P21 |
| Detailed routing, partition | no violation | P26: 0 after 25 passes and 3 h 49 min on 14 threads, 0 DRC violations at sign-off; 0 after 7 passes and 1 h 30 min (P21), 1 h 47 min (P23b), 1 h 42 min (P24); 0 DRC violations at sign-off | P21, P23b, P24, their signoffs |
| Partition setup, extracted | not negative | P26: -29.8 ps (SS, 168 endpoints, `m_axis_tready` into the output register), `scan_out[21]` -4.2 ps, met at TT and FF; P24e: +4.7 ps (SS), met at every corner; P23b: +6.1 ps (SS); P21: -2.6 ps (SS, `scan_out[23]`) | P26 signoff, P24e signoff, P23b signoff, P21 signoff |
| Partition hold, extracted | not negative | P26: -2.4 ps (FF, 5 scan inputs of the retire buffer), met at SS and TT; P24e: +0.7 ps (FF), met at every corner; P23b: -10.2 ps (SS, 3 endpoints), -20.2 ps (TT, 39), -30.1 ps (FF, 317), between retire-buffer slots; P21: -9.3 ps (SS), -17.7 ps (FF) | P26 signoff, P24e signoff, P23b signoff, P21 signoff |
| Partition slew and load | the Liberty and SDC limits | P26: met at every corner; P24e: 21 pins over at SS (323.7 ps), 38 at FF (329.6 ps), none at TT; P23b: 152 pins, 727.7 ps at SS; P21: 66 pins, 631 ps; all at the 64-load keep bit nets, limit 320 ps | P26 signoff, P24e signoff, P23b signoff, P21 signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | P26: insertion 415.1 ps, skew 133.8 ps (SS), 106.7 ps (FF), over the limit; P24e: insertion 385.2 ps, skew 99.8 ps (SS); P23b: 394.7 ps, 109.9 ps; P21: 351.3 ps, 69.6 ps (63.9 ps at sign-off) | `clock-tree-partition` on P26, P24e, P23b and P21, P21 signoff |
| Clock-pin slew at TT | at most 60 ps | 42.5 ps (P26), 58.8 ps (P24e), 45.1 ps (P21) | P26 signoff, P24e signoff, P21 signoff |
| Partition static IR drop | 0.3% of the 2% | P26: 0.28%; P24e: 0.28% (VDD), 0.26% (VSS); P23b: 0.28% and 0.26%; P21: 0.53% and 0.50% | P26 signoff, P24e signoff, P23b signoff, P21 signoff |
| Partition power | | 63.8 mW (P26), 63.1 mW (P24e), 63.0 mW (P23b), 62.7 mW (P21) | P26 signoff, P24e signoff, P23b signoff, P21 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 425 to 447 flops (P26), 414 to 458 (P24e and P23b), 426 to 450 (P21) | `scan-shift-partition` on P26, P24e, P23b and P21 |
| Scan shift simulation, top | every chain returns its sequence | pass, 27 chains through the partitions, 93,330 flops (T22), 93,042 (T15 to T18) | `scan-shift-top` on T22, T18, T17, T16 and T15 |
| Scan chains | about 2,000 flops | 425 to 447 (partition, P26), 73 to 4,606 (top, 27 chains, 93,330 flops) | P26, `scan-shift-top` on T22 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL and on the netlists of P26, P23b and P21 (no `scan_out` bit unknown) | `make reset-sim`, `reset-sim-gates` on P26, P23b and P21 |
| Manufacturability rule report | zero exceptions | P26: clock-net layers 607 of 649 nets; T22: clock-net layers 776 of 913 nets; clock-net double spacing, reserved tracks, spacing, wide wires and padding 0 at both levels; T18 and T17 with P24e: 0 in the rows of that time, which had no clock-net row | `rule-report` on T22 with P26, `rule_report.py` on P26, `rule-report` on T18, T17 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition P23b: setup met, hold misses between retire-buffer slots only; P21: `scan_out[23]` -2.6 ps, hold misses at channel and scan inputs | P23b signoff, P21 signoff |
| Top setup, extracted | not negative | T22: -17.9 ps (SS, 8 endpoints, `m3_axis_tready` into `u_port3`), `scan_out` met; shift mode -2,288.4 ps (`scan_en` into the `pclk` registers, a crossing whose bound counts the pin's budget); T18: -37.3 ps, `scan_out[18]` -369.5 ps, shift -2,094.4 ps (`test_mode`) | T22 signoff, T18 signoff |
| Top hold, extracted | not negative | T22: met at SS and TT, -0.9 ps (FF, 2 endpoints, `tr_req_ready`); T18: -1.4 ps (SS, 4 endpoints), -0.7 ps (TT, 1), -8.4 ps (FF, 25) | T22 signoff, T18 signoff |
| Detailed routing, top | no violation | T22: 0 after 7 passes (1 h 18 min on 14 threads); T18: 0 after 7 passes (2 h 11 min on 8 threads); sign-off DRC: T22g passes (0 markers in 430 of 2,150 windows), T22 failed M5.AUX.3 inside the partitions (96 markers, P26's grid), T18 and T17 pass | T22, T18 and their signoffs, T22g signoff |
| Top static IR drop | 1.7% of the 2% | T22: 1.60% (VDD), 1.50% (VSS), with the bump map of the new outline; T18: 1.36% and 1.47% | T22 signoff, T18 signoff |
| IR drop of both levels | at most 2% per rail | 1.875% (VDD), 1.761% (VSS) on P26 and T22; 1.63% and 1.73% on P24e and T18 | `ir-sum` on P26 and T22, in the sign-off at 99ea461 |
| Top clocks | skew at port registers at most 46.9 ps, pin slew at TT at most 60 ps | T22: skew met at every corner, pin slew 79.2 ps (8 of 9,302 pins, at `u_tag_response_router.stage[6]`); T18: skew met, 69.5 ps (3 pins) | T22 signoff, T18 signoff |
| Clock insertion and skew, both levels | 595 ps, 100 ps | 639.1 ps, 145.6 ps (clk, SS, 93,355 sinks) on P26 and T22: 133.8 ps inside each partition, the partitions' clock pins 11.7 ps apart, the top's registers at 529.1 to 591.6 ps; 691.9 ps, 129.1 ps on P24e and T18 | `clock-tree` on T22 with P26, in the sign-off at 99ea461 |
| Flat timing, both levels | not negative | P26 and T22: setup -56.0 ps (func SS, 3,375 endpoints, `m3_axis_tready` into `u_port3`'s output register), -2,287.9 ps (shift SS, `scan_en` into `pclk` registers); hold -2.4 ps (func FF, 24 endpoints inside the partitions). P24e and T18: -387.4, -2,090.7, -15.3 ps | `flat-timing` on T22 with P26, in the sign-off at 99ea461 |
| Flat timing, partition alone | not negative | P26: setup -29.3 ps (func SS, 167 endpoints, `m_axis_tready`), hold -2.4 ps (FF); P24e: setup +5.6 ps (func SS), hold +0.7 ps (func FF), pass; P23b: setup +6.1 ps, hold -30.1 ps; P21: setup -2.7 ps, hold -17.6 ps | `flat-timing-partition` on P26, P24e, P23b and P21 |
| Top power | | 519.2 mW (T22), 513.7 mW (T18) | T22 signoff, T18 signoff |

## Closed and open

Closed in this state of the repository:
- specification, interface, design review and integration notes (`doc/`)
- Murphi models of the tag-fetch protocol and the check pipeline (`make model`)
- reference model and self-checking top-level testbench, twelve runs, all passing on the RTL; coverage in CI
- RTL of both levels at full size, frozen at commit 3cde18d; a later RTL change needs a reason from a report, a review
  or a failing test, and each change since the first freeze is listed in `runs/rtl_changes.rst`
- the repairs of the RTL: an APB read cut by a core reset (`core_reset`, 49 cut reads), the input's stall on a
  descriptor that arrives with its data (`descriptor_lag`, at least 34 GB/s on every port) and the first beat behind
  one early end (`fills`, at most 9 cycles), each run failing before its change and passing after it
- the partition's first edge out of reset: a descriptor or configuration write at that edge is taken with its own data
  (`make first-edge-partition`, 4 of 4 runs, where 2 of 4 failed before commit 91ae5c8)
- constraints by mode (`func`, `shift`) for both levels
- `NUM_CONTEXTS` = 4, the legal value that brings the partition's placed count nearest the plan's 24,000 cells
- synthesis, scan replacement, floorplan, macro and pin placement, power grid, padding and reserved tracks, and placement
  of both levels, with setup met at SS at both, and the placed-design check of the partition
- the partition through `make` to GDS and views (P21): scan chains stitched on the clock tree, macro clocks on the
  ungated register tree, each behind its own buffer, the SDC read again on the tree, hold repaired alone on the global
  route's parasitics before the detailed route (`flow/common/grt_hold.tcl`), routing to zero violations, an ECO stage
  that times the routed database on its extracted parasitics and repairs setup by threshold swaps alone
  (`flow/common/eco.tcl`, `flow/common/eco_swaps.py`), and port nets named after their ports
  (`flow/common/port_net_names.py`); its sign-off passes every check but slew on one net, hold, one output path and IR
  drop: DRC, LVS, structure, equivalence, gate-level simulation, crossings, clocks (port-register skew 25.5 ps,
  clock-pin slew 45.1 ps), power and coverage among them
- the partition's clock skew and insertion over its own registers (`clock-tree-partition` on P21: 69.6 ps and 351.3 ps
  at SS, limits 100 and 595 ps), its scan shift simulation, its gate-level reset simulation and its rule report
- the partition's grid: core straps every 2.7 um and M6 pins every 1.28 um (commit f8df7c9), macro straps every
  0.675 um and two cuts in each VIA56 (this flow); P23b's drop, 0.28% and 0.26%, meets the partition's 0.3% share
  (P19b 1.22%, P21 0.53%)
- the partition's setup at every corner (P23b signoff), with the band inputs' hold split with the top
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, flat
  timing, clock skew and insertion, the rule report (its clock-net rows on P26), layout figures, IR sum and the bump
  feed points
- the bump feed points of the new outline, generated from T20's placed database (850.554 x 243.000 um): 252 pads,
  each on an M9 strap (`bumps-check` passes on that database)
- the top's grid: M7 straps every 1.024 um and M8 straps every 5 um over the partitions, and no row on the core's edge,
  whose rails lost their vias to M5 (commits 4306c26 and 00d6662)
- the top's constraints: chain 26, which holds the `pclk` registers, is timed against `pclk` in both modes
- the top's global route after the tree: setup repaired by sizing alone and hold repaired on global-route parasitics,
  then the whole top routed globally again (`flow/tag_checker/grt_repair.tcl`)
- a usage map of the top's last global route, drawn from its guides (`flow/tag_checker/congestion_map.py`)
- the top through `make tag_checker-route` to GDS (T15): routing to zero violations in seven passes, the ECO stage and
  GDS; its recorded sign-off passes DRC, LVS, routing, placement, grid, power, structure, crossings, equivalence,
  gate-level simulation, the bench, coverage, mutants and the constraint checks
- the top's IR drop: 1.35% (VDD) and 1.46% (VSS) against its 1.7% share (T15 signoff), and 1.88% and 1.96% over both
  levels against 2% per rail (`make ir-sum` on P21 and T15)
- the top's scan shift simulation (`scan-shift-top` on T15: 27 chains through the partitions, 93,042 flops) and its
  bump feed points (`bumps-check` on T15's final database)
- stage databases kept with their own stamps, so that a stopped run resumes from its global or detailed route
- `make -j2 signoff` at commit 2ec5664: a verdict at both levels (SIGNOFF OPEN on P23b and on T16, the top on
  P23b's views), every own check measured, and SUMMARY PASS, every miss listed in `signoff/pending` with its figure
- the top's M6 strap ends in the channels: T15's 224 rule-report exceptions there are gone in T16
- the partition's timing at every corner (P24e: setup +4.7 ps at SS, hold +0.7 ps at FF), by slew and hold passes on
  the global route (`flow/common/grt_hold.tcl`) and slower-threshold swaps for the hold misses left at the ECO stage
  (`eco_hold_swaps` in `flow/common/eco.tcl`); its own checks pass: flat timing, scan shift, and skew 99.8 ps and
  insertion 385.2 ps over its registers
- the sign-off at commit f86a5e5: a verdict at both levels (SIGNOFF OPEN on P24e, SIGNOFF FAIL on T17, the top on
  P24e's views), every own check measured
- the rule report's rows of that time at both levels: 0 exceptions on T17 with P24e (`partition_vias.tcl` removes the
  vias beside the partitions)
- the sign-off at commit 99ea461: a verdict at both levels (SIGNOFF OPEN on P24e and on T18, the top on P24e's
  views), every own check measured, and SUMMARY PASS, every miss listed in `signoff/pending` with its figure
- the top's regional clock tree (commit 922c108), routed in T18: the top's registers arrive within the partitions'
  range, port-register skew met at every corner, 3 pins over the slew limit (T17: 25)
- the shift SDC's exceptions: `constrained` and `exceptions` pass on T18 (commit 10df827)

Closed by this state for the repaired design:
- both levels laid out on the RTL of 3cde18d (P26g, T22g) and each signed off by a recorded `signoff run` under
  `make -o stream_checker-route -j2 signoff`, with every own check measured
- DRC at both levels: the partition's grid draws no VIA56 whose M5 box leaves its strap (commit 634076b), and the
  metal ECO of commit d7f0faa removed the 96 such cuts from P26; T22g's deck found 0 markers in its 430 of 2,150
  windows, where T22's found 96 of M5.AUX.3, and P26g's in its 38 of 189 and in three more draws of 38 (`--only drc
  --seed 2`, `3`, `4`), whose overlap was not counted
- `scan_en` timed at sign-off in the shift mode at both levels (P26: +1,998 ps at SS; T22: met everywhere but into the
  `pclk` registers, below)
- the top's clock trunk: each partition's clock pin has its own buffer (commit eea22d6), so the trunk's nets route on
  M6 and M7 and the partitions' clock pins arrive within 12 ps of each other (T22, SS)
- the chains' return through the top's registers: `scan_out` meets its budget at every corner (T22 signoff)
- the top's drop with the bump map of the new outline: 1.60% and 1.50% against 1.7%, 1.875% and 1.761% over both
  levels against 2% (T22 signoff, `ir-sum`)

Open, each listed in `signoff/pending` with its figure unless said:
- the partition's timing (P26g, as P26): setup -29.8 ps at SS at `m_axis_tready` into the output register, through three hold
  buffers that the flow's hold repair put on the pin's net for a few short branches (`m_axis_tvalid`, `skid_count`;
  +19.6 ps at FF with them) and a chain of three buffers over 197 loads; `scan_out[21]` -4.2 ps; hold -2.4 ps at FF at
  five retire-buffer scan inputs. The top sees the same path: -17.9 ps at `m3_axis_tready` (T22g), -56.0 ps flat.
  P27, laid out again with hold repair that keeps 20 ps of setup slack, meets setup (+1.9 ps) and misses slew on
  that input's enable tree instead (above)
- the top's other misses (T22g): hold -0.9 ps at FF (`tr_req_ready`, 2 endpoints); clock-pin slew 79.2 ps at TT
  (8 pins); 2 pins over the slew limit at SS (344.0 ps)
- the shift mode's `scan_en` paths into the `pclk` registers (T22g: -2,288.4 ps at SS, 113 endpoints), as `test_mode`'s
  were on T18: they are crossings, whose bound may be at most one core period (`max_delay_ns`), and the pin's shift
  budget of 2,000 ps counts inside it. The two limits cannot both hold for a `clk`-timed pin that reaches `pclk`
  registers, so the miss is listed rather than removed by an exception
- the clock-net rule (clock nets above the leaf drivers on M5 and M6 in the partition and M6 and M7 at the top, at
  double spacing): 607 of the partition's 649 such nets (7,605 shapes on M2 to M4, 1,401 of them over 5 um from a
  pin) and 776 of the top's 913 (6,458 shapes on M2 to M5, 290 over 5 um) have wire off their two layers beyond
  0.2 um of their pins; double spacing holds at both levels (0 exceptions). The detailed router takes the lower
  layers inside and beyond the pins' gcells, which the global route's layer range does not stop. The rule report's
  clock-net rows are seen to fail on their fault case (`make rule-report-fault` on P26)
- clock insertion and skew over both levels (T22g with P26g): 639.1 ps and 145.6 ps at SS against 595 and 100 ps, of
  which 133.8 ps inside each partition (P26's own `clock-tree-partition`: 415.1 ps and 133.8 ps)
- flat timing across both levels (T22g with P26g): setup -56.0 ps (func SS), -2,287.9 ps (shift SS, `scan_en`), hold
  -2.4 ps (FF, inside the partitions)
- the cell counts: 38,536 placed cells a partition at 4 contexts against the plan's 24,000, both levels together
  420,177 against 205,000, and the top's chains hold up to 4,606 flops against 2,000
- a resident beat behind two two-beat packets in a row that both end early takes 13 cycles against 9 (`make
  early-end-pairs`)
- an ECO stage that adds cells on the routed partition: the detailed route of the changed nets stops on DRT-1231 at an
  untouched retire-buffer pin (run E1), so the stage still only swaps threshold voltages
- `make` at this commit lays out both levels again: the partition's placement stamp follows the grid mend of 634076b,
  its route stamp the leaf-net rule of 9410b5c and the hold margin of 1835f50, and the top follows its new views.
  P26g is kept by `make -o stream_checker-route`, and its stamps of the final and view stages are those of that
  run. The partition takes about 3 h with its views (P27, in a build folder of its own: placement to global route
  about 21 min, detailed route 1 h 50 min, ECO stage and views 19 min), the top
  about 2 h 30 min from synthesis to GDS (T20's synthesis and placement 20 min, T22's tree to GDS 2 h 6 min) and the
  sign-off steps about 1 h 30 min after them. No `make signoff` has run from
  an empty build folder in one go; the stage stamps let a later run resume
- weaknesses found and not mended: `flow/tag_checker/clock_balance.tcl` names the second and later cells of a delay
  chain by a label that `insert_buffer` does not keep, so those calls insert nothing (STA-0363, RSZ-3015) and each
  group gets one cell a round (section 26 of `runs/clock_tree_routing.rst`; a trial that built the whole chains left
  the latest registers 90 ps later and was not kept); `flow/common/routed_picture.tcl`'s `save_image` fails with
  GUI-0078 on this machine, so T22's picture is drawn from the GDS; the DRC windows that sign-off draws at each level
  missed P26's strap ends in the partition's own run; the Murphi model `models/tag_fetch.m` keeps one cancel register,
  without the RTL's spare, and makes the check wait until a cancel's releases are done, where the RTL waits only until
  the cancel is taken (the margin for an aliased line is one of timing, about 18 cycles); the flop `reader_first_line`
  stuck at 0 is caught by no run of the sign-off bench

## Building and testing

The project needs these tools, as installed on the build machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its slang frontend, Verilator 5, Icarus
Verilog, KLayout and, for `make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make check` | the CI test: lock, design and bench by `signoff`, mutants, coverage, the partition's flow through placement with its placed-design check, `signoff run --early` on the placed partition, the reset simulation and the fault cases of the sign-off summary |
| `make early-top` | `signoff run --early` on the top's synthesized netlist, which needs the routed partition's views |
| `make -j2 signoff` | both levels to GDS, `signoff run` in full on `stream_checker` and then `tag_checker`, the project's own checks beside them, and a summary held against `signoff/pending`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the partition's GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC and pin order in `build/handoff/` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make stream_checker-place`, `-route`, `-final`, `-views` | the partition through placement, clock tree and routing, ECO and GDS, and its views; the ECO stage only swaps threshold voltages (`ECO_ROUTING=1` adds cells and routes the changed nets again, which does not yet complete on the partition) |
| `make stream_checker-strap-ends` | outside make's chain: the metal ECO that removes each VIA56 whose M5 box leaves its strap from `build/stream_checker/routed.odb`, for a partition routed before commit 634076b (P26); then `make -o stream_checker-route stream_checker-views` finishes it again |
| `make tag_checker-place`, `make tag_checker-route` | the top through placement, and through routing and GDS, on the partition's views |
| `make tag_checker-congestion-map` | the usage map of the top's last global route, from its guides, in `build/tag_checker/reports/` |
| `make bumps`, `make bumps-check` | the bump feed points written from a top database into `signoff/tag_checker.bumps.toml`, and their check |
| `make first-edge-partition` | the partition driven alone with a transfer at the first edge after its reset |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit 20bd9dc, with an empty HOME, it passed in 33 minutes (2,005 s), slowed by a detailed route on 14
threads beside it (on commit 2867077, alone on the machine, 13 minutes), the mended partition grid's placement
included (157 supply pin pairs, 25,800 VIA56 cuts, 48 short strap ends left without one); the later commits change
the README and the run records under `runs/` only. The figures of the layout runs above come from the commits named with them, not from CI.
`build/` is a scratch folder that every run fills from the committed files. `runs/signoff.csv` is written by
`signoff run signoff/stream_checker.toml --record` and holds the figures that the `record` check compares later runs
with. `flow/tag_checker/leaf_split_trial.tcl` is a trial outside the build, read on the tree database of commit
93eae7b's top flow; `flow/common/routed_picture.tcl` drew the layout pictures under `runs/` up to P26 by hand, and
`flow/common/gds_picture.py` (`$PYTHON_EXE flow/common/gds_picture.py GDS PICTURE WIDTH HEIGHT 50,60,70`) drew T22's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `macros/` | simulation models of the kit's SRAM macros with their read behaviour |
| `tb/`, `model/` | testbench and reference model |
| `models/` | Murphi models |
| `constraints/` | SDC of both levels by mode |
| `flow/` | flow settings and scripts by level, and the shared scripts in `flow/common/` |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
| `checks/` | the project's own checks after layout and their make fragments |
| `tests/cases/` | bad inputs for the project's own checks |
