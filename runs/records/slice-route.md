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
