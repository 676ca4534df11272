# Verification of the review cases R18 to R23, mutants and coverage

The top-level testbench was checked against the six cases that the design review table adds after the first review (R18 to R23). For each case the stimulus of its run was read and the design's internal state was measured with a copy of the testbench that probes the slices (this copy is not part of the project, because the project testbench never reaches inside the design). Where the case was not provoked, stimulus was added to an existing run. Each check was then shown to fail once on a copy of the RTL with the fault put back. The faulty copies were built and run outside the repository and are not kept.

All figures below come from the RTL of this branch with the testbench and cases of commit c8caa71 unless stated otherwise. The bench passes on it for both configurations (`signoff run signoff/top.toml --only lock,design,bench -j 4` and the same for `signoff/slice.toml`), with 3.7 to 5.0 s of simulation over the ten runs and 34 to 35 s of wall time for the bench check including the build.

## Review cases

| Case | Run | What the run provokes (probe copy) | Design | Fault put back | First failing line on the fault |
|---|---|---|---|---|---|
| R18 | `+test=directed` | Slice 0 walks 200 dues of two neighbouring ticks while one immediate debit a cycle follows. The buffer holds 14 entries, 15 of the 16 slots are reserved, intake stops for 185 cycles and the head refreshes once with the buffer full (its VF went negative on a second debit) | passes | slot reservation removed (`debit_slot_room` always true) | `BENCH FAIL directed cycle 26164: pop0 of queue 0x1e6, which owes no pop (2 debits accepted, 2 popped)` |
| R18 | `+test=directed`, `+test=power` | as above | passes | immediate buffer of 8 entries (`IMMEDIATE_BITS` = 3) | `BENCH FAIL directed cycle 11114: debit 4134 of queue 0x1ad not accepted on port 1 within 8 cycles`, and in power `BENCH FAIL power cycle 9059: debit 105 of queue 0x892 is number 0 of its queue, the case expects 1` |
| R19 | `+test=background` | 480 slow queues a slice refreshed against line-rate traffic, intake 1,333 debits a kcycle, all offered | passes | `DIVIDERS` = 2 | `BENCH FAIL background cycle 24273: intake of 2149 debits in the 2000-cycle window against 2666 offered` |
| R20 | `+test=directed` (final power-down), `+test=power` | `DRAIN` entered once with the steering not empty (power), and 10 to 17 cycles of `DRAIN` with every slice idle while credits or merge entries are still out | passes | `DRAIN` left on `idle` alone (no empty steering, credits or settle count) | `BENCH FAIL directed cycle 28041: queue 0x9cc still owes a pop (2 debits accepted, at most 1 popped)` |
| R21 | `+test=power` | power-up 2 ticks after a power-down, regulator fall time 900 cycles; 875 cycles in `WAIT_LOW` with the synchronized `pwr_good` high | passes | `WAIT_LOW` left at once | `BENCH FAIL power cycle 11622: pwr_req rose while pwr_good was still high` |
| R22 | `+test=scanmode` | 350 cycles of scan shift and capture, 348 of them with the power controller in `OFF` and its `pwr_req` flop low (scan mode holds the `pwr_good` synchronizer inactive) | passes | `pwr_req` taken from the flop alone | `BENCH FAIL scanmode cycle 1300: pwr_req low in scan mode` |
| R23 | `+test=power` | power-down while slice 4 walks 100 dues: 12 flush cycles with an immediate entry, 84 with a list entry (28 of them due a refresh), list heads with recheck waited 2 cycles for a slot just before, 24 cycles with an operation in flight; 125 flush pops, none twice | passes | walker and held lists still send during the flush | `BENCH FAIL power cycle 1992: pop0 of queue 0x215, which owes no pop (1 debits accepted, 1 popped)` |
| R20 | `+test=power` (third power-down) | the port 0 skid buffer holds one debit for slice 6 when `DRAIN` starts, with slice 6 out of debit credits behind 400 older held pops of the other slices. The debit leaves the skid buffer 5 cycles into `DRAIN` | passes | `DRAIN` left on `idle` alone, and separately the skid buffers left out of the steering's empty test | not seen: both copies pass this run (the first still fails `+test=directed` as above) |
| R23 | `+test=power` (second power-down) | the flush of slice 6 starts with queues 26 down to 0 and 40 to 48 in its immediate buffer behind 100 older walker dues. The scanner pops queues 0, 2, 4 and 6 while each is still in the buffer | passes | immediate path still sends during the flush | `BENCH FAIL power cycle 17175: pop0 of queue 0xc08, which owes no pop (1 debits accepted, 1 popped)`, then 0xc04 and 0xc00 |

Every run is self-checking through the ports. A second pop of a queue that owes none, a pop outside its window, and a queue that still owes a pop at a barrier are each reported, so exactly one pop a debit is checked in every run.

### Stimulus added

