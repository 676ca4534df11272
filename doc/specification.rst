Specification
=============

Lockyer-SHP is the transmit token-bucket shaper array of a 2x400G SmartNIC.
Every transmitted frame is charged to three buckets: its queue's, its
virtual function's (VF) and its group's. The queue is returned to the
transmit scheduler as a pop once it may send again. The block serves 4,096
queues in eight identical slices (``shp_slice``) of 512 queues, built in
ASAP7 for a 900 MHz ``core_clk``. The slices are supplied from the switched
``VDD_SW``. The always-on top (``shp_top``, on ``VDD_AON``) steers debits
to the slices, keeps the 16 group buckets, merges the pops, holds the
AHB-Lite registers, the power controller and the clamps, and carries a
592-bit host receive DMA bus across the die in exactly two register stages.

Ports, registers, entry formats and state codes are given in the Interface
chapter. This chapter gives the function behind them, the power sequence,
the resets, the clocking and the floorplan, and derives the sizes and
margins.

Organization
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module
     - ``shp_top``
   * - Slice module
     - ``shp_slice``, instances ``u_slice_0`` to ``u_slice_7``, written
       out so that instance names carry no brackets
   * - Clocks
     - ``core_clk`` (1.111 ns), ``fab_clk`` (2.5 ns), asynchronous to each
       other
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - Supplies
     - ``VDD_SW`` (slices), ``VDD_AON`` (top and bus), ``VSS`` (common),
       all at the same nominal voltage

Queue ``q`` of the block is local queue ``q[8:0]`` of slice ``q[11:9]``.
VF ``v`` of a slice is global VF ``slice * 32 + v``. Groups are global.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Parameter
     - Value
     - Note
   * - ``DIVIDERS`` (dividers a slice)
     - 2 to 4
     - Set after the first synthesis, see Divider capacity
   * - Slice input FIFO
     - 8
     - More than the 6-cycle credit round trip
   * - Merge FIFO a slice
     - 8
     - In the top, under credit
   * - Skid buffer a debit port
     - 2
     - ``dbtN_ready`` is a flop
   * - Immediate buffer
     - 16
     - Slots are reserved ahead of intake, so a full buffer only holds
       debit intake
   * - Reschedule queue
     - 10
     - A place is reserved when an operation is taken in and kept
       until its write-back, so the places cover the pipeline too. Full
       stops debit intake
   * - Calendar horizon
     - 255 ticks
     - 256 buckets
   * - Quotient limit
     - 65,535 ticks
     - 16-bit quotient
   * - Scrub period
     - 8,192 ticks
     - One sweep of 512 queues and 32 VFs

Units and buckets
-----------------

The top keeps the shaping time ``tick``, a 16-bit count that advances every
16 ``core_clk`` cycles (17.8 ns), and distributes it to every slice. Tokens
count in 1/16 byte. A rate counts in 1/16 byte a tick, so the 14-bit rate
spans 28 Mb/s (rate 1) to 461 Gb/s (rate 16,383). A burst counts in
256-byte units and sets the bucket's cap at ``burst << 12`` tokens.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 12 14 28

   * - Bucket
     - Tokens
     - Rate
     - Burst
     - Stamp
     - Held in
   * - Queue
     - 22, signed
     - 14
     - 8
     - 15
     - State RAM, with the 5-bit VF
   * - VF
     - 32, signed
     - 14
     - 8
     - 15
     - VF RAM (tokens, rate), flops (burst, stamp)
   * - Group
     - 32, signed
     - 14
     - 8
     - none
     - Flops in the top

A queue's 22 bits hold 128 KiB of debt, which the transmit scheduler's
per-queue quantum must respect. VF and group debt grows with the number of
queues that send, so those counts are 32 bits wide.

Refill
~~~~~~

Queue and VF buckets are refilled lazily when an operation reads them::

    elapsed = (tick - stamp) mod 2**15
    tokens  = tokens                           if tokens >= cap
              min(cap, tokens + rate * elapsed) otherwise

