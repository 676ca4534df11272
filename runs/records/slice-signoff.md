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

## Fourth whole run: grid at half pitch, enable hold in the flow

Two changes took the slice through its flow again from the grid (commits
c0099d3 and f59af8d), on a machine whose build folder had been emptied,
so every stage ran from the committed files:

- The flow's timing script gives `scan_enable` the shift mode's minimum
  input delay (0 from core_clk's mean arrival at the registers), and no
  maximum, so that the enable's paths get hold repair and their setup
  stays untimed at the functional period. The clock-tree stage found 1,580
  hold endpoints and put in 1,794 hold buffers.
- The M5 straps, which are the slice's supply pins and feed the register
  files' M4 supply pins where they cross them, stand at 1.488 um in place
  of 2.976 um.

The detailed route took 30.4 minutes at 8 threads and left no marker
after the fifth iteration (16,521, 3,292, 2,557, 110, 9, 0).

`signoff run signoff/slice.toml -j 4` on that build took 28 minutes:
24 checks pass, among them drc, lvs, routing, equiv, gatesim (20 of 20),
mutants (27 of 30, control 16 of 20), crossings, clocks, power (62.4 mW)
and the shift mode's hold (+36.6 ps at SS, +11.0 ps at FF).

| Item | Third run (2fceefa) | Fourth run (f59af8d) |
|---|---|---|
| static drop, VDD and VSS | 0.72%, 0.72% | 0.34%, 0.33% (limit 0.5%) |
| shift hold at SS | -13.4 ps at 2 endpoints | +36.6 ps |
| func setup at SS | +10.0 ps | -3.1 ps at 1 endpoint |
| slew | met | 6 pins at up to 320.7 ps against 320 ps |

```
FAIL  electrical   11 of 13 items passed, 485 s
        fail slew/func/SS: 6 pins over; worst _64527_/B 0.3207 ns (at most 0.32), _64414_/B 0.3206 ns (at most 0.32)
OPEN  slack        35 of 36 items passed, 486 s
        fail setup/func/SS: -0.003054 ns (at least 0), u_calendar.walker_tick[1]_reg/QN to u_calendar.occupied[120]_reg/D; 1 of 15084 endpoints miss, by 0.003054 ns in all
FAIL  ir           2 of 3 items passed, 1098 s
        fail pending/*: nothing fails under the pending row slice:ir: remove the row
SIGNOFF FAIL slice (not signed off): 24 passed; failed: ir, electrical; open: slack, record
```

The drop now peaks at the same pins of `u_vf_ram`, at less than half its
former value. The setup miss is the calendar's walker through a 45-load
buffer to `occupied[120]`, and the six slews sit on one net's loads, each
within 0.7 ps of the limit: both were repaired to zero on global-route
parasitics and came out just over once extracted.

## Fifth whole run: repair margins, SIGNOFF PASS

The fourth run's two misses were each repaired to zero on global-route
parasitics and came out just over once extracted, so the flow's repairs
now aim past zero: setup with a margin of 15 ps (`SLICE_SETUP_MARGIN`,
clock-tree and global-route stages) and slew 10% under the limit
(`repair_design -slew_margin 10` in the global-route stage). The slice was
built again from its clock tree with these settings, in a build folder of
its own beside the top's run, at the pinned thread counts. The global
route's repair resized 288 cells (231 of them a change of threshold
voltage) and ended at +14.3 ps; the detailed route left no marker after
the fifth iteration (16,567, 3,456, 2,732, 111, 0) in 50.5 minutes, slower
than the fourth run's 30.4 because it shared the machine; the final stage
read +13.3 ps of setup.

`signoff run signoff/slice.toml -j 4 --record`, with the slice's three
pending rows removed, took 31 minutes:

```
PASS  electrical   13 of 13 items passed, 1056 s
PASS  slack        36 of 36 items passed, 1058 s
PASS  ir           2 of 2 items passed, 878 s
PASS  drc          3 of 3 items passed, 1446 s
PASS  gatesim      20 of 20 items passed, 1586 s
PASS  mutants      2 of 2 items passed, 1834 s
N/A   record       17 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
```

| Figure | Value |
|---|---|
| func setup at SS, hold at FF | +13.3 ps, +10.6 ps |
| shift hold at SS, FF | +36.3 ps, +10.6 ps |
| clock latency, skew, port skew, slew at SS | 205.4 ps, 18.6 ps, 11.1 ps, 15.3 ps |
| static drop | 0.34% (limit 0.5%) |
| power at TT | 62.4 mW, 45.9 mW of it in the register files |
| cells placed, utilization | 47,357, 56.2% |
| wire length | 266,350 um |
| mutants, all and control | 27 of 30, 16 of 20 |

The figures stand in `runs/signoff.csv`. The top's run of this pass read
the slice of the fourth run, since its stages had started before this
slice was built.