- `+test=directed`: VFs 21 and 10 of every slice shaped, with queue 21 negative together with its VF and queue 10 waiting for its VF alone. Both ports send in the same cycle to different slices with different lengths. A queue above its cap and a queue that saturates at the floor are charged.
- `+test=directed`: the walker backlog of R18 in slice 0 (200 queues at rate 8, the head being queue 2), 120 immediate debits at one a cycle behind it, the head queue with a VF recheck, and group 11 held by a large negative count. Group 11 holds two immediate pops, four buffered ones and every tenth backlog queue until a register write releases it.
- `+test=power`: a second power-down in the middle of a walker backlog of 100 queues in slice 4, every other one with a recheck, and 16 immediate debits to the even queues 30 down to 0.
- `+test=regs`: all 16 group token counts written apart and read back.
- `+test=directed`: one debit to every queue of the block before any queue is shaped, the slices in turn.
- `+test=power`: a power-down while slice 6 walks 100 dues without recheck and holds 16 newer immediate debits, and a power-down while slice 6 has no pop credit behind about 400 held pops of the other slices released in one tick (R23 and R20 above).
- The testbench leaves held pops out of the due-order check. A held pop reports its release tick as its due and its list is walked ahead of the calendar, so it may leave before older calendar dues.

### Cases the bench still does not show

- The R18 row names `+test=single` as a cover. The buffer never holds more than one entry there, so only `+test=directed` fills it.
- R20: the fault is caught through pops still in the merge at the final power-down of `+test=directed`. A debit in a skid buffer at the command is now provoked (above), but neither fault is seen through it. A skid entry waits only for a debit credit of its slice, so the credit test holds `DRAIN` while it waits, and it is sent within a cycle of the credit's return. The slice that returned the credit still has its pipeline to drain, which takes longer than the debit takes to reach its input FIFO, so `idle` cannot rise in between. The skid buffer part of the empty test cannot be told apart at the ports.
- R23: the immediate-path fault passed every run while the only flush with immediate entries was that of slice 4, whose immediate debits were still in the input FIFO at the command and reached the buffer after the scanner had passed their queues. The second power-down of slice 6 puts its immediate debits two ticks after the walker's dues, so they are in the buffer when the flush starts.
- R21 is shown with a regulator that is slow to drop `pwr_good`. A `WAIT_LOW` that samples the raw `pwr_good` instead of the synchronized one cannot be told apart at the ports.
- The AHB master never starts an address phase during a data phase, nor right after the first ERROR cycle, so back-to-back transfers are not driven.
- No debit is offered while the fab_clk domain is in reset. That debits go on through a fabric reset is shown for pops only.
- Every run but `+test=fabreset` uses the specified periods and one start phase of the two clocks.
- `+test=scanmode` cannot see the slices at the ports, and no run reaches a scrub round.
- The fab_clk half's handshake reset holds only while core_clk is faster than about two fab_clk cycles. `+test=fabreset` fails on the RTL with core_clk at 6 or 8 ns (probes, not kept as runs), against Interface, Reset of one domain, which bounds the clock ratio nowhere. The specified periods (1.111 and 2.5 ns) are not affected.

## Mutants

The mutant check cannot run on the RTL of this branch. With no mutant on, `+test=workload` fails on the RTL as Yosys reads it:

    BENCH FAIL workload cycle 13674: pop0 of queue 0x000, which owes no pop (1 debits accepted, 1 popped)

The cause is the link write mask of `shp_calendar`, set by a part-select with a variable base on the left-hand side (`link_write_mask[16 * link_owner[1:0] +: 14]`). Yosys turns it into a shift with a negative offset, which its Verilog writer emits as a part-select with a negative base. Verilator 5.046 returns the unshifted value for that select, so the mask of lanes 1 to 3 is zero and those link writes are lost. The walker then follows stale links and sends queues twice. A comparison of the link RAM writes of the RTL and of the Yosys view over the same run shows the zero masks. The RTL simulates correctly and synthesis should map the shift to cells, so the fault is taken to lie in the simulation of the Yosys view. The gate-level simulation that would confirm this has not been run. The RTL is not changed here. Writing the mask as a shift (`link_write_mask = 64'h3FFF << {link_owner[1:0], 4'd0};`) gives identical logic and lets the check run.

The figures below were therefore measured on a local copy of the branch with only that line changed, which is not committed.

| Level | Bench | All (bar 26 of 30) | Control (bar 14 of 20) | Wall time at -j 4 |
|---|---|---|---|---|
| slice | 1b5c4fc (first run) | 23 | 15 | 400 s |
| slice | 5f3c80b | 26 | 15 | 382 s |
| slice | f2c22dd | 26 | 16 | 368 s |
| slice | c8caa71 | 26 | 16 | 376 s |
| top | 1b5c4fc (first run) | 19 (1 proved equivalent) | 16 | 1,181 s |
| top | 5f3c80b | 22 (1 proved equivalent) | 16 | 1,030 s |
| top | f2c22dd | 22 (1 proved equivalent) | 16 | 1,103 s |
| top | c8caa71 | 22 (1 proved equivalent) | 16 | 1,088 s |

Command: `signoff run signoff/slice.toml --only mutants -j 4 --out build/...` and the same with `signoff/top.toml`. On the unchanged RTL the check stops after the first bench run (58 s for the slice at f2c22dd, 174 s for the top on the first run). The wall time at -j 8 was not measured, because this machine is shared at -j 4. The runs are independent, so about half the -j 4 time is expected with eight free cores.

The slice mutants are drawn in `u_slice_0`, the instance the slice configuration names, so the walker backlog of `+test=directed` was moved to slice 0. The top draws mutants in any slice instance, and reaches the slice bar of 26 only where the stimulus of a case happens to sit in the mutated slice.

Survivors and what was done:

| Level | Mutant | Change | Status |
|---|---|---|---|
| slice | 2 | bucket word written on an insert into an occupied bucket, one head bit | Not caught. The head field of that write is masked off in the RAM and is only forwarded into the next masked write, so the bit is not expected to reach an output. The proof did not finish. |
| slice | 18 | VF stamp forwarded from the wrong pipeline stage | Not caught. It moves a VF refill by a tick or two, which the pop window of 2 ticks absorbs. |
| slice | 20 | constant of the queue write port inside the pipeline | Not caught, not analysed further. |
| slice | 26 | scrub sweep skips the wrong half | Not caught. No run reaches a scrub round (every 8,192 ticks). |
| slice | 93, 95, 98, 100 (control) | held count clear, scanner advance on a pending queue, held-list choice, cut queue behind the walker | Not caught. 95 only delays a flush pop, and flush pops have no window. 98 walks a held list again and again while its group is not eligible. |
| top | 4 | in slice 7 the config response strobe treats a debit or refresh as no charge | Not caught, not analysed further. |
| top | 7 | in slice 5 the reschedule queue keeps two fewer entries for refreshes | Not caught. It changes when intake stops, not what is popped. |
| top | 8 | in slice 6 the old value of one recheck bit (queue 168) is forced high in its update | Not caught, although `+test=directed` now debits every queue once. Not analysed further. |
| top | 12 | in slice 7 the second write pointer of the immediate buffer | Not caught. Two entries never enter that buffer in one cycle in any run. |
| top | 16 | inverted write clock of one state RAM of slice 5 | Not caught. The pipeline forwards every value until write-back, so a write half a cycle early is not seen. |
| top | 20 | test pin of the clock gate of slice 1 held low | Not caught. It only acts in scan mode, where the RTL has no chains and the bench does not judge the slices. |
| top | 25 | `fab_rst_n` left out of the handshake reset | Not caught. A `fab_clk` reset alone then leaves both toggles as they were, which stays consistent. |
| top | 28 | in slice 2 bit 4 of a forwarded VF index | Not caught. It needs back-to-back operations on queues whose VFs differ in bit 4. |
| top | 96, 100, 104, 108 (control) | recheck clear in slice 4, length of a slice that takes no debit, scrub grant in slice 1, held-list choice against a pending append | Not caught. 100 changes the length bus of a slice only in cycles where its valid is low. 104 needs a scrub. |

Mutants caught by the added stimulus include the divider's triple divisor (rate 8), the VF read address (VFs 21 and 10), the immediate buffer's head group and the group token update of one group (all 16 counts read back).

## Coverage

Coverage passes on the RTL of this branch at commit c8caa71 with no exclusion (`signoff run signoff/slice.toml --only coverage -j 4`, 41 s, and the same for the top, 52 s).

| Level | Lines | Branches |
|---|---|---|
| slice | 98.4 % (750 of 762) | 96.9 % (250 of 258) |
| top | 98.7 % (1,342 of 1,360) | 97.1 % (441 of 454) |

Before the added stimulus (first run on the same RTL) the figures were 97.6 % and 95.3 % for the slice and 98.2 % and 96.3 % for the top. What stays uncovered is the scrub (a round starts every 8,192 ticks, longer than any run), the tie-break of the merge between a due that has passed and one that has not, and two default arms of the AHB side. The check reports a failure only because the pending rows for coverage no longer hold anything open.

## Emission slots in the reference model

After the top's pop merge began to register incoming pops at the slices' pin strips, `+test=directed` of the top bench failed on the last queues of the R18 backlog in slice 0 (run `build/sig_top`, RTL 890bfd5, cases of 890bfd5):

    BENCH FAIL directed cycle 26151: pop0 of queue 0x0bc in tick 1632, outside its window [1620, 1631] (debits 1 to 1)

The same line followed for queues 0x0bd to 0x0bf. The slice spends 216 cycles on the 190 pops of that drain, because `shp_pop_out` gives a turn to each of the 24 held-list appends and to the refresh of the immediate head, besides one idle cycle. The model counted only pops against the 16 a slice may send in a tick, so over the backlog the RTL fell 26 cycles behind it, and the extra merge cycle took the last queues past the 2-tick window.

The model now charges one emission slot for every pop, held-list append and recheck refresh of a slice, in the oldest-due-first order of the Emission section, and carries whatever is beyond the 16th slot of a tick to the next. The Emission and Verification sections of the specification state the rule. A model self-test (`test_appends_and_refreshes_take_emission_slots`) checks that a refresh and four appends leave 11 pops in the tick, and it fails on the previous model. The change leaves the stimulus of `+test=directed` as it was (at e7f2f5b its operations file is identical, and the later stimulus below is added after the R18 backlog), so the R18 conditions described above are provoked as before. In `+test=power` only the expected pops and the timing of the operations that wait for them moved.

| Run | Before (890bfd5 cases) | After (this change) |
|---|---|---|
| top, `--only lock,design,bench -j 4` | 9 of 10 runs, `+test=directed` fails as above | 10 of 10 (`build/sig_top_fix1`) |
| slice, `--only lock,design,bench -j 4` | not run | 10 of 10 (`build/sig_slice_fix1`) |

Figures of both runs after the change: reschedules 2,000 a kcycle, slice reschedules 376, slice debits 1,000, background debits 1,333, 23,221 cycles.