The stamp is then set to the tick. A value above the cap (written by
software) is never lowered by a refill. The product is formed by one
14 x 15 multiplier for each bucket.

Group buckets are refilled by the top, one group a cycle, so that group
``g`` gains its rate once a tick, in cycle ``g`` of the tick. The same cap
rule applies.

Charge and saturation
~~~~~~~~~~~~~~~~~~~~~

A debit of ``length`` bytes subtracts ``length * 16`` tokens from each of
its three buckets, after the refill. A result below the field's most
negative value (-2\ :sup:`21` for a queue, -2\ :sup:`31` for a VF or group)
is replaced by that value and counts one saturation event, in the slice's
queue or VF counter or in ``GROUP_SAT_COUNT``. No token count wraps.

Rate zero
~~~~~~~~~

A bucket with rate 0 is not shaped. It counts as non-negative in every
test, whatever tokens it holds: the immediate-path test, the choice of the
bucket to divide, and group eligibility. No divider is given a zero
divisor, and a group at any negative count with rate 0 is eligible.

Group eligibility
~~~~~~~~~~~~~~~~~

A group is eligible when its tokens are non-negative or its rate is 0. The
16 eligibility bits are registered in the top and reach every slice's pop
logic through the same pipeline as ``tick``.

Slice
-----

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Macro
     - Content
   * - ``u_state_ram_0`` to ``_3``
     - fakeregfile_128x64
     - Queue state, bank ``q[8:7]``, word ``q[6:0]``
   * - ``u_vf_ram``
     - fakeregfile_32x46
     - VF tokens and rate
   * - ``u_bucket_ram``
     - fakeregfile_128x64
     - Calendar bucket ``b`` in word ``b[7:1]``, half ``b[0]``: head 9,
       tail 9, count 10, the head's group 4
   * - ``u_link_ram``
     - fakeregfile_128x64, masked
     - Queue ``q`` in word ``q[8:2]``, 16-bit lane ``q[1:0]``: next 9, the
       next entry's group 4

Every macro sits behind a wrapper (``shp_regfile_128x64``,
``shp_regfile_32x46``). The wrapper's behavioural model has the pins of the
platform's LEF. Seven macros a slice make 56 in the block.

Debit pipeline
~~~~~~~~~~~~~~

``shp_debit_pipe`` takes one operation a cycle. The operations are:

* a debit from the input FIFO,
* a refresh, which is a debit of length 0 that re-evaluates a queue,
* a configuration access from the top,
* a scrub, which refills a queue or VF bucket and renews its stamp.

An operation reads the state bank and then the VF RAM, refills both
buckets, subtracts the length from both and writes both back. Back-to-back
operations on one queue, and on different queues of one VF, are forwarded
from every stage that has not yet written back. The forward of the new
token count into the next operation's refill is the slice's critical loop.

From acceptance at a debit port to the refill stage, a debit takes between
3 and 11 cycles when nothing stalls. The slice sees ``tick_now`` 3 cycles
after the top's tick register, so a debit accepted in cycles 0 to 7 of a
tick is refilled in the same tick.

Pending and recheck
~~~~~~~~~~~~~~~~~~~

Two 512-bit flop vectors hold the pop state of the queues. ``pending``
marks a queue that owes a pop, and ``recheck`` marks one whose pop must be
evaluated again before it is sent. Both are written only at the pipeline's
write-back and at pop emission. A queue may be emitted while an operation
on it is in the pipeline. An operation whose queue had its ``pending``
cleared by an emission between the operation's read and its write-back is
treated at write-back as one on a queue that is not pending. An emission in
the cycle of a write-back to its queue comes after that write-back and sees
the ``recheck`` it sets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Operation
     - Queue not pending
     - Queue pending
   * - Debit
     - Charge, set ``pending``, evaluate
     - Charge, set ``recheck`` if either bucket is negative after it
   * - Refresh
     - Refill and write back only (``pending`` is never set)
     - Refill, evaluate, ``pending`` stays set
   * - Configuration write
     - Write the entry, stamp the tick
     - Write the entry, stamp the tick, set ``recheck``
   * - Scrub
     - Refill and stamp, unless written since the previous sweep
     - Same

