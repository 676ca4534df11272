# Slice setup timing after detailed placement

The slice must come within 5% of the 1.111 ns period after detailed
placement at SS (worst slack no worse than -55 ps), with scan flops, 5% OCV
derates and the specification's 33 ps setup uncertainty. Every figure below
comes from `make slice-check` at `THREADS=4` on this machine, with ideal
clocks and placement parasitics. The table gives each run's commit. Run 1
used the RTL of 700f6b2 with the placement repair of 27029a8.

## Cause

The first run missed by 331.6 ps, with a total of -128.6 ns. Its worst path
started at the calendar's list head and read the list head's `recheck` bit
through a 512-to-1 multiplexer. The pop choice, every counter that the choice
updates (input slots, reschedule reservations, credit, immediate buffer
count) and the calendar's head shift were all in the same cycle:

```
0.0    ^ list_queue[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
279.2  v place11021/Y (BUFx2_ASAP7_75t_L)        list head fanout
788.9  ^ _43140_/Y (NAND2x1_ASAP7_75t_R)          recheck multiplexer
1017.3 v _43580_/Y (NOR2x1_ASAP7_75t_R)           pop choice
1381.3 ^ u_input.slots_used[3]_reg/D (SDFHx1_ASAP7_75t_L)
-331.6   slack (VIOLATED)
```

The other groups of violations, worst slack per endpoint group in run 0:

| Endpoints | Worst slack (ps) | Path |
|---|---|---|
| immediate buffer entries | -186 | divider result merge, walker lag and cut tests, write enables of 16 entries |
| `vf_product_high` | -194 | VF rate forward select, then the 14 x 7 refill multiply |
| `u_pending.emit_applied` | -181 | list head recheck read, as above |
| `stage1_bucket` | -155 | divider result merge, insert target |
| `vf_tokens[6]`, `queue_tokens[6]` | -155 | token loop: 7:1 forward select, three-operand sum, compare of the sum with cap and floor |
| `queue_negative`, `vf_negative` | -148 | token loop |

The flow also had no timing repair at placement. `repair_design` fixed slew,
capacitance and fanout only.

## Fix

The RTL changes keep the function and the testbench figures. The list head
is now staged in `shp_pop_out` with its `recheck` bit, in the same way as the
immediate head, so the 512-to-1 read ends in a flop and a write-back to the
staged queue updates the bit. Divider results are merged and registered
before the calendar. The calendar's early (soon) push is registered before
the immediate buffer's entries. The pending and recheck strobes drive a
32-line predecode instead of 512 gates. In the debit pipeline the refill is
folded at stage 4 into three bounds (gain, room and floor margin), so the
token loop holds a 2:1 forward select, one adder and three compares side by
side. Forwarded rows two or more stages ahead are selected a stage early,
the refill products are three 14 x 5 multiplies, and the VF elapsed ticks
are formed for every source before the select. A pop from the calendar
leaves one cycle later than before, which is inside the reference model's
latency window.

The flow now runs `repair_timing -setup` after `repair_design` and before
detailed placement, and `repair_tie_fanout` gives each tie load its own
cell. Run 2 had shown one TIEHI cell driving the write masks of five
register files and two flops (304 loads, 6.7 ns slew). Synthesis maps carry
chains as Han-Carlson prefix trees. The congestion estimate after detailed
placement leaves out the ideal clock net. On the run 3 database the global
router took 106 s with it and 27 s without it.

## Runs

| Run | Commit | WNS (ps) | TNS (ps) | Violating endpoints | Cells | Area (um2) | Utilization | Die (um) | LVT / RVT / SLVT | Run time |
|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 1b5c4fc | -331.6 | -128,630.4 | 388 or more | 43,507 | 7,964 | 53.8% | 108.000 x 140.4 | 26.6 / 69.8 / 3.7% | 9 m 52 s |
| 1 | 700f6b2 RTL, 27029a8 flow | -13.0 | -234.7 | 20 or more | 41,444 | 7,828 | 53.7% | 106.272 x 140.4 | 25.9 / 68.7 / 5.5% | 12 m 12 s |
| 2 | e5827d7 | -6.3 | -32.9 | 16 | 43,274 | 8,045 | 53.5% | 109.728 x 140.4 | 25.2 / 71.7 / 3.2% | 10 m 23 s |
| 3 | 10d91dc | -6.7 | -56.2 | 20 or more | 43,629 | 8,046 | 53.7% | 109.296 x 140.4 | 25.9 / 70.8 / 3.4% | 11 m 7 s |
| 4 | 5a3e988 | -9.7 | -31.6 | 9 | 43,647 | 8,073 | 53.4% | 110.160 x 140.4 | 25.4 / 71.4 / 3.2% | 7 m 15 s |

