# Runs

Each row is a run that decided something. Records of the longer ones are in
`records/`. Figures at SS are from `estimate_parasitics -placement` with
scan flops, 5% derates and the specification's clock uncertainty.

| Run | Commit | Command | Result | Decided |
|---|---|---|---|---|
| bench at `DIVIDERS` = 2 | before 4fa9086 | `signoff run signoff/top.toml --only lock,design,bench` | `+test=background` fails, 1,075 of 1,333 debits per kcycle | two dividers are short of the slow-queue refresh load (R19) |
| bench at `DIVIDERS` = 3 | 4fa9086 | same | 10 of 10 runs pass, figures below | `DIVIDERS` = 3 ([trial netlist](records/trial-netlist.md)) |
| slice synthesis | 1b5c4fc | `make slice-synth` | 43,195 cells, 7,205 um2 with macros, SLVT 10.9% | slice is 1.66 times the planned 26,000 cells |
| top synthesis | 1b5c4fc | `make top-synth` | 35,807 cells, 4,612 um2 | top is 2.2 times the planned 16,000 cells |
| slice placement | 1b5c4fc | `make slice-check` | WNS -331.6 ps, TNS -128.6 ns, 53.8% utilization | long paths in the input and calendar logic must be cut |
| early runs | 1b5c4fc | `signoff run ... --early` | both levels SIGNOFF PARTIAL | constraints of both levels hold to the limits before routing |
| slice placement, runs 1 to 4 | 700f6b2 to 5a3e988 | `make slice-check` | WNS -13.0, -6.3, -6.7, -9.7 ps; TNS -31.6 ps at run 4 | list head staged with its recheck bit, debit pipe token loop cut, `repair_timing` at placement ([record](records/slice-placement-timing.md)) |
| bench after merging the slice timing RTL and the new directed cases | 1f2efa6 | `signoff run signoff/top.toml --only lock,design,bench` | `+test=directed` fails: four queues at the end of a walker backlog pop one tick after their window | every backlog pop left one cycle later; the calendar now issues the head's link read as the walk starts (d5794e1, 4e0dd18), and the run passes ([record](records/slice-placement-timing.md)) |
| slice placement, runs 5 and 6 | d5794e1, 4e0dd18 | `make slice-check` | WNS -9.7 and -4.1 ps, TNS -34.4 ps at run 6 | the calendar fix keeps the 5% mark |
| top placement, first flow | af70330 | `make top` | WNS -195.0 ps, TNS -86.2 ns, 684 endpoints | group buckets and pop merge loops must be cut ([record](records/top-placement.md)) |
| top placement | a4cbf7d | `make top` | WNS -150.9 ps, TNS -2.9 ns, 46 endpoints, all in the pop merge's pick loop | die 486.4 x 303.5 um follows from the 108 um slice; the pick loop still misses |
| four-state reset check | ce9bda5, b2287e6 | `make xcheck` | at ce9bda5 Icarus could not compile four constructs of the top RTL; at b2287e6 the RTL as written and the elaborated copy pass, and a copy without the reset of the debit steer's `ready` fails with 446 unknown values | the top RTL avoids those constructs, `make rtl-equiv` proves the four rewritten modules equal to commit af02815, and the miss `xcheck` is removed ([record](records/xcheck.md)) |
| top synthesis after the rewrite for Icarus | b2287e6 | `make top-synth` | 46,218 cells and 6,040.6 um2 against 46,153 and 6,049.9 at af02815, the same 6,226 flops by name | the register structure is unchanged, and ABC maps the reordered logic of the pop merge and group buckets 65 cells larger and 9.3 um2 smaller |
| UPF read | 4499895 | `make upf-check` | both UPF files read, every clamp named once | UPF of both domains for the hand-off |
| slice back end trial | 56c7509 to cee7eda | `make slice-scan-sim slice-global-route slice-detail-route` on the placement of 1b5c4fc | chains stitched, shift simulation passes; tree and repair -10.9 ps, global route without overflow -31.9 ps; detailed route stopped after 2 iterations with 2,600 markers | route signals on M2 to M5 and give the register files their own clock buffers ([record](records/slice-route.md)) |
| directed run after the merge pipeline | 890bfd5 | `signoff run signoff/top.toml --only bench` | `+test=directed` fails again, four queues one tick late | the model now charges held-list appends and refreshes against the 16 emission slots (e7f2f5b), and the run passes ([record](records/verification.md)) |
| coverage | c8caa71 | `signoff ... --only coverage` | slice 98.4% lines, 96.9% branches; top 98.7% and 97.1% | coverage joins CI |
| slice mutants | edc802a on RTL 890bfd5 | `signoff run signoff/slice.toml --only mutants` | 27 of 30, 14 of 20 | mutants join CI |
| top placement | 8e79481 to 1daea5f | `make top` | WNS +2.2 ps, TNS 0 at SS after detailed placement; cells 4,853 to 6,050 um2, die 493.8 x 306.7 um | the pick loop selects among 280 compares registered a cycle early; the placement region was dropped (GPL-0304) ([record](records/top-placement.md)) |
| CI on a clean checkout | 62e30c1 | `.ci/run` | 9 of 9 steps pass in 27 min with other runs on the machine; slice mutants 2 of 2 bars, top mutants 21 of 30 (open), coverage passes at both levels | the tally now expects nine steps |
| gate-level simulation, slice | af02815, then 515725c | `signoff run signoff/slice.toml --only gatesim` | 0 of 10 runs pass from seed 1 and all ones (regulator watch at cycle 0), then 10 of 10 from every start on `1_synth.v` | no output is judged before the first reset has acted ([record](records/verification.md)) |
| gate-level simulation, both levels | f8915a1 | `signoff run signoff/slice.toml --only gatesim`, and the same for `top.toml` with the slice views of global route | 10 of 10 runs pass from every start on the synthesized netlist of each level | only the final netlists are missing |
| top mutants | d84fd7f, 3dc162d | `signoff run signoff/top.toml --only mutants -j 4` | 23 of 30, then 24 of 30; control 16 of 20 both times, 1,159 s | stimulus in every slice; the survivors left show no port difference ([record](records/verification.md)) |
| R20 and R23 variants | 0f252f5 | `signoff run signoff/top.toml --only bench` and faulty copies | R23's immediate-path fault fails `+test=power`; R20's skid buffer holds a debit at the command and both faults pass | R23 closed, R20's skid term cannot be told apart at the ports |
| slice detailed route on the closed placement | 7ad094f, run again at 626707a | `make slice-detail-route` (8 threads) | 14,246, 2,227, 1,696, 34, 2, 2 and 0 markers in seven iterations, 68.8 min, 17.0 GB; extracted setup +10.0 ps at SS, hold +7.9 ps at FF | the slice routes clean on M2 to M5 ([record](records/slice-route.md)) |
| first whole slice sign-off | 66365da | `signoff run signoff/slice.toml -j 6` | 24 checks pass; structure, parasitics, power, ir and shift hold fail | scan port buffers renamed in the final stage, configuration bits allowed ([record](records/slice-signoff.md)) |
| slice routing ECO for shift hold | 9d68cb9 | `make slice-eco` | 3 hold buffers; the router reassigned every net, 995,812 markers at 60% of its first iteration, stopped | the final stage reads the detailed route, shift hold stays open ([record](records/slice-route.md)) |
| second whole slice sign-off | 36f4054 | `signoff run signoff/slice.toml -j 6` | SIGNOFF OPEN under the present list: shift hold -13.4 ps, drop 0.72% against 0.5%, no recorded run | the slice's open items ([record](records/slice-signoff.md)) |
| slice views from its global route | 1968607 | `make slice-views-global-route` | clock tree path 177.2 to 213.0 ps at SS, 111.4 to 132.8 ps at FF | the top reads them (`TOP_SLICE_VIEWS`) until the routed slice's views exist ([record](records/top-route.md)) |
| top placement on those views | 1968607 | `make top` | WNS +1.8 ps, TNS 0 at SS with ideal clocks | placement holds on views with the slice's tree |
| top scan stitch and shift | fc20fe8, 82dd547 | `make top-scan-stitch top-scan-sim top-scan-sim-cut` | 4 core_clk chains of 1,532 flops, 1 fab_clk chain of 90, the 32 slice chains joined to their ports; all 37 chains shift through the slices' stitched netlists in 39 min, and a cut chain fails with 129 mismatches | top chains stitched ([record](records/top-route.md)) |
| top clock tree, runs 1 to 3 | 94b7e25 to 82dd547 | `make top-cts` | run 1 met -826 ps at the slices' scan_enable pins and was stopped; run 2 repaired setup to -0.8 ps and stopped at the utilization limit (RSZ-0025); run 3: six delay buffers balance the top's flops with the slices' (core_clk 534 to 578 ps at SS, slices within 22 ps), 5,695 hold buffers, setup -17.6 ps at SS, hold +12.2 ps at FF | a branch of its own for the slice clock gates and delay buffers ahead of the top's tree ([record](records/top-route.md)) |
| sign-off on the clock-tree database | e38a7cf | `signoff run signoff/top.toml -D top_stage=9_cts --only ...` | SIGNOFF FAIL: size, equiv, rtl, crossings, placement, macros and antenna pass under their pending rows; structure finds ahb_htrans[0] unread | top:size row removed; the layout checks wait for the routed top |
| top global route | 82dd547, 3e5e85b | `make top-global-route`, `make top-congestion` | stopped at extra iteration 9 of 50 after 52 min; two rip-up rounds leave 859,964 overflow, 90% of it over the slice rows (M6 max 62 horizontal) | the spine's horizontal traffic spills onto M6 over the slices; no detailed route ([record](records/top-route.md)) |
| CI on a clean checkout | 2f24fcc | `.ci/run` | 10 of 10 steps pass in about 20 min with other runs on the machine; top mutants 23 of 30 on the rewritten RTL (open), xcheck passes | the four-state check runs in CI |
| top mutants after the pair-order stimulus | 7749e46 | `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 4` | 24 of 30 (1 proved equivalent), control 16 of 20, 1,188 s; survivor 29 caught in `+test=directed` | the merge order of slice 1 against slices 2 to 7 is checked at the ports, the bar of 26 is still missed ([record](records/verification.md)) |
| CI on a clean checkout | 836a9f5 | `.ci/run` | 10 of 10 steps pass in about 21 min; top mutants 24 of 30 (open), bench 14 of 14 items | the pair-order stimulus holds in CI |
| pair-order stimulus written once, bench allowing for the merge wait | bffc4b8, e61dcaf | `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 4` and the same for the slice | `+test=directed` 81,809 cycles (from 180,179), ten runs 22.8 to 25.2 s of simulation; top 24 of 30 (1 proved equivalent), control 16 of 20; slice 27 of 30, control 16 of 20; variants with the pairs 55 to 68 ticks apart failed on two bench faults before e61dcaf and pass after it | the six top survivors change nothing at the ports that the specification fixes, argued from the RTL and not proved ([record](records/verification.md)) |
| whole slice sign-off with the present bench | 2fceefa | `signoff run signoff/slice.toml -j 6` | SIGNOFF OPEN in 36 min: 25 checks pass, gatesim 20 of 20 on the final netlist; shift hold -13.4 ps and drop 0.72% stay open, no recorded run | the bench change of e61dcaf holds on the final slice ([record](records/slice-signoff.md)) |
| top, second pass, runs A to E | 17c6350 to ce109a9 | `make top-global-route` from the floorplan (A), the tree (B, D) or placement (C), and the global route (E), each in its own build folder | 54 um spine; overflow after two rounds 11,351 (A), 15,393 (C), 7,717 (D), and 1,497 after 20 rounds (E); hold buffers 4,946 to 2,305 with the HB cells; slice 7 clocked 52.7 ps late in A, within 4.5 ps with the gates beside the pins; run E's repair after the route stalled for over 90 min | the top reaches global route with little overflow but has no routed database ([record](records/top-route.md)) |
| top scan shift on the 54 um spine | 17c6350 | `make top-scan-sim` | all 37 chains flush (4 of 1,532, 1 of 90, the slices' 32) | chains restitched on the new placement |
| CI on a clean checkout | 98c589e | `.ci/run` | 10 of 10 steps pass in about 25 min with the top's runs on the machine | the merged bench holds in CI |
| top global route, run F | 2638dcf | `make top-global-route` from run E's tree, and probes of the routed repair | slew repair on placement parasitics, clock nets on M4 to M7 (core_clk's pin is on M7); 1,058 overflow after 2 rounds in 2.2 min (run E: 1,497 after 20 in 30.9 min, and its repair ended in GRT-0232 after 2 h 20 min); setup -73.7 ps at SS, hold -27.3 ps at FF; repair on routed parasitics crashed (signal 11) or stopped (GRT-0183) | the top's global route is a stage of its own, with no repair after routing ([record](records/top-route.md)) |
| top detailed route, run F | 2638dcf | `make top-detail-route` (8 threads) | 33,593, 10,323, 10,035, 2,048, 1,292, 1,217, 1,051, 1,022, 901, 836, 735, 639, 599, 509 and 505 markers in 15 iterations, most on M4, the bus ports' layer; not finished when the work stopped | the bus ports two tracks apart block the router at the spine's ends |
| bus ports three tracks apart, run G | 2638dcf and the two floorplan lines in the record | global route of both placed tops with 2 rounds, then `make top-cts` | placed overflow 732 to 498, east edge 332 to 111, but placed HPWL 24% longer; after the tree setup -1.1 ps at SS, hold +15.0 ps at FF, 1,923 hold buffers; global route 768 overflow, wire length +21%, setup -101.0 ps, hold -32.0 ps, 1,187 slew and capacitance violators | main keeps run F's floorplan until the longer placement is understood ([record](records/top-route.md)) |
| CI on a clean checkout | bfb4179 | `.ci/run` | 10 of 10 steps pass with the top's detailed route on the machine | the top's new stage and targets hold in CI |
| top detailed route, run F bounded | 4e0f4a7 | `make top-gds` (detailed route at 8 threads, 11 iterations) | 33,593 to 735 markers in 3 h 8 min, 698 of them within 25 um of the bus ports at the west and east edges, 237 against a supply net; extracted setup -134.3 ps at SS (TNS -21.3 ns), hold -42.3 ps at FF, 467 slew violators | the top has a routed database, GDS and views; the bus ports and the always-on grid at the edge block the last markers ([record](records/top-route.md)) |
| global route in the resistance-aware mode, run H | 4e0f4a7 and one line in the record | `make top-global-route top-detail-route` in a build folder of its own, route stopped after 2 iterations | overflow 1,054, setup -62.4 ps at SS and hold -18.6 ps at FF on the routes; 34,978 and 11,111 markers after iterations 0 and 1 | better timing at global route, no fewer markers; not on main |
| repair on the routed top, probes | 4e0f4a7 | `repair_timing` on the routed database with its SPEF, and on the global routes | signal 11 at the first resize (`GlobalRouter::addDirtyNet`), GRT-0183 on a repair net with the clock rules taken off, no first pass in 19 min with `-sequence "sizeup,swap"` | `make top-eco` not run; the final stage reads the detailed route |
| shift constraints for scan_enable | this commit | `signoff run signoff/top.toml --early build/top/1_synth.v` | constrained, exceptions and sdc pass with `scan_enable` referred to a virtual tester clock; the 10 ns max delay of 6e3f7a7 had failed sdc against the 1 ns limit | the shift SDC needs no exception beyond 1 ns ([record](records/top-route.md)) |
| slice rebuilt: half-pitch straps, enable hold in the flow | f59af8d | `make slice-route`, `signoff run signoff/slice.toml -j 4` | routed with no marker after 5 iterations in 30.4 min; 24 checks pass; drop 0.34% (was 0.72%), shift hold +36.6 ps (was -13.4 ps); func setup -3.1 ps at 1 endpoint and 6 slews 0.7 ps over the limit | the grid and the enable's hold are closed; the repairs need a margin over global-route parasitics ([record](records/slice-signoff.md)) |
| slice with repair margins | this commit's slice flow, in a build folder of its own | `make slice-route`, `signoff run signoff/slice.toml -j 4 --record` | setup +13.3 ps at SS after the final stage, no router marker; SIGNOFF PASS, 27 checks | the slice is signed off; its figures are recorded in `runs/signoff.csv` ([record](records/slice-signoff.md)) |
| top floorplans at global route, old and with the pin margin | b4e3188 | `make top-global-route THREADS=3 TOP_SLICE_VIEWS=...` in two build folders | overflow 1,065 and 962, of which 529 and 92 within 10 um of the west and east edges | the core stands back from the bus pins ([record](records/top-route.md)) |
| top run J to detailed route | b4e3188, 50bfaf1 | `make top-global-route top-detail-route` (12 threads) | overflow 890; markers 35,753, 10,154, 8,775, 397 after iterations 0 to 3 and 329 after 10, in 1 h 27 min; 272 of them in one corner of the east bus pocket | the pins no longer cause the markers; one hotspot is left ([record](records/top-route.md)) |
| routing ECO on the top, probes | f30b005 | `make top-eco`, and probes with a given move sequence | `repair_design` put in 171 buffers on 145 nets; `repair_timing -setup` then crashed with signal 11 in `RepairSetup::setupMoveSequence`, with the default sequence, with `vt_swap,sizeup,swap` and with the slices held by `set_dont_touch` | the top is not repaired after routing ([record](records/top-route.md)) |
| routing ECO on the top, sizing and pin swaps without threshold-voltage swaps | 8b981a9 | `make top-eco` | setup -220.9 to -21.7 ps and hold -57.2 to +15.0 ps on the extracted routes (339 resized, 998 hold buffers), 3,887 nets to reroute; detailed route stopped in its first iteration | the ECO's repairs run on the routed top; its route is still to be run ([record](records/top-route.md)) |
| CI on a clean checkout | 565ae81 | `.ci/run` with an empty HOME | 10 of 10 steps pass in about 14 min | the shift SDC, slice grid and flow changes hold in CI |
| top run K to detailed route, on the signed-off slice | 45a5049 | `make top-route` (12 threads in detailed route) | bus pockets at 40% of their rows and the switched grid back from the north and south pins: overflow 763 (east edge 0, was 262), setup -124.7 ps at SS and hold -5.6 ps at FF on the routes; markers 33,304, 8,613, 8,061 after iterations 0 to 2, none after 10, in 56 min | both of run J's hotspots are gone; the top routes clean ([record](records/top-route.md)) |
| routing ECO on run K, twice | 45a5049, bd6ca64 | `make top-route` | 22 input ports buffered, setup -166.9 to -5.6 ps and hold -28.5 to +15.0 ps on the extracted routes; detailed route stopped with signal 11 in its first iteration both times (1,869 and then 5,626 nets rerouted; 6,123 connectivity breaks the second time) | the final stage reads the clean detailed route; the ECO's route is open ([record](records/top-route.md)) |
| slice sign-off in main's build | bd6ca64 | `signoff run signoff/slice.toml -j 3` | SIGNOFF PASS, 28 checks; setup +13.3 ps, hold +10.6 ps, 62.4 mW | the slice under run K is the signed-off one |
| whole top sign-off of run K | adb9fa2 | `signoff run signoff/top.toml -j 12` | 21 checks pass, routing, drc, lvs, clocks and levels among them (each failed only on its stale pending row); open: setup -166.9 ps, hold -28.2 ps, 430 slews and 21 unbuffered input ports, mutants 24 of 30, record | the routed top is clean in layout and clock; its timing and electrical repair after routing are left ([record](records/top-route.md)) |
| top sign-off with the new pending rows, in part | c5905f6 | `signoff run signoff/top.toml --only routing,lvs,clocks,levels,electrical,slack,record -j 12` | routing, lvs, clocks and levels pass; slack, electrical and record open as listed (SIGNOFF PARTIAL) | the pending rows match run K |
| CI on a clean checkout | c5905f6 | `.ci/run` with an empty HOME | 10 of 10 steps pass | this pass's flow and sign-off changes hold in CI |
| routing ECO routing every net again (run L) | 9f91063 | `make top-eco top-route` (12 threads in the ECO) | repairs as in run K (22 ports buffered, 174 slew buffers, 349 resized, 306 hold buffers), then a new global route (overflow 753) and detailed route: 33,486, 8,642, 7,600, 493 markers after iterations 0 to 3, none after 8, in 51 min; final stage setup -80.6 ps at SS, hold +3.1 ps | the ECO routes clean; its repair estimate (-5.6 ps) did not hold after the reroute ([record](records/top-route.md)) |
| bench run for mutant 25 | 07b8714 | `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 3` | `+test=fabreset` (core_clk at 4 ns) catches survivor 25: 25 of 30, control 16 of 20, coverage as before; the RTL fails the same run with core_clk at 6 or 8 ns | top mutants one short of the bar; a reset-handshake weakness at slow core clocks is listed ([record](records/verification.md)) |
| whole top sign-off of run L | cdf41af | `signoff run signoff/top.toml -j 12` | SIGNOFF OPEN, 26 checks pass; open: setup -80.6 ps (310 endpoints), hold -3.1 ps at FF (7 endpoints), 73 slews at SS and one capacitance at FF, mutants 25 of 30, record; power 119.3 mW, drop 1.20% | every failure is on a pending row; the top is not signed off ([record](records/top-route.md)) |
| threshold-voltage swaps, first database | 66edfd9 | `make top-vt top-route`, `signoff run signoff/top.toml -j 12` | 1,618 cells to SLVT and 34 slowed, setup +5.6 ps in the flow; sign-off FAIL on routing (29,428 Min_Area markers on M2 among others) and lvs, since extraction in the same session had rewritten the wires before the database was written | extraction goes into a session of its own ([record](records/top-route.md)) |
| threshold-voltage swaps (run M) | 9236ae9 | `make top-vt top-route`, `signoff run signoff/top.toml -j 12`, `make flat-timing` | same swaps, every wire kept; SIGNOFF OPEN with 27 checks passing, slack among them; open: 74 slews at SS and one capacitance at FF, mutants 25 of 30, record; flat timing setup -15.4 ps at SS on the debit inputs | the top meets timing in sign-off; electrical and mutants stay open ([record](records/top-route.md)) |
| CI on a clean checkout | bcb2c1c, 3bf6add | `.ci/run` with an empty HOME | 10 of 10 steps pass both times, with the new bench run and the ECO and swap stages in the flow | this pass's bench, flow and sign-off changes hold in CI |
| flat timing against the top's own registers | 82cc978 | `make flat-timing` on run M's final netlists, in a build folder of its own | core_clk's mean over the top's registers 529.5 ps at SS (555.4 ps over all); setup +5.6 ps at SS and hold +0.7 ps at FF at every mode, equal to sign-off's; FLAT TIMING PASS | the flat-timing row leaves `signoff/pending` ([record](records/top-route.md)) |
| electrical stage, first rule (run N) | working tree before f6ac523 (rule not kept) | `make top-electrical top-route`, `signoff run signoff/top.toml --only electrical,slack,clocks -j 3` | 39 port nets routed on M6 and M7 by their own guides, 45 nets buffered, old wires kept; detailed route clean after 7 iterations in 28 min; sign-off slews 74 to 11 at SS (7 at TT and FF), capacitance, slack and clocks pass; port registers +30.3 ps | the port nets clear; buffers halfway along the spine's two-pin nets do not ([record](records/top-route.md)) |
| electrical stage, two-pin nets guided (run O) | 8671e7e | `make top-electrical top-route` | first try stopped with DRT-1231 on an untouched scan-enable pin; with every wire destroyed, 100 nets guided and 26 buffered, clean after 10 iterations in 58 min; flow's report 23 slews at SS and setup -25.3 ps | the stage does not converge while it reroutes the whole top; the final stage reads the swap stage again ([record](records/top-route.md)) |
| top run P: clock leaf swap in the swap stage, whole sign-off | 23c3653 | `make top-route top-clock-report`, `signoff run signoff/top.toml -j 12`, `make flat-timing` | SIGNOFF OPEN, 27 checks pass (slack, clocks, drc, lvs, routing, power 119.4 mW, ir 1.20% among them); open: 74 slews at SS and one capacitance at FF, mutants 25 of 30, record; port registers +30.3 ps at SS; FLAT TIMING PASS | the top's best database; electrical and mutants stay open ([record](records/top-route.md)) |
| CI on a clean checkout | ebf1d6d | `.ci/run` with an empty HOME | 10 of 10 steps pass | the electrical stage, the swap stage's clock leaf and the flat-timing change hold in CI; later commits change documents and pending text only |
| electrical stage, old wires kept (run Q) | working tree before 9751def (its keep mode) | `make top-electrical` with `TOP_ELECTRICAL_WIRES` = keep | first try stopped with DRT-1231 on u_pop_merge.fifo\[594\]_reg/SE as in run O; second try, that net routed afresh: 7,360, 1,016, 558 and 67 markers after iterations 0 to 3, then 44 min at 30% of the guide-tile iteration in one worker; stopped | keeping the wires does not converge ([record](records/top-route.md), tenth pass) |
| electrical stage, other nets held (run R) | working tree before 9751def (its hold mode) | `make top-electrical` with `TOP_ELECTRICAL_WIRES` = hold | 54,322 nets held as special wiring, 4,738 released near the repair; 28,960, 13,659 and 13,361 markers after iterations 0 to 2, 70% of them in the spine; stopped | with the neighbours fixed the spine cannot be routed; the final stage reads the swap stage; the ports go to the spine's edges at the next floorplan |
| electrical stage, run N's rule from a commit (run S) | fd32ce6, a1373e8 | `make top-electrical top-route top-clock-report`, `signoff run signoff/top.toml -j 12` (stopped after slack) | 83 nets listed, 39 ports guided, 45 buffered, old wires kept; clean after 6 iterations in 19 min; flow's report 11 slews at SS, capacitance passing, setup +5.9 ps, hold +0.9 ps; sign-off: structure, equiv and gatesim fail on 8 buffers whose input the stage left undriven, electrical 11/7/7 slews | drivers over the limit were passed to `insert_buffer` as loads; fixed at 860e275 ([record](records/top-route.md), tenth pass) |
| top run T: electrical stage with drivers left out, whole sign-off | 860e275 | `make top-route top-clock-report`, `signoff run signoff/top.toml -j 12`, `make flat-timing` | 83 nets listed, 39 guided, 45 buffered; clean after 5 iterations in 19 min; SIGNOFF OPEN in 32 min, 27 checks pass (structure, equiv, gatesim, slack +5.9 / +0.9 ps, clocks, drc, lvs, power 119.4 mW, ir 1.20%); open: 10 slews at SS (6 TT, 4 FF), capacitance passing, mutants 25 of 30, record; flat timing passes | the final stage reads the electrical stage; the slews left need the ports moved at the next floorplan ([record](records/top-route.md), tenth pass) |
| CI on a clean checkout | 6a9abf4 | `.ci/run` with an empty HOME | 10 of 10 steps pass | the electrical stage's modes and the final stage's new input hold in CI; the next commit adds only this row |
| electrical stage, resizing and moving in both passes (run U) | working tree before d3c98c7 | `make top-electrical` | first pass: 27 port drivers resized, 9 port loads moved, 45 nets buffered, 116 nets routed again, clean after 7 iterations in 23 min; on its extraction setup -43.6 ps at SS (two pop-merge nets detoured, 127 and 117 ps of wire) and 31 pins within 5% of the slew limit; second pass clean in 25 min, its database lost (script edited while it ran) | the first pass keeps run T's rule; only the second resizes and moves ([record](records/top-route.md), eleventh pass) |
| top run V: two electrical passes, whole sign-off | d3c98c7 | `make top-electrical top-route top-clock-report`, `signoff run signoff/top.toml -j 12`, `make flat-timing` | first pass equal to run T's; second: 20 nets listed, 11 buffered, 10 guided, 8 drivers to BUFx12f, 2 port loads moved, clean after 6 iterations in 25 min; SIGNOFF OPEN in 46 min, 28 checks pass with electrical (worst slew 304.5 ps at SS), slack +5.7 / +0.6 ps, clocks, drc, lvs, power 119.4 mW, ir 1.20%; open: mutants 25 of 30, record; flat timing passes | the top's electrical check closes; the final stage reads the second pass ([record](records/top-route.md), eleventh pass) |
| CI on a clean checkout | 568ec29, a07318f | `.ci/run` with an empty HOME | 10 of 10 steps pass in about 15 min, both times | the two-pass electrical stage and run V's records hold in CI; the next commit adds only this entry |
| CI on a clean checkout | 0b7e68f | `.ci/run` with an empty HOME, on a replaced machine with an empty build folder | 10 of 10 steps pass in 15 min (slice function 224 s, top function 652 s with mutants open as listed) | the parallel `make signoff` and the flat timing's new prerequisites leave CI as it was |
| `make signoff` from a clean checkout | 0b7e68f | `make signoff` in a fresh clone with an empty build folder and HOME | 386 min: slice SIGNOFF PASS (27 checks, record 19 of 19 equal); top stages repeat runs L and V marker for marker, top SIGNOFF OPEN (27 pass, open mutants 25 of 30 and record), setup +5.747 / hold +0.616 ps, 119.4 mW, drop 1.20%; flat timing, clock report, scan shift, xcheck, rtl-equiv and upf-check pass; outline unchanged | every result rebuilds from committed files; the whole target needs about 6.5 h ([record](records/make-signoff.md)) |
| power-down simulation on early netlists | d6bc946, 6c0b45e | `make powerdown-sim` and `make powerdown-sim-bad` with `POWERDOWN_TOP_NETLIST=build/top/1_synth.v POWERDOWN_SLICE_NETLIST=build/slice/8_scan_stitch.v` | POWERDOWN SIM PASS in 573 s and, from an empty folder, 635 s (about 180 s of it compiling; 2,714 cycles, the bench passes, none of 6,226 flops and 692 output bits unknown); the copy with slice 0's `dbt_credit` clamp held open fails in 231 s on `u_debit_steer.credit[0]_reg` at cycle 399 in `WAKE`. With every flop starting unknown, a run on both synthesized netlists stopped at cycle 562 in `ON` on `u_pop_merge.arrival[0]_reg`, which loads the slice's pop queue and due in every cycle, before the slice has sent a pop | the cell models start every flop at a random value; the run on the final netlists is still to come |
| bench runs for three slice rules | c6f08e7, 762dfc6 on the RTL of 4e1a7a7 | `signoff run signoff/slice.toml --only design,bench` (and `top.toml`) | `+test=busy` and `+test=ordering` fail at the slice, `+test=busy_ordering` at the top: no pop of a queue debited every 1 to 6 cycles, 892 debits taken of 988 offered, an indirect write and read overtake a queued debit (34,000 and 0 read), a released held pop 23 ticks late | the RTL is mended for all three ([record](records/slice-rules.md)) |
| bench after the slice mend | e46cc42, 2e26bb5 | same | every run passes at both levels (`busy` intake 992 of 1,000 cycles); the three pending rows are removed | RTL freeze moves to c4be766 |
| mutants after the slice mend | 2e26bb5 | `signoff run ... --only lock,design,bench,coverage,mutants -j 3` | slice 27 of 30 and control 16 of 20 (pass); top 25 of 30 with the same survivors 4, 8, 9, 16 and 20, control 15 of 20 (control survivor 92 is in the new same-cycle recheck logic) | the top's mutant row stays open |
| switched grid at the slices' whole load | e46cc42 to ec106cd | `make top-grid top-ir-estimate` with grid variants | `VDD_SW` 2.18% on run J's grid with 28.2 mW a slice, 1.26% with M7 at 2.7 um, M8 2.0 um and M9 3.2 um wide | the grid of ec106cd ([record](records/top-route.md), twelfth pass) |
| slice layout of the mended RTL | 21837df, c36a1f3 | `make slice-route` | global route +15.4 ps after repair; detailed route 0 markers after 7 iterations on 12 threads (about 53 min); extracted setup -20.0 ps at SS on one path into `u_pop_out.immediate_recheck_reg`, +22.9 ps after 17 cells took SLVT twins in the new swap stage, hold +7.7 ps at FF; hand-off views byte-identical before and after the swaps | the final stage reads the swap stage |
| slice sign-off of the mended RTL | c36a1f3, then e8eb688's retimed entry | `signoff run signoff/slice.toml --record -j 3` | first run: 26 pass, `rtl` fails with 77 registers unmatched, all fed by the debit pipeline's tick pipeline `op_tick` (the same check passes on the RTL of 4e1a7a7 with the same flop names); with `op_tick*` listed as retimed, SIGNOFF PASS with 27 checks in 67 min: setup +22.9 ps at SS, hold +10.6 ps at FF, 62.5 mW, drop 0.34%, mutants 27 of 30 and 16 of 20 | the slice of the current RTL is signed off; its figures are in `signoff.csv` |
| top on the mended slice, first stages | c36a1f3 to 70b0807 | `make top-route` | grid stage stopped on PSM-0069 until the VSS bridges were paired by centre; global route 756 overflow, setup -102.2 ps and hold -34.2 ps on its parasitics; three tries at an ECO from the global route stopped on EST-0104 or stalled in `repair_design`; the first detailed route now stops after two iterations (34,358 markers after the first, 36 min) | the ECO reads that route ([record](records/top-route.md), thirteenth pass) |
| CI on a clean checkout | 830c6cb | `.ci/run` with an empty HOME, beside the top's detailed route on 12 threads | 10 of 10 steps pass in 22.7 min | the new runs, the directed run's pairs and the retimed entry hold in CI |
| power-down simulation on the slice's final netlist | 830c6cb | `make powerdown-sim POWERDOWN_TOP_NETLIST=build/top/1_synth.v POWERDOWN_SLICE_NETLIST=build/slice/12_final.v` | POWERDOWN SIM PASS in 690 s (105 s compiling), one power-down with the slice outputs forced, two power-ups | the top's final netlist is still to come |
| flush sweep of the slice RTL | 8493505 | `make flush-probe`, `make flush-probe-mended` | FLUSH PROBE FAIL, 10 of 140 cases pop their queue twice (a pop in the cycle before the first flush cycle, the scanner on its queue); the scanner's mend on a copy of the RTL passes all 140 | listed as a miss; the laid-out slice keeps its RTL |
| clock branch of the late port registers | ab3c7a9 | `make top-clock-report` on the detailed route's extraction, then the same with SLVT twins tried in one session | 41 port registers over 33 ps at SS (worst +42.4 ps), all under `clkbuf_4_13_0`; with 3_6_0, 4_13_0 and 6_52_0 swapped +26.7 ps | the swap stage swaps those three buffers, not run M's leaf ([record](records/top-route.md), fourteenth pass) |
| run W: top on the mended slice, ECO to GDS | 70b0807, ab3c7a9 | `make top-route` | ECO route 0 markers after 8 iterations (1 h 45 min); swaps -77.2 to -19.8 ps on the stale reference, 1,553 cells SLVT; electrical 92 then 19 slow nets, routed clean; final setup +2.1 ps at SS, hold +2.5 ps at FF; port registers +22.6 ps | the top's new final database |
| run W power-down simulation | ab3c7a9 | recipes of `make powerdown-sim` and `make powerdown-sim-bad` | POWERDOWN SIM PASS in 690 s (6,226 flops, 692 output bits); the held-open clamp fails on `u_debit_steer.credit[0]_reg` | the target is met on the final netlists |
| bench cases for the flush and the staged heads | 4350bab, aa98ce9, on the RTL of c4be766 and of ffa81f2 | `signoff run signoff/slice.toml --only lock,design,bench` (and `top.toml`) | on the RTL of c4be766 `+test=power` pops a slice's queue 0 a second time at the drain and `+test=directed` sends queues behind a staged head 8 to 11 ticks late, at both levels; on the RTL of ffa81f2 every run passes (15 items at the slice, 16 at the top) and `make flush-probe` passes 140 of 140 | RTL freeze moves to ffa81f2, the `flush-probe` row leaves `signoff/pending` ([record](records/slice-rules.md)) |
| top mutants on the RTL of ffa81f2 | aa98ce9 | `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 3` | 25 of 30 with the same survivors 4, 8, 9, 16 and 20, control 16 of 20, 1,466 s | the top's mutant row stays open |
| slice layout of the RTL of ffa81f2 | 2d82d78 | `make slice-route` | global route +13.5 ps after repair; detailed route 17,176, 3,087, 2,721, 125, 18, 4, 4 and 0 markers in 43 min at 12 threads; swap stage found nothing to mend, setup +21.2 ps at SS, hold +6.8 ps at FF; LEF unchanged, Liberty views changed | the top is laid out again on the new views (run X) |
| slice sign-off of the RTL of ffa81f2 | 2d82d78 | `signoff run signoff/slice.toml --record -j 3` | SIGNOFF PASS, 27 checks in 72 min: setup +21.2 ps at SS, hold +6.8 ps at FF, shift hold +34.3 ps at SS, 62.5 mW, drop 0.34%, gatesim 24 of 24, mutants 27 of 30 and 16 of 20 | the slice of the current RTL is signed off; its figures are in `signoff.csv` |
| power-down simulation on the new slice | 2d82d78 | recipe of `make powerdown-sim` with `POWERDOWN_TOP_NETLIST=build/top/1_synth.v` and the slice's `12_final.v` | POWERDOWN SIM PASS in 659 s (98 s compiling) | the top's final netlist of run X is still to come |
| run X: top on the slice of ffa81f2, first stages | 2d82d78 | `make top-route` | placement and tree as run W's (after the tree setup -2.0 ps at SS, hold +14.8 ps at FF; port registers within +17.5 ps of the mean on placement wires); global route 631 overflow (run W 756), setup -103.4 ps and hold -13.3 ps at FF on its parasitics; first detailed route 33,596 and 8,152 markers; ECO: 136 slew buffers, 512 cells resized, 403 hold buffers, every net routed again to 0 markers (14 iterations, 1 h 50 min of detailed route at 12 threads, 2 h 6 min for the stage); swap stage -98.7 to +1.0 ps at SS with 1,546 cells to SLVT, hold +2.8 ps at FF | the electrical passes, final stage and sign-off follow; the run was stopped as its first electrical pass began |
| CI on a clean checkout | 6fc65fb | `.ci/run` with an empty HOME, beside run X's detailed route on 12 threads | 10 of 10 steps pass in 21.5 min (slice function 360 s, top function 872 s with mutants open as listed) | the mended RTL, the new bench cases and the flush target's removal hold in CI; the next commit adds only this row |
| run X: electrical passes and final stage | 0beedbe | `make top-route` from the swap stage's database | first pass 68 slow nets and one driver over its capacitance, 36 port nets guided, 33 buffered, clean after 6 iterations in 53 min; second pass 16, 9 guided, 7 buffered, 9 port drivers to BUFx12f, clean after 6 iterations in 54.5 min; final setup +1.5 ps at SS, hold +2.2 ps at FF, 1,809 SLVT cells of 58,006 | the top's new final database ([record](records/top-route.md), fifteenth pass) |
| run X: whole top sign-off and own checks | 0beedbe | `signoff run signoff/top.toml -j 10`, `make top-clock-report flat-timing powerdown-sim outline`, `make powerdown-sim-bad`, recipe of `make top-scan-sim` | SIGNOFF OPEN in about 86 min, 28 checks pass (slack +1.5 / +2.2 ps, electrical, clocks, routing, drc, lvs, gatesim 24 of 24, power 252.2 mW, ir 1.18%); open: mutants 25 of 30 (same survivors), record; port registers within 19.3 ps at SS; FLAT TIMING PASS (into slices +47.0 ps setup at SS, +24.0 ps hold at FF); POWERDOWN SIM PASS in 616 s and the held-open clamp fails; 37 scan chains shift; outline slice 90.450 x 180.36 um, die 417.042 x 416.88 um | the top of the RTL of ffa81f2 is laid out and open on mutants and record alone ([record](records/top-route.md), fifteenth pass) |
| CI on a clean checkout | 96570b9 | `.ci/run` with an empty HOME | 10 of 10 steps pass in 19.2 min | run X's records, README and pending text hold in CI; the later commits change only the README, the design review and this table |
| CI on a clean checkout | 38beb43 | `.ci/run` with an empty HOME | 10 of 10 steps pass in 18.5 min | the flat-timing report fix holds in CI; the next commit adds only this row |