Every accepted debit is returned in exactly one pop. Debits to a queue
that already owes a pop coalesce into that pop. The pop is held, when it
must be, on the group named by the debit that opened it.

Evaluation
~~~~~~~~~~

An evaluation at tick ``t`` uses the queue's and the VF's buckets after the
refill and the charge:

1. If both are non-negative, the queue takes the immediate path with due
   ``t``.
2. Otherwise the reschedule queue hands a deficit and a rate to the next
   free divider. The queue's own bucket is divided when it is negative,
   and if the VF is negative as well ``recheck`` is set. Otherwise the VF's
   bucket is divided.
3. The divider returns ``ceil(deficit / rate)``, saturated at 65,535, and
   carries ``t`` with it.
4. The wait is ``w = min(quotient, 255 - lag)``, where ``lag`` is the
   number of ticks by which the walker's bucket is behind ``t`` (0 if it
   is not behind). A queue whose quotient was cut gets ``recheck``.
5. The queue is appended to calendar bucket ``(t + w) mod 256``. If that
   bucket is at or behind the walker, the queue takes the immediate path
   with due ``t + w`` instead.

Because ``t`` travels with the division, the due does not depend on the
division's latency. A refresh at a later tick of a queue that has not been
charged again yields the same due, because the refill is linear below the
cap.

Emission
~~~~~~~~

Three paths offer queues for emission: the immediate path, the held lists
and the calendar walker. Before any of them emits a queue it tests
``recheck``. If set, it clears the bit and injects a refresh into the debit
pipeline instead. Otherwise it checks the group's eligibility. A queue
whose group is not eligible is appended to that group's held list. Any
other queue is sent as a pop, and its ``pending`` is cleared.

``shp_pop_out`` chooses one pop a cycle among the three paths, oldest due
first, and sends it to the top under credit with its due. A held-list
append or a refresh takes its path's turn in the same way, so the 16 cycles
of a tick give a slice 16 emission slots shared by pops, appends and
refreshes. The order among equal dues in one slice is free. The due of a
held pop is the tick at which the list engine takes its group's held list,
so the pop ages from its release like any other and leaves ahead of pops
due later.

Immediate buffer
~~~~~~~~~~~~~~~~

The immediate path stores its queues in a 16-entry buffer. A slot is
reserved before any operation enters the debit pipeline, and is kept until
the queue is popped, inserted in the calendar or appended to a held list,
or the operation ends without needing it. Debit intake stops while no slot
is free. The refresh injected by the immediate head reuses the head's own
slot, so a full buffer cannot block its own drain. A path that waits for a
slot to inject a refresh never blocks pops of the other paths.

Calendar
~~~~~~~~

