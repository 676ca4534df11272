# Top back end: scan stitch to routed layout

The top was taken from detailed placement towards a routed layout by the
stages of `flow/top.mk`: scan stitch (8), clock tree (9), global route (10),
detailed route with fill (11), final database and extraction (12) and the
GDS. From the clock tree on, the top runs the slice's stage scripts
(`flow/common/global_route.tcl`, `detail_route.tcl`, `final.tcl`) with both
corners loaded and the slice's slow or fast view beside the cells. Only the
clock tree has a script of its own (`flow/top/cts.tcl`), because the
slice's would take the slices' clock pins off their clock gates.

## Slice views

The routed slice's final views did not exist when these runs started, so
the top read views written from the slice's global-route database
(`make slice-views-global-route`, folder `build/slice/views_10_global_route`),
with the slice's clock tree built and its wires estimated from the
placement. The folder is the make variable `TOP_SLICE_VIEWS`. Once the
routed slice's views are copied into `build/slice/views`, `make top-route
TOP_SLICE_VIEWS=build/slice/views` rebuilds the top on them from the
floorplan on. The slice flow gained only the view stage as a variable
(`flow/slice/views.tcl`, `flow/slice_route.mk`); none of its stamped stages
changed.

| View | Clock tree path, rise (ps) |
|---|---|
| slow | 177.2 to 213.0 |
| typical | 135.7 to 162.1 |
| fast | 111.4 to 132.8 |

These figures may read up to about 40 ps over the routed slice's, as the
clock tree of a block did before routing on this machine, so the top's
balance must be checked again on the final views.

With these views the top was placed again (`make top`, 12.5 minutes):
setup WNS +1.8 ps and TNS 0 at SS with ideal clocks.

## Scan stitch

`flow/top/scan_stitch.tcl` traces each SDFH's clock pin back to its port,
which gives 6,128 flops on `core_clk` and 90 on `fab_clk`. Each domain is
cut by x into bands of equal count, and each chain comes down the west half
of its band from the north edge of the spine and goes back up the east
half, so that it starts and ends below the scan pins. Three synchronizer
first stages are scan flops (the request, acknowledge and `pwr_good`
synchronizers), and none ends a chain. The eight reset synchronizer flops
have asynchronous resets, so they have no scan twin and are in no chain.

```
scan_in[32] scan_out[32] 1532 flops 2054 um core_clk first u_bus_stage_w.side_out\[1\]_reg
scan_in[33] scan_out[33] 1532 flops 2744 um core_clk
scan_in[34] scan_out[34] 1532 flops 5268 um core_clk
scan_in[35] scan_out[35] 1532 flops 2106 um core_clk
scan_in[36] scan_out[36] 90 flops 479 um fab_clk
```

The RTL takes `scan_in[31:0]` through the input clamps to the slices'
`scan_in` pins, but ends each slice's `scan_out` at its output clamp and
ties every `scan_out` port low. The stitch checks that each slice
`scan_in[k]` of slice `s` comes from port `4s+k` (through repair buffers if
any), and joins the output clamp of each slice `scan_out[k]` to port
`scan_out[4s+k]`. Every one of the 74 scan ports gets a BUFx2 in the spine
row below its pin, since the pins stand at the die edge of the channel,
which has no rows.

The shift simulation (`make top-scan-sim`) runs the stitched top netlist
with the slices from their own stitched netlist (`build/slice/8_scan_stitch.v`),
so all 37 chains shift through the top: 256 random bits each, both clocks
at 10 ns, `scan_mode` high. It passed, each chain returning its stream after
1,532, 90 or the slice's 1,805 and 1,802 edges, and took 39.4 minutes in
Icarus for about 410,000 cells.

With the scan input of flop 700 of chain 33 (`u_group_bucket.tokens[357]_reg`)
tied low (`make top-scan-sim-cut`) it failed with 129 mismatches, all on
chain 33, as it must (37 minutes). The testbench repeats the shift and
check loop of the slice's, which was left as it is so that the slice's
passing run still stands for its committed files.

## Clock tree

The slices' clocks leave the top's tree at an ICG each. Their flops take
the edge the slice view's insertion delay (about 195 ps at SS) after the
slice pin, so the top's flops must be later than the slice pins by that
much for the port budgets of both levels to hold. The tree builder cannot
do this: it would balance the gates' clock pins with the top's flops and
leave every slice about 220 ps late.

So the eight gates leave `core_clk` while the tree is built for the top's
flops alone (6,464 sinks, BUFx4 to BUFx12, path depth 7 to 8). The gates
are then driven from a branch of their own: a BUFx12 below the `core_clk`
pin, and one BUFx12 for the west four gates and one for the east four, each
at the middle of its gates. Delay buffers (BUFx4) then go in ahead of the
top's tree root, one at a time, until the mean arrival at the top's flops
is within half a buffer of that of the slices' flops (pin arrival plus the
view's mean insertion delay):

```
before balancing: top flops 396.2 ps, slice pins 354.8 ps, slice flops 549.9 ps, gap 153.7 ps
delay buffer 1: top flops 433.2 ps, slice flops 548.0 ps, gap 114.8 ps
...
delay buffer 6: top flops 554.3 ps, slice flops 548.0 ps, gap -6.3 ps
```

`flow/top/clock_report.tcl` (`make top-clock-report TOP_CLOCK_STAGE=...`)
measures each clock's insertion delay and skew at both corners, the
registers on port paths against their mean, and each slice's flops (pin plus
view) against the top's mean. The specification gives no skew figure of its
own, so the script holds both the slices' offset and the port registers'
spread to the clock's setup uncertainty (33 ps on `core_clk`, 75 ps on
`fab_clk`), the margin that the port budgets leave for them. On the
untreed database (`8_scan_stitch`) it fails, as it must, with 18 targets
missed.

The flow frees `scan_enable` so that the shift paths get hold repair, and
through the input clamps it then reaches each slice's `scan_enable` pin,
whose view asks 1.34 ns of setup for the slice's own enable tree. The first
tree run met -826 ps there. The functional constraints hold `scan_enable`
at 0, and the shift mode's 10 ns meets it, so the flow's constraints
(`flow/top/flow.func.sdc`) add a setup false path to those pins. Sign-off
reads only `constraints/top.*.sdc`.

The second run repaired setup from -172.0 ps (TNS -21.2 ns at the
endpoints, 715 endpoints: the clamp enable to the slice scan outputs, and
the pop merge's pick loop, which lost its margin to the tree's skew) to
-0.8 ps, and then stopped with RSZ-0025: the repairs count the slices into
the utilization, which is 87% once placed, against the limit of 85 given.
The limit is now 100, since the legalizer alone bounds the spine.

The third run, with the utilization limit at 100, repaired setup to
+0.007 ps and hold at FF from -92.0 ps to +15.0 ps with 5,695 hold buffers
on 2,072 endpoints. The legalizer then failed within its default reach of
27 um: the hold buffers crowd the port registers under the slices' pin
strips. It is now allowed to move cells further, and moved them at most
99.7 um (3.2 um on average), which cost 10% of wire length and left setup
at -17.6 ps at SS. The stage took 31 minutes.

| Stage | Setup WNS at SS (ps) | TNS (ps) | Hold WNS at FF (ps) |
|---|---|---|---|
| detailed placement, ideal clocks | +1.8 | 0 | (SS) -7.7 |
| tree built, before repair | -172.0 | -21,237 | -92.0 |
| after repair, before legalization | +0.007 | 0 | +15.0 |
| after legalization (`9_cts`) | -17.6 | -32.1 | +12.2 |

The clock report on `9_cts` (`build/top/reports/9_cts_clock_tree.txt`)
meets every target:

```
corner SS
core_clk: 6132 registers, insertion delay 534.4 to 578.2 ps, mean 545.6 ps, skew 43.8 ps
core_clk: 1382 port registers, farthest +13.2 ps from the mean (u_tick.local_tick[58]_reg/CLK), target 33 ps, met
fab_clk: 94 registers, insertion delay 233.9 to 243.7 ps, mean 238.8 ps, skew 9.8 ps
u_slice_0/core_clk: pin 372.5 ps, flops 549.7 to 585.5 ps, mean +22.0 ps from the top's, met
u_slice_1/core_clk: pin 345.3 ps, flops 522.6 to 558.3 ps, mean -5.2 ps from the top's, met
corner FF
core_clk: 6132 registers, insertion delay 322.2 to 354.4 ps, mean 329.8 ps, skew 32.2 ps
u_slice_1/core_clk: pin 195.4 ps, flops 306.8 to 328.2 ps, mean -12.3 ps from the top's, met
CLOCK TREE MET
```

The slices' branch takes 345 to 373 ps to their pins at SS, nearly as long
as the top's own tree before the delay buffers, and the two share no
buffer. The 5% derates therefore act on the whole of both paths between
the top and a slice, about 27 ps either way at SS. A slice branch that
leaves the top's tree below its root would share part of that.

## Sign-off on the clock-tree database

`signoff run signoff/top.toml -D top_stage=9_cts --only ...` (all but
bench, coverage, mutants and drc, `--out build/sig_top_cts`, 11 minutes)
judged the clock-tree database in place of the final one. It passed lock and
design. Size, equiv, rtl, crossings, placement, macros and antenna passed
and so failed only on their pending rows, and size is judged on the
synthesized netlist alone, so its row is gone (46,145 cells, within 1.5
times the planned 32,000). The rows of the others stay, since the final
database they name does not exist. Structure found `ahb_htrans[0]` unread
and not listed. Grid found 35,172 supply pins of late buffers on no net,
which the final stage's global_connect joins. Routing, parasitics, slack,
clocks, electrical, corners, power and ir need the routed layout, lvs and
levels a GDS, and goals errs in any run that leaves out the bench.
Gatesim fails on the synthesized netlist at cycle 0 as the slice's does.

## Global route

`make top-global-route` (signals on M2 to M7, clock on M4 and M5,
adjustments M2 0.5, M3 0.25, M4 0.25, M5 0.3, M6 0.2, M7 0.2) spent 12
minutes on pin access, found overflow after the first pass, and was still
removing it at extra iteration 9 of 50 after 52 minutes, each iteration
taking 3 to 4 minutes. It was stopped as not converging, and there is no
`10_global_route.odb`.

The congestion was then read from the clock-tree database with two rip-up
rounds only (`make top-congestion`, `flow/top/congestion.tcl`, 15 minutes):

```
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
M2              571407        327343           57.29%            28 /  2 / 134266
M3             1027907        396819           38.60%             2 / 32 / 43335
M4              783838        485104           61.89%            31 /  1 / 177224
M5              678196        304585           44.91%             2 / 23 / 80354
M6             1431498        730721           51.05%            62 /  2 / 339768
M7             2469422        497833           20.16%             2 / 15 / 85017
Total          6962268       2742405           39.39%            127 / 75 / 859964
```

Of the 20,000 congested cells that the report lists, 17,429 lie over the
slice rows and hold 90% of the listed overflow (horizontal 138,435 there
against 6,396 in the spine). Over a slice only M6 and M7 are free, M6
alone runs horizontally, and the M6 straps of the grid take its whole
capacity in some rows of cells. The nets there are the bus between the
ranks (`rxb_mid_data`), repair and hold buffer nets, and spine signals
that leave the 24 um spine. The cause is that the spine's horizontal
traffic does not fit the spine's M2, M4 and M6 and spills onto the one
horizontal layer over the slices. The 5,695 hold buffers and their 10%
longer wires add to it. The possible fixes are a taller spine, a spine
with fewer repair buffers (a slice branch that shares the top's tree
would need fewer hold buffers), and fewer M6 straps over the slices.
None of them was tried.

## Not run or not checked

- Detailed route, fill, the final stage (SPEF, netlist, DEF), the GDS and
  the layout picture: the global route did not finish, so none of them
  ran. `make top-route` has the stages, untested beyond global route.
  No picture is added under doc/images for the same reason.
- The routed slice's final views: the top used the global-route views
  throughout.
- The whole sign-off run on a final database: only the run on the
  clock-tree database above was made, and drc was left out.
- `TOP_SLICE_GDS`: the merge with the slice's GDS, or with an empty slice
  cell (GDS_ALLOW_EMPTY) before it exists, has not run.
- The shift simulation ran on the stitched netlist (`8_scan_stitch.v`), not
  on a netlist after the tree and repairs.
- `flow/top/scan_stitch.tcl` repeats the row sweep of the slice's stitch,
  and the top's shift testbench the slice's shift loop; the slice's files
  are left as they are so that their stamped results stand.

## Second pass: a 54 um spine on the routed slice's views

The top was built again from its floorplan on the routed slice's final
views (`build/slice/views`, written one corner a session from the slice's
`12_final` database), with the spine set by its wiring. About 2,000 nets
cross each vertical cut of the placed top (1,113 to 2,093 at 50 um steps,
counted from the pins of each net on the first pass's clock-tree
database), and the spine's M2, M4 and M6 give some 39 horizontal tracks per
um after the route adjustments. `TOP_SPINE_HEIGHT` is therefore 54 um,
which makes the die 493.78 x 336.96 um. The bumps were taken again from
the new grid (70 bumps, 105 source points).

Each run below started from the stage that its change touched, in a build
folder of its own.

| Run | Change | Hold buffers | Overflow after two rip-up rounds | Result |
|---|---|---|---|---|
| A | 54 um spine, final slice views | 4,946 | 11,351 | stopped at extra iteration 21 of 50 after 2 h 15 min |
| B | A, and each slice's ICG beside its clock pin | 4,935 | not measured | stopped at extra iteration 20 |
| C | B, and a placement density of 0.45 for 0.68 | 4,521 | 15,393 (wire length +9%) | stopped at extra iteration 7 |
| D | B, and the HB delay cells for hold repair | 2,305 | 7,717 | stopped at extra iteration 11 |
| E | D, and adjustments of 0.1 to 0.15 on M4 to M7, 10 rounds | 2,305 | 1,497 after 20 rounds | written with the overflow left to the detailed router |

On the first pass the overflow was 859,964. Run A's remainder sat at the
west end of the spine (4,070), at its centre east of the middle channel
(x 250 to 350 um, about 3,600 in the spine and 1,400 over the slices) and
at the east end (766). Of A's hold buffers 3,580 stood in the first 25 um
of the spine, on the inputs of the west bus rank: an input of `rxb_in_*`
arrives at the mean clock arrival with no delay, and with the 5% derates
on the whole tree and no common path credit between the input's reference
and the capture flop it needs about 90 ps at FF. The repair used BUFx2,
because the dont-use list bars the platform's xp cells and the resizer
prunes weak buffers. With the four HB cells freed and pruning off it used
HB4xp67, and the west end's overflow fell to 607.

Run A's clock report missed one target: `u_slice_7` was clocked 52.7 ps
after the top's mean at SS (target 33 ps). Its ICG had been placed at the
far edge of the spine, 50 um from the slice's clock pin, which an ICGx1
drives. Each gate is now moved beside its slice's pin before the tree is
built, and on run C's tree all eight slice pins lie within 4.5 ps of each
other (slices' flops +15.5 to +20.0 ps from the top's mean at SS).

A lower placement density spread the centre's logic over the empty parts
of the spine but lengthened its wires, and its overflow rose. The centre's
congested nets are mostly repair and hold buffer nets, clock leaves, the
pop merge and the register bus. The straps are obstructions that the
global router already sees, so the adjustments on M4 to M7 were cut to a
margin for the detailed router, which took the overflow to 1,497 (at most
3 on any cell edge). The route does not converge to zero, and run E hands
its remainder to the detailed router.

```
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
M2              842642        294648           34.97%             3 /  0 / 156
M4             1322035        508783           38.48%             3 /  1 / 679
M5             1274244        153672           12.06%             1 /  1 / 599
M6             1819907        348730           19.16%             2 /  0 / 62
Total          9885161       1723306           17.43%             9 /  3 / 1497
```

Run E's global route took 30.9 minutes and wrote its routes. The stage's
repair on routed parasitics then began from setup -224.2 ps at SS and hold
-155.7 ps at FF, and `repair_design` reported no progress past its first
line (58,652 nets to check) for more than 90 minutes, against about a
minute for the slice's 47,811. The stage was still running when this
record was written, so there is no `10_global_route.odb`, no detailed
route and no final database of the top. Why the repair stalls was not
found. (The log read later shows that the repair did end, about 2 h 20 min
after the route, and that the stage then stopped at the incremental
router's end with GRT-0232. See the third pass.) Only `core_clk` drew a warning (EST-0026, a missing route to its
port pin), and the next run should first time `repair_design` alone on
the routed database with that net checked.

## Not run or not checked (second pass)

- The detailed route, fill, final stage, GDS, the top's views
  (`make top-views`, added in this pass), the whole sign-off of the top and
  `make flat-timing` on final netlists.
- The shift simulation of the second pass's stitched netlist passed (all
  37 chains, `make top-scan-sim`); the cut run was not repeated.
- The clock report was run on runs A and C, not on run E's tree, which is
  built by the same script as D's.

## Third pass: global route without the incremental repair (run F)

Run E's log, read after the stop, ends differently from the note above.
`repair_design` did finish, with no change, about 2 h 20 min after the
route, and the stage then stopped at `global_route -end_incremental` with
GRT-0232 (congestion too high). The routes of run E kept 1,497 overflow,
and every update of the incremental router ripped up and rerouted around
it. The top's global-route stage is therefore a script of its own
(`flow/top/global_route.tcl`, commit 2638dcf). It repairs slew on
placement parasitics before routing (20 nets, 34 buffers), routes with two
rip-up rounds, reports the routed timing and writes the routes with their
overflow. It leaves the shared stage script, and so the routed slice,
unchanged.

The first try of this stage left `core_clk`'s port pin without a route
(EST-0026), as run E had. The pin stands on M7, since the north pins take
M3, M5 and M7 in turn, and the clock nets were held to M4 and M5. The
stage now routes the clock nets on M4 to M7 (`TOP_ROUTE_CLOCK_LAYERS`).
That also freed M5, and the overflow fell.

| Global route from the tree of run E | Clock layers | Rounds | Time | Overflow | Setup at SS | Hold at FF |
|---|---|---|---|---|---|---|
| run E | M4, M5 | 20 | 30.9 min | 1,497 | -224.2 ps | -155.7 ps |
| probe, no repair before it | M4, M5 | 2 | about 5 min | 1,698 | -63.5 ps | -22.7 ps |
| first try of run F (stopped) | M4, M5 | 2 | 1.5 min | 1,988 | -49.6 ps | -19.2 ps |
| run F | M4 to M7 | 2 | 2.2 min | 1,058 | -73.7 ps | -27.3 ps |

```
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
M2              842642        266339           31.61%             4 /  0 / 450
M4             1322035        498619           37.72%             4 /  0 / 470
M6             1819907        389137           21.38%             5 /  0 / 132
Total          9885161       1674707           16.94%            13 /  3 / 1058
```

![top congestion after global route](../../doc/images/top_global_route_congestion.png)

The congestion map (`make top-congestion-picture` at commit bfb4179 on
run F's database, reduced to 800 px and 64 colours for this page) shows
the spine's centre from about x = 100 to 385 um and the bus ports at the
west and east ends as the hot parts. The slices show as full because their
layers up to M5 are obstructions.

Run F's worst setup path after the route runs inside the pop merge
(`u_pop_merge.taken[2]_reg` to `u_pop_merge.older[79]_reg`, -73.7 ps),
and the worst hold paths are the merge's FIFO shifts (-27.3 ps at FF).
In the probe the launching leaf buffer of the worst path took 75.6 ps
against 34.8 ps for the capturing one, so routed clock leaves, not logic,
make most of the loss from -2.3 ps after the tree. At global route 240
pins break the slew or capacitance limit.

A later probe on run F's routes read the launching leaf of that path
(`clknet_leaf_243_core_clk`, 12 flops). Its guides lie on M2 (20), M3 (6)
and M4 (1) besides the pin guides on M1, although the stage holds clock
nets to M4 to M7. The leaf buffer then takes 101.2 ps on the routes
against 63.2 ps with the clock wires estimated as M5, and the same path
has +31.2 ps of slack with the placement estimate. Why the router puts
clock leaves on M2 and M3 was not found.

Two ways of repairing on the routed parasitics were tried in probes (not
committed). Without the incremental router, `repair_design` fixed 31 of
293 slew violators in 57 s, and `repair_timing -setup` then crashed with
signal 11. With the incremental router started on run F's database,
the first repair stopped with GRT-0183 (heap underflow in 3D maze routing
on a repair net). Neither gives a repaired database, so run F goes to the
detailed router with the timing above, and the routing ECO target
(`make top-eco`, repair of slew, setup and hold on the extracted top) has
not been run.

### Detailed route of run F

`make top-detail-route` at 8 threads, 16 to 19.5 GB. Pin access took
3.7 minutes and the first iteration 38 minutes.

| Iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Markers | 33,593 | 10,323 | 10,035 | 2,048 | 1,292 | 1,217 | 1,051 | 1,022 | 901 | 836 | 735 | 639 | 599 | 509 | 505 |

After iteration 8 most markers are on M4 (264 end-of-line keep-outs and
149 shorts of 901), the layer of the bus ports, which stand two tracks
apart along the spine's ends. From iteration 5 on each iteration took 5
to 7 minutes and removed about a tenth of the markers.

### Bus ports at a three-track pitch (run G)

The ports of `rxb_in_*` and `rxb_out_*` (590 a side) are placed on M4 and
M6 in turn, two tracks apart, within the spine's height. Their nets leave
the die edge horizontally, so the gcells next to the edge are short of
horizontal tracks. Placed at three tracks (0.144 um on M4, 0.192 um on
M6), the ports spread over 42.5 um of M4 and 56.6
um of M6. Run G is commit 2638dcf with these two lines of
`flow/top/floorplan.tcl` changed:

```
place_edge_pins $bus_in {M4 M6} {0.144 0.192} $spine_center west
place_edge_pins $bus_out {M4 M6} {0.144 0.192} $spine_center east
```

Both placed databases were routed globally with two rounds
(clock on M4 and M5, no tree):

| Placed top | Overflow | at the east edge (x 450 to 494 um) |
|---|---|---|
| ports two tracks apart (run E's placement) | 732 | 332 |
| ports three tracks apart | 498 | 111 |

Run G carried that floorplan through the tree and the global route in a
build folder of its own. Its placement came out 24% longer than run E's
(HPWL 973,315 um against 784,339 um after detailed placement), which the
overflow comparison above hides.

| Run | Placed HPWL | After the tree, setup and hold | Global route overflow | Wire length | Setup at SS | Hold at FF | Slew and capacitance violators |
|---|---|---|---|---|---|---|---|
| F | 784,339 um | -2.3 ps, +14.7 ps | 1,058 | 1,096,184 um | -73.7 ps | -27.3 ps | 240 |
| G | 973,315 um | -1.1 ps, +15.0 ps | 768 | 1,324,532 um | -101.0 ps | -32.0 ps | 1,187 |

G's worst slews are on the scan enable of the east bus rank (506 ps
against 320 ps). Both global placements reached about the same HPWL before
their routability mode (850 and 863 mm). G's routability mode then ran
1,509 iterations against 1,009, inflated the cells by 11.0% against 7.5%
and ended at a weighted congestion of 1.031 against 1.000. Why the port
pitch drives that was not found, so main keeps run F's floorplan.

## Not run or not checked (third pass)

- Run F's detailed route had not finished when this record was written
  (505 markers after iteration 14), so there is still no routed database,
  fill, final stage, GDS, extraction, views, whole sign-off of the top or
  `make flat-timing` on final netlists.
- `make top-eco` and the changed ECO script were not run on the top. The
  slice's ECO target reads the same script with its repairs unchanged
  (hold only), and was not run again either.
- The clock report was not run on run F's or run G's tree.
- The DRC markers of run F's detailed route were counted from its log by
  layer and type only. No marker file is written before the route ends, so
  their places at the bus ports are inferred from M4 being the ports'
  layer, not read.

## Fourth pass: the first routed top (run F, bounded detailed route)

The top's detailed route is now a stage of its own
(`flow/top/detail_route.tcl`, commit 4e0f4a7). It places fill, routes
with `-droute_end_iter 10`, writes a marker report every two iterations,
writes the routed database whatever is left, and runs one antenna round
with a short route where `check_antennas` finds anything. Run F's global
route was routed again with it at 8 threads, from 18:17 to 21:30 (3 h 8
min, 19.7 GB at most). The markers repeat run F's first route iteration
for iteration, since the thread count is pinned:

| Iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Markers | 33,593 | 10,323 | 10,035 | 2,048 | 1,292 | 1,217 | 1,051 | 1,022 | 901 | 836 | 735 |
| Minutes | 31.5 | 45.6 | 33.7 | 21.5 | 8.5 | 6.1 | 5.9 | 7.2 | 7.0 | 9.6 | 10.9 |

Iterations 1 to 3 ran beside another detailed route (below), so they are
slower than run F's. `check_antennas` found no violation, so no antenna
round ran (the kit has no antenna rules). The final stage, extraction
and the GDS with the routed slice merged took 5 minutes, the three
Liberty views and the LEF 10 minutes.

![routed top](../../doc/images/top_routed.png)

The routed top (`make top-gds`, final stage picture of the database of
commit 4e0f4a7, reduced to 900 px for this page): the spine carries the
top's wiring on M2 to M7, the slices are the hardened blocks, and the
centre channel carries the north pins' nets.

### Where the markers are

Of the 735 markers that the last iteration leaves (the marker report
`build/top/reports/11_route_drc.rpt`, counted by a short script that was
not committed), 304 lie within 25 um of the west edge and 394 within 25
um of the east edge, where the 590 bus ports of each side stand on M4
and M6 two tracks apart. The other 37 are near the north pins at x = 225
to 250 um. By type, 224 are end-of-line keep-outs and 129 shorts on M4,
63 cut spacings on V3, and 237 of the 735 have a supply net as one side.
At the west edge the supply side is `VDD_AON`, on M3 to M6 at x = 0.25
um, beside the ports' pins (for example `VDD_AON` and
`rxb_in_data[132]` at 0.249, 160.659 um in sign-off's routing report):
the always-on grid reaches the die edge in the rows where the ports
stand, and the router cannot take the pins out past it.

### Timing on the extracted top

From the final stage's report (`build/top/reports/12_final_summary.rpt`)
and the whole sign-off run below, which agree:

| | Setup at SS | Hold at SS | Hold at FF | Slew violators at SS | Capacitance violators |
|---|---|---|---|---|---|
| run F, global routes | -73.7 ps | | -27.3 ps | 240 (slew and capacitance) | |
| run F, routed and extracted | -134.3 ps (705 endpoints, TNS -21.3 ns) | -42.4 ps | -42.3 ps | 467 | 1 |

The worst setup path stays in the pop merge (`u_pop_merge.taken[10]_reg`
to `u_pop_merge.older[191]_reg`). Its clock arrives at 532.2 ps at the
launching flop and 463.9 ps at the capturing one, and on its data path a
BUFx2 drives 22.2 fF through a routed detour in 152 ps. The worst hold
paths are the merge's FIFO shifts and the debit inputs into
`u_debit_steer.entry_1` (-42.4 ps at SS from `dbt1_queue[1]`). The
worst slews are on the west bus rank's scan inputs (523 ps against 320
ps). `make top-clock-report` on the final database finds core_clk's 6,132
registers at 477.5 to 582.9 ps at SS (skew 105.4 ps) and its 1,383 port
registers up to +49.2 ps from the mean against the target of 33 ps
(+35.7 ps at FF), so the report fails. The mean arrival at the flops of
each of the eight slices lies within 12.0 ps of the top's mean at both
corners, and fab_clk meets its target.

### Repair on the routed top

A probe (not committed) loaded the routed database with the final SPEF
and ran `repair_timing -setup -sequence "sizeup,swap"`, with no router
started. It crashed with signal 11 at the first resize, in
`grt::GlobalRouter::addDirtyNet` called from `dbInst::swapMaster`: the
global router's callback on the database is live although no global
route was loaded. A probe on the global routes with the incremental
router started found GRT-0183 again during `repair_design`, now with the
tree's non-default rule taken off all 8 clock nets that carried it, so
that rule is not its cause; the net (`net31244`) is one that the repair
had just made. With the default move sequence `repair_timing -setup`
crashed with signal 11 in `RepairSetup::setupMoveSequence` on the global
routes; with `-sequence "sizeup,swap"` it ran 19 minutes without
finishing its first pass and was stopped. `make top-eco` was therefore
not run, and the final stage reads the detailed route.

### Global route in the resistance-aware mode (run H)

`global_route -resistance_aware` on run F's tree (commit 4e0f4a7 with
`-resistance_aware` added to the `global_route` call of
`flow/top/global_route.tcl`, in a build folder of its own, not on main) took the clock trunks up to
M6 and M7 (`clknet_3_6_1_core_clk`: 49 guides on M6 and 18 on M7,
against few there before). Overflow was 1,054 against 1,058, setup -62.4
ps at SS and hold -18.6 ps at FF on the routes, against -73.7 and -27.3
ps. Its detailed route, beside run F's, left 34,978 markers after
iteration 0 and 11,111 after iteration 1 (run F: 33,593 and 10,323), and
was stopped then to give the cores to run F's final stage and sign-off.
The mode helps timing at global route but not the markers, which come
from the bus ports.

## Shift constraints for scan_enable

In the shift mode `scan_enable` had input delays on both clocks (3 ns
each, from their mean arrival at the registers). The 1 ns bound between
the clocks then applied to its fab_clk-launched paths into the core_clk
flops, and gave -5.6 ns of shift setup at the slices' `scan_enable`
pins, whose view alone asks 1.34 ns of setup for the slice's own enable
tree (whole sign-off run at commit c26e5c7). False paths from the port
to either clock were refused by sign-off (they matched no path and left
the crossing unbounded), and a 10 ns `set_max_delay` from the port
passed shift setup, exceptions and constrained but broke the
specification's largest max delay of 1 ns in the sdc check (run `--only
slack,exceptions,constrained,sdc` at commit 6e3f7a7, and CI's early run).

The tester gives both clocks in this mode at one period and one phase,
so `scan_enable` is now referred to a virtual tester clock,
`scan_tester_clk` at 10 ns, with core_clk's mean arrival at the
registers as its source latency (the reference that the other port
budgets use), and 3 ns and 0 of input delay. Its paths to the flops of
both clocks are then timed against the shift period, and no exception
reaches past 1 ns. `signoff run signoff/top.toml --early
build/top/1_synth.v` passes constrained, exceptions (3 of 3) and sdc (23
of 23) with it; a first form with 1 ns of minimum input delay was
refused by sdc (the minimum must be at most 0). It has not yet been
read on the routed top, where the paths reach the slices' views.

## Fifth pass: a margin for the bus pins (run J)

The machine's build folder was empty at the start of this pass, so the
slice was built again first (slice sign-off record, fourth run) and the top
from its synthesis on the new slice's views.

### Floorplan and grid

In run F the core reached the die edge, so the always-on grid's M5 straps
with their via stacks to the rails stood at x = 0.3 um and its M6 straps
ran out to the die edge, beside and under the bus pins, which stand on M4
and M6 two tracks apart. Commit b4e3188 changes the floorplan and grid:

- The core stands three slice steps (5.184 um) back from the west and east
  die edges. The grid ends at the core, so no strap, rail or via lies
  between a bus pin and the first cells. The bus pockets now start at the
  core's edges.
- Vertical straps count their offsets from the core's edge, so each offset
  is given on the die's grid and moved to the core's, which keeps every
  strap where it stood on the die, under the same bumps. The switched
  regions span the core, as the always-on grid does.
- Reading the first try of this grid showed that the spine's VSS and the
  slice rows' VSS had met only where one M5 strap of the spine happened to
  touch a slice's VSS pin: with the straps moved, `check_power_grid`
  failed on VSS. The spine's VSS straps on M9 now stand in line with the
  rows' (the always-on grid lists VSS first), and each of the 96 pairs is
  carried across the 1 um gap that keeps VDD_SW from VDD_AON.
- The scan stitch follows a buffer that the placement's repair put between
  a slice's input clamp and its scan pin.

Both floorplans were carried to global route side by side on the slice's
global-route views (`make top-global-route THREADS=3
TOP_SLICE_VIEWS=...`, build folders of their own), and the new one again
on the routed slice's views (run J, main's build). Overflow by band of x
is summed from the congestion report by `scripts/congestion_bands.py`
(25 um bands), and from the same report in finer bands by a short script
that was not committed:

| Run | Views | Overflow | West, middle, east (25 um bands) | Within 10 um of an edge | 10 to 25 um | Setup at SS | Hold at FF | Wire length |
|---|---|---|---|---|---|---|---|---|
| old floorplan | slice global route | 1,065 | 219, 528, 310 | 529 | 0 | -68.8 ps | -17.6 ps | 1,109,159 um |
| margin | slice global route | 962 | 185, 491, 282 | 92 | 375 | -77.1 ps | -25.1 ps | 1,108,775 um |
| margin (run J) | routed slice | 890 | 204, 422, 262 | 101 | 365 | -87.3 ps | -47.1 ps | 1,100,334 um |

The margin took the overflow off the pins' own gcells: what is left at the
ends lies 10 to 25 um in, where the pockets' nets turn into the spine, and
is horizontal. Overflow fell by a tenth, and the detailed route is the
judge of the markers that the pins caused.

Run J's clock tree put 5 delay buffers ahead of the top's tree (top flops
529.9 ps, slice flops 528.3 ps at SS), 2,315 hold buffers (run F: 5,695)
and ended at -1.1 ps of setup and +15.0 ps of hold on placement
parasitics. On the global routes its worst hold path is a debit input into
`u_debit_steer.entry_1[26]_reg` (-47.1 ps at FF), whose clock arrives 86.4
ps after the mean at the registers against which the input is budgeted:
the port registers' spread, not the data path, makes that miss.

### Repair on a routed database

The crash at the first resize came from the incremental global router
being started on a routed database whose global routes had not been
loaded. A probe (not committed) on the routed slice of commit f59af8d
read the database, extracted it, read the guides of its global route
(`read_guides`), started the incremental router and ran `repair_design
-slew_margin 10` and `repair_timing -setup -setup_margin 15`: it ran
without a crash and took setup from -3.1 to +15.0 ps at SS with 35
resized cells (32 of them a change of threshold voltage only), in a few
minutes. `flow/common/eco.tcl` now reads the guides before starting the
router (commit f30b005), and the top's ECO bounds its detailed route at 6
iterations and repairs setup with a 10 ps margin.

### Detailed route of run J

`make top-detail-route` at 12 threads (commit 50bfaf1 pins that count),
from 04:49 to 06:16 (1 h 27 min), beside the slice's second rebuild for
most of it:

| Iteration | 0 | 1 | 2 | 3 | 4 to 9 | 10 |
|---|---|---|---|---|---|---|
| Markers, run J | 35,753 | 10,154 | 8,775 | 397 | 361 to 340 | 329 |
| Markers, run F | 33,593 | 10,323 | 10,035 | 2,048 | 1,292 to 836 | 735 |

Of the 329 markers left (sign-off's routing report, sorted by place with a
short script that was not committed), 273 lie in one corner of the east
bus pocket (x 482 to 484 um, y 141 to 152 um), where the pocket's
western edge meets `u_slice_7`'s north-east corner: 832 cells stand within
that box and 2 um around it, among them 140 rank flops, 132 inverters and
121 port buffers of the east rank and 48 hold delay cells. 38 lie at the
north pins (x 244 to 251 um), where the switched grid's M6 and M7 straps
reach the north die edge beside `ahb_hrdata`, `scan_in` and `scan_out`
pins (the same fault that the margin removed at the west and east
edges), and 18 in the west pocket. None is left at the bus pins.

### Sign-off of run J

`signoff run signoff/top.toml -j 12` on run J's final database (commit
f30b005, the slice of commit f59af8d), 06:41 to 07:19:

```
FAIL  clocks       12 of 16 items passed, 875 s
        fail port_skew/func/SS/core_clk: 0.069506 ns (at most 0.05555), u_pop_merge.pop1_queue[5]_reg/CLK at 0.5945, mean 0.525; 1 of 1383 port registers over
