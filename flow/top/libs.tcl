set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

foreach lib [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] \
    $::env(SLICE_LIB)] {
  read_liberty $lib
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(SLICE_LEF)
}
