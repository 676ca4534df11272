# Four-state reset check and UPF read

## Four-state simulation of the top

`make xcheck` runs `tests/xcheck/run.sh`, which simulates the whole of
`shp_top` (the files of `design.json` in their order, the AND2 and ICG
models of `rtl/cells` and the register-file models of `rtl/macros`) in
Icarus Verilog 13 with `-g2012`. No flop or RAM word has an initial value.
The testbench `tests/xcheck/shp_top_xcheck_tb.sv` runs both clocks (1.111
and 2.5 ns), holds every input at its idle value, asserts both resets for
24 `fab_clk` cycles and releases them apart, off the clock edges. It then
writes 2 to `POWER_CMD`, raises `pwr_good` 40 ns after `pwr_req`, reads
`POWER_STATUS` until the state is ON, idles for 200 cycles and finally
sends 32 debits to unshaped queues of all eight slices, each of which must
come back as one pop.

Every `core_clk` and `fab_clk` cycle, from the eighth cycle of the reset
on, it checks that none of these is X or Z:

| Group | Signals |
|---|---|
| ports | `dbt0_ready`, `dbt1_ready`, `pop0_valid`, `pop1_valid`, `pwr_req`, `ahb_hreadyout`, `ahb_hresp`, `scan_out` |
| power controller | state, `fault`, `slices_on`, `slices_reset`, `flush`, slice clock enable, slice reset, the three clamp enables, the reset at each slice pin, each gated slice clock in its high phase |
| handshakes | debit steer and merge empty flags, the request and acknowledge toggles of the AHB crossing, `reg_valid`, `reg_rsp_valid`, the indirect request valids |
| slice outputs after the clamps | `dbt_credit`, `pop_valid`, `cfg_rsp_valid`, `idle`, `init_done` of every slice |
| slice outputs before the clamps | the same five, from the release of the slice reset on |
| bus | `rxb_out_data`, `rxb_out_strb`, `rxb_out_side`, from the third cycle on, because the bus is defined in every cycle |

Data are checked only where their valid is high: `pop0_queue` and
`pop1_queue` with their valid, a slice's `pop_queue` and `pop_due` with its
`pop_valid` and its `cfg_rsp_data` with its `cfg_rsp_valid`, and
`ahb_hrdata` at the end of every read that ends without ERROR.

### Icarus cannot compile the RTL

Icarus 13 stops on the RTL as written:

    rtl/shp_debit_steer.sv:55: error: Syntax error in continuous assignment
    rtl/shp_debit_steer.sv:56: error: Syntax error in continuous assignment
    rtl/shp_pop_merge.sv:175: error: Malformed statement
    rtl/shp_ahb_slave.sv:55: sorry: "inside" expressions not supported yet.

