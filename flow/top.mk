TOP_DIR := build/top
$(shell mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports)

TOP_UNITS := shp_sync shp_reset_sync shp_clamp shp_clock_gate shp_bus_stage \
  shp_tick shp_debit_steer shp_group_bucket shp_pop_merge shp_ahb_slave \
  shp_reg_bridge shp_regs shp_power_ctrl shp_top
TOP_RTL := $(foreach unit,$(TOP_UNITS),rtl/$(unit).sv)

.PHONY: top top-synth
top: top-synth
top-synth: $(TOP_DIR)/1_synth.v

# the slice is read for its ports alone and kept as a black box
$(TOP_DIR)/stamps/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) $(SLICE_RTL) flow/top/synth.tcl,$(CLOCK_PERIOD))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth.sha
	TOP_RTL="$(TOP_RTL)" SLICE_PORTS_RTL="$(SLICE_RTL)" TOP_MODULE=shp_top \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD) REPORT_DIR=$(TOP_DIR)/reports OUT_NETLIST=$@ \
	  $(YOSYS) -c flow/top/synth.tcl > $(TOP_DIR)/logs/1_synth.log

# placement of the top with the slices as hardened blocks
TOP_SDC := constraints/top.func.sdc

# slice views
# The top reads the slice from the folder of views named here: by default
# the routed slice's final views, one corner a session. The first top runs
# read views written from the slice's global route
# (TOP_SLICE_VIEWS=$(call slice_view_dir,10_global_route)), whose clock
# insertion reads up to about 40 ps over the routed slice's.
TOP_SLICE_VIEWS ?= $(call slice_view_dir,12_final)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/shp_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/shp_slice_slow.lib
TOP_SLICE_FAST_LIB := $(TOP_SLICE_VIEWS)/shp_slice_fast.lib

# The spine is sized for its cells at this density, once every flop has its
# scan twin, and placement spreads to the placement density below.
TOP_SPINE_DENSITY := 0.62
TOP_PLACE_DENSITY := 0.68
# The spine's height is set by its horizontal wiring. About 2,000 nets cross
# each vertical cut of the placed top (at 50 um steps across the trial
# outline, 1,113 to 2,093), against some 39 horizontal tracks per um on M2,
# M4 and M6 in the spine after the route adjustments, and some 10 per um on
# M6 over the slices. The 23.76 um spine sized for cells at 62% overflowed
# onto M6 over the slices (top route record); 54 um holds about 2,000 tracks.
TOP_SPINE_HEIGHT := 54.0
# Share of the bus pockets' rows that their flops take, the rest left to the
# inverters and buffers between them and the pins (flow/top/global_place.tcl).
TOP_POCKET_FILL := 0.4

TOP_ENV = FLOW_DIR=flow/top SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) \
  REPORT_DIR=$(TOP_DIR)/reports SPINE_DENSITY=$(TOP_SPINE_DENSITY) SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  POCKET_FILL=$(TOP_POCKET_FILL)
TOP_OPENROAD = $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
top_views := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/top/libs.tcl

.PHONY: top-floorplan top-grid top-taps top-scan top-global-place top-detail-place top-place top-timing top-image top-early
top: top-place top-timing top-image
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-grid: $(TOP_DIR)/3_grid.odb
top-taps: $(TOP_DIR)/4_taps.odb
top-scan: $(TOP_DIR)/5_scan.odb
top-global-place: $(TOP_DIR)/6_global_place.odb
top-detail-place top-place: $(TOP_DIR)/7_detail_place.odb
top-timing: $(TOP_DIR)/reports/7_worst_slack.txt
top-image: $(TOP_DIR)/reports/7_detail_place.png

# floorplan: slices by their LEF, spine rows, pins
$(TOP_DIR)/stamps/2_floorplan.sha: $(TOP_DIR)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) FORCE
	$(call stamp,$< $(TOP_SDC) flow/top/floorplan.tcl $(top_views),$(TOP_SPINE_DENSITY) $(TOP_SPINE_HEIGHT))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/2_floorplan.sha
	IN_NETLIST=$(TOP_DIR)/1_synth.v OUT_DB=$@ $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log

# power grid and bump sources
$(TOP_DIR)/stamps/3_grid.sha: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/top/grid.tcl $(top_views),)

$(TOP_DIR)/3_grid.odb: $(TOP_DIR)/stamps/3_grid.sha
	IN_DB=$(TOP_DIR)/2_floorplan.odb OUT_DB=$@ BUMP_FILE=$(TOP_DIR)/reports/3_bumps.toml \
	  $(TOP_OPENROAD) flow/top/grid.tcl > $(TOP_DIR)/logs/3_grid.log

# taps
$(TOP_DIR)/stamps/4_taps.sha: $(TOP_DIR)/3_grid.odb FORCE
	$(call stamp,$< flow/top/taps.tcl $(top_views),)

$(TOP_DIR)/4_taps.odb: $(TOP_DIR)/stamps/4_taps.sha
	IN_DB=$(TOP_DIR)/3_grid.odb OUT_DB=$@ $(TOP_OPENROAD) flow/top/taps.tcl > $(TOP_DIR)/logs/4_taps.log

