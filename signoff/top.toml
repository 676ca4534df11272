include = "signoff/top.limits.toml"
design = "design.json"
# The top is read flat with its eight slices (about 224,000 cells), so every
# tool gets four times its time-out.
patience = 4

# the slice views that the top was built on, and its final stage; an early
# run can point these at views of a placed slice or an earlier stage with -D
[vars]
slice_views = "build/slice/views"
top_stage = "12_final"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/$top_stage.odb"
gds = "build/top/$top_stage.gds"

# Each slice counts at its standard cells' power on the workload, 16.6 mW
# in the slice's own sign-off run (its power/instances.tsv without the
# register files), plus the register files at the specification's estimates
# of 11.7 mW (Power and IR drop). The slice's own total, 62.5 mW, holds the
# register files twice, at their Liberty's clock power and at the estimates.
# The feed points are the bumps' straps on M9 as the grid stage writes them
# (build/top/reports/3_bumps.toml).
[power]
macro_mw.shp_slice = 28.3
sources.VDD_AON = [["M9", 26.150, 168.480], ["M9", 16.150, 168.480], ["M9", 126.150, 168.480], ["M9", 116.150, 168.480], ["M9", 226.150, 168.480], ["M9", 216.150, 168.480], ["M9", 326.150, 168.480], ["M9", 316.150, 168.480], ["M9", 426.150, 168.480], ["M9", 416.150, 168.480]]
sources.VDD_SW = [["M9", 78.500, 18.480], ["M9", 68.500, 18.480], ["M9", 178.500, 18.480], ["M9", 168.500, 18.480], ["M9", 278.500, 18.480], ["M9", 268.500, 18.480], ["M9", 378.500, 18.480], ["M9", 368.500, 18.480], ["M9", 478.500, 18.480], ["M9", 468.500, 18.480], ["M9", 28.500, 68.480], ["M9", 18.500, 68.480], ["M9", 128.500, 68.480], ["M9", 118.500, 68.480], ["M9", 228.500, 68.480], ["M9", 218.500, 68.480], ["M9", 328.500, 68.480], ["M9", 318.500, 68.480], ["M9", 428.500, 68.480], ["M9", 418.500, 68.480], ["M9", 78.500, 118.480], ["M9", 68.500, 118.480], ["M9", 178.500, 118.480], ["M9", 168.500, 118.480], ["M9", 278.500, 118.480], ["M9", 268.500, 118.480], ["M9", 378.500, 118.480], ["M9", 368.500, 118.480], ["M9", 478.500, 118.480], ["M9", 468.500, 118.480], ["M9", 78.500, 218.480], ["M9", 68.500, 218.480], ["M9", 178.500, 218.480], ["M9", 168.500, 218.480], ["M9", 278.500, 218.480], ["M9", 268.500, 218.480], ["M9", 378.500, 218.480], ["M9", 368.500, 218.480], ["M9", 478.500, 218.480], ["M9", 468.500, 218.480], ["M9", 28.500, 268.480], ["M9", 18.500, 268.480], ["M9", 128.500, 268.480], ["M9", 118.500, 268.480], ["M9", 228.500, 268.480], ["M9", 218.500, 268.480], ["M9", 328.500, 268.480], ["M9", 318.500, 268.480], ["M9", 428.500, 268.480], ["M9", 418.500, 268.480], ["M9", 78.500, 318.480], ["M9", 68.500, 318.480], ["M9", 178.500, 318.480], ["M9", 168.500, 318.480], ["M9", 278.500, 318.480], ["M9", 268.500, 318.480], ["M9", 378.500, 318.480], ["M9", 368.500, 318.480], ["M9", 478.500, 318.480], ["M9", 468.500, 318.480]]
sources.VSS = [["M9", 23.500, 18.480], ["M9", 123.500, 18.480], ["M9", 223.500, 18.480], ["M9", 323.500, 18.480], ["M9", 423.500, 18.480], ["M9", 73.500, 68.480], ["M9", 173.500, 68.480], ["M9", 273.500, 68.480], ["M9", 373.500, 68.480], ["M9", 473.500, 68.480], ["M9", 23.500, 118.480], ["M9", 123.500, 118.480], ["M9", 223.500, 118.480], ["M9", 323.500, 118.480], ["M9", 423.500, 118.480], ["M9", 73.500, 168.480], ["M9", 173.500, 168.480], ["M9", 273.500, 168.480], ["M9", 373.500, 168.480], ["M9", 473.500, 168.480], ["M9", 23.500, 218.480], ["M9", 123.500, 218.480], ["M9", 223.500, 218.480], ["M9", 323.500, 218.480], ["M9", 423.500, 218.480], ["M9", 73.500, 268.480], ["M9", 173.500, 268.480], ["M9", 273.500, 268.480], ["M9", 373.500, 268.480], ["M9", 473.500, 268.480], ["M9", 23.500, 318.480], ["M9", 123.500, 318.480], ["M9", 223.500, 318.480], ["M9", 323.500, 318.480], ["M9", 423.500, 318.480]]

# the functional port budgets hold in shift too
[[timing.port]]
name = "dbt*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pop*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rxb_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan pins get 30% of the period of the clock that shifts their chain
[[timing.port]]
name = "scan_*[36]"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and the regulator pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.shift.sdc"]

[[macro]]
name = "shp_slice"
lef = "$slice_views/shp_slice.lef"
gds = "build/slice/12_final.gds"
lib = { slow = "$slice_views/shp_slice_slow.lib", typical = "$slice_views/shp_slice_typical.lib", fast = "$slice_views/shp_slice_fast.lib" }

# the platform's fakeregfile views are typical only, so one file serves every role
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.v"]

# regulator
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "pwr_good comes from the board regulator with no clock and is taken in by the two-flop shp_sync of the power controller"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a shp_reset_sync in its own clock and another in the other clock, so that both halves of the AHB handshake are reset as one"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode forces every shp_reset_sync output inactive, so during test the raw resets only clear the synchronizer flops and reach no functional register"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle_reg", "u_reg_bridge.ack_toggle_reg"]
reason = "each transfer flips the request toggle in fab_clk and the acknowledge toggle in core_clk, and each is taken in by a two-flop shp_sync on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write_reg", "u_ahb_slave.req_address[*]_reg", "u_ahb_slave.req_wdata[*]_reg"]
modes = ["func"]
gated_by = ["u_reg_bridge.u_req_sync.stage[1]_reg"]
reason = "the request fields are held in fab_clk from before the request toggle flips until the acknowledge returns, and core_clk loads them only when the synchronized toggle differs from the last one taken"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rsp_error_reg", "u_reg_bridge.rsp_rdata[*]_reg"]
modes = ["func"]
gated_by = ["u_ahb_slave.u_ack_sync.stage[1]_reg"]
reason = "the response fields are held in core_clk from before the acknowledge toggle flips until the next request, and fab_clk reads them only once the synchronized acknowledge equals the request toggle"

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.req_write_reg", "u_ahb_slave.req_address[*]_reg", "u_ahb_slave.req_wdata[*]_reg", "u_reg_bridge.rsp_error_reg", "u_reg_bridge.rsp_rdata[*]_reg"]
modes = ["shift"]
reason = "scan_mode holds both synchronized toggles low, so during test the held fields are loaded only by shifting, and chains never cross between the clocks"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 37 chains are stitched by location after placement, so the RTL ties scan_out low and leaves the top's own scan_in bits unread"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only single 32-bit transfers to a word address are served, so the burst and protection fields are not used and addresses are decoded in ahb_haddr[11:2]"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY start none, so only ahb_htrans[1] decides"