OPEN  slack        28 of 36 items passed, 235 s
        fail setup/func/SS: -0.22643 ns (at least 0), u_pop_merge.took[5]_reg/QN to u_pop_merge.pop1_queue[0]_reg/D; 678 of 13520 endpoints miss, by 19.88 ns in all
        fail hold/func/SS: -0.052886 ns (at least 0), dbt0_queue[6] to u_debit_steer.entry_1[24]_reg/D; 22 of 13520 endpoints miss, by 0.6256 ns in all
OPEN  routing      329 markers (111 shorts)
OPEN  drc          32 results in 5 rules (M4.S.2 20, V4.S.1-2-3 5, M5.S.2 4, M6.S.1 2, V6.S.1-2-3 1)
OPEN  lvs          44 shorts
PASS  sdc          23 of 23 items passed, 877 s
```

| Item | Run F (commit c26e5c7) | Run J (commit f30b005) |
|---|---|---|
| router markers | 735 | 329 |
| drc results | 196 in 13 rules | 32 in 5 rules |
| lvs shorts | 90 | 44 |
| func setup at SS | -134.3 ps, 705 endpoints | -226.4 ps, 678 endpoints |
| hold at SS, FF | -42.4 ps, -42.3 ps | -52.9 ps, -47.2 ps |
| slew violators at SS | 467 | 449 |
| drop, VDD_AON, VDD_SW, VSS | passes, passes, 2.25% | 1.27%, 0.91%, 1.37% (limit 1.9%) |
| sdc | 10 ns max delay against 1 ns | passes |

The drop figures come from `signoff run signoff/top.toml --only ir` after
`power.sources` in `signoff/top.toml` was written again from the grid
stage's bump file: the whole run still read the bump points of the old
grid, two of which no longer lie on a strap of their net. The VSS drop
at the west pocket fell from 2.25% to 1.37% with the VSS straps carried
across the spine's edges.

The worst setup path runs in the pop merge, from `took[5]` to
`pop1_queue[0]`: the launching flop's clock arrives at 609.1 ps and the
capturing one's at 482.5 ps, and single-drive cells (an INVx1 into 21.7
fF with 277 ps of slew, an OR4x1 into 19.9 fF) drive long routed wires.
`make top-clock-report` on the final database: core_clk's 6,132
registers at 491.5 to 594.5 ps at SS (skew 103.0 ps), the port registers
up to +69.5 ps from the mean against 33 ps (MISSED, and +52.0 ps at FF),
each slice's flops within 16.2 ps of the top's mean at both corners,
fab_clk within 7.2 ps.

### Routing ECO on run J

`make top-eco` (commit f30b005) read the routed database, its extraction
and the guides, and started the incremental router. `repair_design`
inserted 171 buffers on 145 nets; `repair_timing -setup` then crashed
with signal 11 in `RepairSetup::setupMoveSequence`. Two probes (not
committed) crashed the same way with the sequence `vt_swap,sizeup,swap`
and with the slices held by `set_dont_touch`; with `sizeup,swap` the
repair ran, and took setup from -226.4 to -65.1 ps in its first 300
passes (177 resized cells, 51 pin swaps). The ECO then repaired setup with
those moves alone (commit 1b73e05); it reached -61.0 ps after 1,242
passes and crashed in the repair's last phase, which swaps threshold
voltages whatever the sequence (signal 11 in
`VTSwapSpeedMove::isSwappable`). With those swaps skipped (commit
8b981a9) the ECO ran through its repairs: setup -220.9 to -21.7 ps at SS
on the extracted routes (339 cells sized up, 190 pin swaps, 66 endpoints
left), hold -57.2 to +15.0 ps with 998 hold buffers, and 3,887 nets
marked for rerouting. Its detailed route was stopped in its first
iteration, before the end of this pass, so there is no routed ECO
database, and the final stage still reads the detailed route.

## Sixth pass: the top on the signed-off slice (run K)

Run K builds the top from its floorplan on the slice that the flow of
commit 155f9c7 builds and signs off (the slice's build was reused: every
one of its stage stamps matched main's flow). It reads run J's markers
and sign-off as follows (commit 45a5049):

- **East bus pocket.** The pocket's 592 flops were packed flop to flop,
  5.72 um deep, and the inverters and port buffers between them and the
  pins were placed beside them: cell area filled 90 to 103% of the rows
  in 4 um bins at x 480 to 488 um and the spine's bottom 40 um, against
  next to nothing west of x 476 um at those heights (read from run J's
  global-route database). 273 of its 329 markers lay there. Each pocket
  flop is now followed by a gap that leaves the pocket at 40% of its rows
  (`TOP_POCKET_FILL`), 13.72 um deep.
- **North pins.** The switched grid's regions spanned the die in y, so its
  M6 and M7 straps reached the north pins (38 markers, two of the traced
  shorts). The regions now stand back from the north and south edges by
  the core's 5.184 um margin at the west and east ones.
- **Scan port buffer names.** The top's scan stitch names its port
  buffers and their nets with the bit written plainly (`scan_in_3_buffer`),
  so that the routing ECO's SPEF read finds them.
- **Unbuffered ports.** Sign-off's electrical check found 42 input ports
  of run J that meet logic with no buffer between. The routing ECO now
  gives each input port whose net reaches a cell that is not a flop, a
  buffer or a delay cell a BUFx2 of its own (`flow/common/port_buffers.tcl`);
  on run K's global-route database that rule finds 22 ports (AHB address,
  size, select and ready bits and the debit queue inputs), and
  legalization moved the new buffers at most 1.6 um (a probe, not
  committed).
- **Routing ECO in the flow.** The final stage reads the ECO's database
  (`TOP_ROUTED := 11_eco`), so `make top-route` runs detailed route, ECO,
  final stage and GDS in turn.

Global route (run K, 4 threads): overflow 763 after the extra rounds
(740 in the congestion report: west 104, middle 636, east 0 in 25 um
bands, against run J's 204, 422 and 262), setup -124.7 ps at SS and hold
-5.6 ps at FF on the routes (run J: -87.3 and -47.1 ps). The clock tree
put 5 delay buffers ahead of the top's tree (top flops 527.6 ps, slice
flops 530.0 ps) and 2,502 hold buffers, and ended at +0.1 ps of setup.
The worst setup path at global route is again in the pop merge, from
`took[18]` (clock at 576.4 ps) to `pop1_queue[1]` (521.0 ps). The east
end of the spine no longer overflows; the middle carries more, since
the pockets now take 14 um of every spine row at each end.

Detailed route (run K, 12 threads): 33,304 markers after the first
iteration, 8,613 after the second, 26 after the eighth and none after
the tenth, in 56 min, with no antenna violation after it; run J left 329
after eleven iterations in 1 h 27 min. The pocket gaps and the inset
regions removed both of run J's hotspots.

### Routing ECO of run K

The ECO (`make top-eco` as part of `make top-route`, commit 45a5049) read
the routed database with its extraction: setup -166.9 ps at SS and hold
-28.5 ps on the extracted routes, and no SPEF name left unmatched (run J's
read had 148). It buffered 22 input ports, `repair_design` put in 174
buffers on 158 nets, the setup repair sized up 349 cells and swapped pins
on 121 (-166.9 to -5.6 ps), and hold repair put in 306 buffers (+15.0 ps).
Its detailed route stopped with signal 11 about 19 minutes into its first
iteration, after `checkConnectivity break` on nets such as `_41322_` and
`ahb_haddr[10]`: the script destroyed the wires of the 1,869 nets on new
and moved cells only, so the pins of resized cells and the nets of
swapped pins were left on wires that no longer met them. From commit
bd6ca64 the script records each cell's place, master and pin connections
before the repairs and reroutes every net of a cell whose record
changed: 5,626 nets in the run that followed.

With that change (commit bd6ca64) the ECO's repairs gave the same
figures (setup -5.6 ps, hold +15.0 ps) and 5,626 nets lost their wires,
but its detailed route stopped again with signal 11, 26 minutes into its
first iteration, after 6,123 `checkConnectivity break` messages on nets
such as `_00003_`, most of them nets that the repairs had not touched by
the record above. The cause was not found in this pass. The final stage
reads the detailed route again (`TOP_ROUTED := 11_detail_route`), which
has no marker; its extracted timing is the ECO's starting point, setup
-166.9 ps at SS and hold -28.5 ps.

### Sign-off of run K

`signoff run signoff/top.toml -j 12` on run K's final database (commit
adb9fa2, 40 min), with excerpts of its report:

    PASS  ir           3 of 3 items passed, 723 s
    FAIL  clocks       16 of 17 items passed, 796 s
            fail pending/*: nothing fails under the pending row top:clocks: remove the row
    FAIL  lvs          7 of 8 items passed, 806 s
            fail pending/*: nothing fails under the pending row top:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 2337 s
            fail pending/*: nothing fails under the pending row top:drc: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row top:levels: remove the row
    OPEN  slack        28 of 36 items passed, 180 s
            fail setup/func/SS: -0.16693 ns (at least 0), u_pop_merge.took[18]_reg/QN to u_pop_merge.pop1_queue[1]_reg/D; 569 of 13520 endpoints miss, by 14.89 ns in all
            fail hold/func/SS: -0.028222 ns (at least 0), dbt1_queue[4] to u_debit_steer.entry_1[52]_reg/D; 13 of 13520 endpoints miss, by 0.1661 ns in all
    SIGNOFF FAIL top (not signed off): 21 passed; failed: routing, drc, lvs, clocks, levels; open: mutants, slack, electrical, record

Routing, drc, lvs, clocks and levels failed only on their pending rows,
which described run J and had nothing left under them; they were
removed (commit b239491). Open: setup -166.9 ps at SS and output setup
-36.7 ps at `scan_out[3]`; hold -28.2 ps at SS, -23.0 ps at TT and -22.1
ps at FF from the debit queue inputs; 430 pins over the slew limit at SS
(236 at TT, 244 at FF) and one over the capacitance limit; 21 input
ports that meet logic with no buffer between; mutants 24 of 30 (as
before). Power 119.2 mW at TT. The deck ran on 340 of the die's 1,700
windows, as sign-off draws them.

`make top-clock-report` on the same database: core_clk's 6,132 registers
at 500.1 to 561.4 ps at SS (skew 61.3 ps; run J 103.0 ps), the 1,383 port
registers within +31.0 ps of the mean at SS and +20.2 ps at FF against
33 ps (met; run J +69.5 ps), each slice's flops within 29.1 ps of the
top's mean. `make outline` on the signed-off slice and this top: slice
90.774 x 180.36 um (16,372 um2), die 417.366 x 416.88 um (173,992 um2),
channels 11.178 um, spine 54 um.

`make flat-timing` on run K's final netlists and SPEFs: setup -166.9 ps
at SS, hold -0.5, -7.4 and -13.2 ps (func, SS, TT, FF) and -28.2 and
-22.1 ps (shift, SS, FF); every one of the 5,909 drivers without
parasitics drives a net that nothing reads, so the judge fails on timing
alone. The func hold reads better flat than in sign-off (-28.2 ps at SS
on the debit input paths); the difference was not looked into.

## Seventh pass: the routing ECO routes every net again (run L)

Run L is run K's detailed route taken through the routing ECO (commit
9f91063) and the final stage. Both earlier ECO routes had stopped in
their first iteration. The router's log of the second showed where its
guides went wrong before any wire was laid:

    Error: _00003_ 2Error: Error: _28771_ 2 pin not visited #guides = 6
    Error: checkConnectivity break, net _00003_

`pin not visited` came 10,444 times, `bp.y() >= ep.y()` (a guide of zero
length) 61 times, and run K's own detailed route, from the same global
route, had neither. The guides that the incremental global route handed
on after `read_guides` missed pins of nets that the repairs had not
touched, so rerouting only the touched nets cannot work from them. The
ECO now keeps its repairs as before (on the extracted routes, with the
router in incremental mode), then destroys every signal and clock wire
and clears every guide, and runs a new global route and a detailed route
with the settings of their own stages (`flow/common/eco_reroute.tcl`,
`TOP_ECO_REROUTE_ALL := 1`). A first try placed the repairs on placement
estimates beside the read SPEF and stopped at once with EST-0104
(inconsistent parasitics state).

The repairs read as in run K: 22 input ports buffered, 174 buffers on
158 nets for slew and capacitance, 349 cells resized and 121 pin swaps
for setup (-166.9 to -5.6 ps on their own estimate), 306 hold buffers
(-28.5 to +15.0 ps).

| Step of `make top-eco` | Run L |
|---|---|
| extraction and repairs | 7 min |
| global route (2 rounds) | 2 min, overflow 753 (run K 763) |
| detailed route | 33,486, 8,642, 7,600, 493, 37, 16, 16 and 0 markers, 51 min at 12 threads |
| antennas | none |
| whole stage | 62.5 min |

The final stage's own report on the extracted routes gives setup -80.6
ps at SS (TNS -5.76 ns) and hold +3.1 ps, against -166.9 ps and -28.5 ps
for run K. The repairs' estimate of -5.6 ps did not hold, because the
changed nets were estimated from wire-load models
(`EST-0027 no estimated parasitics`) and every other net was routed
afresh. The worst path is still the pop merge:

    594.6  594.6   clock network delay (propagated)
           773.3 ^ u_pop_merge.taken[4]_reg/QN (SDFHx1_ASAP7_75t_L)
          1695.9 ^ u_pop_merge.older[142]_reg/D (SDFHx1_ASAP7_75t_L)
    521.3 1632.3   clock network delay (propagated)
           -80.6   slack (VIOLATED)

About 1.1 ns of logic at SS against a 1,111 ps cycle, with the launching
clock 73 ps after the capturing one (44.4 ps of it given back as clock
reconvergence pessimism).

### Sign-off of run L

`signoff run signoff/top.toml -j 12` on run L's final database (commit
cdf41af, 39 min) ends SIGNOFF OPEN with 26 checks passing and no
failure; mutants, slack, electrical and record are open on their
pending rows:

    PASS  routing      6 of 6 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 2324 s
    PASS  lvs          7 of 7 items passed, 910 s
    PASS  clocks       16 of 16 items passed, 1049 s
    OPEN  slack        33 of 36 items passed, 466 s
            fail setup/func/SS: -0.080649 ns (at least 0), u_pop_merge.taken[4]_reg/QN to u_pop_merge.older[142]_reg/D; 310 of 13520 endpoints miss, by 5.759 ns in all
            fail hold/func/FF: -0.003123 ns (at least 0), u_pop_merge.arrival[29]_reg/QN to u_pop_merge.fifo[379]_reg/D; 7 of 13520 endpoints miss, by 0.008934 ns in all
    OPEN  electrical   5 of 13 items passed, 464 s
            fail slew/func/SS: 73 pins over; worst wire28252/A 0.4251 ns (at most 0.32), place25358/A 0.3992 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst _69744_/Y 23.06 fF (at most 23.04)
    SIGNOFF OPEN top (not signed off): 26 passed; open: mutants, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

| Sign-off item | Run K (adb9fa2) | Run L (cdf41af) |
|---|---|---|
| setup, func, SS | -166.9 ps, 569 endpoints, 14.9 ns | -80.6 ps, 310 endpoints, 5.76 ns |
| output setup, scan_out[3] | -36.7 ps | met |
| hold, SS / TT / FF | -28.2 / -23.0 / -22.1 ps | met / met / -3.1 ps (7 endpoints) |
| slew, SS / TT / FF | 430 / 236 / 244 pins | 73 / 35 / 36 pins |
| capacitance | 1 pin at SS, 27.4 fF | 1 pin at FF, 23.06 fF against 23.04 |
| input ports without a buffer | 21 | none |
| mutants, all | 24 of 30 | 25 of 30 |
| power at TT, drop | 119.2 mW | 119.3 mW, 1.20% |

Routing, drc, lvs, clocks and levels pass as in run K. The worst slews
are at the inputs of buffers from the placement-stage repair
(`wire28252`, `place25358`), whose nets were routed again after the
ECO's `repair_design` had judged them on run K's wires. Where these nets
run was not looked into.

`make top-clock-report` on run L: core_clk's 6,132 registers at 506.1
to 571.2 ps at SS (skew 65.0 ps), its 1,383 port registers up to +34.5
ps from the mean at SS (`u_debit_steer.entry_0[49]_reg`), against the
33 ps that the script holds them to, and +23.6 ps at FF; every slice's
flops within 17.1 ps of the top's mean. Sign-off's clocks check, which
measures the port skew its own way, passes. The ECO routes the clock
nets again too, and with the hold buffers the farthest port register
went from +31.0 ps (run K) to +34.5 ps.

## Eighth pass: threshold-voltage swaps on the routed top (run M)

Run L's setup miss lay on logic paths of about 1.1 ns at SS made almost
entirely of LVT cells (54,954 of the 58,102 cells of its netlist). An
SLVT cell has the same footprint and pins as its LVT and RVT twins, so a
swap between them changes no wire: the routed database stays valid and
only the GDS changes. The resizer's own swap moves had crashed on this
top (signal 11 in `VTSwapSpeedMove::isSwappable`), so a stage of its own,
`flow/top/vt_swap.tcl` (`make top-vt`, commit 66edfd9), reads run L's ECO
database and its extracted parasitics and swaps with `swapMaster`:

1. every LVT or RVT cell on a path that fails setup at SS becomes SLVT
   (the walk along each path stops at the launching register's clock
   pin, so no clock buffer is touched), round by round until no failing
   path has a cell left to swap;
2. every cell on a path that fails hold at FF or SS becomes RVT (an SLVT
   cell LVT, if RVT costs too much), and the swap is undone where worst
   setup would fall below zero or the corner's worst hold would get worse.

    vt: before                       setup SS    -80.6 ps, hold SS    3.1 ps, hold FF   -3.1 ps
    vt: round 1, 1618 to SLVT        setup SS      5.6 ps, hold SS    3.1 ps, hold FF   -4.4 ps
    vt: round 2, 0 to SLVT           setup SS      5.6 ps, hold SS    3.1 ps, hold FF   -4.4 ps
    vt: hold pass 1, 34 slowed       setup SS      5.6 ps, hold SS    3.5 ps, hold FF   -0.9 ps
    vt: hold pass 2, 0 slowed        setup SS      5.6 ps, hold SS    3.5 ps, hold FF   -0.9 ps

The hold left at FF in this session is on `scan_enable`'s paths to the
pop merge's `SE` pins (-0.85 ps at `u_pop_merge.fifo[282]_reg/SE`),
which the flow's SDC times at core_clk's mean arrival. None of the 34
swaps kept reached them, and their buffers were not looked into. The
final netlist has 1,923 SLVT cells of 58,102 (3.3%, run L 306). The
final stage's own report (functional SDC) gives setup +5.6 ps at SS and
hold +3.5 ps, with no failing setup endpoint.

The first database of this stage (commit 66edfd9) failed sign-off's
layout checks although no wire had been touched on purpose:

    FAIL  routing      5 of 21 items passed, 1298 s
            fail rules/Min_Area/M2: 29428 in .../routing/violations.txt: _00001_ at 252.801 171.261 um, ...
    FAIL  lvs          6 of 7 items passed, 919 s
            fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 151.623 um, ...
    SIGNOFF FAIL top (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: mutants, electrical, record

The stage had extracted the routes in the same session and then written
its database. Counted with `dbWire::count` on the signal and clock nets,
run L's ECO database holds 4,016,504 wire elements when read and
749,340 once `extract_parasitics` has run on it, and the stage's
database had the second figure. A plain `swapMaster` on the unextracted
database leaves every wire of the cell's nets as it was. The final stage
writes its database before it extracts, which is why run L passed. From
commit 66edfd9's successor the extraction runs in a session of its own
(`flow/top/extract.tcl`), which writes only the SPEF that the swap stage
reads.

The routing ECO's incremental mode (`flow/common/eco.tcl` without
`ECO_REROUTE_ALL`) also extracts before it routes, so the wires of the
nets it left alone had been rewritten when its detailed route read them.
That is the likely cause of the 6,123 connectivity breaks on untouched
nets and the signal 11 of run K's ECO (sixth pass). It was not tried
again: the top's ECO routes every net afresh, and no final stage reads
the slice's ECO.

### Run M after the fix

With the extraction in its own session (commit 9236ae9) the swap stage
made the same 1,618 and 34 swaps, and its database keeps all 4,016,504
wire elements of run L's. The final stage's report gives setup +5.6 ps at
SS and hold +3.5 ps.

`signoff run signoff/top.toml -j 12` on it (40 min):

    PASS  slack        36 of 36 items passed, 490 s
    PASS  routing      6 of 6 items passed, 1224 s
    OPEN  electrical   5 of 13 items passed, 486 s
            fail slew/func/SS: 74 pins over; worst wire28252/A 0.4251 ns (at most 0.32), place25358/A 0.3992 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst _69744_/Y 23.06 fF (at most 23.04)

| Sign-off item | Run L (cdf41af) | Run M (9236ae9) |
|---|---|---|
| setup, func, SS | -80.6 ps, 310 endpoints | met |
| hold, FF | -3.1 ps, 7 endpoints | met |
| slew, SS / TT / FF | 73 / 35 / 36 pins | 74 / 35 / 37 pins |
| capacitance, FF | 1 pin, 23.06 fF | the same |

A probe of a third step, which gave the driver of every net over the slew
or capacitance limit an SLVT cell where no worst slack got worse, kept
21 swaps and left 46 pins over in its own session. It did not close
the check and was not taken.

`make flat-timing` on run M fails on setup by 15.4 ps at SS from the
debit inputs:

    Startpoint: dbt1_valid (input port clocked by core_clk)
    Endpoint: u_debit_steer.entry_1[48]_reg
      590.6   clock core_clk mean arrival, taken by the input delay
     1090.6 v input external delay (500 ps)
     1570.3   data arrival time
    -15.4   slack (VIOLATED)

The input delay counts from core_clk's mean arrival at the registers,
which the flat session takes over the slices' flops as well (590.6 ps at
SS), while sign-off times the slices by their Liberty views and meets
this path. Hold is met at every corner in the flat sessions. Which of the
two references the port budget means was not settled.

## Ninth pass: flat timing's reference, electrical repair on the routes

### Flat timing against the top's own registers

The sign-off command's port budgets count from the mean clock arrival at
the registers of the layout it reads, and leave hardened blocks out of
that mean. In the flat session the slices' flops are ordinary registers,
so the same SDC took the mean over all of them. `flow/flat_timing.tcl`
now leaves the registers inside the slices out while the SDC sets its
delays, and prints both means:

    flat: core_clk mean arrival 529.5 at the top's registers, 555.4 at all   (func, SS)
    flat: core_clk mean arrival 326.5 at the top's registers, 332.8 at all   (func, FF)

The first figure equals sign-off's clock arrival for core_clk at SS
(0.5295 ns). `make flat-timing` on run M's final netlists and SPEFs
(build folder of its own) then passes:

| Flat timing, run M | Mean over all registers | Mean over the top's |
|---|---|---|
| setup, func, SS | -15.4 ps (TNS -91.8 ps) | +5.6 ps |
| hold, func, FF | +0.7 ps | +0.7 ps |
| into the slices, setup SS / hold FF | +44.1 / +25.5 ps | +71.7 / +25.5 ps |
| out of the slices, setup SS / hold FF | +242.0 / +22.1 ps | +214.4 / +22.1 ps |

Setup at SS and hold at FF now equal sign-off's (+5.637 ps and +0.687 ps).

### Electrical repair after the swaps (runs N and O)

Run M's 74 slew violators at SS lay on 31 nets: ten input ports on the
north edge (AHB write data and scan inputs), fourteen two-pin nets
between placement buffers along the spine, and a few nets of many loads.
The port nets were the worst:

    Net ahb_hwdata[16]    wire 33.4 fF, 157 um on M2 and M3
     ahb_hwdata[16] input port (247, 337)
     wire28252/A input (BUFx16f_ASAP7_75t_R) (231, 194)
    slew 143 ps at the port, 425 ps at wire28252/A

These ports sit over the 10.8 um channels between the north slices, which
hold no row, so no buffer can stand near the pin, and the router took the
pin's own layer, M3 (36 ohm/um in the platform's figures), for the whole
143 um down the channel. The routing ECO's `repair_design` cannot mend that,
and on the routed database it counts new nets without wires (EST-0027):
in a probe it put in 87 buffers and still saw 28 violators.

The new stage `make top-electrical` (`flow/top/electrical.tcl`) reads the
swap stage's database and SPEF, lists every net with a load within 5% of
the limit at SS or FF, and routes it again from the routes that the
database keeps as guides. The timer's violator list leaves out run M's
capacitance violator, 23.06 against 23.04 fF, within its rounding, so the
worst driver at FF is read from the verbose report as well. In run N the
port nets got guides of their own, a stack at the pin up to M7, M7 down
the channel and M6 along the load's row, and the other nets a BUFx6f
midway to their far loads. The leaf buffer of the debit steer's late
port registers became its SLVT twin. The detailed route left 4,833,
403, 134 and 2 markers after iterations 0 to 3 and none after the
seventh, in 28 min at 12 threads, with no antenna violation.

Run N, in the final stage's report and in `signoff run signoff/top.toml
--only electrical,slack,clocks -j 3` (build folder of its own):

| | Run M | Run N |
|---|---|---|
| slew violators in sign-off, SS / TT / FF | 74 / 35 / 37 | 11 / 7 / 7 |
| worst slew, SS | 425 ps (wire28252/A) | 488 ps (a new buffer's input) |
| capacitance, FF | 23.06 fF against 23.04 | passes |
| setup, SS / hold, FF (flow's report) | +5.6 / +3.5 ps | +5.9 / +0.9 ps |
| sign-off slack, 36 items | pass | pass |
| port registers from core_clk's mean, SS (`make top-clock-report`) | +34.5 ps | +30.3 ps |

Every port net came clear (ahb_hwdata[16] now 142 um on M7). The eleven
left were the spine's two-pin nets: each half of a buffered net
detoured on M2 to M5 in the crowded rows around y = 162 um,
net25503 reaching 41.7 fF over 80 um, and two port nets whose routes
were not among the guided ones had grown to 48 fF in the new route.
Run O therefore routes every two-pin net on the list by its own guides,
as the ports were, and keeps buffers for nets of more loads, with the
margin raised to 10%.

Run O's first try kept the old wires of the nets it did not touch, as
run N had. Its detailed route stopped in the third iteration:

    [ERROR DRT-1231] Pin u_pop_merge.fifo\[594\]_reg/SE does not have access point

on the scan enable's net, which the repair had not touched and no new
buffer stood near (the nearest 20 um away). The router follows every net's
guides again in any case (4,833 markers after run N's first iteration), so
the stage now destroys every wire and keeps the guides, as a fresh route
would.

Run O (second try, at 10% margin): 126 nets listed, 100 two-pin nets
guided on M6 and M7 and 26 buffered. With every wire destroyed the
detailed route left 37,955, 9,209, 8,329, 513 and 87 markers after
iterations 0 to 4 and none after the tenth, in 58 min at 12 threads,
with no antenna violation. The final stage's report:

| | Run M | Run N | Run O |
|---|---|---|---|
| slew violators, SS (flow's report) | 74 | 11 | 23 |
| setup, SS | +5.6 ps | +5.9 ps | -25.3 ps |
| hold, FF | +3.5 ps | +0.9 ps | +0.7 ps |

The nets on the list came clear, but routing every net again from its
guides moved others over the limit (place23502/A 369 ps, the scan input
of u_pop_merge.arrival[183]_reg 347 ps) and undid the setup that the
swaps had bought, as the routing ECO's reroute did in run L. The stage
does not converge while its detailed route reroutes the whole top, and
run N's kept wires were the reason it came out better. Neither run
closes the check, so the final stage reads the swap stage again, and
the electrical stage stays in the flow, unread, for the record.

### Run P

The SLVT twin of the debit steer's clock leaf moved from the electrical
stage into the swap stage (`TOP_VT_CLOCK_LEAF_SWAPS`), since a swap
between flavours changes no wire. The swap stage then made the same 1,618
and 34 swaps as in run M. This is the database that the final stage
reads at the top of main.

Run O's routed top, written by the final stage's picture step (the M7
runs of the guided ports down the channel between slices 1 and 2, and
slices 5 and 6, stand out against run P's in the README):

![run O](../../doc/images/top_electrical_run_o.png)

`signoff run signoff/top.toml -j 12` on run P (43 min, drc 41 of them):

    PASS  slack        36 of 36 items passed, 486 s
    PASS  clocks       16 of 16 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 2437 s
    OPEN  electrical   5 of 13 items passed, 484 s
            fail slew/func/SS: 74 pins over; worst wire28252/A 0.4251 ns (at most 0.32), place25358/A 0.3992 ns (at most 0.32)
    SIGNOFF OPEN top (not signed off): 27 passed; open: mutants, electrical, record

Setup +5.6 ps at SS and hold +0.7 ps at FF in both modes, power 119.4 mW,
drop 1.20%, no DRC or router marker, as in run M. `make flat-timing`
passes on the same netlists, and `make top-clock-report` meets its
target (port registers +30.3 ps at SS).

## Tenth pass: the electrical stage without the whole top routed again (runs Q and R)

Run O came out worse than run N because its detailed route routed every
net again. Two ways of routing only what the repair touches were tried on
run P's swap database, with run O's list (slew margin 10%: 126 nets, 100
two-pin nets guided on M6 and M7, 26 buffered). The stage now takes
`TOP_ELECTRICAL_WIRES` = reroute (run O, the default), keep (run Q) or
hold (run R); the recipe starts the stage again, at most six times, when
the router stops on a pin without access point, and routes that pin's net
afresh in the next try. Both runs were stopped, and the final stage reads
the swap stage as before.

Runs Q and R were made with the working tree before commit 9751def, which
puts their two scripts behind the one switch. That commit's three modes
were run again up to the detailed route (4 threads, `detailed_route`
replaced by a stop), and gave the same counts as the runs (reroute: wires
of 59,060 nets destroyed; keep: none beyond the repaired nets; hold: 145
nets routed afresh, 54,322 held, 4,738 released). Their detailed routes
were not run again. The check after the restore, that no routed net is
left without a wire, was not reached in any run.

### Run Q: old wires kept

The first try stopped in the second iteration exactly as run O's first try
had (7,344 and 1,016 markers after iterations 0 and 1):

    [ERROR DRT-1231] Pin u_pop_merge.fifo\[594\]_reg/SE does not have access point

The second try routed that pin's net (net28153, 35 pins) afresh and left
7,360, 1,016, 558 and 67 markers after iterations 0 to 3, each 2 to 10 min
at 12 threads. The fourth iteration, the router's guide-tile pass, then
stayed at 30% for 44 minutes with one thread busy in one worker (a stack
read in gdb: `FlexDRWorker::route_queue` in `FlexGridGraph::search`,
27.3 GB resident), and the run was stopped. Run N's guide-tile pass had
taken 8 s.

### Run R: other nets held

Every routed net that the repair did not touch was held as it stood: its
wire and guides set aside, its 1,162,038 shapes (segments and vias, read
with `dbWirePathItr`) written as special wiring, which the router keeps
and routes around, and the net made special while the router ran; after
the route the wires and guides go back. Two first tries found what the
router does with such nets: `check_placement` counts cells under special
wiring as blocked (DPL-0033), so the nets are held after the fill, and it
takes a special net's guides for unconnected ones (DRT-0218), so the
guides are set aside too. A held net with shapes on M1, V1, M2 or V2
within 0.3 um of a new buffer or of a pin of a net routed afresh was
released and routed again from its guides, so that those pins keep their
access: 4,738 nets (with 0.5 um and up to M3, in the try that stopped
on DPL-0033, 8,243).

    electrical: 145 nets routed afresh (42 without guides left as they are), 54322 nets held with 1162038 shapes, 4738 released

The markers after iterations 0, 1 and 2 were 28,960, 13,659 and 13,361,
about 9 min an iteration, and the run was stopped. The router's report
after iteration 1 (the same route, bounded at that iteration in a run of
its own) holds 13,806 markers: 5,738 end-of-line keep-outs, 4,598 shorts,
1,530 metal spacings, 1,020 end-of-line spacings and 662 cut spacings,
most on M2 (7,459) and M3 (2,000). 884 of them touch one of the 126
repaired nets; the rest lie between released nets and held ones, and 70%
fall in the spine between x = 240 and 340 um and y = 140 and 180 um. In
those rows the released nets cannot reach their old tracks once the
neighbours may not move, as the rip-up of runs N and O allowed.

Neither way closes the electrical check, and run N's figures (11 slews at
SS, capacitance passing) stay the best reached. What is left is a change
of the layout rather than of the route: north and south ports over the
spine's edges instead of over the channels between slices, at the next
floorplan.

### Run S: run N's rule from a commit

`TOP_ELECTRICAL_GUIDED` = ports (fd32ce6) brings back run N's rule: only
the ports' two-pin nets are guided on M6 and M7, the other nets are
buffered, and the old wires are kept (`TOP_ELECTRICAL_WIRES` = keep), at
a margin of 5%. On run P's swap database it listed 83 nets, guided 39
and buffered 45, as run N had, and the detailed route left 4,273, 403,
134 and 2 markers after iterations 0 to 3 and none after the sixth, in
19 min at 12 threads, with no antenna violation and no DRT-1231. The
final stage's report equals run N's:

| Flow's final report | Run P | Run S |
|---|---|---|
| slew violators, SS | 74 | 11 (worst electrical_buffer_4231401/A 487.5 ps) |
| capacitance, FF | 23.06 fF against 23.04 | passes |
| setup, SS / hold, FF | +5.6 / +3.5 ps | +5.9 / +0.9 ps |
| port registers from core_clk's mean, SS / FF | +30.3 / +23.6 ps | +30.3 / +24.1 ps |

The eleven left are the inputs of six new buffers on the spine's two-pin
nets and five placement or wire buffers nearby, whose halves detoured on
M2 to M5 in the rows around y = 162 um, as in run N. Since run S was
better than run P on every electrical figure and kept setup and hold, the
final stage was set to read it (a1373e8), with run S's settings as the
electrical stage's defaults.

`signoff run signoff/top.toml -j 12` on run S, stopped once the checks
below had printed and before drc, lvs and clocks had ended:

    FAIL  structure    5 of 7 items passed, 57 s
            fail undriven: 8 undriven nets and pins not listed under [[allow]] what = "undriven": electrical_buffer_131360.A, electrical_buffer_2031379.A, electrical_buffer_231361.A, electrical_buffer_2331382.A, electrical_buffer_431363.A and 3 more
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": electrical_net_131360, electrical_net_2031379, electrical_net_231361, electrical_net_2331382, electrical_net_431363 and 3 more
    FAIL  equiv        4 of 6 items passed, 182 s
            fail registers: 121 of 6234 registers' next states differ from the synthesised netlist: u_group_bucket.burst[43]_reg, ...
            fail macros: 5 of 1192 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], u_slice_7/scan_in[1], u_slice_3/scan_in[1], u_slice_3/scan_in[2], u_slice_3/scan_in[3]
    FAIL  gatesim      19 of 22 items passed, 320 s
            fail final/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL regs cycle 568:  read of 0x054 (size 2) read 0x00080000, expected 0x00000000 under mask 0xffffffff
    OPEN  electrical   7 of 13 items passed, 458 s
            fail slew/func/SS: 11 pins over; worst electrical_buffer_4231401/A 0.4875 ns (at most 0.32), electrical_buffer_4431403/A 0.4585 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 460 s

The stage had broken the netlist. The timer's slew violators include
drivers whose own output is over the limit, such as the clamp gates
`u_clamp_in_3.g_bit[1].u_and/Y` ahead of the slices' scan inputs, and
the stage passed such a driver to `insert_buffer` among the loads. The
driver then moved to the new net beside the buffer's output, and the
buffer's input was left undriven, on eight nets. Run N's rule did the
same, and run N's sign-off had run only electrical, slack and clocks, so
it was not seen there. Commit 860e275 leaves drivers out of the slow
loads; their loads are over the limit in their own right.

### Run T: the stage with drivers left out

At 860e275 the stage left out the eight drivers over the limit
(`u_clamp_in_3.g_bit[1].u_and/Y` and the other clamp gates, two register
outputs and one gate), and still listed 83 nets through their loads,
guiding 39 and buffering 45. The detailed route left 4,618, 378, 159, 1
and 0 markers, in 19 min at 12 threads, with no antenna violation. The
final stage's report:

| Flow's final report | Run P | Run T |
|---|---|---|
| slew violators, SS | 74 | 10 (worst electrical_buffer_2431383/A 479.5 ps) |
| capacitance, FF | 23.06 fF against 23.04 | passes |
| setup, SS / hold, FF | +5.6 / +3.5 ps | +5.9 / +0.9 ps |
| port registers from core_clk's mean, SS / FF (`make top-clock-report`) | +30.3 / +23.6 ps | +30.2 / +23.5 ps |

Six of the ten are the inputs of new buffers on the spine's two-pin nets,
as in runs N and S.

`signoff run signoff/top.toml -j 12` on run T (32 min, drc 32 of them):

    PASS  structure    7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  gatesim      22 of 22 items passed, 323 s
    OPEN  electrical   7 of 13 items passed, 377 s
            fail slew/func/SS: 10 pins over; worst electrical_buffer_2431383/A 0.4795 ns (at most 0.32), electrical_buffer_2931388/A 0.3807 ns (at most 0.32)
            fail slew/func/TT: 6 pins over; worst electrical_buffer_2431383/A 0.451 ns (at most 0.32), electrical_buffer_2931388/A 0.353 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst electrical_buffer_2431383/A 0.4369 ns (at most 0.32), electrical_buffer_2931388/A 0.3396 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 382 s
    PASS  clocks       16 of 16 items passed, 905 s
    PASS  drc          3 of 3 items passed, 1902 s
    SIGNOFF OPEN top (not signed off): 27 passed; open: mutants, electrical, record; not applicable: frozen, antenna, rebuilt, faults

with setup +5.863 ps and hold +0.915 ps, power 119.4 mW and the largest
drop 1.20% (VSS). The capacitance passes at every corner. `make
flat-timing` on run T's netlists and SPEFs passes: setup +5.9 ps at SS
and hold +0.9 ps at FF, into the slices +103.4 and +25.7 ps, out of them
+255.8 and +22.6 ps. The final stage reads run T at the top of main.

## Eleventh pass: a second electrical pass (runs U and V)

Run T's ten slews at SS were of three kinds. Six were inputs of the
first pass's buffers on the spine's two-pin nets, each driven by a BUFx3
over a route two to three times its 74 to 80 um span (net25523: 210 um
on M2 to M7, 39 fF). Two were the nets of the input ports
`ahb_hwdata[12]` and `[24]`, already on M7, 166 um down to buffers 20
and 23 um below the spine's top row. One was the port driver `output34`,
a BUFx2 driving `ahb_hresp` through 141 um of M7. In a probe on run T's
final database and SPEF, with only the six BUFx3 drivers swapped for
BUFx12f and no wire changed, the worst fell from 479.5 to 416.9 ps: the
detoured wire, not the driver, holds those nets.

The stage now runs twice (commit d3c98c7). The second pass reads the
first's database with a SPEF extracted from it, and besides buffering
what is still slow midway:
- a driver over the limit, or the driver of an output port that is, is
  resized to the BUFx12f of its own flavour when it is a weaker buffer;
- an input port's load buffer that stands more than 5 um farther from
  its port than the row nearest the port is moved into that row, in the
  port's column, so that the port's net is no longer than the channel
  between slices.
Only the new, resized and moved cells move in the legalization, and the
nets on their pins are routed again; the other wires are kept.

Run U resized and moved in the first pass as well. That pass resized 27
port drivers, moved 9 port loads and buffered 45 nets, 116 nets being
routed again; its detailed route left 4,963, 409, 130, 4, 3, 3 and 0
markers in 23 min. On its extracted routes the worst setup slack was
-43.6 ps at SS (run T +5.9 ps), on the pop merge's paths through
`place21566` (60.4 fF, 127 ps of wire) and `place22236` (59.1 fF,
117 ps): two nets of the merge, which run T's routes left within the limits,
detoured through the spine, and 31 pins stood within 5% of the slew limit, the
worst at 511.5 ps. Its second pass listed 13 nets, buffered 11 and
routed clean after 6 iterations (1,095 markers after the first), but its database was lost: the stage
script was edited while the pass ran. The pass wrote its database,
printed its last stage line and then stopped on an unset variable of
the hold mode's restore code, which stood at that place in the edited
file: OpenROAD reads the script as it runs it. The recipe's error then
made make delete the pass's output. Nothing was
measured on it. The first pass now keeps run T's rule, and only the
second resizes and moves.

Run V (commit d3c98c7) keeps run T's rule in the first pass, and that
pass gave run T's database again: the same 83 nets, 45 buffers, and
5,149, 378, 159, 1 and 0 markers. The second pass read it with setup
+5.9 ps and hold +0.9 ps on its own extraction and listed 20 nets with
loads within 5% of the limit: ten ports' two-pin nets guided on M6 and
M7 again, eleven nets buffered (the six spine nets among them), eight
port drivers resized from BUFx2 to BUFx12f (`output34` among them) and
the loads of `ahb_hwdata[12]` and `[24]` moved 41 and 47 um nearer
their ports, into the spine's top row. 31 nets were routed again, and
the detailed route left 2,330, 106, 44, 5, 5 and 0 markers in 25 min at
12 threads, with no antenna violation.

The final stage's report on run V, against run T:

| Flow's final report | Run T | Run V |
|---|---|---|
| setup, SS / hold, FF | +5.9 / +0.9 ps | +5.7 / +0.6 ps |
| port registers from core_clk's mean, SS / FF (`make top-clock-report`) | +30.2 / +23.5 ps | +30.4 / +24.1 ps |
| slices' flops from the top's mean, SS | within 17.9 ps | within 18.3 ps |

`signoff run signoff/top.toml -j 12` on run V (46 min, drc 39 of them),
after its first run had found electrical passing and failed only on the
pending row `top:electrical`, which nothing failed under any more; the
row was taken out and the run started again:

    PASS  structure    7 of 7 items passed, 77 s
    PASS  gatesim      22 of 22 items passed, 340 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  slack        36 of 36 items passed, 482 s
    PASS  power        4 of 4 items passed, 543 s
    PASS  ir           3 of 3 items passed, 747 s
    PASS  lvs          7 of 7 items passed, 914 s
    OPEN  mutants      1 of 2 items passed, 951 s
    PASS  clocks       16 of 16 items passed, 1155 s
    PASS  routing      6 of 6 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 2344 s
    SIGNOFF OPEN top (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, faults

No pin is over the slew limit at any corner in either mode: the worst
is `u_pop_merge.took[20]_reg/SI` at 304.5 ps at SS (280.2 ps at TT,
284.8 ps at FF), and the worst load 22.01 fF against 23.04 fF at FF.
Setup is +5.747 ps at SS and hold +0.616 ps at FF
(`u_pop_merge.fifo[350]_reg` to `fifo[325]_reg`), power 119.4 mW and the
largest drop 1.20%. `make flat-timing` on run V's netlists and SPEFs
passes: setup +5.7 ps at SS and hold +0.6 ps at FF, into the slices
+104.1 and +25.5 ps, out of them +261.6 and +22.9 ps. The final stage
reads run V at the top of main, and the picture in the README is its
own. The north and south ports stay where the floorplan puts them.

## Twelfth pass: the switched grid at the slices' whole load

The top's `ir` check had counted each slice at its register files'
estimated 11.7 mW alone, so the slices' standard cells drew nothing from
`VDD_SW`. Counted at their cells' workload power plus the register-file
estimates, 16.5 + 11.7 = 28.2 mW a slice from the slice's sign-off run
of commit 155f9c7, the slices draw 226 mW. `make top-ir-estimate`
(`flow/top/ir_estimate.tcl`) solves the grid stage's database with that
load on each slice and the bumps' feed points that the grid stage lists.
It gives the `VDD_SW` drop of run J's grid as 2.18% against the top's
1.9%, where run J's own sign-off had 0.91% at 11.7 mW a slice, the same
resistance. `VSS` was solved with the slices' load alone (the top's own
cells are not placed yet at this stage).

Each row changes the switched grid alone, on the floorplan of the slice's
placed views (commit e46cc42):

| Switched grid | `VDD_SW` | `VSS`, slices only |
|---|---|---|
| run J: M6 and M7 at 5.4 um, M8 and M9 1.6 um wide at 10 um | 2.18% | 1.75% |
| M6 at 2.7 um | 2.06% | 1.60% |
| M7 at 2.7 um | 1.87% | 1.42% |
| M6 and M7 at 2.7 um | 1.77% | 1.30% |
| M8 and M9 2.0 um wide | 1.82% | 1.55% |
| M8 2.0 um, M9 3.2 um wide | 1.48% | 1.33% |
| M7 at 2.7 um, M8 2.0 um, M9 3.2 um | 1.26% | 1.11% |

M8 allows 2.0 um at most (PDN-0107); M8 and M9 at a 5 um pitch cut the
rows' `VDD_SW` apart (PSM-0069), since the straps then missed the places
where the grid carries `VDD_SW` across the spine. The last row is the
grid now: M6, the one horizontal layer over the slices and the busiest
in the congestion reports, keeps its pitch, while M7 is the vertical
layer with the most room (20% used in the first congestion report of
this record, on the clock-tree database), and M8
and M9 carry no signal.

## Thirteenth pass: the top on the mended slice, and a shorter way to the ECO

The slice of the RTL of commit c4be766 has the same LEF as before, so the
top's floorplan, grid and placement ran as they were, on the new grid of
the twelfth pass. The grid stage first stopped on PSM-0069: with the rows'
M9 straps 3.2 um wide, none of the spine's VSS straps shared both edges
with a row strap, so no VSS strap was carried across the spine's edges and
the north slices' VSS stood apart (the grid study's database had met them
through an M5 strap of the placed slice's abstract). The straps are now
paired by their centres, which pdngen keeps, and carried at the spine
strap's width: 96 bridges, every supply in one piece.

The global route (commit c36a1f3) left 756 overflow after two rounds,
setup -102.2 ps and hold -34.2 ps at SS on its parasitics. M7 over the
slices, now half taken by the switched grid, is 1.2% used:

```
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
M2              850054        258280           30.38%             3 /  0 / 287
M4             1328504        523255           39.39%             5 /  0 / 352
M6             1835530        364045           19.83%             2 /  0 / 116
M7             2350012         27865            1.19%             0 /  0 /  0
```

The routing ECO routes every net again after its repairs, so the first
detailed route serves it only as wires to extract. Two ways to spend less
time on it were tried:

| Try | Result |
|---|---|
| the ECO reads the global route and repairs on `estimate_parasitics -global_routing` (e279ef7) | guides read back give no parasitics (GRT-0008), and the repair stopped on EST-0104 |
| the same with the nets routed globally in the ECO's own session, the repairs without the incremental router (14a32b4) | EST-0104 after the port buffers |
| with the incremental router (70b0807), then the port buffers placed before the session's global route (45a4e0d) | past the buffers, `repair_design` sat on its first line (58,840 nets) and was stopped after about 5 minutes, as the global-route stage's repair had sat for 2 h 20 min in run E |
| the ECO reads the detailed route again, which now stops after its second iteration (`-droute_end_iter 1`) and has no antenna round | the route gives every net its wires: 34,358 markers after the first iteration, 36 min at 12 threads beside the slice's sign-off run |

The last row is the flow now.

The routing ECO on that route's extraction (commit 70b0807's flow with
the one-iteration bound) read setup -134.2 ps and hold -40.7 ps, buffered
26 input ports and 149 slow nets (164 buffers), resized 381 cells and
swapped 83 pins for setup, which left -13.45 ps on 12 endpoints of its own
estimate (run L: -5.56 ps), and inserted 444 hold buffers (hold +15.0 ps).
It then began to route every net again at 09:26 UTC, and its detailed
route left 34,779 markers after the first iteration (run L: 33,486); it
was stopped there with the session. That route's end, the
swap and electrical stages, the final stage and the top's sign-off run
were not reached before this record was written: their figures are
still run V's, on the earlier slice and grid. The top's scan shift
simulation of this top's stitched netlist with the new slice's passes
(`make top-scan-sim`, all 37 chains, 256 bits each).

## Fourteenth pass: the top on the mended slice to its final stage (run W)

Run W is the thirteenth pass's top carried on from its first detailed
route (commit 70b0807's flow, with the swap stage of ab3c7a9). The routing
ECO's repairs were as recorded there; its route of every net then came to
no marker after eight iterations, 1 h 45 min at 12 threads (run L: 62.5
min):

```
Number of violations = 34779 / 8492 / 7969 / 404 / 20 / 12 / 12 / 0
```

### The swap stage's clock buffers

The swap stage gave one leaf buffer, named in the flow since run M, its
SLVT twin. In the new tree a buffer of that name clocks thirteen pop merge
counters, not the debit steer's registers. The clock report on the
detailed route's extraction (before the ECO) put 41 port registers more
than 33 ps after core_clk's mean at SS, the worst +42.4 ps:

```
core_clk: 1383 port registers, farthest +42.4 ps from the mean (u_pop_merge.pop1_queue[3]_reg/CLK), target 33 ps, MISSED
```

All of them, the debit steer's `entry_0` and `entry_1` and the pop merge's
queue registers, hang under `clkbuf_4_13_0_core_clk`. SLVT twins on that
branch, timed on the same extraction in one session:

| Buffers given SLVT twins | SS worst | FF worst |
|---|---|---|
| none | +42.4 ps (41 over 33) | +34.3 ps (1 over) |
| 4_13_0 | +36.6 ps (7) | +32.2 ps |
| 6_52_0 | +36.9 ps (2) | +31.1 ps |
| 4_13_0, 6_52_0 | +31.0 ps | +29.1 ps |
| 3_6_0, 4_13_0, 6_52_0 | +26.7 ps | +27.7 ps |

The last row is the flow now (`TOP_VT_CLOCK_SWAPS`).

### Swaps and electrical repair

The swap stage read -77.2 ps at SS on the ECO's extraction (the ECO's
own estimate was -13.45 ps, as run L's -5.56 ps became -80.6 ps). The
clock buffers took hold at FF from -4.9 to +2.5 ps; 1,553 cells took SLVT
twins in three rounds, after which no failing path had a cell left to
swap, at -19.8 ps on one endpoint. That path ends at `scan_out[12]`, and
the stage times it against the reference register that the constraints
chose before the swaps, which lies on the branch that the swaps made
earlier; the final stage reads the constraints again.

The electrical stage's first pass found 92 slow nets, routed 51 port nets
again on M6 and M7 by their own guides and buffered 41 others. Its
detailed route stopped twice on DRT-1231 at a pin of an untouched net (a
debit steer and a group bucket scan enable), whose wires the retry
destroyed; the third try routed clean. The second pass found 19, guided
13, buffered 6 and resized 13 port drivers to BUFx12f, and routed clean
after five iterations. The first pass took 93 min with its two stopped tries, the second 58 min, and the swap stage 3 min.

### Final stage and checks

The final stage, which reads the constraints again, reports setup +2.1 ps
at SS and hold +2.5 ps at FF (tns 0), design area 131,035 um2 at 81%.
The clock report of the final database meets its targets:

```
core_clk: 1383 port registers, farthest +22.6 ps from the mean (u_pop_merge.pop1_queue[11]_reg/CLK), target 33 ps, met
core_clk: 1383 port registers, farthest +26.4 ps from the mean (u_pop_merge.pop1_queue[3]_reg/CLK), target 33 ps, met
```

The power-down simulation on the final netlists passes (690 s), and its
copy with slice 0's `dbt_credit` clamp held open fails:

```
POWERDOWN: 6226 flops and 692 output bits checked at 3898 clock edges, 0 never known
POWERDOWN SIM PASS
POWERDOWN SIM FAIL: flop u_debit_steer.credit[0]_reg unknown at 451.472 ns, cycle 406, power state 3, core_clk low
```

Sign-off's `ir` with each slice at 28.3 mW:

| Net | Run V (11.7 mW a slice, earlier grid) | Run W |
|---|---|---|
| `VDD_SW` | 0.91% (run J) | 1.18% (226 mW) |
| `VDD_AON` | | 1.13% |
| `VSS` | 1.37% (run J) | 1.11% |

The top's whole sign-off run on run W (`signoff run signoff/top.toml -j
12`, 4,303 s beside the power-down simulation and flat timing):

```
PASS  slack        36 of 36 items passed, 933 s
PASS  electrical   13 of 13 items passed, 928 s
PASS  ir           3 of 3 items passed, 1492 s
PASS  drc          3 of 3 items passed, 4303 s
SIGNOFF OPEN top (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, faults
figures: ... power_mw=252.14 period_ns=1.111 setup_slack_ns=0.002134 hold_slack_ns=0.002392 ...
```

`make flat-timing` passes at every corner and mode with the same setup
and hold, and `make outline` derives a slice of 90.666 x 179.28 um and a
die of 417.258 x 414.72 um from run W and the signed-off slice.

## Fifteenth pass: the top on the slice of the RTL of ffa81f2 (run X)

The slice of the RTL of commit ffa81f2 (`make slice-route` at 2d82d78)
has run W's LEF byte for byte, but its Liberty views' arcs differ, so the
top was laid out again from its floorplan on them (`make top-route`, flow
of run W, commits 2d82d78 to 0beedbe; the top's synthesized netlist is
byte for byte run W's). Placement and clock tree came out as run W's:
after the tree setup -2.0 ps at SS and hold +14.8 ps at FF, the port
registers within +17.5 ps of core_clk's mean on placement wires.

The global route left 631 overflow (run W: 756), with setup -103.4 ps and
hold -13.3 ps at FF on its parasitics. The first detailed route stopped
after its second iteration as the flow asks (33,596 and 8,152 markers).
The routing ECO buffered 136 slow nets, resized 512 cells and inserted 403
hold buffers, then routed every net again, clean after 14 iterations, 1 h
50 min of detailed route at 12 threads (2 h 6 min for the stage):

```
Number of violations = 34037 / 8655 / 7965 / 460 / 55 / 29 / 29 / 4 / 4 / 4 / 4 / 4 / 4 / 0
```

The clock report on the first detailed route's extraction, before any
swap, put every port register within +26.9 ps of the mean at SS, the
latest (`u_pop_merge.pop1_queue[11]_reg`) under `clkbuf_3_6_0` and
`clkbuf_4_13_0` as in run W, so the swap stage's three clock buffers
stand. The swap stage read -98.7 ps at SS after those buffers and gave
1,546 cells SLVT twins in one round: setup +1.0 ps at SS, hold +2.8 ps at
FF, with no wire changed.

The electrical stage's first pass found 68 slow nets and one driver over
its capacitance: 36 port nets routed again on M6 and M7 by their own
guides, 33 nets buffered, clean after six iterations in 53 min at 12
threads (5,686, 278, 138, 3, 3 and 0 markers). The second pass, on the
first's extracted routes, found 16: 9 guided, 7 buffered, 9 port drivers
from BUFx2 to BUFx12f of their own flavour, no port load moved, clean
after six iterations in 54.5 min (2,609, 85, 56, 3, 3 and 0). Neither
pass stopped on DRT-1231.

The final stage (commit 0beedbe's flow) reports setup +1.5 ps at SS and
hold +2.2 ps at FF (tns 0), design area 131,050 um2 at 81%, 58,006 cells
outside the slices with 1,809 SLVT (3.1%). Its clock report (`make
top-clock-report`):

```
core_clk: 6132 registers, insertion delay 496.0 to 540.6 ps, mean 517.9 ps, skew 44.6 ps
core_clk: 1380 port registers, farthest -19.3 ps from the mean (u_debit_steer.slice_dbt_length[46]_reg/CLK), target 33 ps, met
core_clk: 1380 port registers, farthest +18.9 ps from the mean (u_pop_merge.pop1_queue[11]_reg/CLK), target 33 ps, met
```

(SS, then FF.) The slices' flops lie within +29.0 ps of the top's mean
at SS (slice 6) and +17.6 ps at FF.

`make flat-timing` on run X's final netlists and SPEFs with the slice's
of 2d82d78: FLAT TIMING PASS, setup +1.5 ps at SS and hold +2.2 ps at FF
over the whole flat design, the slices' own flops included, so the
slice's +6.8 ps of hold at FF keeps at least +2.2 ps in place. Paths into
the slices keep +47.0 ps of setup at SS (run W: +76.8 ps) and +24.0 ps of
hold at FF, paths out of them +275.0 ps and +28.6 ps.
The worst path into the slices at SS starts at `u_power_ctrl.live_reg`,
whose enable reaches the slices' input clamps through a tree of placement
buffers (the AND2 of `u_clamp_in_0.g_bit[24]` at 1,356 ps, slews up to
168 ps), then passes an input buffer and three hold buffers inside slice 0
(1,397 to 1,517 ps) to `u_slice_0/config_data[17]_reg`. The slice of
2d82d78 has 1,910 hold buffers, that of c36a1f3 1,719.

The flat-timing script appended its paths to a report that it never
emptied, so `build/flat/*.rpt` held the paths of every earlier session
before run X's (run W's +2.1 and +76.8 ps came first in func_SS.rpt). The
script now empties the report at the start of each session; the summaries
and the judge, which the target reads, were written afresh all along, and
the judge's output after the change is byte for byte the same.

The power-down simulation of the final netlists passes, and its copy with
slice 0's `dbt_credit` clamp held open fails (`make powerdown-sim`, `make
powerdown-sim-bad`):

```
POWERDOWN: 6226 flops and 692 output bits checked at 3898 clock edges, 0 never known
powerdown: 616 s, logs in build/powerdown/run
POWERDOWN SIM PASS
POWERDOWN SIM FAIL: flop u_debit_steer.credit[0]_reg unknown at 451.472 ns, cycle 406, power state 3, core_clk low
```

The top's scan shift simulation of run X's stitched netlist with the
slice's passes for all 37 chains (the recipe of `make top-scan-sim`). `make outline`
derives a slice of 90.450 x 180.36 um and a die of 417.042 x 416.88 um
(173,856 um2) from the two final databases.

The top's whole sign-off run on run X (`signoff run signoff/top.toml -j
10` at commit 0beedbe, about 86 min beside the flat timing, clock report,
outline and power-down simulation):

```
PASS  gatesim      24 of 24 items passed, 649 s
PASS  electrical   13 of 13 items passed, 828 s
PASS  slack        36 of 36 items passed, 831 s
PASS  ir           3 of 3 items passed, 1302 s
PASS  lvs          7 of 7 items passed, 1598 s
OPEN  mutants      1 of 2 items passed, 1664 s
PASS  routing      6 of 6 items passed, 2631 s
PASS  drc          3 of 3 items passed, 5125 s
SIGNOFF OPEN top (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, faults
figures: ... power_mw=252.19 period_ns=1.111 setup_slack_ns=0.001496 hold_slack_ns=0.002161 ...
```

Its `ir` gives 1.18% on `VDD_SW`, 1.13% on `VDD_AON` and 1.11% on `VSS`,
as run W's, and its mutants are run W's: 25 of 30, survivors 4, 8, 9, 16
and 20, control 16 of 20.
