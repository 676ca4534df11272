.PHONY: xcheck rtl-equiv
xcheck:
	bash tests/xcheck/run.sh --out build/xcheck

# the top modules rewritten for Icarus against their form before the rewrite
rtl-equiv:
	bash tests/equiv/run.sh --out build/equiv

# the UPF of each level, read by OpenROAD on its linked netlist
UPF_DIR := build/upf
UPF_CHECK = $(OPENROAD) -no_init -no_splash -exit scripts/upf_check.tcl

.PHONY: upf-check
upf-check: $(SLICE_DIR)/1_synth.v $(SLICE_DIR)/shp_slice.lef $(TOP_DIR)/1_synth.v
	@mkdir -p $(UPF_DIR)
	UPF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" UPF_NETLIST=$(SLICE_DIR)/1_synth.v UPF_DESIGN=shp_slice \
	  UPF_FILE=constraints/shp_slice.upf UPF_OUT=$(UPF_DIR)/shp_slice.upf $(UPF_CHECK) > $(UPF_DIR)/shp_slice.log \
	  || { tail -n 20 $(UPF_DIR)/shp_slice.log; exit 1; }
	tail -n 3 $(UPF_DIR)/shp_slice.log
	UPF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SLICE_DIR)/shp_slice.lef" UPF_NETLIST=$(TOP_DIR)/1_synth.v UPF_DESIGN=shp_top \
	  UPF_FILE=constraints/shp_top.upf UPF_OUT=$(UPF_DIR)/shp_top.upf $(UPF_CHECK) > $(UPF_DIR)/shp_top.log \
	  || { tail -n 20 $(UPF_DIR)/shp_top.log; exit 1; }
	tail -n 6 $(UPF_DIR)/shp_top.log
