SLICE_DIR := build/slice
SLICE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/slice.json"))["files"]))')
SLICE_SDC ?= constraints/slice.func.sdc
SLICE_SYNTH_PARAMS ?=
$(shell mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports)

# floorplan
# The core height follows the west macro column (117.6 um of register files
# with their halos and about 13 um of rows above). The width is derived from
# the synthesized netlist at the planned utilization of cells, taps and
# macros. The die margin is 8 sites and 4 rows.
SLICE_UTILIZATION := 53
SLICE_CORE_HEIGHT := 138.24
SLICE_CORE_MARGIN := 0.432 1.08
SLICE_MACRO_HALO := 2.16 1.08
SLICE_PIN_LAYERS := M2 M3

# placement
SLICE_PLACE_DENSITY := 0.62

SLICE_ENV = LEVEL=slice DESIGN=shp_slice BUILD_DIR=$(SLICE_DIR) SDC_FILE=$(SLICE_SDC) \
  UTILIZATION=$(SLICE_UTILIZATION) CORE_HEIGHT=$(SLICE_CORE_HEIGHT) CORE_MARGIN="$(SLICE_CORE_MARGIN)" MACRO_HALO="$(SLICE_MACRO_HALO)" \
  PIN_LAYERS="$(SLICE_PIN_LAYERS)" SIGNAL_LAYERS=M1-M5 CLOCK_LAYERS=M4-M5 \
  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) SCAN_ENABLE_PORT=scan_enable
SLICE_OPENROAD = $(SLICE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

slice_stage_scripts := flow/common/libraries.tcl flow/common/rc.tcl flow/common/timing.tcl

.PHONY: slice slice-synth slice-floorplan slice-taps slice-pdn slice-scan \
  slice-global-place slice-detail-place slice-place slice-abstract slice-check slice-clean

slice: slice-place slice-abstract slice-check
slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-taps: $(SLICE_DIR)/3_taps.odb
slice-pdn: $(SLICE_DIR)/4_pdn.odb
slice-scan: $(SLICE_DIR)/5_scan.odb
slice-global-place: $(SLICE_DIR)/6_global_place.odb
slice-detail-place slice-place: $(SLICE_DIR)/7_detail_place.odb
slice-abstract: $(SLICE_DIR)/shp_slice.lef $(foreach corner,slow typical fast,$(SLICE_DIR)/shp_slice_$(corner).lib)

# synthesis
$(SLICE_DIR)/stamps/1_synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) designs/slice.json flow/synth.tcl,$(VT_LIST) $(DONT_USE) $(CLOCK_PERIOD) $(SLICE_SYNTH_PARAMS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/stamps/1_synth.sha
	DESIGN=shp_slice BUILD_DIR=$(SLICE_DIR) RTL_FILES="$(SLICE_RTL)" SYNTH_BLACKBOXES="" \
	  SYNTH_PARAMS="$(SLICE_SYNTH_PARAMS)" $(YOSYS) -c flow/synth.tcl > $(SLICE_DIR)/logs/1_synth.log
	$(PYTHON) scripts/count_vt.py $@ | tee $(SLICE_DIR)/reports/1_synth_vt.txt

# floorplan, taps and grid
$(SLICE_DIR)/stamps/2_floorplan.sha: $(SLICE_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/slice/floorplan.tcl flow/common/lefs.tcl $(slice_stage_scripts),$(SLICE_UTILIZATION) $(SLICE_CORE_HEIGHT) $(SLICE_CORE_MARGIN) $(SLICE_MACRO_HALO) $(SLICE_PIN_LAYERS))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/2_floorplan.sha
	$(SLICE_OPENROAD) flow/slice/floorplan.tcl > $(SLICE_DIR)/logs/2_floorplan.log

$(SLICE_DIR)/stamps/3_taps.sha: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/slice/taps.tcl,$(TAP_CELL) $(SLICE_MACRO_HALO))

$(SLICE_DIR)/3_taps.odb: $(SLICE_DIR)/stamps/3_taps.sha
	$(SLICE_OPENROAD) flow/slice/taps.tcl > $(SLICE_DIR)/logs/3_taps.log

