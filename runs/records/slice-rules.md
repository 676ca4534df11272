# Busy queues, released held pops and configuration order

Three slice rules of the specification did not hold in the RTL of commit
4e1a7a7: a queue that kept receiving debits was never emitted, a held pop
released while immediate pops were ready waited behind all of them, and a
configuration request overtook debits that were waiting in the slice's
input FIFO. The testbench could not see the first two, since a single pop
at the end of a stream matched the model's pops of that stream. It now
checks every tick that the oldest debit no pop can yet have covered is
popped by the end of its model window, and three runs were added:
`busy` and `ordering` for the slice, and both in one, `busy_ordering`, for
the top (the sign-off bench takes at most 12 runs a level).

## Runs

| Run | Stimulus |
|---|---|
| `busy` | one unshaped queue debited every 1 to 7 cycles for 1,200 cycles, on port 0 alone and on both ports in turn; then one debit a cycle into slice 0, every third to queue 7 and the others to queues 8 to 511, with intake measured over 1,000 cycles |
| `ordering` | a queue write and a queue read sent while that queue's debit waits in the input FIFO behind shaped queues; then a pop held on group 1 and released 8 ticks later while a debit a cycle runs on group 0 |
| `busy_ordering` | both, at the top |

On the RTL of 4e1a7a7 (`signoff run signoff/slice.toml --only design,bench`,
commit c6f08e7 of the bench):

    queue 0x001 sent no pop for debit 0 by tick 40, the end of its window (debits 0 to 15)
    intake of 892 debits in the 1000-cycle window against 988 offered
    read of 0x108 ... field [0 +: 22] is 34000, expected 50000
    read of 0x108 ... field [0 +: 22] is 0, expected 4178304
    queue 0x12c sent no pop for debit 1 by tick 491, the end of its window

The streams with a debit every 1 to 6 cycles gave 12 such lines, the ones
every 7 cycles passed. The race of the third rule was confirmed in the
simulation: the request reached the slice 9 to 11 cycles after the
queue's debit and 5 to 15 cycles before that debit was issued.

## Causes and fixes

| Rule | Cause | Fix |
|---|---|---|
| a debited queue is popped within `LATENCY_TICKS` of the model | `shp_pop_out` emitted no queue with an operation in stages 1 to 6 of `shp_debit_pipe`, so operations 6 cycles apart or closer held it for ever, and the blocked head of the immediate FIFO held the pops behind it | a queue may be emitted while an operation on it is in flight; the pending bit that the write-back sees counts the pops sent in that cycle and the one before, so an operation whose queue was popped after its read opens the next pop; a write-back that sets the recheck bit of the staged queue holds that path for the cycle (e63992c, c4be766) |
| a released held pop leaves after older pops only | the staged held head took the current tick as its due, which no ready immediate pop is younger than | the calendar latches the tick at which the list engine takes a group's held list as the due of that list's pops (e63672f) |
| a configuration request waits for the debits that reached the slice before it | the issue arbitration granted a captured request ahead of the FIFO | `shp_slice_input` counts the FIFO entries written before the request was captured, and the request is granted once they are issued (c394557) |

## After

The same runs on the mended RTL (commit e46cc42): every run of both
levels passes, 14 design items and 17 bench items at the slice, 14 and 17
at the top, with the three pending rows removed. The `busy` run's intake
is 992 debits in the 1,000-cycle window, and the figures of the workload
runs are unchanged (1,000 slice debits and 376 slice reschedules per
kcycle, 2,000 reschedules per kcycle). Two debits of one queue 1 to 10
cycles apart, the second driving it negative, still give one pop for each
run of debits and none while negative; they coalesce at gaps of 1 and 2
cycles and give two pops from 3 cycles on. The placed slice
(`make slice-check`) has setup WNS -5.7 ps and TNS -28.4 ps at SS with
43,293 cells, against -5.0 ps before; the worst paths are in logic that
the fixes did not touch.

## Flush scanner and the staged heads' wait

