# Slice sign-off on the routed GDS

Two whole runs of `signoff run signoff/slice.toml -j 6` were made on the
routed slice (`build/slice/12_final.odb`, `.def`, `.gds`), the first at
commit 66365da and the second at 36f4054, once the final stage had renamed
the scan port buffers. Each took about 35 minutes. The second run's verdict
under the present pending list is SIGNOFF OPEN: every check passes except
shift-mode hold (`slack`), the static drop (`ir`) and the record of a
passing run (`record`).

## First run

The layout passed routing (no marker), drc (no violation; the kit's deck
finds 17,346 markers of its own in the register files' abstracts, which the
check leaves out), lvs, equiv, gatesim on the final netlist from three
seeds and all ones, crossings, clocks and the timing checks in the
functional mode. Three faults were found:

- `structure`: bits 63 to 54 of `cfg_req_data` are unread. They are zero
  in the VF entry format and ignored by a queue write, which stamps the
  entry itself, so they are listed under `[[allow]]` with that reason.
- `parasitics`, `power`, `ir`: 16 nets had no parasitics, all of them on
  the scan port buffers, whose names (`scan_out[1]_buffer`) come back from
  the SPEF escaped. The final stage now renames them (slice route record).
- `slack`: hold in the shift mode misses at 2 endpoints by 13.4 ps at SS,
  from the `scan_enable` port to SE pins in `u_calendar`. The routing ECO
  that was to fix it was stopped (slice route record).

## Second run

| Figure | Value |
|---|---|
| setup slack, func, SS / TT / FF | +10.0 / +119.1 / +173.8 ps |
| hold slack, func, SS / TT / FF | +37.7 / +22.3 / +10.9 ps |
| hold slack, shift, SS / TT / FF | -13.4 / -11.9 / -11.3 ps |
| clock latency at SS, skew, port skew, clock slew | 198.6 ps, 17.7 ps, 9.3 ps, 15.1 ps |
| die, core, utilization | 110.16 x 140.4 um, 15,466 um2, 56.2% |
| placed cells, cell area, macro area | 47,321, 6,647.7 um2, 1,787.5 um2 |
| wire length, vias | 264,209 um, 520,461 |
| power at TT, workload | 62.5 mW, of which 45.9 mW in the seven register files |
| static drop, VDD and VSS | 0.72% (5.06 mV) against 0.5% |
| coverage, lines and branches | 98.6%, 97.2% |
| mutants, all and control | 27 of 30, 15 of 20 |

```
OPEN  slack        33 of 36 items passed, 234 s
        fail hold/shift/SS: -0.013363 ns (at least 0), scan_enable to u_calendar.held_count[4][6]_reg/SE; 2 of 22301 endpoints miss
OPEN  ir           0 of 2 items passed, 1463 s
        fail drop/VDD: 0.72043 % (at most 0.5), 5.04 mV at u_vf_ram.u_macro (3.472, 45.408)
        fail drop/VSS: 0.72214 % (at most 0.5), 5.05 mV at u_vf_ram.u_macro (3.472, 44.64)
SIGNOFF FAIL slice (not signed off): 24 passed; failed: power; open: ir, slack, record
```

The run failed on `power` only because its pending row still stood while
the check passed; the row has been removed.

## Open

The drop peaks at the register files' pins on the west edge, which the M5
straps feed through the M1 and M2 rails alone. Straps over the macro
columns, or M4 stripes joined to the macros' pins, are the next step. The
shift-mode hold miss needs the enable's input delay in the flow's SDC and a
new tree and route, or an ECO that keeps the existing wiring.

## Third whole run, with the present bench

`signoff run signoff/slice.toml -j 6` at commit 2fceefa, after the bench
learned to allow for the merge wait, took 36 minutes and ended SIGNOFF
OPEN under the present pending list. Twenty-five checks pass, gatesim
with 20 of 20 runs on the final netlist among them, and mutants with 27 of
30 and 16 of 20. The open items are those of the second run, with the
same figures:

```
OPEN  slack        33 of 36 items passed
        fail hold/shift/SS: -0.013363 ns (at least 0), scan_enable to u_calendar.held_count[4][6]_reg/SE
OPEN  ir           0 of 2 items passed
        fail drop/VDD: 0.72043 % (at most 0.5), 5.04 mV at u_vf_ram.u_macro (3.472, 45.408)
OPEN  record
```
