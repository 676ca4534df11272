# Lockyer-SHP

Lockyer-SHP is the transmit token-bucket shaper array of a 2x400G SmartNIC.
Every transmitted frame is charged to its queue's, its VF's and its
group's bucket, and the queue returns to the transmit scheduler as a pop
once it may send again. The block serves 4,096 queues in eight slices
(`shp_slice`, 512 queues each, on the switched `VDD_SW`) under an always-on
top (`shp_top`, on `VDD_AON`), in ASAP7 at 900 MHz. Each slice holds six
fakeregfile_128x64 and one fakeregfile_32x46, 56 macros in all.

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, and the review table `design_review.rst`).

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, called by `.ci/run` |
| `make slice-check` | slice from RTL through detailed placement, then the floorplan check |
| `make slice-abstract` | the slice's LEF and its slow, typical and fast Liberty views |
| `make top-synth` | the top's netlist, with the slice as a black box |
| `signoff run signoff/slice.toml` | sign-off of the slice (`top.toml` for the top) |

Required tools: the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU make.
`FLOW_HOME` must point at OpenROAD-flow-scripts (for the ASAP7 platform)
and `PDK_ROOT` at the kits.

## Layout

![placed slice](doc/images/slice_placed.png)

The slice after detailed placement (`make slice-check` at commit 37139da), 109.3 x 140.4 um: the west macro
column (state 0, state 1, VF RAM, bucket RAM) and the east column (state 2,
state 3, link RAM), pins on the south edge.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| reschedules per kcycle, workload | at least 2,000 | 2,000 | bench, commit 4fa9086 |
| slice reschedules per kcycle, saturated | at least 250 | 376 | bench, commit 4fa9086 |
| slice debits per kcycle | at least 1,000 | 1,000 | bench, commit 4fa9086 |
| background debits per kcycle | 1,333 offered | 1,333 | bench, commit 4fa9086 |
| slice cells | plan 26,000, limit 52,000 | 43,419 after synthesis, 43,629 placed | `make slice-check`, commit 37139da |
| top cells | plan 16,000, limit 32,000 | 35,807 after synthesis | `make top-synth`, commit 1b5c4fc |
| slice utilization | 53% | 53.7% | `make slice-check`, commit 37139da |
| SLVT share | at most 25% | 3.4% of slice cells placed | `make slice-check`, commit 37139da |
| slice setup WNS at SS, placed | at least -55 ps | -6.7 ps (TNS -56 ps) | `make slice-check`, commit 37139da |
| top setup WNS at SS, placed | at least -55 ps | not placed | |

The table of runs is `runs/README.md`.

## Closed

- Placed slice timing at SS is within 5% of the period (WNS -6.7 ps).
- The locked limits equal the specification's (`signoff lock`).
- Function at both levels: `signoff run --only lock,design,bench` passes
  all ten testbench runs, checked against the reference model
  (`model/shp_model.py`).
- The early runs of both levels pass sdc, constrained and exceptions.
- The placed slice meets its floorplan targets (utilization, keep-outs,
  pin sides, macro orientation, scan flops, routing layers), checked by
  `scripts/check_floorplan.py`, which CI also shows failing on a rotated
  macro.

## Open

Nothing is signed off. Every open sign-off item is a row of
`signoff/pending`.

- The top has not been placed.
- The scan chains are not stitched, so the chains check of the floorplan
  script is a listed miss.
- Mutants and coverage have not been run.
- Clock trees, routing, GDS, the views for integration and the whole
  sign-off runs are not built.
- The slice is 1.66 times and the top 2.2 times the planned cell count,
  and the top is over its limit of 32,000 cells.

Figures above come from the commits named in each row.