The fault of slot reservation removed (`debit_slot_room` always true, in a copy of the RTL outside the repository built with the bench's own Verilator command) still fails `+test=directed` on the new cases, and passes `+test=single` and `+test=power`:

    BENCH FAIL directed cycle 26164: pop0 of queue 0x1e5, which owes no pop (2 debits accepted, 2 popped)

The margin is small. A copy of the testbench that prints each pop's tick against its window (not part of the project) was run on the cases of edc802a. In `+test=directed`, 59 pops of the slice 0 backlog, the held pops of group 11 among them, leave in the last tick of their window. Of its other 4,438 pops outside the flush, 4,234 leave one tick before the end, 95 two ticks before and 107 five to 13 ticks before. Two pops of the final power-down section (queues 0xdc2 and 0xfc3) leave one tick after the end of the window taken from the middle of the bench's tick-phase range, and pass only because that phase is not known more closely. The model still treats the walker's bucket loads and idle cycles as free, so a longer backlog or one more cycle of latency in the pop path would fail this run again.

### Mutants of the slice

`signoff run signoff/slice.toml --only mutants -j 4` on the RTL of 890bfd5, which now simulates unchanged:

| Bench | All (bar 85 %) | Control (bar 70 %) | Wall time | Run |
|---|---|---|---|---|
| e7f2f5b | 25 of 30 (83.3 %), fails | 14 of 20 (70 %), passes | 468 s | `build/mut_slice_final` |
| 337da02 | 25 of 30 (83.3 %), fails | 14 of 20 (70 %), passes | 453 s | `build/mut_slice_final2` |
| edc802a | 27 of 30 (90 %), passes | 14 of 20 (70 %), passes | 443 s | `build/mut_slice_final3` |
| bffc4b8 | 27 of 30 (90 %), passes | 16 of 20 (80 %), passes | 540 s | `build/sig_slice_m` |
| e61dcaf | 27 of 30 (90 %), passes | 16 of 20 (80 %), passes | 539 s | `build/sig_slice_m2` |

The last two rows are `signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants -j 4` on the frozen RTL of b2287e6, with the pair-order stimulus written once and then with the bench that allows for the merge wait (Pair order configured once, below).

The draw differs from the one in the Mutants section above, because the RTL changed. Survivors of the all draw at e7f2f5b: 2 (a head bit of the bucket word on an insert into an occupied bucket, as before), 18 (recheck set of queue 443 of the slice stuck off), 21 (recheck of queue 4 cleared by the emission strobe of any queue 0 to 15), 23 (a constant bit of the queue write port inside the pipeline) and 28 (scrub sweep skip, no run reaches a scrub). Survivors of the control draw: 93, 94, 96, 97, 100 and 102.

In the mutated view 18 and 21 each act on one queue only, while the first added stimulus (337da02) debited queues 436 and 440, so both survived again. `+test=directed` now debits queues 4, 436 and 443 of slice 0 twice each, so they carry a recheck, and queues 8 and 440 twice each, so their refreshes come before the first due of the others. Copies of the RTL with each mutation written by hand (built outside the repository) fail the new run:

    18: BENCH FAIL directed cycle 27387: pop0 of queue 0x1bb in tick 1709, outside its window [1749, 1751] (debits 1 to 2)
    21: BENCH FAIL directed cycle 27385: pop0 of queue 0x004 in tick 1709, outside its window [1749, 1751] (debits 2 to 3)

Mutants 18 and 21 are caught by `+test=directed` in the mutant run of edc802a. The check reports a failure only because the pending row for the slice mutants no longer holds anything open. The top mutants were not run. Both benches pass 10 of 10 runs on these cases (`build/sig_top_fix3`, `build/sig_slice_fix3`) with the same figures as above, and the slot reservation fault fails with the same line as above.

## Gate-level simulation

The gatesim check runs every bench run on the synthesized netlist from three random starts and from all ones. On the slice's netlist (`build/slice/1_synth.v`, `make slice-synth` on the RTL of af02815) every run failed from seed 1 and from all ones, at once:

    BENCH FAIL workload cycle 0: pwr_req rose while pwr_good was still high

The regulator watch sampled `pwr_req` at the first falling edge of `core_clk`, before the power controller's request flop had seen a rising edge with its reset asserted, so it judged the flop's random start value. The bench now counts two rising edges of `core_clk` with `core_rst_n` low from the start of the run. The reset synchronizer asserts at once, or at the first edge when `core_rst_n` was already low as the simulation started, and the synchronous registers behind it reset at the next edge. Until then no output is judged and the regulator model holds `pwr_good` low. The watch then starts from `pwr_req` and `pwr_good` low, so a `pwr_req` that the reset leaves high fails as a rise. The pop, debit-ready and scan-mode checks wait for the same point (the pop check used to start at cycle 5 and now starts at cycle 3). No check after the first reset changed (commit 515725c).

| Level | Netlist | Bench | Runs passing on every start | Run |
|---|---|---|---|---|
| slice | `build/slice/1_synth.v` | af02815 | 0 of 10, seed 1 and all ones fail at cycle 0 | `build/sig_slice_gs0` |
| slice | same | 515725c | 10 of 10 | `build/sig_slice_gs1` |
| slice | same | f8915a1 | 10 of 10, 285 s | `build/sig_slice_gs` |
| top | `build/top/1_synth.v` (`make top-synth`) | f8915a1 | 10 of 10, 195 s | `build/sig_top_gs` |

The top's check reads the slice's Liberty views, which this build folder did not hold, so it ran with `-D slice_views=build/slice_views` on views written from the slice after global route. Both levels still fail the final netlist item, because neither level is routed.

The fixed watch was shown to fail on two copies of the RTL built outside the repository with the bench's own Verilator command. A power controller that leaves `WAIT_LOW` at once fails `+test=power` (`BENCH FAIL power cycle 2040: pwr_req rose while pwr_good was still high`, then at cycle 11622 as before). A request flop that resets high fails `+test=workload` and `+test=power` (the two runs tried) at cycle 2 (`BENCH FAIL workload cycle 2: pwr_req rose while pwr_good was still high`).

## Mutants of the top

The CI run at 62e30c1 caught 21 of the 30 drawn mutants. Most directed stimulus sat in slice 0, while the draw takes mutants from every slice instance. Each survivor was read in `mutants/mutants.csv`. Those that stimulus could show (3, 8, 27 and 29) were written again by hand into a copy of the RTL, in every slice, and run against the new stimulus. The draw and the RTL are unchanged, so the draw is the same at every commit below.

| Bench | All (bar 26 of 30) | Control (bar 14 of 20) | Wall time at -j 4 | Run |
|---|---|---|---|---|
| 62e30c1 | 21 (1 proved equivalent) | 16 | | CI |
| d84fd7f | 23 (1 proved equivalent) | 16 | 1,298 s | copy of d84fd7f, `build/sig_top_m` |
| 3dc162d | 24 (1 proved equivalent) | 16 | 1,159 s | copy of 3dc162d, `build/sig_top_m` |
| 2f24fcc, RTL rewritten for Icarus | 23 | 16 | | CI |
| 7749e46 | 24 (1 proved equivalent) | 16 | 1,188 s | `build/sig_top_m` |
| bffc4b8, pair order configured once | 24 (1 proved equivalent) | 16 | 1,137 s | `build/sig_top_m` |
| e61dcaf, bench with the merge wait | 24 (1 proved equivalent) | 16 | 1,117 s | `build/sig_top_m2` |

Stimulus added to `+test=directed`, in every slice:

- Queues 320 and 321 of VF 12 debited in consecutive cycles and followed by a queue of VF 0, so that 321 takes the VF count forwarded from one stage ahead while the operation behind it has no hit. This catches mutant 3 (the near-forward select of slice 4 taken from the next stage): `BENCH FAIL directed cycle 14074: pop0 of queue 0x141 in tick 877, outside its window [927, 929]` on the hand-written copy.
- Two debits of one queue of the unshaped VF 7 at 1 to 6 cycles apart (queues 323 and 370 to 374), and then a debit of a queue of VF 23, which must find VF 23 at 0. This catches mutant 29 (bit 4 of a forwarded VF stuck at 1 in slice 2), which survived the run of d84fd7f with the 1-cycle pair alone, because it sits in the forward from two stages ahead. The mutant run fails with `BENCH FAIL directed cycle 19353: pop0 of queue 0x572 in tick 1207, outside its window [957, 959] (debits 1 to 2)`. Copies with the bit stuck in the forward from each of the six stages alone each fail on the queue of that spacing.
- An indirect read of queue 325 while 24 debits pass through the same slice's pipeline ahead of it. This catches mutant 27 (every debit of slice 7 reported as a finished configuration access): `BENCH FAIL directed cycle 15793: read of 0x108 (size 2) read 0x00000000, expected 0x4b0003e8 under mask 0xffc00000`.
- A walker backlog of 60 queues in slice 5 whose heads all carry a recheck and are still short at their due (for mutant 8, below).

Survivors of the all draw and why they stay (the same six at 3dc162d, 7749e46, bffc4b8 and e61dcaf):

| Mutant | Change | Why it survives |
|---|---|---|
| 4 | in slice 3, emission does not clear the recheck of queues 4, 20, 36 and so on | Emission clears a recheck only as it injects a refresh, or in the flush. No path emits a queue with an operation in flight, and the flush scanner waits for one too, so the refresh finds its queue pending and its write-back clears or sets the bit again before any path reads it. After the flush the slices are reset in `SLEEP`, or at once on a fault. |
| 8 | in slice 5, a refresh finds room in the reschedule queue with 10 and 11 places reserved | Up to 12 places can then be reserved for the 10 entries, but the queue cannot overflow. A place is reserved at least 7 cycles before its entry is pushed, and in any 7 cycles the three dividers take at least 2 entries while the queue is not empty, so it holds at most 12 - 2 = 10. What remains is a refresh injected a few cycles earlier, which moves a pop by a few cycles inside its window. The probe of the slice 5 backlog at 3dc162d reached 9 entries. |
| 9 | in slice 6, the immediate buffer reports empty while a second-port push is still registered | `empty` feeds only `idle`, which also waits for every `pending` bit. With every bit clear, a registered push is a stale entry whose queue the flush scanner has already popped. `DRAIN` can then end one or two cycles earlier, and the entry is dropped behind the closed clamps of `ISOLATE` and reset in `SLEEP`. The specification gives no cycle for the end of `DRAIN`. |
| 16 | write clock of one state RAM of slice 5 inverted | A write lands at the falling edge, half a cycle early, with the same address and data. A read in the cycle of the write then returns the new word, but the pipeline forwards every field from the writing stage. The one extra write, in the last cycle before the clock stops on a fault, is overwritten by the initialization in the next `WAKE`. |
| 20 | test pin of the clock gate of slice 1 held low | It acts only while `scan_mode` is high and the clock enable of the power controller is low. Scan mode forces the synchronized `pwr_good` low, so the controller is in `OFF` or a wait state within a cycle and `slices_reset` holds the merge and the steering empty. When `scan_mode` falls the slice clocks stop, and the slices are reset in the next `WAKE` before their outputs are opened. |
| 25 | `fab_rst_n` left out of the fab half's handshake reset | Only the acknowledge synchronizer of the AHB slave then misses a `fab_clk` reset. The same reset clears the acknowledge toggle in the core half within a `core_clk` cycle of its assertion. The slave leaves reset two `fab_clk` edges after the release, and a transfer reads the synchronized acknowledge no sooner than two cycles later, when it holds 0 as after its own reset. |

The control survivors are 97 (the VF term of the recheck clear in slice 4 inverted, which only keeps a recheck that is already clear at a new run), 100 (the length bus of a slice loaded while its valid is low), 104 (scrub grant in slice 1, no run reaches a scrub) and 108 (held-list choice against a pending append in slice 1), the same four as at 62e30c1.

At e61dcaf the six were taken again one by one against the mutated line of `mutants/mutants.csv` and the specification. Two probes under the build folder (not committed) back the cycle-level reasons. A copy with mutant 8 written into every slice passes all ten runs, and its fullest reschedule queue, in slice 5 of `+test=directed`, reaches 12 reservations and 9 entries. A copy that reports each cycle in which `idle` would rise with a registered push in the immediate buffer, which is where mutant 9 acts, reports none in the ten runs. Mutants 8 and 9 change the cycle of a pop or of the end of `DRAIN` by a few cycles, inside what the specification leaves open, and the other four change nothing at the ports. No stimulus was added for them, since none would fail on a difference that the specification fixes. These are arguments from the RTL, not proofs, and the check's own proof did not decide them. With this draw the bar of 26 cannot be met by a better test, and the draw is not changed. The pending row stays open.

Mutant 25 shows only when the core_clk half clears its acknowledge toggle after the fab_clk half, leaving a reset, has sampled it twice. With core_clk at 1.111 ns the clear always comes first, and three probes of 400 fab_clk resets each, of 0.05 to 4 ns at random phases and each followed by reads, gave the same answers with and without the mutant. `+test=fabreset` (07b8714) therefore runs core_clk at 4 ns, slower than fab_clk, and gives `fab_rst_n` pulses of 0.25 to 0.8 ns that start just after a core_clk edge and end just before a fab_clk edge, with a read dispatched before each release. That read may end with ERROR, and every other access must return what the register holds (Interface, Reset of one domain). The RTL passes in 780 cycles, and so do the synthesized and final netlists from three random starts and from all ones. `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 3` catches mutant 25 in this run (`BENCH FAIL fabreset cycle 51: read of 0x000 (size 2) read 0x00000000, expected 0x53485001`) and gives 25 of 30 with 1 proved equivalent, 16 of 20 in control logic and the coverage as before. The same run fails on the RTL itself with core_clk at 6 or 8 ns, so the handshake's reset holds only while core_clk is faster than about two fab_clk cycles, which the specification does not say. Traces of every pop, `pwr_req` edge and AHB response of the ten other runs are identical with each of the other five survivors and without them, as the reasons above expect.

At 568ec29 a copy of the top's configuration with `patience = 16` in place of 4 (not committed) was run with `--only lock,design,bench,coverage,mutants -j 12` in a folder of its own. It gave the same 25 of 30 with 1 proved equivalent: the proofs of survivors 4, 8, 9 and 20 ran under the same 20 s CPU limit as before and left empty logs, and that of 16 ended SATISFIABLE in a combinational check, the macro being cut out. The proof's budget does not follow `patience`, so more time is no way to the bar either.

### Pair order of the pop merge

The RTL rewritten for Icarus moves the draw, and the CI run at 2f24fcc caught 23 of 30. Its new survivor 29 holds one term of the merge's pair order at 1 (`shp_pop_merge.sv:106`, entry 2 of the lower slice against entry 1 of the higher). In the mutated netlist the term feeds the bit of slice 1 in the follower compare of a higher slice. It decides whether that slice's follower beats the head of slice 1 in the cycle after slice 1 sent both pops and the higher slice sent none. Held at 1, the higher slice's follower takes `pop1` from an older head of slice 1, which leaves a cycle later. No pop is lost, so only the order across slices shows the mutant.

`+test=directed` now sets this up for slice 1 against each of slices 2 to 7. Two other slices keep both pop ports busy with older pops at one a cycle each, while slices 1 and H queue 13 pops behind them with dues in the order L L H L H L L H L H L L H. Slice 1 then sends two pops in one cycle on either parity of the fillers' last cycle. The bench checks that these flagged pops leave by due and then slice, which holds on the RTL because each slice sends them in their own due ticks. A copy of the RTL under the build folder with the term of pair (1, H) held at 1 for every H (not committed) fails once per pair, the first being

    BENCH FAIL directed cycle 61155: pop0 of queue 0x3d8 due 3810 leaves after queue 0x5eb due 3811

`signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 4` at 7749e46 catches mutant 29 in `+test=directed` (`BENCH FAIL directed cycle 178723: pop0 of queue 0x3d8 due 11158 leaves after queue 0xfeb due 11159`, the pair of slices 1 and 7) and gives 24 of 30 with 1 proved equivalent, control 16 of 20. `+test=directed` grew to 180,179 cycles, and the ten runs took 35.3 s of simulation together in that run, against the limit of 40 s.

### Pair order configured once

At bffc4b8 the 686 queues of the six pairs are written once, before the first pair, instead of before each. Each pair waits until 30 ticks after the fillers' due, and its last pops leave about 14 ticks after that due, so the next pair finds its queues idle with an empty bucket, as the write would leave them. `+test=directed` falls from 180,179 to 81,809 cycles. The ten runs took 22.8 s of simulation together in `build/sig_top_once`, against 33.2 s for the stimulus before, measured the same day in `build/sig_base`, and 23.5 s and 25.2 s in the two mutant runs above. The copy of the merge with the term of pair (1, H) held at 1 still fails once per pair:

    BENCH FAIL directed cycle 73379: pop0 of queue 0x3d8 due 4574 leaves after queue 0x5eb due 4575

The mutant runs at bffc4b8 and e61dcaf catch mutant 29 in `+test=directed` (`BENCH FAIL directed cycle 80339: pop0 of queue 0x3d8 due 5009 leaves after queue 0xfeb due 5010`) and give the same verdict for every mutant. Coverage in the runs at e61dcaf is 98.8 % of lines and 97.5 % of branches for the top, 98.6 % and 97.2 % for the slice.

The variant that failed earlier was not kept and could not be run again. Its lines were

    BENCH FAIL directed cycle 77891: pop1 of queue 0x3d7 due 4854 leaves after queue 0xfee due 4863
    BENCH FAIL directed cycle 78057: pop0 of queue 0x3d8 in tick 4876, outside its window [4856, 4867] (debits 6 to 6)

and then queues 0x3da, 0x3d9 and 0x3db in ticks 4883, 4888 and 4895, and 0x3dc and 0x3dd together in tick 4907. The gaps of 7, 5, 7 and 12 ticks are those of pops that carry all six debits of each low queue (6 x 60, 6 x 61 + 1, 6 x 62, 6 x 63 + 1 and 6 x 65 + 1 ticks from the first pair's debits). Its sixth pair had its fillers due at tick 4852, against 5005 with the pairs 87 ticks apart, which fits pairs about 56 ticks apart. Pairs that close follow each other within one wait of the low queues (58 to 65 ticks), so each pair's debits meet the pops of the pair before. The interface allows either order there (Interface, Debit ports).

Variants with the queues written once and the pairs 55 to 70, 73, 77 and 81 ticks apart were built under the build folder and are not committed. Every one from 55 to 68 ticks apart but 57 failed on the RTL, in two ways that are both faults of the bench:

- A pop had to cover every debit accepted `lmax` (24) cycles before it left. A pop of a low queue that the slice sent before the next pair's debit waited about 10 ticks in the merge behind the fillers, so the bench held it to a debit that had opened the next pop. With the pairs 58 ticks apart: `BENCH FAIL directed cycle 77089: pop0 of queue 0x3d7 in tick 4816, outside its window [4862, 4875] (debits 1 to 6)`. With 59: `BENCH FAIL directed cycle 73377: pop0 of queue 0x3d7 in tick 4584, outside its window [4631, 4644] (debits 2 to 2)`.
- A pop that covers only part of an ambiguous record was judged in the due-order checks by the due of the whole record. With the pairs 56 ticks apart: `BENCH FAIL directed cycle 73165: pop1 of queue 0x82c due 4570 leaves after a pop of slice 4 due 4626`.

At e61dcaf the bound counts `lmax` from the last cycle in which a pop port was free. In such a cycle the merge had at most one pop to send, so a pop that leaves later reached the merge in that cycle or after it. In every cycle with a free port the bound is as before. A pop matched to part of an ambiguous record is left out of the due-order checks, as held pops are.

| Pairs apart (ticks) | Bench of bffc4b8 | Bench of e61dcaf |
|---|---|---|
| 55, 56 | fails, due order of filler pops | passes |
| 57 | passes | passes |
| 58 | fails in the sixth pair, slice 1 | passes |
| 59 to 68 | fails in the first pair, slice 1 | passes |
| 69, 70, 73, 77 and 81 | passes | passes |
| 87 (committed) | passes | passes |

Both benches fail alike on the merge copy above (the same six lines) and on a copy whose slices send the pops of local queue 0 40 cycles late (`+test=single`, `power` and `directed` fail with 35, 2 and 8 checks on both, the first being `BENCH FAIL single cycle 4481: pop0 of queue 0xa00 in tick 278, outside its window [271, 275] (debits 6 to 6)`). Both copies were built under the build folder and are not committed. With the bench of e61dcaf both levels pass `--only lock,design,bench` (`build/sig_top_tbfix`, `build/sig_slice_tbfix`).

None of the rebuilt variants shows the earlier failure itself, in which the model holds a record of the sixth debit alone while the RTL's pops carry all six and leave 9 to 40 ticks after that record's window. With the pairs 57 ticks apart the model and the RTL both carry the six debits in one pop, and the run passes on both benches. What spacing gave the earlier run, and whether its difference lies in the RTL or in the model, is not known.

### Write-back against the immediate head

Control mutant 92 of the top inverts the queue compare of `immediate_collide` in slice 6 (`shp_pop_out.sv:162`). The hold that it breaks acts only when a debit's write-back sets the recheck bit of the queue at the immediate head in the cycle in which that head is chosen. The pairs of `+test=directed` reach this at a spacing of 2 cycles, but each spacing sat in one slice, spacing 2 in slice 2, so the mutant survived in slice 6.

`+test=directed` now sends the pairs at 0 to 8 cycles in every slice, two slices a tick, on queue 0 (rate 1000, burst 1) and the unshaped queue 1, both of VF 13 (rate 2000, burst 2). The first debit charges 100 bytes. A second debit of 400 bytes leaves queue 0 alone negative, one of 1,000 bytes leaves queue 0 and VF 13 negative, and one of 1,000 bytes on queue 1 leaves VF 13 alone negative. With the hold broken, the head's pop leaves in the cycle of the second write-back and carries both debits while the bucket is negative, and the model holds the second debit to a later pop that never comes. A copy of `shp_pop_out` under the build folder (not committed), with the compare inverted only in the slice that a plusarg names and built with the bench's own Verilator command, fails at spacing 2 in all three cases, in slice 6:

    BENCH FAIL directed cycle 19104: queue 0xc00 sent no pop for debit 10 by tick 1190, the end of its window (debits 9 to 10)
    BENCH FAIL directed cycle 19440: queue 0xc00 sent no pop for debit 12 by tick 1211, the end of its window (debits 11 to 12)
    BENCH FAIL directed cycle 19440: queue 0xc01 sent no pop for debit 6 by tick 1211, the end of its window (debits 5 to 6)

and in slice 0 alike on queues 0x000 and 0x001. Without the new pairs the same copy passes with the mutation in slice 6 or slice 0. The unmutated RTL passes, and the run grows from 81,809 to 88,241 cycles (7.5 s in `build/fn_top`).

`signoff run --only lock,design,bench,coverage,mutants -j 3` at both levels:

| Level | Bench | All | Control | Run |
|---|---|---|---|---|
| top | 8d272ef | 25 of 30 (1 proved equivalent) | 15 of 20 | |
| top | 061f7d1 | 25 of 30 (1 proved equivalent) | 16 of 20, 92 caught in `+test=directed` | `build/fn_top`, 1,368 s |
| slice | 8d272ef | 27 of 30 | 16 of 20 | |
| slice | 061f7d1 | 27 of 30 | 16 of 20 | `build/fn_slice`, 739 s |

The top's survivors are 4, 8, 9, 16 and 20 of the all draw, as above, and 98, 101, 105 and 109 of the control draw. The slice's draw does not invert this compare (its mutant 103 holds the valid term of the same line at 1 and is caught by `+test=resets`), and its survivors are 2, 23 and 28 of the all draw and 94, 97, 101 and 104 of the control draw.

## Variants R20 and R23

Both were provoked in `+test=power` and measured with copies of the RTL carrying `$display` probes, built outside the repository.

R23, immediate path. The second power-down of slice 6 comes two ticks after its 16 immediate debits to the even queues 30 down to 0, while its walker still sends 100 older dues without recheck. The flush starts with queues 26 down to 0 and then 40 to 48 in the buffer, and the scanner pops queues 0, 2, 4 and 6 while each is still in the buffer. A copy whose immediate path sends during the flush pops three queues twice:

    BENCH FAIL power cycle 17175: pop0 of queue 0xc08, which owes no pop (1 debits accepted, 1 popped)

R20, skid buffer. The third power-down follows the release of about 400 held pops of group 13 in slices 0 to 5 and 7, all due at the release tick, and 32 debits to slice 6 in the next two ticks. The merge sends the older held pops first, so slice 6 runs out of pop credits, its immediate buffer and input FIFO fill and debit credits run out. When `DRAIN` starts the port 0 skid buffer holds one debit for slice 6, with no credit for it:

    PROBE STATE t=21412000 4 -> 5 steer_empty=0 idle=00000000
    PROBE STEER t=21413000 count=1,0 credit6=0 ready=00
    PROBE STEER t=21418000 count=0,0 credit6=1 ready=00

The run passes on the RTL, on a copy whose `DRAIN` ends on `idle` alone, and on a copy whose steering reports empty without looking at the skid buffers. The first copy still fails `+test=directed` (`BENCH FAIL directed cycle 37787: queue 0x7ce still owes a pop (2 debits accepted, at most 1 popped)`). A debit waits in a skid buffer only while its slice has no debit credit, and that already keeps `DRAIN` from ending. It is sent within a cycle of the credit's return, and the slice that returned the credit still has to drain its pipeline before `idle` can rise, which takes longer than the debit takes to reach its input FIFO. So the skid buffer part of the fix cannot be told apart at the ports, and the design review says so.

At f8915a1 `signoff run --only lock,design,bench,coverage -j 4` passes at both levels (`build/sig_slice`, `build/sig_top`). The ten runs take 20.6 s of simulation for the slice configuration and 22.8 s for the top, the longest being `+test=directed` at 40,134 cycles, and the throughput figures are as before (2,000, 376, 1,000 and 1,333). Coverage is 98.6 % of lines and 97.2 % of branches for the slice, 98.8 % and 97.5 % for the top.