# scan flops
$(TOP_DIR)/stamps/5_scan.sha: $(TOP_DIR)/4_taps.odb FORCE
	$(call stamp,$< flow/top/scan_swap.tcl $(top_views),)

$(TOP_DIR)/5_scan.odb: $(TOP_DIR)/stamps/5_scan.sha
	IN_DB=$(TOP_DIR)/4_taps.odb OUT_DB=$@ $(TOP_OPENROAD) flow/top/scan_swap.tcl > $(TOP_DIR)/logs/5_scan.log

# placement
$(TOP_DIR)/stamps/6_global_place.sha: $(TOP_DIR)/5_scan.odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/top/global_place.tcl flow/top/settings.tcl $(top_views),$(TOP_PLACE_DENSITY) $(TOP_POCKET_FILL) $(DONT_USE))

$(TOP_DIR)/6_global_place.odb: $(TOP_DIR)/stamps/6_global_place.sha
	IN_DB=$(TOP_DIR)/5_scan.odb OUT_DB=$@ $(TOP_OPENROAD) flow/top/global_place.tcl > $(TOP_DIR)/logs/6_global_place.log

$(TOP_DIR)/stamps/7_detail_place.sha: $(TOP_DIR)/6_global_place.odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/top/detail_place.tcl flow/top/settings.tcl $(top_views),$(DONT_USE))

$(TOP_DIR)/7_detail_place.odb: $(TOP_DIR)/stamps/7_detail_place.sha
	IN_DB=$(TOP_DIR)/6_global_place.odb OUT_DB=$@ $(TOP_OPENROAD) flow/top/detail_place.tcl > $(TOP_DIR)/logs/7_detail_place.log

# placed timing at SS
$(TOP_DIR)/stamps/7_timing.sha: $(TOP_DIR)/7_detail_place.odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/top/timing.tcl flow/top/settings.tcl $(top_views),)

$(TOP_DIR)/reports/7_worst_slack.txt: $(TOP_DIR)/stamps/7_timing.sha
	IN_DB=$(TOP_DIR)/7_detail_place.odb $(TOP_OPENROAD) flow/top/timing.tcl > $(TOP_DIR)/logs/7_timing.log

# layout picture
$(TOP_DIR)/stamps/7_image.sha: $(TOP_DIR)/7_detail_place.odb FORCE
	$(call stamp,$< flow/top/image.tcl $(top_views),)

$(TOP_DIR)/reports/7_detail_place.png: $(TOP_DIR)/stamps/7_image.sha
	IN_DB=$(TOP_DIR)/7_detail_place.odb OUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/top/image.tcl > $(TOP_DIR)/logs/7_image.log 2>&1

# early sign-off of the placed top against the placed slice's views
top-early: $(TOP_DIR)/7_detail_place.odb $(SLICE_DIR)/shp_slice_slow.lib $(SLICE_DIR)/shp_slice_typical.lib $(SLICE_DIR)/shp_slice_fast.lib
	signoff run signoff/top.toml --early $< -j 4 -D slice_views=$(SLICE_DIR) --out build/early_top_placed

# scan chains
# Four top chains shift on core_clk, the bus ranks among their flops, and
# one on fab_clk. The slices' chains pass through to their own pins.
TOP_CORE_SCAN_PORTS := 32 33 34 35
TOP_FAB_SCAN_PORTS := 36
TOP_SCAN_ROW_PITCH := 1.08
TOP_SYNC_FIRST_STAGE := sync\.stage\[0\]_reg$$
TOP_SCAN_BUFFER := BUFx2_ASAP7_75t_$(primary_tag)
TOP_SCAN_ENV = CORE_SCAN_PORTS="$(TOP_CORE_SCAN_PORTS)" FAB_SCAN_PORTS="$(TOP_FAB_SCAN_PORTS)" SCAN_ROW_PITCH=$(TOP_SCAN_ROW_PITCH) \
  SYNC_FIRST_STAGE='$(TOP_SYNC_FIRST_STAGE)' SCAN_PORT_BUFFER=$(TOP_SCAN_BUFFER)

.PHONY: top-scan-stitch
top-scan-stitch: $(TOP_DIR)/8_scan_stitch.odb

$(TOP_DIR)/stamps/8_scan_stitch.sha: $(TOP_DIR)/7_detail_place.odb FORCE
	$(call stamp,$< flow/top/scan_stitch.tcl $(top_views),$(TOP_CORE_SCAN_PORTS) $(TOP_FAB_SCAN_PORTS) $(TOP_SCAN_ROW_PITCH) '$(TOP_SYNC_FIRST_STAGE)' $(TOP_SCAN_BUFFER))

$(TOP_DIR)/8_scan_stitch.odb: $(TOP_DIR)/stamps/8_scan_stitch.sha
	IN_DB=$(TOP_DIR)/7_detail_place.odb OUT_DB=$@ $(TOP_SCAN_ENV) $(TOP_OPENROAD) flow/top/scan_stitch.tcl > $(TOP_DIR)/logs/8_scan_stitch.log

