# scan chains
SLICE_SCAN_CHAINS := 4
SLICE_SCAN_ROW_PITCH := 1.08
SLICE_SYNC_FIRST_STAGE := {u_\S*sync\S*\.\S*_reg\[0\]}
SLICE_SCAN_BUFFER := BUFx2_ASAP7_75t_$(primary_tag)

# routing layers
# M1 carries the rails and the cell pins, and signal wires beside the rails
# left thousands of shorts and spacing markers, so signals start at M2.
SLICE_SIGNAL_LAYERS := M2-M5

SLICE_ROUTE_ENV = $(SLICE_ENV) SCAN_CHAINS=$(SLICE_SCAN_CHAINS) SCAN_ROW_PITCH=$(SLICE_SCAN_ROW_PITCH) \
  SYNC_FIRST_STAGE='$(SLICE_SYNC_FIRST_STAGE)' SCAN_PORT_BUFFER=$(SLICE_SCAN_BUFFER) SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS)
SLICE_ROUTE_OPENROAD = $(SLICE_ROUTE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: slice-scan-stitch slice-scan-check
slice-scan-stitch: $(SLICE_DIR)/8_scan_stitch.odb

$(SLICE_DIR)/stamps/8_scan_stitch.sha: $(SLICE_DIR)/7_detail_place.odb FORCE
	$(call stamp,$< flow/slice/scan_stitch.tcl flow/common/libraries.tcl,$(SLICE_SCAN_CHAINS) $(SLICE_SCAN_ROW_PITCH) $(SLICE_SYNC_FIRST_STAGE) $(SLICE_SCAN_BUFFER))

$(SLICE_DIR)/8_scan_stitch.odb: $(SLICE_DIR)/stamps/8_scan_stitch.sha
	$(SLICE_ROUTE_OPENROAD) flow/slice/scan_stitch.tcl > $(SLICE_DIR)/logs/8_scan_stitch.log

slice-scan-check: $(SLICE_DIR)/8_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --pending signoff/pending $(SLICE_DIR)/8_scan_stitch.def | tee $(SLICE_DIR)/reports/8_floorplan_check.txt

# scan shift simulation
# The stitched netlist is simulated with cell models read from the slow
# Liberty. The cut run ties one scan input low and must fail.
SLICE_SCAN_SIM_DIR := $(SLICE_DIR)/scan_sim
SLICE_SCAN_NETLIST ?= $(SLICE_DIR)/8_scan_stitch.v
slice_scan_sources := tb/scan/icg_model.v rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v tb/scan/shp_slice_scan_tb.sv
slice_scan_lengths = $(shell awk '{ split($$1, port, /[][]/); printf "+length%s=%s ", port[2], $$3 }' $(SLICE_DIR)/reports/8_scan_chains.txt)

.PHONY: slice-scan-sim slice-scan-sim-cut
slice-scan-sim: $(SLICE_SCAN_SIM_DIR)/cells.v $(SLICE_DIR)/8_scan_stitch.odb
	iverilog -g2012 -o $(SLICE_SCAN_SIM_DIR)/shift.vvp -s shp_slice_scan_tb $(SLICE_SCAN_SIM_DIR)/cells.v $(slice_scan_sources) $(SLICE_SCAN_NETLIST) \
	  > $(SLICE_SCAN_SIM_DIR)/compile.log 2>&1
	vvp -n $(SLICE_SCAN_SIM_DIR)/shift.vvp $(slice_scan_lengths) 2>&1 | tee $(SLICE_SCAN_SIM_DIR)/shift.log
	grep -q "SCAN SHIFT PASS" $(SLICE_SCAN_SIM_DIR)/shift.log

slice-scan-sim-cut: $(SLICE_SCAN_SIM_DIR)/cells.v $(SLICE_DIR)/8_scan_stitch.odb
	$(PYTHON) scripts/scan_cut.py $(SLICE_SCAN_NETLIST) $(SLICE_DIR)/reports/8_scan_order.txt $(SLICE_SCAN_SIM_DIR)/cut.v | tee $(SLICE_SCAN_SIM_DIR)/cut.log
	iverilog -g2012 -o $(SLICE_SCAN_SIM_DIR)/cut.vvp -s shp_slice_scan_tb $(SLICE_SCAN_SIM_DIR)/cells.v $(slice_scan_sources) $(SLICE_SCAN_SIM_DIR)/cut.v \
	  > $(SLICE_SCAN_SIM_DIR)/cut_compile.log 2>&1
	! vvp -n $(SLICE_SCAN_SIM_DIR)/cut.vvp $(slice_scan_lengths) 2>&1 | tee -a $(SLICE_SCAN_SIM_DIR)/cut.log
	grep -q "SCAN SHIFT FAIL" $(SLICE_SCAN_SIM_DIR)/cut.log

$(SLICE_SCAN_SIM_DIR)/cells.v: scripts/scan_models.sh
	@mkdir -p $(@D)
	scripts/scan_models.sh $@ $(LIBS_SS)

# clock tree
SLICE_CTS_BUFFERS := BUFx4_ASAP7_75t_$(primary_tag) BUFx8_ASAP7_75t_$(primary_tag) BUFx12_ASAP7_75t_$(primary_tag)
SLICE_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_$(primary_tag)
SLICE_MACRO_CLOCK_BUFFER := BUFx12_ASAP7_75t_$(primary_tag)
# The repairs work on estimated and global-route parasitics. The extracted
# slice of commit f59af8d missed setup by 3.1 ps at one endpoint, so they
# aim 15 ps above zero.
SLICE_SETUP_MARGIN := 15
SLICE_HOLD_MARGIN := 15
SLICE_MAX_UTILIZATION := 70
SLICE_REPAIR_ENV = CTS_BUFFERS="$(SLICE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(SLICE_CTS_ROOT_BUFFER) MACRO_CLOCK_BUFFER=$(SLICE_MACRO_CLOCK_BUFFER) \
  SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) MAX_UTILIZATION=$(SLICE_MAX_UTILIZATION)
slice_route_scripts := flow/common/corners.tcl flow/common/rc.tcl flow/common/timing.tcl flow/common/stage_reports.tcl

.PHONY: slice-cts
slice-cts: $(SLICE_DIR)/9_cts.odb

$(SLICE_DIR)/stamps/9_cts.sha: $(SLICE_DIR)/8_scan_stitch.odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/common/cts.tcl $(slice_route_scripts),$(SLICE_CTS_BUFFERS) $(SLICE_CTS_ROOT_BUFFER) $(SLICE_MACRO_CLOCK_BUFFER) $(SLICE_SIGNAL_LAYERS) $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_MAX_UTILIZATION))

