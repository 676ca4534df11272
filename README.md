# Lockyer-SHP

Lockyer-SHP is the transmit token-bucket shaper array of a 2x400G SmartNIC.
Every transmitted frame is charged to its queue's, its VF's and its
group's bucket, and the queue returns to the transmit scheduler as a pop
once it may send again. The block serves 4,096 queues in eight slices
(`shp_slice`, 512 queues each, on the switched `VDD_SW`) under an always-on
top (`shp_top`, on `VDD_AON`), in ASAP7 at 900 MHz. Each slice holds six
fakeregfile_128x64 and one fakeregfile_32x46, 56 macros in all. The slice
is a hardened block of the top.

The specification is in `doc/`: `specification.rst`, `interface.rst`
(ports, registers, entry formats), `integration.rst` (hand-off and power
intent) and the review table `design_review.rst`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, called by `.ci/run` |
| `make slice-check` | slice from RTL through placement and scan stitching, then the floorplan check |
| `make slice-scan-sim` | shift simulation of the four stitched slice chains |
| `make slice-cts`, `slice-global-route`, `slice-route` | the slice's clock tree, global route, detailed route, threshold-voltage swaps on paths under 5 ps of setup, final stage, GDS and hand-off views (`build/slice/views/`) |
| `make slice-eco` | routing ECO of the slice for shift-mode hold, last run at commit 9d68cb9, where its reroute did not converge and was stopped; the final stage does not use it, since the flow's hold repair of the scan enable closes shift hold (slice route and slice sign-off records) |
| `make slice-abstract` | the placed slice's LEF and its slow, typical and fast Liberty views |
| `make top-synth`, `make top` | the top's netlist (slice as a black box), and the top through placement |
| `make top-cts`, `top-global-route`, `top-detail-route`, `top-route` | the top's clock tree, global route, detailed route, final stage, GDS and views |
| `make top-congestion-picture` | congestion map of the top's global route |
| `make top-ir-estimate` | static drop of the grid stage's database on `VDD_SW` and `VSS` with each slice at a given load (`TOP_IR_ESTIMATE_SLICE_MW`) |
| `make top-eco` | routing ECO of the top: port buffers, slew, setup and hold repair on the global routes' parasitics, then every net routed (the top's own detailed route, `make top-detail-route`, is no longer on the way to the final stage) |
| `make top-vt` | threshold-voltage swaps on the routed ECO database for setup and hold, and SLVT clock buffers on the branch of the late port registers, with no new wire; the electrical stage reads it |
| `make top-electrical` | slew and capacitance repair on the swap database in two passes: the ports' two-pin nets routed again on M6 and M7, other nets buffered, the other wires kept (`TOP_ELECTRICAL_GUIDED` and `TOP_ELECTRICAL_WIRES` choose other rules); the second pass reads the first's extracted routes and also resizes weak buffers driving slow nets or output ports and moves input ports' load buffers to the row nearest the port; the final stage reads the second pass |
| `make xcheck`, `make upf-check` | four-state reset simulation of the top in Icarus, and the UPF read against the netlists |
| `make powerdown-sim`, `make powerdown-sim-bad` | power-down simulation of the final netlists in Icarus with every slice output forced unknown, and the same with one output clamp held open, which must fail |
| `make flush-probe` | slice-level sweep of a pop against the first flush cycle (one pop of each queue per run of debits); the scanner's mend as a patch, `tests/flush/scan_pending.patch`, is kept and applies at commit af3958a (`make flush-probe-mended` there) |
| `make rtl-equiv` | proof that the top modules rewritten for Icarus equal their RTL at commit af02815 |
| `signoff run signoff/slice.toml` | sign-off of the slice (`top.toml` for the top) |
| `make flat-timing` | timing across the hierarchy in OpenSTA, both final netlists and SPEFs, one corner a session |
| `make outline` | the near-square outline derived from the measured areas of both levels |
| `make doc-images` | the layout pictures below, from the final stages' own |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's own checks |