``shp_calendar`` keeps 256 buckets indexed by tick mod 256, with an
occupancy flop per bucket. Each entry's group is stored with the pointer
that leads to it (the head's in the bucket word, a successor's in its
predecessor's lane), so an insert or a held-list append is one masked link
write. The walker follows ``tick``. It skips one empty bucket a cycle,
loads a due bucket and pops one queue a cycle by following the next
pointers. Sixteen held lists (heads and tails in flops, links in the link
RAM) park due queues whose group is not eligible. A held list is walked
ahead of the calendar once its group is eligible.

Scrub
~~~~~

A stamp is 15 bits, so a bucket left alone for 2\ :sup:`15` ticks
(583 us) would refill wrongly. A scrub sweep starts each time bit 12 of the
slice's tick falls, every 8,192 ticks, and passes queues 0 to 511 and then
VFs 0 to 31. It skips a bucket that any operation, a scrub included, has
written since the previous sweep passed it. Every other bucket is refilled
to the current tick and written back with a new stamp. A slice reset marks
every bucket as written.

The sweep takes cycles in which no refresh, configuration access or debit
is ready, and it pauses while ``flush`` is high. Once bit 12 of the tick is
set, 4,096 ticks after the start, the sweep goes ahead of debits in every
cycle until it ends, at most 544 cycles (34 ticks) later when no refresh
or configuration access intervenes. Two successive passes over one bucket
are therefore at least about 4,000 ticks apart, and a bucket left alone is
rewritten by every second sweep, at most about
2 x 8,192 + 4,096 + 34 = 20,514 ticks after its last write, below the
32,768 ticks that a stamp can span. A scrub never changes a bucket's value
after refill to a later tick.

Drain
~~~~~

While ``flush`` is high the slice's flush scanner walks ``pending`` at one
queue a cycle and sends a pop for every pending queue, without the recheck
and eligibility tests. It clears ``pending`` and ``recheck`` of the queue,
and the pop reports the current tick as its due. During the flush only the
scanner emits pops. The walker, the held-list walks and the immediate path
discard their entries without clearing ``pending``. A refresh that writes
back during the flush never sets a ``pending`` bit that is clear, and takes
no path. ``idle`` rises once the input FIFO, the pipeline, the reschedule
queue, the dividers and the pop output are empty and no ``pending`` bit is
set.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``shp_debit_steer``
     - Two-entry skid buffer a port. Steers each debit to slice
       ``q[11:9]`` against a credit count a slice (8 after a slice reset).
       When both heads want one slice, the priority alternates.
   * - ``shp_group_bucket``
     - 16 group buckets in flops, charged for both ports in the cycle
       after acceptance (one group twice when both name it, port 0 first),
       refilled one group a cycle.
   * - Distribution
     - ``tick`` and the 16 eligibility bits reach every slice through the
       same flop pipeline in the spine.
   * - ``shp_pop_merge``
     - An 8-entry FIFO a slice. Each cycle it sends the oldest head (age
       = tick - due mod 2\ :sup:`16`, ties to the lower slice) on
       ``pop0``, and on ``pop1`` the older of the second-oldest head and
       the winning FIFO's second entry, so one slice can supply both
       pops. A pick moves the heads of the next cycle by at most two
       entries in all, so for each of the 28 slice pairs the ten compares
       of entries a and b with a + b at most 3 are made a cycle early from
       the FIFOs' next contents and registered. The pick only selects
       among these 280 results.
   * - ``shp_ahb_slave``
     - AHB-Lite slave on ``fab_clk``. A transfer to a register crosses to
       ``core_clk`` by a toggle handshake with held data and takes wait
       states.
   * - ``shp_regs``
     - Registers on ``core_clk``: power, group configuration, indirect
       access, counters.
   * - ``shp_power_ctrl``
     - The power sequence below.
   * - ``shp_clamp``
     - Wrapper of an explicit AND2 cell, placed on every slice output and
       every top-to-slice input.
   * - ``shp_clock_gate``
     - Wrapper of the ICG of each slice's clock.
   * - ``shp_bus_stage``
     - A rank of 592 flops without reset or clock gate. Rank W stands at
       the west end of the spine and rank E at the east end.
   * - ``shp_sync``, ``shp_reset_sync``
     - Two-flop synchronizers.

The merge compares the eight heads in parallel because a compare-exchange
network (the odd-even merge of "Batcher odd-even networks and path delay
testing") pruned to two outputs keeps six levels of about 280 ps each at
SS, about 1.7 ns against a 1.1 ns cycle.

Indirect access
~~~~~~~~~~~~~~~

An ``IND_CMD`` write sends one ``cfg_`` request to the slice that the
index selects and holds the AHB transfer until ``cfg_rsp_valid`` returns.
A queue or VF request passes through the debit pipeline as a configuration
access. It is issued only after every debit that reached the slice before
it. A debit that reaches the slice in the same cycle may be issued before
or after it. A read returns the stored word without refill. A read of the
slice counters does not enter the pipeline and is answered at once. It
counts only the saturations of operations that have written back, and not
those of debits still in the input FIFO or the pipeline.

Power sequence
--------------

All eight slices share ``VDD_SW`` and power down together. The sequence is
driven by ``shp_power_ctrl`` from ``POWER_CMD`` writes and the synchronized
``pwr_good``. State codes are those of the Interface chapter.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Actions
     - Leaves when
   * - ``ON``
     - Debits accepted.
     - Power-down command, to ``DRAIN``
   * - ``DRAIN``
     - Both ``dbtN_ready`` low. ``flush`` high. Slices finish their
       operations and flush every pending pop, and the merge empties.
     - Skid buffers empty, all debit and pop credits returned, and every
       slice then reports ``idle``, to ``ISOLATE``
   * - ``ISOLATE``
     - Clamps hold every slice output at 0.
     - After one cycle, to ``SLEEP``
   * - ``SLEEP``
     - Input clamps closed, which asserts the slice reset and holds every
       slice input low. Slice clocks run for the first 15 cycles.
     - After 17 cycles, to ``OFF``
   * - ``OFF``
     - ``pwr_req`` low.
     - Power-up command, to ``WAIT_LOW``
   * - ``WAIT_LOW``
     - ``pwr_req`` still low.
     - Synchronized ``pwr_good`` seen low, to ``WAIT_GOOD``
   * - ``WAIT_GOOD``
     - ``pwr_req`` high.
     - Synchronized ``pwr_good`` high, to ``WAKE``
   * - ``WAKE``
     - Clocks on. The input clamps stay closed for 16 cycles, which holds
       the slice reset, and then open together with the clamps of
       ``idle`` and ``init_done``. Slices initialize their state and VF
       RAMs (128 cycles, every queue and VF unshaped).
     - Every ``init_done`` high. The other output clamps open, to ``ON``

A command in any other state is ignored and sets ``ignored``.

The exit from ``DRAIN`` waits for the credits before it trusts ``idle``.
A debit still in a skid buffer or in flight to a slice input FIFO is not
yet seen by the slice, so an ``idle`` sampled earlier could cut it off.

``WAIT_LOW`` exists for a quick power-up. After a power-down the regulator
can take longer to drop ``pwr_good`` than software takes to ask for power
again, and the old ``pwr_good`` must not end ``WAIT_GOOD``.

``pwr_good`` low in ``WAKE``, ``ON``, ``DRAIN``, ``ISOLATE`` or ``SLEEP``
closes the clamps, resets and stops the slices in one cycle, drops
``pwr_req``, sets ``fault`` and enters ``OFF``.

Whenever the slices are reset, the top restores its debit credits, empties
its merge FIFOs and its skid entries for the slices, and ends a waiting
indirect access with ERROR. In an ordinary power-down these are already
empty.

The UPF names two domains, no switch cells and no level shifters, and
names the ``shp_clamp`` instances as the isolation.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through a ``shp_reset_sync`` in their own domain. Functional
registers reset synchronously from that synchronizer, so every one can
take ASAP7's scan flop, which has no asynchronous reset. The slices are
reset by ``rst_n`` from the power controller, synchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_clk`` domain alone
     - ``dbt0_ready`` and ``dbt1_ready`` low, ``pop0_valid`` and
       ``pop1_valid`` low. AHB accesses to the registers end with ERROR.
       The power controller enters ``OFF`` with ``pwr_req`` low, so the
       slices are isolated, reset and stopped.
   * - ``fab_clk`` domain alone
     - The AHB slave is idle. A request that has reached the ``core_clk``
       side completes there and its response is dropped. Debits and pops
       go on.
   * - Either
     - The bus passes data through.

The toggle handshake's two halves are reset as one unit. Each domain's
reset is synchronized into the other and clears both halves, so a reset of
one domain cannot leave a toggle that the other half reads as a new
request. While either half is in reset a transfer ends with ERROR.

Clocking and test
-----------------

``core_clk`` feeds the top's flops and, through one ICG a slice placed at
the slice's pin edge in the spine, each slice. ``fab_clk`` feeds only the
AHB slave and its half of the handshake. The crossings are the toggle
handshake with held data, the reset synchronizers in both directions, and
the ``pwr_good`` synchronizer. ``pwr_req`` leaves a flop of the power
controller.

There are 37 scan chains, none crossing a domain: 4 a slice (32), 4 in the
top's ``core_clk`` domain (the bus ranks among them) and 1 in the
``fab_clk`` domain. Chains are stitched by location after placement. Scan
shift runs at 100 MHz in the ``shift`` mode.

``scan_mode`` makes the clamps transparent, opens the slice clock gates,
and holds the slice resets and the synchronizer outputs inactive.
``pwr_req`` is forced high by ``scan_mode`` after its flop, in shift and in
capture. Without that, the shift would load the flop with scan data and
could drop the regulator request, and ``VDD_SW`` with it, during test.

Clock trees
~~~~~~~~~~~

Every register that times a port path takes the edge within the setup
uncertainty of ``core_clk`` (33 ps) of its level's mean arrival, and
within 75 ps on ``fab_clk``, because the port budgets count from that mean.
Clock pins see at most 60 ps of slew at TT. The slice's tree is built from
its ``core_clk`` pin, with a buffer of its own at each register file clock
pin. At the top, each slice's clock passes one ICG at the slice's pin edge,
and the top's tree root is delayed so that the top's flops that exchange
data with the slices take the edge within 33 ps of the slices' flops, whose
insertion delay is read from the slice's Liberty views.

The routed slice meets these targets with an insertion delay of 198.6 ps at
SS, a skew of 17.7 ps, a spread of 9.3 ps among its port registers and a
clock slew of 15.1 ps (whole slice sign-off run at commit 36f4054).

Floorplan
---------

The slices stand in two rows of four. The top row is placed in R0 and the
bottom row mirrored (MX), so every slice's pins face the always-on spine
between the rows.

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um\ :sup:`2`)
   * - fakeregfile_128x64, 8.36 x 33.6 um
     - 6
     - 1,685
   * - fakeregfile_32x46, 6.08 x 16.8 um
     - 1
     - 102
   * - Scan flops (SDFHx1, 0.3645 um\ :sup:`2`)
     - 2,850
     - 1,039
   * - Other cells at 0.075 um\ :sup:`2`
     - 23,150
     - 1,736
   * - Total
     -
     - 4,562

At 53% utilization of cells, taps and macros the slice needs
4,562 / 0.53 = 8,610 um\ :sup:`2`. The width is set at 62 um, which holds
two macro columns of 8.36 um and a 45 um core between them, so the height
is 8,610 / 62 = 139 um. The slice is about 62 x 140 um, and is derived
again from the first synthesis. The west column holds state 0, state 1,
the VF RAM and the bucket RAM (117.6 um of macros). The east column holds
state 2, state 3 and the link RAM. Macro pins turn inward. The calendar
RAMs lie at the spine end, next to the pop logic and the pins, and the
debit pipeline fills the centre.

Die, spine and channels
~~~~~~~~~~~~~~~~~~~~~~~

Channels between slices are 10 um and at most 12 um. The middle channel of
each row carries the block's pins to the spine: the south channel about 90
debit and pop signals, the north channel about 195 AHB, power, clock,
reset and scan signals. A 10 um channel has 208 M5 and 277 M3 tracks, so
these use less than half of them.

The spine is about 18 um high across the full width. It holds the bus
pockets at its west and east ends, the port registers and clamps under
each slice's pin strip, and the steering, group buckets, merge, registers
and power controller at its centre. The top's cells are estimated at about
2,400 um\ :sup:`2` (4,100 scan flops, among them the 1,184 bus flops, and
11,900 other cells). The spine's 300 x 18 = 5,400 um\ :sup:`2` at 53% gives
2,860 um\ :sup:`2`. A bus rank is about 216 um\ :sup:`2` of flops and fills
a pocket of about 23 um at each end, within 20 um of its pins.

The die is 4 x 62 + 3 x 10 = 278 um of slices plus 11 um at each edge for
the bus pins, about 300 um wide, and 2 x 140 + 18 = 298 um high, so it is
near square at about 300 x 300 um.

The netlists are larger than this estimate, and the outline is derived
again from the layouts (``make outline``). The routed slice holds
6,648 um\ :sup:`2` of cells, 53 um\ :sup:`2` of taps and
1,788 um\ :sup:`2` of macros, which fill 56% of its 110.16 x 140.4 um
trial outline. At 53% it needs a core of 16,016 um\ :sup:`2`. The top,
with its scan flops, clock tree and hold buffers, holds
8,165 um\ :sup:`2` of cells and 27 um\ :sup:`2` of taps. With the top floorplan's rules (a channel of at
least 10 um on a 1.728 um slice pitch, 10.37 um edges for the bus pins, a
spine sized for the top's cells at 62% density and never lower than the
measured spine) the slice height is chosen
so that the die comes nearest to square.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Trial (routed slice)
     - Derived
   * - Slice
     - 110.16 x 140.40 um, 15,466 um\ :sup:`2`
     - 90.77 x 180.36 um, 16,372 um\ :sup:`2`
   * - Channel
     - 10.80 um
     - 11.18 um
   * - Spine
     - 54.00 um
     - 54.00 um
   * - Die
     - 493.78 x 336.96 um, 166,384 um\ :sup:`2`
     - 417.37 x 416.88 um, 173,992 um\ :sup:`2`

