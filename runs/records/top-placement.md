# Top placement with hardened slices

## Flow

The top is placed from its synthesized netlist with the eight slices as
hardened blocks, read from the LEF abstract and the slow Liberty view of the
placed slice (`make slice-place slice-abstract`, one corner a session). The
stages are `make top-floorplan`, `top-grid`, `top-taps`, `top-scan`,
`top-global-place`, `top-detail-place`, `top-timing` and `top-image`, each a
script under flow/top with its own checkpoint behind a content stamp.

The floorplan is derived from the slice LEF by query. The placed slice
measured 108.0 by 140.4 um, so the channel is the least width above 10 um
that keeps the slice pitch on the 1.728 um step (11.232 um). The spine is
sized from the cell area after the scan swap at a density of 0.62, which gave
20.52 um for the last netlist (4,853 um2 of cells and 5,890 flops). The die is
486.432 by 303.48 um, with an aspect ratio of 1.6 rather than near square,
because the slice came out 108 um wide against the planned 62. After repair,
44,776 placed cells (6,118 um2, taps and buffers included) fill 68.5% of the
spine rows.

| Stage | Run time |
|---|---|
| synthesis | 45 to 50 s |
| floorplan | 11 to 18 s |
| grid and bump sources | 80 to 100 s |
| taps | 10 to 14 s |
| scan swap (5,595 flops) | 10 to 16 s |
| global placement and repair_design | 4 to 7 min |
| legalization, repair_timing, legalization | 10 to 13 min |
| timing reports and picture | 40 s |

## Timing at SS

Timing is reported after detailed placement with `estimate_parasitics
-placement`, the slices' slow view, ideal clocks, 5% OCV and the functional
SDC's uncertainty of 33 ps. The first run failed in two units only, the pop
merge and the group buckets.

The pop merge's pick loop ran from last cycle's picks through the head
select, the 28 head compares and the pick count back into the pick registers.
Its FIFOs were pulled out towards the slices by their inputs, so the loop
crossed the spine twice. Pops are now registered at the slices' pin strips
before the FIFOs, the pick count is kept one-hot for the select, each slot's
age group is registered a cycle ahead from the FIFO's next contents and the
next tick, and credits are counted from the registered picks. The one-hot
select alone moved the worst path to the tick register, whose fanout then
reached 512 compare inputs (-570 ps before repair), which the registered age
groups removed.

The group buckets forwarded each charge result into the operand stage within
the same cycle. The operand stage now prepares every term that does not
depend on the token count, and the charge stage takes a count written in the
operand cycle from a registered copy of that write.

| Run | Commit | Stage | WNS (ps) | TNS (ns) | Failing endpoints |
|---|---|---|---|---|---|
| first flow | af70330 | global placement | -507.4 | -160.4 | 691 |
| first flow | af70330 | detailed placement | -195.0 | -86.2 | 684 |
| merge input registers, bucket terms | 1a835b4 | global placement | -370.3 | -92.5 | 564 |
| merge input registers, bucket terms | 1a835b4 | detailed placement | -136.6 | -19.0 | 547 |
| one-hot pick select, bucket bypass | d55aec2 | legal placement, before repair | -570.2 | -91.4 | 613 |
| age groups a cycle ahead | a4cbf7d | global placement | -420.5 | -101.0 | 670 |
| age groups a cycle ahead | a4cbf7d | detailed placement | -150.9 | -2.9 | 46 |

The group buckets now meet timing, and every failing endpoint of the last run
is in the pop merge's pick loop, so the placed top misses the target of
-55 ps by 96 ps. The loop is still 1.19 ns long, and about 0.4 ns of it is
buffered wire, because the merge spreads along the 486 um spine and every
head is compared with every other. `make top-timing` at a4cbf7d
(build/top/reports/7_worst_slack.txt and 7_checks_max.txt):

    worst slack max -150.9
    worst slack min -7.7
    tns max -2890.8
    Startpoint: u_pop_merge.taken_none[0]_reg
    Endpoint: u_pop_merge.taken[8]_reg
         2   12.6   34.2  190.0  386.3 v place19573/Y (BUFx12f_ASAP7_75t_SL)
                                1192.5   data arrival time

The next worst group is the same loop into `pop1_queue` (-50.6 ps). The
electrical report lists 62 slew violations (worst 544 ps against 320), led by
the AHB read data outputs, whose inverters drive the north pins with no port
buffer, since the top flow does not run buffer_ports.

## Function

After each RTL change `signoff run signoff/top.toml --only lock,design,bench`
and the same for signoff/slice.toml ended SIGNOFF PARTIAL with the bench
passed, and the bench figures were unchanged:

    figures: bench_reschedules_per_kcycle=2000 bench_cycles=23221 bench_slice_reschedules_per_kcycle=376 bench_slice_debits_per_kcycle=1000 bench_background_debits_per_kcycle=1333

## Early sign-off

`signoff run signoff/top.toml --early build/top/1_synth.v -j 4 -D
slice_views=build/slice` at a4cbf7d passed lock, sdc, constrained and
exceptions and ended SIGNOFF PARTIAL. `make top-early`, the same on
build/top/7_detail_place.odb, also passed the tap rule (placement) and ended
SIGNOFF PARTIAL:

    PASS  placement    2 of 2 items passed, 11 s
    figures: timed_endpoints=32870 exceptions=25 excepted_endpoints=12142 max_delays_ns=1

