Design review
=============

Each finding below gives a failing case of the plan, its severity, the fix
and the run that covers it. R18 to R23 came from a second reading of the
plan and are settled in the specification. Testbench runs are named by
their plusargs. Where a run is said to fail without the fix, it was run on
a copy of the RTL with the fault put back, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two debits of one queue back to back. The first leaves it positive
       and takes the immediate path, and its pop leaves in the cycle the
       second writes back a negative count. The queue is sent while
       negative, or linked twice.
     - serious
     - ``pending`` and ``recheck`` are written only at write-back and
       emission. A staged head in the cycle of a write-back that sets its
       queue's ``recheck`` waits a cycle for the bit, unless it holds it
       already.
     - ``+test=directed`` (spacings 0 to 6 cycles), model self-test
   * - R2
     - Queue and VF both negative. The queue's own deficit is divided and
       ``recheck`` set, but the refresh at due is treated as a debit to a
       pending queue and the queue is never reinserted. A cut quotient
       fails alike.
     - serious
     - A refresh takes the branch of a debit to a queue that is not
       pending, and keeps ``pending``.
     - ``+test=directed``, model self-test
   * - R3
     - Slice FIFOs of 4 against a 6-cycle credit round trip. One slice fed
       by both ports takes 0.67 debits a cycle.
     - serious
     - Slice input FIFO and merge FIFO of 8 entries.
     - ``+test=single``, ``+test=saturate``
   * - R4
     - Slice 0 holds dues 100 and 101 and slice 3 holds 180. A merge of
       heads only sends 100 and 180, then 101.
     - serious
     - ``pop1`` takes the older of the second-oldest head and the winning
       FIFO's second entry.
     - Due-order check in ``+test=workload`` and ``+test=saturate``
   * - R5
     - 88 queues of one group each send 1,500 bytes near zero and the
       22-bit group count wraps to false credit. VFs wrap alike.
     - serious
     - Every charge saturates at the field's most negative value and is
       counted. VF and group tokens are 32 bits.
     - ``+test=directed``, model self-test
   * - R6
     - An insert needs two masked link writes. At ``DIVIDERS`` = 4 inserts
       fill the link RAM's write port and held-list appends stall them.
     - serious at ``DIVIDERS`` = 4
     - Each entry's group is stored with the pointer that leads to it, so
       an insert or append is one write.
     - ``+test=saturate`` at ``DIVIDERS`` = 4 with a group held
   * - R7
     - Rate 0 written to a group at -40,000 tokens. It never turns
       eligible and a power-down never leaves ``DRAIN``. The same write
       to a queue or VF gives a divider a zero divisor.
     - serious
     - A bucket with rate 0 counts as non-negative in every test.
     - ``+test=directed`` then ``+test=power``, model self-test
   * - R8
     - A debit in tick T with a 1-tick wait is inserted at the tick its
       division ends plus 1, one tick late.
     - minor
     - The operation's tick travels with the division. A bucket at or
       behind the walker means the immediate path with that due.
     - Due compared with the model in every run, model self-test
   * - R9
     - After an odd number of AHB transfers one domain alone is reset,
       its handshake half sees a new request and repeats the last write.
     - serious
     - The handshake halves are reset as one unit, each domain's reset
       synchronized into the other. Transfers end with ERROR meanwhile.
     - ``+test=resets`` (each reset alone mid-traffic, access in the
       first cycle after it)
   * - R10
     - ``pwr_good`` falls while slice 2's input FIFO is full and an
       indirect read waits. The clamped credit never returns and
       ``ahb_hreadyout`` stays low.
     - serious
     - On every slice reset the top restores credits, empties merge FIFOs
       and skid entries, and ends a waiting indirect access with ERROR.
     - ``+test=pwrgood``
   * - R11
     - ``DRAIN`` with queues 3, 7 and 9 in bucket 40. The scanner pops 7,
       then the walker pops it again, or a refresh relinks 7 and cuts 9
       off the chain.
     - serious
     - The scanner pops without the tests. Walks drop queues whose
       ``pending`` is clear. ``idle`` waits for ``pending`` and the
       pipeline to empty.
     - ``+test=power``, model self-test
   * - R12
     - ``init_done`` reads 0 through its clamp, and the clamps wait for
       ``init_done``.
     - minor
     - The clamps of ``idle`` and ``init_done`` open with the slice reset.
     - ``+test=power``
   * - R13
     - A held queue has no due in its lane, and the age of a pop held over
       65,536 ticks wraps.
     - minor
     - A held pop reports its release tick as its due.
     - ``+test=directed`` (group releases), model self-test
   * - R14
     - A slice SDC with 400 ps of port delay leaves the top 400 ps, and
       400 + 700 + 33 ps exceeds the 1,111 ps cycle.
     - serious
     - The slice SDC sets 700 ps. The slice keeps 378 ps to its port
       flops.
     - ``make flat-timing`` at SS, TT and FF on the routed levels: paths
       into the slices keep +47.0 ps of setup at SS, paths out of them
       +275.0 ps (run X; run V +104.1 and +261.6 ps)
   * - R15
     - The odd-even merge pruned to two outputs keeps six levels, about
       1.7 ns at SS.
     - serious
     - The eight heads are compared in parallel (28 comparators).
     - Placed timing of the top at SS (+2.2 ps), and sign-off's slack
       check on the routed top (runs M, P and X), met with SLVT cells on the merge's
       paths
   * - R16
     - A 62 x 126 um slice at 53% leaves an average of 0.055 um\ :sup:`2`
       for cells other than scan flops, smaller than a NAND2xp5.
     - serious
     - About 62 x 140 um, die about 300 x 300 um, derived again from the
       first synthesis.
     - First synthesis area and placed utilization of the slice
   * - R17
     - The workload offers 2 debits a cycle against a capacity of exactly
       2 reschedules, so one lost cycle reads 1,999.
     - minor
     - The target stays. Dividers take a new division in the cycle the
       last ends, the window is steady, and a second run saturates four
       slices (at least 250).
     - ``+test=workload``, ``+test=saturate``
   * - R18
     - The immediate path has no storage. With every pipeline stage
       holding a positive debit, a full pop output has nowhere to put the
       next immediate queue, and a head that needs a refresh waits for a
       pipeline slot held by the queues behind it.
     - serious
     - A 16-entry immediate buffer. A slot is reserved before an
       operation enters the pipeline and kept until its pop or list
       insert. The head's refresh reuses its own slot, and a path waiting
       for a slot never blocks other pops.
     - ``+test=directed``: slice 0 walks 200 dues while one immediate
       debit a cycle follows, the buffer fills and intake stops, and the
       head is refreshed once with the buffer full. Fails without the slot
       reservation.
   * - R19
     - 480 slow queues in a slice are refreshed every 4,080 cycles and
       line-rate traffic reschedules 0.165 a cycle. They need 0.283
       divisions a cycle and 2 dividers give 0.25.
     - serious at ``DIVIDERS`` = 2
     - ``DIVIDERS`` is chosen in 2 to 4 with this load in view, which
       calls for 3. The value is set after the first synthesis.
     - ``+test=background``, which fails at ``DIVIDERS`` = 2 (2,149 of
       2,666 debits taken in its window)
   * - R20
     - A power-down while debits sit in a skid buffer or travel to a slice
       FIFO. Every slice already reports ``idle``, ``DRAIN`` ends and the
       accepted debits are lost.
     - serious
     - ``DRAIN`` ends only after the skid buffers are empty, all credits
       have returned and every slice then reports ``idle``, which covers
       its input FIFO.
     - ``+test=directed`` (final power-down with credits and merge entries
       still out while every slice is idle). Fails when ``DRAIN`` ends on
       ``idle`` alone. ``+test=power`` puts a debit in the port 0 skid
       buffer at a power-down command (slice 6 without pop credits behind
       400 older held pops). That run passes when ``DRAIN`` ends on
       ``idle`` alone and when the skid buffers are left out of the empty
       test, so the skid buffer part of the fix cannot be told apart at the
       ports. A debit waits in a skid buffer only while its slice has no
       debit credit, which already holds ``DRAIN``, and it is sent within a
       cycle of the credit's return, well before the slice's pipeline can
       drain and report ``idle``.
   * - R21
     - Power-down then an immediate power-up. ``pwr_good`` is still high
       from the last cycle and ``WAIT_GOOD`` ends at once, before
       ``VDD_SW`` has been cycled.
     - serious
     - In ``OFF`` a power-up waits in ``WAIT_LOW`` until the synchronized
       ``pwr_good`` has been seen low, then raises ``pwr_req``.
     - ``+test=power`` (slow regulator, 875 cycles in ``WAIT_LOW``), which
       fails when ``WAIT_LOW`` is skipped, and the model self-test
   * - R22
     - Scan shift loads the ``pwr_req`` flop with scan data. The
       regulator drops ``VDD_SW`` during test.
     - serious
     - ``pwr_req`` is forced high by ``scan_mode`` after its flop, in
       shift and capture.
     - ``+test=scanmode``, which asserts ``pwr_req`` high in every scan
       cycle and fails when ``scan_mode`` does not force it
   * - R23
     - During the flush the walker or a held list still emits a queue the
       scanner has already popped, or a refresh in flight sets ``pending``
       again. One debit returns two pops.
     - serious
     - Only the scanner emits during the flush. The other paths discard
       entries without clearing ``pending``, and a refresh never sets a
       ``pending`` bit that is clear.
     - ``+test=power`` (flush with immediate and list entries, each owed
       queue popped once), which fails when the walker sends during the
       flush. A later power-down of the same run starts the flush with
       slice 6's immediate buffer holding queues 30 down to 0 behind 100
       older walker dues, so the scanner pops queues that are still in the
       buffer. It fails when the immediate path sends during the flush
       (queues 0xc08, 0xc04 and 0xc00 popped twice).