The derived slice keeps both macro columns (117.6 um of macros in the
west column) with room above them. The trial outline is the one that the
present layouts are built on. The areas come from the routed slice
(commit 36f4054) and the top's clock-tree database on the 54 um spine
(commit 17c6350). A spine of 23.76 um, sized for the top's cells at 62%,
overflowed onto M6 over the slices in global route, because about 2,000
nets cross each vertical cut of the top. The spine is therefore set by its
wiring at 54 um, and the derived outline keeps it.

The south pins (debit and pop) and the north pins (AHB, power, clocks,
resets, scan) sit at the middle of their edges. The bus pins sit on the
west and east edges beside the spine, on M4 and M6, and the bus crosses the
die on M6 and M7 over the slices. The top's core stands 5.184 um (three
slice steps) back from the west and east die edges, and the grid ends at
the core, so no supply strap, rail or via lies between the bus pins and
the first cells.

Layers and grid
~~~~~~~~~~~~~~~

Slices route signals on M1 to M5. Their grid is M1 and M2 rails with M5
straps at a 1.488 um pitch, which are also their supply pins and feed the
register files' M4 supply pins where they cross them. The top routes on M1 to M7. Its
grid is M6 and M7 straps over the whole core, and an M8 and M9 mesh that
carries power only, split where the spine meets the slice rows. Bumps
stand at a 50 um pitch, alternating supply and ``VSS`` along each row and
offset between rows. The row centred on the spine carries ``VDD_AON`` and
``VSS``, and every other row carries ``VDD_SW`` and ``VSS``. The M9
mesh stops short of the spine's edges so that ``VDD_AON`` and ``VDD_SW``
stay apart; every ``VSS`` strap on M9 stands in line with one of the
spine's and is carried across that gap, and every fifth ``VDD_SW`` strap
crosses the spine to join the two slice rows.

