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
# The top reads the slice from the folder of views named here. Until the
# routed slice's views are copied into build/slice/views, they are written
# from the slice's global route, with its clock tree built.
TOP_SLICE_VIEWS ?= $(call slice_view_dir,10_global_route)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/shp_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/shp_slice_slow.lib
TOP_SLICE_FAST_LIB := $(TOP_SLICE_VIEWS)/shp_slice_fast.lib

# The spine is sized for its cells at this density, once every flop has its
# scan twin, and placement spreads to the placement density below.
TOP_SPINE_DENSITY := 0.62
TOP_PLACE_DENSITY := 0.68

TOP_ENV = FLOW_DIR=flow/top SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) \
  REPORT_DIR=$(TOP_DIR)/reports SPINE_DENSITY=$(TOP_SPINE_DENSITY) PLACE_DENSITY=$(TOP_PLACE_DENSITY)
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
	$(call stamp,$< $(TOP_SDC) flow/top/floorplan.tcl $(top_views),$(TOP_SPINE_DENSITY))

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
	$(call stamp,$< $(TOP_SDC) flow/top/global_place.tcl flow/top/settings.tcl $(top_views),$(TOP_PLACE_DENSITY) $(DONT_USE))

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
