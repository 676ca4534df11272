source $::env(FLOW_DIR)/libs.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# ASAP7's scan_replace crashes, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt.
# SI is tied to the flop's own QN until the chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops"

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining DFFHQN flops left after the scan swap"
}

global_connect
write_db $::env(OUT_DB)
