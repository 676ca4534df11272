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
