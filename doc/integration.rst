Integration
===========

Lockyer-SHP is delivered as one hard block, ``shp_top``, of about
300 x 300 um. It contains its eight slices, which are hardened once and
placed eight times. Every port of ``shp_top`` is on the always-on supply,
so the chip sees a block with always-on ports and an internal switched
domain.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - Debit and pop ports, at the middle of the edge
   * - North
     - AHB-Lite, ``pwr_req``, ``pwr_good``, clocks, resets and scan, at the
       middle of the edge
   * - West
     - ``rxb_in_*``, beside the spine, on M4 and M6
   * - East
     - ``rxb_out_*``, beside the spine, on M4 and M6

The block uses M1 to M7 for signals over its whole area. M8 and M9 carry
its power mesh and must not be crossed by chip signals. The bumps over the
block stand at a 50 um pitch. The row centred on the spine, which runs east
to west through the middle of the block, carries ``VDD_AON`` and ``VSS``,
and every other row carries ``VDD_SW`` and ``VSS``. The bus enters and
leaves beside the spine, so the host receive DMA bus is best routed to the
west and east edges at the height of the spine.

Supplies and isolation
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Supply
     - Use
   * - ``VDD_AON``
     - Top logic, bus stages, every port. Always on.
   * - ``VDD_SW``
     - The eight slices. Cut by the board regulator in the DPU's standby
       state.
   * - ``VSS``
     - Common ground.

Both supplies have the same nominal voltage, so no level shifters are
needed. There are no switch cells on the die. The isolation is part of the
RTL: an AND2 clamp (``shp_clamp``) on every slice output and every
top-to-slice input, driven by the power controller. The block's UPF names
these clamps as its isolation. No isolation is to be added at the block's
ports, because none of them is switched.

Power intent
------------

The power intent is written in IEEE 1801 (UPF 2.1), one file a level.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``constraints/shp_top.upf``
     - Supply ports and nets ``VDD_AON``, ``VDD_SW`` and ``VSS``. Domain
       ``PD_AON`` (the top, on ``VDD_AON`` and ``VSS``) and domain
       ``PD_SW`` (``u_slice_0`` to ``u_slice_7``, on ``VDD_SW`` and
       ``VSS``), with the ``VDD`` and ``VSS`` pins of every slice connected
       to ``VDD_SW`` and ``VSS``. Port states at 0.70 V and a power state
       table with the slices on and off. The three isolation strategies
       below.
   * - ``constraints/shp_slice.upf``
     - The slice alone: supply ports ``VDD`` and ``VSS``, one domain
       ``PD_SW``, and the on and off states of ``VDD``. It has no isolation
       of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - Strategy
     - Slice pins
     - Enable (clamps while low)
     - Cells
   * - ``iso_slice_inputs``
     - Every input but ``core_clk``, 146 a slice
     - ``input_clamp_enable``
     - ``u_clamp_in_N``
   * - ``iso_slice_outputs``
     - Every output but ``idle`` and ``init_done``, 96 a slice
     - ``data_clamp_enable``
     - ``u_clamp_out_N``
   * - ``iso_slice_status``
     - ``idle`` and ``init_done``
     - ``status_clamp_enable``
     - ``u_clamp_status_N``

Every strategy clamps to 0 at the parent and lists its existing AND2
cells with ``-instance``, one cell a slice pin, so that implementation
inserts no isolation. Cell names are those of the netlist, in which the top
is flattened (``u_clamp_out_0.g_bit[95].u_and`` isolates
``u_slice_0/dbt_credit``). Bit i of a clamp carries bit i of the
concatenation at that clamp in the RTL. The file has no power switch,
because the board regulator switches ``VDD_SW``, and no level shifter. The
slice clock is stopped by its clock gate, which is not named as isolation.

``make upf-check`` reads each file with OpenROAD's ``read_upf`` on its
linked netlist: the top's synthesized netlist with the slice's abstract,
and the slice's synthesized netlist. OpenROAD implements only
``create_power_domain`` and part of ``set_isolation``. The check records
the supply commands and the ``-elements`` and ``-instance`` lists itself
and holds every name to the netlist: declared supplies and states, power
pins of the slices, each clamp an AND2 on its strategy's enable and on the
net of its slice pin, and every clamp cell and every slice signal pin but
``core_clk`` named exactly once. The behaviour of the power states is not
checked there.