Budgets
-------

Timing
~~~~~~

Setup and hold are closed at SS 0.63 V 100 C, and hold at FF as well. The
uncertainty is 33 ps setup and 8 ps hold on ``core_clk``, and 75 ps and
10 ps on ``fab_clk``. Timing uses 5% OCV and a 10% derate on the macros,
whose models are typical only.

A slice-to-top path runs from a flop inside one level to a flop inside the
other, through the port, a clamp and a channel. The slice's SDC sets
700 ps of input and output delay, the top's share for its flop, the clamp
and the channel. The slice keeps 1,111 - 700 - 33 = 378 ps for the path
to or from its port flop.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Ports
     - External delay
     - Left inside the top (less 33 ps)
   * - ``dbtN_`` inputs
     - 500 ps
     - 578 ps to the port register
   * - ``dbtN_ready``, ``popN_``
     - 445 ps
     - 633 ps from the port register
   * - ``rxb_in_``, ``rxb_out_``
     - 555 ps
     - 523 ps to or from a bus rank
   * - ``ahb_``
     - 1.25 ns
     - 1.175 ns on the 2.5 ns ``fab_clk``
   * - ``pwr_req``, ``pwr_good``
     - asynchronous
     - ``set_max_delay`` of at most 1.0 ns

The bus crossing from rank W to rank E has a full cycle.