The first three are assignment patterns with member names for a packed
structure (`'{queue_id: dbt0_queue, group: dbt0_group, length: dbt0_length}`),
the fourth is `ahb_htrans inside {2'b10, 2'b11}`. A scratch copy outside the
repository with those three lines rewritten went on to elaboration and
stopped there with 38 errors, all of them a loop variable that indexes a
multi-dimensional packed array (an array of packed structures) in an
`always_comb` block:

    rtl/shp_pop_merge.sv:73: error: A reference to a net or variable (`s') is not allowed in a constant expression.
    rtl/shp_pop_merge.sv:73: error: Array index expressions must be constant here.
    rtl/shp_group_bucket.sv:233: error: A reference to a net or variable (`g') is not allowed in a constant expression.

The sites are `rtl/shp_pop_merge.sv` lines 73 to 82, 100 to 102, 108, 110,
116 and 175 to 179, and `rtl/shp_group_bucket.sv` lines 231 and 233. The
same copy also gave 560 warnings that constant selects in `always_*`
processes make the process sensitive to the whole vector, which do not stop
the build. The RTL was not changed, so the script fails on the compile.

### The elaborated copy

So that the testbench itself runs, the script also simulates the RTL as
Yosys `read_slang` elaborates it (the slice once, the top with the slice as
its own module), written back as plain Verilog with the cells and macros
left to their models. Every process is then lowered to gates and
multiplexers. The lowering puts don't-care constants on unreachable
multiplexer inputs, which a first run turned into false X on every slice's
`pop_valid` and `dbt_credit` right after the slice reset (the `immediate_can`
multiplexer of `shp_pop_out`, selected by a `recheck` flop without reset
that reaches an X constant). `opt_expr -mux_undef` removes those constants,
and the RTL has no X constant of its own.

| Input (`tests/xcheck/run.sh`) | RTL as written | Elaborated copy |
|---|---|---|
| repository RTL, commit d2e0aa8 | fails to compile, 4 sites in 3 files | XCHECK PASS |
| copy in /tmp with `request <= 1'b0` removed from the reset of `shp_power_ctrl` | fails to compile | XCHECK FAIL, 60 unknown values |

The passing run of the elaborated copy:

    elaborated: XCHECK: slice reset released at 259.418 ns
    elaborated: XCHECK: slices ON after 11 reads of POWER_STATUS, at 425.300 ns
    elaborated: XCHECK: in reset, 1960 checks
    elaborated: XCHECK: after reset, 3431 checks
    elaborated: XCHECK: power-up, 8140 checks
    elaborated: XCHECK: on, idle, 8497 checks
    elaborated: XCHECK: on, traffic, 12523 checks
    elaborated: XCHECK PASS

The failing line on the bad copy:

    XCHECK FAIL: rtl: Icarus cannot compile rtl/shp_ahb_slave.sv:55 rtl/shp_debit_steer.sv:55 rtl/shp_debit_steer.sv:56 rtl/shp_pop_merge.sv:175; elaborated: 60 unknown values, first pwr_req at 12.221 ns (in reset)

`make xcheck` took 31.6 s, of which the script reported 27 s, and exits
with 2, on the compile of the RTL as written.

## UPF read

`make upf-check` read `constraints/shp_slice.upf` on the slice's
synthesized netlist and `constraints/shp_top.upf` on the top's synthesized
netlist (`make top-synth`) linked with the slice's abstract LEF
(`make slice-abstract`, 9 min 49 s) at commit 4499895. It took 7 s with
both netlists built.

    set_isolation iso_slice_inputs: 1168 pins, 1168 cells
    set_isolation iso_slice_outputs: 768 pins, 768 cells
    set_isolation iso_slice_status: 16 pins, 16 cells
    domains: 2, isolation strategies: 3, clamp cells: 1952, switched signal pins: 1952
    recorded without OpenROAD support: add_port_state add_pst_state connect_supply_net create_pst create_supply_net create_supply_port set_domain_supply_net upf_version
    UPF CHECK PASS: constraints/shp_top.upf

OpenROAD's `read_upf` sources the file and implements `create_power_domain`
and `set_isolation` without `-elements` and `-instance`. Its own commands
check no name: a domain over an instance that does not exist is taken
without a message. The check script therefore defines the supply commands
itself, takes `-elements` and `-instance` out of `set_isolation` before the
call, and holds every name to the netlist. A copy of the top UPF in /tmp
with `idle` and `init_done` swapped in the status clamp fields failed:

    UPF-CHECK ERROR: set_isolation iso_slice_status: u_clamp_status_0.g_bit[1].u_and/A is not on the net of u_slice_0/init_done
    UPF CHECK FAIL: 16 errors in /tmp/upf_bad/shp_top.upf

## Not checked

- The four-state simulation of the RTL as written, which Icarus 13 cannot
  compile.
- The UPF semantics: no tool here simulates the power states or the
  isolation under the UPF, and the four-state run never turns `VDD_SW`
  off.
- The UPF on a placed or routed database, and `connect_supply_net` of the
  slices against a routed grid.
- The 0.70 V of the port states against the kit's libraries.