``make powerdown-sim`` simulates the power states on the final netlists in
Icarus Verilog: the top's netlist with the slice's netlist in each of the
eight instances, the ASAP7 cell models written from the Liberty files and
the register-file models. The testbench plays its ``powerdown`` run, in
which one queue a slice is shaped, the slices are powered down with pops
owed, powered up and shaped again, and every pop is checked against the
reference model. Every net on a slice output is forced unknown while the
slices are unpowered: from the start of the run and from the cycle the
power controller enters ``ISOLATE``. ``idle`` and ``init_done`` are
released when their clamps open in ``WAKE``, the other outputs when the
data clamps open on entry to ``ON``. On every falling edge of either
clock after reset, a monitor stops the run at the first flop of the top or
output port of the block that holds an unknown value, and names it. Every
flop of the cell models starts at a random value, as in silicon, so that
the forced outputs and the unwritten words of the register files are the
only sources of unknown values. A bit that is still
unknown when the checks start is checked from its first known value. The
run ends with ``POWERDOWN SIM PASS`` or ``POWERDOWN SIM FAIL``.
``make powerdown-sim-bad`` ties the enable of
``u_clamp_out_0.g_bit[95].u_and`` high in a copy of the top's netlist and
passes only if the simulation then fails on an unknown value. Both read
the netlists named by ``POWERDOWN_TOP_NETLIST`` and
``POWERDOWN_SLICE_NETLIST``, by default those of the final stage.

Regulator handshake
-------------------

The board regulator for ``VDD_SW`` follows ``pwr_req`` and reports
``pwr_good``. ``pwr_good`` must be high only while ``VDD_SW`` is within
its limits, and must fall after ``pwr_req`` falls once the supply is out
of regulation. It may fall late. The block waits for it to fall before it
raises ``pwr_req`` again. Both pins are asynchronous and are synchronized
inside the block.

Software powers the slices down by writing 1 to ``POWER_CMD`` in ``ON``
and up by writing 2 in ``OFF``, and polls ``POWER_STATUS`` for the state.
``fault`` reports a loss of ``pwr_good`` while the slices were powered, in
which case owed pops are lost and the transmit scheduler must recover its
queues.

Clocks
------

``core_clk`` (900 MHz) and ``fab_clk`` (400 MHz) are asynchronous to each
other and come from the chip's clock tree as ports. There are no generated
clocks. Each slice's clock is gated inside the block by one ICG. In scan
shift both clocks run at 100 MHz. The port budgets count from the mean
clock arrival at the block's port registers, so the chip's tree must
balance the block's clock pins against its own flops with the block's
insertion delay from its abstract.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low, may be asserted
asynchronously and independently, and are released inside the block
through synchronizers. Functional flops reset synchronously, so a reset
must be held for at least 4 cycles of its own clock with that clock
running. The effect of each reset alone is given in the specification,
section Resets.

Port budgets
------------

The external delays of every port are those of the specification,
section Budgets. The block is timed with a BUFx4 driver on every input
and a 5 fF load on every output. The ``rxb_`` bus is on ``core_clk`` and
passes through exactly two register stages, so the chip must time the
west and east connections as ``core_clk`` paths.

Scan
----

``scan_in[36:0]`` and ``scan_out[36:0]`` carry 37 chains, none of which
crosses a clock domain:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
   * - [31:0]
     - Slice ``s`` on bits ``4s+3`` to ``4s``
     - ``core_clk``
   * - [35:32]
     - Top, including the bus ranks
     - ``core_clk``
   * - [36]
     - AHB slave
     - ``fab_clk``

``scan_mode`` is held high for the whole test and ``scan_enable`` selects
shift. With ``scan_mode`` high the clamps are transparent, the slice
clock gates are open, the slice resets and synchronizer outputs are held
inactive, and ``pwr_req`` is forced high, so ``VDD_SW`` stays up through
shift and capture. ``VDD_SW`` must therefore be powered before a scan
test starts.

Hand-off views
--------------

The block is handed over as GDS, LEF, Liberty, the netlist, SPEF, SDC by
mode, and the UPF, for ``shp_top`` and for ``shp_slice``.