# back end
# From the clock tree on, the top runs the slice's stage scripts on both
# corners, with the slice's slow or fast view beside the cells. M1 is left to
# the rails and the cell pins, as in the slice, and M8 and M9 carry power only.
TOP_FLOW_SDC := flow/top/flow.func.sdc
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M5
TOP_ROUTE_ENV = LEVEL=top DESIGN=shp_top BUILD_DIR=$(TOP_DIR) FLOW_DIR=flow/top SDC_FILE=$(TOP_FLOW_SDC) \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SCAN_ENABLE_PORT=scan_enable \
  LIBS_SS="$(LIBS_SS) $(TOP_SLICE_LIB)" LIBS_FF="$(LIBS_FF) $(TOP_SLICE_FAST_LIB)" MACRO_LIBS= \
  SLICE_LIB_SS=$(TOP_SLICE_LIB) SLICE_LIB_FF=$(TOP_SLICE_FAST_LIB)
TOP_ROUTE_OPENROAD = $(TOP_ROUTE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
top_route_scripts := flow/common/corners.tcl flow/common/rc.tcl flow/common/timing.tcl flow/common/stage_reports.tcl
top_route_views := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_FLOW_SDC)

# clock tree
# The delay buffers between core_clk and the top's tree root make up for the
# slices' own insertion delay.
TOP_CTS_BUFFERS := $(SLICE_CTS_BUFFERS)
TOP_CTS_ROOT_BUFFER := $(SLICE_CTS_ROOT_BUFFER)
TOP_CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_$(primary_tag)
TOP_CTS_MAX_DELAY_BUFFERS := 24
TOP_SETUP_MARGIN := 0
TOP_HOLD_MARGIN := 15
# The slices count into the utilization that the repairs see (87% once
# placed), so only the legalizer bounds the spine.
TOP_MAX_UTILIZATION := 100
TOP_HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_$(primary_tag) HB2xp67_ASAP7_75t_$(primary_tag) HB3xp67_ASAP7_75t_$(primary_tag) HB4xp67_ASAP7_75t_$(primary_tag)
TOP_REPAIR_ENV = CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) \
  CTS_MAX_DELAY_BUFFERS=$(TOP_CTS_MAX_DELAY_BUFFERS) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  MAX_UTILIZATION=$(TOP_MAX_UTILIZATION) HOLD_DELAY_CELLS="$(TOP_HOLD_DELAY_CELLS)"
top_repair_settings = $(TOP_CTS_BUFFERS) $(TOP_CTS_ROOT_BUFFER) $(TOP_CTS_DELAY_BUFFER) $(TOP_CTS_MAX_DELAY_BUFFERS) \
  $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_MAX_UTILIZATION) $(TOP_HOLD_DELAY_CELLS)

.PHONY: top-cts top-global-route top-detail-route top-final top-gds top-route top-clock-report
top-cts: $(TOP_DIR)/9_cts.odb

$(TOP_DIR)/stamps/9_cts.sha: $(TOP_DIR)/8_scan_stitch.odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/top/cts.tcl flow/top/clock_arrivals.tcl $(top_route_scripts) $(top_route_views),$(top_repair_settings))

$(TOP_DIR)/9_cts.odb: $(TOP_DIR)/stamps/9_cts.sha
	$(TOP_REPAIR_ENV) $(TOP_ROUTE_OPENROAD) flow/top/cts.tcl > $(TOP_DIR)/logs/9_cts.log

# global and detailed routing
# M2 keeps room for the vias from the M1 pins. The straps are obstructions
# that the router sees, so M4 to M7 keep only a small margin for the
# detailed router beyond them. Overflow left after the rounds given goes to
# the detailed router: with the clock on M4 and M5, 20 rounds (31 minutes)
# left 1,497 and 2 rounds 1,698; with the clock on M4 to M7, 2 rounds left
# 1,058 (top route record).
TOP_ROUTE_ADJUSTMENTS := M2 0.5 M3 0.25 M4 0.1 M5 0.15 M6 0.1 M7 0.1
TOP_CONGESTION_ITERATIONS := 2
# The core_clk port pin is on M7 (the north pins take M3, M5 and M7 in turn),
# so the clock nets are routed on M4 to M7.
TOP_ROUTE_CLOCK_LAYERS := M4-M7
TOP_FILL_CELLS := $(SLICE_FILL_CELLS)
# pinned, as the slice's, so that the routed result repeats
TOP_DETAIL_ROUTE_THREADS ?= 12
# The detailed route stops after this many iterations (run F: 33,593
# markers after the first, 1,051 after 7, 429 after 16, four hours), and an
# antenna round routes its changes for a few more. A DRC report is written
# every DRC_REPORT_STEP iterations. The routing ECO reads this route only
# for its extracted parasitics and then routes every net again, so the
# first iterations, which give every net its wires, are enough (the bound
# is the last iteration's number, so 1 runs two); ten took 77 of the 386
# minutes of make signoff. For the same reason it has no antenna round.
TOP_DETAIL_ROUTE_END_ITER := 1
TOP_DETAIL_ROUTE_ANTENNA_ITER := 0
TOP_ANTENNA_ROUTE_END_ITER := 2
TOP_DRC_REPORT_STEP := 2