$(SLICE_DIR)/9_cts.odb: $(SLICE_DIR)/stamps/9_cts.sha
	$(SLICE_REPAIR_ENV) $(SLICE_ROUTE_OPENROAD) flow/common/cts.tcl > $(SLICE_DIR)/logs/9_cts.log

# global and detailed routing
SLICE_ROUTE_ADJUSTMENTS := M2 0.5 M3 0.25 M4 0.25 M5 0.4
SLICE_FILL_CELLS := $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)) FILLER_ASAP7_75t_$(call vt_tag,$(vt)) \
  DECAPx1_ASAP7_75t_$(call vt_tag,$(vt)) DECAPx2_ASAP7_75t_$(call vt_tag,$(vt)) DECAPx4_ASAP7_75t_$(call vt_tag,$(vt)) \
  DECAPx6_ASAP7_75t_$(call vt_tag,$(vt)) DECAPx10_ASAP7_75t_$(call vt_tag,$(vt)))

.PHONY: slice-global-route slice-detail-route slice-final slice-gds slice-views slice-route
slice-global-route: $(SLICE_DIR)/10_global_route.odb
slice-detail-route: $(SLICE_DIR)/11_detail_route.odb
slice-final: $(SLICE_DIR)/12_final.odb
slice-gds: $(SLICE_DIR)/12_final.gds
slice-views: $(SLICE_DIR)/views/shp_slice.lef $(foreach view,slow typical fast,$(SLICE_DIR)/views/shp_slice_$(view).lib)
slice-route: slice-gds slice-views

$(SLICE_DIR)/stamps/10_global_route.sha: $(SLICE_DIR)/9_cts.odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/common/global_route.tcl $(slice_route_scripts),$(SLICE_SIGNAL_LAYERS) $(SLICE_ROUTE_ADJUSTMENTS) $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_MAX_UTILIZATION))

