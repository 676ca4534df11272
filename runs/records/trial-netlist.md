# Trial netlist: divider count and first placement

## Divider count

The slice was first built with two dividers. The bench's `+test=background`
run keeps 480 queues of every slice waiting beyond the calendar horizon while
32 queues take minimum-size frames at their rate, so slow-queue refreshes and
line-rate reschedules compete for the dividers. With two dividers the run
measured 1,075 debits per kcycle against the 1,333 it offers and failed its
bound. With three it delivered all 1,333 and every other run still passed.

| `DIVIDERS` | background debits per kcycle | slice cells after synthesis | bench |
|---|---|---|---|
| 2 | 1,075 | not built | fails `+test=background` |
| 3 | 1,333 | 43,195 | 10 of 10 runs pass |

Two dividers would come nearest the planned 26,000 cells a slice, but they
fail the background load, so three is the smallest count that keeps the
function. Four was not built.

Bench figures at commit 4fa9086 (`signoff run signoff/top.toml --only lock,design,bench`):

    FIGURE reschedules_per_kcycle 2000
    FIGURE slice_reschedules_per_kcycle 376
    FIGURE slice_debits_per_kcycle 1000
    FIGURE background_debits_per_kcycle 1333

## Cell counts

| Level | Plan | Synthesis (commit 1b5c4fc) | Area |
|---|---|---|---|
| slice | 26,000 | 43,195 (LVT 17.6%, RVT 71.6%, SLVT 10.9%) | 7,205 um2 with macros, 5,473 um2 of cells |
| top | 16,000 | 35,807 | 4,612 um2 of cells |

The slice's flop count (7,056, every one a scan flop after the swap) is
2.5 times the plan's 2,850 and is the main excess. Its split by unit has not
been reported yet. At the top the pop merge
(about 13,200 cells) and the 16 group buckets (about 9,900) are the largest
units. No function was cut or padded to approach the plan.

## First placement of the slice

`make slice-check` at commit 1b5c4fc placed the slice in a die of 108.0 by
140.4 um at 53.8% utilization of cells, taps and macros. Timing at SS after
detailed placement:

    worst slack max -331.6
    tns max -128630.4
    worst slack min 12.0

The worst path runs from `list_queue[2]_reg` through 27 levels of logic into
`u_input.slots_used[3]_reg`, and the slice's `recheck_set` signal reaches 512
flops unbuffered. The flow had `repair_design` after global placement but no
`repair_timing`. Both are addressed in the next runs. The floorplan check
passed every target except the scan chains, which are not stitched before
placement and stand as a listed miss.
