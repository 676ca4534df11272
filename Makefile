SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export VT_LIST ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
primary_tag := $(call vt_tag,$(firstword $(VT_LIST)))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
std_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIBS_SS := $(call std_libs,SS)
export LIBS_TT := $(call std_libs,TT)
export LIBS_FF := $(call std_libs,FF)

# cells
# Every flop must have a scan twin, which rules out DFFHQx4, the
# negative-edge flops and those with an asynchronous set or reset.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export TAP_CELL := TAPCELL_ASAP7_75t_$(primary_tag)
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_$(primary_tag) H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_$(primary_tag) L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_$(primary_tag) A Y
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(primary_tag)
export ABC_LOAD_IN_FF := 3.898
export SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
export SYNTH_LIBS := $(LIBS_SS)

# macros
export MACRO_NAMES := fakeregfile_128x64 fakeregfile_32x46
export MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)

# timing
export CLOCK_PERIOD := 1111
export THREADS := 4

# content stamps
# A stage depends on a stamp that is rewritten only when the checksum of its
# inputs and settings changes, so a touched but unchanged file rebuilds nothing.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all slice top signoff FORCE
all: slice

include flow/slice.mk
include flow/slice_route.mk
-include flow/top.mk
include flow/xcheck.mk
include flow/flat.mk
include flow/powerdown.mk
include flow/flush.mk

# sign-off of every level from a clean checkout
# One make run with -k builds the slice to its GDS and views, the top from
# them to its GDS, both sign-off runs and the project's own checks, each as
# soon as what it reads is built: the top's synthesis, the RTL checks and
# the slice's sign-off run and scan checks run beside the slice's and the
# top's layout stages. A failed step stops only the steps that read its
# result, and the target fails if any step did. The jobs and the cores of
# each sign-off run are pinned; at the settings below the runs take at most
# about 15 threads at once (the slice's detailed route and the top's ECO and
# electrical stages take 12, and the top's sign-off run takes 12 once the
# layouts are done).
SIGNOFF_OWN_CHECKS := slice-scan-check slice-scan-sim top-scan-sim top-clock-report flat-timing xcheck rtl-equiv upf-check outline powerdown-sim flush-probe
SIGNOFF_JOBS ?= 4
SIGNOFF_SLICE_CORES ?= 2
SIGNOFF_TOP_CORES ?= 12
signoff_env := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

.PHONY: signoff-slice-run signoff-top-run
signoff-slice-run: slice-route
	$(signoff_env) signoff run -j $(SIGNOFF_SLICE_CORES) signoff/slice.toml
signoff-top-run: top-route
	$(signoff_env) signoff run -j $(SIGNOFF_TOP_CORES) signoff/top.toml

signoff:
	$(MAKE) -k -j$(SIGNOFF_JOBS) slice-route top-synth signoff-slice-run top-route signoff-top-run $(SIGNOFF_OWN_CHECKS)

# the checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# the README's layout pictures, from the final stages' own: the slice's is
# scaled down, since its dense wiring makes a large file
.PHONY: doc-images
doc-images:
	convert $(SLICE_DIR)/reports/12_final.png -strip -resize 600x -colors 256 PNG8:doc/images/slice_routed.png
	cp $(TOP_DIR)/reports/12_final.png doc/images/top_routed.png