Two more slice rules did not hold in the RTL of commit c4be766. A queue
sent by the immediate or list path in the cycle before the slice's first
flush cycle, with the flush scanner on it, was popped a second time by the
scanner. A queue at the immediate head that took a debit every cycle held
that head, and every immediate pop behind it, until its debits stopped,
and the list head did the same to the calendar behind it.

A slice sweep of a pop against the first flush cycle (`make flush-probe`,
commit 8493505: queues 0, 1, 37, 256 and 511, immediate and list path,
flush from three cycles before to three after the send, scanner on the
queue or one past it) failed in all 10 cases where the first flush cycle
followed the send and the scanner was on the queue:

    cycle 811: send queue 37 by immediate, flush_q 0, scan_pointer 37, pending[q] 1
    cycle 812: send queue 37 by scanner, flush_q 1, scan_pointer 37, pending[q] 1
    FLUSH PROBE FAIL: 10 of 140 cases with other than one pop of their queue

The testbench now has a case for each (commits 4350bab and aa98ce9). The
`power` run adds four power-downs in which queue 0 of every slice takes a
debit in its own cycle of a tick, so that the pops meet the drain at 32
spacings from 3 cycles before to 28 after the power-down command. The
`directed` run adds two sections in slice 0: queue 500 at the immediate
head, behind 64 older dues of the calendar walker and ahead of queues 501
and 502, takes a 64-byte debit every cycle for 12 ticks, and queue 503,
due alone in its calendar bucket with queues 504 to 511 in the next, takes
one every cycle from the tick before its due for 14 ticks. On the RTL of
c4be766 (`signoff run ... --only lock,design,bench`, both levels):

    BENCH FAIL power cycle 21330: pop0 of queue 0x400, which owes no pop (1 debits accepted, 1 popped)
    BENCH FAIL directed cycle 90496: queue 0x1f5 sent no pop for debit 1 by tick 5652, the end of its window

In the `directed` run queues 501 and 502 left about 8 ticks after their
window and queues 504 to 511 about 11, each group once its head's debits
stopped.

| Rule | Cause | Fix |
|---|---|---|
| every accepted debit returns its queue in exactly one pop, across a drain | the pending vector takes a pop a cycle late, and the scanner's read `pending[scan_queue]` lacked the correction for the last cycle's pop that the pipeline's read has | the scanner's read is masked by the pop applied in that cycle (b56e90e) |
| pops leave oldest due first and within `LATENCY_TICKS` of the model | a write-back that sets recheck of the staged queue held its path for the cycle also when the staged head already held recheck and would only be refreshed, so a debit every cycle held it for ever | a head that already holds recheck goes ahead with its refresh, whose clear is applied a cycle late and so after the write-back (ffa81f2) |

The other reads of the two vectors were examined in the RTL and not
changed. `first_recheck` and `second_recheck` are cleared only by a
refresh, whose queue cannot reach a head again before its write-back, or
by the scanner, whose drain discards both heads. `any_pending` stays set
one cycle after the last pop, in which `pop_valid` holds `idle` low in any
case. These arguments are not simulated.

On the mended RTL (commit aa98ce9) every run of both levels passes (15
bench items at the slice, 16 at the top), and `make flush-probe` passes
all 140 cases. In runs of the bench outside sign-off on copies of the
RTL with either mend alone, the other case still failed, and with only
the immediate head mended the eight queues behind the list head still
failed (seeds 1 to 4). The sweep in `power` finds the second pop at 2 or 3 cycles
before the drain, near one end of its range, so a change of the top's
drain latency by more than about 5 cycles against the slice's pop latency
would move it out of the sweep.

## Open

- The list engine takes a held list only when it is idle, so a held pop's
  due can be some cycles after its group became eligible. Where a held
  list overflows the model's 16 emission slots in a tick, the model gives
  the rest the next tick as due while the RTL keeps the take tick, so the
  RTL's dues are older, never later. The testbench does not check held
  dues.
- The model calls port 0's debit of a cycle before port 1's, which the
  slices do not guarantee.