$(SLICE_DIR)/stamps/4_pdn.sha: $(SLICE_DIR)/3_taps.odb FORCE
	$(call stamp,$< flow/slice/pdn.tcl,)

$(SLICE_DIR)/4_pdn.odb: $(SLICE_DIR)/stamps/4_pdn.sha
	$(SLICE_OPENROAD) flow/slice/pdn.tcl > $(SLICE_DIR)/logs/4_pdn.log

# scan flops
$(SLICE_DIR)/stamps/5_scan.sha: $(SLICE_DIR)/4_pdn.odb FORCE
	$(call stamp,$< flow/common/scan_swap.tcl,)

$(SLICE_DIR)/5_scan.odb: $(SLICE_DIR)/stamps/5_scan.sha
	$(SLICE_OPENROAD) flow/common/scan_swap.tcl > $(SLICE_DIR)/logs/5_scan.log

# placement
$(SLICE_DIR)/stamps/6_global_place.sha: $(SLICE_DIR)/5_scan.odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/common/global_place.tcl $(slice_stage_scripts),$(SLICE_PLACE_DENSITY))

$(SLICE_DIR)/6_global_place.odb: $(SLICE_DIR)/stamps/6_global_place.sha
	$(SLICE_OPENROAD) flow/common/global_place.tcl > $(SLICE_DIR)/logs/6_global_place.log

$(SLICE_DIR)/stamps/7_detail_place.sha: $(SLICE_DIR)/6_global_place.odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/common/detail_place.tcl flow/common/reports.tcl flow/common/picture.tcl $(slice_stage_scripts),)

$(SLICE_DIR)/7_detail_place.odb: $(SLICE_DIR)/stamps/7_detail_place.sha
	$(SLICE_OPENROAD) flow/common/detail_place.tcl > $(SLICE_DIR)/logs/7_detail_place.log
	QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) flow/common/picture.tcl > $(SLICE_DIR)/logs/7_picture.log 2>&1

# checks of the placed slice
# the chains are stitched by location, so the check reads the stitched placement
slice-check: $(SLICE_DIR)/8_scan_stitch.odb
	$(PYTHON) scripts/count_vt.py $(SLICE_DIR)/8_scan_stitch.def | tee $(SLICE_DIR)/reports/8_vt.txt
	$(PYTHON) scripts/check_floorplan.py --level slice --pending signoff/pending $(SLICE_DIR)/8_scan_stitch.def | tee $(SLICE_DIR)/reports/8_floorplan_check.txt

# views for the top
$(SLICE_DIR)/stamps/abstract.sha: $(SLICE_DIR)/7_detail_place.odb FORCE
	$(call stamp,$< $(SLICE_SDC) flow/slice/abstract.tcl $(slice_stage_scripts),)

$(SLICE_DIR)/shp_slice.lef: $(SLICE_DIR)/stamps/abstract.sha
	VIEW=lef CORNER=SS $(SLICE_OPENROAD) flow/slice/abstract.tcl > $(SLICE_DIR)/logs/abstract_lef.log

$(SLICE_DIR)/shp_slice_slow.lib: $(SLICE_DIR)/stamps/abstract.sha
	VIEW=slow CORNER=SS $(SLICE_OPENROAD) flow/slice/abstract.tcl > $(SLICE_DIR)/logs/abstract_slow.log

$(SLICE_DIR)/shp_slice_typical.lib: $(SLICE_DIR)/stamps/abstract.sha
	VIEW=typical CORNER=TT $(SLICE_OPENROAD) flow/slice/abstract.tcl > $(SLICE_DIR)/logs/abstract_typical.log

$(SLICE_DIR)/shp_slice_fast.lib: $(SLICE_DIR)/stamps/abstract.sha
	VIEW=fast CORNER=FF $(SLICE_OPENROAD) flow/slice/abstract.tcl > $(SLICE_DIR)/logs/abstract_fast.log

slice-clean:
	rm -rf $(SLICE_DIR)