Cells and the Vt mix are counted by the project's script on the placed DEF
(buffers and tie cells included, taps and macros not). The setup report
lists 20 endpoints, so a larger count is given as a lower bound, and for
run 0 as the total over the worst slack. Utilization is the floorplan
check's figure (cells, taps and macros over the core). The worst hold slack
with ideal clocks was 12.0 ps to 13.8 ps in every run. Before
`repair_timing`, global placement left 631 (run 1), 145 (run 2), 174
(run 3) and 118 (run 4) violating endpoints, at -166.8, -162.2, -181.1 and
-137.2 ps. Repair brought each run to positive slack before detailed
placement, and legalization then cost up to 10 ps.

Run 4, after detailed placement:

```
worst slack max -9.7
worst slack min 13.8
tns max -31.6
Design area 8073 um^2 53% utilization.
PASS: SLVT share 3.2% is at most 25%
```

## Open

The worst path of run 4 (-9.7 ps) starts at the scrub pointer, reads the
visited flag of the entry (a 512-to-1 read) and runs through the issue
choice of the debit pipeline into the input FIFO count and the slot count.
The others are the held-list count load into the list engine (-4.0 ps),
the token loop (-2.2 ps) and the refill products and bounds (-1.7 ps and
less). Run times vary with the load from other jobs on the machine, so the
7 m 15 s of run 4 includes about 80 s saved in the congestion estimate.
Clock tree synthesis, routing, hold repair and the slow corner with
extracted parasitics were not run. The scan chains are still unstitched,
as listed in the floorplan check.

## Pop latency of the staged list head

After the changes above, `+test=directed` of the top testbench failed in
the walker backlog of slice 0 (review case R18, a backlog of 200 dues at
ticks 1361 and 1362 with the immediate buffer full). Four pops at the end
of the backlog left one tick late:

```
BENCH FAIL directed cycle 22023: pop0 of queue 0x0bc in tick 1374, outside its window [1362, 1373] (debits 0 to 0)
```

The drain was traced in slice 0 with a local Verilator build of the same
testbench, once on the RTL of 1b5c4fc and once on 1f2efa6, from the cycle
before the first bucket's head became valid to the last backlog pop. The
drain rate had not changed. Every one of the 200 backlog pops left exactly
one cycle later than on 1b5c4fc, and the only extra idle cycle was the
first one of the walk, in which the list head was valid and the stage in
`shp_pop_out` was empty. No cycle was lost to `list_busy`, credit, a
refresh or the immediate choice. Queue 0x0bc had left in the last cycle
that its window allows on 1b5c4fc, so the one cycle was enough to fail.

| Cycles of the drain | 1b5c4fc | 1f2efa6 |
|---|---|---|
| pops from the list | 180 | 180 |
| pops from the immediate buffer | 10 | 10 |
| held-list appends (list, immediate) | 20, 4 | 20, 4 |
| refresh of the immediate head | 1 | 1 |
| idle, no head offered | 1 | 1 |
| idle, list head valid and stage empty | 0 | 1 |
| total | 216 | 217 |

The head of a walk was valid only once its own link read was in flight,
which was issued in the cycle after the bucket word arrived (or after a
held list was chosen). The calendar now issues that read in the cycle the
walk starts, with the address taken from the bucket word or from the held
list's head. The head is valid one cycle earlier, and the stage fills in
the cycle in which the unstaged RTL sent the pop. The rule that a head
leaves only after its link read is kept. In the directed drain all 200
backlog pops and the 20 held pops of the later release leave in the same
cycle as on 1b5c4fc. The link RAM address keeps 528 ps of slack in run 5.

| Run | Commit | Late pops in `+test=directed` | WNS (ps) | TNS (ps) | Violating endpoints | Cells | Area (um2) | Die (um) |
|---|---|---|---|---|---|---|---|---|
| 4 | 5a3e988 | 4 (at 1f2efa6) | -9.7 | -31.6 | 9 | 43,647 | 8,073 | 110.160 x 140.4 |
| 5 | d5794e1 (bucket walks) | 0 | -9.7 | -38.1 | 15 | 43,513 | 8,059 | 110.160 x 140.4 |
| 6 | 4e0dd18 (bucket and held walks) | 0 | -4.1 | -34.4 | 20 or more | 43,792 | 8,095 | 110.592 x 140.4 |

Run 6, after detailed placement:

```
worst slack max -4.1
worst slack min 12.3
tns max -34.4
Design area 8095 um^2 53% utilization.
PASS: SLVT share 3.2% is at most 25%
```

The worst paths of run 6 are a divider remainder (-4.1 ps), the
calendar's occupancy flops (-3.9 ps) and the list engine's head load
(-3.2 ps). The late pops come from the testbench runs of signoff with
`--only lock,design,bench` on the top and the slice. All ten runs pass at
4e0dd18 in both, with 2000 reschedules, 376 slice reschedules, 1000 slice
debits and 1333 background debits per thousand cycles. Queue 0x0bc still
leaves in the last cycle of its window. Gate-level simulation, mutants
and coverage were not run.
