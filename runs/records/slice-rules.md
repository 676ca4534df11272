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

## Open

- The pending vector applies a pop a cycle late, and the flush scanner
  reads it without the correction that the pipeline's read has. A slice
  sweep of a pop against the first flush cycle (`make flush-probe`, commit
  8493505: queues 0, 1, 37, 256 and 511, immediate and list path, flush
  from three cycles before to three after the send, scanner on the queue
  or one past it) pops the queue twice in all 10 cases where the first
  flush cycle follows the send and the scanner is on the queue:

      cycle 811: send queue 37 by immediate, flush_q 0, scan_pointer 37, pending[q] 1
      cycle 812: send queue 37 by scanner, flush_q 1, scan_pointer 37, pending[q] 1
      FLUSH PROBE FAIL: 10 of 140 cases with other than one pop of their queue

  The scanner's read masked by the pop applied in that cycle
  (`tests/flush/scan_pending.patch`) gives FLUSH PROBE PASS on all 140
  (`make flush-probe-mended`). The laid-out slice keeps the RTL of c4be766
  without it.
- The list engine takes a held list only when it is idle, so a held pop's
  due can be some cycles after its group became eligible. Where a held
  list overflows the model's 16 emission slots in a tick, the model gives
  the rest the next tick as due while the RTL keeps the take tick, so the
  RTL's dues are older, never later. The testbench does not check held
  dues.
- The model calls port 0's debit of a cycle before port 1's, which the
  slices do not guarantee.