top-global-route: $(TOP_DIR)/10_global_route.odb
top-detail-route: $(TOP_DIR)/11_detail_route.odb
top-final: $(TOP_DIR)/12_final.odb
top-gds: $(TOP_DIR)/12_final.gds
top-route: top-gds

$(TOP_DIR)/stamps/10_global_route.sha: $(TOP_DIR)/9_cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/top/global_route.tcl $(top_route_scripts) $(top_route_views),$(TOP_ROUTE_ADJUSTMENTS) $(TOP_CONGESTION_ITERATIONS) $(TOP_ROUTE_CLOCK_LAYERS) $(top_repair_settings))

$(TOP_DIR)/10_global_route.odb: $(TOP_DIR)/stamps/10_global_route.sha
	ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS) ROUTE_CLOCK_LAYERS=$(TOP_ROUTE_CLOCK_LAYERS) $(TOP_REPAIR_ENV) \
	  $(TOP_ROUTE_OPENROAD) flow/top/global_route.tcl > $(TOP_DIR)/logs/10_global_route.log

$(TOP_DIR)/stamps/11_detail_route.sha: $(TOP_DIR)/10_global_route.odb FORCE
	$(call stamp,$< flow/top/detail_route.tcl flow/common/corners.tcl flow/common/rc.tcl $(top_route_views),$(TOP_SIGNAL_LAYERS) $(TOP_DETAIL_ROUTE_THREADS) $(TOP_FILL_CELLS) $(TOP_DETAIL_ROUTE_END_ITER) $(TOP_DETAIL_ROUTE_ANTENNA_ITER) $(TOP_DRC_REPORT_STEP))

$(TOP_DIR)/11_detail_route.odb: $(TOP_DIR)/stamps/11_detail_route.sha
	FILL_CELLS="$(TOP_FILL_CELLS)" THREADS=$(TOP_DETAIL_ROUTE_THREADS) DETAIL_ROUTE_END_ITER=$(TOP_DETAIL_ROUTE_END_ITER) \
	  ANTENNA_ROUTE_END_ITER=$(TOP_DETAIL_ROUTE_ANTENNA_ITER) DRC_REPORT_STEP=$(TOP_DRC_REPORT_STEP) $(TOP_ROUTE_ENV) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_DETAIL_ROUTE_THREADS) -exit flow/top/detail_route.tcl > $(TOP_DIR)/logs/11_detail_route.log

# routing ECO
# Slew, setup and hold are repaired on the extracted routed top, whose
# global-route stage repairs only on placement parasitics, and only the nets
# that the new and moved cells touch are routed again.
TOP_ECO_REPAIRS := design setup hold
# After the repairs every net is routed again (ECO_REROUTE_ALL): rerouting
# only the nets of changed cells left the router's guides without pins of
# untouched nets, and its detailed route stopped with signal 11 twice (top
# route record, sixth pass). The global route takes the settings of its own
# stage. The detailed route is bounded, as the first one is; it ends earlier
# once no marker is left (run K's first route reached none at its tenth).
TOP_ECO_REROUTE_ALL := 1
TOP_ECO_ROUTE_END_ITER := 16
# The rerouted nets change their parasitics after the repair has read them,
# so setup is repaired with a margin.
TOP_ECO_SETUP_MARGIN := 10
# On the routed top the setup repair's default moves crashed (signal 11 in
# RepairSetup::setupMoveSequence, also with vt_swap first and with the slices
# held), and sizing and pin swaps alone ran (top route record).
TOP_ECO_SETUP_SEQUENCE := sizeup,swap
# With those moves the repair's last phase still swapped threshold voltages,
# and crashed there (signal 11 in VTSwapSpeedMove::isSwappable), so every
# threshold-voltage swap is skipped.
TOP_ECO_SETUP_SKIP := vt_swap crit_vt_swap
# Input ports that meet logic get a buffer each in the ECO (42 of run J's
# ports had none, sign-off's electrical check).
TOP_ECO_PORT_BUFFER := BUFx2_ASAP7_75t_$(primary_tag)

.PHONY: top-eco
top-eco: $(TOP_DIR)/11_eco.odb

$(TOP_DIR)/stamps/11_eco.sha: $(TOP_DIR)/11_detail_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW_SDC) flow/common/eco.tcl flow/common/eco_reroute.tcl flow/common/port_buffers.tcl $(top_route_scripts) $(top_route_views),$(TOP_ECO_REROUTE_ALL) $(TOP_ROUTE_ADJUSTMENTS) $(TOP_CONGESTION_ITERATIONS) $(TOP_ANTENNA_ROUTE_END_ITER) $(TOP_ECO_REPAIRS) $(TOP_ECO_PORT_BUFFER) $(top_repair_settings) $(TOP_DETAIL_ROUTE_THREADS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SETUP_SEQUENCE) $(TOP_ECO_SETUP_SKIP))

