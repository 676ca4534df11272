# Slice back end: scan stitch to routed GDS

The slice was taken from detailed placement to a routed layout by the stages
of `flow/slice_route.mk`: scan stitch (8), clock tree (9), global route
(10), detailed route with fill (11), final database, extraction and GDS (12),
and the hand-off views. Every run below starts from the same placement
(`make slice-place`, 43,515 instances, 7 macros, SS setup WNS -331.6 ps),
whose timing is not yet closed. Slack figures after the tree are therefore
those of an unclosed placement and say how far the later stages hold it, not
what the slice will reach.

## Scan stitch

The 7,056 SDFH flops were cut into four bands by x with equal counts, and
each chain climbs the west half of its band and comes back down the east
half in alternate row sweeps, so that it starts and ends at the south pin
edge. Each `scan_in` and `scan_out` port has its own BUFx2, because the
sign-off electrical check wants a buffer at every digital port. The RTL ties
all four `scan_out` ports to one constant net, which each port leaves at
the stitch. No slice flop belongs to a synchronizer, so the guard that keeps
a chain from ending on one moved nothing.

```
scan_in[0] scan_out[0] 1764 flops 2704 um
scan_in[1] scan_out[1] 1764 flops 2595 um
scan_in[2] scan_out[2] 1764 flops 2803 um
scan_in[3] scan_out[3] 1764 flops 3307 um
```

The floorplan check's chains item looked for `scan_in` on the net of a
scan input, which a port buffer breaks. It now follows the port through its
buffer. On `7_detail_place.def` it still reports the chains as not
stitched, and on `8_scan_stitch.def` it passes (4 chains, none self-tied).

The shift simulation (`make slice-scan-sim`) runs the stitched netlist in
Icarus with cell models written by Yosys from the SS Liberty and a model of
the clock gate of its own. It shifts 256 random bits through each chain and
expects each back after 1,764 edges, not inverted since the length is even.
It passed in 3.4 minutes. With the scan input of flop 900 of chain 2 tied
low (`make slice-scan-sim-cut`) it failed with 133 mismatches, as it must.

## Clock tree and repair

The tree was built with clock wires estimated on M5, BUFx4 to BUFx12 in LVT
and sink clustering, after the 14 clock pins of the register files had been
taken off the net. Each pin then joined the leaf buffer nearest to it. The
SDC was read again with `::clock_tree_built` set, and setup and hold were
repaired with SS and FF loaded in one session (hold margin 15 ps).

```
[INFO CTS-0099]  Sinks 7706
[INFO CTS-0100]  Leaf buffers 780
[INFO CTS-0102]  Path depth 4 - 5
final |  6 | 2011 | 181 | 20 | 119 | +0.3% | -8.236 | -10509.0 | -8.4 | 2 | u_debit_pipe.vf_negative_reg/D
[INFO RSZ-0032] Inserted 1961 hold buffers.
```

The register files are clocked late. `report_clock_skew` gives 296.6 ps
of latency at `u_state_ram_3.u_macro/rclk` against 215.5 ps at the flops,
because the leaf that the macro joins is loaded by two macro clock pins on
top of its flops. A buffer of its own for each macro, placed at its clock
pin, is the next step.

## Global route

Layer adjustments of 0.5, 0.35, 0.25, 0.25 and 0.4 on M1 to M5 allow for
the M1 and M2 rails and the M5 straps. Global routing ended with no overflow
at its first try, so no other setting was tried. The repair on routed
parasitics added 69 buffers and 40 hold buffers. The platform has no diode
cell and the technology LEF no antenna rules, so antenna repair found
nothing to do.

```
Layer  Resource  Demand  Usage (%)  Overflow
M1        18152    2657     14.64%  0
M2       272602  124912     45.82%  0
M3       443623  207769     46.83%  0
M4       346603   88889     25.65%  0
M5       249515   33744     13.52%  0
Total   1330495  457971     34.42%  0
[INFO GRT-0018] Total wirelength: 357152 um
```

## Results

Slack in ps, setup and hold at SS and FF, from the stage reports
(`build/slice/reports/*_summary.rpt`). Placement is from the flow's own
single-corner report at SS.

