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

### RTL rewritten for Icarus

Icarus 13 stopped on the RTL at commit af02815 with the named assignment
patterns of packed structures in `shp_debit_steer` and `shp_pop_merge` and
with `inside` in `shp_ahb_slave`. With those lines changed in a scratch
copy, it went on to elaboration and stopped there with 151 errors. Icarus
takes a loop variable only as the last index of a packed array
(`took[3][a]` compiles, `took[s][0]` does not), never as a bit select of a
structure member (`operand_0.select[g]`), and never as the element index
on the left of a member assignment. The sites were rewritten at commit
8b88dd9 (with the pair loops' bound restored to `a + b` at b2287e6).

| Module | Construct | Rewritten as |
|---|---|---|
| `shp_debit_steer` | `'{queue_id: ..., group: ..., length: ...}` for `port_in` | one assignment per member |
| `shp_ahb_slave` | `ahb_htrans inside {2'b10, 2'b11}` | two equality compares |
| `shp_pop_merge` | `'{queue_id: ..., due: ...}` for `arrival` | a concatenation in member order |
| `shp_pop_merge` | loops over slices and pairs in the next entries and their compares, the head select, the head order, the rank, the FIFOs and the counts | generate loops over slices and pairs, with the terms of one pair gathered in the function `order` |
| `shp_group_bucket` | `operand_0.select[g]`, `operand_1.select[g]` and `operand_refill.select[g]` in `source_of` and the token writes | plain copies `select_0`, `select_1` and `select_refill` |
| `shp_group_bucket` | `tokens[g][31]` in the eligibility loop | a generate loop |

No register was added, removed or moved, and no slice module was touched.
Verilator's lint (`--lint-only -Wall`) gives the same 14 distinct warnings
before and after, and Yosys reads the new RTL with `read_slang`. Icarus
still warns on the 28 pair loops whose bound is `a + b < 4` and on 605
constant selects in `always_*` processes, and neither stops the build.

### Equivalence with the RTL before the rewrite

`make rtl-equiv` runs `tests/equiv/run.sh`, which takes each of the four
modules from commit af02815 with `git show` and proves it equal to the
working copy in Yosys. Each version is read with `read_slang`, lowered with
`proc`, flattened and renamed. `equiv_make` pairs every signal of equal
name, `equiv_simple -seq 2` and `equiv_induct -seq 2` prove the pairs, and
`equiv_status -assert` fails on any pair left unproven. Every register is
among the pairs, so the proof holds from any state in which both versions
agree, including the registers without reset. A proof that runs past 900 s
is undecided and fails.

| Module | Paired bits | Result at b2287e6 |
|---|---|---|
| `shp_debit_steer` | 511 | proven |
| `shp_ahb_slave` (with `shp_sync`) | 97 | proven |
| `shp_pop_merge` | 3,877 | proven |
| `shp_group_bucket` | 2,517 | proven |

The run took 46 s. A copy of the RTL of commit 8b88dd9 in /tmp with two
deliberate changes (the follower compare in `order` reading
`slot(a, b + 1)` instead of `slot(a + 1, b)`, and `2'b11` made `2'b01` in
the transfer decode of `shp_ahb_slave`) failed:

    equiv: shp_ahb_slave not proven, 1 of 97 paired bits unproven (/tmp/xc2/bad_equiv/shp_ahb_slave.log)
    equiv:     Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$843: \bus_start_gold \bus_start_gate
    equiv: shp_pop_merge not proven, 28 of 3877 paired bits unproven (/tmp/xc2/bad_equiv/shp_pop_merge.log)
    EQUIV FAIL: shp_ahb_slave: 1 unproven; shp_pop_merge: 28 unproven

The proof compares RTL with RTL. The synthesized netlist is not compared
with either (`top:equiv` waits for the routed top).

### Results

| Input (`tests/xcheck/run.sh`) | RTL as written | Elaborated copy |
|---|---|---|
| repository RTL, commit d2e0aa8 | fails to compile, 4 sites in 3 files | XCHECK PASS |
| copy in /tmp with `request <= 1'b0` removed from the reset of `shp_power_ctrl` | fails to compile | XCHECK FAIL, 60 unknown values |
| repository RTL, commit b2287e6 | XCHECK PASS | XCHECK PASS |
| copy in /tmp of commit 8b88dd9 with `ready <= '0` removed from the reset of `shp_debit_steer` | XCHECK FAIL, 446 unknown values | XCHECK FAIL, 446 unknown values |

The passing run of the RTL as written, at commit b2287e6:

    rtl: XCHECK: slice reset released at 259.418 ns
    rtl: XCHECK: slices ON after 11 reads of POWER_STATUS, at 425.300 ns
    rtl: XCHECK: in reset, 1960 checks
    rtl: XCHECK: after reset, 3431 checks
    rtl: XCHECK: power-up, 8140 checks
    rtl: XCHECK: on, idle, 8497 checks
    rtl: XCHECK: on, traffic, 12523 checks
    rtl: XCHECK PASS

The elaborated copy gives the same lines. The failing line on the copy
without the reset of `ready`:

    XCHECK FAIL: rtl: 446 unknown values, first dbt0_ready at 12.221 ns (in reset); elaborated: 446 unknown values, first dbt0_ready at 12.221 ns (in reset)

`make xcheck` took 48 s and exits with 0.

### Synthesis and function after the rewrite

`make top-synth` and `signoff run signoff/top.toml --only
lock,design,bench,coverage -j 2` were run at commit b2287e6. The coverage
of the commit before the rewrite comes from the same command, with
`--only design,bench,coverage`, on an export of commit af02815.

| Figure | af02815 | b2287e6 |
|---|---|---|
| cells after synthesis | 46,153 | 46,218 |
| area after synthesis | 6,049.9 um2 | 6,040.6 um2 |
| flops | 6,226 | 6,226, the same names |
| bench runs passed | 10 of 10 | 10 of 10 |
| lines covered | 98.8% (1,469 of 1,487) | 98.8% (1,445 of 1,463) |
| branches covered | 97.5% (468 of 480) | 97.5% (468 of 480) |

The register list of the netlist is the same name for name. The
difference lies in the gates that ABC maps from a differently ordered
netlist. A generic Yosys synthesis of each module alone gives 104 fewer
gates for the pop merge and 130 fewer for the group buckets after the
rewrite, and the same for the other two.

Both runs leave the same 12 branches and 18 lines uncovered. The line
count falls by 24 because the blocks that became continuous assignments
are no longer counted as lines. An intermediate form of the pop merge,
with the pair loops bounded by `b < 4 - a`, gave 98.2% of lines and 96.7%
of branches, because the four arms of `source_of` in `shp_group_bucket`
were then counted (with no hits, although Verilator counts 421,491 entries
into the function's body) where the other runs leave them out. The mutant
runs were not repeated, and because the draw is taken from each
expression's text, the rewrite can move the top's draw.

### The elaborated copy

The script also simulates the RTL as Yosys `read_slang` elaborates it (the
slice once, the top with the slice as its own module), written back as
plain Verilog with the cells and macros left to their models. Every process
is then lowered to gates and multiplexers, so an unknown condition is
carried on by its multiplexer where Icarus would take the `else` arm of the
RTL's `if`. The lowering also puts don't-care constants on unreachable
multiplexer inputs, which a first run turned into false X on every slice's
`pop_valid` and `dbt_credit` right after the slice reset (the
`immediate_can` multiplexer of `shp_pop_out`, selected by a `recheck` flop
without reset that reaches an X constant). `opt_expr -mux_undef` removes
those constants, and the RTL has no X constant of its own.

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

- Signals other than those listed above, data while their valid is low,
  and any reset, power or traffic sequence other than the one that is run.
  Scan mode, a power-down and a slice fault are not run.
- Unknowns that reach only an `if` or `case` condition in the RTL as
  written, which Icarus resolves to one arm. The elaborated copy carries
  them on.
- The synthesized or placed top in four states.
- The UPF semantics: no tool here simulates the power states or the
  isolation under the UPF, and the four-state run never turns `VDD_SW`
  off.
- The UPF on a placed or routed database, and `connect_supply_net` of the
  slices against a routed grid.
- The 0.70 V of the port states against the kit's libraries.
