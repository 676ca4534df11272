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
| `make slice-cts`, `slice-global-route`, `slice-route` | the slice's clock tree, global route, detailed route, GDS and views |
| `make slice-abstract` | the placed slice's LEF and its slow, typical and fast Liberty views |
| `make top-synth`, `make top` | the top's netlist (slice as a black box), and the top through placement |
| `make xcheck`, `make upf-check` | four-state reset simulation of the top in Icarus, and the UPF read against the netlists |
| `signoff run signoff/slice.toml` | sign-off of the slice (`top.toml` for the top) |

Required tools: the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU make.
`FLOW_HOME` must point at OpenROAD-flow-scripts (for the ASAP7 platform)
and `PDK_ROOT` at the kits.

## Layout

![placed slice](doc/images/slice_placed.png)
![placed top](doc/images/top_placed.png)

The slice after detailed placement (`make slice-check` at commit 37139da),
109.3 x 140.4 um: the west macro column (state 0, state 1, VF RAM, bucket
RAM), the east column (state 2, state 3, link RAM), pins on the south edge.
The top after detailed placement at commit 1daea5f, 493.8 x 306.7 um: two
rows of four slices, the lower row mirrored, and the always-on spine
between them.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| reschedules per kcycle, workload | at least 2,000 | 2,000 | bench, commit 4fa9086 |
| slice reschedules per kcycle, saturated | at least 250 | 376 | bench, commit 4fa9086 |
| slice debits per kcycle | at least 1,000 | 1,000 | bench, commit 4fa9086 |
| background debits per kcycle | 1,333 offered | 1,333 | bench, commit 4fa9086 |
| slice cells | plan 26,000, limit 52,000 | 43,839 placed | `make slice-check`, commit bb307e2 |
| top cells | plan 16,000, limit 32,000 | 46,153 after synthesis, 57,197 placed | `make top`, commit 1daea5f |
| slice utilization | 53% | 53.7% | `make slice-check`, commit 37139da |
| SLVT share | at most 25% | 3.3% of slice cells placed | `make slice-check`, commit bb307e2 |
| slice setup WNS at SS, placed | at least -55 ps | -5.0 ps (TNS -7.3 ps) | `make slice-check`, commit bb307e2 |
| top setup WNS at SS, placed | at least -55 ps | +2.2 ps (TNS 0) | `make top`, commit 1daea5f |
| coverage, lines and branches | 90% | slice 98.4% and 96.9%, top 98.7% and 97.1% | `signoff --only coverage`, commit c8caa71 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 14 (commit edc802a), top 21 of 30 with the control bar met (commit 62e30c1) | `signoff --only mutants` |
| scan chains of the slice | 4, flushed | 4 chains of 1,805, 1,805, 1,805 and 1,802 flops, shift simulation passes | `make slice-scan-sim`, CI at commit 62e30c1 |
| slice after clock tree and global route | setup and hold met | setup -0.1 ps at SS, hold +15 ps at FF, no overflow | `make slice-global-route`, commit 7ad094f |
| scan chains of the top | 5, flushed with the slices' 32 | 4 chains of 1,532 and one of 90 flops, shift simulation of all 37 passes | `make top-scan-sim`, commit 82dd547 |
| top after clock tree | slices balanced with the top's flops | slices' flops within 22 ps of the top's mean at SS, setup -17.6 ps at SS, hold +12.2 ps at FF | `make top-cts top-clock-report`, commit 82dd547 |

The table of runs is `runs/README.md`, with records in `runs/records/`.

## Closed

- The locked limits equal the specification's (`signoff lock`).
- Function at both levels: `signoff run --only lock,design,bench` passes
  all ten testbench runs against the reference model
  (`model/shp_model.py`), and coverage passes at both levels.
- Placed timing at SS is within 5% of the period at both levels (slice
  -5.0 ps, top +2.2 ps).
- The early runs of both levels pass sdc, constrained and exceptions.
- The stitched slice meets its floorplan and scan targets (utilization,
  keep-outs, pin sides, macro orientation, scan flops, four chains,
  routing layers), checked by `scripts/check_floorplan.py`, which CI also
  shows failing on a rotated macro.
- Review cases R18, R19, R21 and R22 are each shown by a run that fails
  without the fix.

## Open

Nothing is signed off. Every open sign-off item is a row of
`signoff/pending`.

- The top has 46,145 cells after synthesis, within sign-off's bar of 1.5
  times the planned 32,000, and the slice is 1.7 times the planned 26,000,
  so the die is 494 x 307 um rather than near square.
- The top's mutant score (21 of 30) is under its bar.
- The slice's clock tree and global route hold timing (setup -0.1 ps at
  SS, hold +15 ps at FF, no overflow), but its detailed route had 1,696
  markers after three iterations and has not finished, so there is no GDS,
  no view from a routed slice and no whole sign-off run. The top is built
  through its clock tree on views from the slice's global route. Its global
  route does not converge, because the spine's horizontal traffic spills
  onto M6 over the slices, so it is not routed. RTL freeze is not declared.
- Icarus cannot compile four constructs of the RTL, so the four-state
  reset check runs only on the Yosys-elaborated copy.
- R20's skid-buffer variant and R23's immediate-path variant are provoked
  by no run.

Figures above come from the commits named in each row.