Group eligibility
~~~~~~~~~~~~~~~~~

A debit must reach its group's eligibility at the pop logic of every slice
within 6 cycles of its acceptance: port register 1, group bucket 1,
eligibility register 1, distribution 2, slice input register 1.

Throughput
~~~~~~~~~~

At 800 Gb/s a minimum frame takes 84 bytes on the wire, so the line gives
1.19 G frames a second, which is 1.19 / 0.9 = 1.32 pops a cycle. The block
takes 2 debits a cycle and sends 2 pops a cycle. A slice takes one
operation a cycle, one reschedule every 8 / ``DIVIDERS`` cycles and sends
one pop a cycle. At ``DIVIDERS`` = 2 the block reschedules 2 queues a
cycle (1.8 G a second), 1.5 times the line's frame rate.

Divider capacity
~~~~~~~~~~~~~~~~

A divider ends one division every 8 cycles and takes the next in the same
cycle, so a slice divides ``DIVIDERS`` / 8 times a cycle. A queue whose
wait exceeds the 255-tick horizon is refreshed every 255 ticks (4,080
cycles), and every refresh that finds it still negative costs another
division. With 480 such slow queues in a slice, the refreshes take
480 / 4,080 = 0.118 divisions a cycle. Line-rate traffic spread over the
slices reschedules 1.32 / 8 = 0.165 queues a cycle in each. Together they
need 0.283 divisions a cycle.