| Stage | Setup SS | TNS SS | Hold SS | Setup FF | Hold FF | Run time |
|---|---|---|---|---|---|---|
| Detailed placement | -331.6 | -128,630 | 12.0 | | | 9 min from RTL |
| Scan stitch | -340.4 (worst) | | -0.2 (worst) | | | 18 s |
| Clock tree and repair | -10.9 | -45.0 | 32.1 | 196.4 | 15.0 | 11.5 min |
| Global route and repair | -31.9 | -323.2 | 34.2 | 182.1 | 15.0 | 21.2 min |

The shift simulation was run again on the netlist after global route
(`10_global_route.v`, with the clock tree, 2,001 hold buffers and the repair
buffers) and passed on all four chains.

## Detailed route trial

Detailed routing ran once on the repaired global route, with M1 to M5 for
signals and fill and decap cells placed before it (53,876 instances), so
that the router sees them. Its first call stopped at once, because
`detailed_route` refuses layer arguments in this OpenROAD and takes them
from `set_routing_layers` (DRT-0509). The second call spent 10 minutes on
pin access and 34 minutes on its first iteration, which left 15,779
markers, most of them end-of-line keep-outs on M2 and shorts and spacing on
M1 to M3.

```
Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
EOL                  0      0    873      0    177      0     49      0      0
Metal Spacing      357      0    307      0   1103      0     48      0      1
Recheck            172      0   2372      0   1556      0    307      0     17
Short              464     19   1053     34    333     14     80      0      9
eolKeepOut           0      0   5395      0    581      0    273      0      0
[INFO DRT-0267] cpu time = 02:12:54, elapsed time = 00:34:17, memory = 14323.48 (MB), peak = 15045.63 (MB)
Total wire length = 270774 um.
```

