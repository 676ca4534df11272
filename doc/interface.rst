Interface
=========

This chapter gives what is seen at the ports and registers of ``shp_top``
and of ``shp_slice``. Units and field formats are those of the
specification (tokens in 1/16 byte, rates in 1/16 byte per tick, bursts in
256-byte units, one tick every 16 ``core_clk`` cycles).

Top ports
---------

Every port except the clocks, resets, ``pwr_good`` and the scan ports is
sampled or driven by a register on its own clock. Debit and pop ports use
``core_clk``, the AHB-Lite ports use ``fab_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.111 ns.
   * - ``fab_clk``
     - in
     - 1
     - Fabric clock, 2.5 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - Reset of the ``core_clk`` domain, active low, asserted
       asynchronously, released through ``shp_reset_sync``.
   * - ``fab_rst_n``
     - in
     - 1
     - Reset of the ``fab_clk`` domain, as above.
   * - ``dbt0_valid``, ``dbt1_valid``
     - in
     - 1
     - A debit is offered.
   * - ``dbt0_ready``, ``dbt1_ready``
     - out
     - 1
     - The debit is accepted in a cycle with valid and ready both high.
       Driven by a flop. Low while the ``core_clk`` domain is in reset,
       while the slices are not ON, and while the port's skid buffer holds
       two entries.
   * - ``dbt0_queue``, ``dbt1_queue``
     - in
     - 12
     - Queue. Bits [11:9] select the slice, bits [8:0] the local queue.
   * - ``dbt0_group``, ``dbt1_group``
     - in
     - 4
     - Group bucket charged with the same length.
   * - ``dbt0_length``, ``dbt1_length``
     - in
     - 14
     - Frame length in bytes. A length of 0 is legal and charges nothing.
   * - ``pop0_valid``, ``pop1_valid``
     - out
     - 1
     - A pop is returned. The scheduler always accepts it.
   * - ``pop0_queue``, ``pop1_queue``
     - out
     - 12
     - Queue of the pop. In one cycle ``pop0`` is at least as old as
       ``pop1``, and ``pop1`` is valid only with ``pop0``.
   * - ``rxb_in_data``, ``rxb_in_strb``, ``rxb_in_side``
     - in
     - 512, 64, 16
     - Host receive DMA bus, west edge.
   * - ``rxb_out_data``, ``rxb_out_strb``, ``rxb_out_side``
     - out
     - 512, 64, 16
     - The same bus, east edge, exactly two ``core_clk`` cycles later.
       No reset, no clock gate.
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[31:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]`` out.
   * - ``pwr_req``
     - out
     - 1
     - Request to the board regulator for ``VDD_SW``. Driven by a flop of
       the power controller and held high while ``scan_mode`` is high.
   * - ``pwr_good``
     - in
     - 1
     - ``VDD_SW`` is good. Asynchronous, synchronized by ``shp_sync``.
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and scan test mode. Both low in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - Scan chains: bits [31:0] the slices' (4 a slice, slice ``s`` on bits
       ``4s+3:4s``), [35:32] the top's ``core_clk`` chains, [36] the
       ``fab_clk`` chain. ``scan_out`` is 0 in the RTL, and the chains are
       stitched after placement.

Tick
~~~~

``tick`` is 0 in the first cycle after the ``core_clk`` domain reset ends
and advances every 16 cycles. The cycle in which it advances is cycle 0 of
the tick. The reset ends at the second rising edge of ``core_clk`` that
samples ``core_rst_n`` high, and that edge begins cycle 0 of tick 0. Group
g gains its rate in cycle g of every tick. A debit is charged to its group
in the cycle after its acceptance, after the refill of that cycle. The
slices see ``tick_now`` and ``grp_eligible`` 3 cycles after the top's own
registers.

Debit ports
~~~~~~~~~~~

Both ports may offer debits for any queue in any cycle, also two for one
queue, one VF or one group. Each port's debits reach their slice in the
order of acceptance, and the two ports' debits reach one slice in either
order. Of two debits of one queue on different ports, either may open the
pop and so name the group on which it is held. Each accepted debit charges
its queue, the queue's VF and the named group, and returns the queue in
exactly one pop. A debit for a queue that already owes a pop only charges
and coalesces into that pop. A debit is never lost and never refused once
accepted, also across a power-down command; the power sequence drains it
first.

Where two requests meet, the outcome is as follows:

* Two debits of one group in one cycle charge it twice, port 0 first.
* A debit and the pop of its queue may meet in either order. The debit
  either coalesces into that pop or opens the next one. In both cases the
  queue is not sent while its own bucket is negative after refill.
* A configuration write and a debit to one queue take effect in the order
  in which they reach the slice. Where they reach it in the same cycle,
  the order is free. The tick at which a write
  lands depends on the AHB crossing.
* A ``GROUP_TOKENS`` write takes the written value, and the charges and
  the refill of that group in the same cycle are applied to it.

Pop ports
~~~~~~~~~

