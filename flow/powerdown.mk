# power-down simulation of the final netlists
# The top's netlist is simulated with the slice's netlist in every slice
# instance, in Icarus, on the bench's powerdown case. The bad run ties the
# enable of one output clamp high (slice 0's dbt_credit) and must fail on an
# unknown value.
POWERDOWN_DIR := build/powerdown
POWERDOWN_TOP_NETLIST ?= $(TOP_DIR)/12_final.v
POWERDOWN_SLICE_NETLIST ?= $(SLICE_DIR)/12_final.v
# A final netlist is written with its stage's database, so a parallel make
# waits for that database. Any other netlist is a prerequisite itself.
powerdown_netlists = $(POWERDOWN_TOP_NETLIST) $(POWERDOWN_SLICE_NETLIST)
POWERDOWN_INPUTS ?= $(patsubst %.v,%.odb,$(filter %/12_final.v,$(powerdown_netlists))) $(filter-out %/12_final.v,$(powerdown_netlists))
POWERDOWN_TIMEOUT ?= 3600
POWERDOWN_BAD_CLAMP := u_clamp_out_0.g_bit[95].u_and
powerdown_run = bash tests/powerdown/run.sh --cells $(SLICE_SCAN_SIM_DIR)/cells.v --slice $(POWERDOWN_SLICE_NETLIST) --timeout $(POWERDOWN_TIMEOUT)

.PHONY: powerdown-sim powerdown-sim-bad
powerdown-sim: $(SLICE_SCAN_SIM_DIR)/cells.v $(POWERDOWN_INPUTS)
	@mkdir -p $(POWERDOWN_DIR)
	$(powerdown_run) --top $(POWERDOWN_TOP_NETLIST) --out $(POWERDOWN_DIR)/run 2>&1 | tee $(POWERDOWN_DIR)/run.log

powerdown-sim-bad: $(SLICE_SCAN_SIM_DIR)/cells.v $(POWERDOWN_INPUTS)
	@mkdir -p $(POWERDOWN_DIR)/bad
	sed '/\\$(subst .,\.,$(subst [,\[,$(subst ],\],$(POWERDOWN_BAD_CLAMP)))) /,/;/ s/\.B([^)]*)/.B(1'"'"'b1)/' \
	  $(POWERDOWN_TOP_NETLIST) > $(POWERDOWN_DIR)/bad/top.v
	! cmp -s $(POWERDOWN_TOP_NETLIST) $(POWERDOWN_DIR)/bad/top.v
	! $(powerdown_run) --top $(POWERDOWN_DIR)/bad/top.v --out $(POWERDOWN_DIR)/bad 2>&1 | tee $(POWERDOWN_DIR)/bad.log
	grep -Eq '^POWERDOWN SIM FAIL: (flop|output) .* unknown' $(POWERDOWN_DIR)/bad.log