$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/stamps/11_eco.sha
	ECO_SDC=$(TOP_FLOW_SDC) ECO_REPAIRS="$(TOP_ECO_REPAIRS)" FILL_CELLS="$(TOP_FILL_CELLS)" THREADS=$(TOP_DETAIL_ROUTE_THREADS) \
	  ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS) \
	  ANTENNA_ROUTE_END_ITER=$(TOP_ANTENNA_ROUTE_END_ITER) DETAIL_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) ECO_SETUP_SEQUENCE=$(TOP_ECO_SETUP_SEQUENCE) ECO_SETUP_SKIP="$(TOP_ECO_SETUP_SKIP)" ECO_PORT_BUFFER=$(TOP_ECO_PORT_BUFFER) \
	  $(TOP_REPAIR_ENV) SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) $(TOP_ROUTE_ENV) CLOCK_LAYERS=$(TOP_ROUTE_CLOCK_LAYERS) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_DETAIL_ROUTE_THREADS) -exit flow/common/eco.tcl > $(TOP_DIR)/logs/11_eco.log

# threshold-voltage swaps on the routed ECO database
# The ECO's own setup estimate did not hold once every net was routed
# again (run L), and a swap between flavours changes no wire, so the cells
# of the paths still failing on the extracted routes are swapped here.
TOP_VT_ROUNDS := 6
# The branch under clkbuf_4_13_0 clocks the debit steer's entries and the
# pop merge's queue registers, the latest port registers of the tree, with
# 33 ps from core_clk's mean at SS allowed by the port budgets (make
# top-clock-report on the first detailed route's extraction: up to +42.4 ps
# in run W, +26.9 ps in run X). Its buffers from clkbuf_3_6_0 down take
# their SLVT twins; run X's final database has every port register within
# 19.3 ps of the mean at SS.
TOP_VT_CLOCK_SWAPS := clkbuf_3_6_0_core_clk clkbuf_4_13_0_core_clk clkbuf_6_52_0_core_clk

.PHONY: top-vt
top-vt: $(TOP_DIR)/11_vt.odb

$(TOP_DIR)/stamps/11_vt.sha: $(TOP_DIR)/11_eco.odb FORCE
	$(call stamp,$< flow/common/extract.tcl flow/common/vt_swap.tcl $(top_route_scripts) $(top_route_views),$(TOP_VT_ROUNDS) $(TOP_VT_CLOCK_SWAPS) $(top_repair_settings))

$(TOP_DIR)/11_vt.odb: $(TOP_DIR)/stamps/11_vt.sha
	IN_DB=11_eco.odb OUT_SPEF=$(TOP_DIR)/logs/11_vt_before.spef $(TOP_ROUTE_OPENROAD) flow/common/extract.tcl > $(TOP_DIR)/logs/11_vt_extract.log
	VT_IN_DB=11_eco.odb VT_SPEF=$(TOP_DIR)/logs/11_vt_before.spef VT_SETUP_MARGIN=0 VT_ROUNDS=$(TOP_VT_ROUNDS) CLOCK_LEAF_SWAPS="$(TOP_VT_CLOCK_SWAPS)" \
	  $(TOP_REPAIR_ENV) $(TOP_ROUTE_OPENROAD) flow/common/vt_swap.tcl > $(TOP_DIR)/logs/11_vt.log

# electrical repair on the routed database
# The nets that the swaps left over or near the slew or capacitance limit are
# routed again on M6 and M7 where they are the ports' two-pin nets, and get a
# buffer midway to their far loads where they are others. The swaps changed
# no wire, so their stage's SPEF still holds. The other nets keep their
# wires. This is run N's rule, with drivers over the limit left out of the
# loads (run T), and the final stage reads it: 10 slews at SS are left, most
# on nets whose buffer halves detoured in the spine's rows (top route record,
# runs N to T).
TOP_ELECTRICAL_SLEW_MARGIN := 5
TOP_ELECTRICAL_CAP_MARGIN := 2
TOP_ELECTRICAL_FAR_LOAD_UM := 20
TOP_ELECTRICAL_BUFFER := BUFx6f_ASAP7_75t_$(primary_tag)
# What becomes of the other nets' wires (reroute, keep or hold; see the
# stage script): with ports guided, keep routed clean (runs N and S); with
# every two-pin net guided, reroute did (run O) and keep (run Q) and hold
# (run R) were stopped.
TOP_ELECTRICAL_WIRES := keep
# Which two-pin nets get guides on M6 and M7 (ports, or two-pin as in runs O
# to R); the others are buffered.
TOP_ELECTRICAL_GUIDED := ports
# In hold, the other nets are held as they are routed, except those within
# this distance of a new buffer or of a pin routed afresh.
TOP_ELECTRICAL_RELEASE_UM := 0.3
# Where the detailed route stops on a pin without access point (DRT-1231),
# the recipe releases that pin's net too and starts over, at most this many
# times.
TOP_ELECTRICAL_TRIES := 6
TOP_ELECTRICAL_ROUTE_END_ITER := $(TOP_ECO_ROUTE_END_ITER)
# A driver over the slew limit that is a weaker buffer becomes this buffer
# of its own threshold voltage.
TOP_ELECTRICAL_DRIVER_BUFFER := BUFx12f_ASAP7_75t
# A port's load buffer standing more than this much farther from its port
# than the row nearest the port is moved there.
TOP_ELECTRICAL_PORT_LOAD_UM := 5
top_electrical_settings = $(TOP_ELECTRICAL_SLEW_MARGIN) $(TOP_ELECTRICAL_CAP_MARGIN) $(TOP_ELECTRICAL_FAR_LOAD_UM) $(TOP_ELECTRICAL_BUFFER) $(TOP_ELECTRICAL_DRIVER_BUFFER) $(TOP_ELECTRICAL_PORT_LOAD_UM) $(TOP_ELECTRICAL_WIRES) $(TOP_ELECTRICAL_GUIDED) $(TOP_ELECTRICAL_RELEASE_UM) $(TOP_ELECTRICAL_TRIES) $(TOP_FILL_CELLS) $(TOP_ELECTRICAL_ROUTE_END_ITER) $(TOP_DETAIL_ROUTE_THREADS) $(top_repair_settings)