The second iteration took 38 minutes and left 2,600 markers. The run was
stopped in the third iteration, so the route did not finish, and the final
database, its extraction, the GDS, the views and the routed picture were not
made. The stages after detailed routing have not run once. The picture in
`build/slice/reports/10_global_route.png` shows the placement after the tree
and repair, not wires. Signal routing on M1 beside the M1 rails is the
likely cause of the slow start: the next trial should keep M1 for pins
(signals on M2 to M5, which the global route's 15% use of M1 allows) and
raise the M2 adjustment.

## Sign-off run

`signoff run signoff/slice.toml -j 4 --out build/sig_slice_full` ran in
5.3 minutes with `[files]` pointing at `12_final.odb`, `12_final.def` and
`12_final.gds`, which did not exist yet. Its verdict was SIGNOFF FAIL. The
only failing check was coverage, on its pending row alone: nothing fails
under `slice:coverage` any more. Every layout and timing check stayed open
on its missing database, and gatesim failed on the synthesized netlist at
cycle 0 of the seeded runs (`pwr_req rose while pwr_good was still high`),
which its pending row covers under another reason. design, size, bench and
lock passed.

## Unchecked

Post-route slack at SS and FF, the DRC count, the signoff layout and timing
checks, the GDS stream-out, the SPEF and the Liberty and LEF views were not
reached. The late clock of the register files (80 ps after the flops) is
still open, as is setup at SS (-31.9 ps at global route) on the unclosed
placement.

# Run on the closed placement

The stages after scan stitch were run again on the timing-closed placement
(`make slice-check`: detailed placement SS WNS -5.0 ps, TNS -7.3 ps, 43,839
cells), with the two changes that the trial above pointed to. Signals are
routed on M2 to M5 in global and detailed routing (`SLICE_SIGNAL_LAYERS`),
so M1 carries only the rails and the cell pins. Each register file clock
pin has a clock buffer of its own. All stages ran on 4 threads except
detailed routing, which ran on 8 (`SLICE_DETAIL_ROUTE_THREADS=8`).

## Clock tree and repair

The 14 register file clock pins are again taken off the net for the build.
Afterwards each pin gets a new buffer, placed at the pin and driven from
the input net of the nearest leaf, so that it sits at the leaf level beside
the flops' leaf buffers instead of loading one of them. A first run with
BUFx4 left the register files 70 ps late, because the BUFx4 took 69.7 ps
and an 85.5 ps slew to drive the 25.5 fF of one pin and its wire. A BUFx12
brings this down to 49 ps. What is left is the delay of a buffer driving
25 fF against a leaf driving a few flops (about 32 ps into 5 fF). The late
register file clock costs no slack at present: the read path from
`u_bucket_ram` ended at 162.2 ps of setup slack at SS in the BUFx4 run.

```
[INFO CTS-0099]  Sinks 7893
[INFO CTS-0100]  Leaf buffers 809
[INFO CTS-0102]  Path depth 4 - 5
[INFO RSZ-0040] Inserted 48 buffers.
[INFO RSZ-0032] Inserted 1763 hold buffers.
  252.8 source latency u_state_ram_2.u_macro/rclk ^
 -203.9 target latency u_debit_pipe.vf[0][14]_reg/CLK ^
```

| Register file clock buffer | Register file latency | Flop latency | Setup skew |
|---|---|---|---|
| none, pin on a shared leaf (earlier placement) | 296.6 ps | 215.5 ps | |
| BUFx4 | 280.8 ps | 210.9 ps | 93.7 ps |
| BUFx12 | 252.8 ps | 203.9 ps | 72.6 ps |

## Global route

With M1 out of the signal layers its adjustment is gone, and M2 is cut by
0.5 instead of 0.35, because it also takes every via up from the M1 pins.
Global routing needed three extra iterations and then ended with no
overflow. The repair on routed parasitics added 59 buffers, resized 206
cells and added 28 hold buffers. Antenna checking found nothing.

```
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
M1                   0             0            0.00%             0 /  0 /  0
M2              219776        109835           49.98%             0 /  0 /  0
M3              452370        213649           47.23%             0 /  0 /  0
M4              353292         95398           27.00%             0 /  0 /  0
M5              255089         30960           12.14%             0 /  0 /  0
Total          1280527        449842           35.13%             0 /  0 /  0
[INFO GRT-0018] Total wirelength: 352928 um
```

## Detailed route

Pin access took 7.5 minutes and the first iteration 20.8 minutes. The first
iteration left 14,246 markers against 15,779 in the trial. M1 is now almost
clean (80 markers and no short, against 993 with 464 shorts), but the M2
end-of-line keep-out still makes up 5,142 of them, so the M1 signal wires
were not what held the router back.

```
[INFO DRT-0199]   Number of violations = 14246.
Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
CutSpcTbl            0      0      0      0    116      0     21      0
EOL                  0    728      0    136      0     63      0      0
Metal Spacing       72    307      0   1148      0     63      0      1
Recheck              8   2426      0   1610      0    317      0     23
Short                0    818     38    291     22     68      2      6
eolKeepOut           0   5142      0    472      0    348      0      0
[INFO DRT-0267] cpu time = 02:18:58, elapsed time = 00:20:50, memory = 14402.45 (MB), peak = 16015.38 (MB)
Total wire length = 265892 um.
```

The second iteration took 22.0 minutes and left 2,227 markers, against
2,600 in the trial. Spacing on M3 and the M2 end-of-line keep-out are the
largest groups left. The third took 17.4 minutes and left 1,696.

```
[INFO DRT-0199]   Number of violations = 2227.
Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
CutSpcTbl            0      0      0      0     48      0      9      0
EOL                  0    151      0     28      0     19      0      0
Metal Spacing       31     24      0    513      0     21      0      0
Recheck              9    146      0    108      0     21      0      1
Short                0     61      2     67      0     18      0      0
eolKeepOut           0    777      0    101      0     72      0      0
[INFO DRT-0267] cpu time = 02:36:27, elapsed time = 00:22:00, memory = 14738.60 (MB), peak = 17074.82 (MB)
```

## Results

Slack in ps at SS and FF from the stage reports
(`build/slice/reports/*_summary.rpt`). Placement is from the flow's own
single-corner report at SS. Hold at FF sits on the 15 ps repair margin.

| Stage | Setup SS | TNS SS | Hold SS | Setup FF | Hold FF | Overflow | Markers | Run time |
|---|---|---|---|---|---|---|---|---|
| Detailed placement | -5.0 | -7.3 | 13.3 | | | | | |
| Clock tree and repair, BUFx4 at the register files | -0.6 | -0.6 | 38.3 | 179.8 | 15.0 | | | 6 min |
| Clock tree and repair, BUFx12 at the register files | -0.6 | -0.8 | 37.9 | 179.8 | 15.0 | | | 3.8 min |
| Global route and repair | -0.1 | -0.1 | 38.4 | 176.1 | 15.0 | 0 | | 13.8 min |
| Detailed route, pin access | | | | | | | | 7.5 min |
| Detailed route, iteration 1 | | | | | | | 14,246 | 20.8 min |
| Detailed route, iteration 2 | | | | | | | 2,227 | 22.0 min |
| Detailed route, iteration 3 | | | | | | | 1,696 | 17.4 min |

The worst setup path after global route runs inside `u_debit_pipe`
(`vf_fill[74]_reg` to `vf_floor_margin[29]_reg`), and none of the ten worst
paths starts or ends at a register file.

The run was stopped there, and was
started again on the same global route with the same 8 threads. The router
is repeatable at a fixed thread count: it gave the same 14,246, 2,227 and
1,696 markers, then 34 after the fourth iteration, 2 after the fifth and
sixth, and none after the seventh. The whole stage took 68.8 minutes
(7,745 s of CPU time, 17.0 GB at its peak). The antenna check found no net
and no pin in violation, as the kit's LEF has no antenna rules.

```
[INFO DRT-0199]   Number of violations = 0.
[INFO DRT-0267] cpu time = 07:45:09, elapsed time = 01:08:48, memory = 14620.53 (MB), peak = 16967.44 (MB)
Total wire length = 264208 um.
Total wire length on LAYER M2 = 54446 um.
Total wire length on LAYER M3 = 125727 um.
Total wire length on LAYER M4 = 65483 um.
Total wire length on LAYER M5 = 18551 um.
Total number of vias = 520461.
```

## Final stage

`make slice-final` wrote the database, DEF and netlist before extraction,
then extracted the layout with the platform's one set of rules and timed it
at SS and FF with that SPEF (4 minutes on 8 threads). Setup is met at both
corners and hold is met at both, with 7.9 ps left at FF against the 15 ps
margin that repair aimed at.

```
Design area 8489 um^2 56% utilization.
Clock core_clk
  227.0 source latency u_state_ram_3.u_macro/rclk ^
 -176.8 target latency u_debit_pipe.queue_stamp[0][35]_reg/CLK ^
   75.8 setup skew
```

![routed slice](../../doc/images/slice_routed.png)

The picture shows the north fifth of the slice with fill alone: the logic
gathers towards the pins on the south edge and between the two macro
columns, so the outline has room to spare above it.

## Results

| Stage | Setup SS | TNS SS | Hold SS | Setup FF | Hold FF | Markers | Run time |
|---|---|---|---|---|---|---|---|
| Global route and repair | -0.1 | -0.1 | 38.4 | 176.1 | 15.0 | | 13.8 min |
| Detailed route, iterations 1 to 7 | | | | | | 14,246, 2,227, 1,696, 34, 2, 2, 0 | 68.8 min |
| Final, extracted | 10.0 | 0.0 | 37.7 | 173.9 | 7.9 | 0 | 4 min |

## Routing ECO for shift hold

The first whole sign-off run on this layout found hold missed in the shift
mode at two endpoints, by 13.4 ps at SS, 11.9 ps at TT and 11.3 ps at FF,
from the `scan_enable` port to the SE pins of `u_calendar.held_count`
flops. The flow times the enable without an input delay, since the
functional SDC gives it none, so neither the tree's nor global route's hold
repair saw these paths.

`make slice-eco` (`flow/common/eco.tcl`) read the routed database, extracted
it, read the shift SDC and repaired hold, which put in 3 hold buffers. It
then took the wires off the 47 nets on new or moved cells and routed
incrementally. The router reassigned tracks to every net (229,729 vertical
wires) over the wiring that was still in place, and its first iteration
stood at 995,812 markers at 60%, so the run was stopped after 19 minutes.
The final stage therefore still reads the detailed route
(`SLICE_ROUTED`), and the two endpoints stay open. Giving the enable its
shift input delay in the flow's SDC, so that the tree's hold repair covers
it, is the fix at the source for the next pass.

## Port buffer names

The same run found 16 nets without parasitics, and the power and drop
checks stopped on them: the scan stitch names its port buffers and their
nets after the port bit (`scan_out[1]_buffer`), and the names come back
from the SPEF escaped where the netlist has none. The final stage now
writes such names with the bit as a plain suffix (`scan_out_1_buffer`)
before the netlist, DEF and SPEF are written.

## Unchecked

The register files are still clocked about 50 ps after the flops (227.0 ps
against 176.8 ps at the worst pair). The sign-off run on this layout is
recorded in the sign-off record.