## Not checked

Hold is not repaired at placement, since the clocks are ideal until the tree
is built. The only hold misses reported are the west bus rank's inputs
(-7.7 ps, from a zero minimum input delay and 8 ps of hold uncertainty). The
scan chains are not stitched, and the grid's drop was not analysed. Setup was
not judged at the fast or typical corner. The picture of the placed top is
build/top/reports/7_detail_place.png.

## Pick loop closure

The pick loop of a4cbf7d ran from the registered pick counts through the
head select, the compares of the selected heads and the decision of the two
pops back into the pick counts. Every step waited for the last cycle's pick,
and the merge spread along the spine, so buffered wire was a third of it. The merge's order does not need the compare to follow the pick
in one cycle. One cycle's pick moves the heads of the next by at most two
entries in all, so for any pair of slices the next pick can only see entry
a of one FIFO against entry b of the other with a + b <= 3, among the first
four entries. These ten compares of each of the 28 pairs are now made a cycle
ahead from the FIFOs' next contents and the next tick and are registered (280
results), and the loop only selects them by the one-hot pick counts. The pops
are the same in order and cycle. The bench logs of every test matched those
of the unchanged merge apart from run time. A random comparison of the old
and the new merge, run once and not kept as a project check, found no
difference over 400,000 cycles at four arrival rates, and found one at once
when a compare slot was swapped.

The compare moved the worst path to the new compare registers. It began at
the tick counter, whose next value was computed from the phase and then
compared with every FIFO entry, and at the arrival slot, which was decoded
from the count less the pick. The next tick now has its own register, stepped
in the 15th phase, and the slot is read from a one-hot count registered with
the count. The pick counts are formed without the global `take_next`, because
the second head leaves unless the follower of its only beater wins.

The AHB read data and the pop outputs drove their pins from single inverters.
Global placement now runs `buffer_ports -outputs` first, and `repair_design`
runs again after `repair_timing`, before the last legalization.

The extra compares cost area. The floorplan's count of cells rose from 4,853
to 6,050 um2, the spine from 20.52 to 23.76 um and the
die to 493.8 by 306.7 um (the slice grew wider as well). After repair the
placed top holds 57,197 cells of 7,591 um2, and in these runs the placer
raised its target density from 0.68 to 0.80 (GPL-0302).

| Run | Commit | Stage | WNS (ps) | TNS (ns) | Failing endpoints |
|---|---|---|---|---|---|
| age groups a cycle ahead | a4cbf7d | detailed placement | -150.9 | -2.9 | 46 |
| compares a cycle ahead | 250107e | global placement | -289.9 | -129.0 | not counted |
| compares a cycle ahead | 250107e | legal placement, before repair | -296.4 | -130.8 | 877 |
| next tick registered | f1f9b21 | global placement | -242.3 | -78.4 | not counted |
| next tick registered | f1f9b21 | legal placement, before repair | -248.5 | -82.3 | 719 |
| next tick registered | f1f9b21 | detailed placement | +1.7 | 0.0 | 0 |
| one-hot arrival slot | 1daea5f | global placement | -128.5 | -50.5 | not counted |
| one-hot arrival slot | 1daea5f | legal placement, before repair | -135.1 | -54.4 | 689 |
| one-hot arrival slot | 1daea5f | detailed placement | +2.2 | 0.0 | 0 |

The run of 250107e was stopped in repair_timing, once its worst path was
known. At 1daea5f the worst path after global placement is in the group
buckets (-128.5 ps), and the merge's compare registers follow at -84.4 ps.
`make top-timing` at 1daea5f (build/top/reports/7_worst_slack.txt and
7_checks_max.txt):

    worst slack max 2.2
    worst slack min -7.7
    tns max 0.0
    Startpoint: u_pop_merge.took[2]_reg
    Endpoint: u_pop_merge.older[29]_reg
                                1047.5   data arrival time

The slew violations fell from 62 (worst 544 ps) to none at f1f9b21 and to
two at 1daea5f, both inside the top (363.6 ps at `_59246_/B` and 341.3 ps at
`load_slew32801/A`, against 320 ps).

| Stage at 1daea5f | Run time |
|---|---|
| synthesis | 75 s |
| floorplan | 13 s |
| grid and bump sources | 89 s |
| taps | 18 s |
| scan swap | 14 s |
| global placement and repair_design | 8.3 min (4.8 min at f1f9b21) |
| legalization, repair_timing, repair_design, legalization | 2.7 min |
| timing reports and picture | 70 s |

A region for the pick loop was tried at c203d5d: the pick, compare and pop
registers and the logic ahead of the pick and pop registers (1,919 cells, 295
um2) in a box 27.3 um wide across the spine at its centre. Global placement
stopped at its first iteration (GPL-0304) with the region's target density
read as zero, inclusive and exclusive alike, so the flow sets no region.

After each RTL change `signoff run signoff/top.toml --only lock,design,bench`
and the same for signoff/slice.toml ended SIGNOFF FAIL. The bench failed only
in its directed test, at the same cycle as the unchanged top RTL of caabb5b with
the slice timing changes (`pop0 of queue 0x0bc in tick 1374, outside its window [1362,
1373]`), and its figures were unchanged
(`bench_reschedules_per_kcycle=2000`). The picture of the placed top at
1daea5f is build/top/reports/7_detail_place.png.
