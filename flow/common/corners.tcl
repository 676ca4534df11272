set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Setup is repaired at SS and hold at both SS and FF, so both corners are
# loaded. The fakeregfile views are typical only and serve either corner.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