Required tools: the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU make.
`FLOW_HOME` must point at OpenROAD-flow-scripts (for the ASAP7 platform)
and `PDK_ROOT` at the kits.

## Layout

![routed slice](doc/images/slice_routed.png)
![routed top](doc/images/top_routed.png)

The routed slice (`make slice-route` at commit 2d82d78, the RTL of
ffa81f2, which signs off), 109.728 x 140.4 um: the west macro column (state 0, state 1, VF RAM, bucket
RAM), the east column (state 2, state 3, link RAM), pins on the south
edge, signals on M2 to M5. The top's picture is run X's
(`make top-route` at commit 0beedbe), 493.344 x 336.96 um, built on that
slice and the current switched grid: two rows of
four slices, the lower row mirrored, and the always-on spine between
them, signals on M2 to M7, the core 5.184 um back from the west and east
edges for the bus pins, the bus pockets at 40% of their rows, and the
switched grid 5.184 um back from the north and south pins. Both
pictures are written by the final stages (`flow/common/final_picture.tcl`,
`make doc-images`).

## RTL freeze

The RTL is frozen at commit ffa81f2, the last commit that changed `rtl/`.
Its changes after the earlier freeze at b2287e6 are in the slice alone and
each answers a testbench case that failed before it. At c4be766: a queue
that kept receiving debits was never popped (`+test=busy`), a released
held pop waited behind every ready immediate pop, and a configuration
request overtook debits waiting in the slice's input FIFO
(`+test=ordering`, `+test=busy_ordering` at the top). At ffa81f2: the
flush scanner popped again a queue sent in the cycle before the first
flush cycle (`+test=power`, `make flush-probe`), and a staged head whose
queue took a debit every cycle held every pop behind it
(`+test=directed`). See the [record](runs/records/slice-rules.md).
The slice's ports are unchanged, and so is the top's RTL. From here on an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| reschedules per kcycle, workload | at least 2,000 | 2,000 | bench, commit 4fa9086 |
| slice reschedules per kcycle, saturated | at least 250 | 376 | bench, commit 4fa9086 |
| slice debits per kcycle | at least 1,000 | 1,000 | bench, commit 4fa9086 |
| background debits per kcycle | 1,333 offered | 1,333 | bench, commit 4fa9086 |
| slice cells | plan 26,000, limit 52,000 | 43,476 after synthesis, 47,196 in the final layout | `signoff run signoff/slice.toml --record`, commit 2d82d78 |
| top cells | plan 16,000, limit 32,000 | 46,218 after synthesis (commit b2287e6; sign-off's size check counts 46,210 at 0beedbe and passes, its help allowing 1.5 times the limits' 32,000), 57,197 placed (commit 1daea5f) | `make top-synth`, `make top`, `signoff run signoff/top.toml` |
| slice utilization | 53% | 53.7% | `make slice-check`, commit 37139da |
| SLVT share | at most 25% | 3.3% of slice cells placed | `make slice-check`, commit bb307e2 |
| slice setup WNS at SS, placed | at least -55 ps | -5.0 ps (TNS -7.3 ps) | `make slice-check`, commit bb307e2 |
| top setup WNS at SS, placed | at least -55 ps | +2.2 ps (TNS 0) | `make top`, commit 1daea5f |
| coverage, lines and branches | 90% | slice 98.6% and 97.3%, top 98.8% and 97.5% | `signoff --only coverage`, commits 2d82d78 and 061f7d1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 16 (commit 2d82d78), top 25 of 30 with the control bar met at 16 of 20 (commit 061f7d1; at aa98ce9 the same survivors, control 16 of 20) | `signoff --only mutants` |
| scan chains of the slice | 4, flushed | 4 chains of 1,805, 1,805, 1,805 and 1,802 flops, shift simulation passes | `make slice-scan-sim`, CI at commit 62e30c1 |
| slice after clock tree and global route | setup and hold met | setup -0.1 ps at SS, hold +15 ps at FF, no overflow | `make slice-global-route`, commit 7ad094f |
| scan chains of the top | 5, flushed with the slices' 32 | 4 chains of 1,532 and one of 90 flops, shift simulation of all 37 passes | `make top-scan-sim`, commit 82dd547; its recipe on run X's stitched netlist at 0beedbe passes as well |
| slice, routed and extracted | setup and hold met in every mode | SIGNOFF PASS with 27 checks: setup +21.2 ps at SS and hold +6.8 ps at FF in both modes, shift hold +34.3 ps at SS; no router marker, drc and lvs clean, gatesim 24 of 24 on the final netlist | `signoff run signoff/slice.toml --record -j 3`, commit 2d82d78 (72 min beside the top's layout stages) |
| slice clock tree | port registers within 33 ps of the mean, slew at most 60 ps | latency 212.2 ps at SS, skew 21.5 ps, port skew 12.7 ps, slew 15.6 ps | same run |
| slice power and drop | drop at most 0.5% | 62.5 mW at TT (45.9 mW in the register files: 34.2 mW of their Liberty and the 11.7 mW of the estimates), drop 0.34% | same run |
| slice rules: a busy queue is popped, a released held pop leaves ahead of later dues, configuration waits for earlier debits | runs pass against the model | `+test=busy` and `+test=ordering` (slice), `+test=busy_ordering` (top) pass; on the RTL of 4e1a7a7 they failed (no pop of a queue debited every 1 to 6 cycles, 892 of 988 debits taken, 34,000 read where 50,000 was written) | `signoff --only design,bench`, commits e46cc42 and 2e26bb5 ([record](runs/records/slice-rules.md)) |
| every accepted debit returned in exactly one pop, across a flush | one pop a queue | met: `make flush-probe` passes all 140 cases, and `+test=power` meets queue 0 of every slice at 32 spacings around the drain; at commit 8493505 (RTL of c4be766) 10 of 140 cases popped their queue twice, and the new power-downs fail there | `make flush-probe`, `signoff --only lock,design,bench`, commit aa98ce9 ([record](runs/records/slice-rules.md)) |
| pops behind a staged head whose queue takes a debit every cycle | within `LATENCY_TICKS` of the model | met: `+test=directed` passes at both levels; on the RTL of c4be766 queues behind the immediate head left about 8 ticks late and those behind the list head about 11 | `signoff --only lock,design,bench`, commit aa98ce9 ([record](runs/records/slice-rules.md)) |
| top static drop with each slice's own load | at most 1.9% on `VDD_SW`, `VDD_AON` and `VSS` | sign-off's `ir` with 28.3 mW a slice: `VDD_SW` 1.18%, `VDD_AON` 1.13%, `VSS` 1.11% (run X, as run W); the grid stage's estimate had `VDD_SW` 1.27% (2.18% on run V's grid) | `signoff run signoff/top.toml -j 10` at commit 0beedbe, `make top-ir-estimate` at ec106cd and 830c6cb |
| top after clock tree (earlier runs) | slices balanced with the top's flops | slice pins within 4.5 ps of each other, their flops within 20 ps of the top's mean at SS (run C); setup -2.3 ps at SS, hold +14.7 ps at FF, 2,305 hold buffers (run E) | `make top-cts top-clock-report`, commit ce109a9 |
| top global route | no overflow | 763 after 2 rounds, none at the east edge; setup -124.7 ps at SS and hold -5.6 ps at FF on the routes (run K) | `make top-route`, commit 45a5049 |
| top detailed route | no marker | none, after 10 iterations in 56 min at 12 threads (run K) | `make top-route`, commit 45a5049 |
| top routing ECO | no marker | none, after 8 iterations; global route overflow 753; 62.5 min in all at 12 threads (run L) | `make top-eco`, commit 9f91063 |
| top routing ECO, run X | no marker | none, after 14 iterations of the route of every net (1 h 50 min at 12 threads); global route overflow 631 | `make top-route`, commits 2d82d78 to 0beedbe |
| top, extracted (flow's own report), run X | setup and hold met | setup +1.5 ps at SS, hold +2.2 ps at FF (final stage) | `make top-route`, commit 0beedbe |
| top, routed and extracted, run X | setup and hold met in every mode | SIGNOFF OPEN, 28 checks pass, slack among them (setup +1.5 ps at SS, hold +2.2 ps at FF, met in both modes at SS, TT and FF), electrical, clocks, routing, drc, lvs, gatesim, power 252.2 mW, ir 1.18%; open: mutants 25 of 30 and the record (about 86 min at 10 cores, beside the own checks) | `signoff run signoff/top.toml -j 10`, commit 0beedbe |
| top clock tree, routed, run X | port registers within 33 ps of the mean | core_clk skew 44.6 ps at SS (41.9 ps at FF), port registers within 19.3 ps of the mean at SS and 18.9 ps at FF, slices' flops within 29.0 ps of the top's mean | `make top-clock-report`, commit 0beedbe |
| top electrical repair after routing, run X | no slew or capacitance violator | met in sign-off in both modes at SS, TT and FF; first pass 68 slow nets and one driver over its capacitance (36 port nets guided, 33 buffered), second pass 16 (9 guided, 7 buffered, 9 port drivers to BUFx12f) | `make top-route`, commit 0beedbe |
| top, extracted (flow's own report), run V on the earlier slice and grid | setup and hold met | setup +5.7 ps at SS, hold +0.6 ps (run V, final stage; run T +5.9 and +0.9 ps, runs M and P +5.6 and +3.5 ps, run L -80.6 and +3.1 ps, run K -166.9 and -28.5 ps) | `make top-route`, commits d3c98c7, 860e275, 9236ae9 and 23c3653 |
| top, routed and extracted, run V on the earlier slice and grid | setup and hold met in every mode | SIGNOFF OPEN, 28 checks pass, slack among them (setup +5.7 ps at SS and hold +0.6 ps at FF, met in both modes at SS, TT and FF), electrical, drc, lvs, power 119.4 mW, ir 1.20%; open: mutants 25 of 30 and the record (run V; run T 10 slew violators at SS, run P 74 and one capacitance) | `signoff run signoff/top.toml -j 12`, run V at commit d3c98c7 (runs T, M and P at 860e275, 9236ae9 and 23c3653) |
| top clock tree, routed, run V | port registers within 33 ps of the mean | core_clk skew 64.7 ps at SS (51.6 ps at FF), port registers up to +30.4 ps from the mean at SS and +24.1 ps at FF, slices' flops within 18.3 ps of the top's mean (run V; run T +30.2 ps and 17.9 ps, run P +30.3 ps and 17.1 ps, run M +34.5 ps at SS) | `make top-clock-report`, commits d3c98c7, 860e275 and 23c3653 |
| top electrical repair after routing, run V | no slew or capacitance violator | met: sign-off finds no slew or capacitance violator in either mode at SS, TT and FF, worst slew 304.5 ps at SS against 320 ps (run V: second pass on the first's extracted routes, 11 nets buffered, 10 port nets guided, 8 port drivers resized, 2 port loads moved); run T with one pass 10 slews at SS, run P before it 74 and one capacitance; guiding every two-pin net did not converge (runs O, Q and R) | `make top-electrical`, commits d3c98c7, 8671e7e, 9751def and 860e275 |
| power-down simulation of the final netlists | no flop of the top and no block output unknown while every slice output is forced unknown, then shaped traffic after power-up | POWERDOWN SIM PASS on the final netlists of run X and of the slice of 2d82d78 in 616 s: 6,226 flops and 692 output bits checked at 3,898 clock edges, one power-down, two power-ups, and the bench passes. The copy of the top's netlist with slice 0's `dbt_credit` clamp held open fails on `u_debit_steer.credit[0]_reg` | `make powerdown-sim` and `make powerdown-sim-bad`, commit 0beedbe |

The table of runs is `runs/README.md`, with records in `runs/records/`.

## Closed

The figures of this README come from run X (layout `make top-route`
at commits 2d82d78 to 0beedbe, sign-off and own checks at 0beedbe) and
the commits it names. At this commit:

- The locked limits equal the specification's (`signoff lock`).
- Function at both levels: `signoff run --only lock,design,bench` passes
  all twelve testbench runs of each level against the reference model
  (`model/shp_model.py`), and coverage passes at both levels.
- The slice keeps three rules that its RTL broke before commit c4be766:
  a queue that keeps receiving debits is popped within the model's
  window, a released held pop leaves ahead of pops due after its release,
  and a configuration request waits for the debits that reached the slice
  before it. Each has a testbench run that failed before the change and
  passes after it ([record](runs/records/slice-rules.md)).
- The slice also keeps the two rules that the RTL of c4be766 broke: a
  queue sent in the cycle before the first flush cycle is not popped
  again by the flush scanner, and the pops behind a staged head leave in
  due order however often its queue is debited. `make flush-probe`,
  `+test=power` and `+test=directed` fail on the RTL of c4be766 and pass
  on that of ffa81f2 ([record](runs/records/slice-rules.md)).
- The slice of this RTL is signed off: `signoff run signoff/slice.toml
  --record -j 3` on the layout of commit 2d82d78 (`make slice-route`)
  says SIGNOFF PASS with 27 checks, and its figures stand in
  `runs/signoff.csv`. The detailed route ended with no marker after 8
  iterations in 43 min at 12 threads, and the swap stage found no path
  to mend (setup +21.2 ps at SS, hold +6.8 ps at FF). The LEF is byte
  for byte that of the earlier slice; the Liberty views' arcs are not,
  so the top was laid out again on them (run X). The rtl check lists the debit pipeline's tick pipeline as
  retimed (`signoff/slice.toml`), since it no longer pairs those flops by
  name.
- The top's power grid carries the slices' whole load. The top's
  sign-off counts each slice at 28.3 mW, its cells' workload power plus
  the register-file estimates, where it counted the estimates alone, and
  the switched grid now has M7 at half pitch, M8 at 2.0 um and M9 at
  3.2 um, which takes the estimated drop on `VDD_SW` from 2.18% to 1.27%
  (top route record, twelfth pass). Sign-off's own `ir` on run X gives
  1.18% on `VDD_SW`, 1.13% on `VDD_AON` and 1.11% on `VSS`.
- The top of this RTL and grid on the slice of the RTL of ffa81f2 (run
  X) is routed to GDS with that slice merged: the routing ECO's route of
  every net ended with no marker after 14 iterations, both electrical
  passes routed clean, and the final stage reports setup +1.5 ps at SS
  and hold +2.2 ps at FF. Its whole sign-off run (`signoff run
  signoff/top.toml -j 10` at commit 0beedbe, about 86 min) ends SIGNOFF
  OPEN on mutants and record alone: slack (setup +1.5 ps at SS, hold +2.2
  ps at FF), electrical, clocks, routing, drc, lvs, gatesim (24 of 24 on
  the final netlist), ir, power (252.2 mW), levels and the rest pass (top
  route record, fifteenth pass). Its clock report puts the port
  registers within 19.3 ps of core_clk's mean at SS and 18.9 ps at FF,
  and the slices' flops within 29.0 ps of the top's mean. `make
  flat-timing` on run X's final netlists and SPEFs and the slice's
  passes at every corner and mode (FLAT TIMING PASS) with setup +1.5 ps
  at SS and hold +2.2 ps at FF over the whole flat design, the slices'
  flops included; paths into the slices keep +47.0 ps of setup at SS
  and +24.0 ps of hold at FF, paths out of them +275.0 ps and +28.6 ps.
- The power-down simulation passes on run X's final netlist with the
  slice's of 2d82d78 (`make powerdown-sim`, 616 s), and fails on a copy
  with one output clamp held open (`make powerdown-sim-bad`).
- The stitched slice meets its floorplan and scan targets, checked by
  `scripts/check_floorplan.py`, which CI also shows failing on a rotated
  macro. The slice's four chains and the top's 37 (its own five and the
  slices' 32 through it) flush in the shift simulations, and a cut chain
  fails them.
- The shift mode's constraints need no exception beyond the
  specification's 1 ns: `scan_enable` is referred to a virtual tester
  clock at core_clk's mean arrival, and the sdc, exceptions and
  constrained checks pass (CI's early run and the whole run).
- The top's scan port buffers and their nets carry the bit index plainly
  (`scan_in_3_buffer`), so a SPEF read back matches them.
- Review cases R18, R19, R21, R22 and R23 are each shown by a run that
  fails without the fix.
- The testbench passes on the slice's final netlist from random starts
  and from all ones (`gatesim`, 24 of 24 items, in the slice's sign-off
  run at 2d82d78), and on the top's final netlist of run X (`gatesim`,
  24 of 24 items, in the top's sign-off run, with the slice of 2d82d78).
- The four-state reset check of the top passes in Icarus on the RTL as
  written and on its Yosys-elaborated copy (`make xcheck`, in CI), and
  fails on a copy with a register left without reset.

Closed on run V, the top built at commit d3c98c7 on the slice of the RTL
of b2287e6 and on the earlier grid. Run X repeats its layout and sign-off
items on the current slice and grid (above); `make signoff` from a clean
checkout has not been repeated:

- `make signoff` from a clean checkout of commit 0b7e68f (empty build
  folder and HOME) rebuilt both levels to GDS and ran both sign-off runs
  and the own checks in 386 min: the slice SIGNOFF PASS with its record
  (19 of 19 figures equal), the top SIGNOFF OPEN on mutants and record
  alone with run V's figures, flat timing, clock report, scan shift
  simulations, xcheck, rtl-equiv and upf-check passing, and the outline
  as before ([record](runs/records/make-signoff.md)).
- The slice of the RTL of b2287e6 was signed off on the flow of commit
  155f9c7 (SIGNOFF PASS, 27 checks). The grid's M5 straps at half pitch
  took the drop from 0.72% to 0.34%, the enable's hold repair in the flow
  took shift hold from -13.4 to +36.3 ps, and the repairs' margins (15 ps
  of setup, 10% of slew) closed the last 3.1 ps of setup and 0.7 ps of
  slew (slice sign-off record). The slice is routed to GDS with hand-off
  views (LEF, Liberty at SS, TT and FF each written in a session of its
  own, SPEF, netlist).
- The top is routed to GDS (routed slice merged) with LEF, Liberty at SS,
  TT and FF each in a session of its own, SPEF and netlist. Its whole
  sign-off run (run V at commit d3c98c7, on the signed-off slice, 46 min
  at 12 cores, as run T's at 860e275 before it) ends SIGNOFF OPEN: slack, electrical, routing, drc, lvs, clocks,
  levels, lock, size, placement, design, structure, bench, grid, macros,
  equiv, coverage, crossings, parasitics, corners, gatesim on the final
  netlist, power, ir, exceptions, constrained, sdc, rtl and goals pass,
  and mutants and record are open on their rows of `signoff/pending`.
- The top's electrical check passes (run V): no pin over the slew limit
  and no driver over its capacitance in either mode at SS, TT and FF, the
  worst slew 304.5 ps at SS against 320 ps. The electrical stage runs
  twice. The first pass, run T's rule, routes the ports' two-pin nets
  again on M6 and M7 by guides of their own and buffers other slow nets
  midway. The second reads the first's extracted routes and mends what
  they left: it buffered the six spine nets whose buffer halves had
  detoured, resized eight port drivers from BUFx2 to BUFx12f and moved the
  loads of two input ports into the spine's top row under their ports.
  Both keep every other wire. Resizing and moving in the first pass as
  well (run U) rerouted 116 nets and cost 49 ps of setup, so only the
  second pass does it (top route record, eleventh pass).
- The top meets setup and hold in sign-off in both modes at SS, TT and FF
  (runs M, P, T and V). The threshold-voltage stage (`make top-vt`, commit 9236ae9)
  gives the 1,618 LVT and RVT cells on run L's failing paths SLVT twins
  with the same footprint, so no wire changes, and 34 cells on failing
  hold paths slower ones. Setup went from -80.6 to +5.6 ps at SS in the
  flow's report; the final netlist has 1,923 SLVT cells of 58,102 (3.3%).
- The routing ECO routes the top clean (run L, commit 9f91063). After
  its repairs on the extracted routes it destroys every signal and clock
  wire and routes the design again, since the incremental reroute's
  guides missed pins of untouched nets and its detailed route stopped
  with signal 11. It buffers every input port that meets logic (the
  check of unbuffered ports now passes), takes setup from -166.9 to -80.6
  ps and hold at SS from -28.2 ps to met, and slews at SS from 430 pins
  to 73 (top route record, seventh pass).
- The top routes clean: run K's detailed route (commit 45a5049, on the
  signed-off slice) ends with no marker after 10 iterations in 56 min. The
  bus pockets' flops now leave 60% of their rows to the inverters and
  buffers beside them (273 of run J's 329 markers lay in the packed east
  pocket), and the switched grid stands back from the north and south
  pins (38 markers there in run J).
- Flat timing agrees with sign-off. `make flat-timing` on run V's final
  netlists and SPEFs (and on runs M, P and T before it) passes at every corner
  and mode with setup +5.7 ps at SS and hold +0.6 ps at FF, sign-off's own
  figures; paths into the slices keep +104.1 ps of
  setup at SS and +25.5 ps of hold at FF, paths out of them +261.6 ps and
  +22.9 ps (run T: +103.4, +25.7, +255.8 and +22.6 ps). Its port budgets now
  count from core_clk's mean arrival at the top's own registers, which is
  how sign-off takes the mean with the slices as hardened blocks (529.5 ps
  at SS in both); over the slices' flops as well the mean was 555.4 ps, and
  the debit inputs failed by 15.4 ps (top route record, ninth pass).
- `make flat-timing` sorts the drivers without parasitics: those on nets
  that nothing reads are counted, and a driver of a timed net fails the
  judge. A SPEF with one register output's net taken out was seen to
  fail with one such driver (run J's netlists, func TT).
- The top's bus pins no longer cause router markers: with the core 5.184
  um back from the west and east edges, none of the 329 left lies at a
  bus pin (735 before, 698 of them at the pins), and the spine's VSS now
  joins the slice rows' on M9 at 96 straps, where before it met them only
  through one M5 strap (top route record, fifth pass).
- The top's clock tree balances the slices' flops within 18.3 ps of the
  top's mean and its port registers within 30.4 ps at SS (target 33 ps),
  checked by `make top-clock-report` on run V (17.9 and 30.2 ps on run T). The one port register that
  run M had at +34.5 ps came within the target once its leaf buffer took
  its SLVT twin in the swap stage (top route record, ninth pass).
- The outline is derived from the measured areas (`make outline`). With
  the spine kept at the 54 um that its wiring needs, the signed-off slice
  (commit 2d82d78) and run X's top give a slice of 90.450 x 180.36 um
  (16,314 um2) and a die of 417.042 x 416.88 um (173,856 um2), with
  11.502 um channels.

## Open

The slice is signed off; the top is not (SIGNOFF OPEN on mutants and
record, run X). Every open sign-off item is a row of `signoff/pending`.

- `make signoff` has not been run whole from a clean checkout since
  commit 0b7e68f (386 min). Runs W and X were built stage by stage over
  two sessions each from the same build folder, and run X's routing ECO
  took 2 h 6 min at 12 threads (run L: 62.5 min), so a whole run would
  now take longer than that, not measured.
- Run X has setup +1.5 ps at SS and hold +2.2 ps at FF in sign-off,
  little to spare. In flat timing the paths into the slices keep +47.0
  ps of setup at SS on the slice of 2d82d78, where run W kept +76.8 ps on
  the slice of c36a1f3. The worst now runs from `u_power_ctrl.live_reg`
  through the input clamps' enable tree (about 640 ps, slews up to 168
  ps) and, inside slice 0, through an input buffer and three hold
  buffers to `config_data[17]_reg` (top route record, fifteenth pass);
  the new slice has 1,910 hold buffers where the earlier had 1,719. The
  enable changes only at power transitions, but no exception is taken. The electrical stage's second pass is its last: a
  rebuild whose routes leave a slew over the limit after it needs another
  pass or its own fix. The layouts are on the trial outline, not yet on
  the derived one.
- The top's mutant score (25 of 30 at commits 061f7d1 and aa98ce9, and
  in run X's whole run at 0beedbe, the same survivors) is under its bar
  of 26. The check's proofs
  keep a 20 s CPU limit whatever the configuration's `patience` (a run at
  16 gave the same score). Survivor 25 of an earlier draw is caught by
  `+test=fabreset`, which runs core_clk at 4 ns, slower than fab_clk. The
  five survivors change nothing at the ports that the specification fixes
  (two move a pop or the end of `DRAIN` by a few cycles), so no better
  test reaches the bar with this draw. The reasons are argued from the
  RTL in the verification record, and none is proved.
- The power-down simulation's flops start from random values: with every
  flop starting unknown, the pop merge's `arrival` registers of the top
  went unknown at the first power-up, since they load the slice's pop
  data, which has no reset, whatever `pop_valid` says. The slices keep
  their inner state through the simulated power-down; only their outputs
  are forced unknown.
- The power run's sweep of queue 0 against the drain finds the second
  pop of the RTL of c4be766 at 2 or 3 cycles before the drain, near one
  end of its range: a change of the top's drain latency by more than
  about 5 cycles against the slice's pop latency would move it out of the
  sweep. The flush sweep covers the immediate and list paths at the
  slice, the power run the immediate path alone. Of the other reads of
  the pending and recheck vectors, none was found to need the scanner's
  correction; that rests on reasoning from the RTL, not on a run.
- A held pop's due is the tick at which the list engine takes its list,
  which can be some cycles after its group became eligible, and the
  testbench does not check held dues. The model calls port 0's debit of
  a cycle before port 1's, which the slices do not guarantee.
- The fab_clk half's handshake reset holds only while core_clk is faster
  than about two fab_clk cycles: `+test=fabreset` fails on the RTL with
  core_clk at 6 or 8 ns (probes, not kept as runs), against Interface,
  Reset of one domain. The specified periods are not affected, and no
  RTL change has been made for it.
- The testbench drives no back-to-back AHB transfers, offers no debit
  during a fabric reset and reaches no scrub round (verification record).
- The pop merge pair-order stimulus writes its 686 queues once (commit
  bffc4b8). Variants with the pairs closer than one wait failed on two
  faults of the bench, fixed at e61dcaf. The run that first failed that
  way was not kept, and its own difference (pops of slice 1 carrying six
  debits, up to 40 ticks after the window of a model record of one) has
  not been reproduced or explained.
- The top has 46,218 cells after synthesis against the planned 16,000, and
  the slice 43,476 (commit 2d82d78) against the planned 26,000.
- R20's skid-buffer variant is provoked by `+test=power`, but the skid
  buffer part of its fix cannot be told apart at the ports.
- `make signoff` exits 0 whatever the verdicts, since `signoff run`
  returns 0 on SIGNOFF OPEN: read the SIGNOFF lines of its log.
- The top's global-route stage (`flow/top/global_route.tcl`) is a script
  of its own, and the slice keeps the shared one, since a change there
  would rebuild the routed slice. The two share their first lines. The
  routing ECO cannot start from the global route: its repairs on the
  global routes' parasitics stopped on EST-0104 or stalled in
  `repair_design` (top route record, thirteenth pass).

Figures above come from the commits named in each row. The page was
last brought up to date at the slice's layout and sign-off of commit
2d82d78 (RTL of ffa81f2), the bench runs of aa98ce9, and the top's
layout (run X, `make top-route` at 2d82d78 to 0beedbe), sign-off run,
clock report, flat timing, power-down simulation and outline at 0beedbe,
with `make signoff` at 0b7e68f.