$(SLICE_DIR)/10_global_route.odb: $(SLICE_DIR)/stamps/10_global_route.sha
	ROUTE_ADJUSTMENTS="$(SLICE_ROUTE_ADJUSTMENTS)" $(SLICE_REPAIR_ENV) $(SLICE_ROUTE_OPENROAD) flow/common/global_route.tcl > $(SLICE_DIR)/logs/10_global_route.log

# The router alone may run on more threads than the rest of the flow. Its
# result is repeatable for a given count, which the stamp therefore holds.
SLICE_DETAIL_ROUTE_THREADS ?= 12

$(SLICE_DIR)/stamps/11_detail_route.sha: $(SLICE_DIR)/10_global_route.odb FORCE
	$(call stamp,$< flow/common/detail_route.tcl flow/common/corners.tcl flow/common/rc.tcl,$(SLICE_SIGNAL_LAYERS) $(SLICE_DETAIL_ROUTE_THREADS) $(SLICE_FILL_CELLS))

$(SLICE_DIR)/11_detail_route.odb: $(SLICE_DIR)/stamps/11_detail_route.sha
	FILL_CELLS="$(SLICE_FILL_CELLS)" THREADS=$(SLICE_DETAIL_ROUTE_THREADS) $(SLICE_ROUTE_ENV) \
	  $(OPENROAD) -no_init -no_splash -threads $(SLICE_DETAIL_ROUTE_THREADS) -exit flow/common/detail_route.tcl > $(SLICE_DIR)/logs/11_detail_route.log

# routing ECO
# Hold from the scan enable port is timed only in the shift mode, so the
# routed slice gets its hold buffers here, and only the nets they touch are
# routed again.
SLICE_ECO_SDC := constraints/slice.shift.sdc
SLICE_ECO_HOLD_MARGIN := 10

.PHONY: slice-eco
slice-eco: $(SLICE_DIR)/11_eco.odb

$(SLICE_DIR)/stamps/11_eco.sha: $(SLICE_DIR)/11_detail_route.odb FORCE
	$(call stamp,$< $(SLICE_ECO_SDC) flow/common/eco.tcl $(slice_route_scripts),$(SLICE_ECO_HOLD_MARGIN) $(SLICE_DETAIL_ROUTE_THREADS) $(SLICE_FILL_CELLS))

$(SLICE_DIR)/11_eco.odb: $(SLICE_DIR)/stamps/11_eco.sha
	ECO_SDC=$(SLICE_ECO_SDC) HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) FILL_CELLS="$(SLICE_FILL_CELLS)" THREADS=$(SLICE_DETAIL_ROUTE_THREADS) $(SLICE_ROUTE_ENV) \
	  $(OPENROAD) -no_init -no_splash -threads $(SLICE_DETAIL_ROUTE_THREADS) -exit flow/common/eco.tcl > $(SLICE_DIR)/logs/11_eco.log

# threshold-voltage swaps on the routed slice
# The detailed route left one path 20 ps short at SS, which the global
# route's estimate had passed with 15 ps to spare (commit c4be766). The
# LVT and RVT cells of every path under the margin take their SLVT twins,
# which share their footprints, so no wire changes.
SLICE_VT_ROUNDS := 6
SLICE_VT_SETUP_MARGIN := 5

$(SLICE_DIR)/stamps/11_vt.sha: $(SLICE_DIR)/11_detail_route.odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/common/extract.tcl flow/common/vt_swap.tcl $(slice_route_scripts),$(SLICE_VT_ROUNDS) $(SLICE_VT_SETUP_MARGIN))

$(SLICE_DIR)/11_vt.odb: $(SLICE_DIR)/stamps/11_vt.sha
	IN_DB=11_detail_route.odb OUT_SPEF=$(SLICE_DIR)/logs/11_vt_before.spef $(SLICE_ROUTE_OPENROAD) flow/common/extract.tcl > $(SLICE_DIR)/logs/11_vt_extract.log
	VT_IN_DB=11_detail_route.odb VT_SPEF=$(SLICE_DIR)/logs/11_vt_before.spef VT_SETUP_MARGIN=$(SLICE_VT_SETUP_MARGIN) VT_ROUNDS=$(SLICE_VT_ROUNDS) CLOCK_LEAF_SWAPS= \
	  $(SLICE_ROUTE_OPENROAD) flow/common/vt_swap.tcl > $(SLICE_DIR)/logs/11_vt.log