.. list-table::
   :header-rows: 1

   * - ``DIVIDERS``
     - Divisions a cycle
     - Against 0.283
   * - 2
     - 0.25
     - short by 12%
   * - 3
     - 0.375
     - 1.33 times
   * - 4
     - 0.5
     - 1.77 times

A shortfall does not lose a pop. The reschedule queue fills, debit intake
stops and the ports fall below line rate. ``DIVIDERS`` is chosen in the
range 2 to 4 with this load in view, which calls for at least 3, and the
final value is set after the first synthesis from the slice's area.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop limit is 3% at 1.25 times the peak load, which is 2.4%
at the peak workload: every slice at full debit and reschedule rate and
the bus toggling randomly every cycle. The drops of the two levels add, so
the limit is shared as 0.5% for a slice, measured from its pins, and 1.9%
for the top, measured from the bumps. The macros are counted at 1.8 mW for
a 128x64 and 0.9 mW for a 32x46 (estimates), 11.7 mW a slice. With its
standard cells' power on the workload (16.6 mW in the slice's sign-off run
at commit c36a1f3) a slice draws 28.3 mW, and the eight slices draw 226 mW
from ``VDD_SW``.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice is estimated at about 26,000 cells and the top at about 16,000,
224,000 in all. SLVT cells are at most 25% of the cells, counted by the
project's own script.

Verification
------------

The reference model (Python module ``model.shp_model``) keeps the
architectural state of this chapter and steps it one tick at a time. Its
documentation states which of its results are exact and the window,
``LATENCY_TICKS`` (2 ticks), within which the RTL may send a pop later
than the model. The model treats the walker lag as 0 and leaves out the
scrub and the divider timing. In each tick it takes a slice's candidates
oldest due first and charges one emission slot for every pop, held-list
append and recheck refresh among them. Candidates beyond the 16th slot
wait for the next tick. The block sends at most 32 pops a tick.
