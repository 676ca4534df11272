read_db $::env(IN_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
source $platform/setRC.tcl

# M8 and M9 have no RC in the platform, and the solver needs one
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.0
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.0

# The slices are the only load on VDD_SW. VSS is solved with the slices
# alone too, before the top's cells are placed.
set slice_watts [expr {$::env(SLICE_MW) / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "shp_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
  }
}

# feed points of the bumps, as the grid stage lists them
set bumps [open $::env(BUMP_FILE)]
set sources [read $bumps]
close $bumps
foreach net {VDD_SW VSS} {
  regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $sources -> points
  set file $::env(REPORT_DIR)/ir_estimate_$net.vsrc
  set out [open $file w]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $out "$x,$y,1.6,0.7"
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage 0.7
  analyze_power_grid -net $net -vsrc $file
}
