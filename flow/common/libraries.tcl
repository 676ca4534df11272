set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The fakeregfile views are typical only and are read at every corner.
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS_$corner)]} {
  foreach lib $::env(BLOCK_LIBS_$corner) {
    read_liberty $lib
  }
}