# One pass of the stage: $(1) the database that it reads, $(2) that
# database's SPEF, $(3) the stage that it writes, $(4) 1 where it resizes
# drivers and moves ports' loads. Its buffers and nets are named after $(3),
# and its pins without access point are listed in logs/$(3)_ripup.txt.
define top_electrical_pass
	rm -f $(TOP_DIR)/logs/$(3)_ripup.txt $(TOP_DIR)/logs/$(3)_try*.log
	for try in $(shell seq $(TOP_ELECTRICAL_TRIES)); do \
	  log=$(TOP_DIR)/logs/$(3)_try$$try.log; \
	  if IN_DB=$(1) IN_SPEF=$(2) OUT_DB=$(3).odb RIPUP_PINS=$(TOP_DIR)/logs/$(3)_ripup.txt ELECTRICAL_WIRES=$(TOP_ELECTRICAL_WIRES) ELECTRICAL_GUIDED=$(TOP_ELECTRICAL_GUIDED) RELEASE_UM=$(TOP_ELECTRICAL_RELEASE_UM) \
	    SLEW_MARGIN=$(TOP_ELECTRICAL_SLEW_MARGIN) CAP_MARGIN=$(TOP_ELECTRICAL_CAP_MARGIN) FAR_LOAD_UM=$(TOP_ELECTRICAL_FAR_LOAD_UM) ELECTRICAL_BUFFER=$(TOP_ELECTRICAL_BUFFER) \
	    ELECTRICAL_RESIZE=$(4) DRIVER_BUFFER=$(TOP_ELECTRICAL_DRIVER_BUFFER) PORT_LOAD_UM=$(TOP_ELECTRICAL_PORT_LOAD_UM) \
	    FILL_CELLS="$(TOP_FILL_CELLS)" DETAIL_ROUTE_END_ITER=$(TOP_ELECTRICAL_ROUTE_END_ITER) THREADS=$(TOP_DETAIL_ROUTE_THREADS) $(TOP_REPAIR_ENV) $(TOP_ROUTE_ENV) \
	    $(OPENROAD) -no_init -no_splash -threads $(TOP_DETAIL_ROUTE_THREADS) -exit flow/top/electrical.tcl > $$log 2>&1; then \
	    cp $$log $(TOP_DIR)/logs/$(3).log; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then echo "$(3): try $$try failed, see $$log"; exit 1; fi; \
	  echo "$(3): try $$try found no access point for $$pin"; \
	  echo "$$pin" >> $(TOP_DIR)/logs/$(3)_ripup.txt; \
	done; \
	echo "$(3): no clean route in $(TOP_ELECTRICAL_TRIES) tries"; exit 1
endef

# The first pass reads the swap stage, whose SPEF still holds, and is run
# T's rule. The second reads the first, extracted again, and mends what the
# first pass's routes left, resizing drivers and moving ports' loads as
# well: in run T six inputs of its buffers on the spine's two-pin nets,
# whose halves detoured on M2 to M5, two ports' nets and one port's driver.
# Resizing and moving in the first pass as well (run U) touched 116 nets,
# and their new routes in the spine cost 49 ps of setup.
.PHONY: top-electrical
top-electrical: $(TOP_DIR)/11_electrical_2.odb

$(TOP_DIR)/stamps/11_electrical.sha: $(TOP_DIR)/11_vt.odb FORCE
	$(call stamp,$< $(TOP_DIR)/logs/11_vt_before.spef flow/top/electrical.tcl $(top_route_scripts) $(top_route_views),$(top_electrical_settings) 0)

$(TOP_DIR)/11_electrical.odb: $(TOP_DIR)/stamps/11_electrical.sha
	$(call top_electrical_pass,11_vt.odb,$(TOP_DIR)/logs/11_vt_before.spef,11_electrical,0)

$(TOP_DIR)/stamps/11_electrical_2.sha: $(TOP_DIR)/11_electrical.odb FORCE
	$(call stamp,$< flow/common/extract.tcl flow/top/electrical.tcl $(top_route_scripts) $(top_route_views),$(top_electrical_settings) 1)

