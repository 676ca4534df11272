# flush sweep of the slice's RTL
# The RTL as laid out fails it: a queue sent the cycle before the first flush
# cycle, with the scanner on it, is popped again. flush-probe-mended runs the
# same sweep on a copy of rtl/ with the scanner's mend and must pass.
FLUSH_PROBE_DIR := build/flush_probe
FLUSH_PROBE_MENDED_DIR := build/flush_probe_mended
FLUSH_PROBE_PATCH := tests/flush/scan_pending.patch
FLUSH_PROBE_TIMEOUT ?= 600
FLUSH_PROBE_SOURCES := $(SLICE_RTL) designs/slice.json rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v \
  tb/probe/shp_flush_probe_tb.sv tb/probe/run_flush_probe.sh
flush_probe_run = bash tb/probe/run_flush_probe.sh --timeout $(FLUSH_PROBE_TIMEOUT)

.PHONY: flush-probe flush-probe-mended
flush-probe: $(FLUSH_PROBE_SOURCES)
	$(flush_probe_run) --out $(FLUSH_PROBE_DIR)

flush-probe-mended: $(FLUSH_PROBE_SOURCES) $(FLUSH_PROBE_PATCH)
	$(flush_probe_run) --patch $(FLUSH_PROBE_PATCH) --out $(FLUSH_PROBE_MENDED_DIR)