# final database, extraction and picture
# The final stage reads the swaps above; the hold ECO is not used by it.
SLICE_ROUTED := 11_vt

$(SLICE_DIR)/stamps/12_final.sha: $(SLICE_DIR)/$(SLICE_ROUTED).odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/common/final.tcl flow/common/final_picture.tcl $(slice_route_scripts),)

$(SLICE_DIR)/12_final.odb: $(SLICE_DIR)/stamps/12_final.sha
	ROUTED_DB=$(SLICE_ROUTED).odb $(SLICE_ROUTE_OPENROAD) flow/common/final.tcl > $(SLICE_DIR)/logs/12_final.log
	QT_QPA_PLATFORM=offscreen $(SLICE_ROUTE_OPENROAD) flow/common/final_picture.tcl > $(SLICE_DIR)/logs/12_picture.log 2>&1

# GDS
# The technology file is a run-time copy whose LEF paths count from the
# DEF's folder. The register files have no layout, so their cells may stay
# empty.
SLICE_GDS_DIR := $(SLICE_DIR)/gds
SLICE_CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(SLICE_GDS_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	cp $(TECH_LEF) $(SLICE_GDS_DIR)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_GDS_DIR)/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(SLICE_DIR)

$(SLICE_DIR)/stamps/12_gds.sha: $(SLICE_DIR)/12_final.odb FORCE
	$(call stamp,$(SLICE_DIR)/12_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(SLICE_CELL_GDS))

$(SLICE_DIR)/12_final.gds: $(SLICE_DIR)/stamps/12_gds.sha $(SLICE_GDS_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=shp_slice -rd in_def=$(SLICE_DIR)/12_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_GDS_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/12_gds.log 2>&1

# hand-off views, one corner a session
# The top can read views of the slice before it is routed. Those are written
# from the global route, with the built clock tree and wires estimated from
# the placement, into a folder named after the stage.
SLICE_VIEW_STAGES := 12_final 10_global_route
slice_view_dir = $(SLICE_DIR)/views$(if $(filter-out 12_final,$(1)),_$(1))

.PHONY: slice-views-global-route
slice-views-global-route: $(call slice_view_dir,10_global_route)/shp_slice.lef \
  $(foreach view,slow typical fast,$(call slice_view_dir,10_global_route)/shp_slice_$(view).lib)

define slice_views_rules
$(SLICE_DIR)/stamps/views_$(1).sha: $(SLICE_DIR)/$(1).odb FORCE
	$$(call stamp,$$< $(SLICE_SDC) flow/common/views.tcl flow/common/libraries.tcl flow/common/rc.tcl,)

$(call slice_view_dir,$(1))/shp_slice.lef: $(SLICE_DIR)/stamps/views_$(1).sha
	VIEW=lef CORNER=SS VIEW_STAGE=$(1) VIEW_DIR=$$(@D) $$(SLICE_ROUTE_OPENROAD) flow/common/views.tcl > $(SLICE_DIR)/logs/views_$(1)_lef.log

$(call slice_view_dir,$(1))/shp_slice_slow.lib: $(SLICE_DIR)/stamps/views_$(1).sha
	VIEW=slow CORNER=SS VIEW_STAGE=$(1) VIEW_DIR=$$(@D) $$(SLICE_ROUTE_OPENROAD) flow/common/views.tcl > $(SLICE_DIR)/logs/views_$(1)_slow.log

$(call slice_view_dir,$(1))/shp_slice_typical.lib: $(SLICE_DIR)/stamps/views_$(1).sha
	VIEW=typical CORNER=TT VIEW_STAGE=$(1) VIEW_DIR=$$(@D) $$(SLICE_ROUTE_OPENROAD) flow/common/views.tcl > $(SLICE_DIR)/logs/views_$(1)_typical.log

$(call slice_view_dir,$(1))/shp_slice_fast.lib: $(SLICE_DIR)/stamps/views_$(1).sha
	VIEW=fast CORNER=FF VIEW_STAGE=$(1) VIEW_DIR=$$(@D) $$(SLICE_ROUTE_OPENROAD) flow/common/views.tcl > $(SLICE_DIR)/logs/views_$(1)_fast.log
endef
$(foreach stage,$(SLICE_VIEW_STAGES),$(eval $(call slice_views_rules,$(stage))))