$(TOP_DIR)/11_electrical_2.odb: $(TOP_DIR)/stamps/11_electrical_2.sha
	IN_DB=11_electrical.odb OUT_SPEF=$(TOP_DIR)/logs/11_electrical_2_before.spef $(TOP_ROUTE_OPENROAD) flow/common/extract.tcl > $(TOP_DIR)/logs/11_electrical_2_extract.log
	$(call top_electrical_pass,11_electrical.odb,$(TOP_DIR)/logs/11_electrical_2_before.spef,11_electrical_2,1)

# final database, extraction and picture
TOP_ROUTED := 11_electrical_2

$(TOP_DIR)/stamps/12_final.sha: $(TOP_DIR)/$(TOP_ROUTED).odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/common/final.tcl flow/common/final_picture.tcl $(top_route_scripts) $(top_route_views),)

$(TOP_DIR)/12_final.odb: $(TOP_DIR)/stamps/12_final.sha
	ROUTED_DB=$(TOP_ROUTED).odb $(TOP_ROUTE_OPENROAD) flow/common/final.tcl > $(TOP_DIR)/logs/12_final.log
	QT_QPA_PLATFORM=offscreen $(TOP_ROUTE_OPENROAD) flow/common/final_picture.tcl > $(TOP_DIR)/logs/12_picture.log 2>&1

# clock tree figures of a stage against the targets
TOP_CLOCK_STAGE ?= 12_final
top-clock-report: $(TOP_DIR)/reports/$(TOP_CLOCK_STAGE)_clock_tree.txt

$(TOP_DIR)/reports/%_clock_tree.txt: $(TOP_DIR)/%.odb flow/top/clock_report.tcl flow/top/clock_arrivals.tcl $(top_route_views)
	STAGE=$* OUT_REPORT=$@ $(TOP_ROUTE_OPENROAD) flow/top/clock_report.tcl > $(TOP_DIR)/logs/$*_clock_tree.log

# GDS
# The slice cell comes from TOP_SLICE_GDS where that file exists. Until then
# it stays empty, as the register files inside it always do.
TOP_SLICE_GDS ?= $(SLICE_DIR)/12_final.gds
TOP_GDS_DIR := $(TOP_DIR)/gds
top_gds_inputs = $(SLICE_CELL_GDS) $(wildcard $(TOP_SLICE_GDS))
top_gds_empty = $(if $(wildcard $(TOP_SLICE_GDS)),fakeregfile.*,fakeregfile.*|shp_slice)

$(TOP_GDS_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_SLICE_LEF)
	@mkdir -p $(@D)
	cp $(TECH_LEF) $(TOP_GDS_DIR)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_GDS_DIR)/klayout_tech.lef $(CELL_LEFS) $(TOP_SLICE_LEF) --reference-dir $(TOP_DIR)

$(TOP_DIR)/stamps/12_gds.sha: $(TOP_DIR)/12_final.odb FORCE
	$(call stamp,$(TOP_DIR)/12_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py $(top_gds_inputs),$(top_gds_empty))