Each cycle ``pop0`` takes the oldest head of the top's merge FIFOs, one a
slice, and ``pop1`` the older of the next-oldest head and the entry behind
``pop0``. The age of a pop is the current tick less its due, modulo
2\ :sup:`16`. Ties go to the lower slice. A slice passes its pops into its
FIFO one a cycle under credit, so a pop still inside its slice or behind
the head of its FIFO can leave after a younger pop of another slice. A pop
is sent no earlier than the tick at which the queue's bucket and its VF's
bucket are both non-negative (after lazy refill), and its group is
eligible, except in the drain of a power-down, where every owed pop is
sent at once.

The VF's bucket counts as it stood at the queue's own last debit, refresh
or configuration write. Debits of other queues of the VF after that do not
delay this pop, so a VF can be overdrawn by at most one frame for each of
its queues. A pop is held on the group named by the debit that opened it.
A pop held for its group reports the tick of its release as its due, so it
leaves after pops that were due earlier.

Bus
~~~

``rxb_out_*`` equals ``rxb_in_*`` of two cycles earlier in every cycle,
also during either reset and in every power state.

AHB-Lite
~~~~~~~~

Only 32-bit word transfers (``ahb_hsize`` = 2) to word addresses are
supported. Other sizes end with an ERROR response and have no effect.
``ahb_hburst`` and ``ahb_hprot`` are not used. Addresses are decoded in
``ahb_haddr[11:2]``; unmapped addresses read 0 and ignore writes. Every
transfer to a register crosses to ``core_clk`` and takes wait states. A
transfer ends with ERROR while either domain's half of the handshake is in
reset, and when a waiting indirect access is cut off by a slice reset.

Registers
---------

Offsets are byte addresses. Bits outside the listed fields read 0 and
ignore writes. RO registers ignore writes. W1C bits are cleared by
writing 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5348_5001.
   * - 0x004
     - ``POWER_CMD``
     - WO
     - [1:0]: 1 power-down, 2 power-up. Other values are ignored and
       flagged. Reads 0.
   * - 0x008
     - ``POWER_STATUS``
     - RO, W1C
     - [2:0] state (below). [8] ``fault``, W1C: ``pwr_good`` was lost
       outside OFF. [9] ``ignored``, W1C: a command came in a state that
       does not take it. [10] ``pwr_req``. [11] synchronized
       ``pwr_good``.
   * - 0x00C
     - ``TICK``
     - RO
     - [15:0] current ``tick``.
   * - 0x040 + 4g
     - ``GROUP_CFG[g]``
     - RW
     - [13:0] rate, [23:16] burst. g = 0 to 15. Reset 0 (unshaped).
   * - 0x080 + 4g
     - ``GROUP_TOKENS[g]``
     - RW
     - Signed 32-bit token count of group g. A write sets it. Reset 0.
   * - 0x100
     - ``IND_ADDR``
     - RW
     - [11:0] index, [17:16] select: 0 queue (index = queue), 1 VF
       (index[7:0] = slice[2:0], VF[4:0]), 2 slice counters
       (index[2:0] = slice), 3 reserved. A counter read is answered at
       once and counts only the saturations of operations that have
       written back. Index bits that the select does not use are stored
       and read back but take no part in the access. Reset 0.
   * - 0x104
     - ``IND_CMD``
     - WO
     - [0]: 0 reads, 1 writes the entry that ``IND_ADDR`` names. Other
       bits are ignored. Reads 0. The transfer waits until the slice has
       answered. It ends with ERROR when the select is 3, while the slices
       are not ON, and when a slice reset cuts it off.
   * - 0x108
     - ``IND_DATA_LO``
     - RW
     - Bits [31:0] of the entry, written before a write command and loaded
       by a read command. Reset 0.
   * - 0x10C
     - ``IND_DATA_HI``
     - RW
     - Bits [63:32] of the entry. Reset 0.
   * - 0x200
     - ``DEBIT_COUNT``
     - RO
     - Debits accepted on both ports, 32 bits, wrapping.
   * - 0x204
     - ``POP_COUNT``
     - RO
     - Pops sent on both ports, 32 bits, wrapping.
   * - 0x208
     - ``GROUP_SAT_COUNT``
     - RO
     - Group charges that saturated, 32 bits, wrapping.

Entry formats of the indirect access:

.. list-table::
   :header-rows: 1

   * - Select
     - Bits
   * - queue
     - [21:0] tokens (signed), [35:22] rate, [43:36] burst, [48:44] VF,
       [63:49] stamp. A write takes tokens, rate, burst and VF, and sets
       the stamp to the current tick. A read returns the stored word,
       without refill.
   * - VF
     - [31:0] tokens (signed), [45:32] rate, [53:46] burst, [63:54] 0. A
       write sets the stamp to the current tick.
   * - slice counters
     - [31:0] queue charges that saturated, [63:32] VF charges that
       saturated. Read only; a write is ignored.

