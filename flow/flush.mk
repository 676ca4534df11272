# flush sweep of the slice's RTL
# Each case sends one queue at an offset around the first flush cycle, with
# the scanner on that queue, and passes on exactly one pop of it.
FLUSH_PROBE_DIR := build/flush_probe
FLUSH_PROBE_TIMEOUT ?= 600
FLUSH_PROBE_SOURCES := $(SLICE_RTL) designs/slice.json rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v \
  tb/probe/shp_flush_probe_tb.sv tb/probe/run_flush_probe.sh
flush_probe_run = bash tb/probe/run_flush_probe.sh --timeout $(FLUSH_PROBE_TIMEOUT)

.PHONY: flush-probe
flush-probe: $(FLUSH_PROBE_SOURCES)
	$(flush_probe_run) --out $(FLUSH_PROBE_DIR)