$(TOP_DIR)/12_final.gds: $(TOP_DIR)/stamps/12_gds.sha $(TOP_GDS_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(top_gds_empty)' klayout -zz -rd design_name=shp_top -rd in_def=$(TOP_DIR)/12_final.def \
	  -rd in_files="$(top_gds_inputs)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_GDS_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/12_gds.log 2>&1

# hand-off views, one corner a session
# The views are written from the sign-off SDC, whose slice pins are timed
# by the slice's views of the same corner.
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_ENV = $(TOP_ROUTE_ENV) SDC_FILE=$(TOP_SDC) VIEW_STAGE=12_final VIEW_DIR=$(TOP_VIEW_DIR) \
  BLOCK_LIBS_TT=$(TOP_SLICE_VIEWS)/shp_slice_typical.lib
TOP_VIEW_OPENROAD = $(TOP_VIEW_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: top-views
top-views: $(TOP_VIEW_DIR)/shp_top.lef $(foreach view,slow typical fast,$(TOP_VIEW_DIR)/shp_top_$(view).lib)
top-route: top-views

$(TOP_DIR)/stamps/views.sha: $(TOP_DIR)/12_final.odb FORCE
	$(call stamp,$< $(TOP_SDC) flow/common/views.tcl flow/common/libraries.tcl $(top_route_views) $(TOP_SLICE_VIEWS)/shp_slice_typical.lib,)

view_corner_lef := SS
view_corner_slow := SS
view_corner_typical := TT
view_corner_fast := FF

$(TOP_VIEW_DIR)/shp_top.lef: VIEW := lef
$(foreach view,slow typical fast,$(eval $(TOP_VIEW_DIR)/shp_top_$(view).lib: VIEW := $(view)))
$(TOP_VIEW_DIR)/shp_top.lef $(foreach view,slow typical fast,$(TOP_VIEW_DIR)/shp_top_$(view).lib): $(TOP_DIR)/stamps/views.sha
	VIEW=$(VIEW) CORNER=$(view_corner_$(VIEW)) $(TOP_VIEW_OPENROAD) flow/common/views.tcl > $(TOP_DIR)/logs/views_$(VIEW).log

# scan shift simulation
# The slices are simulated from their stitched netlist, so the 32 slice
# chains are flushed through the top's clamps too. The cut run ties the scan
# input of one flop of a top chain low and must fail.
TOP_SCAN_SIM_DIR := $(TOP_DIR)/scan_sim
TOP_SCAN_NETLIST ?= $(TOP_DIR)/8_scan_stitch.v
TOP_SCAN_CUT_CHAIN := scan_in[33]
TOP_SCAN_CUT_LINK := 700
top_scan_sources := tb/scan/icg_model.v rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v \
  $(SLICE_SCAN_NETLIST) tb/scan/shp_top_scan_tb.sv
top_scan_lengths = $(shell awk 'FNR == NR { split($$1, port, /[][]/); slice[port[2]] = $$3; next } \
  { split($$1, port, /[][]/); printf "+length%s=%s ", port[2], ($$4 == "chain" ? slice[$$5] : $$3) }' \
  $(SLICE_DIR)/reports/8_scan_chains.txt $(TOP_DIR)/reports/8_scan_chains.txt)

.PHONY: top-scan-sim top-scan-sim-cut
top-scan-sim: $(SLICE_SCAN_SIM_DIR)/cells.v $(TOP_DIR)/8_scan_stitch.odb $(SLICE_DIR)/8_scan_stitch.odb
	@mkdir -p $(TOP_SCAN_SIM_DIR)
	iverilog -g2012 -o $(TOP_SCAN_SIM_DIR)/shift.vvp -s shp_top_scan_tb $(SLICE_SCAN_SIM_DIR)/cells.v $(top_scan_sources) $(TOP_SCAN_NETLIST) \
	  > $(TOP_SCAN_SIM_DIR)/compile.log 2>&1
	vvp -n $(TOP_SCAN_SIM_DIR)/shift.vvp $(top_scan_lengths) 2>&1 | tee $(TOP_SCAN_SIM_DIR)/shift.log
	grep -q "SCAN SHIFT PASS" $(TOP_SCAN_SIM_DIR)/shift.log

top-scan-sim-cut: $(SLICE_SCAN_SIM_DIR)/cells.v $(TOP_DIR)/8_scan_stitch.odb $(SLICE_DIR)/8_scan_stitch.odb
	@mkdir -p $(TOP_SCAN_SIM_DIR)
	$(PYTHON) scripts/scan_cut.py --chain '$(TOP_SCAN_CUT_CHAIN)' --link $(TOP_SCAN_CUT_LINK) \
	  $(TOP_SCAN_NETLIST) $(TOP_DIR)/reports/8_scan_order.txt $(TOP_SCAN_SIM_DIR)/cut.v | tee $(TOP_SCAN_SIM_DIR)/cut.log
	iverilog -g2012 -o $(TOP_SCAN_SIM_DIR)/cut.vvp -s shp_top_scan_tb $(SLICE_SCAN_SIM_DIR)/cells.v $(top_scan_sources) $(TOP_SCAN_SIM_DIR)/cut.v \
	  > $(TOP_SCAN_SIM_DIR)/cut_compile.log 2>&1
	! vvp -n $(TOP_SCAN_SIM_DIR)/cut.vvp $(top_scan_lengths) 2>&1 | tee -a $(TOP_SCAN_SIM_DIR)/cut.log
	grep -q "SCAN SHIFT FAIL" $(TOP_SCAN_SIM_DIR)/cut.log

# congestion map of the global route
.PHONY: top-congestion-picture
top-congestion-picture: $(TOP_DIR)/reports/10_congestion.png

$(TOP_DIR)/reports/10_congestion.png: $(TOP_DIR)/10_global_route.odb flow/top/congestion_picture.tcl
	ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS) ROUTE_CLOCK_LAYERS=$(TOP_ROUTE_CLOCK_LAYERS) \
	  OUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(TOP_ROUTE_ENV) $(OPENROAD) -no_init -no_splash -gui -threads $(THREADS) -exit \
	  flow/top/congestion_picture.tcl > $(TOP_DIR)/logs/10_congestion_picture.log 2>&1

# congestion estimate of the clock-tree database, with few rip-up rounds
.PHONY: top-congestion
top-congestion: $(TOP_DIR)/9_cts.odb
	ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" $(TOP_ROUTE_OPENROAD) flow/top/congestion.tcl > $(TOP_DIR)/logs/9_congestion.log

# static drop of the grid stage's database with each slice at a given load
TOP_IR_ESTIMATE_SLICE_MW ?= 28.3

.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_DIR)/3_grid.odb
	IN_DB=$< BUMP_FILE=$(TOP_DIR)/reports/3_bumps.toml SLICE_MW=$(TOP_IR_ESTIMATE_SLICE_MW) SLICE_LIB=$(TOP_SLICE_VIEWS)/shp_slice_typical.lib \
	  REPORT_DIR=$(TOP_DIR)/reports $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/top/ir_estimate.tcl \
	  | tee $(TOP_DIR)/logs/3_ir_estimate.log | grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)'