A configuration write to a queue that owes a pop sets its ``recheck``, so
the pop is evaluated again with the new values.

The slice's scrub refills a queue or VF bucket to the current tick and
sets its stamp when no operation has written the bucket between two
successive passes of the sweep, which are at least about 4,000 ticks apart
(Specification, Scrub). The bucket's value after refill to any later tick
is not changed by this.

Power states
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Takes
   * - 0
     - ``OFF``
     - power-up
   * - 1
     - ``WAIT_LOW``: power-up taken, waiting to see ``pwr_good`` low
     - 
   * - 2
     - ``WAIT_GOOD``: ``pwr_req`` high, waiting for ``pwr_good``
     - 
   * - 3
     - ``WAKE``: clocks on, slice reset held 16 cycles, then
       initialization
     - 
   * - 4
     - ``ON``
     - power-down
   * - 5
     - ``DRAIN``
     - 
   * - 6
     - ``ISOLATE``
     - 
   * - 7
     - ``SLEEP``: slice reset and inputs held low, then clocks stopped
     - 

After a ``core_clk`` domain reset the controller is in ``OFF`` with
``pwr_req`` low.

``WAKE`` ends when every slice reports ``init_done``. ``DRAIN`` ends once
both skid buffers are empty, every debit and pop credit has returned, and
every slice then reports ``idle``. ``ISOLATE`` lasts one cycle. At the
start of ``SLEEP`` the input clamps close, which asserts the slice reset
and holds every slice input low. The slice clocks run for the first 15
cycles of ``SLEEP``, and after 17 cycles the controller enters ``OFF``
with ``pwr_req`` low.

A power-up command in ``OFF`` does not raise ``pwr_req`` until the
synchronized ``pwr_good`` has been seen low, because the regulator may
still report the previous power-up.

``pwr_good`` low in ``WAKE``, ``ON``, ``DRAIN``, ``ISOLATE`` or ``SLEEP``
sets ``fault``. In the same cycle the clamps close, the slice reset is
asserted, the slice clocks stop, ``pwr_req`` falls and the controller
enters ``OFF``. Owed pops are lost in this case.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

While the ``core_clk`` domain is in reset, ``dbt0_ready`` and
``dbt1_ready`` are low, ``pop0_valid`` and ``pop1_valid`` are low, and
every AHB transfer ends with ERROR. The registers return to their reset
values and the slices are off. While the ``fab_clk`` domain is in reset,
a request that has already reached the ``core_clk`` side is completed
there and its response is dropped. Debits and pops go on. The bus passes
data through either reset. A transfer that starts in the first cycles
after either reset ends is taken normally once the release has passed both
domains' synchronizers (at most 4 cycles of the slower clock), and ends
with ERROR before that. It never takes partial effect.

Slice ports
-----------

Every slice port is registered inside the slice. All are on ``core_clk``
(the gated clock from the top's ``shp_clock_gate``).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Gated core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the power controller.
   * - ``dbt_valid``, ``dbt_queue``, ``dbt_group``, ``dbt_length``
     - in
     - 1, 9, 4, 14
     - A debit, sent only against a credit.
   * - ``dbt_credit``
     - out
     - 1
     - One pulse a cycle returns one entry of the slice's 8-entry input
       FIFO. The top holds 8 credits after each slice reset.
   * - ``tick_now``
     - in
     - 16
     - Current tick, delayed by the distribution pipeline.
   * - ``grp_eligible``
     - in
     - 16
     - Eligibility of each group, delayed alike.
   * - ``pop_valid``, ``pop_queue``, ``pop_due``
     - out
     - 1, 9, 16
     - A pop with its due tick, sent only against a credit.
   * - ``pop_credit``
     - in
     - 1
     - One pulse returns one entry of the top's 8-entry merge FIFO for
       this slice. The slice holds 8 credits after its reset.
   * - ``cfg_req_valid``
     - in
     - 1
     - A configuration request, one cycle. The top sends another only
       after ``cfg_rsp_valid``.
   * - ``cfg_req_write``, ``cfg_req_select``, ``cfg_req_index``,
       ``cfg_req_data``
     - in
     - 1, 2, 9, 64
     - Write or read; select 0 queue, 1 VF (index[4:0]), 2 counters;
       local index; write data in the entry format above.
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 64
     - One cycle: the request is done, with read data.
   * - ``flush``
     - in
     - 1
     - Held high in ``DRAIN``: send every owed pop.
   * - ``idle``
     - out
     - 1
     - High when ``flush`` is high and the slice holds nothing: input
       FIFO, pipeline, reschedule queue, dividers and pop output empty and
       no ``pending`` bit set.
   * - ``init_done``
     - out
     - 1
     - High once the state and VF RAMs are initialized after reset (128
       cycles). Every field of every queue and VF entry is then 0, burst,
       VF number and stamp included. Debits are taken only after it.
   * - ``scan_enable``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan. ``scan_out`` is 0 in the RTL.
