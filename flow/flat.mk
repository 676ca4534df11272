# flat timing across the hierarchy
# Each session loads one corner and reads both final netlists, the top's
# SPEF and the slice's SPEF once for every slice copy.
FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/12_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/12_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/12_final.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/12_final.spef
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_FF
# the databases whose stages write the netlists and SPEF above, so that a
# parallel make runs the sessions only after them
FLAT_DATABASES ?= $(TOP_DIR)/12_final.odb $(SLICE_DIR)/12_final.odb

.PHONY: flat-timing
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).summary)
	$(PYTHON) scripts/flat_judge.py $(FLAT_DIR) $(FLAT_SESSIONS) | tee $(FLAT_DIR)/judge.txt

$(FLAT_DIR)/stamps/flat.sha: $(FLAT_DATABASES) FORCE
	$(call stamp,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) constraints/top.func.sdc constraints/top.shift.sdc flow/flat_timing.tcl,)

$(FLAT_DIR)/%.summary: $(FLAT_DIR)/stamps/flat.sha
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT_DIR=$(FLAT_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  TOP_SDC=constraints/top.$(word 1,$(subst _, ,$*)).sdc \
	  sta -no_init -exit flow/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1

# outline from the measured areas of both levels
OUTLINE_SLICE_DB ?= $(SLICE_DIR)/12_final.odb
OUTLINE_TOP_DB ?= $(TOP_DIR)/12_final.odb

.PHONY: outline
outline: $(OUTLINE_SLICE_DB) $(OUTLINE_TOP_DB)
	@mkdir -p build/outline
	OUTLINE_DB=$(OUTLINE_SLICE_DB) $(OPENROAD) -no_init -no_splash -exit scripts/outline_areas.tcl > build/outline/slice.log
	OUTLINE_DB=$(OUTLINE_TOP_DB) $(OPENROAD) -no_init -no_splash -exit scripts/outline_areas.tcl > build/outline/top.log
	$(PYTHON) scripts/outline.py build/outline/slice.log build/outline/top.log | tee build/outline/outline.txt
